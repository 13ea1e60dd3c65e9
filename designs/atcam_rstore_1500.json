{
  "top": "atcam_rstore",
  "files": [
    "rtl/atcam_clock_gate.sv",
    "rtl/atcam_ram_256x128.sv",
    "rtl/atcam_rstore_select.sv",
    "rtl/atcam_rstore_regs.sv",
    "rtl/atcam_rstore_mover.sv",
    "rtl/atcam_rstore.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666, "target_ns": 0.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "atcam_tb",
    "instance": "dut.u_rstore",
    "files": [
      "rtl/atcam_sync.sv",
      "rtl/atcam_reset_sync.sv",
      "rtl/atcam_async_fifo.sv",
      "rtl/atcam_ring_slave.sv",
      "rtl/atcam_regfile.sv",
      "rtl/atcam_key_dist.sv",
      "rtl/atcam_column.sv",
      "rtl/atcam_merge.sv",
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
      "rtl/atcam_bank.sv",
      "rtl/atcam.sv",
      "tb/atcam_tb_pkg.sv",
      "tb/atcam_tb.sv"
    ],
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/atcam_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/1500/atcam_rstore_func.sdc"]
  },
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
