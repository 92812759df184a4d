# Duplicate filter area and timing

The duplicate filter alone (`nic_filter`, 1,024 windows, 512-entry acknowledgment queue) was synthesized with the project flow and placed and routed with nextpnr-ecp5 0.11.1 out of context, with the core clock constrained to 107 MHz (the 80 MHz core clock with a third of margin). Logic cells are LUT4 + 2 x CCU2C of the whole unit, all instances.

Area, from the repository root:

    mkdir -p build/filter_area/synth
    TOP=nic_filter RTL_LIST=flow/rtl_files.f OUT_DIR=build/filter_area/synth yosys -q -c flow/synth.tcl

Timing, one run for each seed:

    make ooc OOC_TOP=nic_filter OOC_CLOCK=clk_core OOC_MHZ=107 SEED=<n> RTL_LIST=tb/unit/filter/files.f FLOW_BUILD=build/filter_area/v18_seed<n>

Static placer, `--85k --package CABGA756 --speed 8 --out-of-context`. No region constraints were applied, so the three copies, the window table and the queue were placed freely.

## Area

| Build | LUT4 | CCU2C | Logic cells | FF | DP16KD |
|---|---|---|---|---|---|
| before: every copy held and corrected its own copy of every field | 9,163 | 291 | 9,745 | 2,632 | 7 |
| after, whole unit | 5,570 | 213 | 5,996 | 2,134 | 10 |
| after, one copy | 1,270 | 67 | 1,404 | 513 | 0 |
| after, data path and voters | 1,760 | 12 | 1,784 | 595 | 10 |

The budget of this unit is 4,500 logic cells, and the figure above misses it by 1,496.

## Cause and fix

Each copy of the earlier design kept its own corrected copy of the record fields (133 bits), of the window entry under change (76 bits), of the HELLO request and of the memory write values, decoded the record word, the window entry and the queue entry for itself, and voted all 761 bits of its state. The voters and decoders of three copies were most of the 9,163 LUT4.

The data words now live once, in the data path, as codewords: the record word, the HELLO request word, a working window entry, the two ACK header words and the stream words. A copy checks the syndrome of a data word and goes on with a field or a decision taken from it only if its syndrome was zero in the clock in which it was taken. A single error is corrected in place with the voted syndromes of the copies and the word is checked again. Changes to the working entry keep it a codeword, and a step of the base advance, the only change that depends on the entry's own bits, is thrown away and the entry loaded again when the copies see that the entry did not check clean. The acknowledgment queue stores the first two header codewords of each frame with a small port word, so frames leave as stored and the header encoders and the queue decoder of the copies are gone. This costs three DP16KD. A copy now votes 194 bits.

The data path controls are registers of each copy, computed a clock ahead from the voted state, because the first version drove them combinationally through the voters into the working entry's change encoder:

    clk-to-q  0.40  0.40 Source copy_c.state_TRELLIS_FF_Q_55.Q
    ...       13 logic levels (copy_b next state, datapath voter, working entry change encoder)
    routing   0.55  9.55 Net syndrome_vote.a_LUT4_D_Z_...
    Max frequency for clock 'clk_core': 95.85 MHz (FAIL at 107.01 MHz)

The upset sources are registered before the report and the counter increments are formed from them. The last slow path ran from the working entry through a copy's syndrome and its error table into the next state (95.73 MHz on seed 3, run 8):

    clk-to-q  0.40  0.40 Source window_word_TRELLIS_FF_Q_74.Q
    ...       13 logic levels (entry syndrome, single error table, next state)
    setup     0.00 10.45 Source copy_a.state_TRELLIS_FF_Q_7.M
    2.62 ns logic, 7.82 ns routing

Run 9 registers each copy's syndromes of the working entry in the clock in which it takes the window test from the entry, and the state machine goes on from both in the next clock (OP_CHECK). A step of the base advance is likewise checked a clock later (OP_ADVANCE_CHECK), so a step takes two clocks.

## Runs

| Run | Change | Fmax (seed 1) | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| 4 | earlier design | 113.52 MHz | 9,927 (TRELLIS_COMB) | | 2,632 | 7 |
| 5 | single data path, copies check the words | 95.85 MHz | 6,449 | 213 | 1,667 | 7 |
| 6 | header codewords in the queue, data path controls registered a clock ahead | 98.40 MHz | 5,879 | 213 | 1,912 | 10 |
| 7 | record word build enable from the voted state, upset sources registered | 108.30 MHz | 5,576 | 213 | 2,095 | 10 |
| 8 | fields taken in every check, both offsets classified before the restart picks one | 99.75 MHz | 5,585 | 213 | 2,089 | 10 |
| 9 | working entry check registered with the window test, two-clock advance step | 121.80 MHz | 5,570 | 213 | 2,134 | 10 |

## Seeds, run 9

| Seed | Fmax | Setup slack | Hold slack |
|---|---|---|---|
| 1 | 121.80 MHz | 1.135 ns | 0.359 ns |
| 2 | 118.18 MHz | 0.883 ns | 0.359 ns |
| 3 | 118.69 MHz | 0.920 ns | 0.359 ns |
| 4 | 115.77 MHz | 0.707 ns | 0.359 ns |

