{
  "top": "barbel_pae",
  "files": [
    "rtl/barbel_pae.sv",
    "rtl/acq_control.sv",
    "rtl/aggressor_gen.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/code_memory.sv",
    "rtl/code_nco.sv",
    "rtl/code_reader.sv",
    "rtl/code_tracking.sv",
    "rtl/core_bridge.sv",
    "rtl/corr_lane.sv",
    "rtl/correlator.sv",
    "rtl/discriminator.sv",
    "rtl/doppler_table.sv",
    "rtl/energy_unit.sv",
    "rtl/event_port.sv",
    "rtl/lane_array.sv",
    "rtl/loop_filter.sv",
    "rtl/partial_sum_store.sv",
    "rtl/register_file.sv",
    "rtl/revision_code.sv",
    "rtl/sample_frontend.sv",
    "rtl/sine_table.sv",
    "rtl/sram_512x64.sv",
    "rtl/store_bank.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.81,
      "target_ns": 7.81
    },
    {
      "port": "scan_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "barbel_pae_tb",
    "files": [
      "model/barbel_model_pkg.sv",
      "tb/barbel_pae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=saturate",
      "+test=saturate_lane",
      "+test=track",
      "+test=aggressor",
      "+test=dropped",
      "+test=urgent",
      "+test=combined",
      "+test=agg_start",
      "+test=track_restart",
      "+test=code_write"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/barbel_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/barbel_pae_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
