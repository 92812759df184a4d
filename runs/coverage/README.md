# Line coverage

`make coverage` was run on commit 7d9c7c6 with Verilator 5.046, four jobs at a time, while other builds loaded the machine (load average 19 to 25 on 15 cores). It took 36.6 minutes of wall time. The top-level build alone took 1,187 s on one compile job and `top_smoke` 1,006 s (5.6 us simulated a second), so the target stays outside CI. An earlier run of the same commit with a first version of the script, whose report was written again with `--report-only`, gave the same figures line for line.

The figures count Verilator's lines. A line counts if it lies in the statement block of one of Verilator's line or branch points, and it is hit if any of those points counted at least once in any run, which is what `verilator_coverage --write-info` writes as `DA` records. Continuous assignments and instances carry no point, so 28 files of `flow/rtl_files.f` have no counted line although they were elaborated: ten of the eleven packages (all but `link_pkg.sv`), `tmr_vote.sv`, `secded_enc.sv`, `secded_dec.sv`, the four EBR wrappers, `pulse_sync.sv`, `buf_syndrome_lines.sv`, `nic_buf.sv`, `tag_engine.sv`, `tag_unit.sv`, `nic_eth_residue.sv`, `nic_clock_beacon.sv`, `nic_regs.sv`, `nic_io_link.sv`, `nic_io_rgmii.sv` and `nic_event_sync.sv`. Every one of the 75 files was elaborated by at least one run that left data.

## Result

| Figure | Lines | Hit | Coverage |
|---|---|---|---|
| every run that left data (29 runs) | 4,459 | 4,139 | 92.8 % |
| the passing runs alone (26 runs) | 4,459 | 4,050 | 90.8 % |

The target fails, because three runs fail:

    FAIL run tag_engine failed (no line matching ^[0-9]+ passed, 0 failed, log .../build/coverage/tag_engine/tag_engine.log)
    FAIL run link failed (no line matching ^PASS nic_link_tb, log .../build/coverage/link/link.log)
    FAIL run top_smoke failed (no line matching ^CASE top_smoke: PASS , log .../build/coverage/top/top_smoke.log)
    coverage: FAIL, 3 problems, report .../build/coverage/report.txt

`top_smoke` fails as in the CI runs (390 DATA frames with a short age, CONTROL_FRAMES_SENT on two ports, SLOTS_IN_USE after the drain, fragments over the latency bound), and it still delivers all 666 fragments once. The tag engine and link testbenches pass in Icarus, which their runners use (`tb/unit/tag/run.sh` with `QUICK=1`: 35 and 11 checks passed, `tb/unit/link/run.sh`: PASS, both on the same commit), and fail in Verilator. `tb_tag_engine` fails 12 of 35 checks from 46.8 us on, starting with "FREE carries the slot" right after "ACK gives one FREE" passed. `nic_link_tb` fails two monitor checks ("credit lane loads on two clocks in a row" at 141.7 us and "count increment copies differ"). It fails the same way with the testbench's own DELAYF model of `tb/top`, and it ends at 737 us against 354.6 us in Icarus. The cause of both was not analysed. The passing runs still reach 90.8 %, because the three failing runs add only 89 lines to those of the others, but the requirement is not shown while the target fails.

The two Icarus configurations of the FIFO runner (2,000 words, with and without upsets) are left out. They repeat Verilator configurations with fewer words, and under Verilator's random sequence the one with upsets ends with "too few upsets to flip every state bit of every copy".

## Files

| File | Lines | Hit (every run) | Hit (passing runs) |
|---|---|---|---|
| `rtl/buf/buf_correct.sv` | 10 | 0 | 0 |
| `rtl/pkt/pkt_corrector.sv` | 15 | 4 | 4 |
| `rtl/top/nic_core.sv` | 57 | 17 | 17 |
| `rtl/top/nic_top.sv` | 5 | 4 | 4 |
| `rtl/regs/nic_regs_copy.sv` | 189 | 154 | 143 |
| `rtl/buf/nic_sram_ctrl.sv` | 86 | 75 | 75 |
| `rtl/pkt/nic_packetizer_copy.sv` | 1,061 | 959 | 959 |
| `rtl/eth/nic_eth_tx_copy.sv` | 177 | 160 | 160 |
| `rtl/tag/tag_control_copy.sv` | 292 | 268 | 244 |
| `rtl/buf/nic_buffer_manager.sv` | 157 | 146 | 146 |
| `rtl/regs/nic_upset_log_copy.sv` | 184 | 172 | 172 |
| `rtl/filter/nic_filter_copy.sv` | 410 | 393 | 393 |
| `rtl/pkt/nic_packetizer.sv` | 213 | 205 | 205 |
| `rtl/tag/tag_datapath.sv` | 55 | 53 | 53 |
| `rtl/eth/nic_eth_rx_copy.sv` | 145 | 140 | 140 |
| `rtl/buf/nic_sram_ctrl_copy.sv` | 163 | 158 | 158 |
| `rtl/top/nic_counter_bank_copy.sv` | 87 | 85 | 85 |
| `rtl/buf/nic_buffer_manager_copy.sv` | 220 | 215 | 215 |
| `rtl/regs/nic_upset_log.sv` | 62 | 61 | 61 |
| `rtl/link/nic_link_copy.sv` | 263 | 262 | 243 |
| `rtl/link/nic_link.sv` | 189 | 189 | 154 |
| 26 other files | 419 | 419 | 419 |
| total | 4,459 | 4,139 | 4,050 |

