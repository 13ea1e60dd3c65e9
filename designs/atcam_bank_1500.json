{
  "top": "atcam_bank",
  "files": [
    "rtl/atcam_clock_gate.sv",
    "rtl/atcam_ram_1r1w_128x64.sv",
    "rtl/atcam_bank_gather.sv",
    "rtl/atcam_bank_match.sv",
    "rtl/atcam_bank_min_select.sv",
    "rtl/atcam_bank_positions.sv",
    "rtl/atcam_bank_key.sv",
    "rtl/atcam_bank_insert.sv",
    "rtl/atcam_bank_allocator.sv",
    "rtl/atcam_bank_valid_bits.sv",
    "rtl/atcam_bank_ways.sv",
    "rtl/atcam_bank_stash_entry.sv",
    "rtl/atcam_bank_stash.sv",
    "rtl/atcam_bank_select.sv",
    "rtl/atcam_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666, "target_ns": 0.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "atcam_bank_tb",
    "files": ["tb/atcam_tb_pkg.sv", "tb/atcam_bank_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=alloc", "+test=search", "+test=random +seed=1", "+test=crowd +seed=1"]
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
