Sizing
======

The sizes and margins below follow from the rates of the requirements. Where the requirements give a derived figure that the arithmetic does not reproduce, the external figure (2.4 Gb/s of detector data, 50 us, the device) is kept and the difference is recorded at the end of this section.

Network
-------

A DATA frame with a full slot takes 318 bytes on the wire: 8 bytes of preamble, 14 of MAC header, 20 of transport header, 256 of body, 4 of transport CRC, 4 of FCS and a 12-byte gap. That is 62 bytes of framing. A full slot carries one chunk header, so it holds 248 bytes of fragment data.

.. list-table:: Network capacity with full slots
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - need
     - 2.4 Gb/s + 1 % resends
     - 2.424 Gb/s
   * - capacity
     - 4 x 1 Gb/s x 248 / 318
     - 3.119 Gb/s
   * - margin
     - 3.119 / 2.424
     - 1.29
   * - DATA frames
     - 2.424 Gb/s / (248 x 8 bits)
     - 1.222 M/s
   * - wire used by DATA
     - 1.222 M/s x 318 x 8 bits
     - 3.108 Gb/s
   * - left for ACK and HELLO frames
     - (4 - 3.108) Gb/s / (84 x 8 bits)
     - 1.33 M frames/s
   * - time of one full frame on one port
     - 318 x 8 bits / 1 Gb/s
     - 2.544 us
   * - time of one full frame on four ports
     - 2.544 us / 4
     - 0.636 us

The farm acknowledges every DATA frame, and the NIC acknowledges every request of the farm. The sizing assumes that a farm node sends at most one request (CREDIT or ASSIGN) for every 16 DATA frames it receives, which the window of 32 below requires anyway. These acknowledgments add 84 / 16 = 5.25 bytes of wire per DATA frame. HELLO probes go only to peers in DOWN or SYNC, and the probes of all pairs together are paced to one every 4 us, at most 250 k minimum frames a second (0.17 Gb/s). With full slots at 2.4 Gb/s the wire left after DATA and acknowledgments carries 1.31 M minimum frames a second, and at the smallest fragment size below 0.31 Gb/s is left, so the probes fit in both cases.

Partial slots
-------------

A slot closes early when the next fragment on its link goes to another destination, so the slot fill depends on the mean fragment size and on the ASSIGN block size B (the number of consecutive events, and so of consecutive fragments on one link, that go to one node). Each frame costs its words plus 62 bytes, at least 84 bytes. Each fragment costs one chunk header word in SRAM and on the wire, plus one more for each slot boundary that it crosses. A fragment of at most 31 payload words that does not fit in the open slot starts a new slot rather than being split, which keeps the chunk headers at one a fragment for short fragments.

Three limits apply at 2.4 Gb/s:

* the network: frames, resends and acknowledgments within 4 Gb/s;
* the SRAM: every slot word written once and read 1.01 times, plus the scrub, within 70 % of 120 M words/s (84 M words/s), the efficiency stated by the requirements. The scrub reads one burst of 32 words every 4,096 sram clocks, 0.94 M words/s, which the figures below round up to 1.0 M words/s;
* the core bus: fragment words and chunk headers through the packetizer within 80 M words/s.

The table gives the network load (Gb/s) and the SRAM load (M words/s) for fragments whose size is uniform between half and one and a half times the mean. A case marked fails exceeds one of the limits. The core bus is below 45 M words/s in every case shown. The figures were computed by ``scripts/sizing.py``.

.. list-table:: Load at 2.4 Gb/s with partial slots (network Gb/s / SRAM M words/s)
   :header-rows: 1

   * - Mean fragment (bytes)
     - B = 1
     - B = 2
     - B = 4
     - B = 16
   * - 112
     - 4.13 / 84.1 fails
     - 3.68 / 84.1 fails
     - 3.67 / 84.1 fails
     - 3.64 / 84.1 fails
   * - 120
     - 4.02 / 83.6 fails
     - 3.69 / 83.6
     - 3.67 / 83.6
     - 3.64 / 83.6
   * - 128
     - 3.92 / 83.1
     - 3.68 / 83.1
     - 3.66 / 83.1
     - 3.63 / 83.1
   * - 136
     - 3.83 / 82.7
     - 3.66 / 82.7
     - 3.64 / 82.7
     - 3.62 / 82.7
   * - 160
     - 3.62 / 81.8
     - 3.56 / 81.8
     - 3.55 / 81.8
     - 3.53 / 81.8
   * - 256
     - 3.55 / 81.0
     - 3.41 / 81.2
     - 3.38 / 81.3
     - 3.35 / 81.4
   * - 512
     - 3.36 / 79.9
     - 3.29 / 80.2
     - 3.26 / 80.3
     - 3.24 / 80.4
   * - 2,040
     - 3.21 / 79.1
     - 3.19 / 79.2
     - 3.18 / 79.2
     - 3.18 / 79.2

