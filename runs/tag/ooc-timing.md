# Tag engine out-of-context timing

The tag engine alone (`tag_engine`, 4,096 tags, all three tables at full size) was synthesized with yosys and placed and routed with nextpnr-ecp5 0.11.1 out of context, with the tag clock constrained to 120 MHz (the 90 MHz tag clock with a third of margin). The target is not met. The best result is 89.46 MHz, just short of the 90 MHz functional clock.

Command, from the repository root, with a file list of the unit's sources (`rtl/nic_pkg.sv`, `rtl/common` SECDED, voter, synchronizer and EBR wrappers, `rtl/tag/*.sv`):

    make ooc OOC_TOP=tag_engine OOC_CLOCK=clk_tag OOC_MHZ=120 RTL_LIST=<list> FLOW_BUILD=build/tag

Seed 1, static placer, `--85k --package CABGA756 --speed 8 --out-of-context`. No region constraints were applied, so the three copies and the EBR columns were placed freely.

## Runs

| Run | Change | Fmax (routed) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| 1 | first version | 69.96 MHz | 9,541 | 1,760 | 32 |
| 2 | request word staged and decoded into copy registers, free-tag count kept as a register | 79.10 MHz | 10,198 | 1,865 | 32 |
| 3 | one adder for each counter, with the change of the cycle | 85.11 MHz | 10,650 | 1,862 | 32 |
| 4 | scanner time-out test on the stored bits, CHECK registers the elapsed time and DECIDE compares | 89.46 MHz | 10,395 | 1,895 | 32 |

## Cause

In run 1 the arbitration decided on the request stream head through a 72-bit SECDED decoder, and the free-tag total was a sum of four terms compared with the reserve, all in front of the grant multiplexers. Runs 2 and 3 moved the decode to a staging register and replaced the sum by a counter. Run 3 was then limited by the scanner's time-out test, which subtracted and compared after the correction of the word. Run 4 uses the stored bits there.

The critical path of run 4 is the CHECK stage of the pipeline:

    clk-to-q  0.74  0.74 Source descriptor_table.column[14].tile.tile.DOA1
    routing   1.90  2.63 Net descriptor_out[57] (71,70) -> (41,68)
    ...       12 logic levels in copy_a (syndrome, correction, ACK and sweep compares, next-state multiplexers)
    setup     0.00 11.18 Source copy_a.state_TRELLIS_FF_Q_227.M

The descriptor output travels 30 columns to the copy, and the copy corrects the word before it compares destination, sequence and incarnation.

## Next steps, not yet done

* Compare the stored bits in CHECK in parallel with the syndrome, and let an entry with any error take the correction write-back only (the ACK is then lost and the packet resent, the EXPIRE is proposed again on the next pass). This takes the correction out of the compare path.
* Decode the ACK fields into copy registers when the ACK holder fills, as is done for the request stage.
* Place each copy next to the EBR columns (the floorplan puts the tag engine on EBR row 46). The run above has no region constraints, and 1.9 ns of the path is the route from the EBR.

## Not checked

Hold time was not reported separately. Only seed 1 was run. The netlist check of the triplication was not run on this netlist.
