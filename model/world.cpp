#include <algorithm>
#include <cmath>
#include <cstdio>
#include <sstream>

#include "transport.h"

namespace nic {

// receive window

void ReceiveWindow::adopt(uint8_t new_incarnation) {
  incarnation = new_incarnation;
  base = 0;
  std::fill(marks_.begin(), marks_.end(), false);
}

void ReceiveWindow::clear() { adopt(0); }

ReceiveWindow::Verdict ReceiveWindow::position(uint32_t sequence) const {
  if (seq_before(sequence, base)) return duplicate;
  if (seq_distance(base, sequence) >= uint32_t(size_)) return beyond;
  return marks_[sequence % size_] ? duplicate : fresh;
}

void ReceiveWindow::mark(uint32_t sequence) {
  marks_[sequence % size_] = true;
  while (marks_[base % size_]) {
    marks_[base % size_] = false;
    base = seq_add(base, 1);
  }
}

// scoreboard

Scoreboard::Record *Scoreboard::find(int link, uint32_t event_number) {
  auto &records = records_[link];
  if (event_number >= records.size() || !records[event_number].exists) return nullptr;
  return &records[event_number];
}

void Scoreboard::accepted(int link, uint32_t event_number, uint16_t length, Time arrival) {
  auto &records = records_[link];
  if (event_number >= records.size()) records.resize(std::max<size_t>(event_number + 1, records.size() * 3 / 2));
  Record &record = records[event_number];
  if (record.exists) {
    errors.push_back("fragment accepted twice: link " + std::to_string(link) + " event " +
                     std::to_string(event_number));
    return;
  }
  record.exists = true;
  record.length = length;
  record.arrival = arrival;
}

int64_t Scoreboard::oldest_held(int link) const {
  const auto &records = records_[link];
  int64_t newest = -1;
  for (size_t event = 0; event < records.size(); ++event) {
    const Record &record = records[event];
    if (!record.exists) continue;
    if (record.deliveries == 0 && !record.lost) return int64_t(event);
    newest = int64_t(event);
  }
  return newest < 0 ? -1 : newest + 1;
}

void Scoreboard::lost(int link, uint32_t event_number, const char *) {
  Record *record = find(link, event_number);
  if (!record) {
    ++unknown_;
    return;
  }
  record->lost = true;
}

void Scoreboard::first_send(int link, uint32_t event_number, Time start, bool waited_for_credit) {
  Record *record = find(link, event_number);
  if (!record) {
    ++unknown_;
    return;
  }
  if (!record->sent) {
    record->sent = true;
    record->waited = waited_for_credit;
    record->latency = start - record->arrival;
  }
}

void Scoreboard::delivered(int link, uint32_t event_number, const uint8_t *data, size_t length, Time) {
  Record *record = find(link, event_number);
  if (!record) {
    ++unknown_;
    errors.push_back("delivered a fragment that was never accepted: link " + std::to_string(link) + " event " +
                     std::to_string(event_number));
    return;
  }
  if (record->deliveries < 255) ++record->deliveries;
  if (record->deliveries > 1)
    errors.push_back("fragment delivered twice: link " + std::to_string(link) + " event " +
                     std::to_string(event_number));
  bool good = length == record->length;
  for (size_t i = 0; good && i < length; ++i) good = data[i] == payload_byte(link, event_number, uint32_t(i));
  if (!good) {
    record->deliveries = 255;
    errors.push_back("payload mismatch: link " + std::to_string(link) + " event " + std::to_string(event_number));
  }
}

Scoreboard::Summary Scoreboard::summarize(Time latency_bound) const {
  Summary summary;
  double latency_sum = 0;
  for (const auto &records : records_)
    for (const Record &record : records) {
      if (!record.exists) continue;
      ++summary.accepted;
      if (record.deliveries == 255) {
        ++summary.payload_errors;
      } else if (record.deliveries > 1) {
        ++summary.duplicates;
      } else if (record.deliveries == 1) {
        ++summary.delivered;
        if (record.lost) ++summary.lost_and_delivered;
      } else if (record.lost) {
        ++summary.lost_counted;
      } else {
        ++summary.missing;
      }
      if (record.sent && !record.lost && record.waited) {
        ++summary.after_credit_wait;
        summary.worst_after_credit_wait = std::max(summary.worst_after_credit_wait, record.latency);
      } else if (record.sent && !record.lost) {
        summary.worst_latency = std::max(summary.worst_latency, record.latency);
        if (record.latency > latency_bound) ++summary.over_latency;
        latency_sum += double(record.latency);
        ++summary.latency_samples;
      }
    }
  summary.unknown = unknown_;
  if (summary.latency_samples) summary.mean_latency_us = latency_sum / summary.latency_samples / microsecond;
  return summary;
}

// fabric

Fabric::Fabric(World &world) : world_(world), path_up_(num_nodes, true) {}

Time Fabric::delay() {
  const Config &config = world_.config;
  Time extra = config.jitter > 0 ? world_.random.range(0, config.jitter) : 0;
  if (world_.random.chance(config.reorder)) {
    extra += world_.random.range(0, config.reorder_delay);
    counters.add("reordered");
  }
  return config.latency + extra;
}

// every DATA frame that leaves the nic: a first send never repeats a sequence, a resend repeats one unchanged
void Fabric::check_data(const Bytes &frame) {
  if (frame.size() < 14 + header_bytes + 4) return;
  Header header = get_header(frame.data() + 14);
  if (header.type != message_data) return;
  auto &errors = world_.scoreboard.errors;
  std::string name = "DATA to node " + std::to_string(header.destination) + " incarnation " +
                     std::to_string(header.incarnation) + " sequence " + std::to_string(header.sequence);
  if (header.previous_tag != 0 || header.tag >= num_tags || frame[14 + 11] != 0)
    errors.push_back(name + ": nonzero previous tag, reserved byte or tag above 4,095");
  if (header.length == 0 || header.length % 8 != 0 || header.length > slot_words * 8 ||
      size_t(14 + header_bytes + header.length + 4) > frame.size()) {
    errors.push_back(name + ": body length " + std::to_string(header.length));
    return;
  }
  uint64_t hash = 1469598103934665603ull;
  for (size_t i = 0; i < header.length; ++i) hash = (hash ^ frame[14 + header_bytes + i]) * 1099511628211ull;
  uint64_t key = uint64_t(header.destination) << 32 | uint64_t(header.incarnation) << 24 | header.sequence;
  auto found = sent_bodies_.find(key);
  if (!(header.flags & flag_retry)) {
    if (found != sent_bodies_.end()) errors.push_back(name + ": first sent twice");
    sent_bodies_[key] = hash;
  } else if (found == sent_bodies_.end()) {
    errors.push_back(name + ": resent without a first send");
  } else if (found->second != hash) {
    errors.push_back(name + ": resent with another body");
  }
}

void Fabric::from_nic(int port, Bytes frame) {
  check_data(frame);
  uint16_t destination = uint16_t(frame[4] << 8 | frame[5]);
  FarmNode *target = world_.node(destination);
  counters.add("nic frames");
  if (!target || !path_up_[destination]) {
    counters.add("nic frames without path");
    return;
  }
  if (world_.random.chance(world_.config.loss)) {
    counters.add("nic frames lost");
    return;
  }
  Time wire = Time(wire_bytes(frame.size())) * 8 * nanosecond;
  int copies = world_.random.chance(world_.config.duplicate) ? 2 : 1;
  if (copies == 2) counters.add("nic frames duplicated");
  for (int copy = 0; copy < copies; ++copy) {
    Time when = world_.sim.now() + wire + delay();
    world_.sim.at(when, [this, target, port, frame, destination] {
      if (path_up_[destination]) target->frame_received(port, frame);
    });
  }
}

void Fabric::from_farm(uint16_t node, int port, Bytes frame) {
  counters.add("farm frames");
  if (!path_up_[node]) {
    counters.add("farm frames without path");
    return;
  }
  if (world_.random.chance(world_.config.loss)) {
    counters.add("farm frames lost");
    return;
  }
  Time wire = Time(wire_bytes(frame.size())) * 8 * nanosecond;
  int copies = world_.random.chance(world_.config.duplicate) ? 2 : 1;
  if (copies == 2) counters.add("farm frames duplicated");
  for (int copy = 0; copy < copies; ++copy) {
    Time arrival = world_.sim.now() + delay();
    world_.sim.at(arrival, [this, port, frame, wire] {
      // switch egress towards the nic port
      Time start = std::max(world_.sim.now(), egress_busy_[port]);
      egress_busy_[port] = start + wire;
      world_.sim.at(start + wire, [this, port, frame] {
        if (world_.to_nic)
          world_.to_nic(port, frame);
        else
          world_.nic.frame_received(port, frame);
      });
    });
  }
}

// front-end board

Board::Board(World &world, int link) : world_(world), link_(link) {}

void Board::queue_fragment(uint32_t event_number, int length) {
  queue_.push_back(Pending{event_number, length});
  wake();
}

void Board::wake() {
  if (busy_ || queue_.empty()) return;
  const Pending &head = queue_.front();
  int words = 1 + (head.length + 7) / 8;
  if (world_.nic.credit_held() || world_.nic.fifo_free(link_) < words) return;

  Pending fragment = head;
  queue_.pop_front();
  busy_ = true;

  // sof, header, payload, crc, eof and one comma at 60 M characters a second
  int64_t characters = fragment.length + 15;
  Time duration = characters * 50000 / 3;
  uint16_t link_seq = link_seq_++;
  world_.sim.after(duration, [this, fragment, link_seq] {
    busy_ = false;
    Bytes payload(fragment.length);
    fill_payload(link_, fragment.event_number, payload.data(), payload.size());
    if (world_.config.lane_symbols) {
      auto symbols = encode_fragment(fragment.event_number, link_seq, payload.data(), payload.size());
      Bytes bytes;
      bool framed = symbols.front() == k27_7_start && symbols.back() == k29_7_end;
      for (size_t i = 1; i + 1 < symbols.size(); ++i) bytes.push_back(uint8_t(symbols[i]));
      uint32_t crc = uint32_t(bytes[bytes.size() - 4]) | uint32_t(bytes[bytes.size() - 3]) << 8 |
                     uint32_t(bytes[bytes.size() - 2]) << 16 | uint32_t(bytes[bytes.size() - 1]) << 24;
      uint32_t event_number = uint32_t(bytes[0]) | uint32_t(bytes[1]) << 8 | uint32_t(bytes[2]) << 16 |
                              uint32_t(bytes[3]) << 24;
      uint16_t length = uint16_t(bytes[4] | bytes[5] << 8);
      if (!framed || crc32(bytes.data(), bytes.size() - 4) != crc || length != payload.size() ||
          event_number != fragment.event_number) {
        world_.scoreboard.errors.push_back("link lane decode failed on link " + std::to_string(link_));
      } else {
        payload.assign(bytes.begin() + 8, bytes.end() - 4);
      }
    }
    world_.nic.fragment_arrived(link_, fragment.event_number, link_seq, std::move(payload), world_.sim.now());
    wake();
  });
}

// world

World::World(const Config &configuration)
    : config(configuration), random(configuration.seed), fabric(*this), nic(*this) {
  for (int link = 0; link < num_links; ++link) boards.emplace_back(*this, link);
  for (int id = 0; id < config.farm_nodes; ++id) farm.push_back(std::make_unique<FarmNode>(*this, uint16_t(id)));
  double mean = config.fragment_mean;
  event_rate_ = config.offered_gbps * 1e9 / (8.0 * num_links * mean);
}

FarmNode *World::node(uint16_t id) { return id < farm.size() ? farm[id].get() : nullptr; }

uint16_t World::owner(uint32_t event_number) const {
  if (config.single_node) return 0;
  return uint16_t((event_number / uint32_t(config.assign_block)) % uint32_t(config.farm_nodes));
}

int64_t World::oldest_event() const {
  int64_t oldest = next_event;
  for (int link = 0; link < num_links; ++link) {
    int64_t queued = boards[link].oldest_queued();
    int64_t held = nic.oldest_in_fifo(link);
    if (queued >= 0) oldest = std::min(oldest, queued);
    if (held >= 0) oldest = std::min(oldest, held);

    // The boards and the NIC of a testbench are outside the model. Their links advance apart, so a link still
    // holds every event from its oldest fragment that is neither delivered nor lost, or from one past its newest.
    int64_t open = config.external_nic ? scoreboard.oldest_held(link) : -1;
    if (open >= 0) oldest = std::min(oldest, open);
  }
  return oldest;
}

static int draw_length(World &world) {
  const Config &config = world.config;
  int length;
  if (config.fragment_exponential) {
    length = config.fragment_min + int(world.random.exponential(config.fragment_mean - config.fragment_min + 0.5));
  } else {
    // uniform around the mean
    int spread = std::min(config.fragment_mean - config.fragment_min, config.fragment_max - config.fragment_mean);
    length = int(world.random.range(config.fragment_mean - spread, config.fragment_mean + spread));
  }
  return std::clamp(length, std::max(1, config.fragment_min), std::min(2040, config.fragment_max));
}

void World::trigger() {
  if (!generating || !config.generating_events) return;
  uint32_t event_number = next_event++;
  for (int link = 0; link < num_links; ++link) boards[link].queue_fragment(event_number, draw_length(*this));
  Time gap = Time(random.exponential(1e12 / event_rate_));
  sim.after(std::max<Time>(gap, 1), [this] { trigger(); });
}

void World::run() {
  start();
  sim.run_until(config.duration + config.drain);
}

void World::start() {
  for (auto &node : farm) node->start();
  for (auto &entry : config.schedule) sim.at(entry.first, entry.second);
  sim.at(microsecond * 50, [this] { trigger(); });
  sim.at(config.duration, [this] { generating = false; });
}

bool World::passed() const {
  auto summary = scoreboard.summarize(50 * microsecond);
  auto totals = nic.totals();
  return scoreboard.errors.empty() && summary.missing == 0 && summary.duplicates == 0 && summary.payload_errors == 0 &&
         summary.unknown == 0 && totals.outstanding_tags == 0 && totals.free_tags == num_tags &&
         totals.free_slots == num_slots && totals.queued_descriptors == 0 && summary.accepted > 0;
}

std::string World::report(double wall_seconds) const {
  std::ostringstream out;
  auto summary = scoreboard.summarize(50 * microsecond);
  auto totals = nic.totals();
  char line[256];
  double seconds = double(config.duration) / second;
  std::snprintf(line, sizeof line, "simulated %.3f s (+%.1f ms drain), %llu events, wall %.1f s\n", seconds,
                double(config.drain) / millisecond, (unsigned long long)sim.executed(), wall_seconds);
  out << line;
  std::snprintf(line, sizeof line,
                "fragments accepted %llu, delivered once %llu, lost and counted %llu (of which delivered %llu)\n",
                (unsigned long long)summary.accepted, (unsigned long long)summary.delivered,
                (unsigned long long)summary.lost_counted, (unsigned long long)summary.lost_and_delivered);
  out << line;
  std::snprintf(line, sizeof line, "missing %llu, duplicated %llu, payload errors %llu, unknown %llu, errors %zu\n",
                (unsigned long long)summary.missing, (unsigned long long)summary.duplicates,
                (unsigned long long)summary.payload_errors, (unsigned long long)summary.unknown,
                scoreboard.errors.size());
  out << line;
  std::snprintf(line, sizeof line,
                "first-send latency of slots that had credit: worst %.2f us, mean %.2f us, over 50 us %llu of %llu\n",
                double(summary.worst_latency) / microsecond, summary.mean_latency_us,
                (unsigned long long)summary.over_latency, (unsigned long long)summary.latency_samples);
  out << line;
  std::snprintf(line, sizeof line, "fragments whose slot waited for credit %llu, worst latency %.2f us\n",
                (unsigned long long)summary.after_credit_wait, double(summary.worst_after_credit_wait) / microsecond);
  out << line;
  std::snprintf(line, sizeof line,
                "end state: free tags %d of %d, outstanding %d, free slots %d of %d, queued descriptors %d, open slots %d\n",
                totals.free_tags, num_tags, totals.outstanding_tags, totals.free_slots, num_slots,
                totals.queued_descriptors, totals.open_slots);
  out << line;
  std::snprintf(line, sizeof line, "peak tags in flight %d\n", totals.peak_tags_in_flight);
  out << line;
  for (size_t i = 0; i < scoreboard.errors.size() && i < 10; ++i) out << "error: " << scoreboard.errors[i] << "\n";
  out << "nic counters:";
  for (auto &item : nic.counters.values) out << " [" << item.first << " " << item.second << "]";
  out << "\nfabric counters:";
  for (auto &item : fabric.counters.values) out << " [" << item.first << " " << item.second << "]";
  Counters farm_total;
  for (auto &node : farm)
    for (auto &item : node->counters.values) farm_total.add(item.first, item.second);
  out << "\nfarm counters:";
  for (auto &item : farm_total.values) out << " [" << item.first << " " << item.second << "]";
  out << "\n";
  return out.str();
}

}  // namespace nic
