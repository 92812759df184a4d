#include <algorithm>

#include "transport.h"

namespace nic {

static uint8_t raise_incarnation(uint8_t current, uint8_t floor) {
  uint8_t base = (floor != 0 && incarnation_later(floor, current)) ? floor : current;
  uint8_t next = uint8_t(base + 1);
  return next == 0 ? 1 : next;
}

FarmNode::FarmNode(World &world, uint16_t id) : world_(world), sim_(world.sim), id_(id) {
  register_incarnation_ = uint8_t(1 + id % 7);
  session.transmit = register_incarnation_;
  reply_port_ = id % num_ports;
}

void FarmNode::start() {
  queue_assigns();
  maybe_request();
  sim_.after(10 * microsecond, [this] { tick(); });
}

void FarmNode::tick() {
  if (session.link == LinkState::sync && sim_.now() - session.last_hello >= world_.config.hello_period)
    send_hello(true);
  queue_assigns();
  maybe_request();
  sim_.after(10 * microsecond, [this] { tick(); });
}

void FarmNode::send(int port, Header header, const Bytes &body) {
  header.source = id_;
  header.destination = world_.config.nic_node;
  MacConfig mac;
  mac.prefix = world_.config.mac_prefix;
  mac.source = uint64_t(mac.prefix) << 16 | id_;
  world_.fabric.from_farm(id_, port, encode_frame(mac, header, body.data(), body.size()));
}

void FarmNode::send_hello(bool probe) {
  Header header;
  header.type = message_hello;
  header.flags = uint8_t((probe ? flag_probe : 0) | (session.used ? 0 : flag_syn) |
                         (session.receive.incarnation ? flag_known : 0));
  header.incarnation = session.transmit;
  header.peer_incarnation = session.receive.incarnation;
  session.last_hello = sim_.now();
  counters.add(probe ? "HELLO probes sent" : "HELLO answers sent");
  send(reply_port_, header);
}

// requests

void FarmNode::queue_assigns() {
  if (session.link != LinkState::up) return;
  int64_t block = world_.config.assign_block;
  int64_t horizon = int64_t(world_.next_event) + world_.config.assign_horizon_blocks * block;
  while ((assigned_through_ + 1) * block <= horizon) {
    int64_t next = ++assigned_through_;
    uint32_t first = uint32_t(next * block);
    if (world_.owner(first) != id_) continue;
    pending_.push_back({message_assign, assign_body(first, uint32_t(first + block - 1))});
  }
}

void FarmNode::maybe_request() {
  if (session.link != LinkState::up) return;
  if (grant_credit_ && session.receive.incarnation != 0) {
    uint32_t limit = seq_add(session.receive.base, farm_window);
    if (seq_before(granted_, limit) &&
        (seq_distance(granted_, limit) >= uint32_t(world_.config.credit_step) ||
         sim_.now() - last_request_ >= world_.config.credit_refresh)) {
      bool queued = false;
      for (auto &item : pending_)
        if (item.first == message_credit) {
          item.second = credit_body(limit);
          queued = true;
        }
      if (!queued) pending_.push_back({message_credit, credit_body(limit)});
      granted_ = limit;
      last_request_ = sim_.now();
    }
  }
  while (!pending_.empty()) {
    if (outstanding_.size() >= size_t(request_window)) return;
    if (!outstanding_.empty() &&
        seq_distance(outstanding_.begin()->first, request_seq_) >= uint32_t(request_window))
      return;
    Request request;
    request.type = pending_.front().first;
    request.body = pending_.front().second;
    request.peer = request.type == message_credit ? session.receive.incarnation : 0;
    request.sequence = request_seq_;
    request.version = 0;
    request_seq_ = seq_add(request_seq_, 1);
    pending_.pop_front();
    session.used = true;
    auto inserted = outstanding_.emplace(request.sequence, request);
    transmit_request(inserted.first->second);
  }
}

void FarmNode::transmit_request(Request &request) {
  Header header;
  header.type = request.type;
  header.flags = session.syn ? flag_syn : 0;
  header.incarnation = session.transmit;
  header.peer_incarnation = request.peer;
  header.sequence = request.sequence;
  request.tag = request_tag_;
  request_tag_ = uint16_t((request_tag_ + 1) & 0xFFF);
  header.tag = request.tag;
  ++request.version;
  counters.add(request.version > 1 ? "requests resent" : "requests sent");
  send(reply_port_, header, request.body);
  arm_request_timeout(request.sequence, request.version);
}

void FarmNode::arm_request_timeout(uint32_t sequence, uint32_t version) {
  uint32_t epoch = epoch_;
  sim_.after(world_.config.farm_request_timeout, [this, sequence, version, epoch] {
    if (epoch != epoch_) return;
    auto found = outstanding_.find(sequence);
    if (found == outstanding_.end() || found->second.version != version) return;
    transmit_request(found->second);
  });
}

void FarmNode::ack_received(const ParsedFrame &frame) {
  const Header &header = frame.header;
  if (session.link == LinkState::sync) return;
  auto found = outstanding_.find(header.sequence);
  if (found == outstanding_.end() || header.peer_incarnation != session.transmit) {
    counters.add("stale ACKs");
    return;
  }
  outstanding_.erase(found);
  session.syn = false;
  maybe_request();
}

// restarts

// the node's register holds the highest incarnation that it has used, so that a reboot starts above it
void FarmNode::raise_transmit(uint8_t floor) {
  session.transmit = raise_incarnation(session.transmit, floor);
  if (incarnation_later(session.transmit, register_incarnation_)) register_incarnation_ = session.transmit;
}

void FarmNode::restart_transmit(uint8_t floor) {
  if (session.used || (floor != 0 && incarnation_later(floor, session.transmit))) raise_transmit(floor);
  session.used = false;
  session.syn = true;
  counters.add("requests dropped by a pair restart", outstanding_.size() + pending_.size());
  outstanding_.clear();
  pending_.clear();
  ++epoch_;
  request_seq_ = 0;
  counters.add("pair restarts");
  int64_t oldest = world_.oldest_event();
  assigned_through_ = std::max<int64_t>(-1, oldest / world_.config.assign_block - 2);
  queue_assigns();
}

void FarmNode::restart() {
  counters.add("node restarts");
  register_incarnation_ = raise_incarnation(register_incarnation_, 0);
  session.transmit = register_incarnation_;
  session.used = false;
  session.syn = true;
  session.link = LinkState::sync;
  session.receive.clear();
  outstanding_.clear();
  pending_.clear();
  ++epoch_;
  request_seq_ = 0;
  granted_ = 0;
  for (auto &item : partial_)
    world_.scoreboard.lost(int(item.first & 7), uint32_t(item.first >> 3), "farm node restart");
  partial_.clear();
  int64_t oldest = world_.oldest_event();
  assigned_through_ = std::max<int64_t>(-1, oldest / world_.config.assign_block - 2);
  send_hello(true);
}

// receive

void FarmNode::frame_received(int port, const Bytes &frame) {
  MacConfig mac;
  mac.prefix = world_.config.mac_prefix;
  ParsedFrame parsed = parse_frame(frame.data(), frame.size(), mac);
  if (!parsed.good) {
    counters.add("received frames rejected: " + parsed.error);
    return;
  }
  if (parsed.header.destination != id_ || parsed.header.source != world_.config.nic_node) {
    counters.add("received frames for another node");
    return;
  }
  reply_port_ = port;
  switch (parsed.header.type) {
    case message_data:
      data_received(port, parsed);
      break;
    case message_ack:
      ack_received(parsed);
      break;
    case message_hello:
      hello_received(port, parsed);
      break;
    default:
      counters.add("received frames of an unexpected type");
  }
}

void FarmNode::data_received(int port, const ParsedFrame &frame) {
  const Header &header = frame.header;
  if (session.link == LinkState::sync) {
    counters.add("DATA ignored while resynchronising");
    return;
  }
  ReceiveWindow &window = session.receive;
  ReceiveWindow::Verdict verdict;
  if (header.incarnation != window.incarnation) {
    bool syn = header.flags & flag_syn;
    if (syn && (window.incarnation == 0 || incarnation_later(header.incarnation, window.incarnation))) {
      window.adopt(header.incarnation);
      granted_ = farm_window;
      counters.add("windows adopted from SYN");
      verdict = window.position(header.sequence);
    } else if (window.incarnation != 0 && incarnation_later(window.incarnation, header.incarnation)) {
      verdict = ReceiveWindow::stale;
    } else {
      verdict = ReceiveWindow::unknown;
    }
  } else {
    verdict = window.position(header.sequence);
  }

  Header ack;
  ack.type = message_ack;
  ack.incarnation = session.transmit;
  ack.peer_incarnation = header.incarnation;
  ack.sequence = header.sequence;
  ack.tag = header.tag;
  switch (verdict) {
    case ReceiveWindow::fresh: {
      counters.add("DATA delivered");
      deliver(frame.body);
      window.mark(header.sequence);
      uint32_t epoch = epoch_;
      sim_.after(world_.config.farm_consumer_delay, [this, port, ack, epoch] {
        if (epoch == epoch_) send(port, ack);
      });
      maybe_request();
      break;
    }
    case ReceiveWindow::duplicate:
      counters.add("DATA duplicates");
      send(port, ack);
      break;
    case ReceiveWindow::beyond:
      counters.add("DATA beyond the window");
      break;
    case ReceiveWindow::stale:
      counters.add("DATA from an earlier incarnation");
      break;
    case ReceiveWindow::unknown:
      counters.add("DATA from an unknown incarnation");
      if (sim_.now() - session.last_hello >= 5 * microsecond) send_hello(true);
      break;
  }
}

void FarmNode::deliver(const Bytes &body) {
  size_t words = body.size() / 8;
  size_t word = 0;
  auto read_word = [&body](size_t index) {
    uint64_t value = 0;
    for (int i = 0; i < 8; ++i) value |= uint64_t(body[index * 8 + i]) << (8 * i);
    return value;
  };
  if (body.size() % 8 != 0 || words == 0 || words > size_t(slot_words)) {
    world_.scoreboard.errors.push_back("DATA body of " + std::to_string(body.size()) + " bytes");
    return;
  }
  while (word < words) {
    ChunkHeader chunk = unpack_chunk(read_word(word));
    size_t payload_words = (chunk.length + 7) / 8;
    if (chunk.length == 0 || word + 1 + payload_words > words || (read_word(word) >> 60) != 0) {
      world_.scoreboard.errors.push_back("malformed chunk in DATA body");
      return;
    }
    const uint8_t *payload = body.data() + (word + 1) * 8;
    for (size_t i = chunk.length; i < payload_words * 8; ++i)
      if (payload[i] != 0) world_.scoreboard.errors.push_back("nonzero chunk padding");

    delivered_bytes += chunk.length;
    if (world_.owner(chunk.event_number) != id_)
      world_.scoreboard.errors.push_back("event " + std::to_string(chunk.event_number) + " sent to node " +
                                         std::to_string(id_) + ", which does not own it");
    uint64_t key = uint64_t(chunk.event_number) << 3 | chunk.link;
    auto found = partial_.find(key);
    if (found == partial_.end()) {
      if (chunk.offset == 0 && chunk.last) {
        world_.scoreboard.delivered(chunk.link, chunk.event_number, payload, chunk.length, sim_.now());
        word += 1 + payload_words;
        continue;
      }
      found = partial_.emplace(key, Partial()).first;
    }
    Partial &partial = found->second;
    size_t end = size_t(chunk.offset) + chunk.length;
    if (partial.data.size() < end) {
      partial.data.resize(end);
      partial.covered.resize(end, false);
    }
    for (size_t i = 0; i < chunk.length; ++i) {
      if (partial.covered[chunk.offset + i]) {
        world_.scoreboard.errors.push_back("chunk byte delivered twice: link " + std::to_string(chunk.link) +
                                           " event " + std::to_string(chunk.event_number));
        break;
      }
      partial.covered[chunk.offset + i] = true;
      partial.data[chunk.offset + i] = payload[i];
      ++partial.covered_bytes;
    }
    if (chunk.last) partial.total = int(end);
    if (partial.total >= 0 && partial.covered_bytes == partial.total) {
      world_.scoreboard.delivered(chunk.link, chunk.event_number, partial.data.data(), size_t(partial.total),
                                  sim_.now());
      partial_.erase(found);
    }
    word += 1 + payload_words;
  }
}

void FarmNode::hello_received(int, const ParsedFrame &frame) {
  const Header &header = frame.header;
  counters.add("HELLOs received");
  bool probe = header.flags & flag_probe;
  bool syn = header.flags & flag_syn;
  uint8_t peer = (header.flags & flag_known) ? header.peer_incarnation : 0;
  bool fresh_peer = session.receive.incarnation == 0 || incarnation_later(header.incarnation, session.receive.incarnation);

  if (probe && peer == 0 && syn && fresh_peer && session.link != LinkState::sync) restart_transmit(0);

  if (syn && fresh_peer) {
    session.receive.adopt(header.incarnation);
    granted_ = farm_window;
  }

  if (probe) {
    send_hello(false);
  } else if (session.link == LinkState::sync) {
    if (peer == session.transmit) {
      session.link = LinkState::up;
      counters.add("resynchronised");
      queue_assigns();
      maybe_request();
    } else if (peer != 0 && incarnation_later(peer, session.transmit)) {
      raise_transmit(peer);
    }
  } else if (session.link == LinkState::down) {
    restart_transmit(peer);
    session.link = LinkState::up;
  }
}

}  // namespace nic
