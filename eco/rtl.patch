--- a/rtl/atcam_bank_allocator.sv
+++ b/rtl/atcam_bank_allocator.sv
@@ -49,14 +49,20 @@
   // DECISION
   // Stash slots are taken in order and only a bank clear frees them, so the
   // used slots are always 0 to stash_count-1 and the next free slot is the count.
+  // The last four slots are kept for rules that do not fit. The reserve test
+  // is registered beside stash_full, so the loop through the bucket read
+  // gains one gate input and no comparator.
   logic stash_full;
+  logic stash_reserved;     // count at the reserve or above
+  logic stash_closed;
   logic take_way;
   logic take_stash;
   logic refuse;
 
+  assign stash_closed = stash_full | (fit & stash_reserved);
   assign take_way = request & way_open;
-  assign take_stash = request & ~way_open & ~stash_full;
-  assign refuse = request & ~way_open & stash_full;
+  assign take_stash = request & ~way_open & ~stash_closed;
+  assign refuse = request & ~way_open & stash_closed;
 
   // OCCUPANCY
   always_ff @(posedge clk_state) begin
@@ -72,15 +78,18 @@
 
   // STASH COUNT
   localparam logic [5:0] LAST_SLOT = 6'(STASH_ENTRIES - 1);
+  localparam logic [5:0] LAST_OPEN_SLOT = 6'(STASH_ENTRIES - 5);    // last slot open to a full bucket
 
   always_ff @(posedge clk_state) begin
     if (!rst_n || clear) begin
       stash_count <= 6'd0;
       stash_full <= 1'b0;
+      stash_reserved <= 1'b0;
     end
     else if (take_stash) begin
       stash_count <= stash_count + 6'd1;
       stash_full <= stash_count == LAST_SLOT;
+      stash_reserved <= stash_count >= LAST_OPEN_SLOT;
     end
   end
 
