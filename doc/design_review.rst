=============
Design review
=============

Before design work started, the requirements and the plan were reviewed by working concrete cases through the plan and recomputing its budgets. Each row below is a fault shown by a failing case, with its severity, the fix, the test, model run or place-and-route check that covers it, and the status of those checks. The check names and their statuses are those of the test plan (``doc/test_plan.rst``), which names the run record of every check that passes or fails.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 24 14 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - Tag 812 (node 37, sequence 1000, slot 5000) expires and is resent as tag 1433. The late ACK for 812 still matches node and sequence, so 812 is freed a second time and slot 5000 is freed while 1433 uses it. A later resend of 1433 carries another packet's bytes under a good CRC.
     - high
     - An ACK frees only an outstanding entry with the same destination and sequence. ACK and EXPIRE write the free state into the descriptor and the timer entry.
     - ``murphi_transport``, ``murphi_tag_pipeline``, ``top_late_ack``, ``tag_ack_after_resend``
     - passing: ``murphi_transport``, ``murphi_tag_pipeline``. Written: ``tag_ack_after_resend``, ``top_late_ack``
   * - DR-02
     - Next sequence and credit limit for 1,024 destinations as triplicated flip-flops need 147,456 flip-flops against 83,640. Without one update path, a credit update and a send one clock apart each write back the other's stale half, and the lost credit stalls that destination for good.
     - high
     - Per-destination state is an EBR table with SECDED, changed only through one triplicated read-modify-write path that also scrubs it. The filter's windows follow the same rule.
     - ``synth_resources``, ``pkt_credit_send_adjacent``, ``top_credit_and_send``
     - written: ``synth_resources``. Not built yet: the two cases
   * - DR-03
     - At minimum frames on four ports the tag engine sees 5.95 M ACKs and 5.95 M ALLOCs a second, not 7.2 M operations. With a descriptor scrub every 16 passes and six cycles an operation it is 98 % busy.
     - medium
     - ALLOC is a two-cycle write, other operations take at most six cycles, and the tables are scrubbed once every 64 passes. The load is 51.6 M of 90 M cycles a second (sizing section, Tag engine).
     - ``rate_min_frames``
     - not built yet
   * - DR-04
     - The scanner reads port B while the pipeline writes the same address on port A about 300 times a second. The EBR returns undefined data and SECDED logs upsets that never happened.
     - medium
     - A scanner read of the address written in the same clock is discarded, and an error is logged only after the pipeline's own read confirms it.
     - ``tag_scan_collision``, ``murphi_tag_pipeline``
     - passing: ``murphi_tag_pipeline`` (CE-SCAN-COLLIDE). Not built yet: ``tag_scan_collision``
   * - DR-05
     - The only time in the tag entry is the timeout stamp, renewed at ALLOC and EXPIRE. A fragment that waited 50 us for credit leaves with an age of 2 us, and a resend with an age near zero.
     - medium
     - The descriptor carries the time of the slot's oldest byte, and the timer entry keeps it as the first-send time across resends.
     - ``top_age_field``
     - written: ``top_age_field``
   * - DR-06
     - An sram reset drops two pending reads while their send commands wait in the port. The next command goes out with the following packet's payload under a good CRC, and every later frame on that port is shifted.
     - high
     - Send commands go through the buffer manager, which writes header and payload into the transmit FIFO as one record with the tag in its head. A reset flushes whole records.
     - ``top_reset_sram``, ``top_reset_tx``, ``buf_unit``
     - passing: ``buf_unit`` (four sram resets). Written: ``top_reset_sram``, ``top_reset_tx``
   * - DR-07
     - A farm node reboots and restarts its sequences at 0, so its requests fall below our window and are acknowledged but never applied. A core or tag reset restarts our sequences, and the farm discards them as duplicates.
     - high
     - Every header carries the sender's incarnation and a SYN flag, and a SYN with a new incarnation restarts the window. A core or tag reset is a transport restart.
     - ``murphi_transport``, ``model_farm_restart``, ``model_nic_restart``, ``top_farm_restart``, ``top_reset_core``
     - passing: ``murphi_transport``, ``model_farm_restart``, ``model_nic_restart``. Written: the two top cases
   * - DR-08
     - A farm node stops answering, its credit runs out, and its descriptor at the head of the single queue blocks every other destination. The link FIFOs fill and all eight boards stop.
     - high
     - Descriptors are kept per destination, and only destinations with credit are served. A destination is declared down when one of its packets times out after 16 resends, and its packets are dropped and counted.
     - ``top_silent_node``, ``model_credit_stop``
     - passing: ``model_credit_stop``. Written: ``top_silent_node``
   * - DR-09
     - An upset in a rebuilt header register (node id or sequence) goes out under a good CRC, so the wrong node or sequence delivers it and the real packet is later dropped as a duplicate. The same happens in the tag pipeline's corrected-entry register and on receive between the CRC check and the FIFO encoder.
     - high
     - Node ids are in the transport header under the CRC. Header words carry check bits up to the CRC register, the tag pipeline carries the codeword and updates its check bits from the change, and receive FIFO words are encoded from the CRC checker's register.
     - ``upset_campaign``, ``netlist_handover``
     - not built yet
   * - DR-10
     - A lane loses lock in the middle of fragment n without a CRC error. Fragment n + 1 arrives out of sequence, is discarded and frees no credit, and the link stops for good.
     - high
     - Every credit word repeats the expected sequence number and a replay count that rises on every discard. The board replays when the count changes and after it regains lock.
     - ``link_lane_drop``, ``link_bad_start``, ``top_link_recovery``
     - passing: ``link_lane_drop``. Written: ``top_link_recovery``. Not built yet: ``link_bad_start``
   * - DR-11
     - A window of 33 packets with a 100 us round trip caps one destination at 33 x 2,048 bits / 100 us = 0.68 Gb/s, while a lost packet holds the window for about 241 us.
     - high
     - The farm's window for our DATA is 512 packets and the NIC's window for requests is 32. The specification derives the smallest ASSIGN interleave (2 events).
     - ``model_single``
     - passing: ``model_single``
   * - DR-12
     - The budgets assumed full slots and full 32-word bursts. With 1,000-byte fragments the SRAM moves 6.2 Gb/s against 5.38, and with 100-byte fragments the ports carry only 2.35 Gb/s of data.
     - medium
     - Bursts carry only the words of a chunk or slot. The specification derives the smallest mean fragment size (120 bytes) for which 2.4 Gb/s holds.
     - ``model_small``, ``rate_min_fragment``
     - passing: ``model_small``. Not built yet: ``rate_min_fragment``
   * - DR-13
     - The links can deliver 3.84 Gb/s while the ports drain 3.12 Gb/s, and link credit was returned as soon as a block reached SRAM. A 2,048-entry queue could hold a fragment for 1.34 ms against the 50 us bound.
     - high
     - Link credit is withheld while the waiting slots exceed a threshold, which bounds the queue term of the latency.
     - ``rate_peak_latency``
     - not built yet
   * - DR-14
     - 1,024 x 48 bits x 3 copies is 176 % of the device's flip-flops (the resource side of DR-02).
     - medium
     - As DR-02.
     - ``synth_resources``
     - written: ``synth_resources``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 24 14 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-15
     - The slot threshold counted every waiting slot. A destination without credit piles up slots until the count passes the threshold, credit is withheld from every link, and the other destinations stop too, so the fix of DR-08 did not hold.
     - high
     - The threshold counts only slots whose destination has credit and is up. Each destination's wait list is capped at 256 descriptors, with reserves that keep the pool open to the others. A destination that holds queued slots without credit for the credit wait time is declared down like one whose packet reached the resend limit.
     - ``top_silent_credit``, ``pkt_wait_list_cap``, ``model_credit_stop``
     - passing: ``model_credit_stop``. Written: ``top_silent_credit``. Not built yet: ``pkt_wait_list_cap``
   * - DR-16
     - After a restart on one side, the other side learns the new incarnation only from a SYN packet. A side that has nothing to send, or whose SYN packets are lost, keeps the old session, and every message of the pair is then dropped as coming from an unknown incarnation.
     - high
     - The peers resynchronise with HELLO messages, a restarted side stays quiet first, every session starts with one window of credit, and the incarnation register follows every raise, as the transport section states.
     - ``murphi_transport``, ``transport_restart_credit``, ``transport_inc_collide``, ``transport_hello_storm``, ``transport_restart_quiet``, ``top_hello_resync``
     - passing: ``murphi_transport``. Not built yet: the other cases
   * - DR-17
     - A link reset cleared the expected sequence number and the committed FIFO pointer, so the board's replay duplicated or lost fragments. An sram reset lost bursts being written, and their slots were later sent with stale words under a good CRC.
     - high
     - The committed FIFO contents and pointer and the expected sequence number are reset only at power-on. The buffer manager keeps each burst until the sram side confirms it and writes unconfirmed bursts again after an sram reset. Reads lost in the reset are issued again, and their records are flushed whole.
     - ``top_reset_link``, ``top_reset_sram``, ``buf_unit``, ``link_unit``
     - passing: ``buf_unit`` (sram resets), ``link_unit`` (link reset in a fragment). Written: ``top_reset_link``, ``top_reset_sram``
   * - DR-18
     - A single register after the final voter at an EBR write port or at the SRAM pins: one upset in it sends a write to the wrong address, where a valid codeword silently replaces another entry.
     - high
     - Address and control registers at every EBR write port and at the SRAM pins are triplicated and voted directly at the port or pin. The voter delay is in the tag engine's and the SRAM's timing budgets.
     - ``netlist_final_voter``, ``upset_campaign``, ``pnr_timing``
     - failing: ``pnr_timing``. Not built yet: ``netlist_final_voter``, ``upset_campaign``
   * - DR-19
     - One CRC error on a busy link: the fragments that the board sent before it saw the count change arrive out of sequence, each raises the count again, and the board restarts its replay once for each.
     - medium
     - The board starts each replay with a replay marker (K28.0 and the count it answers). After a discard the link drops fragments without raising the count until the matching marker arrives, and raises it again if none arrives within 100 us.
     - ``link_replay_marker``, ``link_marker_timeout``, ``top_link_crc_busy``
     - passing: ``link_replay_marker``. Written: ``top_link_crc_busy``. Not built yet: ``link_marker_timeout``
   * - DR-20
     - A new session started its sequence numbers where the old one stopped, and the receiver restarted its window at the first SYN packet it received. When the session's packets were reordered, earlier packets of the new session fell below the window and were acknowledged but never delivered.
     - high
     - Every incarnation starts its sequences at 0, and only a later incarnation restarts a window, as the transport section states.
     - ``murphi_transport``, ``transport_syn_at_seq``, ``transport_syn_rollback``, ``top_farm_restart``
     - passing: ``murphi_transport``. Written: ``transport_syn_rollback``, ``top_farm_restart``. Not built yet: ``transport_syn_at_seq``

