# Full-size place and route, first attempt: the design does not fit

The first integrated `nic_top` (every unit at full size, commit of the integration below) was synthesized with `make synth` (yosys 0.69, read_slang --keep-hierarchy, synth_ecp5) and handed to nextpnr-ecp5 0.11.1 for the LFE5U-85F-8BG756:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json nic_top.json --lpf constraints/nic.lpf \
        --placer static --seed 1 --report report.json -l pnr.log -q

Synthesis took 43 min of wall time (1,729 s of CPU) on a loaded machine. Packing finished and the I/O cell check passed (`170 of 184 pins checked, 0 problems`), but the logic is three times the device:

    Info:           TRELLIS_FF:   64112/  83640    76%
    Info:         TRELLIS_COMB:  257751/  83640   308%
    Info:         TRELLIS_RAMW:     288/  10455     2%
    Info:               DP16KD:     110/    208    52%
    Info:              EHXPLLL:       3/      4    75%
    Info:           TRELLIS_IO:     184/    365    50%

nextpnr does not refuse an over-full device. The static placer ran 113 iterations in 5.4 min with the overlap stuck at `COMB=99.6%, FF=98.5%, RAM=94.1%`, and the run was stopped there, because no legal placement exists. There is therefore no placement picture, no Fmax and no hold figure from this run.

## Cause

LUT4 after synthesis, summed over the instances of each module (yosys `stat`), 218,815 LUT4 and 14,364 CCU2C in all:

| Module | Instances | LUT4 | CCU2C | Requirements' estimate (LUTs) |
|---|---|---|---|---|
| nic_link_copy | 24 | 57,840 | 5,736 | 8,800 for eight links |
| nic_packetizer_copy | 3 | 29,787 | 1,260 | 3,500 |
| single data paths outside the copies | | 25,643 | 114 | |
| nic_counter_bank_copy | 21 | 20,742 | 2,400 | |
| dc_fifo write and read copies | 246 | 29,697 | 2,349 | |
| tag_control_copy | 3 | 9,393 | 333 | 8,000 |
| nic_eth_tx_copy and nic_eth_rx_copy | 24 | 14,940 | 756 | 14,400 for four ports |
| nic_filter_copy | 3 | 7,377 | 291 | 3,500 |
| nic_regs_copy and nic_upset_log_copy | 6 | 11,547 | 516 | 2,500 |
| nic_buffer_manager_copy and nic_sram_ctrl_copy | 6 | 9,440 | 489 | 3,000 |

Three things dominate. Every copy of a triplicated unit carries wide counters (a 32-bit counter with its voter, increment and disagreement compare costs about 120 LUT4 a copy), and the register map has several hundred of them. The 41 dual-clock FIFOs cost about 720 LUT4 each in pointer copies alone. The links and the packetizer keep data-path work (character decode, header checks, per-link slot state) inside the copies, where it is built three times.

## Fix that follows

Counters leave the copies: each unit hands three copies of an increment to one counter bank per domain that keeps the counts in SECDED EBR and updates them by read-modify-write, so a counter costs EBR bits instead of triplicated flip-flops. The FIFOs that only carry upset reports and counter increments become one shared crossing per domain. The link and packetizer copies keep only the state that decides (FSM state, pointers, sequence numbers) and move decoders and comparators that work on codewords to the single data path, where a codeword register protects the result. Each unit is then re-timed alone before the next full-size run.

## Not run

Routing, timing, hold, the placement picture and the other seeds: none of them exists without a legal placement. The per-unit out-of-context figures are in the units' own run records.

## Second synthesis

The integration was synthesized again after its final changes (commit 2e90edb), in 39 min: 216,046 LUT4, 13,893 CCU2C and 65,089 flip-flops, 303 % of the logic cells, 110 of 208 DP16KD. Packing finished and the I/O cell check passed again. Place and route was not run on it, because the utilisation is still three times the device.
