====================
rother-nic interface
====================

This document states what can be observed at the pins and registers of the NIC, so that a testbench can check the design from outside. Formats, field layouts and register addresses are those of the reference manual (``doc/specification.rst``), and the numbers given there are not repeated here.

Delivery
--------

Every fragment that a link commits is delivered exactly once, as the chunks of one or more DATA messages, to the farm node that the assignment table named for its event when the packetizer read it. Four cases lose a committed fragment, and each is counted. Its destination is declared down (resend limit or credit wait time), its destination restarts (a pair restart drops the packets of the old session), its event stays unassigned for the credit wait time, or a transport restart (core and tag reset) discards it. A fragment counted as lost because its destination was declared down can still arrive once at that node, when a resend of it was already queued for a port.

A DATA message carries the slot's chunks in the order they were written. The chunks of one fragment appear in offset order, in one or more messages to the same destination. Fragments of one link to one destination appear in link order within a slot. The slots of one destination leave in the order in which they closed, and resends follow their timeout. Destinations that can send are served round-robin, one slot a round, so the order between destinations is free.

.. list-table:: Fields of a DATA message as sent
   :header-rows: 1

   * - Field
     - Value
   * - source, destination
     - NODE_ID and the destination of the slot
   * - incarnation
     - the NIC's incarnation for the pair when the first transmission was allocated
   * - SYN
     - set on every first transmission to a peer until the first ACK from that peer in this incarnation arrives, and on the resends of those transmissions
   * - RETRY
     - set on resends only
   * - sequence
     - one per first transmission to the destination, starting at 0 in each incarnation, kept by every resend
   * - tag
     - a tag not used by any other outstanding transmission (a resend uses a new tag)
   * - previous_tag
     - zero
   * - age
     - microseconds from the arrival of the slot's oldest fragment to the moment the record enters its port's transmit FIFO, modulo 4,096, resolution 1 us
   * - length
     - 8 x the slot's words

Every DATA frame leaves within 50 us after the last word of each of its fragments arrived, except resends, and the slots of a destination that ran out of credit while they were queued and those queued behind them, while FLUSH_TIME is at most 10 and SLOT_THRESHOLD at most 29. While PORT_ENABLE is 0 or traffic enable is clear, slots are held back, and the bound does not hold until that backlog has left. The NIC never sends a sequence number at or above the credit limit of its destination. After a transport restart the NIC sends nothing for QUIET_TIME and then resynchronises every pair with HELLO probes, as the transport section states.

External ports
--------------

.. list-table:: Pins
   :header-rows: 1

   * - Pins
     - What is seen
   * - ``lvds_data_p[n]``
     - accepted: K28.5 as idle and between fragments, fragments framed by K27.7 and K29.7 with no other character inside, K28.0 replay markers followed by one data byte
   * - ``lvds_credit_p[n]``
     - a credit word every 10 characters (K28.2, the 8 bytes of the credit word, K28.5), and only K28.5 while the link is in reset or disabled. A credit word on its way out when the reset starts is cut short by K28.5
   * - ``lvds_clk_p[n]``
     - the link clock (150 MHz) whenever PLL B is locked. While ``rst_n`` is low the pin is free: it may run, stop or hold either level.
   * - ``rgmii_tx*[p]``
     - DATA, ACK and HELLO frames with a gap of at least 12 bytes, and nothing while the tx domain is in reset from the third tx clock after the reset is asserted, because the pins change only at tx clock edges. A port that is disabled or whose PHY link is down is given no new frame, but the frames already queued for it still leave.
   * - ``rgmii_rx*[p]``
     - frames to the source MAC with EtherType 0x88B5, good FCS and transport CRC, version 1, destination NODE_ID and a source of at most 1,023 are taken, and all others are counted and dropped. The in-band status between frames raises and lowers the port's PHY link as the Ethernet port section states, and STATUS shows the port up only while its PHY link is up and its receive clock runs.
   * - ``sram_*``
     - pipelined no-turnaround SRAM cycles with address and control in one SRAM clock and write or read data two SRAM clocks later, as the SRAM's protocol requires. Every write is a whole 72-bit word. The SRAM is deselected while idle or in reset.
   * - ``spi_*``
     - the SPI protocol of the registers section
   * - ``mdc[b]``, ``mdio[b]``
     - clause 22 frames at 2.5 MHz, only when MDIO_COMMAND starts one
   * - ``phy_rst_n[p]``
     - low while CONTROL bit 4 + p is set
   * - ``rst_n``
     - low resets every domain and all kept state (power-on reset)

The link accepts a fragment only with the expected link sequence number, and each accepted fragment raises ``expected_seq`` in the credit words by one. ``replay_count`` rises by one on a discard while the link is not waiting for a replay marker, and again every 100 us while it waits and no marker with the current count arrives. ``freed_blocks`` does not change while status bit 1 (credit held) is set. The board may start a fragment only when the credit rule of the unit details section (LVDS link) allows it, and the NIC never discards a fragment for lack of FIFO space when the board keeps that rule.

An ACK is sent for every request that is delivered and for every duplicate. It is sent after the request has been handed to its consumer, so a CREDIT is in force and an ASSIGN written before the ACK leaves. A request dropped because the acknowledgment queue was full, because it is beyond the window or because it comes from an unknown incarnation without SYN gets no ACK. In the last case the NIC sends a HELLO probe to its source, at most one every 5 us for each peer.

Registers
---------

