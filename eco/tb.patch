diff -ruN a/tb/atcam_bank_tb.sv b/tb/atcam_bank_tb.sv
--- a/tb/atcam_bank_tb.sv
+++ b/tb/atcam_bank_tb.sv
@@ -99,7 +99,7 @@
   longint fulls_seen;
 
   // outcome of each insert, counted at its response
-  typedef enum int {OUT_WAY, OUT_STASH, OUT_FULL_FIT, OUT_FULL_LOOSE, OUTCOMES} outcome_t;
+  typedef enum int {OUT_WAY, OUT_STASH, OUT_RESERVE, OUT_FULL_FIT, OUT_FULL_LOOSE, OUTCOMES} outcome_t;
   int pending_outcome [$];
   longint outcome_count [OUTCOMES];
   bit outcome_aimed [OUTCOMES];
@@ -140,16 +140,19 @@
   endfunction
 
   // OUTCOMES
-  function automatic int outcome_of(bit full, bit stash, bit fits);
+  function automatic int outcome_of(bit full, bit stash, int slot, bit fits);
     if (full)
       return fits ? OUT_FULL_FIT : OUT_FULL_LOOSE;
-    return stash ? OUT_STASH : OUT_WAY;
+    if (stash)
+      return slot >= RESERVE_START ? OUT_RESERVE : OUT_STASH;
+    return OUT_WAY;
   endfunction
 
   function automatic string outcome_name(int outcome);
     case (outcome)
       OUT_WAY: return "way";
       OUT_STASH: return "stash slot";
+      OUT_RESERVE: return "reserved slot";
       OUT_FULL_FIT: return "bank-full with its bucket full";
       OUT_FULL_LOOSE: return "bank-full with no fit";
       default: return "unknown";
@@ -377,7 +380,7 @@
       ins_id <= request_id[0];
       fits = rule_fits(request_mask[0], model.positions);
       model.insert(request_value[0], request_mask[0], request_id[0], cycle, full, stash, stash_slot, index);
-      pending_outcome.push_back(outcome_of(full, stash, fits));
+      pending_outcome.push_back(outcome_of(full, stash, stash_slot, fits));
       if (full)
         issued_full++;
       else if (stash)
