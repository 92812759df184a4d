Register port and supervision unit
==================================

The register port, the clock and reset supervisor and the upset log form one unit, ``nic_regs``, on the core clock. It is reset by ``rst_supervisor``, which is asserted while ``rst_n`` is low or PLL A is unlocked and released on the fourth core clock edge after both causes have gone. Like every domain reset it arrives as three wires, one for each copy (``copy_a`` takes bit 0), and the single data path takes their majority. A reset of any clock domain, the core domain included, therefore leaves the unit running, and it can release the resets that it applies. The unit contains three copies of the register port (``copy_a`` to ``copy_c``, module ``nic_regs_copy``), the upset log (three copies of ``nic_upset_log_copy`` around its memories and a single data path) and one clock beacon in each monitored clock. Every copy votes the state of all three copies in its own feedback, as the protection section requires.

.. list-table:: nic_regs ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``clk_core``, ``rst_supervisor[2:0]``
     - in
     - core
     - clock and supervisor reset, one wire for each copy
   * - ``pll_locked[2:0]``
     - in
     - asynchronous
     - lock of PLL A, B and C, for STATUS
   * - ``domain_reset[2:0][9:0]``
     - in
     - asynchronous
     - the reset of each domain in domain number order, copy k of every reset in ``domain_reset[k]``
   * - ``clk_link_l``, ``rst_link_l[2:0]``, ``clk_link_r``, ``rst_link_r[2:0]``, ``clk_rx[3:0]``, ``rst_rx[3:0][2:0]``
     - in
     - monitored clocks
     - clocks and resets of the clock beacons
   * - ``clock_vote_disagree[11:0]``
     - in
     - asynchronous
     - voter disagreements of the reset synchronizers in ``nic_clocks``
   * - ``reset_request[2:0][9:0]``
     - out
     - core, three copies
     - reset requests to the domain reset synchronizers
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - in, out
     - pins
     - register port
   * - ``phy_rst_n[3:0]``
     - out
     - pins
     - PHY resets, from CONTROL bits [7:4]
   * - ``settings[2:0]``
     - out
     - core, three copies
     - configuration fields (``regs_config_t``) and the change toggle
   * - ``status[2:0]``
     - in
     - asynchronous, three copies
     - walk done of each domain, port up, word lock, SRAM initialised (``regs_status_t``)
   * - ``bus_address``, ``bus_request``, ``bus_ack``, ``bus_data``
     - out, out, in, in
     - core and owner domains, three copies
     - register bus to the counter banks
   * - ``report_valid``, ``report_ready``, ``report_data``
     - in, out, in
     - core
     - upset reports, one channel for each clock domain (parameter ``CHANNELS``, 5)

A configuration field leaves the unit as three copies, one from each register copy. A consumer in another clock loads its own copies on a change of ``settings.toggle``, which every write to CONTROL or to a configuration register inverts. CONTROL bits [7:4] drive ``phy_rst_n`` through one vote per pin, and the three MISO registers are voted into ``spi_miso`` in the same way.

Register port
-------------

SCK, CS_N and MOSI pass a two-stage synchronizer in every copy, and the copies vote the three synchronized values. A rising or falling edge of SCK is seen by comparing the vote with its value one clock earlier. The events of one transfer are listed below, in core clocks after the synchronized SCK edge is seen.

.. list-table:: Register port events
   :header-rows: 1

   * - Event
     - Clock
     - Action
   * - 8th rising edge
     - 0
     - the command byte is taken, 0x02 is a write, 0x03 a read, anything else is ignored
   * - 24th rising edge
     - 0
     - the address is taken
   * -
     - 1
     - the address is decoded into its target (local, log, register bus, none) and its owner domain
   * -
     - 2
     - a read starts, a local register is copied into the output shift register at once
   * - 32nd falling edge
     - 0
     - MISO takes bit 31 of the value, or the refused value if no answer has come
   * - every later falling edge
     - 0
     - MISO takes the next bit, zeros follow bit 0
   * - 56th rising edge
     - 1
     - a write is applied or, if its owner domain is in reset, dropped and counted

