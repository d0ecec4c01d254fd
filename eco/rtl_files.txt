rtl/drsd_pkg.sv
rtl/pss_rom.sv
rtl/twiddle_rom.sv
rtl/sss_index_rom.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/metal_tie.sv
rtl/ram_history.sv
rtl/ram_dft.sv
rtl/ram_cell_state.sv
rtl/config_crossing.sv
rtl/status_crossing.sv
rtl/history_writer.sv
rtl/history_read.sv
rtl/dmtc_timer.sv
rtl/pass_scheduler.sv
rtl/correlator_lane.sv
rtl/correlator.sv
rtl/peak_picker.sv
rtl/gold_sequence.sv
rtl/dft_engine.sv
rtl/sss_detector.sv
rtl/crs_detector.sv
rtl/verifier.sv
rtl/cell_state.sv
rtl/report_port.sv
rtl/apb_regs.sv
rtl/drsd.sv
