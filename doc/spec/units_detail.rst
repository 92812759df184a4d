Unit details
============

Each unit is described by its ports, its memories, its protected state and its clocks. Port names in the tables are the streams of the unit interfaces section, so their words and handshakes are given there. Every memory has a scrub port in addition to the ports listed. A memory's EBR mode names the DP16KD or 36-bit pseudo dual-port configuration of the wrapper in ``rtl/common`` that builds it.

LVDS link
---------

Eight links, each with one data lane in, one credit lane out and a forwarded clock out. Links 0 to 3 run on link_l and links 4 to 7 on link_r, both 150 MHz. The I/O layer captures the data lane with an IDDRX2F (1:4 gearing on the 300 MHz edge clock) behind a DELAYF, and sends the credit lane and the forwarded clock through ODDRX2F. The forwarded clock is the link clock, sent as the pattern 1100.

.. list-table:: LVDS link ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``lvds_data_p[n]``
     - in
     - pin, 600 Mb/s
     - data lane (fragments, replay markers, commas)
   * - ``lvds_credit_p[n]``
     - out
     - pin, 600 Mb/s
     - credit lane (credit words, commas)
   * - ``lvds_clk_p[n]``
     - out
     - pin, 150 MHz
     - forwarded clock
   * - fragment
     - out
     - core
     - fragment FIFO read side
   * - credit hold
     - in
     - core, three copies
     - withhold credit while high
   * - configuration
     - in
     - core, three copies
     - link enable bit
   * - status and counters
     - out
     - link
     - word lock, link counters
   * - upset report
     - out
     - link and core
     - FIFO and voter upsets

The link trains the DELAYF to the middle of the eye, slips the gearbox until K28.5 decodes and then declares word lock. Word lock is lost after four character errors, where each run of 64 good characters cancels one, or when 4,096 characters pass without a comma. The link checks each fragment in this order: K27.7, 8 header bytes, a length of 1 to 2,040 bytes, a link sequence number equal to the expected one, the payload, the CRC-32 and K29.7. A fragment is sent without idle characters. Any character other than a data character inside a fragment discards it. The fragment is committed to the FIFO only when every check passes, and the expected sequence number is then raised by one.

The credit lane repeats a credit word (K28.2 and 8 bytes, then one comma) every 10 characters, so the board sees a new credit state every 167 ns. ``freed_blocks`` counts the FIFO words that the packetizer has read, divided by 8. While credit hold is high the link keeps sending the value it last sent, and when hold falls it sends the current count. The board may start a fragment of w words (header word and payload words) only if the words of all fragments before it, counted from power-on, plus w do not exceed 8 x ``freed_blocks`` + 512. The board derives this account from the credit word alone, so after a replay or a lost credit word its account is correct again with the next credit word. The window is the whole FIFO, so two maximal fragments can be in flight.

A discard (CRC error, bad delimiter, bad length, sequence out of order, a character error inside a fragment) raises the replay count by one. After a discard the link drops every fragment without raising the count again, until a replay marker (K28.0 followed by the current replay count) arrives. The board sends the marker ahead of the replay that answers a count change and then replays from the expected sequence number. If no matching marker arrives within 15,000 link clocks (100 us) the count is raised again. The timeout covers a 2,040-byte fragment that is already in flight when the count changes (2,055 characters, 34.3 us), one credit word period (0.17 us), a board reaction time of up to 10 us (assumed figure for the board) and the cable, 45 us in all, with a margin of more than two. One CRC error therefore costs one replay. The board also replays from the expected sequence number whenever it regains lock.

.. list-table:: LVDS link memories
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
     - Clocks
   * - fragment FIFO
     - 512 x 72
     - 2, 512 x 36
     - write link, read core

Protected state (triplicated): delay training and tap, gearbox fill and slip, word-lock state and error counters, framing state, CRC byte position, replay count, replay wait and timer, credit lane sequencer, FIFO write pointers and level, expected sequence number, freed-block report and the link counters. The committed write pointer, the expected sequence number and the freed-block report are reset only at power-on, so a link reset keeps every committed fragment and the board replays exactly the fragments that were lost.

