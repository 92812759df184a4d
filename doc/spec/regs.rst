Register port and supervision unit
==================================

The register port, the clock and reset supervisor and the upset log form one unit, ``nic_regs``, on the core clock. It is reset by ``rst_supervisor`` alone, which is asserted while ``rst_n`` is low or PLL A is unlocked and released on the fourth core clock edge after both causes have gone. A reset of any clock domain, the core domain included, therefore leaves the unit running, and it can release the resets that it applies. The unit contains three copies of the register port (``copy_a`` to ``copy_c``, module ``nic_regs_copy``), the upset log (``upset_log``, three copies of ``nic_upset_log_copy`` around its memories) and one clock beacon in each monitored clock. Every copy votes the state of all three copies in its own feedback, as the protection section requires.

.. list-table:: nic_regs ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``clk_core``, ``rst_supervisor``
     - in
     - core
     - clock and supervisor reset
   * - ``pll_locked[2:0]``
     - in
     - asynchronous
     - lock of PLL A, B and C, for STATUS
   * - ``domain_reset[9:0]``
     - in
     - asynchronous
     - the reset of each domain, in domain number order
   * - ``clk_link_l``, ``rst_link_l``, ``clk_link_r``, ``rst_link_r``, ``clk_rx[3:0]``, ``rst_rx[3:0]``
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
     - register bus to the other domains
   * - ``report_valid``, ``report_ready``, ``report_data``
     - in, out, in
     - core
     - upset reports, one channel for each unit number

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

Reads of the upset log and of the upset counters are answered within 10 core clocks of the read start when the log is idle, and within 26 when it has just begun an operation, because a read waits for the operation to end. A counter clearing walk gives way to a read. Addresses that the register map does not name read zero and ignore writes, without a refusal. The MDIO engine is not built yet. MDIO_COMMAND keeps every field except the start bit, so it never reads busy, and MDIO_DATA reads zero.

Register bus
~~~~~~~~~~~~

Counters and levels kept in the other domains are read over the register bus. Every signal has three copies, one for each register port copy, and each owner keeps its three responder copies side by side.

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
   * - ``bus_data[2:0][9:0][31:0]``
     - in
     - the value of the addressed register, held until the next request

The owner synchronizes the request toggle in each of its copies, places the value of the addressed register on ``bus_data`` and then copies the request toggle to its acknowledge toggle. The value must not change while the acknowledge passes the two synchronizer stages of the register port. A value that the owner keeps in three copies is sent as three copies, and each register port copy takes its own. An answer that has not come 48 core clocks after the request is refused, and every later read of that domain is refused at once until the answer comes. While a domain is in reset its request toggle is held at zero, and the owner must hold its acknowledge toggle at zero in reset as well.

Clock and reset supervision
---------------------------

Writing 1 to a reset request bit of CONTROL sets the matching bits of ``reset_request`` in all three copies for 16 core clocks. A request for the core or the tag domain sets both bits, raises INCARNATION by one and adds one to TRANSPORT_RESTARTS. The resets themselves are made by the synchronizers of ``nic_clocks``, which assert a domain's reset at once and release it on the fourth edge of its clock, so a domain whose clock has stopped stays in reset until the clock returns.

Each copy synchronizes ``domain_reset`` and ``status`` by two stages and votes the three results. RESET_STATUS bit d is the synchronized reset of domain d or, while it is out of reset, the inverse of the walk done bit of that domain. An access to a register whose owner domain has its synchronized reset asserted is refused as the register map states. A domain in its initialisation walk is not refused by the register port. Its owner answers the read or lets it time out.

A rising edge of a synchronized domain reset also clears the upset counters of the units in that domain, as the register map requires of every counter.

Clock monitors
~~~~~~~~~~~~~~

A clock beacon is a triplicated 7-bit counter in the monitored clock, reset by that clock's domain reset. The top bit of each copy changes every 64 clocks and is synchronized by the register port copy of the same letter. Every copy counts the changes of the voted bit in windows of 76 core clocks (0.95 us), and a clock is present when its last window saw at least one change. A beacon at 125 MHz changes every 0.51 us and at 150 MHz every 0.43 us, so a running clock never leaves a window empty. A stopped clock is reported absent at the end of the second window at the latest, 1.9 us after it stopped plus three core clocks for the synchronizer. A clock that returns is present again after one window once its domain is out of reset.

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

