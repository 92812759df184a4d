Transport
=========

The transport delivers DATA from the NIC to the farm nodes, and CREDIT and ASSIGN requests from the farm nodes to the NIC, exactly once over a fabric that may drop, duplicate and reorder frames. Both ends run the same rules. A pair is the NIC and one farm node, and each direction of a pair is a session of its sender. The sender's state of a session (incarnation, next sequence number, credit limit, SYN pending, link state) is kept in the destination table, and the receiver's state (incarnation held for the peer, lowest sequence number not received, bitmap) in the window table. Both tables change only through their unit's read-modify-write path, one operation at a time.

Sessions
--------

A session is named by the sender's incarnation for the pair, an 8-bit number carried in the ``incarnation`` field of every header. Incarnations are compared in serial order: a is later than b when (a - b) mod 256 lies between 1 and 127. Every session starts at sequence number 0 towards its peer. Sequence numbers are 24 bits, counted per session and compared in serial order. A sequence number is assigned at the first transmission of a message and kept by every resend.

The sender sets SYN on every sequenced message of a session until the receiver has acknowledged one of them. The ``peer_incarnation`` field carries the incarnation that the sender holds for the receiver. Its meaning depends on the message type.

.. list-table:: Session fields by message type
   :header-rows: 1

   * - Message
     - ``incarnation``
     - ``peer_incarnation``
     - Flags
   * - DATA, ASSIGN
     - sender's session
     - zero
     - SYN until the session has an acknowledgment
   * - CREDIT
     - sender's session
     - the NIC session that the credit limit belongs to
     - SYN as for DATA
   * - ACK
     - the NIC sends INCARNATION; the receiver does not check it
     - incarnation of the acknowledged message
     - none
   * - HELLO
     - sender's session
     - incarnation held for the receiver, valid with KNOWN
     - SYN while the sender's session has carried no sequenced message, PROBE when an answer is asked for, KNOWN

PROBE is bit 4 of the flags byte. A session is used once it has carried a sequenced message. A sender's incarnation for a pair changes only by being raised. Raising it past a value v sets it to one more than the later of the current incarnation and v, skipping 0. The INCARNATION register holds the highest incarnation that the NIC has used for any pair, and every raise updates it. A transport restart therefore starts above every session that a peer may still hold.

Sending
-------

1. A tag names one transmission. The sender keeps the destination, the sequence number, the incarnation and the slot of every outstanding transmission in its tag descriptor.
2. An ACK frees a tag only if the entry is outstanding and holds the ACK's source as destination, its sequence number and its ``peer_incarnation`` as incarnation. Any other ACK is stale and is ignored, because a matching ACK of some transmission of the same message proves receipt. ACK and EXPIRE write the free state into the descriptor and the timer entry.
3. Every session starts with a credit limit of one receive window (512 for DATA to a farm node, 32 for requests to the NIC). A CREDIT carries an absolute limit for one NIC session. The NIC applies it only if ``peer_incarnation`` names the current session, and keeps the larger limit in serial order. A sender never sends a sequence number at or above its limit, and a receiver never grants beyond its window.
4. A resend takes a fresh tag from the free list and, in the same operation, moves the slot to the new entry and frees the old one. New transmissions stop being allocated when 16 tags are left, so a resend always finds a tag.
5. The ``previous_tag`` field is sent as zero.

Receiving
---------

A receiver keeps one window per peer: the incarnation held for the peer (none after a restart), the lowest sequence number not yet received, and a bitmap of the sequence numbers above it. A sequenced message is taken in these steps.

1. If its incarnation is the one held, the window test below applies.
2. If it carries SYN and its incarnation is later than the one held, or none is held, the window restarts at sequence number 0 under the new incarnation, whatever the sequence number of the message. The message then takes the window test. SYN messages of a new session that arrive out of order are therefore all delivered.
3. If its incarnation is earlier than the one held, it is stale and is dropped without an answer. A stale SYN can never move a window back.
4. Otherwise (a later incarnation without SYN, or none held and no SYN) it is dropped and the receiver sends a HELLO probe to its source.

The window test: a message below the window or already marked is a duplicate, which is acknowledged again and not delivered. A message at or beyond the window's end is dropped without an acknowledgment. Any other message is marked, handed to its consumer and then acknowledged. The ACK carries the message's incarnation in ``peer_incarnation``. A side that is resynchronising after a restart drops every sequenced message that it receives.

Link states
-----------

Each side keeps a link state for every peer.

.. list-table:: Link states of a pair
   :header-rows: 1

   * - State
     - Entered
     - Sends
     - Left
   * - UP
     - at the end of a resynchronisation, or when a down peer answers
     - sequenced messages of the current session
     - when the peer is declared down, or at a transport restart
   * - DOWN
     - when a packet that has been resent RESEND_LIMIT times times out again, or after holding queued slots without credit for CREDIT_WAIT
     - HELLO probes every HELLO_PERIOD
     - when an answer arrives
   * - SYNC
     - at a transport restart
     - HELLO probes every HELLO_PERIOD, nothing sequenced
     - when an answer shows that the peer holds the current incarnation

The resend limit counts the transmissions of one packet, and each of them waits at least TIMEOUT for its ACK, so a destination is declared down only after RESEND_LIMIT + 1 timeouts of one packet. A round trip that is late once expires every packet sent during it, often many more than RESEND_LIMIT in one scan pass, but resends each of them once, and the destination stays up. An ACK that comes later than TIMEOUT and one scan pass finds its packet already resent under another tag and is stale. A destination whose ACKs all come that late is therefore declared down.