MISO is a register in each copy, loaded in the clock in which the falling edge is seen. With the two synchronizer stages it therefore changes within three core clocks (37.5 ns) of the SCK falling edge, as the register map states. A read that is still waiting for its answer at the 32nd falling edge returns 0xBAD000nn and sets ACCESS_STATUS bit 0. A transfer that ends early leaves no effect except for the side effect of a log read that had already started.

The upset log answers reads of LOG_STATUS, the log entries, the upset counters, TRANSPORT_RESTARTS and MDIO_COMMAND, because the last two are words of its counter memory. A read is answered within 10 core clocks of the read start when the log is idle and within 20 when a report has just begun, because the log finishes the report and the count that follows it first. A counter clearing walk gives way to a read. Addresses that the register map does not name read zero and ignore writes, without a refusal. The MDIO engine is not built yet. MDIO_COMMAND keeps every field except the start bit, so it never reads busy, and MDIO_DATA reads zero.

Register bus
~~~~~~~~~~~~

Counters and levels are kept in the counter banks and read over the register bus. Every signal has three copies, one for each register port copy. The request and acknowledge toggles are kept for each domain, and the answer comes from the bank that holds the domain's counters.

.. list-table:: Register bus
   :header-rows: 1

   * - Signal
     - Direction
     - Content
   * - ``bus_address[2:0][15:0]``
     - out
     - register address, held from the address of one read to the address of the next
   * - ``bus_request[2:0][9:0]``
     - out
     - one toggle for each domain, inverted to ask for a value
   * - ``bus_ack[2:0][9:0]``
     - in
     - one toggle for each domain, made equal to the request once the value is in place
   * - ``bus_data[2:0][3:0][31:0]``
     - in
     - the answer of each bank, held until its next request: 0 the core clock bank (core, tx and rx domains), 1 the tag bank, 2 and 3 the link_l and link_r banks

The owner synchronizes the request toggle in each of its copies, places the value of the addressed register on ``bus_data`` and then copies the request toggle to its acknowledge toggle. The value must not change while the acknowledge passes the two synchronizer stages of the register port. Each register port copy takes its own copy of the answer. An answer that has not come 48 core clocks after the request is refused, and every later read of that domain is refused at once until the answer comes. While a domain is in reset its request toggle is held at zero, and the owner must hold its acknowledge toggle at zero in reset as well. The sram domain owns no register, so its acknowledge follows its request directly.

Clock and reset supervision
---------------------------

Writing 1 to a reset request bit of CONTROL sets the matching bits of ``reset_request`` in all three copies for 16 core clocks. A request for the core or the tag domain sets both bits, raises INCARNATION by one (255 gives 1) and asks the log to add one to TRANSPORT_RESTARTS. Each copy also votes the packetizer's three copies of ``incarnation_used`` and takes the value into INCARNATION when it is nonzero and later in serial order. This needs no change toggle, because every user of INCARNATION runs on the core clock. The resets themselves are made by the synchronizers of ``nic_clocks``, which assert a domain's reset at once and release it on the fourth edge of its clock, so a domain whose clock has stopped stays in reset until the clock returns.

Each copy synchronizes its own copy of ``domain_reset`` and ``status`` by two stages and votes the three results. RESET_STATUS bit d is the synchronized reset of domain d or, while it is out of reset, the inverse of the walk done bit of that domain. An access to a register whose owner domain has its synchronized reset asserted is refused as the register map states. A domain in its initialisation walk is not refused by the register port. Its owner answers the read or lets it time out. The twelve disagreement flags of ``nic_clocks`` are taken as one, so a disagreement of any synchronizer gives one report.

A rising edge of a synchronized domain reset also clears the upset counters of the units in that domain, as the register map requires of every counter.

Clock monitors
~~~~~~~~~~~~~~

A clock beacon is a 7-bit counter in the monitored clock, kept three times and reset by the three wires of that clock's domain reset. The top bit of each copy changes every 64 clocks and is synchronized by the register port copy of the same letter. The beacon copies are not voted, because a flipped copy still changes every 64 clocks and the register port votes the three synchronized bits. Every copy looks for a change of the voted bit in windows of 80 core clocks (1 us), and a clock is present when its last window saw one. A beacon at 125 MHz changes every 0.51 us and at 150 MHz every 0.43 us, so a running clock never leaves a window empty. A stopped clock is reported absent at the end of the second window at the latest, 2 us after it stopped plus three core clocks for the synchronizer. A clock that returns is present again after one window once its domain is out of reset. The end of each window is also the microsecond tick of the upset log.

