// Self-checking testbench of the ATCAM top, driven through its pins alone.
module atcam_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import atcam_tb_pkg::*;

  localparam real RING_PERIOD_NS = 4.0;
  localparam int LATENCY = 13;
  localparam int HISTORY = 64;
  localparam int SLOTS = 4096;                // ring frames tracked at once

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COLLECT = 2'd2;

  localparam logic [15:0] REG_VERSION = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h001;
  localparam logic [15:0] REG_COMMAND = 16'h002;
  localparam logic [15:0] REG_RESULT = 16'h003;
  localparam logic [15:0] REG_THRESHOLD = 16'h004;
  localparam logic [15:0] REG_STASH_COUNT = 16'h005;
  localparam logic [15:0] REG_STAGE = 16'h020;
  localparam logic [15:0] REG_READBACK = 16'h030;
  localparam logic [15:0] REG_POSITION = 16'h100;

  localparam int CMD_INSERT = 1;
  localparam int CMD_MIGRATE = 2;
  localparam int CMD_READ_ENTRY = 3;

  localparam int CODE_OK = 0;
  localparam int CODE_BUSY = 1;
  localparam int CODE_FULL = 2;
  localparam int CODE_OCCUPIED = 3;
  localparam int CODE_RESERVED = 4;
  localparam int CODE_SPARE = 5;
  localparam int CODE_ABORTED = 6;

  // PINS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic key_valid;
  logic [127:0] key_data;
  logic res_valid;
  logic res_hit;
  logic [15:0] res_id;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  atcam dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_id         (res_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // SEARCH STATE
  bit trace_ring;
  logic core_pin_last;
  longint cycle;
  bit core_sample;
  bit core_sample_previous;
  longint core_low_edge;
  real core_pin_time;
  int key_mode;                               // 0 off, 1 mixed, 2 list, 3 targets only
  logic [127:0] target_value [$];
  logic [127:0] target_mask [$];
  logic [127:0] key_list [$];
  logic [16:0] key_list_expect [$];           // {hit, id} from the vector file
  bit hist_valid [HISTORY];
  bit hist_accepted [HISTORY];
  logic [127:0] hist_key [HISTORY];
  int hist_sure [HISTORY];
  bit hist_file [HISTORY];
  bit hist_target [HISTORY];
  logic [16:0] hist_file_expect [HISTORY];
  longint keys_sent;
  longint results_seen;
  longint hits_seen;
  longint last_key_cycle;
  longint probe_key_cycle;                    // key sent into an empty pipeline
  longint measured_latency;
  int target_misses;
  bit check_x;

  // RUN CONTROL
  string test_name;
  int seed;
  int errors;
  int show_limit;                             // mismatches printed
  real period_ns;

  function automatic void fail(string message);
    errors++;
    if (errors <= show_limit)
      $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // CLOCKS
  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core edges; resets sweep the phase anyway.
  initial begin
    ring_clk = 0;
    #0.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // MODEL STATE
  random_source rng;
  random_source key_rng;
  bank_model banks [4];
  bit entry_valid [2048];
  logic [127:0] entry_value [2048];
  logic [127:0] entry_mask [2048];
  logic [15:0] entry_id [2048];
  int region_map [4];
  int spare;
  int threshold;
  bit position_refused;
  bit init_busy;
  longint core_reset_cycle;

  logic [127:0] staged_value;
  logic [127:0] staged_mask;
  logic [15:0] staged_id;
  bit [8:0] staged_known;
  logic [127:0] readback_value;
  logic [127:0] readback_mask;
  logic [15:0] readback_id;
  bit readback_known;
  bit readback_rule_known;

  bit result_done;
  int result_code;
  bit result_stash;
  int result_slot;
  bit result_known;
  bit result_slot_known;

  bit migration_running;
  int migration_region;
  int migration_old_bank;
  bit migration_aborts;
  longint migration_cycle;

  typedef struct packed {
    logic [1:0] bank;
    logic stash;
    logic [5:0] slot;
    logic [6:0] index;
  } slot_ref_t;
  slot_ref_t unconfirmed [$];

  function automatic void model_reset();
    for (int b = 0; b < 4; b++) begin
      banks[b].reset();
      region_map[b] = b;
    end
    for (int e = 0; e < 2048; e++)
      entry_valid[e] = 0;
    spare = 3;
    threshold = 24;
    position_refused = 0;
    init_busy = 1;
    staged_value = '0;
    staged_mask = '0;
    staged_id = '0;
    staged_known = '1;
    readback_value = '0;
    readback_mask = '0;
    readback_id = '0;
    readback_known = 1;
    readback_rule_known = 1;
    result_known = 0;
    migration_running = 0;
    unconfirmed.delete();
  endfunction

  function automatic int stash_count(int bank);
    return banks[bank].stash_count();
  endfunction

  function automatic logic [31:0] status_value();
    logic [31:0] value;
    value = '0;
    value[0] = migration_running;
    value[1] = migration_running;
    value[2] = position_refused;
    for (int b = 0; b < 4; b++) begin
      value[4 + b] = (b != spare) && (stash_count(b) > threshold || banks[b].overflow);
      value[8 + b] = banks[b].overflow;
      value[16 + 2 * b +: 2] = 2'(region_map[b]);
    end
    value[13:12] = 2'(spare);
    return value;
  endfunction

  // Expected read data and the bits that are defined at this point.
  function automatic void model_read(input logic [15:0] addr, output logic [31:0] value, output logic [31:0] care);
    int word;
    value = '0;
    care = '1;
    if (addr == REG_VERSION) begin
      value = 32'h4154_0001;
    end else if (addr == REG_STATUS) begin
      value = status_value();
      if (migration_running)
        care = 32'h0000_3004;
      else if (init_busy)
        care = 32'hffff_fffe;
    end else if (addr == REG_COMMAND) begin
      care = '0;
    end else if (addr == REG_RESULT) begin
      value[0] = result_done;
      value[3:1] = 3'(result_code);
      value[4] = result_stash;
      value[10:5] = 6'(result_slot);
      if (!result_known)
        care = '0;
      else if (!result_slot_known)
        care = 32'hffff_f80f;
    end else if (addr == REG_THRESHOLD) begin
      value[5:0] = 6'(threshold);
    end else if (addr == REG_STASH_COUNT) begin
      for (int b = 0; b < 4; b++) begin
        value[8 * b +: 6] = 6'(stash_count(b));
        if (migration_running && (b == spare || b == migration_old_bank))
          care[8 * b +: 8] = '0;
      end
    end else if (addr >= REG_STAGE && addr < REG_STAGE + 16'h20) begin
      word = int'(addr[4:0]);
      if (word < 4) begin
        value = staged_value[32 * word +: 32];
        care = staged_known[word] ? '1 : '0;
      end else if (word < 8) begin
        value = staged_mask[32 * (word - 4) +: 32];
        care = staged_known[word] ? '1 : '0;
      end else if (word == 8) begin
        value[15:0] = staged_id;
        care = staged_known[8] ? '1 : '0;
      end else if (word >= 16 && word < 20) begin
        value = readback_value[32 * (word - 16) +: 32];
        care = readback_rule_known ? '1 : '0;
      end else if (word >= 20 && word < 24) begin
        value = readback_mask[32 * (word - 20) +: 32];
        care = readback_rule_known ? '1 : '0;
      end else if (word == 24) begin
        value[15:0] = readback_id;
        care = readback_known ? '1 : '0;
      end
    end else if (addr >= REG_POSITION && addr < REG_POSITION + 16'h40 && addr[3:0] < 14) begin
      value[6:0] = banks[addr[5:4]].positions[addr[3:0]];
    end
  endfunction

  function automatic void set_result(int code);
    result_known = 1;
    result_done = 1;
    result_code = code;
    result_slot_known = 0;
  endfunction

  function automatic bit command_busy();
    return migration_running || init_busy;
  endfunction

  function automatic void model_command(logic [31:0] data);
    int op;
    int entry;
    int region;
    int bank;
    bit full;
    bit stash;
    int slot;
    logic [6:0] index;
    op = int'(data[1:0]);
    entry = int'(data[26:16]);
    region = entry / 512;
    if (op == 0)
      return;
    if (command_busy()) begin
      if (init_busy && cycle - core_reset_cycle > 200)
        fail("bench: command sent where the end of rule store init is uncertain");
      set_result(CODE_BUSY);
      return;
    end
    if (op == CMD_READ_ENTRY) begin
      set_result(CODE_OK);
      readback_known = 1;
      readback_rule_known = entry_valid[entry];
      readback_id = entry_valid[entry] ? entry_id[entry] : 16'hffff;
      readback_value = entry_value[entry];
      readback_mask = entry_mask[entry];
      return;
    end
    if (region_map[region] == spare) begin
      set_result(CODE_SPARE);
      return;
    end
    if (op == CMD_INSERT) begin
      if (entry_valid[entry]) begin
        set_result(CODE_OCCUPIED);
        return;
      end
      if (staged_known != 9'h1ff)
        fail("bench: insert with staging registers not all written");
      if (staged_id == 16'hffff) begin
        set_result(CODE_RESERVED);
        return;
      end
      bank = region_map[region];
      banks[bank].insert(staged_value, staged_mask, staged_id, cycle - 4, full, stash, slot, index);
      if (full) begin
        set_result(CODE_FULL);
        return;
      end
      entry_valid[entry] = 1;
      entry_value[entry] = staged_value;
      entry_mask[entry] = staged_mask;
      entry_id[entry] = staged_id;
      unconfirmed.push_back('{bank: 2'(bank), stash: stash, slot: 6'(slot), index: index});
      set_result(CODE_OK);
      result_stash = stash;
      result_slot = slot;
      result_slot_known = 1;
      return;
    end

    // migration: the spare is filled in entry order right away; the copies
    // stay unconfirmed until the switch is seen, and the old bank keeps
    // every rule until then, so search results do not depend on it
    migration_running = 1;
    migration_region = region;
    migration_old_bank = region_map[region];
    migration_aborts = 0;
    migration_cycle = cycle;
    result_known = 1;
    result_done = 0;
    result_slot_known = 0;
    for (int e = region * 512; e < region * 512 + 512; e++) begin
      if (entry_valid[e] && !migration_aborts) begin
        banks[spare].insert(entry_value[e], entry_mask[e], entry_id[e], cycle, full, stash, slot, index);
        if (full)
          migration_aborts = 1;
      end
    end
    if (migration_aborts)
      banks[spare].clear();
  endfunction

  // Called once STATUS shows the migration finished.
  function automatic void model_migration_done();
    int old_bank;
    migration_running = 0;
    if (migration_aborts) begin
      banks[spare].clear();
      set_result(CODE_ABORTED);
      return;
    end
    old_bank = migration_old_bank;
    banks[spare].mark_all_seen(cycle);
    for (int r = 0; r < 4; r++)
      if (region_map[r] == spare)
        region_map[r] = old_bank;
    region_map[migration_region] = spare;
    spare = old_bank;
    banks[old_bank].clear();
    set_result(CODE_OK);
  endfunction

  function automatic void model_write(logic [15:0] addr, logic [31:0] data);
    int word;
    int bank;
    if (addr == REG_STATUS) begin
      if (data[2])
        position_refused = 0;
    end else if (addr == REG_COMMAND) begin
      model_command(data);
    end else if (addr == REG_THRESHOLD) begin
      threshold = int'(data[5:0]);
    end else if (addr >= REG_STAGE && addr < REG_STAGE + 16'h09) begin
      word = int'(addr[3:0]);
      if (word < 4)
        staged_value[32 * word +: 32] = data;
      else if (word < 8)
        staged_mask[32 * (word - 4) +: 32] = data;
      else
        staged_id = data[15:0];
      staged_known[word] = 1;
    end else if (addr >= REG_POSITION && addr < REG_POSITION + 16'h40 && addr[3:0] < 14) begin
      bank = int'(addr[5:4]);
      if (!migration_running && (bank == spare || banks[bank].empty()))
        banks[bank].positions[addr[3:0]] = data[6:0];
      else
        position_refused = 1;
    end
  endfunction

  // Any read executes after every earlier insert is done, because the FIFO
  // pop is held during an insert.
  function automatic void confirm_inserts(int count);
    slot_ref_t ref_slot;
    for (int i = 0; i < count && unconfirmed.size() > 0; i++) begin
      ref_slot = unconfirmed.pop_front();
      banks[ref_slot.bank].mark_seen(ref_slot.stash, int'(ref_slot.slot), ref_slot.index, cycle);
    end
  endfunction

  localparam int KEYS_OFF = 0;
  localparam int KEYS_MIXED = 1;
  localparam int KEYS_LIST = 2;
  localparam int KEYS_TARGETS = 3;
  localparam int KEYS_SWEEP = 4;                // key_list, checked against the scoreboard only

  function automatic int expected_best(logic [127:0] key, longint key_cycle);
    int best;
    int bank_best;
    best = NO_HIT;
    for (int b = 0; b < 4; b++) begin
      bank_best = banks[b].sure_best(key, key_cycle);
      if (bank_best < best)
        best = bank_best;
    end
    return best;
  endfunction

  function automatic bit any_may_meet(logic [127:0] key, longint key_cycle, logic [15:0] id);
    for (int b = 0; b < 4; b++)
      if (banks[b].may_meet(key, key_cycle, id))
        return 1;
    return 0;
  endfunction

  function automatic void next_key(output bit valid, output logic [127:0] key, output bit from_file,
                                   output logic [16:0] file_expect);
    int pick;
    valid = 0;
    key = '0;
    from_file = 0;
    file_expect = '0;
    if (key_mode == KEYS_SWEEP) begin
      if (key_list.size() > 0) begin
        valid = 1;
        key = key_list.pop_front();
      end
    end else if (key_mode == KEYS_LIST) begin
      if (key_list.size() > 0) begin
        valid = 1;
        key = key_list.pop_front();
        file_expect = key_list_expect.pop_front();
        from_file = 1;
      end
    end else if (key_mode == KEYS_MIXED || key_mode == KEYS_TARGETS) begin
      valid = 1;
      pick = int'(key_rng.below(8));
      if (target_value.size() > 0 && (pick < 6 || key_mode == KEYS_TARGETS)) begin
        pick = int'(key_rng.below(target_value.size()));
        key = target_value[pick] ^ (key_rng.bits128() & ~target_mask[pick]);
      end else if (pick == 6) begin
        key = (pick[0] ? '1 : '0) ^ (key_rng.bits128() & key_rng.bits128() & key_rng.bits128());
      end else begin
        key = key_rng.bits128();
      end
    end
  endfunction

  // Result pins of the cycle that ends at this edge belong to the key of 13 cycles before.
  function automatic void check_result();
    int slot;
    longint key_cycle;
    bit must_valid;
    bit must_idle;
    int best;
    bit correct;
    key_cycle = cycle - LATENCY;
    slot = int'(key_cycle % HISTORY);
    if (check_x && ($isunknown(res_valid) || $isunknown(res_hit) || $isunknown(res_id) || $isunknown(ring_out_valid))) begin
      fail($sformatf("control output unknown: res_valid %b res_hit %b res_id %h ring_out_valid %b",
                     res_valid, res_hit, res_id, ring_out_valid));
      return;
    end
    if (!scan_en && scan_out !== '0) begin
      fail($sformatf("scan_out %h while scan_en is low", scan_out));
      return;
    end
    if (key_cycle < 2)
      return;
    must_valid = hist_valid[slot] && hist_accepted[slot] && core_low_edge < key_cycle - 1;
    must_idle = !hist_valid[slot] || !hist_accepted[slot];
    if (res_valid === 1'b1) begin
      results_seen++;
      if (probe_key_cycle >= 0 && measured_latency < 0)
        measured_latency = cycle - probe_key_cycle;
    end
    // latency assertion: a result exactly 13 cycles after every key
    if (must_valid && res_valid !== 1'b1)
      fail($sformatf("latency: key of cycle %0d gave no result in cycle %0d", key_cycle, cycle));
    if (must_idle && res_valid === 1'b1)
      fail($sformatf("latency: result in cycle %0d without an accepted key in cycle %0d", cycle, key_cycle));
    if (res_valid !== 1'b1) begin
      if (res_hit !== 1'b0 || res_id !== 16'h0)
        fail($sformatf("idle result not zero: hit %b id %h", res_hit, res_id));
      return;
    end
    if (must_idle)
      return;
    best = hist_sure[slot];
    if (res_hit === 1'b1) begin
      hits_seen++;
      correct = int'(res_id) == best || (int'(res_id) < best && any_may_meet(hist_key[slot], key_cycle, res_id));
    end else begin
      correct = best == NO_HIT && res_id === 16'h0;
    end
    if (!correct)
      fail($sformatf("search key %h (cycle %0d): got hit %b id %h, expected %s",
                     hist_key[slot], key_cycle, res_hit, res_id,
                     best == NO_HIT ? "miss" : $sformatf("id %h", best[15:0])));
    if (hist_target[slot] && res_hit !== 1'b1)
      target_misses++;
    if (hist_file[slot]) begin
      if (res_hit !== hist_file_expect[slot][16] || (res_hit && res_id !== hist_file_expect[slot][15:0]))
        fail($sformatf("vector key %h: got hit %b id %h, file expects hit %b id %h", hist_key[slot],
                       res_hit, res_id, hist_file_expect[slot][16], hist_file_expect[slot][15:0]));
      if ((best != NO_HIT) != hist_file_expect[slot][16] || (best != NO_HIT && best[15:0] != hist_file_expect[slot][15:0]))
        fail($sformatf("vector key %h: scoreboard (%s) and file (hit %b id %h) disagree", hist_key[slot],
                       best == NO_HIT ? "miss" : $sformatf("id %h", best[15:0]), hist_file_expect[slot][16],
                       hist_file_expect[slot][15:0]));
    end
  endfunction

  function automatic void drive_key();
    int slot;
    bit valid;
    logic [127:0] key;
    bit from_file;
    logic [16:0] file_expect;
    next_key(valid, key, from_file, file_expect);
    slot = int'(cycle % HISTORY);
    hist_valid[slot] = valid;
    hist_accepted[slot] = core_sample_previous;
    hist_key[slot] = key;
    hist_file[slot] = from_file;
    hist_target[slot] = key_mode == KEYS_TARGETS;
    hist_file_expect[slot] = file_expect;
    hist_sure[slot] = valid ? expected_best(key, cycle) : NO_HIT;
    if (valid && core_sample_previous) begin
      keys_sent++;
      if (probe_key_cycle < 0 && cycle - last_key_cycle > 20 && cycle - core_low_edge > 30)
        probe_key_cycle = cycle;
      last_key_cycle = cycle;
    end
    key_valid <= valid;
    key_data <= valid ? key : key_rng.bits128();
  endfunction

  always @(posedge clk) begin
    check_result();
    if (rst_n !== core_pin_last)
      core_pin_time = $realtime;
    core_pin_last = rst_n;
    core_sample = rst_n;
    cycle = cycle + 1;
    drive_key();
    core_sample_previous = core_sample;
    if (!core_sample)
      core_low_edge = cycle;
  end

  // RING MASTER
  longint ring_cycle;
  bit ring_sample [4];                        // ring_rst_n at the last four edges, this one first
  int tx_queue [$];
  int inflight [$];
  int next_ticket;
  int out_word;
  int in_word;
  int in_ticket;
  logic [31:0] out_header;
  logic [31:0] frame_header [SLOTS];
  logic [31:0] frame_data [SLOTS];
  logic [31:0] frame_header_out [SLOTS];
  logic [31:0] frame_data_out [SLOTS];
  longint frame_sent [SLOTS];
  longint frame_returned [SLOTS];
  int frame_state [SLOTS];                    // 0 queued, 1 sent, 2 returned, 3 lost
  bit frame_may_drop [SLOTS];
  bit frame_no_apply [SLOTS];
  logic [31:0] frame_expect [SLOTS];
  logic [31:0] frame_care [SLOTS];
  int frame_confirms [SLOTS];
  bit ring_overflow_model;
  bit ring_overflow_known;
  int dropped_frames;
  bit allow_drop;
  bit ring_pause;
  int frame_after [SLOTS];                    // frame that this one waits for, -1 for none
  int frame_gap [SLOTS];                      // ring cycles from that frame's header to this one's

  function automatic logic [31:0] make_header(logic [1:0] op, logic [15:0] addr);
    return {8'd0, 1'b0, 2'd0, 1'b0, op, 2'b00, addr};
  endfunction

  function automatic int ring_send(logic [31:0] header, logic [31:0] data);
    int ticket;
    int slot;
    ticket = next_ticket;
    next_ticket++;
    slot = ticket % SLOTS;
    frame_header[slot] = header;
    frame_data[slot] = data;
    frame_state[slot] = 0;
    frame_may_drop[slot] = allow_drop;
    frame_no_apply[slot] = 0;
    frame_care[slot] = '0;
    frame_confirms[slot] = 0;
    frame_after[slot] = -1;
    tx_queue.push_back(ticket);
    return ticket;
  endfunction

  // The ring domain must see a core reset within 24 ns, inside the minimum
  // reset length; the way out of reset is given 40 ns.
  function automatic bit core_settled(bit level);
    return rst_n == level && $realtime - core_pin_time > (level ? 40.0 : 24.0);
  endfunction

  // Checks one returned frame and applies it to the model.
  function automatic void ring_frame_done(int ticket);
    int slot;
    logic [31:0] header_in;
    logic [31:0] header_out;
    logic [31:0] expect_header;
    logic [1:0] status;
    logic [1:0] op;
    logic [15:0] addr;
    slot = ticket % SLOTS;
    header_in = frame_header[slot];
    header_out = frame_header_out[slot];
    frame_state[slot] = 2;
    frame_returned[slot] = cycle;
    op = header_in[19:18];
    addr = header_in[15:0];
    status = header_out[22:21];

    // passing frames
    if (header_in[23] || header_in[31:24] != 0) begin
      expect_header = header_in;
      if (!header_in[23])
        expect_header[31:24] = header_in[31:24] - 1;
      if (header_out !== expect_header || frame_data_out[slot] !== frame_data[slot])
        fail($sformatf("forwarded frame changed: in %h %h, out %h %h", header_in, frame_data[slot],
                       header_out, frame_data_out[slot]));
      return;
    end

    // taken frames
    expect_header = header_in;
    expect_header[23] = 1;
    expect_header[22:21] = status;
    expect_header[20] = header_out[20];
    if (header_out !== expect_header)
      fail($sformatf("taken header: in %h, out %h", header_in, header_out));
    if (op != OP_COLLECT || status != 1)
      if (frame_data_out[slot] !== frame_data[slot])
        fail($sformatf("data word of a taken frame changed: in %h out %h (header %h)", frame_data[slot],
                       frame_data_out[slot], header_out));
    if (status == 0)
      fail($sformatf("taken frame with status 0: %h", header_out));
    if (status == 3) begin
      dropped_frames++;
      if (!frame_may_drop[slot] || op == OP_COLLECT)
        fail($sformatf("frame dropped (status 3) where the FIFO cannot be full: %h", header_out));
    end
    if (op != OP_COLLECT && core_settled(1) && status == 2)
      fail($sformatf("not-ready status %0.1f ns after the core reset pin rose: %h", $realtime - core_pin_time, header_out));
    if (op != OP_COLLECT && core_settled(0) && status != 2)
      fail($sformatf("status %0d %0.1f ns after the core reset pin fell: %h", status, $realtime - core_pin_time, header_out));

    // sticky overflow flag: either value on the dropping frame itself
    if (ring_overflow_known && header_out[20] !== ring_overflow_model && !(status == 3 && !ring_overflow_model))
      fail($sformatf("overflow flag %b, expected %b: %h", header_out[20], ring_overflow_model, header_out));
    if (status == 3) begin
      ring_overflow_model = 1;
      ring_overflow_known = header_out[20];
    end else begin
      ring_overflow_known = 1;
    end
    if (op == OP_COLLECT && ring_overflow_known && ring_overflow_model)
      ring_overflow_model = 0;

    if (status != 1 || frame_no_apply[slot] || rst_n !== 1'b1)
      return;
    if (op == OP_WRITE)
      model_write(addr, frame_data[slot]);
    if (op == OP_READ) begin
      model_read(addr, frame_expect[slot], frame_care[slot]);
      frame_confirms[slot] = unconfirmed.size();
    end
  endfunction

  function automatic void ring_flush();
    while (inflight.size() > 0)
      frame_state[inflight.pop_front() % SLOTS] = 3;
    while (tx_queue.size() > 0)
      frame_state[tx_queue.pop_front() % SLOTS] = 3;
    out_word = 0;
    in_word = 0;
  endfunction

  function automatic void ring_monitor();
    int ticket;
    int slot;
    bit quiet;
    quiet = !ring_sample[0] || !ring_sample[1] || !ring_sample[2] || !ring_rst_n;
    if (ring_out_valid === 1'b1 && !ring_sample[2])
      fail("ring_out_valid high while the ring is in reset");
    if (quiet)
      return;
    if (ring_out_valid === 1'b1) begin
      if (inflight.size() == 0) begin
        fail($sformatf("ring word %h with no frame sent", ring_out_data));
        return;
      end
      ticket = inflight[0];
      slot = ticket % SLOTS;
      if (ring_cycle != frame_sent[slot] + 1 + out_word)
        fail($sformatf("ring word of frame %0d out in ring cycle %0d, sent in %0d", ticket, ring_cycle,
                       frame_sent[slot]));
      if (out_word == 0) begin
        frame_header_out[slot] = ring_out_data;
        out_word = 1;
      end else begin
        frame_data_out[slot] = ring_out_data;
        out_word = 0;
        void'(inflight.pop_front());
        ring_frame_done(ticket);
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end else if (out_word == 1) begin
      fail("ring frame split at the output");
      out_word = 0;
      frame_state[inflight.pop_front() % SLOTS] = 3;
    end else if (inflight.size() > 0 && frame_sent[inflight[0] % SLOTS] + 1 < ring_cycle) begin
      fail($sformatf("frame %h not forwarded", frame_header[inflight[0] % SLOTS]));
      frame_state[inflight.pop_front() % SLOTS] = 3;
    end
  endfunction

  function automatic bit held_back(int ticket);
    int slot;
    int after;
    slot = ticket % SLOTS;
    after = frame_after[slot];
    if (after < 0)
      return 0;
    return frame_state[after % SLOTS] == 0 || ring_cycle < frame_sent[after % SLOTS] + longint'(frame_gap[slot]);
  endfunction

  function automatic void ring_drive();
    int slot;
    bit idle;
    idle = in_word == 0 && (tx_queue.size() == 0 || ring_pause || held_back(tx_queue[0]));
    if (!ring_sample[1] || !ring_rst_n || idle) begin
      ring_in_valid <= 0;
      ring_in_data <= '0;
      return;
    end
    if (in_word == 0) begin
      in_ticket = tx_queue.pop_front();
      slot = in_ticket % SLOTS;
      frame_state[slot] = 1;
      frame_sent[slot] = ring_cycle;
      inflight.push_back(in_ticket);
      ring_in_valid <= 1;
      ring_in_data <= frame_header[slot];
      in_word = 1;
    end else begin
      ring_in_valid <= 1;
      ring_in_data <= frame_data[in_ticket % SLOTS];
      in_word = 0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_monitor();
    if (!ring_rst_n && ring_sample[0]) begin
      ring_flush();
      ring_overflow_model = 0;
      ring_overflow_known = 1;
    end
    for (int i = 3; i > 0; i--)
      ring_sample[i] = ring_sample[i - 1];
    ring_sample[0] = ring_rst_n;
    ring_cycle = ring_cycle + 1;
    ring_drive();
  end

  always @(posedge ring_clk)
    if (trace_ring)
      $display("ring %0.1f ns: rst %b in %b %h out %b %h", $realtime, ring_rst_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);

  // SOFTWARE TASKS
  task automatic ring_wait(input int ticket);
    int slot;
    slot = ticket % SLOTS;
    while (frame_state[slot] < 2)
      @(posedge ring_clk);
  endtask

  function automatic logic [1:0] frame_status(int ticket);
    if (frame_state[ticket % SLOTS] != 2)
      return 2'd0;
    return frame_header_out[ticket % SLOTS][22:21];
  endfunction

  task automatic ring_idle();
    while (tx_queue.size() > 0 || inflight.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  function automatic int write_reg(logic [15:0] addr, logic [31:0] data);
    return ring_send(make_header(OP_WRITE, addr), data);
  endfunction

  task automatic post(input logic [15:0] addr, input logic [31:0] data);
    void'(write_reg(addr, data));
  endtask

  function automatic int read_request(logic [15:0] addr);
    return ring_send(make_header(OP_READ, addr), 32'h0);
  endfunction

  // Collects the data of an accepted read request and checks it.
  task automatic read_collect(input int request, input int tries, output logic [31:0] data, output bit ok);
    int collect;
    int slot;
    ok = 0;
    data = '0;
    ring_wait(request);
    if (frame_status(request) != 1)
      return;
    slot = request % SLOTS;
    for (int i = 0; i < tries && !ok; i++) begin
      collect = ring_send(make_header(OP_COLLECT, frame_header[slot][15:0]), 32'h0);
      ring_wait(collect);
      if (frame_status(collect) == 1) begin
        ok = 1;
        data = frame_data_out[collect % SLOTS];
      end
    end
    if (!ok)
      return;
    confirm_inserts(frame_confirms[slot]);
    if (((data ^ frame_expect[slot]) & frame_care[slot]) != 0)
      fail($sformatf("register %h read %h, expected %h (defined bits %h)", frame_header[slot][15:0], data,
                     frame_expect[slot], frame_care[slot]));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    int request;
    bit ok;
    request = read_request(addr);
    read_collect(request, 400, data, ok);
    if (!ok)
      fail($sformatf("read of register %h not answered (request status %0d)", addr, frame_status(request)));
  endtask

  task automatic check_reg(input logic [15:0] addr);
    logic [31:0] data;
    read_reg(addr, data);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Two read requests before a collect. A collect returns the data of the
  // read that completed last, so the first read's data may come once before
  // the second's.
  task automatic read_two(input logic [15:0] first_addr, input logic [15:0] second_addr);
    int first;
    int second;
    int collect;
    bit seen_first;
    bit ok;
    logic [31:0] data;
    first = read_request(first_addr);
    second = read_request(second_addr);
    ring_wait(second);
    ok = 0;
    seen_first = 0;
    for (int i = 0; i < 100 && !ok; i++) begin
      collect = ring_send(make_header(OP_COLLECT, second_addr), 32'h0);
      ring_wait(collect);
      if (frame_status(collect) == 1) begin
        data = frame_data_out[collect % SLOTS];
        if (((data ^ frame_expect[second % SLOTS]) & frame_care[second % SLOTS]) == 0)
          ok = 1;
        else if (((data ^ frame_expect[first % SLOTS]) & frame_care[first % SLOTS]) == 0 && !seen_first)
          seen_first = 1;
        else
          fail($sformatf("collect after reads of %h and %h returned %h", first_addr, second_addr, data));
      end
    end
    if (!ok)
      fail($sformatf("the second of two reads (%h, then %h) never returned its data", first_addr, second_addr));
  endtask

  // READ TURNAROUND
  // A collect that follows a read request's header by a set number of ring
  // cycles must find the data not ready below TURN_FIRST and ready from
  // TURN_SURE on. The two-flop synchronizer of the return toggle sets
  // TURN_FIRST. The ring phase moves against the core by 0.455 ns a ring
  // cycle, so the trials sweep it.
  localparam int TURN_FIRST = 5;
  localparam int TURN_SURE = 6;

  task automatic read_turnaround(input int trials);
    int request;
    int collect;
    int gap;
    int served [16];
    int unserved [16];
    foreach (served[d]) begin
      served[d] = 0;
      unserved[d] = 0;
    end
    for (int trial = 0; trial < trials; trial++) begin
      ring_idle();
      wait_cycles(trial % 6);
      gap = 3 + trial % 5;
      request = read_request(REG_VERSION);
      collect = ring_send(make_header(OP_COLLECT, REG_VERSION), 32'h0);
      frame_after[collect % SLOTS] = request;
      frame_gap[collect % SLOTS] = gap;
      ring_wait(collect);
      if (frame_sent[collect % SLOTS] != frame_sent[request % SLOTS] + gap)
        fail($sformatf("bench: collect sent %0d ring cycles after its read request, not %0d",
                       frame_sent[collect % SLOTS] - frame_sent[request % SLOTS], gap));
      if (frame_status(request) != 1)
        fail($sformatf("read request for the turnaround got status %0d", frame_status(request)));
      if (frame_status(collect) == 1) begin
        served[gap]++;
        if (frame_data_out[collect % SLOTS] !== 32'h4154_0001)
          fail($sformatf("collect %0d ring cycles after a VERSION read returned %h", gap,
                         frame_data_out[collect % SLOTS]));
        if (gap < TURN_FIRST)
          fail($sformatf("read data ready %0d ring cycles after the request, earliest is %0d", gap, TURN_FIRST));
      end else begin
        unserved[gap]++;
        if (gap >= TURN_SURE)
          fail($sformatf("read data not ready %0d ring cycles after the request", gap));
      end
    end
    foreach (served[d])
      if (served[d] + unserved[d] > 0)
        $display("turnaround %0d ring cycles: %0d ready, %0d not ready", d, served[d], unserved[d]);
  endtask

  // One key for each target, back to back.
  task automatic sweep_targets();
    int mode;
    mode = key_mode;
    key_mode = KEYS_OFF;
    key_list.delete();
    foreach (target_value[n])
      key_list.push_back(target_value[n] ^ (key_rng.bits128() & ~target_mask[n]));
    key_mode = KEYS_SWEEP;
    while (key_list.size() > 0)
      @(posedge clk);
    key_mode = mode;
  endtask

  // Polls STATUS until the rule store and migration are idle.
  task automatic wait_ready();
    logic [31:0] data;
    int request;
    bit ok;
    for (int i = 0; i < 200; i++) begin
      request = ring_send(make_header(OP_READ, REG_STATUS), 32'h0);
      frame_no_apply[request % SLOTS] = 1;
      ring_wait(request);
      if (frame_status(request) == 1) begin
        read_collect(request, 100, data, ok);
        if (ok && data[1:0] == 2'b00) begin
          init_busy = 0;
          return;
        end
      end else begin
        wait_cycles(20);
      end
    end
    fail("rule store never left busy");
  endtask

  task automatic stage_rule(input logic [127:0] value, input logic [127:0] mask, input logic [15:0] id);
    for (int i = 0; i < 4; i++)
      post(REG_STAGE + 16'(i), value[32 * i +: 32]);
    for (int i = 0; i < 4; i++)
      post(REG_STAGE + 16'(4 + i), mask[32 * i +: 32]);
    post(REG_STAGE + 16'h8, {16'h0, id});
  endtask

  function automatic logic [31:0] command_word(int op, int entry);
    return {5'd0, 11'(entry), 14'd0, 2'(op)};
  endfunction

  task automatic command(input int op, input int entry);
    post(REG_COMMAND, command_word(op, entry));
  endtask

  task automatic add_target(input logic [127:0] value, input logic [127:0] mask);
    target_value.push_back(value);
    target_mask.push_back(mask);
  endtask

  // Single insert over the ring, RESULT read back and checked.
  task automatic insert_rule(input int entry, input logic [127:0] value, input logic [127:0] mask,
                             input logic [15:0] id, output logic [31:0] result);
    stage_rule(value, mask, id);
    command(CMD_INSERT, entry);
    read_reg(REG_RESULT, result);
    if (result[0] !== 1'b1)
      fail($sformatf("RESULT %h right after an insert is not done", result));
  endtask

  // Inserts at line rate: the RESULT of each rule is collected while the
  // next rule is staged. Results go to 'results' in order.
  logic [127:0] stream_value [$];
  logic [127:0] stream_mask [$];
  logic [15:0] stream_id [$];
  int stream_entry [$];
  logic [31:0] stream_result [$];

  task automatic insert_stream();
    int request;
    logic [31:0] data;
    bit ok;
    request = -1;
    stream_result.delete();
    for (int n = 0; n < stream_entry.size(); n++) begin
      stage_rule(stream_value[n], stream_mask[n], stream_id[n]);
      if (request >= 0) begin
        read_collect(request, 400, data, ok);
        if (!ok)
          fail("RESULT of a streamed insert not answered");
        stream_result.push_back(data);
      end
      command(CMD_INSERT, stream_entry[n]);
      request = read_request(REG_RESULT);
      if (stream_id[n] != 16'hffff)
        add_target(stream_value[n], stream_mask[n]);
    end
    if (request >= 0) begin
      read_collect(request, 400, data, ok);
      if (!ok)
        fail("RESULT of a streamed insert not answered");
      stream_result.push_back(data);
    end
    foreach (stream_result[n])
      if (stream_result[n][0] !== 1'b1)
        fail($sformatf("RESULT %h after streamed insert %0d is not done", stream_result[n], n));
  endtask

  function automatic void stream_clear();
    stream_value.delete();
    stream_mask.delete();
    stream_id.delete();
    stream_entry.delete();
  endfunction

  function automatic void stream_add(int entry, logic [127:0] value, logic [127:0] mask, logic [15:0] id);
    stream_entry.push_back(entry);
    stream_value.push_back(value);
    stream_mask.push_back(mask);
    stream_id.push_back(id);
  endfunction

  task automatic write_positions(input int bank, input positions_t positions);
    for (int i = 0; i < 14; i++)
      post(REG_POSITION + 16'(16 * bank + i), {25'd0, positions[i]});
  endtask

  // Polls STATUS until the migration ends; returns the cycles from the
  // command to the first poll that saw it done (an upper bound, one poll wide).
  longint longest_rehash;

  task automatic wait_migration(input int command_ticket, output longint rehash_cycles);
    logic [31:0] data;
    int request;
    bit ok;
    bit done;
    longint start;
    done = 0;
    ring_wait(command_ticket);
    start = frame_returned[command_ticket % SLOTS];
    rehash_cycles = 0;
    for (int i = 0; i < 2000 && !done; i++) begin
      request = ring_send(make_header(OP_READ, REG_STATUS), 32'h0);
      frame_no_apply[request % SLOTS] = 1;
      read_collect(request, 100, data, ok);
      if (!ok) begin
        fail("STATUS poll during a migration not answered");
        return;
      end
      if (data[1] === 1'b0) begin
        done = 1;
        rehash_cycles = frame_returned[request % SLOTS] - start;
      end else if (data[0] !== 1'b1) begin
        fail($sformatf("STATUS %h: migration running without busy", data));
      end
    end
    if (!done) begin
      fail("migration never finished");
      return;
    end
    if (!migration_running)
      fail("bench: STATUS showed a migration that the model did not start");
    model_migration_done();
    if (rehash_cycles > longest_rehash)
      longest_rehash = rehash_cycles;
    $display("migration of region %0d %s after at most %0d cycles", migration_region,
             migration_aborts ? "aborted" : "done", rehash_cycles);
    check_reg(REG_RESULT);
    check_reg(REG_STATUS);
    check_reg(REG_STASH_COUNT);
  endtask

  task automatic migrate(input int region, output longint rehash_cycles);
    int ticket;
    ticket = write_reg(REG_COMMAND, command_word(CMD_MIGRATE, region * 512));
    wait_migration(ticket, rehash_cycles);
  endtask

  // Expected RESULT of the last command, for a quick check by the caller.
  task automatic expect_code(input logic [31:0] result, input int code);
    if (result[3:1] !== 3'(code) || result[0] !== 1'b1)
      fail($sformatf("RESULT %h, expected code %0d", result, code));
  endtask

  // Polls RESULT until the last command is done, then checks it.
  task automatic finish_command();
    logic [31:0] data;
    int request;
    bit ok;
    for (int i = 0; i < 50; i++) begin
      request = read_request(REG_RESULT);
      frame_no_apply[request % SLOTS] = 1;
      read_collect(request, 100, data, ok);
      if (ok && data[0] === 1'b1)
        break;
    end
    check_reg(REG_RESULT);
  endtask

  // RESETS
  task automatic core_reset(input real length_ns);
    rst_n = 0;
    model_reset();
    core_reset_cycle = cycle;
    #(length_ns);
    rst_n = 1;
    core_reset_cycle = cycle;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  // Both pins low for the given time, released together on a core edge.
  task automatic reset_both(input real length_ns);
    @(posedge clk);
    rst_n <= 0;
    ring_rst_n <= 0;
    model_reset();
    core_reset_cycle = cycle;
    #(length_ns);
    @(posedge clk);
    rst_n <= 1;
    ring_rst_n <= 1;
    core_reset_cycle = cycle;
  endtask

  // RULE BUILDERS
  function automatic logic [127:0] need_mask(positions_t positions);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < 14; i++)
      mask[positions[i]] = 1;
    return mask;
  endfunction

  function automatic positions_t spread_positions(int first, int step);
    positions_t positions;
    for (int i = 0; i < 14; i++)
      positions[i] = 7'((first + step * i) % 128);
    return positions;
  endfunction

  function automatic logic [15:0] unique_id(int n, int salt);
    logic [15:0] id;
    id = 16'((n * 7919 + salt) % 65536);
    if (id == 16'hffff)
      id = 16'hfffe;
    return id;
  endfunction

  // TESTS

  // Full region by single inserts, then a full-bank rehash, a key every cycle.
  task automatic test_workload();
    positions_t new_positions;
    logic [127:0] need;
    logic [127:0] value;
    longint rehash_cycles;
    new_positions = spread_positions(37, 5);
    need = need_mask(default_positions()) | need_mask(new_positions);
    key_mode = KEYS_MIXED;
    wait_ready();

    // four rules per bucket under both position sets
    stream_clear();
    for (int n = 0; n < 512; n++) begin
      value = steer_value(rng.bits128(), default_positions(), 7'(n / 4));
      value = steer_value(value, new_positions, 7'(n % 128));
      stream_add(n, value, rng.sparse_mask(need, 1), unique_id(n, 911));
    end
    insert_stream();
    foreach (stream_result[n])
      if (stream_result[n][10:0] !== {6'(n % 4), 1'b0, 3'(CODE_OK), 1'b1})
        fail($sformatf("insert %0d: RESULT %h, expected way %0d", n, stream_result[n], n % 4));
    check_reg(REG_STASH_COUNT);
    check_reg(REG_STATUS);

    write_positions(3, new_positions);
    check_reg(REG_POSITION + 16'h30 + 16'd13);
    check_reg(REG_STATUS);
    migrate(0, rehash_cycles);
    if (region_map[0] != 3 || spare != 0)
      fail("workload: region 0 did not move to bank 3");
    sweep_targets();

    // the full region through banks 1 and 2 as well: an empty region moves
    // first, which makes the wanted bank the spare
    for (int target = 1; target < 3; target++) begin
      write_positions(spare, new_positions);
      migrate(target, rehash_cycles);
      write_positions(target, new_positions);
      migrate(0, rehash_cycles);
      if (region_map[0] != target)
        fail($sformatf("workload: region 0 did not move to bank %0d", target));
      sweep_targets();
    end
    wait_cycles(300);
    key_mode = KEYS_OFF;
    wait_cycles(LATENCY + 2);
    $display("FIGURE search_rate_pct %0d", keys_sent > 0 ? (results_seen * 100) / keys_sent : 0);
    $display("FIGURE rehash_cycles %0d", longest_rehash);
    if (longest_rehash > 2200)
      fail($sformatf("rehash took %0d cycles, limit 2200", longest_rehash));
  endtask

  // Reference vectors from the model.
  logic [7:0] vector_counts [2];
  logic [7:0] vector_positions [56];
  logic [283:0] vector_rules [2048];
  logic [11:0] vector_expect [2048];
  logic [147:0] vector_keys [16384];

  function automatic bit file_present(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic test_vectors();
    int rule_count;
    int key_count;
    positions_t positions;
    logic [31:0] counts [2];
    string names [5];
    names = '{"tests/cases/vectors_counts.hex", "tests/cases/vectors_positions.hex", "tests/cases/vectors_rules.hex",
              "tests/cases/vectors_rules_expect.hex", "tests/cases/vectors_keys.hex"};
    foreach (names[i])
      if (!file_present(names[i])) begin
        fail($sformatf("vector file %s missing", names[i]));
        return;
      end
    $readmemh("tests/cases/vectors_counts.hex", counts);
    $readmemh("tests/cases/vectors_positions.hex", vector_positions);
    $readmemh("tests/cases/vectors_rules.hex", vector_rules);
    $readmemh("tests/cases/vectors_rules_expect.hex", vector_expect);
    $readmemh("tests/cases/vectors_keys.hex", vector_keys);
    rule_count = int'(counts[0]);
    key_count = int'(counts[1]);
    if (rule_count > 2048 || key_count > 16384 || rule_count == 0 || key_count == 0) begin
      fail($sformatf("vector counts out of range: %0d rules, %0d keys", rule_count, key_count));
      return;
    end
    $display("vectors: %0d rules, %0d keys", rule_count, key_count);
    wait_ready();

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 14; i++)
        positions[i] = vector_positions[14 * b + i][6:0];
      write_positions(b, positions);
    end
    check_reg(REG_STATUS);

    key_mode = KEYS_MIXED;
    stream_clear();
    for (int n = 0; n < rule_count; n++)
      stream_add(int'(vector_rules[n][282:272]), vector_rules[n][127:0], vector_rules[n][255:128],
                 vector_rules[n][271:256]);
    insert_stream();
    foreach (stream_result[n])
      if (stream_result[n][11:0] !== vector_expect[n])
        fail($sformatf("vector rule %0d (entry %0d): RESULT %h, file expects %h", n, stream_entry[n],
                       stream_result[n][11:0], vector_expect[n]));

    key_mode = KEYS_OFF;
    wait_cycles(2);
    for (int k = 0; k < key_count; k++) begin
      key_list.push_back(vector_keys[k][127:0]);
      key_list_expect.push_back(vector_keys[k][144:128]);
    end
    key_mode = KEYS_LIST;
    while (key_list.size() > 0)
      @(posedge clk);
    wait_cycles(LATENCY + 2);
    key_mode = KEYS_OFF;
  endtask

  // R1, R2, R3 and S4.
  task automatic test_migration();
    positions_t first;
    positions_t second;
    logic [127:0] need;
    logic [127:0] value;
    logic [127:0] mask;
    logic [31:0] data;
    logic [31:0] result;
    longint rehash_cycles;
    int ticket;
    first = spread_positions(40, 3);
    second = spread_positions(85, 3);
    need = need_mask(default_positions()) | need_mask(first) | need_mask(second);
    key_mode = KEYS_MIXED;
    wait_ready();

    // 128 rules, four per bucket under the bank 0 and the second positions;
    // the last four carry full masks and are the targets of R1
    stream_clear();
    for (int n = 0; n < 128; n++) begin
      value = steer_value(rng.bits128(), default_positions(), 7'(n / 4));
      value = steer_value(value, first, 7'(n));
      value = steer_value(value, second, 7'((n / 4 + 7) % 128));
      mask = n >= 124 ? '1 : rng.sparse_mask(need, 1);
      stream_add(4 * n, value, mask, unique_id(n, 3001));
    end
    insert_stream();
    check_reg(REG_STASH_COUNT);
    target_value.delete();
    target_mask.delete();
    for (int n = 124; n < 128; n++)
      add_target(stream_value[n], stream_mask[n]);

    // R1: keys meeting only the last rules of the rehash, across the switch
    write_positions(3, first);
    key_mode = KEYS_TARGETS;
    target_misses = 0;
    migrate(0, rehash_cycles);
    wait_cycles(100);
    if (target_misses != 0)
      fail($sformatf("R1: %0d misses on keys of the last rehashed rules", target_misses));

    // R2: the second migration goes back into the cleared bank 0, whose
    // buckets 7 to 31 held four rules each before
    write_positions(0, second);
    check_reg(REG_STATUS);
    ticket = write_reg(REG_COMMAND, command_word(CMD_MIGRATE, 0));

    // R3, S4: position writes and a second migration during the rehash
    post(REG_POSITION + 16'd3, 32'h55);
    post(REG_POSITION + 16'h10 + 16'd2, 32'h66);
    read_reg(REG_STATUS, data);
    if (data[2] !== 1'b1 || data[1:0] !== 2'b11)
      fail($sformatf("S4: STATUS %h during a rehash after refused position writes", data));
    command(CMD_MIGRATE, 512);
    read_reg(REG_RESULT, result);
    expect_code(result, CODE_BUSY);
    command(CMD_INSERT, 9);
    read_reg(REG_RESULT, result);
    expect_code(result, CODE_BUSY);
    if (cycle - migration_cycle > 450)
      fail("bench: refused commands came too late in the rehash");
    wait_migration(ticket, rehash_cycles);
    if (target_misses != 0)
      fail($sformatf("R1: %0d misses on keys of the last rehashed rules", target_misses));
    check_reg(REG_POSITION + 16'd3);
    check_reg(REG_POSITION + 16'h10 + 16'd2);
    post(REG_STATUS, 32'h4);
    check_reg(REG_STATUS);

    // slots after the second rehash: a bucket with four rules sends a new
    // rule to the stash, an empty bucket gives way 0
    key_mode = KEYS_MIXED;
    for (int n = 0; n < 128; n++)
      add_target(stream_value[n], stream_mask[n]);
    value = steer_value(rng.bits128(), second, 7'd9);
    insert_rule(1, value, need | rng.sparse_mask('0, 1), 16'h0101, result);
    expect_code(result, CODE_OK);
    if (result[4] !== 1'b1 || result[10:5] !== 6'd0)
      fail($sformatf("R2: probe into a full bucket gave RESULT %h, expected stash slot 0", result));
    value = steer_value(rng.bits128(), second, 7'd100);
    insert_rule(2, value, need, 16'h0102, result);
    expect_code(result, CODE_OK);
    if (result[4] !== 1'b0 || result[10:5] !== 6'd0)
      fail($sformatf("R2: probe into an empty bucket gave RESULT %h, expected way 0", result));
    check_reg(REG_STASH_COUNT);
    check_reg(REG_STATUS);
    slot_rounds();
    wait_cycles(100);
  endtask

  // Region 1 moves between banks 1 and 2, so that every round is checked
  // with the old bank already cleared. In the first four rounds one rule
  // sits in way 0 of each bucket of one parity and the other half stays
  // empty, so that a search-valid bit set by a bucket one bit away shows as
  // a rule that no key finds. The gather rounds then move every position
  // through every key byte under the all-zero and all-one rules, which land
  // in bucket 0 whatever the positions are.
  task automatic slot_rounds();
    positions_t rounds [4];
    positions_t gather;
    int even_buckets [$];
    int odd_buckets [$];
    logic [127:0] value;
    longint rehash_cycles;
    logic [10:0] expect_result;

    for (int b = 0; b < 128; b++)
      if ($countones(7'(b)) % 2 == 0)
        even_buckets.push_back(b);
      else
        odd_buckets.push_back(b);
    rounds[0] = default_positions();
    rounds[1] = spread_positions(16, 1);
    rounds[2] = spread_positions(32, 1);
    rounds[3] = spread_positions(48, 1);

    // bank 2 becomes the spare
    migrate(2, rehash_cycles);
    if (spare != 2)
      fail("bench: bank 2 did not become the spare");

    // even buckets of bank 1 by single inserts
    stream_clear();
    for (int n = 0; n < 64; n++) begin
      value = steer_value(rng.bits128(), rounds[0], 7'(even_buckets[n]));
      value = steer_value(value, rounds[1], 7'(odd_buckets[n]));
      value = steer_value(value, rounds[2], 7'(odd_buckets[63 - n]));
      value = steer_value(value, rounds[3], 7'(even_buckets[63 - n]));
      stream_add(512 + n, value, '1, unique_id(n, 4001));
    end
    stream_add(512 + 64, '0, '1, 16'h0011);
    stream_add(512 + 65, '1, '1, 16'h0012);
    target_value.delete();
    target_mask.delete();
    insert_stream();
    foreach (stream_result[n]) begin
      expect_result = {6'(n < 64 ? 0 : n - 63), 1'b0, 3'(CODE_OK), 1'b1};
      if (stream_result[n][10:0] !== expect_result)
        fail($sformatf("slot rounds: insert %0d gave RESULT %h, expected %h", n, stream_result[n], expect_result));
    end
    sweep_targets();

    // odd buckets of bank 2, odd of bank 1, even of bank 2
    for (int round = 1; round < 4; round++) begin
      write_positions(spare, rounds[round]);
      migrate(1, rehash_cycles);
      sweep_targets();
    end

    // every position in every byte, in both banks
    for (int step = 0; step < 32; step++) begin
      for (int i = 0; i < 14; i++)
        gather[i] = 7'(8 * ((i + step / 2) % 16) + (3 * i + step / 2) % 8);
      write_positions(spare, gather);
      migrate(1, rehash_cycles);
      sweep_targets();
    end
    check_reg(REG_STASH_COUNT);
    check_reg(REG_STATUS);
  endtask

  // R6, R7 and R2 (abort with rules in flight, then a retry).
  task automatic test_abort();
    int region;
    positions_t spread;
    positions_t narrow;
    positions_t retry;
    logic [127:0] value;
    logic [127:0] mask;
    logic [127:0] refused_value;
    logic [31:0] data;
    logic [31:0] result;
    longint rehash_cycles;
    spread = spread_positions(50, 5);
    narrow = spread_positions(20, 1);
    retry = spread_positions(60, 4);
    region = 0;
    key_mode = KEYS_MIXED;
    wait_ready();
    post(REG_THRESHOLD, 63);

    // R6: every way and stash slot of one bucket of bank 1, then bank-full
    for (int n = 0; n < 4 + STASH_ENTRIES; n++) begin
      value = steer_value(rng.bits128(), default_positions(), 7'd5);
      value = steer_value(value, spread, 7'(n));
      mask = need_mask(default_positions()) | need_mask(spread) | rng.sparse_mask('0, 1);
      insert_rule(512 + n, value, mask, unique_id(n, 500), result);
      add_target(value, mask);
      if (n < 4)
        data = {21'd0, 6'(n), 1'b0, 3'(CODE_OK), 1'b1};
      else
        data = {21'd0, 6'(n - 4), 1'b1, 3'(CODE_OK), 1'b1};
      if (result[10:0] !== data[10:0])
        fail($sformatf("R6: insert %0d into one bucket: RESULT %h, expected %h", n, result, data));
    end
    read_reg(REG_STATUS, data);
    if (data[5] !== 1'b0 || data[9] !== 1'b0)
      fail($sformatf("R6: STATUS %h with a full stash and threshold 63", data));
    refused_value = steer_value(rng.bits128(), default_positions(), 7'd5);
    insert_rule(512 + 60, refused_value, '1, 16'h0003, result);
    expect_code(result, CODE_FULL);
    add_target(refused_value, '1);
    read_reg(REG_STATUS, data);
    if (data[5] !== 1'b1 || data[9] !== 1'b1)
      fail($sformatf("R6: STATUS %h after bank-full, expected overflow and trigger of bank 1", data));
    check_reg(REG_STASH_COUNT);

    // R7: the refused rule must not come back with a rehash of its region.
    // Bank 3 keeps the positions of bank 1, so the region lands in one
    // bucket and every stash slot of bank 3, and a mirrored refused rule
    // would abort the rehash.
    write_positions(3, default_positions());
    migrate(1, rehash_cycles);
    sweep_targets();
    command(CMD_READ_ENTRY, 512 + 60);
    finish_command();
    check_reg(REG_READBACK + 16'h8);
    command(CMD_READ_ENTRY, 512 + 7);
    finish_command();
    for (int i = 0; i < 9; i++)
      check_reg(REG_READBACK + 16'(i));
    wait_cycles(200);

    // R2: 60 rules of region 0 share one bucket under the narrow positions,
    // so the rehash into bank 1 aborts with rules still in flight
    stream_clear();
    for (int n = 0; n < 60; n++) begin
      value = steer_value(rng.bits128(), narrow, 7'd9);
      value = steer_value(value, retry, 7'(n));
      mask = need_mask(default_positions()) | need_mask(narrow) | need_mask(retry) | rng.sparse_mask('0, 1);
      stream_add(n, value, mask, unique_id(n, 777));
    end
    insert_stream();
    write_positions(1, narrow);
    migrate(0, rehash_cycles);
    if (result_code != CODE_ABORTED)
      fail("bench: the narrow positions did not abort in the model");
    check_reg(REG_STATUS);
    check_reg(REG_STASH_COUNT);

    // retry with positions that spread the rules
    write_positions(1, retry);
    migrate(0, rehash_cycles);
    if (result_code != CODE_OK)
      fail("bench: the retry aborted in the model");

    // slots after the retry: rule 9 sits alone in its bucket
    value = steer_value(rng.bits128(), retry, 7'd9);
    insert_rule(100, value, need_mask(retry), 16'h0201, result);
    expect_code(result, CODE_OK);
    if (result[10:4] !== 7'b0000010)
      fail($sformatf("R2: probe after the retry gave RESULT %h, expected way 1", result));
    insert_rule(101, rng.bits128(), '0, 16'h0202, result);
    expect_code(result, CODE_OK);
    if (result[10:4] !== 7'b0000001)
      fail($sformatf("R2: non-fitting probe after the retry gave RESULT %h, expected stash slot 0", result));
    check_reg(REG_STASH_COUNT);
    check_reg(REG_STATUS);

    // bank-full from each of the other banks: each becomes the spare in turn
    // and the narrow positions abort the rehash of region 0 into it
    for (int target = 0; target < 4; target++) begin
      if (target == region_map[0])
        continue;
      if (spare != target) begin
        for (int r = 0; r < 4; r++)
          if (region_map[r] == target)
            region = r;
        write_positions(spare, spread);
        migrate(region, rehash_cycles);
      end
      write_positions(target, narrow);
      migrate(0, rehash_cycles);
      if (result_code != CODE_ABORTED)
        fail($sformatf("bench: the narrow positions did not abort in the model for bank %0d", target));
      check_reg(REG_STASH_COUNT);
      check_reg(REG_STATUS);
    end
    sweep_targets();
    wait_cycles(100);
  endtask

  // R4: line rate, forwarding, FIFO overflow and the sticky flag.
  task automatic test_ring();
    logic [127:0] value;
    logic [127:0] mask;
    logic [31:0] data;
    logic [31:0] header;
    int ticket;
    int request;
    int accepted;
    int last;
    bit ok;
    bit seen_drop;
    key_mode = KEYS_MIXED;
    wait_ready();

    // a whole rule, its command and the RESULT request back to back
    value = rng.bits128();
    mask = rng.sparse_mask(need_mask(default_positions()), 1);
    stage_rule(value, mask, 16'h0042);
    command(CMD_INSERT, 3);
    request = read_request(REG_RESULT);
    add_target(value, mask);
    read_collect(request, 400, data, ok);
    if (!ok)
      fail("R4: RESULT after a line-rate burst not answered");
    expect_code(data, CODE_OK);

    // frames for other nodes pass unchanged but for the hop count
    post(REG_THRESHOLD, 30);
    for (int hop = 1; hop < 4; hop++) begin
      header = make_header(OP_WRITE, REG_THRESHOLD);
      header[31:24] = 8'(hop);
      void'(ring_send(header, 32'd5 + 32'(hop)));
    end
    header = make_header(OP_WRITE, REG_THRESHOLD);
    header[23] = 1;
    header[22:21] = 2'd1;
    void'(ring_send(header, 32'd7));
    header[31:24] = 8'd9;
    void'(ring_send(header, 32'd8));
    header = make_header(OP_READ, REG_VERSION);
    header[31:24] = 8'd255;
    header[20] = 1;
    void'(ring_send(header, 32'hdead_beef));
    check_reg(REG_THRESHOLD);

    // two read requests before a collect
    read_two(REG_VERSION, REG_THRESHOLD);
    read_turnaround(40);

    // FIFO overflow: back-to-back insert commands, each holding the pop for
    // its bank round trip, until a frame is dropped
    stage_rule(value ^ 128'h1, mask, 16'h0043);
    check_reg(REG_STAGE + 16'h8);
    allow_drop = 1;
    seen_drop = 0;
    accepted = 0;
    last = -1;
    for (int n = 0; n < 480 && !seen_drop; n++) begin
      ticket = write_reg(REG_COMMAND, command_word(CMD_INSERT, 16 + n));
      if (n >= 8) begin
        ring_wait(ticket - 8);
        if (frame_status(ticket - 8) == 3)
          seen_drop = 1;
      end
    end
    ring_idle();
    allow_drop = 0;
    if (!seen_drop)
      fail("R4: 480 back-to-back commands never filled the FIFO");
    $display("ring: %0d frames dropped", dropped_frames);

    // the sticky flag stays in every header until a collect reports it
    request = read_request(REG_RESULT);
    read_collect(request, 400, data, ok);
    if (!ok)
      fail("R4: RESULT after the overflow not answered");
    ticket = write_reg(REG_THRESHOLD, 31);
    ring_wait(ticket);
    if (frame_header_out[ticket % SLOTS][20] !== 1'b0)
      fail("R4: overflow flag still set after a collect reported it");
    check_reg(REG_STASH_COUNT);
    check_reg(REG_STATUS);
    check_reg(REG_THRESHOLD);
    wait_cycles(100);
  endtask

  // Frame that may be lost to a reset: not applied to the model.
  function automatic int loose_write(logic [15:0] addr, logic [31:0] data);
    int ticket;
    ticket = write_reg(addr, data);
    frame_no_apply[ticket % SLOTS] = 1;
    return ticket;
  endfunction

  // Reads a register until the ring answers, for use right after a reset.
  task automatic read_after_reset(input logic [15:0] addr, output logic [31:0] data);
    int request;
    bit ok;
    ok = 0;
    for (int i = 0; i < 100 && !ok; i++) begin
      request = read_request(addr);
      frame_no_apply[request % SLOTS] = 1;
      read_collect(request, 60, data, ok);
      if (!ok)
        wait_cycles(10);
    end
    if (!ok)
      fail($sformatf("register %h not readable after a reset", addr));
  endtask

  task automatic fill_few_rules(input int count, input int salt);
    logic [127:0] value;
    logic [127:0] mask;
    stream_clear();
    for (int n = 0; n < count; n++) begin
      value = rng.bits128();
      mask = rng.sparse_mask('0, 1);
      stream_add(n * 5 + 1, value, mask, unique_id(n, salt));
    end
    insert_stream();
  endtask

  // Resets alone and together, at minimum length, swept across a transfer.
  task automatic test_resets();
    real minimum_ns;
    logic [31:0] data;
    int ticket;
    int first_access;
    int collects [16];
    minimum_ns = 8.0 * RING_PERIOD_NS;
    key_mode = KEYS_MIXED;
    wait_ready();
    fill_few_rules(12, 40);
    post(REG_THRESHOLD, 30);
    check_reg(REG_THRESHOLD);

    // core reset alone, mid-traffic, the ring busy with reads
    for (int i = 0; i < 6; i++)
      void'(read_request(REG_VERSION));
    @(posedge clk);
    rst_n <= 0;
    model_reset();
    core_reset_cycle = cycle;
    #(minimum_ns);
    for (int i = 0; i < 6; i++)
      void'(loose_write(REG_THRESHOLD, 32'd40 + 32'(i)));
    @(posedge clk);
    rst_n <= 1;
    core_reset_cycle = cycle;
    first_access = loose_write(REG_THRESHOLD, 32'd50);
    ring_wait(first_access);
    wait_cycles(50);
    read_after_reset(REG_THRESHOLD, data);
    if (frame_status(first_access) == 1 && data !== 32'd50)
      fail($sformatf("first write after core reset accepted but THRESHOLD is %h", data));
    if (frame_status(first_access) == 2 && data !== 32'd24)
      fail($sformatf("first write after core reset refused but THRESHOLD is %h", data));
    threshold = int'(data[5:0]);
    wait_ready();
    check_reg(REG_STATUS);
    check_reg(REG_STASH_COUNT);

    // ring reset alone, mid-burst: searches go on, state kept
    fill_few_rules(12, 41);
    post(REG_THRESHOLD, 20);
    ring_idle();
    for (int i = 0; i < 8; i++)
      void'(loose_write(REG_THRESHOLD, 32'd33 + 32'(i)));
    repeat (5)
      @(posedge ring_clk);
    #0.8;
    ring_rst_n = 0;
    #(minimum_ns);
    ring_rst_n = 1;
    first_access = loose_write(REG_THRESHOLD, 32'd12);
    ring_wait(first_access);
    if (frame_status(first_access) != 1)
      fail($sformatf("first write after ring reset got status %0d", frame_status(first_access)));
    threshold = 12;
    check_reg(REG_THRESHOLD);
    wait_cycles(200);
    check_reg(REG_THRESHOLD);
    check_reg(REG_STATUS);
    check_reg(REG_STASH_COUNT);

    // both together at the minimum length; the table is gone after it
    reset_both(minimum_ns);
    wait_cycles(300);
    read_after_reset(REG_THRESHOLD, data);
    if (data !== 32'd24)
      fail($sformatf("THRESHOLD %h after both resets", data));
    wait_ready();
    check_reg(REG_STATUS);
    check_reg(REG_VERSION);
    check_reg(REG_POSITION + 16'd5);

    // core reset swept across one ring-to-core transfer: nothing survives it
    for (int step = 0; step < 24; step++) begin
      ring_idle();
      @(posedge ring_clk);
      ticket = loose_write(REG_THRESHOLD, 32'd40 + 32'(step));
      while (frame_state[ticket % SLOTS] == 0)
        @(posedge ring_clk);
      #(period_ns * step + 0.1);
      core_reset(minimum_ns);
      wait_cycles(40);
      read_after_reset(REG_THRESHOLD, data);
      if (data !== 32'd24)
        fail($sformatf("core reset %0d core cycles into a transfer: THRESHOLD %h, expected 24", step, data));
    end
    wait_ready();

    // ring reset swept across one transfer: old or new value, never a replay
    for (int step = 0; step < 24; step++) begin
      ring_idle();
      post(REG_THRESHOLD, 10);
      ring_idle();
      @(posedge ring_clk);
      ticket = loose_write(REG_THRESHOLD, 32'd40 + 32'(step));
      while (frame_state[ticket % SLOTS] == 0)
        @(posedge ring_clk);
      #(period_ns * step + 0.1);
      ring_reset(minimum_ns);
      read_after_reset(REG_THRESHOLD, data);
      if (data !== 32'd10 && data !== 32'd40 + 32'(step))
        fail($sformatf("ring reset %0d core cycles into a transfer: THRESHOLD %h", step, data));
      post(REG_THRESHOLD, 11);
      threshold = 11;
      wait_cycles(30);
      check_reg(REG_THRESHOLD);
    end

    // core reset after an odd number of completed reads: no read completes,
    // so every collect during and after the reset finds nothing ready
    ring_idle();
    core_reset(minimum_ns);
    read_after_reset(REG_VERSION, data);
    ring_idle();
    for (int i = 0; i < 16; i++)
      collects[i] = ring_send(make_header(OP_COLLECT, REG_VERSION), 32'h0);
    repeat (4)
      @(posedge ring_clk);
    core_reset(minimum_ns);
    for (int i = 0; i < 16; i++) begin
      ring_wait(collects[i]);
      if (frame_status(collects[i]) != 2)
        fail($sformatf("collect %0d around a core reset got status %0d with no read in flight", i,
                       frame_status(collects[i])));
    end
    wait_ready();

    // R5: after every reset above the table was empty or as written; now
    // hammer the all-zero and all-one keys on an empty table
    reset_both(minimum_ns);
    target_value.delete();
    target_mask.delete();
    add_target('0, '1);
    add_target('1, '1);
    wait_cycles(400);
    wait_ready();
    check_reg(REG_STASH_COUNT);
  endtask

  // S1, S2, S3 and the busy codes.
  task automatic test_commands();
    positions_t positions;
    logic [31:0] data;
    logic [31:0] result;
    logic [127:0] value;
    logic [127:0] mask;
    longint rehash_cycles;
    int ticket;

    // busy during rule store init, straight after reset
    key_mode = KEYS_MIXED;
    value = rng.bits128();
    mask = rng.sparse_mask(need_mask(default_positions()), 1);
    stage_rule(value, mask, 16'h0700);
    command(CMD_INSERT, 10);
    read_reg(REG_STATUS, data);
    read_reg(REG_RESULT, result);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h during rule store init is not busy", data));
    expect_code(result, CODE_BUSY);
    wait_ready();

    // registers, the rule store's at their reset values first
    for (int i = 0; i < 9; i++)
      check_reg(REG_READBACK + 16'(i));
    for (int i = 0; i < 9; i++)
      check_reg(REG_STAGE + 16'(i));
    check_reg(REG_VERSION);
    check_reg(REG_STATUS);
    check_reg(REG_THRESHOLD);
    check_reg(REG_STASH_COUNT);
    for (int i = 0; i < 16; i++)
      check_reg(REG_POSITION + 16'h20 + 16'(i));
    post(REG_THRESHOLD, 32'hffff_ffc7);
    check_reg(REG_THRESHOLD);

    // every position of every bank while all are empty, then back to reset;
    // no position keeps its reset value
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 14; i++)
        positions[i] = 7'(127 - i - 3 * b);
      write_positions(b, positions);
    end
    for (int i = 0; i < 64; i++)
      check_reg(REG_POSITION + 16'(i));
    for (int b = 0; b < 4; b++)
      write_positions(b, default_positions());
    check_reg(REG_POSITION + 16'h3d);
    post(16'h006, 32'h1234_5678);
    check_reg(16'h006);
    check_reg(16'h0ff);
    check_reg(16'h02a);
    check_reg(16'h200);
    post(REG_COMMAND, 32'h0000_0000);
    check_reg(REG_RESULT);

    // a staged word write leaves the staged ID alone
    post(REG_STAGE + 16'h8, 32'h0000_5a5a);
    post(REG_STAGE + 16'h0, 32'h1234_0f0f);
    post(REG_STAGE + 16'h5, 32'h8765_4321);
    check_reg(REG_STAGE + 16'h8);

    // S2: occupied entry and the reserved id
    insert_rule(10, value, mask, 16'h0700, result);
    expect_code(result, CODE_OK);
    add_target(value, mask);
    insert_rule(10, ~value, mask, 16'h0701, result);
    expect_code(result, CODE_OCCUPIED);
    insert_rule(11, ~value, mask, 16'hffff, result);
    expect_code(result, CODE_RESERVED);
    command(CMD_READ_ENTRY, 10);
    finish_command();
    for (int i = 0; i < 9; i++)
      check_reg(REG_READBACK + 16'(i));
    command(CMD_READ_ENTRY, 11);
    finish_command();
    check_reg(REG_READBACK + 16'h8);
    check_reg(REG_STAGE + 16'h8);
    check_reg(REG_STAGE + 16'h2);

    // a rule store write and read popped back to back behind an insert
    insert_rule(12, value ^ 128'h3, mask, 16'h0708, result);
    add_target(value ^ 128'h3, mask);
    stage_rule(value ^ 128'h5, mask, 16'h0709);
    command(CMD_INSERT, 13);
    add_target(value ^ 128'h5, mask);
    post(REG_STAGE + 16'h0, 32'hcafe_0001);
    check_reg(REG_STAGE + 16'h1);
    post(REG_STAGE + 16'h4, 32'hcafe_0002);
    check_reg(REG_STAGE + 16'h8);
    finish_command();

    // two reads popped back to back behind two inserts, at a few phases of
    // the ring clock
    for (int n = 0; n < 6; n++) begin
      stage_rule(value ^ 128'(9 + 16 * n), mask, 16'h070a + 16'(n));
      command(CMD_INSERT, 40 + 2 * n);
      command(CMD_INSERT, 41 + 2 * n);
      add_target(value ^ 128'(9 + 16 * n), mask);
      read_two(REG_VERSION, REG_THRESHOLD);
      finish_command();
      wait_cycles(n);
    end

    // S3: the spare's region is refused
    insert_rule(3 * 512 + 1, value, mask, 16'h0702, result);
    expect_code(result, CODE_SPARE);
    command(CMD_MIGRATE, 3 * 512);
    read_reg(REG_RESULT, result);
    expect_code(result, CODE_SPARE);

    // position writes: refused for a bank with rules, taken for an empty one
    post(REG_POSITION + 16'd4, 32'h11);
    check_reg(REG_STATUS);
    post(REG_STATUS, 32'h4);
    post(REG_POSITION + 16'h20 + 16'd4, 32'h12);
    post(REG_POSITION + 16'h30 + 16'd4, 32'h13);
    check_reg(REG_STATUS);
    check_reg(REG_POSITION + 16'd4);
    check_reg(REG_POSITION + 16'h20 + 16'd4);
    check_reg(REG_POSITION + 16'h30 + 16'd4);
    post(REG_POSITION + 16'h30 + 16'd4, 32'h4);

    // S1: migration straight after an insert keeps the inserted rule
    value = rng.bits128();
    mask = rng.sparse_mask(need_mask(default_positions()), 1);
    stage_rule(value, mask, 16'h0010);
    command(CMD_INSERT, 20);
    ticket = write_reg(REG_COMMAND, command_word(CMD_MIGRATE, 0));
    add_target(value, mask);
    wait_migration(ticket, rehash_cycles);
    command(CMD_READ_ENTRY, 20);
    finish_command();
    check_reg(REG_READBACK + 16'h8);

    // S3 after the swap: region 3 now maps to the spare bank 0
    check_reg(REG_STATUS);
    insert_rule(3 * 512 + 2, value, mask, 16'h0703, result);
    expect_code(result, CODE_SPARE);
    insert_rule(30, ~value, mask, 16'h0704, result);
    expect_code(result, CODE_OK);
    add_target(~value, mask);

    // busy while a rehash runs
    ticket = write_reg(REG_COMMAND, command_word(CMD_MIGRATE, 512));
    insert_rule(600, value, mask, 16'h0705, result);
    expect_code(result, CODE_BUSY);
    command(CMD_READ_ENTRY, 10);
    read_reg(REG_RESULT, result);
    expect_code(result, CODE_BUSY);
    read_reg(REG_STATUS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS %h while a rehash runs", data));
    wait_migration(ticket, rehash_cycles);
    insert_rule(601, value, mask, 16'h0706, result);
    expect_code(result, CODE_OK);
    check_reg(REG_STATUS);

    // rules only at the end of region 2: no key may miss them while the
    // rehash hands them over to the other bank
    target_value.delete();
    target_mask.delete();
    for (int k = 0; k < 4; k++) begin
      value = rng.bits128();
      mask = rng.sparse_mask(need_mask(default_positions()), 1);
      insert_rule(2 * 512 + 511 - k, value, mask, 16'h0720 + 16'(k), result);
      expect_code(result, CODE_OK);
      add_target(value, mask);
      key_mode = KEYS_TARGETS;
      target_misses = 0;
      migrate(2, rehash_cycles);
      wait_cycles(50);
      if (target_misses != 0)
        fail($sformatf("%0d misses on the last rules of a region across its rehash", target_misses));
      key_mode = KEYS_MIXED;
    end
    wait_cycles(100);
  endtask

  // Constrained-random mix checked against the model.
  task automatic test_random();
    positions_t positions;
    logic [6:0] bucket;
    logic [127:0] popular;
    logic [127:0] value;
    logic [127:0] mask;
    logic [15:0] id;
    logic [31:0] result;
    longint rehash_cycles;
    int choice;
    int entry;
    int region;
    int bank;
    int ticket;
    popular = '0;
    for (int i = 0; i < 14; i++) begin
      popular[i] = 1;
      popular[64 + i] = 1;
    end
    key_mode = KEYS_MIXED;
    wait_ready();
    if (rng.below(2) == 1)
      post(REG_THRESHOLD, 32'(rng.below(40)));

    for (int op = 0; op < 180; op++) begin
      choice = int'(rng.below(100));
      if (choice < 55) begin
        region = int'(rng.below(4));
        entry = region * 512 + int'(rng.below(16)) * 32 + int'(rng.below(4));
        // a few crowded buckets, and single rules anywhere else
        bucket = rng.below(2) == 0 ? 7'(rng.below(6)) : 7'(rng.below(128));
        value = steer_value(rng.bits128(), banks[region_map[region]].positions, bucket);
        case (rng.below(5))
          0: mask = rng.sparse_mask('0, 1);
          1: mask = rng.sparse_mask(need_mask(banks[region_map[region]].positions), 2);
          default: mask = rng.sparse_mask(popular | need_mask(banks[region_map[region]].positions), 1);
        endcase
        id = rng.below(20) == 0 ? 16'hffff : 16'(rng.below(4000));
        insert_rule(entry, value, mask, id, result);
        if (id != 16'hffff)
          add_target(value, mask);
      end else if (choice < 70) begin
        case (rng.below(6))
          0: check_reg(REG_STATUS);
          1: check_reg(REG_STASH_COUNT);
          2: check_reg(REG_THRESHOLD);
          3: check_reg(REG_POSITION + 16'(rng.below(64)));
          4: check_reg(REG_RESULT);
          default: check_reg(REG_STAGE + 16'(rng.below(32)));
        endcase
      end else if (choice < 78) begin
        bank = int'(rng.below(4));
        post(REG_POSITION + 16'(16 * bank + int'(rng.below(14))), 32'(rng.below(128)));
        check_reg(REG_STATUS);
        post(REG_STATUS, 32'h4);
      end else if (choice < 82) begin
        post(REG_THRESHOLD, 32'(rng.below(40)));
        check_reg(REG_STATUS);
      end else if (choice < 87) begin
        entry = int'(rng.below(2048));
        command(CMD_READ_ENTRY, entry);
        finish_command();
        check_reg(REG_READBACK + 16'h8);
        check_reg(REG_READBACK + 16'(rng.below(8)));
      end else begin
        // migration: positions from the popular bits, or anywhere
        for (int i = 0; i < 14; i++) begin
          if (rng.below(4) != 0)
            positions[i] = rng.below(2) == 0 ? 7'(rng.below(14)) : 7'(64 + rng.below(14));
          else
            positions[i] = 7'(rng.below(128));
        end
        write_positions(spare, positions);
        region = int'(rng.below(4));
        ticket = write_reg(REG_COMMAND, command_word(CMD_MIGRATE, region * 512));
        if (rng.below(2) == 0) begin
          post(REG_POSITION + 16'(16 * rng.below(4) + rng.below(14)), 32'(rng.below(128)));
          command(CMD_INSERT, int'(rng.below(2048)));
          check_reg(REG_RESULT);
          check_reg(REG_STATUS);
        end
        ring_wait(ticket);
        if (migration_running)
          wait_migration(ticket, rehash_cycles);
        else
          check_reg(REG_RESULT);
        post(REG_STATUS, 32'h4);
        check_reg(REG_STASH_COUNT);
      end
    end
    check_reg(REG_STATUS);
    check_reg(REG_STASH_COUNT);
    wait_cycles(100);
  endtask


  // MAIN
  initial begin
    longint cycles_at_start;
    errors = 0;
    if (!$value$plusargs("show=%d", show_limit))
      show_limit = 40;
    cycle = 0;
    ring_cycle = 0;
    next_ticket = 0;
    in_word = 0;
    out_word = 0;
    key_mode = KEYS_OFF;
    keys_sent = 0;
    results_seen = 0;
    hits_seen = 0;
    last_key_cycle = 0;
    probe_key_cycle = -1;
    measured_latency = -1;
    target_misses = 0;
    longest_rehash = 0;
    dropped_frames = 0;
    allow_drop = 0;
    ring_pause = 0;
    ring_overflow_model = 0;
    ring_overflow_known = 1;
    core_low_edge = 0;
    core_sample = 0;
    core_sample_previous = 0;
    core_pin_time = 0.0;
    core_pin_last = 0;
    trace_ring = $test$plusargs("trace_ring");
    check_x = 0;
    // The ring reset reaches ring_out_valid through its synchronizer, so the
    // first edges from power-up count as edges before the reset.
    for (int i = 0; i < 4; i++)
      ring_sample[i] = 1;
    for (int i = 0; i < HISTORY; i++)
      hist_valid[i] = 0;
    for (int i = 0; i < SLOTS; i++)
      frame_state[i] = 3;
    for (int b = 0; b < 4; b++)
      banks[b] = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed) * 1000 + 17);
    key_rng = new(longint'(seed) * 1000 + 99);

    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    key_valid = 0;
    key_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    model_reset();

    // both resets for the minimum length, then release on a core edge
    #(8.0 * RING_PERIOD_NS + 1.0);
    @(posedge clk);
    rst_n <= 1;
    ring_rst_n <= 1;
    core_reset_cycle = cycle;
    wait_cycles(4);
    check_x = 1;
    wait_cycles(30);
    cycles_at_start = cycle;

    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "migration": test_migration();
      "abort": test_abort();
      "ring": test_ring();
      "resets": test_resets();
      "commands": test_commands();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain the search pipeline and the ring
    key_mode = KEYS_OFF;
    ring_idle();
    wait_cycles(LATENCY + 4);
    if (measured_latency >= 0)
      $display("FIGURE latency_cycles %0d", measured_latency);
    else
      fail("no search result seen, latency not measured");
    $display("searches %0d, results %0d, hits %0d, ring frames %0d, cycles %0d", keys_sent, results_seen,
             hits_seen, next_ticket, cycle - cycles_at_start);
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
    real limit_ns;
    limit_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $error("watchdog: run exceeded %0.0f ns", limit_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
