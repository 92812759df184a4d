# Ethernet port: area, timing and smoke test

## Double errors of odd weight (run 17)

The transmit copies classed the syndrome of the checker register by its weight, so a payload word with three flipped bits and an odd syndrome that names no column counted as corrected. The corrector changed nothing, the transport CRC was computed over the wrong word and the frame went out as good. Such a syndrome is now a double error, as in the common library. The column table behind the syndrome register in each copy cost too much: with the table in the copies, or with the class registered beside the syndrome from the syndrome tree, clk_tx reached 154.2 / 148.1 and 142.4 / 143.0 MHz. The data path now registers the class from the syndrome register a clock later (`single_late`, `double_late`), the head decision takes it where each copy had its own register of the class, and a copy reads the class of a payload word in the clock after the CRC side takes it, through a new state bit `c_loaded`. The frame still ends at least eight clocks later, so the abort is not late.

`tb_nic_eth_port` sends a payload word with three such flips after the double upset case. On the unmended RTL (`ETH_RTL` pointing at a copy of the previous `rtl/eth`):

| Check | Before | After |
|---|---|---|
| frame with the three-bit word | sent without TX_ER | aborted with TX_ER |
| DATA_FRAMES_SENT, FRAMES_ABORTED | 3, 2 | 2, 3 |
| corrected and uncorrectable reports | 2 and 2, corrected syndrome 47 instead of 44 | 1 and 3 |
| `tb/unit/eth/run.sh` | FAIL, 6 errors | PASS, both testbenches |

`runs/eth/ooc.sh build/eth/ooc_secded 1 2`:

| clock | target MHz | run 16, seed 1 / 2 | run 17, seed 1 / 2 |
|---|---|---|---|
| clk_tx | 167 | 179.2 / 178.3 | 171.9 / 172.2 |
| clk_rx | 167 | 173.2 / 170.6 | 175.3 / 180.8 |
| clk_core | 107 | 217.2 / 213.1 | 207.6 / 210.4 |
| clk_tag | 120 | 231.2 / 226.0 | 232.7 / 234.1 |

