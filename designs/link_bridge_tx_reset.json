{
  "top": "link_bridge",
  "files": [
    "build/eco/tx_reset/src/rtl/common/clock_gate.sv",
    "build/eco/tx_reset/src/rtl/common/clock_mux.sv",
    "build/eco/tx_reset/src/rtl/common/reset_sync.sv",
    "build/eco/tx_reset/src/rtl/common/sram_1r1w_128x64.sv",
    "build/eco/tx_reset/src/rtl/common/sync_2ff.sv",
    "build/eco/tx_reset/src/rtl/model/fakeregfile_128x64.sv",
    "build/eco/tx_reset/src/rtl/port/core_control.sv",
    "build/eco/tx_reset/src/rtl/port/lane_capture.sv",
    "build/eco/tx_reset/src/rtl/port/lane_launch.sv",
    "build/eco/tx_reset/src/rtl/port/link_port.sv",
    "build/eco/tx_reset/src/rtl/port/link_status.sv",
    "build/eco/tx_reset/src/rtl/port/rx_control.sv",
    "build/eco/tx_reset/src/rtl/port/rx_deskew.sv",
    "build/eco/tx_reset/src/rtl/port/rx_fifo.sv",
    "build/eco/tx_reset/src/rtl/port/rx_output.sv",
    "build/eco/tx_reset/src/rtl/port/rx_training.sv",
    "build/eco/tx_reset/src/rtl/port/rx_write_control.sv",
    "build/eco/tx_reset/src/rtl/port/tx_clock_divider.sv",
    "build/eco/tx_reset/src/rtl/port/tx_gearbox.sv",
    "build/eco/tx_reset/src/rtl/port/tx_queue.sv",
    "build/eco/tx_reset/src/rtl/top/ahb_slave.sv",
    "build/eco/tx_reset/src/rtl/top/crossbar.sv",
    "build/eco/tx_reset/src/rtl/top/free_pool.sv",
    "build/eco/tx_reset/src/rtl/top/input_queue.sv",
    "build/eco/tx_reset/src/rtl/top/link_bridge.sv",
    "build/eco/tx_reset/src/rtl/top/phase_counter.sv",
    "build/eco/tx_reset/src/rtl/top/register_block.sv",
    "build/eco/tx_reset/src/rtl/top/release_buffer.sv",
    "build/eco/tx_reset/src/rtl/top/release_list.sv",
    "build/eco/tx_reset/src/rtl/top/release_scheduler.sv",
    "build/eco/tx_reset/src/rtl/top/round_robin_arbiter.sv",
    "build/eco/tx_reset/src/rtl/top/run_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "link_bridge_tb",
    "files": [
      "build/eco/tx_reset/src/tb/link_bridge_tb_pkg.sv",
      "build/eco/tx_reset/src/tb/release_model.sv",
      "build/eco/tx_reset/src/tb/link_bridge_tb_if.sv",
      "build/eco/tx_reset/src/tb/link_bridge_bench.sv",
      "build/eco/tx_reset/src/tb/fpga_link.sv",
      "build/eco/tx_reset/src/tb/link_bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=training",
      "+test=workload",
      "+test=stream_one_domain",
      "+test=contention",
      "+test=backlog_order",
      "+test=halt_offsets",
      "+test=single_step",
      "+test=reset_traffic",
      "+test=reset_idle",
      "+test=ratio_rule",
      "+test=registers",
      "+test=stamps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tx_reset/src/tb/release_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "link_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_bridge/setup.tcl",
    "sdc": [
      "constraints/link_bridge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
