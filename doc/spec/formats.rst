Frame and message formats
=========================

Bit and byte order
------------------

A 64-bit data word holds bytes 0 to 7 of a byte stream in bits [7:0] to [63:56], so byte 0 is sent first. A stored or buffered word is a 72-bit Hsiao codeword with the check bits in [71:64]. Multi-byte fields of the link fragment header, the chunk header and the internal words are little-endian, because they are fields of a 64-bit word. Multi-byte fields of the transport header and of message bodies are big-endian (network order). Field tables below give bit ranges of the data word or byte offsets on the wire. The constants and structures are defined once in ``rtl/nic_pkg.sv``.

Link lanes
----------

Both lanes of a link carry 8b/10b characters at 600 Mb/s, which is 60 M characters a second. The board's data lane carries fragments and replay markers, and the NIC's credit lane carries credit words. K28.5 is the comma and fills every idle character. At least one comma separates two fragments or two credit words, so a receiver that has lost word lock finds it again within one fragment.

.. list-table:: Control characters
   :header-rows: 1

   * - Character
     - Code
     - Lane
     - Use
   * - K28.5
     - 0xBC
     - both
     - comma, idle and alignment
   * - K27.7
     - 0xFB
     - data
     - start of fragment
   * - K29.7
     - 0xFD
     - data
     - end of fragment
   * - K28.0
     - 0x1C
     - data
     - replay marker, followed by one data byte (the replay-request count that the replay answers)
   * - K28.2
     - 0x5C
     - credit
     - start of a credit word

A fragment is sent as K27.7, the 8-byte fragment header, the payload bytes, a CRC-32 over header and payload, and K29.7. The CRC is the Ethernet FCS algorithm (reflected polynomial 0x04C11DB7, preset 0xFFFFFFFF, final complement) and is sent least significant byte first. The payload holds 1 to 2,040 bytes, so a fragment with its header fits in 256 words and two of them fit in the 512-word fragment FIFO.

.. list-table:: Fragment header (bytes 0 to 7, little-endian fields)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - event_number
     - event that the fragment belongs to
   * - [47:32]
     - length
     - payload bytes, 1 to 2,040
   * - [63:48]
     - link_seq
     - link sequence number, counts fragments on this link modulo 65,536

The link checks link_seq and does not keep it. The header word that it writes into the fragment FIFO carries the arrival time in those bits (Fragment FIFO word, below).

A credit word is K28.2 followed by eight data bytes.

.. list-table:: Credit word (bytes after K28.2)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0 and 1
     - expected_seq
     - link sequence number of the next fragment that the NIC will accept
   * - 2
     - replay_count
     - replay-request count, raised on every discard
   * - 3 and 4
     - freed_blocks
     - cumulative count of freed 64-byte FIFO blocks, modulo 65,536
   * - 5
     - status
     - bit 0 word lock, bit 1 credit held, other bits zero
   * - 6 and 7
     - crc16
     - CRC-16/CCITT-FALSE (polynomial 0x1021, preset 0xFFFF) over bytes 0 to 5

Multi-byte credit fields are little-endian. A credit word whose CRC-16 fails is ignored by the board, and the next one repeats the whole state.

Fragment FIFO word
------------------

The link writes a fragment into its fragment FIFO as one header word followed by ceil(length / 8) payload words. The last payload word is padded with zero bytes. Every word is a 72-bit codeword. Its check bits are built a byte at a time from the bytes that the CRC-32 checker takes, and its data bits come from the word register, so an upset between the two leaves a single correctable error in the stored word. Words of a fragment become visible to the packetizer only when the fragment is committed, that is when its CRC, delimiter, length and sequence checks pass.

.. list-table:: Fragment FIFO header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - event_number
     - event that the fragment belongs to, as received
   * - [47:32]
     - length
     - payload bytes, 1 to 2,040, as received
   * - [59:48]
     - arrival
     - tag engine microsecond time at the commit, modulo 4,096
   * - [63:60]
     - reserved
     - zero

