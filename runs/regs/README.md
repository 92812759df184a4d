# Register port, counter banks and upset channels, area round

The first full-size synthesis put the register port, the upset log, the seven counter banks and the
seventeen report channels of `nic_core` at about 49,000 logic cells, and the link counters inside the link
copies at about 17,000 more (runs/fullsize-1). This round rebuilds all of them. Logic cells are LUT4 plus
twice CCU2C, from a standalone `flow/synth.tcl` run (yosys 0.69) of each top. The "before" figures are the
same flow on the commit before this round, with small tops in `build/` that instantiate the banks and
channels as `nic_core` did.

## Before and after

| Top | LUT4 | CCU2C | Logic cells | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|
| before: 7 counter banks (core, tag, tx, rx0..rx3), flip-flop counters | 23,082 | 2,448 | 27,978 | 5,694 | 0 | 0 |
| before: `nic_regs` | 13,927 | 652 | 15,231 | 4,103 | 4 | 14 |
| before: 17 report channels, free report fields | 6,113 | 0 | 6,113 | 3,094 | 0 | 238 |
| after: link_l or link_r bank, 32 counters | 1,304 | 347 | 1,998 | 1,449 | 2 | 0 |
| after: tag bank, 7 counters and a level | 928 | 32 | 992 | 970 | 2 | 0 |
| after: core clock bank, 44 counters and two levels, six owners | 2,792 | 701 | 4,194 | 2,300 | 2 | 0 |
| after: four banks together | 6,328 | 1,427 | 9,182 | 6,168 | 8 | 0 |
| after: `nic_regs` | 8,814 | 301 | 9,416 | 2,639 | 5 | 0 |
| after: 5 report channels, report fields as `nic_core` sets them | 1,665 | 56 | 1,777 | 889 | 0 | 52 |
| after: 5 report channels, free report fields | 3,606 | 56 | 3,718 | 890 | 0 | 52 |

The four banks now also hold the 64 link counters that the links kept before. Everything together went from
about 49,300 logic cells (66,000 with the link counters) to about 20,400, or 22,300 counting the channels
with free report fields as the "before" row does. The targets of the round, about 3,000 for the banks and
about 3,000 for the register port, log and channels, are not met. The causes are below.

## Counter banks

The counts moved into SECDED EBR, two per (72,64) word in a 512 x 72 pair of DP16KD, updated by a sweep
that reads, corrects, adds and writes back one word a clock. Every copy keeps a small pending count for each
counter, and the sweep takes the three pending counts of a word and adds their vote. What is left is
dominated by those pending counts: each needs an adder and a flip-flop per bit in every copy, and a copy
needs a multiplexer from every pending count to the word being taken. For a link bank that is about 450
logic cells a copy, and the data path (syndrome, correction, two 32-bit adders, check bits from the change,
three answer registers) about 430. The core clock bank holds 44 counters with a 22-clock sweep, so its
pending counts are 7 and 11 bits wide. The pending counts are not voted in their feedback, which saves one
LUT per bit and copy. The sweep clears them at every visit and votes the three sums, so a flipped copy never
reaches the stored count (see the specification, counter banks).

Out of context (nextpnr-ecp5 0.11.1, `--out-of-context`, one clock, `--placer static`), Fmax in MHz:

| Bank | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| link_l, link_r (150 MHz clock) | 200 | 194.36 | 207.73 | 199.40 |
| tag (90 MHz) | 120 | 203.38 | 214.64 | 214.59 |
| core clock (80 MHz) | 107 | 177.21 | 162.81 | 179.08 |

    ERROR: Max frequency for clock 'clk': 194.36 MHz (FAIL at 200.00 MHz)
    Info: Max frequency for clock 'clk': 207.73 MHz (PASS at 200.00 MHz)

