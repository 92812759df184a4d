Unit details
============

The LVDS link has no section of its own and is described here by its ports, its memory, its protected state and its clocks. Port names in the tables are the streams of the unit interfaces section, so their words and handshakes are given there. A memory's EBR mode names the DP16KD or 36-bit pseudo dual-port configuration of the wrapper in ``rtl/common`` that builds it.

LVDS link
---------

Eight links, each with one data lane in, one credit lane out and a forwarded clock out. Links 0 to 3 run on link_l and links 4 to 7 on link_r, both 150 MHz. The I/O layer captures the data lane with an IDDRX2F (1:4 gearing on the 300 MHz edge clock) behind a DELAYF, and sends the credit lane and the forwarded clock through ODDRX2F. The forwarded clock is the link clock, sent as the pattern 1100.

.. list-table:: LVDS link ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Content
   * - ``lvds_data_p[n]``
     - in
     - pin, 600 Mb/s
     - data lane (fragments, replay markers, commas)
   * - ``lvds_credit_p[n]``
     - out
     - pin, 600 Mb/s
     - credit lane (credit words, commas)
   * - ``lvds_clk_p[n]``
     - out
     - pin, 150 MHz
     - forwarded clock
   * - fragment
     - out
     - core
     - fragment FIFO read side
   * - credit hold
     - in
     - core, three copies
     - withhold credit while high
   * - ``arrival_time``, ``arrival_check``
     - in
     - link
     - tag engine microsecond time of the side and the check bits of a word that holds it in bits 59:48, from ``link_time``
   * - configuration
     - in
     - core, three copies
     - link enable bit
   * - status and counter increments
     - out
     - link, three copies
     - word lock, one increment bit a counter (``count_increment``)
   * - upset report
     - out
     - link and core
     - FIFO and voter upsets

The link trains the DELAYF to the middle of the eye, slips the gearbox until K28.5 decodes and then declares word lock. Training measures the character errors over a window at each tap, first downwards from the tap where commas were found until a window has errors or tap 0 is reached, then upwards from the lowest clean tap until a window has errors or tap 127 is reached. The lane phase can wander by about a tap within a window, so errors in the first window upwards, at the lowest clean tap itself, raise the low edge by one tap and the measurement goes on upwards from there. The link then moves to the middle of the clean taps. Only when no tap up to 127 is clean does training start again half a bit away. An eye that ends at one end of the delay line while its other edge lies more than one bit (67 taps) from the far end has a whole neighbour one bit away, so the link moves there once and trains again. Word lock is lost after four character errors, where each run of 64 good characters cancels one, or when about 4,096 characters pass without a comma. The link checks each fragment in this order: K27.7, 8 header bytes, a length of 1 to 2,040 bytes, a link sequence number equal to the expected one, the payload, the CRC-32 and K29.7. A fragment whose K29.7 is not where its length puts it is a delimiter discard and counts no CRC error. A fragment is sent without idle characters. Any character other than a data character inside a fragment discards it. The fragment is committed to the FIFO only when every check passes, and the expected sequence number is then raised by one.

The credit lane repeats a credit word (K28.2 and 8 bytes, then one comma) every 10 characters, so the board sees a new credit state every 167 ns. ``freed_blocks`` counts the words read out of the fragment FIFO's memory, divided by 8, which can include one word that waits in the memory output stage for the packetizer. While credit hold is high the link keeps sending the value it last sent, and when hold falls it sends the current count. The board may start a fragment of w words (header word and payload words) only if two conditions hold. The words of all fragments before it, counted from power-on, plus w must not exceed 8 x ``freed_blocks`` + 512. Fewer than 6 of the fragments that it has started must end beyond word 8 x ``freed_blocks`` of that count, where a fragment ends at the count of all words up to and including its own. The board derives both from the credit word alone, so after a replay or a lost credit word its account is correct again with the next credit word. The word window is the whole FIFO, so two maximal fragments can be in flight. The fragment window bounds how many short fragments a link holds for the packer, and because ``freed_blocks`` stands still while credit is held, the hold stops every board after at most 6 fragments. A board whose fragments have all been read sees at most 4 of them uncovered (the words of the last partial block, 2 words a fragment at least), so the window of 6 never stops a board for good.

