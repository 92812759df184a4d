Buffer manager and SRAM controller
==================================

The unit ``nic_buf`` is built from two halves. ``nic_buffer_manager`` runs on the core clock and owns the slot bitmap, the slot writes, the send and free commands and the records to the ports. ``nic_sram_ctrl`` runs on the sram clock and owns the SRAM bus. The halves meet in three memories: the write ring and the command ring, written by the core side and read by the sram side, and the read buffer, which both sides write and the core side reads.

Every SRAM access of the core side is a command in the command ring, in the order in which the core side accepted the slot writes and the SENDs. A write command names a run of consecutive SRAM words whose data words wait in the write ring, and a read command names the words of one slot and the region of the read buffer that receives them. The sram side executes the commands strictly in ring order. A SEND is therefore read after every write of its slot, and a slot that a FREE has released can be written again only by commands that come after every read of it. The sram side confirms a write command once its last data word has been driven on the bus, and a read command once its last word is written into the read buffer. The core side reuses ring space only behind the confirmation pointers.

Ports
-----

Every stream carries three copies of valid and ready, one per copy of the unit on either side, and a single codeword. Every reset is three wires: copy ``copy_a`` takes bit 0, ``copy_b`` bit 1 and ``copy_c`` bit 2, and the registers of the data path take the vote of the three.

