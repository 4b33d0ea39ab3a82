{
  "top": "demod_part",
  "files": [
    "build/grade125/src/rtl/demod_consts_pkg.sv",
    "build/grade125/src/rtl/clock_gate.sv",
    "build/grade125/src/rtl/cmul_bank.sv",
    "build/grade125/src/rtl/corr_lane.sv",
    "build/grade125/src/rtl/demod_part.sv",
    "build/grade125/src/rtl/derotate.sv",
    "build/grade125/src/rtl/freq_est.sv",
    "build/grade125/src/rtl/matched_filter.sv",
    "build/grade125/src/rtl/nco.sv",
    "build/grade125/src/rtl/part_ring_node.sv",
    "build/grade125/src/rtl/phase_loop.sv",
    "build/grade125/src/rtl/reset_sync.sv",
    "build/grade125/src/rtl/ring_access.sv",
    "build/grade125/src/rtl/settings_transfer.sv",
    "build/grade125/src/rtl/smp_buffer.sv",
    "build/grade125/src/rtl/smp_chain.sv",
    "build/grade125/src/rtl/soft_readout.sv",
    "build/grade125/src/rtl/sram_1p_512x16.sv",
    "build/grade125/src/rtl/sram_1p_512x64.sv",
    "build/grade125/src/rtl/sram_2p_512x32.sv",
    "build/grade125/src/rtl/status_transfer.sv",
    "build/grade125/src/rtl/sync_2ff.sv",
    "build/grade125/src/rtl/sync_search.sv",
    "build/grade125/src/rtl/traceback.sv",
    "build/grade125/src/rtl/viterbi_acs.sv",
    "build/grade125/src/rtl/window_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "demod_part_tb",
    "files": [
      "build/eco/src/tb/demod_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=doppler +part=1 +verilator+rand+reset+0",
      "+test=span +part=2",
      "+test=nosync +part=3 +seed=2",
      "+test=readout +part=1 +seed=3",
      "+test=settings +part=2 +seed=4",
      "+test=reset_core +part=3 +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_ring +part=0 +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +part=1 +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_release +part=2 +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    ]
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
    "config": "flow/grade125/demod_part/setup.tcl",
    "sdc": [
      "constraints/grade125/demod_part/func.sdc"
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
