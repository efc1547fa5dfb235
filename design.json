{
  "top": "bateleur_dcr",
  "files": [
    "rtl/irq_ctl.sv",
    "rtl/pp_buffer.sv",
    "rtl/icg.sv",
    "rtl/bank/bank_out.sv",
    "rtl/bank/bank_ld.sv",
    "rtl/bank/bank_seq.sv",
    "rtl/bank/csa.sv",
    "rtl/bank/prefix_add.sv",
    "rtl/bank/bank_mul.sv",
    "rtl/bank/car_ram.sv",
    "rtl/bank/bank_lane.sv",
    "rtl/bank/win_mult.sv",
    "rtl/bank/win_ram.sv",
    "rtl/bank/dft_bank.sv",
    "rtl/seq_div.sv",
    "rtl/centroid.sv",
    "rtl/cordic.sv",
    "rtl/rst_mux.sv",
    "rtl/rst_sync.sv",
    "rtl/regfile.sv",
    "rtl/clk_mux.sv",
    "rtl/sync2.sv",
    "rtl/occ.sv",
    "rtl/dcr_pads.sv",
    "rtl/pair_ctl.sv",
    "rtl/result_queue.sv",
    "rtl/snapshot.sv",
    "rtl/clk_inv.sv",
    "rtl/spi_slave.sv",
    "rtl/pair_sync.sv",
    "rtl/seq_mul.sv",
    "rtl/combiner.sv",
    "rtl/smp_reader.sv",
    "rtl/squarer.sv",
    "rtl/envelope.sv",
    "rtl/window_writer.sv",
    "rtl/detector.sv",
    "rtl/capture.sv",
    "rtl/bin_store.sv",
    "rtl/bateleur_dcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK_CORE",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "CLK_SMP",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "SCLK",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "SCAN_CLK",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcr_tb",
    "files": [
      "tb/dcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drop",
      "+test=ld_busy",
      "+test=regs",
      "+test=reset",
      "+test=reset_close",
      "+test=snap",
      "+test=test_mode",
      "+test=queue",
      "+test=iface",
      "+test=snap_hold",
      "+test=drop_saturate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dft_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bateleur_dcr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
