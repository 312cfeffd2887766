{
  "top": "nosaxa_iba",
  "files": [
    "rtl/iba_pkg.sv",
    "rtl/iba_axi.sv",
    "rtl/iba_clock_gate.sv",
    "rtl/iba_divider.sv",
    "rtl/iba_doorbell_queue.sv",
    "rtl/iba_grant.sv",
    "rtl/iba_heap.sv",
    "rtl/iba_heap_memory.sv",
    "rtl/iba_heap_step.sv",
    "rtl/iba_intake.sv",
    "rtl/iba_key_fifo.sv",
    "rtl/iba_maxmin.sv",
    "rtl/iba_ram_rf128x64.sv",
    "rtl/iba_ram_rf32x46.sv",
    "rtl/iba_ram_rf64x64.sv",
    "rtl/iba_ram_sp256x64.sv",
    "rtl/iba_regs.sv",
    "rtl/iba_reset_sync.sv",
    "rtl/iba_rmw.sv",
    "rtl/iba_scrub.sv",
    "rtl/iba_select.sv",
    "rtl/iba_shard.sv",
    "rtl/iba_slot_arbiter.sv",
    "rtl/iba_sync.sv",
    "rtl/iba_tag_bins.sv",
    "rtl/iba_vf_ram.sv",
    "rtl/iba_vtime.sv",
    "rtl/nosaxa_iba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8018,
      "target_ns": 1.8018
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iba_tb",
    "files": [
      "tb/iba_model.sv",
      "tb/iba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_shard,idle_latency,busy_shard_intake,inprof_newcomer,busy_shard_doorbells,busy_shard_doorbells_idle_others",
      "+test=insert_burst,back_to_back,credit_starve,promote_full_heap,promote_queue_bound,owed_scan",
      "+test=vtime_classes,stale_tag,shard_drift,drift_wrap,floor_hold,bin_walk",
      "+test=long_wait,promote_excess,committed_rate,paired_inprof_first,paired_excess_first,paired_refill,rare_pick_rate,held_queue_rate,inprof_burst_rate",
      "+test=inprof_many_rate",
      "+test=doorbell_flood_rate",
      "+test=credit_reset,len_fixed,backlog_overflow,promote_refused,grant_beyond_backlog,usage_bits,inverse_range",
      "+test=axi_resets,axi_under_load,axi_one_response,axi_reset_held_write,axi_reset_in_core,axi_core_reset_handshake",
      "+test=reset_in_transfer,core_reset_handshake,engine_starve",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=deep_order,software_near_head,shard_pressure,engine_rerun,engine_first_run,engine_last_word,engine_stop,heap_tag_order,tied_tags,sift_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iba_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Synchronous SRAM: ZBT and DDR/QDR SRAM",
      "Direct Rambus Technology: The New Main Memory Standard"
    ]
  }
}
