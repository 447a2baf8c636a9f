{
  "top": "pag",
  "files": [
    "rtl/pag_pkg.sv",
    "rtl/pag.sv",
    "rtl/pag_axi.sv",
    "rtl/pag_bank.sv",
    "rtl/pag_bank_counters.sv",
    "rtl/pag_bank_exact.sv",
    "rtl/pag_bank_set.sv",
    "rtl/pag_bank_update.sv",
    "rtl/pag_clock_gate.sv",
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
    "rtl/pag_ram_128x64.sv",
    "rtl/pag_ram_32x46.sv",
    "rtl/pag_ram_64x256.sv",
    "rtl/pag_settings.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "s_axi_aclk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "pag_tb",
    "files": ["tb/pag_tb_hash.sv", "tb/pag_tb_scoreboard.sv", "tb/pag_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "pag_bank"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/pag/setup.tcl", "sdc": ["constraints/pag_func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
