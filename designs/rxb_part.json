{
  "top": "rxb_part",
  "files": [
    "rtl/rxb_pkg.sv",
    "rtl/rxb_part.sv",
    "rtl/rxb_ingress*.sv",
    "rtl/rxb_route*.sv",
    "rtl/rxb_csr*.sv",
    "rtl/rxb_queues*.sv",
    "rtl/rxb_hdr_store.sv",
    "rtl/rxb_pld_store.sv",
    "rtl/rxb_sram_*.sv",
    "rtl/rxb_window*.sv",
    "rtl/rxb_late_count.sv",
    "rtl/rxb_egress.sv",
    "rtl/rxb_egress_beat.sv",
    "rtl/rxb_egress_copy.sv",
    "rtl/rxb_egress_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "teulon_rxb_tb",
    "files": [
      "rtl/teulon_rxb.sv",
      "rtl/rxb_alloc.sv",
      "rtl/rxb_egress_credit.sv",
      "rtl/rxb_spine.sv",
      "rtl/rxb_regport.sv",
      "rtl/rxb_clock_ctrl.sv",
      "rtl/rxb_clock_gate.sv",
      "rtl/rxb_clock_mux.sv",
      "rtl/rxb_sync.sv",
      "rtl/rxb_reset_sync.sv",
      "tb/teulon_rxb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=ordering +seed=3",
      "+test=credits +seed=4",
      "+test=stall_burst +seed=5",
      "+test=np_stream +seed=6",
      "+test=malformed +seed=7",
      "+test=resets +seed=8",
      "+test=regs +seed=9",
      "+test=shift +seed=10",
      "+test=slow_path +seed=11",
      "+test=routes +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxb_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_part/config.mk",
    "sdc": [
      "constraints/rxb_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
