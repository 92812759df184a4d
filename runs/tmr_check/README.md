# Netlist check of the triplication

These runs show that `scripts/tmr_check.py` passes a triplicated design whose
copies survive synthesis, and rejects the same design when synthesis has
merged the copies. The test design is the counter in `tests/cases/tmr_check`
(`counter_copy.sv`, three copies in `counter_tmr.sv`, each with a 2-bit phase
and an 8-bit count and voted feedback). All copies get the same inputs, so
nothing but the hierarchy keeps them apart.

The runs are made by `tests/cases/tmr_check/selftest.sh` with yosys 0.69
(`read_slang`, `synth_ecp5`). The script also runs as a step of
`tb/unit/common/run.sh`.

## Kept and flattened builds

The kept build reads the sources with `read_slang --keep-hierarchy`, so the
`keep_hierarchy` attribute of `counter_copy` survives and `synth_ecp5` leaves
the three copies as modules. The flattened build leaves that option out.
`read_slang` then flattens during elaboration, and `synth_ecp5` merges the
three copies of each register into one flip-flop.

```
kept:  flip-flops in netlist : 30
       protected bits checked: 10
       protected bits passing: 10
       tmr_check: PASS                                           (exit 0)
flat:  flip-flops in netlist : 10
       FAIL one flip-flop carries names of copies a, b, c: copy_a.count[1], copy_a.state[1], copy_a.state_all[11]
       FAIL copy_*.phase_next_TRELLIS_FF_DI_Q: copy b missing; copy c missing
       tmr_check: FAIL                                           (exit 1)
```

| Build | Flip-flops | Bits checked | Bits passing | Failures | Exit |
|---|---|---|---|---|---|
| kept (`--keep-hierarchy`) | 30 | 10 | 10 | 0 | 0 |
| flattened | 10 | 1 | 0 | 9 | 1 |

## Other rejected inputs

A shared cone is caught as well. `counter_shared.sv` keeps the copies but
decodes the start command once, outside them, and feeds the decode to all
three. Its netlist has all 30 flip-flops, and 9 of the 10 bits fail with
`copies a and b share 1 cells, such as start_LUT4_Z`. The bit that passes is
the upper phase bit (`state[9]`), whose next value does not depend on start.

A design without copies (`counter_plain.sv`) exits 1 with `no protected
flip-flops found`. A truncated JSON file (`broken.json`) and a missing file
exit 2.

## Planted fault in the checker

The cone test was disabled in a copy of the script (the cone cache line made
to store and return an empty set) and the self-test was run against it with
`TMR_CHECK=<copy> tests/cases/tmr_check/selftest.sh`. The self-test failed
with `selftest: shared exited 0, expected 1`, so the self-test depends on the
cone test and not only on the naming.

## Library modules

The same check passes on the library's triplicated modules, built by
`tb/unit/common/run.sh`: `dc_fifo` (512 x 72, 555 flip-flops, 185 bits) and
`pulse_sync` (54 flip-flops, 18 bits).

## Not covered

A flattened design whose copies did survive is still reported, because every
voted register carries the names of the copies that read it. The check is
therefore only meaningful on netlists with the copies kept as modules. It
reads the synthesized netlist only. The placed netlist and the three regions
are not checked here.
