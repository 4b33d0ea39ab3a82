{
  "top": "demod_part",
  "files": [
    "rtl/demod_consts_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cmul_bank.sv",
    "rtl/corr_lane.sv",
    "rtl/demod_part.sv",
    "rtl/derotate.sv",
    "rtl/freq_est.sv",
    "rtl/matched_filter.sv",
    "rtl/nco.sv",
    "rtl/part_ring_node.sv",
    "rtl/phase_loop.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_access.sv",
    "rtl/settings_transfer.sv",
    "rtl/smp_buffer.sv",
    "rtl/smp_chain.sv",
    "rtl/soft_readout.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/status_transfer.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_search.sv",
    "rtl/traceback.sv",
    "rtl/viterbi_acs.sv",
    "rtl/window_seq.sv"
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
      "rtl/axis_in.sv",
      "rtl/axis_out.sv",
      "rtl/cand_queue.sv",
      "rtl/dispatch.sv",
      "rtl/neiva_demod.sv",
      "rtl/ring_node.sv",
      "rtl/soft_collect.sv",
      "rtl/sram_1p_256x48.sv",
      "rtl/sram_2p_256x32.sv",
      "tb/neiva_demod_tb.sv"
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
      "+test=mixed +seed=7"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/neiva_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod_part/setup.tcl",
    "sdc": [
      "constraints/demod_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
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
