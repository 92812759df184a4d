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
     - packetizer, scheduler, buffer manager, duplicate filter, register port and upset log, far sides of the FIFOs named below
   * - tag
     - 90 MHz
     - PLL A
     - tag engine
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
     - links 0 to 3, links 4 to 7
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

Every signal that crosses between domains is in the table below. A FIFO crossing uses Gray-coded pointers, synchronized by two stages in each copy of the receiving side and voted after synchronization. Its latency is counted from the clock edge that writes the source pointer to the edge at which the receiving side can act on it. A Gray pointer and every bus sent through a handshake must arrive with a routed skew of less than one period of the source clock, and the routed delays are checked against that bound after place and route.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signal or FIFO
     - Mechanism
     - Bound
   * - link_l, link_r
     - core
     - fragment FIFO write pointer (committed), 8
     - dual-clock FIFO, Gray pointer
     - 1 link clock + 3 core clocks (44 ns)
   * - core
     - link_l, link_r
     - fragment FIFO read pointer, 8
     - dual-clock FIFO, Gray pointer
     - 1 core clock + 3 link clocks (33 ns)
   * - core
     - link_l, link_r
     - credit hold, 8
     - level, two-stage synchronizer in each copy, voted
     - 3 link clocks (20 ns)
   * - core
     - tag
     - alloc and retire FIFO
     - dual-clock FIFO, Gray pointers
     - 1 core clock + 3 tag clocks (46 ns)
   * - tag
     - core
     - send and free FIFO, destination event FIFO
     - dual-clock FIFO, Gray pointers
     - 1 tag clock + 3 core clocks (49 ns)
   * - tag
     - core
     - time base (12 bits, one step a microsecond)
     - Gray code, two-stage synchronizer in each consumer copy, voted
     - 3 core clocks (38 ns)
   * - rx0 to rx3
     - tag
     - ACK FIFO, 4
     - dual-clock FIFO, Gray pointers, commit by record
     - 1 rx clock + 3 tag clocks (41 ns)
   * - rx0 to rx3
     - core
     - request FIFO, 4
     - dual-clock FIFO, Gray pointers, commit by record
     - 1 rx clock + 3 core clocks (46 ns)
   * - core
     - tx
     - transmit FIFO, 4, and its fill level back to core
     - dual-clock FIFO, Gray pointers, commit by record
     - 1 core clock + 3 tx clocks (37 ns), fill level back in 1 tx clock + 3 core clocks (46 ns)
   * - core
     - sram
     - write ring and command ring heads, ring reset (``rst_ring``)
     - Gray pointers synchronized in each copy, the entry taken only after the head has shown it for two clocks. The rings are not flushed by an sram reset
     - 1 core clock + 3 sram clocks (38 ns), and 3 more sram clocks before the entry is taken
   * - sram
     - core
     - read buffer, confirmation pointers of both rings
     - dual-clock FIFO with commit, Gray pointers
     - 1 sram clock + 3 core clocks (46 ns)
   * - core
     - every other domain
     - configuration fields
     - value held by the register port, change toggle synchronized by two stages and voted, value loaded on the toggle
     - 4 receiving clocks after the write
   * - every other domain
     - core
     - counters and status read by SPI
     - request and acknowledge toggles, value held by the owner until acknowledged
     - 48 core clocks, then the read is refused
   * - every other domain
     - core
     - upset reports
     - each unit's upset channel to the log, valid and ready in the core clock, as the register port and supervision section states
     - the log serves the channels in turn
   * - every other domain
     - core
     - word lock, port up, receive clock present
     - level, two-stage synchronizer, voted
     - 3 core clocks
   * - link_l, link_r, rx0 to rx3
     - core
     - clock monitors
     - clock beacon (the top bit of a triplicated 7-bit counter), synchronized in each copy and counted in windows of 76 core clocks
     - stopped clock reported absent within 1.9 us plus 3 core clocks
   * - pins
     - core
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``, PLL lock
     - two-stage synchronizer in each copy, voted
     - 3 core clocks
   * - core (supervisor)
     - every domain
     - reset
     - three 4-stage chains set asynchronously and voted, the supervisor of the pins and clocks section
     - released on the fourth edge of the domain clock after every cause has gone

The FIFO latencies bound when a word becomes visible. They do not bound the FIFO's storage time, which is set by the consumer. The ports that cross from the tx clock to the TXC pins (tx_90) and from sram to ``sram_clk`` (sram_out) are clocked by outputs of one PLL with fixed phase, and their budgets are in the pins and clocks section.

Power-on reset
--------------

The supervisor holds every domain in reset while ``rst_n`` is low and until its PLL has locked. Each domain is released on the fourth edge of its clock once its source is ready: core, tag and sram when PLL A has locked, tx when PLL C has locked, link_l and link_r when their edge clock start-up has ended, and each rx domain as soon as its receive clock runs. Only power-on clears the state that every other reset keeps: the configuration registers, the fragment FIFO's committed write pointer, the expected link sequence numbers and freed-block reports, and the transport restart counter. After power-on the SRAM is written with zero codewords (8.74 ms), and no slot is offered to the packetizer until this walk ends.

