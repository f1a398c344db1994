{
  "top": "tiering_engine",
  "files": [
    "build/eco/src/rtl/tiering_pkg.sv",
    "build/eco/src/rtl/remap_code_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/remap_ram.sv",
    "build/eco/src/rtl/counter_ram.sv",
    "build/eco/src/rtl/staging_ram.sv",
    "build/eco/src/rtl/secded_encode.sv",
    "build/eco/src/rtl/secded_decode.sv",
    "build/eco/src/rtl/sorter_prefix_or.sv",
    "build/eco/src/rtl/host_translate.sv",
    "build/eco/src/rtl/remap_table.sv",
    "build/eco/src/rtl/translate_output.sv",
    "build/eco/src/rtl/sample_distribute.sv",
    "build/eco/src/rtl/hook_buffer.sv",
    "build/eco/src/rtl/counter_bank.sv",
    "build/eco/src/rtl/counter_collect.sv",
    "build/eco/src/rtl/hot_sorter.sv",
    "build/eco/src/rtl/promotion_control.sv",
    "build/eco/src/rtl/copy_unit.sv",
    "build/eco/src/rtl/register_bridge_mgmt.sv",
    "build/eco/src/rtl/register_bridge_core.sv",
    "build/eco/src/rtl/register_bridge.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/tiering_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiering_engine_tb",
    "files": [
      "build/eco/src/tb/reference_model.sv",
      "build/eco/src/tb/fabric_model.sv",
      "build/eco/src/tb/tiering_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=uniform",
      "+test=hotpage",
      "+test=swap_traffic",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=errors",
      "+test=epoch",
      "+test=epoch_starve",
      "+test=promotion_low_tag",
      "+test=review_cases",
      "+test=model_cases",
      "+test=late_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/reference_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
