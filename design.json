{
  "top": "malekula_dce",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/dce_reset_sync.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_sram_512x32.sv",
    "rtl/dce_sram_256x32.sv",
    "rtl/dce_secded_enc.sv",
    "rtl/dce_secded_dec.sv",
    "rtl/dce_regs.sv",
    "rtl/dce_ingress.sv",
    "rtl/dce_scheduler.sv",
    "rtl/dce_mesh_fetch.sv",
    "rtl/dce_interp_lane.sv",
    "rtl/dce_interp.sv",
    "rtl/dce_tags.sv",
    "rtl/dce_miss_link.sv",
    "rtl/dce_coord_out.sv",
    "rtl/dce_context.sv",
    "rtl/malekula_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "lite_clk",
      "period_ns": 24.242,
      "target_ns": 24.242
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dce_tb",
    "files": [
      "model/dce_ref_pkg.sv",
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sets",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=ecc",
      "+test=errors",
      "+test=edf",
      "+test=regs",
      "+test=frames",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_coords_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
