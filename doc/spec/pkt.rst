Packetizer and destination scheduler
====================================

The unit ``nic_packetizer`` runs on the core clock. It packs the committed fragments of the eight links into SRAM slots, queues each closed slot on the list of its destination, and hands the slots to the tag engine as ALLOC requests, serving the destinations that can send in round-robin order. It keeps the sending half of every pair (session, sequence number, credit limit, link state and probe timing) in the destination table.

The unit is built from three copies of ``nic_packetizer_copy``, which hold the state machines, pointers, counters and per-link flags, and one data path, which holds every data word as a codeword. Every column of the project's codes has odd weight, so a single error makes the parity of the whole codeword odd. Each copy computes that parity for itself and decides on the stored bits of a word only when it is even. A data path register that holds a word reloads it through a corrector every clock, so a single error in it lasts one clock, and a decision that reads the word waits for that clock. A syndrome that is nonzero and names no column is a double error, whatever its weight. The data path registers the syndromes, and the copies take them a clock later to report a double error and, for the stream and assignment words, to drop the word. A corrector that finds an odd syndrome naming no column (three or more flipped bits) also flips the first check bit, so the word is even from the next clock on and is handled as a double error, and a register word of that kind is reported once, in its first clock. A codeword that the data path builds takes its fields from corrector outputs or from voted copy registers, so an upset on the way is corrected before the word is encoded.

Packing
-------

The packer serves the links that show a fragment in round-robin order and handles one fragment at a time. The header word of a fragment holds the event number in bits [31:0], the payload length in bytes in [47:32] and the arrival time in [59:48]. The arrival time is the tag engine's 12-bit microsecond time base as the link saw it when it committed the fragment, so it counts the fragment's wait in the link FIFO. The packer loads the fragment header word into the head register, and the data path reduces the corrected header to a (53,46) word that holds its length, its event's block (event number >> ASSIGN_BLOCK) and the error flags of the header. The block selects the assignment entry, and the entry names the destination when it is valid and its block tag (block >> 10) matches. A fragment without a matching entry stays at the head of its FIFO and the packer moves on to the next link. Once it has waited for CREDIT_WAIT it is read and dropped (FRAGMENTS_UNASSIGNED). Before the SRAM walk ends, a fragment of an assigned block waits for a slot, and an unassigned one is dropped after CREDIT_WAIT as at any other time.

Each link has one open slot. Its open flag is triplicated, and its fields are kept in the link table, one (21,15) codeword per field and link:

.. list-table:: Fields of the link table
   :header-rows: 1

   * - Field
     - Number
     - Content
   * - SLOT
     - 0
     - slot number of the open slot
   * - TIME
     - 1
     - arrival time of the first fragment in the slot, from its header
   * - DEST
     - 2
     - destination of the open slot
   * - COUNT
     - 3
     - fragments ended in the slot and words written
   * - WAIT
     - 4
     - time of the first failed lookup of the head fragment
   * - RESTRICT
     - 5
     - destination for which the link is restricted

The word address is the field number times 8 plus the link. While the header is decoded, the packer reads DEST, COUNT, RESTRICT and SLOT of its link on port A, and the current slot register of the data path takes the SLOT codeword. A field read with a single error is written back corrected and the fragment is picked again later.

The next fragment is looked up while the current one is written. Once the last chunk of a fragment is under way with at least five payload words to go, the packer picks the next link, loads and reduces its header, looks up its block and reads its four fields. SLOT goes to a second slot register of the data path, COUNT to a second fill and fragment count of the copies, because the current slot still uses both. When the current fragment ends, the looked-up one becomes current and is decided in the next clock, or as soon as its lookup is done. The five words make sure that the four reads are issued before the packer writes COUNT of the current link at the end of its fragment. The scan does not flush the looked-up link, a lookup is dropped when a flush of its link is already pending, and a field with a single error drops it as above.

The open slot is closed before the fragment is written when the fragment goes to another destination, or when it has at most 31 payload words and they do not fit with a chunk header in the words left. A chunk is a chunk header word and up to 31 payload words. The copies plan the length and offset of the next chunk from the header length and the payload words still to be packed. The data path encodes the event number of the corrected head register into a (72,64) codeword every clock and builds the chunk header by adding the codeword of the planned fields, which is possible because the code is linear. Payload words are passed from the fragment FIFO to the slot write stream with the check bits that the link made. A fragment longer than the room left fills the slot and continues in new slots. A slot with fewer than two words left is closed at once. The packer writes COUNT back when a fragment ends and before it asks for a close.