.. list-table:: Monitored clocks
   :header-rows: 1

   * - Monitor
     - Clock
     - STATUS bit
   * - 0, 1
     - ``clk_link_l``, ``clk_link_r``
     - 24, 25
   * - 2 to 5
     - ``clk_rx[0]`` to ``clk_rx[3]``
     - 20 to 23

STATUS bits [2:0] are the synchronized PLL locks. The lock of PLL A also drives ``rst_supervisor`` outside the unit.

Upset log
---------

Reports reach the log on one channel for each clock domain that has upsets to report. A channel (``nic_upset_channel``) takes the events of its units in their clock, one a clock, the lowest event number first. It encodes the chosen report into two codewords and hands it to the core clock, through a 4-word dual-clock FIFO in distributed memory from another clock or through a holding register in the core clock. An event that finds no room, or that comes in the clock of another event, is not stored. Instead the channel sets the lost flag of the next report it sends. A channel carries ``report_valid`` and ``report_ready`` as three copies and the report as one 55-bit word. A unit that is not triplicated drives the three valid bits of its event with one signal. The word stays unchanged while valid is high and ready is low.

.. list-table:: Upset report word
   :header-rows: 1

   * - Bits
     - Codeword
     - Data bits
   * - [17:0]
     - key, (18,12), ``{check, data}``
     - [4:0] unit, [7:5] memory or voted register group, [8] uncorrectable, [9] voter disagreement, [10] spare, [11] lost before this report
   * - [54:18]
     - detail, (37,30), ``{check, data}``
     - [19:0] address, [27:20] syndrome, [29:28] zero

The key is small so that every log copy can check it for itself: it names the counter to raise, and a key with a double error makes the report count as lost. The log takes the channels in turn into a hand-over register, the copies check its key, and the data path corrects both codewords and writes them into the ring with the microsecond time stamp in a (22,16) codeword beside them. The report is never encoded again on its way. When the ring holds 512 entries the new entry is counted as lost, and its counter is still raised. A report with the lost flag adds one more to the lost entries, so LOG_STATUS counts at least one for every loss in a channel.

.. list-table:: Upset log memories
   :header-rows: 1

   * - Memory
     - Words
     - Code
     - EBR
   * - ring of entries, ``{time, detail, key}``
     - 512 x 77
     - (22,16), (37,30) and (18,12)
     - 3, 512 x 36, output register
   * - counter memory: upset counter of unit u and kind k at 4 u + k (k 0 corrected, 1 uncorrectable, 2 voter), TRANSPORT_RESTARTS at 76, MDIO_COMMAND at 77
     - 78 of 512
     - (39,32)
     - 2, 512 x 36, output register

Both memories have one port in use at a time, and the log copies run one operation at a time on them. Only the operation state, the memory port registers, the ring pointers, the lost count, the clear and scrub pointers, the recount flag and the time stamp are triplicated. Words read from the memories are checked and corrected once in the data path, and the answer to the register port is one register there. A count is raised by reading it, correcting it, adding one and updating the check bits from the change. The word is never encoded again.

.. list-table:: Log operations
   :header-rows: 1

   * - Operation
     - Core clocks
     - Priority
   * - register port read of LOG_STATUS, or of an empty log
     - 2
     - 1
   * - register port read of a log entry or a counter memory word
     - 6
     - 1
   * - register port write of MDIO_COMMAND
     - 3
     - 2
   * - TRANSPORT_RESTARTS raised
     - 6
     - 3
   * - counter clearing walk after a domain reset or power-on, interrupted by register port accesses
     - 79
     - 4
   * - counter of a report raised again after a clearing walk
     - 6
     - 5
   * - report of a channel, then its counter
     - 3 + 6
     - 6
   * - scrub of one ring word and one counter memory word, every 16 us
     - 6
     - 7

