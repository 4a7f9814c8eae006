`timescale 1ns/1ps

module x_watch #(
  parameter string  NAME = "",
  parameter string  KIND = "control",
  parameter integer WIDTH = 1
) (
  input wire             clk,
  input wire             checking,
  input wire [WIDTH-1:0] value,
  input wire             qualified
);

  integer early_count = 0;
  integer allowed_count = 0;
  integer fault_count = 0;
  integer qualified_count = 0;
  integer sample_count = 0;
  realtime early_last = 0;
  realtime allowed_first = 0;
  realtime allowed_last = 0;
  realtime fault_first = 0;
  realtime fault_last = 0;

  // outputs leave flops on the rising edge, so they are read at the falling edge
  always @(negedge clk) begin
    if (!checking) begin
      if ($isunknown(value)) begin
        early_count = early_count + 1;
        early_last = $realtime;
      end
    end else begin
      sample_count = sample_count + 1;
      if (KIND != "data" || qualified === 1'b1) begin
        qualified_count = qualified_count + 1;
      end
      if ($isunknown(value)) begin
        if (KIND == "test" || (KIND == "data" && qualified === 1'b0)) begin
          if (allowed_count == 0) begin
            allowed_first = $realtime;
          end
          allowed_count = allowed_count + 1;
          allowed_last = $realtime;
        end else begin
          if (fault_count == 0) begin
            fault_first = $realtime;
            $display("XFAULT %s %s = %b at %0.3f ns", KIND, NAME, value, $realtime);
          end
          fault_count = fault_count + 1;
          fault_last = $realtime;
        end
      end
    end
  end

  final begin
    $display("XWATCH %s %s samples %0d qualified %0d faults %0d %0.3f %0.3f allowed %0d %0.3f %0.3f early %0d %0.3f",
             NAME, KIND, sample_count, qualified_count, fault_count, fault_first, fault_last,
             allowed_count, allowed_first, allowed_last, early_count, early_last);
  end

endmodule