The link bank misses 200 MHz on seeds 1 and 3 by 0.15 and 0.02 ns. Its longest path is the vote of the
pending counts into the 32-bit adder and the change register. Earlier builds reached 161, 157 and 173 MHz:
the pending adder sat in front of the take multiplexer, then the voted count and its step were added inside
the 32-bit adder's clock, and then the double error flag and the answer load strobe drove large register
enables. Each copy now takes the count held and the increment apart and adds them a clock later, the
correction has a stage of its own (the sweep writes seven clocks after its read), and every answer register
is loaded by the registered strobe of its own copy.

The netlist check (`scripts/tmr_check.py`) passes on all three banks, 260, 102 and 542 protected bits. The
first check of the core clock bank failed on 22 take strobes and later on the pending count registers,
whose names synthesis had replaced by generated ones in one copy; those registers are now marked `keep`.
One build showed that synthesis merged the three answer registers into one, because they had the same
input and enable; each now has the enable of its own copy.

## Register port and upset log

The log entries and counters were already in EBR. The log copies voted the whole register port state (470
bits each) and decoded three codewords each; they now vote a 25-bit command, and only the key of a report,
an (18,12) codeword, is checked in every copy. The ring stores the report as it came, corrected, with the
time stamp in its own codeword, so nothing is encoded again. TRANSPORT_RESTARTS and MDIO_COMMAND moved into
the counter memory, MDIO_DATA no longer has a register, the clock monitors keep one bit a clock instead of
two, and the log takes its microsecond tick from the monitor window, now 80 core clocks. The register bus
answer comes from four banks instead of ten domains.

Address decoding with exact matches instead of range comparisons took about 240 logic cells out of each
register port copy. What is left is the register port copy, about 1,650 LUT4 each: the 196 configuration
bits cost two LUTs a bit and copy (vote and write), the parity that finds a disagreeing copy about 155, the
dropped-write count about 150, and the SPI state machine, register bus and supervision the rest. The log
copies are about 750 LUT4 each and the single data path of the log about 1,700.

    run /work/main/build/regs_area/final/regs/ooc
      LUT 9662/83640  FF 2639/83640  EBR 5/208  PLL 0/4  IO 0/365  global 0/56
      clk_core                     107.01    113.39     0.526     0.359     5558
      protected bits checked: 759
      tmr_check: PASS

| Seed | clk_core Fmax (MHz), target 107 |
|---|---|
| 1 | 113.39 |
| 2 | 117.04 |
| 3 | 110.96 |

The first placement reached 99.6 MHz: the log's decoders took their input through a multiplexer selected
by the voted operation, and the double error flag came from the OR of every correction bit. The
multiplexer select is now a register, and a double error is a syndrome of even weight (every column of the
codes has odd weight, checked for the five widths used). One intermediate build reached 105.7 MHz on seed 1,
so the spread between builds and seeds is about 6 MHz.

## Upset channels

One channel for each clock domain (core, tag, sram, link_l, link_r) replaces one for each unit. A channel
from another clock keeps the 4-word dual-clock FIFO, the core clock channel a holding register. An event
that finds no room, or that comes in the clock of another event, sets the lost flag of the next report,
which LOG_STATUS counts. The figures above are for five channels; with the report fields that `nic_core`
sets (unit, memory and voter constants) the collectors fold to about 1,800 logic cells.

## Tests

| Check | Result |
|---|---|
| `tb/unit/regs/run.sh`: Verilator, Icarus and slang lint, `tb_nic_regs` in Icarus and Verilator | pass, 41 checks |
| `tb/unit/glue/run.sh`: `tb_glue` (both channel kinds), `tb_counter_bank` (link bank and a three-owner core clock bank) | pass, 12 and 541 checks |
| `tb/unit/regs/ooc.sh` netlist check and placement | pass, 759 bits, 113.4 MHz |
| `tb/unit/regs/planted.sh` | every plant caught, see below |
| `tb/unit/glue/planted.sh` | every plant caught, see below |

