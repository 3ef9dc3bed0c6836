rtl/clocking/reset_sync.sv
rtl/clocking/bit_sync.sv
rtl/clocking/system_pll.sv
rtl/clocking/bridge_pll.sv
rtl/io/sram_io.sv
rtl/io/bridge_io.sv
rtl/cable_io.sv
rtl/image/cable_monitor.sv
rtl/image/zbt_exerciser.sv
rtl/image/bridge_loopback.sv
rtl/image/status_leds.sv
rtl/wicket_tu_top.sv
