// Self-checking testbench of one bank partition at its own ports.
module atcam_bank_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import atcam_tb_pkg::*;

  localparam int LATENCY = 8;
  localparam int HISTORY = 32;

  // PINS
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [2:0] scan_in;
  logic [2:0] scan_out;
  logic key_valid;
  logic [127:0] key_data;
  logic res_valid;
  logic res_hit;
  logic [15:0] res_id;
  logic cfg_valid;
  logic [3:0] cfg_addr;
  logic [6:0] cfg_data;
  logic cfg_clear;
  logic ins_valid;
  logic [127:0] ins_value;
  logic [127:0] ins_mask;
  logic [15:0] ins_id;
  logic ack_valid;
  logic ack_full;
  logic ack_stash;
  logic [5:0] ack_slot;
  logic [5:0] sts_stash_count;
  logic sts_overflow;
  logic sts_empty;

  atcam_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_id          (res_id),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_clear       (cfg_clear),
    .ins_valid       (ins_valid),
    .ins_value       (ins_value),
    .ins_mask        (ins_mask),
    .ins_id          (ins_id),
    .ack_valid       (ack_valid),
    .ack_full        (ack_full),
    .ack_stash       (ack_stash),
    .ack_slot        (ack_slot),
    .sts_stash_count (sts_stash_count),
    .sts_overflow    (sts_overflow),
    .sts_empty       (sts_empty)
  );

  // STATE
  string test_name;
  int seed;
  int errors;
  real period_ns;
  longint cycle;
  random_source rng;
  random_source key_rng;                             // keys only, so that scheduling order moves no stimulus
  bank_model model;
  bit keys_on;
  bit in_reset;
  logic [127:0] target_value [$];
  logic [127:0] target_mask [$];
  bit hist_valid [HISTORY];
  logic [127:0] hist_key [HISTORY];
  int hist_sure [HISTORY];
  longint keys_sent;
  longint results_seen;
  longint hits_seen;
  longint first_key_cycle;
  longint first_result_cycle;

  // insert requests and their expected responses, in order
  logic [127:0] request_value [$];
  logic [127:0] request_mask [$];
  logic [15:0] request_id [$];
  longint pending_cycle [$];
  bit pending_full [$];
  bit pending_stash [$];
  int pending_slot [$];
  logic [6:0] pending_index [$];
  int ack_latency;
  longint acks_seen;
  longint fulls_seen;

  // outcome of each insert, counted at its response
  typedef enum int {OUT_WAY, OUT_STASH, OUT_FULL_FIT, OUT_FULL_LOOSE, OUTCOMES} outcome_t;
  int pending_outcome [$];
  longint outcome_count [OUTCOMES];
  bit outcome_aimed [OUTCOMES];

  // A stream stops sending a few cycles after its first bank-full response,
  // as a rehash does: band is the round trip beyond the bank's own, -1 for none.
  int stream_band;
  longint stream_stop;
  int stream_dropped;

  // position writes waiting to go out
  int config_addr [$];
  int config_data [$];
  bit clear_request;
  bit reverse_writes;

  // directed keys, sent ahead of random ones
  logic [127:0] key_queue [$];

  // reset pulse in cycles, driven from the clock process
  int reset_hold;
  longint resets_done;
  bit model_reset_due;

  // status bounds since the last clear or reset
  int issued_stash;
  int acked_stash;
  int issued_full;
  int acked_full;
  int issued_placed;
  int acked_placed;
  int status_quiet;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // OUTCOMES
  function automatic int outcome_of(bit full, bit stash, bit fits);
    if (full)
      return fits ? OUT_FULL_FIT : OUT_FULL_LOOSE;
    return stash ? OUT_STASH : OUT_WAY;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_WAY: return "way";
      OUT_STASH: return "stash slot";
      OUT_FULL_FIT: return "bank-full with its bucket full";
      OUT_FULL_LOOSE: return "bank-full with no fit";
      default: return "unknown";
    endcase
  endfunction

  // CLOCK
  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SEARCH CHECK
  function automatic void check_result();
    longint key_cycle;
    int slot;
    int best;
    bit correct;
    key_cycle = cycle - LATENCY;
    if (key_cycle < 1)
      return;
    slot = int'(key_cycle % HISTORY);
    if (!in_reset && ($isunknown(res_valid) || $isunknown(res_hit) || $isunknown(res_id) || $isunknown(ack_valid))) begin
      fail($sformatf("control output unknown: res_valid %b res_hit %b res_id %h ack_valid %b", res_valid, res_hit,
                     res_id, ack_valid));
      return;
    end
    // latency assertion: a result exactly 8 cycles after every key
    if (hist_valid[slot] !== (res_valid === 1'b1))
      fail($sformatf("latency: key valid %b in cycle %0d, res_valid %b in cycle %0d", hist_valid[slot], key_cycle,
                     res_valid, cycle));
    if (res_valid !== 1'b1) begin
      if (res_hit !== 1'b0 || res_id !== 16'h0)
        fail($sformatf("idle result not zero: hit %b id %h", res_hit, res_id));
      return;
    end
    results_seen++;
    if (first_result_cycle < 0)
      first_result_cycle = cycle;
    if (!hist_valid[slot])
      return;
    best = hist_sure[slot];
    if (res_hit === 1'b1) begin
      hits_seen++;
      correct = int'(res_id) == best || (int'(res_id) < best && model.may_meet(hist_key[slot], key_cycle, res_id));
    end else begin
      correct = best == NO_HIT && res_id === 16'h0;
    end
    if (!correct)
      fail($sformatf("search key %h (cycle %0d): got hit %b id %h, expected %s", hist_key[slot], key_cycle, res_hit,
                     res_id, best == NO_HIT ? "miss" : $sformatf("id %h", best[15:0])));
  endfunction

  // ACK CHECK
  function automatic void check_ack();
    longint latency;
    if (cycle < 1)
      return;
    if (ack_valid !== 1'b1) begin
      if (!in_reset && (ack_full !== 1'b0 || ack_stash !== 1'b0 || ack_slot !== 6'd0))
        fail($sformatf("idle response not zero: full %b stash %b slot %0d", ack_full, ack_stash, ack_slot));
      return;
    end
    if (pending_cycle.size() == 0) begin
      fail("ack with no insert outstanding");
      return;
    end
    latency = cycle - pending_cycle[0];
    if (ack_latency < 0) begin
      ack_latency = int'(latency);
      $display("ack latency %0d cycles", ack_latency);
      if (ack_latency < 1 || ack_latency > 8)
        fail($sformatf("ack latency %0d outside 1 to 8", ack_latency));
    end else if (latency != longint'(ack_latency)) begin
      fail($sformatf("ack after %0d cycles, first insert took %0d", latency, ack_latency));
    end
    acks_seen++;
    outcome_count[pending_outcome[0]]++;
    if (pending_full[0])
      acked_full++;
    else if (pending_stash[0])
      acked_stash++;
    if (!pending_full[0])
      acked_placed++;
    if (ack_full !== pending_full[0])
      fail($sformatf("ack_full %b, expected %b (insert of cycle %0d)", ack_full, pending_full[0], pending_cycle[0]));
    if (pending_full[0]) begin
      fulls_seen++;
      if (stream_band >= 0 && stream_stop == NEVER)
        stream_stop = cycle + longint'(stream_band) - 1;
      if (ack_slot !== 6'd0)
        fail($sformatf("ack_slot %0d on bank-full, expected 0", ack_slot));
    end else begin
      if (ack_stash !== pending_stash[0] || ack_slot !== 6'(pending_slot[0]))
        fail($sformatf("insert of cycle %0d placed in %s %0d, expected %s %0d", pending_cycle[0],
                       ack_stash ? "stash slot" : "way", ack_slot, pending_stash[0] ? "stash slot" : "way",
                       pending_slot[0]));
      model.mark_seen(pending_stash[0], pending_slot[0], pending_index[0], cycle);
    end
    void'(pending_cycle.pop_front());
    void'(pending_full.pop_front());
    void'(pending_stash.pop_front());
    void'(pending_slot.pop_front());
    void'(pending_index.pop_front());
    void'(pending_outcome.pop_front());
  endfunction

  // STATUS CHECK
  // A status output may show an insert from its grant on, and must show it by
  // its response.
  function automatic void check_status_bounds();
    if (in_reset)
      return;
    if (status_quiet > 0) begin
      status_quiet--;
      return;
    end
    if ($isunknown(sts_stash_count) || $isunknown(sts_overflow) || $isunknown(sts_empty)) begin
      fail("status output unknown");
      return;
    end
    if (int'(sts_stash_count) < acked_stash || int'(sts_stash_count) > issued_stash)
      fail($sformatf("sts_stash_count %0d outside %0d to %0d", sts_stash_count, acked_stash, issued_stash));
    if (acked_full > 0 && sts_overflow !== 1'b1)
      fail("sts_overflow low after a bank-full response");
    if (issued_full == 0 && sts_overflow !== 1'b0)
      fail("sts_overflow high with no bank-full since the clear");
    if (acked_placed > 0 && sts_empty !== 1'b0)
      fail("sts_empty high after a placed rule was acknowledged");
    if (issued_placed == 0 && sts_empty !== 1'b1)
      fail("sts_empty low with no rule placed since the clear");
  endfunction

  function automatic void status_restart();
    issued_stash = 0;
    acked_stash = 0;
    issued_full = 0;
    acked_full = 0;
    issued_placed = 0;
    acked_placed = 0;
    status_quiet = 4;
  endfunction

  // Near miss: a target key with one care bit flipped.
  function automatic logic [127:0] near_key(random_source source, logic [127:0] value, logic [127:0] mask);
    logic [127:0] key;
    int bit_index;
    key = value ^ (source.bits128() & ~mask);
    for (int tries = 0; tries < 16; tries++) begin
      bit_index = int'(source.below(128));
      if (mask[bit_index]) begin
        key[bit_index] = ~key[bit_index];
        break;
      end
    end
    return key;
  endfunction

  function automatic void drive_inputs();
    int slot;
    int pick;
    bit full;
    bit stash;
    bit fits;
    int stash_slot;
    logic [6:0] index;
    logic [127:0] key;
    bit valid;

    // reset pulse; results of keys still in the pipeline are lost with it
    if (reset_hold > 0) begin
      if (!in_reset) begin
        for (longint c = cycle - LATENCY + 1; c <= cycle; c++)
          hist_valid[int'(c % HISTORY)] = 0;
        model_reset_due = 1;
        resets_done++;
      end
      rst_n <= 0;
      in_reset = 1;
      reset_hold--;
      status_quiet = 4;
    end else if (in_reset && resets_done > 0) begin
      rst_n <= 1;
      in_reset = 0;
    end

    // key
    slot = int'(cycle % HISTORY);
    valid = keys_on && !in_reset;
    key = key_rng.bits128();
    if (valid && key_queue.size() > 0) begin
      key = key_queue.pop_front();
    end else if (valid && target_value.size() > 0 && key_rng.below(4) != 0) begin
      pick = int'(key_rng.below(target_value.size()));
      if (key_rng.below(4) == 0)
        key = near_key(key_rng, target_value[pick], target_mask[pick]);
      else
        key = target_value[pick] ^ (key_rng.bits128() & ~target_mask[pick]);
    end
    hist_valid[slot] = valid;
    hist_key[slot] = key;
    hist_sure[slot] = valid ? model.sure_best(key, cycle) : NO_HIT;
    if (valid) begin
      keys_sent++;
      if (first_key_cycle < 0)
        first_key_cycle = cycle;
    end
    key_valid <= valid;
    key_data <= key;

    // insert
    ins_valid <= 0;
    if (request_value.size() > 0 && cycle > stream_stop) begin
      stream_dropped += request_value.size();
      request_value.delete();
      request_mask.delete();
      request_id.delete();
    end
    if (request_value.size() > 0 && !in_reset) begin
      ins_valid <= 1;
      ins_value <= request_value[0];
      ins_mask <= request_mask[0];
      ins_id <= request_id[0];
      fits = rule_fits(request_mask[0], model.positions);
      model.insert(request_value[0], request_mask[0], request_id[0], cycle, full, stash, stash_slot, index);
      pending_outcome.push_back(outcome_of(full, stash, fits));
      if (full)
        issued_full++;
      else if (stash)
        issued_stash++;
      if (!full)
        issued_placed++;
      target_value.push_back(request_value[0]);
      target_mask.push_back(request_mask[0]);
      pending_cycle.push_back(cycle);
      pending_full.push_back(full);
      pending_stash.push_back(stash);
      pending_slot.push_back(stash_slot);
      pending_index.push_back(index);
      void'(request_value.pop_front());
      void'(request_mask.pop_front());
      void'(request_id.pop_front());
    end

    // position write and clear
    cfg_valid <= 0;
    cfg_clear <= 0;
    if (config_addr.size() > 0) begin
      cfg_valid <= 1;
      cfg_addr <= 4'(config_addr[0]);
      cfg_data <= 7'(config_data[0]);
      if (config_addr[0] < 14)
        model.positions[config_addr[0]] = 7'(config_data[0]);
      void'(config_addr.pop_front());
      void'(config_data.pop_front());
    end else if (clear_request) begin
      cfg_clear <= 1;
      clear_request = 0;
      model.clear();
      status_restart();
    end
  endfunction

  // The model is reset one edge after the pin, once the last result from
  // before the reset has been checked against it.
  always @(posedge clk) begin
    check_result();
    check_ack();
    check_status_bounds();
    if (model_reset_due) begin
      model.reset();
      status_restart();
      model_reset_due = 0;
    end
    cycle = cycle + 1;
    drive_inputs();
  end

  // TASKS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic request(input logic [127:0] value, input logic [127:0] mask, input logic [15:0] id);
    request_value.push_back(value);
    request_mask.push_back(mask);
    request_id.push_back(id);
  endtask

  // Waits for every insert to be answered and the status outputs to settle.
  task automatic settle();
    while (request_value.size() > 0 || pending_cycle.size() > 0 || config_addr.size() > 0 || clear_request
           || key_queue.size() > 0 || reset_hold > 0 || in_reset)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic check_status();
    settle();
    if (sts_stash_count !== 6'(model.stash_count()))
      fail($sformatf("sts_stash_count %0d, expected %0d", sts_stash_count, model.stash_count()));
    if (sts_overflow !== model.overflow)
      fail($sformatf("sts_overflow %b, expected %b", sts_overflow, model.overflow));
    if (sts_empty !== model.empty())
      fail($sformatf("sts_empty %b, expected %b", sts_empty, model.empty()));
  endtask

  // Keys stop around a clear or a position write, whose exact edge the
  // bank does not fix for keys already in flight.
  task automatic quiet_clear();
    keys_on = 0;
    settle();
    wait_cycles(LATENCY + 2);
    clear_request = 1;
    settle();
    target_value.delete();
    target_mask.delete();
    keys_on = 1;
  endtask

  task automatic quiet_positions(input positions_t positions);
    keys_on = 0;
    settle();
    wait_cycles(LATENCY + 2);
    for (int n = 0; n < 14; n++) begin
      config_addr.push_back(reverse_writes ? 13 - n : n);
      config_data.push_back(int'(positions[reverse_writes ? 13 - n : n]));
    end
    settle();
    keys_on = 1;
  endtask

  function automatic logic [127:0] need_mask(positions_t positions);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < 14; i++)
      mask[positions[i]] = 1;
    return mask;
  endfunction

  // Keys for every rule in the model, a hit and a near miss for each. The
  // list is kept, so that it can be sent again after a reset.
  logic [127:0] probe_list [$];

  task automatic probe_rules();
    probe_list.delete();
    for (int b = 0; b < 128; b++)
      for (int w = 0; w < 4; w++)
        if (model.way_valid[b][w]) begin
          probe_list.push_back(model.way_value[b][w] ^ (rng.bits128() & ~model.way_mask[b][w]));
          probe_list.push_back(near_key(rng, model.way_value[b][w], model.way_mask[b][w]));
        end
    for (int s = 0; s < STASH_ENTRIES; s++)
      if (model.stash_valid[s]) begin
        probe_list.push_back(model.stash_value[s] ^ (rng.bits128() & ~model.stash_mask[s]));
        probe_list.push_back(near_key(rng, model.stash_value[s], model.stash_mask[s]));
      end
    foreach (probe_list[n])
      key_queue.push_back(probe_list[n]);
    settle();
  endtask

  task automatic probe_again();
    foreach (probe_list[n])
      key_queue.push_back(probe_list[n]);
    settle();
  endtask

  // Reset pulse between inserts, with keys still flowing.
  task automatic bank_reset(input int length);
    while (request_value.size() > 0 || pending_cycle.size() > 0 || config_addr.size() > 0 || clear_request)
      @(posedge clk);
    reset_hold = length;
    while (reset_hold > 0 || in_reset)
      @(posedge clk);
  endtask

  function automatic logic [127:0] few_care_bits(int count, logic [127:0] avoid);
    logic [127:0] mask;
    int bit_index;
    mask = '0;
    for (int n = 0; n < count; n++) begin
      bit_index = int'(rng.below(128));
      if (!avoid[bit_index])
        mask[bit_index] = 1;
    end
    return mask;
  endfunction

  // TESTS

  // Four rules in every bucket, every stash slot, then bank-full in every
  // bucket; a reset with the bank full, and one rule per bucket after it.
  task automatic test_fill();
    logic [127:0] need;
    quiet_clear();
    need = need_mask(model.positions);
    for (int b = 0; b < 128; b++)
      for (int w = 0; w < 4; w++)
        request(steer_value(rng.bits128(), model.positions, 7'(b)), rng.sparse_mask(need, 1), 16'(rng.below(65535)));
    for (int n = 0; n < STASH_ENTRIES; n++)
      request(steer_value(rng.bits128(), model.positions, 7'(rng.below(128))), rng.sparse_mask(need, 1),
              16'(rng.below(65535)));
    for (int b = 127; b >= 0; b--)
      request(steer_value(rng.bits128(), model.positions, 7'(b)), rng.sparse_mask(need, 1), 16'(rng.below(65535)));
    check_status();
    probe_rules();

    // the macros keep the old rules, which no search may see after the reset
    bank_reset(3);
    check_status();
    probe_again();
    need = need_mask(model.positions);
    for (int w = 0; w < 5; w++)
      for (int b = 127; b >= 0; b--)
        request(steer_value(rng.bits128(), model.positions, 7'(b)), rng.sparse_mask(need, 1), 16'(rng.below(65535)));
    check_status();
    probe_rules();
  endtask

  // Many candidates hit each key: broad stash rules and broad way rules in a
  // few buckets. Each round draws the IDs from a window of its own width, so
  // that the comparators see every bit decide.
  task automatic test_broad();
    logic [127:0] need;
    logic [127:0] base [4];
    logic [127:0] key;
    int width;
    int low;
    int pick;
    for (int round = 0; round < 10; round++) begin
      quiet_clear();
      need = need_mask(model.positions);
      width = 1 << (3 + (round * 13) / 9);
      if (width > 65535)
        width = 65535;
      low = int'(rng.below(65536 - width));
      for (int b = 0; b < 4; b++) begin
        base[b] = steer_value(rng.bits128(), model.positions, 7'(17 * b + round));
        for (int w = 0; w < 4; w++)
          request(base[b] ^ (rng.bits128() & ~need), need | few_care_bits(1 + int'(rng.below(3)), need),
                  16'(low + int'(rng.below(width))));
      end
      for (int s = 0; s < STASH_ENTRIES; s++)
        request(rng.bits128(), few_care_bits(1 + int'(rng.below(6)), need), 16'(low + int'(rng.below(width))));
      settle();
      for (int n = 0; n < 400; n++) begin
        pick = int'(rng.below(5));
        key = rng.bits128();
        if (pick < 4)
          key = base[pick] ^ (key & ~need);
        key_queue.push_back(key);
      end
      settle();
    end
  endtask

  // Positions rotated through every key bit, written in both orders; each
  // set gets a rule that fits and one that misses each position.
  task automatic test_sweep();
    positions_t positions;
    logic [127:0] need;
    logic [127:0] drop;
    for (int r = 0; r < 128; r++) begin
      for (int i = 0; i < 14; i++)
        positions[i] = 7'((r + 9 * i) % 128);
      reverse_writes = r % 2 == 1;
      quiet_clear();
      quiet_positions(positions);
      need = need_mask(positions);
      request(rng.bits128(), need, 16'(rng.below(65535)));
      for (int i = 0; i < 14; i++) begin
        drop = '0;
        drop[positions[i]] = 1;
        request(rng.bits128(), (need | rng.sparse_mask('0, 3)) & ~drop, 16'(rng.below(65535)));
      end
      settle();
      probe_rules();
    end
    reverse_writes = 0;
  endtask

  task automatic test_alloc();
    positions_t positions;
    logic [127:0] need;
    logic [127:0] value;
    check_status();
    need = need_mask(model.positions);

    // ways before stash, non-fitting rules straight to the stash
    request(steer_value(rng.bits128(), model.positions, 7'd3), rng.sparse_mask(need, 1), 16'd100);
    request(steer_value(rng.bits128(), model.positions, 7'd3), rng.sparse_mask(need, 1), 16'd101);
    request(steer_value(rng.bits128(), model.positions, 7'd3), rng.sparse_mask('0, 1) & ~need, 16'd102);
    request(steer_value(rng.bits128(), model.positions, 7'd3), rng.sparse_mask(need, 1), 16'd103);
    request(steer_value(rng.bits128(), model.positions, 7'd3), rng.sparse_mask(need, 1), 16'd104);
    for (int n = 0; n < STASH_ENTRIES + 2; n++)
      request(steer_value(rng.bits128(), model.positions, 7'd3), rng.sparse_mask(need, 1), 16'(200 + n));
    check_status();
    if (fulls_seen != 3)
      fail($sformatf("%0d bank-full responses, expected 3", fulls_seen));

    // clear, then the same bucket again from way 0
    quiet_clear();
    check_status();
    request(steer_value(rng.bits128(), model.positions, 7'd3), need, 16'd300);
    request(rng.bits128(), '0, 16'd301);
    check_status();

    // new positions; index 14 and 15 writes are ignored
    quiet_clear();
    positions = spread_positions_local(21, 7);
    quiet_positions(positions);
    config_addr.push_back(14);
    config_data.push_back(99);
    config_addr.push_back(15);
    config_data.push_back(98);
    settle();
    need = need_mask(positions);
    for (int n = 0; n < 12; n++) begin
      value = steer_value(rng.bits128(), positions, 7'(n % 3));
      request(value, rng.sparse_mask(need, 1), 16'(400 + n));
    end
    check_status();
    wait_cycles(50);
    test_fill();
  endtask

  function automatic positions_t spread_positions_local(int first, int step);
    positions_t positions;
    for (int i = 0; i < 14; i++)
      positions[i] = 7'((first + step * i) % 128);
    return positions;
  endfunction

  task automatic test_search();
    logic [127:0] need;
    logic [127:0] base;
    need = need_mask(model.positions);
    base = steer_value(rng.bits128(), model.positions, 7'd44);

    // overlapping rules on one bucket, ways and stash, lowest id first wins
    request(base, need, 16'd500);
    request(base, need | 128'hff00, 16'd20);
    request(base, need | (128'hf << 64), 16'd700);
    request(base, need, 16'd600);
    request(base, need, 16'd10);
    request(base, '0, 16'd900);
    request(base, need, 16'd5);
    request(base ^ (128'h1 << 100), need | (128'h1 << 100), 16'd1);
    settle();
    wait_cycles(200);

    // stash rule lower than every way rule, and a way rule lower than the stash
    quiet_clear();
    request(base, need, 16'd50);
    request(base, need, 16'd40);
    request(base, need, 16'd60);
    request(base, need, 16'd70);
    request(base, need | 128'h1 << 120, 16'd30);
    request(base, need, 16'd80);
    settle();
    wait_cycles(200);
    quiet_clear();
    request(rng.bits128(), '0, 16'd3);
    request(base, need, 16'd2);
    settle();
    wait_cycles(100);
    quiet_clear();
    wait_cycles(100);
    test_broad();
  endtask

  task automatic test_random();
    positions_t positions;
    logic [127:0] need;
    logic [127:0] value;
    int action;
    test_sweep();
    quiet_clear();
    need = need_mask(model.positions);
    for (int round = 0; round < 60; round++) begin
      action = int'(rng.below(20));
      if (action == 0) begin
        quiet_clear();
        check_status();
      end else if (action == 2) begin
        bank_reset(1 + int'(rng.below(3)));
        need = need_mask(model.positions);
        check_status();
      end else if (action == 1) begin
        quiet_clear();
        for (int i = 0; i < 14; i++)
          positions[i] = 7'(rng.below(128));
        quiet_positions(positions);
        need = need_mask(positions);
      end else if (action < 5) begin
        check_status();
      end else begin
        for (int n = int'(rng.below(8)); n >= 0; n--) begin
          value = steer_value(rng.bits128(), model.positions, 7'(rng.below(5)));
          case (rng.below(4))
            0: request(value, rng.sparse_mask('0, 1), 16'(rng.below(65535)));
            1: request(value, rng.sparse_mask(need, 3), 16'(rng.below(300)));
            default: request(value, rng.sparse_mask(need, 1), 16'(rng.below(65535)));
          endcase
        end
        wait_cycles(int'(rng.below(12)));
      end
    end
    check_status();
  endtask

  // Random inserts into one to three buckets, more than their ways and the
  // stash hold, with searches throughout. A third of the rounds stop sending
  // after the first bank-full response, as a rehash into a spare bank does.
  // +crowd=0 spreads the same inserts over every bucket instead.
  task automatic test_crowd();
    positions_t positions;
    logic [127:0] need;
    logic [127:0] value;
    logic [127:0] mask;
    logic [6:0] buckets [3];
    int crowding;
    int crowd;
    int loose_share;
    int count;
    if (!$value$plusargs("crowd=%d", crowding))
      crowding = 1;
    foreach (outcome_aimed[o])
      outcome_aimed[o] = 1;
    for (int round = 0; round < 16; round++) begin
      quiet_clear();
      if (rng.below(3) == 0) begin
        for (int i = 0; i < 14; i++)
          positions[i] = 7'(rng.below(128));
        quiet_positions(positions);
      end
      need = need_mask(model.positions);
      crowd = 1 + int'(rng.below(3));
      foreach (buckets[b])
        buckets[b] = 7'(rng.below(128));
      loose_share = 1 + int'(rng.below(2));
      count = 4 * crowd + STASH_ENTRIES + 8 + int'(rng.below(24));
      if (rng.below(3) == 0)
        stream_band = 2 * (1 + int'(rng.below(4)));

      // Requests are queued on falling edges, so that the gaps and the stop
      // after a bank-full response do not depend on the order in which the
      // simulator runs processes at the rising edge.
      @(negedge clk);
      for (int n = 0; n < count; n++) begin
        value = rng.bits128();
        if (crowding != 0)
          value = steer_value(value, model.positions, buckets[rng.below(crowd)]);
        mask = rng.sparse_mask(need, 1 + int'(rng.below(3)));
        if (rng.below(4) < loose_share)
          mask[model.positions[rng.below(14)]] = 0;
        request(value, mask, 16'(rng.below(65535)));
        if (rng.below(4) == 0)
          repeat (int'(rng.below(6)))
            @(negedge clk);
      end
      check_status();
      stream_band = -1;
      stream_stop = NEVER;
      probe_rules();
    end
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    keys_on = 0;
    in_reset = 1;
    keys_sent = 0;
    results_seen = 0;
    hits_seen = 0;
    first_key_cycle = -1;
    first_result_cycle = -1;
    ack_latency = -1;
    acks_seen = 0;
    fulls_seen = 0;
    foreach (outcome_count[o]) begin
      outcome_count[o] = 0;
      outcome_aimed[o] = 0;
    end
    stream_band = -1;
    stream_stop = NEVER;
    stream_dropped = 0;
    clear_request = 0;
    reverse_writes = 0;
    reset_hold = 0;
    resets_done = 0;
    model_reset_due = 0;
    status_restart();
    for (int i = 0; i < HISTORY; i++)
      hist_valid[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "alloc";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed) * 7919 + 3);
    key_rng = new(longint'(seed) * 7919 + 5);
    model = new();
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    key_valid = 0;
    key_data = '0;
    cfg_valid = 0;
    cfg_addr = '0;
    cfg_data = '0;
    cfg_clear = 0;
    ins_valid = 0;
    ins_value = '0;
    ins_mask = '0;
    ins_id = '0;
    wait_cycles(6);
    @(posedge clk);
    rst_n <= 1;
    in_reset = 0;
    wait_cycles(2);
    keys_on = 1;

    case (test_name)
      "alloc": test_alloc();
      "search": test_search();
      "random": test_random();
      "crowd": test_crowd();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    keys_on = 0;
    settle();
    wait_cycles(LATENCY + 4);
    if (first_key_cycle >= 0 && first_result_cycle >= 0)
      $display("FIGURE bank_latency_cycles %0d", first_result_cycle - first_key_cycle);
    else
      fail("no search result seen");
    $display("searches %0d, results %0d, hits %0d, acks %0d, bank-full %0d", keys_sent, results_seen, hits_seen,
             acks_seen, fulls_seen);
    foreach (outcome_count[o])
      $display("inserts ending in %s: %0d", outcome_name(o), outcome_count[o]);
    if (stream_dropped > 0)
      $display("inserts not sent after a bank-full response: %0d", stream_dropped);
    foreach (outcome_aimed[o])
      if (outcome_aimed[o] && outcome_count[o] == 0)
        fail($sformatf("seed %0d: no insert ended in %s", seed, outcome_name(o)));
    if (errors > 0) begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL %s", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0);
    $error("watchdog: run exceeded 200 us");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
