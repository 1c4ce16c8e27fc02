{
  "top": "nebo_vwr",
  "files": [
    "rtl/vwr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gen.sv",
    "rtl/event_counter.sv",
    "rtl/line_counters.sv",
    "rtl/half_counters.sv",
    "rtl/config_ctrl.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_regs.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1p_128x64.sv",
    "rtl/align_fifo.sv",
    "rtl/port_clock_enable.sv",
    "rtl/port_rx.sv",
    "rtl/slot_buffer.sv",
    "rtl/schedule.sv",
    "rtl/read_xbar.sv",
    "rtl/data_xbar.sv",
    "rtl/port_tx.sv",
    "rtl/trace_pipe.sv",
    "rtl/nebo_vwr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line", "period_ns": 0.666667, "target_ns": 0.666667},
    {"port": "clk_trc", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "line_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trc_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nebo_vwr_tb",
    "files": ["tb/vwr_tb_pkg.sv", "tb/nebo_vwr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=frames",
      "+test=errors",
      "+test=conflicts",
      "+test=schedule",
      "+test=enables",
      "+test=fabric",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=resets +seed=3 +verilator+rand+reset+1",
      "+test=first_entry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vwr_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/nebo_vwr.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
