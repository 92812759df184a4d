# Dual-clock FIFO: area and timing

## Area

The triplicated FIFO was cut to about half its logic. Figures are from a standalone synthesis of `dc_fifo` with the project flow (`read_slang --keep-hierarchy`, `synth_ecp5`, `stat` of the whole hierarchy). Logic cells are LUT4 + 2 x CCU2C. The "before" column is the library with three reset wires per side and no other change, the "after" column the present one.

| Configuration | Before LUT4 / CCU2C / FF | Before cells | After LUT4 / CCU2C / FF | After cells |
|---|---|---|---|---|
| 512 x 72 EBR, commit | 1,088 / 105 / 441 | 1,298 | 494 / 75 / 351 | 644 |
| 512 x 72 EBR, commit, output register | 1,044 / 105 / 516 | 1,254 | 515 / 75 / 426 | 665 |
| 512 x 72 EBR, commit, no level | 1,007 / 75 / 441 | 1,157 | 494 / 60 / 351 | 614 |
| 512 x 72 EBR | 764 / 90 / 381 | 944 | 374 / 75 / 363 | 524 |
| 16 x 72 distributed | 328 / 54 / 273 | 436 | 174 / 45 / 285 | 264 |
| 16 x 72 distributed, commit | 481 / 63 / 303 | 607 | 256 / 45 / 288 | 346 |
| 64 x 72 distributed | 738 / 72 / 345 | 882 | 555 / 60 / 345 | 675 |
| 4 x 39 distributed, no level | 216 / 0 / 168 | 216 | 155 / 0 / 192 | 155 |

Every EBR configuration keeps its 2 DP16KD. `pulse_sync` went from 36 to 33 LUT4 and from 54 to 66 flip-flops.

The 512 x 72 commit FIFO, the one the links, the Ethernet ports and the SRAM read buffer use, is at 644 cells against the aim of about 600. The published pointer and the levels (next section) are what is left above it.

## Changes

The upset flag took 58 LUT4 of every write copy and 18 of every read copy, because each copy compared all state bits of the three copies. Each copy now compares every third bit and registers the result, and the flag is the OR of the three registered results, so the copies still agree on it, one clock later.

Each side kept two compares and a mux for its flag, a decrement of the other side's pointer and a level subtractor. Now one subtractor per copy (own pointer less the registered pointer of the other side) gives the level and the flag: its top bit is the full flag, all ones below it the full flag after a write, and on the read side any bit set is the stored flag. The decrement registers are gone. An abort sets the full flag for one clock instead of comparing the committed pointer.

The published pointer of a commit FIFO stepped one word per clock with its own incrementer, compare and Gray conversion. It now crosses by a handshake that runs without pause: each write copy loads it from the committed pointer and toggles a request, each read copy synchronizes the request of its letter, votes the three and takes the published pointer of its letter into its voted write pointer, and answers with a seen bit. A commit reaches the read side within 3 write and 6 read clocks with two stages. The published pointer must hold still during a turn, so it is loaded with a clock enable and does not reload a voted value. Making it voted state costs 85 cells (729 instead of 644), so this exception is the largest single item between the FIFO and its aim. Upsets in two of its three copies within one turn are not masked; one upset is outvoted by the read copies and gone at the next turn.

`write_ready` comes from the voted full flag, which is now set in reset, and the fetch from voted flags only, so the copies agree while the three reset wires are released on different clocks. The upset check of a copy starts six clocks after its reset hold, to cover a release spread over two clocks of the other side. `pulse_sync` now synchronizes one copy per copy like the FIFO, and its acknowledgment synchronizer resets to the opposite of the request, so `source_busy` agrees between copies in reset. Its votes are kept as a module, because abc otherwise mapped them into functions of seven inputs (63 LUT4 instead of 33).

## Levels and their users

