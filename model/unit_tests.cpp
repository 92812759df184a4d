#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "codec.h"
#include "nic_model_api.h"
#include "transport.h"

using namespace nic;

static int passed = 0;
static int failed = 0;

static void expect(bool condition, const std::string &what) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", what.c_str());
  }
}

static std::map<std::string, std::string> fields(const std::string &line, std::string &kind) {
  std::istringstream stream(line);
  stream >> kind;
  std::map<std::string, std::string> out;
  std::string item;
  while (stream >> item) {
    size_t equals = item.find('=');
    if (equals != std::string::npos) out[item.substr(0, equals)] = item.substr(equals + 1);
  }
  return out;
}

static Bytes hex_field(const std::string &text) { return text == "-" ? Bytes() : from_hex(text); }

static std::string symbols_text(const std::vector<uint16_t> &symbols) {
  std::string text;
  char item[8];
  for (size_t i = 0; i < symbols.size(); ++i) {
    std::snprintf(item, sizeof item, symbols[i] & symbol_k ? "%03x" : "%02x", symbols[i]);
    text += (i ? "," : "") + std::string(item);
  }
  return text;
}

static unsigned long number(std::map<std::string, std::string> &item, const char *key) {
  return std::stoul(item.at(key), nullptr, 0);
}

static void run_vectors(const std::string &path) {
  std::ifstream file(path);
  expect(bool(file), "vector file " + path + " opens");
  std::string line;
  int count = 0;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    ++count;
    std::string kind;
    auto item = fields(line, kind);
    std::string where = kind + " line " + std::to_string(count);
    if (kind == "crc32") {
      Bytes data = hex_field(item["data"]);
      expect(crc32(data.data(), data.size()) == std::stoul(item["expect"], nullptr, 16), where);
    } else if (kind == "crc16") {
      Bytes data = hex_field(item["data"]);
      expect(crc16(data.data(), data.size()) == std::stoul(item["expect"], nullptr, 16), where);
    } else if (kind == "secded64") {
      uint64_t data = std::stoull(item["data"], nullptr, 16);
      expect(secded64_encode(data) == std::stoul(item["expect"], nullptr, 16), where);
    } else if (kind == "secded64_single") {
      Corrected result = secded64_decode(std::stoull(item["data"], nullptr, 16), uint8_t(std::stoul(item["check"], nullptr, 16)));
      expect(result.single && !result.double_error && result.data == std::stoull(item["expect_data"], nullptr, 16) &&
                 result.check == std::stoul(item["expect_check"], nullptr, 16),
             where);
    } else if (kind == "secded64_double") {
      Corrected result = secded64_decode(std::stoull(item["data"], nullptr, 16), uint8_t(std::stoul(item["check"], nullptr, 16)));
      expect(result.double_error && !result.single, where);
    } else if (kind == "frame") {
      Header header;
      header.type = uint8_t(number(item, "type"));
      header.flags = uint8_t(number(item, "flags"));
      header.source = uint16_t(number(item, "source"));
      header.destination = uint16_t(number(item, "destination"));
      header.incarnation = uint8_t(number(item, "incarnation"));
      header.peer_incarnation = uint8_t(number(item, "peer"));
      header.sequence = uint32_t(number(item, "sequence"));
      header.tag = uint16_t(number(item, "tag"));
      header.previous_tag = uint16_t(number(item, "previous"));
      header.age = uint16_t(number(item, "age"));
      MacConfig mac;
      mac.prefix = uint32_t(std::stoul(item["prefix"], nullptr, 16));
      mac.source = std::stoull(item["source_mac"], nullptr, 16);
      Bytes body = hex_field(item["body"]);
      Bytes frame = encode_frame(mac, header, body.data(), body.size());
      expect(to_hex(frame.data(), frame.size()) == item["expect"], where + " " + item["name"] + " encode");
      ParsedFrame parsed = parse_frame(frame.data(), frame.size(), mac);
      expect(parsed.good && parsed.body == body && parsed.header.sequence == header.sequence &&
                 parsed.header.tag == header.tag && parsed.header.flags == header.flags,
             where + " " + item["name"] + " parse");
      Bytes broken = frame;
      broken[20] ^= 0x10;
      expect(!parse_frame(broken.data(), broken.size(), mac).good, where + " " + item["name"] + " corrupt rejected");
    } else if (kind == "credit_word") {
      CreditWord word;
      word.expected_seq = uint16_t(number(item, "expected_seq"));
      word.replay_count = uint8_t(number(item, "replay_count"));
      word.freed_blocks = uint16_t(number(item, "freed_blocks"));
      word.status = uint8_t(number(item, "status"));
      expect(symbols_text(encode_credit_word(word)) == item["expect"], where);
    } else if (kind == "fragment") {
      Bytes payload = hex_field(item["payload"]);
      auto symbols = encode_fragment(uint32_t(number(item, "event")), uint16_t(number(item, "link_seq")),
                                     payload.data(), payload.size());
      expect(symbols_text(symbols) == item["expect"], where);
    } else {
      expect(false, "unknown vector kind " + kind);
    }
  }
  expect(count > 400, "vector count " + std::to_string(count));
}

static void run_words() {
  ChunkHeader chunk{0xDEADBEEF, 248, 200, 5, true};
  ChunkHeader back = unpack_chunk(pack_chunk(chunk));
  expect(back.event_number == chunk.event_number && back.offset == 248 && back.length == 200 && back.link == 5 &&
             back.last,
         "chunk header round trip");
  expect(pack_chunk(chunk) == 0x0DC800F8DEADBEEFull, "chunk header bit positions");
  Descriptor descriptor{true, 1023, 0xABCDEF, 32767, 31, true, 0x5A};
  expect(pack_descriptor(descriptor) == (1ull | 1023ull << 1 | 0xABCDEFull << 11 | 32767ull << 35 | 31ull << 50 |
                                         1ull << 55 | 0x5Aull << 56),
         "descriptor bit positions");
  Descriptor round = unpack_descriptor(pack_descriptor(descriptor));
  expect(round.destination == 1023 && round.sequence == 0xABCDEF && round.slot == 32767 && round.incarnation == 0x5A,
         "descriptor round trip");
  expect(seq_before(0xFFFFFF, 0) && !seq_before(0, 0xFFFFFF) && !seq_before(5, 5), "sequence serial order");
  expect(incarnation_later(0, 255) && !incarnation_later(255, 0) && !incarnation_later(7, 7), "incarnation serial order");
  expect(wire_bytes(encode_frame(MacConfig(), Header(), nullptr, 0).size()) == 84, "minimum frame wire time");
  Bytes body(256);
  Header header;
  header.type = message_data;
  expect(wire_bytes(encode_frame(MacConfig(), header, body.data(), body.size()).size()) == 318,
         "full DATA frame is 318 bytes on the wire");
}

int main(int argc, char **argv) {
  std::string vectors = argc > 1 ? argv[1] : "tests/cases/model/vectors.txt";
  run_vectors(vectors);
  run_words();
  run_transport_tests(expect);
  run_api_tests(expect);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
