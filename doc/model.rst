Transport model
===============

The transport model is a C++17 event-driven simulation of both ends of the transport: the NIC with its eight front-end links and four ports, the farm nodes, and a fabric between them that drops, reorders and duplicates frames. Time is kept in picoseconds. Every frame that crosses the fabric is the byte string that the RTL sends, from the destination MAC address to the FCS, with the transport CRC and the padding, and every receiver parses it from those bytes and checks both CRCs. Fragments cross the link lanes as 8b/10b characters (K27.7, header, payload, CRC-32, K29.7) and are decoded and checked by the link side of the model.

The same code serves as the reference model and scoreboard of the top-level testbench, through a C interface in ``model/nic_model_api.h``.

Model of the NIC
----------------

The NIC follows the packing, scheduling and tag engine rules of the specification (Unit details, Transport and Formats sections). The figures that set its timing are listed below.

.. list-table:: Timing figures of the model
   :header-rows: 1

   * - Part
     - Model
   * - link lane
     - 60 M characters a second, 15 characters of framing and one comma a fragment
   * - link credit
     - a board starts a fragment only when the FIFO has room for it and link credit is not withheld, as seen 0.3 us earlier
   * - packetizer
     - one fragment at a time, 1 + (words written) core clocks at 80 MHz, links served oldest head first
   * - SRAM
     - one burst a chunk write and one a slot read, words + 2 clocks at 120 MHz, reads and writes in turn, a 32-word scrub burst every 32 us, write buffer of 512 words
   * - scheduler to port
     - at most 16 SENDs between the scheduler and the buffer manager (alloc and send FIFOs of 16 words, two words a command)
   * - ports
     - a port takes a record while it holds at most 36 words, least filled port first, exact wire time (preamble, frame, FCS, 12-byte gap, padding to 64 bytes)
   * - tag engine
     - FIFO free list of 4,096 tags with a reserve of 16, timer entry k read at (k + 4,096 n) x 2 tag clocks (90 MHz), EXPIRE 6 tag clocks after the read, timeout compared in whole microseconds
   * - receive side
     - ACK records reach the tag engine 0.3 us after the frame ends

The assignment table holds 1,024 blocks of events with their block tags, as in the Unit details section. A fragment whose block is not assigned waits at the head of its FIFO, and it is dropped and counted after the credit wait time.

Closed slots go to the ready list when their destination is up and has credit, and to the destination's wait list otherwise. A credit update moves a wait list to the late list, which is served only when the ready list is empty. Link credit is withheld while the ready slots, the open slots and the committed FIFO words in units of 32 exceed the slot threshold. A destination is declared down after the resend limit or after the credit wait time with queued slots and no credit. Its wait list and outstanding tags are dropped and counted, its ready and late slots are dropped when they reach the head of their list, and HELLO probes are sent to it every hello period.

Model of the farm
-----------------

Each farm node keeps a receive window of 512 packets for the NIC, delivers DATA bodies to a consumer that reassembles fragments from their chunks, and acknowledges a delivered packet 2 us later and a duplicate at once. It sends CREDIT with the limit base + 512 whenever that limit has moved by 64 or 100 us have passed, and ASSIGN for the blocks of events that it owns, up to 256 blocks ahead of the newest event. Block b of events goes to node b mod N, or every block to node 0 in the single-node run. The farm keeps at most 32 requests unacknowledged and resends one after 200 us under a fresh tag.

The fabric delivers each frame after 20 us plus a uniform jitter of up to 2 us. With the reorder probability a frame gets up to 15 us more, and with the loss and duplicate probabilities it is dropped or delivered twice. Frames towards the NIC pass a switch output of 1 Gb/s for each NIC port. A path to one node can be cut in both directions.

Scoreboard
----------

Every fragment that the NIC accepts from a link is recorded with its arrival time (the end of its last character). A fragment must end delivered exactly once with its payload bytes equal to the generated ones, or be counted lost by the NIC (destination down, pair restart, transport restart, no assignment) or by a farm node that restarted with the fragment half assembled. A counted fragment that was also delivered is reported but allowed. A delivery of a fragment to a node that does not own its event, a chunk byte delivered twice, a malformed chunk or nonzero padding is an error. Every DATA frame that leaves the NIC is also checked: a first send must not repeat a (destination, incarnation, sequence), a resend must repeat one with the same body, and the previous tag and the reserved byte must be zero. At the end of a run, after 20 ms without new fragments, every tag, slot and descriptor must be free.

The first-send latency of a fragment runs from its arrival to the first bit of the first transmission of the frame that carries its last chunk. Fragments whose slot waited on a wait list are reported apart, because the latency bound of the Sizing section does not cover them.

Transport rules
---------------

The resynchronisation follows the message protocol model in ``murphi/transport.m``. Every session starts at sequence 0 with SYN and an implicit credit of one window. A HELLO carries the sender's incarnation, the incarnation it holds for the receiver (KNOWN set), SYN while the session has carried nothing, and a probe flag that asks for an answer. A receiver that gets a sequenced message from an unknown incarnation answers with a probe, at most once in 5 us for each peer. Each side keeps an INCARNATION register that holds the highest incarnation it has used for any pair and follows every raise. At power-on and at every restart the pairs take INCARNATION + 1 at once, since the model has no quiet time. A farm node that learns of a NIC restart repeats its ASSIGNs from two blocks below the oldest event still held, which in the top-level testbench is each link's oldest fragment neither delivered nor lost, or one past its newest. The model's NIC starts its pairs UP at power-on, unlike the design. The model encodes these fields as follows, and the encoding must be confirmed against the Formats section.