Packetizer and destination scheduler
------------------------------------

The packetizer and scheduler run on the core clock.

.. list-table:: Packetizer and scheduler ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - fragment (8)
     - in
     - core
     - committed fragment words from each link
   * - credit hold
     - out
     - core, three copies
     - to every link
   * - free slot
     - in
     - core
     - next free SRAM slot
   * - slot write
     - out
     - core
     - chunk words with their SRAM address
   * - alloc and retire
     - out
     - core into tag engine FIFO
     - ALLOC (descriptor codeword and first-send time) and RETIRE (descriptor codeword naming the session whose outstanding tags are dropped), in one FIFO
   * - destination event
     - in
     - core from tag engine FIFO
     - acknowledged, resent, dropped while down, retired
   * - time base
     - in
     - tag, Gray code, three copies
     - microsecond count
   * - credit update
     - in
     - core
     - source node and credit limit
   * - assignment
     - in
     - core
     - node and event range
   * - pair event
     - in
     - core
     - node, peer incarnation and event type
   * - configuration
     - in
     - core, three copies
     - traffic enable, node id, incarnation, flush time, slot threshold, credit wait time, assign block size
   * - status and counters
     - out
     - core
     - transport counters of the send side
   * - upset report
     - out
     - core
     - table and voter upsets

Packing
~~~~~~~

The packetizer serves the links in the order in which their head fragments became visible, with the lower link number first on a tie. It reads the fragment header word, looks the event up in the assignment table and writes the fragment into the open slot of its link as one or more chunks. A chunk is a chunk header word and up to 31 payload words. The chunk header is made from the fragment header codeword by changing its fields and updating the check bits from the change, and payload words keep the check bits that the link made.

The open slot of a link is closed before the fragment is written when the fragment goes to another destination than the slot, or when the fragment has at most 31 payload words and does not fit in the words left in the slot. A longer fragment fills the open slot and continues in new slots. A slot is also closed when it is full (fewer than two words left), and when its oldest byte has waited for the flush time. The flush timer of each open slot counts core clocks, and a fragment's arrival time is the time at which it became visible to the packetizer. New slots are taken from the free slot stream. If no free slot is offered, the packetizer waits.

The assignment table maps blocks of 2^k consecutive events (k is the assign block size) to farm nodes. Block b = event_number >> k is held in entry b mod 1,024 with the tag b >> 10. An ASSIGN writes every block that its range covers entirely, and a block that it covers only in part is left unchanged and counted. A fragment whose block has no valid entry with a matching tag waits at the head of its FIFO. If it is still unassigned after the credit wait time it is dropped and counted. A fragment for a destination that is down is dropped and counted without being written.

Scheduling
~~~~~~~~~~

A closed slot becomes a descriptor (slot, length, destination, time of its oldest byte). Descriptors of destinations that have credit, are up and have no slots on the late list are linked to the ready list in the order their slots closed. A destination without credit keeps its descriptors on its own wait list, and a destination with slots on the late list adds its new slots to the late list, so its slots stay in order. The scheduler takes the head of the ready list, and the head of the late list only when the ready list is empty. For each head it reads the destination entry:

1. If the destination is DOWN, the slot is freed and the drop is counted.
2. If the destination is in SYNC, or its next sequence number is not below the credit limit (serial order, 24 bits), the descriptor moves to the destination's wait list.
3. Otherwise the descriptor is sent to the tag engine as an ALLOC with the next sequence number, the destination's SYN flag and its incarnation, and the next sequence number is raised by one.

A session starts at sequence number 0 with a credit limit of one farm window (512), as the transport section states. When a credit update gives a waiting destination credit, its whole wait list is moved to the tail of the late list. Slots on the late list belong to destinations that have just waited for the farm, so they are sent only when no ready slot waits, which keeps the latency bound of the ready slots.

