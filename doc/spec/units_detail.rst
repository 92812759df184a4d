Unit details
============

The LVDS link has no section of its own and is described here by its ports, its memory, its protected state and its clocks. Port names in the tables are the streams of the unit interfaces section, so their words and handshakes are given there. A memory's EBR mode names the DP16KD or 36-bit pseudo dual-port configuration of the wrapper in ``rtl/common`` that builds it.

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

Units with their own sections
-----------------------------

Every other unit has a section of its own, which gives its ports, memories, protected state and verification. The table names the module and section of each.

.. list-table:: Unit sections
   :header-rows: 1

   * - Unit
     - Module
     - Clocks
     - Section
   * - Packetizer and destination scheduler
     - ``nic_packetizer``
     - core
     - Packetizer and destination scheduler
   * - Buffer manager and SRAM controller
     - ``nic_buf`` (``nic_buffer_manager``, ``nic_sram_ctrl``)
     - core, sram
     - Buffer manager and SRAM controller
   * - Tag engine
     - ``tag_unit`` (``tag_engine`` and its three FIFOs)
     - tag, core
     - Tag engine
   * - Duplicate filter and acknowledgment generator
     - ``nic_filter``
     - core
     - Duplicate filter
   * - Ethernet port
     - ``nic_eth_port``
     - tx, rx0 to rx3, core, tag
     - Ethernet port
   * - Register port, clock and reset supervision, upset log
     - ``nic_regs`` (with the reset synchronizers of ``nic_clocks``)
     - core, supervisor reset
     - Register port and supervision unit

Scrubbing and the upset log
---------------------------

No unit section specifies a central scrub scheduler, and none is built. Each unit's own walker drives the scrub of its memories at the interval of the protection section, and the tag engine's external scrub port is tied idle. The upset log is part of ``nic_regs``. Each unit hands its upset reports to the log on its own channel, as the register port and supervision section states.

Device resources
----------------

The EBR counts are those of the unit sections. The figures in the last column are the DP16KD counts of the out-of-context runs recorded in ``runs/``.

.. list-table:: EBR use
   :header-rows: 1

   * - Unit
     - EBR
     - Run record
   * - LVDS links (8 x 2)
     - 16
     - 2 a link (``runs/link``)
   * - Packetizer and scheduler
     - 20
     - 20 (``runs/pkt``)
   * - Buffer manager and SRAM controller
     - 7
     - 7 (``runs/buf``)
   * - Tag engine
     - 32
     - 32 (``runs/tag``)
   * - Duplicate filter
     - 7
     - 7 (``runs/filter``)
   * - Ethernet ports (4 x 6)
     - 24
     - 6 a port (``runs/eth``)
   * - Register port, supervision and upset log
     - 4
     - 4 (``runs/regs``)
   * - Total
     - 110 of 208 (53 %)
     -

The remaining 98 EBR leave room for fast retry, which grows the tag engine and the filter by under a tenth.
