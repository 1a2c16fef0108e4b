{
 "top": "rac_channel",
 "files": [
  "rtl/rac_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/chan_buffer.sv",
  "rtl/chan_fifo.sv",
  "rtl/chan_ingress.sv",
  "rtl/chan_mapper.sv",
  "rtl/chan_packer.sv",
  "rtl/chan_sigma_delta.sv",
  "rtl/rac_channel.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6779,
   "target_ns": 0.6779
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rac_tb",
  "files": [
   "rtl/rac_sched.sv",
   "rtl/rac_top.sv",
   "rtl/reset_sync.sv",
   "rtl/sched_calendar.sv",
   "rtl/sched_gap.sv",
   "rtl/sched_request.sv",
   "rtl/sched_sequencer.sv",
   "rtl/sched_xbar.sv",
   "rtl/sram_256x32.sv",
   "rtl/sync_bit.sv",
   "rtl/top_ahb_regs.sv",
   "rtl/top_cdc.sv",
   "rtl/top_error_counters.sv",
   "rtl/top_fill_monitor.sv",
   "rtl/top_reset_sync.sv",
   "rtl/top_station.sv",
   "rtl/top_timer.sv",
   "tb/rac_tb_pkg.sv",
   "tb/rac_tb_client.sv",
   "tb/rac_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_channel0",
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
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/layout.mk",
  "sdc": [
   "constraints/rac_channel_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