Each unit hands its upset reports to the log on its own channel, numbered by its unit number. A channel carries ``report_valid`` and ``report_ready`` as three copies and one (46,7) codeword, stored as ``{check, data}``. A unit that is not triplicated drives the three valid bits with one signal. The word must stay unchanged while valid is high and ready is low. The log takes the channels in turn.

.. list-table:: Upset report, data bits
   :header-rows: 1

   * - Bits
     - Field
   * - [4:0]
     - unit
   * - [7:5]
     - memory or voted register group
   * - [27:8]
     - address
   * - [35:28]
     - syndrome
   * - [36]
     - uncorrectable
   * - [37]
     - voter disagreement
   * - [45:38]
     - zero

A report is written into a 16-word distributed memory, from which every log copy takes it into its own register and checks it. Because that memory is the only element that the copies share, no single register sits between a report and the three copies. A report with a double error is counted as lost. Otherwise its fields and the microsecond time stamp are written to the ring, encoded in the (72,64) code in one step from the corrected report, and the counter of its unit and kind is raised by one. When the ring holds 512 entries the new entry is counted as lost, and its counter is still raised.

.. list-table:: Upset log memories
   :header-rows: 1

   * - Memory
     - Words
     - Code
     - EBR
   * - upset log, ring of entries in the layout of LOG_ENTRY_HIGH and LOG_ENTRY_LOW
     - 512
     - (72,64)
     - 2, 512 x 36, output register
   * - upset counters, unit u and kind k at 4 u + k
     - 76
     - (39,32)
     - 2, 512 x 36, output register

Both memories have one port in use at a time, and the log copies run one operation at a time on them. A counter is raised by reading it, correcting it, adding one and updating the check bits from the change. The word is never encoded again.

.. list-table:: Log operations
   :header-rows: 1

   * - Operation
     - Core clocks
     - Priority
   * - register port read of LOG_STATUS, or of an empty log
     - 1
     - 1
   * - register port read of a log entry or a counter
     - 7
     - 1
   * - own upset report, then its counter
     - 5 + 8
     - 2
   * - counter clearing walk after a domain reset or power-on, interrupted by register port reads
     - 78
     - 3
   * - upset report of a unit, then its counter
     - 5 + 8
     - 4
   * - scrub of one log entry in use and one counter, every 1,024 core clocks
     - 8 + 8
     - 5

The scrub walks the ring in 6.55 ms and the counters in 0.97 ms. A word with a single error is written back corrected. A counter with a double error is set to zero. Every error found in either memory is reported by the log itself.

.. list-table:: Own upset reports
   :header-rows: 1

   * - Unit
     - Memory or group
     - Cause
   * - 17
     - 0
     - error in the upset log memory
   * - 17
     - 1
     - error in the upset counter memory
   * - 17
     - 0, voter
     - the three log copies disagree
   * - 18
     - 0, voter
     - the three register port copies disagree
   * - 18
     - 1, voter
     - a reset synchronizer of ``nic_clocks`` reports a disagreement

A copy that has been upset is found by parity. Each copy registers the parity of its own state, and a difference between the three parity registers is reported in the next clock. An upset is repaired by the vote in the clock after it happens, so each upset gives one report.

Resources and timing
--------------------

The out-of-context run of ``tb/unit/regs/ooc.sh`` recorded in ``runs/regs`` places the unit in 15,849 LUTs, 4,103 flip-flops, 4 EBR and 14 distributed memory cells. The core clock reaches 111.5, 111.1 and 111.1 MHz on seeds 2 to 4 and 105.9 MHz on seed 1, against the 107 MHz target. The netlist check passes all 1,279 protected bits. The LUT count is about three times the requirement's estimates for the register port and the upset log together, which is listed as unmet in the run record.

``tb/unit/regs/run.sh`` lints the unit in Verilator, Icarus and slang and runs the smoke test ``tb_nic_regs`` in Icarus and Verilator. The test writes and reads configuration registers over the SPI model, reads two registers over the register bus, sends upset reports (one with a flipped codeword bit) and reads them back from the log and the counters, requests resets of the sram, core and rx1 domains, reads and writes a domain held in reset, stops a receive clock and flips one bit of one register copy. ``tb/unit/regs/planted.sh`` shows that each of these checks and the netlist check fail on a planted bug.
