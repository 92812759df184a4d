Duplicate filter
================

The duplicate filter (``nic_filter``, ``rtl/filter``) applies the receive rules of the transport section to the requests of the farm. It runs on the core clock. It takes request records from the four port FIFOs, holds one window per farm node in the window table, hands delivered requests to the scheduler and the packetizer, and queues the ACK and HELLO frames that the buffer manager sends. Every change to the window table is made by one read-modify-write path, one operation at a time. The path serves, in this order of priority, HELLO requests of the scheduler, the scrub walk and request records.

The unit is split into a single data path and three copies of its control. The data path holds every data word once, as a codeword: the record word, the HELLO request word, the working window entry, the stream words and the ACK header words. The copies hold the state machines, pointers, timers and the few record fields that decide (kind, SYN, node, incarnation and sequence number). A copy takes a decision from a data word only in a clock in which its own syndrome of that word is zero, so every copy decodes for itself and no decoded value is held without check bits.

Request records
---------------

The filter takes a whole record (four words) from one port before it looks at the next port, and serves the ports round-robin, starting after the port it served last. The ready of each port is a register, so the FIFO's clock enable sees one vote. A word is taken into the record word register at most every second clock and checked in the next clock. A copy takes the fields of a word in every check but goes on to the next word only after a check in which its own syndrome of the word is zero, so the fields it keeps are those of a clean word. The data path adds the word to the stream words and the ACK header words in that clock, on its own check of the word. A word with a single error is corrected in place with the voted syndromes of the copies and checked again. The HELLO request stream is taken the same way. A record is dropped when a word has a double error, when its version is not 1, when its source id is above 1,023, or when its type is not CREDIT, ASSIGN, HELLO or NAK. A NAK is counted and dropped.

A reset of a port's receive side empties its request FIFO, possibly after the filter has taken the first words of a record, and the rest of that record never comes. Each copy votes the three flush flags of the port it is taking from (``request_flushed``). While the vote is high, the intake drops a record of which it still needs words and goes back to the round-robin, so the next word it takes from that port is a record head and the other ports are served meanwhile. A record whose four words are all taken is kept.

A CREDIT or ASSIGN starts its window operation only when the acknowledgment queue has a free entry, its consumer (the scheduler for CREDIT, the packetizer for ASSIGN) shows ready and the pair event stream shows ready. With the queue full the request is counted and dropped before the window is read, so it is neither delivered nor acknowledged and the farm sends it again. While a consumer is not ready the record waits, and HELLO requests of the scheduler are served in the meantime.

The window operation reads the entry of the source, takes the steps of the transport section (Receiving) and writes the entry back. A pair that has not yet left SYNC after a transport restart drops every sequenced message before its SYN is looked at. The window test uses the offset d = sequence - base (24 bits, modulo 2^24):

.. list-table:: Window test
   :header-rows: 1

   * - Offset
     - Result
   * - bit 23 set (the message lies below the window)
     - duplicate: acknowledged again, not delivered
   * - 0
     - delivered, the base moves past every marked sequence
   * - 1 to 31, bit d - 1 of the bitmap set
     - duplicate
   * - 1 to 31, bit clear
     - delivered, bit d - 1 is set
   * - 32 and above
     - beyond the window: dropped without an acknowledgment

The base moves by one every second clock, so a delivery that closes a gap of n marked sequences takes 2n more clocks. A delivered request is handed to its consumer first. The window entry is written and the ACK queued in the clock after the consumer takes the word, so a CREDIT is in force and an ASSIGN written before its ACK leaves. The ACK goes to the port that the request arrived on when that port is eligible, otherwise to the least filled eligible port.

Window table
------------

.. list-table:: Window table entry, 64 data bits of a (72,64) word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [30:0]
     - bitmap
     - bit i set when sequence base + 1 + i has been delivered
   * - [54:31]
     - base
     - lowest sequence number not yet delivered
   * - [62:55]
     - incarnation
     - incarnation held for the peer
   * - [63]
     - known
     - an incarnation is held

.. list-table:: Window table state, 12 data bits of an (18,12) word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - sync
     - the pair has not left SYNC since the transport restart, and sequenced messages are dropped
   * - [1]
     - probed
     - probe_time is valid
   * - [11:2]
     - probe_time
     - microsecond time (low 10 bits) of the last probe request for an unknown incarnation