Register reads and writes behave as the registers section states. A configuration write takes effect within 4 clocks of the domain that uses it and applies to the next decision that reads it. A counter read returns a value that the counter held at one instant during the dummy byte, never a mix of two values. A counter owned by a domain that is in reset reads 0xBAD000nn and sets ACCESS_STATUS bit 0, and so does a link counter while its side's clock is absent. The port counters are kept in the core clock bank and keep their values while a receive clock is stopped. After a domain reset its counters read zero. INCARNATION takes the highest incarnation that the pairs use in the clock after a raise, whenever that one is later in serial order, so the order of a raise and an SPI write of INCARNATION is free and the register ends at the later of the two values.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where both orders are possible and both outcomes are correct, the order is free and the table says so. A testbench must accept either outcome of a free order.

.. list-table:: Outcomes of meeting requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - ACK and EXPIRE on one tag
     - The tag engine serializes them. Order free. If the ACK is first, the tag and slot are freed and the EXPIRE finds the entry free and does nothing. If the EXPIRE is first, the packet is resent under a new tag, the old tag is freed and the ACK then counts as stale (ACKS_STALE). The farm receives a duplicate, which it acknowledges, and that ACK frees the new tag and the slot.
   * - late ACK after a resend
     - The old tag is free or holds another transmission, so the ACK does not match its state, destination, sequence and incarnation. It is counted as stale and changes nothing. The slot stays with the new tag.
   * - two ACKs for one tag
     - The first frees the tag, the second is stale.
   * - ACK and a retire of the tag's destination
     - Order free. Either the ACK frees the tag (the packet was delivered) or the retire drops it and counts it (PACKETS_RETIRED), and the ACK is then stale.
   * - SEND and FREE of one slot
     - SEND and FREE share one FIFO and are executed in issue order. A resend queued just before its destination was retired is sent before its slot is freed, so no frame carries the bytes of a newer slot. The farm drops such a late frame as a duplicate or as a frame of an old session.
   * - scrub write-back and functional write on one word (any EBR table, the SRAM)
     - The functional value wins. If the functional write came after the scrub read, the write-back is cancelled. If it came before, the scrub read already saw the new value. A write in the same clock as the write-back cancels it.
   * - tag scanner read and pipeline write on one address in the same clock
     - The scanner discards its read, proposes nothing and logs no upset, and reads the same address again two clocks later.
   * - stale decision of an ACK and an unusable ACK record in the same tag clock
     - Both are counted in ACKS_STALE, the second one tag clock later.
   * - credit update and send on one destination
     - The scheduler's table path serializes them. Order free. The limit never decreases (the larger in serial order is kept), and a send uses the limit in force when it is served. If the send is first and finds no credit, the destination leaves the ready ring with its slots queued, and the credit update puts it back at the tail of the ring.
   * - two credit updates for one destination, in any order or repeated
     - The larger limit in serial order is kept. A CREDIT that names an earlier NIC session is ignored.
   * - credit update and the credit wait expiry of one destination
     - Order free. If the credit comes first, the destination is not declared down. If the expiry comes first, the destination is DOWN, and the credit no longer applies, because the answer to the next probe restarts the direction in a new session.
   * - ASSIGN and a fragment lookup on one block
     - Order free. The lookup sees the old or the new entry. The farm must assign a block before its events arrive.
   * - FREE and allocation on one bitmap word
     - Serialized by the bitmap path, in which a FREE goes before an allocation. A freed slot is offered again only when the allocator's scan pointer reaches its word.
   * - SPI access to a register whose domain is in reset
     - A write is dropped, ACCESS_STATUS bit 1 is set and the dropped-write count rises. A read returns 0xBAD000nn (nn the domain number) and sets ACCESS_STATUS bit 0. Supervisor registers are always served.
   * - SPI write and a reset request in one transfer sequence
     - A write that completes before the reset is asserted takes effect. Configuration registers keep their values through every domain reset.
   * - farm SYN with packets outstanding to that node
     - The restarted node's probe (SYN set, KNOWN clear, a later incarnation) makes the NIC restart its direction of the pair. Its outstanding packets to the node are retired and its queued slots dropped, both counted (PACKETS_RETIRED, SLOTS_DROPPED_RESTART). The NIC raises its incarnation for the pair if the old session was used, and its next DATA to the node starts at sequence 0 with SYN and a credit limit of 512. A request of the node's new session with SYN restarts the NIC's window for the node at 0. Frames of the old session still in flight carry the old incarnation, and the node drops them.
   * - link replay and its credit
     - Discarded fragments were never committed, so their FIFO words are reused and freed_blocks is not raised for them. The board's account, derived from expected_seq and freed_blocks, counts only committed fragments, so the replayed fragments need exactly the credit they would have needed the first time.
   * - replay marker with an old count
     - Ignored. The link keeps dropping fragments until the marker with the current count arrives or the 100 us timeout raises the count again.
   * - credit hold changing while a credit word is sent
     - The word in progress carries the values latched at its K28.2, and the next word carries the new state.
   * - record for a port that goes down
     - A record already in the port's FIFO is sent, and if the PHY has no link the frame is lost and the packet is resent after its timeout.
   * - two ports delivering requests of one source
     - The filter serves the four request FIFOs round-robin by record, so the requests are applied one at a time in that order.

First clock after a reset
-------------------------

For at least two clocks after a domain's reset is released, every stream input of that domain and of the FIFOs it shares with other domains holds ready low. A unit with tables holds ready low until its initialisation walk ends (45.5 us for the tag engine, and for the packetizer its 25.6 us walk, then QUIET_TIME and 12.8 us more for the pass that starts the pairs). A transfer offered in the first clock after the release stays valid and is taken exactly once when ready rises. On the pins, the first credit word after a link reset reports word lock 0, and the link accepts the first fragment that starts after word lock.
