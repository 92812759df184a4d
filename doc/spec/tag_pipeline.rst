Tag engine
==========

The tag engine keeps one entry for every transmission that waits for its ACK. It runs on the tag clock (90 MHz) and holds three tables in EBR: the descriptor table, the timer table and the free list. One operation pipeline makes every change to these tables, one operation at a time, so no operation can see a half-finished change of another and the pipeline has no bypass. A scanner reads the timer table on the second EBR port and proposes operations for entries that need one. Every table word carries SECDED check bits, and the pipeline and the scanner are triplicated control.

Tables
------

.. list-table:: Tag engine memories
   :header-rows: 1

   * - Table
     - Size
     - Word
     - EBR and mode
     - Port A
     - Port B
   * - descriptor
     - 4,096 x 72
     - tag descriptor (64 data bits, Hsiao check bits in [71:64])
     - 18, 4K x 4
     - pipeline read and write
     - unused
   * - timer
     - 4,096 x 37
     - timer word (30 data bits, 7 check bits in [36:30])
     - 10, 4K x 4
     - pipeline read and write
     - scanner read
   * - free list
     - 4,096 x 18
     - tag (12 data bits, 6 check bits in [17:12])
     - 4, 1K x 18
     - push and scrub write-back
     - prefetch and scrub read

In 4K x 4 mode one tag's bits lie side by side in one row of EBRs, so the descriptor and timer reads have no depth multiplexer. Port A of the descriptor and timer tables and port B of the timer table use the EBR output register (read latency 2). Port B of the free list does not (read latency 1).

The descriptor layout is the tag descriptor of the formats section. The engine reads ``outstanding``, ``dest``, ``seq``, ``incarnation`` and ``syn`` and changes only ``outstanding``. A free entry keeps its other fields.

.. list-table:: Timer word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - outstanding
     - copy of the descriptor's ``outstanding``
   * - [12:1]
     - stamp
     - time base at the last transmission, microseconds
   * - [24:13]
     - first_send
     - time base when the oldest byte of the payload arrived, from the ALLOC request
   * - [29:25]
     - retries
     - resends of this packet, 0 to 31

The time base is a 12-bit microsecond count, advanced every 90 tag clocks. An entry is timed out when now minus ``stamp``, modulo 4,096, is at least TIMEOUT. TIMEOUT is at most 2,000 us and every entry is examined at least once a scan pass, so the difference never wraps before the entry is found.

Operations
----------

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Source
     - Cycles
     - Effect
   * - ALLOC
     - request stream, ALLOC word
     - 2
     - takes the tag at the head of the prefetch queue, writes the descriptor codeword from the request and a new timer word, sends SEND
   * - ACK
     - ACK record from a port
     - 5
     - frees the entry if it is outstanding and holds the ACK's source as ``dest``, its sequence as ``seq`` and its acknowledged incarnation (transport header byte 7) as ``incarnation``, sends FREE and event 1
   * - EXPIRE
     - scanner proposal
     - 5, or 6 with a resend
     - retires, drops or resends the entry, as decided on the pipeline's own read
   * - SCRUB
     - scrub port
     - 5
     - corrects the descriptor, timer and free-list words at one address
   * - RETIRE
     - request stream, RETIRE word
     - 1
     - starts a retire sweep of one session

ACK, EXPIRE and SCRUB read the entry on port A, decide and write it back. The decision is made on the stored bits, so the copies compare the fields in parallel with the syndromes instead of after the correction. An operation whose descriptor or timer word shows any error therefore changes nothing but the correction. It writes back every word that had a single error and reports the upset. A word with a double error is reported and not written. An ACK that meets an error is dropped and counted as stale, and the packet is resent when its entry times out. An EXPIRE that meets an error is proposed again by the scanner on its next pass. During a retire sweep it also restarts the sweep's count at 4,096, because the sweep may already have counted the entry.

EXPIRE decides, in this order, on an entry without errors:

1. If the entry is free, nothing is done.
2. If a retire sweep is active and the entry's ``dest`` and ``incarnation`` equal the sweep's, the entry is freed, its slot is sent on FREE and event 3 (down) or 4 (pair restart) is reported.
3. If the entry is not timed out, nothing is done.
4. If ``retries`` equals RESEND_LIMIT, the entry is freed, its slot is sent on FREE and event 3 is reported. The scheduler then declares the destination down and sends RETIRE.
5. Otherwise the packet is resent under a fresh tag. The old entry is freed, the fresh tag gets the carried descriptor codeword and a timer word with ``stamp`` set to now and ``retries`` raised by one, and SEND is sent for the fresh tag with the retry flag. A resend reports no event.

