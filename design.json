{
  "top": "gesso_abi",
  "files": [
    "rtl/abi_pkg.sv",
    "rtl/abi_hash_pkg.sv",
    "rtl/abi_apb_regmap_pkg.sv",
    "rtl/abi_apb_bridge.sv",
    "rtl/abi_apb_slave.sv",
    "rtl/abi_binding_table.sv",
    "rtl/abi_check_learn.sv",
    "rtl/abi_clock_gate.sv",
    "rtl/abi_core_regs.sv",
    "rtl/abi_dhcp_walker.sv",
    "rtl/abi_ecc_decode.sv",
    "rtl/abi_ecc_encode.sv",
    "rtl/abi_event_merge.sv",
    "rtl/abi_event_queue.sv",
    "rtl/abi_event_queue_reader.sv",
    "rtl/abi_event_queue_writer.sv",
    "rtl/abi_forward_buffer.sv",
    "rtl/abi_forward_compare.sv",
    "rtl/abi_front.sv",
    "rtl/abi_hash.sv",
    "rtl/abi_header_rx.sv",
    "rtl/abi_inspect.sv",
    "rtl/abi_learn_engine.sv",
    "rtl/abi_learn_queue.sv",
    "rtl/abi_lease_clock.sv",
    "rtl/abi_nd_pending.sv",
    "rtl/abi_parser.sv",
    "rtl/abi_rate_limiter.sv",
    "rtl/abi_regfile_128x64.sv",
    "rtl/abi_relocate_chain.sv",
    "rtl/abi_reset_ctrl.sv",
    "rtl/abi_reset_sync.sv",
    "rtl/abi_sram_256x128.sv",
    "rtl/abi_sync.sv",
    "rtl/abi_table_init.sv",
    "rtl/abi_table_inject.sv",
    "rtl/abi_table_read.sv",
    "rtl/abi_table_site.sv",
    "rtl/abi_transfer.sv",
    "rtl/abi_txn_table.sv",
    "rtl/abi_verdict.sv",
    "rtl/gesso_abi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "clk_pkt",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gesso_abi_tb",
    "files": [
      "tb/abi_tb_frames_pkg.sv",
      "tb/abi_tb_model_pkg.sv",
      "tb/gesso_abi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dhcp",
      "+test=nd",
      "+test=arp_ip",
      "+test=rate",
      "+test=lease",
      "+test=capacity",
      "+test=ecc",
      "+test=events",
      "+test=reset_core",
      "+test=reset_pkt_apb",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gesso_abi.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
