#include "nic_model_api.h"

#include <cstring>
#include <deque>
#include <memory>

#include "transport.h"

using namespace nic;

struct nic_model {
  std::unique_ptr<World> world;
  struct Pending {
    int port;
    Bytes frame;
  };
  std::deque<Pending> outbox;
  uint32_t highest_event = 0;
};

extern "C" {

void nic_model_default_config(nic_model_config *config) {
  Config defaults;
  config->seed = 1;
  config->farm_nodes = 4;
  config->assign_block = 16;
  config->single_node = 0;
  config->nic_node = defaults.nic_node;
  config->mac_prefix = defaults.mac_prefix;
  config->loss = 0;
  config->duplicate = 0;
  config->reorder = 0;
  config->latency_ps = uint64_t(2 * microsecond);
  config->jitter_ps = uint64_t(200 * nanosecond);
  config->consumer_delay_ps = uint64_t(500 * nanosecond);
}

nic_model *nic_model_create(const nic_model_config *settings) {
  Config config;
  config.seed = settings->seed;
  config.farm_nodes = settings->farm_nodes;
  config.assign_block = settings->assign_block;
  config.single_node = settings->single_node != 0;
  config.nic_node = settings->nic_node;
  config.mac_prefix = settings->mac_prefix;
  config.loss = settings->loss;
  config.duplicate = settings->duplicate;
  config.reorder = settings->reorder;
  config.latency = Time(settings->latency_ps);
  config.jitter = Time(settings->jitter_ps);
  config.farm_consumer_delay = Time(settings->consumer_delay_ps);
  config.external_nic = true;
  config.generating_events = false;
  auto *model = new nic_model;
  model->world = std::make_unique<World>(config);
  World *world = model->world.get();
  world->to_nic = [model](int port, const Bytes &frame) { model->outbox.push_back({port, frame}); };
  for (auto &node : world->farm) node->start();
  return model;
}

void nic_model_destroy(nic_model *model) { delete model; }

void nic_model_advance(nic_model *model, uint64_t time_ps) { model->world->sim.run_until(Time(time_ps)); }

void nic_model_fragment_payload(int link, uint32_t event_number, uint8_t *out, size_t length) {
  fill_payload(link, event_number, out, length);
}

size_t nic_model_fragment_symbols(uint32_t event_number, uint16_t link_seq, const uint8_t *payload, size_t length,
                                  uint16_t *symbols, size_t capacity) {
  auto encoded = encode_fragment(event_number, link_seq, payload, length);
  if (encoded.size() > capacity) return 0;
  std::memcpy(symbols, encoded.data(), encoded.size() * sizeof(uint16_t));
  return encoded.size();
}

int nic_model_fragment(nic_model *model, int link, uint32_t event_number, const uint8_t *payload, size_t length,
                       uint64_t last_byte_ps) {
  if (link < 0 || link >= num_links || length == 0 || length > 2040) return -1;
  for (size_t i = 0; i < length; ++i)
    if (payload[i] != payload_byte(link, event_number, uint32_t(i))) return -2;
  World &world = *model->world;
  nic_model_advance(model, last_byte_ps);
  world.scoreboard.accepted(link, event_number, uint16_t(length), Time(last_byte_ps));
  if (event_number + 1 > world.next_event) world.next_event = event_number + 1;
  return 0;
}

int nic_model_tx_frame(nic_model *model, int port, const uint8_t *frame, size_t length, uint64_t first_bit_ps) {
  World &world = *model->world;
  nic_model_advance(model, first_bit_ps);
  MacConfig mac;
  mac.prefix = world.config.mac_prefix;
  ParsedFrame parsed = parse_frame(frame, length, mac);
  if (!parsed.good) {
    world.scoreboard.errors.push_back("frame from port " + std::to_string(port) + ": " + parsed.error);
    return -1;
  }
  if (parsed.header.source != world.config.nic_node) {
    world.scoreboard.errors.push_back("frame with source node " + std::to_string(parsed.header.source));
    return -1;
  }
  if (parsed.header.type == message_data && !(parsed.header.flags & flag_retry)) {
    const Bytes &body = parsed.body;
    for (size_t word = 0; word + 1 <= body.size() / 8;) {
      uint64_t value = 0;
      for (int i = 0; i < 8; ++i) value |= uint64_t(body[word * 8 + i]) << (8 * i);
      ChunkHeader chunk = unpack_chunk(value);
      if (chunk.last) world.scoreboard.first_send(chunk.link, chunk.event_number, Time(first_bit_ps));
      word += 1 + (chunk.length + 7) / 8;
      if (chunk.length == 0) break;
    }
  }
  world.fabric.from_nic(port, Bytes(frame, frame + length));
  return 0;
}

size_t nic_model_rx_frame(nic_model *model, int *port, uint8_t *buffer, size_t capacity) {
  if (model->outbox.empty()) return 0;
  auto &next = model->outbox.front();
  if (next.frame.size() > capacity) return 0;
  *port = next.port;
  std::memcpy(buffer, next.frame.data(), next.frame.size());
  size_t length = next.frame.size();
  model->outbox.pop_front();
  return length;
}

void nic_model_farm_restart(nic_model *model, int node) {
  if (FarmNode *target = model->world->node(uint16_t(node))) target->restart();
}

void nic_model_farm_grant(nic_model *model, int node, int grant) {
  if (FarmNode *target = model->world->node(uint16_t(node))) target->set_grant_credit(grant != 0);
}

void nic_model_path(nic_model *model, int node, int up) { model->world->fabric.set_path(uint16_t(node), up != 0); }

void nic_model_fragment_lost(nic_model *model, int link, uint32_t event_number) {
  model->world->scoreboard.lost(link, event_number, "reported by the testbench");
}

void nic_model_summary_get(nic_model *model, uint64_t latency_bound_ps, nic_model_summary *summary) {
  auto result = model->world->scoreboard.summarize(Time(latency_bound_ps));
  summary->accepted = result.accepted;
  summary->delivered = result.delivered;
  summary->lost_counted = result.lost_counted;
  summary->missing = result.missing;
  summary->duplicates = result.duplicates;
  summary->payload_errors = result.payload_errors;
  summary->errors = model->world->scoreboard.errors.size();
  summary->worst_latency_ps = uint64_t(result.worst_latency);
  summary->over_latency = result.over_latency;
}

size_t nic_model_error(nic_model *model, size_t index, char *text, size_t capacity) {
  auto &errors = model->world->scoreboard.errors;
  if (index >= errors.size() || capacity == 0) return 0;
  size_t length = std::min(capacity - 1, errors[index].size());
  std::memcpy(text, errors[index].data(), length);
  text[length] = 0;
  return length;
}

static Header to_header(const nic_model_header *in) {
  Header header;
  header.type = in->type;
  header.flags = in->flags;
  header.source = in->source;
  header.destination = in->destination;
  header.incarnation = in->incarnation;
  header.peer_incarnation = in->peer_incarnation;
  header.sequence = in->sequence;
  header.tag = in->tag;
  header.previous_tag = in->previous_tag;
  header.age = in->age;
  header.length = in->length;
  return header;
}

size_t nic_model_encode_frame(const nic_model_header *header, uint32_t mac_prefix, uint64_t source_mac,
                              const uint8_t *body, size_t body_length, uint8_t *out, size_t capacity) {
  MacConfig mac;
  mac.prefix = mac_prefix;
  mac.source = source_mac;
  Bytes frame = encode_frame(mac, to_header(header), body, body_length);
  if (frame.size() > capacity) return 0;
  std::memcpy(out, frame.data(), frame.size());
  return frame.size();
}

int nic_model_parse_frame(const uint8_t *frame, size_t length, uint32_t mac_prefix, nic_model_header *header,
                          uint8_t *body, size_t capacity) {
  MacConfig mac;
  mac.prefix = mac_prefix;
  ParsedFrame parsed = parse_frame(frame, length, mac);
  if (!parsed.good || parsed.body.size() > capacity) return -1;
  const Header &in = parsed.header;
  *header = nic_model_header{in.type,     in.flags, in.source,       in.destination, in.incarnation, in.peer_incarnation,
                             in.sequence, in.tag,   in.previous_tag, in.age,         in.length};
  if (!parsed.body.empty()) std::memcpy(body, parsed.body.data(), parsed.body.size());
  return int(parsed.body.size());
}

size_t nic_model_credit_word(uint16_t expected_seq, uint8_t replay_count, uint16_t freed_blocks, uint8_t status,
                             uint16_t *symbols, size_t capacity) {
  CreditWord word{expected_seq, replay_count, freed_blocks, status};
  auto encoded = encode_credit_word(word);
  if (encoded.size() > capacity) return 0;
  std::memcpy(symbols, encoded.data(), encoded.size() * sizeof(uint16_t));
  return encoded.size();
}

uint32_t nic_model_crc32(const uint8_t *data, size_t length) { return crc32(data, length); }
uint16_t nic_model_crc16(const uint8_t *data, size_t length) { return crc16(data, length); }
uint8_t nic_model_secded64(uint64_t data) { return secded64_encode(data); }

int nic_model_secded64_decode(uint64_t data, uint8_t check, uint64_t *corrected) {
  Corrected result = secded64_decode(data, check);
  *corrected = result.data;
  return result.double_error ? 2 : result.single ? 1 : 0;
}

uint64_t nic_model_descriptor(int outstanding, uint16_t destination, uint32_t sequence, uint16_t slot,
                              uint8_t words_minus_one, int syn, uint8_t incarnation) {
  Descriptor descriptor{outstanding != 0, destination, sequence, slot, words_minus_one, syn != 0, incarnation};
  return pack_descriptor(descriptor);
}

}  // extern "C"
