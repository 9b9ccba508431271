{
  "top": "sado_tile",
  "files": [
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
    "rtl/tile/sado_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "sado_tile_tb",
    "files": [
      "tb/sado_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=full_rate",
      "+test=gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sado_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile_func.sdc"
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