{
  "top": "azolla_wdn",
  "files": [
    "rtl/wdn_pkg.sv",
    "rtl/wdn_defaults_pkg.sv",
    "rtl/azolla_wdn.sv",
    "rtl/wdn_clock_gate.sv",
    "rtl/wdn_config_cdc.sv",
    "rtl/wdn_delay.sv",
    "rtl/wdn_destabilizer.sv",
    "rtl/wdn_detail_store.sv",
    "rtl/wdn_divide.sv",
    "rtl/wdn_input.sv",
    "rtl/wdn_isqrt.sv",
    "rtl/wdn_lift_fwd.sv",
    "rtl/wdn_lift_inv.sv",
    "rtl/wdn_lift_lines.sv",
    "rtl/wdn_lift_row_fwd.sv",
    "rtl/wdn_lift_row_inv.sv",
    "rtl/wdn_line_store.sv",
    "rtl/wdn_multiply.sv",
    "rtl/wdn_multiply_tree.sv",
    "rtl/wdn_normalize.sv",
    "rtl/wdn_output.sv",
    "rtl/wdn_reset_sync.sv",
    "rtl/wdn_ring.sv",
    "rtl/wdn_ring_map.sv",
    "rtl/wdn_ring_position.sv",
    "rtl/wdn_sequencer.sv",
    "rtl/wdn_shrink.sv",
    "rtl/wdn_shrink_core.sv",
    "rtl/wdn_shrink_params.sv",
    "rtl/wdn_square.sv",
    "rtl/wdn_sram.sv",
    "rtl/wdn_stabilizer.sv",
    "rtl/wdn_store_arbiter.sv",
    "rtl/wdn_store_bank.sv",
    "rtl/wdn_store_checker.sv",
    "rtl/wdn_store_read_port.sv",
    "rtl/wdn_store_write_port.sv",
    "rtl/wdn_sync.sv",
    "rtl/wdn_valid_delay.sv",
    "rtl/wdn_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "azolla_wdn_tb",
    "files": [
      "tb/wdn_tb_pkg.sv",
      "tb/wdn_ring_agent.sv",
      "tb/wdn_stream_checker.sv",
      "tb/azolla_wdn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 98,
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+14",
      "+test=traffic +ring_period_ns=2.3 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=ring +ring_period_ns=2.3",
      "+test=flags +verilator+rand+reset+2 +verilator+seed+15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdn/block.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}