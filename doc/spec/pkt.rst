Packetizer and destination scheduler
====================================

The unit ``nic_packetizer`` runs on the core clock. It packs the committed fragments of the eight links into SRAM slots, queues each closed slot on the list of its destination, and hands the slots to the tag engine as ALLOC requests, serving the destinations that can send in round-robin order. It keeps the sending half of every pair (session, sequence number, credit limit, link state and probe timing) in the destination table.

Packing
-------

The packer serves the links that show a fragment in round-robin order and handles one fragment at a time. It loads the fragment header word into the head register, and each copy checks its syndrome and takes the fields from the stored bits. A header with a single error is corrected in the head register by the data path's corrector and checked again in the next clock. The event's block (event number >> ASSIGN_BLOCK) selects the assignment entry, and the entry names the destination when it is valid and its block tag (block >> 10) matches. A fragment without a matching entry stays at the head of its FIFO and the packer moves on to the next link. Once it has waited for CREDIT_WAIT it is read and dropped (FRAGMENTS_UNASSIGNED).

Each link has one open slot (slot, words written, destination, arrival time of its first fragment, fragments ended in it). The open slot is closed before the fragment is written when the fragment goes to another destination, or when it has at most 31 payload words and they do not fit with a chunk header in the words left. A chunk is a chunk header word and up to 31 payload words. The chunk header is encoded once from the voted copy of its fields, and payload words are passed from the fragment FIFO to the slot write stream with the check bits that the link made. A fragment longer than the room left fills the slot and continues in new slots. A slot with fewer than two words left is closed at once. A slot is also closed when its first fragment became visible FLUSH_TIME or more microseconds ago, where the time base is the tag engine's 12-bit microsecond count, synchronized and voted in each copy. One link is checked for the flush time every clock.

A new slot is taken from the buffer manager's free slot stream. The slot write stream carries the SRAM word address {slot, word} with (24,6) check bits and the word. Its output holds two words, so the packer moves one word a clock while the buffer manager takes them.

Descriptors and lists
---------------------

A closed slot becomes a descriptor (slot, words minus one, first-send time, destination) in the pool of 2,048. The pool's link words chain the free descriptors and the list of each destination, and the destination entry holds the head, tail and length of its list. A fragment is started only while at least 24 descriptors are free, which covers the open slots and the slots of one fragment. The closing of a slot to a destination that cannot send, or whose list holds 256 or more descriptors, marks the link as restricted for that destination. The link's next fragment for it is started only while more than 64 descriptors are free, or more than 512 when the list is at its cap, and otherwise waits at the head of the link FIFO (CAP_WAITS counts each wait once). The mark is cleared when the destination can send again with fewer than 256 queued.

A destination is ready when its link state is UP and its next sequence number is below its credit limit in serial order (24 bits). The ready ring is a FIFO of destinations that have queued slots and were ready when they were put in. A destination is in the ring at most once, which the ``in_ring`` bit of its entry records, so the ring never holds more than 1,024 entries. SEND takes the destination at the head of the ring. If it is still ready with a queued slot, its first descriptor becomes an ALLOC with the next sequence number, the entry's SYN and incarnation, and the descriptor goes back to the free chain. The destination is then put back at the tail if it can still send. A destination without credit leaves the ring and is put back at the tail when a credit update makes it ready, so every destination that can send gets one slot a round, including one that has just waited for credit.

The ALLOC request is the tag descriptor codeword (``outstanding`` set) and the first-send time with (12,6) check bits, both encoded once from the voted fields. ALLOC and RETIRE share the request stream, so a RETIRE always follows every ALLOC of its session. A RETIRE has ``outstanding`` clear, the destination and incarnation of the session that ends, and ``syn`` set for a pair restart and clear for a destination that is down.

Destination table path
----------------------

Every change to the destination table goes through one read-modify-write path, one operation at a time: read both words on port A, wait for the output register, check both syndromes in each copy, decide on the stored bits, and write both words encoded from the voted result. When either word has a single error, the operation writes both words back from the data path's corrector instead and starts again, and a destination taken from the ring for a SEND goes back to the tail of the ring. A double error is reported and the operation goes on with the stored bits. The operations are:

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
     - links the closed slot to its destination's list. A slot for a destination that is down is released to the buffer manager (SLOTS_DROPPED_DOWN, FRAGMENTS_DROPPED_DOWN)
   * - EVENT
     - tag engine
     - acknowledged: SYN and the resend count cleared. Resent: resend count + 1, down at RESEND_LIMIT. Dropped: counted, and the destination is declared down if it is UP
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

The path alternates SEND with the other operations when both wait. Pair events, destination events, credit updates, walk checks, slot closes and scrubs are served in that order. A SEND takes 13 core clocks and a table operation 6 to 8.

Declaring a destination down sets its link state to DOWN, walks its list and releases every queued slot to the buffer manager (SLOTS_DROPPED_DOWN), and sends RETIRE. A pair restart (HELLO step 1) drops the queued slots in the same way (SLOTS_DROPPED_RESTART), retires the old session if the pair was UP, raises the incarnation if the session was used, and restarts at sequence number 0 with SYN and a credit limit of 512. A HELLO answer to a pair in DOWN restarts it in the same way and brings it UP (step 5). An answer in SYNC that holds the current incarnation brings the pair UP and tells the filter with command 1 (step 4). A probe is answered with the incarnation and SYN as they are after the operation (step 3). Every raise of an incarnation is passed on as ``incarnation_used``, which the INCARNATION register follows.

