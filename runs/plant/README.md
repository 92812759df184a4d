# Planted bugs: the first table and its runs

The table `tests/cases/plants.tsv` was written by `scripts/plant.py draw` with seeds fixed before the first draw: seed 1 for four rows from `rtl/tag/tag_datapath.sv`, `rtl/tag/tag_pkg.sv`, `rtl/common/secded_dec.sv` and `rtl/common/tmr_vote.sv`, seed 2 for two rows from `constraints/nic.lpf`, `flow/synth.tcl` and `scripts/gen_pins.py`, and seed 3 for one row from the flow files alone. Replacements of equivalent rows used seeds 4 to 7. While the tool was debugged, a scratch table drawn with seeds 1 and 2 gave the same rows 1 to 6. Every run below used `plant.py run --allow-uncommitted`, because the table was not yet committed, and `make plant-check` refuses such a run (`tests/cases/plants.tsv differs from its committed version`).

Tools: yosys 0.69 with read_slang, Icarus 13, Verilator 5.046, nextpnr-ecp5 0.11.1, 15 workers. Other builds shared the machine, with a load average of 13 to 38.

## Rows

| Row | File | Change | Check | Outcome (last run) |
|---|---|---|---|---|
| 1 | `tmr_vote.sv` | default `WIDTH = 1` to 2 | unit-glue | equivalent, replaced by 9 |
| 2 | `tag_pkg.sv` | `ack_decode_enabled` waits for `ack_words == 2'd3` | unit-tag | caught, time-out at 360 s |
| 3 | `tmr_vote.sv` | `(a & b)` to `(a \| b)` | unit-glue | caught, 43 s |
| 4 | `tag_datapath.sv` | `alloc_code` with `DATA_W(31)` | unit-tag | does not build |
| 5 | `nic.lpf` | `rgmii_tx_ctl[0]` to LVCMOS33 | pins-check | caught, 1 s |
| 6 | `nic.lpf` | `sram_dq[68]` from A26 to B26 | pins-check | caught, 1 s |
| 7 | `synth.tcl` | `tee -q -o stat.txt stat` without `-o` | tmr-tag_engine | equivalent, replaced by 8 |
| 8 | `synth.tcl` | `hierarchy -check` without `-top` | tmr-tag_engine | equivalent, replaced by 10 |
| 9 | `tag_pkg.sv` | `TURN_ACK = 2'd1` | unit-tag | does not build |
| 10 | `synth.tcl` | `tee` of `check -assert` without `-q` | tmr-tag_engine | equivalent, replaced by 11 |
| 11 | `gen_pins.py` | `TOP_BANKS = (1, 1)` | pins-check | caught, 1 s |

Rows 7, 8 and 10 give a `tag_engine.json` identical by `cmp` to the unchanged synthesis. Row 7 only stops writing the `stat.txt` resource report, which no check reads. Row 1 changes a default that no instance uses, because every `tmr_vote` in `rtl`, `tb` and `sim` sets `WIDTH`. Rows 4 and 9 fail the elaboration probe (`secded_enc: DATA_W is not in the list of scripts/gen_secded.py`, `redefinition of enum value 2'b1`) and leave. The check's report for the caught rows:

    row 3:  FAIL 469000 crossing: a single copy's event is outvoted
    row 5:  gen_pins: constraints/nic.lpf is not what the generator writes
    row 11: gen_pins: top banks hold 48 pins, SRAM needs 98
    row 2:  FAIL 47956000: ACK gives one FREE   (tb_tag_engine, which then waits forever)

## Runs

| Run | Rows | Result | Wall time | Cause and fix |
|---|---|---|---|---|
| 1 | 1 to 7 | 2 caught, 3 unjudged, row 7 missed | 901 s | unit-tag and unit-glue failed without a fault, as those units were being changed. Row 2 hung until the 900 s limit. The limit became 330 s with the whole process group stopped, and row 7 was shown equivalent. |
| 2 | 1 to 6, 8 | 3 caught, rows 1 and 8 missed, row 2 unjudged | 332 s | rows 1 and 8 shown equivalent and replaced (9, 10, then 11) |
| 3 | 2 to 6, 9, 11 | 4 caught, row 2 unjudged | 332 s | unit-tag without a fault passed its testbenches but then ran its own planted faults past the limit. The run now stops at the first of them, the limit is 360 s, and a time-out counts as caught only if the check without the fault passed within 288 s. |
| 4 | 2 to 6, 9, 11 | 5 caught (3 in constraints or flow settings), `plant.py check` exit 0 | 363 s | none |

In run 4 the checks without a fault took 234 s (unit-tag), 42 s (unit-glue) and 1 s (pins-check). `make plant-check` takes about 6 minutes, set by the tag runner and the 360 s limit on row 2.

## A missed row fails the check

A scratch copy of the table named `lint-tag_engine` as the check of row 5, which cannot see the LPF. `plant.py check` on that run:

    row 5 (constraints/nic.lpf, lpf_io_type): missed (log .../scratch/missed/row5/check.log)
    plant: FAIL row 5 (constraints/nic.lpf, lpf_io_type) is missed
    plant: 3 caught (2 in constraints or flow settings), 2 failures

It exited 1. The second failure was row 2, unjudged in that run because unit-tag without a fault took 286 s.

## Not met or not checked

- Row 2 is caught only by the time limit, because `tb_tag_engine` has no watchdog and waits after its first failure. Under a load that stretches the tag testbenches past 288 s, the row is unjudged and the check fails.
- No fast check reads the `FREQUENCY` lines of `constraints/nic.lpf`, so a drawn `lpf_frequency` row will be missed. None has been drawn yet.
- The LPF rows are caught because `pins-check` compares the file with the generator's output, not by a rule about the changed pin.
- Dropping an option in `flow/synth.tcl` was equivalent three times out of three, because most options there only route reports.
- `rtl/common/secded_dec.sv` was a candidate file but no row landed in it.
