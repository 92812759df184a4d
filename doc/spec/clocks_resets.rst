Clocks and resets
=================

Clock domains
-------------

One 25 MHz oscillator feeds the PLLs. The PLL settings, the edge clocks and the pins are given in the pins and clocks section. Every domain has its own reset, named like its clock.

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Logic
   * - core
     - 80 MHz
     - PLL A
     - packetizer, scheduler, buffer manager, duplicate filter, register port and upset log, the core clock counter bank, far sides of the crossings named below
   * - tag
     - 90 MHz
     - PLL A
     - tag engine and the tag counter bank
   * - sram
     - 120 MHz
     - PLL A
     - SRAM controller and SRAM I/O registers
   * - sram_out
     - 120 MHz
     - PLL A, phase from the SRAM I/O budget
     - ``sram_clk`` pin only
   * - link_l, link_r
     - 150 MHz
     - PLL B through ECLKSYNCB and CLKDIVF
     - links 0 to 3 and links 4 to 7, each side with its counter bank
   * - tx, tx_90
     - 125 MHz
     - PLL C
     - transmit side of every port, TXC pins
   * - rx0 to rx3
     - 125 MHz
     - RXC pin of each PHY
     - receive side of one port

SPI is sampled by the core clock and is not a clock domain. The link gearing runs on the 300 MHz edge clock inside the IDDRX2F and ODDRX2F, which hand over to the link clock in the I/O cell, so that boundary is not a fabric crossing.

Clock crossings
---------------

