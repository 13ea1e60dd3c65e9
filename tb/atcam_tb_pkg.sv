// Reference model and helpers common to the ATCAM testbenches.
package atcam_tb_pkg;

  localparam int STASH_ENTRIES = 40;                 // the bank's default
  localparam int NO_HIT = 'h10000;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef logic [13:0][6:0] positions_t;

  // KEY FOLD AND MATCH

  function automatic positions_t default_positions();
    positions_t p;
    for (int i = 0; i < 14; i++)
      p[i] = 7'(i);
    return p;
  endfunction

  function automatic logic [6:0] bucket_index(logic [127:0] x, positions_t p);
    logic [6:0] index;
    for (int i = 0; i < 7; i++)
      index[i] = x[p[i]] ^ x[p[i + 7]];
    return index;
  endfunction

  function automatic bit rule_fits(logic [127:0] mask, positions_t p);
    for (int i = 0; i < 14; i++)
      if (!mask[p[i]])
        return 0;
    return 1;
  endfunction

  function automatic bit rule_matches(logic [127:0] key, logic [127:0] value, logic [127:0] mask);
    return ((key ^ value) & mask) == '0;
  endfunction

  // Value whose index is the given bucket under the given positions, for bits
  // that are free in 'base'; bits at positions p[i+7] keep the base value.
  function automatic logic [127:0] steer_value(logic [127:0] base, positions_t p, logic [6:0] bucket);
    logic [127:0] value;
    value = base;
    for (int i = 0; i < 7; i++)
      value[p[i]] = bucket[i] ^ value[p[i + 7]];
    return value;
  endfunction

  // RANDOM SOURCE
  // Own xorshift generator, so that a seed gives the same run in every simulator.

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
      void'(next64());
      void'(next64());
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return int'(next64() % longint'(limit));
    endfunction

    // The low word is drawn first, in a statement of its own, because
    // simulators call the two draws of one concatenation in either order.
    function logic [127:0] bits128();
      logic [63:0] low;
      low = next64();
      return {next64(), low};
    endfunction

    // Mask with every care bit of 'need' and about one bit in 2**shift of the rest.
    function logic [127:0] sparse_mask(logic [127:0] need, int shift);
      logic [127:0] mask;
      mask = bits128();
      for (int i = 1; i < shift; i++)
        mask &= bits128();
      return mask | need;
    endfunction
  endclass

  // BANK MODEL
  // Slot contents of one bank as the allocator places them. Every slot also
  // carries the key cycles from which a search may see it (added) and from
  // which it must see it (seen).

  class bank_model;
    positions_t positions;
    bit way_valid [128][4];
    logic [127:0] way_value [128][4];
    logic [127:0] way_mask [128][4];
    logic [15:0] way_id [128][4];
    longint way_added [128][4];
    longint way_seen [128][4];
    bit stash_valid [STASH_ENTRIES];
    logic [127:0] stash_value [STASH_ENTRIES];
    logic [127:0] stash_mask [STASH_ENTRIES];
    logic [15:0] stash_id [STASH_ENTRIES];
    longint stash_added [STASH_ENTRIES];
    longint stash_seen [STASH_ENTRIES];
    bit overflow;
    int rule_count;

    function new();
      reset();
    endfunction

    function void clear();
      for (int b = 0; b < 128; b++)
        for (int w = 0; w < 4; w++)
          way_valid[b][w] = 0;
      for (int s = 0; s < STASH_ENTRIES; s++)
        stash_valid[s] = 0;
      overflow = 0;
      rule_count = 0;
    endfunction

    function void reset();
      clear();
      positions = default_positions();
    endfunction

    function int stash_count();
      int count;
      count = 0;
      for (int s = 0; s < STASH_ENTRIES; s++)
        count += int'(stash_valid[s]);
      return count;
    endfunction

    function bit empty();
      return rule_count == 0;
    endfunction

    // Place one rule: lowest free way of its bucket if it fits, else lowest
    // free stash slot, else bank-full.
    function void insert(logic [127:0] value, logic [127:0] mask, logic [15:0] id, longint added,
                         output bit full, output bit stash, output int slot, output logic [6:0] index);
      full = 0;
      stash = 0;
      slot = 0;
      index = bucket_index(value, positions);
      if (rule_fits(mask, positions)) begin
        for (int w = 0; w < 4; w++) begin
          if (!way_valid[index][w]) begin
            way_valid[index][w] = 1;
            way_value[index][w] = value;
            way_mask[index][w] = mask;
            way_id[index][w] = id;
            way_added[index][w] = added;
            way_seen[index][w] = NEVER;
            slot = w;
            rule_count++;
            return;
          end
        end
      end
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        if (!stash_valid[s]) begin
          stash_valid[s] = 1;
          stash_value[s] = value;
          stash_mask[s] = mask;
          stash_id[s] = id;
          stash_added[s] = added;
          stash_seen[s] = NEVER;
          stash = 1;
          slot = s;
          rule_count++;
          return;
        end
      end
      full = 1;
      overflow = 1;
    endfunction

    function void mark_seen(bit stash, int slot, logic [6:0] index, longint cycle);
      if (stash) begin
        if (stash_valid[slot] && stash_seen[slot] > cycle)
          stash_seen[slot] = cycle;
      end else begin
        if (way_valid[index][slot] && way_seen[index][slot] > cycle)
          way_seen[index][slot] = cycle;
      end
    endfunction

    function void mark_all_seen(longint cycle);
      for (int b = 0; b < 128; b++)
        for (int w = 0; w < 4; w++)
          if (way_valid[b][w] && way_seen[b][w] > cycle)
            way_seen[b][w] = cycle;
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (stash_valid[s] && stash_seen[s] > cycle)
          stash_seen[s] = cycle;
    endfunction

    // Lowest id that a key of cycle 'cycle' must meet, NO_HIT if none.
    function int sure_best(logic [127:0] key, longint cycle);
      int best;
      logic [6:0] index;
      best = NO_HIT;
      index = bucket_index(key, positions);
      for (int w = 0; w < 4; w++)
        if (way_valid[index][w] && way_seen[index][w] <= cycle && int'(way_id[index][w]) < best
            && rule_matches(key, way_value[index][w], way_mask[index][w]))
          best = int'(way_id[index][w]);
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (stash_valid[s] && stash_seen[s] <= cycle && int'(stash_id[s]) < best
            && rule_matches(key, stash_value[s], stash_mask[s]))
          best = int'(stash_id[s]);
      return best;
    endfunction

    // Whether a key of cycle 'cycle' may meet a rule with this id.
    function bit may_meet(logic [127:0] key, longint cycle, logic [15:0] id);
      logic [6:0] index;
      index = bucket_index(key, positions);
      for (int w = 0; w < 4; w++)
        if (way_valid[index][w] && way_added[index][w] <= cycle && way_id[index][w] == id
            && rule_matches(key, way_value[index][w], way_mask[index][w]))
          return 1;
      for (int s = 0; s < STASH_ENTRIES; s++)
        if (stash_valid[s] && stash_added[s] <= cycle && stash_id[s] == id
            && rule_matches(key, stash_value[s], stash_mask[s]))
          return 1;
      return 0;
    endfunction
  endclass

endpackage