A discard (CRC error, bad delimiter, bad length, sequence out of order, a character error inside a fragment, a word that finds the FIFO full) raises the replay count by one. After a discard the link drops every fragment without raising the count again, until a replay marker (K28.0 followed by the current replay count) arrives. The board sends the marker ahead of the replay that answers a count change and then replays from the expected sequence number. If no matching marker arrives within 59 ticks of 256 link clocks (15,104 link clocks, 101 us) the count is raised again. The timeout covers a 2,040-byte fragment that is already in flight when the count changes (2,055 characters, 34.3 us), one credit word period (0.17 us), a board reaction time of up to 10 us (assumed figure for the board) and the cable, 45 us in all, with a margin of more than two. One CRC error therefore costs one replay. The board also replays from the expected sequence number whenever it regains lock.

The long timers count ticks of one time base in the data path, so each copy holds only a short tick count. A tick reaches the copies with the next character, within four link clocks.

.. list-table:: LVDS link timers
   :header-rows: 1

   * - Timer
     - Tick
     - Length
   * - hunt at one tap and alignment
     - 256 link clocks
     - 640 ticks (65,536 characters)
   * - comma gap in word lock
     - 256 link clocks
     - 40 ticks (4,096 characters)
   * - training window at one tap
     - 256 link clocks
     - 10 ticks (1,024 characters)
   * - delay line step
     - fast tick (256 link clocks)
     - one tap a tick
   * - settling after a tap move
     - fast tick (256 link clocks)
     - 2 ticks
   * - replay timeout
     - 256 link clocks
     - 59 ticks (15,104 link clocks)

The delay line moves one tap on each fast tick, which is the slow tick unless the training window is shortened, so move pulses are at least five link clocks apart. Training passes over each tap at most twice and is repeated at most once after a move of one bit, so it takes at most 512 windows of 3,328 link clocks with the wait for a step and the settling (11.4 ms), and moves to the centre and across one bit of at most 195 taps (0.3 ms), well within the 100 ms recovery bound of the requirements.

.. list-table:: LVDS link counter increments, in the order of the link counters
   :header-rows: 1

   * - Bit
     - Counter
     - Raised for
   * - 0
     - FRAGMENTS
     - a fragment committed
   * - 1
     - DISCARDS
     - a fragment discarded, or dropped while waiting for a replay marker
   * - 2
     - CRC_ERRORS
     - a fragment whose CRC failed
   * - 3
     - REPLAYS
     - a raise of the replay count
   * - 4
     - CHARACTER_ERRORS
     - a code or disparity error in word lock
   * - 5
     - LOCK_LOSSES
     - a loss of word lock
   * - 6
     - WORDS
     - a committed word, as the committed write pointer is published to the read side one word a clock
   * - 7
     - HOLD_CLOCKS
     - a link clock with credit held

Every increment is one bit wide, and the counts are kept by the link clock counter bank of the side. WORDS trails FRAGMENTS by up to 514 link clocks, because the published pointer steps one word every other clock, so a core reset in that time leaves the words of the last fragment out of WORDS.

.. list-table:: LVDS link memories
   :header-rows: 1

   * - Memory
     - Size
     - EBR and mode
     - Clocks
   * - fragment FIFO
     - 512 x 72
     - 2, 512 x 36 with byte lanes (``ebr_512x36_lanes``)
     - write link, read core

Protected state (triplicated): the DELAYF tap and its training state, gearbox fill and slip, word-lock state and error counters, the shared hunt, window and comma-gap count, framing state, replay count, replay wait and timer, the FIFO write, committed and published pointers, the read side of the FIFO, the expected sequence number and the count of committed words. The training state is 30 bits a copy: the tap, the target, the low edge of the eye, the move pulse and direction, the settling count, the training phase, and flags for a jump taken and a window error. Whether the eye reaches an end of the delay line is read from the low edge (tap 0) and from the target at the decision (tap 127), and a jump goes up exactly when the eye reaches tap 0. The committed word count and the expected sequence number are reset only at power-on, so a link reset keeps every committed fragment and the board replays exactly the fragments that were lost. A core reset empties the FIFO on both sides, and because the committed word count is kept, the freed count then returns every unread word to the board.

The data path is single. It holds the gearbox window, the decoder, the character classes registered with the running disparity, the fragment sections with the byte position and the remaining length, the word assembly and word register, the check bits of the word being assembled and of the fragment's header, the CRC-32 with its received value, the time base, the credit lane sequencer and its snapshot of the credit fields. The CRC-32 and the check bits take each header and payload byte from the same character register as it is accepted, the check bits leaving out the two sequence number bytes, and a partial last word is loaded once the word before it has gone to the copies. An upset of the character register or of the CRC corrupts a fragment, which then fails its CRC or its framing and is replayed. An upset of the assembly, the word register or any check bit register leaves a single correctable error in one stored word. The data path also keeps the parity of the words still due, the header word and ceil(length / 8) payload words, which every word handed to the copies changes, and checks that the last payload byte lands in the byte lane that the length gives. Either mismatch keeps the CRC from being reported done, and so does a header that never reached the copies for its sequence number and length check. An upset of the byte position or of a word or header strobe therefore discards the fragment at the character after K29.7, instead of writing a word too many or too few or committing an unchecked header. An upset of the credit lane corrupts one credit word, which fails its CRC-16. Each copy takes its framing decisions from the registered character classes, compares the received CRC with the computed one, and compares the header's sequence number with its own expected sequence number. The snapshot holds the freed count that is sent while credit is held, and it is reset only at power-on.