Run 7 met 107 MHz on seeds 1 and 3 only (102.31 MHz on seed 2, 103.10 MHz on seed 4).

## Netlist check of the triplication, run 9

`scripts/tmr_check.py build/filter_area/v18_seed1/ooc/nic_filter/nic_filter.json --top nic_filter` checks 513 protected bits and passes all of them, with no failures.

## Unit testbench and planted bugs, run 9

`QUICK=1 tb/unit/filter/run.sh` passes: Verilator, Icarus and read_slang lint clean, and `tb_nic_filter` ends with PASS after 802 deliveries, 2,310 duplicates, 360 requests beyond the window, 3,113 frames, 5 corrected and 2 uncorrectable upsets and 2 voter reports (the random traffic follows the unit's timing, so these figures move with the RTL). `tb/unit/filter/planted.sh` plants 16 bugs, one at a time, and every run fails, among them the checks added in this round:

| Planted bug | First failure |
|---|---|
| a step of the base advance on an entry that did not check clean is kept | working entry upset reported 3 times, expected once |
| the frame port is taken from the port word without its correction | frame port 3, expected 2 |
| a record word with a single error is never corrected | outputs did not drain |
| the frame builder encodes the first header word again | frame word 0 09210500bc020032, expected 09210500bc020012 |
| an entry whose port word has a double error is sent | unexpected frame 09210500bc020012 |
| a copy that differs from the others is not reported | voter disagreement not reported |

The last row first passed, because the planted expression left the other terms of the comparison in force. The bug was planted again at the register of the comparison, and the full run of `planted.sh` then caught all 16.

## Not checked or not met

The 4,500 logic cell budget is not met. The rest sits mainly in the copies: each checks two 72-bit words for itself (about 200 LUT4 for the syndromes and their error tables), votes 194 bits, and forms its own upset report and counter increments. A further step would move the window test itself into the data path and hand the copies a short decision codeword, which needs the test pipelined over more clocks. No region constraints were used. The unit testbench does not check for voter disagreements while the copies leave reset one clock apart, and it checks the number of upset reports but not their memory, address and syndrome fields. The top-level testbench was not run with this version of the unit.

## Records of a flushed port (run 10)

The single intake counts the words of a record (INTAKE_TAKE and INTAKE_CHECK, `word_index` 0 to 3) and stays on one port until it has all four. A reset of that port's receive domain empties the request FIFO under the record, because each side of the FIFO holds itself in reset while the other side's reset is asserted, but the filter is reset only by the core reset and was not told. It waited on the port for the rest of the record, which never came, and the other ports waited with it. The next record of the port then filled words 2 and 3, and because records are always four words the offset stayed until a core reset: every later record of the port failed its version check and was dropped.

**Fix.** The filter takes the flush flags of every port's request FIFO read side (`request_flushed`, three copies a port, the read flag of `dc_fifo`). Each copy votes the three flags of the port it is taking from, and while the vote is high it drops a record of which it still needs words and goes back to the round-robin. A record whose four words are all taken is kept. The flag falls before the FIFO can show a word again, so the next word taken from the port is a head.

Out of context, as in run 9 (`make ooc OOC_TOP=nic_filter OOC_CLOCK=clk_core OOC_MHZ=107 SEED=<n> RTL_LIST=tb/unit/filter/files.f FLOW_BUILD=build/filter_area/v19_seed<n>`):

| Seed | Run 9 | Run 10 | Setup slack, run 10 |
|---|---|---|---|
| 1 | 121.80 MHz | 123.95 MHz | 1.277 ns |
| 2 | 118.18 MHz | 121.58 MHz | 1.120 ns |
| 3 | 118.69 MHz | 126.81 MHz | 1.459 ns |
| 4 | 115.77 MHz | 122.40 MHz | 1.175 ns |

The unit takes 5,554 LUT4, 212 CCU2C, 2,134 FF and 10 DP16KD (5,978 logic cells, against 5,996 in run 9), and `scripts/tmr_check.py` passes 513 of 513 protected bits on the seed 1 netlist.

`tb_nic_filter` gained a step: two words of a CREDIT on port 1, the three flags of port 1 raised for three clocks once the intake has taken them, then a CREDIT on port 2 that must be served within 2,000 clocks, then a whole CREDIT on port 1 that must be delivered as sent. With the drop removed (the plant `flushed` of `tb/unit/filter/planted.sh`) the run fails with "outputs did not drain" and "flushed port: counter 0 is 10, expected 11". `QUICK=1 tb/unit/filter/run.sh` passes (Verilator, Icarus and read_slang lint clean, 841 deliveries in the random traffic).

Not checked: the flags come from a testbench signal here, not from a FIFO. In the top-level testbench `top_reset_rx1` passes on this version (693 checks, `runs/eth/README.md` run 16), but no case places the receive reset inside a record on purpose.
