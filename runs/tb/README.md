# Top-level testbench, first runs

The testbench drives the pins of `nic_top` in Verilator 5.046 (`--binary --timing`) with the models of `tb/top`: eight front-end boards, four PHYs, the pipelined SRAM and an SPI master, with the transport model (`model/nic_model_api.h`) as farm, fabric and scoreboard. The models were first checked against each other and against the placeholder core of the first top-level commit, then against the integrated `nic_core`.

## Model checks

    make -f tb/top/Makefile models
    PASS model_phy_loopback: 203 checks passed, 0 failed, 1ms simulated, 2 s
    PASS model_sram: 1 checks passed, 0 failed, 17us simulated, 0 s
    PASS model_sram_early_capture: 1 checks passed, 0 failed, 3us simulated, 0 s
    PASS model_sram_flip: 1 checks passed, 0 failed, 104ns simulated, 0 s
    4 passed, 0 failed

`placeholder_loopback` (`make -f tb/top/Makefile build CORE=placeholder`, then the binary with `+case=placeholder_loopback`) sends fragments on all eight data lanes and decodes them again from the credit lanes, which the placeholder core loops back: 8 checks passed.

`tb/top/plant.sh` builds copies of the models with one fault each. Every copy fails its case:

| Fault | Case | First failure |
|---|---|---|
| PHY transmit nibbles swapped | model_phy_loopback | frame without a preamble and SFD |
| PHY receive gap of 4 bytes | model_phy_loopback | inter-frame gap of 6 bytes |
| SRAM read data one clock late | model_sram | data bus driven from both sides |
| SRAM writes XOR instead of store | model_sram | 1000 of 1000 reads wrong |
| SRAM bit flip not applied | model_sram_flip | flipped bit read back unflipped |
| 8b/10b table entry D.3 wrong | placeholder_loopback | loopback fragment damaged |
| board bits sent in reverse order | placeholder_loopback | characters do not return |

The four-state run (`bash tb/icarus/run.sh`) passes with 250 samples of 98 control outputs and no unknown value over 5 us after the last reset release; with `PLANT=1` (MISO forced to x) it fails with 200 unknown samples.

## Simulation speed

The first build ran at about 2 us of simulated time a second. Every distinct time slot costs a full evaluation of the active region, and the boards added about 10,000 slots a microsecond against about 2,700 of the design's own clocks. The credit lanes are now sampled on the edge clock, a data lane schedules an event only when its bit changes, all lanes share one jitter sequence and one phase, and the four PHYs share one drifting receive clock unless a case asks otherwise. The speed rose to 8 to 9 us a second. `--threads 4` gave no gain (1.3 us a second of wall time per thread).

| Build | Speed (us simulated per second) |
|---|---|
| first, per-lane jitter and phase, credit lanes sampled by timed events | 2 |
| shared lane slots, sram write data taken on an existing edge | 8.7 to 9.3 |
| the same with `--threads 4` | 1.3 per thread, 5 in all |

The power-on SRAM walk (8.8 ms) is cut short unless `+full_walk` is given (case `top_power_on_walk`): every word is set to the zero codeword and the walk address of the three controller copies is forced to its last value for one clock. Link training then sets the length of a case: with the shared lane phase the sampling point of tap 0 sits on an eye edge, the link hunts for 65,535 characters (1.1 ms), moves 32 taps and locks at tap 30 after 1.5 ms.

## DELAYF under Verilator

The DELAYF model delays its output with an intra-assignment delay. Verilator evaluates such an assignment as an inertial delay and drops every pulse shorter than the delay, which Icarus does not (a 300 ps pulse through 1,000 ps: Icarus keeps it, Verilator loses it). The link training moves by one bit time (67 taps) whenever tap 0 lies in the eye, and the lane is then unreadable under Verilator. The lane phase of the testbench keeps the trained tap below the shortest time between two edges (34 taps at 400 ps of jitter). Cases with their own lane phases (`top_lane_jitter`) are expected to fail until the model is changed.

## Integrated core, first results

Before traffic, every configuration register is written to its specified reset value (the registers come up at 0, see below), and traffic waits until every farm node has answered the NIC's probe. The NIC stays silent for 1,000 us after power-on whatever QUIET_TIME holds, then probes node ids with a stride of 41 (765, 806, 847, ...), so farm nodes 0 to 3 are reached 1.4 to 1.7 ms later and the farm is resynchronised at 2.64 ms. Slots of a pair still in resynchronisation wait on its wait list, outside the latency bound.

`top_spi_registers` (236 us simulated, 48 s): the ID, VERSION, CONTROL, ACCESS_STATUS and NODE_ID reset values, a FLUSH_TIME write and read-back, and the refused read of a port counter while rx3 is held in reset by its missing clock (0xBAD00009, ACCESS_STATUS bit 0 and domain 9, W1C clear) pass. Every other configuration register reads 0 after power-on instead of its reset value (INCARNATION, MAC_PREFIX, SOURCE_MAC_HIGH, FLUSH_TIME to QUIET_TIME), so LINK_ENABLE holds every link in reset until it is written.

Six cases ran in parallel (4 ms simulated each, 440 s of wall time for `top_smoke`):

| Case | Fragments accepted | Delivered once | Missing | Resends | Worst latency | Over 50 us |
|---|---|---|---|---|---|---|
| top_smoke | 877 | 877 | 0 | 0 | 73.2 us | 153 |
| top_link_crc_busy | 1,029 | 1,029 | 0 | 0 | 73.8 us | 172 |
| top_network_faults (2 % loss, 2 % duplicates, 5 % reorder, 2 % FCS errors) | 1,664 | 1,664 | 0 | 56 | 83.9 us | 417 |
| top_late_ack (ACKs of node 2 held 250 us) | 932 | 842 | 90 | 21 | 77.5 us | 114 |

No payload error, duplicate or scoreboard error occurred. Link FRAGMENTS and REPLAYS, FRAMES_RECEIVED, FCS_ERRORS, DATA_ALLOCATED, DATA_RESENT, ACKS_ACCEPTED and TAGS_IN_USE rose as the models counted in `top_smoke`, and one planted CRC error raised the replay count exactly once in `top_link_crc_busy`. The failures, each against the specification:

* The DATA age field is short: 432 of 583 frames in `top_smoke` carry an age 13 to 66 us below the time since their oldest fragment left the lane.
* 153 fragments of `top_smoke` leave more than 50 us after their last word (worst 73.2 us).
* freed_blocks changes between two credit words that both report credit held (15 times over eight links).
* DATA_FRAMES_SENT counts every frame and CONTROL_FRAMES_SENT stays 0.
* SLOTS_IN_USE reads 5 after the drain in `top_link_crc_busy` (0 in `top_smoke`).
* `top_late_ack`: ACKS_ACCEPTED reads 512 for 543 packets and 90 fragments are neither delivered nor counted after a 1 ms drain.
* STATUS bits 25:24 read 1 (unused bits must read 0); no check covers this yet.

Resets of one domain in mid-traffic (4 ms simulated, about 380 s each):

| Case | Accepted | Delivered once | Lost and counted | Missing | Failures beyond the common ones |
|---|---|---|---|---|---|
| top_reset_sram | 872 | 872 | 0 | 0 | SLOTS_IN_USE 5 after the drain |
| top_reset_rx1 | 885 | 885 | 0 | 0 | SLOTS_IN_USE 5 after the drain |
| top_reset_tx | 877 | 877 | 0 | 0 | SLOTS_IN_USE 5; 7 scoreboard errors "resent without a first send" for first sends flushed from the transmit FIFOs by the reset, which the specification allows and the transport model's scoreboard does not |
| top_reset_core | 614 | 375 | 239 (transport restart) | 0 | port FRAMES_RECEIVED cleared by the core reset (owned by rx), SRAM write with DQ not driven at the reset, frames cut on every port |

`make -f tb/top/Makefile smoke` with a built binary: `top_smoke` 290 s of wall time (4 ms simulated), `top_spi_registers` 22 s, both failing as above, "0 passed, 2 failed".

The first run of the reset cases waited for the release edge after the SPI write had ended and missed releases shorter than the transfer; the release is now recorded by its own process. Frames cut by a reset are now allowed for 20 us after its release and are not passed to the scoreboard.

Checks of the integrated runs seen to fail: the age, latency, credit word, counter and SLOTS_IN_USE checks fail on the RTL itself (above), and "neither delivered nor counted lost" in `top_late_ack`. `+plant=payload` (one payload byte changed under good CRCs before the farm) gives "payload mismatch: link 3 event 0" in `top_smoke`. `+plant=fragment` crashed the transport model (a fragment numbered near 2^31 makes its scoreboard allocate every record below it); the planted event is now just above the generated ones, and the case has not been run again.

An earlier `top_smoke` with the configuration registers left at 0 delivered 904 fragments exactly once, with the same age, latency and credit word failures.

# Reworked core with three reset copies

