module branch_pls_count (
    input  wire [31:0] value,
    output wire [5:0]  count
);

    wire [2*16-1:0] pairs;
    wire [3*8-1:0]  quads;
    wire [4*4-1:0]  octets;
    wire [5*2-1:0]  halves;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_pair
            assign pairs[n*2 +: 2] = {1'b0, value[2*n]} + {1'b0, value[2*n+1]};
        end
        for (n = 0; n < 8; n = n + 1) begin : g_quad
            assign quads[n*3 +: 3] = {1'b0, pairs[(2*n)*2 +: 2]} + {1'b0, pairs[(2*n+1)*2 +: 2]};
        end
        for (n = 0; n < 4; n = n + 1) begin : g_octet
            assign octets[n*4 +: 4] = {1'b0, quads[(2*n)*3 +: 3]} + {1'b0, quads[(2*n+1)*3 +: 3]};
        end
        for (n = 0; n < 2; n = n + 1) begin : g_half
            assign halves[n*5 +: 5] = {1'b0, octets[(2*n)*4 +: 4]} + {1'b0, octets[(2*n+1)*4 +: 4]};
        end
    endgenerate

    assign count = {1'b0, halves[4:0]} + {1'b0, halves[9:5]};

endmodule
