{
  "top": "pag_bank",
  "files": [
    "rtl/pag_pkg.sv",
    "rtl/pag_bank.sv",
    "rtl/pag_bank_counters.sv",
    "rtl/pag_bank_exact.sv",
    "rtl/pag_bank_set.sv",
    "rtl/pag_bank_update.sv",
    "rtl/pag_clock_gate.sv",
    "rtl/pag_ram_128x64.sv",
    "rtl/pag_ram_64x256.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pag_tb",
    "files": [
      "rtl/pag.sv",
      "rtl/pag_axi.sv",
      "rtl/pag_hash.sv",
      "rtl/pag_hub_capture.sv",
      "rtl/pag_hub_collect.sv",
      "rtl/pag_hub_delay_line.sv",
      "rtl/pag_hub_dispatch.sv",
      "rtl/pag_hub_drain.sv",
      "rtl/pag_hub_egress.sv",
      "rtl/pag_hub_ingress.sv",
      "rtl/pag_hub_insert.sv",
      "rtl/pag_hub_launch.sv",
      "rtl/pag_hub_results.sv",
      "rtl/pag_hub_skid_fifo.sv",
      "rtl/pag_hub_track.sv",
      "rtl/pag_hub_writer.sv",
      "rtl/pag_interval.sv",
      "rtl/pag_ram_32x46.sv",
      "rtl/pag_settings.sv",
      "tb/pag_tb_hash.sv",
      "tb/pag_tb_scoreboard.sv",
      "tb/pag_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forwarding",
      "+test=heavy",
      "+test=full_set",
      "+test=backpressure",
      "+test=stalls",
      "+test=settings",
      "+test=interval",
      "+test=resets",
      "+test=drains",
      "+test=mix"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pag_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/pag_bank/setup.tcl", "sdc": ["constraints/pag_bank_func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
