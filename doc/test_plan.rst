=========
Test plan
=========

The design is checked by a self-checking top-level testbench, unit testbenches, the C++ transport model, two Murphi models, full-length rate runs in Verilator, netlist and place-and-route checks, and an upset campaign. The top-level testbench drives the pins through project-written models of the front-end boards, the PHYs, the SRAM and the SPI master, and uses the transport model as its reference and scoreboard. The scoreboard checks that every committed fragment is delivered exactly once, to the node assigned to its event, with its bytes intact, and that every loss is one of the counted losses of the interface document.

Status is one of: not built yet, written (exists, not yet run to a recorded result), passing, failing. A status other than not built yet or written names the run record in ``runs/`` that shows it. A failing case stays in the plan as a listed miss.

Top-level testbench
-------------------

Each case runs short frames with stalls, errors and drifting clocks unless it says otherwise. Every reset case resets one domain alone in mid-traffic and offers a transfer in the first clock after the release.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Case
     - What it shows
     - Covers
     - Status
   * - ``top_smoke``
     - all links and ports carry traffic, every fragment is delivered once, counters match the scoreboard
     - CI
     - passing on commit 539a723, worst first-send latency 36.22 us, judged apart from the other checks (``runs/tb/README.md``, ``runs/ci/README.md``)
   * - ``top_rated_load``
     - ``top_smoke`` at the rated point, fragments of 60 to 180 bytes (mean 120) with exponential gaps, 2.42 Gb/s offered for 1.5 ms
     - DR-13, DR-29
     - passing on seeds 1 to 4 of commit 539a723, worst 24.57 us, with 2.40 to 2.42 Gb/s carried on seeds 1 to 3 of the trace build, and with ASSIGN_BLOCK 1 and two nodes on seeds 6 and 10 (worst 41.09 us, 2.38 and 2.40 Gb/s) (``runs/pkt/README.md``, run 18, ``runs/tb/README.md``)
   * - ``top_io`` (``tb/unit/top``)
     - with the placeholder core: PLL periods and phases, reset release order, edge clock start-up, forwarded clock, link bit order through the gearing, RGMII nibble order and the SRAM pin vote
     - pins and clocks
     - passing, 20 checks in Icarus and Verilator (``runs/top/README.md``)
   * - ``top_power_on_walk``
     - ``top_smoke`` after the whole power-on walk of the SRAM
     - reset plan
     - written (``tb/top``, no run record)
   * - ``top_short_frames``
     - ``top_smoke`` with fragments of 1 to 24 bytes
     - CI
     - passing, 1,696 fragments delivered once, latency not checked in this case (worst 295.98 us) (``runs/tb/README.md``, arrival time from the link)
   * - ``top_stalls``
     - ``top_smoke`` with long stalls, drifting receive clocks and wandering lane phases
     - CI
     - passing, 408 fragments delivered once (``runs/tb/README.md``, arrival time from the link)
   * - ``top_link_crc``
     - character errors on every lane, each lost fragment replayed and delivered once
     - DR-10
     - passing, 803 fragments delivered once (``runs/tb/README.md``, arrival time from the link)
   * - ``top_network_faults``
     - loss, duplication, reordering and corrupted frames in the fabric, every fragment delivered once
     - transport
     - passing, 1,456 fragments delivered once (``runs/tb/README.md``, arrival time from the link)
   * - ``top_late_ack``
     - 12 ACKs of one node held past the resend of their packets are counted as stale and free nothing
     - DR-01
     - passing, 861 fragments delivered once (``runs/tb/README.md``, arrival time from the link)
   * - ``top_late_ack_burst``
     - every ACK of one node held 250 us: the node stays up and every fragment is delivered once
     - DR-01
     - failing: the resends of one scan pass declare the node down, 117 fragments dropped and counted (``runs/tb/README.md``, arrival time from the link)
   * - ``top_credit_and_send``
     - a credit update and a send to one destination on adjacent clocks both take effect
     - DR-02
     - not built yet
   * - ``top_age_field``
     - the age field of first sends and resends counts from the arrival of the slot's oldest fragment
     - DR-05
     - failing: DATA age short by up to 97 us, latency over 50 us, CONTROL_FRAMES_SENT, SLOTS_IN_USE (``runs/tb/README.md``, reworked core)
   * - ``top_reset_core``
     - a core reset is a transport restart: the incarnation rises, peers resynchronise, losses are counted, no port takes a transfer during the walks, and FRAMES_RECEIVED plus RECEIVE_OVERFLOWS of every port equal the frames it received, with no more overflows than frames that arrived while its FIFOs were emptied
     - DR-07
     - passing on seeds 1 and 2 (``runs/tb/README.md``, frames received across a core reset)
   * - ``top_reset_tag``
     - a tag reset has the same effect as a core reset
     - DR-07
     - passing on seeds 1 and 2 (``runs/tb/README.md``, frames received across a core reset)
   * - ``top_reset_sram``
     - an sram reset loses nothing: unconfirmed bursts are written again, reads are issued again, payload matches sequence on every port
     - DR-06, DR-17
     - passing, nothing lost (``runs/tb/README.md``, arrival time from the link)
   * - ``top_reset_tx``
     - a tx reset loses only frames that are resent, and no frame carries another packet's payload. A resend without a first send is allowed only for a record committed within 20 us before the reset or aborted while it ran, and FRAMES_ABORTED and RECORD_FLUSHES read zero afterwards
     - DR-06
     - passing on seeds 1 and 2 (``runs/tb/README.md``, frames received across a core reset)
   * - ``top_reset_rx``
     - a reset of each rx domain alone loses only ACKs and requests that are resent
     - reset plan
     - passing for rx1, 843 fragments delivered once (``runs/tb/README.md``, arrival time from the link); rx0, rx2 and rx3 not run on this commit
   * - ``top_reset_link``
     - a reset of link_l, of link_r and of one link through LINK_ENABLE keeps committed fragments, and the replay adds no duplicate
     - DR-17
     - passing for link_l and link_r, 5,302 and 5,313 fragments delivered once (``runs/tb/README.md``, arrival time from the link); not built yet for LINK_ENABLE
   * - ``top_farm_restart``
     - a farm node restarts in traffic, PAIR_RESTARTS rises, the node gets DATA of a later NIC session from sequence number 0 with SYN and ACKs of its own later session, only its own fragments are lost and counted, and TAGS_IN_USE reads 0 and SLOTS_IN_USE 5 after the drain
     - DR-07, DR-20
     - passing on seeds 1 and 2 (``runs/tb/README.md``, resynchronisation after a farm restart)
   * - ``top_silent_node``
     - one farm node stops answering, is declared down when one of its packets times out after 16 resends, and the others keep their rate and latency
     - DR-08
     - passing, 1,909 fragments lost and counted; the latency of the other nodes is not checked (``runs/tb/README.md``, arrival time from the link)
   * - ``top_silent_credit``
     - one farm node stops granting credit, the links keep flowing, and the node is declared down after the credit wait time
     - DR-15
     - passing, 1,209 fragments lost and counted; the latency of the other nodes is not checked (``runs/tb/README.md``, arrival time from the link)
   * - ``top_credit_burst``
     - a node that regains credit with a full wait list does not delay the ready slots of other nodes beyond 50 us
     - DR-22
     - not built yet
   * - ``top_hello_resync``
     - a restarted peer with nothing to send is resynchronised by HELLO
     - DR-16
     - not built yet
   * - ``top_link_recovery``
     - a lane dropped in mid-fragment and a corrupted start delimiter are recovered by replay within 100 ms without a reset
     - DR-10
     - passing, 3,500 fragments delivered once (``runs/tb/README.md``, arrival time from the link)
   * - ``top_link_crc_busy``
     - one CRC error on a link at full rate costs exactly one replay
     - DR-19
     - passing, one CRC error costs one replay (``runs/tb/README.md``, arrival time from the link)
   * - ``top_lost_phy_clock``
     - a stopped PHY receive clock stalls only its port, which resumes within 100 ms without a reset
     - requirements
     - passing, the port resumes without a reset (``runs/tb/README.md``, arrival time from the link)
   * - ``top_spi_registers``
     - reset values of the register map, SPI timing at 10 MHz, reads and writes to a domain in reset refused and counted
     - interface
     - passing, 42 checks (``runs/tb/README.md``, reworked core)
   * - ``top_scan_collision``
     - the scanner collision of ``tag_scan_collision`` at the top level, with the upset log read over SPI
     - DR-04
     - not built yet
   * - ``top_sram_upsets``
     - single and double errors in SRAM words under traffic
     - protection
     - not built yet
   * - ``top_four_state``
     - a short Icarus run in four-state logic shows no unknown control output after reset
     - release
     - passing, 1,000 samples of 98 outputs (``runs/tb/README.md``, reworked core)
   * - ``top_netlist_smoke``
     - ``top_smoke`` passes on the synthesized netlist
     - release
     - not built yet
   * - ``top_coverage``
     - the testbench covers at least 90 % of the RTL's lines (Line coverage, below)
     - release
     - failing: 90.8 % of 4,459 lines by the passing runs and 92.8 % by all runs, with ``top_smoke`` failing and ``tb_tag_engine`` and ``nic_link_tb`` failing under Verilator (``runs/coverage/README.md``)
   * - ``top_rated_point``
     - the rated point of the sizing section after the SRAM walk: 2.4 Gb/s over eight links, fragments of 60 to 180 bytes with exponential gaps, boards that send whenever their credit allows, FLUSH_TIME 10, SLOT_THRESHOLD 24, ASSIGN_BLOCK 1 to 3 and two to four farm nodes by seed, no loss, 1.5 ms of traffic; every first transmission within 50 us of its fragment's last word
     - sizing, interface (Delivery), DR-29
     - passing on commit 539a723: worst first transmission 24.46, 32.31, 23.34 and 27.43 us on seeds 1 to 4 (``runs/tb/README.md``)
   * - ``top_credit_return``
     - node 1 of two gets no credit until about 200 slots wait for it at 1.2 Gb/s, then its credit returns; every first transmission to node 0 stays within 50 us
     - interface (Delivery), DR-29
     - passing on commit 2a14f4e; failed on commit 61014f8 with 4 of 197 fragments to node 0 over 50 us after the credit returned, worst 57.25 us (``runs/tb/README.md``)
   * - ``top_reset_status_walk``
     - RESET_STATUS bit 1 is set 6.5 us after a tag and after a core reset request, during the tag engine's walk, and clear once the walks end
     - registers (RESET_STATUS), clocks and resets
     - passing on commit 2a14f4e; failed on commit 61014f8, RESET_STATUS read 0x00000001 6.5 us after either request (``runs/tb/README.md``)
   * - ``top_nak_received``
     - a NAK without a body is taken and counted (FRAMES_RECEIVED and NAK_RECEIVED +1), and NAKs with 4, 8 and 12-byte bodies have the wrong length for their type and are rejected (FRAMES_REJECTED +1)
     - formats, Ethernet port, duplicate filter
     - passing on commit 2a14f4e; failed on commit 61014f8, the NAK without a body was rejected (``runs/tb/README.md``)
   * - ``top_mdio_unused_bits``
     - bits [28:26] of MDIO_COMMAND read zero after a write of 0x1C000000, and the named fields read back
     - registers
     - passing on commit 2a14f4e; failed on commit 61014f8, read 0x1C000000 (``runs/tb/README.md``)
   * - ``top_assign_partial``
     - an ASSIGN of one event inside a block raises ASSIGN_PARTIAL by one, with blocks of 1,024 and of 16 events
     - packetizer, registers
     - passing on commit 2a14f4e; failed on commit 61014f8, ASSIGN_PARTIAL +2 with either block size (``runs/tb/README.md``)
   * - ``top_acks_stale``
     - minimum ACK frames for no tag in use at line rate on all four ports, a third replaced by runts, four rounds of 150 frames a port; ACKS_STALE rises by exactly the ACK records of each round
     - registers (transport counters), interface (Where requests meet)
     - passing on commit 2a14f4e; failed on commit 61014f8, ACKS_STALE one short in rounds 0 and 2 (``runs/tb/README.md``)
   * - ``top_link_outputs_in_reset``
     - across a reset request of link_l and of link_r, the side's forwarded clocks run on with no gap of more than one period and its credit lanes carry only K28.5 while in reset, and a link disabled in LINK_ENABLE sends only K28.5 on its credit lane
     - interface (pins), clocks and resets
     - passing on commit 2a14f4e; failed on commit 61014f8, the forwarded clocks stopped for 233 to 240 ns and the credit lanes carried no comma in reset (``runs/tb/README.md``)
   * - ``top_age_port_disable``
     - traffic at 1 Gb/s with PORT_ENABLE 0 for 200 us; the age of every DATA frame counts from the arrival of its oldest fragment, within the harness's 12 us allowance for the frames ahead in the port's transmit FIFO
     - formats (age), interface (Delivery)
     - passing on commit 2a14f4e; failed on commit 61014f8 with 21 DATA frames whose ages were up to 208 us short (``runs/tb/README.md``)
   * - ``top_sram_error_count``
     - at 0.6 Gb/s after sram, tx and receive resets, single and double errors on the SRAM read bus, single errors in stored words and errors planted in the burst after the last read, then a transport restart; the corrected and uncorrectable counters of unit 10 equal its log entries since its reset, with no entry lost
     - protection (upset log)
     - passing on commit 2a14f4e on seeds 1 to 4; on commit 61014f8 it passed on seeds 1 and 3 to 8 and failed on seed 2 on the SRAM model's check of write data at the sram reset, so the fault it was written for was not reproduced and the mend of the upset log's count is shown by the register port testbench (``runs/tb/README.md``, ``runs/regs/README.md``)
   * - ``top_tag_upsets``
     - at 0.6 Gb/s, one timer word with a single flipped bit and a timer, a descriptor and a free-list word with three flipped bits whose odd syndrome names no column, each at a free tag ahead of the scrub walker (the free-list word in its check bits); the single error is logged once as corrected with its address, every entry of a three-bit word is uncorrectable and names unit 11, its memory, its address and its syndrome, every pipeline report reaches the log, and the tag unit's corrected and uncorrectable counters equal its entries since power-on with no entry lost
     - common library (SECDED), tag engine (Upsets), protection (upset log)
     - passing on commit 696c76e (seeds 1 and 2 on the change before it was committed); failed on commit 61ddd92 on seeds 1 and 2, 5 checks, every three-bit entry logged as corrected (``runs/tb/README.md``)
   * - ``top_late_ack_hold``
     - three nodes at about 1.5 Gb/s for 500 us, every ACK of node 2 returned 250 us late with TIMEOUT 150 us: node 2 is never declared down (DOWN_BY_RESENDS, SLOTS_DROPPED_DOWN and FRAGMENTS_DROPPED_DOWN stay 0) and every fragment is delivered once
     - transport, Link states
     - passing on commit 2a14f4e; failed on commit 61014f8, node 2 was declared down and 127 fragments were dropped and counted (``runs/tb/README.md``)
   * - ``top_incarnation_write``
     - INCARNATION written as 93 during the power-on quiet time, before any HELLO: every probe after the quiet time carries incarnation 94
     - transport, Transport restart; registers, INCARNATION
     - passing on commit 2a14f4e; failed on commit 61014f8, every probe carried incarnation 2 (``runs/tb/README.md``)
   * - ``top_incarnation_raise``
     - a farm node restarts and the NIC raises its pair to 3: INCARNATION reads 3, and after a core reset every probe is later than every incarnation sent before it, the node's requests are acknowledged, REQUESTS_UNKNOWN stops rising and every fragment committed after the resynchronisation is delivered, and node 2 receives DATA after the core reset
     - transport, Sessions and Transport restart
     - passing on seeds 1 and 2 since the farm model's register follows its raises. Fails on a register port that does not follow the packetizer (``runs/tb/README.md``, a farm restart that raises a pair)
   * - ``top_rx_reset_requests``
     - 40 resets of rx1 at random points of bursts of 48 back-to-back CREDIT requests from two nodes that the testbench plays: every request is acknowledged in the end, no node is declared down and every fragment is delivered once
     - clocks and resets, Effect of a reset of one domain
     - passing on commit 2a14f4e with the testbench of commit 1cd9667 (40 receive resets, every request acknowledged); failed on commit 61014f8, no request on port 1 was acknowledged after some reset (``runs/tb/README.md``)
   * - ``top_rx_reset_acks``
     - 96 resets of rx2, stepped by 7 ns across one frame time of back-to-back ACKs, with every ACK of the farm sent to port 2 at about 1 Gb/s of DATA: in a window of at least 10 us after each release, once port 2 is up, ACKS_ACCEPTED rises by exactly the farm's ACKs of outstanding tags that enter the port, no more than 32 frames wait for port 2, no DATA is resent later than 300 us after the last reset, no node is declared down and every fragment is delivered once
     - clocks and resets, Effect of a reset of one domain; transport, Sending
     - passing on seeds 1 and 2 on the RTL of commit 31d5fce. An ACK holder that keeps a lone first word across a receive reset fails it on both seeds, on seed 2 only by the window check (``runs/tb/README.md``)
   * - ``top_core_reset_tx``
     - a core reset while DATA leaves all four ports at about 2.2 Gb/s to three nodes, QUIET_TIME 30: every port carries a HELLO within 64 us of the first probe, HELLO_SENT equals the HELLOs on the wire and RECORD_FLUSHES does not rise
     - clocks and resets, Effect of a reset of one domain; transport, Transport restart
     - passing on seeds 1 to 4, with the farm's answers counted from the release of the reset (``runs/tb/README.md``, farm answers after a core reset in traffic)
   * - ``top_sram_reset_phase``
     - 24 sram resets requested at points stepped across one sram_clk period while bursts run: no SRAM pin (address, CEN, CE, WE, ADV/LD, OE, DQ and its output enable) changes except in the time step of a rising ``clk_sram`` edge, and every fragment is delivered once
     - pins and clocks, SRAM
     - passing on commit 2a14f4e; failed on commit 61014f8 with 24 pin changes 3.75 or 7.92 ns after a ``clk_sram`` edge in 24 resets (``runs/tb/README.md``)

