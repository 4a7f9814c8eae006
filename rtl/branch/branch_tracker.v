module branch_tracker #(
    parameter LAGS = 26
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        sym_valid,
    input  wire [11:0] sym_i,
    input  wire [11:0] sym_q,
    input  wire        sof_hit,
    input  wire        mid_hit,
    input  wire [6:0]  dec_pls,
    input  wire [15:0] dec_len,
    input  wire        dec_pilots,
    output wire        keep_ref,
    output wire        slice,
    output wire        slice_last,
    output wire        slice_odd,
    output wire        strobe_slip,
    output reg         frm_valid,
    output reg  [11:0] frm_i,
    output reg  [11:0] frm_q,
    output reg         frm_deliver,
    output reg  [15:0] frm_index,
    output reg         frm_first,
    output reg         frm_last,
    output reg         frm_pilot,
    output reg         hdr_valid,
    output reg  [6:0]  hdr_pls,
    output reg  [15:0] hdr_len,
    output reg         trk_lock
);

    // the decision is taken at a fixed index, so that the symbols delivered
    // ahead of a rejection do not depend on the symbol spacing.
    localparam [15:0] DECISION_INDEX = 16'd190;

    // searching, header (tracking alone) or locked (tracking and trk_lock)
    reg        tracking;
    reg [15:0] index;
    reg        length_known;
    reg        missed;
    reg [10:0] segment;
    reg [4:0]  warm_count;

    // the last header report describes the frame being tracked
    wire        pilots = hdr_pls[0] && (hdr_pls[6:2] != 5'd0);

    // index of the symbol in this cycle
    wire [15:0] index_plus = index + 16'd1;
    wire        wrap = length_known && (index_plus == hdr_len);
    wire [15:0] index_next = wrap ? 16'd0 : index_plus;

    // the first 25 symbols after reset never hit
    wire        hit = sof_hit && (warm_count == 5'd25);
    wire        start = !tracking && hit;
    wire        sof_check = tracking && (index_next == 16'd25);
    wire        lose = sof_check && !hit && missed;
    wire        decide = tracking && (index_next == DECISION_INDEX);
    wire        reject = decide && (dec_len == 16'd0);
    wire        deliver = tracking && (index_next >= 16'd90) && !reject;

    // pilot position within the 1476-symbol period of the data part
    wire        data_first = index_next == 16'd90;
    wire [10:0] segment_next = (data_first || segment == 11'd1475) ? 11'd0 : segment + 11'd1;
    wire        pilots_now = decide ? dec_pilots : pilots;
    wire        known_now = decide || (length_known && !wrap);
    wire [15:0] length_now = decide ? dec_len : hdr_len;

    // mid-point hit while searching
    // A slip restarts the warm-up count, so neither set of lanes can hit on
    // the 25 symbols that follow it.
    generate
        if (LAGS == 52) begin : g_slip
            assign strobe_slip = sym_valid && !tracking && (warm_count == 5'd25) && mid_hit && !sof_hit;
        end else begin : g_no_slip
            assign strobe_slip = 1'b0;
        end
    endgenerate

    assign keep_ref = sym_valid && (start || sof_check);
    assign slice = sym_valid && tracking && (index_next >= 16'd26) && (index_next <= 16'd89);
    assign slice_last = index_next == 16'd89;
    assign slice_odd = !index[0];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tracking <= 1'b0;
            index <= 16'd0;
            length_known <= 1'b0;
            missed <= 1'b0;
            segment <= 11'd0;
            warm_count <= 5'd0;
            trk_lock <= 1'b0;
        end else if (sym_valid) begin
            if (strobe_slip)
                warm_count <= 5'd0;
            else if (warm_count != 5'd25)
                warm_count <= warm_count + 5'd1;

            if (start) begin
                tracking <= 1'b1;
                index <= 16'd25;
                missed <= 1'b0;
            end else if (tracking) begin
                index <= index_next;
            end

            if (wrap)
                length_known <= 1'b0;

            if (deliver)
                segment <= segment_next;

            if (sof_check) begin
                missed <= !hit;
                if (lose) begin
                    tracking <= 1'b0;
                    trk_lock <= 1'b0;
                end
            end

            if (decide) begin
                if (reject) begin
                    tracking <= 1'b0;
                    trk_lock <= 1'b0;
                end else begin
                    trk_lock <= 1'b1;
                    length_known <= 1'b1;
                end
            end
        end
    end

    // symbol stream and header report
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            frm_valid <= 1'b0;
            frm_i <= 12'd0;
            frm_q <= 12'd0;
            frm_deliver <= 1'b0;
            frm_index <= 16'd0;
            frm_first <= 1'b0;
            frm_last <= 1'b0;
            frm_pilot <= 1'b0;
            hdr_valid <= 1'b0;
            hdr_pls <= 7'd0;
            hdr_len <= 16'd0;
        end else begin
            frm_valid <= sym_valid;
            hdr_valid <= sym_valid && decide;
            if (sym_valid) begin
                frm_i <= sym_i;
                frm_q <= sym_q;
                frm_deliver <= deliver;
                frm_index <= tracking ? index_next : (start ? 16'd25 : 16'd0);
                frm_first <= deliver && data_first;
                frm_last <= deliver && known_now && (index_plus == length_now - 16'd1);
                frm_pilot <= deliver && pilots_now && (segment_next >= 11'd1440);
            end
            if (sym_valid && decide) begin
                hdr_pls <= dec_pls;
                hdr_len <= dec_len;
            end
        end
    end

endmodule
