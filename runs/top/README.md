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
- The SRAM and RGMII budgets of the specification's Pins, clocks and resets mix assumed PHY, SRAM and board figures with cell and routing delays from the Trellis database and nextpnr. The delay of the primary clock network to an IOLOGIC is in neither, so the RGMII receive budget takes it from nextpnr's `SCLK_ZEROHOLD` tap count, and the tap size (25 ps) is assumed. No budget is checked by a tool, because nextpnr ignores the LPF's I/O timing preferences.
- The triplicated copies are not yet in separate regions. The picture shows the reset copies mixed near the centre.
- The models of the primitives are project-written and were not compared with silicon or a vendor model.

## Output registers under requested resets

A reset requested through CONTROL sets the domain's three synchronizer chains asynchronously from a core clock register. Several output registers took that reset as an asynchronous set or clear while their clock ran, so their pins changed at a moment fixed by the routed delay of the reset net, not at a clock edge:

| Pins | Register and reset before | Now |
|---|---|---|
| SRAM address, CEN, CE, WE, ADV/LD, OE, DQ enable | `nic_sram_pin_copy`, each copy cleared by its wire of `rst_sram` | each copy registers its wire once and loads the idle values at the next `clk_sram` edge, set asynchronously only by `rst_sram_power` (reset pin or PLL A unlocked, after which the power-on walk rewrites the SRAM) |
| SRAM DQ | `nic_io_sram` output register, cleared by the vote of `rst_sram` | no reset, the voted enable decides when DQ is driven |
| RGMII TXD, TX_CTL | ODDRX1F `RST` from the vote of `rst_tx` | `RST` only while PLL C is unlocked, the port's synchronous reset idles TX_CTL at a `clk_tx` edge |
| LVDS credit lanes and forwarded clocks | ODDRX2F `RST` from the vote of the side's link reset | `RST` from the gearing reset of the side, asserted only by the edge clock start-up |

The IDDRX2F of the data lanes moved to the gearing reset with them. RGMII TXC and the SRAM clock pin had no reset. MDC and MDIO are held low by `nic_core`, and MISO and the PHY resets come from register port state reset only by the supervisor reset (reset pin or PLL A unlocked), so no requested reset reaches them. The link's credit register reset to zeros, so a link in reset or disabled sent a constant 0. It now steps through K28.5 of both disparities in reset (`rtl/link/nic_link.sv`). That exposed the end of the reset to the board: the encoder's pipeline restarted with a zero character, a table of zeros and a chosen D0.0 in place of the K28.2, so the first credit word went out headless. With zeros in reset the board was not aligned at that point and never saw it. The pipeline registers now reset to three commas and the K28.2, so the lane leaves reset with a whole credit word.

New checks, each seen to fail on the RTL before the change:

| Check | Before | After |
|---|---|---|
| `tb_nic_top`, sram requests at 24 phases of `clk_sram`, SRAM pins change only at its edges | 69 of 2,785 changes between edges | none between edges, Icarus and Verilator |
| `tb_nic_top`, tx requests at 24 phases of `clk_tx`, TXD and TX_CTL change only at its edges | 11 of 2,065 between edges | none between edges |
| `tb_nic_top`, forwarded clock of link 0 through a 1 us link_l request | longest period 1,000,000 ps | 6,666.7 ps |
| `tb/unit/top/run.sh`, `tb_link_commas`, credit lane in reset from power-on and after running | 0 commas in 40 characters, twice | 40 alternating commas, twice |
| `tb_link_commas`, the lane as a board decodes it for 150 clocks from 20 clocks before the end of a reset | 11 characters misplaced (with commas in reset but the old pipeline reset) | 0 misplaced, 4 whole credit words |

`make top-tb` now gives 23 passed, 0 failed in Icarus and in Verilator.

    sram pins change at 2567847396, last clk_sram edge at 2567500175
    FAIL sram pins change only at clk_sram edges under sram resets (2785 changes, 69 between edges)
    FAIL forwarded clock through a link_l reset, longest period 1000000.0 ps

Synthesis and `make pack` of the whole design pass with the change (`check_io_cells: 170 of 184 pins checked, 0 problems`), and `tmr_check.py` passes on 10,742 protected bits (46,726 flip-flops). The first netlist of the change failed `tmr_check.py`: the two new synchronizers' disagreement flags were merged into the flags of their domain by an OR outside any copy, and each register port copy synchronizes the OR of all twelve flags, so the three copies shared that LUT (`core.registers.copy_*.disagree_sync.stage[0]: copies a and b share 3 cells, such as core.clock_vote_disagree_LUT4_Z`). The merged flags are now registered in their own clock.

Top-level cases on the integrated design (`make -f tb/top/Makefile build JOBS=4`, seed 1) after the change: `top_spi_registers` 42 checks passed, `top_reset_sram` 704, `top_reset_link_l` 3,492 (5,308 fragments delivered once), `top_reset_link_r` 3,493 and `top_reset_rx1` 693, none failed. `top_smoke` delivers its 818 fragments once and fails only the latency check (256 over the bound, worst 96.03 us), as before. Two intermediate builds failed there and were mended before these runs. With commas in reset but the old encoder reset, each of the three cases run failed `link n credit lane characters out of place` on all eight links (9 protocol errors each, one headless credit word). With `rst_sram_power` set by PLL A alone, each of them also failed `sram write data for 00000 not driven` at 0.408 us: the lock of the PLL model is low from time 0, so that chain saw no rising edge and the pin registers kept the random values of `--x-initial unique` until the first `clk_sram` edge, which the SRAM model took as a write. In the device the configuration sets them. Adding the reset pin to that chain, which the power-on walk follows anyway, gives the edge.

Not done: the SRAM write that the SRAM has taken when an sram reset arrives still finds DQ released at its data phase, because the enable goes idle one edge after the command (the controller replays the write after the reset). The checks run with the placeholder core, so the controller and the Ethernet port were not in them, and a request that lands within the setup window of the registers that sample it is not simulated.

## RGMII input delay

The receive budget of the specification needs the data delayed by about the primary clock insertion of RXC, which neither timing database gives: nextpnr's SDF has 250 ps from the RXC PIO to its DCCA and 0 for the global network. A probe design with one port on the pins of port 0 showed what nextpnr-ecp5 0.11.1 packs for each named DELAYG mode (`DELAY.DEL_VALUE` in the text configuration):

| `DEL_MODE` | taps |
|---|---|
| `SCLK_CENTERED` | 39 |
| `SCLK_ALIGNED` | 50 |
| `SCLK_ZEROHOLD` | 59 |

The budget takes `SCLK_ZEROHOLD` as the insertion plus the IDDRX1F hold (0.197 ns, Trellis `cells.json`) and balances setup and hold at 49 taps, 0.75 ns each way. `nic_io_rgmii` now has a `DELAYG` of 49 taps on RXD and RX_CTL, and `sim/prim/DELAYG.v` models it. The packed netlist of the whole design carries `DELAY.DEL_VALUE` 49 on every RXD and RX_CTL IOLOGIC, and `check_io_cells.py` still reports `170 of 184 pins checked, 0 problems`. The same probe showed that nextpnr accepts `INPUT_SETUP` and `CLOCK_TO_OUT` in an LPF without a message and does nothing with them, so none was added. The delay was not measured on a board, and the 25 ps tap is assumed.