Unit testbenches
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Case
     - What it shows
     - Covers
     - Status
   * - ``link_unit`` (``tb/unit/link``)
     - 8b/10b, training, word lock, fragment checks, credit words
     - LVDS link
     - passing (``runs/link/README.md``)
   * - ``link_credit_lane`` (``tb/unit/top``, ``tb_link_commas``)
     - the credit lane in reset and across the start and end of 16-clock and 2 us resets ending on each of the five groups of the reset pattern: no invalid character, disparity error or phase change at the end, whole credit words after it
     - pins and clocks (Links)
     - passing, 65 checks; on commit 61ddd92 24 of 65 checks failed, at four of the five groups (``runs/link/README.md``, credit lane at the end of a reset)
   * - ``nic_link_arrival_tb`` (``tb/unit/link``)
     - the arrival field of every committed header word holds the time base at its commit, discarded fragments leave no word
     - DR-26
     - passing, 40 fragments across a wrap of the time base (``runs/link/README.md``)
   * - ``nic_link_credit_tb`` (``tb/unit/link``)
     - commits on every one of the 25 link clocks of a credit word, under random credit hold, with the credit words decoded from the lane pin: ``freed_blocks`` never covers a word that was not read or held in the memory output stage at its K28.2, never goes back, holds the value last sent while credit is held and ends at every word read / 8
     - LVDS link (credit words)
     - passing, 3,710 credit words with 5 to 10 commits a phase (``QUICK=1``) and 21,397 with 32 (full); on commit 4f99563 6 and 85 checks failed, after commits on one phase and in the held words that followed (``runs/link/README.md``, freed count at every phase of the credit word)
   * - ``link_lane_drop``
     - a lane lost in mid-fragment raises the replay count and the board's replay is accepted
     - DR-10
     - passing, a step of ``link_unit`` (``runs/link/README.md``)
   * - ``link_bad_start``
     - a corrupted K27.7 leads to a replay of the fragment
     - DR-10
     - not built yet
   * - ``link_replay_marker``
     - after a discard, later fragments are dropped without raising the count until the matching marker
     - DR-19
     - passing, a step of ``link_unit``: one CRC error costs one replay (``runs/link/README.md``)
   * - ``link_marker_timeout``
     - a lost marker raises the count again after 100 us
     - DR-19
     - not built yet
   * - ``pkt_unit`` (``tb/unit/pkt``)
     - the smoke test of the packetizer section (Verification), with three flipped bits whose odd syndrome names no column in seven words
     - packetizer, common library (SECDED)
     - passing; the three-bit phase failed on commit 61ddd92 with 48 errors (``runs/pkt/README.md``, three flipped bits in a word)
   * - ``tb_pkt_arrival`` (``tb/unit/pkt``)
     - the first-send time of every ALLOC is the arrival of its slot's first fragment, and a slot is flushed within 124 core clocks after arrival plus FLUSH_TIME, also after its fragment waited in the FIFO
     - DR-05, DR-26
     - passing, 179 allocations and 24 flushes (``runs/pkt/README.md``)
   * - ``pkt_credit_send_adjacent``
     - credit update and send on one destination in adjacent clocks, every order
     - DR-02
     - not built yet
   * - ``pkt_wait_list_cap``
     - a destination at its cap, the 512 and 64 descriptor reserves, and the link that waits at its FIFO head
     - DR-15
     - not built yet
   * - ``pkt_packing``
     - chunk headers, slot closing rules, flush timer
     - packetizer
     - written, a step of ``pkt_unit`` (no run record)
   * - ``buf_unit`` (``tb/unit/buf``)
     - the smoke test of the buffer manager section (Verification): 160 slots, four sram resets, SRAM and bitmap upsets, three-bit upsets whose odd syndrome names no column, a double FREE
     - buffer manager
     - passing (``runs/buf/README.md``, run 3)
   * - ``buf_send_free_order``
     - a FREE queued behind a SEND of the same slot frees the slot only after the SEND has read it
     - DR-23
     - not built yet
   * - ``buf_scrub_cancel``
     - a scrub write-back after a functional write to the same word is cancelled, in the bitmap and the SRAM
     - interface
     - not built yet
   * - ``tag_unit`` (``tb/unit/tag``)
     - ``tb_tag_engine`` and ``tb_tag_unit``: the walk and its ``walk_done``, ACKs, stale ACKs, a resend, a retire sweep with an upset, a burst of resends to one destination with no event, a drop at the resend limit, stale ACKs counted when two meet in one clock, an ACK FIFO emptied by a receive reset between the words of a record, the FIFOs to the core clock
     - tag engine
     - passing in Icarus and Verilator (``runs/tag/README.md``)
   * - ``tag_ack_after_resend``
     - ACK and EXPIRE on one tag in both orders, and a late ACK after a resend
     - DR-01
     - written, a step of ``tag_unit`` (no run record)
   * - ``tag_scan_collision``
     - a forced scanner read of the address being written leaves the upset log empty
     - DR-04
     - not built yet
   * - ``filter_unit`` (``tb/unit/filter``)
     - the testbench of the duplicate filter section (Verification)
     - filter
     - passing (``runs/filter/README.md``, run 10)
   * - ``filter_window``
     - fresh, duplicate, beyond and unknown-incarnation requests, and a full acknowledgment queue
     - filter
     - written, a step of ``filter_unit`` (no run record)
   * - ``eth_port`` (``tb/unit/eth``)
     - transmit records, receive checks and record commits, a NAK with no body taken and with 4, 8 and 12 bytes rejected, an ACK and a CREDIT record cut by a tag or core reset between two words, a core reset under a DATA frame, and a payload word with three flipped bits whose odd syndrome names no column, which aborts its frame
     - Ethernet port
     - passing (``runs/eth/README.md``, run 16)
   * - ``tb_eth_inband_status`` (``tb/unit/eth``)
     - the PHY link rises after 16 idle clocks of link up at 1000 Mb/s full duplex and not after 15, falls after 16 of any other status, frames neither count nor break a run, it is low after an rx reset, and no new record is sent while it is low
     - requirements
     - passing, 6 rises and 5 falls (``runs/eth/README.md``)
   * - ``regs_unit`` (``tb/unit/regs``)
     - the smoke test of the register port and supervision section, with a report in the upset log when its domain's clear arrives and a clear during another domain's clearing walk, and INCARNATION following the incarnation in use in every copy (a raise past 255, writes below and above it, 255 to 1 on a core request)
     - register port
     - passing (``runs/regs/README.md``)
   * - ``common_secded``, ``common_dc_fifo``, ``common_ebr``, ``common_crc32``, ``common_pulse_sync`` (``tb/unit/common``)
     - the shared library
     - common
     - passing, 25 steps, with the flush flags of both sides checked in every FIFO run (``runs/fifo/README.md``, ``runs/tmr_check/README.md``, ``runs/eth/README.md`` run 16)
   * - ``counter_bank_syndrome`` (``tb/unit/counter_bank``)
     - a link bank word holding three flipped bits with syndrome 0xCE, which names no column, is reported once as uncorrectable and both its counters restart from zero
     - common (SECDED), registers (counter banks)
     - passing on commit 2a14f4e; failed on commit 61014f8 with 187 corrected reports in 3,000 clocks (``runs/tb/README.md``)

