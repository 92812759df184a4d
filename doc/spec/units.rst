Unit interfaces
===============

The units meet in ``nic_core`` through valid/ready streams and dual-clock FIFOs. A transfer happens on a clock edge where both valid and ready are high. Every word that crosses a unit boundary is a codeword (72-bit Hsiao for 64 data bits, or the project's narrower SECDED code for a narrow word), so no boundary register holds an unprotected value. A unit that owns a dual-clock FIFO presents the far side of it in the other unit's clock, so the table gives each stream in the clock of the side named. A reset on either side of a crossing never makes part of a record visible.

.. list-table:: Streams between units
   :header-rows: 1

   * - Stream
     - From
     - To
     - FIFO owner
     - Word
   * - fragment (8)
     - link, link clock
     - packetizer, core
     - link
     - fragment FIFO word, 72 bits
   * - credit hold
     - packetizer, core
     - every link
     - none (level, synchronized and voted in each link copy)
     - 1 bit, three copies
   * - free slot
     - buffer manager, core
     - packetizer, core
     - none
     - slot number, 15 bits with SECDED
   * - slot write
     - packetizer, core
     - buffer manager, core
     - none
     - SRAM word address (20 bits with SECDED) and the 72-bit word
   * - alloc and retire
     - packetizer, core
     - tag engine, tag
     - tag engine
     - ALLOC: descriptor codeword with outstanding set and first-send time with SECDED; RETIRE: descriptor codeword with outstanding clear naming destination, incarnation and SYN. One FIFO, so a RETIRE never overtakes an ALLOC of the old session
   * - send and free
     - tag engine, tag
     - buffer manager, core
     - tag engine
     - one 109-bit word: the send word codeword (30 data and 7 check bits) and the descriptor codeword. SEND has outstanding set; FREE is the descriptor with outstanding clear and a zero send word. One FIFO, so the order is kept
   * - destination event
     - tag engine, tag
     - packetizer, core
     - tag engine
     - 16-bit SECDED word (22 bits): event type in bits [12:10], destination in bits [9:0]
   * - time base
     - tag engine, tag
     - packetizer and filter, core
     - none (Gray code, synchronized and voted in each consumer copy)
     - 12-bit microsecond count, three copies
   * - ack record (4)
     - Ethernet receive, rx
     - tag engine, tag
     - Ethernet port
     - two 72-bit record words an ACK
   * - request record (4)
     - Ethernet receive, rx
     - duplicate filter, core
     - Ethernet port
     - four 72-bit record words a message
   * - credit update
     - duplicate filter, core
     - scheduler, core
     - none
     - source node and credit limit with SECDED
   * - assignment
     - duplicate filter, core
     - packetizer, core
     - none
     - node and event range with SECDED
   * - pair event
     - duplicate filter, core
     - scheduler, core
     - none
     - node, peer incarnation and event type with SECDED
   * - control frame
     - duplicate filter, core
     - buffer manager, core
     - none
     - three header words and the receiving port
   * - transmit record (4)
     - buffer manager, core
     - Ethernet transmit, tx
     - Ethernet port
     - transmit record words; the port also reports its fill level in core clock
   * - SRAM
     - buffer manager, core and sram
     - SRAM pins
     - buffer manager
     - 72-bit words at the I/O registers
   * - configuration
     - register port, core
     - every unit
     - none (quasi-static, three copies; a consumer in another clock synchronizes and votes)
     - fields of the register map
   * - status and counters
     - every unit
     - register port, core
     - none
     - counter increments and status bits
   * - upset report
     - every unit with a memory or a voter
     - upset log, core
     - none
     - unit, memory, address, syndrome, double-error flag

Each unit with a memory also has a scrub port: a request with a memory number and an address, answered by a read, a correction and a write-back that is cancelled when a functional write to that word came after the scrub read. Until the central scrub scheduler is built, each unit's own scrub walker drives its scrub port.

SEND and FREE commands share one FIFO and the buffer manager executes them in order. A SEND that was queued before its tag was retired is therefore sent before the slot is freed, and a freed slot is never read for a later SEND. The farm drops such a late frame as a duplicate or as a frame of an old session.
