# Ethernet port: out-of-context timing and smoke test

## Timing runs

One `nic_eth_port` is placed and routed alone, out of context, on the LFE5U-85F (speed 8, CABGA756). The clocks carry a third of margin over their working frequencies: tx and rx at 167 MHz (125 MHz), core at 107 MHz (80 MHz) and tag at 120 MHz (90 MHz). The commands were:

```
yosys -p "read_slang --keep-hierarchy <DP16KD blackbox> <rtl files> --top nic_eth_port;
          hierarchy -top nic_eth_port; synth_ecp5 -top nic_eth_port -json nic_eth_port.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json nic_eth_port.json \
  --pre-pack clocks.py --seed 1 [--placer static] --report report.json -l pnr.log
```

where `clocks.py` holds `ctx.addClock("clk_tx", 167)`, `ctx.addClock("clk_rx", 167)`, `ctx.addClock("clk_core", 107)` and `ctx.addClock("clk_tag", 120)`. The DP16KD blackbox was taken at run time from the module header in the Yosys ECP5 cell library, because the project's blackbox file did not yet declare DP16KD. Runs 1 and 2 read the RTL without `--keep-hierarchy`, as `read_slang` does by default.

| Run | Change | clk_tx | clk_rx | clk_core | clk_tag | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| 1 | first version, hierarchy flattened by read_slang | 113.0 | 120.4 | 149.6 | 156.8 | 5,225 | 3,449 |
| 2 | pop decision and event counts taken off the long paths | 124.5 | 132.1 | 153.4 | 157.0 | 5,509 | 3,517 |
| 3 | `--keep-hierarchy`, as in the project flow | 113.2 | 140.1 | 147.3 | 151.9 | 13,001 | 5,240 |
| 4 | counters moved out of the port, receive record register, pop prepared a clock ahead | 125.1 | 152.3 | 150.6 | 161.3 | 9,695 | 4,289 |
| 5 | serializer moves registered in each copy | 132.5 | 136.4 | 149.7 | 177.9 | 9,937 | 4,322 |
| 6 | header byte mux, receive init moves registered | 121.4 | 138.0 | 160.4 | 182.1 | 9,927 | 4,190 |
| 7 | out-stage moves registered, receive compares made on the byte ahead | 129.2 | 120.6 | 163.7 | 175.3 | 9,773 | 4,238 |
| 8 | header index counter, receive commit one clock after the decision | 130.6 | 149.4 | 146.8 | 178.3 | 9,739 | 4,262 |
| 9 | header load and CRC init registered | 137.9 | 145.8 | 160.9 | 174.4 | 9,797 | 4,265 |
| 9s | as 9, `--placer static` as in the project flow | 129.3 | 144.4 | 157.2 | 183.5 | 9,797 | 4,265 |

Frequencies are in MHz as nextpnr reports them after routing, seed 1. The tx and rx clocks fail their 167 MHz target in every run. They pass their working 125 MHz from run 4 on, with 3 % to 17 % to spare, which is not the required third. The core and tag clocks pass.

The flattened runs 1 and 2 are not valid results. With the hierarchy flattened, synthesis shared logic between the three copies, which the critical path of run 2 shows directly (`tx.copy_b...` feeding `tx.copy_a...`). The copy count of run 3 is the honest one. It showed that the port's own counters (eleven 32-bit counters in three voted copies) cost about 3,400 LUTs, so the counters were replaced by counter increments handed to the register port in core clock, as the unit interfaces list them.

The remaining tx and rx paths all start at a copy's state register, pass the copy's voter, and then a few levels of next-state or control logic, or cross into a single data path register through the final voter. The vote and the route between copies cost 1.0 to 2.0 ns of the 6.0 ns period. Each step above moved one class of decision a clock earlier so that the data path reads a register through a single voter. In run 8 the rx critical path lay inside the dual-clock FIFO's write copy (full flag, push and pointer increment, 6.69 ns, 10 levels). In run 9 both critical paths are the copies' own next-state logic, from a state register through the vote, a carry chain or wide mux and the phase or field decode back to a state register. Meeting 167 MHz needs these decisions prepared a clock ahead as well, which has not been done.

Critical path of clk_tx, run 9 (7.25 ns, 10 cells):

```
c0.40 r0.68 l0.18 r0.88 l0.35 r0.00 l0.29 r0.63 l0.18 r0.86 l0.18 r0.00 l0.13 r0.00 l0.18 r0.53 l0.18 r0.96 l0.19 r0.00 l0.18 r0.26
from tx.copy_b.state through its vote, a carry chain and the phase decode to the registered data path moves
```

Critical path of clk_rx, run 9 (6.86 ns, 7 cells):

```
c0.40 r0.68 l0.18 r0.71 l0.18 r0.56 l0.18 r0.74 l0.18 r0.57 l0.18 r0.57 l0.18 r1.03 l0.19 r0.35
from rx.copy_a.state through the vote of rx.copy_c to its next state
```

The area is about 9,800 LUT cells per port against the requirement's estimate of 3,600 (14,400 for four ports). In run 3, which has the same blocks as run 9 plus the counters, the three record FIFOs take about 2,700 in their triplicated pointer copies, the transmit and receive copies about 2,000 and 1,600, and the single data path (two CRC-32 over 64 bits, two correctors, the FCS generators and checkers) about 2,500.

## Smoke test

`tb/unit/eth/run.sh` builds `tb/unit/eth/tb_nic_eth_port.sv` with Verilator (`--binary --timing`) and exits non-zero unless the testbench prints its pass line. The testbench writes six transmit records into the record FIFO and compares every frame byte, from the preamble to the FCS, with a frame it builds itself (its own bit-serial CRC-32 for the transport CRC and the FCS). It covers an ACK control record and a short DATA record (both padded to the minimum frame), a 32-word DATA record with a single upset in a payload word (frame unchanged, one corrected error counted), a record whose head has a double upset (skipped and counted), a record with a double upset in a payload word (sent with TX_ER), and a HELLO record after it. On the receive side it sends an ACK, a CREDIT, an ASSIGN and a HELLO addressed to the port and checks the record words and their check bits in the ACK FIFO (tag clock) and the request FIFO (core clock), then a frame with a bad FCS, one with a bad transport CRC, one for another node id and one with RX_ER, none of which may leave a record. All counter increments are summed and compared, and the three copies of every increment must agree.

Three planted bugs were each seen to fail the test, on copies of `rtl/eth` given to the script through `ETH_RTL`:

| Planted bug | Result |
|---|---|
| FCS sent from the wrong byte of the FCS register | 4 transmit frames differ, FAIL |
| upper half of receive record word 2 kept for every body length | HELLO record differs, FAIL |
| transport CRC no longer checked on receive | frame with a bad transport CRC leaves 2 record words, FAIL |

The HELLO receive case was added because the second bug passed the first version of the testbench, whose request messages all had a body of four bytes or more.

## Not covered

No reset of a single domain, no lost receive clock and no back-pressure from a full FIFO is exercised by the smoke test. The counter increments of the upset report and its syndrome are checked only through the counts. The tx and rx clocks do not meet 167 MHz. The clock crossings (Gray pointers of the FIFOs, the counter handshakes, the receive heartbeat) are reported by nextpnr as cross-domain paths and were not bounded in this run.
