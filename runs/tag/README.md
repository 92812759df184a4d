# Tag engine: resend limit, cut ACK records, walk done and stale count

Four faults of the tag engine were mended on top of commit 61014f8. The unit testbenches, the transport model's unit tests and the out-of-context timing were run on the result. The top-level cases were not part of this run.

## Resend limit

A healthy node whose ACKs were held 250 us (`top_late_ack_burst`) was declared down. Every packet sent during the late round trip expired in one scan pass, each resend reported event 2, and the scheduler counted those events since the destination's last ACK and declared it down at RESEND_LIMIT. A resend now reports no event. The only resend limit is the tag engine's own count of the resends of one packet (decision 4 of EXPIRE), which frees the entry and reports event 3 when that packet times out after RESEND_LIMIT resends. Every transmission waits at least TIMEOUT, so a destination is declared down only after RESEND_LIMIT + 1 timeouts of one packet, however many packets one late round trip expires. The transport model counted resends per destination in the same way as the old RTL, and now counts them per packet.

A new model test cuts the path to node 3 for 200 us at a resend limit of 4, then restores it. It was run on the model of 61014f8 and on the changed model:

| Model | Packets outstanding at the cut | Resends | Nodes declared down | Fragments delivered of accepted |
|---|---|---|---|---|
| 61014f8, per-destination count | 139 | 4 | 1 | 1,424 of 1,456 |
| per-packet count | 139 | 135 | 0 | 1,392 of 1,392 |

    FAIL down rule: a path lost for 200 us leaves its node up and every fragment delivered once (139 outstanding, 4 resends, 1 down)
    515 passed, 1 failed            (61014f8 model)
    516 passed, 0 failed            (changed model)

## ACK record cut by a receive reset

A reset of either side of a port's ACK FIFO empties it, but the ACK holder kept the first word of a record that it had taken alone and took the next record's head as its second word. From then on every record of that port was decoded from the halves of two records and counted stale. `dc_fifo` now has an output `flushed` (three bits, one a read copy), which is the read copy's reset hold: it rises at once with either side's reset and falls two read clocks after both are released. Each engine copy synchronizes the three copies' flags of every port in two stages and votes them, and while the flag of the holder's port is set a lone first word is dropped. The tag unit has the input `ack_flushed`, which defaults to zero, because the Ethernet ports do not yet bring the flag of their ACK FIFOs out to `nic_core`.

`tb_tag_unit` now sends the last port's records through a receive-clock `dc_fifo` and resets its receive side in the clock in which the holder has taken a record's first word alone. `tb_tag_engine` raises the flag directly in the same state.

## Walk done and stale count

`tag_unit` has a `walk_done` output, one bit a copy from the copy's own registered walk flag, and `nic_core` puts it into RESET_STATUS bit 1 in place of the constant one. ACKS_STALE lost a count when the pipeline's stale decision and an unusable record at the holder fell in one clock, because the second assignment of the increment overwrote the first. A carry bit in the voted state now counts the second one a clock later, which holds neither event because ACK decisions are at least five clocks apart and decodes three.

## Unit checks

Each new check was seen to fail on a planted copy that puts the old behaviour back (`tb/unit/tag/run.sh`):

| Planted fault | Old behaviour restored | Checks failed with it | Without it |
|---|---|---|---|
| `resend_event` | a resend reports an event | 7, among them "a burst of resends reports no destination event (6)" | pass |
| `stale_carry` | no carry of the second stale count | 1, "ACKS_STALE counts every stale record (599 of 600)" | pass |
| `flushed_word` | the lone first word is kept | 2 in `tb_tag_engine`, 2 in `tb_tag_unit` (run by hand) | pass |
| `walk_done` | walk done tied to one | 2 | pass |
| `proposal_full`, `proposal_level` | see timing below | 28 and 87,966 | pass |

