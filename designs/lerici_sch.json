{
  "top": "lerici_sch",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/output_arbiter.sv",
    "rtl/request_link.sv",
    "rtl/request_crossbar.sv",
    "rtl/staging_fifo.sv",
    "rtl/accept_picker.sv",
    "rtl/sensor_control.sv",
    "rtl/register_port.sv",
    "rtl/lerici_sch.sv"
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
      "tb/lerici_sch_tb.sv"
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
