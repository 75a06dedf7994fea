{
  "top": "knysna_bin",
  "files": [
    "build/eco/src/rtl/knysna_bin_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/reset_hold.sv",
    "build/eco/src/rtl/shift_phase.sv",
    "build/eco/src/rtl/regfile_128x64.sv",
    "build/eco/src/rtl/cfg_port.sv",
    "build/eco/src/rtl/config_regs.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/tri_intake.sv",
    "build/eco/src/rtl/coarse_walker.sv",
    "build/eco/src/rtl/fine_lane.sv",
    "build/eco/src/rtl/fine_tester.sv",
    "build/eco/src/rtl/hit_crossbar.sv",
    "build/eco/src/rtl/append_bank.sv",
    "build/eco/src/rtl/flush_writer.sv",
    "build/eco/src/rtl/pass_sequencer.sv",
    "build/eco/src/rtl/knysna_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knysna_bin_tb",
    "files": [
      "build/eco/src/tb/knysna_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=collisions",
      "+test=overflow",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=shift",
      "+test=saturation +replay_preload=u_replay[3].:71:1:ffee7ff7,fffe7fff,fffe7fff"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func_1200.sdc",
      "constraints/capture_1200.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
