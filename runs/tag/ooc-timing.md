# Tag engine out-of-context timing

The tag engine alone (`tag_engine`, 4,096 tags, all three tables at full size) was synthesized with yosys and placed and routed with nextpnr-ecp5 0.11.1 out of context, with the tag clock constrained to 120 MHz (the 90 MHz tag clock with a third of margin). The target is not met after five attempts beyond the first engineer's four. Run 10 reached 102.62 MHz and 102.41 MHz on seeds 1 and 2, the best result so far, and the current RTL reaches 101.67 MHz and 101.87 MHz (run 11, `README.md` in this folder). Run 6 reached 102.54 MHz on seed 1. That clears the 90 MHz functional clock by 14 %, not the third of margin that the target asks for.

Runs 1 to 4 used the `ooc` target of the flow, seed 1, static placer, no region constraints:

    make ooc OOC_TOP=tag_engine OOC_CLOCK=clk_tag OOC_MHZ=120 RTL_LIST=<list> FLOW_BUILD=build/tag

Runs 5 to 10 synthesize the same way (`flow/synth.tcl`, file list of `rtl/nic_pkg.sv`, the SECDED, voter, synchronizer and EBR sources of `rtl/common` and `rtl/tag/tag_pkg.sv`, `tag_control_copy.sv`, `tag_datapath.sv`, `tag_engine.sv`) and run two seeds side by side, with the floorplan script as a pre-place step:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json tag_engine.json \
        --pre-pack clock.py --pre-place flow/floorplan/tag_engine.py --placer static --seed N

where `clock.py` holds `ctx.addClock("clk_tag", 120)`. Runs marked "none" leave out `--pre-place`. LUT4 and FF are the yosys counts of the whole engine, EBR the DP16KD count.

## Runs

| Run | Change | Floorplan | Fmax seed 1 | Fmax seed 2 | LUT4 | FF | EBR |
|---|---|---|---|---|---|---|---|
| 1 | first version | none | 69.96 MHz | | 9,541 | 1,760 | 32 |
| 2 | request word staged and decoded into copy registers, free-tag count kept as a register | none | 79.10 MHz | | 10,198 | 1,865 | 32 |
| 3 | one adder for each counter, with the change of the cycle | none | 85.11 MHz | | 10,650 | 1,862 | 32 |
| 4 | scanner time-out test on the stored bits, CHECK registers the elapsed time and DECIDE compares | none | 89.46 MHz | | 10,395 | 1,895 | 32 |
| 5 | CHECK compares stored bits beside the syndromes, an entry with an error gets the correction only, ACK fields decoded into copy registers when the holder fills, incarnation compare added | none | 81.78 MHz | | 10,289 | 2,105 | 32 |
| 5 | as above | strips | 79.00 MHz | 79.20 MHz | 10,289 | 2,105 | 32 |
| 6 | reserve test kept as a flag, FIFO room registered in the copies | strips | 102.54 MHz | 97.70 MHz | 10,892 | 2,114 | 32 |
| 6 | as above | none | 99.48 MHz | | 10,892 | 2,114 | 32 |
| 7 | as run 6 | blocks | not placed | | 10,892 | 2,114 | 32 |
| 8 | pick registered a cycle ahead of the grant, EBR tiles placed by the script | blocks | not routed | not routed | 10,460 | 2,123 | 32 |
| 9 | as run 8 | strips | 102.09 MHz | 100.24 MHz | 10,460 | 2,123 | 32 |
| 10 | three reset wires, the data path resets from their vote | strips | 102.62 MHz | 102.41 MHz | 10,511 | 2,123 | 32 |
| 11 | ACK FIFO flush input, stale carry, no resend event, scanner time-out test off the proposal tag and the scan address | strips | 101.67 MHz | 101.87 MHz | 10,762 | 2,195 | 32 |

"Strips" are the rectangles now in `flow/floorplan/tag_engine.py`, all spanning columns 22 to 111: copy C on rows 29 to 35, copy A on rows 38 to 44, the EBR tiles on row 46, the data path on rows 47 to 50 and copy B on rows 51 to 57. From run 8 on the script places the 32 EBR tiles itself, the descriptor table nearest the centre spine, then the timer table and the free list. "Blocks" were compact rectangles of 36 by 20 tiles: copy A at columns 28 to 63 and rows 25 to 44, copy B at columns 66 to 101 on the same rows, copy C at columns 47 to 82 and rows 48 to 67, and the data path at columns 22 to 44 and rows 47 to 62.

## Cause and fix

In run 4 the CHECK stage decided on corrected fields: the descriptor EBR output travelled 30 columns to the copy, which corrected the word and then compared destination, sequence and incarnation before the next-state multiplexers (12 levels). Run 5 registers the syndromes and the compares of the stored bits in parallel, and DECIDE acts only on a word without errors. A word with an error is written back corrected and nothing else happens (the ACK is lost and the packet is resent, the EXPIRE is proposed again). A retire sweep restarts its count after such an EXPIRE, because the entry may already have been counted. The Murphi model has the same rule, and its planted fault CE-SWEEP-UPSET shows the sweep failing without the restart.

With CHECK out of the way, run 5 was limited by the arbiter: the voted free-tag count went through a 13-bit comparator, the round-robin pick and the grant into the next-state multiplexers.

    clk-to-q  0.40  0.40 Source copy_b.state_TRELLIS_FF_Q_399.Q
    ...       carry chain of the reserve comparison, ready, pick, grant (copy_a, 9 levels)
    routing   2.09 10.43 Net copy_a.next_LUT4_Z_61_D[2] (34,49) -> (66,54)
    setup     0.00 12.23 Source copy_a.state_TRELLIS_FF_Q_404.M

