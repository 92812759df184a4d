Registers
=========

The control network reaches the registers through an SPI port. Every register is 32 bits wide and has its own 16-bit word address. Configuration registers are triplicated registers in the register port, take their reset values at power-on only and are copied to the units that use them. A counter belongs to an owner domain. It is kept in that domain or counted from the increments that its unit hands over, and it is cleared when the owner domain is reset. Counters are 32 bits and wrap.

SPI protocol
------------

The port is an SPI slave in mode 0 (SCK idle low, data sampled on the rising edge and changed after the falling edge). Bits are sent most significant first. A transfer begins when ``spi_cs_n`` falls and holds one access:

.. list-table:: SPI transfers
   :header-rows: 1

   * - Access
     - MOSI
     - MISO
   * - write
     - 0x02, address (16 bits), data (32 bits)
     - zero
   * - read
     - 0x03, address (16 bits), one dummy byte
     - zero until the dummy byte ends, then data (32 bits)

Multi-byte fields are big-endian. A write takes effect after the 56th rising edge of SCK. A transfer that ends early is ignored, and so is any command byte other than 0x02 and 0x03, for the rest of the transfer. Further SCK cycles after the data are ignored and MISO stays zero.

SCK, CS_N and MOSI are sampled by the core clock (80 MHz) through two-stage synchronizers in each copy of the SPI state machine, and the copies vote the synchronized values. SPI is therefore not a clock domain of the design, and the timing below follows from the core clock period of 12.5 ns.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Value
   * - SCK frequency
     - at most 10 MHz
   * - SCK high and low time
     - at least 45 ns
   * - CS_N falling to the first SCK rising edge
     - at least 50 ns
   * - last SCK falling edge to CS_N rising
     - at least 50 ns
   * - CS_N high between transfers
     - at least 100 ns
   * - MOSI setup and hold around SCK rising
     - 15 ns and 40 ns
   * - MISO change after SCK falling
     - within 3 core clocks (37.5 ns) plus the output delay of the pin

With a 10 MHz SCK at 50 % duty the master receives MISO at least 50 - 37.5 - 7 = 5.5 ns before its sampling edge, where 7 ns is the assumed clock-to-pin delay of the MISO output. A master with a longer setup time must lower SCK.

A read is served during the dummy byte. The register port captures the address after the 24th rising edge of SCK and asks the owning unit for the value through a request and acknowledge handshake. The dummy byte lasts at least 64 core clocks, and the handshake must answer within 48. If the owning domain is in reset, or no answer comes in time (for example because a link clock has stopped), the read returns 0xBAD000nn, where nn is the domain number of the register, and sets bit 0 of ACCESS_STATUS. After a refused answer every later read of that domain is refused at once until the answer comes. A write to a register whose owning domain is in reset is dropped and counted in ACCESS_STATUS. The supervisor registers (CONTROL, STATUS, RESET_STATUS, ACCESS_STATUS) are always served.

.. list-table:: Domain numbers
   :header-rows: 1

   * - Number
     - Domain
   * - 0
     - core
   * - 1
     - tag
   * - 2
     - sram
   * - 3
     - link_l
   * - 4
     - link_r
   * - 5
     - tx
   * - 6 to 9
     - rx0 to rx3

The same numbering is used for the reset request and reset state bits.

Register map
------------

Access types are RO (read only), RW (read and write), W1P (write 1 to pulse, reads zero) and W1C (write 1 to clear). Unused bits read zero and ignore writes. Addresses that the map does not name read zero and ignore writes, without a refusal. The owner is the domain whose reset makes an access fail.

.. list-table:: Identity and control
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Owner
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x524E4943
     - supervisor
     - ASCII "RNIC"
   * - 0x0001
     - VERSION
     - RO
     - 0x00010001
     - supervisor
     - [31:16] design version, [15:0] transport version
   * - 0x0002
     - CONTROL
     - RW, W1P
     - 0x00000000
     - supervisor
     - | [0] traffic enable (RW)
       | [7:4] PHY reset for ports 0 to 3 (RW, 1 holds ``phy_rst_n`` low)
       | [25:16] reset request for domains 0 to 9 (W1P)
   * - 0x0003
     - STATUS
     - RO
     - none
     - supervisor
     - | [2:0] lock of PLL A, B, C
       | [3] SRAM initialised
       | [4] every initialisation walk done, the SRAM walk included
       | [15:8] word lock of links 0 to 7
       | [19:16] port up 0 to 3
       | [23:20] receive clock present 0 to 3
       | [25:24] link clock present, link_l and link_r
   * - 0x0004
     - RESET_STATUS
     - RO
     - none
     - supervisor
     - [9:0] domain 0 to 9 held in reset or in its initialisation walk. Bit 0 also stays set until the SRAM is initialised.
   * - 0x0005
     - ACCESS_STATUS
     - RO, W1C
     - 0x00000000
     - supervisor
     - | [0] a read was not served since the bit was cleared (W1C)
       | [1] a write was dropped since the bit was cleared (W1C)
       | [11:8] domain of the last refused access
       | [31:16] dropped writes, saturating, cleared with bit 1

