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

A set bit in the bitmap marks an allocated slot, so the zero codeword marks 64 free slots and the walk after a core reset writes zero codewords. The summary holds one bit for each bitmap word that has a free slot. The allocator keeps one slot offered. When it is taken, the allocator looks at 16 summary bits at a time from a rotating group pointer, reads the first word with a free slot, sets its lowest clear bit and offers that slot. FREE, release, allocation and the bitmap scrub are operations of one path: read, wait, decide and write, five core clocks each, one at a time. Every change of a word updates its check bits from the changed bit, and a word read with a single error is written back corrected. A FREE of a clear bit and an allocation from a word that the summary called free but that is full are slot accounting errors. They change nothing and are reported with memory number 3. Slots are offered only once the SRAM is initialised.

Slot writes
-----------

Consecutive words of one slot are gathered into one write command. A command is closed by a word that does not follow the previous one, by the end of a slot, by three idle core clocks, or by a SEND that is ready to be taken. Slot writes are held off while a SEND waits for the open command to close, so that the SEND's read command lands after it.

Records
-------

A SEND places a read command of the slot's words in the command ring and its two codewords in a queue of four sends. The record of the queue head goes to the port that is up, enabled, ready and holds the fewest words, among ports holding at most 36 words. It is written as the record head, the three header words and the payload words in the order in which the read buffer delivers them, and is committed after its last word, or aborted if the port FIFO refused a word. The record head and header words are each encoded in the clock in which the descriptor and send word are decoded, into the record register. A descriptor or send word with a double error in the queue gives header words with a double error, so the port drops the frame. Payload words are corrected and keep their corrected check bits. DATA records and control frames take turns. A control frame goes to its own port when that port is eligible, otherwise to the least filled eligible port.

A command with a double error in its descriptor or send word is dropped and reported, because neither its slot nor its kind can be trusted.

SRAM controller
---------------

The controller issues one command a clock at full rate, using explicit addresses (``sram_adv_ld`` low) with the clock enable always asserted and ``sram_oe_n`` low while out of reset. After every burst it leaves two clocks deselected, so a read never meets the write data of an earlier command and the bus has a turnaround margin. Its choice in the idle clock is, in order: the restart after an sram reset, the power-on walk, a pending scrub write-back, a due scrub burst, and the next command of the ring. A read command waits while the read buffer holds more than 448 words.

Every word read from the SRAM is decoded. A single error is corrected on its way to the read buffer and reported with its address. A double error is passed on with its check bits. Write ring words are corrected on their way to the pins.

The scrub reads one burst of 32 words every 3,840 sram clocks (32 us), so the whole SRAM is read in 1.05 s. A word with a single error is written back corrected from a queue of two write-backs. The scrub burst, its returns and its write-backs are never interleaved with functional accesses, so no functional write can come between a scrub read and its write-back. Further corrected words of the same burst are reported and left to the next pass.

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
     - 7 edges after the last command of the burst, after the SRAM has taken the word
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
     - 32 x 37 ((30,7) code), three replicas
     - none, distributed RAM read without a clock, one replica for each sram copy
     - write core, read sram
   * - total
     -
     - 6
     -

Protected state
---------------

Triplicated with voted feedback (``copy_a``, ``copy_b``, ``copy_c`` of ``nic_buffer_manager_copy`` and of ``nic_sram_ctrl_copy``): the bitmap summary, the bitmap walk, the operation path and its pending FREE and release, the offered-slot flag, the rotating search group, the scrub timer and position of the bitmap, SLOTS_IN_USE, the open write command, the ring heads, the queue of sends, the record state and port choice, the SRAM burst state machine, the issue and confirmation pointers, the scrub timer and position of the SRAM, the write-back queue addresses, the delay lines of reads and writes in flight, the pin values and the initialised flag. Each copy synchronizes the other side's Gray pointers itself and votes them. Each copy takes the valid, ready, level and port signals of its own copy of the neighbouring units, because those are combinational in the neighbours' copies. Each copy decodes the words on which it decides (bitmap words, stream codewords, its own replica of the command entry, its own register of the read word for the scrub check) and takes its own chain of the ring reset. The memory ports and the data path take the vote of the three copies, and the pin registers of ``nic_io_sram`` vote at the pad.

Data words are codewords: slot words, ring and buffer words, the offered slot, the queued descriptor and send word, the record register and the write-back words.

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
     - 0 slot bitmap, 2 read buffer, 3 slot accounting error, 4 streams received
     - bitmap word, or slot for memory 3
   * - ``sram_upset``
     - SRAM controller when ``sram_upset_controller`` is set, otherwise buffer manager
     - 0 SRAM, 1 write ring, 5 command ring
     - SRAM word address, ring position or command entry

The report registers are single, not triplicated. An upset in one of them can lose or forge one report, and never changes data.

Verification
------------

``tb/unit/buf/run.sh`` lints the unit in Verilator (``-Wall``), Icarus and slang and runs the smoke test ``tb_nic_buf`` in Verilator, which drives ``nic_buf`` through ``nic_io_sram`` and a cycle model of the SRAM (``tb/unit/buf/zbt_sram.sv``). The test waits for the power-on walk, then sends 160 slots of 1 to 32 words written in one to three runs, 40 of them twice, with control frames, releases and FREEs, three sram resets in the middle of write and read bursts, one SRAM word with a single error before its send, one scrub correction and one double FREE. It checks every record word against a reference built from the formats section, the SRAM model's timing and bus rules, the upset reports and SLOTS_IN_USE. ``tb/unit/buf/plant.sh`` plants six faults in copies of the RTL and requires the run to fail on each. The results are in ``runs/buf``.
