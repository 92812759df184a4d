# LVDS link unit runs

## Out-of-context timing, one nic_link

One `nic_link` was synthesized alone with `synth_ecp5` (hierarchy kept, DP16KD read as a black box from the simulation model) and placed and routed by `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1` with the constraints in `nic_link_ooc.sdc`. The link clock is constrained to 200 MHz (150 MHz with a third of margin) and the core clock to 107 MHz. No floorplan regions were applied, so the three copies were free to spread over the die.

```
yosys: read_slang --keep-hierarchy -f tb/unit/link/files.f sim/prim/DP16KD.v --top nic_link --blackboxed-module DP16KD
       hierarchy -check -top nic_link; synth_ecp5 -top nic_link -json nic_link.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json nic_link.json \
       --sdc runs/link/nic_link_ooc.sdc --report report.json --seed 1
```

The project target `make ooc` sets a single clock through the Python API, and the link has two clocks, so the SDC file was used instead.

| Run | clk_link (target 200 MHz) | clk_core (target 107 MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| first version, combinational strobes, 64-bit CRC step | 85.19 MHz | 157.70 MHz | | 1,995 | 2 |
| credit character encoded one ahead | 90.48 MHz | 157.21 MHz | | 2,493 | 2 |
| registered strobes, byte CRC, 8 x 32-bit counters | 88.00 MHz | 185.84 MHz | | 2,563 | 2 |
| pipelined character classes, header and CRC checks | 94.43 MHz (placer estimate) | 232.61 MHz | | 2,535 | 2 |
| eye decision over two cycles, credit character chosen two ahead | 114.31 MHz | 222.37 MHz | 12,065 | 2,574 | 2 |

The link clock fails its 200 MHz target by a wide margin and also misses the 150 MHz it runs at. The last critical path is a vote of the word-lock state in `copy_b` that reads a flip-flop of `copy_c` 30 tiles away, followed by five levels of next-state logic:

```
Info: Critical path report for clock 'clk_link' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source copy_c.state_TRELLIS_FF_Q_166.Q
Info:    routing  0.74  1.13 Net state[1429] (23,42) -> (23,42)
Info:    routing  2.27  3.59 Net copy_b.locked_LUT4_Z_D[3] (23,42) -> (16,11)
...
Info:      setup  0.00  8.75 Source copy_b.state_TRELLIS_FF_Q_70.M
Info: 1.79 ns logic, 6.96 ns routing
```

Every earlier run was routing-bound in the same way, with logic depth as the second cause. The fixes so far took the data path strobes out of the copies' combinational logic, moved every comparison with a data register (character class, header check, CRC compare, freed-word sum) into pipeline registers, replaced the 64-bit CRC step by a byte step, and split the credit lane and the eye decision over more cycles. What remains is the vote distance between unconstrained copies, which the floorplan regions are meant to bound, and the width of the word-lock and framing next-state logic.

The block is also far larger than the estimate of the requirements (1,100 LUTs a link). Of the 12,065 combinational cells, each copy takes about 2,300 LUT4 and 270 CCU2C. The eight 32-bit link counters of the register map account for about 940 LUT4 and 128 CCU2C of that in every copy, because each counter bit is triplicated and voted every cycle. Eight links at this size would use about 115 % of the device.

Not checked: placement with the floorplan regions, more than one seed, hold times (nextpnr reports none for this run), and the netlist TMR check.

## Area, one nic_link

The link was rebuilt so that only deciding state is triplicated. Each copy now holds the word-lock, training and framing state, the replay state, the FIFO write, committed and published pointers, the expected sequence number and the count of committed words (206 flip-flops against 602). The eight 32-bit counters left the copies for the counter bank of the link clock, which takes one increment bit a counter. The character decoder, the character classes, the byte, word and CRC sequencing, the remaining length, both CRC registers, the credit lane sequencer and a time base of 256-clock ticks for the long timers live once in the data path. The fragment FIFO's write side is part of the copies, and its read side is the three read copies and the EBR wrapper of `rtl/common`. Upsets of the copies are reported from a registered parity of each copy's state, which costs a third of a full comparison.

Figures are from `flow/synth.tcl` with `TOP=nic_link` (logic cells are LUT4 + 2 x CCU2C, all instances).

| Run | LUT4 | CCU2C | Logic cells | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| before (counters and FIFO write side in triplicated flip-flops) | 10,025 | 805 | 11,635 | 2,574 | 2 |
| after | 2,933 | 268 | 3,469 | 1,230 | 2 |

| Instance (after) | Logic cells | TRELLIS_FF |
|---|---|---|
| each link copy (3) | 808 | 206 |
| each FIFO read copy (3) | 89 to 92 | 61 |
| data path | 775 | 429 |

The target of 2,500 logic cells is not met. Each copy spends about 160 LUT4 on the votes of its 149 state bits and 50 on the parity tree, and its adders take 64 CCU2C (committed words, expected sequence, pointers, training target). The data path holds the decoder (141 LUT4 measured alone), the SECDED encoder (102), the CRC-32 step (73 and its byte multiplexer), the credit lane with its 8b/10b encoder, CRC-16 and snapshot, and the freed-block arithmetic with its voters.

## Out-of-context timing after the area change

The same yosys and nextpnr commands and constraints as above, seed 1.

| Run | clk_link (target 200 MHz) | clk_core (target 107 MHz) |
|---|---|---|
| before | 114.31 MHz | 222.37 MHz |
| after, commit and CRC check in the same clock as the end delimiter | 100.17 MHz | 231.54 MHz |
| after, registered CRC and header comparisons in each copy, commit a clock after the decision | 103.05 MHz | 231.11 MHz |
| after, a core reset also discards an open fragment (committed RTL) | 102.81 MHz | 214.73 MHz |

```
Info: Max frequency for clock 'clk_core': 214.73 MHz (PASS at 107.00 MHz)
ERROR: Max frequency for clock 'clk_link': 102.81 MHz (FAIL at 200.00 MHz)
```

The link clock is slower than before and misses both 200 MHz and the 150 MHz it runs at. The critical path still starts at a state flip-flop of one copy that is voted in another copy several tiles away, and runs through the word-lock counter limit, the loss of lock and the framing decision to the next state. Routing is 73 % of it (2.67 ns logic, 7.06 ns routing), because the copies are not held in floorplan regions in this run. Not checked: placement with the floorplan regions, other seeds, hold times.

## Link clock at 200 MHz

The link clock was brought from 102.81 MHz to over 200 MHz out of context without growing the unit. The cause of the slow clock was the depth of each copy's next-state logic, from the vote of a state field through the word-lock limit, the loss of lock and the framing decision to the next state, about ten levels with routing between the copies on every level.

Each copy now works in two steps. On a character clock it takes its decisions from the voted state, its own register of the character classes and the events of the data path, and registers them. On the next clock it applies them with one or two levels of logic after the vote, and the adders take registered operands. This is exact because characters come at least two clocks apart (the gearbox leaves at most three bits after a character) and the data path now hands its ticks, loaded words and header checks to the copies only together with a character, so the state that a decision reads holds until it is applied. The limits that a decision needs (lock count, error count, good run, comma hits, blank count) and the one-hot forms of the lock, training and frame states are registered every clock from the value that the field will have. The data path registers the gearbox window before the decoder, splits the decoder and the credit lane encoder at the running disparity, registers the FIFO codeword, the credit byte chosen for the next load and the unread count, and waits two clocks for the copies' CRC and sequence number comparisons, which are registered in two steps. The published pointer steps every other clock behind a registered comparison, and the upset parity of each copy is registered in two steps.

Yosys turns the case tables of `link_pkg` into ROMs and moves the register ahead of a ROM whose address is a flip-flop. The 5b/6b decoder is therefore written as comparisons with the encoder table, and the registers ahead of the remaining tables are fed from flip-flops.

Figures are from the commands of the first section (seed as given, SDC constraints, `--out-of-context`), on a netlist synthesized as there. Logic cells are from `flow/synth.tcl` with `TOP=nic_link`.

| Run, clk_link (target 200 MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| before (area change, committed RTL) | 102.81 | 105.92 | 95.60 | 105.81 |
| decisions taken on a character clock, applied on the next | 193.39 | 203.87 | 198.57 | 198.26 |
| one-hot next states registered in each copy | 206.83 | 201.09 | 205.89 | 193.09 |
| codeword register, CRC comparison in two steps | 202.92 | 200.52 | 205.80 | 200.52 |
| character classes registered in each copy, limits from candidates | 205.38 | 203.54 | 205.34 | 209.07 |
| after, sequence comparison in two steps | 208.68 | 212.27 | 207.43 | 212.59 |
| after, copies in three regions (strips below) | 203.13 | 217.63 | 214.41 | 208.46 |

| Figure | before | after |
|---|---|---|
| LUT4 | 2,933 | 2,776 |
| CCU2C | 268 | 268 |
| logic cells | 3,469 | 3,312 |
| TRELLIS_FF | 1,230 | 1,762 |
| DP16KD | 2 | 2 |
| clk_core, seeds 1 to 4 (target 107 MHz) | 214.73, 231.27, 233.10, 226.04 | 224.32, 229.89, 226.55, 212.40 |

Each link copy now takes 745 logic cells and 336 flip-flops, each FIFO read copy 89 to 92 cells, and the data path 807 cells and 571 flip-flops. The flip-flops added are the decision, limit and comparison registers of the copies, the character register of each copy and the codeword register of the data path.

```
Info: Max frequency for clock 'clk_link': 208.68 MHz (PASS at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copies[2].copy.decoded_valid_TRELLIS_FF_DI.Q
Info:      setup  0.00  4.79 Source copies[2].copy.next_LUT4_Z_9_B_TRELLIS_FF_Q.M
Info: 1.32 ns logic, 3.47 ns routing
```

On every seed the critical path now ends at a decision register of a copy, starting at the copy's character register, a voted state or pointer field, or the section register of the data path, with four to six levels and about 70 % routing.

### Copies in regions

A nextpnr pre-place script (kept in the build folder, not in the repository) puts each copy with its FIFO read copy in one rectangle and the data path with the EBR in a fourth, in the manner of the tag engine floorplan, and leaves the packer's constant cells free. The regions were tried in five layouts around EBR row 70 to see how much of the routing is distance between the copies.

| Layout (x0, y0, x1, y1) | seed 1 | seed 2 |
|---|---|---|
| triangle, a (2, 56, 19, 65), c (22, 56, 39, 65), data path (2, 67, 39, 73), b (12, 74, 29, 81) | 182.32 | 178.38 |
| row, a, b, c of 16 by 9 tiles side by side, data path below | 172.12 | 178.41 |
| columns, a, b, c of 11 by 14 tiles side by side, data path below | 192.12 | 186.92 |
| square, a and b above, c and the data path below, 16 by 10 each | 183.39 | 182.05 |
| strips, a (2, 51, 41, 54), b (2, 57, 41, 60), c (2, 63, 41, 66), data path (2, 67, 41, 73) | 200.88 | 205.34 |

These five runs used the netlist of the codeword register step, and strips gave 197.43 and 208.38 MHz on seeds 3 and 4. Compact blocks put the three copies of a field up to twenty tiles apart, and a vote across that distance costs 1.7 to 1.9 ns of routing, a third of the period. Strips of four rows with two free rows between them keep every vote within nine to fifteen rows, and the final netlist in strips meets 200 MHz on all four seeds (table above).

Not checked: hold times (nextpnr reports none for these runs), the strips layout inside the full chip, and a link in any other place than the lower left. The netlist TMR check (`scripts/tmr_check.py`) passes on the final netlist, 397 protected bits, but only after the instances `copies[i].copy` and `read_side[i].copy` are renamed to `copy_a` to `copy_c`, because the link names its copies in a generate loop.

## Area, second pass

The link was cut from 3,312 to 3,037 logic cells with the same function, ports and 200 MHz link clock. The target of 2,300 logic cells is not met.

Each copy registered the classes of the decoded character from its own comparison logic. The data path now registers the classes together with the running disparity, and each copy loads its class register straight from that register, so the copies keep their own register without logic of their own in front of it. Counters and pointers add their enable as the operand of the carry chain instead of choosing between the sum and the old value, and the committed word count adds a pending count that the decision register already holds at zero when nothing is committed. Comparisons with a constant are written as plain logic, because synthesis builds a carry chain for every less-than.

The training state lost six triplicated bits. The delay line now steps one tap on a fast tick, which is at least five clocks after the last move, so the pause counter and its flag are gone. The flags for an eye open at either end of the delay line are registered comparisons of the low edge with tap 0 and of the target with tap 127, and the direction of a jump follows from the low edge, so the three voted flags are gone. The wait of a clock after a new target is a register of the decision in each copy rather than a voted bit, which also takes a vote between copies off the decision path that failed seed 4 at 197.67 MHz.

In the data path the CRC-32 takes each byte as it is accepted, instead of stepping through the word register behind a byte multiplexer and its counters. The FIFO write data are the word register and the registered check bits, where the whole codeword was registered before. The credit lane shifts a new character by the two low bits of its fill, the only values it has at a load, and the gearbox buffer that duplicated the upper gearbox window is gone.

Figures are from `flow/synth.tcl` with `TOP=nic_link` (logic cells are LUT4 + 2 x CCU2C, all instances).

| Step | LUT4 | CCU2C | Logic cells | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| before (200 MHz change) | 2,776 | 268 | 3,312 | 1,762 | 2 |
| classes from the data path, constant comparisons in LUTs, check bits registered | 2,731 | 256 | 3,243 | 1,702 | 2 |
| enables as adder operands, lean training, CRC a byte at a time, credit shift | 2,569 | 256 | 3,081 | 1,656 | 2 |
| after, target wait and gearbox buffer | 2,525 | 256 | 3,037 | 1,656 | 2 |

| Instance (after) | Logic cells | TRELLIS_FF |
|---|---|---|
| each link copy (3) | 685 | 329 |
| each FIFO read copy (3) | 92 | 61 |
| data path | 712 | 486 |

Out of context, with the commands, constraints and strips of the sections above:

| Run, clk_link (target 200 MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| before, strips | 203.13 | 217.63 | 214.41 | 208.46 |
| enables as adder operands, lean training, CRC a byte at a time | 208.99 | 204.67 | 216.87 | 197.67 |
| after, strips | 214.55 | 209.86 | 211.10 | 202.59 |
| after, clk_core (target 107 MHz) | 222.47 | 215.98 | 225.28 | 222.42 |

The strips script now finds the copies under the names `copies.copy_a` to `copies.copy_c` and `read_side.copy_a` to `read_side.copy_c`, and `scripts/tmr_check.py` passes on the final netlist without renaming (390 protected bits, 0 failures).

What is left in a copy is mostly the vote of its 145 state bits, their next-state logic, the parity of the state (43 logic cells, measured by removing it) and 62 CCU2C of adders. The count of committed words and the expected sequence number alone take 94 logic cells a copy. The training logic, from the tap to the window flag, takes 144 logic cells a copy (688 against 544 with the training state held at zero), or about 430 a link. A trainer shared by the four links of a side would leave each link its tap, its move pulse and its direction, and would save about 360 logic cells for each link that gives up its trainer, about 2,100 for the chip, less the trainer's selection of one link out of four. It needs ports of `nic_link` for the window errors and the tap commands, so it was not built.

Not checked: hold times, other floorplans than the strips, a run without regions, and the strips inside the full chip.

## Smoke test

`tb/unit/link/run.sh` lints the unit with Verilator (`-Wall`), Icarus and `read_slang`, compares the 8b/10b and CRC-16 functions of `rtl/link/link_pkg.sv` with the `encdec8b10b` package and `binascii.crc_hqx`, and runs `nic_link_tb` in Icarus behind the project's I/O layer and primitive models. The testbench board serializes fragments through DELAYF and IDDRX2F with a 700 ps phase and a 250 ps edge jitter, reads credit words from the credit lane pin, replays on a count change and after regaining lock, and checks every FIFO word and its check bits against the fragments it sent. The link counters are summed from the three copies of `count_increment`, which must agree on every clock, and the sums restart with a link reset as the counters of the earlier design did. The run covers delay training, one CRC error with exactly one replay, credit hold, a link reset in the middle of a fragment whose three copies are released one clock apart, a lane lost in the middle of a fragment, and a core reset in the middle of a fragment while the reader stalls, so the FIFO holds unread words, with its three copies released one core clock apart. After the core reset the testbench checks that the FIFO is empty, that the next credit word returns every unread word, that the next word read heads a fragment committed after the reset, and that the cut fragment is replayed.

On every link clock the testbench also checks the rules that the two-step copies rely on: characters never come on two clocks in a row, ticks, loaded words and header checks come only with a character, the credit lane never loads on two clocks in a row, and the voted state of a copy (less the gearbox and delay line fields) does not change between a decision and its application.

The first eye that the board phase gives ends at tap 0, so training moves the delay line one bit up before it centres. The testbench requires at least one such jump in the first phase and checks that every jump lands inside the delay line, because a jump in the wrong direction wraps the 7-bit target into another eye and training still succeeds.

## Planted faults

| Fault planted | Check | Result |
|---|---|---|
| D.7 coded 000111 at negative disparity in `code6_minus` | `check_code_table.py` | 104 mismatches, exit 1 |
| replay marker accepted only when it does not match the count | `nic_link_tb` | 3 replays for one CRC error, fragment 5 sent 4 times, 9 failures |
| commit decision placed after the discard handling (an ordering error made while writing the unit) | `nic_link_tb` | CRC error counted with no replay, 11 failures, exit 1 |
| a dead lane generating no simulation time (testbench error) | `nic_link_tb` | the run never finished; wait loops now fail after a timeout |
| WORDS increment raised only on even published pointers | `nic_link_tb`, counters from increments | `word counter`, 1 failure |
| CRC_ERRORS increment raised only while a replay is awaited | `nic_link_tb`, counters from increments | `CRC error counter`, 1 failure |
| LOCK_LOSSES increment never raised | `nic_link_tb`, counters from increments | `lock loss counter`, 1 failure |
| port expression `section == SECTION_DONE` on a copy inside the generate loop (met while writing the unit, Icarus passes 0) | `nic_link_tb` | every fragment discarded, 13 failures; the comparison is now a named signal |
| fast tick registered on the prescaler wrap instead of with the next character | `nic_link_tb`, event rule | `data path event without a character`, 6,097 failures |
| lock counter stepped by the decision being taken instead of the registered one | `nic_link_tb`, hold rule | `state changed between a decision and its application`, 3,099 failures |
| gearbox emitting again on the clock after a character at a fill of two | `nic_link_tb`, character rule | `characters on two clocks in a row`, 3,696 failures |
| credit lane loading again on the clock after a load at a fill of six | `nic_link_tb`, credit rule | `credit lane loads on two clocks in a row` from 148 ns on, run stopped by hand |
| core reset left out of the discard conditions | `nic_link_tb`, core reset | `first word after the core reset`, 38 failures |
| count of committed words cleared by a core reset | `nic_link_tb`, core reset | `unread words not freed by the core reset` and 150 more failures |
| FIFO write side cleared only at power-on | `nic_link_tb`, core reset | `FIFO not empty after the core reset`, 168 failures |
| partial last word loaded without waiting for the word before it to reach the copies | `nic_link_tb` | `FIFO word check bits`, 11 failures |
| CRC-32 also taking the received CRC bytes | `nic_link_tb` | `first phase incomplete`, 18 failures |
| credit character shifted by the low bit of the fill only | `nic_link_tb` | `first phase incomplete`, 15 failures, run stopped at its 20-minute limit |
| jump direction inverted (down from an eye open at tap 0) | `nic_link_tb`, jump rule | `jump leaves the delay line`, 3 failures; before the rule was added the same fault passed, because the wrapped target found the next eye |
| no jump ever taken | `nic_link_tb`, jump rule | `no jump of the delay line`, 2 failures |

The smoke test passes on the RTL of the second area pass (`PASS link unit checks`, 48 fragments, 629 FIFO words read and 31 lost in the core reset, one replay for the CRC error, training to tap 72 with one jump, relock after 12,744 link clocks following the link reset and 7,966 following the lane loss, 30 unread words and 623 committed words at the core reset, with the reduced training window of the testbench). Its counters match those of the run before the change, and the relock takes about 800 link clocks longer, because the delay line now steps once a fast tick. It runs in about a minute and a half in Icarus on an idle machine (3.5 minutes on a loaded one), and `QUICK=1` runs the same test. The Python package `encdec8b10b` must be installed for the table check.

Not covered by the testbench: a bad header length, a full FIFO, a late CRC check, a jump down from an eye open at tap 127 (only the jump up is exercised), and voter upsets. The hunt limit is not checked on its own. No check makes the three copies of `count_increment` disagree, so the comparison of the copies has not been seen to fail.

## Arrival time in the header word

The fragment FIFO header word now carries the tag engine's microsecond time at the commit in bits 59:48, in place of the link sequence number (formats section, Fragment FIFO word). The header word is still written ahead of the payload words, and at the commit the link writes the upper three byte lanes of the second EBR tile at the committed pointer again: the arrival time, zeros in bits 63:60 and 47:45, and the held check bits of the header XOR the check bits of the time. The fragment memory is built by a new wrapper, `rtl/common/ebr_512x36_lanes.sv`, which drives the DP16KD byte enables (ADA3 to ADA0 in the 36-bit mode) instead of holding them high. The write port votes the commit decision and the committed pointer of the copies beside the push and the write pointer. The time enters each link clock once a side in `rtl/link/link_time.sv`, instantiated twice in `nic_core`: three synchronizers, one a copy of `time_gray`, a vote, the Gray to binary conversion, and the time and its check bits registered side by side.

The check bits of every FIFO word are now built a byte at a time from the character register, the same register that the CRC-32 reads, instead of being encoded from the word register. Before this change an upset of the word assembly after its byte had gone into the CRC, or of the word register before the check bits were registered, was written with check bits that matched the wrong data, so a header with a wrong event number or length could reach the packetizer as a good word. Now such an upset leaves one correctable error. The two sequence number bytes are left out of the header's check bits, so the rewrite needs only the check bits of the time.

Two more single upsets of the data path wrote a good-looking word into the wrong place, because the CRC-32 sees the byte stream and not the words. An upset of the byte position put the following bytes into other lanes, and an upset of a word strobe (`word_load`, `load_pending`, `word_waiting`, `word_event`) handed a word to the copies once too often or not at all. Either shifts every later word of the FIFO, so the packetizer would take a payload word with good check bits as the next header. The data path now keeps the parity of the words still due (the header and ceil(length / 8) payload words, loaded with the length and changed by every word handed to the copies) and checks that the last payload byte lands in the lane that the length gives. A mismatch keeps the CRC from being reported done, and the copies discard the fragment at the character after K29.7 as a late check. A parity is enough, because one upset adds or loses one word, and the lane check covers the byte position. In the same way the CRC is reported done only after the header has been handed to the copies, because a lost `header_event` skipped the sequence number check, so a replayed fragment that the link had already committed could be committed again.

A copy of `nic_link_tb` outside the repository, with the header check of the new format (event number and length as sent, bits 63:60 zero, arrival equal to the testbench time at the commit or one microsecond less, check bits equal to the encoding of the word) passed on the final RTL: 45 header words checked (three were lost in the core reset), 629 FIFO words read, the same training, relock and counter figures as before the change. A second copy flipped one bit each in the assembly (event byte and payload byte), the word register (length bit), the held header check bits, the word check bits, and the time and its check bits of `link_time` on the clock of a commit. Each of the 7 upsets showed as exactly one corrected word in its fragment, and every word decoded to the expected data. The same copy also raised `word_event` for one character clock in fragment 26, flipped bit 1 of the byte position in fragment 27 and cleared `header_event` in fragment 28. The three fragments were discarded and replayed (sent 2, 3 and 3 times, because each was also in flight behind the one before), with one replay request each (7 against 4 without these upsets), and every word read was correct.

`tb/unit/link/run.sh` fails on this change as expected: the testbench's header check still compares bits 63:48 with the sequence number, and after the core reset it finds the next fragment from those bits, so every header word and the words after the core reset are reported (82 errors, `FAIL nic_link_tb`). Lint, the code tables and every other check of the run pass. The testbench now drives the new ports through `link_time` from a 1 us Gray counter.

Figures are from `flow/synth.tcl` with `TOP=nic_link` (logic cells are LUT4 + 2 x CCU2C, all instances).

| Step | LUT4 | CCU2C | Logic cells | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| before (second area pass) | 2,525 | 256 | 3,037 | 1,656 | 2 |
| byte-wise check bits and header rewrite | 2,584 | 256 | 3,096 | 1,672 | 2 |
| sequence bytes left out by the enable, training fix | 2,574 | 256 | 3,086 | 1,675 | 2 |
| check bits restarted by the word load | 2,570 | 256 | 3,082 | 1,675 | 2 |
| word parity and last lane checks | 2,585 | 256 | 3,097 | 1,680 | 2 |
| after, header check required for the CRC | 2,576 | 256 | 3,088 | 1,681 | 2 |

Per link the change costs 51 logic cells and 25 flip-flops, 408 logic cells for the eight links, and the two `link_time` instances add 90 (45 LUT4 and 91 flip-flops a side), so the chip grows by about 500 logic cells. The data path grew from 662 to 716 LUT4, each copy went from 561 to 560, and the FIFO read copies are unchanged. Synthesis of nearly equal RTL varies by about 15 LUT4 (a form of the lane check with the decrement moved to the length gave 2,616 LUT4 in all), so the split below is approximate. With the commit tied off, the data path of the second step took 706 of its 714 LUT4, so the rewrite (vote of the committed pointer, address choice, upper lane data and byte enables) costs about 8 LUT4, the byte-wise check bits about 40 more than the 64-bit encoder they replace, and the word, lane and header checks a few. Two other forms of the byte-wise check bits were tried: an explicit sum of terms per position took 735 LUT4 and 550 flip-flops in the data path, and a table of the eight lanes chosen by the position was larger alone (130 against 92 LUT4 in a small test module).

Out of context, with the commands, constraints and strips layout of the sections above:

| Run | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| before, clk_link (target 200 MHz) | 214.55 | 209.86 | 211.10 | 202.59 |
| header rewrite, byte-wise check bits, training fix, clk_link | 203.62 | 204.50 | 201.94 | 214.18 |
| word parity and last lane checks, clk_link | 204.46 | 205.80 | 206.10 | 211.55 |
| header check required in the last step of the CRC, clk_link | 198.65 | 207.08 | 197.75 | 205.51 |
| after, header check required in the first step of the CRC, clk_link | 210.26 | 200.32 | 214.64 | 206.87 |
| after, clk_core (target 107 MHz) | 233.86 | 228.21 | 239.69 | 226.96 |

```
Info: Max frequency for clock 'clk_link': 200.32 MHz (PASS at 200.00 MHz)
```

The first form of the header check failed seeds 1 and 3. Seed 1 ended at `crc_done` of the data path, routed 1.83 ns to `copy_a`, and seed 3 at a training decision of `copy_c` that reads a state field of `copy_a`, a path that the change did not touch. The check was then moved into `crc_idle`, the step before, which leaves the logic in front of `crc_done` as it was, and all four seeds pass, seed 2 with 0.01 ns to spare. The margin of the link clock is a few percent and moves by that much with any change of the netlist.

`scripts/tmr_check.py` passes on the final netlist of `flow/synth.tcl` (391 protected bits, one more than before for the register of the new training phase, 0 failures).

The critical paths still start at a voted state or pointer field of another copy and end at a decision register. The before row is the record of the second area pass, not a new run. Not checked: hold times, the strips inside the full chip, `link_time` out of context, and the packetizer's use of the arrival field.

## Training after a wandering lane phase

In the top-level testbench every link reached word lock at 3,045 us. The cause is in the training: the measurement upwards starts at the lowest clean tap, the tap just above the one whose window had errors, and a window with errors there leaves no clean tap. The decision then starts training again half a bit away, and the link walks down through the whole eye once more. The top-level lanes wander by 100 ps with a period of 500 us, up to 1.26 ps/us, which is one 25 ps tap in the 22 us that a window takes with its step and settling. While the eye moves up, the first window upwards lands on its new low edge, so the restart repeats until the wander turns. Before the area rework the measurement upwards started above the tap where commas were found, far from the edge, which is why the reworked link lost the time.

A probe testbench, kept outside the repository, drives `nic_link` with the default training parameters behind the I/O layer, with the top-level lane settings: commas only, a phase of 1,525 ps, the testbench's 16-step jitter pattern of 400 ps and the 100 ps wander, started at the phase that the top level has when its hunt at tap 0 ends. The hunt limit is shortened to 4,095 characters, so training starts at 68 us instead of 1.09 ms. Before the fix:

```
321.0 us lock 1 phase 0 tap 24 target 24 edge 0 bad 1 step 1
343.2 us lock 1 phase 1 tap 25 target 25 edge 25 bad 1 step -1
343.2 us lock 1 phase 2 tap 25 target 24 edge 25 bad 0 step 32
...
1215.3 us lock 1 phase 0 tap 20 target 20 edge 25 bad 1 step 1
1237.5 us lock 1 phase 1 tap 21 target 21 edge 21 bad 1 step -1
1237.5 us lock 1 phase 2 tap 21 target 21 edge 21 bad 0 step 32
1310.9 us lock 1 phase 0 tap 52 target 52 edge 21 bad 0 step -1
LOCK at 2599.5 us, tap 39
```

The same run without wander went down to tap 21 and went on upwards from tap 22 (stopped at 432 us). The fix gives the first window upwards a training phase of its own (TRAIN_RISE, which shares the low bits of TRAIN_UP). Errors in that window raise the low edge by a tap and the measurement stays in that phase, so the eye is left only at its high edge, and training starts half a bit away only when no tap up to 127 is clean. Each tap is still passed at most twice, so the bound of 512 windows in the specification holds. After the fix:

```
321.0 us lock 1 phase 0 tap 24 target 24 edge 0 bad 1 step 1
343.2 us lock 1 phase 5 tap 25 target 25 edge 25 bad 1 step 1
365.4 us lock 1 phase 5 tap 26 target 26 edge 26 bad 0 step 1
1008.8 us lock 1 phase 2 tap 55 target 54 edge 26 bad 0 step 26
LOCK at 1054.9 us, tap 40
```

| Run | word lock |
|---|---|
| probe, before | 2,599.5 us |
| probe, after | 1,054.9 us |
| top-level testbench, before (`runs/tb/README.md`) | 3,045 us |
| top-level testbench, after (`top_smoke`, `+monitor`) | 2,139 us |

In the top-level testbench (`make -f tb/top/Makefile build`, then `top_smoke` with `+monitor`) links 0 and 4 were in the first window upwards at tap 23 at 1,400 us and measured upwards at tap 27 at 1,500 us, and every link showed word lock in STATUS at 2,138.969 us (STATUS is polled every 50 us), at tap 37:

```
note 1399.999 us: monitor: enable ff, link 0 reset 0 lock 1 tap 23 phase 5 trained 0, link 4 reset 0 lock 1 tap 23, credit words 8390 8390
note 2138.969 us: STATUS 03ffff1f
note 2199.999 us: monitor: enable ff, link 0 reset 0 lock 2 tap 37 phase 4 trained 1, link 4 reset 0 lock 2 tap 37, credit words 13190 13190
```

The fix costs no logic cells within the noise of synthesis (each copy 560 LUT4 against 557 with the rewrite alone). The unit testbench trains as before (tap 72 with one jump, 21,771 link clocks to the first 24 fragments, relock after 12,744 and 7,966 link clocks). Word lock still comes about 0.6 ms later than before the area rework (1,516 us in the top-level testbench), because the measurement upwards passes again over the taps that the measurement downwards found clean, as the specification states, and the hunt at tap 0 still takes its full 1.09 ms when tap 0 lies outside the eye.

Planted faults for the checks of this change:

| Fault planted | Check | Result |
|---|---|---|
| rewrite takes the held header check bits without those of the time | header check of the new format | `FIFO word check bits`, 43 failures |
| check bits encoded from the word register, as before this change | upset probe | `header of fragment 11: 008400640002100b` (event number 0x2100B instead of 0x100B, with good check bits), `fragment 17 word 1`, 3 of 7 upsets corrected |
| length limit of the rewrite lowered to 2,040 bytes | elaboration check in `nic_link` | Verilator `USERERROR` (exit 1), Icarus elaboration error |
| header check left out of the CRC steps | upset probe | `6 replay requests` (7 expected), fragment 28 committed without its header check |
| word parity and last lane checks left out | upset probe | fragment 26 gets a second header word (`fragment 26 word 1: 005a00590000101a`), `header of fragment 27: 00000000000000be` (a payload word taken as a header), 159 failures |
| training as before the fix | training probe | restarts at taps 56 and 52, lock at 2,599.5 us |

Not covered by a committed test: the header format (the testbench checks are to be replaced), the upsets of this section, and training under a wandering lane phase, which only the probe and the top-level testbench exercise.

## Smoke testbench under Verilator

`nic_link_tb` passed in Icarus and failed in the Verilator 5.046 build of `scripts/coverage.py --only link` (`--binary --timing`) with two monitor checks. The two failures had different causes, one in the testbench and one in the RTL.

The testbench released its resets with `@(posedge clk_link); rst_link <= '0`. Under Verilator the monitors on that edge already saw the new value while the flip-flops still saw the reset, so the monitors checked the copies a clock before the logic left reset. At the first release the credit monitor took the reset value of `tx_load` for a second load ("credit lane loads on two clocks in a row" at 141.7 ns, the log prints femtoseconds). Every input of the testbench now changes 1 ps after a clock edge, and the main sequence and `read_counter` read design state there as well.

The second failure ("count increment copies differ" at 288.0 us, the first clock after the staggered release of the link reset) came from the RTL. The unpublished flag of each copy, which lets the published pointer step towards the committed one, was reset by the link reset, although the FIFO write side that it belongs to is reset only by the core and supervisor resets (specification, clocks and resets). A link reset therefore stopped publishing, and when the three reset wires were released on successive clocks, `copy_a` published a word and counted it in WORDS a clock before `copy_b` and `copy_c`. The vote masked the pointer, but the WORDS increments of the copies differed and the state parity of `copy_a` disagreed with the others. Icarus draws another random sequence and trains the delay line differently, and its link reset came when every committed word was already published. With the reset moved to a time with 12 unpublished words, Icarus failed the same way. The flag now resets with the FIFO write side (`in_reset`), so committed words are published through a link reset.

The testbench now makes the fragment ahead of the link reset 2,040 bytes long, so its 256 words are still being published at the reset, and it checks that they are. The fragment cut by the reset is 96 bytes long, and the reset comes while the comma after a credit word is on the lane. A first version without that condition cut the second CRC byte of a credit word. The cut character and the zeros behind it decoded as another valid byte (0x83 received as 0x63), and the board counted one credit word that failed CRC-16.

| Run | Icarus 13 | Verilator 5.046 |
|---|---|---|
| testbench and RTL of 51a97eb | PASS, 354.6 us | 2 errors, 737 us |
| new testbench, RTL of 51a97eb | 2 errors | 2 errors |
| new testbench and RTL | PASS, 382.5 us | PASS, 774 us |

The two errors of the old RTL under the new testbench are the new check "no word published while the link was in reset" and "count increment copies differ", in both simulators. With the fragment ahead of the reset back at a random length, the new check "no committed word left to publish at the link reset" fails. `tb/unit/link/run.sh` passes, lint included, and `scripts/coverage.py --only tag_engine,tag_unit,link` passes every run with 266 of 267 lines of `nic_link_copy.sv` hit.

Under Verilator the link still trains to tap 14 instead of 72 and needs about twice as many clocks to lock (39,431 link clocks for the first phase against 21,767). `sim/prim/DELAYF.v` delays with an intra-assignment delay, which Verilator treats as inertial, so every one-bit pulse is lost above 66 taps. With `tb/top/tb_delayf.sv` in its place the Verilator run trains to tap 72 in 22,397 link clocks and passes. `nic_link_arrival_tb` fails under Verilator with `sim/prim/DELAYF.v` ("no commits on both sides of the wrap of the time base", with the old RTL as well) and passes with `tb/top/tb_delayf.sv`. It is not part of the coverage set.

## Arrival check

`nic_link_arrival_tb`, written from the specification apart from the RTL, runs in `tb/unit/link/run.sh` after the smoke test. On commit 6dd0d07 it passes: 40 fragments, 21 committed before and 19 after a wrap of the time base, one of 2,040 bytes, with four planted discards (a CRC error, a lost K29.7, length 0 and a fragment out of sequence) that leave no word visible. The arrival field must hold a value that the time base held between 6 link clocks before and 20 after the end of the character that follows K29.7. On the RTL before the change it failed on all 40 headers (the field held `link_seq`), and on stand-ins that stamped at the header, used a time 64 clocks stale or set bits 63:60, it failed on 39 or 40 headers.

## Credit lane at the end of a reset

In reset the credit lane repeats K28.5 of negative and then positive disparity as five 4-bit groups, numbered here 0 to 4 from the first group of the negative comma, so group 4 ends the positive one. The encoder's pipeline started on the first clock after the reset, wherever the pattern stood. A release after group 4 was clean by chance, and every other release cut a comma, put the pipeline's first comma at a new character boundary and often gave it the wrong disparity. The fix holds the lane's own reset after the link reset ends until group 4 has been sent, so the pipeline's first comma follows on the pattern's boundary at negative disparity. This takes up to four clocks (specification, Pins, clocks and resets, Links).

`tb_link_commas` (`tb/unit/top/run.sh`) now decodes the lane as a board does. The board locks on a comma, realigns on any comma off its boundary and checks every character against the encoder's codes at both running disparities. From a running lane it ends five LINK_ENABLE clears of 300 to 304 clocks (2.0 us, the first about 410) and five CONTROL requests of 16 clocks on each group, and then runs four CONTROL requests 50 to 59 clocks apart. From the last comma before the release, the end of a reset must show no invalid character, no disparity error and no phase change, and the first other character must be the K28.2 of a whole credit word. At least four whole credit words must follow, or one between two resets in a row. Across the start of a reset at most one invalid character, one disparity error on a comma and one phase change are allowed, and only commas may follow the first comma of the pattern.

| Release at group | RTL before the fix: invalid, disparity errors, phase changes, first character | After the fix |
|---|---|---|
| 0 | 1, 0, 1, invalid 0x3CC | 0, 0, 0, K28.2 |
| 1 | 0, 0, 1, K28.7 | 0, 0, 0, K28.2 |
| 2 | 1, 1, 1, invalid 0x1F3 | 0, 0, 0, K28.2 |
| 3 | 1, 1, 1, invalid 0x303 | 0, 0, 0, K28.2 |
| 4 | 0, 0, 0, K28.2 | 0, 0, 0, K28.2 |
| whole testbench | 41 passed, 24 failed | 65 passed, 0 failed |

The LINK_ENABLE and CONTROL cases gave the same counts on each group. Codes are printed with the first bit on the wire as bit 0. Before the fix:

```
case enable 1, release at group 1: start 0 invalid, 0 disparity, 0 phase; end 0 invalid, 0 disparity, 1 phase, first K fc, 7 credit words, 1 misplaced
case control 2, release at group 2: start 1 invalid, 0 disparity, 1 phase; end 1 invalid, 1 disparity, 1 phase, first invalid 1f3, 7 credit words, 0 misplaced
case control 4, release at group 4: start 0 invalid, 0 disparity, 0 phase; end 0 invalid, 0 disparity, 0 phase, first K28.2, 7 credit words, 0 misplaced
case in a row 2, release at group 1: start 0 invalid, 0 disparity, 0 phase; end 0 invalid, 0 disparity, 1 phase, first K fc, 2 credit words, 1 misplaced
41 passed, 24 failed
```

After the fix:

```
case control 2, release at group 2: start 1 invalid, 0 disparity, 1 phase; end 0 invalid, 0 disparity, 0 phase, first K28.2, 7 credit words, 0 misplaced
case in a row 1, release at group 3: start 1 invalid, 1 disparity, 1 phase; end 0 invalid, 0 disparity, 0 phase, first K28.2, 2 credit words, 0 misplaced
65 passed, 0 failed
PASS link credit lane in reset
```

The older check after the power-on reset passed on the RTL before the fix, because that release falls on group 4.

Planted faults, each in a copy of the fixed RTL or testbench:

| Fault planted | Result |
|---|---|
| lane leaves the pattern after group 3 | every end fails with 1 invalid (0x303), 1 disparity error and 1 phase change, 36 passed, 29 failed |
| pipeline's first comma encoded at positive disparity | every end fails with 1 disparity error, 51 passed, 14 failed, and the older check after power-on still passes |
| a group 1111 ahead of the pattern at the start of a reset | `enable 2: start of the reset, 2 invalid`, and control 0 ends on another group |
| pattern skips group 3 | start checks fail with other characters in reset |
| lane held at 0000 in reset | `no comma in reset` in every case |
| CONTROL cases end on groups 0 to 3 only | `release groups reached: enable 11111, control 01111` |
| CONTROL case aimed at a group that does not exist | `no start found` |
| time-out at 20 us | `FAIL time-out at 3000 link clocks`, runner exit 1 |
| syntax error in the testbench | `FAIL: link comma testbench does not build`, runner exit 2 |

With the fix, `tb/unit/link/run.sh` fails in `nic_link_tb` with seven `credit lane loads on two clocks in a row`, four at 148 to 168 ns and three at 204.04 us. The monitor stops checking only while `rst_link` is asserted, and the fixed lane keeps `tx_load` at its reset value for up to four clocks after that, when no load takes place. The same run passed on the RTL before the fix. The monitor now counts a load only outside `tx_reset`, and with it `tb/unit/link/run.sh` passes on the fixed RTL (`PASS nic_link_tb`, `PASS nic_link_arrival_tb`, `PASS link unit checks`), lint and the 8b/10b table check included.

Not checked: the delay of up to four clocks and the three commas ahead of the first credit word, link reset wires released on different clocks, and the top-level testbench. The board's code table is built from the encoder of `link_pkg`, which only the table check of `tb/unit/link/run.sh` compares with `encdec8b10b`.

### Timing of the credit lane hold

One `nic_link` out of context with the commands and SDC of the first section, seeds 1 and 2, without floorplan regions (the strips script of the sections above was kept in a build folder and is not in the repository). "Before" is the link of commit 61ddd92, built the same way on the same machine the same day.

| Build | clk_link seed 1 | clk_link seed 2 | clk_core seed 1 | clk_core seed 2 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| before (61ddd92) | 200.92 MHz | 197.47 MHz | 229.31 MHz | 217.53 MHz | 3,318 | 1,689 |
| credit lane hold | 198.77 MHz | 196.89 MHz | 219.73 MHz | 219.30 MHz | 3,287 | 1,690 |

The hold adds one flip-flop and a compare of the credit register to the lane's reset. Without regions the link misses 200 MHz on seed 2 before the change and on both seeds after it, by at most 1.6 %. The change was not timed with the strips, so the strips figures above belong to the RTL before it.

## Freed count at every phase of the credit word

In the clock after a commit the link's freed word count ran ahead of the words read by the words of the fragment just committed, because the committed word count already held the new fragment while the unread count was still the one before the commit. A credit word whose K28.2 took the snapshot in that clock sent a `freed_blocks` too high by the fragment's words / 8, and the next word went back. Commit 07e60a5 builds the count from a committed word count registered in the same clock as the unread count.

`nic_link_credit_tb` (`tb/unit/link/run.sh`, after the arrival check) was written from the specification without the link's RTL. Its board is clocked with the link, so its characters keep one phase against the link clock and commits can fall on only 10 of the 25 clocks of a credit word. The board therefore picks each gap so that the commit lands on the least used character of the credit word, and between groups of fragments it moves its lane by whole bits, after which the link trains again. The phase of a commit is counted in link clocks from the last K28.2 that the board decoded to the commit's FRAGMENTS increment, modulo 25. The reader leaves every header at the head of the FIFO for a random wait before it reads the fragment, and credit hold is raised for 0.2 to 2.5 us at random times and within 30 link clocks after commits.

Every credit word is decoded from the lane pin and checked as follows:

- `freed_blocks` covers no word beyond those read when the first bit of its K28.2 left the pin, with one word more for the word that the memory output stage holds, and no word that was not committed by then.
- `freed_blocks` is never below that of the word before, modulo 65,536.
- With credit held it equals the value of the word before.
- After the last read the count equals every word read / 8.

Further checks cover a K28.2 every 100 bits, CRC-16, misplaced characters, status bits 7:2, a held word within every hold of 1 us or more, no held word 1 us after the hold falls, the FIFO words, one sending of every fragment, and at least 4 commits at every phase.

| Setting | Lane alignments | Fragments | Reads wait | vvp |
|---|---|---|---|---|
| `QUICK=1` | 3, moved 4 bits each | 150, 30 % of 1 to 48 bytes, others 1 to 400 | 0.5 to 2 us | 93 s idle, 115 to 200 s loaded |
| full | 10, moved 2 bits each | 800 of 1 to 400 bytes | 1 to 3 us | 629 to 657 s |

A move of 4 bits shifts the commit clocks by one link clock, so three alignments reach every phase. With 2-bit moves the ten alignments reach five different sets twice, because a move of one character gives the same set.

| RTL | Setting | Passed | Failed | Credit words (held) | Commits a phase | Most ahead, step back |
|---|---|---|---|---|---|---|
| 4f99563 | `QUICK=1` | 15,909 | 6 | 3,710 (609) | 5 or 10 | 5 blocks, 5 blocks |
| 07e60a5 | `QUICK=1` | 15,915 | 0 | 3,710 (609) | 5 or 10 | none |
| 4f99563 | full | 92,062 | 85 | 21,397 (4,058) | 32 | 6 blocks, 6 blocks |
| 07e60a5 | full | 92,147 | 0 | 21,397 (4,058) | 32 | none |

On 4f99563 every failed word follows a commit at phase 15, seen 10 link clocks before the K28.2, and the next word goes back:

```
109.548 us FAIL: freed_blocks 22 ahead of 161 words / 8 = 20, word 656, status 01, 180 words committed and 159 read at its K28.2, 165 read now, commits 10 link clocks before it
109.714 us FAIL: freed_blocks 20 after 22, word 657, status 01, 180 words committed and 165 read at its K28.2, 174 read now, commits 35 link clocks before it
phases 15 to 19: commits 5 5 10 5 5, 60 credit words after them, failed checks 6 0 0 0 0
```

In the full run 50 of the 85 failed checks follow a commit at phase 15 within two credit words. The others are held words that carry the high count until the hold falls:

```
505.714 us FAIL: freed_blocks 325 ahead of 2590 words / 8 = 323, word 3033, status 01, 2606 words committed and 2588 read at its K28.2, 2588 read now, commits 10 link clocks before it
505.881 us FAIL: freed_blocks 325 ahead of 2590 words / 8 = 323, word 3034, status 03, 2606 words committed and 2588 read at its K28.2, 2588 read now, commits 35 link clocks before it
```

On 07e60a5:

```
3710 credit words checked, 609 with credit held, 0 failed; most ahead 0 blocks, largest step back 0, at most 1 words freed beyond those read
15915 passed, 0 failed
PASS nic_link_credit_tb
```

The count covers up to one word more than the reader has taken, the word that the read stages have fetched from the memory and show at the head. In a first version of the testbench without the allowance for the read stages, the mended link failed 225 checks, each one block ahead with the reader waiting at a header.

Planted faults, each in a copy of commit 07e60a5, `QUICK=1`:

| Fault planted | Result |
|---|---|
| snapshot takes the freed count while credit is held | 134 failed, first `freed_blocks 1 with credit held, 0 sent last` |
| freed count raised by one block | 3,154 failed, from the first credit word (`freed_blocks 1 ahead of 0 words`) |
| freed count one block low | 1 failed, `freed_blocks 366 after every word is read, expected 367` |
| status bit 1 never set | 49 failed, `no credit word with credit held in a hold of 1.82 us` |
| status bit 1 always set | 294 failed, `credit held 1 us after the hold fell` and held words that change |
| status bit 2 set | 3,710 failed, `status bits 7:2 set` |
| credit word of 11 characters | 3,392 failed, `K28.2 110 bits after the one before`, 19 of 25 phases |
| CRC-16 preset 0xFFFE while `expected_seq` is 7 | 2 failed, `19 credit words failed CRC-16` |
| data byte instead of the comma while `expected_seq` is 7 | 2 failed, `40 misplaced` |
| lane moved by 10 bits (testbench) | 17 failed, `word lock kept after a lane shift of 10 bits`, 10 of 25 phases |
| payload expected one byte later (testbench) | 2,792 failed |
| CRC-32 error in the first sending of fragment 20 (testbench) | 2 failed, fragments 20 and 21 sent twice |
| no credit hold (testbench) | 1 failed, `credit hold not exercised` |
| syntax error in the testbench | `run.sh` exits 2 at the build |
| testbench ending before its summary | `FAIL: nic_link_credit_tb`, `run.sh` exits 1 |

A CRC-16 or comma fault on every word leaves the board without lock, and the run ends with `word lock in alignment 0` and `timed out in alignment 0, 0 commits`.

`tb/unit/link/run.sh` passes on 07e60a5 with the new step, in 3 minutes 45 seconds with `QUICK=1` and 12 minutes 25 seconds without it. On 4f99563 it stops at the new step with `FAIL: nic_link_credit_tb`. The allowance is one word, the memory output stage of the link's FIFO, which the unit details now name; the link after the timing change of the next section passes both settings with the same figures as 07e60a5.

Not checked: a wrap of `freed_blocks` modulo 65,536 (the count ends at 2,646), link and core resets, credit words lost on the lane, more than one random seed, and Verilator. The three copies of credit hold set on different clocks pass and report no voter disagreement, so the testbench does not check `upset`. The board's code table is built from the encoder of `link_pkg`, which only the table check of `tb/unit/link/run.sh` compares with `encdec8b10b`.

The top-level board model (`tb/top/harness.cpp`) now also fails a credit word whose `freed_blocks` is below that of the word before, modulo 65,536. With it, `top_smoke`, `top_rated_load`, `top_link_crc` and `top_reset_link_l` pass on both 4f99563 and 07e60a5, so the top-level cases do not reach the failing phase with a fragment long enough to show it. A link planted to send one block less while the low four bits of its freed word count are 12 to 15 (a copy of 4f99563) fails `top_smoke` with 166 and `top_rated_load` with 845 such checks (`FAIL 3250.276 us: link 0 freed_blocks went back from 1 to 0`).

## Link clock after the freed count mend

The credit lane hold and the freed count registered with the unread count did not put their own logic on the critical paths. On seeds 1 and 2 of commits 61ddd92, 4f99563 and 07e60a5 every worst path of the link clock lies in a copy's decision logic, from the copy's character register, a registered flag or a state field voted from another copy, through five LUT levels to a decision register, with 73 to 75 % routing. The decisions that ended worst were the discard (through `passing`), the step of the target adder and the target and phase writes, with the FIFO's pending words and the data path's word check bits a few tens of picoseconds behind. The change of the netlist moved placement, and with a margin of a few percent the link fell below 200 MHz on seed 2 (194.78 MHz on 07e60a5, 199.96 and 194.51 MHz on seeds 3 and 4).

```
ERROR: Max frequency for clock 'clk_link': 194.78 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copies.copy_a.state_TRELLIS_FF_Q_68.Q
Info:      setup  0.00  5.13 Source copies.copy_c.next_LUT4_Z_33_D_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_B0_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 3.84 ns routing
```

The fix takes a level off those decisions without changing what any register holds. The valid bit of each copy's class register is now the character clock itself, loaded as the data path's valid bit without the character of the clock that applies a decision, which is what `char_valid && !decision.apply` gave. The character clock with the hunting, training and locked states and with the body and check frames, alone and combined, is registered in each copy from the next state, like the one-hot forms that were there already. The six training phase flags now include the training state, which every use of them required, and the window error is read from such a register instead of its vote. In the data path, the end of the CRC section (`body_complete`) is a register instead of a comparison of `section`. Each copy gains six flip-flops (seven flags, less the apply bit of the decision register, which no logic reads now and synthesis removes), and the unit 19 flip-flops and 25 LUT4.

```
Info: Max frequency for clock 'clk_link': 210.93 MHz (PASS at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source copies.copy_a.limit_ready_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  4.74 Source copies.copy_a.next_LUT4_Z_3_D_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_B0_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 3.45 ns routing
```

One `nic_link` out of context with the commands and SDC of the first section, without floorplan regions, same machine and day for every row.

| Build | clk_link seed 1 | seed 2 | seed 3 | seed 4 | clk_core seed 1 | seed 2 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|---|
| before the hold (61ddd92) | 200.92 | 197.47 | | | 229.31 | 217.53 | 3,318 | 1,689 |
| credit lane hold (4f99563) | 198.77 | 196.89 | | | 219.73 | 219.30 | 3,287 | 1,690 |
| freed count mend (07e60a5) | 211.01 | 194.78 | 199.96 | 194.51 | 235.07 | 221.29 | 3,301 | 1,709 |
| character clock and lock and frame products registered | 210.08 | 210.79 | 207.73 | 205.13 | 236.85 | 227.69 | 3,329 | 1,728 |
| after, training phases with the training state, window error registered | 218.39 | 210.93 | 207.51 | 216.64 | 238.27 | 230.15 | 3,326 | 1,728 |

On seeds 5 to 8 the link clock gives 202.80, 209.34, 209.03 and 209.91 MHz after the change, and 199.12, 202.68, 189.00 and 181.49 MHz on 07e60a5. The core clock meets 107 MHz on every run (219.49 MHz at the least). `flow/synth.tcl` with `TOP=nic_link` gives 2,604 LUT4, 256 CCU2C and 1,728 TRELLIS_FF against 2,579, 256 and 1,709, and `scripts/tmr_check.py` passes with 399 protected bits (393 before, the six added flip-flops of each copy), 0 failures.

The worst paths now end at the step of the target (seed 2), the voted FIFO pointer's adder (seed 3, 181 ps of slack at 200 MHz) and the check bits of the word being assembled in the data path (seeds 1 and 3), none in the credit lane.

The freed count and the credit lane are untouched. `tb/unit/link/run.sh` (full and `QUICK=1`) and `tb/unit/top/run.sh` (65 passed, 0 failed) pass, and `make lint` passes. A comparison run, whose scripts were kept in a build folder and are not in the repository, placed the RTL of 07e60a5, with its modules renamed, beside the changed link in copies of the three link testbenches with the same inputs, and compared every output, the state, kept and FIFO registers of all copies, the decision registers (the jumped value only with its write, because a phase flag is now clear outside training) and the freed count and snapshot on every link clock: 0 differences in 57,361 clocks of `nic_link_tb`, 31,020 of `nic_link_arrival_tb` and 4,551 of `tb_link_commas`. The comparison found 934 differences with the RTL of 4f99563 in place of the changed link (the freed count, the snapshot and the credit lane, while `nic_link_tb` passes), 27,395 with the comma gap's ticks taken only while hunting, and 144,569 with a phase flag that ignores the training state (both planted in copies of the changed RTL, and `nic_link_tb` passes on both).

Not checked: the strips layout and the full chip, hold times, and behaviour under upsets. A flipped window error register or lock and frame product now misleads its own copy's decision, as a flipped one-hot form did before, and the vote repairs the copy after the decision is applied. A planted hunt limit fault (the hunt end on the fast tick) and the frame check product without the lock term gave no difference, because the testbenches never reach the hunt limit and a frame is open only while locked.
