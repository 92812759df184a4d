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