The scanner's view is never trusted. An ACK and an EXPIRE for the same tag are serialized by the pipeline, and the second of them finds the entry changed and does nothing.

A resend moves the slot to the fresh tag in the same operation that frees the old tag. The old entry is written first, so no slot is ever named by two outstanding entries.

Pipeline
--------

The arbiter grants at a clock edge where the pipeline is idle or ends the last cycle of its operation. The granted operation's cycle 1 is the next cycle. The requester granted is the one that the arbiter picked in the cycle before the grant edge. A pick is made in every cycle from the requesters that are ready in that cycle, and it is void in the cycle that follows a grant. A requester that becomes ready while the pipeline is idle is therefore granted at the second edge after, and a RETIRE is followed by one cycle without a grant. The address and write-enable registers of every table port are held in each copy and voted at the port.

.. list-table:: ACK, EXPIRE and SCRUB, cycle by cycle
   :header-rows: 1

   * - Cycle
     - Stage
     - Table ports
     - Work
   * - 1
     - ISSUE
     - descriptor A and timer A read at the tag. SCRUB also reads the free list on port B at the same address
     - the copies hold the operation, tag and the request's fields
   * - 2
     - ARRAY
     - none
     - EBR access, output registers load at the end of the cycle
   * - 3
     - CHECK
     - none
     - each copy registers the syndromes of the stored codewords, whether each syndrome is nonzero, and the compares of their stored fields (state, ACK and sweep matches, time-out, resend limit). The data path registers the corrected codewords. Upsets are reported
   * - 4
     - DECIDE
     - none
     - the copies decide the action from the registered compares, or a correction write-back when a syndrome is nonzero. The data path forms each new codeword as stored XOR correction XOR change, with the check bits updated from the change
   * - 5
     - WRITE
     - descriptor A and timer A write at the tag, when the action changes the entry or a word had a single error. Free list A writes the freed tag at the tail, or the corrected word of a SCRUB
     - FREE and the event are written. A resend pops the fresh tag from the prefetch queue into the copies' address registers
   * - 6
     - MOVE
     - descriptor A and timer A write at the fresh tag
     - resend only: SEND is written
   
.. list-table:: ALLOC and RETIRE, cycle by cycle
   :header-rows: 1

   * - Operation
     - Cycle
     - Table ports
     - Work
   * - ALLOC
     - grant edge
     - none
     - the head of the prefetch queue is popped into the copies' address registers and the request word is taken
   * - ALLOC
     - 1
     - none
     - the timer codeword is encoded from now and the request's checked ``first_send``. The descriptor codeword is taken as received
   * - ALLOC
     - 2
     - descriptor A and timer A write at the tag
     - SEND is written
   * - RETIRE
     - grant edge
     - none
     - the sweep registers are loaded (destination, incarnation, reason, 4,096 entries left)
   * - RETIRE
     - 1
     - none
     - none

The codeword that the pipeline carries from CHECK to WRITE is the stored word, not a re-encoded one. An upset in the carried register therefore stays a correctable error in the table.

Arbitration
-----------

Four requesters are served round-robin: the ACK holder, the scanner proposal, the request stage and the scrub port. A requester is granted only when it is ready.

The ACK holder takes the two words of one ACK record at a time from the four ports in turn into the data path. Once it holds both words, each copy decodes the record's tag, source, sequence and acknowledged incarnation into its own registers, and the holder is refilled at once. The decode waits while an ACK operation is in its cycles 1 and 2, because CHECK compares against the decoded fields in cycle 3. A decode at the end of cycle 3 lets ACKs follow each other every five cycles. A record with a double error in either word or a source outside 0 to 1,023 is dropped at the decode and counted as stale. When that count and the stale decision of an ACK operation fall in one clock, the second is counted in the next clock, which has neither, because ACK decisions are at least five clocks apart and decodes three.

