diff -ru a/rtl/top/fec_fifo.v b/rtl/top/fec_fifo.v
--- a/rtl/top/fec_fifo.v
+++ b/rtl/top/fec_fifo.v
@@ -126,24 +126,18 @@
     .data_out (write_side_ready)
   );
 
-  // the capture register takes the macro output on every edge, with no logic in front
-  reg [31:0] capture;
-
-  always @(posedge clk_read) begin
-    capture <= sram_word;
-  end
-
   reg        issued;
-  reg        captured;
   reg [31:0] head;
   reg [31:0] second;
   reg        head_valid;
   reg        second_valid;
 
-  // two words wait at the port, enough for two words in three clk_fec cycles
+  // The port registers take the macro output at the edge after the read, so a
+  // read issued as a word leaves lands in time for the next, and two words at
+  // the port serve one word in every clk_fec cycle.
   wire       pop = head_valid & fec_ready;
   wire [1:0] held = {1'b0, head_valid} + {1'b0, second_valid};
-  wire [2:0] promised = {1'b0, held} + {2'b00, captured} + {2'b00, issued} - {2'b00, pop};
+  wire [2:0] promised = {1'b0, held} + {2'b00, issued} - {2'b00, pop};
   wire       available = write_gray_synced != read_gray;
   wire [9:0] read_next = read_pointer + 10'd1;
 
@@ -157,25 +151,22 @@
       read_pointer <= 10'd0;
       read_gray <= 10'd0;
       issued <= 1'b0;
-      captured <= 1'b0;
       head_valid <= 1'b0;
       second_valid <= 1'b0;
     end else if (!write_side_ready) begin
       read_pointer <= 10'd0;
       read_gray <= 10'd0;
       issued <= 1'b0;
-      captured <= 1'b0;
       head_valid <= 1'b0;
       second_valid <= 1'b0;
     end else begin
       issued <= read_issue;
-      captured <= issued;
       if (read_issue) begin
         read_pointer <= read_next;
         read_gray <= read_next ^ {1'b0, read_next[9:1]};
       end
-      head_valid <= fill_head | captured;
-      second_valid <= fill_second | (captured & fill_head);
+      head_valid <= fill_head | issued;
+      second_valid <= fill_second | (issued & fill_head);
     end
   end
 
@@ -184,13 +175,13 @@
       head <= 32'd0;
     end else if (fill_head) begin
       head <= pop ? second : head;
-    end else if (captured) begin
-      head <= capture;
+    end else if (issued) begin
+      head <= sram_word;
     end
   end
 
   always @(posedge clk_read) begin
-    second <= fill_second ? second : capture;
+    second <= fill_second ? second : sram_word;
   end
 
   assign fec_valid = head_valid;
