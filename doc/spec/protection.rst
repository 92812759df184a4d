Protection
==========

Every single upset in a flip-flop or a memory word must be masked. Control state is triplicated, stored words carry SECDED check bits and are scrubbed, and the payload is covered end to end by CRC and retry. Upsets in the configuration memory of the device are outside what these measures mask.

Triplication
------------

Every control register and state machine is built as three copies of one module, named ``copy_a``, ``copy_b`` and ``copy_c``, each with ``keep_hierarchy`` on the module and on the instance so that synthesis keeps all three. Each copy receives the register values of the other two and votes all three in its own feedback path, so a flipped copy is corrected on the next clock. A register that holds its value reloads the voted value every clock. The copies hold only the state that decides. Decoders, CRC registers, word registers and the working words of table entries are single and hold codewords or are covered by a CRC.

.. list-table:: Triplication rules
   :header-rows: 1

   * - Case
     - Rule
   * - logic feeding a copy's registers
     - belongs to that copy, and where control decides on a data value, each copy takes its own register of the value or of its syndrome and parity, so the input cones of the copies share no cell
   * - triplicated unit to triplicated unit
     - three copies of the signal are passed, and the consumer votes them in each copy
   * - control driving the single data path
     - one final voter, placed at the point of use
   * - address and control of an EBR write port
     - the registers are triplicated and voted directly at the port, with no single register after the voter
   * - address and control at the SRAM pins
     - the registers are triplicated in the fabric, and their majority LUT drives the pad with the I/O register bypassed
   * - a signal from another clock
     - synchronized separately in each copy, then voted, so the copies never act on different samples
   * - domain reset
     - three wires from three synchronizer chains that are never voted. Copy k takes wire k, and the single data path and the single I/O cells take the vote of the three
   * - configuration registers
     - triplicated registers of the register port, handed to every user as three copies
   * - statistics counters
     - kept in SECDED EBR counter banks. Each unit hands three copies of an increment, the bank keeps a pending count in each copy and adds the vote of the three to the stored word

The voters at the EBR write ports of the tag engine and at the SRAM pins lie on the slowest paths of their clocks, so their delay is part of the tag clock's budget (sizing section) and of the SRAM clock budget (pins and clocks section).

Two checks show the triplication. ``scripts/tmr_check.py`` reads the synthesized netlist. Every protected bit must have three flip-flops, one in each copy, whose input cones share no cell. A cone stops at flip-flops, EBR and I/O cells. A cell that lies inside one copy of another triplicated instance may appear in all three cones when every one of the cones also reaches the other two copies of that instance, because each copy then votes the three legs. ``scripts/region_check.py`` reads the routed netlist. The bounding boxes of the three copies of every triplicated instance must be disjoint, with a gap of at least two tiles, which the floorplan gives by placing the copies of a unit in three regions of the unit's rectangle. A unit reports a disagreement of its copies to the upset log, from the registered parity of each copy's state or a registered comparison of the copies. The parts that do not are listed with the upset log below.

SECDED codes
------------

Data words, table entries and FIFO words are not triplicated. They carry SECDED check bits. 64-bit words use the Hsiao (72,64) code with the check bits in bits 71:64. Narrower words use the project's narrower codes, generated for the data widths 12, 15, 16, 24, 30, 32, 36, 46, 48 and 64. The zero word is a codeword of every code, and the design relies on every EBR holding zero after configuration, so a word that no walk has written reads as a valid zero codeword.

.. list-table:: SECDED codes and their use
   :header-rows: 1

   * - Data bits, check bits (codeword)
     - Used for
   * - 64, 8 (72), Hsiao
     - payload words, fragment header and chunk header words, SRAM words, record words in every FIFO, descriptor codewords, the destination table, the window table entry, the header words of the acknowledgment queue, the write ring and the read buffer, the ASSIGN range stream, the counter bank words (two 32-bit counters each)
   * - 46, 7 (53)
     - the reduced fragment header of the packetizer, the credit update stream
   * - 36, 7 (43)
     - the assignment table, the pair event stream
   * - 32, 7 (39)
     - the slot bitmap, the counter memory of the upset log
   * - 30, 7 (37)
     - the timer table, the send word of SEND and FREE commands, the command ring, the detail of an upset report
   * - 24, 6 (30)
     - SRAM word addresses on the slot write stream, the HELLO request stream
   * - 16, 6 (22)
     - the destination event stream, the time stamp of an upset log entry
   * - 15, 6 (21)
     - slot numbers on the free slot and release streams, the three fields of a descriptor pool entry, the link table of the packetizer
   * - 12, 6 (18)
     - the free list, first-send times, the descriptor links, the ready ring, the window state word, the node of the ASSIGN stream, the port word of the acknowledgment queue, the key of an upset report