A reset of either side of a port's ACK FIFO empties it, and the FIFO's ``read_flushed`` output, a register of the tag clock in each read copy, tells the holder. Each copy votes the three copies' flags of every port. While the voted flag of the holder's port is set, a first word that the holder took alone is dropped, so the next word taken from that port is the head of a record. A word pair already complete is decoded as usual, because the FIFO shows no word before the flag has fallen. The request stage takes one word from the head of the request stream, and each copy decodes the word's kind, destination, incarnation and ``syn`` into its own registers, so the arbiter decides on registered values. An ALLOC encodes from the stage in its cycle 1, and the stage is refilled at the end of that cycle at the earliest, so ALLOCs can follow each other every three cycles. Both keep the order of their streams.

.. list-table:: Grant conditions
   :header-rows: 1

   * - Requester
     - Ready when
   * - ACK
     - a decoded ACK waits, and the send-and-free and event FIFOs each have room
   * - scanner
     - the proposal register is full, the prefetch queue holds a tag (two tags in cycle 5 of a resend, which pops one at its end), and both output FIFOs have room
   * - request stage, ALLOC
     - the prefetch queue holds a tag (two in cycle 5 of a resend), more than 16 tags are free, and the send-and-free FIFO has room
   * - request stage, RETIRE
     - no sweep is active
   * - scrub port
     - a request waits

A FIFO has room when it can take three more words. The copies register the room signal, and the pick is a cycle older than the grant, so the level that a grant rests on can miss two writes of earlier operations, which are at least two cycles apart, besides the word of the granted operation. Readiness is otherwise lost only through a grant, which voids the pick, so a picked requester is still ready at its grant.

Free tags are counted on the free list, in the prefetch queue and in the prefetch read in flight. An EXPIRE is granted only with a tag in the prefetch queue, whether it will resend or not, and no other operation takes that tag before the EXPIRE's cycle 5. A RETIRE at the head of the request stream holds the ALLOCs behind it until the running sweep ends, which takes one scan pass with its proposals and one more pass for each upset that an EXPIRE of the sweep corrects.

Every stall of the engine is listed in this section and in the scanner, free list and retire sections. There is no bypass.

Scanner
-------

The scanner reads one timer word on port B every other tag clock (even cycles), so a pass over 4,096 entries takes 91.0 us when it is not held.

1. In an even cycle the scanner reads the word at its address. The same cycle it compares that address with the timer table's port A write address and write enable (the voted values at the port). On a match the read is marked for discard, because the EBR does not define a read of the address written on the other port in that clock.
2. The word reaches the output register two cycles later, in the next even cycle. The read is used if it is not marked for discard and the proposal register is empty in that cycle. Each copy decodes the word for itself.
3. A used read proposes EXPIRE for its tag when the word has a nonzero syndrome, or is outstanding and timed out, or is outstanding and was read while a sweep is active. The last two tests use the stored bits without correction, because a word with an error is proposed anyway.
4. The next read is of the following address if the read was used and of the same address otherwise.

A read that is not used is read again, so every address is seen by a used read once a pass. A scanner read never reports an upset. An error that the scanner sees is reported by the pipeline when its own read of the entry confirms it.

The scanner holds one proposal. While it is full, reads go on but are not used.

Free list and reserve
---------------------

The free list is a ring of 4,096 tag codewords with a head, a tail and a count (triplicated). A freed tag is pushed at the tail in cycle 5 of its operation. Tags are popped through a prefetch queue of two codeword registers.

The prefetch reads the head word on port B when the queue and the read in flight together hold fewer than two tags and the count is nonzero. The count at that edge does not yet include a push of the same cycle, so the prefetch never reads the word that port A is writing. The word enters the queue one cycle later. A SCRUB of the free list reads on port B in its cycle 1, and the prefetch does not read in that cycle or in the SCRUB's cycle 5.

ALLOC stops when 16 tags are left. Every resend frees one tag and takes one in the same operation, so a resend always finds a fresh tag other than the one that it frees. A tag is taken from the prefetch queue in the cycle it is needed, and each copy decodes the queue's head codeword for its own address register.

Retire sweep
------------

A destination that is declared down, or whose peer restarts, ends a session of the pair. The scheduler sends RETIRE for that session on the request stream, behind every ALLOC of the session that it has already sent, and sends no further ALLOC for the session. The RETIRE word is a request word whose descriptor has ``outstanding`` clear. Its ``dest`` and ``incarnation`` name the session, and ``syn`` is set for a pair restart and clear for a destination that is down.

While a sweep is active, the scanner proposes every outstanding entry that it reads, and EXPIRE frees the entries of the retired session (decision 2). The sweep counts the used reads that were issued after the RETIRE was granted. It ends when 4,096 of them are counted, the proposal register is empty and no EXPIRE is in the pipeline. Reads issued before the grant are not counted, because they may show an entry as it was before the session's last ALLOC.