Every signal that crosses between domains is in the table below. A dual-clock FIFO without ``COMMIT`` crosses its pointers as Gray codes, synchronized by two stages in each copy of the receiving side from the copy of the same letter and voted after synchronization. Its bound is counted from the clock edge that writes the source pointer to the edge at which the receiving side can act on it. A FIFO with ``COMMIT`` publishes its committed pointer by the request and seen handshake of the common library section (Dual-clock FIFO), so a commit reaches the read side's write pointer within 3 write clocks and 6 read clocks. The published pointer holds still for a whole turn and does not reload a voted value every clock (design review DR-27). Each side of a FIFO holds itself in reset while the other side's reset wire of its letter is asserted, so a reset of either side empties the FIFO.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signal or FIFO
     - Mechanism
     - Bound
   * - link_l, link_r
     - core
     - fragment FIFO write pointer, 8
     - Gray pointer that steps one word every other link clock behind the committed pointer, synchronized in each read copy and voted
     - 1 link clock + 3 core clocks (44 ns) for each published word, and the words of a 256-word fragment within 512 link clocks (3.4 us) of its commit
   * - core
     - link_l, link_r
     - fragment FIFO read pointer, 8
     - Gray pointer, synchronized in each link copy and voted
     - 1 core clock + 3 link clocks (33 ns)
   * - core
     - link_l, link_r
     - credit hold, 8
     - level, two-stage synchronizer in each copy, voted
     - 3 link clocks (20 ns)
   * - core
     - link_l, link_r
     - LINK_ENABLE, 8
     - asynchronous set of the link's own three reset chains, one bit copy for each chain
     - asserted at once, released on the fourth link clock edge
   * - core
     - link_l, link_r
     - core reset of the fragment FIFO write side, 8
     - asynchronous set of a 3-stage hold in each link copy, from the core reset wire of its letter
     - asserted at once, released on the third link clock edge
   * - core
     - tag
     - alloc and retire FIFO
     - dual-clock FIFO of 16 words in distributed memory, Gray pointers
     - 1 core clock + 3 tag clocks (46 ns)
   * - tag
     - core
     - send and free FIFO, destination event FIFO
     - dual-clock FIFOs of 16 words in distributed memory, Gray pointers
     - 1 tag clock + 3 core clocks (49 ns)
   * - tag
     - core
     - time base (12 bits, one step a microsecond)
     - Gray code, two-stage synchronizer in each consumer copy, voted
     - 3 core clocks (38 ns)
   * - tag
     - link_l, link_r
     - time base for the arrival field of the fragment header word, 2
     - Gray code, two-stage synchronizer for each of the three copies in one ``link_time`` a side, voted once and registered with its check bits
     - 4 link clocks (27 ns)
   * - core
     - tag
     - voter events of the core side of the tag unit's FIFOs
     - ``pulse_sync``, a pulse that finds it busy is dropped
     - 1 core clock + 3 tag clocks (46 ns)
   * - core
     - tag
     - TIMEOUT and RESEND_LIMIT
     - quasi-static, the three copies synchronized by two stages in each engine copy and voted
     - 3 tag clocks (33 ns), see below
   * - core
     - tx, rx0 to rx3
     - MAC_PREFIX, SOURCE_MAC_HIGH and SOURCE_MAC_LOW, NODE_ID
     - quasi-static, the three copies used directly by the port copies
     - none, see below
   * - rx0 to rx3
     - tag
     - ACK FIFO, 4
     - dual-clock FIFO with commit by record, request and seen handshake
     - 3 rx clocks + 6 tag clocks (91 ns)
   * - rx0 to rx3
     - core
     - request FIFO, 4
     - dual-clock FIFO with commit by record, request and seen handshake
     - 3 rx clocks + 6 core clocks (99 ns)
   * - core
     - tx
     - transmit FIFO, 4
     - dual-clock FIFO with commit by record, request and seen handshake
     - 3 core clocks + 6 tx clocks (86 ns)
   * - tx
     - core
     - transmit FIFO read pointer (the fill level for the buffer manager), 4
     - Gray pointer, synchronized in each write copy and voted
     - 1 tx clock + 3 core clocks (46 ns)
   * - tx
     - core
     - flush flag of each port
     - level, two-stage synchronizer in each copy, voted
     - 3 core clocks (38 ns)
   * - rx0 to rx3
     - core
     - receive heartbeat of each port (one toggle every 8 rx clocks)
     - toggle, two-stage synchronizer of all three copies in each core copy, voted
     - 3 core clocks (38 ns) a toggle, a stopped receive clock reported within 1.4 us
   * - rx0 to rx3
     - core
     - receive counts of each port, 4
     - ``nic_event_sync``, toggle handshake, events of one turn merged
     - a turn within 3 rx clocks + 3 core clocks (62 ns), an event counted within two turns and one rx clock
   * - tx
     - core
     - transmit counts of the four ports
     - ``nic_event_sync``, toggle handshake, events of one turn merged
     - a turn within 3 tx clocks + 3 core clocks (62 ns), an event counted within two turns and one tx clock
   * - tx, rx0 to rx3
     - core
     - owner resets of the core clock counter bank
     - level, two-stage synchronizer in each bank copy, voted
     - 3 core clocks (38 ns), then one sweep of zeroing after the release
   * - core
     - sram
     - command ring head
     - Gray pointer, synchronized and voted in each copy. An entry is taken only after the voted head has shown it for two clocks, and the write ring words of a command are written before the command
     - 1 core clock + 3 sram clocks (38 ns), and 2 more sram clocks before the entry is taken
   * - core
     - sram
     - core reset of the sram side (``rst_ring``)
     - three 4-stage chains of ``nic_reset_sync``, set by the three core reset wires
     - asserted at once, released on the fourth sram clock edge
   * - sram
     - core
     - confirmed commands, confirmed write ring words, confirmed read commands (modulo 8), SRAM initialised
     - Gray codes and a level, synchronized and voted in each copy. The write ring pointer steps one word a clock behind the confirmed count
     - 1 sram clock + 3 core clocks (46 ns), and one sram clock a word for the write ring pointer
   * - sram
     - core
     - read buffer regions
     - EBR written on port A in the sram clock and read on port B in the core clock, a region read only after the confirmation of its read command has crossed
     - as the confirmed read commands
   * - tag, sram, link_l, link_r, tx
     - core
     - upset reports, one channel for each clock
     - ``nic_upset_channel``, 4-word dual-clock FIFO in distributed memory, Gray pointers. The core clock channel is a holding register and does not cross
     - 1 source clock + 3 core clocks, then the log serves the channels in turn
   * - core
     - tag, link_l, link_r
     - register bus to the counter banks
     - request toggle out and acknowledge toggle back, each synchronized by two stages in each copy and voted. The address is held from one read to the next and the answer until the next request, so both cross without a synchronizer
     - the answer within the bank's sweep + 10 of its clocks + 3 core clocks, refused after 48 core clocks
   * - every other domain
     - core
     - domain resets (RESET_STATUS and refused accesses), word lock, SRAM initialised, walk done
     - level, two-stage synchronizer in each register port copy, voted
     - 3 core clocks (38 ns)
   * - every domain
     - core
     - disagreement flags of the reset synchronizers and start-up sequencers
     - each registered in its own clock, taken together as one bit, two-stage synchronizer in each register port copy
     - 3 core clocks (38 ns)
   * - link_l, link_r, rx0 to rx3
     - core
     - clock monitors
     - clock beacon (the top bit of a 7-bit counter kept three times), synchronized in each register port copy, voted and looked for in windows of 80 core clocks
     - stopped clock reported absent within 2 us plus 3 core clocks
   * - pins
     - core
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, PLL locks for STATUS
     - two-stage synchronizer in each copy, voted
     - 3 core clocks (38 ns)
   * - PLL B
     - oscillator
     - lock for the edge clock start-up
     - two-stage synchronizer in each copy of each start-up sequencer, voted
     - 3 oscillator clocks (120 ns)
   * - pins, PLL locks, core, oscillator
     - every domain
     - domain reset
     - three 4-stage chains, set asynchronously and released on the domain clock (pins and clocks section, Resets)
     - asserted at once, released on the fourth edge of the domain clock after every cause has gone

