#include <algorithm>
#include <cmath>

#include "transport.h"

namespace nic {

static uint8_t raise_incarnation(uint8_t current, uint8_t floor) {
  uint8_t base = (floor != 0 && incarnation_later(floor, current)) ? floor : current;
  uint8_t next = uint8_t(base + 1);
  return next == 0 ? 1 : next;
}

static Time cycles(double count, double hz) { return Time(std::llround(count * 1e12 / hz)); }

Nic::Nic(World &world) : world_(world), sim_(world.sim), slots_(num_slots) {
  incarnation_register_ = world.config.nic_incarnation;
  sessions_.reserve(num_nodes);
  for (int node = 0; node < num_nodes; ++node) sessions_.emplace_back(request_window);
  destinations_.resize(num_nodes);
  for (int slot = 0; slot < num_slots; ++slot) free_slots_.push_back(slot);
  for (int tag = 0; tag < num_tags; ++tag) free_tags_.push_back(uint16_t(tag));
  for (int node = 0; node < num_nodes; ++node) destinations_[node].credit_limit = farm_window;
  start_sessions();
  open_.fill(-1);
  unassigned_since_.fill(-1);
  assignments_.assign(1024, {0, -1});
  if (!world.config.external_nic) {
    sim_.after(world.config.hello_period, [this] { probe_tick(); });
    sim_.after(world.config.scrub_interval, [this] { sram_scrub(); });
  }
}

const Config &Nic::world_config() const { return world_.config; }

Nic::Totals Nic::totals() const {
  Totals totals{};
  totals.free_tags = int(free_tags_.size());
  totals.outstanding_tags = outstanding_;
  totals.free_slots = int(free_slots_.size());
  totals.queued_descriptors = descriptors_used_;
  for (int slot : open_) totals.open_slots += slot >= 0;
  totals.pending_sends = int(sends_.size());
  totals.peak_tags_in_flight = peak_outstanding_;
  return totals;
}

int Nic::outstanding_for(int node) const {
  int count = 0;
  for (const TagEntry &entry : tags_) count += entry.outstanding && entry.destination == node;
  return count;
}

std::vector<Nic::OutstandingTag> Nic::outstanding_tags() const {
  std::vector<OutstandingTag> list;
  for (int tag = 0; tag < num_tags; ++tag)
    if (tags_[tag].outstanding)
      list.push_back({tag, tags_[tag].destination, tags_[tag].sequence, tags_[tag].incarnation});
  return list;
}

void Nic::inject_ack(uint16_t source, uint16_t tag, uint32_t sequence, uint8_t incarnation) {
  ParsedFrame frame;
  frame.good = true;
  frame.header.type = message_ack;
  frame.header.source = source;
  frame.header.destination = world_.config.nic_node;
  frame.header.tag = tag;
  frame.header.sequence = sequence;
  frame.header.peer_incarnation = incarnation;
  ack_received(frame);
}

// links

int Nic::fifo_free(int link) const { return fragment_fifo_words - fifo_words_[link]; }

int Nic::waiting_count() const {
  int open = 0;
  int words = 0;
  for (int link = 0; link < num_links; ++link) {
    open += open_[link] >= 0;
    words += fifo_words_[link];
  }
  return int(ready_.size()) + open + words / 32;
}

void Nic::fragment_arrived(int link, uint32_t event_number, uint16_t, Bytes payload, Time arrival) {
  int words = 1 + int(payload.size() + 7) / 8;
  world_.scoreboard.accepted(link, event_number, uint16_t(payload.size()), arrival);
  fifo_words_[link] += words;
  if (fifo_words_[link] > fragment_fifo_words) counters.add("fragment FIFO overflows");
  fifo_[link].push_back(Fragment{event_number, std::move(payload), arrival, words});
  packetize();
}

void Nic::notify_boards() {
  if (boards_notified_) return;
  boards_notified_ = true;
  sim_.after(world_.config.credit_latency, [this] {
    boards_notified_ = false;
    for (Board &board : world_.boards) board.wake();
  });
}

// packetizer

int Nic::assigned_destination(uint32_t event_number, bool &found) const {
  uint32_t block = event_number / uint32_t(world_.config.assign_block);
  const auto &entry = assignments_[block % 1024];
  found = entry.second >= 0 && entry.first == block / 1024;
  return entry.second;
}

void Nic::packetize() {
  // deferred, so a fragment is never placed from inside another unit's update
  if (packetizer_scheduled_) return;
  packetizer_scheduled_ = true;
  sim_.at(std::max(packetizer_busy_, sim_.now()), [this] {
    packetizer_scheduled_ = false;
    if (write_buffer_words_ > world_.config.write_buffer_words) return;
    std::array<int, num_links> order;
    for (int link = 0; link < num_links; ++link) order[link] = link;
    std::stable_sort(order.begin(), order.end(), [this](int a, int b) {
      Time first = fifo_[a].empty() ? INT64_MAX : fifo_[a].front().arrival;
      Time second = fifo_[b].empty() ? INT64_MAX : fifo_[b].front().arrival;
      return first < second;
    });
    for (int link : order) {
      if (fifo_[link].empty()) break;
      if (place_fragment(link)) {
        packetize();
        return;
      }
    }
  });
}

bool Nic::can_link(int destination, int descriptors) const {
  if (descriptors == 0) return true;
  const Session &session = sessions_[destination];
  if (session.link == LinkState::down) return true;
  if (session.link == LinkState::up && has_credit(destination)) return free_descriptors() >= descriptors;
  int wait = int(destinations_[destination].wait.size());
  int reserve = wait + descriptors <= world_.config.wait_list_cap ? world_.config.ready_reserve
                                                                  : world_.config.wait_list_overflow_free;
  return free_descriptors() - descriptors >= reserve;
}

void Nic::lose_slot(int slot, const char *reason) {
  for (auto &fragment : slots_[slot].fragments) world_.scoreboard.lost(fragment.first, fragment.second, reason);
  free_slot(slot);
}

bool Nic::place_fragment(int link) {
  Fragment &fragment = fifo_[link].front();
  const Config &config = world_.config;
  bool found = false;
  int destination = assigned_destination(fragment.event_number, found);
  if (!found) {
    if (unassigned_since_[link] < 0) {
      unassigned_since_[link] = sim_.now();
      counters.add("fragments waiting for an assignment");
      sim_.after(config.credit_wait, [this] { packetize(); });
    }
    if (sim_.now() - unassigned_since_[link] < config.credit_wait) return false;
    world_.scoreboard.lost(link, fragment.event_number, "no assignment");
    counters.add("fragments dropped without an assignment");
    destination = -1;
  }
  unassigned_since_[link] = -1;

  int length = int(fragment.payload.size());
  int payload_words = (length + 7) / 8;
  int cost = 1 + payload_words;
  if (destination >= 0 && sessions_[destination].link == LinkState::down) {
    world_.scoreboard.lost(link, fragment.event_number, "destination down");
    counters.add("fragments dropped for a down destination");
    destination = -1;
  }
  if (destination < 0) {
    packetizer_busy_ = sim_.now() + cycles(cost, config.core_hz);
    fifo_words_[link] -= fragment.words;
    fifo_[link].pop_front();
    notify_boards();
    return true;
  }

  // plan the chunks and check the pool before changing anything
  int open_slot = open_[link];
  int used = open_slot >= 0 ? int(slots_[open_slot].words.size()) : 0;
  bool close_first = open_slot >= 0 && (slots_[open_slot].destination != destination ||
                                        (payload_words <= slot_words - 1 && payload_words + 1 > slot_words - used));
  int free_words = (open_slot >= 0 && !close_first) ? slot_words - used : 0;
  int new_slots = 0;
  int closes = 0;
  for (int remaining = payload_words; remaining > 0;) {
    if (free_words < 2) {
      if (free_words > 0 || (new_slots > 0)) ++closes;
      ++new_slots;
      free_words = slot_words;
    }
    int chunk = std::min(remaining, free_words - 1);
    free_words -= 1 + chunk;
    remaining -= chunk;
  }
  if (free_words < 2) ++closes;
  int other = close_first ? slots_[open_slot].destination : -1;
  bool fits = int(free_slots_.size()) >= new_slots;
  if (other >= 0 && other != destination)
    fits = fits && can_link(other, 1) && can_link(destination, closes) && free_descriptors() >= closes + 1;
  else
    fits = fits && can_link(destination, closes + (close_first ? 1 : 0));
  if (!fits) {
    counters.add("packetizer waits for a slot or descriptor");
    return false;
  }
  if (close_first) close_slot(link);

  counters.add("time in fragment FIFO ns", uint64_t((sim_.now() - fragment.arrival) / nanosecond));

  // write the chunks, one burst each
  int offset = 0;
  int written = 0;
  while (offset < length) {
    int slot = open_[link];
    if (slot < 0) {
      slot = free_slots_.front();
      free_slots_.pop_front();
      Slot &fresh = slots_[slot];
      fresh.words.clear();
      fresh.fragments.clear();
      fresh.ending.clear();
      fresh.pending_writes = 0;
      fresh.waited = false;
      fresh.destination = uint16_t(destination);
      fresh.oldest = fragment.arrival;
      uint32_t generation = fresh.generation;
      open_[link] = slot;
      sim_.at(fragment.arrival + config.flush_time, [this, link, slot, generation] { flush_check(link, slot, generation); });
    }
    Slot &current = slots_[slot];
    int room = (slot_words - int(current.words.size()) - 1) * 8;
    int chunk = std::min(length - offset, room);
    ChunkHeader header;
    header.event_number = fragment.event_number;
    header.offset = uint16_t(offset);
    header.length = uint8_t(chunk);
    header.link = uint8_t(link);
    header.last = offset + chunk == length;
    current.words.push_back(pack_chunk(header));
    for (int byte = 0; byte < chunk; byte += 8) {
      uint64_t word = 0;
      for (int i = 0; i < 8 && byte + i < chunk; ++i) word |= uint64_t(fragment.payload[offset + byte + i]) << (8 * i);
      current.words.push_back(word);
    }
    int burst = 1 + (chunk + 7) / 8;
    written += burst;
    ++current.pending_writes;
    uint32_t generation = current.generation;
    write_buffer_words_ += burst;
    sram_write(burst, [this, slot, generation, burst] {
      write_buffer_words_ -= burst;
      if (slots_[slot].generation == generation) --slots_[slot].pending_writes;
      buffer_manager();
      packetize();
    });
    current.fragments.push_back({uint8_t(link), fragment.event_number});
    if (header.last) current.ending.push_back({uint8_t(link), fragment.event_number});
    offset += chunk;
    if (slot_words - int(current.words.size()) < 2) close_slot(link);
  }

  counters.add("fragments packetized");
  packetizer_busy_ = sim_.now() + cycles(1 + written, config.core_hz);
  fifo_words_[link] -= fragment.words;
  fifo_[link].pop_front();
  notify_boards();
  return true;
}

void Nic::close_slot(int link) {
  int slot = open_[link];
  if (slot < 0) return;
  open_[link] = -1;
  Slot &closed = slots_[slot];
  int destination = closed.destination;
  closed.closed_at = sim_.now();
  counters.add("time slots stay open ns", uint64_t((sim_.now() - closed.oldest) / nanosecond));
  closed.epoch = destinations_[destination].epoch;
  if (sessions_[destination].link == LinkState::down) {
    counters.add("slots dropped for a down destination");
    lose_slot(slot, "destination down");
    return;
  }
  ++descriptors_used_;
  counters.add("slots closed");
  if (sessions_[destination].link == LinkState::up && has_credit(destination))
    ready_.push_back(slot);
  else
    to_wait_list(destination, slot);
  schedule();
}

void Nic::flush_check(int link, int slot, uint32_t generation) {
  if (open_[link] != slot || slots_[slot].generation != generation) return;
  counters.add("slots closed by the flush timer");
  close_slot(link);
  notify_boards();
  packetize();
}

// scheduler

bool Nic::has_credit(int destination) const {
  const Destination &target = destinations_[destination];
  return seq_before(target.next_seq, target.credit_limit);
}

void Nic::to_wait_list(int destination, int slot) {
  Destination &target = destinations_[destination];
  target.wait.push_back(slot);
  slots_[slot].waited = true;
  counters.add("descriptors to a wait list");
  if (sessions_[destination].link == LinkState::up && !target.waiting) arm_credit_wait(destination);
}

void Nic::release_wait_list(int destination) {
  Destination &target = destinations_[destination];
  for (int slot : target.wait) late_.push_back(slot);
  target.wait.clear();
  target.waiting = false;
  ++target.wait_generation;
}

void Nic::arm_credit_wait(int destination) {
  Destination &target = destinations_[destination];
  target.waiting = true;
  uint32_t generation = ++target.wait_generation;
  sim_.after(world_.config.credit_wait, [this, destination, generation] { check_credit_wait(destination, generation); });
}

void Nic::check_credit_wait(int destination, uint32_t generation) {
  Destination &target = destinations_[destination];
  if (!target.waiting || target.wait_generation != generation) return;
  target.waiting = false;
  if (target.wait.empty() || has_credit(destination) || sessions_[destination].link != LinkState::up) return;
  counters.add("destinations down after the credit wait");
  declare_down(destination);
}

void Nic::schedule() {
  if (in_schedule_) {
    schedule_again_ = true;
    return;
  }
  in_schedule_ = true;
  do {
    schedule_again_ = false;
    schedule_pass();
  } while (schedule_again_);
  in_schedule_ = false;
  notify_boards();
}

void Nic::schedule_pass() {
  while (int(sends_.size()) < world_.config.pipe_sends) {
    std::deque<int> &list = !ready_.empty() ? ready_ : late_;
    if (list.empty()) return;
    if (int(free_tags_.size()) <= tag_reserve) {
      counters.add("scheduler waits for a tag");
      return;
    }
    int slot = list.front();
    list.pop_front();
    int destination = slots_[slot].destination;
    Session &session = sessions_[destination];
    if (session.link == LinkState::down || slots_[slot].epoch != destinations_[destination].epoch) {
      --descriptors_used_;
      counters.add("queued slots dropped");
      lose_slot(slot, "destination down or restarted");
      continue;
    }
    if (session.link != LinkState::up || !has_credit(destination)) {
      to_wait_list(destination, slot);
      continue;
    }
    --descriptors_used_;
    allocate(slot);
  }
}

void Nic::allocate(int slot) {
  int destination = slots_[slot].destination;
  Destination &target = destinations_[destination];
  Session &session = sessions_[destination];
  int tag = free_tags_.front();
  free_tags_.pop_front();
  TagEntry &entry = tags_[tag];
  entry.outstanding = true;
  entry.destination = uint16_t(destination);
  entry.sequence = target.next_seq;
  entry.slot = slot;
  entry.syn = session.syn;
  entry.incarnation = session.transmit;
  entry.stamp = sim_.now();
  entry.retries = 0;
  ++entry.version;
  target.next_seq = seq_add(target.next_seq, 1);
  session.used = true;
  peak_outstanding_ = std::max(peak_outstanding_, ++outstanding_);
  counters.add("ALLOCs");
  counters.add("time on ready and late lists ns", uint64_t((sim_.now() - slots_[slot].closed_at) / nanosecond));
  sends_.push_back(Send{tag, entry.version, false});
  arm_expire(tag);
  buffer_manager();
}

void Nic::arm_expire(int tag) {
  // the scanner reads one timer entry every other tag clock, so entry k is visited at (k + 4096 n) steps
  const double step = 2e12 / world_.config.tag_hz;
  const double pass = step * num_tags;
  TagEntry &entry = tags_[tag];
  Time stamp_us = entry.stamp / microsecond;
  double deadline = double((stamp_us + world_.config.timeout / microsecond) * microsecond);
  double n = std::ceil((deadline - tag * step) / pass);
  if (n < 0) n = 0;
  Time visit = Time(std::ceil((tag + n * num_tags) * step));
  Time decide = visit + cycles(6, world_.config.tag_hz);
  uint32_t version = entry.version;
  sim_.at(decide, [this, tag, version] { expire(tag, version); });
}

void Nic::expire(int tag, uint32_t version) {
  TagEntry &entry = tags_[tag];
  if (!entry.outstanding || entry.version != version) return;
  int destination = entry.destination;
  if (entry.retries >= world_.config.resend_limit) {
    counters.add("destinations down after resends");
    declare_down(destination);
    return;
  }
  counters.add("resends");

  int fresh = free_tags_.front();
  free_tags_.pop_front();
  tags_[fresh] = entry;
  tags_[fresh].stamp = sim_.now();
  ++tags_[fresh].retries;
  ++tags_[fresh].version;
  entry.outstanding = false;
  entry.slot = -1;
  ++entry.version;
  free_tags_.push_back(uint16_t(tag));
  sends_.push_back(Send{fresh, tags_[fresh].version, true});
  arm_expire(fresh);
  buffer_manager();
}

void Nic::free_tag(int tag) {
  TagEntry &entry = tags_[tag];
  entry.outstanding = false;
  entry.slot = -1;
  ++entry.version;
  free_tags_.push_back(uint16_t(tag));
  --outstanding_;
}

void Nic::free_slot(int slot) {
  Slot &freed = slots_[slot];
  freed.words.clear();
  freed.fragments.clear();
  freed.ending.clear();
  freed.pending_writes = 0;
  ++freed.generation;
  free_slots_.push_back(slot);
}

void Nic::drop_traffic(int destination, const char *reason) {
  for (int tag = 0; tag < num_tags; ++tag) {
    TagEntry &entry = tags_[tag];
    if (!entry.outstanding || entry.destination != destination) continue;
    counters.add("outstanding packets dropped");
    lose_slot(entry.slot, reason);
    free_tag(tag);
  }
  Destination &target = destinations_[destination];
  for (int slot : target.wait) {
    counters.add("queued slots dropped");
    lose_slot(slot, reason);
    --descriptors_used_;
  }
  target.wait.clear();
  target.waiting = false;
  ++target.wait_generation;
  // ready and late entries of the old epoch are dropped when they reach the head
  ++target.epoch;
  packetize();
  schedule();
}

void Nic::declare_down(int destination) {
  counters.add("destinations declared down");
  sessions_[destination].link = LinkState::down;
  drop_traffic(destination, "destination down");
  send_hello(destination, true);
}

// INCARNATION holds the highest incarnation of any pair
void Nic::raise_session(int destination, uint8_t floor) {
  Session &session = sessions_[destination];
  session.transmit = raise_incarnation(session.transmit, floor);
  if (incarnation_later(session.transmit, incarnation_register_)) incarnation_register_ = session.transmit;
}

// every pair takes INCARNATION + 1 at once, because the model has no quiet time
void Nic::start_sessions() {
  uint8_t first = raise_incarnation(incarnation_register_, 0);
  for (Session &session : sessions_) session.transmit = first;
  incarnation_register_ = first;
}

void Nic::restart_pair(int destination, uint8_t floor) {
  Session &session = sessions_[destination];
  if (session.used || (floor != 0 && incarnation_later(floor, session.transmit))) raise_session(destination, floor);
  session.used = false;
  session.syn = true;
  counters.add("pair restarts");
  Destination &target = destinations_[destination];
  drop_traffic(destination, "pair restart");
  target.next_seq = 0;
  target.credit_limit = farm_window;
}

void Nic::destination_up(int destination) {
  if (has_credit(destination)) release_wait_list(destination);
  schedule();
  packetize();
}

void Nic::restart() {
  counters.add("transport restarts");
  counters.add("slots lost in transport restarts", uint64_t(outstanding_ + ready_.size() + late_.size()));
  for (int tag = 0; tag < num_tags; ++tag)
    if (tags_[tag].outstanding) {
      lose_slot(tags_[tag].slot, "transport restart");
      free_tag(tag);
    }
  for (int link = 0; link < num_links; ++link)
    if (open_[link] >= 0) {
      lose_slot(open_[link], "transport restart");
      open_[link] = -1;
    }
  for (std::deque<int> *list : {&ready_, &late_})
    for (int slot : *list) lose_slot(slot, "transport restart");
  ready_.clear();
  late_.clear();
  sends_.clear();
  incarnation_register_ = raise_incarnation(incarnation_register_, 0);
  for (int node = 0; node < num_nodes; ++node) {
    Destination &target = destinations_[node];
    for (int slot : target.wait) lose_slot(slot, "transport restart");
    uint32_t epoch = target.epoch + 1;
    uint32_t generation = target.wait_generation + 1;
    target = Destination();
    target.epoch = epoch;
    target.wait_generation = generation;
    target.credit_limit = farm_window;
    Session &session = sessions_[node];
    session.used = false;
    session.syn = true;
    session.link = LinkState::sync;
    session.receive.clear();
  }
  start_sessions();
  descriptors_used_ = 0;
  unassigned_since_.fill(-1);
  assignments_.assign(1024, {0, -1});
  for (int node = 0; node < int(world_.farm.size()); ++node) send_hello(node, true);
  notify_boards();
}

// buffer manager and sram

int Nic::choose_port() const {
  int best = -1;
  for (int port = 0; port < num_ports; ++port) {
    const Port &candidate = ports_[port];
    if (!candidate.up || candidate.fill_words > world_.config.port_fifo_words) continue;
    if (best < 0 || candidate.fill_words < ports_[best].fill_words) best = port;
  }
  return best;
}

Bytes Nic::data_frame(int tag, bool retry) {
  const TagEntry &entry = tags_[tag];
  const Slot &slot = slots_[entry.slot];
  Header header;
  header.type = message_data;
  header.flags = uint8_t((entry.syn ? flag_syn : 0) | (retry ? flag_retry : 0));
  header.source = world_.config.nic_node;
  header.destination = entry.destination;
  header.incarnation = entry.incarnation;
  header.sequence = entry.sequence;
  header.tag = uint16_t(tag);
  header.age = uint16_t(std::min<Time>(65535, (sim_.now() - slot.oldest) / microsecond));
  Bytes body(slot.words.size() * 8);
  for (size_t word = 0; word < slot.words.size(); ++word)
    for (int i = 0; i < 8; ++i) body[word * 8 + i] = uint8_t(slot.words[word] >> (8 * i));
  MacConfig mac;
  mac.prefix = world_.config.mac_prefix;
  mac.source = uint64_t(mac.prefix) << 16 | world_.config.nic_node;
  return encode_frame(mac, header, body.data(), body.size());
}

void Nic::buffer_manager() {
  if (buffer_busy_) return;
  while (!sends_.empty()) {
    Send send = sends_.front();
    const TagEntry &entry = tags_[send.tag];
    if (!entry.outstanding || entry.version != send.version) {
      sends_.pop_front();
      counters.add("SENDs of retired tags skipped");
      continue;
    }
    if (slots_[entry.slot].pending_writes > 0) return;
    int port = choose_port();
    if (port < 0) return;
    sends_.pop_front();
    if (!send.retry) counters.add("time from ALLOC to SEND ns", uint64_t((sim_.now() - entry.stamp) / nanosecond));
    buffer_busy_ = true;
    int slot = entry.slot;
    int words = int(slots_[slot].words.size());
    ports_[port].fill_words += 4 + words;
    Time issued = sim_.now();
    sram_read(words, [this, send, port, words, slot, issued] {
      buffer_busy_ = false;
      counters.add("time of SRAM reads ns", uint64_t((sim_.now() - issued) / nanosecond));
      const TagEntry &current = tags_[send.tag];
      if (current.outstanding && current.version == send.version) {
        Record record;
        record.frame = data_frame(send.tag, send.retry);
        record.words = 4 + words;
        record.first = !send.retry;
        if (record.first) record.ending = slots_[slot].ending;
        record.waited = slots_[slot].waited;
        ports_[port].queue.push_back(std::move(record));
        counters.add(send.retry ? "DATA resends" : "DATA first sends");
      } else {
        ports_[port].fill_words -= 4 + words;
        counters.add("SENDs of retired tags skipped");
      }
      port_start(port);
      buffer_manager();
      schedule();
    });
    return;
  }
}

void Nic::sram_write(int words, std::function<void()> done) {
  writes_.push_back(Burst{words, std::move(done)});
  sram_kick();
}

void Nic::sram_read(int words, std::function<void()> done) {
  reads_.push_back(Burst{words, std::move(done)});
  sram_kick();
}

void Nic::sram_scrub() {
  scrub_due_ = true;
  sram_kick();
  sim_.after(world_.config.scrub_interval, [this] { sram_scrub(); });
}

void Nic::sram_kick() {
  if (sram_busy_) return;
  Burst burst{0, nullptr};
  if (scrub_due_) {
    scrub_due_ = false;
    burst.words = slot_words;
  } else if (!reads_.empty() && (writes_.empty() || !sram_last_read_)) {
    burst = std::move(reads_.front());
    reads_.pop_front();
    sram_last_read_ = true;
  } else if (!writes_.empty()) {
    burst = std::move(writes_.front());
    writes_.pop_front();
    sram_last_read_ = false;
  } else {
    return;
  }
  sram_busy_ = true;
  Time duration = cycles(burst.words + world_.config.burst_idle_cycles, world_.config.sram_hz);
  counters.add("SRAM busy ns", uint64_t(duration / nanosecond));
  auto done = std::move(burst.done);
  sim_.after(duration, [this, done] {
    sram_busy_ = false;
    if (done) done();
    sram_kick();
  });
}

// network receive

void Nic::frame_received(int port, const Bytes &frame) {
  MacConfig mac;
  mac.prefix = world_.config.mac_prefix;
  ParsedFrame parsed = parse_frame(frame.data(), frame.size(), mac);
  if (!parsed.good) {
    counters.add("received frames rejected: " + parsed.error);
    return;
  }
  const Header &header = parsed.header;
  if (header.destination != world_.config.nic_node || header.source >= num_nodes) {
    counters.add("received frames for another node");
    return;
  }
  switch (header.type) {
    case message_ack:
      sim_.after(world_.config.ack_latency, [this, parsed] { ack_received(parsed); });
      break;
    case message_credit:
    case message_assign:
      request_received(port, parsed);
      break;
    case message_hello:
      hello_received(port, parsed);
      break;
    default:
      counters.add("received frames of an unexpected type");
  }
}

void Nic::ack_received(const ParsedFrame &frame) {
  const Header &header = frame.header;
  Session &session = sessions_[header.source];
  if (session.link == LinkState::sync) {
    counters.add("ACKs ignored while resynchronising");
    return;
  }
  int tag = header.tag & 0xFFF;
  TagEntry &entry = tags_[tag];
  if (!entry.outstanding || entry.destination != header.source || entry.sequence != header.sequence ||
      entry.incarnation != header.peer_incarnation) {
    counters.add("stale ACKs");
    return;
  }
  counters.add("ACKs accepted");
  if (header.peer_incarnation == session.transmit) session.syn = false;
  free_slot(entry.slot);
  free_tag(tag);
  schedule();
  packetize();
}

void Nic::request_received(int port, const ParsedFrame &frame) {
  const Header &header = frame.header;
  int source = header.source;
  Session &session = sessions_[source];
  if (session.link == LinkState::sync) {
    counters.add("requests ignored while resynchronising");
    return;
  }
  ReceiveWindow &window = session.receive;
  ReceiveWindow::Verdict verdict;
  if (header.incarnation != window.incarnation) {
    bool syn = header.flags & flag_syn;
    if (syn && (window.incarnation == 0 || incarnation_later(header.incarnation, window.incarnation))) {
      window.adopt(header.incarnation);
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
  ack.source = world_.config.nic_node;
  ack.destination = uint16_t(source);
  ack.incarnation = session.transmit;
  ack.peer_incarnation = header.incarnation;
  ack.sequence = header.sequence;
  ack.tag = header.tag;
  switch (verdict) {
    case ReceiveWindow::fresh: {
      if (header.type == message_assign && frame.body.size() == 8) {
        uint32_t first = uint32_t(frame.body[0]) << 24 | uint32_t(frame.body[1]) << 16 | uint32_t(frame.body[2]) << 8 |
                         frame.body[3];
        uint32_t last = uint32_t(frame.body[4]) << 24 | uint32_t(frame.body[5]) << 16 | uint32_t(frame.body[6]) << 8 |
                        frame.body[7];
        uint64_t block_size = uint64_t(world_.config.assign_block);
        uint64_t begin = (uint64_t(first) + block_size - 1) / block_size;
        uint64_t end = (uint64_t(last) + 1) / block_size;
        if (begin * block_size != first || end * block_size != uint64_t(last) + 1)
          counters.add("ASSIGNs covering part of a block");
        for (uint64_t block = begin; block < end; ++block)
          assignments_[block % 1024] = {uint32_t(block / 1024), source};
        counters.add("ASSIGNs applied");
        packetize();
      } else if (header.type == message_credit && frame.body.size() == 4) {
        uint32_t limit = (uint32_t(frame.body[1]) << 16 | uint32_t(frame.body[2]) << 8 | frame.body[3]) & 0xFFFFFF;
        Destination &target = destinations_[source];
        if (header.peer_incarnation == session.transmit && seq_before(target.credit_limit, limit)) {
          target.credit_limit = limit;
          counters.add("CREDITs applied");
          if (session.link == LinkState::up && has_credit(source) && !target.wait.empty()) release_wait_list(source);
          schedule();
        } else {
          counters.add("CREDITs for another session or not larger");
        }
      } else {
        counters.add("requests with a malformed body");
      }
      window.mark(header.sequence);
      send_control(port, ack);
      break;
    }
    case ReceiveWindow::duplicate:
      counters.add("duplicate requests");
      send_control(port, ack);
      break;
    case ReceiveWindow::beyond:
      counters.add("requests beyond the window");
      break;
    case ReceiveWindow::stale:
      counters.add("requests from an earlier incarnation");
      break;
    case ReceiveWindow::unknown:
      counters.add("requests from an unknown incarnation");
      if (sim_.now() - session.last_hello >= 5 * microsecond) send_hello(source, true, port);
      break;
  }
}

void Nic::hello_received(int port, const ParsedFrame &frame) {
  const Header &header = frame.header;
  int source = header.source;
  Session &session = sessions_[source];
  counters.add("HELLOs received");
  bool probe = header.flags & flag_probe;
  bool syn = header.flags & flag_syn;
  uint8_t peer = (header.flags & flag_known) ? header.peer_incarnation : 0;
  bool fresh_peer = session.receive.incarnation == 0 || incarnation_later(header.incarnation, session.receive.incarnation);

  // the peer lost its state for us
  if (probe && peer == 0 && syn && fresh_peer && session.link != LinkState::sync) restart_pair(source, 0);

  if (syn && fresh_peer) session.receive.adopt(header.incarnation);

  if (probe) {
    send_hello(source, false, port);
  } else if (session.link == LinkState::sync) {
    if (peer == session.transmit) {
      session.link = LinkState::up;
      counters.add("destinations resynchronised");
      destination_up(source);
    } else if (peer != 0 && incarnation_later(peer, session.transmit)) {
      raise_session(source, peer);
    }
  } else if (session.link == LinkState::down) {
    restart_pair(source, peer);
    session.link = LinkState::up;
    counters.add("destinations back up");
    destination_up(source);
  }
}

void Nic::send_control(int port, Header header) {
  MacConfig mac;
  mac.prefix = world_.config.mac_prefix;
  mac.source = uint64_t(mac.prefix) << 16 | world_.config.nic_node;
  if (port < 0 || !ports_[port].up) {
    port = -1;
    for (int candidate = 0; candidate < num_ports; ++candidate)
      if (ports_[candidate].up && (port < 0 || ports_[candidate].fill_words < ports_[port].fill_words)) port = candidate;
  }
  if (port < 0) return;
  Record record;
  record.frame = encode_frame(mac, header, nullptr, 0);
  record.words = 4;
  ports_[port].fill_words += record.words;
  ports_[port].queue.push_back(std::move(record));
  port_start(port);
}

void Nic::send_hello(int node, bool probe, int port) {
  Session &session = sessions_[node];
  Header header;
  header.type = message_hello;
  header.flags = uint8_t((probe ? flag_probe : 0) | (session.used ? 0 : flag_syn) |
                         (session.receive.incarnation ? flag_known : 0));
  header.source = world_.config.nic_node;
  header.destination = uint16_t(node);
  header.incarnation = session.transmit;
  header.peer_incarnation = session.receive.incarnation;
  session.last_hello = sim_.now();
  counters.add(probe ? "HELLO probes sent" : "HELLO answers sent");
  send_control(port, header);
}

void Nic::probe_tick() {
  for (int node = 0; node < int(world_.farm.size()); ++node)
    if (sessions_[node].link != LinkState::up) send_hello(node, true);
  sim_.after(world_.config.hello_period, [this] { probe_tick(); });
}

// ports

void Nic::set_port_up(int port, bool up) { ports_[port].up = up; }

void Nic::port_start(int port) {
  Port &current = ports_[port];
  if (current.scheduled) return;
  if (current.busy_until > sim_.now()) {
    current.scheduled = true;
    sim_.at(current.busy_until, [this, port] {
      ports_[port].scheduled = false;
      port_start(port);
    });
    return;
  }
  if (current.queue.empty()) return;
  Record record = std::move(current.queue.front());
  current.queue.pop_front();
  current.fill_words -= record.words;
  int bytes = wire_bytes(record.frame.size());
  current.busy_until = sim_.now() + Time(bytes) * 8 * nanosecond;
  counters.add("port busy ns", uint64_t(bytes) * 8);
  if (record.first)
    for (auto &fragment : record.ending) world_.scoreboard.first_send(fragment.first, fragment.second, sim_.now(), record.waited);
  counters.add("frames sent");
  world_.fabric.from_nic(port, std::move(record.frame));
  current.scheduled = true;
  sim_.at(current.busy_until, [this, port] {
    ports_[port].scheduled = false;
    port_start(port);
  });
  buffer_manager();
}

}  // namespace nic