Domain resets
-------------

A domain reset comes from a reset request bit in CONTROL or from the loss of its clock source (a PLL lock, or for the links the edge clock start-up). LINK_ENABLE holds the logic of one link in reset, with the same effect as a reset of its side for that link alone. PORT_ENABLE only stops new records to a port. Its effect on traffic in flight is given below. A request for the core or the tag domain resets both, because the tag tables refer to slots and sequence numbers held in the core domain.

The register port, the supervisor and the upset log (``nic_regs``) run on the core clock but are reset only by ``rst_supervisor``, which is asserted while ``rst_n`` is low or PLL A is unlocked. A reset of any domain, the core domain included, therefore leaves them running, and they release the resets they apply. A domain reset clears the upset counters of the units in that domain.

.. list-table:: Effect of a reset of one domain
   :header-rows: 1

   * - Domain
     - Lost
     - Kept
     - Delivery
   * - core and tag
     - open slots, descriptors, destination table, assignment table, filter windows, slot bitmap, tag tables, every FIFO between core and tag, the ACK, request and fragment FIFO contents not yet read, records being written
     - configuration, link state and committed write pointers, SRAM contents (no longer referenced)
     - transport restart: fragments held in the NIC are lost and counted as a restart, the NIC stays silent for QUIET_TIME, then every pair starts at INCARNATION + 1 and resynchronises as the transport section states
   * - sram
     - the read burst being committed, the commands not yet confirmed as issued
     - SRAM contents, the write and command rings, the confirmation pointers, the committed words of the read buffer, every core-side state
     - exactly once: the sram side restarts at the oldest command not confirmed, so unconfirmed writes are written again and lost reads are read again. No record is aborted, because a record takes only committed read bursts
   * - link_l or link_r (or one link through LINK_ENABLE)
     - the fragment being received, word lock, replay state, credit lane state
     - committed FIFO contents, committed write pointer, expected sequence number, freed-block report
     - exactly once: the board replays from the expected sequence number when it regains lock
   * - tx
     - frames being sent (cut short, so the farm drops them by FCS), records in every transmit FIFO
     - every other state
     - exactly once: lost DATA is resent after its timeout, a lost ACK or HELLO is repeated by the farm's resend or the next HELLO period
   * - rx0 to rx3
     - the frame being received, committed records in that port's ACK and request FIFOs
     - every other state
     - exactly once: lost ACKs make the DATA time out and be resent, and the farm acknowledges the duplicate. Lost requests are resent by the farm.

A FIFO between two domains is flushed when either side is reset. Each side holds the other in reset through a synchronized copy of its reset, and a record being written is dropped. Two buffers differ. The fragment FIFO keeps its committed contents across a link reset. The write and command rings of the buffer manager keep every command that the sram side has not confirmed across an sram reset, and the sram side restarts at the oldest unconfirmed command. A core reset resets both halves of the buffer manager, because the sram side takes a synchronized copy of it for its ring pointers. After a core reset the fragment FIFO's read side takes the committed write pointer as its read pointer, so the unread fragments are discarded and their blocks are returned to the board as freed credit.

While a link's credit lane is in reset it sends commas and no credit word. The credit hold output of the packetizer resets to 1, so every link holds credit while the core domain is in reset. The board stops sending fragments when it has seen no valid credit word for 1 us and replays from the expected sequence number of the first credit word that reports word lock.

While the sram domain is in reset the SRAM pins are deselected (``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` high, DQ not driven) and ``sram_clk`` keeps running.

No transfer while in reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. Every stream input holds ready low while its own domain or the domain of its FIFO's other side is in reset, and for at least two clocks after the release. A unit with EBR tables keeps ready low on every input until its initialisation walk has written every entry.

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
     - slot bitmap, 512 words
     - 6.4 us
   * - duplicate filter
     - window table, 1,024 entries
     - 12.8 us
   * - SRAM controller
     - whole SRAM, after power-on only
     - 8.74 ms

A link in reset sends no credit, so no fragment can be sent to it. A receive side in reset commits no record. A register owned by a domain in reset refuses the access as the registers section states. A transfer that is offered in the first clock after a release stays valid and is taken when ready rises.

Lost clocks
-----------

A stopped PHY receive clock freezes the receive side of its port, and the clock monitor reports receive clock absent within 2 us. The port is then not up, so the buffer manager sends no record to it, and its records already queued are sent by the transmit side, which runs on the tx clock. When the clock returns, the receive side resumes at the next preamble, and a frame cut by the stop fails its FCS and is dropped. The port is up again once the PHY reports link. This needs no reset and touches no other port. A board that stops its data lane makes its link lose word lock, and the link trains again without a reset. Training takes at most 128 taps of 1,024 characters (2.2 ms), well within the 100 ms recovery bound of the requirements.