Every clock meets setup and hold on both seeds. The worst tx paths run between copy states through the vote (seed 1 from the transmit FIFO's read side, seed 2 from another transmit copy), not through the class. The port takes 4,554 logic cells (4,056 LUT4, 249 CCU2C, 2,313 FF, 6 DP16KD) against 4,515, and `scripts/tmr_check.py` passes 553 protected bits (the two class registers of each copy left the copies, `c_loaded` came in). The top-level cases were not run on this version.

## Records after a reset of the other side, and NAK (run 16)

Each of the port's three FIFOs empties on both sides when either side is reset, but the units at its ends are reset only by their own domain. The transmitter, reset by tx alone, kept the word count of the record it was sending when a core reset emptied the transmit FIFO. A frame cut in TX_SEND went to TX_SKIP with the rest of that count, and the skip swallowed the first words written after the reset. On the receive side, a tag or core reset short enough to fall between two record words emptied the ACK or request FIFO under the first word, and the receive copies then wrote and committed the rest of the record, so the reader took a later word as a head. Separately, the receive copies routed only CREDIT, ASSIGN and HELLO to the request FIFO and gave type 5 no body length, so every NAK was rejected.

**Fix.** `dc_fifo` gives every copy of both sides a flush flag (`write_flushed`, `read_flushed`), the copy's hold taken through two flip-flops of its own clock (common library section, Dual-clock FIFO, Resets). While the transmit FIFO's read flag is high, each transmit copy ends a frame that still needs words as an aborted one, sends a frame whose words are all taken, drops a head it has read and ends a flush, and then takes the next word as a head. While the write flag of the ACK or request FIFO is high, the receive copies mark the frame routed to it as an overflow, so it is aborted and counted in RECEIVE_OVERFLOWS. A NAK has no body and goes to the request FIFO, and a NAK with a body is rejected like any other wrong length. The port passes the read flags of the ACK and request FIFOs (`ack_flushed`, `request_flushed`) and the write flag of the transmit FIFO (`record_flushed`) to its readers and writer. `nic_core` connects `request_flushed` to the filter and leaves the other two open, because the tag engine and the buffer manager have no input for them yet (`rtl/top/INTEGRATION.md`).

The first version also cleared the word count, the word flags and the load strobe in the flag's clock, and stopped a frame start. Both put a multiplexer on the byte count and pop paths of the transmit copies, and clk_tx missed. The final version changes only the mode, the abort flag and the flush flag. A frame that starts in the flag's clock goes out as a short aborted frame.

`runs/eth/ooc.sh build/eth/ooc18 1 2`:

| clock | target MHz | run 15, seed 1 / 2 | first version | second version | run 16, seed 1 / 2 |
|---|---|---|---|---|---|
| clk_tx | 167 | 175.7 / 179.7 | 158.0 / 165.4 | 165.1 / 171.6 | 179.2 / 178.3 |
| clk_rx | 167 | 179.5 / 179.7 | 177.4 / 182.8 | 179.3 / 183.3 | 173.2 / 170.6 |
| clk_core | 107 | 209.4 / 212.2 | 201.6 / 191.7 | 191.0 / 192.2 | 217.2 / 213.1 |
| clk_tag | 120 | 213.5 / 222.7 | 226.8 / 229.7 | 219.2 / 222.1 | 231.2 / 226.0 |

```
run build/eth/ooc18/seed2
  clk_rx                       167.00    170.56     0.125     0.359     3520
  clk_tx                       167.00    178.32     0.380     0.359     2190
  result: every clock meets setup and hold
tmr_check: PASS (554 protected bits, 0 failures)
```

The receive copies were the same in the last three builds, so their spread of 170.6 to 183.3 MHz is placement. The port takes 4,515 logic cells (4,017 LUT4, 249 CCU2C, 2,314 FF, 6 DP16KD) against 4,517 in run 15. The 36 flip-flops more are the flag stages of the six FIFO sides. In the whole design the stages of the two open flags are removed by synthesis until they are connected.

`tb/unit/eth/run.sh` passes with four new steps. Each fails on the unmended RTL, planted through `ETH_RTL`:

| Step | Unmended RTL |
|---|---|
| a NAK with no body leaves four request words and counts in FRAMES_RECEIVED, NAKs with 4, 8 and 12 bytes are rejected | "nak records differ, got 0 words, want 4", FRAMES_RECEIVED 7 of 8, FRAMES_REJECTED 10 of 9 |
| a 12 ns tag reset after the first word of an ACK, then a good ACK | "ack after a tag reset records differ, got 3 words, want 2" |
| a 12 ns core reset after the first word of a CREDIT, then a good CREDIT | "credit after a core reset records differ, got 7 words, want 4" |
| a core reset 1 us into a DATA frame of 32 payload words, then a HELLO record | "1 frames never sent", CONTROL_FRAMES_SENT 2 of 3 |

`tb/unit/common/run.sh` passes all 25 steps. Every FIFO run now checks that both flags of every copy are high during each reset, low from seven clocks after it, and that `read_valid` never rises while a read flag is high. With the read flag tied low the run fails ("flushed 111 on the write side and 000 on the read side in a reset"), and with the flag taken from the last hold stage it fails ("read_flushed high without a reset"). Verilator lint of `nic_top` passes with the new ports, and `make tmr-check` on the synthesized `nic_top` passes 10,825 of 10,825 protected bits (38 paired by source line).

Five top-level cases were run on this version (`make -f tb/top/Makefile build JOBS=4`, arguments from `tests/cases/tb/cases.txt`):

| Case | Result | Accepted, delivered once, lost and counted |
|---|---|---|
| top_reset_rx1 | PASS, 693 checks | 843, 843, 0 |
| top_reset_core | FAIL, 309 passed, 3 failed | 600, 347, 253 |
| top_reset_tag | FAIL, 309 passed, 3 failed | 600, 347, 253 |
| top_reset_tx | FAIL, 685 passed, 1 failed | 836, 836, 0 |
| top_smoke | FAIL, 704 passed, 1 failed | 818, 818, 0 |

`top_smoke` fails only on latency (256 fragments over 50 us, worst 96.03 us, as listed in the README), and `top_reset_tx` only on the 5 first sends that the reset flushed, which the transport model's scoreboard does not allow. The three failures of `top_reset_core`, and the same three of `top_reset_tag`, are FRAMES_RECEIVED one below the frames that the models saw on ports 0, 1 and 2 ("port 2 FRAMES_RECEIVED (0224) rose by 129 during the case, the models saw 130"). Before this change the case reported the same on ports 0 and 1. A good frame that arrives while a core reset holds its FIFO is aborted and counts in RECEIVE_OVERFLOWS, because nothing was committed, and the flag now also drops a frame whose record was cut and would have been committed without its first words. The harness counts every such frame as received. This was reasoned from the counters, not traced in the waveforms, and RECEIVE_OVERFLOWS is not read by the harness.

Not checked: the unit testbench does not reach a frame whose words are all taken when the flag rises, nor a frame start in the flag's clock. A record whose end falls in the clock in which the hold begins is counted in FRAMES_RECEIVED although the FIFO lost it. The resets of rx0, rx2 and rx3 were not run, and no top-level case places a receive reset inside a record on purpose.

## In-band status decoder (run 15)

`nic_core` tied the `phy_link` input of every port high, because the port had no decoder of the RGMII in-band status. A port whose PHY reported no link therefore stayed up, and `top_phy_link_down` sent 95 DATA frames on port 2 without link (run record of the top-level testbench).

**Fix.** Each receive copy now decodes the in-band status as the Ethernet port section of the specification states (PHY link). It registers the compare of the rising-edge nibble with 0xD from the pins, next to its RX_DV and RX_ER flip-flops, and keeps the PHY link and a 4-bit run count in its voted state. The PHY link leaves each receive copy from its own flip-flop, and each core copy synchronizes the three bits in two stages and votes them, as it does the heartbeats. The port lost its `phy_link` input, and `nic_core` no longer ties it.

One `nic_eth_port` was synthesized and placed out of context with `runs/eth/ooc.sh build/eth/ooc 1 2`. Run 14's RTL was synthesized again in the same checkout (`build/eth/base`) and gave its recorded 4,478 cells.

| Part | Run 14 | Run 15 |
|---|---|---|
| transmit copies (three) | 813 | 813 |
| receive copies with their residue compares (three) | 714 | 759 |
| core copies (three) | 75 | 78 |
| single data paths, FIFO port voters, level hold | 1,063 | 1,054 |
| transmit, ACK and request FIFOs | 1,813 | 1,813 |
| whole port, logic cells | 4,478 | 4,517 |
| LUT4 / CCU2C / FF / DP16KD | 3,980 / 249 / 2,248 / 6 | 4,019 / 249 / 2,278 / 6 |

The decoder costs 39 logic cells and 30 flip-flops a port, 156 cells and 120 flip-flops for the four ports. The copies grew by 48 cells. The single data path did not change, and its 9 cells fewer are the mapping noise that run 14 describes.

| clock | target MHz | run 14, seed 1 / 2 | run 15, seed 1 / 2 |
|---|---|---|---|
| clk_tx | 167 | 176.7 / 177.1 | 175.7 / 179.7 |
| clk_rx | 167 | 175.4 / 168.5 | 179.5 / 179.7 |
| clk_core | 107 | 212.9 / 208.8 | 209.4 / 212.2 |
| clk_tag | 120 | 234.4 / 227.3 | 213.5 / 222.7 |

```
run build/eth/ooc/seed1
  LUT 4735/83640  FF 2278/83640  EBR 6/208  PLL 0/4  IO 0/365  global 0/56
  clk_rx                       167.00    179.50     0.417     0.359     3496
  result: every clock meets setup and hold
tmr_check: PASS (542 protected bits, 0 failures)
```

The critical path of clk_rx is still the byte count of a receive copy through the vote of another copy into its carry chain. The run count and the PHY link are not on it.

### Tests of run 15

`tb/unit/eth/run.sh` passes. Its only change is the idle byte between frames, which was 0x00 and is now 0xDD (link up, 1000 Mb/s, full duplex), because the testbench checks `link_up` after the receive clock stops and starts again. The port lints clean in Verilator (`-Wall` with `flow/lint.vlt`, top `nic_top`), Icarus (`-g2012`, only its usual notes on constant selects) and `read_slang` (top `nic_top`). The phy and SRAM models pass `make -f tb/top/Makefile models` (4 passed, `model_phy_loopback` 219 checks).

A temporary testbench, not kept in the repository, drove the receive pins of one port and checked the PHY link of the three receive copies and `link_up`: low after an rx reset even with 0xD on the pins, still low after 15 idle clocks of 0xD, up after a run of 16 split by a frame clock, unchanged at the edge that samples the 16th idle clock of a run and changed one edge later, `link_up` 2 core clocks after the PHY link, a run of link-down status broken by one 0xD clock, down for 100 Mb/s (0xB), half duplex (0x5) and 0xF, 40 RX_ER clocks and 200 frame clocks of 0xD counting nothing, low in an rx reset, a forced upset of one copy's PHY link corrected in the next clock, and one receive copy held wrong for 10 core clocks without a change of `link_up`.

| Planted bug (run 15 RTL) | Result |
|---|---|
| link changes after 15 idle clocks | up after 15 idle clocks, 4 checks FAIL |
| a frame clock clears the run | a run split by a frame clock does not raise the link, 2 checks FAIL |
| duplex bit not compared | half duplex keeps the link up, FAIL |
| receive copy keeps its own PHY link without the vote | flipped copy not restored, FAIL |
| core copy takes the PHY link of receive copy a alone | `link_up` 000 with one receive copy wrong, FAIL |

The top-level testbench was built from this checkout (`make -f tb/top/Makefile build`), and each case was run alone with its arguments from `tests/cases/tb/cases.txt`.

| Case | Result | Accepted, delivered once | DATA frames on port 2 | Failures |
|---|---|---|---|---|
| top_phy_link_down | FAIL, 118 checks passed, 499 failed | 839, 839 | 23 | 497 DATA age, CONTROL_FRAMES_SENT one short on ports 0 and 3 |
| top_smoke | FAIL, 117 passed, 394 failed | 666, 666 | 94 | 390 DATA age, 324 fragments over 50 us (worst 118.48 us), CONTROL_FRAMES_SENT one short on ports 1 and 3, SLOTS_IN_USE 5 after the drain |
| top_lost_phy_clock | FAIL, 128 passed, 610 failed | 1,004, 1,004 | 155 | 608 DATA age, CONTROL_FRAMES_SENT one short on ports 0 and 3 |
| top_reset_rx1 | FAIL, 89 passed, 406 failed | 693, 693 | 96 | 405 DATA age, SLOTS_IN_USE 5 after the drain |

The three port checks of `top_phy_link_down` pass: STATUS shows port 2 down 20 us after its PHY reports no link, at most two DATA frames leave port 2 in the traffic that follows, and STATUS shows the port up 20 us after the link returns. Port 1 of `top_lost_phy_clock` is up again after its receive clock returned. Every other failure is one that the known issues list for the RTL before this change, and `top_smoke` gives the same 324 late fragments and worst latency as listed there.

The PHY model takes the idle byte of the harness, which is the in-band status (0xDD, or 0xDC while `phy_link` of the port is cleared), and drives it on both edges with RX_CTL low. With a planted bug in a copy of `tb/top/tb_phy.sv` that drives 0xD between frames whatever the harness gives, `top_phy_link_down` fails: "port 2 not up while its phy reports no link, STATUS 03ffff1f" and "97 DATA frames sent on port 2 without link". With the idle byte of the previous unit testbench (0x00), `tb/unit/eth/run.sh` fails with "link_up 000 rx_clock_ok 111" after the receive clock returns.

Not checked: a PHY that runs RXC at 2.5 or 25 MHz while its link is down, or stops it, is not modelled, and the harness keeps sending frames to a PHY without link. The synchronizer of the PHY link is not bounded in the routed delays, like the other crossings of the port.

## Second area pass (run 14)

One `nic_eth_port` was synthesized and placed out of context with `runs/eth/ooc.sh build/eth3/run3 1 2`, as in run 13. Run 13's RTL was synthesized again in the same checkout first (`build/eth3/base`) and gave exactly its recorded 4,778 cells, so the two columns use the same `dc_fifo`.

| Part | Run 13 | Run 14 |
|---|---|---|
| transmit copies (three) | 813 | 813 |
| receive copies with their residue compares (three) | 960 | 714 |
| core copies (three) | 81 | 75 |
| single data paths, FIFO port voters, level hold | 1,111 | 1,063 |
| port logic outside `dc_fifo` | 2,965 | 2,665 |
| transmit, ACK and request FIFOs | 625 + 594 + 594 | 625 + 594 + 594 |
| whole port, logic cells | 4,778 | 4,478 |
| LUT4 / CCU2C / FF / DP16KD | 4,184 / 297 / 2,170 / 6 | 3,980 / 249 / 2,248 / 6 |

| clock | target MHz | run 13, seed 1 / 2 | run 14, seed 1 / 2 |
|---|---|---|---|
| clk_tx | 167 | 167.9 / 174.8 | 176.7 / 177.1 |
| clk_rx | 167 | 179.9 / 177.9 | 175.4 / 168.5 |
| clk_core | 107 | 201.8 / 210.2 | 212.9 / 208.8 |
| clk_tag | 120 | 229.6 / 215.2 | 234.4 / 227.3 |

```
run build/eth3/run3/seed2
  LUT 4696/83640  FF 2248/83640  EBR 6/208  PLL 0/4  IO 0/365  global 0/56
  clk_rx                       167.00    168.46     0.052     0.359     3466
  result: every clock meets setup and hold
tmr_check: PASS (532 protected bits, 0 failures)
```

**Cause.** Each receive copy chose the expected MAC byte with a six-way byte multiplexer indexed by its byte count (48 LUT4 a copy) and compared nine header bytes one at a time, with a flag per field and a two-byte carry flag between the bytes of a field. The frame size took two 11-bit magnitude compares a copy. In the receive data path, zeroing the unused half of a record word cost a gate on each of 64 bits, and in the transmit data path the serializer byte register had a zero case in its multiplexer. The receive copies kept a 4-bit heartbeat counter and the core copies a 7-bit silence counter, both voted.

**Fix.** Each receive copy keeps a history of the last six pin bytes (40 flip-flops of its own, no logic) and compares each field whole at its last byte, so the MAC compare is one 48-bit equality and the voted state keeps three flags (own address and EtherType, format, node ids) instead of seven. The byte count stops at 1,519, and the size check is that count and the bits above 63. Cleared record halves and zero serializer bytes use the flip-flops' synchronous reset input. The heartbeat and the silence count run on single free-running ticks (one rx clock in eight, one core clock in sixteen), so the copies keep one heartbeat bit and a 3-bit silence count.

**Noise.** Equivalent codings of one expression moved the total between 4,489 and 4,529 cells, because ABC maps the flattened data paths differently. Differences below about 40 cells between runs are not results.

**Still open.** The port is at 4,478 cells against the target of 3,300. The three `dc_fifo` instances take 1,813 (40 %) and leave 1,487 for the rest, which now takes 2,665. The transmit data path alone takes about 740 in a standalone synthesis: the address vote (80), the header byte multiplexer (about 87), the syndrome (about 104) with its decoded nibbles and the corrector (64), the two byte selects of the CRC and serializer word registers (46 and 48), and the CRC and FCS engines (80 each). The two word registers are what makes an upset after the correction fail the transport CRC, so they were kept. Tried and dropped: taking the syndrome weight from the data path's parity register in the transmit copies (no change in the port total), and reading the destination node id through the data byte select (11 cells more).

The following would save cells but lie outside the files of this unit, so they were measured on a copy of `dc_fifo` in the build folder only. The voter disagreement outputs that nobody reads cost 102 cells a port (transmit read side 39, ACK write and read sides 12 and 39, request write side 12), and the transmit FIFO's read-side level costs 31. A parameter per side for each would save 133 cells a port. The level hold costs 30 cells because it forces all ten bits of every copy of `record_level`; the buffer manager tests only bits 9 to 6, so forcing bit 9 alone would cost 3, but it changes the documented value of the port.

### Tests of run 14

`tb/unit/eth/run.sh` passes, and the port lints clean in Verilator (`-Wall` with `flow/lint.vlt`), Icarus (`-g2012`, only its usual notes on constant selects in `always_comb`) and `read_slang`. The testbench gained receive frames for every whole-field compare: the last MAC byte changed, the EtherType changed, version 2, source node id 0x0407, destination node id 0x012A and an ACK with a 4-byte length, and a frame of 1,519 bytes. None may leave a record word. A frame of 1,518 bytes must leave its ACK record. It also stops the receive clock: every copy of `rx_clock_ok` must still be high after 1 us, every copy of `rx_clock_ok` and `link_up` low after 2 us, and both high again 1 us after the clock runs.

| Planted bug (run 14 RTL, through `ETH_RTL`) | Result |
|---|---|
| last MAC byte not compared | dropped header records 2 words, FAIL |
| EtherType not checked | dropped header records 2 words, FAIL |
| high byte of the destination node id not compared | dropped header records 2 words, FAIL |
| source range not checked | dropped header records 2 words, FAIL |
| byte count stops at 1,520 | dropped header records 2 words, FAIL |
| version not checked | dropped header records 2 words, FAIL |
| length of a body-less message not checked | dropped header records 2 words, FAIL |
| upper half of a record word cleared by the lower half's rule | bad check bits and assign records differ, FAIL |
| pad bytes not cleared | 3 transmit frames differ, FAIL |
| silence count ignores the tick | clock reported lost after 1 us, FAIL |
| heartbeat tick never asserted | rx_clock_ok low before the clock stops, FAIL |
| silence count never cleared by a heartbeat change | rx_clock_ok low before the clock stops, FAIL |

Not checked: what run 13 lists as not checked still holds. The heartbeat and silence ticks are single registers, and an upset in them is argued in the specification, not injected. The bound of 1.2 to 1.4 us is checked only between 1 and 2 us.

## Area and reset round (run 13)

One `nic_eth_port` was synthesized with `flow/synth.tcl` and placed and routed out of context with `runs/eth/ooc.sh build/<folder> 1 2` (seeds 1 and 2, `--placer static`, tx and rx at 167 MHz, core at 107 MHz, tag at 120 MHz). Logic cells are LUT4 plus two for each CCU2C, summed over every instance by `runs/eth/area.py` from the yosys `stat` report.

| Part | Run 12 RTL, start of round | Run 13 |
|---|---|---|
| transmit copies (three) | 2,370 | 813 |
| receive copies with their residue compares (three) | 1,788 | 960 |
| core copies (three) | 264 | 81 |
| single data paths, FIFO port voters, level hold | 1,586 | 1,111 |
| port logic outside `dc_fifo` | 6,008 | 2,965 |
| transmit FIFO | 1,278 | 625 |
| ACK FIFO | 1,140 | 594 |
| request FIFO | 1,140 | 594 |
| whole port, logic cells | 9,566 | 4,778 |
| LUT4 / CCU2C / FF / DP16KD | 8,654 / 456 / 3,855 / 6 | 4,184 / 297 / 2,170 / 6 |

The FIFO columns are not a result of this unit. `dc_fifo` was being reworked in the same checkout during the round, and its figure fell between the runs (write copy 741, then 404, then 324 cells for three copies), so only the port logic outside `dc_fifo` compares like with like.

| clock | target MHz | run 12, seed 1 / 2 | run 13, seed 1 / 2 |
|---|---|---|---|
| clk_tx | 167 | 137.7 / 135.9 | 167.9 / 174.8 |
| clk_rx | 167 | 151.8 / 154.2 | 179.9 / 177.9 |
| clk_core | 107 | 187.6 / 185.5 | 201.8 / 210.2 |
| clk_tag | 120 | 222.1 / 217.8 | 229.6 / 215.2 |

```
run build/eth_area/ooc4/seed1
  LUT 5044/83640  FF 2170/83640  EBR 6/208  PLL 0/4  IO 0/365  global 0/56
  clk_tx                       167.00    167.90     0.032     0.359     2178
  result: every clock meets setup and hold
tmr_check: PASS (509 protected bits, 0 failures)
```

**Cause of the area.** The copies carried what need not be triplicated: the counter handshakes (three 31-bit and three 21-bit transfer words per side, voted and summed in every copy), a 72-bit word register and a full syndrome in every transmit copy, and a vote and resample of the 58-bit own address in every receive copy. In the data path, two correcting word stages each had their own syndrome and 64 correctors, and synthesis maps a 64-bit corrector from a registered syndrome to about 270 LUT4 (a nine-input function per bit).

**Fix.** Counter events leave every copy as registered one-bit increments in the clock of the side that sees them (tx or rx), and the upset report of the transmit checker leaves in the tx clock, so no handshake and no core-side vote is left. The transmit data path has one checker register, and its syndrome, parity and two decoded syndrome nibbles are registered every clock, which makes each corrected bit one LUT. The parity is registered on its own: taken from the syndrome register, synthesis rebuilds the nine-input function (546 LUT4 in a test module). The corrected word goes to a CRC word register and, a clock later, to the serializer word register, and both are read by byte. The copies decode the record head from the checker register and the syndrome registers, and correct a field bit only when the parity register and both nibble registers agree, so no single upset flips a bit of a clean head. The receive copies compare the bytes with their own copy of the address, which is quasi-static. The CRC and FCS seeds use the flip-flops' set input (both data paths reset synchronously), and the CRC and FCS are read out by byte instead of shifted. The transmitter no longer waits for the whole record to be visible, because the FIFO publishes a committed record at one word a core clock, and a late word ends the frame with TX_ER.

**Timing.** Three paths held the tx and rx clocks below 167 MHz after the area changes: the FIFO valid through the copy's word counter (`counter - pop` as one carry chain), the pop decision taken from the full next mode, and on rx the mode vote in front of every header field. The decrement is now formed before the pop selects it, the pop decision is written from the present mode, the FIFO's ready is the prepared decision alone (`dc_fifo` accepts ready without valid), and the receive copies register the frame byte decision a clock ahead from the pin.

**Still open.** The port is at 4,778 logic cells against the target of 2,500. Of that, 1,813 are the three `dc_fifo` instances, and the three FIFOs are all needed because they cross three different clock pairs (core to tx, rx to tag, rx to core). The rest is about 1,100 of single data path (two CRC-32 and two FCS byte engines, the (72,64) checker, corrector and encoder, the 80-bit address vote) and about 1,850 in the triplicated state machines. clk_tx meets 167 MHz on seed 1 by 0.032 ns only.

### Tests of run 13

`tb/unit/eth/run.sh` passes (Verilator), and the port lints clean in Verilator (`-Wall` with `flow/lint.vlt`), Icarus (`-g2012`, which prints only its usual notes on constant selects in `always_comb`) and `read_slang`. The testbench drives three reset wires per domain and releases them one clock apart, and it now checks the increments instead of the handshaken counts: data and control frames sent, aborted frames, refused heads, corrected and uncorrectable words with the syndrome of the corrected one, and every receive counter. A frame for another MAC address (first byte changed) was added for FRAMES_IGNORED. That case found a bug of the first run 13 version, in which the receive copies did not check the first MAC byte.

| Planted bug (run 13 RTL, through `ETH_RTL`) | Result |
|---|---|
| every frame counted as DATA, as before | data frames sent 4, want 2, FAIL |
| RX_ER no longer counted as an FCS error | frames received 5, fcs errors 1, FAIL |
| upset syndrome not reported | corrected syndrome 0, want 44, FAIL |
| first MAC byte not checked | frame for another address committed, frames ignored 0, FAIL |
| FCS bytes sent in the wrong order | 4 transmit frames differ, FAIL |
| flush reads the next word as a head | unexpected frame of 72 bytes, time-out, FAIL |
| transport CRC no longer checked on receive | frame with a bad transport CRC leaves 2 record words, FAIL |
| receive CRC window of an 8-byte body ends after 4 body bytes | ASSIGN record missing, FAIL |
| serializer word register loaded with the CRC word register | 2 transmit frames differ, FAIL |

Not checked: the late-word path (a frame cut by a missing word) cannot be reached through the testbench, because the FIFO always publishes faster than the serializer reads. The protection claims of the transmit data path (an upset of the checker register before the syndrome registers see it reaches only one word register, and a syndrome register upset never flips a clean head bit) are argued in the specification and not shown by fault injection. No single domain reset in mid-traffic, no lost receive clock and no full receive FIFO is exercised. The counter banks and the upset channel that take the new outputs are in `nic_core`, which still connects the previous ports.

## Earlier runs

Runs 1 to 12 are kept as they were recorded, on the RTL of their time.

### Timing runs

One `nic_eth_port` is placed and routed alone, out of context, on the LFE5U-85F (speed 8, CABGA756). The clocks carry a third of margin over their working frequencies: tx and rx at 167 MHz (125 MHz), core at 107 MHz (80 MHz) and tag at 120 MHz (90 MHz). The commands were:

```
yosys -p "read_slang --keep-hierarchy <DP16KD blackbox> <rtl files> --top nic_eth_port;
          hierarchy -top nic_eth_port; synth_ecp5 -top nic_eth_port -json nic_eth_port.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json nic_eth_port.json \
  --pre-pack clocks.py --seed 1 [--placer static] --report report.json -l pnr.log
```

where `clocks.py` holds `ctx.addClock("clk_tx", 167)`, `ctx.addClock("clk_rx", 167)`, `ctx.addClock("clk_core", 107)` and `ctx.addClock("clk_tag", 120)`. The DP16KD blackbox was taken at run time from the module header in the Yosys ECP5 cell library, because the project's blackbox file did not yet declare DP16KD. Runs 1 and 2 read the RTL without `--keep-hierarchy`, as `read_slang` does by default.

| Run | Change | clk_tx | clk_rx | clk_core | clk_tag | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 1 | first version, hierarchy flattened by read_slang | 113.0 | 120.4 | 149.6 | 156.8 | 5,225 | 3,449 |
| 2 | pop decision and event counts taken off the long paths | 124.5 | 132.1 | 153.4 | 157.0 | 5,509 | 3,517 |
| 3 | `--keep-hierarchy`, as in the project flow | 113.2 | 140.1 | 147.3 | 151.9 | 13,001 | 5,240 |
| 4 | counters moved out of the port, receive record register, pop prepared a clock ahead | 125.1 | 152.3 | 150.6 | 161.3 | 9,695 | 4,289 |
| 5 | serializer moves registered in each copy | 132.5 | 136.4 | 149.7 | 177.9 | 9,937 | 4,322 |
| 6 | header byte mux, receive init moves registered | 121.4 | 138.0 | 160.4 | 182.1 | 9,927 | 4,190 |
| 7 | out-stage moves registered, receive compares made on the byte ahead | 129.2 | 120.6 | 163.7 | 175.3 | 9,773 | 4,238 |
| 8 | header index counter, receive commit one clock after the decision | 130.6 | 149.4 | 146.8 | 178.3 | 9,739 | 4,262 |
| 9 | header load and CRC init registered | 137.9 | 145.8 | 160.9 | 174.4 | 9,797 | 4,265 |
| 9s | as 9, `--placer static` as in the project flow | 129.3 | 144.4 | 157.2 | 183.5 | 9,797 | 4,265 |

Frequencies are in MHz as nextpnr reports them after routing, seed 1. The tx and rx clocks fail their 167 MHz target in every run. They pass their working 125 MHz from run 4 on, with 3 % to 17 % to spare, which is not the required third. The core and tag clocks pass.

The flattened runs 1 and 2 are not valid results. With the hierarchy flattened, synthesis shared logic between the three copies, which the critical path of run 2 shows directly (`tx.copy_b...` feeding `tx.copy_a...`). The copy count of run 3 is the honest one. It showed that the port's own counters (eleven 32-bit counters in three voted copies) cost about 3,400 LUTs, so the counters were replaced by counter increments handed to the register port in core clock, as the unit interfaces list them.

The remaining tx and rx paths all start at a copy's state register, pass the copy's voter, and then a few levels of next-state or control logic, or cross into a single data path register through the final voter. The vote and the route between copies cost 1.0 to 2.0 ns of the 6.0 ns period. Each step above moved one class of decision a clock earlier so that the data path reads a register through a single voter. In run 8 the rx critical path lay inside the dual-clock FIFO's write copy (full flag, push and pointer increment, 6.69 ns, 10 levels). In run 9 both critical paths are the copies' own next-state logic, from a state register through the vote, a carry chain or wide mux and the phase or field decode back to a state register. Meeting 167 MHz needs these decisions prepared a clock ahead as well, which has not been done.

Critical path of clk_tx, run 9 (7.25 ns, 10 cells):

```
c0.40 r0.68 l0.18 r0.88 l0.35 r0.00 l0.29 r0.63 l0.18 r0.86 l0.18 r0.00 l0.13 r0.00 l0.18 r0.53 l0.18 r0.96 l0.19 r0.00 l0.18 r0.26
from tx.copy_b.state through its vote, a carry chain and the phase decode to the registered data path moves
```

Critical path of clk_rx, run 9 (6.86 ns, 7 cells):

```
c0.40 r0.68 l0.18 r0.71 l0.18 r0.56 l0.18 r0.74 l0.18 r0.57 l0.18 r0.57 l0.18 r1.03 l0.19 r0.35
from rx.copy_a.state through the vote of rx.copy_c to its next state
```

The area is about 9,800 LUT cells per port against the requirement's estimate of 3,600 (14,400 for four ports). In run 3, which has the same blocks as run 9 plus the counters, the three record FIFOs take about 2,700 in their triplicated pointer copies, the transmit and receive copies about 2,000 and 1,600, and the single data path (two CRC-32 over 64 bits, two correctors, the FCS generators and checkers) about 2,500.

### Smoke test

`tb/unit/eth/run.sh` builds `tb/unit/eth/tb_nic_eth_port.sv` with Verilator (`--binary --timing`) and exits non-zero unless the testbench prints its pass line. The testbench writes six transmit records into the record FIFO and compares every frame byte, from the preamble to the FCS, with a frame it builds itself (its own bit-serial CRC-32 for the transport CRC and the FCS). It covers an ACK control record and a short DATA record (both padded to the minimum frame), a 32-word DATA record with a single upset in a payload word (frame unchanged, one corrected error counted), a record whose head has a double upset (skipped and counted), a record with a double upset in a payload word (sent with TX_ER), and a HELLO record after it. On the receive side it sends an ACK, a CREDIT, an ASSIGN and a HELLO addressed to the port and checks the record words and their check bits in the ACK FIFO (tag clock) and the request FIFO (core clock), then a frame with a bad FCS, one with a bad transport CRC, one for another node id and one with RX_ER, none of which may leave a record. All counter increments are summed and compared, and the three copies of every increment must agree.

Three planted bugs were each seen to fail the test, on copies of `rtl/eth` given to the script through `ETH_RTL`:

| Planted bug | Result |
|---|---|
| FCS sent from the wrong byte of the FCS register | 4 transmit frames differ, FAIL |
| upper half of receive record word 2 kept for every body length | HELLO record differs, FAIL |
| transport CRC no longer checked on receive | frame with a bad transport CRC leaves 2 record words, FAIL |

The HELLO receive case was added because the second bug passed the first version of the testbench, whose request messages all had a body of four bytes or more.

### Area, timing and the flush rule

Runs 10 to 12 use `runs/eth/ooc.sh`, which synthesizes the port with `flow/synth.tcl` (`read_slang --keep-hierarchy`), runs `scripts/tmr_check.py` on the netlist and places and routes it with `--placer static` for seeds 1 and 2 side by side, with the clock file above. Run 10 is the state before these changes with the present `dc_fifo`, which is larger than the one of run 9. The script stops when `tmr_check` fails, so run 10 was placed with the script's nextpnr command by hand. LUT, FF and EBR are nextpnr's TRELLIS_COMB, TRELLIS_FF and DP16KD counts, and Fmax is in MHz for seed 1 / seed 2.

| Run | Change | LUT | FF | EBR | clk_tx | clk_rx | clk_core | clk_tag | tmr_check |
|---|---|---|---|---|---|---|---|---|---|
| 10 | as run 9, present `dc_fifo` | 11,333 | 3,743 | 6 | 133.9 / 128.7 | 149.2 / 137.8 | 191.1 / 191.5 | 198.7 / 219.1 | 141 failures |
| 11 | byte-serial transport CRC, safe flush, level hold, `LEVEL(0)`, own words and residue compares in the copies | 10,302 | 3,837 | 6 | 127.9 / 139.3 | 149.4 / 156.7 | 184.7 / 190.0 | 227.9 / 228.2 | pass, 1,009 bits |
| 12 | nonzero-pending and fetch-count flags kept as state bits | 9,976 | 3,855 | 6 | 137.7 / 135.9 | 151.8 / 154.2 | 187.6 / 185.5 | 222.1 / 217.8 | pass, 1,015 bits |

Per module, from the yosys `stat` of each run (LUT4 plus two for each CCU2C, and flip-flops, summed over the three copies):

| Part | Run 10 | Run 12 |
|---|---|---|
| transmit FIFO pointer copies (write and read) | 1,278 LUT, 441 FF | 1,278 LUT, 441 FF |
| ACK and request FIFO pointer copies | 2,556 LUT, 882 FF | 2,280 LUT, 882 FF |
| transmit copies | 2,328 LUT, 732 FF | 2,370 LUT, 807 FF |
| receive copies | 1,656 LUT, 783 FF | 1,722 LUT, 804 FF |
| core copies | 252 LUT, 93 FF | 264 LUT, 111 FF |
| single data path (with the two word stages and the residue compares) | 2,805 LUT, 812 FF | 1,652 LUT, 810 FF |
| total | 10,875 LUT, 3,743 FF | 9,566 LUT, 3,855 FF |

**Cause of the area.** The three FIFOs take 3,558 of the 9,566 LUT4 of run 12, 37 %. Each FIFO has six pointer copies of 130 to 260 LUT4, most of it the vote of the state, the disagreement compare, the Gray conversions, the full and stored compares and, for the commit option, the committed and published pointers. `LEVEL(0)` on the ACK and request FIFOs removed 276. The transmit copies spend about a third of their logic on the counter increments (31-bit event, pending and transfer words, voted and summed in every copy) and the rest on the state vote, the head decode (a full 72-bit syndrome in every copy) and the serializer's next state. The 64-bit transport CRCs were the largest part of the data path (about 750 LUT4 a side), and run 11 replaced them with one byte a clock.

**Run 11.** The transmit CRC now takes a byte a clock from its own shift register, loaded from its own correcting stage and shifted with the serializer. The receive CRC takes the word register's bytes as they leave it, eight bytes behind the input, so each byte reaches the CRC from the register that the encoder read, at the same time or later. The data path fell by about 1,130 LUT4 and both sides kept their protection (an upset before the encoding, or in one of the two transmit stages, fails the CRC). `scripts/tmr_check.py` had reported 141 failures on run 10: the checker register, the FCS and CRC registers and the input flags of the data path each fed all three copies (72, 64 and 2 bits), and the receive heartbeat went to the core copies through a vote of one receive copy (3 bits, a real shared cone). Each transmit copy now keeps its own register of the word it pops, each receive copy samples RX_DV and RX_ER itself and reads the residues through its own compare instance, and the heartbeat leaves from a copy's own flip-flop. The transmit copies grew by 180 LUT4 and 63 FF with the own word, and the flush rule below.

**Run 12.** The critical paths of run 11 ran through the 21 and 31-bit "pending is nonzero" compares of the counter handshakes and through the fetch counter's decrement into the pop decision. Both are now flags kept as state bits. clk_tx gained 10 MHz on seed 1 and lost 3 on seed 2, and clk_rx moved by 2 to 3 MHz, so the spread between seeds is as large as the change.

Critical paths of run 12, seed 1:

```
clk_tx 7.26 ns, 10 cells, 2.03 ns logic, 5.24 ns routing
  tx.copy_a.state -> vote -> ev_double (payload syndrome of the moved word) -> next-state carry chain
  -> serial_moves(n) -> tx.copy_a.ctrl (the registered data path moves)
clk_rx 6.59 ns, 7 cells, 1.49 ns logic, 5.10 ns routing
  rx.copy_c.state -> vote in rx.copy_b -> end-of-frame events -> rx.copy_b.state
```

**Result.** Both tx and rx miss 167 MHz, by 1.3 to 1.4 ns (tx) and 0.5 to 0.6 ns (rx). The cause is the structure that the first version chose to keep the data path on registered moves: every move is decoded from the copy's next state (`serial_moves(n)`, `word_moves(n)`), so the vote, the full next-state logic and the move decode sit between two registers, 7 to 10 cells of which routing is 70 %. Meeting 167 MHz needs the moves decoded from the present state one clock ahead of their use (a lookahead phase register in each copy) instead of from the next state, which was not done. The area of about 10,000 LUT a port is twice the share the device leaves for a port (16,000 to 20,000 for four), and 37 % of it is in `dc_fifo`, which this unit does not own.

### Flush after a bad head

A head with a double error, a wrong mark or more than 32 payload words used to start a search for the next good head, which could take a payload word for a head and send a frame of garbage under a good CRC. The transmitter now drops every word until the FIFO has shown no word for 32 tx clocks, and reads the next word as a head. The FIFO publishes committed words one a core clock and a published word shows at the reader within about 60 ns, so 256 ns without a word means that the published pointer has reached the committed one, which is a record boundary. While the transmitter flushes, every copy of `record_level` reads all ones, so the buffer manager starts no new record on the port. The rule is written down in the Ethernet port section of the specification (`doc/spec/eth.rst`).

The testbench now writes a record with a broken head whose payload holds a word with mark 0xA5, kind 1, no payload words and good check bits, followed by a HELLO record. Both must be dropped without a frame, every copy of `record_level` must read all ones during the flush, and the records written after it must be sent.

| Planted bug (run 12 RTL, through `ETH_RTL`) | Result |
|---|---|
| flush reads the next word as a head, as before | garbage frame of 74 bytes sent, 10 bad heads, FAIL |
| receive CRC window of an 8-byte body ends after 4 body bytes | ASSIGN record missing, FAIL |
| level hold never raised | time-out waiting for the held level, FAIL |
| transport CRC no longer checked on receive (`crc_good` forced) | frame with a bad transport CRC leaves 2 record words, FAIL |

`tb/unit/eth/run.sh` passes on run 12's RTL. Lint is clean in Verilator (`--lint-only -Wall` with `flow/lint.vlt`), Icarus (`-g2012`) and `read_slang`. One inline waiver (DECLFILENAME) keeps the residue compare module in `rtl/eth/nic_eth_word_stage.sv`.

### Not covered

No reset of a single domain, no lost receive clock and no back-pressure from a full FIFO is exercised by the smoke test. The flush rule's bound (a published word visible within about 60 ns) is derived from the FIFO's synchronizer depth, and the test exercises it only at the testbench's clock ratio. A FIFO reset on the core side while the transmitter is in the middle of a record is not handled by the flush rule and is not tested. The counter increments of the upset report and its syndrome are checked only through the counts. The tx and rx clocks do not meet 167 MHz. The clock crossings (Gray pointers of the FIFOs, the counter handshakes, the receive heartbeat) are reported by nextpnr as cross-domain paths and were not bounded in this run.
