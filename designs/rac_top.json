{
 "top": "rac_top",
 "files": [
  "rtl/rac_pkg.sv",
  "rtl/chan_buffer.sv",
  "rtl/chan_fifo.sv",
  "rtl/chan_ingress.sv",
  "rtl/chan_mapper.sv",
  "rtl/chan_packer.sv",
  "rtl/chan_sigma_delta.sv",
  "rtl/clock_gate.sv",
  "rtl/rac_channel.sv",
  "rtl/rac_sched.sv",
  "rtl/rac_top.sv",
  "rtl/reset_sync.sv",
  "rtl/sched_calendar.sv",
  "rtl/sched_gap.sv",
  "rtl/sched_request.sv",
  "rtl/sched_sequencer.sv",
  "rtl/sched_xbar.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_bit.sv",
  "rtl/top_ahb_regs.sv",
  "rtl/top_cdc.sv",
  "rtl/top_error_counters.sv",
  "rtl/top_fill_monitor.sv",
  "rtl/top_reset_sync.sv",
  "rtl/top_station.sv",
  "rtl/top_timer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6779,
   "target_ns": 0.6779
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rac_tb",
  "files": [
   "tb/rac_tb_pkg.sv",
   "tb/rac_tb_client.sv",
   "tb/rac_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=lines",
   "+test=ratechange",
   "+test=window",
   "+test=calendar",
   "+test=swap",
   "+test=mainreset",
   "+test=fabricreset",
   "+test=stall",
   "+test=slip",
   "+test=registers",
   "+test=shortreset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/rac_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "rac_channel",
  "rac_sched"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/layout.mk",
  "sdc": [
   "constraints/rac_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_payload_gbps",
  "claimed": 1600
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ]
}
