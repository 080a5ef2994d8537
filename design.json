{
  "top": "ppf",
  "files": [
    "rtl/ppf_sync.sv",
    "rtl/ppf_reset_sync.sv",
    "rtl/ppf_clock_gate.sv",
    "rtl/ppf_sram_256x128.sv",
    "rtl/ppf_apb_regs.sv",
    "rtl/ppf_cfg_sync.sv",
    "rtl/ppf_frame_ctrl.sv",
    "rtl/ppf_side_unpack.sv",
    "rtl/ppf_edge_filter.sv",
    "rtl/ppf_dbk_vert.sv",
    "rtl/ppf_linebuf.sv",
    "rtl/ppf_dbk_horz.sv",
    "rtl/ppf_cdef_dir.sv",
    "rtl/ppf_cdef_lane.sv",
    "rtl/ppf_cdef_filter.sv",
    "rtl/ppf_out.sv",
    "rtl/ppf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppf_tb",
    "files": [
      "tb/ppf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=sizes",
      "+test=stalls +seed=3",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resync",
      "+test=back_to_back",
      "+test=reset_pairing",
      "+test=crowded",
      "+test=realign"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppf.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ppf_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsamples_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification, sections 7.14 and 7.15",
      "Investiga\u00e7\u00e3o de solu\u00e7\u00f5es em hardware para os filtros de la\u00e7o do decodificador AV1 (doctoral thesis, UFPel, 2022)"
    ]
  }
}