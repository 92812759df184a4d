#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace nic {

using Bytes = std::vector<uint8_t>;

enum MessageType : uint8_t {
  message_data = 1,
  message_ack = 2,
  message_credit = 3,
  message_assign = 4,
  message_nak = 5,
  message_hello = 6,
};

constexpr uint8_t flag_syn = 0x80;
constexpr uint8_t flag_retry = 0x40;
constexpr uint8_t flag_known = 0x20;

constexpr uint16_t ethertype = 0x88B5;
constexpr int header_bytes = 20;
constexpr int transport_version = 1;
constexpr uint16_t symbol_k = 0x100;

// 8b/10b control characters
constexpr uint16_t k28_5_comma = symbol_k | 0xBC;
constexpr uint16_t k27_7_start = symbol_k | 0xFB;
constexpr uint16_t k29_7_end = symbol_k | 0xFD;
constexpr uint16_t k28_0_replay = symbol_k | 0x1C;
constexpr uint16_t k28_2_credit = symbol_k | 0x5C;

struct Header {
  uint8_t type = 0;
  uint8_t flags = 0;
  uint16_t source = 0;
  uint16_t destination = 0;
  uint8_t incarnation = 0;
  uint8_t peer_incarnation = 0;
  uint32_t sequence = 0;
  uint16_t tag = 0;
  uint16_t previous_tag = 0;
  uint16_t age = 0;
  uint16_t length = 0;
};

struct MacConfig {
  uint32_t prefix = 0x02524E00;
  uint64_t source = 0x02524E000000;
};

// checksums
uint32_t crc32(const uint8_t *data, size_t length);
uint16_t crc16(const uint8_t *data, size_t length);

// transport header and frames
void put_header(const Header &header, uint8_t *out);
Header get_header(const uint8_t *in);
Bytes encode_message(Header header, const uint8_t *body, size_t body_length);
Bytes encode_frame(const MacConfig &mac, const Header &header, const uint8_t *body, size_t body_length);
int wire_bytes(size_t frame_length);

struct ParsedFrame {
  bool good = false;
  std::string error;
  Header header;
  Bytes body;
  uint16_t mac_destination = 0;
  uint64_t mac_source = 0;
};
ParsedFrame parse_frame(const uint8_t *frame, size_t length, const MacConfig &mac);

Bytes credit_body(uint32_t limit);
Bytes assign_body(uint32_t first_event, uint32_t last_event);

// link lane symbols, bit 8 marks a K character
struct CreditWord {
  uint16_t expected_seq = 0;
  uint8_t replay_count = 0;
  uint16_t freed_blocks = 0;
  uint8_t status = 0;
};
std::vector<uint16_t> encode_credit_word(const CreditWord &word);
std::vector<uint16_t> encode_fragment(uint32_t event_number, uint16_t link_seq, const uint8_t *payload,
                                      size_t length);

// 64-bit words
struct ChunkHeader {
  uint32_t event_number = 0;
  uint16_t offset = 0;
  uint8_t length = 0;
  uint8_t link = 0;
  bool last = false;
};
uint64_t pack_chunk(const ChunkHeader &chunk);
ChunkHeader unpack_chunk(uint64_t word);

struct Descriptor {
  bool outstanding = false;
  uint16_t destination = 0;
  uint32_t sequence = 0;
  uint16_t slot = 0;
  uint8_t words_minus_one = 0;
  bool syn = false;
  uint8_t incarnation = 0;
};
uint64_t pack_descriptor(const Descriptor &descriptor);
Descriptor unpack_descriptor(uint64_t word);

// hsiao (72,64) on the generated tables
uint8_t secded64_encode(uint64_t data);
struct Corrected {
  uint64_t data;
  uint8_t check;
  uint8_t syndrome;
  bool single;
  bool double_error;
};
Corrected secded64_decode(uint64_t data, uint8_t check);

// serial order of 24-bit sequences and 8-bit incarnations
inline bool seq_before(uint32_t a, uint32_t b) {
  uint32_t difference = (b - a) & 0xFFFFFF;
  return difference != 0 && difference < 0x800000;
}
inline uint32_t seq_add(uint32_t a, uint32_t b) { return (a + b) & 0xFFFFFF; }
inline uint32_t seq_distance(uint32_t from, uint32_t to) { return (to - from) & 0xFFFFFF; }
inline bool incarnation_later(uint8_t candidate, uint8_t held) {
  uint8_t difference = uint8_t(candidate - held);
  return difference != 0 && difference < 0x80;
}

// test payload, the same bytes at the board and at the farm
uint8_t payload_byte(int link, uint32_t event_number, uint32_t index);
void fill_payload(int link, uint32_t event_number, uint8_t *out, size_t length);

std::string to_hex(const uint8_t *data, size_t length);
Bytes from_hex(const std::string &text);

}  // namespace nic