ALLOCs of other sessions, including the next session of the same pair, go on during a sweep.

Upsets
------

The pipeline reports every nonzero syndrome of a word it reads in cycle 3 on the upset report: one flag for each memory (0 descriptor, 1 timer, 2 free list) in each copy, and the address, the three syndromes and three double error flags from the data path, held until the next operation's CHECK. A double error is a nonzero syndrome that names no bit, whatever its weight, and the data path applies that test to the syndrome of the word's decoder. The free-list word in the prefetch queue is corrected when it is popped, and an error there is not reported.

The engine's scrub walker requests one SCRUB every 128 tag clocks, walking the addresses in order, so each table is scrubbed every 4,096 x 128 / 90 MHz = 5.83 ms, once every 64 scanner passes. The scanner also scrubs the timer table every pass through its proposals. A SCRUB write-back needs no cancel check, because no other operation runs between its read and its write.

Reset
-----

While ``rst_tag`` is asserted and during the initialization walk after it, no input stream is ready, no output is written and ``walk_done`` is low. The walk takes 4,096 cycles. It writes every descriptor and timer word with the all-zero codeword (a free entry) and free-list word i with the codeword of tag i, and sets the head to 0, the count to 4,096 and the tail to 0. The scanner starts at address 0 when the walk ends. A reset of the tag domain is a transport restart.

Interfaces
----------

The engine's top, ``tag_unit``, holds the engine (``tag_engine``) and the three dual-clock FIFOs that connect it to the core clock. Each FIFO is 16 words deep, built in logic, with Gray pointers synchronized and voted in every copy of the far side. The ACK records arrive in the tag clock from the Ethernet ports' own ACK FIFOs. Every valid, ready and room signal comes in three copies, one for each copy of the control.

.. list-table:: Tag unit ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Contents
   * - ``clk_core``, ``rst_core``, ``clk_tag``, ``rst_tag``
     - in
     -
     - clocks and resets
   * - ``request_valid``, ``request_ready``, ``request_word``
     - in
     - core
     - ALLOC (descriptor codeword with ``outstanding`` set and first-send time with check bits, 90 bits) and RETIRE (descriptor codeword with ``outstanding`` clear)
   * - ``ack_valid``, ``ack_ready``, ``ack_data`` (4)
     - in
     - tag
     - first two words of each ACK record, as read from each port's ACK FIFO
   * - ``ack_flushed`` (4)
     - in
     - tag, asynchronous rise
     - the ``flushed`` output of each port's ACK FIFO, zero when not connected
   * - ``command_valid``, ``command_ready``, ``command_word``
     - out
     - core
     - SEND (send word codeword and descriptor codeword, 109 bits) or FREE (descriptor with ``outstanding`` clear and a zero send word)
   * - ``event_valid``, ``event_ready``, ``event_word``
     - out
     - core
     - event type and destination, 22-bit codeword
   * - ``time_gray``
     - out
     - tag registers, three copies
     - 12-bit microsecond count, Gray code, synchronized by each consumer
   * - ``scrub_valid``, ``scrub_ready``, ``scrub_word``, ``scrub_done``
     - in
     - tag
     - external scrub request (address codeword), answered after the SCRUB
   * - ``timeout_us``, ``resend_limit``
     - in
     - core, three copies, synchronized and voted in each copy
     - TIMEOUT (11 bits), RESEND_LIMIT (5 bits)
   * - ``counter_increment``, ``tags_in_use``
     - out
     - tag, three copies
     - increments of the transport counters owned by the tag domain, TAGS_IN_USE
   * - ``walk_done``
     - out
     - tag registers, three copies
     - the initialization walk has ended (RESET_STATUS bit 1)
   * - ``upset_valid``, ``upset_address``, ``upset_*_syndrome``, ``upset_double``, ``voter_upset``
     - out
     - tag
     - table upsets and voter disagreements
   * - ``fifo_upset_tag``, ``fifo_upset_core``
     - out
     - tag and core
     - voter disagreements in the FIFOs' copies

Model check
-----------

The pipeline above, with its scanner, free list, prefetch queue and retire sweep, is model-checked cycle by cycle by the Murphi model ``murphi/tag_pipeline.m``. The Murphi models section says what it checks, what it leaves out and which counterexamples the rules above guard against.