The unit sections name a code by its codeword and data widths, as in (53,46), or by its data and check widths, as in (46,7). Both name the same code.

Every read of a protected word corrects a single error and flags a double error, and reports the unit, memory, address and syndrome. A codeword is never encoded again from its decoded value. When a field changes, the new check bits are the old ones XOR the encoding of (old data XOR new data). A word that is corrected on its way through a unit is passed on as the corrected codeword.

CRC hand-over
-------------

The payload is not triplicated and is never encoded again between the front-end board and the farm. Each place where one protection ends and the next begins is a single register that feeds both the checker of one and the generator of the other, so an upset before that register is caught by the first and an upset after it by the second.

.. list-table:: Hand-over points
   :header-rows: 1

   * - Words
     - Check bits made
     - Checked
   * - payload on the link
     - the board's CRC-32
     - the link's CRC checker, fed by the word register
   * - payload words
     - the link's ECC encoder, fed by the same word register
     - every FIFO and SRAM read, and finally the port's ECC checker
   * - chunk header word
     - updated from the fragment header codeword by the change of its fields
     - as payload words
   * - descriptor codeword
     - the scheduler, updated from the change of each field it sets
     - the tag engine on every table read, the buffer manager
   * - transport header words and record head
     - the buffer manager, encoded in the cycle in which the descriptor codeword and send word are decoded and corrected
     - every FIFO read, and finally the port's ECC checker
   * - frame on the wire
     - the port's transport CRC-32, fed by the register that its ECC checker reads, then the FCS
     - the farm
   * - received frame
     - the farm's FCS and transport CRC-32
     - the port's checkers
   * - received record words
     - the port's ECC encoder, fed by the register that the CRC checker reads
     - every FIFO read, the tag engine and the filter

No register holds a decoded value without check bits, except the decoded field registers that the buffer manager hands to its copies, which carry even parity over the whole field word and are reloaded from their stream every clock. A decoded value otherwise exists only on the combinational path from a checker to an encoder or into the triplicated decision logic. The tag engine, the scheduler, the buffer manager and the filter carry the stored codeword through their read-modify-write paths and update its check bits from the change they make, so an upset in the carried word stays a correctable error in the table.

Scrubbing
---------

Every memory that can hold a word for longer than a FIFO does is walked by a scrub walker of its unit. A scrub access reads a word, corrects it and writes it back only when it had a single error. The write-back is cancelled when a functional write to the same word came after the scrub read, so a scrub never restores an old value. In the tag engine, SCRUB is an operation of the pipeline and is serialized with the other operations. A counter bank rewrites every word once a sweep, so its sweep is its scrub.

.. list-table:: Scrub schedule
   :header-rows: 1

   * - Memory
     - Words
     - Interval
     - Pass
   * - tag timer table
     - 4,096
     - scanner read every 2 tag clocks
     - 91 us
   * - tag descriptor table
     - 4,096
     - one SCRUB operation every 128 tag clocks
     - 5.83 ms
   * - tag free list
     - 4,096
     - the same SCRUB operations
     - 5.83 ms
   * - destination table
     - 1,024 x 2
     - both words of one destination every 8 core clocks (the destination walk)
     - 102 us
   * - link table
     - 56
     - one field a core clock (the scan)
     - 0.7 us
   * - descriptor pool, descriptor links and ready ring
     - 2,048, 2,048 and 1,024
     - one address of each every 256 core clocks (SCRUB of the table path)
     - 6.55 ms
   * - assignment table
     - 1,024
     - one word every 512 core clocks
     - 6.55 ms
   * - slot bitmap
     - 1,024
     - one word every 512 core clocks
     - 6.55 ms
   * - window table
     - 1,024
     - one row every 512 core clocks
     - 6.55 ms
   * - upset log ring
     - 512
     - one entry every 16 us
     - 8.2 ms
   * - upset log counter memory
     - 128 (78 in use)
     - one word every 16 us
     - 2.0 ms
   * - counter banks
     - 16 (each link bank), 8 (tag), 30 (core clock)
     - one word a clock of the bank (the sweep)
     - 0.4 us at most
   * - SRAM
     - 1,048,576
     - one 32-word burst every 4,096 sram clocks
     - 1.12 s

