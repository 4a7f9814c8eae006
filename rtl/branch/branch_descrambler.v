module branch_descrambler (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [17:0] cfg_scramble_seed,
    input  wire        frm_valid,
    input  wire [11:0] frm_i,
    input  wire [11:0] frm_q,
    input  wire        frm_deliver,
    input  wire [15:0] frm_index,
    input  wire        frm_first,
    input  wire        frm_last,
    input  wire        frm_pilot,
    output reg         dsc_valid,
    output reg  [11:0] dsc_i,
    output reg  [11:0] dsc_q,
    output reg         dsc_deliver,
    output reg  [15:0] dsc_index,
    output reg         dsc_first,
    output reg         dsc_last,
    output reg         dsc_pilot
);

    // taps of x(i + 131072) and y(i + 131072) over the registers, from
    // t^131072 modulo each generator polynomial
    localparam [17:0] X_SHIFT_TAPS = 18'h08050;
    localparam [17:0] Y_SHIFT_TAPS = 18'h0ff60;

    reg [17:0] x_state;
    reg [17:0] y_state;

    // sequence state of this symbol
    wire [17:0] x_now = frm_first ? cfg_scramble_seed : x_state;
    wire [17:0] y_now = frm_first ? 18'h3ffff : y_state;
    wire [17:0] x_next = {x_now[7] ^ x_now[0], x_now[17:1]};
    wire [17:0] y_next = {y_now[10] ^ y_now[7] ^ y_now[5] ^ y_now[0], y_now[17:1]};

    wire       z_now = x_now[0] ^ y_now[0];
    wire       z_shift = ^(x_now & X_SHIFT_TAPS) ^ ^(y_now & Y_SHIFT_TAPS);
    wire [1:0] rotation = frm_deliver ? {z_shift, z_now} : 2'd0;

    // saturated negations
    wire [11:0] minus_i = (frm_i == 12'h800) ? 12'h7ff : 12'd0 - frm_i;
    wire [11:0] minus_q = (frm_q == 12'h800) ? 12'h7ff : 12'd0 - frm_q;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            x_state <= 18'd0;
            y_state <= 18'd0;
        end else if (frm_valid && frm_deliver) begin
            x_state <= x_next;
            y_state <= y_next;
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            dsc_valid <= 1'b0;
            dsc_i <= 12'd0;
            dsc_q <= 12'd0;
            dsc_deliver <= 1'b0;
            dsc_index <= 16'd0;
            dsc_first <= 1'b0;
            dsc_last <= 1'b0;
            dsc_pilot <= 1'b0;
        end else begin
            dsc_valid <= frm_valid;
            if (frm_valid) begin
                case (rotation)
                    2'd0: begin
                        dsc_i <= frm_i;
                        dsc_q <= frm_q;
                    end
                    2'd1: begin
                        dsc_i <= frm_q;
                        dsc_q <= minus_i;
                    end
                    2'd2: begin
                        dsc_i <= minus_i;
                        dsc_q <= minus_q;
                    end
                    default: begin
                        dsc_i <= minus_q;
                        dsc_q <= frm_i;
                    end
                endcase
                dsc_deliver <= frm_deliver;
                dsc_index <= frm_index;
                dsc_first <= frm_first && frm_deliver;
                dsc_last <= frm_last && frm_deliver;
                dsc_pilot <= frm_pilot && frm_deliver;
            end
        end
    end

endmodule
