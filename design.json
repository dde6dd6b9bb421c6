{
  "top": "dhp_chip",
  "files": [
    "rtl/dhp_sync.sv",
    "rtl/dhp_reset_sync.sv",
    "rtl/dhp_clock_mux.sv",
    "rtl/dhp_clock_gate.sv",
    "rtl/dhp_sram_ped.sv",
    "rtl/dhp_sram_rowbuf.sv",
    "rtl/dhp_sram_ring.sv",
    "rtl/dhp_enc8b10b.sv",
    "rtl/dhp_dec8b10b.sv",
    "rtl/dhp_crc16.sv",
    "rtl/dhp_rx.sv",
    "rtl/dhp_ped.sv",
    "rtl/dhp_cm_hist.sv",
    "rtl/dhp_cm_median.sv",
    "rtl/dhp_cm_hits.sv",
    "rtl/dhp_cm.sv",
    "rtl/dhp_frame.sv",
    "rtl/dhp_link_lane.sv",
    "rtl/dhp_link.sv",
    "rtl/dhp_cmd.sv",
    "rtl/dhp_regs.sv",
    "rtl/dhp_mbist.sv",
    "rtl/dhp_core.sv",
    "rtl/dhp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 19.75,
      "target_ns": 19.75
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dhp_tb",
    "files": [
      "tb/dhp_tb_pkg.sv",
      "tb/dhp_tb_adc.sv",
      "tb/dhp_tb_cmd.sv",
      "tb/dhp_tb_link.sv",
      "tb/dhp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/commonmode"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=peak",
      "+test=rate",
      "+test=commonmode",
      "+test=overwrite",
      "+test=rxreset",
      "+test=linkreset",
      "+test=framing",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=pedestal",
      "+test=registers",
      "+test=cmdlane",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dhp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
