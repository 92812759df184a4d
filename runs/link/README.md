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

## Smoke test

`tb/unit/link/run.sh` lints the unit with Verilator (`-Wall`), Icarus and `read_slang`, compares the 8b/10b and CRC-16 functions of `rtl/link/link_pkg.sv` with the `encdec8b10b` package and `binascii.crc_hqx`, and runs `nic_link_tb` in Icarus behind the project's I/O layer and primitive models. The testbench board serializes fragments through DELAYF and IDDRX2F with a 700 ps phase and a 250 ps edge jitter, reads credit words from the credit lane pin, replays on a count change and after regaining lock, and checks every FIFO word and its check bits against the fragments it sent. The run covers delay training (the eye is found at taps 49 to 96 and the link trains to tap 72, the centre the jitter model gives), one CRC error with exactly one replay, credit hold, a link reset in the middle of a fragment, and a lane lost in the middle of a fragment.

## Planted faults

| Fault planted | Check | Result |
|---|---|---|
| D.7 coded 000111 at negative disparity in `code6_minus` | `check_code_table.py` | 104 mismatches, exit 1 |
| replay marker accepted only when it does not match the count | `nic_link_tb` | 3 replays for one CRC error, fragment 5 sent 4 times, 9 failures |
| commit decision placed after the discard handling (an ordering error made while writing the unit) | `nic_link_tb` | CRC error counted with no replay, 11 failures, exit 1 |
| a dead lane generating no simulation time (testbench error) | `nic_link_tb` | the run never finished; wait loops now fail after a timeout |

The smoke test passes on the committed RTL (`PASS link unit checks`, 48 fragments, 653 FIFO words, one replay for the CRC error, relock after 8,161 link clocks following the link reset and 4,955 following the lane loss, with the reduced training window of the testbench). It runs in about 9 minutes in Icarus. The Python package `encdec8b10b` must be installed for the table check.
