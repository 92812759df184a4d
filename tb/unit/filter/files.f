rtl/nic_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_1kx18.sv
rtl/common/ebr_512x36.sv
rtl/filter/filter_pkg.sv
rtl/filter/nic_filter_copy.sv
rtl/filter/nic_filter.sv
