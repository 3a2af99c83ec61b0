{
  "top": "mce",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_relay.sv",
    "rtl/mce_line_ram.sv",
    "rtl/mce_band_square.sv",
    "rtl/mce_band_map.sv",
    "rtl/mce_band_tx.sv",
    "rtl/mce_band_rx.sv",
    "rtl/mce_apb.sv",
    "rtl/mce_config_pipe.sv",
    "rtl/mce_curve_bank.sv",
    "rtl/mce_regs.sv",
    "rtl/mce_frame_ctrl.sv",
    "rtl/mce_level0.sv",
    "rtl/mce_level1.sv",
    "rtl/mce_band5_buffer.sv",
    "rtl/mce_coarse.sv",
    "rtl/mce_collapse.sv",
    "rtl/mce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mce_tb",
    "files": ["tb/mce_frame_memory_model.sv", "tb/mce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=tall",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=band_return +seed=1",
      "+test=registers +seed=1",
      "+test=pair",
      "+test=holds +seed=3",
      "+test=config_bus +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