`tb_nic_regs` now releases the three copies of the supervisor reset one clock apart. The first run of that
case logged a voter disagreement of the register port and one of the log copies at power-on, so the log
reports no disagreement in the first four clocks after a reset. `tb_counter_bank` releases the copies of
both banks one clock apart, runs every counter at its largest increment for 3,000 clocks (600 with
`QUICK=1`), reads every counter exactly, flips one and two stored bits, a pending count of one copy and the
sweep pointer of another, resets one owner for 20 clocks and another for two, and resets the whole bank.

| Plant | Change | Caught by |
|---|---|---|
| spi_write_command | write command compared with 0x12 | smoke test, NODE_ID read 0 |
| core_tag_coupling | a core request no longer resets the tag domain | smoke test, domains reset 0x001 |
| counter_increment | upset counter raised by zero | smoke test, corrected count read 0 |
| monitor_present | clock always present | smoke test, STATUS rx1 clock shown present |
| unknown_output | MISO driven with X | smoke test in Icarus |
| count_step | the count after a report does not start at step 0 | smoke test |
| shared_monitor_cone | the three copies take one XOR of the beacons | netlist check |
| pending_not_added | the low counter of a word ignores its pending count | link counter 6 reads 0 |
| take_late | pending counts taken a clock late | link counter 1 out of range |
| no_correction | stored words not corrected | the single error is reported 7 times |
| pending_kept_in_reset | pending counts kept while the owner is in reset | short reset of owner 2 |
| zeroing_too_short | zeroing window two clocks short | short reset of owner 2 |
| no_upset_report | sweep errors not reported | no report of the single error |
| lost_flag_dropped | the channel never sets the lost flag | core clock channel, next report |

A plant that only removed the owner reset from the zeroing condition was not caught, because the window
counter is reloaded while the reset is seen, so the two are equivalent. It was replaced. The first version of
the count_step plant removed the step reset of the idle state, which only delays an operation by three
clocks and is not seen by the smoke test. It now removes the reset on the way from a report to its count.

## Not met or not checked

- Area targets: 9,182 logic cells for the banks against about 3,000, and 9,416 plus 1,777 for the register
  port, log and channels against about 3,000, for the causes above.
- The configuration registers read 0 in the top-level run (runs/tb) because the supervisor reset is most
  likely never asserted there: its synchronizer is set asynchronously by !pll_locked[0], which is already
  high at time 0, and the core clock only starts at PLL lock. A reduced case (a flip-flop set by a level
  that is high from time 0, clock started later) keeps its reset value 0 in Verilator 5.046 and is set in
  Icarus. This was not rerun on the top level. The fix belongs to the reset path of `nic_core` or to the
  top-level testbench. STATUS bits 25:24 follow the register map (link clock present) and were not changed.
- The link bank misses 200 MHz on two of three seeds, by at most 0.15 ns.
- The top-level testbench was not run: `nic_core` is being rewired for the new ports in the same round.
- Counter banks are checked only in their own testbench. Their upset reports were not run through a channel
  into the log.
- Increments that arrive while a bank still sees an owner's reset are dropped, which can lose events of the
  first two clocks after that domain's release.

## Second area pass

The register port, log, banks and channels were measured again with `flow/synth.tcl`, the banks and
channels through small tops that set the parameters and report fields as `nic_core` now does (core clock
bank with 60 counters and six owners, 7 of them with 5-bit and 53 with 2-bit increments).

| Top | LUT4 | CCU2C | Logic cells | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|
| `nic_regs` | 8,814 | 301 | 9,416 | 2,639 | 5 | 0 |
| core clock bank | 3,415 | 902 | 5,219 | 2,642 | 2 | 0 |
| link_l or link_r bank | 1,299 | 347 | 1,993 | 1,449 | 2 | 0 |
| tag bank | 812 | 32 | 876 | 952 | 2 | 0 |
| six report channels, fields as `nic_core` sets them | 2,200 | 54 | 2,308 | 1,098 | 0 | 65 |
| all of the above | | | 21,805 | | 11 | 65 |

