{
  "top": "ula_encap",
  "files": [
    "rtl/ula_pkg.sv",
    "rtl/lib/ula_clock_gate.sv",
    "rtl/lib/ula_skid.sv",
    "rtl/lib/ula_sram_1p256x64.sv",
    "rtl/lib/ula_sram_2p128x64.sv",
    "rtl/encap/ula_encap.sv",
    "rtl/encap/ula_encap_counters.sv",
    "rtl/encap/ula_encap_header.sv",
    "rtl/encap/ula_encap_lookup.sv",
    "rtl/encap/ula_encap_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ula_tb",
    "files": [
      "rtl/slice/ula_slice_pkg.sv",
      "rtl/slice/ula_slice.sv",
      "rtl/slice/ula_slice_cache.sv",
      "rtl/slice/ula_slice_outq.sv",
      "rtl/slice/ula_slice_regs.sv",
      "rtl/slice/ula_slice_release.sv",
      "rtl/slice/ula_slice_scan.sv",
      "rtl/slice/ula_slice_update.sv",
      "rtl/slice/ula_slice_window.sv",
      "rtl/top/ula_distributor.sv",
      "rtl/top/ula_egress.sv",
      "rtl/top/ula_leg_input.sv",
      "rtl/top/ula_merge.sv",
      "rtl/top/ula_merge_buffer.sv",
      "rtl/top/ula_register_hub.sv",
      "rtl/top/ula_reset_pipeline.sv",
      "rtl/top/ula_round_robin.sv",
      "rtl/top/ula_top.sv",
      "tb/ula_tb_pkg.sv",
      "tb/ula_tb_env.sv",
      "tb/ula_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder",
      "+test=window",
      "+test=lengths",
      "+test=backpressure",
      "+test=counters",
      "+test=tables",
      "+test=teardown",
      "+test=reset +verilator+rand+reset+2",
      "+test=conflicts",
      "+test=registers"
    ],
    "instance": "dut.u_encap"
  },
  "spec": "doc/plan.rst",
  "model": "model/ula_ref.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/macros/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/macros/fakeregfile_128x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ula_encap/config.mk",
    "sdc": [
      "constraints/ula_encap.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_ppc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
