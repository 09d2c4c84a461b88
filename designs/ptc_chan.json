{
  "top": "ptc_chan",
  "files": [
    "rtl/ptc_pkg.sv",
    "rtl/ptc_clock_gate.sv",
    "rtl/ptc_sram.sv",
    "rtl/ptc_lo_seq.sv",
    "rtl/ptc_mixer.sv",
    "rtl/ptc_integrator.sv",
    "rtl/ptc_fir.sv",
    "rtl/ptc_cmul.sv",
    "rtl/ptc_averager.sv",
    "rtl/ptc_link_dn.sv",
    "rtl/ptc_link_up.sv",
    "rtl/ptc_chan_regs.sv",
    "rtl/ptc_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.505,
      "target_ns": 8.505
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptc_chan_tb",
    "files": [
      "tb/ptc_chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ptc_chan"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=restart +verilator+rand+reset+2 +verilator+seed+2",
      "+test=period +verilator+rand+reset+2 +verilator+seed+3",
      "+test=config +verilator+rand+reset+2 +verilator+seed+4",
      "+test=links +verilator+rand+reset+2 +verilator+seed+5",
      "+test=pilots +verilator+rand+reset+2 +verilator+seed+6",
      "+test=dft +verilator+rand+reset+2 +verilator+seed+7",
      "+test=saturate +verilator+rand+reset+2 +verilator+seed+8",
      "+test=overflow +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+10",
      "+test=merge +verilator+rand+reset+2 +verilator+seed+11",
      "+test=lat_clear +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/ptc.rst",
  "model": "model/ptc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ptc_chan/config.mk",
    "sdc": [
      "flow/ptc_chan/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
