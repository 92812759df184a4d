# Duplicate filter out-of-context timing

The duplicate filter alone (`nic_filter`, 1,024 windows, 512-entry acknowledgment queue) was synthesized with yosys and placed and routed with nextpnr-ecp5 0.11.1 out of context, with the core clock constrained to 107 MHz (the 80 MHz core clock with a third of margin). The last run meets it on all four seeds tried.

Command, from the repository root:

    make ooc OOC_TOP=nic_filter OOC_CLOCK=clk_core OOC_MHZ=107 RTL_LIST=tb/unit/filter/files.f FLOW_BUILD=build/filter/run4

Static placer, `--85k --package CABGA756 --speed 8 --out-of-context`. Seeds 2 to 4 were placed and routed from the same netlist with the same options and `--seed n`. No region constraints were applied, so the three copies, the window table and the queue were placed freely.

## Runs

| Run | Change | Fmax (routed, seed 1) | LUT (TRELLIS_COMB) | FF | DP16KD |
|---|---|---|---|---|---|
| 1 | first version | 78.25 MHz | 10,985 | 2,353 | 7 |
| 2 | syndromes registered before correction in every copy, data path corrects with the voted syndromes of the copies | 96.48 MHz | 10,209 | 2,518 | 7 |
| 3 | SYN restart and window offset decided a stage earlier, HELLO request word taken in two stages | 105.27 MHz | 9,855 | 2,632 | 7 |
| 4 | single-error flags from a constant table of the syndrome | 113.52 MHz | 9,927 | 2,632 | 7 |

## Cause

In run 1 each copy decoded the window table output, the record word and the queue entry in the clock in which it used them, so a path ran from the EBR output through a full (72,64) decode into the next-state multiplexers:

    clk-to-q  0.74  0.74 Source window_table.column[0].tile.tile.DOA9
    ...       9 logic levels in copy_a (syndrome, error vector, correction, next-state multiplexers)
    setup     0.00 12.78 Source copy_a.state_TRELLIS_FF_Q_172.DI
    2.76 ns logic, 10.02 ns routing

Run 2 registers the syndrome in each copy and corrects the held word in the next clock. The record intake takes a word every second clock for this, and the data path corrects the window and queue words with the voted syndrome registers of the copies instead of decoders of its own. The worst path then went from the SYN and incarnation tests through the restart multiplexer into the 24-bit window compare. Run 3 decides the restart and the effective offset in the CLASSIFY stage. Its worst path ran from a registered syndrome through the 72 column compares and their OR to the single-error flag, with 7 ns of routing between the copies. Run 4 takes the flag from a 256-entry constant table of the syndrome, which maps to a few LUT levels.

The worst path of run 4 is the record load enable, from a copy's transfer decision through the data path voter to the record word register:

    clk-to-q  0.40  0.40 Source copy_a.state_TRELLIS_FF_Q_513.Q
    ...       8 logic levels (transfer decision in copy_b, datapath_vote, record word multiplexer)
    setup     0.00  8.81 Source record_word_TRELLIS_FF_Q_13.M
    1.85 ns logic, 6.96 ns routing

## Seeds, run 4

| Seed | Fmax | Setup slack | Hold slack |
|---|---|---|---|
| 1 | 113.52 MHz | 0.536 ns | 0.359 ns |
| 2 | 116.46 MHz | not computed | not computed |
| 3 | 116.25 MHz | not computed | not computed |
| 4 | 116.85 MHz | not computed | not computed |

The summary script computes slacks from the SDF and routed netlist, which were written for seed 1 only. For seeds 2 to 4 the table gives nextpnr's own Fmax.

## Netlist check of the triplication, run 4

`scripts/tmr_check.py build/filter/run4/ooc/nic_filter/nic_filter.json --top nic_filter` checks 761 protected bits and passes all of them. It also reports 72 failures, one for each bit of the single record word register in the data path. That register holds a codeword and feeds all three copies, so its output net carries the input port names of the three copies, and the script reads them as a merged flip-flop. The same report will appear for every single codeword register that feeds a triplicated consumer.

## Not checked

No region constraints were used. Hold slack was computed for seed 1 only. The LUT count is far above the 3,500 of the requirements' estimate, mainly because every copy corrects the record word, the window entry and the queue entry for itself and votes about 480 bits of its own state.