Found in the specification
--------------------------

The derivations of the specification found three more faults in the plan. Their fixes change the plan and have not yet had an independent review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 24 14 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-21
     - With a threshold of about 48 waiting slots, the boards can still send what their credit allows after the hold rises (8 x 512 words), which leaves up to 25 more slots ahead of a fragment, and the transmissions already between the scheduler and the ports are not counted at all. With the 10 us flush time the fragment leaves after more than 62 us.
     - high
     - The count compared with the threshold also includes open slots, committed fragment FIFO words and first transmissions on their way to a port, and the default threshold is 24, which bounds the latency at 46.3 us.
     - ``rate_peak_latency``, ``model_full``
     - passing: ``model_full``, against the 50 us requirement only. Not built yet: ``rate_peak_latency``. The count of the packetizer section leaves out the first transmissions on their way to a port, which this fix adds
   * - DR-22
     - Round-robin service among destinations lets a destination with a long list hold another destination's slot for many rounds, and a destination that regains credit with 256 queued slots delays every ready slot by up to 163 us.
     - high
     - Ready slots are sent in the order they closed. Slots released by a late credit go to a late list that is served only when no ready slot waits.
     - ``top_credit_burst``, ``rate_peak_latency``
     - not built yet: both checks. The packetizer section serves destinations round-robin, one slot a round, instead of in the order the slots closed, which is not this fix
   * - DR-23
     - SEND and FREE reached the buffer manager through two FIFOs. A resend issued just before its destination is retired waits in the send FIFO while the FREE of its slot is taken, the slot is allocated again and rewritten, and the resend carries the new bytes under a good CRC.
     - high
     - SEND and FREE share one FIFO, and the buffer manager executes them in the order the tag engine issued them.
     - ``buf_send_free_order``
     - not built yet

