{
  "top": "tcc_top",
  "files": [
    "rtl/common/tcc_pkg.sv",
    "rtl/common/tcc_clock_gate.sv",
    "rtl/common/tcc_rf128x64.sv",
    "rtl/common/tcc_ram256x256.sv",
    "rtl/common/tcc_reset_sync.sv",
    "rtl/common/tcc_sync.sv",
    "rtl/port/tcc_port_pkg.sv",
    "rtl/port/tcc_port_check.sv",
    "rtl/port/tcc_port_update.sv",
    "rtl/port/tcc_port_state_mem.sv",
    "rtl/port/tcc_port_queue.sv",
    "rtl/port/tcc_port_mbist.sv",
    "rtl/port/tcc_port.sv",
    "rtl/top/tcc_timestamp.sv",
    "rtl/top/tcc_ahb_slave.sv",
    "rtl/top/tcc_error_summary.sv",
    "rtl/top/tcc_core_regs.sv",
    "rtl/top/tcc_log_buffer.sv",
    "rtl/top/tcc_log_bist.sv",
    "rtl/top/tcc_log.sv",
    "rtl/top/tcc_test_ctrl.sv",
    "rtl/top/tcc_tap.sv",
    "rtl/top/tcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 3.333, "target_ns": 3.333},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tcc_top_tb",
    "files": ["model/tcc_ref_pkg.sv", "model/tcc_top_ref_pkg.sv", "tb/tcc_top_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=log",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=tap +tcc_coupling_inst=u_log_a +tcc_coupling_victim=255 +tcc_coupling_bit=201",
      "+test=mbist",
      "+test=mbist_fault +tcc_stuck_inst=dut +tcc_stuck_row=40 +tcc_stuck_bit=3 +tcc_stuck_value=1 +tcc_fault=disturb +tcc_fault_inst=u_port2 +tcc_fault_aggressor=10 +tcc_fault_victim=25 +tcc_fault_bit=7",
      "+test=mbist_reset +tcc_stuck_inst=u_log +tcc_stuck_row=200 +tcc_stuck_bit=100 +tcc_stuck_value=0 +tcc_fault=alias +tcc_fault_inst=u_port +tcc_fault_aggressor=60 +tcc_fault_victim=20",
      "+test=reset_race",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcc_ref_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "tcc_port"],
  "platform": "asap7",
  "flow": {"config": "flow/tcc_top/setup.tcl", "sdc": ["constraints/tcc_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
