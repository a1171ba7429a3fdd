{
  "top": "tomintoul",
  "files": [
    "rtl/tmd_sram_256x128.sv",
    "rtl/tmd_clock_gate.sv",
    "rtl/tmd_reset_sync.sv",
    "rtl/tmd_regfile.sv",
    "rtl/tmd_lane.sv",
    "rtl/tmd_combine.sv",
    "rtl/tmd_demapper.sv",
    "rtl/tmd_sequencer.sv",
    "rtl/tmd_coef_mem.sv",
    "rtl/tmd_softbit_buf.sv",
    "rtl/tmd_unpacker.sv",
    "rtl/tomintoul.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tomintoul_tb",
    "files": ["tb/tomintoul_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mods", "+test=sizes", "+test=gaps +seed=1", "+test=carrier +seed=2", "+test=backpressure +seed=3", "+test=faults +seed=4", "+test=reset_ports +seed=5", "+test=reset_backpressure +seed=6", "+test=mixed +seed=7", "+test=outside +seed=8", "+test=resync +seed=9"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tmd_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tomintoul_func.sdc"]},
  "goal": {"figure": "bench_subcarrier_cycles", "claimed": 6.0},
  "lineage": {"kind": "own", "documents": []}
}
