Unit interfaces
===============

The units meet in ``nic_core`` through valid/ready streams and dual-clock FIFOs. A transfer happens on a clock edge where both valid and ready are high. Between triplicated units, valid, ready and every other control signal are three copies, one for each copy on either side, and every data word is shared. Every domain reset arrives as three wires, and copy k of every unit takes wire k. Every word that crosses a unit boundary is a codeword (72-bit Hsiao for 64 data bits, or the project's narrower SECDED code for a narrow word), so no boundary register holds an unprotected value. A unit that owns a dual-clock FIFO presents the far side of it in the other unit's clock, so the table gives each stream in the clock of the side named. A reset on either side of a crossing never makes part of a record visible.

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
     - SRAM word address as a (30,24) codeword and the 72-bit word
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
     - none (quasi-static, three copies, as the clocks and resets section states for the users in other clocks)
     - fields of the register map
   * - counter increments
     - every unit with counters, own clock
     - counter bank of that clock
     - none (the port counts cross from tx and rx to the core clock bank through ``nic_event_sync``)
     - three copies of one increment a counter every clock
   * - register bus
     - register port, core
     - counter banks
     - none (request and acknowledge toggles)
     - register address, and the 32-bit answer of the bank
   * - status
     - every unit
     - register port, core
     - none (level, synchronized and voted in each copy)
     - word lock, port up, SRAM initialised, walk done
   * - upset event
     - every unit with a memory or a voter, own clock
     - upset report channel of that clock
     - none
     - three copies of valid, and the unit, memory, address, syndrome, uncorrectable and voter fields
   * - upset report
     - upset report channel
     - upset log, core
     - the channel (a 4-word FIFO from another clock)
     - key (18,12) and detail (37,30) codewords, 55 bits

Each unit scrubs its own memories with its own walker, at the intervals of the protection section. A scrub access is a read, a correction and a write-back that is cancelled when a functional write to that word came after the scrub read. The tag engine also has an external scrub port, which ``nic_core`` ties idle.

SEND and FREE commands share one FIFO and the buffer manager executes them in order. A SEND that was queued before its tag was retired is therefore sent before the slot is freed, and a freed slot is never read for a later SEND. The farm drops such a late frame as a duplicate or as a frame of an old session.
