{
  "top": "lerici_sch",
  "files": [
    "build/eco1/src/rtl/sync_cell.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_2p_128x64.sv",
    "build/eco1/src/rtl/secded_encode.sv",
    "build/eco1/src/rtl/secded_decode.sv",
    "build/eco1/src/rtl/output_arbiter.sv",
    "build/eco1/src/rtl/request_link.sv",
    "build/eco1/src/rtl/request_crossbar.sv",
    "build/eco1/src/rtl/staging_fifo.sv",
    "build/eco1/src/rtl/accept_picker.sv",
    "build/eco1/src/rtl/sensor_control.sv",
    "build/eco1/src/rtl/register_port.sv",
    "build/eco1/src/rtl/lerici_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco1/src/tb/lerici_sch_tb.sv"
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
      "constraints/func.sdc"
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
