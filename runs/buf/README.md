# Buffer manager and SRAM controller: runs

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13. The unit is `nic_buf` (`nic_buffer_manager`, `nic_sram_ctrl`, the two rings and the read buffer).

## Unit test

`sh tb/unit/buf/run.sh` lints in Verilator `-Wall`, Icarus `-g2012` and slang (all clean) and runs `tb_nic_buf` in Verilator. Result on the RTL of run 3 below:

    ready after 8737993750000 ps (699039 core clocks)
    sram reset at 8775744790000 ps with 3 commands and 2 words not confirmed, state 3
    sram reset at 8787760976000 ps with 4 commands and 32 words not confirmed, state 3
    sram reset at 8801410430000 ps with 3 commands and 4 words not confirmed, state 3
    sram reset at 8809843426000 ps with 4 commands and 36 words not confirmed, state 2
    records 200 DATA, 32 control, 0 aborted; sram words written 1051291, read 3616
    upset reports: sram read 1, scrub 1, bitmap 1, double free 1
    PASS tb_nic_buf

State 2 is a write burst and state 3 a read burst. The three resets at fixed points of the traffic all fell in read bursts once the write bursts had changed length, so a fourth reset now waits for a write burst. The test also flips a bit of bitmap word 0 that shows an offered slot free, and holds 70 slots at once so that the allocator must move past a full word.

The first version of the test expected SLOTS_IN_USE to count one offered slot. With the queue of four offered slots it counts four, and the test now expects that.

## Planted bugs

`sh tb/unit/buf/plant.sh` copies `rtl/buf`, plants one fault in each copy, runs `run.sh` on every copy in parallel and requires each run to fail. All twelve were caught:

| Fault | Caught by |
|---|---|
| an sram reset restarts at its own position instead of the oldest unconfirmed command | record of tag 75, payload word wrong |
| SRAM words reach the read buffer uncorrected | read buffer upset report |
| sequence bytes of header word 1 swapped | record of tag 1, word 2 |
| FREE of a free slot not reported | slots in use 3, expected 4 |
| read burst one word short | record of tag 1, word 30 |
| the allocator stays on a full bitmap word | no free slot offered for 100,000 core clocks |
| a bitmap word with a single error searched as read | slot 0 offered while in use |
| an allocated slot written over the head of the offer queue | slot 0 offered while in use |
| a command taken from the ring read in the clock of its write | record of tag 101, payload word wrong |
| a command taken before its entry reaches the decoded registers | record of tag 75, payload word wrong |
| write ring words fetched one clock late | record of tag 2, word 4 |
| a signal left unused | Verilator lint |

The first version of the bitmap upset flipped a free slot's bit to one. The planted use of the uncorrected word then passed, because the search still found a truly free slot and the data path wrote the corrected word. The flip now shows an allocated slot free, which the faulty allocator offers twice.

## Netlist check of the triplication

`python3 scripts/tmr_check.py <dir>/nic_buf.json` on run 3: 867 protected bits, 0 failures, PASS.

A command ring word registered once in the data path and read by the three copies failed the check in run 1's first synthesis (57 failures). The check names a flip-flop outside the copies by its output net, which carried the port names of all three copies. The ring was moved into an EBR, whose output ends the cones. The check registers of the bitmap path lost their names in synthesis (7 failures) until they became part of the voted state.

## Resources and timing, out of context

Commands, with `runs/buf/clocks.py` holding `ctx.addClock("clk_core", 107)` and `ctx.addClock("clk_sram", 160)` (80 and 120 MHz with a third of margin):

    TOP=nic_buf RTL_LIST=tb/unit/buf/files.f OUT_DIR=<dir> yosys -q -l <dir>/synth.log -c flow/synth.tcl
    python3 scripts/tmr_check.py <dir>/nic_buf.json
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json <dir>/nic_buf.json \
      --pre-pack runs/buf/clocks.py --placer static --seed <1 or 2> --report <dir>/seed<n>/report.json -l <dir>/seed<n>/pnr.log

