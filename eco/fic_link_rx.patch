--- rtl/fic_link_rx.sv
+++ rtl/fic_link_rx.sv
@@ -23,6 +23,7 @@
   localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
 
   logic        beat_valid;
+  logic        beat_taken;
   logic        beat_sop;
   logic [63:0] beat_data;
 
@@ -46,7 +47,7 @@
     if (!rst_n)
       beat_valid <= 1'b0;
     else
-      beat_valid <= lnk_valid && !bist_en;
+      beat_valid <= lnk_valid;
   end
 
   always_ff @(posedge clk) begin
@@ -54,12 +55,16 @@
     beat_data <= lnk_data;
   end
 
+  // bist_en comes from a top register one cycle behind its pin, as the beats behind theirs, so it
+  // gates the registered beat
+  assign beat_taken = beat_valid && !bist_en;
+
   // framing
-  assign cell_start = beat_valid && beat_sop;
-  assign cell_beat = beat_valid && !beat_sop && cell_open;
+  assign cell_start = beat_taken && beat_sop;
+  assign cell_beat = beat_taken && !beat_sop && cell_open;
   assign short_end = cell_start && cell_open;
   assign full_end = cell_beat && (beat_count == 4'd15);
-  assign beat_dropped = beat_valid && !beat_sop && !cell_open;
+  assign beat_dropped = beat_taken && !beat_sop && !cell_open;
   assign start_tag = tag_clear ? 8'd0 : next_tag;
 
   always_ff @(posedge clk) begin
