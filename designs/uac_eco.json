{
  "top": "uac",
  "files": [
    "rtl/common/uac_pkg.sv",
    "rtl/slice/uac_clock_gate.sv",
    "rtl/slice/uac_slice.sv",
    "rtl/slice/uac_slice_allocator.sv",
    "rtl/slice/uac_slice_backend.sv",
    "rtl/slice/uac_slice_config.sv",
    "rtl/slice/uac_slice_estimates.sv",
    "rtl/slice/uac_slice_estimator.sv",
    "rtl/slice/uac_slice_frontend.sv",
    "rtl/slice/uac_slice_ingress.sv",
    "rtl/slice/uac_slice_packer.sv",
    "rtl/slice/uac_slice_parser.sv",
    "rtl/slice/uac_slice_quantizer.sv",
    "rtl/slice/uac_slice_return.sv",
    "rtl/slice/uac_slice_ring_writer.sv",
    "rtl/slice/uac_slice_rotation_lane.sv",
    "rtl/slice/uac_slice_rotator.sv",
    "build/eco/rtl/uac_slice_section.sv",
    "rtl/slice/uac_sram.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "uac_tb",
    "files": ["tb/uac_tb_ready.sv", "tb/uac_tb_scoreboard.sv", "tb/uac_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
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
      "+case=reset +ready=random +seed=7 +reset_junk +initial_reset=16 +random_start +verilator+rand+reset+2 +verilator+seed+22",
      "+case=zero_tail +ready=hold +hold_cycles=2000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uac_model.py",
  "macros": ["fakeram_256x128", "uac_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/uac_func.sdc"]},
  "goal": {"figure": "bench_subcarrier_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
