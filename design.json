{
  "top": "sounder",
  "files": [
    "rtl/clock_gate.v",
    "rtl/config_decoder.v",
    "rtl/correction_engine.v",
    "rtl/despreader.v",
    "rtl/estimate_ram.v",
    "rtl/group_sum.v",
    "rtl/noise_accum.v",
    "rtl/power_sweep.v",
    "rtl/record_fifo.v",
    "rtl/record_port.v",
    "rtl/reset_sync.v",
    "rtl/ru_map.v",
    "rtl/sounder.v",
    "rtl/station_table.v",
    "rtl/sync_bits.v",
    "rtl/tone_ingress.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mac",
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
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sounder_tb",
    "files": [
      "tb/sounder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=malformed +seed=3",
      "+test=mistimed +seed=4",
      "+test=allocations +seed=5",
      "+test=edges +seed=6",
      "+test=rst +seed=7",
      "+test=macrst +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2",
      "+test=first_cycle +seed=10",
      "+test=crossing +seed=11",
      "+test=receive_reset +seed=12"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