The smallest mean fragment size for which 2.4 Gb/s holds is 120 bytes, with an ASSIGN block of at least 2 events. The SRAM sets this limit, because every fragment adds a chunk header word to a payload of 15 words. With a block of 1 event the network sets the limit at 128 bytes, because every fragment then becomes its own frame. The smallest ASSIGN interleave is therefore 2 events, and the default assign block size of 4 events keeps it.

At 2.4 Gb/s with the load spread over the eight links, each link delivers 300 Mb/s and fills a 248-byte slot in 6.6 us, so the flush time of 10 us closes slots only on links that run below 198 Mb/s. Such links add at most one frame every 10 us each.

The links carry the fragment header, the CRC and three delimiters, 15 characters a fragment. At a mean of 120 bytes the links need 2.4 Gb/s x 135 / 120 = 2.7 Gb/s of their 3.84 Gb/s.

SRAM bandwidth
--------------

With full slots, 2.4 Gb/s is 1.210 M slots a second of 32 words. Writes take 38.7 M words/s, reads 39.1 M words/s and the scrub 1.0 M words/s, which is 78.8 M words/s against the 84 M words/s line (94 % of it, 66 % of the raw bus). The controller sends one burst for each chunk write and one for each slot read. A read burst of n words occupies n + 2 sram clocks and a write burst n + 3, as the buffer manager section states, so full slots take 1.210 M x 35 + 1.222 M x 34 + 29.3 k x 34 = 84.9 M of the 120 M cycles a second (71 %), the last term being the scrub bursts. At the smallest fragment size (120 bytes, B = 2) the slots average 21.6 words and the write bursts 16.4 words, which gives 2.51 M write bursts and 1.92 M read bursts a second, and the schedule takes 83.6 M + 2.51 M x 3 + 1.92 M x 2 = 95.0 M cycles a second, 79 % of the bus.

The SRAM holds 32,768 slots. Slots in use are bounded by the tags (4,096 outstanding), the descriptor pool (2,048 queued), the eight open slots, the four slots that the allocator offers and the one that the packetizer holds in its input register, so at most 6,157 slots are ever in use. At full rate the SRAM holds 32,768 x 248 bytes / 300 MB/s = 27.1 ms of data.

Tag engine
----------

Minimum frames (84 bytes) give 1 Gb/s / 672 bits = 1.488 M frames a second on each port, 5.95 M on four. That bounds both the ACKs received and the ALLOCs (every DATA frame is at least a minimum frame). The scanner reads one timer entry every other tag clock, so a pass over 4,096 entries takes 4,096 x 2 / 90 MHz = 91.0 us, and one SCRUB every 128 tag clocks walks the three tables once every 64 passes (5.83 ms), which is 0.70 M SCRUB operations a second. The cycle counts are those of the tag engine section.

.. list-table:: Tag engine load
   :header-rows: 1

   * - Operation
     - Rate
     - Cycles each
     - M cycles/s
   * - ACK
     - 5.95 M/s
     - 5
     - 29.8
   * - ALLOC
     - 5.95 M/s
     - 3
     - 17.9
   * - EXPIRE (1 % of sends)
     - 0.06 M/s
     - 6
     - 0.4
   * - SCRUB
     - 0.70 M/s
     - 5
     - 3.5
   * - total
     -
     -
     - 51.6 of 90 (57 %)

An ALLOC writes in two cycles, but the request stage is refilled only at the end of its cycle 1, so ALLOCs follow each other every three cycles, and the table counts three. ACKs follow each other every five cycles. At 2.4 Gb/s with full slots the load is 1.22 M/s x 8 + 0.07 + 3.5 = 13.4 M cycles a second (15 %).

The table ports of the tag engine are driven by address and write-enable registers in each copy, voted at the port, so the voter and the route from the three copy regions lie in the path to every EBR input. The budget below gives the three longest paths of the tag clock (11.1 ns). Every figure is an assumed value for speed grade 8 until the routed report replaces it, and ``pnr_timing`` is the check.

.. list-table:: Tag clock budget (ns, assumed figures)
   :header-rows: 1

   * - Path
     - Terms
     - Total
     - Slack
   * - copy address register to EBR address
     - clock to out 0.6, route between copy regions 2.5, voter LUT 0.4, route to the EBR row 2.0, EBR setup 0.3
     - 5.8
     - 5.3
   * - EBR output register to syndrome register (CHECK)
     - EBR clock to out 1.5, route 1.0, four LUT levels with routes 4.0, setup 0.2
     - 6.7
     - 4.4
   * - voted state to decision register (DECIDE)
     - clock to out 0.6, route between copy regions 2.5, voter 0.4, three LUT levels with routes 3.0, setup 0.2
     - 6.7
     - 4.4

Tags in flight
--------------