Three kinds of routed delay are checked after place and route. A Gray code must arrive with a skew of less than one period of its source clock. A bus that crosses without a synchronizer while a toggle handshake holds it still (the published pointer of a commit FIFO, the offered events of ``nic_event_sync``, the register bus address and answer) must arrive within one period of the receiving clock after its toggle changes. The last word of a read burst is written into the read buffer in the sram clock in which its confirmation is published, and the core side reads it at least two core clocks later, after the synchronizer, so the two EBR ports never meet on one word.

Configuration fields cross without a handshake, because they change only when the control network writes them. The Ethernet port uses the three copies of MAC_PREFIX, SOURCE_MAC_HIGH, SOURCE_MAC_LOW and NODE_ID directly in its tx and rx copies, and the tag engine synchronizes TIMEOUT and RESEND_LIMIT by two stages of every copy. A write while traffic runs can show a mix of old and new bits for one clock of the user. The effect is bounded by the transport: a frame sent or checked in that clock may be lost and is resent, or one entry may expire early and be resent, and the farm drops the duplicate.

The FIFO latencies bound when a word becomes visible. They do not bound the FIFO's storage time, which is set by the consumer. The ports that cross from the tx clock to the TXC pins (tx_90) and from sram to ``sram_clk`` (sram_out) are clocked by outputs of one PLL with fixed phase, and their budgets are in the pins and clocks section.

Power-on reset
--------------

The supervisor reset ``rst_supervisor`` is asserted while ``rst_n`` is low or PLL A is unlocked, and it is released on the fourth core clock edge after both causes have gone. It acts as the power-on reset. It resets the register port, the upset log and the core clock counter bank, and through chains of their own clocks (``rst_por``) the SRAM controller's initialised flag and the state of every link that no other reset touches. Every domain is held in reset while ``rst_n`` is low and until its clock source is ready: core, tag and sram until PLL A has locked, tx until PLL C has locked, link_l and link_r until their edge clock start-up has ended, and each rx domain until its receive clock runs. Only the supervisor reset clears the configuration registers, each link's count of committed words, expected sequence number and credit snapshot, and TRANSPORT_RESTARTS. After it, the SRAM is written with zero codewords (8.74 ms), and no slot is offered to the packetizer until this walk ends.

Domain resets
-------------

A domain reset comes from a reset request bit in CONTROL or from the loss of its clock source (a PLL lock, or for the links the edge clock start-up). LINK_ENABLE holds the logic of one link in reset, with the same effect as a reset of its side for that link alone. PORT_ENABLE only stops new records to a port. Its effect on traffic in flight is given below. A request for the core or the tag domain resets both, because the tag tables refer to slots and sequence numbers held in the core domain.

The register port, the upset log and the core clock counter bank run on the core clock but are reset only by ``rst_supervisor``. A reset of any domain, the core domain included, therefore leaves them running, and the register port releases the resets it applies. A domain reset zeroes the counters that the domain owns (registers section) and the upset counters of its units. The core clock counter bank zeroes the counters of the core, tx and rx domains by owner, so a core reset leaves the port counters as they are.