.. list-table:: Field use that the Formats section does not yet state
   :header-rows: 1

   * - Field
     - Use in the model
   * - flags bit 4
     - PROBE, HELLO only
   * - peer_incarnation of an ACK
     - incarnation of the acknowledged message, compared with the tag entry
   * - peer_incarnation of a CREDIT
     - the NIC session that the credit limit belongs to, applied only if it is the current one

Building and running
--------------------

``make -C model`` (or ``make -f model/Makefile`` from the repository root) builds with ``g++ -std=c++17 -O2`` into ``build/model``: the run program ``nic_model_run``, the unit tests ``nic_model_test`` and the library ``libnic_model.a`` with the C interface.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Action
   * - ``test``
     - unit tests, prints ``N passed, M failed`` and exits non-zero on a failure
   * - ``run``
     - one scenario, ``SCENARIO=full`` by default, options in ``RUN_ARGS``
   * - ``runs``
     - every scenario, outputs in ``build/model/runs``, fails if any run fails

``nic_model_run --scenario NAME`` runs one of the scenarios below. Unless stated, traffic is 2.4 Gb/s from eight links to 16 nodes with fragments of 1,000 bytes on average, ASSIGN blocks of 4 events and 1 % loss, 0.5 % duplication and 1 % reordering.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Length
     - Content
   * - ``full``
     - 1 s
     - the rated traffic
   * - ``single``
     - 1 s
     - every block to one node
   * - ``small``
     - 1 s
     - fragments of 120 bytes on average, blocks of 2 events
   * - ``farm-restart``
     - 60 ms
     - node 3 restarts after 20 ms, once it has at least 20 packets outstanding
   * - ``nic-restart``
     - 60 ms
     - transport restart after 20 ms, once 40 tags are outstanding and 4 slots are open
   * - ``credit-stop``
     - 60 ms
     - node 5 sends no CREDIT from 10 ms
   * - ``path-loss``
     - 60 ms
     - frames to and from node 7 are lost from 10 ms to 16 ms

Each run ends with a 20 ms drain. The options set the duration, seed, rate, fragment sizes, fabric probabilities, farm size, block size, timeout, slot threshold and the depth of the SEND path. Fragment sizes are uniform between half and one and a half times the mean unless set. A run prints its figures, one check line for each property and ``result: PASS`` or ``FAIL``, and exits non-zero on a failure.

Reference and scoreboard interface
----------------------------------

The C interface builds the farm nodes, the fabric and the scoreboard around an external NIC. The testbench advances the model's time with its own and exchanges frames as bytes.

.. list-table:: C interface
   :header-rows: 1

   * - Function
     - Use
   * - ``nic_model_create``, ``nic_model_destroy``, ``nic_model_advance``
     - farm and fabric settings, time in picoseconds
   * - ``nic_model_fragment_payload``, ``nic_model_fragment_symbols``
     - payload bytes of a fragment and its characters on the data lane
   * - ``nic_model_fragment``
     - a fragment as the board sends it, with the time of its last byte; the payload must be the generated one
   * - ``nic_model_tx_frame``
     - a frame from a NIC port with the time of its first bit; it is checked and carried to its farm node
   * - ``nic_model_rx_frame``
     - the next frame to inject into a NIC receive port (ACK, CREDIT, ASSIGN, HELLO)
   * - ``nic_model_farm_restart``, ``nic_model_farm_grant``, ``nic_model_path``
     - farm node restart, credit withheld, path cut
   * - ``nic_model_fragment_lost``, ``nic_model_summary_get``, ``nic_model_error``
     - drops that the NIC reports, the exactly-once summary and the error texts
   * - ``nic_model_encode_frame``, ``nic_model_parse_frame``, ``nic_model_credit_word``, ``nic_model_crc32``, ``nic_model_crc16``, ``nic_model_secded64``, ``nic_model_secded64_decode``, ``nic_model_descriptor``
     - encoders for expected frames, credit words and table words

Unit tests
----------

The unit tests compare the model with the vectors in ``tests/cases/model/vectors.txt``, which ``tests/cases/model/gen_vectors.py`` computes without the model's code: ``zlib.crc32`` for CRC-32, a bitwise loop for CRC-16/CCITT-FALSE, a direct product with the H matrix columns of ``model/secded_tables.h`` for the Hsiao (72,64) code, and ``struct.pack`` from the field tables for the frames. They cover CRC-32, the CRC-16 of the credit word, Hsiao encoding, correction of every single-bit error of four words and detection of 144 double errors, and byte-exact DATA, ACK, CREDIT, ASSIGN and HELLO frames, credit words and fragments on the data lane. Further tests check the chunk header and descriptor layouts, the receive window, the ACK matching rule, the C interface and two 4 ms transport runs.

``model/planted_bugs.sh`` builds copies of the model with one planted bug each and requires every copy to fail its unit tests. The results are in ``runs/model/unit-tests.md``.

Runs
----

The runs and their figures are recorded in ``runs/model/rate-runs.md`` and ``runs/model/recovery-runs.md``.

What the model leaves out
-------------------------

* Upsets, SECDED correction in the data path, scrub write-back and the upset log. The scrub bursts are modelled only as SRAM time.
* Resets of single clock domains other than the transport restart, and the link replay (links never drop characters).
* Contention for the tag engine's pipeline. ACK, ALLOC and EXPIRE take effect at once, because the Sizing section puts the engine at 16 % load at 2.4 Gb/s.
* The destination table walk. The credit wait and unassigned-fragment timers are exact instead of checked every 102 us.
* NAK and the previous-tag field, which stay zero.
* The farm's event manager is ideal: it knows the newest event number, and after a restart it repeats its assignments from the oldest event still held by a board or a link FIFO.
* A SEND whose tag was retired before the buffer manager reads its slot is skipped and counted. The specification does not yet say what the buffer manager does with it.