A new slot is taken from the buffer manager's free slot stream. Opening it writes TIME, SLOT and DEST. The TIME codeword is encoded in the data path from the arrival field of the corrected head register, so an upset of the head register is corrected before the field is encoded, and the time reaches the descriptor and the ALLOC request without being decoded again. The slot write stream carries the SRAM word address {slot, word} with (24,6) check bits, encoded from the corrected current slot register, and the word. Its output holds two words, so the packer moves one word a clock while the buffer manager takes them.

Port B of the link table belongs to the scan and to slot closes. The scan reads one field a clock over fields 0 to 5 of all links, a pass in 48 clocks (0.6 us). It writes back a field with a single error and decides from the clean ones:

* TIME of an open slot whose first fragment was committed by its link FLUSH_TIME or more microseconds ago asks for a close of that slot (flush);
* WAIT of a link whose head fragment is unassigned marks it late once CREDIT_WAIT has passed;
* RESTRICT releases the restriction of the link during a release pass (below).

A scan read becomes stale, and its decision and write-back are dropped, when port A writes the same word in the clock of the read or before the data is seen. A corrected word written back on port B gives way to a port A write of the same word in the same clock. The time base that the scan compares with is the tag engine's 12-bit microsecond count, synchronized and voted in each copy.

Packing rate
------------

Apart from its payload words, a fragment that was looked up ahead costs the packer three clocks: the end of the previous fragment, the decision and the chunk header, in which the header word also leaves the FIFO. A fragment that opens a slot spends three clocks on the TIME, SLOT and DEST writes instead of the chunk header clock, and the chunk header is written in the third of them. A fragment that was not looked up ahead (after an idle packer, or after a last chunk of fewer than five words) costs seven clocks more, ten in all: the end of the previous fragment, a clock to load the header and one to reduce it, six for the link table reads and the lookup, which run side by side and end with the decision, and the chunk header. A full slot is closed at the end of its last fragment, and a fragment for another destination closes the open slot first. The fields of the closed slot are read on port B of the link table while the path serves other operations, and the close then waits for the path behind the operation in progress and the table operations that come before closes. A slot costs the path a close and a SEND, 23 clocks together, and every acknowledgment of a DATA frame another table operation, so slots of one or two short fragments are limited by the path and not by the packer.

.. list-table:: Packing 192 fragments of 120 bytes from eight links (rate phase of ``tb_nic_packetizer``)
   :header-rows: 1

   * - Packer state
     - Clocks per fragment
   * - payload
     - 15.0
   * - end of fragment (waiting for the previous close included)
     - 1.8
   * - open
     - 2.1
   * - decision
     - 1.1
   * - close and close wait
     - 1.6
   * - chunk header and idle
     - 0.3
   * - total
     - 21.9

The rated point is a mean fragment of 120 bytes (15 payload words) from eight links at 2.4 Gb/s, 2.5 M fragments a second, which leaves 32 core clocks a fragment, and the links' peak leaves 22.7.

Descriptors and lists
---------------------

A closed slot becomes a descriptor in the pool of 2,048. A descriptor holds three (21,15) codewords: the slot number and the first-send time, moved as they are from SLOT and TIME of the link table, and the words minus one with the destination, encoded from the voted copy registers. The pool's link words chain the free descriptors and the list of each destination, and the destination entry holds the head, tail and length of its list. A fragment is started only while at least 24 descriptors are free, which covers the open slots and the slots of one fragment. The closing of a slot to a destination that cannot send, or whose list holds 256 or more descriptors, marks the link as restricted for that destination (RESTRICT) and sets the restricting bit of the destination entry. The link's next fragment for it is started only while more than 64 descriptors are free, or more than 512 when the list is at its cap, and otherwise waits at the head of the link FIFO (CAP_WAITS counts each wait once). When a destination with the restricting bit can send again with fewer than 256 queued, the bit is cleared and the path waits for one pass of the scan, which releases every link restricted for that destination.