`tb_tag_engine` passes 52 checks and `tb_tag_unit` 19 in Icarus 13 and in the Verilator 5.046 builds of `scripts/coverage.py --only tag_engine,tag_unit`, and every planted fault of the run script is caught. The stale check saw the two stale events meet in one clock once in 600 records.

## Out-of-context timing

Synthesis and placement as in `ooc-timing.md` (strips, static placer, 120 MHz). The first version of the mends lost about 12 % on four seeds. Its critical path ran from the timer table's port B through the scanner's time-out test to the twelve `proposal_tag` bits, and on another build to the scan address through the proposal level of the odd cycle. Two changes take the test off those paths without changing what the scanner does. The tag of a used read is loaded whatever the test says, because a used read always finds the proposal register empty, and the odd cycle computes the proposal level from the voted register and the grant alone, because only a grant changes it in that cycle. `tb_tag_engine` asserts both in every clock.

| Build | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| 61014f8 | 102.62 MHz | 102.41 MHz | 99.89 MHz | 101.39 MHz | 10,511 | 2,123 |
| mends, first version | 86.74 MHz | 91.20 MHz | 86.78 MHz | 90.28 MHz | 10,939 | 2,195 |
| mends with the scanner paths split | 101.67 MHz | 101.87 MHz | 99.64 MHz | 100.17 MHz | 10,762 | 2,195 |

The final build is 0.7 % below 61014f8 on the mean of four seeds, within the 2.7 MHz spread between seeds. Its critical paths run between copies through the voters (seed 1, 2.32 ns logic and 7.51 ns routing). The 120 MHz target is still missed.

## Top-level cases

The top-level testbench was built from this worktree (Verilator, `make -f tb/top/Makefile build JOBS=4`) and four cases were run with their default seed.

| Case | 61014f8 (README) | This change |
|---|---|---|
| `top_late_ack_burst` | fails, node 2 declared down, 117 fragments dropped and counted | passes, 771 checks, 862 fragments delivered once, 34 resends, DOWN_BY_RESENDS 0 |
| `top_late_ack` | passes | passes, 759 checks |
| `top_smoke` | fails, 256 fragments over the latency bound | fails on the same 256 fragments only |
| `top_silent_node` | passes | fails one check, "DOWN_BY_RESENDS reads 0" |

`top_silent_node` still delivers every fragment once or counts it lost (4,192 delivered, 1,366 lost and counted, none missing), but the silent node is now declared down by the credit wait (DOWN_BY_CREDIT_WAIT 1) before any of its packets times out after 16 resends, which takes about 17 x 195 us. Until then its outstanding packets are resent every timeout (2,839 resends against 3,875 first sends). The case's check of DOWN_BY_RESENDS belongs to the former rule and stays as a failing check.

    note 9722.519 us: transport counters: DATA_ALLOCATED 3875 DATA_RESENT 2839 ACKS_ACCEPTED 3376 EXPIRIES 2839 DOWN_BY_CREDIT_WAIT 1 SLOTS_DROPPED_DOWN 1110 PACKETS_RETIRED 499 FRAGMENTS_DROPPED_DOWN 282 ...
    FAIL 9729.149 us: DOWN_BY_RESENDS reads 0
    CASE top_silent_node: FAIL (6762 checks passed, 1 failed)

## Not run or not checked

The other top-level cases and the Murphi models were not run. The receive-reset cases cannot show the ACK holder's mend yet, because `ack_flushed` is not connected in `nic_core`. The message protocol model still counts resends since the destination's last ACK (Murphi models README). The packetizer still increments its resend count on event 2 and compares it with RESEND_LIMIT, and no event 2 arrives any more. A destination whose every ACK comes later than TIMEOUT and one scan pass is declared down after RESEND_LIMIT + 1 timeouts of one packet, and until then all of its outstanding packets are resent every timeout.

## Double error flags of the upset report

