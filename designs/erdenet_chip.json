{
  "top": "erdenet_chip",
  "files": [
    "rtl/chip/erdenet_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_two_flop.sv",
    "rtl/common/sram_1p_1024x64.sv",
    "rtl/common/sram_1p_512x32.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/engine/puncture_sequencer.sv",
    "rtl/engine/depuncture.sv",
    "rtl/engine/branch_metric.sv",
    "rtl/engine/acs_unit.sv",
    "rtl/engine/acs_array.sv",
    "rtl/engine/trace_forward.sv",
    "rtl/engine/best_state.sv",
    "rtl/engine/step_control.sv",
    "rtl/engine/survivor_memory.sv",
    "rtl/engine/traceback.sv",
    "rtl/engine/bit_reverse_buffer.sv",
    "rtl/engine/reencoder.sv",
    "rtl/engine/decision_packer.sv",
    "rtl/engine/engine_bist.sv",
    "rtl/engine/viterbi_engine.sv",
    "rtl/chip/cell_loader.sv",
    "rtl/chip/cell_store.sv",
    "rtl/chip/decision_store.sv",
    "rtl/chip/decode_path.sv",
    "rtl/chip/demapper.sv",
    "rtl/chip/interleaver_address.sv",
    "rtl/chip/jtag_tap.sv",
    "rtl/chip/link_receiver.sv",
    "rtl/chip/mbist_controller.sv",
    "rtl/chip/metric_store.sv",
    "rtl/chip/output_stream.sv",
    "rtl/chip/pass_scheduler.sv",
    "rtl/chip/register_file.sv",
    "rtl/chip/reset_control.sv",
    "rtl/chip/scan_output_mux.sv",
    "rtl/chip/spi_target.sv",
    "rtl/chip/erdenet_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "link_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "erdenet_chip_tb",
    "files": ["tb/erdenet_chip_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/chip"],
    "seconds": 17,
    "plusargs": {
      "workload": "+test=workload +case=workload +seed=1",
      "qam": "+test=qam +case=qam16 +case2=qam4 +seed=2",
      "alternate": "+test=alternate +case=alternate +seed=3",
      "parts": "+test=parts +case=parts +seed=4",
      "adversarial": "+test=adversarial +case=adversarial +seed=5",
      "skip": "+test=skip +case=skip +seed=6",
      "backpressure": "+test=backpressure +case=alternate +seed=7",
      "reset_link": "+test=reset_link +case=skip +case2=alternate +seed=8",
      "reset_decode": "+test=reset_decode +case=alternate +seed=9",
      "bist": "+test=bist +case=qam4 +seed=10",
      "jtag": "+test=jtag +seed=11 +sram_coupling=cell_store.2 +sram_stuck_zero=metric_store.1,decision_store.0 +sram_stuck=1189",
      "registers": "+test=registers +seed=12"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/erdenet_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
             "RM_IHPSG13_2P_256x32_c2_bm_bist", "viterbi_engine"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
