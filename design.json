{
  "top": "havelock_bpu",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0666, "target_ns": 1.0666}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "havelock_bpu_tb",
    "files": ["tb/havelock_bpu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=workload_12", "+test=loop_one", "+test=loop_two", "+test=redirect", "+test=config", "+test=reset", "+test=walk", "+test=inflight", "+test=backpressure", "+test=mixed", "+test=saturation"]
  },
  "spec": "doc/interface.rst",
  "model": "model/havelock.py",
  "macros": ["seg_bank", "fusion", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/havelock_bpu/settings.tcl", "sdc": ["constraints/havelock_bpu.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Simple Divide-and-Conquer Approach for Neural-Class Branch Prediction", "Improving Branch Prediction Accuracy by Using Various Histories"]}
}
