# Whole design after the area rework: still too large to place

The first integration needed 303 % of the device's logic cells (`runs/fullsize-1`). Every unit was then rebuilt so that its copies hold only the state that decides, counters moved into SECDED EBR banks, the dual-clock FIFO was rebuilt, and each copy took a reset of its own. The units were measured alone, integrated, and synthesized as a whole with the project flow (yosys 0.69, `read_slang --keep-hierarchy`, `synth_ecp5`, `make synth`), with every unit instance of `nic_core` kept as a module so that the statistics show each unit with its single data path. `scripts/fit_check.py` compares the result with the LFE5U-85F:

    logic cells    110523 of  83640   132.1 %  OVER
    flip-flops      45916 of  83640    54.9 %
    DP16KD            128 of    208    61.5 %
    EHXPLLL             3 of      4    75.0 %
    fit_check: the design does not fit the device

Logic cells are LUT4 plus two for every CCU2C, as nextpnr counts TRELLIS_COMB. Synthesis took 20 min of wall time alone and about 19 min inside the CI run. Packing (`make pack`) passed with every pin's I/O cell checked (`check_io_cells: 170 of 184 pins checked, 0 problems`). Place and route was not run: a device at 132 % has no legal placement, and `make fullsize` now stops at the fit check.

## Before and after

| Unit | Instances | Logic cells, first integration | Logic cells now | Per instance now | Requirements' estimate (LUTs, all instances) |
|---|---|---|---|---|---|
| LVDS link with its FIFO | 8 | about 90,000 | 24,400 | 3,050 | 8,800 |
| Ethernet port with its FIFOs | 4 | about 37,000 | 19,478 | 4,869 | 14,400 |
| packetizer and scheduler | 1 | about 30,000 | 19,433 | | 3,500 |
| tag engine with its FIFOs | 1 | about 12,000 | 12,105 | | 8,000 |
| register port, upset log, channels | 1 | about 19,000 | 10,456 | | 2,500 + 2,800 |
| counter banks and port count crossing | 4 | about 25,000 | 8,613 | | |
| buffer manager and SRAM controller | 1 | about 15,000 | 6,780 | | 3,000 |
| duplicate filter | 1 | about 10,000 | 5,810 | | 3,500 |
| clocks, resets and glue | | | 3,448 | | |
| whole design | | 243,832 (216,046 LUT4 + 13,893 CCU2C) | 110,523 (96,251 LUT4 + 7,136 CCU2C) | | 46,500 |

The first-integration column is taken from the per-module statistics of `runs/fullsize-1` and is approximate where single data paths were flattened into `nic_core`. The figures of this table come from the synthesis of commit 0e7c4a2 in the CI run from a fresh clone (`make test`, 22 min, `19 passed, 0 failed` with three listed misses).

The CI run of commit c6aec57, after the packetizer's write address gained a register, gives 110,580 logic cells (132.2 %) and 45,942 flip-flops. The CI run of commit 0398cb6, after the link's arrival time, the PHY link decoder, the retimed buffer manager and the faster packer, gives 111,022 logic cells (132.7 %) and 46,680 flip-flops.

## Cause

Every unit is two to six times its estimate. What is left is mostly the price of voted feedback: every triplicated bit costs a flip-flop, a voter LUT and its share of next-state logic in each of three copies, and the units' own records measure 145 to 450 voted bits a copy (runs/link, runs/eth, runs/pkt, runs/regs). The single data paths add SECDED syndrome trees and CRC engines that yosys maps into about 1.5 times the LUTs a hand count gives. Three well-founded attempts have now missed the fit (the first integration, the rebuild of every unit, and a second pass on the link, the Ethernet port and the register port, which saved 2,200, 1,200 and no cells), so the fit stays a listed miss with this figure.

The largest remaining steps, none built:

- a packetizer whose path state machine (about 1,500 logic cells a copy) is split into smaller sequenced engines;
- one DELAYF trainer a side instead of one a link (about 2,100 logic cells, needs new link ports);
- narrower pending counts for counters that take one event a clock, and a one-word handshake instead of a 4-word FIFO in each report channel (about 1,000 logic cells together);
- `dc_fifo` options that drop upset outputs and levels nobody reads (about 530 logic cells).

Together these are about 10 % of the device, so the fit needs a further change of structure beyond them, for example fewer voted bits through time-shared control of the eight links and the four ports.

## Not run

Place and route, timing, hold, the placement picture, the region check of the placed copies, and the other seeds: none of them exists without a design that fits.
