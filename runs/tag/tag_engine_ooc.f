rtl/nic_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_4kx4.sv
rtl/common/ebr_2kx9.sv
rtl/common/ebr_1kx18.sv
rtl/common/ebr_512x36.sv
rtl/tag/tag_pkg.sv
rtl/tag/tag_control_copy.sv
rtl/tag/tag_datapath.sv
rtl/tag/tag_engine.sv
