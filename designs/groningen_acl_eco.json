{
  "top": "groningen_acl",
  "files": [
    "build/groningen_acl_eco/src/rtl/acl_pkg.sv",
    "build/groningen_acl_eco/src/rtl/lib/regfile_64x64.sv",
    "build/groningen_acl_eco/src/rtl/lib/sram_128x64.sv",
    "build/groningen_acl_eco/src/rtl/lib/sram_256x64.sv",
    "build/groningen_acl_eco/src/rtl/lib/clock_buffer.sv",
    "build/groningen_acl_eco/src/rtl/lib/clock_gate.sv",
    "build/groningen_acl_eco/src/rtl/lib/clock_mux.sv",
    "build/groningen_acl_eco/src/rtl/lib/reset_sync.sv",
    "build/groningen_acl_eco/src/rtl/lib/sync_2ff.sv",
    "build/groningen_acl_eco/src/rtl/port/accum_bank.sv",
    "build/groningen_acl_eco/src/rtl/port/acl_port.sv",
    "build/groningen_acl_eco/src/rtl/port/field_hash.sv",
    "build/groningen_acl_eco/src/rtl/port/field_lookup.sv",
    "build/groningen_acl_eco/src/rtl/port/packet_tracker.sv",
    "build/groningen_acl_eco/src/rtl/port/port_control.sv",
    "build/groningen_acl_eco/src/rtl/port/port_egress.sv",
    "build/groningen_acl_eco/src/rtl/port/port_ingress.sv",
    "build/groningen_acl_eco/src/rtl/port/prio_select.sv",
    "build/groningen_acl_eco/src/rtl/port/update_xbar.sv",
    "build/groningen_acl_eco/src/rtl/top/acl_pll.sv",
    "build/groningen_acl_eco/src/rtl/top/cfg_decoder.sv",
    "build/groningen_acl_eco/src/rtl/top/desc_pacer.sv",
    "build/groningen_acl_eco/src/rtl/top/desc_station.sv",
    "build/groningen_acl_eco/src/rtl/top/dma_station.sv",
    "build/groningen_acl_eco/src/rtl/top/groningen_acl.sv",
    "build/groningen_acl_eco/src/rtl/top/pll_if.sv",
    "build/groningen_acl_eco/src/rtl/top/port_link.sv",
    "build/groningen_acl_eco/src/rtl/top/reset_dist.sv",
    "build/groningen_acl_eco/src/rtl/top/reset_join.sv",
    "build/groningen_acl_eco/src/rtl/top/result_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "dma_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "groningen_acl_tb",
    "files": [
      "build/groningen_acl_eco/src/model/acl_ref_pkg.sv",
      "build/groningen_acl_eco/src/tb/acl_tb_pkg.sv",
      "build/groningen_acl_eco/src/tb/groningen_acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflicts +seed=2",
      "+test=back_to_back +seed=3",
      "+test=config +seed=4",
      "+test=epoch +seed=5",
      "+test=resets +seed=6",
      "+test=back_pressure +seed=7",
      "+test=dma +seed=8",
      "+test=ties +seed=9",
      "+test=scrub +seed=10",
      "+test=scrub_latency +seed=11",
      "+test=excess_hold +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/groningen_acl_eco/src/model/acl_ref_pkg.sv",
  "macros": [
    "acl_port",
    "acl_pll",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/groningen_acl/config.mk",
    "sdc": [
      "constraints/groningen_acl.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