Model runs
----------

The transport model (``model/``) runs both ends over a fabric that drops, reorders and duplicates packets, and its runs are the scenarios of ``nic_model_run`` (``model_farm_restart`` is the scenario ``farm-restart``). The Murphi models (``murphi/``) are run by ``make model``. The model's slot count, like the packetizer's, leaves out the transmissions on their way to a port, so its worst latency of 47.3 us in ``model_full`` checks the 50 us requirement and not the 46.3 us bound of the sizing section. The model also sends ready slots in the order they closed, while the packetizer section serves destinations round-robin, so the model's latency figures do not carry over to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Run
     - What it shows
     - Covers
     - Status
   * - ``model_unit_tests``
     - codecs, windows and table formats of the model
     - model
     - passing (``runs/model/unit-tests.md``)
   * - ``model_full``
     - exactly-once delivery at 2.4 Gb/s with loss, reorder and duplication, and the worst latency
     - DR-21
     - passing (``runs/model/rate-runs.md``)
   * - ``model_single``
     - full rate to a single node with 1 % loss keeps the rate with a window of 512
     - DR-11
     - passing (``runs/model/rate-runs.md``)
   * - ``model_small``
     - 2.4 Gb/s at the smallest mean fragment size (120 bytes) and block size 2
     - DR-12
     - passing (``runs/model/rate-runs.md``)
   * - ``model_farm_restart``
     - a farm node restart, traffic resumes without loss
     - DR-07
     - passing (``runs/model/recovery-runs.md``)
   * - ``model_nic_restart``
     - a transport restart of the NIC, every node delivers again
     - DR-07
     - passing (``runs/model/recovery-runs.md``)
   * - ``model_credit_stop``
     - a node that grants no credit does not slow the others
     - DR-08, DR-15
     - passing (``runs/model/recovery-runs.md``)
   * - ``model_path_loss``
     - loss of one path through the fabric
     - transport
     - passing (``runs/model/recovery-runs.md``)
   * - ``murphi_transport``
     - message protocol with delayed ACKs, peer restarts and HELLO: ownership of tags and slots, data, order, deadlock
     - DR-01, DR-07, DR-16, DR-20
     - passing (``runs/murphi/transport-checks.md``)
   * - ``murphi_tag_pipeline``
     - the tag pipeline and scanner cycle by cycle with all tables
     - DR-01, DR-04
     - passing (``runs/murphi/tag_pipeline-checks.md``)

