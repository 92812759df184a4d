# Top level: pins, clocks, I/O cells and the flow

These runs prove the flow on `nic_top` with the placeholder `nic_core` (links looped back in their own clock, a count on the RGMII ports, the SRAM address walking). Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Icarus 13, Verilator 5.046, Trellis database of the LFE5U-85F. Commands, with `FLOW_BUILD=build/top`: `make pins-check pack pnr-seeds top-tb`, then `make ooc OOC_TOP=nic_ddr_sync OOC_CLOCK=clk OOC_MHZ=150`.

## Edge clock to both sides

One PLL driving an ECLKSYNCB on each side did not route:

    ERROR: Unable to route edge clock source 'eclk_pll' to pin 's7.ECLKI' using dedicated routing.

PLL B now reaches the right side through an ECLKBRIDGECS and the bridge ECLKSYNCB, which nextpnr promotes to the edge clocks of banks 2 and 3. A bridge with its second input tied low failed on that input (`Unable to route edge clock source '$PACKER_GND_NET' to pin 'br0.CLK1'`), so both inputs take the PLL. A per-bank ECLKSYNCB behind the bridge one did not route either (`'brs' to pin 's3.ECLKI'`), so the right side has one edge clock synchronizer for both banks. The fourth PLL stays free.

## Primitive parameters and hierarchy

With yosys's cell library loaded before read_slang, every primitive instance lost its parameters and nextpnr derived a 25 MHz VCO (`Derived VCO frequency 25.0 MHz of PLL 'pll' is out of legal range [400MHz, 800MHz]`). `flow/ecp5_blackbox.sv` now declares the primitives with their parameters, DP16KD included, and a DP16KD of `ebr_4kx4` keeps its `DATA_WIDTH_A` of 4 through synthesis.

Without `--keep-hierarchy`, read_slang flattened the design before synth_ecp5 saw the `keep_hierarchy` attributes, and `stat` listed one module. With it, 33 `nic_reset_sync_copy`, 6 `nic_ddr_sync_copy` and 3 `nic_sram_pin_copy` modules stay separate. Wide LUTs are left on (no `-nowidelut`), because the design is LUT-bound and the PFU multiplexers are free in the slice.

## Packing and I/O cells

`check_io_cells.py` on the packed netlist: `170 of 184 pins checked, 0 problems`. The 72 DQ pins pack as SIOLOGIC `IREG_OREG` (a register with `syn_useioff` is moved into the PIO by nextpnr, a plain one is not), `sram_clk` as an ODDRX1F, the 24 link pins and 44 RGMII pins as IOLOGIC gearing, and no address or control pin has an I/O register. The 14 pins not checked are the oscillator, reset, SPI, MDC/MDIO, PHY resets and the 4 RXC clock inputs.

## Place and route, seeds 1 to 4

Static placer, about 40 s a seed. Resources: LUT 496/83640, FF 409/83640, EBR 0/208, PLL 3/4, IO 184/365, global 13/56. Every clock meets setup and hold on all four seeds (`build/top/pnr/seeds.txt`):

| Clock | Target MHz | Fmax seed 1 | seed 2 | seed 3 | seed 4 | Worst hold ns |
|---|---|---|---|---|---|---|
| clk_core | 80 | 172.7 | 189.0 | 176.1 | 178.0 | 0.359 |
| clk_tag | 90 | 514.4 | 525.5 | 499.8 | 578.7 | 0.469 |
| clk_sram | 120 | 176.7 | 172.2 | 164.0 | 163.6 | 0.361 |
| clk_link_l | 150 | 188.2 | 182.4 | 183.7 | 176.5 | 0.453 |
| clk_link_r | 150 | 166.4 | 166.1 | 166.0 | 158.5 | 0.600 |
| clk_tx | 125 | 178.6 | 190.3 | 187.7 | 196.3 | 0.469 |
| clk_rx[0..3] | 125 | 235.7 to 281.9 | 237.4 to 270.1 | 242.5 to 266.2 | 239.9 to 276.6 | 0.533 |
| osc_25m | 25 | 348.6 | 339.7 | 351.9 | 350.3 | 0.359 |

The slowest paths are the domain resets, from the voter near the die centre to the LSR of the edge IOLOGIC (5.3 ns of routing for `rst_link_r`). The log's pre-routing estimate says `FAIL at 150.01 MHz` for both link clocks (108 and 128 MHz), and the routed figures pass. `pnr_summary.py` reads only the routed figures. The longest SRAM output path is the DQ enable, voter to I/O buffer, 4.82 to 5.16 ns over the seeds. `ecppack` packs seed 1 into a bitstream. The placement picture of each seed is `build/top/pnr/seed<N>/placed.png`.

`nic_ddr_sync` out of context: 150 MHz target, 419.6 MHz, hold 0.361 ns.

## Testbench

`tb/unit/top/tb_nic_top.sv` with the primitive models: 20 passed, 0 failed in Icarus and in Verilator. It checks the PLL periods and phases, the reset release order, the edge clock start-up, the forwarded clock, the link bit order through the gearing, the RGMII nibble order and the SRAM pin vote.

## Planted faults

| Check | Planted fault | Result |
|---|---|---|
| `gen_pins.py --selftest` | 8 faults: LVDS output on a B pin and on a C pin, RXC off PCLK, a ball used twice, a link on the wrong side, 3.3 V in a 2.5 V bank, a left-side pin count of 59, oscillator off the PLL input | all caught (a first RXC fault, swapped with another PCLK pin, was equivalent and was replaced) |
| `check_io_cells.py` | `syn_useioff` removed from `nic_io_sram` | `72 problems`, `sram_dq[8] has no SIOLOGIC` |
| `pnr_summary.py` | 5 ns hold on one register in the SDF | `clk_sram misses hold`, exit 1 (a first try hit a synchronizer input with no launch in its own clock and was not counted) |
| `pnr_summary.py` | link clock set to `FAIL` in the log | `clk_link_r misses setup`, exit 1 |
| `pnr_summary.py` | log without `Program finished normally` | exit 1 |
| testbench | IDDRX2F Q0 and Q1 swapped in `nic_io_link` | `credit lane repeats the data lane in order` fails |
| testbench | CLKOS3_CPHASE 7 instead of 8 | `sram_out lags sram by 3645.8 ps` fails |
| testbench | SRAM pins driven by copy b instead of the vote | `a wrong copy b address is outvoted` fails |

## Not checked

- Hold comes from the SDF with nextpnr's delay model, which gives global clock nets no delay, so clock skew is not in the hold figures.
- nextpnr does not time the edge clock to divided clock transfer inside the IOLOGIC, nor the bank 7 gearing clocked by the divider of bank 6.
- The SRAM and RGMII budgets use assumed figures (the specification's Pins, clocks and resets).
- The triplicated copies are not yet in separate regions. The picture shows the reset copies mixed near the centre.
- The models of the primitives are project-written and were not compared with silicon or a vendor model.
