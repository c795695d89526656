{
  "top": "bittern_eap",
  "files": [
    "rtl/eap_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/key_extractor.sv",
    "rtl/request_issuer.sv",
    "rtl/slot_store.sv",
    "rtl/slot_tracker.sv",
    "rtl/result_merger.sv",
    "rtl/mbist_controller.sv",
    "rtl/partition_registers.sv",
    "rtl/eap_partition.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/lockup_latch.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/register_queue.sv",
    "rtl/request_queue.sv",
    "rtl/event_counter.sv",
    "rtl/link_timer.sv",
    "rtl/request_crossbar.sv",
    "rtl/return_switch.sv",
    "rtl/return_crossbar.sv",
    "rtl/register_bridge.sv",
    "rtl/test_control.sv",
    "rtl/bittern_eap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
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
    "top": "bittern_eap_tb",
    "files": [
      "models/macro_faults_pkg.sv",
      "tb/eap_tb_pkg.sv",
      "tb/bittern_eap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention +seed=1",
      "+test=slow_engines +seed=2",
      "+test=credit_stall",
      "+test=core_reset +seed=3",
      "+test=reg_reset",
      "+test=reset_phases",
      "+test=config_change +seed=4",
      "+test=merge_cycle",
      "+test=bist +seed=5",
      "+test=shift +seed=6",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/eap_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "eap_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/bittern_eap.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
