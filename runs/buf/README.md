# Buffer manager and SRAM controller: first runs

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13. The unit is `nic_buf` (`nic_buffer_manager`, `nic_sram_ctrl`, the two rings and the read buffer).

## Unit test

`sh tb/unit/buf/run.sh` lints in Verilator `-Wall`, Icarus `-g2012` and slang (all clean) and runs `tb_nic_buf` in Verilator (about 20 s for 9.2 ms of simulated time, 90 s with the build):

    ready after 8737993750000 ps (699039 core clocks)
    sram reset at 8765203545000 ps with 1 commands and 14 words not confirmed, state 2
    sram reset at 8777553051000 ps with 4 commands and 32 words not confirmed, state 3
    sram reset at 8790760856000 ps with 2 commands and 16 words not confirmed, state 2
    records 200 DATA, 32 control, 0 aborted; sram words written 1051293, read 3540
    upset reports: sram read 2, scrub 1, double free 1
    PASS tb_nic_buf

State 2 is a write burst and state 3 a read burst, so the resets cut bursts of both kinds, and every record still matched its reference word for word.

The first runs failed in the testbench, not in the RTL: inputs changed in the same edge in which the design sampled them (records shifted by one word), a static queue inside an `always` block collected every record, and a slot was taken twice from one offer. Inputs are now registered after each edge and the offer is taken at the falling edge.

## Planted bugs

`sh tb/unit/buf/plant.sh` copies `rtl/buf`, plants one fault and requires `run.sh` to fail. All six were caught:

| Fault | Caught by |
|---|---|
| an sram reset restarts at its own position instead of the oldest unconfirmed command | record of tag 76, payload word wrong |
| SRAM words reach the read buffer uncorrected | read buffer upset report, record mismatch |
| sequence bytes of header word 1 swapped | record of tag 1, word 2 |
| FREE of a free slot not reported | slots in use 0, expected 1 |
| read burst one word short | record of tag 1, word 30 |
| a signal left unused | Verilator lint |

## Netlist check of the triplication

`scripts/tmr_check.py` on the synthesized `nic_buf` first reported 473 failures. Their causes, and the fixes:

- Each copy voted the three valid bits of the read buffer, whose valid logic is combinational in the FIFO copies, so the three copies shared those LUTs. Every triplicated input is now taken copy to copy (`COPY` parameter).
- The sram copies took the voted `rst_ring` synchronously. Each copy now takes its own chain of the ring reset, and the read buffer takes `rst_core` on both sides.
- One register of the read word fed all three copies. Each copy now registers `sram_dq_in` for its own scrub check.
- The command ring's read multiplexer was shared. Each sram copy now reads its own replica of the ring.

| Run | Protected bits | Failures |
|---|---|---|
| summary update through one decoder | 1367 | 473 |
| copy-to-copy inputs, own ring reset chains | 1433 | 65 (command ring multiplexer, read buffer reset) |
| command ring replicas, read buffer on the core reset | 1433 | 0 |

## Resources and timing, out of context

Commands: `TOP=nic_buf RTL_LIST=tb/unit/buf/files.f OUT_DIR=build/buf/ooc yosys -c flow/synth.tcl`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pre-pack clock.py --placer static --seed 1` with `ctx.addClock("clk_core", 107)` and `ctx.addClock("clk_sram", 160)`. The `ooc` target of `flow/flow.mk` takes one clock only, so the commands were run by hand.

| Run | LUT4 | FF | EBR | DPR16X4 | clk_core MHz (107) | clk_sram MHz (160) |
|---|---|---|---|---|---|---|
| first | 41738 | 5335 | 6 | 18 | not routed | not routed |
| summary update through one decoder | 37136 | 5395 | 6 | 18 | 40.30 | 76.15 |
| copy-to-copy inputs, own ring reset chains | 31761 | 5565 | 6 | 18 | 41.22 | 68.60 |
| command ring replicas, read buffer on the core reset | 31978 | 5565 | 6 | 54 | 41.16 | 79.96 |

The first summary update wrote a 512-bit vector at a variable index, which synthesized as shifters. Each `nic_buffer_manager_copy` still takes about 6,000 LUT4 (the 512-bit summary with its voters and its search, and the voter disagreement check over 735 state bits), against 3,000 for the whole unit in the requirements' estimate. Both clocks fail by a wide margin. The core's critical path runs from the bitmap EBR through each copy's decoder, the search for a clear bit and the summary update (25 logic levels), and the sram clock's from the voted issue pointer through the command ring, its decoder and the burst state machine (16 levels). Neither path is pipelined yet.

## Not run or not met

- Timing is not met on either clock. Only seed 1 was run.
- The LUT count is far above the estimate.
- No core reset in the middle of traffic, no control-frame fallback to another port, no port going down, no upset in a flip-flop, no double error in the SRAM and no full read buffer were simulated.
- The SRAM model is a cycle model at `clk_sram`, not a timed model at `sram_clk`, so the clock phase and the bus turnaround are checked only in cycles.
