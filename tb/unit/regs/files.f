rtl/common/secded_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/secded_dec.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_512x36.sv
rtl/common/dc_fifo_write_copy.sv
rtl/common/dc_fifo_read_copy.sv
rtl/common/dc_fifo.sv
rtl/regs/regs_pkg.sv
rtl/regs/regs_state_pkg.sv
rtl/regs/nic_clock_beacon_copy.sv
rtl/regs/nic_clock_beacon.sv
rtl/regs/nic_regs_copy.sv
rtl/regs/nic_upset_log_copy.sv
rtl/regs/nic_upset_log.sv
rtl/regs/nic_regs.sv
rtl/top/nic_upset_channel.sv
