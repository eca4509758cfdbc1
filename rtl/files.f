rtl/scppm_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/handshake_sender.sv
rtl/handshake_receiver.sv
rtl/core_counters.sv
rtl/ahb_regs.sv
rtl/reg_interface.sv
rtl/mem_test_ctrl.sv
rtl/mem_collar.sv
rtl/slot_sram.sv
rtl/slot_store.sv
rtl/input_packer.sv
rtl/inner_schedule.sv
rtl/inner_ports.sv
rtl/inner_branch.sv
rtl/inner_recursion.sv
rtl/inner_lane_queue.sv
rtl/inner_llr_lane.sv
rtl/inner_engine.sv
rtl/qpp_address.sv
rtl/outer_window.sv
rtl/outer_backward.sv
rtl/outer_decoder.sv
rtl/siso_engine.sv
rtl/llr_crossbar.sv
rtl/llr_sram.sv
rtl/llr_store.sv
rtl/crc32_check.sv
rtl/output_stream.sv
rtl/iteration_ctrl.sv
rtl/scppm_dec.sv
