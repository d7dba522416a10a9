{
  "top": "lerici_sch",
  "files": [
    "build/eco4/src/rtl/sync_cell.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/sram_2p_128x64.sv",
    "build/eco4/src/rtl/secded_encode.sv",
    "build/eco4/src/rtl/secded_decode.sv",
    "build/eco4/src/rtl/output_arbiter.sv",
    "build/eco4/src/rtl/request_link.sv",
    "build/eco4/src/rtl/request_crossbar.sv",
    "build/eco4/src/rtl/staging_fifo.sv",
    "build/eco4/src/rtl/accept_picker.sv",
    "build/eco4/src/rtl/sensor_control.sv",
    "build/eco4/src/rtl/register_port.sv",
    "build/eco4/src/rtl/lerici_sch.sv"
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
      "build/eco4/src/tb/lerici_sch_tb.sv"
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
      "build/1ghz_eco4/constraints/func.sdc"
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
