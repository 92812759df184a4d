# Register port and supervision unit, out-of-context runs

These runs close `nic_regs` (register port, clock and reset supervision and upset
log) on its own at 107 MHz, with the netlist check of the triplication on every
synthesized netlist. They are made by `tb/unit/regs/ooc.sh`, which runs
`flow/synth.tcl` (yosys 0.69, `read_slang --keep-hierarchy`), `scripts/tmr_check.py`
and nextpnr-ecp5 0.11.1 with `--out-of-context`, and reports through
`scripts/pnr_summary.py`. The core clock is constrained to 107 MHz. The beacon
clocks are constrained to 160 MHz (link) and 134 MHz (receive), the same margin
over their nominal frequencies.

## Final figures

```
  LUT 15849/83640  FF 4103/83640  EBR 4/208  PLL 0/4  IO 0/365  global 0/56
  clock                           MHz      Fmax  setup ns   hold ns     ends
  clk_core                     107.01    105.86    -0.102     0.359     8576   (seed 1)
  clk_core                     107.01    111.54     0.380     0.359     8576   (seed 2)
  clk_core                     107.01    111.10     0.344     0.359     8576   (seed 3)
  clk_core                     107.01    111.14     0.347     0.359     8576   (seed 4)
  protected bits checked: 1279
  protected bits passing: 1279
  tmr_check: PASS
```

| Seed | clk_core Fmax (MHz) | Setup slack (ns) | Hold slack (ns) | Result |
|---|---|---|---|---|
| 1 | 105.86 | -0.102 | 0.359 | misses 107 MHz by 0.10 ns |
| 2 | 111.54 | 0.380 | 0.359 | meets 107 MHz |
| 3 | 111.10 | 0.344 | 0.359 | meets 107 MHz |
| 4 | 111.14 | 0.347 | 0.359 | meets 107 MHz |

The beacon clocks pass with more than 2.4 ns of slack on every seed. The build
before the last change (MDIO_COMMAND start bit no longer kept) gave 109.30, 109.35
and 106.68 MHz on seeds 1 to 3, so the seed-to-seed spread is about 5 MHz.

## Timing, cause and fix

The first build reached 42.5 MHz. Its worst path ran from the SPI bit count through
the address decode (several 16-bit comparisons), the owner domain select and the
read start into the output shift register, all in one clock. The address is now
decoded in the clock after it is taken, and the read starts one clock later. The
SPI gives at least eight core clocks a bit, so the two clocks cost nothing.

The later paths were each the longest chain left, and each was cut with one more
register:

| Step | Change | clk_core Fmax (MHz) |
|---|---|---|
| 1 | first build | 42.5 |
| 2 | decode after the address clock, read start a clock later | 80.9 |
| 3 | report checks moved out of the same clock as the lost-entry counter | 81.9 |
| 4 | each log copy registers the memory words before it decodes them | 87.4 |
| 5 | memory addresses set in the operation's first step, not in the idle choice | 96.1 |
| 6 | local register value registered in the decode clock | 99.9 |
| 7 | decoder results registered in each copy, lost count added a clock later | 94.0 |
| 8 | report word registered ahead of the log word encoder | 102.2 |
| 9 | register bus answer sampled into a register in each copy | 106.0 |
| 10 | owner domain kept one-hot from the decode on | 109.3 (seed 1), 105.9 to 111.5 on seeds 1 to 4 in the final build |

Step 7 moved the worst path to the log word encoder, which step 8 then cut. Most of
the remaining delay is routing inside copies that nextpnr spreads over up to 30
columns, because an out-of-context run has no regions.

## Netlist check, cause and fix

The first netlist check failed 870 of 912 bits. The supervisor reset was made
inside the unit by one `nic_reset_sync`, whose voting LUT then sat in the input
cone of every copy. `rst_supervisor` is now a port, made by the core from the reset
pin and the lock of PLL A. The next check flagged every data path register that
fed all three copies (the report register, the raw memory words and the register
bus answer), because a single flip-flop whose output reaches three copies is
reported as merged. The memory words now come from the EBR output registers, the
report reaches the copies through a 16-word distributed memory, and the bus answer
comes as three copies. One build also lost the names of the registered decoder
results, which were then reported as missing copies. Those registers are marked
`keep`.

## Planted bugs

`tb/unit/regs/planted.sh` copies `rtl/regs`, changes one line and requires the unit
checks to fail. Every plant was caught:

| Plant | Change | Caught by |
|---|---|---|
| spi_write_command | write command compared with 0x12 | smoke test, NODE_ID read 0x00000000 |
| core_tag_coupling | a core request no longer resets the tag domain | smoke test, domains reset 0x001 instead of 0x003 |
| counter_increment | counter raised by zero | smoke test, corrected count read 0 |
| monitor_present | clock always present | smoke test, STATUS rx1 clock shown present |
| unknown_output | MISO driven with X | smoke test in Icarus, unknown control output |
| shared_report_cone | copies read the report from the shared channel multiplexer | netlist check, 53 bits share cells |

## Not met or not checked

- LUT use is 15,849 against the requirement's estimates of 2,500 for the register
  port and supervision and 2,800 for the scrubber and upset log. Each copy votes
  its whole state in its feedback (about 470 bits in the register port, 320 in the
  log), decodes the log, counter and report words for itself, and the report
  channel multiplexer takes 19 words of 53 bits.
- Seed 1 misses 107 MHz by 0.10 ns, seeds 2 to 4 meet it. No region constraints
  were applied.
- The scrubber's central schedule is not part of these runs. Only the log's own
  two memories are scrubbed here.
- MDIO is not built. MDIO_COMMAND is a plain register and MDIO_DATA reads zero.
