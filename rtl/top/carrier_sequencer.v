module carrier_sequencer (
  input  wire clk,
  input  wire reset_n,
  input  wire carrier_on,
  input  wire combiner_busy,
  output reg  partition_reset_n,
  output wire gate_open,
  output wire control_open,
  output wire running,
  output wire clear
);

  localparam [2:0] OFF      = 3'd0;
  localparam [2:0] STARTING = 3'd1;
  localparam [2:0] RUNNING  = 3'd2;
  localparam [2:0] DRAINING = 3'd3;
  localparam [2:0] STOPPING = 3'd4;

  reg [2:0] state;
  reg [1:0] count;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= OFF;
      count <= 2'd0;
      partition_reset_n <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (carrier_on) begin
            state <= STARTING;
            partition_reset_n <= 1'b1;
          end
        end
        STARTING: begin
          state <= RUNNING;
        end
        RUNNING: begin
          if (!carrier_on) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (!combiner_busy) begin
            state <= STOPPING;
            count <= 2'd0;
          end
        end
        default: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= OFF;
            partition_reset_n <= 1'b0;
          end
        end
      endcase
    end
  end

  // the gate enable flop follows one edge later, so the partitions leave reset with their clock stopped
  assign gate_open = (state == STARTING) | (state == RUNNING) | (state == DRAINING);
  // The alignment control's clock runs while the carrier is on or not yet off. Its enable flop follows one
  // edge later, so the control takes its clear on the first edge in OFF, holds it while off, and is clocked
  // again from the edge after carrier_on is seen, the first at which it can change.
  assign control_open = carrier_on | (state != OFF);
  assign running = state == RUNNING;
  assign clear = state == OFF;

endmodule