A domain reset makes the log clear the upset counters of the domain's units with a walk over the counter memory, which zeroes the words of every domain whose clear is pending. A clear that arrives during a walk starts the walk again from the first word, because the words already passed have not been cleared for the new domain. A report whose count is not finished when the clear of its unit's domain arrives is marked, and its counter is raised once more after the walk. The walk zeroes the first count, so the report is counted after the clear, like every report that reaches the log later.

The scrub walks the ring in 8.2 ms and the counter memory in 2.0 ms. Each word read by a scrub is written back corrected. A counter memory word with a double error is set to zero. Every error found in either memory is reported by the log itself through its own channel, which the log takes in turn with the others.

.. list-table:: Own upset reports
   :header-rows: 1

   * - Unit
     - Memory or group
     - Cause
   * - 17
     - 0
     - error in the ring
   * - 17
     - 1
     - error in the counter memory
   * - 17
     - 0, voter
     - the three log copies disagree
   * - 18
     - 0, voter
     - the three register port copies disagree
   * - 18
     - 1, voter
     - a reset synchronizer of ``nic_clocks`` reports a disagreement
   * - 18
     - 2 to 5
     - error in the core clock, tag, link_l or link_r counter bank, or its copies disagree (voter)

A copy that has been upset is found by parity. Each copy registers the parity of its own state, and a difference between the three parity registers is reported in the next clock. An upset is repaired by the vote in the clock after it happens, so each upset gives one report. Copies that leave reset a clock apart differ for a few clocks, so the log and the banks report no disagreement in the first four clocks after a reset.

Counter banks
-------------

The statistics counters of the register map are kept in counter banks (``nic_counter_bank``) instantiated in ``nic_core``, one for each clock in which increments arrive: the link_l and link_r banks (32 counters each, one-bit increments, 150 MHz), the tag bank (7 counters and TAGS_IN_USE, 90 MHz) and the core clock bank (16 transport counters, SLOTS_IN_USE and READY_SLOTS, and the 28 port counters of the tx and rx domains, 80 MHz). A unit hands three copies of an increment for each counter every clock and holds no counter itself.

A bank keeps two counters in each word of a 512 x 72 memory (two DP16KD tiles in the 36-bit mode), in the (72,64) code as ``{check, high counter, low counter}``. A sweep reads one word every clock, corrects it, adds the pending counts of its two counters and writes it back seven clocks later, so every word is rewritten once a sweep. The pending counts of the word are taken three clocks after its read, summed in each copy a clock later, and added to the corrected word in the fifth clock. The sweep is the scrub of the bank. It is as long as the bank has words, and at least eight, so a word is written before it is read again. Each copy keeps a pending count for every counter, raised by its own copy of the increment. When the sweep takes a word, every copy hands the pending counts of its two counters to the data path and clears them, and the data path adds the vote of the three. The pending counts are not voted in their feedback. A flipped copy lasts only until the next visit of its word, and the vote at the take keeps it out of the stored count.

.. list-table:: Counter bank sizes
   :header-rows: 1

   * - Bank
     - Counters
     - Sweep (clocks)
     - Pending count bits
   * - link_l, link_r
     - 32, one-bit increments
     - 16
     - 5
   * - tag
     - 7, one-bit increments
     - 8
     - 4
   * - core clock
     - 7 with 6-bit and 37 with 2-bit increments
     - 22
     - 11 and 7

A pending count holds the increments of at most one sweep and a clock, which is how long the last word of the first sweep after a reset waits. The widths follow from the sweep length and the largest increment, so every counter keeps up with its largest increment in every clock.

A register bus read waits for the sweep to take the addressed word and answers with the new value, the stored count plus the pending counts, so it is the value at one instant after the request arrived. Each copy looks up the address for itself, and the answer is loaded into three registers, one for each register port copy, each by the strobe of one bank copy. The answer comes at most the bank's sweep length plus ten clocks after the request, well inside the 48 core clocks that the register port allows. A level is answered from the voted level at once.