The window covers the base and the 31 sequence numbers above it, which is the receive window of 32. The state word sits beside the entry in the same row, so both are read and written together. After a reset the initialisation walk writes every row with no incarnation held and sync set (1,024 core clocks, 12.8 us), and no input is ready before it ends.

The entry being changed is held once, in the working entry register of the data path, and stays a codeword through the operation. The copies take the window test from it in one clock, together with their syndromes of it, and go on in the next clock with the result (restart, offset class, mark, probe due) only if the entry checked clean. The changes are then applied in later clocks, in which no copy reads the entry:

.. list-table:: Changes of the working entry
   :header-rows: 1

   * - Change
     - Data
     - Check bits
   * - correction of a single error
     - the error is removed
     - the error is removed
   * - restart of the window
     - known, incarnation, base 0 and bitmap 0 replace the entry
     - encoded from the new entry
   * - mark of a sequence number
     - one bitmap bit set
     - XOR the encoding of the change
   * - one step of the base advance
     - base + 1, bitmap shifted by one
     - XOR the encoding of the change
   * - probe time
     - probe_time and probed replace the state word, sync is clear
     - encoded from the new state word
   * - pair left SYNC
     - sync cleared
     - XOR the encoding of the change

A mark or a sync clear does not depend on the bits of the working entry, so an upset in the entry stays a correctable error through it. A step of the base advance does, so the copies check the entry in every step and decide in the next clock whether to take another, and a step taken on an entry that did not check clean is thrown away by loading the entry again from the memory output, which still holds the word as read, and the operation runs again from its window test. An entry read with a single error is corrected before the window test and written back even when nothing else changes. An entry with a double error is left as it is, reported, and the work that read it is dropped.

The scrub walk reads one row every 512 core clocks through the same path (a pass takes 6.55 ms) and writes back a row that had a single error. Because the walk is an operation of the path, no functional write can fall between its read and its write-back.

HELLO
-----

The scheduler keeps the sending half of each pair (session incarnation, whether the session has carried a sequenced message, link state, probe timing) and the filter keeps the receiving half (the window). HELLO work is split along that line.

A received HELLO is handled by the filter as step 2 of the transport section (HELLO): a HELLO with SYN whose incarnation is later than the one held, or with none held, restarts the window at 0 under its incarnation. The filter then passes the HELLO to the scheduler as a pair event, with ``fresh`` set when the incarnation was later than the one held or none was held before this step. The scheduler applies steps 1, 4 and 5 to its destination table. For a probe (step 3) it sends a HELLO request back, with its current incarnation for the pair and SYN while the session is unused, after step 1 has been applied.

A request of an unknown incarnation without SYN (Receiving, step 4) is dropped and, at most once every 5 us for each peer, passed to the scheduler as a probe event. The scheduler answers with a HELLO request that has PROBE set.

For every HELLO request the filter reads the window of the node and queues a HELLO with KNOWN and ``peer_incarnation`` from it. The scheduler's own probes of pairs in DOWN or SYNC, with their period, back-off and pacing, are HELLO requests as well. A HELLO request that finds the acknowledgment queue full is dropped, because a probe is repeated after the probe period and a lost answer is repeated by the next probe. The command UP tells the filter that a pair has left SYNC (step 4), and clears the sync bit of its window. A sequenced request that the filter takes after the answer that ends SYNC and before the command UP is dropped without ACK, as in SYNC, and the farm resends it. The command follows the answer by at most one SEND and one pair event of the scheduler and one window operation of the filter, under 2 us.

Streams to the scheduler and the packetizer
-------------------------------------------

All streams are valid/ready in the core clock with three valid and three ready bits, one for each copy on either side, and a single codeword. The filter holds the word until the transfer. The scheduler and the packetizer must hold ready high, once it is high, until they take a word. The filter relies on this to start a window operation only when the consumer is ready, so that it never waits for the scheduler while the scheduler waits for it.

.. list-table:: Credit update, 46 data bits of a (53,46) word
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - source node
   * - [33:10]
     - credit limit
   * - [41:34]
     - NIC session that the limit belongs to (``peer_incarnation`` of the CREDIT)
   * - [45:42]
     - zero