Each counterexample that a Murphi run finds, or that a planted fault of a model shows, becomes a testbench case of its own. The counterexamples are those of the Murphi README (``murphi/README.rst``). The transport model's counterexamples CE-ACK-STALE and CE-RESERVE are covered by ``tag_ack_stale``, ``top_late_ack`` and ``tag_reserve``, and the others have cases of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Case
     - What it shows
     - Counterexample
     - Status
   * - ``tag_ack_stale``
     - an ACK repeated for a free tag does not push the tag twice
     - CE-ACK-STALE
     - written, a step of ``tag_unit`` (no run record)
   * - ``tag_ack_other``
     - an ACK whose destination or sequence differs from the entry frees nothing
     - CE-ACK-OTHER
     - written, a step of ``tag_unit`` (no run record)
   * - ``tag_expire_stale``
     - an EXPIRE proposed for an entry that an ACK has since freed does nothing
     - CE-EXPIRE-STALE
     - not built yet
   * - ``tag_scan_collide``
     - a SCRUB write-back in the clock of a scanner read of the same address does not let a retire sweep miss the entry
     - CE-SCAN-COLLIDE
     - not built yet
   * - ``tag_sweep_skip``
     - a discarded scanner read is repeated, so a sweep sees every entry
     - CE-SWEEP-SKIP
     - not built yet
   * - ``tag_sweep_stale``
     - a sweep does not count reads issued before its RETIRE was granted
     - CE-SWEEP-STALE
     - not built yet
   * - ``tag_retire_resend``
     - an entry of a session being retired is freed, not resent
     - CE-RETIRE-RESEND
     - not built yet
   * - ``tag_retire_overtake``
     - a RETIRE behind ALLOCs of its session in the alloc and retire FIFO retires them all
     - CE-RETIRE-OVERTAKE
     - not built yet
   * - ``tag_sweep_upset``
     - an upset found by an EXPIRE during a sweep restarts the sweep's count, so the entry is still retired
     - CE-SWEEP-UPSET
     - written, a step of ``tag_unit`` (no run record)
   * - ``tag_pick_pop``
     - the pick in cycle 5 of a resend needs two tags in the prefetch queue
     - CE-PICK-POP
     - not built yet
   * - ``tag_reserve``
     - ALLOC stops at the reserve, and a resend always finds a fresh tag
     - CE-RESERVE
     - not built yet
   * - ``transport_ack_old_session``
     - an ACK from before a pair restart does not free a reused tag with the same destination and sequence
     - CE-ACK-OLD-SESSION
     - written, a step of ``tag_unit`` (no run record)
   * - ``transport_syn_at_seq``
     - after a restart with reordered first packets, the window starts at sequence 0 and every packet is delivered
     - CE-SYN-AT-SEQ
     - not built yet
   * - ``transport_syn_rollback``
     - a stale SYN of an earlier incarnation never moves a window back
     - CE-SYN-ROLLBACK
     - written, a step of ``filter_unit`` (no run record)
   * - ``transport_credit_old_session``
     - a CREDIT naming the old NIC session is ignored
     - CE-CREDIT-OLD-SESSION
     - not built yet
   * - ``transport_session_reuse``
     - a restarted direction raises its incarnation, so the peer never takes new packets for the old session
     - CE-SESSION-REUSE
     - not built yet
   * - ``transport_restart_credit``
     - a restarted direction starts with one window of credit and sends its SYN
     - CE-RESTART-CREDIT
     - not built yet
   * - ``transport_inc_collide``
     - INCARNATION follows every raise, so a restart never reuses an incarnation that a peer holds
     - CE-INC-COLLIDE
     - passing in the transport model's unit tests, six tests that failed on the old rules (``runs/model/unit-tests.md``)
   * - ``transport_hello_storm``
     - a HELLO answer is never answered
     - CE-HELLO-STORM
     - not built yet
   * - ``transport_restart_quiet``
     - a restarted NIC stays silent for QUIET_TIME
     - CE-RESTART-QUIET
     - not built yet


