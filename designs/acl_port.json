{
  "top": "acl_port",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/regfile_64x64.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/port/accum_bank.sv",
    "rtl/port/acl_port.sv",
    "rtl/port/field_hash.sv",
    "rtl/port/field_lookup.sv",
    "rtl/port/packet_tracker.sv",
    "rtl/port/port_control.sv",
    "rtl/port/port_egress.sv",
    "rtl/port/port_ingress.sv",
    "rtl/port/prio_select.sv",
    "rtl/port/update_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "groningen_acl_tb",
    "files": [
      "rtl/lib/clock_buffer.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/top/acl_pll.sv",
      "rtl/top/cfg_decoder.sv",
      "rtl/top/desc_pacer.sv",
      "rtl/top/desc_station.sv",
      "rtl/top/dma_station.sv",
      "rtl/top/groningen_acl.sv",
      "rtl/top/pll_if.sv",
      "rtl/top/port_link.sv",
      "rtl/top/reset_dist.sv",
      "rtl/top/reset_join.sv",
      "rtl/top/result_station.sv",
      "model/acl_ref_pkg.sv",
      "tb/acl_tb_pkg.sv",
      "tb/groningen_acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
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
  "model": "model/acl_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_port/config.mk",
    "sdc": [
      "constraints/acl_port.flow.sdc"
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
