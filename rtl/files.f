rtl/tsch_pkg.sv
rtl/tsch_sync.sv
rtl/tsch_reset_sync.sv
rtl/tsch_clock_gate.sv
rtl/tsch_sram_256x64.sv
rtl/tsch_sram_256x32.sv