Line coverage
-------------

``make coverage`` (``scripts/coverage.py``) measures which lines of the files of ``flow/rtl_files.f`` the testbenches execute. Every unit testbench is built again in Verilator with ``--coverage-line`` from the source list of its runner and run at its full settings, the top-level testbench is built the same way and runs ``top_smoke`` and ``top_spi_registers``, and ``verilator_coverage`` merges the data of all runs. Testbenches and primitive models are not instrumented. The unit testbenches that their runners simulate in Icarus run in Verilator here. At most four builds or runs go at a time, and the target is run outside CI because the top-level build and ``top_smoke`` alone take more than 30 minutes.

What counts as a line is Verilator's. A line counts if it lies in the statement block of a line or branch coverage point, and it is hit if any of those points counted at least once in any run (the ``DA`` records of ``verilator_coverage --write-info``). Continuous assignments and instances carry no point, so files made only of them have no counted line, and neither have most packages. Verilator 5.046 also places points in functions that are only evaluated during elaboration, which never run, and never counts a ``case`` arm whose body is a ``return``, so such lines show as missed.

Two figures are given: the lines hit by every run that left data, and those hit by the passing runs alone. The script fails if a build or a run fails, if a run leaves no coverage file or an unparsed one, if a file of the list was not elaborated by any run that left data, or if the passing runs hit less than 90 % of the lines.