The header word is written ahead of the payload words with the check bits of its event number and length alone. At the commit the link writes the upper 27 bits of the same FIFO location again (bits 71:45, the three upper byte lanes of the second EBR tile): the arrival time, zeros in bits 63:60 and 47:45, and check bits that are the stored ones XOR the check bits of the arrival time. The check bits are never computed from the header data again. Bits 47:45 are zero in every committed header, because the length is at most 2,040.

The arrival time is the tag engine's 12-bit time base (``time_gray``, converted to binary). Each link clock takes it once a side: the three copies are synchronized on their own two-stage chains, voted, converted, and registered together with their check bits, which all links of the side share. The time is therefore 2 to 3 link clocks late against the tag clock, well below its 1 us resolution. The packetizer takes a slot's time of its oldest byte from the arrival field of the slot's first fragment.

SRAM slot
---------

A slot is 32 words (256 bytes) at SRAM word address {slot[14:0], word[4:0]}. It holds one or more chunks. A chunk is a chunk header word followed by ceil(length / 8) payload words, the last one padded with zero bytes, so chunks start on 8-byte boundaries and payload words keep the codewords that the link made. The slot's length is the number of words written (1 to 32).

.. list-table:: Chunk header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - event_number
     - event of the fragment
   * - [47:32]
     - offset
     - byte offset of this chunk in the fragment
   * - [55:48]
     - length
     - payload bytes in this chunk, 1 to 248
   * - [58:56]
     - link
     - link that received the fragment
   * - [59]
     - last
     - this chunk ends the fragment
   * - [63:60]
     - reserved
     - zero

Ethernet frame
--------------

Frames are Ethernet II. The destination MAC address is the configured 32-bit prefix followed by the 16-bit destination node id, and the source MAC address is configured. The EtherType is 0x88B5. The frame data is the 20-byte transport header, the message body, the transport CRC-32 over header and body (same algorithm and byte order as the FCS), and zero padding up to the 60-byte minimum before the FCS. With the 8-byte preamble, the 14-byte MAC header, the FCS and a 12-byte gap, a frame with a 256-byte payload takes 318 bytes on the wire, which gives the 62 bytes of framing of the requirements.

.. list-table:: Transport header (network order)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - version, type
     - version 1 in bits [7:4], message type in bits [3:0]
   * - 1
     - flags
     - bit 7 SYN, bit 6 RETRY, bit 5 KNOWN (HELLO only), bit 4 PROBE (HELLO only), other bits zero
   * - 2 and 3
     - source
     - node id of the sender
   * - 4 and 5
     - destination
     - node id of the receiver
   * - 6
     - incarnation
     - sender's incarnation for this pair
   * - 7
     - peer_incarnation
     - the incarnation that the sender holds for the receiver: CREDIT, the NIC session that the limit belongs to; ACK, the incarnation of the acknowledged message; HELLO, valid when KNOWN is set; zero in DATA and ASSIGN
   * - 8 to 10
     - sequence
     - DATA, CREDIT, ASSIGN: the message's sequence number; ACK: the sequence number acknowledged
   * - 11
     - reserved
     - zero
   * - 12 and 13
     - tag
     - DATA: tag of this transmission; ACK: tag acknowledged; bits [15:12] zero
   * - 14 and 15
     - previous_tag
     - DATA: tag of the previous transmission to the same destination, zero until fast retry
   * - 16 and 17
     - age
     - DATA: microseconds from the arrival of the oldest byte of the payload to the moment the record enters its port's transmit FIFO, modulo 4,096 (bits [15:12] zero), because the arrival time is a 12-bit microsecond time. The farm applies its 50 us age limit to first transmissions only
   * - 18 and 19
     - length
     - body bytes

Node ids are 16 bits on the wire. The NIC serves node ids 0 to 1,023 and drops and counts a message whose source or destination id is outside that range or whose destination is not its own id.