Every EBR table is walked in under 10 ms and the SRAM in under 2 s.

FIFOs are not walked. A FIFO's two ports belong to its producer and its consumer, often in two clock domains, so a scrub would need a third access and a write-back into the other domain's port, a hazard that buys nothing. Every FIFO word is read, checked and corrected once, and the time it can wait is bounded below the 10 ms of a table pass. The same holds for the write ring, the command ring and the read buffer regions of the buffer manager and for the acknowledgment queue of the filter. The longest waits are in the fragment FIFO, where a fragment waits at the head of its FIFO for at most the credit wait time (at most 2 ms) when its event is unassigned or its destination has used its share of the pool. Every other FIFO is drained by a consumer that runs while the FIFO's domains are out of reset, within microseconds. A reset of either side flushes a FIFO, except for the kept contents of the fragment FIFO and of the buffer manager's write and command rings, whose consumers resume within microseconds of the release.

Upset log
---------

Every corrected error, uncorrectable error and voter disagreement is reported to the upset log, which counts it in the upset counter of its unit and kind. Reports reach the log on one channel for each clock domain that has upsets to report: core (without a crossing), tag, sram, link_l, link_r and tx. The log keeps 512 entries (unit, memory, address, syndrome, kind and a microsecond time stamp) in a ring that the control network reads over SPI. A report whose key has a double error is counted as lost. When the ring is full, the new entry is counted as lost, and the counter of its unit and kind is still raised. An event that finds its channel busy is not stored, and the next report of that channel carries a lost flag. An error seen by the tag scanner is logged only after the pipeline's own read of that entry confirms it, because a scanner read of an address written in the same clock returns undefined data.

.. list-table:: Memory numbers in the upset log
   :header-rows: 1

   * - Unit
     - Memory numbers
   * - LVDS link (units 0 to 7)
     - 0 with the voter flag for the link copies, 1 with the voter flag for the read side of the fragment FIFO. Fragment FIFO words are checked by the packetizer (its memory 4)
   * - packetizer and scheduler (unit 8)
     - 0 destination table (first word), 1 destination table (second word), 2 descriptor pool, 3 assignment table, 4 streams received and the head register, 5 descriptor links, 6 ready ring, 7 link table and current slot register
   * - buffer manager (unit 9)
     - 0 slot bitmap, and 0 with the voter flag for its copies, 1 write ring, 3 slot accounting error (FREE or release of a free slot), 4 streams received, 5 command ring. Read buffer words are checked by the port
   * - SRAM controller (unit 10)
     - 0 SRAM, and 0 with the voter flag for its copies and its ring reset chains, 1 with the voter flag for the SRAM pin vote
   * - tag engine (unit 11)
     - 0 descriptor table, and 0 with the voter flag for its copies, 1 timer table, 2 free list, 3 with the voter flag for the three FIFOs of the tag unit
   * - duplicate filter (unit 12)
     - 0 window table, 1 acknowledgment queue, 4 received words (request records and the HELLO request stream)
   * - Ethernet port (units 13 to 16)
     - 0 with the voter flag for the transmit FIFO's write side and the request FIFO's read side, 1 transmit FIFO words at the transmit checker, 2 with the voter flag for the crossing of the transmit counts of all four ports (unit 13 only), 3 with the voter flag for the crossing of the port's receive counts. ACK and request FIFO words are checked by their readers, the tag engine and the filter
   * - upset log (unit 17)
     - 0 ring, and 0 with the voter flag for the log copies, 1 counter memory
   * - register port and supervision (unit 18)
     - 0 with the voter flag for the register port copies, 1 with the voter flag for the reset synchronizers and start-up sequencers of ``nic_clocks``, 2 to 5 the core clock, tag, link_l and link_r counter banks (errors, and the voter flag for their copies), 7 configuration memory

Some triplicated parts report no disagreement: the copies of the ACK FIFO, the receive-side copies of the request FIFO, the transmit-side copies of the transmit FIFO, the FIFOs of the report channels and the reset synchronizers that ``nic_core`` makes (supervisor, power-on, SRAM controller and link resets). An upset there is masked by the vote but not counted.

Upsets in the configuration memory of the device are not masked by triplication or ECC. The device's soft error detection is to report them to the log (unit 18, memory 7) where the flow supports it. No unit section specifies it yet. Whether it does is recorded with the flow's results.