The destination walk reads one entry on port B every 8 clocks, a pass in 102 us. A read of the entry that port A writes in the same clock is discarded and read again. The walk needs no correction. It asks the path for CHECK when either word has a nonzero syndrome, when the entry has waited for credit for CREDIT_WAIT with slots queued, or when a pair in DOWN or SYNC is due for a probe. Probes run on a 64 us clock (the time base bit 5), every HELLO_PERIOD, doubling after every probe up to 64 x HELLO_PERIOD, and at most one every 320 clocks (4 us). After a core reset every pair is in SYNC with the incarnation INCARNATION + 1 and is probed at once, except the NIC's own node id.

Link credit
-----------

Link credit is held (three copies to every link) while traffic is disabled, during the initialisation walk, and while the count N exceeds SLOT_THRESHOLD. N is the number of queued slots of ready destinations, plus the open slots, plus the committed words of the eight fragment FIFOs divided by 32. Slots of destinations that cannot send are not counted, so a destination without credit never stops the links. READY_SLOTS is the first term.

Ports
-----

.. list-table:: nic_packetizer ports
   :header-rows: 1

   * - Port
     - Direction
     - Content
   * - ``clk_core``, ``rst_core``
     - in
     - core clock and reset
   * - ``traffic_enable``, ``incarnation``, ``flush_time``, ``slot_threshold``, ``credit_wait``, ``assign_block``, ``resend_limit``, ``node_id``, ``hello_period``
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
     - counter increments (6 bits each) and READY_SLOTS
   * - ``upset``
     - out, three copies
     - upset report: valid, double error, voter, memory, address, syndrome

Every stream has three valid and three ready bits, one for each copy, and one codeword. Each copy votes the other side's three bits. A ready is a register, and a stream input is taken into a holding register of the copies, so a ready stays high until a word is taken.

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
     - word 0: next sequence, credit limit, incarnation, SYN, link state, resend count. Word 1: list head, tail and length, in ring, waiting, wait start, probe time, back-off
     - 8, 1K x 18
     - 0 and 1
   * - descriptor pool
     - 2,048 x 53
     - slot, words minus one, first-send time, destination, (53,46) code
     - 6, 2K x 9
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
   * - total
     -
     -
     - 20
     -

Every memory has its output register on (two-clock reads). The copies decide on the stored bits of a word whose syndrome is zero. A pool, link, ring or assignment word with a single error is written back from the data path's corrector and read again, so no copy carries a decoder of a table word. The stream inputs are decoded in each copy and report as memory 4. The assignment table is scrubbed by its own walker, one word every 512 clocks (6.55 ms a pass), and a write-back is cancelled when an ASSIGN wrote the word after the scrub read. The pool, link and ring words are scrubbed by SCRUB, one address every 256 clocks (6.55 ms). The destination table is scrubbed through the walk and CHECK (102 us). ASSIGN writes every block that its range covers entirely, at most 1,024 blocks from the start of the range, one a clock, and counts the partly covered blocks at either end.

Protected state
---------------

Triplicated with voted feedback in ``copy_a``, ``copy_b`` and ``copy_c`` of ``nic_packetizer_copy``: the open slot of each link, the arrival time and unassigned wait of each head fragment, the restriction marks, the link service order and packer state, the chunk in progress, the slot write buffer pointers, the stream holding registers, the assignment port and ASSIGN writer, the path state and its working copy of the destination entry and descriptor, the free descriptor head and count, the ring head and tail, READY_SLOTS, the pending slot closes, the destination walk, the scrub pointers, the probe clock and spacing, the highest incarnation, the output valid flags and the credit hold. The head register, the slot write buffer, the request, release and HELLO output registers hold codewords and are not triplicated. The correctors of the head word and of the table words sit in the data path, and their output is only written back, never decided on. The memory ports and the data path registers take the vote of the three copies. Voter disagreements are reported for the packer and path states, the free descriptor head and count, the ring pointers, READY_SLOTS and the open slot flags.

Verification
------------

``tb/unit/pkt/run.sh`` lints the unit in Verilator (``-Wall``), Icarus and yosys read_slang and runs the smoke test ``tb_nic_packetizer`` in Verilator. The test checks the initialisation walk, the probes of SYNC pairs and their spacing, answers that bring pairs up, packing of 320 fragments with one corrected header and a stalled write stream, the round-robin order over four destinations, a destination that runs out of credit and its credit updates, the resend limit with queued slots, a fragment for a down destination, the revival of a down pair, an unassigned fragment, the credit wait time, a peer restart, a probe event, and single errors planted in the destination and assignment tables. Every slot is parsed at its ALLOC against the fragments sent, and sequence numbers, credit limits, incarnations and SYN are checked. ``tb/unit/pkt/planted.sh`` plants bugs one at a time and requires the run to fail on each. Timing runs are recorded in ``runs/pkt``.