Rate runs
---------

Full-length runs in Verilator, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Run
     - What it shows
     - Covers
     - Status
   * - ``rate_full``
     - 2.4 Gb/s delivered with full slots
     - requirements
     - not built yet
   * - ``rate_min_fragment``
     - 2.4 Gb/s at 120-byte mean fragments and block size 2
     - DR-12
     - not built yet
   * - ``rate_min_frames``
     - minimum frames on four ports, tag operations a second with scan and scrub running
     - DR-03
     - not built yet
   * - ``rate_peak_latency``
     - all eight links at peak rate, worst latency from last word to wire below 50 us
     - DR-13, DR-21, DR-22
     - not built yet

Netlist and place-and-route checks
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Check
     - What it shows
     - Covers
     - Status
   * - ``synth_resources``
     - LUT, flip-flop and EBR counts of the synthesized design within the device, and the EBR count of the overview (128 DP16KD)
     - DR-02, DR-14, DR-24
     - failing: the integrated design needs more logic cells than the device holds (``runs/fullsize-2``)
   * - ``tmr_check``
     - three flip-flops for every protected bit with disjoint input cones, voted legs of another triplicated instance accepted (``scripts/tmr_check.py``)
     - requirements, DR-25
     - passing on the whole design, 10,915 of 10,915 protected bits, 47 paired by source line (CI run of commit 723d103, ``runs/ci/README.md``). Passing on the units alone: ``nic_filter`` (``runs/filter``), ``nic_buf`` (``runs/buf``), ``nic_regs`` and its counter banks (``runs/regs``), ``nic_eth_port`` (``runs/eth``), ``nic_link`` (``runs/link``), ``tag_engine`` (the unchanged copy of ``plant-check``, ``runs/plant``), ``dc_fifo`` and ``pulse_sync`` (``runs/tmr_check``). ``nic_packetizer``, 1,009 protected bits (``runs/pkt``, run 18)
   * - ``tmr_check_selftest``
     - the netlist check passes the kept counter design and consumer copies that vote a producer's three legs, and rejects a flattened build, a shared decode, consumer copies that read one leg, a design without copies and a broken or missing netlist (``tests/cases/tmr_check/selftest.sh``)
     - DR-25
     - passing, a step of ``unit-common``. ``runs/tmr_check/README.md`` records the first six cases, ``runs/tmr_check/full-design.md`` the two cases of voted and single legs
   * - ``netlist_final_voter``
     - no single register between a final voter and an EBR write port or an SRAM pin
     - DR-18
     - not built yet
   * - ``netlist_handover``
     - the hand-over registers of the protection section feed both checker and generator
     - DR-09
     - not built yet
   * - ``region_check``
     - ``scripts/region_check.py`` on a routed netlist: the bounding boxes of the three copies of every triplicated instance are disjoint, at least two tiles apart with ``--gap 2``
     - requirements
     - passing on the floorplanned tag engine (runs 5, 6 and 9 of ``runs/tag/ooc-timing.md``, strips, seeds 1 and 2), failing on its unconstrained runs 5 and 6, where the three boxes overlap. The check was run on the routed netlists of those runs, and the record does not list it yet. ``make pnr`` runs it without ``--gap``. Not run on the whole design, which is not placed
   * - ``pnr_timing``
     - every clock meets setup and hold on the committed seed and on at least one of three others
     - DR-18, release
     - failing out of context: ``nic_buf``, ``nic_eth_port`` (tx and rx), ``nic_link``, ``nic_packetizer`` and ``tag_engine`` miss their targets, ``nic_regs`` misses on seed 3 (their ``runs/`` records). Passing for ``nic_filter`` (``runs/filter``) and for ``nic_top`` with the placeholder core (``runs/top``). The whole design is not placed
   * - ``pnr_crossings``
     - every crossing of the clocks section is synchronized and within its routed skew bound
     - release
     - not built yet
   * - ``pnr_pins``
     - every port has its pin and I/O standard
     - release
     - passing for ``nic_top`` with the placeholder core, 170 of 184 pins checked for their I/O cells (``runs/top/README.md``)
   * - ``upset_campaign``
     - every protected flip-flop and RAM word flipped under traffic, with no output changed and every word corrected within one scrub pass (misses are listed)
     - DR-09, DR-18
     - not built yet
   * - ``plant-check``
     - ``make plant-check`` plants the rows of ``tests/cases/plants.tsv`` in copies of the design and its flow and fails unless every counted row is caught, at least three in all and one of them in constraints or flow settings (Planted bugs, below)
     - requirements
     - passing in run 4 of ``runs/plant/README.md``: 5 rows caught, 3 of them in constraints or flow settings, with the table not yet committed (``--allow-uncommitted``). Not run since the table was committed