A bank can hold the counters of several owner domains, each with its own request and acknowledge toggle and its own reset (``clear``). While a bank sees the reset of an owner, the pending counts of that owner's counters stay at zero, its acknowledge is held at zero, and every word of its counters that the sweep takes is written as zero. It goes on zeroing for one more sweep after the reset is released, which takes every word once more without the counts from before the reset, so increments after the release are kept. Increments that come while the bank still sees the reset are dropped. The bank's own reset (``rst``) zeroes every counter in the same way. The core clock bank is reset by the supervisor reset and has the core, tx and rx domain resets as its owner resets, so a reset of the core domain no longer clears the port counters.

A word read with a single error is written back corrected and reported once. A word with a double error restarts from the zero codeword, so its two counters count again from zero, and it is reported as uncorrectable. The report names the unit (18), the bank's memory number, the word and the syndrome. A disagreement of the copies' parity registers or of the three pending counts taken is reported with the voter flag.

.. list-table:: nic_counter_bank parameters and ports
   :header-rows: 1

   * - Name
     - Content
   * - ``COUNTERS``, ``INCREMENT_W``, ``LEVELS``, ``LEVEL_W``, ``ADDRESSES``
     - counters, increment width, levels, level width, one 16-bit register address for each counter and level
   * - ``OWNERS``, ``OWNER``
     - owner domains, and the owner of each counter and level (4 bits each, default 0)
   * - ``WIDE_COUNTERS``, ``NARROW_W``
     - counters below ``WIDE_COUNTERS`` take ``INCREMENT_W`` bits, the others only ``NARROW_W`` (defaults: all wide)
   * - ``UNIT``, ``MEMORY``
     - unit and memory number of its upset reports (default 18 and 2)
   * - ``clk``, ``rst[2:0]``, ``clear[2:0][OWNERS-1:0]``
     - clock, reset and owner resets, one wire for each copy
   * - ``increment[2:0][COUNTERS-1:0][INCREMENT_W-1:0]``, ``level[2:0][LEVELS-1:0][LEVEL_W-1:0]``
     - three copies of the increments and levels
   * - ``bus_address[2:0]``, ``bus_request[2:0][OWNERS-1:0]``, ``bus_ack[2:0][OWNERS-1:0]``, ``bus_data[2:0][31:0]``
     - register bus, three copies
   * - ``upset_valid[2:0]``, ``upset_report``
     - one upset event in the form that ``nic_upset_channel`` takes

Resources and timing
--------------------

The figures below come from the standalone synthesis of each top with ``flow/synth.tcl`` (yosys 0.69) and the out-of-context placement recorded in ``runs/regs`` (seed 1). Logic cells are LUT4 plus twice CCU2C.

.. list-table:: Resources and timing
   :header-rows: 1

   * - Top
     - Logic cells
     - FF
     - DP16KD
     - Fmax (target)
   * - ``nic_regs``
     - 9,416
     - 2,639
     - 5
     - 113.4 MHz (107)
   * - link_l or link_r bank
     - 1,998
     - 1,449
     - 2
     - 194.4 MHz (200)
   * - tag bank
     - 992
     - 970
     - 2
     - 203.4 MHz (120)
   * - core clock bank
     - 4,194
     - 2,300
     - 2
     - 177.2 MHz (107)
   * - five report channels as ``nic_core`` uses them
     - 1,777
     - 889
     - 0
     - not placed

The netlist check of the triplication passes on ``nic_regs`` and on the three banks.

``tb/unit/regs/run.sh`` lints the unit in Verilator, Icarus and slang and runs the smoke test ``tb_nic_regs`` in Icarus and Verilator. The test writes and reads configuration registers over the SPI model, reads two registers over the register bus, sends upset reports (one with a flipped codeword bit) and reads them back from the log and the counters, resets the sram domain from 4 core clocks before an SRAM controller report is offered to 15 after the log takes it and checks that the report is counted exactly when it was still waiting or in the log at the clear, resets link_l while the sram clear walks past the link counters and checks that they are cleared, requests resets of the sram, core and rx1 domains, reads and writes a domain held in reset, stops a receive clock and flips one bit of one register copy. ``tb/unit/glue/run.sh`` runs ``tb_glue`` on both kinds of upset channel and ``tb_counter_bank`` on a link bank and a core clock bank with three owners. ``tb/unit/regs/planted.sh`` and ``tb/unit/glue/planted.sh`` show that each of these checks and the netlist check fail on a planted bug.