A destination is ready when its link state is UP and its next sequence number is below its credit limit in serial order (24 bits). The ready ring is a FIFO of destinations that have queued slots and were ready when they were put in. A destination is in the ring at most once, which the ``in_ring`` bit of its entry records, so the ring never holds more than 1,024 entries. SEND takes the destination at the head of the ring. If it is still ready with a queued slot, its first descriptor becomes an ALLOC with the next sequence number, the entry's SYN and incarnation, and the descriptor goes back to the free chain. The destination is then put back at the tail if it can still send. A destination without credit leaves the ring and is put back at the tail when a credit update makes it ready, so every destination that can send gets one slot a round, including one that has just waited for credit.

The ALLOC request is the tag descriptor codeword (``outstanding`` set), encoded from the corrected working word and descriptor, and the first-send time with (18,12) check bits. ALLOC and RETIRE share the request stream, so a RETIRE always follows every ALLOC of its session. A RETIRE has ``outstanding`` clear, the destination and incarnation of the session that ends, and ``syn`` set for a pair restart and clear for a destination that is down.

Destination table path
----------------------

Every change to the destination table goes through one read-modify-write path, one operation at a time: read both words on port A into the working registers of the data path, decide on their stored bits in each copy, and write both words back from the working registers. Each copy registers the changes that it decides (a field set, cleared, incremented or taken from the credit word), and the data path applies the voted changes in the next clock to the corrected words, with the check bits updated from the change. The words are therefore never encoded again from decoded data. A decision waits a clock while a working word shows a single error, and a reader of the words waits a clock while a change is still to be applied. A double error is reported and the operation goes on with the stored bits. The comparisons of the words that take a carry chain (sequence number against credit limit, resend count against RESEND_LIMIT, the credit word against the credit limit, the probe and wait times, and the new incarnation of a pair event) are made in each copy in every clock in which the parities of the working words, the credit word and the pair word are even, and registered. They are valid from the next clock until a word is loaded or changed, so a decision waits one clock after the words are loaded and one after a change is applied. Each copy makes a decision as if it did not wait and puts back what the decision changed when a parity is odd, so the parity comes last in the decision logic. The operations are:

.. list-table:: Operations of the destination table path
   :header-rows: 1

   * - Operation
     - Source
     - Effect
   * - SEND
     - ready ring
     - ALLOC of the first queued slot, next sequence number + 1
   * - ENQUEUE
     - packer or flush
     - reads DEST, COUNT, SLOT and TIME of the link on port B of the link table, then links the closed slot to its destination's list. A slot for a destination that is down is released to the buffer manager (SLOTS_DROPPED_DOWN, FRAGMENTS_DROPPED_DOWN)
   * - EVENT
     - tag engine
     - acknowledged: SYN and the resend count cleared. Dropped: counted, and the destination is declared down if it is UP
   * - CREDIT
     - filter
     - the larger limit in serial order is kept, only when the update names the current session
   * - PAIR
     - filter
     - transport HELLO steps 1, 3, 4 and 5, and the answer to a probe event
   * - CHECK
     - destination walk
     - corrects the entry, declares it down after CREDIT_WAIT without credit, or sends a probe
   * - SCRUB
     - every 256 clocks
     - corrects one pool word, link word and ring word

The path alternates SEND with the other operations when both wait. Pair events, destination events, credit updates, walk checks, slot closes and scrubs are served in that order. A SEND takes 13 core clocks (16 when the ring head is not held), a table operation 8 to 10 without its HELLO or RETIRE, and a slot close 10. Three reads run ahead of the operation that needs them. The ring head is read whenever the path leaves the ring port alone and is held once it is clean, and a destination put into an empty ring is held at once. Only a write into an empty ring reaches the head entry, so a held head stays valid until a SEND takes it. The DEST, COUNT, SLOT and TIME fields of a closed slot are read on port B of the link table as soon as the close is pending, and a close is taken only once its destination is known. The packer picks no link with a close pending, so the fields cannot change before the close is taken. A SEND reads its head descriptor while the decision waits for its registered comparisons, and the read counts only if the second word was clean. ALLOC follows in the clock in which the descriptor is found clean, and FINISH waits only for changes of the link state, sequence number, credit limit, list length and the ring, wait and restriction flags. A read word with an error is written back corrected and read again, as in every other read of the path.

