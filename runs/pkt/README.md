# Packetizer out-of-context runs

`nic_packetizer` (eight links, 2,048 descriptors, 1,024 destinations, all
memories at full size) was synthesized alone with yosys 0.69 (`read_slang
--keep-hierarchy`, `synth_ecp5`) and placed and routed with nextpnr-ecp5
0.11.1 out of context on the LFE5U-85F, speed 8, CABGA756. The core clock is
constrained to 107 MHz, the 80 MHz working clock with a third of margin:

    TOP=nic_packetizer RTL_LIST=tb/unit/pkt/files.f OUT_DIR=build/pkt yosys -c flow/synth.tcl
    nextpnr-ecp5 --json build/pkt/nic_packetizer.json --out-of-context --85k --package CABGA756 --speed 8 \
        --sdc runs/pkt/nic_packetizer_ooc.sdc --seed 1 --threads 4 --report build/pkt/pnr_report.json

Every run fails the target by about a factor of two and uses about nine times the
requirements' estimate of 3,500 LUTs for the unit. They are first versions,
recorded as the baseline for the work that follows.

| Run | Change | Fmax (routed) | TRELLIS_COMB | LUT4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | first version, 32-bit counters in the unit | 51.63 MHz | 35,794 | 31,984 | 6,986 | 20 |
| 2 | counter increments instead of counters, walk reads without correction, request stream, HELLO steps and probing, flush request register | 51.64 MHz | 35,315 | 32,003 | 6,112 | 20 |
| 3 | table words and the head word checked by syndrome in the copies and corrected by write-back from single correctors, unassigned wait timed into a flag | 55.85 MHz | 34,342 | 31,034 | 6,028 | 20 |

Run 1 log lines:

    Info: 	              DP16KD:      20/    208     9%
    Info: 	          TRELLIS_FF:    6986/  83640     8%
    Info: 	        TRELLIS_COMB:   35794/  83640    42%
    ERROR: Max frequency for clock 'clk_core': 51.63 MHz (FAIL at 107.00 MHz)
    Info: 3.96 ns logic, 15.41 ns routing

The critical path of run 1 ran from a state register of one copy through the
vote, the link mux of the packer, the flush test of the open slots (a carry
chain) and the packer's next-state logic to a fragment ready register of
another copy, 19.4 ns, of which 15.4 ns was routing. The flush test depended
on the packer's choice in the same clock. Run 2 gives the flush its own
request register and computes the ready of the next payload word from
registered flags. Its critical path (19.4 ns, 15.4 ns routing) then ran
through the unassigned-wait test of the packer (a link mux and a 12-bit
subtraction) into the same ready register. One copy was spread from column 8
to column 81 of the die, with single routes of 4 ns, because nothing keeps a
copy together out of context. Run 3 times the unassigned wait one link a
clock into a registered flag, like the flush. Its critical path (17.9 ns,
14.4 ns routing) runs from the voted link through the open slot's fill, the
chunk size test (a carry chain) and the chunk header fields to the final
voter, the (72,64) encoder and the slot write buffer. The chunk's size and
header fields have to be registered a clock before the header is written.

    Info: 	        TRELLIS_COMB:   34342/  83640    41%
    ERROR: Max frequency for clock 'clk_core': 55.85 MHz (FAIL at 107.00 MHz)
    Info: 3.47 ns logic, 14.43 ns routing

Where the LUTs go (yosys, one copy, hierarchy kept, run 1): the vote of the
2,125 state bits takes 2,125 LUT4, fifteen SECDED decoders take about 4,900
(534 for each (72,64) decoder with every output used, 100 to 300 for the
narrow codes), and the copy's own next-state logic 6,013 LUT4 with 512 carry
cells. Every copy decodes every word it decides on, as the triplication rules
require, so the decoders are paid three times. Removing the counters and the
correction of the walk reads (run 2) was balanced by the HELLO steps and the
probing that the filter's interface gives to this unit. Run 3 decides on the
stored bits and the syndromes, as the tag engine does, and corrects a table
word by a write-back from one corrector in the data path followed by a retry.
That took 1,020 LUT4 out of each copy (10,099 to 9,077) and put 1,950 into
the single data path (1,667 to 3,613), 970 fewer in all. The (72,64)
decoders cost less after synthesis than in isolation, because unused outputs
are trimmed. The copy's own next-state logic, its 1,870 voted state bits and
the per-copy decoders of the stream inputs (slot, event, credit, pair, range,
node) are what is left, and meeting the estimate needs a smaller protected
state, not only smaller decoders.

Not yet checked: timing with the floorplan regions, hold, other seeds, and the
netlist triplication check (`scripts/tmr_check.py`) on this unit.

## Smoke test and planted bugs

`tb/unit/pkt/run.sh` passes on run 3's RTL: lint clean in Verilator
(`-Wall`), Icarus and slang, and `tb_nic_packetizer` prints
`PASS tb_nic_packetizer` after 936 fragments (917 delivered, 19 dropped with
their destinations) and 2,290 allocations in 146,965 core clocks.
`tb/unit/pkt/planted.sh` planted six bugs, one at a time, and the smoke test
failed on each with a test error:

| Bug | First error |
|---|---|
| sends ignore the credit limit | link credit held for 2,000 clocks while one destination waited for credit |
| a served destination is put back even when it is in the ring | round-robin: destination 2 served 2 times while 0 waited at 0 |
| a fragment that just fits is split | link 0 event 15 byte 489 differs |
| the credit wait time never expires | DOWN_BY_CREDIT_WAIT reads 0 |
| a peer restart keeps the old session | peer restart did not retire the old session |
| a corrected table word is written back from the stored bits | destination 0 sequence 326, expected 334 |

The credit bug is caught through the credit hold, because the ready ring
still follows the true credit and no sequence number above the limit is sent.
The smoke test does not run at the rated fragment rate, and no reset of the
core domain in traffic, no double error and no upset of a copy's register is
exercised.
