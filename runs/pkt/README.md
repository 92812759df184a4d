# Packetizer out-of-context runs

`nic_packetizer` (eight links, 2,048 descriptors, 1,024 destinations, all
memories at full size) is synthesized alone with the project flow (yosys 0.69,
`read_slang --keep-hierarchy`, `synth_ecp5`) and placed and routed with
nextpnr-ecp5 0.11.1 out of context on the LFE5U-85F, speed 8, CABGA756, with
the core clock constrained to 107 MHz, the 80 MHz working clock with a third
of margin:

    TOP=nic_packetizer RTL_LIST=tb/unit/pkt/files.f OUT_DIR=build/pkt_area/synth yosys -q -c flow/synth.tcl
    make ooc OOC_TOP=nic_packetizer OOC_CLOCK=clk_core OOC_MHZ=107 FLOW_BUILD=build/pkt_area/flow RTL_LIST=tb/unit/pkt/files.f

Logic cells are LUT4 + 2 x CCU2C of the whole unit from the synthesis
statistics. The budget for the unit is about 6,000 logic cells.

## Area rebuild

| Run | LUT4 | CCU2C | Logic cells | TRELLIS_FF | DP16KD | Per copy (LUT4 + 2 x CCU2C) | Data path | TRELLIS_COMB (routed) | Fmax (routed) |
|---|---|---|---|---|---|---|---|---|---|
| before (run 3 below) | 31,034 | 1,257 | 33,548 | 6,028 | 20 | 9,915 | 3,613 | 34,342 | 55.85 MHz |
| 4, data out of the copies | 19,061 | 1,085 | 21,231 | 3,552 | 23 | 5,206 | 5,613 | 22,007 | 51.50 MHz |
| 5, word changes registered | 18,034 | 1,053 | 20,140 | 3,541 | 23 | 4,903 | 5,431 | 20,904 | 56.93 MHz |
| 6, parity checks in the copies, report fields in the data path, level sum in time | 16,450 | 1,057 | 18,564 | 3,929 | 23 | 4,329 | 5,547 | 19,332 | 57.17 MHz |
| 7, ASSIGN range reduced from a checked word, report source registered | 16,877 | 1,053 | 18,983 | 3,998 | 23 | 4,430 | 5,741 | 19,747 | 65.85 MHz |

The target of about 6,000 logic cells is not met. Run 6 is the smallest, 45 %
below the first version and three times the budget. Run 7, the committed
version, spends 419 cells (2 %) of it on 8.7 MHz.

Run 3 voted 1,870 state bits in each copy, most of them data:
eight per-link records of about 100 bits (open slot, fill, destination,
times, restriction), the working destination words, the pool entry and the
stream words. Run 4 keeps only control in the copies (about 450 voted bits)
and moves the data out. The per-link fields live in a new link table (EBR, one
(21,15) codeword per field and link) with the packer on port A and a scan on
port B that also decides the flush, the unassigned wait and the release of
restrictions. The working destination words, the stream words and the header
are self-correcting codeword registers of the data path, changed with check
bits from the change. The ASSIGN range and the header are reduced once in the
data path to small codewords. Descriptors hold three codewords that are moved
from the link table as they are, which takes a seventh pool EBR.

Run 4 closed the loop from the working words through the copies' syndromes,
their decisions and the voter back into the check-bit update in one clock
(51.50 MHz). Run 5 registers the changes in each copy and applies them a clock
later. Run 6 replaces the copies' syndromes by the parity of the whole word
(every column of the codes has odd weight, so a single error always makes it
odd), takes the double-error flags and the report fields from registers of the
data path, and sums the FIFO levels for the credit hold one link a clock.

Where the logic goes (deltas measured on runs 5 and 6 by removing one part at
a time from a copy alone or from the data path, so they overlap and are
approximate):

| Part | Logic cells |
|---|---|
| path state machine of one copy | 1,500 |
| packer of one copy | 600 |
| voter of one copy's 450 state bits | 500 |
| assignment port and writer of one copy | 300 |
| link table scan of one copy | 230 |
| correctors of the data path (16, the four 64-bit ones 260 LUT4 each) | 1,800 |
| ASSIGN range reduction in the data path (two 32-bit shifters, 33-bit adders) | 800 |
| fragment word multiplexer (72 bits from eight links) | 320 |
| chunk header and address encoding | 300 |

The three copies take 13,000 cells, of which the voters and the parity
checks are under 2,000. The rest is the next-state logic of a controller with
about 30 states, four pointers, three walkers and the probe timing, so the
budget can only be reached with a different controller, for example one
sequencer over the path operations with its operands in EBR, and not by
moving more data out of the copies.

