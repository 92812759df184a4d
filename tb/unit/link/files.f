rtl/nic_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/crc32_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/secded_enc.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_512x36.sv
rtl/common/ebr_512x36_lanes.sv
rtl/common/ebr_1kx18.sv
rtl/common/ebr_2kx9.sv
rtl/common/ebr_4kx4.sv
rtl/common/dc_fifo_write_copy.sv
rtl/common/dc_fifo_read_copy.sv
rtl/common/dc_fifo.sv
rtl/link/link_pkg.sv
rtl/link/nic_link_copy.sv
rtl/link/nic_link.sv
rtl/link/link_time.sv
