Ethernet port
=============

The unit ``nic_eth_port`` is one of the four network ports. Its transmit side runs on the tx clock and sends the records that the buffer manager writes into its transmit FIFO. Its receive side runs on the port's own rx clock, checks every frame and writes the messages addressed to the NIC into the ACK FIFO (read in the tag clock) and the request FIFO (read in the core clock). A small core-clock part watches the receive clock, reports the port state and holds the transmit level while the transmitter flushes. Counter events leave the unit as one-bit increments in the clock of the side that sees them, and the counts are kept in the counter banks of those domains. The RGMII I/O cells are outside the unit, which sees one byte and two control bits a clock in each direction.

Ports
-----

Every stream carries three copies of valid and ready (or commit and abort), one per copy on either side, and a single 72-bit codeword. Every reset is three wires, one per copy.

.. list-table:: ``nic_eth_port`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``clk_core``, ``clk_tag``, ``clk_tx``, ``clk_rx``
     - in
     - own
     - clocks of the four domains
   * - ``rst_core``, ``rst_tag``, ``rst_tx``, ``rst_rx``
     - in
     - own, three wires each
     - domain resets, bit 0 for copy a, bit 1 for copy b, bit 2 for copy c
   * - ``record_valid``, ``record_ready``, ``record_data``, ``record_commit``, ``record_abort``
     - in, out
     - core
     - transmit record words from the buffer manager, committed or aborted a record at a time
   * - ``record_level``
     - out
     - core, three copies
     - words in the transmit FIFO, all ones while the transmitter flushes
   * - ``record_flushed``
     - out
     - core, three copies
     - the transmit FIFO was emptied by a reset (``write_flushed`` of the FIFO)
   * - ``ack_valid``, ``ack_ready``, ``ack_data``, ``ack_flushed``
     - out, in, out, out
     - tag
     - ACK records to the tag engine, and ``read_flushed`` of the ACK FIFO (three copies)
   * - ``request_valid``, ``request_ready``, ``request_data``, ``request_flushed``
     - out, in, out, out
     - core
     - request records to the duplicate filter, and ``read_flushed`` of the request FIFO (three copies)
   * - ``rx_data``, ``rx_ctl``
     - in
     - rx
     - receive byte (bits 3:0 from the rising edge of RXC), RX_DV and RX_DV xor RX_ER
   * - ``tx_data``, ``tx_ctl``
     - out
     - tx
     - transmit byte, TX_EN and TX_EN xor TX_ER
   * - ``mac_prefix``, ``mac_address``, ``node_id``
     - in
     - core, three copies
     - destination MAC prefix, own MAC address, own node id
   * - ``link_up``, ``rx_clock_ok``
     - out
     - core, three copies
     - port up (receive clock present and PHY link up), and receive clock present
   * - ``tx_increment``
     - out
     - tx, three copies
     - transmit counter increments, one bit each
   * - ``upset_valid``, ``upset_double``
     - out
     - tx, three copies
     - a word of the transmit FIFO was corrected, or had a double error
   * - ``upset_syndrome``
     - out
     - tx
     - syndrome of that word, in the same clock as ``upset_valid``
   * - ``rx_increment``
     - out
     - rx, three copies
     - receive counter increments, one bit each
   * - ``fifo_upset``
     - out
     - core, three copies
     - voter disagreements of the transmit FIFO's write side and the request FIFO's read side

Each increment is asserted for exactly one clock for each event, so a counter bank adds the bit on every clock.

.. list-table:: Counter increments
   :header-rows: 1

   * - Bit
     - Port counter
     - Event
   * - ``tx_increment[0]``
     - DATA_FRAMES_SENT
     - a frame of a record of kind 0 ended with a good FCS
   * - ``tx_increment[1]``
     - CONTROL_FRAMES_SENT
     - a frame of a record of kind 1 ended with a good FCS
   * - ``tx_increment[2]``
     - FRAMES_ABORTED
     - a frame ended with TX_ER and an inverted FCS
   * - ``tx_increment[3]``
     - RECORD_FLUSHES
     - a record head was refused, whether its record was skipped or the FIFO flushed
   * - ``rx_increment[0]``
     - FRAMES_RECEIVED
     - a record was committed to the ACK or request FIFO
   * - ``rx_increment[1]``
     - FCS_ERRORS
     - a frame ended with a bad FCS or with RX_ER asserted in it
   * - ``rx_increment[2]``
     - TRANSPORT_CRC_ERRORS
     - a frame with a good FCS, its own address, a known message and a good length had a bad transport CRC
   * - ``rx_increment[3]``
     - FRAMES_IGNORED
     - a frame was for another MAC address or EtherType
   * - ``rx_increment[4]``
     - FRAMES_REJECTED
     - a frame had a bad version, message type, length, frame size or node id
   * - ``rx_increment[5]``
     - RECEIVE_OVERFLOWS
     - a good frame was dropped because its FIFO was full or was emptied by a reset of its reader
   * - ``rx_increment[6]``
     - ACK_RECORDS
     - an ACK record was committed

A frame raises exactly one of bits 1 to 5 of ``rx_increment`` or bit 0, and they are tested in the order of the table after the FCS, so a frame for another address with a bad FCS counts as an FCS error. The node ids are tested after the transport CRC because the CRC covers them.

Memories
--------

.. list-table:: ``nic_eth_port`` memories
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
     - Write and read clocks
   * - transmit FIFO
     - 512 x 72
     - 2, 512 x 36 pseudo dual-port
     - core, tx
   * - ACK FIFO
     - 512 x 72
     - 2, 512 x 36 pseudo dual-port
     - rx, tag
   * - request FIFO
     - 512 x 72
     - 2, 512 x 36 pseudo dual-port
     - rx, core

The port uses 6 EBR, 24 for the four ports. Every FIFO is a ``dc_fifo`` with the commit option, so a record becomes visible to the reader only when its writer commits it. The transmit FIFO is built with the level output because the buffer manager reads the write-side level. The transmitter does not read the read-side level. The ACK and request FIFOs are built without the level output. The voter disagreement outputs of the transmit FIFO's read side, of both sides of the ACK FIFO and of the request FIFO's write side are left open, because the port reports disagreements only in the core clock, so a disagreement there is corrected but not reported. The three FIFOs cross three different pairs of clocks, so none of them can be shared.

Transmit
--------

The transmitter reads a record head and checks it in its three copies. A head whose check bits are good or corrected, whose mark is 0xA5, whose kind is 0 or 1, whose reserved bits are zero and whose payload word count is at most 32 starts a frame. The frame is sent as the preamble, the MAC header, the header and payload words, the transport CRC, padding to the 60-byte minimum and the FCS, followed by a 12-byte gap. The destination MAC address is the configured prefix followed by transport header bytes 4 and 5 (the destination node id).

Every word is popped into the checker register. The syndrome of the checker register, its parity and its two decoded nibbles are registered on every clock. A word is corrected from these registers on its way into two word registers: the CRC word register takes it first and the serializer word register one clock later. Each of the two is read a byte a clock by index. The transport CRC and the serializer handle the same byte in the same clock, the CRC through a byte register of its own. An upset of the checker register in the clock before the registered syndrome has seen it therefore reaches only one of the two word registers, and an upset in either word register reaches only one of the two paths. In every case the transport CRC disagrees with the bytes sent and the farm drops the frame. The error class of the syndrome register is registered a clock after it: a single error when the syndrome names a column, a double error when it is nonzero and names none, whatever its weight. The copies read the class of a payload word in the clock after the CRC side takes it, at least eight clocks before the frame ends. A payload word with a double error is sent as it is, and the frame ends with TX_ER and an inverted FCS.

The next record head is read and checked while the current frame sends its last words, its CRC and its FCS, and its first header word waits in the checker register. The frame starts as soon as the previous gap is over. The transmitter does not wait for the whole record to be visible. The writer commits a record before any of it is published, and the FIFO then publishes one word every core clock (12.5 ns), while the serializer takes one word every eight tx clocks (64 ns), so the words of a record reach the reader well ahead of their turn once its head is visible. A word that is still missing two tx clocks before its turn ends the frame with TX_ER and an inverted FCS, and the rest of the record is skipped by its word count.

A head whose mark, check bits and word count are good but whose kind or reserved bits are not is skipped with its record, by its word count.

The copies correct only the mark, the kind and the payload word count of a head. A field bit is flipped only when the registered parity is odd and both decoded nibbles select the bit, and a single upset cannot set both, so an upset in the syndrome registers never changes a clean head.

Recovery after a bad head
~~~~~~~~~~~~~~~~~~~~~~~~~

A head with a double error, a wrong mark or a word count above 32 gives no trustworthy record length. The transmitter then counts a refused head and flushes: it drops every word the FIFO shows until it has seen no word for 32 consecutive tx clocks. The next word after that is read as a record head.

The rule holds because the FIFO publishes committed words one a core clock, and a published word is visible to the reader within about 60 ns. A quiet time of 32 tx clocks (256 ns, about 20 core clocks) can only pass once the published pointer has reached the committed one, which is the end of a whole record. A payload word that looks like a good head is never read as one, because no word is taken as a head during the flush. While the transmitter flushes, each core copy reports ``record_level`` as all ones, so the buffer manager starts no new record on the port and the quiet time comes as soon as the records already written have been dropped.

Emptied FIFO
~~~~~~~~~~~~

A core reset empties the transmit FIFO on both sides, while the transmitter, which takes only the tx reset, keeps running. Each transmit copy reads the flush flag of its copy of the read side. While the flag is high, a frame that still needs words from the FIFO ends with TX_ER and an inverted FCS and counts in FRAMES_ABORTED, a frame whose words have all been taken is sent whole, a head already read is dropped with its record, and a flush after a bad head ends. A frame that would start in a clock in which the flag is high goes out as a short aborted frame. The next word the transmitter reads is taken as a record head.

Receive
-------

The receiver takes any number of preamble bytes before the SFD, none included, and checks the destination MAC, the EtherType, the version, the source node id range, the destination node id, the message length for its type, the FCS, the transport CRC, the frame size (64 to 1,518 bytes) and RX_ER. It writes the frame data of an ACK into the ACK FIFO (two record words) and of a CREDIT, ASSIGN, NAK or HELLO into the request FIFO (four record words) as the frame arrives, and commits the record only when every check passes. Every other frame is aborted in its FIFO and counted.

A reset of the tag or core domain empties the ACK or request FIFO under a record that is being written, and can end before the next word of the record. Each receive copy therefore treats the write side's flush flag like a full FIFO. While the flag is high, the frame routed to that FIFO is marked as an overflow, aborted at its end and counted in RECEIVE_OVERFLOWS, so no record is committed without its first words. The next frame starts a record at its head.

Each receive copy registers the pins itself and keeps the last six bytes in a history register of its own. A header field is compared whole, from the history, in the clock after its last byte arrived: the destination MAC at frame byte 5, the EtherType at frame byte 13, the version, message type, source node id range and destination node id at transport byte 5, and the body length at transport byte 19. The compares are registered in each copy and recomputed on every clock, so only their results at the field's position are kept in the voted state. The byte count of a frame stops at 1,519, one above the longest frame, so a frame that reaches that count is too long.

Each record word is encoded from the receive word register when the word is complete. The transport CRC takes the same register's bytes one a clock as they leave it, eight bytes behind the input, so every byte reaches the CRC from the register that the encoder read, at the same time or later. An upset before the encoding fails the CRC, and an upset after it only fails the CRC. The CRC covers transport bytes 0 to 23, 27 or 31 for a message type with a body of 0, 4 or 8 bytes, and ends at least 10 bytes before the shortest accepted frame does. The FCS register runs on every clock from its seed at the start of frame delimiter, and each copy compares both residues through its own compare one clock after the last byte.

Receive clock monitor
~~~~~~~~~~~~~~~~~~~~~

Each receive copy toggles its heartbeat bit on a tick of the receive data path, one rx clock in eight. Each core copy synchronizes the three heartbeats, votes them and counts ticks of 16 core clocks since the last change of the voted heartbeat. When the count reaches 7, that copy reports the receive clock lost (``rx_clock_ok`` low), which happens 98 to 113 core clocks (1.2 to 1.4 us) after the last change it saw. The next heartbeat change reports the clock present again.

PHY link
~~~~~~~~

The PHY reports its link in the RGMII in-band status, which the receive copies decode from the pins. An idle clock is one in which RX_CTL is low on both edges of RXC, so that neither RX_DV nor RX_ER is asserted. In an idle clock the rising-edge nibble of RXD carries the status: RXD[0] is the link (1 up), RXD[2:1] the speed (10 for 1000 Mb/s) and RXD[3] the duplex (1 full). The port takes only a link that is up at 1000 Mb/s and full duplex (nibble 0xD) as up, and every other nibble as down. The PHY must therefore be set to send the in-band status, because a port that sees none stays down.

The PHY link of the port rises after 16 consecutive idle clocks that show 0xD, and falls after 16 consecutive idle clocks that show any other nibble. A clock with RX_DV or RX_ER asserted, inside a frame or between frames, neither counts nor breaks a run, so a run can span the gaps between frames. The PHY link is low after a reset of the rx domain. It changes at the second rising edge of the rx clock after the 16th idle clock of its run is presented at ``rx_data`` and ``rx_ctl``.

Each receive copy compares the status nibble from the pins itself. Its voted state holds the PHY link and a 4-bit run count, the number of idle clocks since the last one that agreed with the PHY link. Each core copy synchronizes the PHY link bits of the three receive copies in two stages and votes them. ``link_up`` is asserted in a core copy while the voted PHY link is high and that copy reports the receive clock present, so it follows a change of the PHY link within three core clocks. The PHY link is used in the core clock only.

While the PHY link is down, ``link_up`` is low in every core copy and the STATUS register shows the port as not up. The buffer manager writes no new record, DATA or control, into the transmit FIFO of a port that is not up. The port itself carries on as with the link up: its transmitter sends the records already in its transmit FIFO, its receiver checks and takes every frame that arrives, and its counters keep counting. When the PHY link rises again, the buffer manager uses the port for the next record. A stopped receive clock does not reset the rx domain, so the receive copies keep their PHY link, and the port is up again at the first heartbeat change after the clock returns if that PHY link is up.

Resets
------

Each copy of a triplicated part takes its own reset wire, and the FIFOs take the three wires of both their sides. The single data paths of the transmit and receive sides take the majority of their domain's three wires and reset synchronously, so they need a running clock. A stopped receive clock does not reset the rx domain. A requested reset of a receive domain whose clock is absent holds it in reset until the clock returns. The record FIFO words that the receive data path writes are pushed only by the copies, which reset asynchronously.

Protected state
---------------

The transmit and receive state machines, the byte counts, the word and fetch counts, the CRC windows, the flush quiet count, the PHY link with its run count, the receive clock monitor and the FIFO pointers are triplicated with voted feedback. The copies' head decode registers, receive header compares, status nibble compares, position decodes, FIFO write strobes and counter increments are registers of each copy that are recomputed every clock from the voted state, so they need no vote of their own. The heartbeat tick of the receive side and the silence tick of the core side are single free-running counters, because an upset in one of them only moves one heartbeat toggle or one step of the silence count. The data path (checker register and syndrome registers, word registers, serializer, CRC and FCS generators and checkers, receive word and record registers) is single, and its words carry check bits or are covered by the transport CRC.

Resources and timing
--------------------

Out-of-context figures of one port are kept in the run record of the port (``runs/eth/README.md``), which names the run of every figure. The port does not meet its area share. The tx and rx clocks meet the 167 MHz target on the two seeds that were run.