.. list-table:: Message types and bodies
   :header-rows: 1

   * - Type
     - Message
     - Direction
     - Body
   * - 1
     - DATA
     - NIC to farm
     - slot contents, 8 to 256 bytes in whole words
   * - 2
     - ACK
     - either
     - none
   * - 3
     - REQUEST CREDIT
     - farm to NIC
     - 4 bytes: credit limit (bits [23:0] of a big-endian 32-bit value, bits [31:24] zero)
   * - 4
     - REQUEST ASSIGN
     - farm to NIC
     - 8 bytes: first and last event number of the range, big-endian, inclusive. The first event must not be above the last, and a range covers at most 1,024 blocks
   * - 5
     - NAK
     - either
     - none (the sequence number is in the header). NAK is reserved for fast retry, and a received NAK is counted and dropped
   * - 6
     - HELLO
     - either
     - none

A message whose body length is not the one of its type is dropped by the port and counted in FRAMES_REJECTED, so a NAK with a body of 4, 8 or 12 bytes never reaches the filter. DATA, CREDIT and ASSIGN are sequenced per pair and acknowledged. ACK, HELLO and NAK are not sequenced. The rules that use these fields are given in the transport section.

Transmit record
---------------

Every frame reaches an Ethernet port as one record in the port's transmit FIFO: a record head word, three header words and the payload words. The header words hold transport header bytes 0 to 7, 8 to 15 and 16 to 19 (bytes 4 to 7 of the third word are zero). The port builds the MAC header from the destination field of the first header word and the configuration, and computes the transport CRC over the header words and the payload words from the register that its ECC checker reads. The port starts a frame only on a record head whose check bits are good and whose mark is 0xA5.

.. list-table:: Record head word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - tag
     - DATA: tag of the transmission, repeated from the header; zero otherwise
   * - [17:12]
     - payload_words
     - payload words that follow the header words, 0 to 32
   * - [19:18]
     - kind
     - 0 DATA, 1 control message (ACK, HELLO)
   * - [55:20]
     - reserved
     - zero
   * - [63:56]
     - mark
     - 0xA5

Receive records
---------------

The receive side of a port writes the frame data of a message that is addressed to this NIC into a dual-clock FIFO as it arrives, and commits the record only when the FCS and the transport CRC are good. Each record word is encoded from the register that the CRC checker reads. A record is four words: header bytes 0 to 7, 8 to 15, 16 to 19 with body bytes 0 to 3, and body bytes 4 to 11 (zero where the body is shorter). ACK records go to the tag engine and every other message goes to the duplicate filter. ACK records carry only their first two words.

Tag engine words
----------------

The descriptor table holds one 72-bit codeword a tag. Its data bits are laid out below. The sender's incarnation for the pair is kept per tag, so a SEND that is already under way when a pair restarts still carries the incarnation of its own session.

.. list-table:: Tag descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - outstanding
     - 1 while the tag names a transmission that waits for its ACK
   * - [10:1]
     - dest
     - destination node id
   * - [34:11]
     - seq
     - transport sequence number
   * - [49:35]
     - slot
     - SRAM slot of the payload
   * - [54:50]
     - words_minus_one
     - slot length in words, minus one
   * - [55]
     - syn
     - SYN flag of the pair at the first transmission
   * - [63:56]
     - incarnation
     - sender's incarnation for the pair

The scheduler sends ALLOC requests as a descriptor codeword with ``outstanding`` set, followed by the first-send time (12 bits, microseconds, from the tag engine's time base) with its own SECDED check bits. The tag engine sends SEND commands to the buffer manager as the descriptor codeword followed by a send word with its own check bits.

.. list-table:: Send word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - tag
     - tag of this transmission
   * - [27:12]
     - age
     - arrival time of the oldest byte, the 12-bit microsecond time base (bits [27:24] zero), from which the buffer manager takes the age
   * - [28]
     - retry
     - set on a resend
   * - [29]
     - reserved
     - zero

SEND and FREE commands travel as one word, the send word codeword followed by the descriptor codeword. A FREE is the descriptor with ``outstanding`` clear and a zero send word. A RETIRE travels on the alloc stream as a descriptor codeword with ``outstanding`` clear, naming the destination, the incarnation and SYN of the pair that restarts. Destination events to the scheduler carry a destination and an event type (1 acknowledged, 3 dropped while down or at the resend limit, 4 retired by a pair restart). Type 2 is not used.