Writing 1 to a reset request bit resets that domain once. The register port holds the request for 16 core clocks. The supervisor asserts the domain's reset at once and releases it on the fourth edge of the domain's clock after the request ends. A request for an rx domain whose receive clock is absent keeps that domain in reset until the clock returns. A request for the core or the tag domain resets both domains, because they share the transport state, and it also raises INCARNATION by one and adds one to TRANSPORT_RESTARTS. Traffic enable gates the credit lane of every link (credit is held while it is 0) and the transmission of DATA. It does not affect the receive side.

.. list-table:: Configuration
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Owner
     - Fields
   * - 0x0010
     - NODE_ID
     - RW
     - 0x00000000
     - core
     - [9:0] node id of the NIC
   * - 0x0011
     - INCARNATION
     - RW
     - 0x00000001
     - core
     - [7:0] the highest incarnation that the NIC has used for any pair. The NIC updates it at every raise, and a transport restart starts every pair at INCARNATION + 1
   * - 0x0012
     - MAC_PREFIX
     - RW
     - 0x02000000
     - core
     - first four bytes of every destination MAC address, byte 0 in [31:24]
   * - 0x0013
     - SOURCE_MAC_HIGH
     - RW
     - 0x00000200
     - core
     - [15:0] source MAC bytes 0 and 1
   * - 0x0014
     - SOURCE_MAC_LOW
     - RW
     - 0x00000000
     - core
     - source MAC bytes 2 to 5
   * - 0x0020
     - FLUSH_TIME
     - RW
     - 0x0000000A
     - core
     - [7:0] flush time in microseconds, 1 to 255 (default 10)
   * - 0x0021
     - TIMEOUT
     - RW
     - 0x00000096
     - tag
     - [10:0] resend timeout in microseconds, 20 to 2,000 (default 150)
   * - 0x0022
     - RESEND_LIMIT
     - RW
     - 0x00000010
     - tag
     - [4:0] resends of one packet after which its next timeout declares the destination down, 1 to 31 (default 16)
   * - 0x0023
     - CREDIT_WAIT
     - RW
     - 0x000003E8
     - core
     - [10:0] time in microseconds that a destination may hold queued slots without credit before it is declared down, 100 to 2,000 (default 1,000)
   * - 0x0024
     - SLOT_THRESHOLD
     - RW
     - 0x00000018
     - core
     - [7:0] link credit is withheld while READY_SLOTS plus the open slots and the committed fragment FIFO words (in units of 32) exceeds this value, 1 to 29 (default 24)
   * - 0x0025
     - ASSIGN_BLOCK
     - RW
     - 0x00000002
     - core
     - [3:0] k, the assignment table maps blocks of 2^k events, 0 to 10 (default 2, blocks of 4 events)
   * - 0x0026
     - HELLO_PERIOD
     - RW
     - 0x000003E8
     - core
     - [15:0] probe period of a pair in DOWN or SYNC in microseconds, taken in steps of 64 us (rounded down, at least 64 us), doubled after each unanswered probe up to 64 times (default 1,000)
   * - 0x0027
     - PORT_ENABLE
     - RW
     - 0x0000000F
     - core
     - [3:0] port 0 to 3 may carry traffic
   * - 0x0028
     - LINK_ENABLE
     - RW
     - 0x000000FF
     - core
     - [7:0] link 0 to 7 is in use (a disabled link is held in reset and sends no credit). Clearing a bit does not clear the link's counters
   * - 0x0029
     - QUIET_TIME
     - RW
     - 0x000003E8
     - core
     - [15:0] time in microseconds that the NIC stays silent after a transport restart, longer than any frame can spend in the fabric (default 1,000). A write during a quiet time applies to it, counted from its start
   * - 0x0030
     - MDIO_COMMAND
     - RW
     - 0x00000000
     - core
     - | [31] start, reads 1 while busy
       | [30] read
       | [29] bus (0 for ports 0 and 1, 1 for ports 2 and 3)
       | [25:21] PHY address
       | [20:16] PHY register
       | [15:0] write data
   * - 0x0031
     - MDIO_DATA
     - RO
     - 0x00000000
     - core
     - [15:0] data of the last clause 22 read

