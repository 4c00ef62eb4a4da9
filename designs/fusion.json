{
  "top": "fusion",
  "files": ["rtl/sram_256x64.sv", "rtl/sram_64x256.sv", "rtl/table_unit.sv", "rtl/set_history.sv", "rtl/choice_trainer.sv", "rtl/fusion_trainer.sv", "rtl/fusion_row_buffer.sv", "rtl/fusion_select.sv", "rtl/fusion.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0666, "target_ns": 1.0666}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "havelock_bpu_tb",
    "files": ["rtl/*.sv", "tb/havelock_bpu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_fusion",
    "plusargs": ["+test=workload", "+test=loop_one", "+test=loop_two", "+test=redirect", "+test=config", "+test=reset", "+test=walk", "+test=inflight", "+test=backpressure", "+test=mixed", "+test=saturation"]
  },
  "spec": "doc/interface.rst",
  "model": "model/havelock.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/fusion/settings.tcl", "sdc": ["constraints/fusion.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Simple Divide-and-Conquer Approach for Neural-Class Branch Prediction", "Improving Branch Prediction Accuracy by Using Various Histories"]}
}
