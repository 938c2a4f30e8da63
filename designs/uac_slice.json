{
  "top": "uac_slice",
  "files": ["rtl/common/uac_pkg.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "uac_tb",
    "files": ["rtl/top/*.sv", "tb/uac_tb_ready.sv", "tb/uac_tb_scoreboard.sv", "tb/uac_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+case=workload",
      "+case=burst",
      "+case=config",
      "+case=short",
      "+case=widths",
      "+case=errors",
      "+case=overflow",
      "+case=reset +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+21",
      "+case=stall +ready=random +seed=1 +low_max=360 +stall_max=340",
      "+case=lost +loss +ready=hold +hold_cycles=5500",
      "+case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+22"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uac_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/uac_slice_func.sdc"]},
  "goal": {"figure": "bench_subcarrier_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
