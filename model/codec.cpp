#include "codec.h"

#include <cstdio>

#include "crc_tables.h"
#include "secded_tables.h"

namespace nic {

uint32_t crc32(const uint8_t *data, size_t length) {
  return crc32::fcs(crc32::update(crc32::init, data, length));
}

uint16_t crc16(const uint8_t *data, size_t length) {
  uint16_t crc = 0xFFFF;
  for (size_t i = 0; i < length; ++i) {
    crc ^= uint16_t(data[i]) << 8;
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
  }
  return crc;
}

static void put16(uint8_t *out, uint16_t value) {
  out[0] = value >> 8;
  out[1] = value & 0xFF;
}

static uint16_t get16(const uint8_t *in) { return uint16_t(in[0] << 8 | in[1]); }

static void put32(uint8_t *out, uint32_t value) {
  for (int i = 0; i < 4; ++i) out[i] = value >> (24 - 8 * i);
}

static uint32_t get32(const uint8_t *in) {
  return uint32_t(in[0]) << 24 | uint32_t(in[1]) << 16 | uint32_t(in[2]) << 8 | in[3];
}

static void put_crc_le(uint8_t *out, uint32_t crc) {
  for (int i = 0; i < 4; ++i) out[i] = crc >> (8 * i);
}

void put_header(const Header &header, uint8_t *out) {
  out[0] = uint8_t(transport_version << 4 | (header.type & 0xF));
  out[1] = header.flags;
  put16(out + 2, header.source);
  put16(out + 4, header.destination);
  out[6] = header.incarnation;
  out[7] = header.peer_incarnation;
  out[8] = header.sequence >> 16;
  out[9] = header.sequence >> 8;
  out[10] = header.sequence;
  out[11] = 0;
  put16(out + 12, header.tag);
  put16(out + 14, header.previous_tag);
  put16(out + 16, header.age);
  put16(out + 18, header.length);
}

Header get_header(const uint8_t *in) {
  Header header;
  header.type = in[0] & 0xF;
  header.flags = in[1];
  header.source = get16(in + 2);
  header.destination = get16(in + 4);
  header.incarnation = in[6];
  header.peer_incarnation = in[7];
  header.sequence = uint32_t(in[8]) << 16 | uint32_t(in[9]) << 8 | in[10];
  header.tag = get16(in + 12);
  header.previous_tag = get16(in + 14);
  header.age = get16(in + 16);
  header.length = get16(in + 18);
  return header;
}

Bytes encode_message(Header header, const uint8_t *body, size_t body_length) {
  header.length = uint16_t(body_length);
  Bytes out(header_bytes);
  put_header(header, out.data());
  out.insert(out.end(), body, body + body_length);
  uint32_t crc = crc32(out.data(), out.size());
  for (int i = 0; i < 4; ++i) out.push_back(uint8_t(crc >> (8 * i)));
  return out;
}

Bytes encode_frame(const MacConfig &mac, const Header &header, const uint8_t *body, size_t body_length) {
  Bytes message = encode_message(header, body, body_length);
  size_t data_length = message.size() < 46 ? 46 : message.size();
  Bytes out(14 + data_length + 4, 0);
  put32(out.data(), mac.prefix);
  put16(out.data() + 4, header.destination);
  for (int i = 0; i < 6; ++i) out[6 + i] = uint8_t(mac.source >> (40 - 8 * i));
  put16(out.data() + 12, ethertype);
  for (size_t i = 0; i < message.size(); ++i) out[14 + i] = message[i];
  put_crc_le(out.data() + 14 + data_length, crc32(out.data(), 14 + data_length));
  return out;
}

int wire_bytes(size_t frame_length) { return 8 + int(frame_length) + 12; }

ParsedFrame parse_frame(const uint8_t *frame, size_t length, const MacConfig &mac) {
  ParsedFrame parsed;
  if (length < 64) {
    parsed.error = "runt frame";
    return parsed;
  }
  uint32_t fcs = uint32_t(frame[length - 4]) | uint32_t(frame[length - 3]) << 8 | uint32_t(frame[length - 2]) << 16 |
                 uint32_t(frame[length - 1]) << 24;
  if (crc32(frame, length - 4) != fcs) {
    parsed.error = "bad FCS";
    return parsed;
  }
  if (get32(frame) != mac.prefix) {
    parsed.error = "foreign destination MAC address";
    return parsed;
  }
  if (get16(frame + 12) != ethertype) {
    parsed.error = "wrong EtherType";
    return parsed;
  }
  parsed.mac_destination = get16(frame + 4);
  for (int i = 0; i < 6; ++i) parsed.mac_source = parsed.mac_source << 8 | frame[6 + i];
  const uint8_t *data = frame + 14;
  size_t data_length = length - 18;
  if ((data[0] >> 4) != transport_version) {
    parsed.error = "wrong version";
    return parsed;
  }
  parsed.header = get_header(data);
  size_t body_length = parsed.header.length;
  if (header_bytes + body_length + 4 > data_length) {
    parsed.error = "length beyond frame";
    return parsed;
  }
  size_t covered = header_bytes + body_length;
  uint32_t transport = uint32_t(data[covered]) | uint32_t(data[covered + 1]) << 8 | uint32_t(data[covered + 2]) << 16 |
                       uint32_t(data[covered + 3]) << 24;
  if (crc32(data, covered) != transport) {
    parsed.error = "bad transport CRC";
    return parsed;
  }
  for (size_t i = covered + 4; i < data_length; ++i)
    if (data[i] != 0) {
      parsed.error = "nonzero padding";
      return parsed;
    }
  if (covered + 4 < 46 ? data_length != 46 : data_length != covered + 4) {
    parsed.error = "wrong frame length";
    return parsed;
  }
  if (parsed.mac_destination != parsed.header.destination) {
    parsed.error = "MAC and transport destination differ";
    return parsed;
  }
  parsed.body.assign(data + header_bytes, data + covered);
  parsed.good = true;
  return parsed;
}

Bytes credit_body(uint32_t limit) {
  Bytes body(4);
  put32(body.data(), limit & 0xFFFFFF);
  return body;
}

Bytes assign_body(uint32_t first_event, uint32_t last_event) {
  Bytes body(8);
  put32(body.data(), first_event);
  put32(body.data() + 4, last_event);
  return body;
}

std::vector<uint16_t> encode_credit_word(const CreditWord &word) {
  uint8_t bytes[8] = {uint8_t(word.expected_seq), uint8_t(word.expected_seq >> 8), word.replay_count,
                      uint8_t(word.freed_blocks), uint8_t(word.freed_blocks >> 8), word.status};
  uint16_t crc = crc16(bytes, 6);
  bytes[6] = crc & 0xFF;
  bytes[7] = crc >> 8;
  std::vector<uint16_t> symbols{k28_2_credit};
  for (uint8_t byte : bytes) symbols.push_back(byte);
  return symbols;
}

std::vector<uint16_t> encode_fragment(uint32_t event_number, uint16_t link_seq, const uint8_t *payload,
                                      size_t length) {
  Bytes bytes(8 + length + 4);
  uint64_t header = uint64_t(event_number) | uint64_t(length & 0xFFFF) << 32 | uint64_t(link_seq) << 48;
  for (int i = 0; i < 8; ++i) bytes[i] = header >> (8 * i);
  for (size_t i = 0; i < length; ++i) bytes[8 + i] = payload[i];
  put_crc_le(bytes.data() + 8 + length, crc32(bytes.data(), 8 + length));
  std::vector<uint16_t> symbols{k27_7_start};
  for (uint8_t byte : bytes) symbols.push_back(byte);
  symbols.push_back(k29_7_end);
  return symbols;
}

uint64_t pack_chunk(const ChunkHeader &chunk) {
  return uint64_t(chunk.event_number) | uint64_t(chunk.offset) << 32 | uint64_t(chunk.length) << 48 |
         uint64_t(chunk.link & 7) << 56 | uint64_t(chunk.last) << 59;
}

ChunkHeader unpack_chunk(uint64_t word) {
  ChunkHeader chunk;
  chunk.event_number = uint32_t(word);
  chunk.offset = uint16_t(word >> 32);
  chunk.length = uint8_t(word >> 48);
  chunk.link = (word >> 56) & 7;
  chunk.last = (word >> 59) & 1;
  return chunk;
}

uint64_t pack_descriptor(const Descriptor &descriptor) {
  return uint64_t(descriptor.outstanding) | uint64_t(descriptor.destination & 0x3FF) << 1 |
         uint64_t(descriptor.sequence & 0xFFFFFF) << 11 | uint64_t(descriptor.slot & 0x7FFF) << 35 |
         uint64_t(descriptor.words_minus_one & 0x1F) << 50 | uint64_t(descriptor.syn) << 55 |
         uint64_t(descriptor.incarnation) << 56;
}

Descriptor unpack_descriptor(uint64_t word) {
  Descriptor descriptor;
  descriptor.outstanding = word & 1;
  descriptor.destination = (word >> 1) & 0x3FF;
  descriptor.sequence = (word >> 11) & 0xFFFFFF;
  descriptor.slot = (word >> 35) & 0x7FFF;
  descriptor.words_minus_one = (word >> 50) & 0x1F;
  descriptor.syn = (word >> 55) & 1;
  descriptor.incarnation = uint8_t(word >> 56);
  return descriptor;
}

uint8_t secded64_encode(uint64_t data) { return uint8_t(secded::encode(*secded::find(64), data)); }

Corrected secded64_decode(uint64_t data, uint8_t check) {
  secded::Decoded decoded = secded::decode(*secded::find(64), data, check);
  return Corrected{decoded.data, uint8_t(decoded.check), uint8_t(decoded.syndrome), decoded.single,
                   decoded.double_error};
}

static uint64_t mix64(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

static uint64_t payload_word(int link, uint32_t event_number, uint32_t word) {
  return mix64(uint64_t(link) << 56 ^ uint64_t(event_number) << 20 ^ word);
}

uint8_t payload_byte(int link, uint32_t event_number, uint32_t index) {
  return uint8_t(payload_word(link, event_number, index / 8) >> (8 * (index % 8)));
}

void fill_payload(int link, uint32_t event_number, uint8_t *out, size_t length) {
  for (size_t word = 0; word * 8 < length; ++word) {
    uint64_t value = payload_word(link, event_number, uint32_t(word));
    for (size_t i = 0; i < 8 && word * 8 + i < length; ++i) out[word * 8 + i] = uint8_t(value >> (8 * i));
  }
}

std::string to_hex(const uint8_t *data, size_t length) {
  std::string text;
  char pair[3];
  for (size_t i = 0; i < length; ++i) {
    std::snprintf(pair, sizeof pair, "%02x", data[i]);
    text += pair;
  }
  return text;
}

Bytes from_hex(const std::string &text) {
  Bytes out;
  for (size_t i = 0; i + 1 < text.size(); i += 2) out.push_back(uint8_t(std::stoul(text.substr(i, 2), nullptr, 16)));
  return out;
}

}  // namespace nic