Planted bugs
------------

``make plant-check`` plants bugs in copies of the design and its flow and fails unless the project's own checks catch each of them. The bugs are the rows of ``tests/cases/plants.tsv``, which ``scripts/plant.py draw`` writes. A draw takes a seed and a list of candidate files. It picks a file, a line in it and one of the operators that apply to that line, all with the seeded generator, and appends the row. A row holds the file, the text of the line with its nearest non-blank lines before and after, the operator, the changed line and the check that should catch it. The line is found again by its text, and by its neighbours where the text occurs more than once, so a row survives edits elsewhere in the file.

Rows are only ever appended. A row that is shown to be equivalent stays in the table, marked ``equivalent`` with its reason by ``plant.py mark``, and ``plant.py draw --replaces`` draws its replacement from the same candidate files. A row whose line is gone, or whose change does not build, is reported by every run and no longer counts.

.. list-table:: Operators
   :header-rows: 1
   :widths: 20 25 55

   * - Operator
     - Applies to
     - Change
   * - ``invert_condition``
     - RTL
     - the condition of an ``if`` or of a ``?:`` is negated
   * - ``swap_equality``
     - RTL
     - ``==`` becomes ``!=`` or the reverse
   * - ``off_by_one``
     - RTL
     - a constant outside a bit range is raised by one (lowered by one where the raise overflows its width)
   * - ``and_to_or``
     - RTL
     - a binary ``&`` becomes ``|``, or ``&&`` becomes ``||``
   * - ``drop_slice_bit``
     - RTL
     - the upper bound of a part select drops by one
   * - ``swap_ports``
     - RTL
     - two adjacent named port connections on one line exchange their signals
   * - ``lpf_frequency``
     - ``constraints/nic.lpf``
     - a ``FREQUENCY`` falls by 10 %
   * - ``lpf_site``
     - ``constraints/nic.lpf``
     - a ``SITE`` takes the ball of the next ``LOCATE`` line
   * - ``lpf_io_type``
     - ``constraints/nic.lpf``
     - an ``IO_TYPE`` changes between LVCMOS25 and LVCMOS33, or from LVDS to LVCMOS25
   * - ``flow_setting``
     - ``flow/synth.tcl``, the pin tables of ``scripts/gen_pins.py``
     - an option of a synthesis command is dropped, or a number in a pin table is raised by one

