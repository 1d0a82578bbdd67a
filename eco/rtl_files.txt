rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/ram_2p_256x32.sv
rtl/ram_1p_256x64.sv
rtl/ram_1p_512x64.sv
rtl/ram_1p_256x48.sv
rtl/axi_lite_slave.sv
rtl/register_file.sv
rtl/memory_bridge.sv
rtl/receive_sequencer.sv
rtl/profile_bank_adder.sv
rtl/profile_accumulator.sv
rtl/timing_loop.sv
rtl/correlator_lane.sv
rtl/correlator_column_buffer.sv
rtl/correlator_schedule.sv
rtl/correlator_control.sv
rtl/correlator_bank.sv
rtl/first_path.sv
rtl/slicer.sv
rtl/responder.sv
rtl/report_stream.sv
rtl/frame_marker.sv
rtl/rxbb.sv
