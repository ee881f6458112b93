{
  "top": "fdb",
  "files": [
    "rtl/fdb_pkg.sv",
    "rtl/fdb_hash_pkg.sv",
    "rtl/fdb_sram.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_sync.sv",
    "rtl/fdb_reset_sync.sv",
    "rtl/fdb_hash.sv",
    "rtl/fdb_entry_check.sv",
    "rtl/fdb_entry_make.sv",
    "rtl/fdb_write_history.sv",
    "rtl/fdb_learn_queue.sv",
    "rtl/fdb_refresh_queue.sv",
    "rtl/fdb_relocation.sv",
    "rtl/fdb_port_table.sv",
    "rtl/fdb_scan_update.sv",
    "rtl/fdb_command_decode.sv",
    "rtl/fdb_sequencer.sv",
    "rtl/fdb_engine.sv",
    "rtl/fdb_request_stage.sv",
    "rtl/fdb_ingress.sv",
    "rtl/fdb_match.sv",
    "rtl/fdb_bank_word.sv",
    "rtl/fdb_bank.sv",
    "rtl/fdb_merge.sv",
    "rtl/fdb_result.sv",
    "rtl/fdb_core.sv",
    "rtl/fdb_sync3.sv",
    "rtl/fdb_async_fifo.sv",
    "rtl/fdb_cfg_rx.sv",
    "rtl/fdb_cfg_tx.sv",
    "rtl/fdb_cfg.sv",
    "rtl/fdb.sv"
  ],
  "inc": [],
  "defines": {
    "FDB_NUM_BANKS": "4"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_mgmt",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdb_tb",
    "files": [
      "tb/fdb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=resets",
      "+test=reset_sweep",
      "+test=power_on +order=both",
      "+test=power_on +order=core_first",
      "+test=power_on +order=mgmt_first",
      "+test=directed",
      "+test=fill",
      "+test=ordering",
      "+test=aging"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fdb_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fdb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_learn_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
