# Netlist triplication check of the whole design

`python3 scripts/tmr_check.py` on the synthesized `nic_top` of the first integration (yosys 0.69, `read_slang --keep-hierarchy`, `synth_ecp5`), run as `make tmr-check`, about 8 minutes for the 337 MB netlist:

    protected bits checked: 18430
    protected bits passing: 4212
    tmr_check: FAIL

Of the 14,218 failing bits, 14,154 share one cell only, the LUT that votes the domain reset (for example `core.rst_sram_LUT4_Z`, `clocks.ddr_sync_l.rst_LUT4_Z`) before it reaches the reset pins of all three copies. The other 64 are the voter-disagreement synchronizers of the register port, which all take one shared `disagree` LUT of the clock supervisor.

The reset finding is real, not an artefact of the script. A single-event transient on the shared reset net would reset all three copies of a unit in the same clock, which the vote cannot mask. The per-domain reset synchronizers are already triplicated (`nic_reset_sync`, copies a to c), so the fix is to hand each copy of a unit the reset of its own letter instead of the vote, which changes the reset port of every unit from one signal to three. The disagreement flags only feed status counters, and they get the same treatment.

The unit netlists pass on their own, where each unit's reset is a port: filter 761 bits, register port 1,279, buffer manager 867, Ethernet port 1,015, tag unit 702 (the units' run records).

The check stays in CI as a listed miss until the resets are split.

## After the area rework

Each copy now takes the reset chain of its own letter, the reset pin and the PLL locks enter each chain copy as active-low sources, and the disagreement flags of the clock supervisor are registered. The check also accepts a cell inside one copy of another triplicated instance when each of the three cones reaches the other two copies of that instance as well (a vote of three legs), which the consumer copies of every triplicated handshake do. Its self-test shows both sides of that rule: a consumer that votes three combinational legs of a producer passes, and one whose copies read a single leg fails (`tests/cases/tmr_check/selftest.sh`, cases `legs_voted` and `legs_single`). The previous checker rejected the voted design.

On the synthesized netlist of the reworked design, before the last two fixes (30 s for the 167 MB netlist):

    flip-flops in netlist : 46146
    protected bits checked: 10719
    protected bits passing: 10707
    failures              : 12

Eleven failures are bits of the buffer manager copies whose cones share the LUT that drives the packetizer's `write_address` output. That output is combinational in the packetizer's single data path, so a transient on it reaches all three copies at once. The copies check the address codeword themselves, so a single flipped bit is corrected, but the check is right that the cell is shared; the fix is to register the output in the packetizer. The twelfth was the LUT that merged the two edge-clock flags, now a register. The final figure of the committed tree is in the README.

## Final result

With the packetizer's write address sent from a register of its own (`runs/pkt/README.md`) and the edge-clock flags merged in a register, the check passes on the whole design in the CI run of commit c6aec57 from a fresh clone:

    tmr_check: build/flow/synth/nic_top.json (top nic_top)
      protected bits checked: 10642
      protected bits passing: 10642
      failures              : 0
    tmr_check: PASS

That run still listed `tmr-check` as a miss, so it reported the check as passing while listed; the list no longer names it.

## Copies mapped differently

The synthesis of the tree with the link arrival time and the PHY link decoder (CI run from a fresh clone of commit 6f42490) failed the check with 102 failures, every one in the duplicate filter, whose RTL had not changed:

    protected bits checked: 10780
    protected bits passing: 10678
    failures              : 102
    FAIL core.filter.copy_*.ahead_LUT4_Z_10_D_LUT4_D_Z[0]: copy a missing

read_slang gives each copy a module of its own, and synth_ecp5 mapped `copy_a` of the filter into 2,072 cells against 1,977 for `copy_b` and `copy_c`, although the three modules are the same RTL with the same connections. Each copy still holds 513 flip-flops, but about 60 of them carry names that synthesis made from the cells around them, and these names differ between the copies, so the check could not pair them by name. The change elsewhere in the design only moved the order in which the mapper met the cells.

The check now pairs a bit that is named in only some copies by its source line inside its copy instance: the line must hold as many such flip-flops in every copy, and the combined cones of each copy's group must share no cell with those of another copy. On the synthesized netlist of commit 51a97eb, which failed in the same way, it passes:

    protected bits checked: 10701
    protected bits passing: 10701
    paired by source line : 35
    failures              : 0
    tmr_check: PASS

Pairing by group is weaker than pairing by bit: two bits of one line that swapped places between copies would still pass. The self-test (`tests/cases/tmr_check/selftest.sh`) now renames every register of one copy as a mapped cell, which must pass by source line, and removes one flip-flop of another copy as well, which must fail ("10, 9 and 10 in copies a, b and c").