Run 6 keeps the reserve test as a flag that is updated with the same change as the count, and registers the FIFO room signals in each copy, which needed room for two words in the spec because the room is a cycle old. The strips of run 5 made the copies 90 columns wide, and the routes inside a copy grew (1.87 ns from column 102 to 69), so the strip floorplan was slower than none.

Run 6 was then limited by the queue and reserve readiness, the pick and the grant again, now with 9 levels and 7.5 ns of routing inside copy C:

    clk-to-q  0.40  0.40 Source copy_b.state_TRELLIS_FF_Q_41.Q   (queue_count)
    routing   1.13  1.53 Net state[591] (59,51) -> (59,35)
    ...       ready, pick, grant, tag multiplexer (copy_c)
    setup     0.00  9.75 Source copy_c.state_TRELLIS_FF_Q_308.M  (tag)
    2.22 ns logic, 7.53 ns routing

Run 7 tried compact blocks to shorten the routes inside a copy, and run 8 registers the pick in the cycle before the grant, so the grant reads a registered requester and no arbiter. A picked requester stays ready until its grant, except for the pop of a resend in its cycle 5, which the pick allows for, and the FIFO room, which now counts three words. RETIRE is followed by one cycle without a grant, and a requester that finds the pipeline idle waits one cycle more. ACK every five cycles and ALLOC every three are kept, because the ACK decode may now happen at the end of cycle 3 and the request stage is refilled in ALLOC's cycle 1. The Murphi model was changed to grant only what was picked a cycle before, and its planted fault CE-PICK-POP shows the queue test is needed.

Neither block run gave a figure (see below), so run 9 put run 8's RTL back on the strips. Registering the pick removed the arbiter from the critical path but gained little, because the next paths were nearly as long:

    seed 1
    clk-to-q  0.72  0.72 Source timer_table.column[1].tile.tile.DOB0
    routing   3.13  3.85 Net scan_out[4] (89,46) -> (44,31)
    ...       12-bit subtract and compare of the scanner's time-out test, proposal multiplexers (copy_c)
    setup     0.00  9.80 Source copy_c.state_TRELLIS_FF_Q_33.DI      (proposal_tag)
    2.97 ns logic, 6.82 ns routing

    seed 2
    clk-to-q  0.40  0.40 Source copy_a.state_TRELLIS_FF_Q_312.Q     (descriptor_syndrome)
    ...       single and double error decode in DECIDE, sweep restart, sweep counter (copy_b)
    routing   1.66  8.31 Net copy_b.next_LUT4_Z_30_D_LUT4_D_Z[4] (74,56) -> (46,54)
    setup     0.00  9.98 Source copy_b.state_TRELLIS_FF_Q_54.M       (sweep_left)
    2.05 ns logic, 7.92 ns routing

The remaining cause is routing inside and between the 90-column strips (7 to 8 ns of every critical path) on top of 8 to 10 logic levels behind the voters. The next fixes, not yet made, are these. The scanner reads every other cycle, so its time-out and error tests can be registered in the odd cycle before the proposal is written, which changes the scanner's timing in the specification and the model. The sweep restart can be applied from a registered flag in cycle 5, because the sweep cannot end while the EXPIRE is in the pipeline. The strips can be shortened toward the 72 columns of the EBR tiles, with copy C moved next to the row.

## Three reset wires

Run 10 gives `rst_tag` one wire per copy (copy A bit 0, B bit 1, C bit 2), and the data path's only reset (the prefetch queue) takes the vote of the three in one LUT. The copies are unchanged at 3,045 LUT4 each. The single part of the engine went from 1,325 to 1,376 LUT4 and from 169 to 219 PFUMX, which is abc's mapping and not new logic: with the datapath reset tied to `rst_tag[0]` instead (no vote) it was 1,341, and eight equivalent ways of writing the one vote gave totals from 10,478 to 10,560 LUT4. The placement of the vote with the smallest total (inside `tag_datapath`, 10,478) ran at 102.22 and 100.01 MHz, so the vote stays in `tag_engine`. In `tag_unit` the engine's single part and the FIFO tops came to 1,412 LUT4 against 1,469 before, and the whole unit to 11,231 LUT4 and 507 CCU2C against 11,693 and 525, mostly from the smaller FIFOs.

The critical path of seed 1 now runs from `copy_b.state` through the vote and the carry chain of the time-out compare in copy C (`timed_out`) to `copy_c.state`, 2.59 ns logic and 7.16 ns routing.

## Failed and unchecked

Run 7 first used blocks of 28 by 18 tiles, 84 % full, and the static placer did not converge (COMB overlap still 32 % after 2,000 iterations). With 36 by 20 tiles the RAM overlap stayed at 34 % (11 of the 32 EBR tiles) for 10,000 iterations, because the placer does not spread tiles along a one-row region. Both were stopped, and the script now places the EBR tiles itself. Run 8 then placed in about four minutes but did not finish routing in 30 minutes (3,400 arcs left) and was stopped. The blocks bring all three copies' 412 state bits to the final voters in one corner and the EBR data across the width of the row, which the strips spread over many columns.

A first floorplan with strips of 74 columns by 6 rows and the packer's carry-chain cells left to the data-path region never legalized: the static placer stayed in strict legalisation for over 15 minutes, and the heap placer made no progress either. The carry cells that nextpnr adds (`$nextpnr_CCU2C_*`) have no hierarchical name, so the script now gives them the region of their chain, found through the carry nets. With strips and the EBR tiles placed by the script a seed takes about 7 minutes on the shared host.

Hold time was not reported separately. The full-chip flow was not run with the floorplan, and the tag engine is not yet in `nic_top`. The paths from the Ethernet ports' ACK FIFOs (read side in the tag clock, placed near the ports) into the engine's ACK holder and back to the FIFOs' read copies are not in the out-of-context run and will be long in the full chip.
