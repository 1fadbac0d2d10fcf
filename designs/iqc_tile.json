{
  "top": "iqc_tile",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/farrow_weights.sv",
    "rtl/farrow.sv",
    "rtl/fir_product.sv",
    "rtl/fir_round.sv",
    "rtl/fir_sum.sv",
    "rtl/iqc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/iqc_tile.mk", "sdc": ["constraints/iqc_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
