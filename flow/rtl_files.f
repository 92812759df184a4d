rtl/nic_pkg.sv
rtl/common/secded_pkg.sv
rtl/common/crc32_pkg.sv
rtl/link/link_pkg.sv
rtl/pkt/pkt_pkg.sv
rtl/buf/buf_pkg.sv
rtl/tag/tag_pkg.sv
rtl/filter/filter_pkg.sv
rtl/eth/nic_eth_pkg.sv
rtl/regs/regs_pkg.sv
rtl/regs/regs_state_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/sync_bits.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/crc32_word.sv
rtl/common/ebr_tile.sv
rtl/common/ebr_512x36.sv
rtl/common/ebr_512x36_lanes.sv
rtl/common/ebr_1kx18.sv
rtl/common/ebr_2kx9.sv
rtl/common/ebr_4kx4.sv
rtl/common/dc_fifo_write_copy.sv
rtl/common/dc_fifo_read_copy.sv
rtl/common/dc_fifo.sv
rtl/common/pulse_sync_source_copy.sv
rtl/common/pulse_sync_destination_copy.sv
rtl/common/pulse_sync.sv
rtl/link/nic_link_copy.sv
rtl/link/nic_link.sv
rtl/link/link_time.sv
rtl/pkt/pkt_corrector.sv
rtl/pkt/nic_packetizer_copy.sv
rtl/pkt/nic_packetizer.sv
rtl/buf/buf_syndrome_lines.sv
rtl/buf/buf_correct.sv
rtl/buf/nic_buffer_manager_copy.sv
rtl/buf/nic_buffer_manager.sv
rtl/buf/nic_sram_ctrl_copy.sv
rtl/buf/nic_sram_ctrl.sv
rtl/buf/nic_buf.sv
rtl/tag/tag_control_copy.sv
rtl/tag/tag_datapath.sv
rtl/tag/tag_engine.sv
rtl/tag/tag_unit.sv
rtl/filter/nic_filter_copy.sv
rtl/filter/nic_filter.sv
rtl/eth/nic_eth_residue.sv
rtl/eth/nic_eth_tx_copy.sv
rtl/eth/nic_eth_tx.sv
rtl/eth/nic_eth_rx_copy.sv
rtl/eth/nic_eth_rx.sv
rtl/eth/nic_eth_core_copy.sv
rtl/eth/nic_eth_port.sv
rtl/regs/nic_clock_beacon_copy.sv
rtl/regs/nic_clock_beacon.sv
rtl/regs/nic_upset_log_copy.sv
rtl/regs/nic_upset_log.sv
rtl/regs/nic_regs_copy.sv
rtl/regs/nic_regs.sv
rtl/top/nic_reset_sync_copy.sv
rtl/top/nic_reset_sync.sv
rtl/top/nic_ddr_sync_copy.sv
rtl/top/nic_ddr_sync.sv
rtl/top/nic_clocks.sv
rtl/top/nic_io_link.sv
rtl/top/nic_io_rgmii.sv
rtl/top/nic_sram_pin_copy.sv
rtl/top/nic_io_sram.sv
rtl/top/nic_counter_bank_copy.sv
rtl/top/nic_counter_bank.sv
rtl/top/nic_upset_channel.sv
rtl/top/nic_event_sync_source_copy.sv
rtl/top/nic_event_sync_destination_copy.sv
rtl/top/nic_event_sync.sv
rtl/top/nic_core.sv
rtl/top/nic_top.sv