One change to the banks was built and tested but not kept. The sweep took a word's pending counts in
the clock of its read instead of three clocks later, so a pending count holds at most one sweep less one
increment (link banks 4 bits instead of 5, tag bank 3 instead of 4), and the held count and the increment
were taken as one sum. A register bus read was answered as the sweep passed the word whose stored
addresses matched, instead of from a lookup over every address in each copy. It passed `tb_counter_bank`
(541 checks) once the first running clock took nothing and the take strobes were recomputed from the vote,
but it did not save area.

| Variant of the bank copy | link bank copy LUT4 + CCU2C | core clock bank copy LUT4 + CCU2C |
|---|---|---|
| as kept | 302 + 105 | 938 + 290 |
| take at the read, answer on the sweep's address match | 346 + 102 | 1,098 + 273 |
| take at the read, lookup over every address | 289 to 436 + 99 | 860 to 978 + 268 |

The sweep's address match costs about 150 LUT4 in a core clock bank copy, more than the lookup it
replaces, because the addresses of the core clock bank follow no pattern. The narrower pending counts
saved three CCU2C a copy at most, and the LUT4 count of the same logic moved by up to 150 with the reset
style of the take strobes. The 2-bit pending counts of the core clock bank stay 7 bits wide with any
sweep from 23 to 43 words, so its 30-word sweep gains nothing from the change either. Two checks of
`tb/unit/glue/planted.sh` (pending_kept_in_reset, zeroing_too_short) no longer caught their plants with
the take moved, because the short owner reset of the test then falls at another sweep position.

The area target of this pass, at most 8,000 logic cells for all of the above, is not met (21,805 in
this measure), and no file of the unit changed in this pass. The largest items are the
register port copies (1,826 logic cells each, of which the parity of the copy's state is about 200 and
the write of the 196 configuration bits about 290), the pending counts of the core clock bank (441 bits
in each copy, about 270 CCU2C) and the dual-clock FIFOs of five channels (about 150 LUT4 each).

## MDIO_COMMAND bits and double errors in the log and the banks

MDIO_COMMAND stored the whole written word except the start bit, so bits 28 to 26 read back what was written (0x1C000000 read 0x1C000000). The word written into the log's counter memory is now masked to the named fields (`MDIO_COMMAND_FIELDS`, 0x63FFFFFF). Icarus gave an unknown read-back when the mask was applied in the port expression of `nic_upset_log`, so the masked word is a net of its own.

The counter banks and the upset log called a syndrome a double error only when its weight was even. A nonzero syndrome of odd weight that names no column (three or more flipped bits) was then neither corrected nor reported as uncorrectable: a bank reported the word as corrected on every sweep and never repaired it. `nic_counter_bank` now takes a table of the 72 column syndromes, and `nic_upset_log` takes the `double_error` of `secded_dec`, which already follows the rule.

| Check | Before | After |
|---|---|---|
| `tb_counter_bank`, syndrome 0xCE planted by three flips in a link bank word | 27 reports, 1 uncorrectable, counters 6 and 7 read 3 and 8 | one uncorrectable report, both counters 0 |
| `tb_nic_regs`, detail code of a report with three flips of an odd syndrome, log ring counts | corrected 2, uncorrectable 0 | corrected 0, uncorrectable 2 (one for each read of the entry) |
| `tb_nic_regs`, MDIO_COMMAND written 0x1C000000 and 0xFFFFFFFF | 0x1C000000, 0x7FFFFFFF | 0, 0x63FFFFFF |

`tb/unit/glue/run.sh` gives 551 passed, 0 failed (QUICK), and `tb/unit/regs/run.sh` passes all five steps. The same parity rule remains in decoders outside this unit: the buffer manager, the SRAM controller, the Ethernet port and the packetizer.

## Upset counters against the log entries at a domain reset

An SRAM controller counter once read one less than the corrected entries of its unit since the last sram reset. A report takes about 10 core clocks in the log (hand-over, key check, ring write, then the six clocks of its count). A domain reset that reaches the log in that time sets the clear of the domain pending, the log finishes the report and its count, and the clearing walk that follows sets the count to zero. The entry stays in the ring with a time stamp at the reset. A second fault was found by reading the walk: a clear that arrived during another domain's walk was meant to start it again, but the walk's own step overwrote the restarted pointer, and at its end the walk replaced the pending domains by the clears of that clock only. The new domain's words below the walk's position were never cleared.