The level costs the read side one adder per copy (10 cells), and the write side nothing more, because its subtractor makes the full flag. `LEVEL=0` now removes only the read-side adder. Users that read a level, each deciding on it per copy: `nic_link` (`write_level` for freed credit, `read_level` to the packetizer), `nic_eth_port` transmit FIFO (`write_level` to the buffer manager, `read_level` to `nic_eth_tx`), `nic_sram_ctrl` read buffer (`write_level`, its `read_level` is unused) and `tag_unit` send-and-free and event FIFOs (`write_level`). Because a decision is taken on every level, none was moved into a single stage outside the copies.

## Timing

`runs/fifo/ooc.sh` (synthesis, `tmr_check.py`, out-of-context place and route on the LFE5U-85F speed 8, both clocks at 200 MHz). The EBR configurations were run with the heap placer, the distributed ones with the static placer. Fmax in MHz, seeds 1 / 2, as nextpnr reports after routing.

| Configuration | Version | LUT (TRELLIS_COMB) | clk_write | clk_read |
|---|---|---|---|---|
| 512 x 72 EBR, commit | before | 1,384 | 187.3 / 177.3 | 223.0 / 218.6 |
| 512 x 72 EBR, commit | after | 706 | 220.3 / 209.7 | 220.9 / 237.6 |
| 512 x 72 EBR | before | 1,018 | 208.2 / 200.9 | 207.3 / 207.4 |
| 512 x 72 EBR | after | 586 | 215.5 / 224.3 | 222.7 / 228.2 |
| 16 x 72 distributed | after | 434 | 293.9 / 272.6 | 238.5 / 272.0 |
| 64 x 72 distributed | after | 1,169 | 169.1 / 188.8 | 195.2 / 193.3 |

The commit FIFO now meets 200 MHz on both clocks and both seeds, and every configuration meets hold (worst 0.359 ns). The netlist check passes on all four. The 64-deep distributed FIFO misses 200 MHz on both seeds, as the earlier version did (180.4 / 175.1 and 189.2 / 209.4). Its write path runs from the full flag through `write_ready`, the push vote and the write-enable decode of four RAM banks, 4.5 ns of it routing. No unit instantiates this configuration.

## Tests

`tb/unit/common/run.sh` passes all 25 steps. New are: a release of the three reset wires on three successive clocks (one side reset of the FIFO testbench, both releases of the pulse synchronizer testbench), a check that no upset flag rises without an upset, a check that the pulse source is busy while the destination is in reset, the handshake checks (a published pointer changes only with its request, and is taken only two read clocks after it changed), upset runs (`UPSETS=1`, five configurations in Verilator and Icarus: 93 to 133 flips a side, every state bit of every copy, and as many flips of the published pointers with `COMMIT`, none missed) and the netlist check with `COMMIT=1`. Each planted bug below, in a copy of `rtl/common` given through `RTL_DIR` with `QUICK=1`, failed the run:

| Planted bug | Failed steps |
|---|---|
| every copy checks the same third of the bits | fifo_512_commit_upsets (write-side upset not flagged) |
| published pointer loaded every clock | fifo_512_commit, fifo_1k_outreg_fast_reader (changed without a request) |
| read copy takes the pointer on the unsynchronized request | fifo_512_commit, fifo_1k_outreg_fast_reader (taken 7.9 ns after it changed) |
| full flag never prepared after a write | fifo_512_commit, fifo_512_commit_upsets |
| stored flag after a fetch tests for any stored word | fifo_512_commit, fifo_1k_outreg_fast_reader, fifo_512_commit_upsets |
| full flag clear in reset | fifo_512_commit, fifo_1k_outreg_fast_reader, fifo_512_commit_upsets |
| write-side upset check without the settling wait | fifo_512_commit (upset flag raised without an upset) |
| pulse acknowledgment synchronizer reset to 0 | pulse_sync (source not busy while the destination is in reset) |

The upset runs space flips 50 write clocks apart. A first version flipped published pointers of two copies one clock apart and lost words, which is the unmasked case above.

## Open

The handshake's bound (the published pointer must reach the read copies within `SYNC_STAGES` read clocks of its request) is not yet in the crossing list of the clocks and resets section, and the latencies of the commit FIFOs there still give the Gray pointer figures. The read-side `LEVEL` adder of the SRAM read buffer is built although its `read_level` is unused.
