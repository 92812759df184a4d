# Integration of nic_core

`nic_core` instantiates every unit at full size: eight links (0 to 3 on `clk_link_l`, 4 to 7 on `clk_link_r`), the packetizer and scheduler, the buffer manager with the SRAM controller, the tag engine with its FIFOs (`tag_unit`), the duplicate filter, four Ethernet ports and the register port with the upset log (`nic_regs`). The streams follow the unit interfaces section of the specification. Triplicated handshakes stay three copies between units, and every data word is shared.

Three glue modules sit in `rtl/top`:

| Module | Purpose |
|---|---|
| `nic_counter_bank` | triplicated 32-bit counters and levels that answer the register bus for one domain |
| `nic_upset_channel` | encodes a unit's upset fields into the (46,7) report word and holds it in a 4-word dual-clock FIFO for the upset log |
| `nic_reset_sync` (existing) | per-link reset for LINK_ENABLE, power-on resets and the sram controller reset |

## Register bus responders

| Domain | Responder | Registers |
|---|---|---|
| core | `core_counters`, core clock | 0x0305 to 0x0315 (packetizer and filter increments), 0x0318, 0x0319 |
| tag | `tag_counters`, tag clock | 0x0300 to 0x0304, 0x0308, 0x0317 |
| sram | none, answered at once with zero | none in the register map |
| link_l, link_r | the links, every link of a side follows the request toggle and the address picks the answer | 0x0100 to 0x017F |
| tx | `tx_counters`, core clock, cleared by `rst_tx` | port offsets 0, 2, 3 |
| rx0 to rx3 | `rx_counts[p].rx_counters`, core clock, cleared by `rst_rx[p]` | port offsets 4, 5, 6, 8 |

## Mismatches between units

| What | Files | Resolution |
|---|---|---|
| `nic_top` passes no `rst_n` and no power-on reset into `nic_core` | `nic_top.sv`, `nic_regs.sv`, `nic_link.sv`, `nic_buf.sv` | `rst_supervisor` is made from the lock of PLL A only, and `rst_por` of the sram and link clocks from `rst_supervisor`, so the reset pin does not reset the register port |
| Ethernet port hands counter increments in the core clock, the register map keeps port counters in the tx and rx domains | `nic_eth_port.sv`, `nic_regs.sv` | counted in `nic_counter_bank` on the core clock, cleared by the synchronized tx or rx reset |
| Ethernet transmit statistics do not split DATA and control frames | `nic_eth_pkg.sv` | every frame counts in DATA_FRAMES_SENT, CONTROL_FRAMES_SENT reads zero |
| Ethernet receive statistics merge ignored, rejected and overflowed frames and have no ACK record count | `nic_eth_pkg.sv` | the merged count is FRAMES_REJECTED, FRAMES_IGNORED, RECEIVE_OVERFLOWS and ACK_RECORDS read zero |
| Ethernet port has no RGMII in-band status decoder, only a `phy_link` input | `nic_eth_port.sv` | `phy_link` is tied high, so a port is up while its receive clock runs, and the buffer manager still gates it with PORT_ENABLE |
| ACK FIFO read-side voter disagreement of the Ethernet port is left open | `nic_eth_port.sv` | not reported |
| Tag engine and packetizer hand counter increments, not counters | `tag_unit.sv`, `nic_packetizer.sv` | counted in `nic_counter_bank` in the owning domain's clock |
| Tag engine has no walk-done output | `tag_unit.sv` | RESET_STATUS bit 1 follows the tag reset only |
| Packetizer `incarnation_used` has no input in the register port | `nic_packetizer.sv`, `nic_regs.sv` | left open, so INCARNATION does not follow raises |
| Register port has no QUIET_TIME field | `regs_pkg.sv`, `nic_filter.sv` | the filter gets the reset value 1,000 us as a constant |
| SLOTS_DROPPED_RESTART (packetizer), STALE and RESYNC_DROPPED (filter) have no register | `pkt_pkg.sv`, `filter_pkg.sv` | not counted |
| Units hand upset flags and fields rather than a (46,7) report channel | every unit, `nic_upset_log.sv` | `nic_upset_channel` per unit. Several events in one clock give one report, and the others are lost uncounted |
| Link voter disagreements are in the link clock, fragment FIFO read voters in the core clock | `nic_link.sv` | link-clock pulses cross by `pulse_sync`, a pulse while one is in flight is lost |
| Tag engine FIFO voters of the core side are in the core clock | `tag_unit.sv` | cross to the tag clock by `pulse_sync` |
| SRAM controller reports the buffer manager's write buffer and command ring in the sram clock | `nic_sram_ctrl.sv` | sent on channel 10 with unit number 9 |
| SRAM controller takes `rst_sram` synchronously, `nic_io_sram` and the FIFOs asynchronously | `nic_sram_ctrl_copy.sv`, `nic_io_sram.sv` | the controller gets its own chain, released four sram clocks after `rst_sram` |
| Ethernet port and tag engine take configuration copies without the change toggle | `nic_eth_port.sv`, `tag_unit.sv` | connected directly, the fields are quasi-static |
| Tag engine scrub port | `tag_unit.sv` | tied idle, the engine's own walker scrubs |
| MDIO controller does not exist | `nic_core.sv` | MDC, MDIO and its output enable are held low, MDIO_COMMAND has no effect |
| The upset log copies vote the three valid bits of every channel, and the read valid of `dc_fifo` is combinational in its copy, so the three log copies share that cell in their input cones | `nic_upset_log_copy.sv`, `dc_fifo_read_copy.sv` | not resolved here, the netlist triplication check lists it |
| Counter banks report no voter disagreement | `nic_counter_bank_copy.sv` | not reported |