At the commit the link writes the header word's arrival field, bits 63:45 and the check bits, at the committed pointer, which still addresses the header (Fragment FIFO word in the formats section). The write port votes the push and commit decisions and the write and committed pointers of the three copies, and takes the committed pointer as the address on a commit. A push and a commit never fall on the same clock, because the data path reports the CRC as done only when no word is waiting for the copies. The time and its check bits come from ``link_time``, one a side in the core, which synchronizes the tag engine's three ``time_gray`` copies on their own chains, votes and converts them, and registers the time and its check bits side by side. An upset of one of those registers leaves a single correctable error in the header words committed on that clock.

Each copy works in two steps. On a character clock it takes its decisions from the voted state, from registers of the lock, frame and training states and the window error that it loads every clock from its next state, from its own register of the character classes and from the events of the data path, and registers them. The copy's class register is loaded from the class register of the data path, and its valid bit drops a character that comes on the clock that applies a decision, so it marks the character clock. The input cones of the three copies share no cell. On the next clock it applies them. Characters come at least two link clocks apart, because the gearbox keeps at most three bits after a character, and the data path hands ticks, loaded words and header checks to the copies only together with a character, so the state that a decision reads holds until the decision is applied. The CRC and sequence number comparisons of each copy are registered in two steps, and the data path reports the CRC as done, and hands over the header, two clocks after their last byte. A fragment is therefore committed on the character that follows K29.7, and a fragment whose CRC is not done by then is discarded.

Units with their own sections
-----------------------------

Every other unit has a section of its own, which gives its ports, memories, protected state and verification. The table names the module and section of each.

.. list-table:: Unit sections
   :header-rows: 1

   * - Unit
     - Module
     - Clocks
     - Section
   * - Packetizer and destination scheduler
     - ``nic_packetizer``
     - core
     - Packetizer and destination scheduler
   * - Buffer manager and SRAM controller
     - ``nic_buf`` (``nic_buffer_manager``, ``nic_sram_ctrl``)
     - core, sram
     - Buffer manager and SRAM controller
   * - Tag engine
     - ``tag_unit`` (``tag_engine`` and its three FIFOs)
     - tag, core
     - Tag engine
   * - Duplicate filter and acknowledgment generator
     - ``nic_filter``
     - core
     - Duplicate filter
   * - Ethernet port
     - ``nic_eth_port``
     - tx, rx0 to rx3, core, tag
     - Ethernet port
   * - Register port, clock and reset supervision, upset log
     - ``nic_regs`` (with the reset synchronizers of ``nic_clocks``)
     - core, supervisor reset
     - Register port and supervision unit

Scrubbing and the upset log
---------------------------

No unit section specifies a central scrub scheduler, and none is built. Each unit's own walker drives the scrub of its memories at the interval of the protection section, and the tag engine's external scrub port is tied idle. The upset log is part of ``nic_regs``. Each unit hands its upset reports to the log on its own channel, as the register port and supervision section states.

Device resources
----------------

The EBR counts are those of the unit sections. The figures in the last column are the DP16KD counts of the out-of-context runs recorded in ``runs/``.

.. list-table:: EBR use
   :header-rows: 1

   * - Unit
     - EBR
     - Run record
   * - LVDS links (8 x 2)
     - 16
     - 2 a link (``runs/link``)
   * - Packetizer and scheduler
     - 20
     - 20 (``runs/pkt``)
   * - Buffer manager and SRAM controller
     - 7
     - 7 (``runs/buf``)
   * - Tag engine
     - 32
     - 32 (``runs/tag``)
   * - Duplicate filter
     - 7
     - 7 (``runs/filter``)
   * - Ethernet ports (4 x 6)
     - 24
     - 6 a port (``runs/eth``)
   * - Register port, supervision and upset log
     - 4
     - 4 (``runs/regs``)
   * - Total
     - 110 of 208 (53 %)
     -

The remaining 98 EBR leave room for fast retry, which grows the tag engine and the filter by under a tenth.
