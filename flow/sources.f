rtl/core/compactor_pkg.sv
rtl/core/coder_pkg.sv
rtl/cable_io.sv
rtl/clocking/bit_sync.sv
rtl/clocking/bridge_pll.sv
rtl/clocking/reset_sync.sv
rtl/clocking/reset_copy.sv
rtl/clocking/system_pll.sv
rtl/clocking/clock_watch.sv
rtl/image/bridge_loopback.sv
rtl/image/cable_monitor.sv
rtl/image/status_leds.sv
rtl/image/zbt_exerciser.sv
rtl/io/bridge_io.sv
rtl/io/sram_io.sv
rtl/lib/async_fifo.sv
rtl/lib/gray_counter.sv
rtl/lib/gray_to_binary.sv
rtl/lib/handshake_sync.sv
rtl/lib/pulse_sync.sv
rtl/lib/sync_2ff.sv
rtl/rx/cable_receiver.sv
rtl/rx/rx_frame_check.sv
rtl/rx/rx_lane.sv
rtl/rx/rx_port.sv
rtl/rx/skid_buffer.sv
rtl/core/change_compactor.sv
rtl/core/change_detector.sv
rtl/core/coder_lane.sv
rtl/core/coder_port.sv
rtl/core/compactor_merge.sv
rtl/core/credit_flow.sv
rtl/core/flush_reader.sv
rtl/core/link_clock_window.sv
rtl/core/link_control.sv
rtl/core/link_event_merge.sv
rtl/core/link_monitor.sv
rtl/core/page_stager.sv
rtl/core/pattern_source.sv
rtl/core/port_admission.sv
rtl/core/run_length_coder.sv
rtl/core/stager_lane.sv
rtl/core/stager_ram.sv
rtl/core/stager_write_queue.sv
rtl/core/wicket_tu_core.sv
rtl/bridge/bridge_fifo.sv
rtl/bridge/bridge_interface.sv
rtl/bridge/clock_probe_divider.sv
rtl/bridge/command_parser.sv
rtl/bridge/crc32_word.sv
rtl/bridge/test_burst_crossing.sv
rtl/bridge/upload_engine.sv
rtl/bridge/upload_unit.sv
rtl/reg/clock_frequency.sv
rtl/reg/clock_status.sv
rtl/reg/lane_figure_copy.sv
rtl/reg/register_file.sv
rtl/sram/page_ring.sv
rtl/sram/ring_ack_crossing.sv
rtl/sram/ring_drain_fifo.sv
rtl/sram/ring_drain_reader.sv
rtl/sram/ring_fifo.sv
rtl/sram/ring_lut_fifo.sv
rtl/sram/ring_status_crossing.sv
rtl/sram/ring_writer.sv
rtl/sram/sram_test.sv
rtl/sram/sram_test_crossing.sv
rtl/sram/zbt_controller.sv
rtl/wicket_tu_top.sv