Each destination holds at most 256 descriptors on its wait list and the late list together, one eighth of the pool. The pool keeps its last 64 free descriptors for ready slots. A slot that closes for a destination at its cap is still written, and its descriptor is linked to the destination's list as long as more than 512 descriptors are free. Otherwise the fragment waits at the head of its link FIFO. Only that link stops, and the other links keep flowing. A destination that has held queued slots without credit for the credit wait time is declared down, in the same way as a destination that reached the resend limit. Its wait list is freed and counted, and the scheduler sends RETIRE for the session behind every ALLOC of that session in the same FIFO, so that the tag engine drops its outstanding tags. A walk over the destination table checks every destination once every 1,024 x 8 core clocks (102 us).

Link credit is withheld while the count N exceeds the slot threshold. N counts the ready slots, the first transmissions that have left the ready list but whose record has not yet been written to a port FIFO, the open slots holding data and the committed fragment FIFO words (in units of 32 words). Slots on wait lists and the late list are not counted, so a destination without credit never stops the links. The sizing section derives the threshold.

Sequence numbers, credit limits, incarnations and the down state of a destination change only through the scheduler's read-modify-write path on the destination table. Credit updates, pair events, sends, destination events and the walk use that one path, one operation at a time.

.. list-table:: Packetizer and scheduler memories
   :header-rows: 1

   * - Memory
     - Size
     - Contents
     - EBR and mode
   * - destination table
     - 1,024 x 144 (two 72-bit words)
     - first word: next sequence, credit limit, incarnation, link state (UP, DOWN or SYNC), SYN pending, waiting flag. Second word: wait list head and tail, descriptors on the wait and late lists, time the wait began, HELLO probe time and back-off
     - 8, 1K x 18
   * - descriptor pool
     - 2,048 x 72
     - slot, length, destination, time of oldest byte, next descriptor (free descriptors are chained through it)
     - 8, 2K x 9
   * - assignment table
     - 1,024 x 40 (33 data bits and the 7 check bits of the shortened 36-bit code)
     - valid, node, block tag
     - 3, 1K x 18
   * - total
     -
     -
     - 19

Protected state (triplicated): the open slot of each link (slot, fill, destination, oldest time, flush timer), the link service order, the ready and late list heads and tails and their counts, the free descriptor head and count, the table operation state machine, the destination walk pointer and the counters.

Buffer manager and SRAM controller
----------------------------------

The buffer manager runs on the core clock and the SRAM controller on the sram clock (120 MHz). The SRAM is 1M x 72 synchronous pipelined SRAM with no turnaround cycles. It holds 32,768 slots of 32 words at word address {slot, word}.

.. list-table:: Buffer manager and SRAM controller ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - free slot
     - out
     - core
     - next free slot
   * - slot write
     - in
     - core
     - chunk words with their SRAM address
   * - send and free
     - in
     - core from tag engine FIFO
     - SEND (descriptor codeword and send word) and FREE (slot) commands in one FIFO
   * - control frame
     - in
     - core
     - three header words of an ACK or HELLO and the receiving port
   * - transmit record (4)
     - out
     - core into port FIFO
     - record words, with commit and abort, and the port's fill level
   * - ``sram_dq[71:0]``
     - in and out
     - pin, sram
     - codewords
   * - ``sram_addr[19:0]``, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld``, ``sram_oe_n``, ``sram_cen_n``
     - out
     - pin, sram
     - address and control, voted at the pin
   * - ``sram_clk``
     - out
     - pin, sram_out
     - SRAM clock
   * - configuration
     - in
     - core, three copies
     - node id, port enables
   * - status and counters
     - out
     - core and sram
     - burst, resend and SRAM error counters
   * - upset report
     - out
     - core and sram
     - bitmap, buffer, SRAM and voter upsets

