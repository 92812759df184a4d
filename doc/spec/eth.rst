Ethernet port
=============

The unit ``nic_eth_port`` is one of the four network ports. Its transmit side runs on the tx clock and sends the records that the buffer manager writes into its transmit FIFO. Its receive side runs on the port's own rx clock, checks every frame and writes the messages addressed to the NIC into the ACK FIFO (read in the tag clock) and the request FIFO (read in the core clock). A small core-clock part collects the counter increments of both sides, watches the receive clock and reports the port state. The RGMII I/O cells are outside the unit, which sees one byte and two control bits a clock in each direction.

Ports
-----

Every stream carries three copies of valid and ready (or commit and abort), one per copy on either side, and a single 72-bit codeword.

.. list-table:: ``nic_eth_port`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``clk_core``, ``rst_core``, ``clk_tag``, ``rst_tag``, ``clk_tx``, ``rst_tx``, ``clk_rx``, ``rst_rx``
     - in
     - own
     - clocks and resets of the four domains
   * - ``record_valid``, ``record_ready``, ``record_data``, ``record_commit``, ``record_abort``
     - in, out
     - core
     - transmit record words from the buffer manager, committed or aborted a record at a time
   * - ``record_level``
     - out
     - core, three copies
     - words in the transmit FIFO; all ones while the transmitter flushes
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - out, in
     - tag
     - ACK records to the tag engine
   * - ``request_valid``, ``request_ready``, ``request_data``
     - out, in
     - core
     - request records to the duplicate filter
   * - ``rx_data``, ``rx_ctl``
     - in
     - rx
     - receive byte, RX_DV and RX_DV xor RX_ER
   * - ``tx_data``, ``tx_ctl``
     - out
     - tx
     - transmit byte, TX_EN and TX_EN xor TX_ER
   * - ``phy_link``
     - in
     - none
     - link state from the RGMII in-band status, synchronized in each core copy
   * - ``mac_prefix``, ``mac_address``, ``node_id``
     - in
     - core, three copies
     - destination MAC prefix, own MAC address, own node id
   * - ``link_up``, ``rx_clock_ok``
     - out
     - core, three copies
     - port up and receive clock present
   * - ``tx_stats_valid``, ``tx_stats``, ``rx_stats_valid``, ``rx_stats``
     - out
     - core, three copies
     - counter increments of the transmit and receive sides
   * - ``upset_valid``, ``upset_double``, ``upset_syndrome``, ``fifo_upset``
     - out
     - core, three copies
     - ECC events of the transmit checker and voter disagreements of the FIFO pointers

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

The port uses 6 EBR, 24 for the four ports. Every FIFO is a ``dc_fifo`` with the commit option, so a record becomes visible to the reader only when its writer commits it. The ACK and request FIFOs are built without the level output, because no reader uses it.

Transmit
--------

The transmitter reads a record head and checks it in its three copies. Each copy keeps its own register of the word that enters the checker register, computes the syndrome itself and corrects only the mark, the kind and the payload word count. A head whose check bits are good or corrected, whose mark is 0xA5, whose kind is 0 or 1, whose reserved bits are zero and whose payload word count is at most 32 starts a frame. The frame is sent as the preamble, the MAC header, the header and payload words, the transport CRC, padding to the 60-byte minimum and the FCS, followed by a 12-byte gap.

Every word passes the checker register and then two separate correcting stages. One feeds the byte serializer and the other feeds the transport CRC, which takes one byte a clock from its own shift register in step with the serializer. An upset in either stage after the checker therefore makes the CRC disagree with the bytes sent, and the farm drops the frame. A payload word with a double error is sent as it is, and the frame ends with TX_ER and an inverted FCS.

A head whose mark, check bits and word count are good but whose kind or reserved bits are not is skipped with its record, by its word count, and counted as a bad head.

Recovery after a bad head
~~~~~~~~~~~~~~~~~~~~~~~~~

A head with a double error, a wrong mark or a word count above 32 gives no trustworthy record length. The transmitter then counts a bad head and flushes: it drops every word the FIFO shows until it has seen no word for 32 consecutive tx clocks. The next word after that is read as a record head.

The rule holds because the FIFO publishes committed words one a core clock, and a published word is visible to the reader within about 60 ns. A quiet time of 32 tx clocks (256 ns, about 20 core clocks) can only pass once the published pointer has reached the committed one, which is the end of a whole record. A payload word that looks like a good head is never read as one, because no word is taken as a head during the flush. While the transmitter flushes, each core copy reports ``record_level`` as all ones, so the buffer manager starts no new record on the port and the quiet time comes as soon as the records already written have been dropped.

Receive
-------

The receiver checks the preamble, the destination MAC, the EtherType, the version, the source node id range, the destination node id, the message length for its type, the FCS, the transport CRC, the frame size (64 to 1,518 bytes) and RX_ER. It writes the frame data of an ACK into the ACK FIFO (two record words) and of a CREDIT, ASSIGN or HELLO into the request FIFO (four record words) as the frame arrives, and commits the record only when every check passes. Every other frame is aborted in its FIFO and counted.

Each record word is encoded from the receive word register when the word is complete. The transport CRC takes the same register's bytes one a clock as they leave it, eight bytes behind the input, so every byte reaches the CRC from the register that the encoder read, at the same time or later. An upset before the encoding fails the CRC, and an upset after it only fails the CRC. The CRC covers transport bytes 0 to 23, 27 or 31 for a body of 0, 4 or 8 bytes and ends at least 10 bytes before the shortest accepted frame does. The FCS and transport CRC residues are compared once for each copy.

Protected state
---------------

The transmit and receive state machines, the byte positions and the CRC windows, the flush quiet counter, the counter increments and their handshakes, the receive clock monitor and the FIFO pointers are triplicated with voted feedback. Each copy registers its own word for the head check and its own RGMII control bits, and decodes its own header fields from the receive pins one byte ahead. The data path (checker register, correcting stages, serializer, CRC and FCS generators and checkers, receive word and record registers) is single, and its words carry check bits or are covered by the transport CRC.

Resources and timing
--------------------

Out-of-context figures of one port are kept in the run record of the port (``runs/eth/README.md``), which names the run of every figure. The port does not yet meet its area share or the 167 MHz target of the tx and rx clocks.
