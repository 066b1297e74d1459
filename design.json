{
  "top": "chenab_itx",
  "files": [
    "rtl/itx_sync.sv",
    "rtl/itx_clock_gate.sv",
    "rtl/itx_sram_128x64.sv",
    "rtl/itx_coef_in.sv",
    "rtl/itx_type_resolver.sv",
    "rtl/itx_sequencer.sv",
    "rtl/itx_coef_rom.sv",
    "rtl/itx_lane.sv",
    "rtl/itx_round_clip.sv",
    "rtl/itx_transpose_write.sv",
    "rtl/itx_bank.sv",
    "rtl/itx_resid_out.sv",
    "rtl/itx_ahb_slave.sv",
    "rtl/itx_reg_bridge.sv",
    "rtl/itx_regs.sv",
    "rtl/chenab_itx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {
    "top": "chenab_itx_tb",
    "files": ["tb/chenab_itx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alternating",
      "+test=sizes",
      "+test=random +set=random1 +seed=1",
      "+test=random +set=random2 +seed=2",
      "+test=random +set=random3 +seed=3",
      "+test=lfnst +seed=4",
      "+test=errors +seed=5",
      "+test=drain",
      "+test=resets +seed=6",
      "+test=regs +seed=7",
      "+test=pipeline +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itx_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_array_cycles_16x16", "claimed": 256},
  "lineage": {"kind": "own", "documents": ["ITU-T H.266, clause 8.7.4, transformation process for scaled transform coefficients"]}
}
