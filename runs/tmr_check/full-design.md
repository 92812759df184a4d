# Netlist triplication check of the whole design

`python3 scripts/tmr_check.py` on the synthesized `nic_top` of the first integration (yosys 0.69, `read_slang --keep-hierarchy`, `synth_ecp5`), run as `make tmr-check`, about 8 minutes for the 337 MB netlist:

    protected bits checked: 18430
    protected bits passing: 4212
    tmr_check: FAIL

Of the 14,218 failing bits, 14,154 share one cell only, the LUT that votes the domain reset (for example `core.rst_sram_LUT4_Z`, `clocks.ddr_sync_l.rst_LUT4_Z`) before it reaches the reset pins of all three copies. The other 64 are the voter-disagreement synchronizers of the register port, which all take one shared `disagree` LUT of the clock supervisor.

The reset finding is real, not an artefact of the script. A single-event transient on the shared reset net would reset all three copies of a unit in the same clock, which the vote cannot mask. The per-domain reset synchronizers are already triplicated (`nic_reset_sync`, copies a to c), so the fix is to hand each copy of a unit the reset of its own letter instead of the vote, which changes the reset port of every unit from one signal to three. The disagreement flags only feed status counters, and they get the same treatment.

The unit netlists pass on their own, where each unit's reset is a port: filter 761 bits, register port 1,279, buffer manager 867, Ethernet port 1,015, tag unit 702 (the units' run records).

The check stays in CI as a listed miss until the resets are split.