The scheduler applies the limit only when the session field names its current incarnation for the node, as the transport section (Sending, rule 3) requires.

.. list-table:: Pair event, 36 data bits of a (43,36) word
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - node
   * - [17:10]
     - ``incarnation`` of the message
   * - [25:18]
     - ``peer_incarnation`` of the HELLO (zero for a probe event)
   * - [26], [27], [28]
     - SYN, PROBE and KNOWN of the HELLO
   * - [29]
     - fresh: the incarnation was later than the one held, or none was held
   * - [31:30]
     - port the message arrived on
   * - [33:32]
     - kind: 1 HELLO received, 2 probe event (unknown incarnation)
   * - [35:34]
     - zero

.. list-table:: HELLO request (scheduler to filter), 24 data bits of a (30,24) word
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - node
   * - [17:10]
     - incarnation of the NIC's session for the pair
   * - [18]
     - SYN: the session has carried no sequenced message
   * - [19]
     - PROBE
   * - [21:20]
     - port for the frame (the arrival port of the HELLO or request being answered)
   * - [23:22]
     - command: 0 send HELLO, 1 pair left SYNC (no frame); 2 and 3 are ignored

The assignment stream carries the range as a (72,64) word (first event in [31:0], last in [63:32]) and the node as a (18,12) word (node in [9:0]), and goes to the packetizer.

Control frames
--------------

The acknowledgment queue holds the ACKs and HELLOs in the order they were decided. An entry holds the first two header codewords of its frame and the port as an (18,12) word. The header words of an ACK are encoded in the data path from the record words as they arrive, and those of a HELLO when it is queued, from the voted request fields and the incarnation held for the peer. Both take NODE_ID and INCARNATION as they are when the words are encoded. A frame builder reads one entry at a time and hands its header words to the buffer manager's control frame input as they were stored, with the third header word (age and length) zero. The header words are therefore checked and corrected once, by the port's ECC checker, which also aborts a frame on a double error. The copies check the port word. A single error in it is corrected by each copy, and an entry whose port word has a double error is reported and skipped.

.. list-table:: Acknowledgment queue entry, 162 bits
   :header-rows: 1

   * - Bits
     - Content
   * - [71:0]
     - first header word (transport header bytes 0 to 7), a (72,64) codeword
   * - [143:72]
     - second header word (bytes 8 to 15), a (72,64) codeword, zero for a HELLO
   * - [161:144]
     - port, bits [1:0] of an (18,12) word

An ACK carries type 2, no flags, the request's source as destination, INCARNATION as ``incarnation``, the request's incarnation as ``peer_incarnation``, and the request's sequence number and tag. A HELLO carries type 6, its flags, the incarnation of the HELLO request and the held incarnation when KNOWN is set.

Quiet time
----------

After a reset the filter counts QUIET_TIME microseconds on the time base. Until then it takes records and drops them without reading a window, and takes HELLO requests and drops them, so that nothing is sent.

Ports
-----

.. list-table:: nic_filter ports (``[2:0]`` is one bit or field for each copy)
   :header-rows: 1

   * - Port
     - Direction
     - Content
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core``
     - in, [2:0]
     - core reset, one for each copy. The data path takes the majority of the three
   * - ``node_id``, ``incarnation``, ``quiet_time``
     - in, [2:0]
     - NODE_ID, INCARNATION and QUIET_TIME
   * - ``time_gray``
     - in, [2:0]
     - time base from the tag engine, 12-bit Gray microsecond count, synchronized and voted in each copy
   * - ``request_valid``, ``request_ready``, ``request_data``
     - in, out, in
     - the read side of each port's request FIFO (72-bit record words)
   * - ``request_flushed``
     - in, [2:0] a port
     - the flush flags of each port's request FIFO read side
   * - ``credit_valid``, ``credit_ready``, ``credit_data``
     - out, in, out
     - credit update to the scheduler
   * - ``pair_valid``, ``pair_ready``, ``pair_data``
     - out, in, out
     - pair event to the scheduler
   * - ``hello_valid``, ``hello_ready``, ``hello_data``
     - in, out, in
     - HELLO request from the scheduler
   * - ``assign_valid``, ``assign_ready``, ``assign_range``, ``assign_node``
     - out, in, out, out
     - assignment to the packetizer
   * - ``frame_valid``, ``frame_ready``, ``frame_port``, ``frame_words``
     - out, in, out, out
     - control frame to the buffer manager: port (three copies) and three header codewords
   * - ``busy``
     - out, [2:0]
     - the initialisation walk is running
   * - ``count_increment``
     - out, [2:0]
     - counter increments (2 bits each) in the order of the counter table
   * - ``upset``
     - out, [2:0]
     - upset report: valid, double error, voter, memory, address, syndrome

