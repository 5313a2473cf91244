{
  "top": "rcp",
  "files": [
    "rtl/rcp_pkg.sv",
    "rtl/rcp.sv",
    "rtl/rcp_clock_gate.sv",
    "rtl/rcp_config.sv",
    "rtl/rcp_egress.sv",
    "rtl/rcp_egress_control.sv",
    "rtl/rcp_egress_fifo.sv",
    "rtl/rcp_front_end.sv",
    "rtl/rcp_front_end_crc.sv",
    "rtl/rcp_front_end_hold.sv",
    "rtl/rcp_front_end_ingress.sv",
    "rtl/rcp_front_end_record_queue.sv",
    "rtl/rcp_front_end_record_store.sv",
    "rtl/rcp_front_end_splitter.sv",
    "rtl/rcp_front_end_verdict.sv",
    "rtl/rcp_mbist.sv",
    "rtl/rcp_mbist_march.sv",
    "rtl/rcp_mbist_stage.sv",
    "rtl/rcp_memories.sv",
    "rtl/rcp_passthrough.sv",
    "rtl/rcp_passthrough_stage.sv",
    "rtl/rcp_reset_sync.sv",
    "rtl/rcp_sack.sv",
    "rtl/rcp_sack_builder.sv",
    "rtl/rcp_sack_due.sv",
    "rtl/rcp_sack_fifo.sv",
    "rtl/rcp_sack_queue.sv",
    "rtl/rcp_sequencer.sv",
    "rtl/rcp_sequencer_cache.sv",
    "rtl/rcp_sequencer_engine.sv",
    "rtl/rcp_sequencer_output.sv",
    "rtl/rcp_sequencer_packets.sv",
    "rtl/rcp_sequencer_rows.sv",
    "rtl/rcp_sequencer_slots.sv",
    "rtl/rcp_sram_1p_512x64.sv",
    "rtl/rcp_sram_2p_256x32.sv",
    "rtl/rcp_sram_2p_512x16.sv",
    "rtl/rcp_sram_2p_512x32.sv",
    "rtl/rcp_tracker.sv",
    "rtl/rcp_tracker_commit.sv",
    "rtl/rcp_tracker_control.sv",
    "rtl/rcp_tracker_entry.sv",
    "rtl/rcp_tracker_received.sv",
    "rtl/rcp_tracker_slots.sv",
    "rtl/rcp_tracker_thermometer.sv",
    "rtl/rcp_tracker_update.sv",
    "rtl/rcp_tracker_zeros.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tx_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcp_tb",
    "files": [
      "tb/rcp_sram_faults_pkg.sv",
      "model/rcp_model_pkg.sv",
      "tb/rcp_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist +sram_faults=hold_5:stuck:100:7:1,hold_2:coupling:301:300:12,sack_1:stuck:200:30:0,link_0:coupling:411:17:3,bitmap_2:stuck:5:63:0,reorder_1:coupling:480:479:40",
      "+test=resets",
      "+test=checks",
      "+test=misses",
      "+test=backpressure",
      "+test=reorder",
      "+test=review",
      "+test=sack",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rcp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/rcp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bits_per_cycle",
    "claimed": 256.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 9260",
      "Li and Cheung, Exploiting Test Resource Optimization in Data Path Synthesis for BIST",
      "Feng and Malaiya, Optimization of Test Parallelism with Limited Hardware Overhead"
    ]
  }
}
