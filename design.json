{
  "top": "tiering_engine",
  "files": [
    "rtl/tiering_pkg.sv",
    "rtl/remap_code_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/remap_ram.sv",
    "rtl/counter_ram.sv",
    "rtl/staging_ram.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/sorter_prefix_or.sv",
    "rtl/host_translate.sv",
    "rtl/remap_table.sv",
    "rtl/translate_output.sv",
    "rtl/sample_distribute.sv",
    "rtl/hook_buffer.sv",
    "rtl/counter_bank.sv",
    "rtl/counter_collect.sv",
    "rtl/hot_sorter.sv",
    "rtl/promotion_control.sv",
    "rtl/copy_unit.sv",
    "rtl/register_bridge_mgmt.sv",
    "rtl/register_bridge_core.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/tiering_engine.sv"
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
      "tb/reference_model.sv",
      "tb/fabric_model.sv",
      "tb/tiering_engine_tb.sv"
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
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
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
