// The partition's interface spaces a branch's first symbols (index 90, with the first flag) at least 166 of its
// symbols apart. A symbol is a strobe of the partition's symbol clock, delivered or not, because a rejected frame
// delivers only its indices 90 to 189. Joins need no spacing of their own, since a branch can also join on the
// other branch's first symbol.
module align_first_symbol_monitor #(
  parameter string LABEL = "",
  parameter int SPACING = 166
) (
  input logic       clk,
  input logic       reset_n,
  input int         cycle,
  input logic       clear,
  input logic       running,
  input logic [1:0] first,
  input logic [1:0] symbol
);

  localparam string PREFIX = LABEL == "" ? "" : {LABEL, " "};
  localparam string FIGURE_NAME = LABEL == "" ? "closest_first_symbols" : {LABEL, "_closest_first_symbols"};

  int since [2] = '{0, 0};
  bit seen [2] = '{1'b0, 1'b0};
  int closest [2] = '{-1, -1};
  int firsts [2] = '{0, 0};
  int failures = 0;

  // the partitions restart from reset after a clear, so spacing counts again from their next first symbol
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seen = '{1'b0, 1'b0};
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (running && first[b]) begin
          firsts[b]++;
          if (seen[b]) begin
            if (closest[b] < 0 || since[b] < closest[b]) begin
              closest[b] = since[b];
            end
            if (since[b] < SPACING) begin
              if (failures < 10) begin
                $display("BENCH FAIL first symbols %sbranch %0d cycle %0d: %0d symbols after the last, at least %0d expected",
                         PREFIX, b, cycle, since[b], SPACING);
              end
              failures++;
            end
          end
          seen[b] = 1'b1;
          since[b] = 0;
        end
        if (running && symbol[b]) begin
          since[b]++;
        end
        if (clear) begin
          seen[b] = 1'b0;
        end
      end
    end
  end

  function automatic string shown(input int value);
    return value < 0 ? "none" : $sformatf("%0d", value);
  endfunction

  task automatic summary(output int count);
    $display("FIGURE %s branch0 %s branch1 %s first_symbols %0d %0d", FIGURE_NAME, shown(closest[0]),
             shown(closest[1]), firsts[0], firsts[1]);
    count = failures;
  endtask

endmodule