@@ -651,8 +654,8 @@
     for (int n = 0; n < STASH_ENTRIES + 2; n++)
       request(steer_value(rng.bits128(), model.positions, 7'd3), rng.sparse_mask(need, 1), 16'(200 + n));
     check_status();
-    if (fulls_seen != 3)
-      fail($sformatf("%0d bank-full responses, expected 3", fulls_seen));
+    if (fulls_seen != 7)
+      fail($sformatf("%0d bank-full responses, expected 7", fulls_seen));
 
     // clear, then the same bucket again from way 0
     quiet_clear();
@@ -822,6 +825,154 @@
     end
   endtask
 
+  // STASH RESERVE
+  // A full bucket and a stash of the given count, the rest of it from rules
+  // that fit no position. Every step waits for its responses unless noted.
+  localparam logic [6:0] CROWDED = 7'd77;
+  int reserve_id;
+
+  task automatic crowd_bank(input int count);
+    reserve_id = 1000;
+    for (int w = 0; w < 4; w++)
+      overflow_rule();
+    for (int n = 0; n < count; n++)
+      loose_rule();
+    check_status();
+    if (model.stash_count() != count || fulls_seen != 0)
+      fail($sformatf("bench: stash count %0d and %0d bank-full before the reserve test, expected %0d and 0",
+                     model.stash_count(), fulls_seen, count));
+  endtask
+
+  task automatic overflow_rule();
+    logic [127:0] need;
+    need = need_mask(model.positions);
+    request(steer_value(rng.bits128(), model.positions, CROWDED), rng.sparse_mask(need, 1), 16'(reserve_id));
+    reserve_id++;
+  endtask
+
+  task automatic loose_rule();
+    request(rng.bits128(), rng.sparse_mask('0, 1) & ~need_mask(model.positions), 16'(reserve_id));
+    reserve_id++;
+  endtask
+
+  task automatic expect_reserve(input int stash_count, input int fulls);
+    check_status();
+    if (int'(sts_stash_count) != stash_count || fulls_seen != fulls)
+      fail($sformatf("stash count %0d and %0d bank-full responses, expected %0d and %0d", sts_stash_count,
+                     fulls_seen, stash_count, fulls));
+  endtask
+
+  // Five free slots: a bucket overflow still takes the stash.
+  task automatic test_eco_five_free();
+    crowd_bank(RESERVE_START - 1);
+    overflow_rule();
+    expect_reserve(RESERVE_START, 0);
+    probe_rules();
+  endtask
+
+  // Four free slots: a bucket overflow gets bank-full and sets the overflow
+  // bit; a way of another bucket is still taken.
+  task automatic test_eco_four_free();
+    crowd_bank(RESERVE_START);
+    overflow_rule();
+    expect_reserve(RESERVE_START, 1);
+    if (sts_overflow !== 1'b1)
+      fail("sts_overflow low after a bank-full response at the reserve");
+    request(steer_value(rng.bits128(), model.positions, CROWDED + 7'd1), need_mask(model.positions), 16'd5);
+    expect_reserve(RESERVE_START, 1);
+    probe_rules();
+  endtask
+
+  // Rules that fit no position take the reserved slots, around refused
+  // overflows of the full bucket.
+  task automatic test_eco_nofit_reserved();
+    crowd_bank(RESERVE_START);
+    overflow_rule();
+    loose_rule();
+    expect_reserve(RESERVE_START + 1, 1);
+    overflow_rule();
+    for (int n = 1; n < STASH_RESERVE; n++)
+      loose_rule();
+    expect_reserve(STASH_ENTRIES, 2);
+    probe_rules();
+  endtask
+
+  // With the reserve used up, a rule that fits no position gets bank-full.
+  task automatic test_eco_nofit_full();
+    crowd_bank(RESERVE_START);
+    overflow_rule();
+    for (int n = 0; n < STASH_RESERVE; n++)
+      loose_rule();
+    expect_reserve(STASH_ENTRIES, 1);
+    loose_rule();
+    expect_reserve(STASH_ENTRIES, 2);
+    overflow_rule();
+    expect_reserve(STASH_ENTRIES, 3);
+    probe_rules();
+  endtask
+
+  // Inserts queued in one call go out in consecutive cycles, so each pair
+  // meets the allocator back to back: at a count of 35 the first overflow
+  // takes slot 35 and the second is refused, then a refused overflow is
+  // followed at once by a rule that fits no position.
+  task automatic test_eco_back_to_back();
+    crowd_bank(RESERVE_START - 1);
+    overflow_rule();
+    overflow_rule();
+    expect_reserve(RESERVE_START, 1);
+    overflow_rule();
+    loose_rule();
+    expect_reserve(RESERVE_START + 1, 2);
+    probe_rules();
+  endtask
+
+  // A rehash stream meets the reserve. The overflow at a stash count of 36 is
+  // refused, and the next five rules, sent before its response is back, fit
+  // no position: four take the reserved slots and the fifth is refused.
+  // Sending stops two or eight cycles after the response, the south band's
+  // round trip for spare banks 3 and 0.
+  task automatic test_eco_rehash_full();
+    longint fulls_before;
+    longint reserved_before;
+    longint loose_before;
+    int dropped_before;
+    int in_flight;
+    for (int band = 2; band <= 8; band += 6) begin
+      quiet_clear();
+      reserve_id = 1000;
+      fulls_before = fulls_seen;
+      reserved_before = outcome_count[OUT_RESERVE];
+      loose_before = outcome_count[OUT_FULL_LOOSE];
+      dropped_before = stream_dropped;
+      stream_band = band;
+      in_flight = 4 + band;
+      for (int w = 0; w < 4; w++)
+        overflow_rule();
+      for (int n = 0; n < RESERVE_START; n++)
+        if (rng.below(2) == 0)
+          overflow_rule();
+        else
+          loose_rule();
+      overflow_rule();
+      for (int n = 0; n < STASH_RESERVE + 1; n++)
+        loose_rule();
+      for (int n = STASH_RESERVE + 1; n < in_flight; n++)
+        request(steer_value(rng.bits128(), model.positions, CROWDED + 7'(n)), need_mask(model.positions),
+                16'(2000 + n));
+      for (int n = 0; n < 4; n++)
+        loose_rule();
+      expect_reserve(STASH_ENTRIES, int'(fulls_before) + 2);
+      if (outcome_count[OUT_RESERVE] - reserved_before != STASH_RESERVE
+          || outcome_count[OUT_FULL_LOOSE] - loose_before != 1 || stream_dropped - dropped_before != 4)
+        fail($sformatf("band %0d: %0d reserved slots, %0d rules with no fit refused, %0d not sent, expected %0d, 1 and 4",
+                       band, outcome_count[OUT_RESERVE] - reserved_before, outcome_count[OUT_FULL_LOOSE] - loose_before,
+                       stream_dropped - dropped_before, STASH_RESERVE));
+      stream_band = -1;
+      stream_stop = NEVER;
+      probe_rules();
+    end
+  endtask
+
   // MAIN
   initial begin
     errors = 0;
@@ -883,6 +1034,12 @@
       "search": test_search();
       "random": test_random();
       "crowd": test_crowd();
+      "eco_five_free": test_eco_five_free();
+      "eco_four_free": test_eco_four_free();
+      "eco_nofit_reserved": test_eco_nofit_reserved();
+      "eco_nofit_full": test_eco_nofit_full();
+      "eco_back_to_back": test_eco_back_to_back();
+      "eco_rehash_full": test_eco_rehash_full();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/atcam_tb.sv b/tb/atcam_tb.sv
--- a/tb/atcam_tb.sv
+++ b/tb/atcam_tb.sv
@@ -1313,18 +1313,19 @@
     positions_t positions;
     logic [31:0] counts [2];
     string names [5];
-    names = '{"tests/cases/vectors_counts.hex", "tests/cases/vectors_positions.hex", "tests/cases/vectors_rules.hex",
-              "tests/cases/vectors_rules_expect.hex", "tests/cases/vectors_keys.hex"};
+    names = '{"tests/cases/vectors_eco_counts.hex", "tests/cases/vectors_eco_positions.hex",
+              "tests/cases/vectors_eco_rules.hex", "tests/cases/vectors_eco_rules_expect.hex",
+              "tests/cases/vectors_eco_keys.hex"};
     foreach (names[i])
       if (!file_present(names[i])) begin
         fail($sformatf("vector file %s missing", names[i]));
         return;
       end
-    $readmemh("tests/cases/vectors_counts.hex", counts);
-    $readmemh("tests/cases/vectors_positions.hex", vector_positions);
-    $readmemh("tests/cases/vectors_rules.hex", vector_rules);
-    $readmemh("tests/cases/vectors_rules_expect.hex", vector_expect);
-    $readmemh("tests/cases/vectors_keys.hex", vector_keys);
+    $readmemh("tests/cases/vectors_eco_counts.hex", counts);
+    $readmemh("tests/cases/vectors_eco_positions.hex", vector_positions);
+    $readmemh("tests/cases/vectors_eco_rules.hex", vector_rules);
+    $readmemh("tests/cases/vectors_eco_rules_expect.hex", vector_expect);
+    $readmemh("tests/cases/vectors_eco_keys.hex", vector_keys);
     rule_count = int'(counts[0]);
     key_count = int'(counts[1]);
     if (rule_count > 2048 || key_count > 16384 || rule_count == 0 || key_count == 0) begin
@@ -1548,7 +1549,8 @@
     wait_ready();
     post(REG_THRESHOLD, 63);
 
-    // R6: every way and stash slot of one bucket of bank 1, then bank-full
+    // R6: every way of one bucket of bank 1 and the stash up to the reserve,
+    // then bank-full with four slots free
     for (int n = 0; n < 4 + STASH_ENTRIES; n++) begin
       value = steer_value(rng.bits128(), default_positions(), 7'd5);
       value = steer_value(value, spread, 7'(n));
@@ -1557,14 +1559,16 @@
       add_target(value, mask);
       if (n < 4)
         data = {21'd0, 6'(n), 1'b0, 3'(CODE_OK), 1'b1};
-      else
+      else if (n < 4 + RESERVE_START)
         data = {21'd0, 6'(n - 4), 1'b1, 3'(CODE_OK), 1'b1};
+      else
+        data = {21'd0, 6'(RESERVE_START - 1), 1'b1, 3'(CODE_FULL), 1'b1};
       if (result[10:0] !== data[10:0])
         fail($sformatf("R6: insert %0d into one bucket: RESULT %h, expected %h", n, result, data));
     end
     read_reg(REG_STATUS, data);
-    if (data[5] !== 1'b0 || data[9] !== 1'b0)
-      fail($sformatf("R6: STATUS %h with a full stash and threshold 63", data));
+    if (data[5] !== 1'b1 || data[9] !== 1'b1)
+      fail($sformatf("R6: STATUS %h after bank-full at the reserve, threshold 63", data));
     refused_value = steer_value(rng.bits128(), default_positions(), 7'd5);
     insert_rule(512 + 60, refused_value, '1, 16'h0003, result);
     expect_code(result, CODE_FULL);
@@ -2073,6 +2077,132 @@
     wait_cycles(100);
   endtask
 
+  // STASH RESERVE
+  // Bank 1 gets a full bucket 5 and rules that fit no position up to a stash
+  // count of 36. The threshold is out of reach, so only the overflow bit can
+  // raise the trigger when the next rule for bucket 5 is refused.
+  task automatic test_eco_trigger();
+    logic [127:0] need;
+    logic [127:0] value;
+    logic [127:0] mask;
+    logic [31:0] data;
+    logic [31:0] result;
+    logic [10:0] expect_result;
+    need = need_mask(default_positions());
+    key_mode = KEYS_MIXED;
+    wait_ready();
+    post(REG_THRESHOLD, 63);
+
+    stream_clear();
+    for (int n = 0; n < 4 + RESERVE_START; n++) begin
+      if (n < 4) begin
+        value = steer_value(rng.bits128(), default_positions(), 7'd5);
+        mask = rng.sparse_mask(need, 1);
+      end else begin
+        value = rng.bits128();
+        mask = rng.sparse_mask('0, 1) & ~need;
+      end
+      stream_add(512 + n, value, mask, unique_id(n, 6001));
+    end
+    insert_stream();
+    foreach (stream_result[n]) begin
+      expect_result = n < 4 ? {6'(n), 1'b0, 3'(CODE_OK), 1'b1} : {6'(n - 4), 1'b1, 3'(CODE_OK), 1'b1};
+      if (stream_result[n][10:0] !== expect_result)
+        fail($sformatf("insert %0d into bank 1: RESULT %h, expected %h", n, stream_result[n], expect_result));
+    end
+    read_reg(REG_STATUS, data);
+    if (data[5] !== 1'b0 || data[9] !== 1'b0)
+      fail($sformatf("STATUS %h at a stash count of %0d, before any refusal", data, RESERVE_START));
+
+    // four free slots: the overflow of bucket 5 is refused and stays out of the mirror
+    value = steer_value(rng.bits128(), default_positions(), 7'd5);
+    insert_rule(600, value, need, 16'h0060, result);
+    add_target(value, need);
+    if (result[10:0] !== {6'(RESERVE_START - 1), 1'b1, 3'(CODE_FULL), 1'b1})
+      fail($sformatf("overflow at a stash count of %0d: RESULT %h, expected bank-full", RESERVE_START, result));
+    read_reg(REG_STATUS, data);
+    if (data[5] !== 1'b1 || data[9] !== 1'b1)
+      fail($sformatf("STATUS %h after bank-full with slots free, expected overflow and trigger of bank 1", data));
+    check_reg(REG_STASH_COUNT);
+    command(CMD_READ_ENTRY, 600);
+    finish_command();
+    check_reg(REG_READBACK + 16'h8);
+
+    // a rule that fits no position still takes the first reserved slot
+    value = rng.bits128();
+    mask = rng.sparse_mask('0, 1) & ~need;
+    insert_rule(601, value, mask, 16'h0061, result);
+    add_target(value, mask);
+    if (result[10:0] !== {6'(RESERVE_START), 1'b1, 3'(CODE_OK), 1'b1})
+      fail($sformatf("rule that fits no position: RESULT %h, expected stash slot %0d", result, RESERVE_START));
+    check_reg(REG_STASH_COUNT);
+    check_reg(REG_STATUS);
+    sweep_targets();
+    wait_cycles(100);
+  endtask
+
+  // A rehash of region 0 into the spare meets the reserve. Under the narrow
+  // positions 42 of its rules share bucket 9, so the 41st finds a stash count
+  // of 36. Two rules that fit no position follow it in entry order and are
+  // in flight when the bank-full response arrives. The base revision takes
+  // all of them, so only the reserve aborts the rehash.
+  task automatic test_eco_rehash();
+    positions_t narrow;
+    positions_t retry;
+    logic [127:0] need;
+    logic [127:0] value;
+    logic [127:0] mask;
+    logic [31:0] data;
+    logic [31:0] result;
+    longint rehash_cycles;
+    narrow = spread_positions(20, 1);
+    retry = spread_positions(60, 4);
+    need = need_mask(default_positions()) | need_mask(narrow) | need_mask(retry);
+    key_mode = KEYS_MIXED;
+    wait_ready();
+    post(REG_THRESHOLD, 63);
+
+    stream_clear();
+    for (int n = 0; n < 84; n++) begin
+      value = steer_value(rng.bits128(), default_positions(), 7'(n));
+      value = steer_value(value, retry, 7'(n));
+      if (n < 40)
+        value = steer_value(value, narrow, 7'(20 + n));
+      else if (n < 82)
+        value = steer_value(value, narrow, 7'd9);
+      mask = need | rng.sparse_mask('0, 1);
+      if (n >= 82)
+        mask &= ~need_mask(narrow);
+      stream_add(n, value, mask, unique_id(n, 6101));
+    end
+    insert_stream();
+    foreach (stream_result[n])
+      expect_code(stream_result[n], CODE_OK);
+
+    write_positions(3, narrow);
+    migrate(0, rehash_cycles);
+    if (result_code != CODE_ABORTED)
+      fail("bench: the reserve did not abort the rehash in the model");
+    read_reg(REG_STATUS, data);
+    if (data[11] !== 1'b0 || data[13:12] !== 2'd3 || data[23:16] !== 8'he4)
+      fail($sformatf("STATUS %h after the abort, expected spare 3, the old map and no overflow on bank 3", data));
+    sweep_targets();
+
+    // retry with positions that spread the region
+    write_positions(3, retry);
+    migrate(0, rehash_cycles);
+    if (result_code != CODE_OK)
+      fail("bench: the retry aborted in the model");
+    sweep_targets();
+    insert_rule(100, steer_value(rng.bits128(), retry, 7'd9), need_mask(retry), 16'h0070, result);
+    expect_code(result, CODE_OK);
+    if (result[10:4] !== 7'b0000010)
+      fail($sformatf("probe after the retry gave RESULT %h, expected way 1", result));
+    check_reg(REG_STASH_COUNT);
+    check_reg(REG_STATUS);
+    wait_cycles(100);
+  endtask
+
   // Constrained-random mix checked against the model.
   task automatic test_random();
     positions_t positions;
@@ -2249,6 +2379,8 @@
       "resets": test_resets();
       "commands": test_commands();
       "random": test_random();
+      "eco_trigger": test_eco_trigger();
+      "eco_rehash": test_eco_rehash();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/atcam_tb_pkg.sv b/tb/atcam_tb_pkg.sv
--- a/tb/atcam_tb_pkg.sv
+++ b/tb/atcam_tb_pkg.sv
@@ -2,6 +2,8 @@
 package atcam_tb_pkg;
 
   localparam int STASH_ENTRIES = 40;                 // the bank's default
+  localparam int STASH_RESERVE = 4;                  // last slots kept for rules that fit no bucket
+  localparam int RESERVE_START = STASH_ENTRIES - STASH_RESERVE;
   localparam int NO_HIT = 'h10000;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
@@ -141,7 +143,8 @@
     endfunction
 
     // Place one rule: lowest free way of its bucket if it fits, else lowest
-    // free stash slot, else bank-full.
+    // free stash slot, else bank-full. A fitting rule whose bucket is full
+    // gets bank-full once the stash count reaches the reserve.
     function void insert(logic [127:0] value, logic [127:0] mask, logic [15:0] id, longint added,
                          output bit full, output bit stash, output int slot, output logic [6:0] index);
       full = 0;
@@ -162,6 +165,11 @@
             return;
           end
         end
+        if (stash_count() >= RESERVE_START) begin
+          full = 1;
+          overflow = 1;
+          return;
+        end
       end
       for (int s = 0; s < STASH_ENTRIES; s++) begin
         if (!stash_valid[s]) begin
