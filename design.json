{
  "top": "vsb",
  "files": [
    "rtl/vsb_sram.sv",
    "rtl/vsb_clk_gate.sv",
    "rtl/vsb_clk_mux.sv",
    "rtl/vsb_clk_buf.sv",
    "rtl/vsb_sync.sv",
    "rtl/vsb_clkgen.sv",
    "rtl/vsb_rstgen.sv",
    "rtl/vsb_ring.sv",
    "rtl/vsb_csi_rx.sv",
    "rtl/vsb_pool_xbar.sv",
    "rtl/vsb_pool.sv",
    "rtl/vsb_tiler.sv",
    "rtl/vsb_packer.sv",
    "rtl/vsb_retry.sv",
    "rtl/vsb_egress.sv",
    "rtl/vsb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_qtr_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vsb_tb",
    "files": ["tb/vsb_tb_pkg.sv", "tb/vsb_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/lines_index.hex",
      "tests/cases/lines_csi.hex",
      "tests/cases/lines_pool.hex",
      "tests/cases/formats_in.hex",
      "tests/cases/formats_out.hex",
      "tests/cases/formats_counts.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=formats +seed=3 +ring_phase_ns=1.3",
      "+test=workload +seed=1 +ring_phase_ns=2.7",
      "+test=absorption +seed=4 +ring_phase_ns=6.1",
      "+test=absorption_lines +seed=5 +ring_phase_ns=8.9",
      "+test=drop_count +seed=13 +ring_phase_ns=2.1",
      "+test=retry +seed=6 +ring_phase_ns=0.4",
      "+test=retry_stress +seed=12 +ring_phase_ns=6.6",
      "+test=ready +seed=49 +ring_phase_ns=3.3",
      "+test=resets +seed=8 +ring_phase_ns=4.6",
      "+test=reset_phase +seed=9 +ring_phase_ns=7.2",
      "+test=ring +seed=10 +ring_phase_ns=9.7",
      "+test=directed +seed=11 +ring_phase_ns=5.5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vsb_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vsb_func.sdc"]},
  "goal": {"figure": "bench_sustained_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["clash-protocols, module Protocols"]}
}