Declaring a destination down sets its link state to DOWN, walks its list and releases every queued slot to the buffer manager (SLOTS_DROPPED_DOWN), and sends RETIRE. A pair restart (HELLO step 1) drops the queued slots in the same way (SLOTS_DROPPED_RESTART), retires the old session if the pair was UP, raises the incarnation if the session was used, and restarts at sequence number 0 with SYN and a credit limit of 512. A HELLO answer to a pair in DOWN restarts it in the same way and brings it UP (step 5). An answer in SYNC that holds the current incarnation brings the pair UP and tells the filter with command 1 (step 4). A probe is answered with the incarnation and SYN as they are after the operation (step 3). Every raise of an incarnation is passed on as ``incarnation_used``, which the INCARNATION register follows.

The destination walk reads one entry on port B every 8 clocks, a pass in 102 us. A read of the entry that port A writes in the same clock is discarded and read again. The data path registers whether either word of the read has a nonzero syndrome, and the walk takes that flag a clock after the word, together with its own tests of the word, which it registers in the clock that the word arrives. An upset of the flag can only ask for a needless CHECK or leave an error for the next pass. The walk asks the path for CHECK when a word is not clean, when the entry has waited for credit for CREDIT_WAIT with slots queued, or when a pair in DOWN or SYNC is due for a probe. Probes run on a 64 us clock (the time base bit 5), every HELLO_PERIOD, doubling after every probe up to 64 x HELLO_PERIOD, and at most one every 320 clocks (4 us). After a core reset the packetizer counts QUIET_TIME on the time base, as the filter does, and sends no probe and holds every stream ready low meanwhile. When the quiet time ends, each copy takes INCARNATION + 1 (skipping 0), and a pass rewrites every destination entry in SYNC under that incarnation, one a clock (12.8 us). Every pair is then due for a probe, except the NIC's own node id. The incarnation of the pass is the first value of ``incarnation_used``, which is 0 before it.

Stream inputs
-------------

A word of the free slot, event, credit, pair or assignment stream is taken into a holding register of the data path. The event, credit, pair, range and node registers correct themselves every clock, and each copy checks the parity of the word before it starts an operation with it, two clocks after the word was taken, when its syndrome is registered. A word with a double error is reported and dropped. The data path reduces a checked ASSIGN range to a (72,64) word that holds the first block, the number of blocks (at most 1,024), the partly covered blocks at either end and the block tag of the first block. ASSIGN then writes every block that the range covers entirely, one a clock, and counts the partly covered blocks (ASSIGN_PARTIAL). The entry of each block is encoded into a register of the data path from the reduced word and the corrected node a clock before it is written, and a reduced word with a single error is reduced again before the next block.

Link credit
-----------

Link credit is held (three copies to every link) while traffic is disabled, during the initialisation walk, and while the count N exceeds SLOT_THRESHOLD. N is the number of queued slots of ready destinations, plus the open slots, plus the committed words of the eight fragment FIFOs divided by 32. The FIFO levels are added one link a clock, so the last term is at most 8 clocks old. Slots of destinations that cannot send are not counted, so a destination without credit never stops the links. READY_SLOTS is the first term.

Ports
-----

