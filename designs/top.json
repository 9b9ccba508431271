{
  "top": "sado_top",
  "files": [
    "rtl/common/sado_clock_buffer.sv",
    "rtl/common/sado_clock_gate.sv",
    "rtl/common/sado_regfile_64x64.sv",
    "rtl/common/sado_reset_sync.sv",
    "rtl/common/sado_sram_256x64.sv",
    "rtl/tile/sado_crossing_pick.sv",
    "rtl/tile/sado_divider.sv",
    "rtl/tile/sado_interpolate.sv",
    "rtl/tile/sado_lattice_file.sv",
    "rtl/tile/sado_locate.sv",
    "rtl/tile/sado_march.sv",
    "rtl/tile/sado_register_bank.sv",
    "rtl/tile/sado_result.sv",
    "rtl/tile/sado_secant_unit.sv",
    "rtl/tile/sado_tile.sv",
    "rtl/top/sado_axi_slave.sv",
    "rtl/top/sado_dispatcher.sv",
    "rtl/top/sado_event_counter.sv",
    "rtl/top/sado_fill_buffer.sv",
    "rtl/top/sado_job_queue.sv",
    "rtl/top/sado_lattice_store.sv",
    "rtl/top/sado_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sado_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/sado_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=fill_races",
      "+test=credits",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_minimum",
      "+test=registers",
      "+test=r9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sado_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "sado_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top_func.sdc"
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