The units were rebuilt for area, every domain reset became three wires (copy k in bit k), the counters moved into `nic_counter_bank` instances of `nic_core`, and `nic_core` takes the reset pin for the supervisor reset. The testbench follows the new hierarchy. It tracks each domain reset as the majority of its three copies (release times, the tx pin check, the SRAM model's reset input), and the monitor shows copy 0 of a link's reset. The reset pin is driven high at time 0, low 40 ns later and high again after 800 ns, because Verilator runs no `always` block for a level that is already high at time 0, so a chain that only sees the level would never be reset. The placeholder core of the first top-level commit is adapted to the new ports by `tb/top/placeholder.sh` (copy 0 of every reset), for the model plants of `tb/top/plant.sh`.

One check is new. The three copies of every domain reset may differ only while a request crosses, and a difference that lasts more than 100 ns fails ("copies of rst_core parted for ... ns"). It held in every case below.

The runs used the working tree of the area rework before the reset pin and the PLL locks entered every reset chain copy. Its link, packetizer, Ethernet and counter bank files also differ from the commit of the area rework. Cases ran five at a time on a shared machine, at 7.5 to 8.2 us of simulated time a second.

## DELAYF under Verilator

With the DELAYF model of `sim/prim` the reworked link training never reached word lock. It hunted at tap 0 for 1.1 ms, moved down from tap 32 and up through the eye to tap 85, where the inertial delay of the model drops every pulse shorter than 2.1 ns, and stayed there unlocked (`+monitor`: "link 0 reset 0 lock 0 tap 85 phase 4 trained 0" from 1,500 us to 2,000 us). The testbench now compiles `tb/top/tb_delayf.sv` in its place, a DELAYF that queues every edge with its due time, so a pulse shorter than the delay passes as in the delay line. A 300 ps pulse through 1,000 ps now comes out whole.

With that model every link reaches word lock at 3,045 us, against 1,516 us before the rework. The training walks down one tap every 20 us from tap 32 to tap 22, starts again at tap 52 and walks down again, twice, before it locks. This is within the 100 ms of the requirements, but it doubles the length of every case, and the cause is not known.

## Results

| Case | Accepted | Delivered once | Lost and counted | Missing | Worst latency | Over 50 us | Wall time |
|---|---|---|---|---|---|---|---|
| top_spi_registers | | | | | | | 26 s, PASS (42 checks) |
| top_smoke | 678 | 678 | 0 | 0 | 108.7 us | 325 | 772 s |
| top_link_crc_busy | 838 | 838 | 0 | 0 | 110.6 us | 467 | 804 s |
| top_late_ack | 838 | 730 | 0 | 108 | 116.1 us | 402 | 916 s |
| top_reset_sram | 711 | 711 | 0 | 0 | 109.6 us | 362 | 773 s |
| top_reset_tx | 705 | 705 | 0 | 0 | 108.5 us | 346 | 745 s |
| top_reset_core | 587 | 294 | 293 (transport restart) | 0 | not measured | | 752 s |
| top_reset_tag | 587 | 294 | 293 (transport restart) | 0 | not measured | | 669 s |
| top_reset_rx1 | 708 | 708 | 0 | 0 | 108.5 us | 355 | 661 s |
| top_reset_link_l | 653 | 648 | 0 | 5 | 101.7 us | 168 | 824 s |
| top_link_crc | 676 | 676 | 0 | 0 | 114.8 us | 329 | 681 s |
| top_age_field | 678 | 678 | 0 | 0 | 108.7 us | 325 | 723 s |
| top_farm_restart (node 2) | 841 | 665 | 176 | 0 | 115.0 us | 354 | 863 s |
| top_lost_phy_clock (rx1 stopped 80 us) | 990 | 990 | 0 | 0 | 112.6 us | 535 | 737 s |
| top_phy_link_down (port 2) | 845 | 845 | 0 | 0 | 108.7 us | 478 | 707 s |
| top_short_frames (1 to 24 bytes) | 1,399 | 1,399 | 0 | 0 | 325.7 us | 1,211 | 708 s |
| top_network_faults (2 % loss, 2 % duplicates, 5 % reorder, 2 % FCS errors) | 1,322 | 1,322 | 0 | 0 | 113.2 us | 809 | 740 s |

Every traffic case reached word lock at 3,045 us and farm resynchronisation at 4,292 us, the transport restarts of `top_reset_core` and `top_reset_tag` and the farm node restart lost only counted fragments, and port 1 came back without a reset after its receive clock stopped. No payload error, duplicate or unknown frame occurred, the credit words kept freed_blocks while credit was held except at the release of a link reset (the 15 failures of the first runs are gone), FRAMES_RECEIVED survived the core reset, and one planted CRC error raised the replay count exactly once. The failures against the specification, each with its first occurrence:

* DATA age field short (interface document, Delivery), in every traffic case from the first DATA frames on (4,590 to 4,601 us). In `top_smoke` the first is port 0, tag 41 at 4,600.546 us, with age 9 us, 24 us after its oldest fragment arrived. The gap reaches 97 to 108 us, and 315 us in `top_short_frames`. This is the failure of the first runs, larger now.
* Latency over 50 us (interface document, Delivery), checked in `top_smoke` and `top_age_field` only (the same traffic): 325 fragments, worst 108.7 us, against 73.2 us before the rework. The other cases report 101.7 to 116.1 us without checking it, and `top_short_frames` 325.7 us. The scoreboard reports only the count and the worst case, so the first late fragment has no time here.
* CONTROL_FRAMES_SENT rises by one or two less than the frames seen on the wire, on port 2 in every case and on ports 0 or 3 in some (`top_smoke`: 133 counted, 135 sent). The count now crosses from the tx clock through `nic_event_sync`, so an event appears to be lost in the crossing or the bank. DATA_FRAMES_SENT, FRAMES_RECEIVED and FCS_ERRORS match.
* SLOTS_IN_USE reads 5 after the drain in `top_smoke`, `top_short_frames`, `top_link_crc_busy`, `top_link_crc`, `top_reset_sram`, `top_reset_rx1` and `top_reset_link_l` (0 in `top_smoke` before the rework).
* `top_reset_link_l`: 5 fragments of links 0 to 3 that the credit words reported as committed are neither delivered nor counted after the drain (checked at 6,236.220 us), against the rule that a link reset keeps committed fragments. At the release of the reset (4,716.649 us) freed_blocks changed on links 0 to 3 in a credit word that reported credit held. The links of the left side trained again and carried traffic afterwards.
* `top_late_ack`: 108 fragments are neither delivered nor counted after the 1 ms drain, and ACKS_ACCEPTED reads 472 for 489 first sends (checked at 6,355.780 us). The farm acknowledged all 510 DATA frames (489 first sends and 21 resends), so the missing fragments never left the NIC.
* `top_phy_link_down`: 95 DATA frames leave port 2 while its PHY reports no link (2 allowed for records already in the FIFO). `nic_core` ties the port's link input high because the in-band status decoder is not built.
* `top_reset_tx`: 5 scoreboard errors "resent without a first send" for first sends that the reset flushed from the transmit FIFOs, which the specification allows and the transport model's scoreboard does not (as before). A frame cut by the reset inside its preamble failed as "frame without a preamble and SFD" at 4,716.026 us; the harness now notes such a frame as cut, which takes effect at the next build.

`make -f tb/top/Makefile smoke` takes about 4 to 5 minutes to build (`JOBS=6`) and 13 minutes for `top_smoke`, so about 18 minutes against the 12 minutes of CI. Link training (3.0 ms) and farm resynchronisation (1.25 ms after word lock) take 4.3 ms of the 5.4 ms simulated. A lane phase that puts tap 0 inside the eye would let the hunt lock at once; `+lane_phase_ps=` sets it for every lane, and the phase for the smoke case has not been chosen yet.

## Four-state run

`bash tb/icarus/run.sh` passes: 1,000 samples of 98 control outputs over 20 us after the last reset release, none unknown (148 s). With `PLANT=1` (MISO forced to x) it fails with 950 unknown samples.

## Planted faults and the placeholder core

`placeholder_loopback` passes on the adapted placeholder core (24 checks). `tb/top/plant.sh` now also plants faults in copies of design files. The new plant `reset_copy_late` makes copy c of the core reset wait for the left edge-clock start-up, and `placeholder_loopback` then fails with "copies of rst_core parted for 462.5 ns" at 1.342 us, its only failure. The model plants of the first runs fail as before (`phy_nibbles`, `phy_gap`, `sram_late_data`, `sram_write_lost`, `sram_flip_lost`, `code_table`, `board_bit_order`).

## Not run

`top_stalls`, `top_link_recovery`, `top_reset_link_r`, `top_reset_rx0`, `top_reset_rx2`, `top_reset_rx3`, `top_silent_node`, `top_silent_credit`, `top_power_on_walk` and `top_lane_jitter` were not run to an end on the reworked core, and the six cases that are not built yet still fail as such. Apart from the plants, nothing was run on the reset chains that take the reset pin in every copy, or on later unit changes.

## Smoke test in the CI run of commit 0e7c4a2

The CI run from a fresh clone (`make test`) built the top level from the committed tree, after the reset rework, and ran the smoke list: `top_spi_registers` passes (42 checks), `top_smoke` fails with 117 checks passed and 394 failed in 685 s of wall time (5 ms simulated). All 666 fragments accepted were delivered exactly once, with no payload, duplicate or scoreboard error. The failures are the ones listed above: 390 DATA frames carry a short age, CONTROL_FRAMES_SENT is short on two ports, SLOTS_IN_USE reads 5 after the drain, and 324 fragments leave after more than 50 us (worst first-send latency 118.48 us). `top-smoke` stays a listed miss.

# Latency, offered load and counters

These runs used the tree of commit 7d9c7c6 with the testbench changes below, three cases at a time on the shared machine (6.9 us of simulated time a second). The RTL is unchanged.

## Latency trace

`make -f tb/top/Makefile build TRACE=1` builds `build/tbtop/top_trace/Vtb_top` with the latency trace, and `+trace_latency` turns it on. The trace reaches into the links and the packetizer by name, so it is left out of the ordinary build. It follows every fragment from the end of its last character on the lane through its commit (the committed pointer of the link's FIFO moves past it), the head of the FIFO (the header word is the valid word at the read side), the packer (header word and last payload word taken), the chunk header written to its slot, the close of the slot (the path starts ENQUEUE for its link), ALLOC, the first SEND and the start of its frame on the wire. It also counts the lane characters of the boards by what they carried, samples the FIFO levels, READY_SLOTS, the open slots and the count N every microsecond, and counts the core clocks with credit held and the clocks of each packer state.

| Stage (mean / worst, us) | top_smoke | top_rated_load |
|---|---|---|
| commit after the last character | 0.08 / 0.08 | 0.08 / 0.08 |
| head of the FIFO after the commit | 41.61 / 98.88 | 27.43 / 61.02 |
| header taken after reaching the head | 3.87 / 7.74 | 4.20 / 9.43 |
| last word taken after the header | 0.17 / 0.34 | 0.19 / 0.30 |
| slot closed after the last word | 3.98 / 10.51 | 3.88 / 9.59 |
| ALLOC after the close | 0.30 / 0.30 | 0.30 / 0.30 |
| SEND after ALLOC | 0.28 / 0.74 | 0.27 / 0.82 |
| frame on the wire after SEND | 1.12 / 4.17 | 1.11 / 3.85 |
| fragments over 50 us (scoreboard) | 328 of 666, worst 107.75 | 149 of 583, worst 71.19 |

The fragments over 50 us spent 60.6 us (top_smoke) and 46.7 us (top_rated_load) on average between their commit and the head of their FIFO, and no more than the others in every later stage. The excess is the wait in the link FIFOs. It grows while the FIFOs fill: in top_smoke the fragments whose last word came in the first 50 us of traffic waited 9.7 us there on average, and those of the next 50 us waited 47.8 us.

## Offered load against the packer

| Figure | top_smoke | top_rated_load | rated point |
|---|---|---|---|
| fragment size | 1 to 200 bytes, mean 101.6 | 60 to 180 bytes, mean 119.3 | mean 120 bytes |
| lane characters a fragment, with the gap after it | 114.8 + 7.0 | 132.7 + 58.9 | |
| offered by the boards without credit waits | 3.20 Gb/s | 2.39 Gb/s | 2.4 Gb/s |
| lane characters spent waiting for credit | 43.7 % | 22.4 % | |
| core clocks with credit held | 89.5 % | 84.1 % | |
| FIFO words, mean over eight links / largest on one link | 1,310 / 348 | 955 / 251 | |
| N mean / largest (SLOT_THRESHOLD 24) | 47.7 / 81.7 | 36.5 / 55.9 | |
| READY_SLOTS largest | 1 | 1 | |
| packer: fragments, FIFO words taken while traffic ran | 580, 8,254 | 529, 8,633 | |
| packer: core clocks a fragment, share of clocks idle | 41.4, 2.4 % | 45.4, 2.4 % | 32 at most |
| packer throughput | 1.93 M fragments/s, 1.57 Gb/s | 1.76 M fragments/s, 1.68 Gb/s | 2.5 M fragments/s |

The packer clocks of a fragment in top_smoke are 14.4 in PACK_PAYLOAD (14.2 FIFO words), 11.1 in PACK_LOOKUP, 5.6 in PACK_CLOSE_WAIT (the path serves slot closes after every other operation and alternates them with SEND), 3.4 in PACK_OPEN, 1.7 in PACK_CHUNK and about one in each of the other states. The path was busy 56 % of the clocks (SEND 23.8 %, ENQUEUE 17.4 %, EVENT 10.6 %), and the ports never had more than one ready slot waiting.

## Cause

The packer is the bottleneck, at the rated point as well as in top_smoke. At 2.4 Gb/s and a mean fragment of 120 bytes it must take 2.5 M fragments a second, that is at most 80 M / 2.5 M = 32 core clocks a fragment with no idle clock, and it takes 45.4 (1.68 Gb/s). The boards fill the FIFOs faster than the packer empties them, the count N then exceeds SLOT_THRESHOLD through its FIFO term alone (1,310 / 32 = 41 slots in top_smoke), and credit stays held for most of the run.

In top_smoke the hold first rose between 20 and 40 us after traffic started (N 22.0 at 4,594 us, 39.8 at 4,614 us). With the hold set all the time, the FIFOs then still rose from 1,080 to 2,169 words over the next 40 us, and drained over the following 80 us at the packer's rate, in cycles of about 140 us (the trace lines "fifo words ... credit held").

The hold does not bound the FIFO term. While it is set the link keeps sending the same freed_blocks, but the window of the board is still the whole FIFO (unit details, LVDS link), so every board can fill its FIFO to 512 words. The packer serves the links in turn, so a FIFO of w words drains in 8 w / R, where R is the packer's rate in FIFO words. With the measured R of 8,254 words in 300 us (27.5 M words/s), the 348 words of the fullest FIFO take 101 us, which is the worst FIFO wait seen (98.9 us), and a full FIFO would take 149 us. Even at one word a core clock a full set of FIFOs (4,096 words) takes 51 us. The latency derivation (sizing, Latency) assumes that what the boards send after the hold rises is packed into slots at the links' rate, 8 x 7.5 M words/s, so that N counts it as slots that leave at the ports' rate. At the links' peak of 3.53 M fragments a second of 120 bytes, that leaves the packer 80 M / 3.53 M - 16.5 = 6.2 clocks a fragment beyond its 16.5 FIFO words, against about 29 now. So the failure of top_smoke is not only a matter of its offered load (3.2 Gb/s at 102 bytes, beyond the rated point): top_rated_load fails in the same stage. This is a design fault of the packer's throughput together with the credit window, and its fix is not part of these runs.

A run with a smaller window separates the two faults. `+credit_window=128` makes the boards of the harness keep to 8 x freed_blocks + 128 words instead of + 512, which no longer admits fragments above 1,016 bytes and is therefore only a measurement:

| Trace run, window 128 words | top_smoke | top_rated_load |
|---|---|---|
| fragments over 50 us, worst latency | 4, 56.64 us | 0, 42.50 us |
| head of the FIFO after the commit, mean / worst | 18.13 / 45.05 us | 15.28 / 30.96 us |
| FIFO words, mean / largest on one link | 614 / 123 | 578 / 120 |
| credit held | 73.1 % | 66.7 % |
| packer core clocks a fragment | 41.7 | 46.6 |
| payload carried | 1.77 Gb/s | 1.82 Gb/s |

The window bounds the FIFO wait (8 x 120 words / 27.5 M words/s = 35 us), but the throughput stays at the packer's 1.8 Gb/s. For the FIFO term to stay within the 32 us of the derivation, the window must not exceed 32 us x R / 8, 110 words at the measured R and 320 words at one word a core clock. Only the latter admits a fragment of 2,040 bytes (257 words), so the fix needs a faster packer as well as a window, or a hold, that takes the packer's rate into account.

## Counters

CONTROL_FRAMES_SENT was short by one on one or two ports because the check raced the traffic, not because a count was lost. The NIC probes the node ids that never answer (1,087 HELLO frames in top_smoke), one every 4 us over the four ports, also while the phys hold the frames towards the NIC. The testbench read the models' count and then the register, whose value is taken during the SPI read (6.6 us), so a probe that ended in between was counted by the register at the start of the case and by the models at the end, and the difference came out one short each time. A counter read is now repeated until the models saw no frame end during it. The repeat was needed on three to six reads a case (on every port in turn, "read again, 1 frames ended during the read"), and the counts then agree on every port.

SLOTS_IN_USE reading 5 after the drain is the specified value. The buffer manager section (Slot allocation) says that SLOTS_IN_USE "counts every allocated slot, including the four slots waiting in the queue and the slot that the packetizer holds in its input register, so it reads 5 when no traffic is queued". The check now expects 5.

| Check | Before (top_smoke, top_link_crc_busy) | After |
|---|---|---|
| CONTROL_FRAMES_SENT | port 1 rose by 58 and port 3 by 63, one less than seen; port 3 in top_link_crc_busy | equal on every port in both cases |
| SLOTS_IN_USE after the drain | reads 5, 0 expected | reads 5, 5 expected |
| latency over 50 us | 324, worst 118.48 us | 328, worst 107.75 us (unchanged RTL, traffic starts later) |
| DATA age | failing | failing (not part of these runs) |

## The rated-load case

`top_rated_load` (list `full`, `+limit_us=8000`) runs the traffic of `top_smoke` at the rated point: fragments of 60 to 180 bytes (mean 120) and stalls of 1 to 223 characters after half of them, 56 characters on average, so that the boards offer 2.4 Gb/s over the eight links. It checks the latency bound like `top_smoke`, which is left as it was. It fails on the latency as described above, so it is not in the smoke list.

## Planted faults of the new checks

The planted faults `counter` and `control_counter` of the harness used to add their frame at time 0, before the counters were first read, so they could not fail the check. They now add it at the first frame of their kind after traffic starts.

| Plant | Case | First failure |
|---|---|---|
| `+plant=counter_moving` (the models' count of port 0 rises during every read) | top_smoke | "port 0 CONTROL_FRAMES_SENT changed during 8 reads in a row" at 4,481.350 us |
| `+plant=slot_leak` (the SLOTS_IN_USE level forced to 6 before it is read) | top_link_crc_busy | "SLOTS_IN_USE after the drain (0318) reads 6, the models saw 5" |
| `+plant=control_counter` (the models count one control frame too many) | top_smoke | "port 2 CONTROL_FRAMES_SENT (0221) rose by 149 during the case, the models saw 150" |
| `+plant=counter` (the models count one DATA frame too many) | top_smoke | "port 0 DATA_FRAMES_SENT (0200) rose by 137 during the case, the models saw 138" |

## Runs

| Case | Build | Accepted, delivered once | Worst latency | Over 50 us | Failures left | Wall time |
|---|---|---|---|---|---|---|
| top_smoke | ordinary | 666, 666 | 107.75 us | 328 | latency, DATA age (379 frames) | 1,042 s |
| top_rated_load | ordinary | 583, 583 | 71.19 us | 149 | latency, DATA age (352 frames) | 1,038 s |
| top_spi_registers | ordinary | | | | none, PASS (42 checks) | 53 s |
| top_smoke | trace | 666, 666 | 107.75 us | 328 | as above | 1,021 s |
| top_rated_load | trace | 583, 583 | 71.19 us | 149 | as above | 1,020 s |
| top_link_crc_busy | trace | 848, 848 | 117.56 us | 486 | DATA age (latency not checked in this case) | 1,031 s |
| top_network_faults | ordinary | 1,324, 1,324 | 112.27 us | 801 | DATA age (latency not checked) | 886 s |
| top_reset_sram | ordinary | 689, 689 | 107.75 us | 345 | DATA age, and "sram write data for 0034f not driven" at 4,729.826 us | 817 s |

The counters agreed in both of the last two cases. The undriven SRAM write of `top_reset_sram` comes at the sram reset in the middle of the traffic, which suggests a write burst cut between its command and its data. The earlier run of this case did not meet it, and it was not looked into further.

The trace does not change the results of a case. Before the counter changes, top_smoke gave 324 fragments over 50 us (worst 118.48 us) and top_link_crc_busy 480 (worst 104.02 us), because the traffic then started a few reads earlier.

## Not run and weaknesses

The other cases of the full list were not run with these changes. The trace saw every stage of 568 of the 666 fragments of top_smoke. The others started before the trace took its first sample, or sat in a slot that a flush closed after its link had opened the next one, because a close is matched to the last slot that its link wrote. The trace names signals inside the links and the packetizer (`fifo_voted`, `word_reg`, `voted.pack`, `voted.op`), so a change of those names breaks only the TRACE=1 build. The DATA age is still checked against the arrival time on the lane, and it fails as before.

# Lost and stuck fragments on the current core

The runs below used commit 7d9c7c6 with the testbench changes of this section. Cases ran five at a time on a shared machine at 3.3 to 7.7 us of simulated time a second, so wall times vary by a factor of two. Word lock now comes at 2,139 us (3,045 us before) and the farm is resynchronised at 4,286 us. Three options help to trace a case: `+trace_tag` prints every tag engine operation that counts or sends an event, `+trace_down` prints the packetizer's counts of destinations declared down and of dropped slots and fragments, and `+trace_credit=N` prints every changed credit word of links 0 to N-1 with the FIFO write side of links 0 and 1 at each edge of the link_l reset. Every traffic case now prints the nonzero transport counters after the drain, and a case with missing fragments lists the first ones that no DATA frame carried.

## top_late_ack: node 2 declared down by a burst of resends

The 108 (now 106) missing fragments were dropped by the NIC and counted. The packets of node 2 sent while its ACKs were held timed out together, and the scanner found them in one pass, so 21 resends to node 2 followed each other within 4 us (4,780.5 us to 4,784.2 us) with no ACK of node 2 between them (the last came at 4,750.9 us). The packetizer declared node 2 down when it took the 16th of them from the event FIFO, as the packetizer section (EVENT: "Resent: resend count + 1, down at RESEND_LIMIT") and the transport section (DOWN: "after RESEND_LIMIT resends without an ACK") require, and the transport model does the same (`model/nic.cpp`, `Nic::expire`). The counters after the drain show the loss exactly:

    packetizer: down by resends 1 (4,784.729 us)
    transport counters: DATA_ALLOCATED 475 DATA_RESENT 24 ACKS_ACCEPTED 454 ACKS_STALE 45 EXPIRIES 24
      DOWN_BY_RESENDS 1 SLOTS_DROPPED_DOWN 93 PACKETS_RETIRED 21 FRAGMENTS_DROPPED_DOWN 106
    fragments accepted 819, delivered once 713, lost and counted 0, missing 106

The 21 retired packets are the ACKS_ACCEPTED shortfall (475 - 454). The case expected no loss although it held more ACKs than RESEND_LIMIT (24 packets were resent), so the check was wrong against the specification and not the RTL. The case now holds the ACKs of at most 12 packets (`hold_acks_max`), which still sends every held packet again before its ACK returns, and it checks that DATA_RESENT covers the held ACKs and that DOWN_BY_RESENDS stays 0. It then delivers all 821 fragments once:

    transport counters: DATA_ALLOCATED 556 DATA_RESENT 12 ACKS_ACCEPTED 556 ACKS_STALE 12 EXPIRIES 12

The rule itself is fragile: the resends of one scan pass reach the scheduler within a few microseconds, so 16 lost or late ACKs to one node (13 us of full-rate traffic to it) declare the node down at once, far from the 4.1 ms that the sizing section derives for a silent node. This is a question for the specification and the packetizer, not for the testbench. PACKETS_RETIRED also counts the 21 packets of the down sweep, which SLOTS_DROPPED_DOWN counts as well, while the register map gives PACKETS_RETIRED for pair restarts only (`rtl/tag/tag_control_copy.sv`, `counters[COUNT_RETIRED]` does not test `sweep_restart`).

## top_reset_link_l and top_reset_link_r: fragments the link never committed

The link reset kept every committed word. The FIFO write side of link 0 before and after the reset, and the fragments that the scoreboard missed:

    4709.930 us: rst_link_l rises: fifo 0 pointer 622 committed 620 published 620 words 620 seq 47
    4710.151 us: rst_link_l falls: fifo 0 pointer 620 committed 620 published 620 words 620 seq 47
    never on the wire: link 0 event 47 for node 3, committed at 4711.354 us
    never on the wire: link 1 event 39 for node 1, committed at 4710.454 us

Each missing fragment is the one that its board was sending when the reset came or the one it started right after (link 0 event 47 has link_seq 47, the expected sequence number kept by the reset). The link dropped them as the specification states, and the board would replay them at the next word lock. The harness counted a fragment as accepted when the board had sent its last character, and the case drained for 1 ms while the left links trained again for 2.9 ms (`+monitor`: link 0 "lock 1 tap 22 phase 0 trained 0" at 6,100 us, the case ended at 6,230 us), so the replay never came. The 4 missing fragments of `top_reset_link_r` are the same.

The scoreboard now takes a fragment as accepted when a credit word shows it committed (its expected sequence number has passed it), with the time of its last whole transmission, or when a DATA frame carries it. The interface document (Delivery) promises exactly-once delivery for every fragment that a link commits, not for every fragment a board sends. A new check requires every fragment that a board sent whole to be committed by the end of the case, so a link that never replays still fails. The link reset cases now wait for word lock on every link (STATUS bits 15:8, 12 ms at most) and run traffic for another 150 us before the drain. Both cases then deliver every fragment once (6,240 and 6,189 fragments, word lock again at 7,642 us).

## freed_blocks after a link reset

The check "freed_blocks changed while credit is held" fails in both link reset cases on all four links of the side, in the first credit word after the release:

    4709.443 us: link 0 credit word: expected_seq 47 replay_count 0 freed_blocks 59 status 3
    4710.563 us: link 0 credit word: expected_seq 47 replay_count 0 freed_blocks 0 status 2

The credit hold synchronizer of each link copy resets to 0 (`rtl/link/nic_link_copy.sv`, `hold_synchronizer`), so the credit word that `rtl/link/nic_link.sv` starts on the first clock after the release takes `freed_blocks`, which the link reset has just cleared to 0, into the snapshot that the specification keeps across the reset. The next words report credit held with that 0 until the hold drops (4,737.7 us, freed_blocks 77). The board only loses credit, so no fragment is lost, but the freed count goes backwards. Resetting the synchronizer to 1 (held, like the packetizer's hold output) keeps the snapshot at the last value sent. rtl/link is outside this change, so the proposal (`.RESET_VALUE(1'b1)` on `hold_synchronizer`) was built only from a copy outside the repository and run in `top_reset_link_l`. The first word after the release then keeps the count, the four credit word failures are gone and every other figure of the case stays as it was (1,253 s):

    4709.443 us: link 0 credit word: expected_seq 47 replay_count 0 freed_blocks 59 status 3
    4710.563 us: link 0 credit word: expected_seq 47 replay_count 0 freed_blocks 59 status 2

## Results on the current core

`top_power_on_walk` and `top_stalls` first ran with the testbench of commit 7d9c7c6, `top_lane_jitter`, `top_reset_rx0` and `top_reset_rx2` with that testbench and the diagnostic printouts, and the other cases with the changes of this section. All five ran again on the final testbench. `top_stalls`, `top_reset_rx0` and `top_reset_rx2` gave the same figures (845 s, 677 s and 671 s of wall time), and the table gives the second runs of `top_power_on_walk` and `top_lane_jitter` (first runs: 676 and 655 fragments delivered once, with the same failures). Only `top_smoke` and `top_age_field` check the latency, and the other cases report it.

| Case | Accepted | Delivered once | Lost and counted | Missing | Worst latency | Over 50 us | Wall time |
|---|---|---|---|---|---|---|---|
| top_power_on_walk (SRAM walk 8.76 ms) | 678 | 678 | 0 | 0 | 112.7 us | 336 | 1,328 s |
| top_lane_jitter | 652 | 652 | 0 | 0 | 113.0 us | 334 | 1,473 s |
| top_short_frames (1 to 24 bytes) | 1,410 | 1,410 | 0 | 0 | 327.2 us | 1,219 | 774 s |
| top_stalls | 408 | 408 | 0 | 0 | 14.5 us | 0 | 1,428 s |
| top_link_recovery, before the wait for word lock | 800 | 800 | 0 | 0 | 96.7 us | 361 | 821 s |
| top_link_recovery | 3,069 | 3,069 | 0 | 0 | 110.4 us | 1,561 | 915 s |
| top_network_faults | 1,331 | 1,331 | 0 | 0 | 108.4 us | 808 | 1,630 s |
| top_late_ack (12 ACKs held) | 821 | 821 | 0 | 0 | 122.7 us | 462 | 1,290 s |
| top_reset_link_l | 6,240 | 6,240 | 0 | 0 | 98.9 us | 385 | 2,240 s |
| top_reset_link_r | 6,189 | 6,189 | 0 | 0 | 100.7 us | 312 | 2,225 s |
| top_reset_rx0 | 690 | 690 | 0 | 0 | 118.7 us | 346 | 1,240 s |
| top_reset_rx2 | 687 | 687 | 0 | 0 | 117.2 us | 335 | 1,206 s |
| top_reset_rx3 | 690 | 690 | 0 | 0 | 118.1 us | 344 | 1,390 s |
| top_silent_node (node 3) | 6,064 | 4,559 | 1,505 | 0 | 130.0 us | 2,798 | 1,351 s |
| top_silent_credit (node 1) | 6,082 | 5,314 | 768 | 0 | 136.8 us | 2,740 | 1,291 s |

Every case fails, and no case lost a fragment without counting it, delivered one twice or damaged a payload. The failures, with the first of each case:

* DATA age short, the first failure of every case except `top_stalls`, for example "port 1 DATA tag 39 age 9 us, 23 us after the oldest fragment arrived" at 4,594.058 us (`top_power_on_walk`: port 2 DATA tag 40 at 9,079.754 us, `top_lane_jitter`: port 3 DATA tag 39 at 4,593.362 us). The packetizer takes the arrival of a fragment when it reaches the head of its FIFO (`rtl/top/INTEGRATION.md`), not from the arrival field of the FIFO header word. `top_stalls`, with 80 % of the lane time idle, keeps the age within 2 us.
* CONTROL_FRAMES_SENT one or two short on one or two ports, in every case that checks the port counters, for example "port 2 CONTROL_FRAMES_SENT (0221) rose by 144 during the case, the models saw 145", the first failure of `top_stalls`. The cause is not known (the count crosses from the tx clock through `nic_event_sync`).
* SLOTS_IN_USE reads 5 after the drain in every case that checks it. The cause is not known.
* `top_reset_link_l` and `top_reset_link_r`: "link 0 freed_blocks changed while credit is held" at 4,710.563 us on the four links of the side, see above.
* `top_link_recovery`: "link 1 carries credit again" at 4,934.279 us. The dropped lane (3 us) costs link 1 its word lock, and the case looked 300 us later, while the unit details allow 11.7 ms of training. The board saw the replay count of link 1 change 10 more times while the link trained, and no fragment was lost. The case now waits for word lock on every link (STATUS bits 15:8, at most 12 ms) before the check. Link 1 then locks again at 6,130 us, 1.5 ms after the drop, carries traffic and commits all its 121 fragments, and the case fails only on the three failures above.
* `top_silent_node`: node 3 was declared down by resends at 4,785.8 us, about 180 us after it went silent, through the same burst of resends as `top_late_ack`. DOWN_BY_RESENDS 1, SLOTS_DROPPED_DOWN 1,017, FRAGMENTS_DROPPED_DOWN 1,409, PACKETS_RETIRED 64. `top_silent_credit`: node 1 was declared down after the credit wait time at 7,145.4 us (DOWN_BY_CREDIT_WAIT 1, SLOTS_DROPPED_DOWN 508, FRAGMENTS_DROPPED_DOWN 255). Both fail on the DATA age only. Neither checks that the other nodes keep their latency, which the test plan asks for.

## Planted faults of the new checks

Each new check was seen to fail on a planted fault (`+plant=NAME` or a configuration write):

| Fault | Case | First failure of the check |
|---|---|---|
| `no_relock_wait`: the link reset case drains without waiting for word lock | top_reset_link_l | "link 0: 1 fragments sent whole and never committed" (links 1 to 3: 2, 1, 1), with no fragment missing in the scoreboard |
| `hold_all_acks`: every ACK of node 2 in the 60 us window is held (24 packets resent) | top_late_ack | "DOWN_BY_RESENDS reads 1 with fewer held ACKs than RESEND_LIMIT", with 102 fragments missing and ACKS_ACCEPTED 452 for 476 as before |
| `+config=21:3E8`: TIMEOUT 1,000 us, longer than the hold | top_late_ack | "0 resends for 12 held ACKs" (and "ACKS_STALE reads 0") |
| `relock_limit`: the wait for word lock gives up after 500 us | top_link_recovery | "word lock on every link again after the dropped lane" at 5,443.949 us, then "link 1 carries credit again" |

The link reset cases share the word lock check with `top_link_recovery` and were not planted on their own.

## Smoke list and not run

`make -f tb/top/Makefile models` passes (4 cases) with the new harness. On the final testbench `top_spi_registers` passes (42 checks, 30 s) and `top_smoke` fails as in the CI record above: 666 fragments delivered once, 324 over the latency bound (worst 118.48 us), DATA age, CONTROL_FRAMES_SENT on ports 1 and 3 and SLOTS_IN_USE (721 s).

The six cases of the test plan that are not built (`top_reset_link_enable`, `top_credit_and_send`, `top_credit_burst`, `top_hello_resync`, `top_scan_collision`, `top_sram_upsets`) were not run. `placeholder_loopback`, the plants of `tb/top/plant.sh` and the four-state run were not run again, because no RTL changed and the placeholder case does not check delivery.

# Arrival time from the link, PHY link, faster packer

The runs below used commit 0398cb6: the link stamps each fragment's arrival at its commit, the packetizer takes a slot's time from it and packs a 120-byte fragment in 27.8 core clocks instead of 36, each port decodes the RGMII in-band status, the buffer manager was retimed, and the testbench accounts fragments from their commit. Eight cases ran side by side on the main build (top_reset_link_l took 1,170 s, the others 818 to 965 s) (`build/tbtop/top/Vtb_top`, 8 us of simulated time a second), with the limits of `tests/cases/tb/cases.txt`. The first attempt of this set reached no traffic in any case: the retimed SRAM controller ends its power-on walk on the address one before the last, and the testbench still set the last, so the walk wrapped and ran its full 8.8 ms. The testbench now sets the new end address.

| Case | Result | Accepted | Delivered once | Missing | Worst first-send latency | Over 50 us |
|---|---|---|---|---|---|---|
| top_smoke | FAIL (704 passed, 1 failed) | 818 | 818 | 0 | 96.03 us | 256 |
| top_rated_load | FAIL (645 passed, 1 failed) | 676 | 676 | 0 | 57.39 us | 22 |
| top_network_faults | PASS (1,255 checks) | 1,456 | 1,456 | 0 | 98.83 us | 510, not checked in this case |
| top_late_ack | PASS (758 checks) | 861 | 861 | 0 | 88.58 us | 317, not checked |
| top_late_ack_burst | FAIL (696 passed, 4 failed) | 888 | 771 | 117 | 80.68 us | 192, not checked |
| top_reset_sram | PASS (704 checks) | 834 | 834 | 0 | 96.03 us | 272, not checked |
| top_phy_link_down | PASS (832 checks) | 973 | 973 | 0 | 111.74 us | 534, not checked |
| top_reset_link_l | PASS (3,488 checks) | 5,302 | 5,302 | 0 | 90.92 us | 103, not checked |

The DATA age now matches the time since the oldest fragment's commit on every frame (`top_smoke`: 635 first sends checked, worst gap 7 us, none failing). The only failure of `top_smoke` is the latency bound, and it fails less than before (256 fragments over 50 us and 96.03 us at worst, against 324 and 118.48 us). At the rated point (`top_rated_load`) 22 of 676 fragments leave after 50 us, against 149 of 583 before the packer change. Both follow from design review DR-29: the hold only freezes the credit of boards that may fill their whole FIFO, and the packer is not fast enough at the links' peak for that FIFO to drain within the bound.

`top_late_ack_burst` holds every ACK of node 2 for 250 us. The expiries of one scan pass resend node 2's packets one after another with no ACK between them, and the 16th declares the node down: DOWN_BY_RESENDS 1, SLOTS_DROPPED_DOWN 118, FRAGMENTS_DROPPED_DOWN 117, which is exactly the 117 fragments missing. The NIC counts the loss, but the case expects a healthy node with late ACKs to stay up, so it fails on DOWN_BY_RESENDS, on the 117 fragments and on ACKS_ACCEPTED (591 for 607 packets). The resend limit counts resends, not scan passes without an ACK, so a burst of late ACKs is enough to lose a node. `top_late_ack` holds 12 ACKs and passes.

`top_reset_link_l` passes, including the check that freed_blocks does not change while credit is held, which failed on all four links of the side before the credit word's snapshot kept the freed count last sent for two clocks after a link reset. `top_reset_link_r` was not run on this commit.

The four-state Icarus run (`bash tb/icarus/run.sh`) was repeated on commit 7614e30, which has the same RTL: 1,000 samples of 98 control outputs, none unknown, `1 passed, 0 failed` in 3 min 50 s.

Fourteen more cases ran on the same build, fourteen at a time (810 to 1,321 s each):

| Case | Result | Accepted | Delivered once | Lost and counted | Worst first-send latency | Over 50 us (not checked in these cases) |
|---|---|---|---|---|---|---|
| top_reset_link_r | PASS (3,496 checks) | 5,313 | 5,313 | 0 | 93.33 us | 112 |
| top_reset_core | FAIL (310 passed, 2 failed) | 600 | 347 | 253 (transport restart) | not measured | |
| top_reset_tag | FAIL (310 passed, 2 failed) | 600 | 347 | 253 (transport restart) | not measured | |
| top_reset_tx | FAIL (685 passed, 1 failed) | 836 | 836 | 0 | 91.94 us | 276 |
| top_reset_rx1 | PASS (693 checks) | 843 | 843 | 0 | 89.43 us | 284 |
| top_link_crc | PASS (640 checks) | 803 | 803 | 0 | 84.65 us | 200 |
| top_link_crc_busy | PASS (749 checks) | 884 | 884 | 0 | 89.66 us | 297 |
| top_short_frames | PASS (774 checks) | 1,696 | 1,696 | 0 | 295.98 us | 1,348 |
| top_stalls | PASS (346 checks) | 408 | 408 | 0 | 13.90 us | 0 |
| top_link_recovery | PASS (2,795 checks) | 3,500 | 3,500 | 0 | 89.04 us | 779 |
| top_farm_restart | PASS (743 checks) | 888 | 704 | 184 | 90.73 us | 238 |
| top_lost_phy_clock | PASS (947 checks) | 1,122 | 1,122 | 0 | 97.23 us | 433 |
| top_silent_node | PASS (4,940 checks) | 7,762 | 5,853 | 1,909 | 98.73 us | 1,536 |
| top_silent_credit | PASS (5,047 checks) | 7,451 | 6,242 | 1,209 | 120.95 us | 1,797 |

`top_reset_core` and `top_reset_tag` fail on the same two checks: FRAMES_RECEIVED of ports 0 and 1 rose by one less than the PHY models saw (70 for 71, 86 for 87), which suggests a frame counted by the rx side while the core-clock bank was in its reset walk; the cause was not traced. `top_reset_tx` fails on five scoreboard errors "resent without a first send": first sends flushed from the transmit FIFOs by the tx reset, which the specification allows and the transport model's scoreboard does not. The silent-node cases do not check that the other nodes keep their latency, and `top_short_frames` (fragments of 1 to 24 bytes, far below the rated size) shows how far the bound is from holding for short fragments. `top_power_on_walk`, `top_lane_jitter`, `top_age_field` and `top_reset_rx0`, `top_reset_rx2` and `top_reset_rx3` were not run on this commit.

# Latency bound at the rated point and small faults

Ten top-level cases and one unit testbench were added for the latency bound at the rated point and for nine small faults of the status, receive, link, register and error-counting paths. They ran on the present RTL (that of commit 61014f8) in this worktree's own build of the testbench (`build/tbtop/top/Vtb_top`), four at a time beside other work, at 12.6 to 15.8 us of simulated time a second. Every case but `top_sram_error_count` fails on its stated check. A case that needs fragments waits for word lock (2.1 ms) and for every farm node to answer the NIC's probe (4.8 ms) before traffic starts, so its simulated time is 5 ms longer than its traffic. The other cases take only the power-on and run in well under 1 ms, except the two that wait for a farm node.

| Case | Result | Simulated | Failing checks |
|---|---|---|---|
| top_rated_point, seed 1 | FAIL (2,825 passed, 1 failed) | 7.4 ms | 176 fragments over the latency bound |
| top_rated_point, seed 2 | FAIL (2,829 passed, 1 failed) | 7.4 ms | 71 fragments over the latency bound |
| top_rated_point, seed 3 | FAIL (2,828 passed, 1 failed) | 7.4 ms | 139 fragments over the latency bound |
| top_credit_return | FAIL (1,796 passed, 1 failed) | 7.6 ms | after the credit returned: 4 of 197 fragments to node 0 over 50 us, worst 57.25 us |
| top_reset_status_walk | FAIL (19 passed, 2 failed) | 0.31 ms | RESET_STATUS reads 00000001 6.5 us after a tag and after a core reset request, bit 1 clear |
| top_nak_received | FAIL (25 passed, 1 failed) | 1.2 ms | NAK without a body: FRAMES_RECEIVED +0, NAK_RECEIVED +0, FRAMES_REJECTED +1 |
| top_mdio_unused_bits | FAIL (17 passed, 2 failed) | 0.13 ms | MDIO_COMMAND reads 1c000000 after writing 1c000000, and 7ea51234 after writing 7ea51234 |
| top_assign_partial | FAIL (22 passed, 2 failed) | 5.1 ms | ASSIGN_PARTIAL +2 for one event inside a block of 2^10 events, and of 2^4 |
| top_acks_stale | FAIL (27 passed, 2 failed) | 0.98 ms | round 0: ACKS_STALE rose by 401 for 402 ACK records; round 2: 410 for 411 |
| top_link_outputs_in_reset | FAIL (2 passed, 17 failed) | 0.18 ms | every forwarded clock of the side stopped for 233.3 ns (link_l) and 240.0 ns (link_r), every credit lane of the side carried 0 commas in reset (4 invalid characters and a realignment around it), and the disabled link 2 carried no character at all in 20 us |
| top_age_port_disable | FAIL (508 passed, 21 failed) | 6.4 ms | 21 DATA frames with an age 14 to 208 us short, the first after the ports return with ages of 5 to 11 us for fragments that arrived 207 to 219 us before |
| top_sram_error_count, seeds 1 to 8 | PASS on seeds 1 and 3 to 8, FAIL on seed 2 (812 passed, 2 failed) | 7.3 to 8.0 ms | seed 2: sram write data for 0010f and 00110 not driven, during the sram reset; the count check passes on every seed |
| counter_bank_syndrome (`tb/unit/counter_bank`) | FAIL (7 passed, 4 failed) | 21 us | the word with syndrome ce reported 187 times, as 187 corrected errors, and counters 6 and 7 not restarted |

At the rated point the boards offer 2.4 Gb/s when their credit allows, with exponential gaps of 58 characters on average after each fragment, and they committed 3,113 to 3,236 fragments in the 1.5 ms against about 3,750 offered, which is 2.0 Gb/s, the rest waiting for credit. The seed sets the farm and the assignment block:

| Seed | Farm nodes | ASSIGN_BLOCK | Fragments | Over 50 us | Share | Worst first-send latency |
|---|---|---|---|---|---|---|
| 1 | 3 | 2 | 3,155 | 176 | 5.6 % | 76.04 us |
| 2 | 2 | 3 | 3,236 | 71 | 2.2 % | 63.26 us |
| 3 | 4 | 1 | 3,113 | 139 | 4.5 % | 64.88 us |

Every fragment was delivered once, the DATA age was within 11 us of the time since arrival on every frame, and every counter matched the models, so the latency bound is the only failure. The late fragments are spread over every node in each run.

`top_credit_return` offers 1.2 Gb/s to two farm nodes and withholds the credit of node 1. Once node 1 had used its first 512 credits, the credit was returned at 6,587 us, when SLOTS_IN_USE read 200 (about 195 slots waiting for node 1, below the wait list cap of 256, and CAP_WAITS stayed 0). Before the return every first transmission to node 0 was within 50 us. In the 300 us after it, 4 of 197 fragments to node 0 left after 50 us, worst 57.25 us, while node 1's queued slots (312 of its 440 fragments over 50 us, worst 407.30 us) are exempt from the bound.

The small-fault cases check only what the interface and the register map state. `top_nak_received` holds every port and lets each NAK through alone, so the port counters see no other frame. A NAK with a body of 4, 8 or 12 bytes has the wrong length for a message type without a body, and the case expects it to be rejected (FRAMES_REJECTED +1), which the present RTL already does. `top_acks_stale` sent 402, 378, 411 and 403 good ACK frames in its four rounds, and every one was counted as an ACK record. `top_link_outputs_in_reset` counts the lane as in reset from 100 ns after the reset rises, because the characters already in the gearing may still leave, and it needs three commas in the 8 characters that follow; the invalid characters and realignments around the reset are printed and not judged, because the character boundary may move at a reset. `top_age_port_disable` uses the testbench's allowance of 12 us for the frames ahead of a record in its port's transmit FIFO, which holds one frame in progress and one waiting record.

`top_sram_error_count` did not reproduce the fault it was written for. After the sram, tx and four receive resets it empties the upset log, reads the sram controller's counters as the base, and then makes errors for 470 us at 0.6 Gb/s: one or two flipped bits on the read bus (0.4 % and 0.1 % of reads), a flipped bit in 0.1 % of the words written, and every 40 us one or two flipped bits in the burst after the last one read, through a transport restart. It drains the log twice more, reading at most 64 entries each time, and compares. On all eight seeds the controller's corrected and uncorrectable counts rose by exactly the entries it logged, with no entry lost: 82 to 131 entries were read a run, 70 to 106 of them of unit 10, from 45 to 75 single and 7 to 20 double errors on the read bus and 10 to 17 stored ones. Seed 2 fails only on the SRAM model's check that write data is driven, at the sram reset, which is the reset weakness of the README's known issues (the DQ output enable cleared while a taken write still needs its data). The case stays in as a written check of the rule. An earlier form that drained the whole log in one go timed out at 12 ms in its middle drain, so each drain is now bounded.

The counter bank's syndrome rule is checked in a unit testbench, because a word with three flipped bits can only be planted in the EBR model. It finds three columns (0, 1 and 35) whose syndromes add up to 0xCE, flips them in word 3 of a link bank after its write, and runs 3,000 clocks. The same testbench with a copy of the bank whose double-error flag is raised for every nonzero syndrome that names no column passes (11 passed, 0 failed).

Not checked: the NAK checks for bodies of 4 to 12 bytes, the RESET_STATUS read after the walks, REQUESTS_DELIVERED and ACKS_ACCEPTED pass on the present RTL and were not seen to fail on a planted fault. `top_link_outputs_in_reset` does not wait for word lock, because the credit lane carries credit words before it, so it shows the links in training and not in traffic. No case was run on mended RTL.
# Sessions, record framing after resets, SRAM pins and held ACKs

Seven cases were added for four faults of the present RTL: INCARNATION is not the incarnation that the pairs take after a restart, a FIFO side emptied by the reset of its other side leaves its reader inside a record, a requested sram reset moves the SRAM pins between `clk_sram` edges, and a burst of late ACKs declares a healthy node down. They ran on the RTL of commit 61014f8 with the testbench of this change (`build/tbtop/top/Vtb_top`, four at a time at 13 to 16 us of simulated time a second). Each case was run on the final testbench, or, for `top_rx_reset_requests`, on a build whose only difference is the planted inputs below. Every case fails on this RTL, six of them for the reason they were written for, and `top_rx_reset_acks` also fails without any receive reset (below). No mended RTL was run, so no case has been seen to pass except with a planted input.

| Case | Result on commit 61014f8 | Simulated | Wall |
|---|---|---|---|
| top_late_ack_hold | FAIL (619 passed, 5 failed) | 7.7 ms | 471 s |
| top_incarnation_write | FAIL (21 passed, 1 failed) | 1.2 ms | 73 s |
| top_incarnation_raise | FAIL (333 passed, 3 failed) | 10.9 ms | 738 s |
| top_rx_reset_requests | FAIL (4,372 passed, 1 failed), seed 2 FAIL (4,235 passed, 1 failed) | 8.2 ms | 542 s |
| top_rx_reset_acks | FAIL (1,345 passed, 6 failed) | 8.3 ms | 552 s |
| top_core_reset_tx | FAIL (328 passed, 6 failed) | 10.8 ms | 740 s |
| top_sram_reset_phase | FAIL (753 passed, 1 failed) | 6.2 ms | 386 s |

## Held ACKs

`top_late_ack_hold` runs three nodes at about 1.5 Gb/s (805 fragments in 500 us) and holds every ACK of node 2 for 250 us for the whole traffic, with TIMEOUT 150 us and RESEND_LIMIT 16. The expiries of one scan pass resend node 2's packets with no ACK between them, and the node is declared down:

    transport counters: DATA_ALLOCATED 525 DATA_RESENT 26 ACKS_ACCEPTED 417 ACKS_STALE 134 EXPIRIES 26 DOWN_BY_RESENDS 1
      SLOTS_DROPPED_DOWN 202 PACKETS_RETIRED 108 FRAGMENTS_DROPPED_DOWN 127 ...
    FAIL 7641.640 us: DOWN_BY_RESENDS reads 1 with every ACK of node 2 held 250 us
    FAIL 7654.900 us: FRAGMENTS_DROPPED_DOWN reads 127
    FAIL 7654.900 us: 127 fragments neither delivered nor counted lost

The hold lasts 500 us, so no packet is resent more than four times before its ACKs return in time, far below RESEND_LIMIT, and every packet reaches the node. A design that declares a destination down only when its path has failed therefore keeps node 2 up, delivers every fragment once and frees every tag by an ACK, so ACKS_ACCEPTED equals DATA_ALLOCATED. `top_late_ack_burst` is unchanged.

## Incarnation

`top_incarnation_write` keeps QUIET_TIME at its reset value, waits until the core and tag domains are out of reset, writes INCARNATION = 93 before any HELLO has left and checks the first 40 probes after the quiet time:

    note 1026.226 us: HELLO probe to node 760 on port 2 carries incarnation 2, 94 expected
    FAIL 1190.179 us: 41 of 41 HELLO probes carry an incarnation other than 94

The transport section (Transport restart) has every pair take INCARNATION + 1 when the quiet time ends, and the write was made while traffic was disabled, so a correct design sends 94. The case fails without deciding if a HELLO left before the write. INCARNATION may read 93 or 94 afterwards.

`top_incarnation_raise` restarts node 2 60 us into traffic, reads INCARNATION 100 us later, requests a core reset, waits until every farm node has answered a probe, and runs 300 us more before the drain. Every HELLO probe after the reset must be later than 3, the pair's session after power-on (2) and one raise. On this RTL INCARNATION does not follow the raise and the restart reuses 3:

    FAIL 5300.799 us: INCARNATION reads 1 after node 2 restarted, 3 expected (highest on the wire 2)
    FAIL 10926.329 us: 1113 of 1113 HELLO probes after the core reset not later than incarnation 3
    FAIL 10932.959 us: INCARNATION reads 2 after the core reset, not later than 3

The further checks of this case (ACKs to node 2 after the reset, REQUESTS_UNKNOWN not rising after the resynchronisation, delivery of the fragments committed after it) pass on this RTL, because no frame of the NIC carried incarnation 3 before the reset, so node 2 took the probes of 3 as a restart. The farm answered only 4.8 ms after the reset, because the restarted NIC sent two probes after the quiet time and the next ones about 970 us later, and no fragment was committed after the restart, so the delivery check covers nothing on this RTL.

## Receive resets inside records

`top_rx_reset_requests` adds two nodes that the harness plays (node ids 4 and 5, on port 1). They answer the NIC's probes, and in each of 40 rounds they send a burst of 48 CREDIT requests back to back (one frame every 672 ns), with a window of 32 and a resend after 30 us without an ACK. A reset of rx1 is requested at a random point of each burst. On this RTL both nodes stop being acknowledged for good:

    note 7589.053 us: harness nodes: 1169 requests, 1572 resends, 1137 acknowledged, 0 stale ACKs
    FAIL 7589.053 us: 783 requests on port 1 never acknowledged after 40 receive resets

The 783 are the 32 requests of the full windows and the 751 that they kept from being sent. The specification (Effect of a reset of one domain) loses only the records in the FIFO and the frame being received, and the farm resends them, so a correct design acknowledges every request within two resend times after the last reset.

`top_rx_reset_acks` sends every ACK of the farm to port 2 and requests 96 resets of rx2. For each reset the harness keeps port 2 busy with back-to-back stale ACKs of node 1000, which has no traffic, from about 1.5 us before the request takes effect, and the request moves by 7 ns a round across one 672 ns frame time, so the resets meet the two-word ACK records at every phase. The port is left idle after each release so that its PHY link rises again. On this RTL the ACKs stop being applied, every node is resent to and declared down, and 408 tags are still in use after the drain:

    transport counters: DATA_ALLOCATED 1137 DATA_RESENT 158 ACKS_ACCEPTED 724 ACKS_STALE 221 EXPIRIES 158 DOWN_BY_RESENDS 4
      SLOTS_DROPPED_DOWN 36 PACKETS_RETIRED 5 FRAGMENTS_DROPPED_DOWN 36 ... TAGS_IN_USE 408 SLOTS_IN_USE 437
    FAIL 8085.895 us: TAGS_IN_USE after the drain (0317) reads 408, the models saw 0
    FAIL 8298.055 us: DOWN_BY_RESENDS reads 4
    FAIL 8304.685 us: 207 fragments neither delivered nor counted lost

The case does not show that the resets cause this. With the planted input `held_acks` (the same rounds without a receive reset, then 12 ACKs of node 1 held 250 us) it also fails with all four nodes declared down (DATA_RESENT 456, ACKS_STALE 817, FRAGMENTS_DROPPED_DOWN 3,581), and the port read RECEIVE_OVERFLOWS 0. Sending every ACK of the farm to one port is therefore enough to lose ACKs on this RTL, or the 12 held ACKs start a chain of downs through the resend limit of `top_late_ack_hold`. Neither was traced in the time of this change. A correct design loses at most the ACKs that a reset catches, and each costs one resend within TIMEOUT and a scan pass, so the case also fails on any DATA resend later than 300 us after the last reset. That check was seen to fail with `held_acks` on the build before the stale-ACK window was shortened to 1.5 us (184 resends), and it passed in the unplanted run only because every node was already down.

`top_core_reset_tx` requests a core reset 120 to 160 us into DATA at about 2.2 Gb/s to three nodes on all four ports, with QUIET_TIME 30 us. The first probes after the quiet time left on ports 2 and 1 only (5,359 us and 5,371 us), and the next ones 960 us later. HELLOs were queued and never sent, and three ports flushed their FIFO:

    FAIL 5460.319 us: port 0 carries its first HELLO -5358.4 us after the first probe (0 HELLOs on it)
    FAIL 5460.319 us: port 3 carries its first HELLO -5358.4 us after the first probe (0 HELLOs on it)
    FAIL 10769.219 us: HELLO_SENT reads 1093, 1083 HELLOs on the wire since the core reset
    FAIL 10789.109 us: port 1 RECORD_FLUSHES rose from 0 to 1 across the core reset

FRAMES_ABORTED read 1 on every port and is only printed, because the specification does not say whether a frame cut by the emptied FIFO counts as aborted. A correct design drops the cut record and sends every HELLO that it queues. HELLO_SENT is compared after the drain, when only the probes of node ids that never answer leave (one every 4 us), so it may lead the wire by one. A port takes the rotation of the probes, one every 4 us, so every port carries one within 64 us of the first.

## SRAM pins

`top_sram_reset_phase` requests 24 sram resets while bursts run, the SPI transfer starting 347 ps later in each round relative to a rising `clk_sram` edge, so the requests cover one whole sram_clk period. A monitor collects every change of the address, CEN, CE, WE, ADV/LD and OE pins and of the DQ output enable, and every change of DQ while the NIC drives it, and judges them at the next rising edge of `clk_sram`. A change is allowed only in the time step of a rising `clk_sram` edge, which clocks the pin registers, and a DQ change also in the step in which the SRAM model changes its own drive. On this RTL the pins move with the core clock edge that asserts the reset:

    note 5169.834 us: sram pins changed at 5169830.000 ns, 3.753 ns after a clk_sram edge
    note 5182.468 us: sram pins changed at 5182467.500 ns, 7.919 ns after a clk_sram edge
    FAIL 5477.488 us: 24 of 34898 SRAM pin changes away from a rising clk_sram edge in 24 sram resets

Every fragment is delivered once (864). The SRAM model's check of undriven write data is waived from each request to 30 ns after the release, because a write that the SRAM took before the reset finds DQ undriven and is replayed after it (Effect of a reset of one domain). Without the waiver the first run also failed on "sram write data for 00d08 not driven" and four more.

## Planted inputs

`+session_plant=NAME` weakens the input of one case, so that the checks that the present RTL does not trip are seen to fail, or the case is seen to pass without the fault. `+config=21:3E8` is the existing configuration override.

| Input | Case | Result |
|---|---|---|
| `+config=21:3E8` (TIMEOUT 1,000 us, longer than the hold) | top_late_ack_hold | FAIL (691 passed, 1 failed) on "190 ACKs of node 2 held 250 us, 0 resends" only, DOWN_BY_RESENDS 0, all 805 fragments delivered once |
| `late_write` (INCARNATION written after the first HELLO) | top_incarnation_write | FAIL on "INCARNATION written at 1044.0 us, after 5 HELLOs had left" and the 41 probes |
| `no_resets` (the same request bursts without a receive reset) | top_rx_reset_requests | PASS (3,024 checks), 1,920 requests all acknowledged without a resend |
| `held_acks` (no receive reset, then 12 ACKs of node 1 held 250 us) | top_rx_reset_acks | FAIL (1,833 passed, 4 failed) with all four nodes declared down; with the earlier stale-ACK window also on "184 DATA resends more than 300 us after the last receive reset" |

## Not run and weaknesses

No case was run on mended RTL, and each was run on seed 1 only (`top_rx_reset_requests` also on seed 2). The rules that a correct design meets are argued from the specification above. `top_rx_reset_acks` needs the held-ACK fault mended as well as the receive reset fault to pass, and its failure without resets is not explained. In `top_incarnation_raise` the checks of node 2's ACKs and REQUESTS_UNKNOWN were not seen to fail, and on this RTL no fragment is committed after the core reset, so its delivery check covers only the fragments before it. The checks that every farm node answers after a core reset and that HELLOs follow the quiet time in `top_core_reset_tx` were never seen to fail. The port that a probe of the restart walk takes is not specified, so the 64 us check of `top_core_reset_tx` follows the rotation seen on this RTL. The held-ACK case assumes that a fix keeps a node up through 500 us of late ACKs; a rule that counts scan passes without an ACK could reach 16 in about 700 us.

## Every case on commit 2a14f4e

The whole `full` list ran on the build of commit 2a14f4e, which holds the mends of the latency bound, the resend rule, the incarnation, the record framing after resets, the output registers under requested resets, the DATA age, the decoders and the upset log. Five cases were run again with the testbench of commit 1cd9667, which changes no RTL: the boards' model now takes one credit word cut by each link reset (the lane's gearing keeps running through a link reset), the check of the RGMII pins in a tx reset starts at the third clock, `top_rx_reset_requests` waits up to 5 ms for its harness nodes, and `top_incarnation_raise` waits for node 2's restart to reach the NIC. Seeds other than 1 were given on the command line, because a `+seed` in `cases.txt` comes first.

| Case | Result | Checks passed, failed | Latency | Note |
|---|---|---|---|---|
| `top_acks_stale` | PASS | 29, 0 |  |  |
| `top_age_field` | PASS | 646, 0 | 0 fragments over 50 us, worst 35.31 us |  |
| `top_age_port_disable` | PASS | 430, 0 |  |  |
| `top_assign_partial` | PASS | 24, 0 |  |  |
| `top_core_reset_tx` | FAIL | 975, 1 |  |  |
| `top_credit_return` | PASS | 1744, 0 |  |  |
| `top_farm_restart` | PASS | 1731, 0 |  |  |
| `top_incarnation_raise` | FAIL | 6282, 3 |  | testbench of 1cd9667 |
| `top_incarnation_write` | PASS | 22, 0 |  |  |
| `top_lane_jitter` | PASS | 644, 0 |  |  |
| `top_late_ack` | PASS | 725, 0 |  |  |
| `top_late_ack_burst` | PASS | 761, 0 |  |  |
| `top_late_ack_hold` | PASS | 1030, 0 |  |  |
| `top_link_crc` | PASS | 606, 0 |  |  |
| `top_link_crc_busy` | PASS | 751, 0 |  |  |
| `top_link_outputs_in_reset` | PASS | 19, 0 |  |  |
| `top_link_recovery` | PASS | 2511, 0 |  |  |
| `top_lost_phy_clock` | PASS | 911, 0 |  |  |
| `top_mdio_unused_bits` | PASS | 19, 0 |  |  |
| `top_nak_received` | PASS | 26, 0 |  |  |
| `top_network_faults` | PASS | 1245, 0 |  |  |
| `top_phy_link_down` | PASS | 766, 0 |  |  |
| `top_power_on_walk` | PASS | 643, 0 |  |  |
| `top_rated_load` | PASS | 2815, 0 | 0 fragments over 50 us, worst 32.41 us |  |
| `top_rated_point` | PASS | 2816, 0 | 0 fragments over 50 us, worst 32.98 us |  |
| `top_reset_core` | FAIL | 317, 1 |  |  |
| `top_reset_link_l` | PASS | 3283, 0 |  | credit-cut and tx-reset checks of 1cd9667 |
| `top_reset_link_r` | PASS | 3285, 0 |  | credit-cut and tx-reset checks of 1cd9667 |
| `top_reset_rx0` | PASS | 621, 0 |  |  |
| `top_reset_rx1` | PASS | 625, 0 |  |  |
| `top_reset_rx2` | PASS | 621, 0 |  |  |
| `top_reset_rx3` | PASS | 621, 0 |  |  |
| `top_reset_sram` | PASS | 640, 0 |  |  |
| `top_reset_status_walk` | PASS | 21, 0 |  |  |
| `top_reset_tag` | FAIL | 317, 1 |  |  |
| `top_reset_tx` | FAIL | 618, 1 |  | credit-cut and tx-reset checks of 1cd9667 |
| `top_rx_reset_acks` | FAIL | 4634, 6 |  |  |
| `top_rx_reset_requests` | PASS | 3916, 0 |  | testbench of 1cd9667 |
| `top_short_frames` | PASS | 619, 0 |  |  |
| `top_silent_credit` | PASS | 4986, 0 |  |  |
| `top_silent_node` | PASS | 7610, 0 |  |  |
| `top_smoke` | PASS | 645, 0 | 0 fragments over 50 us, worst 35.31 us |  |
| `top_spi_registers` | PASS | 42, 0 |  |  |
| `top_sram_error_count` | PASS | 806, 0 |  |  |
| `top_sram_reset_phase` | PASS | 724, 0 |  |  |
| `top_stalls` | PASS | 341, 0 |  |  |
| `top_rated_point seed 2` | PASS | 2812, 0 | 0 fragments over 50 us, worst 35.13 us | credit-cut and tx-reset checks of 1cd9667 |
| `top_rated_point seed 3` | PASS | 2812, 0 | 0 fragments over 50 us, worst 34.66 us | credit-cut and tx-reset checks of 1cd9667 |
| `top_rated_point seed 4` | PASS | 2804, 0 | 0 fragments over 50 us, worst 33.00 us | credit-cut and tx-reset checks of 1cd9667 |
| `top_sram_error_count seed 2` | PASS | 809, 0 |  | credit-cut and tx-reset checks of 1cd9667 |
| `top_rx_reset_acks +session_plant=held_acks` | FAIL | 5152, 6 |  | credit-cut and tx-reset checks of 1cd9667, no receive reset |
| `top_core_reset_tx seed 2` | FAIL | 487, 1 |  | credit-cut and tx-reset checks of 1cd9667 |
| `top_rx_reset_requests +session_plant=no_resets` | FAIL | 2967, 1 |  | credit-cut and tx-reset checks of 1cd9667, before its wait |

Of the failing cases, `top_reset_core`, `top_reset_tag` (FRAMES_RECEIVED of one port one short) and `top_reset_tx` (four first sends flushed by the reset, rejected by the scoreboard) failed before in the same way. `top_rx_reset_acks` fails with and without receive resets: 1,548 of 3,451 ACKs are counted stale while every ACK of the farm is sent to port 2, and about a thousand tags are still in use after the drain; the cause was not traced. `top_core_reset_tx` passes its checks of the ports and of HELLO_SENT, and fails because one of three nodes answered a probe only about 8 ms after the core reset, on two seeds. `top_incarnation_raise` shows no pair raise to check: PAIR_RESTARTS does not rise within 3 ms of node 2's restart and no frame of the NIC carries incarnation 3, so the rule that INCARNATION follows a raise is not exercised at the top level.

`top_credit_return`, `top_rated_point` and `top_rated_load` show the latency bound met at the load that the design carries, which is below the 2.42 Gb/s offered (`runs/pkt/README.md`). `top_power_on_walk` and `top_lane_jitter` take about 16 minutes each, the other cases 1 to 10 minutes.

# Load of the ACK port in the receive reset case

The case sends every ACK of the farm to port 2. At the testbench's default load (fragments of 1 to 200 bytes, 30 % of them followed by up to 40 idle characters) the NIC sends about 2 M DATA frames a second over its four ports, and the farm answers every one with a minimum frame. One port takes at most 1.488 M minimum frames a second (sizing, Network), so the ACKs queued in the PHY model of port 2 and waited longer with every round. A print of the PHY queues every 50 us, in a build of this testbench that was not kept, gave for `+session_plant=held_acks`:

    3350 us: queues 0 0 38 0, ACKs injected 123
    3950 us: queues 0 0 342 0, ACKs injected 1004
    5350 us: queues 0 0 1078 0, ACKs injected 3048
    7950 us: queues 0 0 2702 0, ACKs injected 6585

Once an ACK waited more than TIMEOUT behind about 225 frames, its packet was resent and the ACK was stale when it arrived, as the transport section states for an ACK later than TIMEOUT and one scan pass. Every resend queued one more ACK behind the backlog, so the queue never drained (3,675 frames at 9.9 ms) and about a thousand tags stayed in use after the drain. The stale ACKs that the rounds were meant to send back to back during each reset were never sent (0), because the port never had fewer than two frames waiting, so the resets met only the farm's own ACKs.

The RTL lost no ACK at this rate. In the same run port 2 read ACK_RECORDS 9,463 against 9,470 ACK frames injected, and ACKS_ACCEPTED + ACKS_STALE read 9,452, the three registers read over 13 us while ACKs still arrived at 1.488 M a second, with RECEIVE_OVERFLOWS 0. Record framing in the ACK FIFO, the ACK holder's two words, the port choice and an ACK that meets the resend of its tag are therefore not the cause. At the lower load below, without receive resets, the counts agree exactly: 1,886 ACK frames injected, ACK_RECORDS 1,886, ACKS_ACCEPTED 1,525 and ACKS_STALE 361 (350 stale ACKs of node 1000 and the 11 held ACKs of node 1 that came after their resend).

The testbench was mended. The case now offers about 1 Gb/s (fragments of 60 to 180 bytes, 80 % of them followed by up to 900 idle characters), 0.8 M DATA frames a second, so the farm's ACKs take about half of port 2 and the stale ACKs fill the rest while each reset lands. A new check fails the case when more than 32 frames wait for port 2, which is 21.5 us of wire, so an input that one port cannot carry shows as such and not as lost ACKs. The other checks are unchanged. With the old load and the new check the case failed with "up to 1537 frames waited for port 2, which carries every ACK" besides its six earlier failures.

| Run | Before (build of commit d4b9fb0) | After |
|---|---|---|
| `top_rx_reset_acks`, seed 1 | FAIL (4,634 passed, 6 failed), DATA_RESENT 1,955, ACKS_STALE 1,287, TAGS_IN_USE 924 | PASS (1,369 checks), DATA_RESENT 27, ACKS_ACCEPTED = DATA_ALLOCATED = 1,285, 344 stale ACKs sent, at most 7 frames waiting, 1,558 fragments delivered once |
| `top_rx_reset_acks`, seed 2 | FAIL (4,620 passed, 6 failed) | PASS (1,342 checks), DATA_RESENT 16, ACKS_ACCEPTED = DATA_ALLOCATED = 1,269, at most 6 frames waiting |
| `+session_plant=held_acks`, seed 1 | FAIL (5,152 passed, 6 failed), ACKS_STALE 1,548, TAGS_IN_USE 1,017 | FAIL (1,592 passed, 1 failed) only on "11 DATA resends more than 300 us after the last receive reset", the resends that the 12 held ACKs cause |
| `top_smoke` |  | PASS (645 checks), worst first send 35.31 us |
| `top_late_ack_hold` |  | PASS (1,030 checks) |
| `top_late_ack_burst` |  | PASS (761 checks) |

The tag unit testbenches pass (`tb_tag_engine` 52 checks, `tb_tag_unit` 19, all 11 planted faults caught) and so does the filter's (`tb/unit/filter/run.sh`, three lints and the smoke test). No RTL was changed, so no timing or netlist check was run for this section. The case now shows receive resets inside ACK records at about 1 Gb/s. At the rated load the ACKs of the farm need more than one port, which `top_reset_rx2` covers with one reset and the farm's own choice of ports. The queue check samples the PHY queue every 0.25 us and bounds the wait in the testbench's switch, not the round trip.

The mended case was run once more on a build of commit 6fb0382 whose ACK holder ignores the flush flag of its FIFO (the holder keeps a lone first word across a receive reset, as before the record framing mend). Seed 1 fails, through the resends that the misaligned ACKs cause ("up to 106 frames waited for port 2", DATA_RESENT 485, ACKS_STALE 526). Seed 2 passes with DATA_RESENT 99 against 16 on the mended RTL, because the last of the 96 resets left the holder aligned, so the check of resends after the last reset does not see it. The case therefore shows the ACK holder's fault on one seed of two. It has no bound on DATA_RESENT over the rounds, since the resends that a reset may cause at this load are not derived.

| Plant run | Result | DATA_RESENT | ACKS_STALE |
|---|---|---|---|
| seed 1 | FAIL (1,826 passed, 1 failed) | 485 | 526 |
| seed 2 | PASS (1,425 checks) | 99 | 287 |

A window in every round now checks that the ACKs themselves are applied, so a misaligned ACK holder is seen in the round that misaligns it. Once STATUS shows port 2 up after the release, ACKS_ACCEPTED is read, the farm's ACKs enter the port without stale ACKs of node 1000 for at least 10 us, until 8 have entered or 40 us have passed, and ACKS_ACCEPTED is read again. The port holds its frames from 1.5 us before each read to the end of the read's dummy byte, so the register and the harness count the same ACKs. The harness follows every DATA tag on the wire and expects an ACK to be applied when its tag is outstanding with the ACK's source, sequence number and incarnation (transport, Sending). ACKs of a packet already seen resent, second ACKs of one tag and the ACKs of node 1000 are therefore not expected. ACKS_ACCEPTED must rise by exactly the expected count, less at most the ACKs whose packet was resent within 30 us after them, because such an ACK may have met the expiry of its tag first (Where requests meet). A round with no expected ACK or with port 2 down fails.

A first form held port 2 through the STATUS read and both counter reads, about 23 us a round. The farm's ACKs then needed more of the port than was left, up to 5,349 frames waited, and the case failed on the unplanted RTL in 67 of 96 rounds on seed 1, with the ACKs stale by the time they arrived. The hold was shortened to 4.9 us a read. The windows add about 30 us to a round, and the case ends at 8.3 ms of simulated time, within its limit of 12,000 us. The runs below are of the final testbench, on the RTL of commit 31d5fce and on a build whose ACK holder ignores the flush flag (`voted.ack_words == 2'd1 && 1'b0`).

| Run | Result | ACKs in the windows (expected) | DATA_RESENT | Rounds failed |
|---|---|---|---|---|
| seed 1 | PASS (3,682 checks), at most 10 frames waiting | 1,155 (1,155), none met a resend | 25 | 0 |
| seed 2 | PASS (3,681 checks), at most 9 frames waiting | 1,194 (1,194), none met a resend | 35 | 0 |
| holder plant, seed 1 | FAIL (10,362 passed, 8 failed), the window check and seven other checks | 1,489 (742) | 6,307 | 88 |
| holder plant, seed 2 | FAIL (3,724 passed, 1 failed), only on the window check, at most 28 frames waiting | 1,211 (1,211) | 74 | 1 (round 39, 12 expected, 0 applied) |

On seed 2 with the plant the reset of round 39 misaligned the holder and the next reset aligned it again, so only the window of that round sees the fault and every other check passes. `top_smoke` passes on the build of this testbench (645 checks, worst first send 35.31 us). With `+session_plant=held_acks` (no receive reset) every window passes (1,160 ACKs, all expected and applied) and the case fails as before only on "12 DATA resends more than 300 us after the last receive reset", the resends that the 12 held ACKs cause. The 30 us allowed for an ACK that meets an expiry is an estimate of the time from an expiry to its resend on the wire, not derived. No expected ACK met a resend in the passing runs, so that allowance was never used there.

# Frames received across a core reset, and first sends lost to a tx reset

`top_reset_core` and `top_reset_tag` failed because FRAMES_RECEIVED of one port rose by one less than the frames its PHY model sent. A build with prints of the receive events at both ends of each port's `nic_event_sync` and of every frame start in the PHY models showed that no count is lost. On seed 1 the missing frame is an ACK on port 3 that started at 3,403.001 us and ended at 3,403.619 us, across the core and tag reset, and the receive side counted it in RECEIVE_OVERFLOWS. On seed 2 ports 0, 1 and 2 were one short, each with one overflow at the reset. On every port and both seeds the events taken by the core clock bank equal those raised in the rx clock. The RTL does what the specification states: the receive section of the Ethernet port says that while the flush flag is high "the frame routed to that FIFO is marked as an overflow, aborted at its end and counted in RECEIVE_OVERFLOWS", the register map counts in FRAMES_RECEIVED only frames committed to the ACK or request FIFO, and the table of domain resets lists "the ACK or request being received on every port" as lost by a core or tag reset. The case asked for more, so its check of FRAMES_RECEIVED now adds the rise of RECEIVE_OVERFLOWS, which must not exceed the frames that the port's PHY model started between the assertion of the reset and 0.2 us after the release of both resets, plus the one in reception when it came. Every other counter check of the case is unchanged.

`top_reset_tx` failed on four scoreboard errors "resent without a first send" on both seeds. The lost first sends are the frames cut on each port by the reset at 3,403.218 us and, on seed 2, one DATA record that the buffer manager was writing into port 0 and aborted at 3,403.543 us. The tx row of the table of domain resets allows both losses. The testbench now tells the harness every tx reset and every DATA first send that the buffer manager commits to or aborts in a transmit FIFO, and the harness excuses a resend without a first send only when that first send never left whole and its record was committed within 20 us before a tx reset began or aborted between its start and 1 us after its release. A port takes a record only while it holds at most 36 words, which leave within 11 us at the line rate, so a record committed earlier has left. Every other scoreboard error, and every resend without a first send outside that rule, still fails the case. The planted input `first_send_lost` holds one port's ready low for two clocks under a DATA first send 20 us into the traffic, so the buffer manager aborts it, and the case then fails on exactly that message while it excuses the five lost to the reset.

The buffer manager already drops a record that a reset of either side cuts: each copy marks the open record broken in every clock in which its port is not ready, and the record is aborted (`runs/buf/README.md`, run 14). Seed 2 shows this at the top level, where the record aborted at 3,403.543 us was followed by whole records on port 0. `top_reset_tx` now also requires FRAMES_ABORTED and RECORD_FLUSHES to read zero on every port after the reset, because a tail committed without its head would be refused by the transmitter. With a copy of the buffer manager that commits a broken record, and a copy of the receive side that counts an overflow nowhere, both new checks fail (table below).

The four reads of RECEIVE_OVERFLOWS before the reset delay it by about 26 us, so the core and tag reset now comes at 3,429.9 us. It still meets a frame in reception: RECEIVE_OVERFLOWS rose by one on port 0 with seed 1 and on ports 1 and 3 with seed 2, each time within the frames allowed, and FRAMES_RECEIVED with it matched the models on every port.

| Case | Seed | Before (d4b9fb0) | After | Note |
|---|---|---|---|---|
| `top_reset_core` | 1 | FAIL (317, 1) | PASS (369, 0) | port 3 one short before |
| `top_reset_core` | 2 | FAIL (313, 3) | PASS (369, 0) | ports 0 to 2 one short before, run on the print build |
| `top_reset_tag` | 1 | FAIL (317, 1) | PASS (369, 0) | as `top_reset_core` |
| `top_reset_tag` | 2 | FAIL (313, 3) | PASS (369, 0) | as `top_reset_core` |
| `top_reset_tx` | 1 | FAIL (618, 1) | PASS (627, 0) | 4 resends excused after |
| `top_reset_tx` | 2 | FAIL (612, 1) | PASS (621, 0) | 4 resends excused after, before on the print build |
| `top_reset_rx0` | 1 | | PASS (621, 0) | |
| `top_reset_rx0` | 2 | | PASS (617, 0) | |
| `top_smoke` | 1 | | PASS (645, 0) | worst first send 35.31 us |
| `top_smoke` | 2 | | PASS (644, 0) | worst first send 32.26 us |

Planted faults of the new checks, each seen to fail:

| Fault | Run | Failure |
|---|---|---|
| `+plant=first_send_lost` | `top_reset_tx` seed 1 | 1 scoreboard error, DATA to node 1 incarnation 2 sequence 7, while 5 resends were excused |
| `+plant=overflow_window` (the frame in reception left out of the allowance) | `top_reset_core` seed 1 | port 0 RECEIVE_OVERFLOWS rose by more than the frames received while its fifos emptied |
| copy of `nic_eth_rx_copy.sv` that counts an overflow nowhere | `top_reset_core` seed 1 | port 0 FRAMES_RECEIVED rose by 96 and RECEIVE_OVERFLOWS by 0, the models saw 97 |
| copy of `nic_buffer_manager_copy.sv` that commits a broken record | `top_reset_tx` seed 2 | port 0 RECORD_FLUSHES reads 1 after the tx reset, and the record's message is reported as resent without a first send |

The two copies of the RTL were built together into a build of their own (`RTL_LIST` pointing at a list with the copies). Each fault acts only on a path that one of the two cases takes: an overflow frame needs an emptied ACK or request FIFO, and a broken record needs a transmit FIFO emptied under the buffer manager while the core domain runs. The check of FRAMES_ABORTED after the tx reset was not seen to fail. The window of 20 us for a committed record comes from the record rule and the line rate and was not measured. A resend whose first send is excused is not compared with any earlier body. Seeds 3 and above, the other cases of the `full` list and `top_reset_rx0` before the change were not run.

# Farm answers after a core reset in traffic

`top_core_reset_tx` failed on commit d4b9fb0 only on its resynchronisation check, "2 of 3 farm nodes answered a probe within 8006 us of the core reset", on seeds 1 and 2. A trace build with temporary prints of the HELLO requests of the packetizer, the HELLO frames of the filter, the HELLOs on the wire, the farm's answers and the pair events of nodes 0 to 2 showed that no node answers late. The pass that starts the pairs ends 43 us after the release (30 us of quiet time and the 12.8 us pass). The walk of the destination table then probes node 0, 1 and 2 once each, 87, 610 and 1,134 us later, each node answers 6 us after its probe, the filter passes the answer on as a pair event, and the packetizer brings the pair UP. The three answers came 136, 659 and 1,183 us after the release, on both seeds.

The case counted the answers from the call of the shared resynchronisation wait, which it made after its port checks, about 100 us after the first HELLO on the wire. Setting the start of the count also clears the answers counted so far, and node 0 had answered about 8 us before the call. A pair that has answered is UP and is not probed again, so node 0 never answered a second time, the count stayed at two and the check failed at its limit. The testbench was wrong. The transport section (HELLO) has every probe answered once ("Every probe is answered at once and an answer is never answered, so one probe causes at most one answer"), and the answer of step 4 ends the pair's SYNC, so a node answers once after a restart.

The case now counts the farm's answers from the release, before its port checks, and waits for them with the same 8 ms limit and message as before. The shared wait is unchanged, because `top_incarnation_raise` calls it at the release.

By the transport section (Transport restart) a node is probed after the quiet time, and the probes of all pairs are paced to at most one every 4 us in a free order. The 1,023 first probes therefore take at least 4.09 ms, and a node whose probe comes last answers about 4.14 ms after the release if the first probes go ahead of the repeats, which are due HELLO_PERIOD after a pair's first probe. The specification does not order first probes against repeats, so it gives no bound closer than the requirements' 100 ms recovery. The case's 8 ms limit is therefore not stricter than the specification, and it stays.

| Run | Before (build of d4b9fb0) | After |
|---|---|---|
| seed 1 | FAIL (975 passed, 1 failed), 2 of 3 farm nodes answered within 8,006 us | PASS (422 passed, 0 failed) |
| seed 2 | FAIL (487 passed, 1 failed), 2 of 3 farm nodes answered within 8,006 us | PASS (338 passed, 0 failed) |
| seed 3 | not run | PASS (349 passed, 0 failed) |
| seed 4 | not run | PASS (493 passed, 0 failed) |
| seed 1, `+session_plant=silent_node` | | FAIL (413 passed, 2 failed), 2 of 3 farm nodes answered within 8,006 us, 22 fragments neither delivered nor counted lost |
| `top_smoke` | | PASS (645 passed, 0 failed), 0 fragments over 50 us, worst 35.31 us |

The case now ends about 6 ms earlier, so fewer fragments are checked in it. The planted input `silent_node` cuts the fabric path to node 2 at the release, so that node never answers, and shows that the check still fails when an answer is missing. No RTL was changed, so no unit testbench, lint, netlist check or out-of-context run was repeated. `top_reset_core` and `top_reset_tag` were run on this testbench without the change of the section before this one and failed as before (port 3 FRAMES_RECEIVED rose by 75, the models saw 76, and RECEIVE_OVERFLOWS read 1 on port 3).

The prints also showed that the design waits 30 ticks of 64 us (1.92 ms) after a pair's first probe, because it doubles the period when the probe is sent, and that it counts HELLO_PERIOD in whole ticks of 64 us, so the default of 1,000 us acts as 960 us. The register map gives the period in microseconds, doubled after each unanswered probe. Neither point was pursued.

# A farm restart that raises a pair

The case restarts farm node 2 60 us into traffic and expects the NIC to restart its direction of the pair (PAIR_RESTARTS rises) and raise it from 2 to 3, with INCARNATION following to 3. On commit d4b9fb0 PAIR_RESTARTS did not rise within 3 ms. The RTL was right, and the fault was in the transport model's farm node, which the harness plays.

Node 2 is created with incarnation 3. The NIC's first probe after the power-on quiet time (SYN, KNOWN clear) makes it restart its own direction, and because its session had carried ASSIGNs before, it raises to 4. The model's reboot then took one above the incarnation that the node was created with, 3 + 1 = 4, which the NIC already held. The probe was not later than the held incarnation, so the NIC rightly took it as no restart (HELLO, step 1) and answered holding 4, which the node took as the end of its own resynchronisation. Lines from temporary prints of the harness, the filter and the packetizer:

    frame 3317.257 us to nic port 0: type 6 flags 90 source 2 destination 1023 incarnation 4 peer 0
    filter classify HELLO syn 1 incarnation 4 | known 1 held 4 sync 0
    pkt pair probe 1 syn 1 known 0 fresh 0 incarnation 4 | link UP, incarnation 2, next_seq 26, restart 0
    frame 3323.778 us from nic port 1: type 6 flags 20 source 1023 destination 2 incarnation 2 peer 4

The transport section states that both ends run the same rules, that the INCARNATION register follows every raise so that a restart starts above every session that a peer may still hold (Sessions), and that a reboot of a farm node is a transport restart that takes INCARNATION + 1 (Transport restart). This is CE-INC-COLLIDE with the roles exchanged. The farm node's register now follows every raise of its pair, so node 2 reboots at 5 and the NIC restarts the pair, raises it to 3 and sets INCARNATION to 3.

With the pair raised, the case failed on 5 fragments (3 on seed 2) neither delivered nor counted lost. They were committed about 630 us after the core reset's resynchronisation on links 0, 2, 4, 5 and 6 for events 49 to 54, whose block belongs to node 3, and waited unassigned at the heads of their FIFOs until the end. The core reset empties the assignment table, and a farm node that learns of the restart repeats its ASSIGNs from two blocks below the oldest event still held. The model took that event from its own boards, which the harness does not use, so it started from the newest event committed on any link, and link 3 had run 64 events ahead of the others (the boards' event horizon). The model now also takes, for each link, its oldest fragment that is neither delivered nor lost, or one past its newest (`runs/model/unit-tests.md`). The four missing fragments of commit d4b9fb0 were probably lost the same way, which was not traced.

The case now also checks that node 2 gets DATA after the core reset. The reset emptied the assignment table, so that DATA needs an ASSIGN of node 2 delivered after the reset, besides the ACKs to node 2 that were checked before. To show that the case catches a register port that does not follow the packetizer, it was run on a build whose INCARNATION keeps its own value where it should take the incarnation in use (`incarnation_follow` of `tb/unit/regs/planted.sh`). The restart after the core reset then reuses 3, node 2's requests carry no SYN and are dropped as unknown:

    FAIL 3367.429 us: INCARNATION reads 1 after node 2 restarted, 3 expected (highest on the wire 3)
    FAIL 7552.960 us: 1029 of 1029 HELLO probes after the core reset not later than incarnation 3
    FAIL 7559.590 us: 0 ACKs to node 2 after the core reset
    FAIL 7559.590 us: 0 first sends of DATA to node 2 after the core reset
    FAIL 7566.220 us: REQUESTS_UNKNOWN rose from 17 to 68 after the resynchronisation

| Run | Result | Checks passed, failed | Simulated | Wall |
|---|---|---|---|---|
| commit d4b9fb0, seed 1 | FAIL: PAIR_RESTARTS, INCARNATION reads 2, 4 fragments missing | 6282, 3 | 10.9 ms | 790 s |
| farm node register mended, seed 1 | FAIL: 5 fragments missing | 279, 1 | 7.6 ms | 634 s |
| farm node register mended, seed 2 | FAIL: 3 fragments missing | 345, 1 | 7.6 ms | 644 s |
| both model mends, seed 1 | PASS | 989, 0 | 7.6 ms | 531 s |
| both model mends, seed 2 | PASS | 1013, 0 | 7.6 ms | 538 s |
| both model mends, register port planted, seed 1 | FAIL, as above | 295, 7 | 7.6 ms | 511 s |

The other cases that run the farm model through a restart were run on the final build of this change, which holds none of the testbench changes of the sections above, seed 1: `top_smoke` PASS (645, latency 35.31 us), `top_incarnation_write` PASS (22), `top_reset_core` and `top_reset_tag` FAIL (317, 1) on FRAMES_RECEIVED of port 3 one short, and `top_core_reset_tx` FAIL (12,717, 1) on one farm node that answered only after 8 ms, each failing as before. `top_farm_restart` passed before and after, but with the old farm model its node 2 never resynchronised. It passes on delivery alone, because the case counts every fragment of the restarted node as possibly lost:

| top_farm_restart, seed 1 | Checks passed | DATA_RESENT | TAGS_IN_USE after the drain | SLOTS_IN_USE |
|---|---|---|---|---|
| commit d4b9fb0 | 1731 | 949 | 146 | 151 |
| this change | 736 | 0 | 0 | 5 (idle) |

No RTL changed, so no unit testbench of the RTL, no netlist check and no timing run was repeated. The rest of the `full` list was not run on this build.

# Every case on commit 539a723

The whole `full` list ran on the build of commit 539a723, which holds the packetizer's reads ahead and every testbench and model change of the sections above, twelve cases at a time. Every built case passes, and the six cases that the test plan names but that are not built yet (`top_credit_and_send`, `top_credit_burst`, `top_hello_resync`, `top_reset_link_enable`, `top_scan_collision`, `top_sram_upsets`) fail as such ("case ... is not built"). `top_rated_point` and `top_rated_load` were also run on seeds 2 to 4, given on the command line without the row's `+seed`.

| Case | Result | Checks passed, failed | Latency | Wall |
|---|---|---|---|---|
| `top_acks_stale` | PASS | 29, 0 |  | 118 s |
| `top_age_field` | PASS | 773, 0 | 0 fragments over 50 us, worst 36.22 us | 393 s |
| `top_age_port_disable` | PASS | 430, 0 |  | 454 s |
| `top_assign_partial` | PASS | 24, 0 |  | 257 s |
| `top_core_reset_tx` | PASS | 766, 0 |  | 512 s |
| `top_credit_and_send` | FAIL | 28, 2 |  | 0 s |
| `top_credit_burst` | FAIL | 28, 2 |  | 0 s |
| `top_credit_return` | PASS | 1,742, 0 |  | 548 s |
| `top_farm_restart` | PASS | 861, 0 |  | 484 s |
| `top_hello_resync` | FAIL | 28, 2 |  | 0 s |
| `top_incarnation_raise` | PASS | 1,172, 0 |  | 742 s |
| `top_incarnation_write` | PASS | 22, 0 |  | 108 s |
| `top_lane_jitter` | PASS | 784, 0 |  | 1052 s |
| `top_late_ack` | PASS | 870, 0 |  | 428 s |
| `top_late_ack_burst` | PASS | 873, 0 |  | 421 s |
| `top_late_ack_hold` | PASS | 1,032, 0 |  | 393 s |
| `top_link_crc` | PASS | 736, 0 |  | 409 s |
| `top_link_crc_busy` | PASS | 909, 0 |  | 421 s |
| `top_link_outputs_in_reset` | PASS | 19, 0 |  | 18 s |
| `top_link_recovery` | PASS | 3,088, 0 |  | 537 s |
| `top_lost_phy_clock` | PASS | 1,060, 0 |  | 417 s |
| `top_mdio_unused_bits` | PASS | 19, 0 |  | 11 s |
| `top_nak_received` | PASS | 26, 0 |  | 31 s |
| `top_network_faults` | PASS | 1,516, 0 |  | 472 s |
| `top_phy_link_down` | PASS | 746, 0 |  | 413 s |
| `top_power_on_walk` | PASS | 774, 0 |  | 983 s |
| `top_rated_load` | PASS | 2,994, 0 | 0 fragments over 50 us, worst 24.57 us | 539 s |
| `top_rated_point` | PASS | 2,922, 0 | 0 fragments over 50 us, worst 24.46 us | 562 s |
| `top_reset_core` | PASS | 413, 0 |  | 398 s |
| `top_reset_link_enable` | FAIL | 28, 2 |  | 0 s |
| `top_reset_link_l` | PASS | 3,317, 0 |  | 635 s |
| `top_reset_link_r` | PASS | 3,337, 0 |  | 634 s |
| `top_reset_rx0` | PASS | 755, 0 |  | 380 s |
| `top_reset_rx1` | PASS | 763, 0 |  | 397 s |
| `top_reset_rx2` | PASS | 752, 0 |  | 397 s |
| `top_reset_rx3` | PASS | 754, 0 |  | 384 s |
| `top_reset_sram` | PASS | 771, 0 |  | 379 s |
| `top_reset_status_walk` | PASS | 21, 0 |  | 28 s |
| `top_reset_tag` | PASS | 413, 0 |  | 380 s |
| `top_reset_tx` | PASS | 762, 0 |  | 405 s |
| `top_rx_reset_acks` | PASS | 1,363, 0 |  | 604 s |
| `top_rx_reset_requests` | PASS | 4,651, 0 |  | 649 s |
| `top_scan_collision` | FAIL | 28, 2 |  | 0 s |
| `top_short_frames` | PASS | 687, 0 |  | 406 s |
| `top_silent_credit` | PASS | 6,050, 0 |  | 841 s |
| `top_silent_node` | PASS | 8,137, 0 |  | 815 s |
| `top_smoke` | PASS | 772, 0 | 0 fragments over 50 us, worst 36.22 us | 411 s |
| `top_spi_registers` | PASS | 42, 0 |  | 20 s |
| `top_sram_error_count` | PASS | 782, 0 |  | 587 s |
| `top_sram_reset_phase` | PASS | 879, 0 |  | 466 s |
| `top_sram_upsets` | FAIL | 28, 2 |  | 0 s |
| `top_stalls` | PASS | 341, 0 |  | 517 s |

| Seed | `top_rated_point` worst first send | `top_rated_load` worst first send |
|---|---|---|
| 1 | 24.46 us | 24.57 us |
| 2 | 32.31 us | 20.42 us |
| 3 | 23.34 us | 22.50 us |
| 4 | 27.43 us | 20.97 us |

Every rated run passed every check with no fragment over 50 us. The ordinary build does not print the load carried; the latency trace build of runs/pkt/README.md (run 18) gives 2.40 to 2.42 Gb/s on seeds 1 to 3 of `top_rated_load`. The four-state Icarus run (`bash tb/icarus/run.sh`) on the same commit sampled 1,000 times 98 control outputs, none unknown, `1 passed, 0 failed` in 1 min 13 s. The model cases, the placeholder case and the plants of `tb/top/plant.sh` were not run on this commit.

# Resynchronisation after a farm restart

`top_farm_restart` restarts farm node 2 60 us into traffic. It checked delivery only, and it counts every fragment of node 2 from 100 us before the restart as possibly lost, so it also passed on the farm model of commit d4b9fb0, whose node 2 rebooted at an incarnation that the NIC still held and never resynchronised. The case now also checks what the transport section requires of a farm restart, after the drain:

- PAIR_RESTARTS has risen, because the node's probe of its new session restarts the NIC's window (HELLO, step 1).
- Node 2 gets first sends of DATA under an incarnation later than that of its DATA before the restart, and exactly one of them has sequence number 0 and SYN, because the NIC restarts its used direction under a raised incarnation at sequence number 0 with SYN.
- Node 2 gets ACKs whose `peer_incarnation` is later than that of its CREDITs and ASSIGNs before the restart, because a reboot takes INCARNATION + 1, which is later than every session that the node has used (Sessions, Transport restart).
- TAGS_IN_USE reads 0 and SLOTS_IN_USE reads 5, as `check_counters` requires of the cases that check the transport counters, because the NIC retires the node's outstanding packets.

The harness keeps the incarnations of node 2's last DATA and last request before the restart and counts the later ones from the restart on. The other checks of the case are unchanged. On the final build node 2 restarts at 3314.2 us, and its first DATA of the NIC's new session leaves about 20 us later (3334.1 us on seed 1, 3335.5 us on seed 2).

To see the checks fail, the case was run with the old raise of the farm model put back (in `FarmNode::restart_transmit` and `hello_received` the raise does not update the node's register), so that node 2 reboots at the incarnation that the NIC already holds for it. The delivery checks still pass, and the new ones fail:

    FAIL 5149.149 us: PAIR_RESTARTS reads 4 after node 2 restarted at 3314.2 us, 4 before
    note 5149.149 us: node 2 restarted at 3314.2 us, first DATA of a later session never, first ACK of its later session never
    FAIL 5149.149 us: 0 first sends of DATA to node 2 after its restart under an incarnation later than 2
    FAIL 5149.149 us: 0 first sends of DATA to node 2 under the new session with sequence number 0 and SYN
    FAIL 5149.149 us: 0 ACKs to node 2 after its restart for requests under an incarnation later than 4
    FAIL 5155.780 us: TAGS_IN_USE after the drain (0317) reads 175, the models saw 0
    FAIL 5162.409 us: SLOTS_IN_USE after the drain (0318) reads 180, the models saw 5

| top_farm_restart | Result | Checks passed, failed | PAIR_RESTARTS | DATA_RESENT | TAGS_IN_USE | SLOTS_IN_USE | Wall |
|---|---|---|---|---|---|---|---|
| old farm model raise, seed 1 | FAIL, as above | 2525, 6 | 4 | 1529 | 175 | 180 | 423 s |
| this change, seed 1 | PASS | 884, 0 | 5 | 0 | 0 | 5 | 423 s |
| this change, seed 2 | PASS | 890, 0 | 5 | 0 | 0 | 5 | 419 s |

The counters were read after the drain. Power-on leaves PAIR_RESTARTS at 4, one for each farm node, as in `top_smoke`.

`top_smoke` passed on the same build (772 checks, worst first-send latency 36.22 us). `top_silent_node` and `top_silent_credit` share the case task, but their branches are unchanged, and they were not run. No RTL changed, so no unit testbench, netlist check or timing run was repeated.

# Cases rerun on commit ddd6c11

Commits 9cc720a and ddd6c11 change the checks of `top_farm_restart` and `top_rx_reset_acks` and add hooks to shared harness functions, so those two cases and the cases that share their task or those functions were run again on the build of commit ddd6c11, fourteen at a time. The RTL is that of commit 539a723.

| Case | Seed | Result | Checks passed, failed |
|---|---|---|---|
| `top_rx_reset_acks` | 1 | PASS | 3,683, 0 |
| `top_rx_reset_acks` | 2 | PASS | 3,678, 0 |
| `top_farm_restart` | 1 | PASS | 884, 0 |
| `top_farm_restart` | 2 | PASS | 890, 0 |
| `top_silent_node` | 1 | PASS | 8,137, 0 |
| `top_silent_credit` | 1 | PASS | 6,050, 0 |
| `top_smoke` | 1 | PASS, worst first send 36.22 us | 772, 0 |
| `top_rx_reset_requests` | 1 | PASS | 4,651, 0 |
| `top_late_ack_hold` | 1 | PASS | 1,032, 0 |
| `top_reset_rx2` | 1 | PASS | 752, 0 |
| `top_reset_tx` | 1 | PASS | 762, 0 |
| `top_reset_core` | 1 | PASS | 413, 0 |
| `top_incarnation_raise` | 1 | PASS | 1,172, 0 |
| `top_core_reset_tx` | 1 | PASS | 766, 0 |

The other cases of the `full` list were not run again on this commit.

# Three-bit errors in the tag engine's tables

The upset reports of the descriptor table, the timer table and the free list were classified in `nic_core` by the parity of their syndromes, so a word with three flipped bits, whose syndrome has odd weight and names no column, was logged as a corrected error and counted under corrected errors. Each report now carries a double error flag from the data path's decoder of its word (`upset_double` of `tag_unit`), and the channel takes the uncorrectable bit from it, as the Upsets section of the tag engine and the SECDED section of the common library require.

`top_tag_upsets` plants words by writing the EBR models of the tag engine's tables during traffic at 0.6 Gb/s: a timer word with one flipped bit, and a timer, a descriptor and a free-list word with three flipped bits each. Every word sits at a free tag between 112 and 184 addresses ahead of the scrub walker and about 2,400 positions ahead of the free-list head, so the scanner reads the timer words within one pass and the walker reads the other two within 300 us. The testbench computes each syndrome with `secded_pkg` and checks that the single flip names its own bit and that each three-bit pattern gives an odd syndrome that names no column. The free-list word is read and reported only by SCRUB, and a pop of a word with a double error is not specified, so its three flips are placed in the check bits, where a pop would still yield the right tag. Before the final count the testbench restores the three-bit words, because the scanner would otherwise report the timer word again every pass while the log is read. The log is read over SPI from power-on on, and the tag unit's counters are compared with every entry of unit 11.

| Word | Tag or position | Flipped bits | Syndrome | Pipeline reports | Log entries (seed 1) |
|---|---|---|---|---|---|
| timer, one bit | 2416 | 7 | 0x0b | 1 | 1 |
| timer, three bits | 2440 | 5, 18, 33 | 0x57 | 13 | 13 |
| descriptor, three bits | 2464 | 11, 38, 69 | 0x75 | 1 | 1 |
| free list, three bits | 2488 | 12, 14, 17 | 0x25 | 1 | 1 |

Both builds were made with `make -f tb/top/Makefile build JOBS=4`, first on the RTL of commit 61ddd92 with the new case, then with the double error flags added to the tag engine, its unit and `nic_core`. The case ran with `+case=top_tag_upsets +limit_us=16000`, by `tb/top/run.py` with a one-line case list for seed 1 of the build with the flags and by the binary for the other runs.

| Build | Seed | Result | Checks passed, failed | Corrected, uncorrectable counter | Wall |
|---|---|---|---|---|---|
| parity classification | 1 | FAIL | 323, 5 | 16, 0 | 308 s |
| parity classification | 2 | FAIL | 333, 5 | 16, 0 | 402 s |
| decoder double error flag | 1 | PASS | 328, 0 | 1, 15 | 386 s |
| decoder double error flag | 2 | PASS | 338, 0 | 1, 15 | 384 s |

The five failures of seed 1 on the parity classification (seed 2 fails on the same five):

    FAIL 4710.106 us: three-bit timer word at 2440: 0 of 13 entries of unit 11, memory 1 uncorrectable, 0 with another syndrome
    FAIL 4710.106 us: three-bit descriptor word at 2464: 0 of 1 entries of unit 11, memory 0 uncorrectable, 0 with another syndrome
    FAIL 4710.106 us: three-bit free-list word at 2488: 0 of 1 entries of unit 11, memory 2 uncorrectable, 0 with another syndrome
    FAIL 4710.106 us: 15 entries of the three-bit words logged as corrected
    FAIL 4710.106 us: tag unit uncorrectable counter reads 0, 0 uncorrectable entries logged

With the flags, seed 1 gives:

    note 4710.106 us: tag unit counters: corrected 1, uncorrectable 15; entries of other units 0, entries lost 0
    CASE top_tag_upsets: PASS (328 checks passed, 0 failed)
    PASS top_tag_upsets: 328 checks passed, 0 failed, 5ms simulated, 386 s

On both builds the single error was logged once as corrected at its tag and written back once, the three-bit words were never written, every pipeline report reached the log with no entry lost, and all 264 (seed 1) and 278 (seed 2) fragments were delivered exactly once. The scrub walker and the free-list head stood at the same positions on both seeds (2304 and 42 or 43), so the branch that places the words 2,048 tags after the head when the walker is close to it has not run.

With the flags applied, `QUICK=1 TAG_BUILD=build/tag bash tb/unit/tag/run.sh` passed (`tb_tag_engine: 52 passed, 0 failed`, `tb_tag_unit: 19 passed, 0 failed`), and the smoke list passed on the same build (`top_smoke` 772 checks with a worst first send of 36.22 us, `top_spi_registers` 42 checks). The unit runner's planted faults, the rest of the `full` list, the four-state run and the synthesis and netlist checks were not run on this change.

## Every case on commit 696c76e

The top-level testbench was built from commit 696c76e (`make -f tb/top/Makefile build JOBS=8`, 11 min 50 s) and every case of the `full` list was run with its row's arguments, 14 at a time (`python3 tb/top/run.py --binary <copy of Vtb_top> --list full --jobs 14`). The commit holds the credit lane hold of the link, the double error flags of the tag engine and the packetizer's three-bit mend. All 47 built cases pass, `top_tag_upsets` included, and the six cases that are not built fail as such. The result line was `47 passed, 6 failed`.

| Case | Result | Checks and figures | Wall time (s) |
|---|---|---|---|
| `top_smoke` | pass | 772 checks passed, 0 failed, 4ms simulated; latency PASS: 0 fragments over 50 us, worst 36.22 us | 329 |
| `top_spi_registers` | pass | 42 checks passed, 0 failed, 236us simulated | 17 |
| `top_rated_load` | pass | 2994 checks passed, 0 failed, 5ms simulated; latency PASS: 0 fragments over 50 us, worst 24.57 us | 417 |
| `top_power_on_walk` | pass | 774 checks passed, 0 failed, 10ms simulated | 812 |
| `top_lane_jitter` | pass | 784 checks passed, 0 failed, 6ms simulated | 758 |
| `top_short_frames` | pass | 687 checks passed, 0 failed, 4ms simulated | 328 |
| `top_stalls` | pass | 341 checks passed, 0 failed, 4ms simulated | 381 |
| `top_link_crc` | pass | 736 checks passed, 0 failed, 4ms simulated | 330 |
| `top_link_crc_busy` | pass | 909 checks passed, 0 failed, 4ms simulated | 330 |
| `top_link_recovery` | pass | 3088 checks passed, 0 failed, 5ms simulated | 417 |
| `top_network_faults` | pass | 1516 checks passed, 0 failed, 5ms simulated | 364 |
| `top_late_ack` | pass | 870 checks passed, 0 failed, 4ms simulated | 338 |
| `top_late_ack_burst` | pass | 873 checks passed, 0 failed, 4ms simulated | 332 |
| `top_age_field` | pass | 773 checks passed, 0 failed, 4ms simulated; latency PASS: 0 fragments over 50 us, worst 36.22 us | 340 |
| `top_reset_core` | pass | 413 checks passed, 0 failed, 4ms simulated | 329 |
| `top_reset_tag` | pass | 413 checks passed, 0 failed, 4ms simulated | 294 |
| `top_reset_sram` | pass | 771 checks passed, 0 failed, 4ms simulated | 298 |
| `top_reset_link_l` | pass | 3317 checks passed, 0 failed, 6ms simulated | 570 |
| `top_reset_link_r` | pass | 3333 checks passed, 0 failed, 6ms simulated | 563 |
| `top_reset_tx` | pass | 762 checks passed, 0 failed, 4ms simulated | 288 |
| `top_reset_rx0` | pass | 755 checks passed, 0 failed, 4ms simulated | 286 |
| `top_reset_rx1` | pass | 763 checks passed, 0 failed, 4ms simulated | 284 |
| `top_reset_rx2` | pass | 752 checks passed, 0 failed, 4ms simulated | 286 |
| `top_reset_rx3` | pass | 754 checks passed, 0 failed, 4ms simulated | 288 |
| `top_lost_phy_clock` | pass | 1060 checks passed, 0 failed, 4ms simulated | 349 |
| `top_phy_link_down` | pass | 746 checks passed, 0 failed, 4ms simulated | 360 |
| `top_farm_restart` | pass | 884 checks passed, 0 failed, 5ms simulated | 433 |
| `top_silent_node` | pass | 8137 checks passed, 0 failed, 8ms simulated | 745 |
| `top_silent_credit` | pass | 6050 checks passed, 0 failed, 8ms simulated | 759 |
| `top_late_ack_hold` | pass | 1032 checks passed, 0 failed, 4ms simulated | 458 |
| `top_incarnation_write` | pass | 22 checks passed, 0 failed, 1ms simulated | 127 |
| `top_incarnation_raise` | pass | 1172 checks passed, 0 failed, 8ms simulated | 702 |
| `top_rx_reset_requests` | pass | 4651 checks passed, 0 failed, 6ms simulated | 624 |
| `top_rx_reset_acks` | pass | 3683 checks passed, 0 failed, 8ms simulated | 771 |
| `top_core_reset_tx` | pass | 766 checks passed, 0 failed, 5ms simulated | 488 |
| `top_sram_reset_phase` | pass | 879 checks passed, 0 failed, 4ms simulated | 436 |
| `top_reset_link_enable` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_credit_and_send` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_credit_burst` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_hello_resync` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_scan_collision` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_sram_upsets` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_rated_point` | pass | 2922 checks passed, 0 failed, 5ms simulated; latency PASS: 0 fragments over 50 us, worst 24.46 us | 521 |
| `top_credit_return` | pass | 1742 checks passed, 0 failed, 5ms simulated | 490 |
| `top_reset_status_walk` | pass | 21 checks passed, 0 failed, 305us simulated | 35 |
| `top_nak_received` | pass | 26 checks passed, 0 failed, 379us simulated | 43 |
| `top_mdio_unused_bits` | pass | 19 checks passed, 0 failed, 133us simulated | 13 |
| `top_assign_partial` | pass | 24 checks passed, 0 failed, 2ms simulated | 218 |
| `top_acks_stale` | pass | 29 checks passed, 0 failed, 979us simulated | 115 |
| `top_link_outputs_in_reset` | pass | 19 checks passed, 0 failed, 183us simulated | 14 |
| `top_age_port_disable` | pass | 430 checks passed, 0 failed, 5ms simulated | 390 |
| `top_sram_error_count` | pass | 782 checks passed, 0 failed, 6ms simulated | 501 |
| `top_tag_upsets` | pass | 328 checks passed, 0 failed, 5ms simulated | 373 |

The link reset cases (`top_reset_link_l`, `top_reset_link_r`, `top_link_recovery`, `top_link_outputs_in_reset`) pass with the lane's hold after each reset. The four-state Icarus run (`bash tb/icarus/run.sh`) on the same commit sampled 98 control outputs 1,000 times with none unknown (`1 passed, 0 failed`, 1 min 26 s). Seeds other than each row's own, the model cases, the placeholder case and the plants of `tb/top/plant.sh` were not run on this commit, and the rate carried at the rated point was not measured (the ordinary build does not print it).

## Every case on commit 915a4fc

The top-level testbench was built from commit 915a4fc (`make -f tb/top/Makefile build JOBS=10`) and every case of the `full` list was run with its row's arguments, 12 at a time (`python3 tb/top/run.py --binary <copy of Vtb_top> --list full --jobs 12`, 34 minutes). The commit holds the link's freed count mend and its registered decisions, the tag engine's syndrome tables and registered time-out test, the packetizer's change that leaves the parity checks as the last choice, and the board model's check that `freed_blocks` never goes back. All 47 built cases pass and the six cases that are not built fail as such; the result line was `47 passed, 6 failed`. Every case gives the same checks, latency figures and simulated time as on commit 696c76e. The four-state Icarus run (`bash tb/icarus/run.sh`) passes on the same commit.

| Case | Result | Checks and figures | Wall time (s) |
|---|---|---|---|
| `top_smoke` | pass | 772 checks passed, 0 failed, 4ms simulated; latency PASS: 0 fragments over 50 us, worst 36.22 us | 344 |
| `top_spi_registers` | pass | 42 checks passed, 0 failed, 236us simulated | 19 |
| `top_rated_load` | pass | 2994 checks passed, 0 failed, 5ms simulated; latency PASS: 0 fragments over 50 us, worst 24.57 us | 477 |
| `top_power_on_walk` | pass | 774 checks passed, 0 failed, 10ms simulated | 836 |
| `top_lane_jitter` | pass | 784 checks passed, 0 failed, 6ms simulated | 805 |
| `top_short_frames` | pass | 687 checks passed, 0 failed, 4ms simulated | 338 |
| `top_stalls` | pass | 341 checks passed, 0 failed, 4ms simulated | 420 |
| `top_link_crc` | pass | 736 checks passed, 0 failed, 4ms simulated | 332 |
| `top_link_crc_busy` | pass | 909 checks passed, 0 failed, 4ms simulated | 349 |
| `top_link_recovery` | pass | 3088 checks passed, 0 failed, 5ms simulated | 469 |
| `top_network_faults` | pass | 1516 checks passed, 0 failed, 5ms simulated | 397 |
| `top_late_ack` | pass | 870 checks passed, 0 failed, 4ms simulated | 351 |
| `top_late_ack_burst` | pass | 873 checks passed, 0 failed, 4ms simulated | 347 |
| `top_age_field` | pass | 773 checks passed, 0 failed, 4ms simulated; latency PASS: 0 fragments over 50 us, worst 36.22 us | 359 |
| `top_reset_core` | pass | 413 checks passed, 0 failed, 4ms simulated | 349 |
| `top_reset_tag` | pass | 413 checks passed, 0 failed, 4ms simulated | 359 |
| `top_reset_sram` | pass | 771 checks passed, 0 failed, 4ms simulated | 364 |
| `top_reset_link_l` | pass | 3317 checks passed, 0 failed, 6ms simulated | 548 |
| `top_reset_link_r` | pass | 3333 checks passed, 0 failed, 6ms simulated | 533 |
| `top_reset_tx` | pass | 762 checks passed, 0 failed, 4ms simulated | 351 |
| `top_reset_rx0` | pass | 755 checks passed, 0 failed, 4ms simulated | 346 |
| `top_reset_rx1` | pass | 763 checks passed, 0 failed, 4ms simulated | 325 |
| `top_reset_rx2` | pass | 752 checks passed, 0 failed, 4ms simulated | 348 |
| `top_reset_rx3` | pass | 754 checks passed, 0 failed, 4ms simulated | 309 |
| `top_lost_phy_clock` | pass | 1060 checks passed, 0 failed, 4ms simulated | 348 |
| `top_phy_link_down` | pass | 746 checks passed, 0 failed, 4ms simulated | 337 |
| `top_farm_restart` | pass | 884 checks passed, 0 failed, 5ms simulated | 399 |
| `top_silent_node` | pass | 8137 checks passed, 0 failed, 8ms simulated | 598 |
| `top_silent_credit` | pass | 6050 checks passed, 0 failed, 8ms simulated | 634 |
| `top_late_ack_hold` | pass | 1032 checks passed, 0 failed, 4ms simulated | 339 |
| `top_incarnation_write` | pass | 22 checks passed, 0 failed, 1ms simulated | 83 |
| `top_incarnation_raise` | pass | 1172 checks passed, 0 failed, 8ms simulated | 579 |
| `top_rx_reset_requests` | pass | 4651 checks passed, 0 failed, 6ms simulated | 494 |
| `top_rx_reset_acks` | pass | 3683 checks passed, 0 failed, 8ms simulated | 647 |
| `top_core_reset_tx` | pass | 766 checks passed, 0 failed, 5ms simulated | 354 |
| `top_sram_reset_phase` | pass | 879 checks passed, 0 failed, 4ms simulated | 316 |
| `top_reset_link_enable` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_credit_and_send` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_credit_burst` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_hello_resync` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_scan_collision` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_sram_upsets` | fail | 28 checks passed, 2 failed, 840ns simulated | 0 |
| `top_rated_point` | pass | 2922 checks passed, 0 failed, 5ms simulated; latency PASS: 0 fragments over 50 us, worst 24.46 us | 424 |
| `top_credit_return` | pass | 1742 checks passed, 0 failed, 5ms simulated | 402 |
| `top_reset_status_walk` | pass | 21 checks passed, 0 failed, 305us simulated | 25 |
| `top_nak_received` | pass | 26 checks passed, 0 failed, 379us simulated | 29 |
| `top_mdio_unused_bits` | pass | 19 checks passed, 0 failed, 133us simulated | 10 |
| `top_assign_partial` | pass | 24 checks passed, 0 failed, 2ms simulated | 155 |
| `top_acks_stale` | pass | 29 checks passed, 0 failed, 979us simulated | 70 |
| `top_link_outputs_in_reset` | pass | 19 checks passed, 0 failed, 183us simulated | 13 |
| `top_age_port_disable` | pass | 430 checks passed, 0 failed, 5ms simulated | 337 |
| `top_sram_error_count` | pass | 782 checks passed, 0 failed, 6ms simulated | 444 |
| `top_tag_upsets` | pass | 328 checks passed, 0 failed, 5ms simulated | 365 |