.. list-table:: nic_packetizer ports
   :header-rows: 1

   * - Port
     - Direction
     - Content
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core[2:0]``
     - in
     - core reset, one wire per copy (``copy_a`` takes bit 0), the data path takes the majority
   * - ``traffic_enable``, ``incarnation``, ``flush_time``, ``slot_threshold``, ``credit_wait``, ``assign_block``, ``resend_limit``, ``node_id``, ``hello_period``, ``quiet_time``
     - in, three copies
     - configuration registers
   * - ``time_gray``
     - in, three copies
     - tag engine time base, 12-bit Gray code in the tag clock
   * - ``fragment_valid``, ``fragment_ready``, ``fragment_data``, ``fragment_level``
     - in, out, in, in
     - fragment FIFO read side of each link, valid, ready and level per copy
   * - ``credit_hold``
     - out, three copies
     - link credit hold
   * - ``free_slot_valid``, ``free_slot_ready``, ``free_slot_data``
     - in, out, in
     - next free slot, (21,15) codeword
   * - ``write_valid``, ``write_ready``, ``write_address``, ``write_data``
     - out, in, out, out
     - slot write: (30,24) address codeword and 72-bit word
   * - ``release_valid``, ``release_ready``, ``release_data``
     - out, in, out
     - slot released before any send, (21,15) codeword
   * - ``request_valid``, ``request_ready``, ``request_descriptor``, ``request_time``
     - out, in, out, out
     - ALLOC and RETIRE to the tag engine: descriptor codeword and (18,12) first-send time
   * - ``event_valid``, ``event_ready``, ``event_data``
     - in, out, in
     - destination event, (22,16) codeword: destination in [9:0], event in [12:10]
   * - ``credit_valid``, ``credit_ready``, ``credit_data``
     - in, out, in
     - credit update, (53,46) codeword
   * - ``pair_valid``, ``pair_ready``, ``pair_data``
     - in, out, in
     - pair event, (43,36) codeword
   * - ``assign_valid``, ``assign_ready``, ``assign_range``, ``assign_node``
     - in, out, in, in
     - assignment: (72,64) range and (18,12) node
   * - ``hello_valid``, ``hello_ready``, ``hello_data``
     - out, in, out
     - HELLO request to the filter, (30,24) codeword
   * - ``busy``
     - out, three copies
     - initialisation walk running, every ready is low
   * - ``incarnation_used``
     - out, three copies
     - highest incarnation used for any pair
   * - ``count_increment``, ``ready_slots``
     - out, three copies
     - counter increments (5 bits each) and READY_SLOTS
   * - ``upset``
     - out, three copies
     - upset report: valid, double error, voter, memory, address, syndrome

Every stream has three valid and three ready bits, one for each copy, and one codeword. Each copy votes the other side's three bits. A ready is a register, and a stream input is taken into a holding register of the data path, so a ready stays high until a word is taken. The codeword of an output stream is defined only while its valid is high, because the release, request and HELLO registers follow their sources until their valid rises.

.. list-table:: Counter increments
   :header-rows: 1

   * - Index
     - Counter
   * - 0
     - DOWN_BY_RESENDS
   * - 1
     - DOWN_BY_CREDIT_WAIT
   * - 2
     - SLOTS_DROPPED_DOWN
   * - 3
     - FRAGMENTS_DROPPED_DOWN
   * - 4
     - FRAGMENTS_UNASSIGNED
   * - 5
     - ASSIGN_PARTIAL
   * - 6
     - CAP_WAITS
   * - 7
     - SLOTS_DROPPED_RESTART (queued slots dropped by a pair restart)
   * - 8, 9, 10
     - corrected errors, uncorrectable errors, voter disagreements

An increment is at most 16 (the fragments of one dropped slot, or the corrected errors of one clock), so 5 bits carry every increment.

Memories
--------

.. list-table:: Packetizer and scheduler memories
   :header-rows: 1

   * - Memory
     - Size
     - Contents
     - EBR and mode
     - Upset memory number
   * - destination table
     - 1,024 x 144
     - word 0: next sequence, credit limit, incarnation, SYN, link state, resend count. Word 1: list head, tail and length, in ring, waiting, wait start, probe time, back-off, restricting
     - 8, 1K x 18
     - 0 and 1
   * - descriptor pool
     - 2,048 x 63
     - slot, first-send time, words minus one with destination, three (21,15) codewords
     - 7, 2K x 9
     - 2
   * - descriptor links
     - 2,048 x 18
     - next descriptor, (18,12) code
     - 2, 2K x 9
     - 5
   * - assignment table
     - 1,024 x 43
     - valid, node, block tag, (43,36) code
     - 3, 1K x 18
     - 3
   * - ready ring
     - 1,024 x 18
     - destination, (18,12) code
     - 1, 1K x 18
     - 6
   * - link table
     - 56 x 21
     - seven fields of each link, (21,15) code
     - 2, 1K x 18
     - 7
   * - total
     -
     -
     - 23
     -