Each row runs in its own copy of the repository (``build/plant/row<N>``), and every check that a row names also runs once on an unchanged copy. A changed SystemVerilog file is first elaborated by read_slang with the packages and modules that it uses, and a change that fails there while the original passes does not build. Rows run in parallel on up to 15 workers, and a check is stopped after 360 s.

.. list-table:: Checks that a row can name
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Command in the copy
     - Time on an unchanged copy
   * - ``unit-<unit>``
     - ``tb/unit/<unit>/run.sh`` with ``QUICK=1``
     - tag 120 to 290 s, glue 35 to 50 s
   * - ``pins-check``
     - ``make pins-check``
     - 1 s
   * - ``tmr-<top>``
     - ``make tmr-check`` on a synthesis of the unit ``<top>``
     - ``tag_engine`` 75 to 90 s
   * - ``lint-<top>``
     - ``make lint-verilator`` on the unit ``<top>``
     - ``tag_engine`` 2 s
   * - ``io-cells``
     - ``make pack`` of ``nic_top`` with the placeholder core, which runs ``scripts/check_io_cells.py``
     - 28 s

With ``QUICK=1`` the tag runner skips the faults it plants itself, and the tag engine testbench fails after 1 ms of simulated time instead of waiting, so a planted bug that stalls the engine ends in a failure rather than at the time limit. Any other run that hangs is stopped by the time limit. It counts as caught only if the unchanged copy passed within 288 s (80 % of the limit), and as unjudged otherwise.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 20 55 25

   * - Outcome
     - Meaning
     - Effect on ``plant-check``
   * - caught
     - the check fails on the changed copy and passes on the unchanged one
     - counts
   * - missed
     - the check passes on the changed copy
     - fails
   * - unjudged
     - the check fails on the unchanged copy too, or a time-out cannot be told from a slow run
     - fails
   * - line gone
     - the line is not found exactly once
     - reported, not counted
   * - does not build
     - the changed file does not elaborate
     - reported, not counted

``plant-check`` also fails if the run used a table that differs from its committed version, if an equivalent row has no replacement, or if fewer than three rows are caught or none of them is in the constraints or flow settings. The first rows and their outcomes are in ``runs/plant/README.md``.
