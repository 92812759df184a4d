# Integration of nic_core

`nic_core` instantiates every unit at full size: eight links (0 to 3 on `clk_link_l`, 4 to 7 on `clk_link_r`), the packetizer and scheduler, the buffer manager with the SRAM controller, the tag engine with its FIFOs (`tag_unit`), the duplicate filter, four Ethernet ports and the register port with the upset log (`nic_regs`). The streams follow the unit interfaces section of the specification. Triplicated handshakes stay three copies between units, and every data word is shared.

Every domain reset arrives as three wires from three synchronizer chains, and copy k of every unit takes wire k. The single I/O cells take the vote of the three.

Glue modules in `rtl/top`:

| Module | Purpose |
|---|---|
| `nic_counter_bank` | counters in SECDED EBR, two per (72,64) word, updated by a read-modify-write sweep that is also the scrub; answers the register bus for one or more owner domains |
| `nic_event_sync` | carries a vector of counter events from one clock to another by a toggle handshake, events of one turn are merged |
| `nic_upset_channel` | encodes upset fields into the report key and detail codewords for the upset log, one channel a clock domain |
| `nic_reset_sync` | per-link reset for LINK_ENABLE, power-on resets, the supervisor reset and the sram controller reset |

## Register bus responders

| Domain | Responder | Registers |
|---|---|---|
| core | `core_counters`, core clock, owner 0 | 0x0305 to 0x0315 (packetizer and filter), 0x0318, 0x0319 |
| tx | `core_counters`, owner 1, cleared by `rst_tx` | port offsets 0 to 3 |
| rx0 to rx3 | `core_counters`, owners 2 to 5, each cleared by its `rst_rx` | port offsets 4 to 10 |
| tag | `tag_counters`, tag clock | 0x0300 to 0x0304, 0x0308, 0x0317 |
| link_l, link_r | `link_banks[side].bank`, link clock | 0x0100 to 0x017F |
| sram | none, answered at once | none in the register map |

The core bank is reset by the supervisor reset, so a core reset clears only the core-owned counters. Port counts are made in the tx and rx clocks and cross to the core clock with `nic_event_sync`. A frame raises a port counter at most once in 80 rx clocks and a handshake turn takes at most 12 core clocks, so no event is merged away.

## Upset channels

| Channel | Clock | Events |
|---|---|---|
| 0 | core, no crossing | link fragment FIFO read sides, packetizer, filter, buffer manager, core bank, port FIFOs, port count crossings |
| 1 | tag | tag memories, tag voters, tag FIFO voters (the core side crosses by `pulse_sync`), tag bank |
| 2 | sram | pin vote, controller voters, write buffer and command ring |
| 3, 4 | link_l, link_r | each link's copy voters and the side's bank |
| 5 | tx | the transmit record checkers of the four ports |

## Mismatches between units

| What | Files | Resolution |
|---|---|---|
| SLOTS_DROPPED_RESTART (packetizer), STALE and RESYNC_DROPPED (filter) are not counted | `pkt_pkg.sv`, `filter_pkg.sv` | the register port answers 0x031A to 0x031C from the core bank with zero |
| Ethernet port and tag engine take configuration copies without the change toggle | `nic_eth_port.sv`, `tag_unit.sv` | connected directly, the fields are quasi-static |
| Tag engine scrub port | `tag_unit.sv` | tied idle, the engine's own walker scrubs |
| MDIO controller does not exist | `nic_core.sv` | MDC, MDIO and its output enable are held low, MDIO_COMMAND has no effect |
| Ethernet port `record_flushed` (transmit FIFO write side) has no input in the buffer manager | `nic_eth_port.sv`, `nic_buf.sv` | left open: the buffer manager aborts a record whose port was not ready in any clock of its read, which a flush of the transmit FIFO causes |