The core classified the upset reports of the three tag memories by the parity of the syndrome, so a word with three flipped bits whose syndrome names no column was logged and counted as a corrected error on every read. The data path now registers the double error output of each table decoder with the syndromes in cycle 3 (`upset_double`, one bit a memory), and the core takes the uncorrectable flag from it. `top_tag_upsets` shows the change at the top level (`runs/tb/README.md`); `tb_tag_engine` (52 checks) and `tb_tag_unit` (19) pass with it.

Out of context as in `ooc-timing.md` (strips, static placer, 120 MHz), seeds 1 to 4, with "before" the RTL of commit 61ddd92 synthesized and routed on the same machine the same day:

| Build | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| before (61ddd92) | 98.28 MHz | 92.09 MHz | 92.58 MHz | 93.92 MHz | 10,981 | 2,123 |
| double error flags | 86.84 MHz | 94.62 MHz | 94.60 MHz | 91.46 MHz | 10,853 | 2,126 |

The mean of four seeds falls from 94.22 to 91.88 MHz. The worst path of seed 1 runs from a voted state register of `copy_c` through the ACK ready logic of `copy_b` (2.21 ns logic, 9.31 ns routing) and does not touch the new flags, so the loss is placement, within the 6 MHz spread of the seeds. The before figures are 3 to 10 MHz below the 99.64 to 101.87 MHz recorded for the same engine above, so those figures are not reproduced here. The 120 MHz target stays missed.

## Speed after the double error flags

The double error flags left seed 1 at 86.84 MHz, below the 90 MHz tag clock. The RTL of run 11 (commit b502015), recorded at 99.64 to 101.87 MHz, synthesizes with the present yosys and nextpnr to the same netlist as commit 61ddd92 (byte-identical JSON), and that netlist places at 98.28 and 92.09 MHz on seeds 1 and 2. The step from run 11 to the figures before the flags therefore comes from the tools, not from the RTL. Placement is repeatable: the same JSON and seed gave the same figure in every repeat.

Every endpoint of the four routed designs was timed from nextpnr's SDF, not only the worst path. On every seed the same groups led: the stale count and its carry, the sweep count, and the free list tail, count and write address, all fed in DECIDE from the voted syndromes and the elapsed time through the decision multiplexer (10.5 to 11.5 ns worst per seed), the copies' ACK decode with the decoders' double error test (9.7 to 10.6 ns), the scanner's subtract and compare (9.8 to 10.6 ns), and the new `upset_double` registers (9.9 to 10.3 ns). The registers of CHECK ended at 5.2 to 7.3 ns, so decode could move there.

    before, seed 1 (stale_carry)
    clk-to-q  0.40  0.40 Source copy_c.state_TRELLIS_FF_Q_338.Q       (descriptor_syndrome)
    routing   1.45  1.84 Net state[1154] (77,35) -> (77,51)
    ...       vote, decision, ACK stale decision, stale carry (copy_b, 8 LUT levels)
    setup     0.00 11.52 Source copy_b.state_TRELLIS_FF_Q_251.M       (stale_carry)
    2.21 ns logic, 9.31 ns routing

The changes keep the cycle behaviour of the engine and its ports:

- CHECK registers the time-out test and a nonzero flag for the descriptor and timer syndromes in place of the elapsed time, so DECIDE reads single voted bits.
- The time-out test checks the stamp against the window of the TIMEOUT most recent times. The window's low end (now - TIMEOUT + 1) is registered with the time base, so a stamp from either table port goes through two compares side by side instead of a subtract and a compare.
- Single and double errors are looked up by syndrome value in tables of `tag_pkg` built from the decoder functions (a double error is a nonzero syndrome that names no column). DECIDE's single tests, the copies' ACK double tests and the data path's `upset_double` use them. The tables equal the decoders' `single_error` and `double_error` for every syndrome value of the 64, 30 and 12 bit codes.
- The stale decision of an ACK is written from its own condition, off the decision multiplexer.
- The prefetch test evaluates the queue level for both pop cases, so the grant selects last, and the free list count's two neighbours are formed ahead of the fetch decision.

    after, seed 1 (proposal_valid)
    clk-to-q  0.72  0.72 Source timer_table.column[7].tile.tile.DOB0
    routing   3.22  3.94 Net scan_out[28] (96,46) -> (32,51)
    ...       scanner syndrome and window test (copy_b)
    setup     0.00  9.78 Source copy_b.state_TRELLIS_FF_Q_195.M       (proposal_valid)
    1.99 ns logic, 7.79 ns routing

