Buffer manager and SRAM controller
==================================

The unit ``nic_buf`` is built from two halves. ``nic_buffer_manager`` runs on the core clock and owns the slot bitmap, the slot writes, the send and free commands and the records to the ports. ``nic_sram_ctrl`` runs on the sram clock and owns the SRAM bus. The halves meet in three memories: the write ring and the command ring, written by the core side and read by the sram side, and the read buffer, written by the sram side and read by the core side.

Every SRAM access of the core side is a command in the command ring, in the order in which the core side accepted the slot writes and the SENDs. A write command names a run of consecutive SRAM words whose data words wait in the write ring, and a read command names the words of one slot. The sram side executes the commands strictly in ring order. A SEND is therefore read after every write of its slot, and a slot that a FREE has released can be written again only by commands that come after every read of it. The sram side confirms a write command once its last data word has been driven on the bus, and a read command once its last word is committed in the read buffer. The core side reuses ring space only behind the confirmation pointers.

Ports
-----

Every stream carries three copies of valid and ready, one per copy of the unit on either side, and a single codeword.

.. list-table:: ``nic_buf`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``clk_core``, ``rst_core``
     - in
     - core
     - core clock and reset
   * - ``clk_sram``, ``rst_sram``
     - in
     - sram
     - sram clock and reset
   * - ``rst_por``
     - in
     - sram
     - power-on reset, released synchronously to ``clk_sram``, clears the initialised flag
   * - ``node_id``, ``port_enable``, ``port_up``
     - in
     - core, three copies
     - own node id, PORT_ENABLE, port up from each Ethernet port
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

Slot allocation
---------------

A set bit in the bitmap marks an allocated slot, so the zero codeword marks 64 free slots and the walk after a core reset writes zero codewords. The allocator keeps a queue of four free slots offered to the packetizer. Whenever the queue has room, it reads the bitmap word at a scan pointer, sets the lowest clear bit and appends that slot. The pointer stays on a word until the word is read full, and then moves to the next word, wrapping after word 511. Slots are offered only once the SRAM is initialised. SLOTS_IN_USE counts every allocated slot, including the slots waiting in the queue.

FREE, release, allocation and the bitmap scrub are operations of one path, in that order of priority. An operation takes six core clocks, each step in its own clock: issue of the read address, the read, the EBR output register, the check, the decision and the write. In the check clock each copy computes the syndrome of the word and, on the word as read, the lowest clear bit, the full flag and the bit of the slot to be freed. These results are used only for a word without error. The data path corrects the word in the same clock and holds it for the write. Every change of a word updates its check bits from the changed bit.

The path holds one operation at a time, and the next operation is issued in the clock after the write. Its read therefore sees the written word, which resolves the read-modify-write hazard on a bitmap word by a stall and without a bypass. The path has 13.3 M operations a second, against about 2.5 M at full rate (an allocation and a FREE for each of 1.18 M packets a second, and the scrub).

A word read with a single error is written back corrected, and its operation is repeated on the corrected word. A word with a double error is left alone: a FREE or release of one of its slots is dropped, and the allocator moves past it. A FREE or release of a clear bit is a slot accounting error. It changes nothing and is reported with memory number 3.

The 512-bit summary of free words that the architecture names (Data path, buffer manager and SRAM) is not kept. Held in flip-flops as three voted copies with a search, it took about 5,000 LUT4 a copy and the longest core path of the unit (``runs/buf``), while the scan almost always finds a free slot in the first word it reads. The pointer moves forward through the bitmap, so a word is read again by the allocator only after 32,768 further allocations (28 ms at 1.18 M slots a second), while a slot is held for one round trip and its resends (100 us, a few milliseconds after a loss). The word ahead of the pointer is therefore nearly empty, and one read finds a slot except once in 64 allocations, when the pointer moves on.

The worst case is bounded by the number of full words. With U slots allocated, at most U/64 words are full, so an allocation reads at most U/64 + 1 words, at six clocks a word when no FREE or release comes between. At the full-rate figure of about 6,200 slots in use this is 97 reads (7.3 us), and with the bitmap full but for one word it is 512 reads (38 us). The queue of four slots covers 3.4 us of full-rate demand (one slot every 68 core clocks). During a longer scan the free slot stream is not valid, and the packetizer keeps its open slots and waits. Fragments then wait in the link FIFOs, and link credit holds the front-end boards, so nothing is lost.

Slot writes
-----------

Consecutive words of one slot are gathered into one write command. A command is closed by a word that does not follow the previous one, by the end of a slot, by three idle core clocks, or by a SEND that is ready to be taken. Slot writes are held off while a SEND waits for the open command to close, so that the SEND's read command lands after it.

Records
-------

A SEND places a read command of the slot's words in the command ring and its two codewords in a queue of four sends. The record of the queue head goes to the port that is up, enabled, ready and holds the fewest words, among ports holding at most 36 words. It is written as the record head, the three header words and the payload words in the order in which the read buffer delivers them, and is committed after its last word, or aborted if the port FIFO refused a word. The descriptor and send word of the queue head are decoded into registers in the clock after the head moves or is loaded, and a record starts no earlier than the clock after. The header word that follows the voted record state is encoded ahead of the decision and loaded into the record register. A descriptor or send word with a double error in the queue gives header words with a double error, so the port drops the frame. Payload words are corrected and keep their corrected check bits. DATA records and control frames take turns. A control frame goes to its own port when that port is eligible, otherwise to the least filled eligible port.

A command with a double error in its descriptor or send word is dropped and reported, because neither its slot nor its kind can be trusted.

SRAM controller
---------------

The controller issues one command a clock at full rate, using explicit addresses (``sram_adv_ld`` low) with the clock enable always asserted and ``sram_oe_n`` low while out of reset. After every burst it leaves two clocks deselected, so a read never meets the write data of an earlier command and the bus has a turnaround margin. Its choice in the idle clock is, in order: the restart after an sram reset, the power-on walk, a pending scrub write-back, the move of the scrub position, a due scrub burst, and the next command of the ring. A read command waits while the read buffer holds more than 448 words.

The command ring is read at the issue pointer in every sram clock, and each copy decodes the entry into its own registers, three clocks after the issue pointer moves. A command is taken only when three clocks have passed since the pointer last moved, and when the synchronized head has shown the entry for two clocks. The second condition discards the ring read in the clock of the entry's write, which the EBR leaves undefined. A read burst of n words therefore occupies n + 2 sram clocks, and a single-word burst waits one more clock for the next entry.

A write burst starts with one lead clock. The write ring words are fetched two clocks ahead of their commands, and each word is corrected and registered before the choice of the DQ word, so a write burst of n words occupies n + 3 sram clocks. A burst of a full slot (32 words) uses 35 clocks, against 5.38 Gb/s of SRAM capacity at 70 % in the architecture's budget.

Every word read from the SRAM is decoded. A single error is corrected on its way to the read buffer and reported with its address. A double error is passed on with its check bits. Write ring words are corrected on their way to the pins.

The scrub reads one burst of 32 words every 3,840 sram clocks (32 us), so the whole SRAM is read in 1.05 s. A word with a single error is written back corrected from a queue of two write-backs, which hold the word's index in the burst. The scrub position moves to the next burst after the write-backs. The scrub burst, its returns and its write-backs are never interleaved with functional accesses, so no functional write can come between a scrub read and its write-back. Further corrected words of the same burst are reported and left to the next pass.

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
   * - read command after a write of the same word
     - at least 3 clocks later (2 deselected clocks)

Resets
------

A core reset resets both halves, because the sram side takes a synchronized copy of it (``rst_ring``, three chains) for its ring pointers, and the read buffer takes the core reset on both sides. The SRAM contents stay, no longer referenced. An sram reset alone keeps every core-side state, the write and command rings, the confirmation pointers and the committed words of the read buffer. The sram side aborts the read burst it was committing, and restarts at the oldest command that was not confirmed, so unconfirmed writes are written again and lost reads are read again. No record is aborted by an sram reset, because a record receives only committed read bursts. The sram side takes ``rst_sram`` and ``rst_ring`` synchronously, so a completion seen by the read buffer is always seen by the confirmation pointer. The power-on walk writes zero codewords to every SRAM word (1,048,576 sram clocks, 8.74 ms) after ``rst_por`` only. While the sram domain is in reset, the pin registers of ``nic_io_sram`` hold the SRAM deselected.

Memories
--------

.. list-table:: Memories of the unit
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
     - Clocks
   * - slot bitmap
     - 512 x 72
     - 2, 512 x 36
     - core
   * - write ring
     - 512 x 72
     - 2, 512 x 36
     - write core, read sram
   * - read buffer
     - 512 x 72
     - 2, 512 x 36 (``dc_fifo`` with commit)
     - write sram, read core
   * - command ring
     - 32 x 37 ((30,7) code), 33 bits stored
     - 1, 512 x 36, output register
     - write core, read sram
   * - total
     -
     - 7
     -

The four reserved data bits of a command entry are zero in every entry. They are covered by the check bits but not stored, and are put back as zeros on reading.

Protected state
---------------

Triplicated with voted feedback (``copy_a``, ``copy_b``, ``copy_c`` of ``nic_buffer_manager_copy`` and of ``nic_sram_ctrl_copy``): the bitmap walk, the scan pointer, the pointers of the offer queue, the operation path with its check results and its pending FREE and release, the scrub timer and position of the bitmap, SLOTS_IN_USE, the open write command, the ring heads and their room flags, the queue of sends, the record state and port choice, the SRAM burst state machine, the issue and confirmation pointers, the scrub timer, position and write-back indexes of the SRAM, the delay lines of reads and writes in flight, the pin values and the initialised flag. Each copy synchronizes the other side's Gray pointers itself and votes them. Each copy takes the valid, ready, level and port signals of its own copy of the neighbouring units, because those are combinational in the neighbours' copies. Each copy decodes the words on which it decides (bitmap words, stream codewords, the command entry, its own register of the read word for the scrub check) into its own registers or logic, and takes its own chain of the ring reset. The memory ports and the data path take the vote of the three copies, and the pin registers of ``nic_io_sram`` vote at the pad.

Data words are codewords and are stored once: slot words, ring and buffer words, command entries, the offered slots, the queued descriptor and send word, the record register, the held bitmap word and the write-back words. The decoded header fields and the registered ring word are data path registers, not triplicated, and an upset in one of them reaches only the word on its way.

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
     - 0 slot bitmap, 2 read buffer, 3 slot accounting error (FREE or release of a free slot), 4 streams received
     - bitmap word, or slot for memory 3
   * - ``sram_upset``
     - SRAM controller when ``sram_upset_controller`` is set, otherwise buffer manager
     - 0 SRAM, 1 write ring, 5 command ring
     - SRAM word address, ring position or command entry

The report registers are single, not triplicated. An upset in one of them can lose or forge one report, and never changes data. A command ring error is reported one clock after the decision that found it.

Verification
------------

``tb/unit/buf/run.sh`` lints the unit in Verilator (``-Wall``), Icarus and slang and runs the smoke test ``tb_nic_buf`` in Verilator, which drives ``nic_buf`` through ``nic_io_sram`` and a cycle model of the SRAM (``tb/unit/buf/zbt_sram.sv``). The test waits for the power-on walk, flips one bit of a free slot in bitmap word 0, holds 70 slots at once so that the allocator moves past a full word, and releases them. It then sends 160 slots of 1 to 32 words written in one to three runs, 40 of them twice, with control frames, releases and FREEs, four sram resets (three at fixed points of the traffic, one in a write burst), one SRAM word with a single error before its send, one scrub correction and one double FREE. It checks every record word against a reference built from the formats section, the SRAM model's timing and bus rules, the upset reports (exactly one for the bitmap word) and SLOTS_IN_USE. ``tb/unit/buf/plant.sh`` plants twelve faults in copies of the RTL and requires the run to fail on each. The results are in ``runs/buf``.
