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

## Arrival from the header, packing rate and timing (runs 8 to 14)

The slot's TIME was the time at which its first fragment reached the head of its link FIFO (the HEAD field, written on port B of the link table when a link showed a new head fragment), so a fragment that waited behind others left with a DATA age short by its wait (design review DR-26). The fragment header word now carries the time at which the link committed the fragment in bits [59:48]. The data path encodes that field into a (21,15) TIME codeword every clock, from the corrected head register, and the first open step writes it to the link table. The HEAD field, its port B stamp and the per-link stamped flags are gone, the link table has six fields, and the scan pass is 48 clocks. The unit testbench's fragment headers carry the time of `send_fragment` as their arrival, and its planted link table error moved from HEAD to TIME of link 6 (word 14).

### Packing rate

A rate probe (the harness of `tb_nic_packetizer` with a new stimulus, built under `build/` and not kept) keeps every link FIFO at its head fragment and one more, with all fragments of one size, ASSIGN blocks of four events spread over four destinations, and the write and request streams always ready. It counts the clocks of 256 fragments (128 of 31 words, 32 of 255 words) after the first 16, and the clocks that `copy_a` spends in each packer state. Clocks per fragment, split by packer state (before is the unit at the start of this work, after is run 13's RTL):

| RTL | Payload words | Per fragment | Per slot | Pick | Header load and reduce | Link table reads and lookup | Close | Open | Chunk header | Payload | End |
|---|---|---|---|---|---|---|---|---|---|---|---|
| before | 1 | 22.3 | 85.2 | 1.0 | 2.0 | 12.3 | 1.4 | 1.3 | 1.3 | 2.0 | 1.0 |
| before | 8 | 32.6 | 63.7 | 1.0 | 2.0 | 12.0 | 3.5 | 2.5 | 1.5 | 9.0 | 1.0 |
| before | 15 | 36.0 | 72.0 | 1.0 | 2.0 | 12.0 | 0.0 | 2.5 | 1.5 | 16.0 | 1.0 |
| before | 31 | 55.0 | 55.0 | 1.0 | 2.0 | 12.0 | 0.0 | 5.0 | 2.0 | 32.0 | 1.0 |
| before | 255 | 438.7 | 48.7 | 1.0 | 2.0 | 12.0 | 95.7 | 45.0 | 18.0 | 256.0 | 9.0 |
| after | 1 | 15.4 | 61.8 | 0.0 | 2.0 | 6.2 | 3.7 | 0.8 | 0.8 | 1.0 | 1.0 |
| after | 8 | 23.9 | 48.1 | 0.0 | 2.0 | 6.0 | 4.8 | 1.5 | 0.5 | 8.0 | 1.0 |
| after | 15 | 27.8 | 55.5 | 0.0 | 2.0 | 6.0 | 0.0 | 1.5 | 0.5 | 15.0 | 2.7 |
| after | 31 | 43.0 | 43.0 | 0.0 | 2.0 | 6.0 | 0.0 | 3.0 | 0.0 | 31.0 | 1.0 |
| after | 255 | 399.0 | 44.3 | 0.0 | 2.0 | 6.0 | 100.0 | 27.0 | 0.0 | 255.0 | 9.0 |

The rated point (120-byte mean fragment, 2.5 M fragments a second, 32 core clocks a fragment) needed 36.0 clocks before and takes 27.8 now. Before, the assignment lookup was issued only after the four link table reads (11 clocks of lookup), the match decision had a state of its own, the header word was popped in a payload clock, a slot open read HEAD first (5 clocks) and the packer went through its idle state between fragments. Now the lookup starts as soon as the reduced header is clean and overlaps the reads (6 clocks), the match is decided in the clock that the lookup is seen, the header word leaves the FIFO while the chunk header is written, the next link is picked in the last clock of a fragment, and an open takes three clocks with the chunk header in the third. The path now takes two clocks more for every operation (the registered comparisons below), so a close of a continued slot waits longer (100 clocks for nine slots of a 255-word fragment, 95.7 before) and a 15-word fragment waits 1.7 clocks at its end for the previous close. The probe applies no back-pressure from the buffer manager or the tag engine.

A lookup in flight when the packer gives up the fragment (a link table read with an error) now finishes as a scrub read, and every lookup or scrub read of the assignment table is cancelled by an ASSIGN write of its word, so a corrected write-back never undoes an ASSIGN. The release pass of the restrictions (`clear_seen`) was never cleared when a second pass started, because the next-state vector was written after the path had cleared it, so only the first pass released its links. FINISH now clears it.

### Timing

Runs 8 to 14 use the synthesis and nextpnr commands of the flow above (with `--sdf` added) on three seeds side by side (`--seed 1`, `2` and `3`), with the core clock at 107 MHz. The Fmax column is nextpnr's routed figure per seed. The endpoint counts come from a longest-path pass over the routed SDF (max delays plus setup), which gives the same worst path as nextpnr. "before" is the unit at the start of this work (run 7 with the registered write address), routed the same way.

| Run | Change | LUT4 | CCU2C | Logic cells | TRELLIS_FF | Fmax seeds 1, 2, 3 (MHz) | Endpoints over 12.5 ns, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|---|
| before | | 16,903 | 1,056 | 19,015 | 4,031 | 69.48, 68.64, 66.41 | 320 (seed 1) |
| 8 | arrival from the header, packer overlap, parity stall only in the states that wait, request and HELLO fields from voted registers, scan staleness from the registered port A controls, pool thresholds as flags | 16,801 | 1,050 | 18,901 | 4,028 | 67.48, 67.80, 69.35 | 416, 496, 438 |
| 9 | chunk header from copy fields added to a registered event codeword, one fragment-ready bit, link table words captured every clock, ring flag, list cap as a constant, registered comparisons of the working words, walk tests a clock early, ASSIGN count without comparators | 16,820 | 1,026 | 18,872 | 4,101 | 70.13, 68.81, 72.33 | 140, 492, 272 |
| 10 | a waiting decision is made and then put back, so the parity is the last choice, credit and resend comparisons registered | 16,954 | 1,023 | 19,000 | 4,107 | 73.42, 70.66, 72.52 | 72, 180, 168 |
| 11 | chunk plan and pool flags from the next values, pair incarnation registered | 17,006 | 1,053 | 19,112 | 4,170 | 67.49, 69.02, 67.39 | 390, 240, 98 |
| 12 | chunk plan from the voted values, pool flags through the choice of the count | 16,790 | 1,071 | 18,932 | 4,170 | 70.14, 68.70, 74.09 | 354, 404, 160 |
| 13 | parity wait for ALLOC and the reads of the list head, unused-session flag and release register from the copies | 16,934 | 1,062 | 19,058 | 4,173 | 68.74, 74.58, 64.96 | 930, 76, 1,208 |
| 14 | run 13 with a replica of both working words for each copy, loaded under the copy's own load control (not kept) | 17,281 | 1,062 | 19,405 | 4,605 | 66.73, 65.22, 67.02 | 1,800 on seed 2 |

Run 13 is the committed version. The unit does not meet 80 MHz on any seed, so neither aim is met. Its best seed is 74.58 MHz (13.41 ns) and its worst 64.96 MHz (15.39 ns), against 66.41 to 69.48 MHz before, at 43 logic cells more than before (19,058 against 19,015). Run 11 shows the cost of computing a registered flag from a next-state value: the flag's comparison is added behind the whole decision, and its paths became the worst of the run.

Before, the worst paths of all three seeds ran from a working destination word through the parity of the word in a copy, the wait of the path, the ALLOC decision and the voter into the descriptor encoder (14.39 ns on seed 1), from the current link through the indexed link flags, the packer's port A address and the scan's comparison with it to the port B controls (14.1 ns), and from the free descriptor count through its comparators into the packer's admission. Those are gone: the descriptor and HELLO fields come from voted registers, the scan compares its addresses with the registered port A controls of the clock before, and the admission and the path read registered flags. The fixes that followed took out the carry chains behind the parity (sequence against credit limit, resend limit, credit update, probe and wait times, pair incarnation, READY_SLOTS, the ASSIGN count) by registering them in the clock in which the parities are even, at one clock more for each path operation.

What is left is the parity itself. A copy may decide on a working word only in a clock in which the word's 72-bit parity is even, and the word registers sit in the data path, so every seed's worst paths start at a working word and spend about 4 ns on the route to a copy and the four LUT levels of the parity before the decision starts (run 13, seed 3):

    0.40  word0_code[60] (clock to out)
    5.90  parity of the word in copy_a
    9.79  wait of the path, decision
   15.39  changes register of copy_a (setup)

Routing is 65 % to 82 % of every worst path (`Info: 2.76 ns logic, 12.63 ns routing` on run 13 seed 3). The remaining data path paths are the ASSIGN range reduction (13.41 ns on seed 2 of run 13: shifter, adder, subtractor and encoder from the range word), the reduced header (corrector, shifter and encoder, 13.0 ns in run 10) and the change of a working word (corrector, increment and check bits, up to 13.9 ns in run 11). Run 14 tried to bring the start of the parity to the copies with a replica of the working words for each copy. It cost 347 LUT4 for the replicas' load multiplexers and lost 2 to 9 MHz, because the next value of a working word, already one of the longest data path paths, now had to reach four places, so it was dropped. Closing 80 MHz needs a different structure of the path, for example decisions that read only a few narrow, separately protected fields instead of two 72-bit codewords.

Not run: hold, the floorplan regions, more than three seeds, and the netlist triplication check (`scripts/tmr_check.py`) on the changed unit.

### Smoke test and planted bugs

`tb/unit/pkt/run.sh` passes on run 13's RTL: lint clean in Verilator (`-Wall`), Icarus and slang, and `PASS tb_nic_packetizer` after 936 fragments (916 delivered, 20 dropped with their destinations) and 2,333 allocations in 161,630 core clocks (171,294 with the arrival change alone and 157,534 after the packer changes, before the path took its two clocks more). The two patterns of `tb/unit/pkt/planted.sh` that named replaced lines now name their successors (the credit comparison is the registered `word_ready`, the chunk test is the plan of the next chunk). Each of the nine bugs of the script was run once on run 13's RTL, three at a time, and each was caught:

| Bug | First error |
|---|---|
| sends ignore the credit limit | destination 5 sequence 512 at or above its limit 512 |
| a served destination is put back even when it is in the ring | round-robin: destination 2 served 2 times while 0 waited at 0 |
| a fragment that just fits is split | link 5 event 1 byte 101 differs |
| the credit wait time never expires | DOWN_BY_CREDIT_WAIT reads 0 |
| a peer restart keeps the old session | peer restart did not retire the old session |
| the working destination word is changed from its stored bits | table upsets: 1 fragments not delivered after 100 us |
| a new slot's SLOT field takes the port A read data | link 1 event 0 chunk offset 0, expected 248 |
| the scan reports a corrected link table word but writes back the value field | link table word 000000 not written back corrected to 1507c3 |
| a fresh slot is taken while the held one waits to be opened | 4887 slots taken, 2333 allocated and 110 released |

Two more bugs in the new logic, run the same way but not added to the script, were caught by the smoke test: registered comparisons that stay valid after a change of the working words (READY_SLOTS reads 4014 when idle), and a chunk header without the check bits of the event codeword (chunk header with check error in slot 1 word 20).

The smoke test does not check the arrival time. The rate probe compares the first-send time of every ALLOC with the arrival of the fragment of the slot's first chunk: 1,090 of 1,090 matched, and with TIME written from the value field instead of the arrival codeword 1,316 of 1,316 differed. The DATA age itself, the flush from the arrival time and a fragment that waited in its FIFO past FLUSH_TIME are not checked in the unit testbench.

### Arrival check

`tb_pkt_arrival`, written from the specification apart from the RTL, runs in `tb/unit/pkt/run.sh` after the smoke test. On the committed RTL (commit 0ad9081) it passes: 179 allocations with `request_time` equal to the arrival field of the slot's first fragment (139 before and 40 after a wrap of the time base), and 24 flushed slots whose ALLOC came 32 to 79 core clocks after arrival plus FLUSH_TIME, against 124 allowed. On the RTL before the change it failed with 197 errors (175 `request_time` mismatches and 22 flushes up to 557 clocks late), and on stand-ins with the flush a microsecond early or late, or the stamp one off, it failed with 18 to 194 errors.

## Incarnation at the end of the quiet time, and ASSIGN_PARTIAL

The initialisation walk right after a core reset wrote every pair's incarnation, and the unit's highest incarnation, as one past INCARNATION at that moment. A value written over SPI during the quiet time that follows was never used, so after a power cycle of the NIC alone its probes carried incarnation 2 whatever had been written. The unit's `incarnation_used` had no input in the register port, so INCARNATION kept its value when a pair was raised, and a transport restart could start the pairs at an incarnation that a peer already held. Separately, the reduced ASSIGN range added the partial flags of its first and last block, which count one block twice when the range lies inside a single block.

The unit now takes QUIET_TIME and counts it as the filter does, in microsecond ticks of the time base from the reset. The walk leaves every pair in SYNC without an incarnation. When the quiet time ends, each copy takes one past INCARNATION as its highest incarnation, and the path, which starts no other operation meanwhile, writes every destination entry again in SYNC under it, one a clock (1,026 clocks, 12.8 us). Probes and the event, credit, pair and assignment streams wait until that pass is over, and `incarnation_used` reads zero until then. The walk had made every pair due at once with the probe clock at its last value and a probe time of zero, which holds only until the next tick of the 64 us clock, so a pass that ended 10 us before a tick let three pairs be probed and left the rest for a HELLO_PERIOD. The pass sets each probe time 1,024 ticks back instead, beyond the first interval of any HELLO_PERIOD, so every pair stays due until the walk reaches it. The register port votes the three `incarnation_used` words, which are registers of the packetizer copies in the same core clock, and takes the result whenever it is nonzero and later than INCARNATION in serial order. INCARNATION therefore reads the pairs' start value after the quiet time and follows every later raise. A core or tag reset request adds one to the value after that step and gives 1 after 255. The range reduction counts one block when both flags are set and the first and last event lie in the same block.

| Check | Before | After |
|---|---|---|
| `tb_nic_packetizer`, INCARNATION 200 during the walk, 5 written after it, QUIET_TIME 40 | incarnation 201 taken at clock 2,218, every probe carries 201 | incarnation 6 taken at clock 3,285, streams ready at clock 4,312, 15 probes in 60 us, all with 6 |
| the same, probes in the first 60 us after the pass (before: a first version of the pass with the walk's probe times) | 3 ("only 3 probes in 60 us after the restart") | 15 |
| `tb_nic_packetizer`, ASSIGN 8001 to 8002, blocks of 4 events | ASSIGN_PARTIAL 2 | 1 |
| `tb_nic_packetizer`, four ranges with 4 blocks in part | ASSIGN_PARTIAL 5 | 4 |
| register port with a driven `incarnation_used` (copy of `tb_nic_regs`, not kept) | 5 of 48 checks fail: no follow, 255 + 1 gives 0 | 48 of 48 pass |
| Fmax, seeds 1 and 2 | 68.74, 74.58 MHz | 71.72, 72.04 MHz |
| LUT4, CCU2C, logic cells, TRELLIS_FF (synthesis) | 16,934, 1,062, 19,058, 4,173 | 17,172, 1,141, 19,454, 4,269 |

The "before" column of the unit checks is the committed RTL under the new testbench with its `quiet_time` connection removed, since that unit has no such port:

    ERROR 27725000 incarnation after the quiet time 201, expected 6
    ERROR 87725000 probe 0: node 0 probe 1 syn 1 incarnation 201
    ERROR 109475000 ASSIGN_PARTIAL reads 2 after a range inside one block, expected 1

`tb/unit/pkt/run.sh` passes on the new RTL (`PASS tb_nic_packetizer` after 936 fragments, 916 delivered and 20 dropped, and 2,327 allocations in 165,703 core clocks, then `PASS tb_pkt_arrival`), and so does `tb/unit/regs/run.sh`. `tb/unit/pkt/planted.sh` has two more bugs, the pass left out at the end of the quiet time (caught: "probe 0: node 353 probe 1 syn 1 incarnation 0") and the old partial sum (caught: "ASSIGN_PARTIAL reads 2 after a range inside one block, expected 1"). One pass of the whole script on the new RTL caught all eleven (`PASS planted bugs`). The timing runs use the commands at the top of this file with `--seed 1` and `--seed 2` (`Info: 2.75 ns logic, 11.20 ns routing` on seed 1). The worst paths run from a working destination word into the release register (seed 1) and from the credit stream word into the enable of the HELLO register (seed 2), through a copy's path decision and the voter, and both seeds are within the spread of run 13, so the unit stays a listed miss against 107 MHz. The 396 logic cells added include the 31 new state bits of each copy (quiet time counter, pass pointer and flags) with their voters, and the 79 carry cells added are about those of the counters and their comparisons. `scripts/tmr_check.py` on the synthesized unit: 963 protected bits, 0 failures.

`scripts/tmr_check.py` on the whole design (`make tmr-check`): 10,761 protected bits, 0 failures. Four top-level cases were run on the new RTL (`make -f tb/top/Makefile build JOBS=4`), first with the pass taking the walk's probe times and then with the final RTL:

| Case | Result, first version | Result, final | Accepted | Delivered once | Lost and counted |
|---|---|---|---|---|---|
| top_spi_registers | PASS, 42 checks | PASS, 42 checks | | | |
| top_smoke | FAIL, 1 check (238 fragments over the latency bound, a listed miss) | FAIL, 1 check (274 fragments over the latency bound) | 821 | 821 | 0 |
| top_reset_core | PASS, 313 checks | FAIL, 313 passed, 2 failed | 610 | 343 | 267 |
| top_farm_restart | PASS, 732 checks | PASS, 737 checks | 903 | 711 | 192 |

With the first version the farm resynchronised at 4,305.6 us, and after the transport restart of `top_reset_core` the NIC sent one probe before the case ended. With the final RTL the farm resynchronised at 2,965.6 us, and after the restart the NIC sent 151 probes, every one with incarnation 4 (804 probes before it carried 2, so INCARNATION had followed to 2 and the request raised it to 3), and the farm delivered 56 requests again. The two new failures of `top_reset_core` are on counters that the packetizer and the register port do not touch:

    FAIL 3843.839 us: port 1 FRAMES_RECEIVED (0214) rose by 157 during the case, the models saw 158
    FAIL 3876.989 us: port 2 FRAMES_RECEIVED (0224) rose by 72 during the case, the models saw 73

The farm now sends frames to the NIC again after the restart, so these reads are the first of this case made with requests in flight. Their cause was not traced. Either a frame that arrived during the read (the testbench holds only the frames from the NIC while it reads) or a frame dropped as a receive overflow while the table streams were held for the pass would give this count.

Not checked here: the two faults in their own top-level cases, the follow rule of the register port in `tb/unit/regs` (that testbench leaves `incarnation_used` unconnected), seed 3, hold and the floorplan regions.

## Latency at the rated point (runs 15 to 17)

`top_rated_load` now offers the rated point: fragments of 60 to 180 bytes (mean 120) on all eight links with exponential gaps of 56 characters on average after each, 2.42 Gb/s, FLUSH_TIME 10, SLOT_THRESHOLD 24, ASSIGN_BLOCK 2, four farm nodes with credit, no loss and 1.5 ms of traffic. Every run below used the latency trace build (`make -f tb/top/Makefile build TRACE=1 JOBS=4`, `+trace_latency`), one case a seed. "Before" is the committed RTL with the same testbench, and `+credit_fragments=0` gives the boards the old credit rule (words only).

### Cause

Before, the fragments over 50 us spent 45 us on average between their commit and the head of their FIFO, and at most 58.5 us. The hold froze `freed_blocks`, but the board's window was still the whole 512-word FIFO, so the boards kept filling their FIFOs while credit was held (88 % of the time, 858 FIFO words on average). The packer drained them at 38.5 core clocks a fragment: 21 % of its clocks went to loading, reducing and looking up the next header, and 26 % to waiting for the path to take a slot close.

### Fix

The board may start a fragment only while fewer than 6 of its fragments end beyond word 8 x `freed_blocks` (specification, LVDS link), so a held board stops after 6 fragments and a link holds at most 6 for the packer. Runs 15 and 16 used a window of 8 fragments, run 17 the committed 6. The rule needs nothing new from the link, since the board derives it from `freed_blocks`, and the harness's board model (`credit_allows`) keeps it. The packer looks up the next fragment while the last chunk of the current one is written (packetizer section, Packing), which takes the header load, the reduction, the lookup and the link table reads out of the time between fragments.

| Run | RTL, board rule | Seeds | Accepted, delivered once | Worst latency | Over 50 us | FIFO wait mean / worst | Credit held | Carried (offered) |
|---|---|---|---|---|---|---|---|---|
| before | committed, words | 1 | 3,181, 3,181 | 70.26 us | 129 | 21.28 / 58.53 us | 89.8 % | 2.05 (2.43) Gb/s |
| before | committed, words | 2 | 3,172, 3,172 | 66.87 us | 107 | 21.59 / 54.35 us | 87.4 % | 2.03 (2.43) Gb/s |
| window only | committed, 8 fragments | 1 | 3,183, 3,183 | 38.55 us | 0 | 14.38 / 29.04 us | 67.0 % | 2.02 (2.39) Gb/s |
| lookahead only | lookahead, words | 1 | 3,384, 3,384 | 98.30 us | 268 | 16.15 / 90.87 us | 85.4 % | 2.18 (2.42) Gb/s |
| 15, after | lookahead, 8 fragments | 1 | 3,392, 3,392 | 42.14 us | 0 | 11.10 / 33.28 us | 34.4 % | 2.17 (2.42) Gb/s |
| 15, after | lookahead, 8 fragments | 2 | 3,411, 3,411 | 43.06 us | 0 | 11.89 / 36.56 us | 47.4 % | 2.18 (2.42) Gb/s |
| 15, after | lookahead, 8 fragments | 3 | 3,353, 3,353 | 42.78 us | 0 | 10.52 / 34.97 us | 36.4 % | 2.16 (2.44) Gb/s |
| 15, after | lookahead, 8 fragments | 4 | 3,379, 3,379 | 41.79 us | 0 | 10.58 / 31.84 us | 37.4 % | 2.17 (2.42) Gb/s |
| 15, after | lookahead, 8 fragments | 5 | 3,371, 3,371 | 45.38 us | 0 | 10.38 / 34.43 us | 36.2 % | 2.17 (2.43) Gb/s |
| 15, after | lookahead, 8 fragments | 8 | 3,414, 3,414 | 46.64 us | 0 | 10.82 / 34.28 us | 35.2 % | 2.17 (2.40) Gb/s |
| 15, after | lookahead, 8 fragments | 9 | 3,364, 3,364 | 44.68 us | 0 | 9.06 / 33.46 us | 26.0 % | 2.16 (2.42) Gb/s |
| 15, ASSIGN_BLOCK 1, two nodes | lookahead, 8 fragments | 6 | 3,317, 3,317 | 49.86 us | 0 | 10.75 / 39.32 us | 37.9 % | 2.11 (2.40) Gb/s |
| 15, ASSIGN_BLOCK 1, two nodes | lookahead, 8 fragments | 10 | 3,332, 3,332 | 47.63 us | 0 | 10.51 / 40.20 us | 38.9 % | 2.13 (2.40) Gb/s |
| 15, ASSIGN_BLOCK 1, two nodes | lookahead, 8 fragments | 11 | 3,310, 3,310 | 43.75 us | 0 | 9.91 / 36.16 us | 34.3 % | 2.12 (2.39) Gb/s |
| 15, ASSIGN_BLOCK 1, two nodes | lookahead, 8 fragments | 12 | 3,331, 3,331 | 41.54 us | 0 | 11.89 / 31.52 us | 49.5 % | 2.13 (2.40) Gb/s |
| 15, ASSIGN_BLOCK 3, three nodes | lookahead, 8 fragments | 7 | 3,425, 3,425 | 39.91 us | 0 | 11.08 / 31.15 us | 37.0 % | 2.20 (2.42) Gb/s |
| 16, close first | lookahead and close priority, 8 fragments | 1 | 3,042, 3,042 | 86.34 us | 684 | 2.64 / 42.54 us | 36.3 % | 1.97 (2.44) Gb/s |
| before, ASSIGN_BLOCK 1, two nodes | committed, words | 10 | 3,138, 3,138 | 92.86 us | 157 | 22.50 / 84.50 us | 90.6 % | 2.01 (2.41) Gb/s |
| window only, ASSIGN_BLOCK 1, two nodes | committed, 8 fragments | 10 | 3,070, 3,070 | 38.45 us | 0 | 14.74 / 27.26 us | 70.3 % | 1.98 (2.40) Gb/s |
| 17, after | lookahead, 6 fragments | 1 | 3,411, 3,411 | 33.83 us | 0 | 7.29 / 25.12 us | 0.5 % | 2.18 (2.41) Gb/s |
| 17, after | lookahead, 6 fragments | 2 | 3,401, 3,401 | 38.33 us | 0 | 8.08 / 26.74 us | 0.5 % | 2.17 (2.42) Gb/s |
| 17, after | lookahead, 6 fragments | 3 | 3,383, 3,383 | 36.41 us | 0 | 6.75 / 26.07 us | 0.1 % | 2.16 (2.42) Gb/s |
| 17, after | lookahead, 6 fragments | 4 | 3,379, 3,379 | 36.01 us | 0 | 7.48 / 25.54 us | 0.5 % | 2.16 (2.42) Gb/s |
| 17, after | lookahead, 6 fragments | 5 | 3,372, 3,372 | 32.21 us | 0 | 7.12 / 23.11 us | 0.3 % | 2.17 (2.43) Gb/s |
| 17, ASSIGN_BLOCK 1, two nodes | lookahead, 6 fragments | 6 | 3,325, 3,325 | 39.82 us | 0 | 7.74 / 27.63 us | 0.8 % | 2.11 (2.41) Gb/s |
| 17, ASSIGN_BLOCK 1, two nodes | lookahead, 6 fragments | 10 | 3,324, 3,324 | 37.88 us | 0 | 7.50 / 26.16 us | 0.2 % | 2.12 (2.39) Gb/s |
| 17, ASSIGN_BLOCK 1, two nodes | lookahead, 6 fragments | 11 | 3,300, 3,300 | 38.66 us | 0 | 7.29 / 28.60 us | 0.8 % | 2.11 (2.40) Gb/s |
| 17, ASSIGN_BLOCK 1, two nodes | lookahead, 6 fragments | 12 | 3,301, 3,301 | 40.67 us | 0 | 8.80 / 27.52 us | 0.8 % | 2.12 (2.41) Gb/s |

The runs with ASSIGN_BLOCK 1 and 3 set the register with `+config=25:1` or `+config=25:3` and the farm's blocks with `+assign_events=2` or `8`, and the number of nodes with `+farm_nodes=`. With a window of 8 fragments, ASSIGN_BLOCK 1 and two nodes left a small margin: the worst first transmission of seed 6 left after 49.86 us, 0.14 us within the bound. In these runs SEND follows ALLOC after up to 12.2 us instead of 3.4 us before the change, so more first transmissions wait between the scheduler and the ports, the term that the count N leaves out. Run 17 narrows the window to 6 fragments, which still covers the 4 fragments that a board can see uncovered with an empty FIFO. It keeps the throughput (2.11 to 2.18 Gb/s), the boards then hardly see the hold (0.1 to 0.8 % of the clocks), and the worst first transmission falls to 38.33 us at the rated point and 40.67 us with ASSIGN_BLOCK 1 and two nodes. Seed 10 with ASSIGN_BLOCK 1 and two nodes fails one DATA age check in run 17 and two in run 15 ("port 0 DATA tag 114 age 7 us, 21 us after the oldest fragment arrived"): the testbench allows 12 us between the building of the header and the frame on the wire, and these frames waited 14 us (9 us at most before the change, when less traffic passed). The age itself is taken as before, so this is the longer wait behind the ports, but it was not traced further and stays a failing check.

The window removes the FIFO term (worst FIFO wait 58.5 us before, 23 to 28.6 us after), and the lookahead removes the header and lookup clocks (PACK_LOAD, PACK_DECODE and PACK_LOOKUP 20.9 % of the clocks before, 2.9 % after), which raises what the NIC carries by about 7 %. Neither alone is enough at full throughput: with the old rule the faster packer only lets the FIFOs fill sooner. The other stages did not change (slot closed after the last word 2.8 us on average before and 3.0 us after, ALLOC 0.34 us, SEND 0.27 us, on the wire 1.1 to 1.2 us). `top_smoke`, which offers 3.2 Gb/s of fragments of 1 to 200 bytes, now passes on seed 1 with a worst latency of 30.16 us with the window of 6 fragments and 34.57 us with 8 (96.03 us and 256 over 50 us before). The ordinary build gives the same figures as the trace build, and `make -f tb/top/Makefile smoke` ends with `2 passed, 0 failed` on the committed window of 6 (`top_smoke` 645 checks in 385 s, `top_spi_registers` 42 checks), so `top-smoke` is no longer a listed miss.

Run 15, seed 5:

    worst first-send latency 45.38 us, 0 over the bound
    trace: fifo head     after commit        mean   10.38 us, worst   34.43 us, mean of those over 50 us    0.00 us
    trace: packer clocks by state: PACK_IDLE 0.2 % PACK_LOAD 0.0 % PACK_DECODE 0.0 % PACK_LOOKUP 2.9 % PACK_CLOSE 4.1 % PACK_CLOSE_WAIT 37.9 % PACK_CHUNK 0.5 % PACK_OPEN 6.8 % PACK_PAYLOAD 44.6 % PACK_END 3.0 % PACK_DISCARD 0.0 % PACK_AHEAD 0.0 %
    trace: path busy clocks by operation: OP_EVENT 20.3 % OP_CREDIT 0.5 % OP_PAIR 0.0 % OP_CHECK 2.9 % OP_ENQUEUE 29.5 % OP_SCRUB 0.3 % OP_SEND 38.6 %

The rated throughput is not reached, before or after. The destination table path is busy 92 % of the clocks at 2.17 Gb/s (SEND 38.6 %, slot closes 29.5 %, acknowledgment events 20.3 %), about 39 clocks for each slot, so the 2.42 Gb/s offered would need 103 % of it (2.03 M slots a second at 1.23 fragments a slot). The packer now waits for slot closes in 38 % of its clocks, and the boards wait for credit in 8 % of their characters, so the NIC carries 2.17 Gb/s of the 2.42 offered (run 15; run 17 holds the boards by the fragment window instead of the hold).

Run 16 added a priority for the packer's own slot close in the path, ahead of events, credit updates and walk checks. It shortened the mean FIFO wait to 2.6 us but starved the acknowledgment events: ALLOC waited up to 49.6 us after the close, and after the drain 92 tags and 62 slots were still in use and ACKS_ACCEPTED was 246 short of the models' count. It was dropped.

### Unit testbench and planted bugs

`tb_nic_packetizer` has a rate phase: 24 fragments of 120 bytes on each of the eight links at once, with the write and request streams ready, which must take at most 24 core clocks a fragment (a third of margin on the 32 of the rated point). The committed RTL fails it with "packing rate: 28.5 clocks a 120-byte fragment, at most 24 allowed" (PACK_LOOKUP 6.0, PACK_LOAD 1.0 and PACK_DECODE 1.0 clocks a fragment), and the changed RTL takes 22.8 (15.0 in PACK_PAYLOAD, 2.6 in PACK_END, mostly waiting for the previous close, 2.0 in PACK_OPEN and 1.1 in PACK_LOOKUP, the decision clock). `tb/unit/pkt/run.sh` passes: lint clean in Verilator, Icarus and slang, `PASS tb_nic_packetizer` after 1,128 fragments and 2,458 allocations in 161,528 clocks, and `PASS tb_pkt_arrival`.

Two bugs were added to `tb/unit/pkt/planted.sh`, and the whole script passes on the changed RTL (`PASS planted bugs`, all eleven caught):

| Bug | First error |
|---|---|
| a looked-up fragment keeps the fill of the fragment before it | link 1 event 0 byte 344 differs |
| the lookahead reads the link table fields of the current link | chunk length 0 |

A first choice for the second, a looked-up fragment that takes its slot from the port A read data instead of the slot register of the lookahead, was not caught by the simulation (only by the Verilator lint, for the unused register), because the port's output still held the SLOT word at the hand-over in every case of the test. It was replaced.

### Timing and area

Synthesis and nextpnr as in runs 8 to 14, 107 MHz, seeds 1 and 2 (seed 3 not run):

| Run | LUT4 | CCU2C | Logic cells | TRELLIS_FF | DP16KD | Fmax seeds 1, 2 (MHz) |
|---|---|---|---|---|---|---|
| 13 (before) | 16,934 | 1,062 | 19,058 | 4,173 | 23 | 68.74, 74.58 |
| 15 | 17,660 | 1,069 | 19,798 | 4,242 | 23 | 73.62, 70.87 |
| 16 (dropped) | 17,695 | 1,077 | 19,849 | 4,242 | 23 | 74.09, 69.15 |

The lookahead costs 740 logic cells (4 %) and 69 flip-flops (16 state bits in each copy and the 21-bit slot register of the data path). Fmax stays within the spread of run 13 (64.96 to 74.58 MHz over its three seeds), and 80 MHz is still missed. The worst path of seed 1 (13.58 ns, 10.85 ns routing) runs from a copy's state through the data path vote into the slot write buffer, and that of seed 2 (14.11 ns) from a working destination word through a copy's next-state logic, as before. The netlist triplication check passes on the unit (`scripts/tmr_check.py`, 947 protected bits, 12 paired by source line).

### Not run

The case with a destination whose credit returns with a long list (a destination that kept its credit waited 97 us behind 266 such slots) was not built. The reasoning in the sizing section (the hold stops the boards after 6 fragments, and the round-robin gives every ready destination a slot each round) is not checked by a run. ASSIGN_BLOCK 3 and three nodes with the window of 6, fragments below 60 bytes, the ordinary build of `top_rated_load`, and the other cases of the full list were not run on the change. The timing and area figures above are those of the RTL of runs 15 and 17, which differ only in the board model.

## Destination table path at the rated point (run 18)

At the rated point of `top_rated_load` the boards offered 2.42 Gb/s and the NIC carried 2.15 to 2.17, because the destination table path was busy in 92 % of the core clocks. Counted from the RTL, a SEND took 18 clocks (PATH_IDLE 1, RING_DATA 3, DEST_DATA 3, DECIDE 2, POOL_DATA 4, ALLOC 1, FINISH 3, WRITE 1), a slot close 14 (PATH_IDLE 1, LINK_DATA 6 for the port B reads of DEST, COUNT, SLOT and TIME, DEST_DATA 1, DECIDE 2, FINISH 3, WRITE 1) and an acknowledgment event 10 (PATH_IDLE 1, DEST_DATA 3, DECIDE 2, FINISH 3, WRITE 1). The trace counts the clocks outside PATH_IDLE, 17, 13 and 9, so a slot of 1.23 fragments cost 39 busy clocks and the rated point needed 103 % of the path. Eleven of these clocks only waited: 3 for the ring head, 4 for the closed slot's link table fields beyond the read of its destination entry, 1 for the descriptor read that the decision issued, 1 for ALLOC after the descriptor was found clean, and 2 in an acknowledgment's FINISH for a change to SYN and the resend count, which FINISH does not read.

### Change

The path now reads ahead what it will need and no longer waits for data that is already registered:

- The ring head is read in the states in which the path leaves the ring port alone and is held in the copies once its parity is even (`ring_held`, `ring_head_dest`). A destination that FINISH puts into an empty ring is held at once. A SEND with a held head reads the destination entry in its PATH_IDLE clock. A head read with an error is not held, and the SEND then reads and corrects it in RING_DATA as before. Only a write into an empty ring reaches the head entry, so a held head stays valid until a SEND takes it.
- The fields of a closed slot are read on port B of the link table as soon as its close is pending, while the path serves other operations (`close_fetch`, `close_step`). DEST is held in the copies (`close_dest`), COUNT in `op_words` and `op_fragments`, and the SLOT and TIME codewords in the data path (`enqueue_slot` and the new `enqueue_time`, which the pool write now takes instead of the port B output). The path takes the close once DEST is read and reads the destination entry and the free descriptor's link word in its PATH_IDLE clock, so PATH_LINK_DATA now waits for those two reads. DECIDE waits until all four fields are read. A field with a single error is written back corrected and the fields are read again from DEST. The packer picks no link with a close pending, so none of these fields is written between the reads and the decision.
- A SEND reads its head descriptor in the first clock of DECIDE, which waits for the registered comparisons in any case. The read counts when the second word was clean in that clock (`pool_early`), and POOL_DATA then waits 2 clocks instead of 3.
- ALLOC is made in the clock in which POOL_DATA finds the descriptor and its link word clean, with the new list head taken from the link word itself. PATH_ALLOC is gone.
- FINISH waits for a change still to be applied only when the change touches what FINISH reads (link state, sequence number, credit limit, list length and the ring, wait and restriction flags). An acknowledgment or a resend event changes only SYN and the resend count, so its FINISH takes one clock.

Every read word is still checked by parity before a decision uses it and written back from its corrector after a single error, and PATH_IDLE takes the operations in the same order as before.

| Operation | Clocks before | Clocks after | Busy clocks a slot in `tb_nic_packetizer`, before / after |
|---|---|---|---|
| SEND | 18 | 13 | 17.0 / 12.0 |
| slot close | 14 | 10 | 13.0 / 9.0 |
| acknowledgment | 10 | 8 | 9.0 / 7.0 |
| one slot | 42 | 31 | 39.0 / 28.0 |

A SEND without a held head (its read still in flight, or cancelled by a scrub) takes 3 clocks more, and one whose early descriptor read met an error 1 more.

### Runs

Every run used the latency trace build (`make -f tb/top/Makefile build TRACE=1 JOBS=4`, `+trace_latency`) of `top_rated_load` with the arguments of its row in `tests/cases/tb/cases.txt` (`+limit_us=9000`). "Before" is the committed RTL. The path figures are the trace's busy clocks by operation in per cent of the 120,000 core clocks with traffic, "other" being CREDIT, CHECK and SCRUB.

| Run | Seed | Accepted, delivered once | SEND | Close | Event | Other | Path busy | Carried (offered) | Worst latency | FIFO wait mean / worst |
|---|---|---|---|---|---|---|---|---|---|---|
| before | 1 | 3,382, 3,382 | 38.4 % | 29.4 % | 20.2 % | 3.8 % | 91.8 % | 2.17 (2.42) Gb/s | 32.41 us | 7.82 / 24.33 us |
| before | 2 | 3,395, 3,395 | 38.5 % | 29.4 % | 20.2 % | 3.8 % | 91.9 % | 2.17 (2.42) Gb/s | 36.75 us | 7.95 / 27.03 us |
| before | 3 | 3,381, 3,381 | 38.4 % | 29.3 % | 20.2 % | 3.8 % | 91.7 % | 2.15 (2.42) Gb/s | 33.67 us | 7.84 / 25.17 us |
| before, ASSIGN_BLOCK 1, two nodes | 10 | 3,294, 3,294 | 38.5 % | 29.4 % | 20.2 % | 3.5 % | 91.6 % | 2.12 (2.42) Gb/s | 42.10 us | 8.08 / 29.71 us |
| 18 | 1 | 3,772, 3,772 | 29.0 % | 21.8 % | 16.8 % | 5.1 % | 72.7 % | 2.42 (2.43) Gb/s | 24.57 us | 1.28 / 12.06 us |
| 18 | 2 | 3,783, 3,783 | 29.0 % | 21.8 % | 16.8 % | 5.1 % | 72.7 % | 2.41 (2.42) Gb/s | 20.42 us | 1.23 / 12.91 us |
| 18 | 3 | 3,781, 3,781 | 28.9 % | 21.6 % | 16.7 % | 5.1 % | 72.3 % | 2.40 (2.41) Gb/s | 22.50 us | 1.27 / 14.44 us |
| 18, ASSIGN_BLOCK 1, two nodes | 10 | 3,725, 3,725 | 30.3 % | 22.8 % | 17.6 % | 5.0 % | 75.7 % | 2.40 (2.41) Gb/s | 32.02 us | 2.44 / 13.03 us |
| 18, ASSIGN_BLOCK 1, two nodes | 6 | 3,730, 3,730 | 31.5 % | 23.6 % | 18.2 % | 4.9 % | 78.2 % | 2.38 (2.42) Gb/s | 41.09 us | 4.20 / 16.68 us |
| 18, ASSIGN_BLOCK 3, three nodes | 7 | 3,760, 3,760 | 27.5 % | 20.6 % | 15.9 % | 4.9 % | 68.9 % | 2.41 (2.41) Gb/s | 21.31 us | 0.39 / 12.24 us |

Every run passed its case with no check failed. The NIC now carries what the boards offer at the rated point, with the path busy in 72 to 73 % of the clocks, and the link credit hold is no longer set with ASSIGN_BLOCK 2 or 3 (0.0 % of the clocks, 0.2 to 1.0 % before). SCRUB rose from 0.4 % to 1.6 %. Its request is a flag that a busy path used to let several 256-clock periods fold into, so before most pool, link and ring scrubs were skipped at this load, and now each runs. With ASSIGN_BLOCK 1 every fragment makes its own frame, and the ports become the limit that the sizing section gives for 120-byte fragments. SEND follows ALLOC after 4.5 and 7.6 us on average and up to 20.9 us (seeds 10 and 6), against 0.6 to 0.9 us with ASSIGN_BLOCK 2, the hold is set in 1.9 % of the clocks of seed 6, and seed 6 carries 2.38 of 2.42 Gb/s with a worst latency of 41.09 us. The trace's "slot closed" stage is now the clock in which the path takes the close, after its destination was read.

The ordinary build (`make -f tb/top/Makefile build JOBS=4`) gives the same figures for `top_rated_load` on seed 1 (3,772 fragments, 2,994 checks, worst 24.57 us). On it `make -f tb/top/Makefile smoke` ends with `2 passed, 0 failed` (`top_smoke` 772 checks, worst 36.22 us, and `make top-smoke-latency` passes, `top_spi_registers` 42 checks), and `top_rated_point` passes with 2,922 checks, 3,740 fragments delivered once and a worst first transmission of 24.46 us (32.98 us before).

Run 18, seed 1:

    worst first-send latency 24.57 us, 0 over the bound
    trace: payload carried 2.42 Gb/s, offered without credit waits 2.43 Gb/s over eight links
    trace: path busy clocks by operation: OP_EVENT 16.8 % OP_CREDIT 0.5 % OP_PAIR 0.0 % OP_CHECK 3.0 % OP_ENQUEUE 21.8 % OP_SCRUB 1.6 % OP_SEND 29.0 %

### Unit testbench and planted bugs

`tb_nic_packetizer` has a new phase after the packing rate: 192 more fragments of 120 bytes from all links, with an acknowledgment event for every ALLOC, in which the busy clocks of the path are counted by operation until the last event is served. SEND, close and acknowledgment together may take at most 31 clocks a slot, 80 % of the 39 clocks that a slot of 1.23 fragments leaves at 32 clocks a fragment. The committed RTL fails it (`path rate: 39.0 clocks a slot, at most 31 allowed`, with SEND 17.0, close 13.0 and acknowledgment 9.0 over 113 slots), and run 18 takes 28.0 (12.0, 9.0 and 7.0 over 132 slots). The acknowledgments were first sent during the packing rate phase, which then failed on both RTLs (26.0 and 26.2 clocks a fragment), because events come before closes at PATH_IDLE, so the path has a phase of its own. The packing rate phase now takes 21.9 clocks a fragment against 23.1, because a close waits less for the path (PACK_END 1.8 clocks a fragment against 2.8). `tb/unit/pkt/run.sh` passes: lint clean in Verilator, Icarus and slang, `PASS tb_nic_packetizer` after 1,320 fragments (1,300 delivered, 20 dropped with their destinations) and 2,580 allocations in 165,146 clocks, and `PASS tb_pkt_arrival`.

Three bugs were added to `tb/unit/pkt/planted.sh`, and one pass of the whole script on run 18's RTL caught all sixteen (`PASS planted bugs`, 90 minutes). The new ones failed with:

| Bug | First error |
|---|---|
| a slot close's FINISH does not wait for the length that its decision raised | packing: 2 fragments not delivered after 3000 us |
| an ALLOC takes the new list head from the link word of an earlier read | link 1 event 0 chunk offset 0, expected 209 |
| a closed slot's descriptor takes its first-send time from port B at the pool write | slot 0: request_time 0, arrival of its first fragment (link 6 event 16) 3989 |

A fourth candidate, a scrub of the ring that does not cancel a ring head read in flight, passed the test, also with ALLOC taken in only 20 % of the clocks of the path phase. It is not a bug: every ring read has the same latency, so a read issued after the head read shows its word only after the head was taken, and the cancel only costs a read again. No bug was planted for the early descriptor read after a second word with an error, nor for a close decided before its fields are read, because the test plants no destination table error into a SEND's second word and no link table error into a close.

### Timing and area

Synthesis and nextpnr as in runs 8 to 14, 107 MHz, seeds 1 and 2 (seed 3 not run). "Before" is the committed RTL, the lookahead and the incarnation pass together, which had not been timed.

| Run | LUT4 | CCU2C | Logic cells | TRELLIS_FF | DP16KD | Fmax seeds 1, 2 (MHz) | Worst path seeds 1, 2 |
|---|---|---|---|---|---|---|---|
| before | 18,236 | 1,158 | 20,552 | 4,338 | 23 | 69.85, 70.00 | working word to a copy's changes register (14.32 ns), a copy's changes register to its state (14.28 ns) |
| 18 | 19,119 | 1,158 | 21,435 | 4,449 | 23 | 69.97, 70.81 | credit word to the request register (14.29 ns), second working word to the request register enable (14.12 ns) |

The change costs 883 logic cells (4.3 %) and 111 flip-flops: 30 state bits in each copy (the held ring head with its read, the early read flag and the close fetch with its destination) and the 21-bit TIME register of the data path. Fmax is within the spread of the earlier runs, and 80 MHz is still missed. The worst paths of both seeds now end at the request register, whose load is decided in the clock in which the descriptor is found clean, through a copy's parity stall and the data path vote, and are no longer than the worst paths before. `scripts/tmr_check.py` passes on the unit: 1,009 protected bits (979 before), 25 paired by source line, 0 failures.

    Info: 3.54 ns logic, 10.75 ns routing
    ERROR: Max frequency for clock 'clk_core': 69.97 MHz (FAIL at 107.01 MHz)

### Not run

The case with a destination whose credit returns with a long list, fragments below 60 bytes, the cases of the full list other than `top_smoke`, `top_spi_registers`, `top_rated_load` and `top_rated_point`, seed 3 of the timing runs, hold and the floorplan regions were not run on the change. After a last edit of comments in `nic_packetizer_copy.sv` both top-level builds and the synthesis were made again, and `top_smoke`, `top_spi_registers`, `top_rated_point`, seeds 1 and 10 of the trace runs and both timing runs gave the same figures. The other seeds of the table were run on the RTL before that edit. Three cases rest on reasoning, because no test is known to reach them: the early descriptor read after an error in the second word, DECIDE waiting for the fields of a close whose fetch met a link table error, and a SEND after a ring head read with an error.

## Three flipped bits in a word

The copies told a single error from a double error by the parity of the whole codeword. Three flipped bits also leave the parity odd, and when their syndrome names no column the corrector leaves the word as it is. A self-correcting register of the data path then showed a single error in every clock, so a decision that waited for the correction waited for good, and the word was counted as corrected in every clock. A table word with a single error is written back from the corrector and read again, so such a word was written back unchanged and read again without end. The packer hung on the lookup of a bad assignment entry and on the fetch of a bad link table field, the destination table path on a bad working word, and each stream on its holding register.

Every corrector of the data path now flips the first check bit as well when the syndrome is odd and names no column. A self-correcting register holding such a word is even from the next clock, and a table word that the copies write back as a single error is written back that way and read again as a double error, so the copies keep their parity checks and no decision waits for good. The data path registers with every syndrome whether it names a column, so the copies report and drop on the column test, and it flags the registers whose word it repaired (`double_repaired`), so that such a word is reported once, in its first clock. The current slot register reports its double error in the first clock of its word only. Two faults of the report that the phase below found were mended as well. The copies used both working words in every clock of DECIDE, so the first word, with the lower source number, was always the one named, and a double error of the second word was counted but never logged. A report of used words named the lowest used source, so a clean ring word read ahead could hide the assignment entry (two of 269 counted errors had no entry). The working words are now used one at a time in the first clocks of a decision, and the report names the first used word whose registered syndrome shows an error.

A first form of the fix, with a column test of the memory words in each copy and the double error flag in every parity decision, passed the same testbench but lost 2.9 to 6.1 MHz out of context (table below), because the flag lengthened the parity path into the copies' decisions.

### Unit testbench

Phase 9 of `tb_nic_packetizer` plants seven words with three flipped bits. Each pattern is found by the testbench with `secded_pkg` as the first three candidate bits whose syndrome is nonzero and names no column, and is checked against the package's error decoder as well. The (72,64) code uses every weight-3 column, so no pattern of three check bits alone qualifies there. Table words are changed by hierarchical writes into the EBR tile arrays, and stream words on their way into the unit.

| Word | Bits | The unit must |
|---|---|---|
| assignment entry of block 1750 (spare and check bits) | 33, 35, 36 | match no block, drop the fragment as unassigned after CREDIT_WAIT, report every lookup read |
| ASSIGN range of events 1200 to 1207 | 0, 67, 69 | drop it, so blocks 300 and 301 stay unwritten |
| COUNT of link 3 with an open slot (unused and check bits) | 11, 12, 14 | pack the next fragment into the slot from the stored count and write COUNT clean at its end |
| credit update above the limit of destination 3 | 42, 44, 49 | drop it, the credit limit in the table unchanged |
| drop event of destination 2, which is up (unused and check bits) | 13, 15, 16 | drop it, with no retire and no SLOTS_DROPPED_DOWN |
| probe event of node 4 | 10, 11, 15 | drop it, with no HELLO |
| word 1 of destination 1 (probe time) | 48, 49, 56 | go on with the stored bits in the close, the SEND and the walk's CHECK |

Every plant must be reported with the double error flag and counted as uncorrectable, never as corrected. A stream word is reported once. A table word is reported at least twice (three times for the destination entry) and at most once a read, and the uncorrectable count lies between the reports and the reads. A good word sent after each stream plant must be taken and applied, and 10 fragments sent on all links after the last plant must be allocated within 50 us. Outside the phase any uncorrectable report still fails the test. The destination entry keeps its error through every write-back, because the path updates the check bits from each change, so the testbench writes it clean before the last traffic.

### Runs

    tb/unit/pkt/run.sh
    PKT_RTL=build/dev/unmended_rtl BUILD=$PWD/build/pkt_unmended tb/unit/pkt/run.sh

The first command was run on the RTL before the change, with the testbench before a last edit of its comments, print format and report bookkeeping, and again on the changed RTL with the final testbench. The second gives the final testbench a copy of `rtl/pkt` from before the change. Both runs on the old RTL fail the smoke test with 48 errors, and every other part of `run.sh` passes. The lines are from the second run:

    ERROR 2250425000 fragment on an assignment entry with an uncorrectable error neither sent nor dropped after 200 us
    phase triple errors: assignment entry of block 1750, bits 33 35 36: 0 double error reports of memory 3 in 2676 reads, 2674 corrected reports, 0 reports of other words, uncorrectable +0, corrected +2674
    ERROR 2267225000 ASSIGN range with three flipped bits not taken and dropped
    ERROR 2325700000 link table triple error: 2 fragments not delivered after 50 us
    ERROR 2330700000 credit word with three flipped bits not taken and dropped
    ERROR 2340700000 event word with three flipped bits not taken and dropped
    ERROR 2348200000 pair word with three flipped bits not taken and dropped
    ERROR 2403600000 destination table triple error: 3 fragments not delivered after 50 us
    FAIL tb_nic_packetizer with 48 errors

With the final change `run.sh` passes (lint clean in Verilator, Icarus and slang, `PASS tb_nic_packetizer` after 1,335 fragments, 1,314 delivered and 21 dropped, 2,599 allocations in 183,632 clocks, and `PASS tb_pkt_arrival`). With the repair alone, before the two report faults were mended, the destination word was logged once in 4 reads against 7 counted errors, and the assignment entry 264 times against 269:

    phase triple errors: word 1 of destination 1, bits 48 49 56: 1 double error reports of memory 1 in 4 reads, 0 corrected reports, 0 reports of other words, uncorrectable +7, corrected +0
    ERROR 2261000000 word 1 of destination 1: 1 double error reports, at least 3 expected

After:

    phase triple errors: assignment entry of block 1750, bits 33 35 36: 269 double error reports of memory 3 in 270 reads, 0 corrected reports, 0 reports of other words, uncorrectable +269, corrected +0
    phase triple errors: word 1 of destination 1, bits 48 49 56: 4 double error reports of memory 1 in 4 reads, 0 corrected reports, 0 reports of other words, uncorrectable +4, corrected +0
    phase triple errors: 10 of 10 fragments sent after the plants delivered
    PASS packetizer unit

| Word | Before: corrected reports, double reports | After: double reports, reads, uncorrectable count |
|---|---|---|
| assignment entry | 2,674, 0 (lookup repeated, fragment held) | 269, 270, 269 |
| ASSIGN range | 396, 0 (stream held) | 1, -, 1 |
| COUNT of link 3 | 4,232, 0 (link 3 held) | 5, 19, 5 |
| credit word | 400, 0 (stream held) | 1, -, 1 |
| event word | 400, 0 (stream held) | 1, -, 1 |
| pair word | 400, 0 (stream held) | 1, -, 1 |
| word 1 of destination 1 | 12,832, 0 (path held) | 4, 4, 4 |

The reads count every read of the planted address, after its rewrite and stale scan reads included. On the old RTL the destination entry was never loaded, because the stream words that stuck before it already held the path, so its own failure is shown by the planted bug below. The seven plants add 18,486 clocks to the run.

### Planted bug

`tb/unit/pkt/planted.sh` has a new bug, `triple_wait`, in which the corrector no longer repairs the parity (`assign repair = 1'b0;`). Only phase 9 catches it. It was run alone, with the script's plant function and this one call:

    pass triple_wait: caught (ERROR 2250425000 fragment on an assignment entry with an uncorrectable error neither sent nor dropped after 200 us)

Every phase before phase 9 passes. The whole script was not run.

### Not run

The fragment header in the head register, the current slot register (whose double error report is new), the pool, next and ring words, the first destination word and the ASSIGN node word get no pattern of three flipped bits, and neither do a link table field that the scan decides on (TIME, WAIT, RESTRICT) or a SLOT or TIME codeword that a close moves into the pool. A double error that stays in a table is reported every time it is read, as the specification states, so a link table field of an idle link with one is reported on every scan pass (0.6 us) and a destination entry on every walk pass (102 us) until the word is written again.

### Timing and area

Synthesis and nextpnr as in runs 8 to 14, 107 MHz, seeds 1 and 2. "Before" is run 18 (commit 61ddd92), routed again on the same machine the same day with the same figures.

| Build | LUT4 | CCU2C | TRELLIS_FF | Fmax seeds 1, 2 (MHz) | Worst path seeds 1, 2 |
|---|---|---|---|---|---|
| before (run 18) | 19,119 | 1,158 | 4,449 | 69.97, 70.81 | credit word to the request register, second working word to the request register enable |
| first form: column tests in the copies, flag in the parity decisions | | | | 67.11, 65.41 | working word through a copy's parity and wait |
| the same with the working words reported after the wait | | | | 63.89, 67.92 | working word to a copy's state and changes registers |
| parity repaired in the correctors | 19,587 | 1,158 | 4,461 | 68.41, 69.21 | a copy's state to the write data, working word to the release register |
| run 19: the same with the report mends (committed) | 19,769 | 1,155 | 4,467 | 67.33, 67.70 | working word to a copy's state (14.85 ns), working word to the request register enable (14.77 ns) |

Run 19 costs 650 LUT4 (3.4 %) and 18 flip-flops, and 2.6 and 3.1 MHz on the two seeds. Its worst paths are of the same kinds as before the change, from a working word through a copy's parity and decision, with routing 80 % of them (`Info: 2.97 ns logic, 11.89 ns routing` on seed 1), and none passes through the new report logic or the repair. The unit stays a listed miss against 107 MHz and below its 80 MHz working clock. Hold, seeds 3 and 4, the floorplan regions and the netlist triplication check of the unit alone were not run.

## Parity checks as the last choice (run 20)

After the three-bit mends (run 19) the worst paths of both seeds ran from a working destination word through a copy's
parity check into its state and into the enable of the request register, 14.85 and 14.77 ns with 80 % routing. The
decision logic itself was not longer. Three things put the parity of a working word (and of the credit, pair and
event words) behind more logic than the final choice between the held and the decided state. First, some logic came
after the stall: the ring occupancy compare of the next ring pointers, the walk's collision compare of the
destination port address, the scan's test for a free port B, and the new report of the working words one at a time
with its reset on a word load. Second, the loads of the request, HELLO and working word registers were decided in the
path and put back by the stall, so the data path enables carried the parities. Third, synthesis builds the stall from
shared nodes and folds them into the decisions, and it also derives one stalled output from another (a change flag
from another change flag, a restriction flag from a change), so a parity reached a register through several muxes. A
diagnostic build with the working-word parity tied off (not kept) gave 64.67 and 74.31 MHz, with the credit word's
parity then worst through the ring compare, which showed that the structure and not the working words alone was the
cause.

The fix keeps every function and every cycle. The request and HELLO registers follow their sources while their valid
is low, as the release register already did, and the working words load in the last clock of their read by the path
state alone. The report of the working words, the close fetch, the walk and the scan are worked out before the
snapshot that a stall restores, which is safe because none of them meets the path's own changes in a clock in which
the path waits; DECIDE's use of port B is set before them. The ring occupancy and the walk collision are computed for
both outcomes and chosen by the stall. The stall is kept as a net of its own (`(* keep *)`), and a stall puts back
only the enables of the pool, next and ring ports and the flags of the word changes, since their addresses and values
count only with them. The unit testbench gives the same run to the clock (1,335 fragments, 1,314 delivered, 21
dropped, 2,599 allocations in 183,632 clocks, and the same phase figures), so no port changes its timing. Only the
request and HELLO words change while their valid is low.

    Info: 2.58 ns logic, 11.18 ns routing
    ERROR: Max frequency for clock 'clk_core': 72.66 MHz (FAIL at 107.01 MHz)
    Info: 2.93 ns logic, 10.86 ns routing
    ERROR: Max frequency for clock 'clk_core': 72.54 MHz (FAIL at 107.01 MHz)

| Build | LUT4 | CCU2C | TRELLIS_FF | Fmax seeds 1, 2 (MHz) | Endpoints over 12.5 ns | Worst path seeds 1, 2 |
|---|---|---|---|---|---|---|
| before (run 19, commit 07e60a5) | 19,769 | 1,155 | 4,467 | 67.33, 67.70 | 688, 640 | working word to a copy's state (14.85 ns), working word to the request register enable (14.77 ns) |
| loads from registers, ring and walk compares for both outcomes | | | | 60.56, 63.55 | 754, 566 | working word through the path state into the descriptor encoder (16.51 ns) |
| the same, report, fetch, walk and scan before the snapshot | | | | 69.05, 75.70 | 740, 174 | working word through chained stalled outputs to a restriction flag (14.48 ns) |
| the same, stall kept as a net | | | | 74.37, 71.76 | 292, 310 | working word through chained change flags (13.94 ns on seed 2) |
| run 20: the same, a stall puts back only enables and flags (kept) | 19,735 | 1,158 | 4,485 | 72.66, 72.54 (seeds 3, 4: 73.75, 74.55) | 170, 182 | second working word to a copy's check flag (13.76 ns), a copy's packer state through the lookahead to the report register (13.79 ns) |
| run 20 with the parities kept as nets as well (dropped) | 19,743 | 1,161 | 4,485 | 68.40, 71.09 | 522, 286 | working word to a copy's probe spacing (14.62 ns), working word to a copy's drop pointer (14.07 ns) |
| run 20 with the column tests from a table in the correctors (dropped) | 19,312 | 1,161 | 4,485 | 67.24, 66.99 | 402, 408 | working word through chained change flags (14.87 ns) |

The unit is 2.7 and 1.7 MHz above its figures before the mends (69.97 and 70.81 MHz) and stays below its 80 MHz working
clock and the 107 MHz target. The last build shows the spread of placement: the copies' netlist is the same as in run
20, the data path is 423 LUT4 smaller, and the copy paths came out up to 2.7 ns longer in routing, so it was not kept.
The remaining worst paths are spread over the copies' decisions on the working words and the data path (working word
update, range reduction, descriptor encoder, fragment word multiplexer), all between 13.0 and 13.8 ns.
`scripts/tmr_check.py` passes on the unit: 1,018 protected bits (1,012 before, the six more a copy are the scan
address that no longer duplicates the port B address register), 0 failures.

`tb/unit/pkt/run.sh` passes and `tb/unit/pkt/planted.sh` catches all 17 planted bugs on the final RTL. The partial restore rests on two invariants that were argued and are not asserted: in a clock in which the path waits, the blocks before the snapshot use the pool, next and ring ports only for the path's own read, and the path never sets a change value without its flag. The top-level cases pass on commit 915a4fc (`runs/tb/README.md`). Not run: hold, the floorplan regions and the rate carried at the rated point.
