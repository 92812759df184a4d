rtl/nic_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_512x36.sv
rtl/common/ebr_1kx18.sv
rtl/common/ebr_2kx9.sv
rtl/common/ebr_4kx4.sv
rtl/common/dc_fifo_write_copy.sv
rtl/common/dc_fifo_read_copy.sv
rtl/common/dc_fifo.sv
rtl/top/nic_reset_sync_copy.sv
rtl/top/nic_reset_sync.sv
rtl/buf/buf_pkg.sv
rtl/buf/buf_syndrome_lines.sv
rtl/buf/buf_correct.sv
rtl/buf/nic_buffer_manager_copy.sv
rtl/buf/nic_buffer_manager.sv
rtl/buf/nic_sram_ctrl_copy.sv
rtl/buf/nic_sram_ctrl.sv
rtl/buf/nic_buf.sv
