{
  "top": "neiva_demod",
  "files": [
    "build/eco/src/rtl/demod_consts_pkg.sv",
    "build/eco/src/rtl/axis_in.sv",
    "build/eco/src/rtl/axis_out.sv",
    "build/eco/src/rtl/cand_queue.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/cmul_bank.sv",
    "build/eco/src/rtl/corr_lane.sv",
    "build/eco/src/rtl/demod_part.sv",
    "build/eco/src/rtl/derotate.sv",
    "build/eco/src/rtl/dispatch.sv",
    "build/eco/src/rtl/freq_est.sv",
    "build/eco/src/rtl/matched_filter.sv",
    "build/eco/src/rtl/nco.sv",
    "build/eco/src/rtl/neiva_demod.sv",
    "build/eco/src/rtl/part_ring_node.sv",
    "build/eco/src/rtl/phase_loop.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_access.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/settings_transfer.sv",
    "build/eco/src/rtl/smp_buffer.sv",
    "build/eco/src/rtl/smp_chain.sv",
    "build/eco/src/rtl/soft_collect.sv",
    "build/eco/src/rtl/soft_readout.sv",
    "build/eco/src/rtl/sram_1p_256x48.sv",
    "build/eco/src/rtl/sram_1p_512x16.sv",
    "build/eco/src/rtl/sram_1p_512x64.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/status_transfer.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/sync_search.sv",
    "build/eco/src/rtl/traceback.sv",
    "build/eco/src/rtl/viterbi_acs.sv",
    "build/eco/src/rtl/window_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neiva_demod_tb",
    "files": [
      "build/eco/src/tb/neiva_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=doppler",
      "+test=span",
      "+test=nosync",
      "+test=backpressure +seed=2",
      "+test=settings +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=6",
      "+test=saturate",
      "+test=mixed +seed=7",
      "+test=status_gap +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/neiva_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "demod_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/neiva_demod/setup.tcl",
    "sdc": [
      "constraints/neiva_demod/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_bursts_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Realization of Direct Digital Synthesis Generators Based on FPGA and PSoC Integrated Circuits",
      "VHDL Implementation of High Performance Digital Up Converter Using Multi-DDS Technology"
    ]
  }
}