A tag is held from ALLOC to its ACK, which takes one round trip (100 us, assumed for the farm's NIC and the switch). At full rate with full slots that is 1.222 M/s x 100 us = 122 tags, and at minimum frames 5.95 M/s x 100 us = 595 tags. A lost packet holds its tag until the timeout (150 us) and the next scan pass (91 us) find it, and the resend takes a fresh tag in the same operation. New ALLOCs stop when 16 tags are left, so a resend always finds a tag. The 4,096 tags hold 3.35 ms of full-rate traffic. A destination that never answers holds its tags for at most 17 x (150 + 91) us = 4.1 ms before it is declared down, so the tags run out only if most of the traffic goes to destinations that have stopped answering, and then ALLOC waits until they are declared down.

Receive windows
---------------

The farm's window for our DATA must cover the packets sent to one node from a lost packet until the credit that follows its resend comes back. The resend leaves at most 150 + 91 = 241 us after the original, and its credit returns one round trip later, 341 us in all. At full rate to one node that is 1.222 M/s x 341 us = 417 packets, against a window of 512 (margin 1.23). The part up to the resend alone is 295 packets.

The NIC's window for farm requests is 32. At one request for every 16 DATA frames at full rate to one node, a node sends 76 k requests a second, and 341 us of them is 26 requests, within 32.

Latency
-------

Each fragment must leave within 50 us after its last word arrives, resends excepted. The derivation below assumes that the scheduler sends the slots of destinations with credit in the order they closed, and that link credit is withheld while the count N exceeds the slot threshold T. N counts the ready slots, the first transmissions between the ready list and the port FIFOs, the open slots holding data and the committed fragment FIFO words (in units of 32 words), so every slot that can be sent ahead of a new one is counted. Counting FIFO words as slots is right only while the packer turns them into slots faster than the ports send slots, so the front end is sized first.

.. list-table:: Front end at the rated point (2.4 Gb/s, fragments of 60 to 180 bytes, mean 120)
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - fragments
     - 2.4 Gb/s / (120 x 8 bits)
     - 2.5 M/s, 312.5 k/s a link
   * - FIFO words a fragment
     - header word + mean of ceil(length / 8)
     - 16.5
   * - packer budget at the mean rate
     - 80 M clocks/s / 2.5 M/s
     - 32 clocks a fragment
   * - links' peak, 120-byte fragment
     - 135 characters + 1 gap at 60 M characters/s, eight links
     - 2.27 us a link, 3.53 M/s
   * - packer budget at the links' peak
     - 80 M clocks/s / 3.53 M/s
     - 22.7 clocks a fragment
   * - packer cost, fragment looked up ahead
     - payload words + 3 (end, decision, chunk header), + 2 when it opens a slot
     - 18 to 20 clocks
   * - path cost a slot
     - SEND 13 + close 10 + acknowledgment event 8
     - 31 clocks
   * - fragments a slot, ASSIGN block of 4 events
     - measured in ``top_rated_load``
     - 1.23
   * - path load
     - 2.5 M/s / 1.23 x 31 clocks
     - 63 M clocks/s

The packer keeps up with the links' peak at the rated sizes, so a burst of the boards becomes slots at the links' rate and N counts it correctly. The destination table path keeps up with the rated point too: at 1.23 fragments a slot it needs 63 M of its 80 M clocks a second (79 %).

Each board may have at most 6 fragments beyond what ``freed_blocks`` covers (LVDS link), and ``freed_blocks`` stands still while credit is held. When the hold rises, the boards may therefore still send at most 6 fragments and at most 512 words each. For fragments up to 2,040 bytes the word window is the tighter one, 132 full slots over eight links, which arrive at the links' rate of 7.5 M words/s each, so over at least 68.3 us. In that time the four ports send 68.3 / 0.636 = 107 slots, so N can exceed T by at most 132 - 107 = 25 slots. For rated fragments of at most 180 bytes the fragment window is the tighter one, 48 fragments of at most 23 payload words, 36 full slots over at least 6 x 3.27 us = 19.6 us, in which the ports send 30, so the overshoot is 6 slots. The resends (1 %) and the acknowledgment frames that the ports send between first transmissions stretch the time of each slot by (3.18 + 5.25) / 318, to 0.653 us.

The fragment window matters where the packer is slower than the links, which is for fragments of fewer than about 8 payload words (64 bytes). A link then holds at most 6 fragments, so the eight FIFOs hold at most 48, which the packer takes in at most 48 x (4 + 12) clocks = 9.6 us for fragments of 4 payload words, which are too short to be looked up ahead (12 clocks of overhead). N counts those words as 7.5 slots (4.9 us), so short fragments can add up to 4.7 us beyond the table below.

.. list-table:: Latency from the last word of a fragment to its frame on the wire
   :header-rows: 1

   * - Term
     - Arithmetic
     - Bound
   * - CRC, delimiter and commit
     - 5 characters + 16 link clocks
     - 0.20 us
   * - fragment FIFO pointer to core
     - 1 link clock + 3 core clocks
     - 0.05 us
   * - flush wait (the packing of a 2,040-byte fragment, 3.3 us, and its FIFO pointer publishing one word every other link clock, 3.4 us, overlap it)
     - flush time
     - 10.0 us
   * - slots sent ahead of it
     - (T + 25) x 0.653 us, T = 24
     - 32.0 us
   * - ALLOC, SEND, SRAM read and record write of its own slot
     - 5 crossings (0.28 us), 1 tag operation, 2 bursts, 36 core clocks
     - 1.5 us
   * - frame ahead on its port
     - a port takes a record only while it holds at most 36 words
     - 2.54 us
   * - total
     -
     - 46.3 us

The bound is 46.3 us with the default slot threshold of 24, a margin of 3.7 us. A threshold of 29 still gives 49.6 us, so the bound holds for every threshold up to 29. Fragments shorter than a slot may each make their own slot, so 32 FIFO words can become more than one frame. At the smallest rated fragment size the slots average 21.6 words, which adds about 9 % to the overshoot term (2.3 slots, 1.5 us), still within the margin. At the rated sizes the overshoot is 6 slots rather than 25, so the slot term is 19.6 us and the bound 33.9 us.

The resend term holds for resends at their rated 1 %. A burst of resends, such as the expiry of every outstanding packet of a node whose path has failed (up to 150 at full rate within one scan pass), delays the first transmissions behind it by up to 0.65 us a resend, and the bound does not cover that case.

The bound does not cover the slots of a destination that has slots on its wait list or on the late list, because that destination has run out of credit. Such slots wait for the farm's own flow control and are sent when no ready slot waits.

The packetizer as its own section specifies it differs from these assumptions in two ways. It serves the destinations that can send round-robin, one slot a round, so a slot of a destination that holds many of the queued slots waits for a round of every other ready destination for each of its own slots ahead of it. Its count N leaves out the first transmissions between the scheduler and the port FIFOs (up to 16 in the tag engine's FIFOs and four in the regions of the buffer manager's read buffer), 13 us at 0.653 us a slot. In the transport model, whose count also leaves them out, the worst latency was 57 us with 32 SENDs on that path and 48.8 us with 16 (``runs/model/rate-runs.md``, earlier attempts). The 46.3 us bound is therefore not shown for the packetizer as specified, and ``rate_peak_latency`` is the check. At the rated point, where the overshoot is 6 slots, the first transmissions on their way add at most 13 us to 33.9 us, which is within 50 us, and ``top_rated_load`` measures the latency there (``runs/pkt/README.md``).

A destination whose credit returns with many queued slots raises N far above T, and the hold then stays set for as long as those slots take to send (0.653 us each). The boards stop after their 6 fragments, and the round-robin gives every other ready destination at least one slot in each round, so the fragments of a destination that kept its credit are not held behind the backlog in the FIFOs.

Other sizes
-----------

.. list-table:: Other sizes and margins
   :header-rows: 1

   * - Item
     - Need
     - Size
   * - fragment FIFO
     - one 2,040-byte fragment (256 words) and the next in flight
     - 512 words
   * - descriptor pool
     - ready slots (T + 25 + 8) and the wait lists of destinations without credit for up to the credit wait time
     - 2,048; a list of 256 or more grows only while more than 512 descriptors are free
   * - core bus
     - 2.42 Gb/s each way
     - 64 bits x 80 MHz = 5.12 Gb/s each way
   * - EBR
     - 128 DP16KD, synthesis of the integrated design (``runs/fullsize-2``)
     - 208
   * - transmit FIFO
     - one frame in progress and one waiting record (72 words)
     - 512 words (the smallest 72-bit EBR FIFO)

Figures of the requirements and the plan
----------------------------------------

.. list-table:: Derived figures that were corrected
   :header-rows: 1

   * - Figure
     - Stated
     - Arithmetic
     - Kept
   * - network capacity
     - 3.22 Gb/s with 256-byte payloads
     - every full slot carries an 8-byte chunk header, so 4 x 1 Gb/s x 248 / 318 = 3.12 Gb/s
     - 2.4 Gb/s + 1 %, margin 1.29
   * - SRAM load
     - 4.9 Gb/s
     - with chunk headers and scrub, 78.8 M words/s = 5.04 Gb/s with full slots, up to 84 M words/s at 120-byte fragments
     - 70 % of the bus, which sets the smallest fragment size
   * - slot threshold
     - about 48 slots waiting
     - credit already given to the boards adds up to 25 slots, and 48 + 25 slots take 48 us on the wire, so with the 10 us flush time the total is at least 62 us
     - 50 us, with a threshold of 24
