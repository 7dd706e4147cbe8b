{
  "top": "lapwing16",
  "files": [
    "rtl/lapwing_pkg.sv",
    "rtl/receiver_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/reset_control.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_ring.sv",
    "rtl/job_scheduler.sv",
    "rtl/lagrange_table.sv",
    "rtl/interpolator.sv",
    "rtl/sine_table.sv",
    "rtl/nco.sv",
    "rtl/derotator.sv",
    "rtl/dechirp.sv",
    "rtl/twiddle_rom.sv",
    "rtl/complex_multiplier.sv",
    "rtl/butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/iterative_divider.sv",
    "rtl/peak_search.sv",
    "rtl/fine_sync.sv",
    "rtl/context_table.sv",
    "rtl/hamming_decoder.sv",
    "rtl/symbol_decoder.sv",
    "rtl/packet_buffer.sv",
    "rtl/register_counter.sv",
    "rtl/register_file.sv",
    "rtl/ring_interface.sv",
    "rtl/mbist.sv",
    "rtl/lapwing_core.sv",
    "rtl/lapwing16.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "smp_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lapwing_tb",
    "files": [
      "tests/netlist/stuck_sram_512x64.v",
      "tests/netlist/stuck_sram_512x32.v",
      "tb/scoreboard.sv",
      "tb/record_checker.sv",
      "tb/sample_driver.sv",
      "tb/ring_host.sv",
      "tb/ring_node.sv",
      "tb/ring_monitor.sv",
      "tb/lapwing_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=buffer",
      "+test=formats",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=core_reset",
      "+test=bist",
      "+test=bist_stuck +stuck_macro=u_sample_ram_1 +stuck_address=1c3 +stuck_bit=41 +stuck_value=0",
      "+test=pin_reset",
      "+test=record_race",
      "+test=contexts_c16"
    ],
    "defines": [
      "LAPWING_TOP=lapwing16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lapwing/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lapwing.cfg.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