Out of context as in `ooc-timing.md` (strips, static placer, 120 MHz), file list `runs/tag/tag_engine_ooc.f`, on one machine:

| Build | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| 61ddd92 (and b502015, same netlist) | 98.28 MHz | 92.09 MHz | 92.58 MHz | 93.92 MHz | 10,981 | 2,123 |
| double error flags (07e60a5) | 86.84 MHz | 94.62 MHz | 94.60 MHz | 91.46 MHz | 10,853 | 2,126 |
| decode moved to CHECK, window test, stale decision (step 1) | 99.37 MHz | 97.34 MHz | 98.38 MHz | 96.77 MHz | 10,928 | 2,102 |
| syndrome tables in the copies, prefetch test (step 2) | 102.15 MHz | 99.23 MHz | 101.70 MHz | 97.89 MHz | 10,739 | 2,102 |
| window registered, tables in the data path, count neighbours (final) | 102.27 MHz | 106.32 MHz | 104.89 MHz | 103.92 MHz | 10,234 | 2,141 |

Every seed now clears the 90 MHz tag clock by 13 % or more and the figures of run 11. The worst paths of all four seeds run from timer port B through the scanner's syndrome and window test to `proposal_valid` (9.41 to 9.78 ns, 7.6 to 7.8 ns of it routing, from EBR columns 91 to 96 to copy logic at columns 31 to 35), followed by the ACK decode (9.17 to 9.36 ns) and the sweep count (9.09 to 9.23 ns). The 120 MHz target stays missed.

### Checks

`tb_tag_engine` passes 52 checks and `tb_tag_unit` 19, in the full run of `tb/unit/tag/run.sh` with every planted fault caught and with `QUICK=1`. A lockstep build, whose scripts were kept in a build folder and are not in the repository, ran both testbenches with the engine of 07e60a5 inside the new one on the same inputs and compared every output and every voted control field common to both in every clock: no difference in either testbench. It found 592,372 differences on a planted prefetch test (level below 3 instead of 2) and 324,172 on a sweep that does not restart. The window test equals (now - stamp) modulo 4,096 >= TIMEOUT for every time and stamp at 14 values of TIMEOUT from 0 to 2,047, and differs at 4,096 points a value with the window's low end one lower. `tmr_check.py` passes on the out-of-context netlist (512 protected bits; each copy maps to 2,925 LUT4).

### Failed and unchecked

The time-out test now sees a new TIMEOUT up to two tag clocks later than before (one in the scanner), because the test is made in CHECK and its window is registered. This shows only in the clocks after a write of TIMEOUT, which reaches the tag clock through a two-stage synchronizer at no defined clock.

A variant that applied the sweep restart in WRITE from a registered flag reached 107.42, 106.13, 106.38 and 107.91 MHz, but the branch that counts a scanner read in that WRITE cycle was not reached by either testbench (a planted wrong count there was not found, also with the scanner phase inverted and with eight timings of an extra ACK), and its sweep count is not among the worst paths of the final build. It was left out.

The Murphi model was not run, because the pipeline's cycle behaviour is unchanged. The top-level cases, the full-chip flow and hold times were not run. The paths from the Ethernet ports' ACK FIFOs into the ACK holder remain outside the out-of-context run.

A time-out test planted one time unit off in DECIDE was found neither by the unit testbenches nor by the lockstep comparison. Why neither tells the two apart was not traced.