LUT4 and FF are the yosys counts. nextpnr packs run 3 into 15,850 TRELLIS_COMB (LUT4 with the carry and wide-function cells). Frequencies in MHz after routing, seed 1 / seed 2.

| Run | Change | LUT4 | FF | EBR | DPR16X4 | clk_core (107) | clk_sram (160) |
|---|---|---|---|---|---|---|---|
| 0 | first version (command ring replicas) | 31,978 | 5,565 | 6 | 54 | 41.16 / not run | 79.96 / not run |
| 1 | summary dropped, scan pointer and queue of four offered slots, bitmap path with check, decide and write each in its own clock, one command ring in an EBR decoded into each copy's registers | 15,002 | 4,427 | 7 | 0 | 66.40 / 66.39 | 91.69 / 91.12 |
| 2 | command ring output register and a settle count, ring words fetched two clocks ahead and registered after correction, scrub check a clock later, ring room flags registered, search in groups of four, smaller delay lines | 14,380 | 4,351 | 7 | 0 | 81.45 / 75.49 | 98.24 / 94.76 |
| 3 | header word chosen by the voted record state, command ring report registered, write-back index, ring positions in the data path, bitmap walk on the scrub position | 14,158 | 4,215 | 7 | 0 | 86.83 / 79.40 | 104.88 / 98.65 |

Run 3 is the best and the last, after three attempts that missed both clocks. Neither clock is met. clk_core reaches 81 % of its 107 MHz target on seed 1 and passes its working 80 MHz on seed 1 only. clk_sram reaches 66 % of 160 MHz and does not reach its working 120 MHz.

Causes, from the critical paths:

- Run 1, clk_sram: the command ring EBR without output register (4.26 ns clock to output) into each copy's entry decoder, 10.9 ns. clk_core: the synchronized confirmation pointers through the ring room arithmetic, the write acceptance, the burst close and the entry length subtraction into the entry encoder, 15.1 ns.
- Run 2, clk_sram: a copy's idle decision through the command ring upset flag, its vote and the upset report priority, 10.2 ns. clk_core: the read buffer valid through the record decision, the voted word source and the header encoder into the record register, 12.3 ns.
- Run 3, clk_sram (9.53 ns, 2.92 ns logic and 6.62 ns routing): the write ring EBR output through the (72,64) decoder (syndrome in five levels, correction and the double-error flag) into the registered ring word, 13 levels. clk_core (11.52 ns, 2.93 ns logic and 8.59 ns routing): a copy's record state through the read buffer valid, the record decision and the word-load vote into the record word multiplexer, into which synthesis merged the payload decoder, 15 levels.

Routing takes two thirds of every critical path. The copies are not held in their floorplan regions out of context, so the votes between copies run across the unit.

Not tried: the ring word and the SRAM read word decoded in two clocks (syndrome registered, then correction), which takes the run 3 clk_sram path apart; the record word multiplexer selected by the voted record state, with only the load enable from the decision; the floorplan regions.

Run 1 halved the LUT count, but the unit stays near 14,000 LUT4 against the 5,000 to 6,000 that the device leaves it. Each copy of `nic_buffer_manager_copy` takes about 1,960 LUT4 and each copy of `nic_sram_ctrl_copy` about 1,090. The copies vote their whole state in their feedback and compute a disagreement parity over it (about 1.7 LUT4 a state bit, for about 235 bits in each kind of copy), and each decodes its stream codewords. The data path takes 3,606 LUT4 (six (72,64) decoders, three narrower ones, the encoders, the queue of sends and the record and DQ multiplexers), and the read buffer's six FIFO copies 1,296.

## Not run or not met

- Timing is met on neither clock. Seeds 3 and 4 were not run.
- The LUT count is more than twice the unit's share.
- No core reset in the middle of traffic, no control-frame fallback to another port, no port going down, no upset in a flip-flop, no double error in the SRAM or the bitmap, no nearly full bitmap and no full read buffer were simulated.
- The SRAM model is a cycle model at `clk_sram`, not a timed model at `sram_clk`, so the clock phase and the bus turnaround are checked only in cycles.
