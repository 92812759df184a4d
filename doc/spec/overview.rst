Overview
========

The NIC receives event fragments from eight front-end boards over LVDS links, packs them into 256-byte slots in external SRAM and sends each slot to the farm node that owns its event, on one of four gigabit RGMII ports. A slot stays in SRAM until its DATA message is acknowledged. A transmission that is not acknowledged within the timeout is sent again under a fresh tag, so the payload is delivered exactly once. On the receive side the NIC accepts the farm's CREDIT and ASSIGN requests, drops duplicates with one sequence window per farm node and acknowledges what it delivers. The control network reaches the configuration and status registers over SPI.

The device is an LFE5U-85F, speed grade 8, in the CABGA756 package. It provides 83,640 LUT4, 208 EBR of 18 Kbit and four PLLs.

Units
-----

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clocks
     - EBR
   * - LVDS link
     - ``nic_link``
     - 8
     - link_l (links 0 to 3), link_r (links 4 to 7), core
     - 2 each, 16
   * - Packetizer and destination scheduler
     - ``nic_packetizer``
     - 1
     - core
     - 23
   * - Buffer manager and SRAM controller
     - ``nic_buf``
     - 1
     - core, sram
     - 10
   * - Tag engine
     - ``tag_unit``
     - 1
     - tag, core
     - 32
   * - Duplicate filter and acknowledgment generator
     - ``nic_filter``
     - 1
     - core
     - 10
   * - Ethernet port
     - ``nic_eth_port``
     - 4
     - tx, rx0 to rx3, core, tag
     - 6 each, 24
   * - Register port, clock and reset supervision, upset log
     - ``nic_regs``, ``nic_clocks``
     - 1
     - core
     - 5
   * - Counter bank
     - ``nic_counter_bank``
     - 4
     - core, tag, link_l, link_r
     - 2 each, 8
   * - Upset report channel
     - ``nic_upset_channel``
     - 6
     - core, tag, sram, link_l, link_r, tx, each to core
     - 0
   * - Total
     -
     -
     -
     - 128 of 208

The total is the DP16KD count of the synthesis of the integrated design (``runs/fullsize-2``), and the unit counts are those of the unit sections. The requirements estimated 116 EBR. The packetizer needs more than its estimate (23 against 8) because its destination table, descriptor pool, descriptor links, assignment table, ready ring and link table are all per-destination, per-slot, per-event or per-link state. The buffer manager needs 10 against 8 for the four record regions of its read buffer, and the filter 10 against 8 for its acknowledgment queue. The tag engine needs fewer (32 against 48). The statistics counters, which the estimate counted as registers of their units, live in four counter banks of 2 EBR each. The requirements list the scrubber and upset log as a unit of their own. The upset log is built into the register port unit, and the scrubbing is done by each unit's own walker. The memories and their modes are listed in each unit's section.

Data path
---------

A front-end board sends a fragment on its data lane as an 8-byte header, the payload and a CRC-32. The link aligns the lane, decodes 8b/10b, assembles 64-bit words and writes them into its fragment FIFO. The fragment becomes visible to the packetizer only when its CRC, delimiter, length and link sequence checks pass. Otherwise its words are dropped and the board is asked to replay. The link returns credit in 64-byte blocks on its credit lane as the packetizer empties the FIFO.

The packetizer serves the eight fragment FIFOs round-robin, one fragment at a time. It looks up the destination of each fragment's event in the assignment table, cuts the fragment into chunks and writes the chunks into the open slot of that link. A slot is closed when it is full, when the next fragment goes to another destination, or when its oldest byte has waited for the flush time. A closed slot becomes a descriptor. The scheduler serves the destinations that have credit and are up in round-robin order, one slot a round, and hands each slot to the tag engine with its sequence number.

The tag engine allocates a tag for each transmission and keeps the descriptor and timer tables. It sends a SEND command to the buffer manager, which builds the transport header from the descriptor and reads the slot from SRAM into one of the four record regions of its read buffer, and then copies header and payload into the transmit FIFO of the least loaded port as one record. The port adds the MAC header, the transport CRC and the FCS.

The farm acknowledges each DATA message. The receive side of each port passes ACK records to the tag engine, which frees the tag and tells the buffer manager to free the slot. Requests from the farm go to the duplicate filter, which checks them against the source's window, delivers CREDIT updates to the scheduler and ASSIGN ranges to the packetizer, and queues an ACK for each delivered or duplicate request.

Protection
----------

Every control register and state machine is triplicated with voted feedback, and each copy takes its own of the three wires of its domain reset. Per-destination, per-source and per-tag state lives in EBR tables with SECDED, each changed through one triplicated read-modify-write path. Payload is protected by CRC and retry on the links and on the network, and by SECDED on every memory and FIFO in between. Statistics counters are kept in SECDED EBR counter banks, and upset reports reach the upset log on one channel for each clock domain. The rules are given in the protection section.