Slots are allocated from a bitmap of 512 words of 64 bits with a summary of 512 bits (one per word with a free slot). The buffer manager keeps one free slot ready on the free slot stream. A FREE clears the slot's bit. Each bitmap change updates the check bits from the changed bit. SEND and FREE commands share one FIFO and are executed in the order the tag engine issued them. A resend that was queued before its destination was retired is therefore sent before its slot is freed, and a freed slot is never read by a later SEND.

Slot writes are gathered into bursts, one for each chunk. Each burst is held in the write buffer on the core side until the SRAM controller reports that its last word is written. After an sram reset every unconfirmed burst is written again. Reads are one burst for each SEND, of exactly the slot's words. A read lost in an sram reset is issued again, and the record it was filling is aborted in the port FIFO so that it is flushed whole. The controller serves read and write bursts in turn and inserts a scrub burst of 32 words every 32 us, so the SRAM is walked in 1.05 s. A burst costs its words plus 2 idle cycles.

For a SEND the buffer manager picks the port that is up, enabled and has the lowest fill, among those whose FIFO holds at most 36 words. It writes the record head, three header words built from the descriptor codeword and the send word, and the payload words as they come from SRAM, then commits the record. The header words are encoded in the cycle in which their fields are decoded and corrected, so no register holds them without check bits. A control frame from the duplicate filter becomes a record with no payload on the port it arrived on, or on the least loaded port if that one is down.

Every SRAM word is checked when it is read. A single error is corrected on the way to the port and, for a scrub read, written back unless a functional write to that word came after the scrub read. A double error in a payload word is passed on with its check bits, so the port's checker flags it and the frame is not sent. The SRAM is initialised with zero codewords by a walk after power-on (8.8 ms), and no slot is offered before the walk ends. An sram reset keeps the SRAM contents.

.. list-table:: Buffer manager memories
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
     - Clocks
   * - slot bitmap
     - 512 x 72
     - 2, 512 x 36
     - core
   * - write buffer
     - 512 x 72 (16 bursts of 32 words)
     - 2, 512 x 36
     - write core, read sram
   * - read buffer
     - 512 x 72
     - 2, 512 x 36
     - write sram, read core
   * - total
     -
     - 6
     -

Protected state (triplicated): the bitmap summary, the allocation and free state machine, the burst queue and its confirmation pointers, the record assembly state and port choice, the SRAM burst state machine, the address, control and DQ output enable registers at the SRAM pins (voted by the LUT that drives the pad), the scrub pointer, the initialisation walk and the counters.

Tag engine
----------

The tag engine runs on the tag clock (90 MHz). It keeps the descriptor, timer and free list tables and owns every change to them through one operation pipeline (ALLOC, ACK, EXPIRE, SCRUB and RETIRE with its sweep). Its tables, pipeline and scanner are specified in the tag engine section.

.. list-table:: Tag engine ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - alloc and retire
     - in
     - tag (FIFO from core)
     - ALLOC and RETIRE words, in order
   * - ack record (4)
     - in
     - tag (port FIFO from rx)
     - ACK records
   * - send and free
     - out
     - tag (FIFO to core)
     - SEND (descriptor codeword and send word) and FREE (slot) in issue order
   * - destination event
     - out
     - tag (FIFO to core)
     - event type and destination
   * - time base
     - out
     - tag, Gray code, three copies
     - microsecond count
   * - configuration
     - in
     - core, synchronized and voted
     - timeout, resend limit
   * - status and counters
     - out
     - tag
     - ACK, stale ACK, expiry and resend counters
   * - upset report
     - out
     - tag
     - table and voter upsets

.. list-table:: Tag engine memories
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
   * - descriptor table
     - 4,096 x 72
     - 18, 4K x 4
   * - timer table
     - 4,096 x 37 (30 data bits, 7 check bits)
     - 10, 4K x 4
   * - free list
     - 4,096 x 18 (12 data bits, 6 check bits)
     - 4, 1K x 18
   * - alloc and retire, send and free, and destination event FIFOs
     - 16 words each
     - none, built in logic
   * - total
     -
     - 32

Protected state (triplicated): the operation state machine and its decide stage, the scanner address and pass count, the free list pointers and count, the time base and the counters. The address and control registers at every table write port are triplicated and voted at the port.

