{
  "top": "rics",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/event_sender.sv",
    "rtl/event_receiver.sv",
    "rtl/binner.sv",
    "rtl/pixel_fifo.sv",
    "rtl/multiply_accumulate.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator.sv",
    "rtl/prefix_adder.sv",
    "rtl/accumulator.sv",
    "rtl/line_ring.sv",
    "rtl/ring_writer.sv",
    "rtl/core_engine.sv",
    "rtl/result_stream.sv",
    "rtl/tdc_port.sv",
    "rtl/core_port.sv",
    "rtl/register_file.sv",
    "rtl/rics.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_tdc", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tdc_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rics_tb",
    "files": ["build/bench/tb/rics_tb.sv"],
    "inc": [],
    "data": ["build/bench/tb/vectors", "build/bench/tb/mask_vectors"],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=dump_ready", "+test=cut_dump", "+test=mid_frame", "+test=table", "+test=markers", "+test=windows", "+test=registers", "+test=resets", "+test=resets_min", "+test=vectors", "+test=mask"]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