The flush time, the timeout, the credit wait time and the slot threshold may be changed while traffic flows. A changed value applies to the next decision that uses it. The latency bound of the sizing section holds only for a flush time of at most 10 us and a slot threshold of at most 29. The node id, incarnation and MAC registers must be written while traffic is disabled, because frames already built keep the old values. An ACK or HELLO frame that leaves as a MAC register is written can carry a mix of the old and new value. The MDIO clock is 2.5 MHz.

Counters
--------

Each counter address reads one 32-bit counter. Counter addresses ignore writes, and a write there is neither dropped nor counted.

.. list-table:: Link counters, link n at 0x0100 + 16 n, owner link_l or link_r
   :header-rows: 1

   * - Offset
     - Name
     - Counts
   * - 0
     - FRAGMENTS
     - fragments committed to the FIFO
   * - 1
     - DISCARDS
     - fragments discarded for any reason, including those dropped while waiting for a replay marker
   * - 2
     - CRC_ERRORS
     - fragments whose CRC failed
   * - 3
     - REPLAYS
     - raises of the replay count, by discard or by timeout
   * - 4
     - CHARACTER_ERRORS
     - code and disparity errors
   * - 5
     - LOCK_LOSSES
     - losses of word lock
   * - 6
     - WORDS
     - words committed to the FIFO
   * - 7
     - HOLD_CLOCKS
     - link clocks with credit held

.. list-table:: Port counters, port p at 0x0200 + 16 p, owner tx (offsets 0 to 3) or rx p (offsets 4 to 10)
   :header-rows: 1

   * - Offset
     - Name
     - Counts
   * - 0
     - DATA_FRAMES_SENT
     - DATA frames sent
   * - 1
     - CONTROL_FRAMES_SENT
     - ACK and HELLO frames sent
   * - 2
     - FRAMES_ABORTED
     - frames ended with a bad FCS after a double error
   * - 3
     - RECORD_FLUSHES
     - transmit FIFO flushes after a bad record head
   * - 4
     - FRAMES_RECEIVED
     - frames committed to the ACK or request FIFO
   * - 5
     - FCS_ERRORS
     - frames with a bad FCS
   * - 6
     - TRANSPORT_CRC_ERRORS
     - frames with a good FCS and a bad transport CRC
   * - 7
     - FRAMES_IGNORED
     - frames for another MAC address or EtherType
   * - 8
     - FRAMES_REJECTED
     - frames with a bad version, type, length or node id
   * - 9
     - RECEIVE_OVERFLOWS
     - frames dropped because the ACK or request FIFO was full or was emptied by a reset of its reader
   * - 10
     - ACK_RECORDS
     - ACK records committed

