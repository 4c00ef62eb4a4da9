{
  "top": "seg_bank",
  "files": ["rtl/sram_256x128.sv", "rtl/table_unit.sv", "rtl/bank_trainer.sv", "rtl/bank_row_buffer.sv", "rtl/seg_bank.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0666, "target_ns": 1.0666}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "havelock_bpu_tb",
    "files": ["rtl/*.sv", "tb/havelock_bpu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_seg_bank0",
    "plusargs": ["+test=workload", "+test=loop_one", "+test=loop_two", "+test=redirect", "+test=config", "+test=reset", "+test=walk", "+test=inflight", "+test=backpressure", "+test=mixed", "+test=saturation"]
  },
  "spec": "doc/interface.rst",
  "model": "model/havelock.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/seg_bank/settings.tcl", "sdc": ["constraints/seg_bank.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Simple Divide-and-Conquer Approach for Neural-Class Branch Prediction", "Improving Branch Prediction Accuracy by Using Various Histories"]}
}
