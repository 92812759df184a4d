rtl/nic_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_1kx18.sv
rtl/common/ebr_2kx9.sv
rtl/pkt/pkt_pkg.sv
rtl/pkt/pkt_corrector.sv
rtl/pkt/nic_packetizer_copy.sv
rtl/pkt/nic_packetizer.sv
