{
  "top": "esu",
  "files": [
    "rtl/esu_pkg.sv",
    "rtl/common/esu_clock_gate.sv",
    "rtl/common/esu_sync.sv",
    "rtl/common/esu_reset_sync.sv",
    "rtl/common/esu_sram_256x128.sv",
    "rtl/common/esu_sram_256x64.sv",
    "rtl/common/esu_bist_march.sv",
    "rtl/slice/esu_slice_crc.sv",
    "rtl/slice/esu_slice_drain.sv",
    "rtl/slice/esu_slice_map.sv",
    "rtl/slice/esu_slice_read_queue.sv",
    "rtl/slice/esu_slice_slot_table.sv",
    "rtl/slice/esu_slice_write_group.sv",
    "rtl/slice/esu_slice.sv",
    "rtl/top/esu_command_queue.sv",
    "rtl/top/esu_decision.sv",
    "rtl/top/esu_directory.sv",
    "rtl/top/esu_drain_engine.sv",
    "rtl/top/esu_drain_port.sv",
    "rtl/top/esu_event_cross.sv",
    "rtl/top/esu_evict_port.sv",
    "rtl/top/esu_free_fifo.sv",
    "rtl/top/esu_lookup.sv",
    "rtl/top/esu_lookup_port.sv",
    "rtl/top/esu_mbist.sv",
    "rtl/top/esu_regs.sv",
    "rtl/top/esu_regs_core.sv",
    "rtl/top/esu_stripe_alloc.sv",
    "rtl/esu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esu_tb",
    "files": [
      "model/esu_ref_pkg.sv",
      "tb/esu_tb_pkg.sv",
      "tb/esu_ahb_master.sv",
      "tb/esu_ev_driver.sv",
      "tb/esu_fail_injector.sv",
      "tb/esu_flash_model.sv",
      "tb/esu_lk_driver.sv",
      "tb/esu_port_checker.sv",
      "tb/esu_scoreboard.sv",
      "tb/esu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lookup_latency +seed=2",
      "+test=ordering +seed=3",
      "+test=collisions +seed=4",
      "+test=reset +seed=5",
      "+test=drain_faults +seed=6",
      "+test=partial +seed=7",
      "+test=ahb +seed=8",
      "+test=bist +seed=9",
      "+test=bist_stuck +sram_stuck=u_slice2.u_bank5.u_macro +seed=10", "+test=release_race +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/esu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "esu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/esu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}