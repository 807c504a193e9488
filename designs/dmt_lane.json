{
  "top": "dmt_lane",
  "files": [
    "rtl/common/dmt_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sync_2ff_clr.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmt_dsp_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_or3.sv",
      "rtl/common/clock_mux2.sv",
      "rtl/common/sram_64x64.sv",
      "rtl/top/*.sv",
      "tb/dmt_tb_pkg.sv",
      "tb/dmt_loopback.sv",
      "tb/dmt_dsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reduced,burst,slow_host,padded_beats,slow_transfers +seed=2",
      "+test=switch,switch_traffic,switch_delay +seed=3",
      "+test=registers,fab_reset,frame_registers +seed=4",
      "+test=phy_reset,frame_resets,longest_delay,fab_reset_edge +seed=5",
      "+test=lane_reset,all_resets,restart_alignment +seed=6",
      "+test=lane_held,test_mode +seed=8",
      "+test=equalizer,zero_beats +seed=12",
      "+test=lost_symbol,frame_faults +seed=13",
      "+test=padding,dac_clip +seed=14",
      "+test=dac_power_up,phy_rate,rate_timeout_all +seed=15 +verilator+rand+reset+2",
      "+test=one_sided_reset,far_end_reset,far_end_idle,idle_66_bits +seed=16 +idle_first=9 +idle_last=16"
    ]
  },
  "spec": [
    "doc/specification.rst",
    "doc/interface.rst"
  ],
  "model": "model/dmt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/dmt_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
