{
  "top": "ppk_lane",
  "files": [
    "rtl/ppk_clock_gate.sv",
    "rtl/ppk_crc32c_bytes.sv",
    "rtl/ppk_crc32c_seed.sv",
    "rtl/ppk_crc8.sv",
    "rtl/ppk_deliver_beat_fifo.sv",
    "rtl/ppk_deliver_entry_fifo.sv",
    "rtl/ppk_deliver_window.sv",
    "rtl/ppk_header_walker.sv",
    "rtl/ppk_lane.sv",
    "rtl/ppk_lane_regs.sv",
    "rtl/ppk_locate_adder.sv",
    "rtl/ppk_locate_control.sv",
    "rtl/ppk_merge_aligner.sv",
    "rtl/ppk_pack.sv",
    "rtl/ppk_pack_aligner.sv",
    "rtl/ppk_pack_buffer.sv",
    "rtl/ppk_pack_crc.sv",
    "rtl/ppk_pack_ingress.sv",
    "rtl/ppk_reg_port.sv",
    "rtl/ppk_request_queue.sv",
    "rtl/ppk_reset_stage.sv",
    "rtl/ppk_ring_node.sv",
    "rtl/ppk_sector_checker.sv",
    "rtl/ppk_sector_queue.sv",
    "rtl/ppk_slot_memory.sv",
    "rtl/ppk_slot_ring.sv",
    "rtl/ppk_sram_256x128.sv",
    "rtl/ppk_sync.sv",
    "rtl/ppk_unpack_deliver.sv",
    "rtl/ppk_unpack_locate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "serin_ppk_tb",
    "files": [
      "rtl/ppk_codeword_skid.sv",
      "rtl/ppk_fs_rx_port.sv",
      "rtl/ppk_fs_tx_port.sv",
      "rtl/ppk_inbound_xbar.sv",
      "rtl/ppk_outbound_xbar.sv",
      "rtl/ppk_top_regs.sv",
      "rtl/serin_ppk.sv",
      "tb/serin_ppk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=header_errors",
      "+test=two_ports",
      "+test=flush",
      "+test=reads",
      "+test=raw_stream",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=cross_ports"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ppk_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppk_lane/config.mk",
    "sdc": [
      "constraints/ppk_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unpack_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