Duplicate filter and acknowledgment generator
---------------------------------------------

The filter runs on the core clock. It applies the receive rules of the transport section to every request record, keeps one window per farm source and queues the acknowledgments.

.. list-table:: Duplicate filter ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - request record (4)
     - in
     - core (port FIFO from rx)
     - CREDIT, ASSIGN, HELLO and NAK records
   * - credit update
     - out
     - core
     - source node and credit limit
   * - assignment
     - out
     - core
     - node and event range
   * - pair event
     - out
     - core
     - node, peer incarnation and event type
   * - control frame
     - out
     - core
     - ACK or HELLO header words and the receiving port
   * - configuration
     - in
     - core, three copies
     - node id, incarnation, hello period
   * - status and counters
     - out
     - core
     - transport counters of the receive side
   * - upset report
     - out
     - core
     - table and voter upsets

The four request FIFOs are served round-robin by record. A request that is delivered is handed to its consumer (the scheduler for CREDIT, the packetizer for ASSIGN) and then acknowledged. When the acknowledgment queue is full, a request is dropped before its window is touched, so it is neither delivered nor acknowledged and the farm sends it again.

.. list-table:: Duplicate filter memories
   :header-rows: 1

   * - Memory
     - Size
     - Contents
     - EBR and mode
   * - window table
     - 1,024 x 72
     - incarnation (8), lowest sequence not received (24), bitmap of the 32 sequences above it
     - 4, 1K x 18
   * - acknowledgment queue
     - 512 x 72
     - source, sequence, message type, incarnation, receiving port
     - 2, 512 x 36
   * - total
     -
     -
     - 6