.. list-table:: Effect of a reset of one domain
   :header-rows: 1

   * - Domain
     - Lost
     - Kept
     - Delivery
   * - core and tag
     - open slots, descriptors, destination table, assignment table, filter windows, slot bitmap, tag tables, every FIFO with a side in the core or tag domain (the unread fragments, ACKs and requests among them), the fragment being received on every link, the ACK or request being received on every port, records being built or queued, the frame each port is sending from a record it has not read whole, the sram side's rings
     - configuration, each link's count of committed words and expected sequence number, the port counters, SRAM contents (no longer referenced)
     - transport restart: fragments held in the NIC are lost and counted as a restart, the NIC stays silent for QUIET_TIME, then every pair starts at INCARNATION + 1 and resynchronises as the transport section states. The unread fragments are returned to the boards as freed credit, and the fragment cut on each link is replayed
   * - sram
     - the bursts in flight
     - SRAM contents, the write and command rings, the confirmation pointers, the read buffer, every core-side state
     - exactly once: the sram side restarts at the oldest command not confirmed, so unconfirmed writes are written again and lost reads are read again into their region. No record is cut, because a DATA record starts only after its read is confirmed
   * - link_l or link_r (or one link through LINK_ENABLE)
     - the fragment being received (a fragment is committed 1 to 4 link clocks after its K29.7 is decoded, so one whose K29.7 came just before the reset can be lost and replayed), word lock, replay state, credit lane state
     - committed FIFO contents, count of committed words, expected sequence number, credit snapshot
     - exactly once: the board replays from the expected sequence number when it regains lock
   * - tx
     - frames being sent (cut short, so the farm drops them by FCS), records in every transmit FIFO
     - every other state
     - exactly once: lost DATA is resent after its timeout, a lost ACK or HELLO is repeated by the farm's resend or the next HELLO probe
   * - rx0 to rx3
     - the frame being received, committed records in that port's ACK and request FIFOs, and the PHY link, which rises again after 16 idle clocks of in-band status
     - every other state
     - exactly once: lost ACKs make the DATA time out and be resent, and the farm acknowledges the duplicate. Lost requests are resent by the farm

Two buffers keep their contents across a reset of their own side. The fragment FIFO keeps its committed contents across a link reset, because its write side is reset only by the core reset and the supervisor reset, and a link reset drops only the fragment being received. The write and command rings of the buffer manager keep every command that the sram side has not confirmed across an sram reset. A core reset resets both halves of the buffer manager, because the sram side takes it through ``rst_ring``. A core reset empties the fragment FIFO on both sides. The count of committed words is kept, so the freed count of the next credit word returns every unread word to the board.

While a link's credit lane is in reset it sends commas and no credit word. The credit hold output of the packetizer resets to 1, so every link holds credit while the core domain is in reset. The board stops sending fragments when it has seen no valid credit word for 1 us and replays from the expected sequence number of the first credit word that reports word lock.

While the sram domain is in reset the SRAM pins are deselected (``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` high, DQ not driven) and ``sram_clk`` keeps running.

No transfer while in reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. Every stream input holds ready low while its own domain or the domain of its FIFO's other side is in reset, and for at least two clocks after the release. Each copy keeps its own hold, because the three reset wires of a domain may be released on different clocks, and the ready that a producer sees is voted. A unit with EBR tables keeps ready low on every input until its initialisation walk has written every entry.

.. list-table:: Initialisation walks after a reset
   :header-rows: 1

   * - Unit
     - Walk
     - Duration
   * - tag engine
     - descriptor, timer and free list tables, 4,096 entries, one a tag clock
     - 45.5 us
   * - packetizer and scheduler
     - destination table (1,024), descriptor pool with its free chain (2,048) and assignment table (1,024), in parallel, one entry a core clock
     - 25.6 us
   * - buffer manager
     - slot bitmap, 1,024 words
     - 12.8 us
   * - duplicate filter
     - window table, 1,024 entries
     - 12.8 us
   * - counter banks
     - one sweep of zeroing after the release
     - at most 30 clocks of the bank
   * - SRAM controller
     - whole SRAM, after the supervisor reset only
     - 8.74 ms

A link in reset sends no credit, so no fragment can be sent to it. A receive side in reset commits no record. A register owned by a domain in reset refuses the access as the registers section states. A transfer that is offered in the first clock after a release stays valid and is taken when ready rises.

Lost clocks
-----------

A stopped PHY receive clock freezes the receive side of its port, and the port's receive clock monitor takes the port down within 1.4 us. The buffer manager then sends no record to it, and the records already queued are sent by the transmit side, which runs on the tx clock. When the clock returns, the receive side resumes at the next preamble, and a frame cut by the stop fails its FCS and is dropped. The port is up again at the next heartbeat. This needs no reset and touches no other port. A board that stops its data lane makes its link lose word lock, and the link trains again without a reset, within the training time of the LVDS link (unit details), well within the 100 ms recovery bound of the requirements.
