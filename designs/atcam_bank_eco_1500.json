{
  "top": "atcam_bank",
  "files": [
    "build/1500/eco/src/rtl/atcam_clock_gate.sv",
    "build/1500/eco/src/rtl/atcam_ram_1r1w_128x64.sv",
    "build/1500/eco/src/rtl/atcam_bank_gather.sv",
    "build/1500/eco/src/rtl/atcam_bank_match.sv",
    "build/1500/eco/src/rtl/atcam_bank_min_select.sv",
    "build/1500/eco/src/rtl/atcam_bank_positions.sv",
    "build/1500/eco/src/rtl/atcam_bank_key.sv",
    "build/1500/eco/src/rtl/atcam_bank_insert.sv",
    "build/1500/eco/src/rtl/atcam_bank_allocator.sv",
    "build/1500/eco/src/rtl/atcam_bank_valid_bits.sv",
    "build/1500/eco/src/rtl/atcam_bank_ways.sv",
    "build/1500/eco/src/rtl/atcam_bank_stash_entry.sv",
    "build/1500/eco/src/rtl/atcam_bank_stash.sv",
    "build/1500/eco/src/rtl/atcam_bank_select.sv",
    "build/1500/eco/src/rtl/atcam_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666, "target_ns": 0.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "atcam_bank_tb",
    "files": ["build/1500/eco/src/tb/atcam_tb_pkg.sv", "build/1500/eco/src/tb/atcam_bank_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=alloc", "+test=search", "+test=random +seed=1", "+test=eco_five_free", "+test=eco_four_free", "+test=eco_nofit_reserved", "+test=eco_nofit_full", "+test=eco_back_to_back", "+test=crowd +seed=1", "+test=eco_rehash_full"]
  },
  "spec": "doc/spec.rst",
  "model": "model/atcam_model.py",
  "macros": ["ram_1r1w_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/atcam_bank/setup.tcl",
    "sdc": ["constraints/1500/atcam_bank_func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
