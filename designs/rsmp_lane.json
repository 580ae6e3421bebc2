{
 "top": "rsmp_lane",
 "files": [
  "rtl/lane/lane_pkg.sv",
  "rtl/lane/lane_control.sv",
  "rtl/lane/lane_correlator.sv",
  "rtl/lane/lane_farrow.sv",
  "rtl/lane/lane_horner_step.sv",
  "rtl/lane/lane_loop.sv",
  "rtl/lane/lane_pilot.sv",
  "rtl/lane/lane_read_pointer.sv",
  "rtl/lane/lane_registers.sv",
  "rtl/lane/lane_slip.sv",
  "rtl/lane/lane_window.sv",
  "rtl/lane/lane_write.sv",
  "rtl/lane/rsmp_lane.sv",
  "rtl/common/rsmp_clock_gate.sv",
  "rtl/common/rsmp_reset_sync.sv",
  "rtl/common/rsmp_sram_2p.sv",
  "rtl/common/rsmp_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.667,
   "target_ns": 6.667
  },
  {
   "port": "lane_clk",
   "period_ns": 6.667,
   "target_ns": 6.667
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rsmp_tb",
  "files": [
   "rtl/top/rsmp_top.sv",
   "rtl/top/top_ahb_slave.sv",
   "rtl/top/top_aligner.sv",
   "rtl/top/top_aligner_slice.sv",
   "rtl/top/top_count_check.sv",
   "rtl/top/top_epoch_generator.sv",
   "rtl/top/top_lane_boundary.sv",
   "rtl/top/top_register_access.sv",
   "rtl/top/top_register_file.sv",
   "rtl/top/top_reset_control.sv",
   "rtl/top/top_skew_monitor.sv",
   "rtl/top/top_slip_arbiter.sv",
   "rtl/top/top_window.sv",
   "tb/rsmp_tb_pkg.sv",
   "tb/rsmp_ahb_master.sv",
   "tb/rsmp_clock.sv",
   "tb/rsmp_lane_source.sv",
   "tb/rsmp_out_monitor.sv",
   "tb/rsmp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +verilator+rand+reset+2 +verilator+seed+11 +case_root=tests/cases/grade_150/",
   "+test=marker +verilator+rand+reset+2 +verilator+seed+12 +case_root=tests/cases/grade_150/",
   "+test=contention +verilator+rand+reset+2 +verilator+seed+13 +case_root=tests/cases/grade_150/",
   "+test=window +verilator+rand+reset+2 +verilator+seed+14 +case_root=tests/cases/grade_150/",
   "+test=rollover +verilator+rand+reset+2 +verilator+seed+15 +case_root=tests/cases/grade_150/",
   "+test=resync +verilator+rand+reset+2 +verilator+seed+16 +case_root=tests/cases/grade_150/",
   "+test=fifo +verilator+rand+reset+2 +verilator+seed+17 +case_root=tests/cases/grade_150/",
   "+test=offsets +verilator+rand+reset+2 +verilator+seed+18 +case_root=tests/cases/grade_150/",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+1 +case_root=tests/cases/grade_150/",
   "+test=ahb +verilator+rand+reset+2 +verilator+seed+19 +case_root=tests/cases/grade_150/",
   "+test=crossing +verilator+rand+reset+2 +verilator+seed+2 +case_root=tests/cases/grade_150/",
   "+test=xcheck +verilator+rand+reset+2 +verilator+seed+3 +case_root=tests/cases/grade_150/"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/rsmp_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rsmp_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "The SNO Trigger System"
  ]
 }
}
