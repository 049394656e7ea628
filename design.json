{
  "top": "csw_chip",
  "files": [
    "rtl/csw_pkg.sv",
    "rtl/csw_batcher_sorter.sv",
    "rtl/csw_bist_engine.sv",
    "rtl/csw_broadcast_banyan.sv",
    "rtl/csw_buffer_arbiter.sv",
    "rtl/csw_cell_state.sv",
    "rtl/csw_chip.sv",
    "rtl/csw_clock_gate.sv",
    "rtl/csw_clock_mux.sv",
    "rtl/csw_compare_exchange.sv",
    "rtl/csw_concentrator.sv",
    "rtl/csw_copy_adder.sv",
    "rtl/csw_copy_concentrator.sv",
    "rtl/csw_copy_network.sv",
    "rtl/csw_copy_translator.sv",
    "rtl/csw_core.sv",
    "rtl/csw_counter.sv",
    "rtl/csw_crossbar.sv",
    "rtl/csw_defer_table.sv",
    "rtl/csw_delay_line.sv",
    "rtl/csw_delineation.sv",
    "rtl/csw_egress_arbiter.sv",
    "rtl/csw_grant.sv",
    "rtl/csw_grant_queue.sv",
    "rtl/csw_hec.sv",
    "rtl/csw_ingress.sv",
    "rtl/csw_irq.sv",
    "rtl/csw_lanes.sv",
    "rtl/csw_lookup.sv",
    "rtl/csw_offer_select.sv",
    "rtl/csw_oos_scanner.sv",
    "rtl/csw_pad_driver.sv",
    "rtl/csw_regs.sv",
    "rtl/csw_release_arbiter.sv",
    "rtl/csw_reset_sync.sv",
    "rtl/csw_resolve.sv",
    "rtl/csw_return_serializer.sv",
    "rtl/csw_running_adder.sv",
    "rtl/csw_rx_fifo.sv",
    "rtl/csw_rx_port.sv",
    "rtl/csw_slot_timer.sv",
    "rtl/csw_spi.sv",
    "rtl/csw_sram_256x32.sv",
    "rtl/csw_sram_512x32.sv",
    "rtl/csw_sync.sv",
    "rtl/csw_toggle_sync.sv",
    "rtl/csw_transfer_engine.sv",
    "rtl/csw_trap.sv",
    "rtl/csw_tx_fifo.sv",
    "rtl/csw_tx_framer.sv",
    "rtl/csw_tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "csw_tb",
    "files": [
      "tb/csw_tb_pkg.sv",
      "tb/csw_scoreboard_pkg.sv",
      "tb/csw_spi_master.sv",
      "tb/csw_rx_driver.sv",
      "tb/csw_tx_monitor.sv",
      "tb/csw_tb.sv"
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
      "+test=multicast",
      "+test=order",
      "+test=buffer_full",
      "+test=hec",
      "+test=spi",
      "+test=bist",
      "+test=chip_reset",
      "+test=rx_reset",
      "+test=tx_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csw_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csw_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_kcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