The rule is that a report still in the log when the clear of its domain arrives is counted after the clear. Each log copy sets a recount flag when the clear of the report's domain is pending or arrives while the report's count runs. A clear that came during the report itself is still pending when the count starts. After the walk the log raises that counter once more, ahead of further reports. A clear that arrives during a walk now starts the walk again from word 0 for every pending domain. The recount flag is one more bit of the voted log state.

`tb_nic_regs` has two new steps. The first sends an SRAM controller report and starts the sram reset from 4 core clocks before the report is offered to 15 after the log takes it. It notes whether the report is still waiting, in the log or in its count when the clear arrives, and requires the corrected count of unit 10 to be 1 in that case and 0 otherwise, with one entry in the ring each time. Both cases must occur. The second raises the link 0 and SRAM controller counters, resets sram, and resets link_l once the walk has passed word 16. Both counters must read 0. On the unmended RTL (`REGS_RTL` pointing at a copy of the previous `rtl/regs`), with the same errors in Icarus and in Verilator:

| Check | Before | After |
|---|---|---|
| unit 10 corrected count, sram reset 2 clocks before to 4 clocks after the report (in the log at the clear) | 0, expected 1 (seven errors) | 1 |
| unit 10 corrected count, sram reset 4 and 3 clocks before the report (waiting) | 1 | 1 |
| unit 10 corrected count, sram reset 5 to 15 clocks after the report | 0 | 0 |
| link 0 corrected count after a link_l clear during the sram walk | 1 | 0 |
| `tb_nic_regs` | FAIL, 8 errors of 94 checks | PASS, 94 checks |

`tb/unit/regs/ooc.sh` on seed 1 gave 112.74 MHz (111.51 on the previous RTL) and the netlist check passes 760 protected bits, on a version that also tested the report in its decision clock. The final version was only synthesized (netlist check passing), not placed. The recount and the restarted walk cost about 95 LUT4 in each log copy (694 to 789). Not checked: clears of more than two domains in one walk, and the top-level case with the mix of SRAM errors and resets was not run again.

## INCARNATION against the packetizer's incarnation in use

The register port takes the packetizer's highest incarnation in use (`incarnation_used`, three copies, voted) and moves INCARNATION to it in the next core clock whenever it is later in serial order. The unit testbench left that input unconnected until now, so the rule was shown only by a run that was not kept. `tb_nic_regs` now drives the three copies, holds them at zero while the core domain is in reset, as the packetizer does, and checks:

| Step | Expected |
|---|---|
| INCARNATION written 0xF0 while no incarnation is in use | 0xF0 |
| incarnation in use 0xF1, then 0xF8, then 0x05 (past 0xFF) | each in all three copies in the next clock and over SPI |
| INCARNATION written 0x03 while 0x05 is in use | 0x05, the later of the two |
| INCARNATION written 0x40 while 0x05 is in use | 0x40 |
| copies in use 0x41, 0x41 and 0x90 | 0x41, the voted value |
| incarnation in use 0xA0, then 0xFF, then a core reset request | 0xFF, then 1 |
| incarnation in use 2, then 3, then a core reset request | 4, TRANSPORT_RESTARTS 3 |

`tb/unit/regs/run.sh` passes all five steps with 130 checks in Icarus and Verilator. The new row `incarnation_follow` of `tb/unit/regs/planted.sh` keeps INCARNATION at its own value where it should take the one in use. It was run alone in the same way as the script runs it: lint passed, and both smoke runs failed with 32 errors, the first of them

    ERROR 956895000 pairs take INCARNATION + 1, copy a in the next clock: read 0x000000f0, expected 0x000000f1

The whole of `planted.sh` was not run again, so the other seven rows were last seen caught in the runs above.
