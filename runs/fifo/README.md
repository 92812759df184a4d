# Dual-clock FIFO: out-of-context area and timing

## Runs

`dc_fifo` is synthesized, checked with `scripts/tmr_check.py` and placed and routed alone, out of context, on the LFE5U-85F (speed 8, CABGA756) by `runs/fifo/ooc.sh`. The script repeats the commands of `make ooc` with the parameters of each configuration (`read_slang -G`) and a clock file that holds both clocks:

```
ctx.addClock("clk_write", 200)
ctx.addClock("clk_read", 200)
```

200 MHz is the link clock (150 MHz) with a third of margin. The Ethernet FIFOs need 167 MHz. The "before" runs read a copy of the library as it was before this change (`RTL_DIR`).

| Configuration | Version | Placer | LUT | FF | clk_write seed 1 / 2 | clk_read seed 1 / 2 |
|---|---|---|---|---|---|---|
| 512 x 72 EBR, commit | before | heap | 912 | 615 | 163.4 / 157.6 | 156.7 / 156.8 |
| 512 x 72 EBR, commit | after | heap | 1,384 | 441 | 187.3 / 182.3 | 225.5 / 216.1 |
| 512 x 72 EBR, commit | before | static | 912 | 615 | 160.5 / 165.2 | 163.1 / 184.5 |
| 512 x 72 EBR | before | heap | 637 | 555 | 155.6 / 168.4 | 172.1 / 157.8 |
| 512 x 72 EBR | after | heap | 1,018 | 381 | 207.9 / 208.9 | 204.2 / 212.7 |
| 512 x 72 EBR | before | static | 637 | 555 | 168.2 / 175.3 | 178.9 / 183.2 |
| 16 x 72 distributed | before | static | 483 | 357 | 195.2 / 186.2 | 208.0 / 204.5 |
| 16 x 72 distributed | after | static | 618 | 273 | 238.5 / 232.1 | 232.4 / 232.6 |
| 64 x 72 distributed | after | static | 1,388 | 345 | 180.4 / 175.1 | 189.2 / 209.4 |

Frequencies are in MHz as nextpnr reports them after routing. LUT counts every TRELLIS_COMB, the carry and RAM cells included. The static placer did not converge for the after versions of the two EBR configurations (seed 1 still placing after 45 minutes on a loaded machine, stopped), so these two configurations were run with the heap placer, before and after alike. The "before" run of the 64-deep configuration did not finish either and has no entry.

## Changes

The flip-flop count fell by 174 (commit) and 174 (plain). Each copy now synchronizes only the Gray pointer of the copy with the same letter on the other side, and every copy votes the three synchronized values. This keeps the rule that all copies act on the same sample, with one synchronizer chain per copy instead of three, and no logic ahead of the first stage. The netlist check passes on every configuration (`tmr_check: PASS`).

The full flag of the writer and the stored flag of the reader are now registers in the voted state, prepared a clock ahead. The compare runs between the voted pointer and a registered copy of the other side's pointer (and that pointer less one, taken a clock later), so no adder lies between the vote and the flag. The flags are therefore late by one or two clocks but never early, and a word written into an empty FIFO reaches `read_valid` one read clock later than before.

In the first version the full compare still ran through the level subtractor's carry chain. abc9 found that the XOR of the compare equals the sum bit inside the CCU2C of `pointer - read_pointer` and reused it. The levels are now taken from each copy's own state register rather than the voted state, which removes the shared term. An upset in one copy's pointer then shows in that copy's level for one clock, as an upset in its registered other-side pointer did before.

A new parameter `LEVEL` (default 1) ties both level outputs to zero and removes their subtractors. The distributed storage carries `ram_style = "distributed"`, because yosys had put the 64 x 72 array into 2 EBR.

Remaining critical path of clk_write, commit, heap seed 1 (5.34 ns, 1.75 ns logic, 3.59 ns routing): from `write_side.copy_b.state` through the vote in copy_a, the pointer increment, the pointer mux and the committed mux back to the state register.

## Open

The LUT count rose by about half in the EBR configurations (LUT4 cells 700 to 1,088 in the commit FIFO), which is against the aim of this change. Each flag now needs two compares and a mux, the step and hold pointers are muxed after the adder instead of feeding the adder, and the vote outputs are used by more functions, which abc appears to duplicate. This has not been analysed cell by cell. The write clock of the commit FIFO meets 167 MHz but not 200 MHz.

## Tests

`tb/unit/common/run.sh` passes all 19 steps, with every FIFO configuration and a new one with `LEVEL=0` (64 deep, distributed, commit). Two planted bugs were each seen to fail it, on copies of `rtl/common` given through `RTL_DIR`:

| Planted bug | Result |
|---|---|
| full flag after a write compared with the limit instead of the limit less one | fifo_512_commit: write level above depth, 16,307 errors, FAIL |
| stored flag after a fetch compared with the write pointer instead of the write pointer less one | fifo_512_commit and fifo_1k_outreg_fast_reader: read level above depth, words read from an empty FIFO, FAIL |

The testbench does not inject upsets into the copies, so the correction by the vote is not exercised in simulation.