When a destination is declared down, its queued slots are freed and its outstanding packets are retired (the tag engine's retire sweep). Both are counted. Fragments for a down destination are dropped and counted. This and a transport restart are the only losses that the transport allows.

HELLO
-----

HELLO is not sequenced and is never acknowledged. A probe asks for an answer, and an answer is a HELLO with PROBE clear. Probes are sent by a side in DOWN or SYNC every HELLO_PERIOD, and by a receiver that drops a sequenced message of an unknown incarnation (at most one for each peer in 5 us). Every probe is answered at once and an answer is never answered, so one probe causes at most one answer. A receiver takes a HELLO in these steps.

1. If the HELLO is a probe with SYN set and KNOWN clear, its incarnation is later than the one held (or none is held), and this side is not in SYNC, the peer has restarted and lost its state. This side restarts its own direction of the pair: its outstanding and queued messages are dropped and counted, its incarnation is raised if its session was used, and the direction restarts at sequence number 0 with SYN and the initial credit. A farm node also repeats its ASSIGNs.
2. If SYN is set and the incarnation is later than the one held (or none is held), the window restarts at 0 under that incarnation. SYN in a HELLO means that the session has carried nothing, so nothing of it can have been delivered.
3. A probe is answered with the current incarnation, the incarnation now held for the peer, and SYN while the current session is unused.
4. An answer in SYNC that holds the current incarnation (KNOWN set and equal) ends the resynchronisation, and the pair is UP. An answer that holds a later incarnation of this side, left from before the restart, raises the incarnation past it, and the side keeps probing.
5. An answer in DOWN restarts the direction as in step 1, and the incarnation is also raised past the one that the peer holds if that one is later. The pair is UP.
6. Any other answer is ignored.

Transport restart
-----------------

A reset of the core or tag domain of the NIC, or a reboot of a farm node, is a transport restart and loses every pair's state. The restarted side first stays silent for the quiet time and drops every frame that it receives meanwhile. The quiet time must be longer than the longest time a frame can spend in the fabric, so that no frame of the old sessions is delivered afterwards. The side then takes INCARNATION + 1 as its incarnation for every pair, holds no incarnation for any peer, puts every pair in SYNC and starts probing. At the NIC, a core or tag reset request raises INCARNATION by one, and the pairs then start at the raised value plus one. The NIC also loses its assignment table, and each farm node repeats its ASSIGNs when it learns of the restart (HELLO step 1). The NIC probes every node id from 0 to 1,023 other than its own. The probe period of a pair doubles after every unanswered probe, up to 64 x HELLO_PERIOD, and the probes of all pairs together are paced to at most one every 4 us. The order of the first probes is free within the pacing.

A resynchronisation after a restart of the NIC runs as follows. The NIC's probe (SYN, KNOWN clear) tells the farm node that the NIC lost its state. The node restarts its direction, takes the NIC's new incarnation with its window at 0, and answers with its own incarnation and the NIC's. The answer ends the NIC's SYNC, and the NIC takes the node's incarnation from it. The node sends its ASSIGNs and the NIC its DATA, each new session with SYN. After a restart of a farm node the roles are exchanged, and the NIC retires the node's outstanding packets.

Decisions from the model
------------------------

The rules above were checked with the message protocol model (``murphi/transport.m``). The Murphi models README says what the model covers and leaves out, and lists its counterexamples. The decisions below were taken while writing it. Each names the counterexample that it guards against.

.. list-table:: Transport decisions and counterexamples
   :header-rows: 1

   * - Decision
     - Without it
   * - An ACK frees only an outstanding entry, and ACK and EXPIRE write the free state
     - CE-ACK-STALE: a late ACK of a resent message frees its tag a second time
   * - An ACK must also match the incarnation of the entry
     - CE-ACK-OLD-SESSION: an ACK from before a pair restart frees a reused tag that holds the same destination and sequence number, and the new message is never delivered
   * - A new session's window starts at sequence number 0
     - CE-SYN-AT-SEQ: after reordering, the window starts at sequence number 1 and the message with sequence number 0 is acknowledged as a duplicate without being delivered
   * - Only a later incarnation restarts a window
     - CE-SYN-ROLLBACK: a stale SYN rolls a window back, and a message is delivered twice
   * - Allocation stops with 16 tags left
     - CE-RESERVE: every tag is outstanding and a resend finds no tag
   * - A CREDIT applies only to the NIC session that it names
     - CE-CREDIT-OLD-SESSION: a credit of the old session gives the new session more than the receiver's window
   * - A restarted direction raises its incarnation
     - CE-SESSION-REUSE: the peer takes the new messages for the old session, acknowledges them as duplicates, and they are lost
   * - Every session starts with one window of credit
     - CE-RESTART-CREDIT: after a restart the sender has no credit to send the SYN that would teach the receiver its session, and the pair never resumes
   * - INCARNATION follows every raise
     - CE-INC-COLLIDE: a restarted node takes the incarnation that its peer already holds from a pair restart, reads the peer's answer as a confirmation, and the pair stays unsynchronised
   * - Answers are never answered
     - CE-HELLO-STORM: HELLOs answer each other for ever and the pair never resumes
   * - A restarted side stays quiet for the quiet time
     - CE-RESTART-QUIET: a frame of the old session reaches the restarted side, which gets an ACK that it cannot expect
