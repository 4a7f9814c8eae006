module branch_pls_decoder (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        bit_valid,
    input  wire        bit_value,
    input  wire        bit_last,
    output wire [6:0]  pls,
    output reg  [15:0] frame_len,
    output wire        pilots
);

    localparam [63:0] SCRAMBLE = 64'h719D83C953422DFA;

    // hard bits arrive in pairs (c_m, c_m xor b7). The first bit of each pair
    // is kept and the pairs that differ are counted.
    reg  [5:0]  position;
    reg  [31:0] code;
    reg  [5:0]  differ_count;
    reg         start;

    wire        plain = bit_value ^ SCRAMBLE[63-position];
    wire        differ = plain ^ code[0];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            position <= 6'd0;
            code <= 32'd0;
            differ_count <= 6'd0;
            start <= 1'b0;
        end else begin
            if (bit_valid) begin
                position <= bit_last ? 6'd0 : position + 6'd1;
                if (!position[0])
                    code <= {code[30:0], plain};
                else if (position == 6'd1)
                    differ_count <= {5'd0, differ};
                else
                    differ_count <= differ_count + {5'd0, differ};
            end
            start <= bit_valid && bit_last;
        end
    end

    // candidate codeword, c_m sits in bit 31 - m like the received word
    reg  [5:0]  candidate;
    wire [31:0] codeword;

    genvar m;
    generate
        for (m = 0; m < 32; m = m + 1) begin : g_codeword
            localparam [5:0] MASK = {m % 2 == 1, (m / 2) % 2 == 1, (m / 4) % 2 == 1, (m / 8) % 2 == 1, (m / 16) % 2 == 1, 1'b1};
            assign codeword[31-m] = ^(candidate & MASK);
        end
    endgenerate

    wire [5:0] distance_next;

    branch_pls_count u_distance (
        .value (code ^ codeword),
        .count (distance_next)
    );

    // search over the 64 codewords in ascending order, so a tie keeps the lower value
    reg       searching;
    reg       pilot_bit;
    reg [5:0] distance;
    reg [5:0] distance_candidate;
    reg       distance_valid;
    reg [5:0] best;
    reg [5:0] best_distance;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pilot_bit <= 1'b0;
            searching <= 1'b0;
            candidate <= 6'd0;
            distance <= 6'd0;
            distance_candidate <= 6'd0;
            distance_valid <= 1'b0;
            best <= 6'd0;
            best_distance <= 6'd0;
        end else begin
            if (start) begin
                pilot_bit <= differ_count > 6'd16;
                searching <= 1'b1;
                candidate <= 6'd0;
            end else if (searching) begin
                candidate <= candidate + 6'd1;
                if (candidate == 6'd63)
                    searching <= 1'b0;
            end

            distance <= distance_next;
            distance_candidate <= candidate;
            distance_valid <= searching;

            if (distance_valid && (distance_candidate == 6'd0 || distance < best_distance)) begin
                best <= distance_candidate;
                best_distance <= distance;
            end
        end
    end

    // frame length from modcod, size and pilot flag
    wire [4:0] modcod = best[5:1];
    wire       short = best[0];

    assign pls = {best, pilot_bit};
    assign pilots = pilot_bit && (modcod != 5'd0);

    always @* begin
        if (modcod == 5'd0)
            frame_len = 16'd3330;
        else if (modcod <= 5'd11)
            frame_len = short ? (pilot_bit ? 16'd8370 : 16'd8190) : (pilot_bit ? 16'd33282 : 16'd32490);
        else if (modcod <= 5'd17)
            frame_len = short ? (pilot_bit ? 16'd5598 : 16'd5490) : (pilot_bit ? 16'd22194 : 16'd21690);
        else if (modcod <= 5'd23)
            frame_len = short ? (pilot_bit ? 16'd4212 : 16'd4140) : (pilot_bit ? 16'd16686 : 16'd16290);
        else if (modcod <= 5'd28)
            frame_len = short ? (pilot_bit ? 16'd3402 : 16'd3330) : (pilot_bit ? 16'd13338 : 16'd13050);
        else
            frame_len = 16'd0;
    end

endmodule