HELLO messages carry fields of both tables of a pair: the sender's session and whether it is used (the scheduler's destination table) and the incarnation held for the peer (the filter's window table). The stream that brings the scheduler's session fields to the filter for HELLO answers, and the filter's held incarnation to the scheduler for probes, is not yet part of the unit interfaces.

Protected state (triplicated): the record selection, the window operation state machine, the acknowledgment queue pointers, the HELLO pacing and the counters.

Ethernet port
-------------

Each of the four ports has a transmit side on the tx clock (125 MHz, shared by all ports) and a receive side on its PHY's receive clock (rx0 to rx3, 125 MHz). The RGMII I/O layer drives TXC from tx_90, and the PHY delays RXC (RGMII-ID).

.. list-table:: Ethernet port ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - pin, tx and tx_90
     - RGMII transmit
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - pin, rx
     - RGMII receive
   * - transmit record
     - in
     - core (FIFO to tx)
     - records from the buffer manager
   * - ack record
     - out
     - tag (FIFO from rx)
     - to the tag engine
   * - request record
     - out
     - core (FIFO from rx)
     - to the duplicate filter
   * - configuration
     - in
     - core, three copies
     - MAC prefix, source MAC, node id, port enable
   * - status and counters
     - out
     - core
     - port up, receive clock present, port counters
   * - upset report
     - out
     - tx, rx and core
     - FIFO and voter upsets

The transmit side starts a frame only on a record head with good check bits and the mark 0xA5. It sends the preamble, the MAC header (destination MAC prefix and the destination node id from the first header word, the source MAC, EtherType 0x88B5), the header and payload words, the transport CRC, padding to the 60-byte minimum and the FCS, followed by a 12-byte gap. The transport CRC is computed from the register that the ECC checker reads. A word with a double error ends the frame with a bad FCS, so the farm drops it and the tag times out. A record head with a double error or a wrong mark makes the port flush its FIFO to the committed write pointer and count the event.

The receive side checks the preamble, the destination MAC (the source MAC register), the EtherType, the FCS, the transport CRC, the version, the destination node id and the source node id range. It writes the frame data into the ACK FIFO (ACK) or the request FIFO (every other message type addressed to the NIC) as it arrives and commits the record when every check passes. Each record word is encoded from the register that the CRC checker reads. A port is up when its receive clock is present, the PHY reports link in the RGMII in-band status and the port is enabled.

.. list-table:: Ethernet port memories (each port)
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
     - Clocks
   * - transmit FIFO
     - 512 x 72
     - 2, 512 x 36
     - write core, read tx
   * - ACK FIFO
     - 512 x 72
     - 2, 512 x 36
     - write rx, read tag
   * - request FIFO
     - 512 x 72
     - 2, 512 x 36
     - write rx, read core
   * - total
     -
     - 6 (24 for four ports)
     -

Protected state (triplicated): the transmit and receive state machines, the FIFO pointers, the CRC and byte positions, the in-band link state and the port counters.

Scrubber and upset log
----------------------

The scrubber runs on the core clock. It schedules the scrub accesses of every walked memory at the intervals of the protection section, and until its central schedule is in place each unit's own walker drives its scrub port at the same interval. Upset reports of every unit cross to the core clock through a holding register and a handshake in each unit. A report that arrives while the previous one of the same unit is still held is counted as lost. The unit's own upset counters count every report.

.. list-table:: Scrubber and upset log ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - upset report
     - in
     - core
     - unit, memory, address, syndrome, double-error flag, from every unit
   * - scrub requests
     - out
     - core, synchronized in each unit
     - memory number and address for every walked memory
   * - log read
     - in and out
     - core
     - register port access to the log head
   * - upset report
     - out
     - core
     - upsets of the log memory itself

.. list-table:: Upset log memory
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
   * - upset log
     - 512 x 72 (entries of 52 data bits)
     - 2, 512 x 36

The log is a ring of 512 entries. When it is full, new entries are counted as lost and not written. The log memory is walked like a table, because entries can wait for the control network indefinitely.

Protected state (triplicated): the scrub schedule counters, the log pointers and count, the lost-entry counter and the holding registers.

Register port, clock and reset supervision
------------------------------------------

The register port decodes SPI accesses and holds the configuration registers. The supervisor starts the PLLs, holds every domain in reset until its clock is stable, applies the reset requests of the control register and monitors every clock that comes from outside. It runs on the core clock and is reset only by the power-on reset (``rst_n`` and PLL lock), because it applies the other domains' resets. The clock plan and the PLL settings are given in the pins and clocks section.

.. list-table:: Register port ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - pin, sampled by core
     - SPI mode 0, SCK at most 10 MHz
   * - ``spi_miso``
     - out
     - pin, core
     - read data
   * - ``rst_n``
     - in
     - pin, asynchronous
     - board reset
   * - ``mdc[1:0]``, ``mdio[1:0]``
     - out, in and out
     - pin, core
     - PHY management, one pair per side
   * - ``phy_rst_n[3:0]``
     - out
     - pin, core
     - PHY resets
   * - configuration
     - out
     - core, three copies
     - fields of the register map
   * - status and counters
     - in
     - each unit's clock, read through a handshake
     - status bits and counters
   * - reset requests
     - out
     - core, three copies
     - one per reset domain, to the supervisor's reset synchronizers

The register port uses no EBR. Configuration registers and the counters are triplicated registers. Counters are kept in the domain that counts them and read through a request and acknowledge handshake during the dummy byte of an SPI read.

Protected state (triplicated): the SPI receive and transmit state machine, every configuration register, the reset sequencers, the clock monitors and the access status.

Device resources
----------------

.. list-table:: EBR use
   :header-rows: 1

   * - Unit
     - EBR
   * - LVDS links (8 x 2)
     - 16
   * - Packetizer and scheduler
     - 19
   * - Buffer manager
     - 6
   * - Tag engine
     - 32
   * - Duplicate filter
     - 6
   * - Ethernet ports (4 x 6)
     - 24
   * - Scrubber and upset log
     - 2
   * - Register port
     - 0
   * - Total
     - 105 of 208 (50 %)

The remaining 103 EBR leave room for fast retry, which grows the tag engine and the filter by under a tenth.