Run 7 log lines:

    Info: 	              DP16KD:      23/    208    11%
    Info: 	          TRELLIS_FF:    3998/  83640     4%
    Info: 	        TRELLIS_COMB:   19747/  83640    23%
    ERROR: Max frequency for clock 'clk_core': 65.85 MHz (FAIL at 107.01 MHz)
    Info: 3.58 ns logic, 11.61 ns routing

The critical path of run 6 (17.5 ns) ran from a working destination word
through the parity and the report choice of a copy, the voter and the report
field multiplexer to the report register of the data path, and run 5's
(17.6 ns) from the ASSIGN range register through the range corrector, the
shifter, the adders and the encoder to the reduced range register. Run 7 takes
the report source from the copies' report register, lets the range and node
registers correct themselves so that the reduction starts from a word that the
copies checked, and encodes each assignment entry into a register a clock
before its write. Its critical path (15.2 ns, 11.6 ns routing) runs from the
first working word through a copy's path state logic and the voter into the
request descriptor encoder. The unit stays at 65.85 MHz against 107 MHz.

Not yet checked: timing with the floorplan regions, hold, other seeds, and the
netlist triplication check (`scripts/tmr_check.py`) on this unit.

## Smoke test and planted bugs

`tb/unit/pkt/run.sh` passes on run 7's RTL: lint clean in Verilator
(`-Wall`), Icarus and slang, and `tb_nic_packetizer` prints
`PASS tb_nic_packetizer` after 936 fragments (917 delivered, 19 dropped with
their destinations) and 2,325 allocations in 176,094 core clocks (146,965
before, because a SEND now takes 16 clocks instead of 13). The three copies
leave reset one clock apart. Two checks are new: a single error planted in the
arrival time of link 6 in the link table must be reported and written back
with its old value, and after the drain every slot taken from the free slot
stream must have been allocated or released, except the one held for the next
slot (2,434 taken, 2,325 allocated and 108 released in this run). No slot
leaks in the unit, so the slots that the top-level
testbench finds in use after its drain are not explained by the packetizer
alone.

`tb/unit/pkt/planted.sh` plants nine bugs, one at a time, and requires a test
error from each. One pass of the script on run 7's RTL caught all nine
(`PASS planted bugs`):

| Bug | First error |
|---|---|
| sends ignore the credit limit | link credit held for 2000 clocks while one destination waited for credit |
| a served destination is put back even when it is in the ring | round-robin: destination 2 served 2 times while 0 waited at 0 |
| a fragment that just fits is split | link 6 event 14 byte 489 differs |
| the credit wait time never expires | DOWN_BY_CREDIT_WAIT reads 0 |
| a peer restart keeps the old session | peer restart did not retire the old session |
| the working destination word is changed from its stored bits instead of the corrector | table upsets: 1 fragments not delivered after 100 us |
| a new slot's SLOT field takes the port A read data instead of the held slot | chunk length 0 |
| the scan reports a corrected link table word but writes back the value field | link table word 000000 not written back corrected to 010878 |
| a fresh slot is taken while the held one waits to be opened | 9733 slots taken, 2325 allocated and 108 released |

The smoke test does not run at the rated fragment rate, and no reset of the
core domain in traffic, no double error and no upset of a copy's register or
of a data path register other than the table words is exercised.

## First versions

| Run | Change | Fmax (routed) | TRELLIS_COMB | LUT4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | first version, 32-bit counters in the unit | 51.63 MHz | 35,794 | 31,984 | 6,986 | 20 |
| 2 | counter increments instead of counters, walk reads without correction, request stream, HELLO steps and probing, flush request register | 51.64 MHz | 35,315 | 32,003 | 6,112 | 20 |
| 3 | table words and the head word checked by syndrome in the copies and corrected by write-back from single correctors, unassigned wait timed into a flag | 55.85 MHz | 34,342 | 31,034 | 6,028 | 20 |

In run 3 the vote of the 2,125 state bits took 2,125 LUT4 a copy, the SECDED
decoders of the stream inputs about 1,500, and the copy's own next-state logic
6,013 LUT4 with 512 carry cells. The critical path (17.9 ns, 14.4 ns routing)
ran from the voted link through the open slot's fill, the chunk size test and
the chunk header fields to the final voter, the (72,64) encoder and the slot
write buffer.

## Registered write address

The buffer manager copies decide on the write address, and it left the packetizer through the two-entry multiplexer of its write buffer, so one LUT of the single data path sat in the cones of all three buffer manager copies (`runs/tmr_check/full-design.md`, 11 failing bits). The address now leaves from a register of its own, loaded with the entry that the copies will read on the next clock: the current read index, toggled when the voted valid and ready of the write stream drain an entry, with a load into that entry taking precedence. `tb/unit/pkt/run.sh` passes. With the drain left out of the next read index (a copy of the unit given through `PKT_RTL`), the smoke test fails at 99.4 us with "link 0 event 0 byte 0 differs" and slots holding unknown fragments.