The first integration did not fit the device, and the rework that followed changed the plan in the places below. The rows were found by synthesis of the whole design, by the netlist check and by working cases through the reworked units. They have not had an independent review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 24 14 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-24
     - Every 32-bit counter kept in triplicated flip-flops inside the copies of its unit, with its voter, adder and read multiplexer, costs about 120 LUT4 a copy. With about 140 counters, 41 triplicated dual-clock FIFOs and the decoders of the links and the packetizer inside the copies, the first integration needs 216,046 LUT4 and 13,893 CCU2C, 303 % of the device.
     - high
     - Counters leave the units as three copies of an increment and live in SECDED EBR banks, two to a (72,64) word, updated by a read-modify-write sweep that is also their scrub. Decoders, CRC registers and entry working words leave the copies for the single data path. The FIFO pointer logic is rebuilt.
     - ``synth_resources``
     - failing: after the rework and a second pass the design needs 132.1 % of the device (run record ``runs/fullsize-2``)
   * - DR-25
     - Each domain reset is the vote of three synchronizer chains, and that one LUT drives all three copies of every unit in the domain. A single transient on its output resets all three copies at once, and the netlist check finds 14,218 of 18,430 protected bits sharing that cell.
     - high
     - The three chains are never voted. Copy k of every unit takes chain k, the single data paths take the vote of the three, and every testbench releases the three copies on different clocks.
     - ``tmr_check``, every unit testbench
     - passing: ``tmr_check`` passes 10,642 of 10,642 protected bits of the whole design (``runs/tmr_check/full-design.md``)
   * - DR-26
     - The packetizer stamps a fragment's arrival when the fragment reaches the head of its link FIFO. A fragment that waits behind others in the 512-word FIFO (up to about 68 us at the link rate) carries a DATA age short by its wait, which the farm uses to discard fragments older than 50 us.
     - medium
     - The link writes its view of the tag engine's microsecond time at the commit into the header word (arrival field), and the packetizer takes a slot's time from the arrival of its first fragment.
     - ``top_smoke`` (age check), ``nic_link_arrival_tb``, ``tb_pkt_arrival``
     - passing: ``nic_link_arrival_tb``, ``tb_pkt_arrival``. ``top_smoke`` not run on the change at the time of this table
   * - DR-27
     - The published pointer of a commit FIFO must stay still for a whole handshake turn, so it does not reload its voted value every clock. Two upsets in different copies of it within one turn (a few clocks) are not masked.
     - low
     - Accepted: one upset is outvoted and removed at the next turn. Voting it every clock costs 85 logic cells a FIFO.
     - ``unit-common`` (upset injection)
     - accepted, listed as a weakness
   * - DR-28
     - Port counters are made in the tx and rx clocks and counted in the core-clock bank. Two events of one counter within one handshake turn of the crossing would be merged into one.
     - low
     - A frame raises a port counter at most once, frames are at least 84 rx clocks apart, and a turn takes a few clocks of each side, so no two events of one counter fall into one turn.
     - ``top_smoke`` (port counters)
     - argued, not checked by a test
   * - DR-29
     - The latency bound assumes that the packer empties the link FIFOs faster than the boards fill them, and that the credit hold stops the boards. In the top-level testbench the packer spent 41 to 45 core clocks a fragment, against 32 at the rated point (120 bytes mean, 2.5 M fragments a second), and the hold only freezes ``freed_blocks``, so each board may still fill its whole 512-word FIFO. At the rated point the eight FIFOs then held 955 words on average and a fragment waited up to 61 us in its FIFO before the packer read it (``top_rated_load``: 149 of 583 fragments over 50 us, worst 71.19 us). The packer was then reworked to 27.8 clocks for a 15-word fragment in its unit testbench, which is within the rated point but still far from the links' peak.
     - high
     - A board may have at most 6 fragments beyond what ``freed_blocks`` covers, so the hold stops every board after 6 fragments and a link holds at most 6 for the packer. The packer looks up the next fragment while the current one is written, three clocks of overhead a fragment instead of ten. The derivation is in the sizing section (Latency).
     - ``top_rated_load``, ``top_smoke`` (latency check), ``tb_nic_packetizer`` (rate phase)
     - passing: ``top_rated_load`` on five seeds (worst 38.33 us) and with ASSIGN_BLOCK 1 and two nodes on four seeds (worst 40.67 us, one DATA age check failing on seed 10), ``top_smoke`` on seed 1, the rate phase (22.8 clocks a 120-byte fragment). The destination table path limits the rated point to about 2.2 Gb/s, so part of the offered load waits at the boards
