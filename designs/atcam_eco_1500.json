{
  "top": "atcam",
  "files": [
    "build/1500/eco/src/rtl/atcam_clock_gate.sv",
    "build/1500/eco/src/rtl/atcam_sync.sv",
    "build/1500/eco/src/rtl/atcam_reset_sync.sv",
    "build/1500/eco/src/rtl/atcam_async_fifo.sv",
    "build/1500/eco/src/rtl/atcam_ring_slave.sv",
    "build/1500/eco/src/rtl/atcam_regfile.sv",
    "build/1500/eco/src/rtl/atcam_key_dist.sv",
    "build/1500/eco/src/rtl/atcam_column.sv",
    "build/1500/eco/src/rtl/atcam_merge.sv",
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
    "build/1500/eco/src/rtl/atcam_bank.sv",
    "build/1500/eco/src/rtl/atcam_ram_256x128.sv",
    "build/1500/eco/src/rtl/atcam_rstore_select.sv",
    "build/1500/eco/src/rtl/atcam_rstore_regs.sv",
    "build/1500/eco/src/rtl/atcam_rstore_mover.sv",
    "build/1500/eco/src/rtl/atcam_rstore.sv",
    "build/1500/eco/src/rtl/atcam.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666, "target_ns": 0.666},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "atcam_tb",
    "files": ["build/1500/eco/src/tb/atcam_tb_pkg.sv", "build/1500/eco/src/tb/atcam_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=migration",
      "+test=abort",
      "+test=ring",
      "+test=resets",
      "+test=commands",
      "+test=random +seed=1",
      "+test=random +seed=2"
    , "+test=eco_trigger", "+test=eco_rehash"]
  },
  "spec": "doc/spec.rst",
  "model": "model/atcam_model.py",
  "macros": ["ram_1r1w_128x64", "fakeram_256x128", "atcam_bank", "atcam_rstore"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/1500/atcam_func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
