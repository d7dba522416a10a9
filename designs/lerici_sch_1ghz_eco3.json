{
  "top": "lerici_sch",
  "files": [
    "build/1ghz_eco3/src/rtl/sync_cell.sv",
    "build/1ghz_eco3/src/rtl/reset_sync.sv",
    "build/1ghz_eco3/src/rtl/clock_gate.sv",
    "build/1ghz_eco3/src/rtl/sram_2p_128x64.sv",
    "build/1ghz_eco3/src/rtl/secded_encode.sv",
    "build/1ghz_eco3/src/rtl/secded_decode.sv",
    "build/1ghz_eco3/src/rtl/output_arbiter.sv",
    "build/1ghz_eco3/src/rtl/request_link.sv",
    "build/1ghz_eco3/src/rtl/request_crossbar.sv",
    "build/1ghz_eco3/src/rtl/staging_fifo.sv",
    "build/1ghz_eco3/src/rtl/accept_picker.sv",
    "build/1ghz_eco3/src/rtl/sensor_control.sv",
    "build/1ghz_eco3/src/rtl/register_port.sv",
    "build/1ghz_eco3/src/rtl/lerici_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lerici_sch_tb",
    "files": [
      "build/1ghz_eco3/src/tb/lerici_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=burst",
      "+test=ecc",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=protocol",
      "+test=small_lists",
      "+test=picker +picker_1_7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_128x64",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "build/1ghz/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