Every memory has its output register on (two-clock reads). The copies decide on the stored bits of a word whose parity is even. A pool, link, ring or assignment word with a single error is written back from the data path's corrector and read again, so no copy carries a decoder of a table word. A word of the link table, a link word of the pool, a ring word or an assignment word with three or more flipped bits is written back in the same way with its first check bit flipped, and it is read again as a double error. A word with a double error is reported and not written back. An assignment word with a double error matches no block, and the other words are used as stored. The pool word is checked once in the data path, a clock after the read, and the copies take the registered flags. Each copy chooses the upset to report and counts the errors, and the data path adds the memory, the address of the word as it was read, and the registered syndrome, two clocks after the word was checked. A report of words that were used names the first of them whose registered syndrome shows an error, and the working words of the destination path are used one at a time in the first clocks of a decision. The stream inputs and the head register report as memory 4, the link table and the current slot register as memory 7. The assignment table is scrubbed by its own walker, one word every 512 clocks (6.55 ms a pass), and a write-back of a scrub or lookup read is cancelled when an ASSIGN wrote the word after the read. The pool, link and ring words are scrubbed by SCRUB, one address every 256 clocks (6.55 ms). The destination table is scrubbed through the walk and CHECK (102 us), and the link table by its scan (0.6 us).

Protected state
---------------

Triplicated with voted feedback in ``copy_a``, ``copy_b`` and ``copy_c`` of ``nic_packetizer_copy``: the open, unassigned, late, restriction and cap-wait flags of each link and its fragment ready, the packer state with the fill, fragment count, destination and restriction of the current link, the lookahead stage with the link, fill and fragment count of the next one, the chunk in progress and the plan of the next chunk, the slot write buffer pointers, the link table scan and its stale flags, the stream holding flags and readies, the assignment port and ASSIGN writer, the path state with the registered comparisons of the working words, the free descriptor head and count with its threshold flags, the ring head and tail, READY_SLOTS, the pending slot closes, the destination walk, the scrub pointers, the probe clock and spacing, the highest incarnation, the held ring head, the close read ahead with its destination and step, the early descriptor read flag and the output valid flags. The memory port controls, the changes of the working words, the credit hold, the counter increments and the upset report are registers of each copy that are recomputed every clock from the voted state, so they have no voter of their own. The sum of the FIFO levels is voted state.

The data path holds, once: the head register, the codewords of its event number and its arrival field, the reduced header, the working destination words, the current slot and the slot of the looked-up link, the SLOT and TIME codewords of a closed slot, the stream holding registers, the reduced ASSIGN range and the next assignment entry, the slot write buffer and the request, release and HELLO output registers. Every one of them holds codewords. The data path also registers the syndromes of the words that the copies check by parity and the memory, address and syndrome fields of the upset report, which are diagnostic data and not triplicated. The memory ports, the data path controls and the changes of the working words take the vote of the three copies. Voter disagreements are reported for the packer and path states, the free descriptor head and count, the ring pointers, READY_SLOTS and the open slot flags.

Verification
------------

``tb/unit/pkt/run.sh`` lints the unit in Verilator (``-Wall``), Icarus and yosys read_slang and runs the smoke test ``tb_nic_packetizer`` in Verilator. The three copies leave reset one clock apart. The test checks the initialisation walk, the quiet time with INCARNATION written during it and the incarnation that the pairs take at its end, the probes of SYNC pairs and their spacing, answers that bring pairs up, packing of 320 fragments with one corrected header and a stalled write stream, the round-robin order over four destinations, the packing rate of 192 fragments of 120 bytes from all links at once (at most 24 clocks a fragment), the path rate of 192 more with an acknowledgment event for every ALLOC (at most 31 busy clocks a slot), a destination that runs out of credit and its credit updates, the resend limit with queued slots, a fragment for a down destination, the revival of a down pair, an unassigned fragment, the credit wait time, a peer restart, an ASSIGN inside one block (ASSIGN_PARTIAL + 1), a probe event, single errors planted in the destination and assignment tables, a single error planted in the link table, which must be reported and written back corrected by the scan, three flipped bits whose syndrome names no column in an assignment entry, in COUNT of a link with an open slot, in the second word of a destination entry and in an event, credit, pair and ASSIGN range word, each of which must be reported as a double error and never as a corrected one, a stream word once and a table word at most once a read, with the stream words dropped, the fragment of the bad assignment entry dropped as unassigned and the traffic that follows sent within 50 us, and at the end that every slot taken from the free slot stream was allocated or released, except the one held for the next slot. Every slot is parsed at its ALLOC against the fragments sent, and sequence numbers, credit limits, incarnations and SYN are checked. ``tb/unit/pkt/planted.sh`` plants bugs one at a time and requires the run to fail on each. Synthesis and timing runs are recorded in ``runs/pkt``.