.. list-table:: Transport counters at 0x0300
   :header-rows: 1

   * - Address
     - Name
     - Owner
     - Counts
   * - 0x0300
     - DATA_ALLOCATED
     - tag
     - first transmissions (ALLOC)
   * - 0x0301
     - DATA_RESENT
     - tag
     - resends
   * - 0x0302
     - ACKS_ACCEPTED
     - tag
     - ACKs that freed a tag
   * - 0x0303
     - ACKS_STALE
     - tag
     - ACKs that found the tag free or different
   * - 0x0304
     - EXPIRIES
     - tag
     - timeouts found by the scanner and confirmed by the pipeline
   * - 0x0305
     - DOWN_BY_RESENDS
     - core
     - destinations declared down at the resend limit
   * - 0x0306
     - DOWN_BY_CREDIT_WAIT
     - core
     - destinations declared down after the credit wait time
   * - 0x0307
     - SLOTS_DROPPED_DOWN
     - core
     - queued slots and outstanding packets dropped because their destination is down
   * - 0x0308
     - PACKETS_RETIRED
     - tag
     - outstanding packets dropped by a pair restart
   * - 0x0309
     - FRAGMENTS_DROPPED_DOWN
     - core
     - fragments dropped because their destination is down
   * - 0x030A
     - FRAGMENTS_UNASSIGNED
     - core
     - fragments dropped after waiting the credit wait time for an assignment
   * - 0x030B
     - ASSIGN_PARTIAL
     - core
     - blocks left unchanged because an ASSIGN covered them in part
   * - 0x030C
     - CAP_WAITS
     - core
     - fragments that waited in their FIFO for a descriptor
   * - 0x030D
     - REQUESTS_DELIVERED
     - core
     - CREDIT and ASSIGN requests delivered
   * - 0x030E
     - REQUESTS_DUPLICATE
     - core
     - duplicates acknowledged again
   * - 0x030F
     - REQUESTS_BEYOND
     - core
     - requests beyond the window, dropped
   * - 0x0310
     - REQUESTS_QUEUE_FULL
     - core
     - requests dropped because the acknowledgment queue was full
   * - 0x0311
     - REQUESTS_UNKNOWN
     - core
     - requests from an unknown incarnation without SYN, dropped
   * - 0x0312
     - PAIR_RESTARTS
     - core
     - windows restarted by SYN with a new incarnation
   * - 0x0313
     - HELLO_SENT
     - core
     - HELLO messages queued
   * - 0x0314
     - HELLO_RECEIVED
     - core
     - HELLO messages received
   * - 0x0315
     - NAK_RECEIVED
     - core
     - NAK messages received and dropped
   * - 0x0316
     - TRANSPORT_RESTARTS
     - supervisor
     - resets of the core and tag domains since power-on
   * - 0x0317
     - TAGS_IN_USE
     - tag
     - tags not on the free list (level, not a counter)
   * - 0x0318
     - SLOTS_IN_USE
     - core
     - allocated slots (level)
   * - 0x0319
     - READY_SLOTS
     - core
     - queued slots of destinations that can send (level), the first term of the count compared with SLOT_THRESHOLD
   * - 0x031A
     - SLOTS_DROPPED_RESTART
     - core
     - queued slots dropped by a pair restart
   * - 0x031B
     - REQUESTS_STALE
     - core
     - requests of an earlier incarnation, dropped
   * - 0x031C
     - REQUESTS_RESYNC_DROPPED
     - core
     - sequenced requests dropped while the pair resynchronises

Upset counters and log
----------------------

Each unit has three upset counters at 0x0400 + 4 u: corrected errors (offset 0), uncorrectable errors (offset 1) and voter disagreements (offset 2). They are kept in the counter memory of the upset log, and a reset of the unit's domain clears them. A report that is still in the log when the clear of its unit's domain reaches the log is counted after the clear, so while the ring has never been full each upset counter equals the number of entries of its unit and kind written since the domain's last reset. The owner is the unit's domain.

.. list-table:: Unit numbers
   :header-rows: 1

   * - u
     - Unit
   * - 0 to 7
     - LVDS link 0 to 7
   * - 8
     - packetizer and scheduler
   * - 9
     - buffer manager
   * - 10
     - SRAM controller
   * - 11
     - tag engine
   * - 12
     - duplicate filter
   * - 13 to 16
     - Ethernet port 0 to 3
   * - 17
     - upset log (part of the register port unit)
   * - 18
     - register port and supervision

.. list-table:: Upset log
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Owner
     - Fields
   * - 0x0500
     - LOG_STATUS
     - RO
     - core
     - | [9:0] entries waiting
       | [31:16] entries lost, saturating, cleared when read: reports that found the ring full or arrived with a double error, and at least one for every report that its channel had no room for
   * - 0x0501
     - LOG_ENTRY_HIGH
     - RO
     - core
     - head entry: [31:27] unit, [26:24] memory, [19:0] address
   * - 0x0502
     - LOG_ENTRY_LOW
     - RO
     - core
     - | head entry, removed by the read:
       | [31:16] time in microseconds (low 16 bits)
       | [15:8] syndrome
       | [2] voter disagreement
       | [1] uncorrectable
       | [0] valid

Reading LOG_ENTRY_LOW of an empty log returns zero (valid 0) and removes nothing. Memory numbers within a unit are listed in the protection section. For a voter disagreement the memory field names the voted register group and the address and syndrome are zero.