.. list-table:: ``nic_buf`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``clk_core``, ``rst_core[2:0]``
     - in
     - core
     - core clock and reset
   * - ``clk_sram``, ``rst_sram[2:0]``
     - in
     - sram
     - sram clock and reset
   * - ``rst_por[2:0]``
     - in
     - sram
     - power-on reset, released synchronously to ``clk_sram``, clears the initialised flag
   * - ``node_id``, ``port_enable``, ``port_up``
     - in
     - core, three copies
     - own node id, PORT_ENABLE, port up from each Ethernet port
   * - ``time_gray``
     - in
     - tag, three copies
     - time base of the tag engine, 12-bit Gray microsecond count, for the DATA age
   * - ``free_slot_*``
     - out
     - core
     - next free slot, 15 bits with (15,6) check bits
   * - ``write_*``
     - in
     - core
     - slot write: SRAM word address (24-bit field with (24,6) check bits) and the 72-bit word
   * - ``release_*``
     - in
     - core
     - slot released by the packetizer before any send, 15 bits with (15,6) check bits
   * - ``command_*``
     - in
     - core, from the tag engine FIFO
     - 109-bit command: send word codeword in bits 108 to 72, descriptor codeword in bits 71 to 0
   * - ``control_*``
     - in
     - core
     - three header word codewords of an ACK or HELLO and the receiving port (three copies)
   * - ``record_*``
     - out
     - core, into each port FIFO
     - record words with commit and abort, and each port's fill level (three copies)
   * - ``sram_addr``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_cen_n``, ``sram_adv_ld``, ``sram_dq_oe``
     - out
     - sram, three copies
     - to the three pin registers of ``nic_io_sram``
   * - ``sram_dq_out``, ``sram_dq_in``
     - out, in
     - sram
     - write word to the DQ output register, read word from the DQ input register
   * - ``slots_in_use``, ``ready``, ``voter_upset``, ``upset``
     - out
     - core
     - allocated slots (SLOTS_IN_USE), bitmap walk done and SRAM initialised, voter disagreement, upset report
   * - ``initialised``, ``sram_voter_upset``, ``sram_upset``, ``sram_upset_controller``
     - out
     - sram
     - SRAM initialised (STATUS bit 3), voter disagreement, upset report and its unit (1 for the SRAM controller)

A command whose descriptor has ``outstanding`` set is a SEND, and one with ``outstanding`` clear is a FREE of the descriptor's slot. The send word field of a FREE is zero and is not checked.

Decoded stream fields
---------------------

The copies do not decode the descriptor and the released slot themselves. The data path corrects the fields that the copies act on (``outstanding``, ``slot``, ``words_minus_one`` and the double-error flag of the descriptor, the slot and double-error flag of a release) and registers them with even parity over the whole field word. The register is loaded every clock from its stream, which holds its word until it is taken, so the fields follow their stream word a clock later and a copy takes a word only in the second clock it is offered. A copy that finds the parity wrong leaves the word for a clock, after which the register holds the fields again. The checked and searched bitmap word of an operation reaches the copies in the same way. A copy holds off the slot writes for a waiting SEND on the kind of the command (its double-error flag and ``outstanding``) without the parity check, which keeps the wide parity off the path to the write ring. A wrong kind only holds off or lets through the slot writes of one clock, and the SEND itself starts only on a word that checks.

Slot allocation
---------------

The bitmap holds 1,024 words of 32 slots, each word with (39,32) check bits. A set bit marks an allocated slot, so the zero codeword marks 32 free slots and the walk after a core reset writes zero codewords (1,024 core clocks). The allocator keeps a queue of four free slots offered to the packetizer. Whenever the queue has room, it reads the bitmap word at a scan pointer, sets the lowest clear bit and appends that slot. The pointer stays on a word until the word is read full, and then moves to the next word, wrapping after word 1,023. Slots are offered only once the SRAM is initialised. SLOTS_IN_USE counts every allocated slot, including the four slots waiting in the queue and the slot that the packetizer holds in its input register, so it reads 5 when no traffic is queued.

FREE, release, allocation and the bitmap scrub are operations of one path, in that order of priority. An operation takes six core clocks, each step in its own clock: issue of the read address, the read, the EBR output register, the check, the decision and the write. In the check clock the data path corrects the word and, on the word as read, computes the syndrome class, the lowest clear bit, the full flag and the bit of the slot to be freed, and registers these results for the copies. The results are used only for a word without error. Every change of a word updates its check bits from the changed bit.

The path holds one operation at a time, and the next operation is issued in the clock after the write. Its read therefore sees the written word, which resolves the read-modify-write hazard on a bitmap word by a stall and without a bypass. The path has 13.3 M operations a second, against about 2.5 M at full rate (an allocation and a FREE for each of 1.18 M packets a second, and the scrub).

A word read with a single error is written back corrected, and its operation is repeated once on the corrected word. A word that shows an error again, or a double error, is left alone: a FREE or release of one of its slots is dropped, and the allocator moves past it. A FREE or release of a clear bit is a slot accounting error. It changes nothing and is reported with memory number 3.

The 512-bit summary of free words that the architecture names (Data path, buffer manager and SRAM) is not kept, because the scan almost always finds a free slot in the word it reads. The pointer moves forward through the bitmap, so a word is read again by the allocator only after 32,768 further allocations (28 ms at 1.18 M slots a second), while a slot is held for one round trip and its resends (100 us, a few milliseconds after a loss). With U slots allocated, at most U/32 words are full, so an allocation reads at most U/32 + 1 words, at six clocks a word when no FREE or release comes between. At the full-rate figure of about 6,200 slots in use this is 195 reads (14.6 us), and with the bitmap full but for one word it is 1,024 reads (77 us). The queue of four slots covers 3.4 us of full-rate demand (one slot every 68 core clocks). During a longer scan the free slot stream is not valid, and the packetizer keeps its open slots and waits. Fragments then wait in the link FIFOs, and link credit holds the front-end boards, so nothing is lost.

The bitmap is scrubbed by one read every 512 core clocks, so a pass takes 6.6 ms.

Slot writes
-----------

Consecutive words of one slot are gathered into one write command. For every word taken, the data path corrects its address and registers the codeword of the address that follows it. The next word continues the command when its address codeword equals that register, which a codeword with an error never does. The register holds a codeword with a nonzero reserved field, which no slot address has, after the last word of a slot and after a word whose address has a double error, so no word can continue them. A command is also closed by three idle core clocks, or by a SEND that is ready to be taken, and slot writes are held off while a SEND waits for the open command to close, so that the SEND's read command lands after it.

The first address of the open command is corrected again in every clock, into a register of its own, and the entry of a command that closes is encoded from that register in the next clock. The register holds the entry check bits of the corrected address and ``discard`` bit as well, so an upset in it is a correctable error of the entry. The ring word register is loaded in every clock, because the ring is written only in the clock after a word is taken. A command whose first address has a double error is written to the ring with its ``discard`` bit set: the sram side takes its ring words and confirms them without a command at the pins, so the ring stays in step and no word is written to a wrong address.

Records
-------

A record is built in one of four regions of the read buffer, 64 words each, and sent from there. Word 0 of a region is the record head, words 1 to 3 are the header words and words 4 to 35 the payload words. The regions are used in order, and each copy keeps the payload word count (0 for a control frame) and the receiving port of every region.

A SEND is taken when a region is free, no write command is open and the command ring has room. The read command of the slot's words for that region is encoded in the clock after and written into the command ring in the clock after that, like every command. In the next four clocks the data path builds the record head and the three header words from the descriptor, the send word and the own node id, one word a clock, and writes each word into the region in the clock after. The third header word is written with a zero age, and the region keeps the arrival time of the send word as an (18,12) codeword. The command is taken from its stream in the last of these clocks. A control frame is built in the same way from its three header words, with a head of kind CONTROL, and DATA records and control frames take turns when both wait. A descriptor or send word with any error gives every header word of its record a double error, so the port drops the frame and the tag engine sends it again. The fields on which the copies act are corrected, so a single error does not change where the slot goes or what the copies count.

The oldest region is sent once its words are in place: at once for a control frame, and for a DATA record once the sram side has confirmed its read command. The sram side counts confirmed read commands (modulo 8) and each copy compares the synchronized count with the number of DATA records it has started. A DATA record goes to the port that is up, enabled, ready and holds the fewest words, among ports holding at most 36 words. A control frame goes to its own port when that port is eligible, otherwise to the least filled eligible port. The copies read the region one word a clock, and the word leaves the EBR output register as ``record_data`` two clocks after its read. When the third header word of a DATA record is read for the port FIFO, the data path adds the age (the time base, synchronized and voted in each copy, minus the arrival time) and the matching change of its check bits, so the age counts the wait for a port. An arrival time with a double error gives that word a double error. The record is committed in the clock after its last word, or aborted if its port was not ready in any clock from the start of its read to the commit, which is the case when a reset of either side empties the port FIFO. A region is free again once its last word has been read, and the next record starts after the commit or abort. Header writes take the read buffer port before record reads.

A command with a double error in its descriptor is dropped and reported, because neither its slot nor its kind can be trusted.

SRAM controller
---------------

The controller issues one command a clock at full rate, using explicit addresses (``sram_adv_ld`` low) with the clock enable always asserted and ``sram_oe_n`` low while out of reset. After every burst it leaves two clocks deselected, so a read never meets the write data of an earlier command and the bus has a turnaround margin. Its choice in the idle clock is, in order: the restart after an sram reset, the power-on walk, a pending scrub write-back, the move of the scrub position, a due scrub burst, and the next command of the ring. The address register is loaded in every idle clock with the address that the choice would use, and the SRAM ignores the address in a deselected clock.

The command ring is read at the issue pointer in every sram clock. The data path registers the entry and its syndrome, corrects it and registers the decoded fields with their parity in the next clock, and each copy registers the fields once more. A command is taken only when five clocks have passed since the issue pointer last moved, and when two registered compares before the clock of the choice have shown the entry behind the synchronized head. The second condition makes sure that the entry in the copies' registers was read at least 12.5 ns after the core clock edge that wrote it (one core clock from the write to the published head, and the read no earlier than the sram edge that first samples the head), because the EBR leaves a read in the clock of the write undefined. The five clocks keep a compare made with an earlier issue pointer from being used. Each copy registers the choice with the entry, a clock ahead of the idle clock that acts on it. The registered choice also requires that no earlier choice of the idle clock can be pending then, so it needs no priority of its own: a scrub write-back and the move of the scrub position are set only while the scrub burst returns, the scrub timer is checked a clock ahead, and a restart or a take reloads the five-clock count. A read burst of n words therefore occupies n + 2 sram clocks, or 6 when n is below 4.

A write burst starts with one lead clock. The write ring words are fetched two clocks ahead of their commands, checked in one clock and corrected on their way into the DQ register, so a write burst of n words occupies n + 3 sram clocks, or 6 when n is below 3. A burst of a full slot (32 words) uses 35 clocks, against 5.38 Gb/s of SRAM capacity at 70 % in the architecture's budget.

Every word read from the SRAM is checked in one clock and corrected in the next. A single error is corrected on its way to the read buffer and reported with its address. A double error is passed on with its check bits. Each returned word carries its word index and read buffer region through the return pipeline and is written to word 4 + index of the region. A read command is confirmed together with the write of its last word. A read is confirmed at least three clocks away from any write confirmation, so the count of confirmed commands moves one step a clock and is published as a Gray code without a stepping register. The count of confirmed write ring words jumps by a burst and is published through a pointer that follows it one step a clock. Each copy compares its own registers of the pointer and of the count, the count a clock old, so the step needs no vote and never takes the pointer past the count.

The scrub reads one burst of 32 words every 4,096 sram clocks, so the whole SRAM is read in 1.12 s. The first word of a burst with a single error is written back corrected from the write-back register, which holds the word's index in the burst. Further corrected words of the same burst are reported and left to the next pass. The scrub position moves to the next burst after the write-back. The scrub burst, its returns and its write-back are never interleaved with functional accesses, so no functional write can come between a scrub read and its write-back.

.. list-table:: SRAM timing seen from the controller registers (assumed figures of the SRAM clock budget in the pins and clocks section)
   :header-rows: 1

   * - Figure
     - Value
   * - command register to pin register
     - 1 sram clock (``nic_io_sram``)
   * - read word in the DQ input register
     - from the 4th edge after the command register is loaded (pipelined SRAM, 2 clocks, assumed)
   * - write word in the DQ output register
     - 2 edges after its command register, with its output enable (assumed)
   * - write confirmed
     - 7 edges after the command of the last word of the burst, after the SRAM has taken the word
   * - read confirmed
     - 8 edges after the command of the last word of the burst, with the write of that word into the read buffer
   * - read command after a write of the same word
     - at least 3 clocks later (2 deselected clocks)

Resets
------

A core reset resets both halves, because the sram side takes a synchronized copy of it (``rst_ring``, three chains of ``nic_reset_sync``) for its ring pointers and its data path. The SRAM contents stay, no longer referenced. A write whose command has reached the pin registers when the core reset takes the controller is completed with the zero codeword and its output enable, so the SRAM never takes a write from a floating bus. An sram reset alone keeps every core-side state, the write and command rings, the confirmation pointers and the read buffer. The sram side drops the bursts in flight and restarts at the oldest command that was not confirmed, so unconfirmed writes are written again and lost reads are read again into their region. No record is cut by an sram reset, because a record starts only after its read is confirmed. The sram side takes ``rst_sram`` and ``rst_ring`` synchronously, so a read confirmed to the core side is always kept. The power-on walk writes zero codewords to every SRAM word (1,048,576 sram clocks, 8.74 ms) after ``rst_por`` only. While the sram domain is in reset, the pin registers of ``nic_io_sram`` hold the SRAM deselected.

Memories
--------

.. list-table:: Memories of the unit
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
     - Clocks
   * - slot bitmap
     - 1,024 x 39
     - 3, 1K x 18
     - core
   * - write ring
     - 512 x 72
     - 2, 512 x 36
     - write core, read sram
   * - command ring
     - 32 x 37 ((30,7) code), 36 bits stored
     - 1, 512 x 36, output register
     - write core, read sram
   * - read buffer
     - 4 regions of 64 x 72 (256 of 1,024 words used)
     - 4, 1K x 18, true dual port, output register
     - port A written in sram clock, port B written and read in core clock
   * - total
     -
     - 10
     -

The reserved data bit of a command entry is zero in every entry. It is covered by the check bits but not stored, and is put back as zero on reading.

Protected state
---------------

Triplicated with voted feedback (``copy_a``, ``copy_b``, ``copy_c`` of ``nic_buffer_manager_copy`` and of ``nic_sram_ctrl_copy``): the bitmap walk, the scan and scrub pointers and the scrub timer of the bitmap, the pointers of the offer queue, the operation path, SLOTS_IN_USE, the open write command, the ring heads, the region pointers, the word counts and ports of the regions, the count of started DATA records, the build and send state of the records, the SRAM burst state machine and address, the issue and confirmation pointers, the scrub timer, position and write-back index of the SRAM, and the initialised flag. Registers that are loaded afresh every clock or shift a delay line are triplicated without a vote of their own: the memory port controls, the room flags, the published Gray pointers, the pin values, the delay lines of reads and writes in flight, each copy's register of the command entry with its registered choice, its registers of the confirmed write count and the published pointer, and its flag of the last word of a burst. An upset in one of them reaches only its own copy's decisions for a few clocks and is outvoted where it meets voted state, a memory port or a pin.

Each copy synchronizes the other side's Gray pointers itself and votes them, and takes the valid, ready, level and port signals of its own copy of the neighbouring units. Each copy checks the parity of the decoded field registers and compares the write address codeword itself. Each copy registers the parity of its own voted state, and a copy whose parity differs from the majority reports a voter disagreement on its ``voter_upset`` bit. The memory ports and the data path take the vote of the three copies, and the pin registers of ``nic_io_sram`` vote at the pad.

Data words are codewords and are stored once: slot words, ring and buffer words, command entries, the offered slots, the header words, the bitmap word being changed, the expected address and the write-back word. The decoded field registers are protected by their parity and their reload.

Upset reports
-------------

.. list-table:: Upset reports
   :header-rows: 1

   * - Output
     - Unit
     - Memory
     - Address
   * - ``upset``
     - buffer manager
     - 0 slot bitmap, 3 slot accounting error (FREE or release of a free slot), 4 streams received (descriptor, send word, release, write address)
     - bitmap word, or slot for memory 3
   * - ``sram_upset``
     - SRAM controller when ``sram_upset_controller`` is set, otherwise buffer manager
     - 0 SRAM, 1 write ring, 5 command ring
     - SRAM word address, ring position or command entry

Read buffer words are not checked in the unit. They keep the check bits of the SRAM read corrector, and the port's checker corrects and reports them. The report registers are single, not triplicated. The events of both halves are registered with their syndromes a clock before the report, so that the decisions of the copies stay off the report path. An upset in one of them can lose or forge one report, and never changes data.

Verification
------------

``tb/unit/buf/run.sh`` lints the unit in Verilator (``-Wall``), Icarus and slang and runs the smoke test ``tb_nic_buf`` in Verilator, which drives ``nic_buf`` through ``nic_io_sram`` and a cycle model of the SRAM (``tb/unit/buf/zbt_sram.sv``). The three copies of the core reset are released a clock apart at the start, and those of one sram reset later on. The test waits for the power-on walk, flips one bit of bitmap word 0 so that an offered slot shows free, holds 70 slots at once so that the allocator moves past full words, releases them, and flips one bit of the slot count in ``copy_b``. It then sends 160 slots of 1 to 32 words written in one to three runs, 40 of them twice, with control frames, releases and FREEs, one write address with a single error, one with a double error and one with three flipped bits whose odd syndrome names no column, which must be reported as uncorrectable, four sram resets (three at fixed points of the traffic, one in a write burst), one SRAM word with a single error before its send, a flip of the decoded slot of a FREE while the copies could take it, one scrub correction with three flipped bits of the same form in another word of that burst, which the scrub must report as uncorrectable, one double FREE, four two-clock flushes of a port FIFO inside the gaps of header builds, whose records must be aborted, and 40 us with every port down, after which the age of every DATA record must be its time since arrival. It ends with a core reset in a write burst and one slot sent through the restarted unit. It checks every record word against a reference built from the formats section, every command entry taken by the sram side against the entry written, the SRAM model's timing and bus rules (including a driven bus under every write outside an sram reset), the upset reports, the voter disagreements (exactly one, in ``copy_b``) and SLOTS_IN_USE. ``tb/unit/buf/plant.sh`` plants twenty-one faults in copies of the RTL and requires the run to fail on each. ``runs/buf/take_check.ys`` proves by induction, for one sram copy without upsets and with every input free, that a registered take never meets an earlier choice of the idle clock and that the registered end of a burst matches its length. The results are in ``runs/buf``.
