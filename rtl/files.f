rtl/tsch_pkg.sv
rtl/tsch_sync.sv
rtl/tsch_reset_sync.sv
rtl/tsch_clock_gate.sv
rtl/tsch_sram_256x64.sv
rtl/tsch_sram_256x32.sv
rtl/ing_select.sv
rtl/buf_mgr_free_quarter.sv
rtl/buf_mgr_link_fifo.sv
rtl/buf_mgr.sv
rtl/bank.sv
rtl/egr_path.sv
rtl/ring_frame_node.sv
rtl/header_crc.sv
rtl/fifo_reset.sv
rtl/rx_parse.sv
rtl/rx_gearbox.sv
rtl/rx_fifo.sv
rtl/tx_fifo.sv
rtl/tx_gearbox.sv
rtl/tx_rewrite.sv
rtl/credit_return.sv
rtl/port_counters.sv
rtl/port_config.sv
rtl/port_ring_node.sv
rtl/tsch_port.sv
rtl/sched.sv
rtl/ring_node.sv
rtl/cresset_tsch.sv
