{
  "top": "fru_slice",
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
    "rtl/slice/fru_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fru_tb",
    "files": [
      "rtl/top/fru_fabric_rx.sv",
      "rtl/top/fru_dist.sv",
      "rtl/top/fru_map.sv",
      "rtl/top/fru_band.sv",
      "rtl/top/fru_regs.sv",
      "rtl/top/fru_seq.sv",
      "rtl/top/fru_merge.sv",
      "rtl/top/fru_outbuf.sv",
      "rtl/top/fru_disp_tx.sv",
      "rtl/top/fru_top.sv",
      "model/fru_model.sv",
      "tb/fru_tb_pkg.sv",
      "tb/fru_tb_checker.sv",
      "tb/fru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
      "+test=rates +seed=38"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fru_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fru_slice/config.mk",
    "sdc": [
      "constraints/fru_slice.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
