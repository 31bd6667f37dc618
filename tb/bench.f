-y rtl
+libext+.v
rtl/synchronizer.v
rtl/reset_synchronizer.v
rtl/clock_gate.v
rtl/test_mux.v
rtl/sram_256x128.v
rtl/sram_256x64.v
rtl/seam_slice.v
rtl/receiver_stage.v
rtl/pyramid_row_filter.v
rtl/pyramid_builder.v
rtl/engine_delay.v
rtl/engine_fetch.v
rtl/engine_gather.v
rtl/engine_row_buffer.v
rtl/engine_sequencer.v
rtl/warp_lane.v
rtl/gradient_accumulator.v
rtl/solver.v
rtl/engine.v
rtl/output_fifo.v
rtl/gain_blend.v
rtl/core_registers.v
rtl/apb_bridge.v
rtl/bist_controller.v
rtl/seam_aligner.v
tb/sram/fakeram_256x128.v
tb/sram/fakeram_256x64.v
tb/cells/kit_cells.v
tb/seam_aligner_tb.sv
