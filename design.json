{
  "top": "jizera_iqc",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/farrow_weights.sv",
    "rtl/farrow.sv",
    "rtl/fir_product.sv",
    "rtl/fir_sum.sv",
    "rtl/fir_round.sv",
    "rtl/iqc_tile.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/delay_lines.sv",
    "rtl/regressor.sv",
    "rtl/error_unit.sv",
    "rtl/gradient_product.sv",
    "rtl/tap_unit.sv",
    "rtl/skew_unit.sv",
    "rtl/adaptation.sv",
    "rtl/log_unit.sv",
    "rtl/coefficient_link.sv",
    "rtl/tap_broadcast.sv",
    "rtl/register_file.sv",
    "rtl/register_port_cfg.sv",
    "rtl/register_port_core.sv",
    "rtl/input_capture.sv",
    "rtl/output_capture.sv",
    "rtl/jizera_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jizera_iqc_tb",
    "files": ["model/iqc_model_pkg.sv", "model/jizera_iqc_model.sv", "tb/jizera_iqc_tb_pkg.sv", "tb/jizera_iqc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=skew +seed=3",
      "+test=link +seed=4",
      "+test=modes +seed=5",
      "+test=registers +seed=6",
      "+test=log +seed=7",
      "+test=resets +seed=8",
      "+test=transfer_resets +seed=9",
      "+test=resets +seed=10",
      "+test=drift +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jizera_iqc_model.sv",
  "macros": [
    {"name": "iqc_tile"},
    {"name": "fakeregfile_64x64", "model": "sim/fakeregfile_64x64.v"},
    {"name": "fakeregfile_128x64", "model": "sim/fakeregfile_128x64.v"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/jizera_iqc.mk", "sdc": ["constraints/jizera_iqc.sdc"]},
  "goal": {"figure": "bench_rail_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