The 26 files with every line hit are `link_pkg.sv`, `sync_bits.sv`, `crc32_word.sv`, `ebr_tile.sv`, the three `dc_fifo` files, the two `pulse_sync` copies, `nic_filter.sv`, `nic_eth_tx.sv`, `nic_eth_rx.sv`, `nic_eth_core_copy.sv`, `nic_eth_port.sv`, `nic_clock_beacon_copy.sv`, the two reset synchronizer files, the two `nic_ddr_sync` files, `nic_clocks.sv`, `nic_sram_pin_copy.sv`, `nic_io_sram.sv`, `nic_counter_bank.sv`, `nic_upset_channel.sv` and the two `nic_event_sync` copies.

## Missed lines

Of the 320 lines that no run hit, 53 lie in functions that Verilator evaluates only during elaboration, where they never run as code, and 30 more are `case` arms whose body is a `return`. Verilator 5.046 never counts such an arm even when it runs: in a ten-line example with a function called every clock, all three return arms read 0, while the same `case` assigning a variable counted 3, 3 and 4. A further 18 are `default` arms that no state reaches. No reset arm is missed except one: an owner of a counter bank that is reset while its count is being served.

| File | Missed | What the lines do |
|---|---|---|
| `nic_core.sv` | 40 | functions that build the counter address and owner tables, elaboration only |
| `buf_correct.sv` | 10 | the column function, elaboration only (the correction itself is continuous assignments) |
| `pkt_corrector.sv` | 11 | return arms of the encode function (8), column function (3) |
| `nic_top.sv` | 1 | the generate loop of the MDIO pins, which holds only a continuous assignment |
| `nic_regs_copy.sv` | 35 | the register read function, 22 return arms on 24 lines, a domain that never answered a bus request and a read answer that missed bit 32 (8), INCARNATION and MDIO_COMMAND writes, a default arm |
| `nic_packetizer_copy.sv` | 102 | single-error write-backs of the link, destination, ring, next and pool tables, the re-read after a corrected descriptor, the request double error and the voter upset report (63), discard of unassigned fragments (16), pool cap waits and full pair, event and credit queues (11), drops for a destination that is down and a later incarnation (5), default arms (3), others (4) |
| `tag_control_copy.sv` | 24 | EXPIRE that resends or frees at the resend limit, scrub write-back of the free list |
| `nic_eth_tx_copy.sv` | 17 | records with a bad head, an aborted frame and the skip that follows, the flush default arm |
| `nic_filter_copy.sv` | 17 | single and double errors in the HELLO record, bad records, default arms |
| `nic_upset_log_copy.sv` | 12 | the MDIO command write, entries lost to a full log, a default arm |
| `nic_sram_ctrl.sv`, `nic_buffer_manager.sv` | 22 | upset reports of the write buffer ring, the command ring and the stream memories |
| `nic_packetizer.sv` | 8 | the pool upset report, the correcting write of the link table |
| other files | 21 | double error in a command ring entry, bitmap errors on ALLOC, a corrected tag descriptor, the receive drop state, the MDIO counter write, a counter bank owner reset while served, a frame check of the link before its CRC is done |

Most real gaps are therefore upset reports and single-error write-backs, error paths of the Ethernet port and the filter, and the resend path of the tag engine. The resend path is run only by `tb_tag_engine`, which fails under Verilator, and by no top-level case in this set.

## Checks of the script

Each failure that the script must report was provoked once:

| Bad input | Result |
|---|---|
| three runs fail (above) | exit 1, each run listed with the line it missed |
| only the `crc32` and `pulse_sync` builds (`--only`), so most files never ran | exit 1, 68 problems, among them `FAIL no coverage data for rtl/top/nic_core.sv` and every other file that was not elaborated |
| the unit builds alone, without the top level | exit 1, `nic_core.sv` and the three `nic_event_sync` files listed as without data |
| `pulse_sync.dat` deleted, then `--report-only` | `FAIL coverage file of pulse_sync is missing` |
| `crc32.dat` replaced by a line of text | `FAIL coverage file of crc32 is not a verilator coverage file` |
| a line `C 'broken' x` appended to `crc32.dat`, which `verilator_coverage` itself accepts without a word | `FAIL coverage file of crc32 has 1 unparsed lines, the first at line 11` |
| `--target 95` on the data of this run | `FAIL line coverage by the passing runs 90.8 % is below the target of 95 %` |

## Not measured

Toggle, expression and branch figures are not reported. Lines inside functions count only where Verilator places points, which it does for some functions and not others. The unit source lists of the tag, Ethernet, glue and common runners are copied into `scripts/coverage.py` because those runners have no `files.f`, so a change to a runner's list must be made there too. Only `top_smoke` and `top_spi_registers` of the top-level cases are in the set. The resets, network faults and late ACKs of the other cases are not counted.
