{
  "top": "fru_top",
  "files": [
    "rtl/common/fru_pkg.sv",
    "rtl/common/fru_sram_256x128.sv",
    "rtl/common/fru_sram_256x64.sv",
    "rtl/common/fru_sram_256x256.sv",
    "rtl/common/fru_clock_gate.sv",
    "rtl/common/fru_sync.sv",
    "rtl/common/fru_reset_sync.sv",
    "rtl/common/fru_clamp.sv",
    "rtl/slice/fru_slice_in.sv",
    "rtl/slice/fru_lb_arb.sv",
    "rtl/slice/fru_lb.sv",
    "rtl/slice/fru_decim.sv",
    "rtl/slice/fru_vfilt.sv",
    "rtl/slice/fru_hfilt.sv",
    "rtl/slice/fru_bilin.sv",
    "rtl/slice/fru_fade.sv",
    "rtl/slice/fru_slice_ctl.sv",
    "rtl/slice/fru_slice_out.sv",
    "rtl/slice/fru_slice.sv",
    "rtl/top/fru_fabric_rx.sv",
    "rtl/top/fru_dist.sv",
    "rtl/top/fru_map.sv",
    "rtl/top/fru_band.sv",
    "rtl/top/fru_regs.sv",
    "rtl/top/fru_seq.sv",
    "rtl/top/fru_merge.sv",
    "rtl/top/fru_outbuf.sv",
    "rtl/top/fru_disp_tx.sv",
    "rtl/top/fru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fru_tb",
    "files": [
      "model/fru_model.sv",
      "tb/fru_tb_pkg.sv",
      "tb/fru_tb_checker.sv",
      "tb/fru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=foveated +seed=1",
      "+test=foveated +seed=2",
      "+test=edges +seed=1",
      "+test=power +seed=1",
      "+test=abort +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=errors +seed=1",
      "+test=stress +seed=1",
      "+test=rates +seed=38",
      "+test=meeting +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fru_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fru_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fru_top/config.mk",
    "sdc": [
      "constraints/fru_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
