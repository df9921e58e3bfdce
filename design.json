{
  "top": "pba",
  "files": [
    "rtl/pba_clock_gate.v",
    "rtl/pba_sync.v",
    "rtl/pba_reset_sync.v",
    "rtl/pba_sram_256x64.v",
    "rtl/pba_round_robin.v",
    "rtl/pba_delta_buffer.v",
    "rtl/pba_merge_unit.v",
    "rtl/pba_reference_bank.v",
    "rtl/pba_free_list_bank.v",
    "rtl/pba_freed_page_network.v",
    "rtl/pba_completion_network.v",
    "rtl/pba_init_sequencer.v",
    "rtl/pba_pool.v",
    "rtl/pba_core_port.v",
    "rtl/pba_grant_cache.v",
    "rtl/pba_refill_crossbar.v",
    "rtl/pba_low_water.v",
    "rtl/pba_command_interface.v",
    "rtl/pba_event_queue.v",
    "rtl/pba_event_port.v",
    "rtl/pba.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "eclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "grst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "erst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pba_tb",
    "files": [
      "tb/pba_model.sv",
      "tb/pba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=steal",
      "+test=lowwater",
      "+test=quota",
      "+test=errors",
      "+test=exhaust",
      "+test=hotpage",
      "+test=config",
      "+test=greset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ereset",
      "+test=stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pba_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
