--- a/rtl/slice/uac_slice_section.sv
+++ b/rtl/slice/uac_slice_section.sv
@@ -5,7 +5,9 @@
 // side-information words and the payload. Payload bits are counted here, in the cycle of each
 // sample read, so the packer's accumulator and the output FIFO never stall: a read is taken only
 // when the bits then held fit behind one word, and a word leaves only when the FIFO has room for
-// it. STATUS sections go between sections.
+// it. STATUS sections go between sections. The last payload word is found by a count of the
+// words still to leave, since a payload that ends on a word boundary ahead of PRBs at width 0
+// sends its last word before its final reads.
 module uac_slice_section
   import uac_pkg::*;
 (
@@ -298,10 +300,14 @@
   logic       all_read;
   logic       emit_wanted;
   logic [7:0] held_after;
+  logic [7:0] words_left;
+  logic       low_empty;
+  logic       reads_last;
 
   assign emit_wanted = (held >= 8'd64) | (all_read & (held != 8'd0));
   assign chunk_emit = (state == PAYLOAD) & emit_wanted & room;
-  assign chunk_last = chunk_emit & all_read & (held <= 8'd64);
+  assign reads_last = chunk_emit & all_read & (held <= 8'd64);
+  assign chunk_last = reads_last | (chunk_emit & (words_left[3:0] == 4'd1) & (words_left[7:4] == 4'd0));
   assign held_after = chunk_emit ? ((held >= 8'd64) ? held - 8'd64 : 8'd0) : held;
   assign chunk_keep = held_after != 8'd0;
   assign chunk_offset = held_after[5:0];
@@ -334,6 +340,19 @@
     end
   end
 
+  // Payload words still to leave, loaded with the result buffer. The borrow into the upper
+  // half comes from a flag kept a cycle ahead, so the count needs few gates in a cycle.
+  always_ff @(posedge clk) begin
+    if (allocator_take) begin
+      words_left <= allocated_words;
+      low_empty <= allocated_words[3:0] == 4'd0;
+    end else if (chunk_emit) begin
+      words_left[3:0] <= words_left[3:0] - 4'd1;
+      words_left[7:4] <= words_left[7:4] - 4'(low_empty);
+      low_empty <= words_left[3:0] == 4'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (state == SIDE) begin
       sample_address <= current.base + 8'd3;
@@ -478,8 +497,10 @@
             end
           end
         end
+        // The reads of PRBs at width 0 may go on after the last word, and the section
+        // must not end before them, or the next group's widths would reach them.
         PAYLOAD: begin
-          if (chunk_last) begin
+          if (reads_last || (all_read && low_empty && words_left[7:4] == 4'd0)) begin
             state <= DRAIN;
           end
         end