.. list-table:: Counters
   :header-rows: 1

   * - Index
     - Register
     - Counts
   * - 0
     - REQUESTS_DELIVERED
     - requests handed to their consumer
   * - 1
     - REQUESTS_DUPLICATE
     - duplicates acknowledged again
   * - 2
     - REQUESTS_BEYOND
     - requests beyond the window
   * - 3
     - REQUESTS_QUEUE_FULL
     - requests dropped at a full acknowledgment queue
   * - 4
     - REQUESTS_UNKNOWN
     - requests of an unknown incarnation without SYN
   * - 5
     - PAIR_RESTARTS
     - windows restarted by a SYN of a new incarnation
   * - 6
     - HELLO_SENT
     - HELLOs queued
   * - 7
     - HELLO_RECEIVED
     - HELLOs received
   * - 8
     - NAK_RECEIVED
     - NAKs received
   * - 9
     - none yet
     - requests of an earlier incarnation (stale)
   * - 10
     - none yet
     - requests dropped while the pair resynchronises
   * - 11 to 13
     - upset counters of unit 12
     - corrected errors, uncorrectable errors, voter disagreements

Upset reports use memory 0 for the window table and its working entry (address is the node), 1 for the port word of the acknowledgment queue (address is the entry) and 4 for received words (address 0 to 3 is the port of a record, 4 the HELLO request stream). Errors in the header words of the queue are reported by the Ethernet port that corrects them.

Memories
--------

.. list-table:: Duplicate filter memories
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
   * - window table
     - 1,024 x 90 (a (72,64) entry and an (18,12) state word)
     - 5, 1K x 18, port A only, output register
   * - acknowledgment queue
     - 512 x 162 (two (72,64) header words and an (18,12) port word)
     - 5, 512 x 36, output register
   * - total
     -
     - 10

Protected state
---------------

Triplicated in ``copy_a`` to ``copy_c``, each with its own core reset: the record intake (port, word count, the kind, SYN, node, incarnation and sequence number of the record), the HELLO request intake and its fields, the window operation state machine with the window test result and the incarnation held for a HELLO, the initialisation and scrub walk pointer, the scrub timer, the quiet time counter, the acknowledgment queue pointers, the frame builder state and port, and the stream valid bits. The memory addresses, enables and write selects are registers of each copy, voted at the ports. The data path controls are registers of each copy, voted once where they enter the data path, except the loads of the record and HELLO words, which follow the FIFO transfer of the same clock. The syndromes for a correction in place are registers of each copy, zero except in the clock of the correction, and voted in the data path. The counter increments and the upset report are registers of each copy computed every clock from the voted state. The record word, the HELLO request word, the working entry, the ACK header words, the stream words and the frame words are single registers that hold codewords, and take the majority of the three resets.

Verification
------------

``tb/unit/filter/run.sh`` lints the unit in Verilator, Icarus and yosys read_slang and runs the testbench ``tb_nic_filter`` in Verilator. The testbench checks every credit, assignment, pair event and frame against a reference model of the windows, in the order in which the filter takes the records, and checks the counters. It releases the three copies from reset one clock apart, and covers the initialisation walk, the quiet time, the drop while a pair resynchronises, fresh, duplicate, reordered and beyond-window requests, stale and unknown incarnations with the 5 us probe spacing, a SYN of a later incarnation and a stale SYN, a HELLO and its answer, a NAK, a port flushed after two words of a record, single and double errors in record words, a flipped window table bit found on use and by the scrub walk, a flipped bit of the working entry during the base advance, a flipped header bit and single and double errors in the port word of queued entries, a flipped register of one copy, a full acknowledgment queue, and 3,000 random requests with stalls on every output. ``tb/unit/filter/planted.sh`` plants bugs one at a time and requires the run to fail on each. Area and timing runs are recorded in ``runs/filter``.
