{
  "top": "humpback_plt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/humpback_plt.sv",
    "rtl/plt_ahb_slave.sv",
    "rtl/plt_bank_arbiter.sv",
    "rtl/plt_bank_field.sv",
    "rtl/plt_bucket_accumulator.sv",
    "rtl/plt_close_unit.sv",
    "rtl/plt_config_rx.sv",
    "rtl/plt_config_tx.sv",
    "rtl/plt_crossbar.sv",
    "rtl/plt_csa_tree.sv",
    "rtl/plt_delay_line.sv",
    "rtl/plt_dir_reader.sv",
    "rtl/plt_distance_lane.sv",
    "rtl/plt_divider.sv",
    "rtl/plt_fabric.sv",
    "rtl/plt_isqrt.sv",
    "rtl/plt_level_builder.sv",
    "rtl/plt_lifting_unit.sv",
    "rtl/plt_nearest_select.sv",
    "rtl/plt_output_buffer.sv",
    "rtl/plt_parent_slots.sv",
    "rtl/plt_parent_walker.sv",
    "rtl/plt_partial_products.sv",
    "rtl/plt_prefix_adder.sv",
    "rtl/plt_quantizer.sv",
    "rtl/plt_query_issue.sv",
    "rtl/plt_query_pipe.sv",
    "rtl/plt_slice_control.sv",
    "rtl/plt_status_rx.sv",
    "rtl/plt_update_divider.sv",
    "rtl/plt_weight_unit.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "humpback_plt_tb",
    "files": [
      "tb/humpback_plt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flat",
      "+test=extremes",
      "+test=deep",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=step_write",
      "+test=errors",
      "+test=carry",
      "+test=ties",
      "+test=status_rise"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/plt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/humpback_plt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpoint",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Algorithm, Application Mapping, Design and Realization of the Time-Frequency Representation with Flexible Kernels based on their Lifting Scheme",
      "Design and FPGA Implementation of Dual Scan two Dimensional Discrete Wavelet transforms"
    ]
  }
}
