#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

#include "codec.h"
#include "sim.h"

namespace nic {

constexpr int num_links = 8;
constexpr int num_ports = 4;
constexpr int num_tags = 4096;
constexpr int tag_reserve = 16;
constexpr int num_nodes = 1024;
constexpr int num_slots = 32768;
constexpr int slot_words = 32;
constexpr int descriptor_pool = 2048;
constexpr int request_window = 32;
constexpr int farm_window = 512;
constexpr int fragment_fifo_words = 512;
constexpr uint8_t flag_probe = 0x10;

struct Config {
  uint64_t seed = 1;
  Time duration = second;
  Time drain = 20 * millisecond;

  // boards and links
  double offered_gbps = 2.4;
  int fragment_mean = 1000;
  int fragment_min = 500;
  int fragment_max = 1500;
  bool fragment_exponential = false;
  Time credit_latency = 300 * nanosecond;
  bool lane_symbols = true;

  // nic registers, defaults of the register map
  uint16_t nic_node = 1023;
  uint32_t mac_prefix = 0x02524E00;
  uint8_t nic_incarnation = 1;
  Time flush_time = 10 * microsecond;
  Time timeout = 150 * microsecond;
  int resend_limit = 16;
  Time credit_wait = 1000 * microsecond;
  int slot_threshold = 24;
  Time hello_period = 1000 * microsecond;

  // nic sizes and timing
  int wait_list_cap = 256;
  int ready_reserve = 64;
  int wait_list_overflow_free = 512;
  int pipe_sends = 16;
  int port_fifo_words = 36;
  int write_buffer_words = 512;
  double core_hz = 80e6;
  double tag_hz = 90e6;
  double sram_hz = 120e6;
  int burst_idle_cycles = 2;
  Time scrub_interval = 32 * microsecond;
  Time ack_latency = 300 * nanosecond;

  // farm
  int farm_nodes = 16;
  int assign_block = 4;
  bool single_node = false;
  int64_t assign_horizon_blocks = 256;
  Time farm_consumer_delay = 2 * microsecond;
  Time farm_request_timeout = 200 * microsecond;
  int credit_step = 64;
  Time credit_refresh = 100 * microsecond;

  // fabric
  Time latency = 20 * microsecond;
  Time jitter = 2 * microsecond;
  double loss = 0.0;
  double duplicate = 0.0;
  double reorder = 0.0;
  Time reorder_delay = 15 * microsecond;

  // the testbench drives the nic side through the C API
  bool external_nic = false;
  bool generating_events = true;

  // scenario events, applied at the given times
  std::vector<std::pair<Time, std::function<void()>>> schedule;
};

struct Counters {
  std::map<std::string, uint64_t> values;
  void add(const std::string &name, uint64_t amount = 1) { values[name] += amount; }
  uint64_t get(const std::string &name) const {
    auto found = values.find(name);
    return found == values.end() ? 0 : found->second;
  }
};

class ReceiveWindow {
 public:
  explicit ReceiveWindow(int size) : size_(size), marks_(size, false) {}
  enum Verdict { fresh, duplicate, beyond, stale, unknown };
  uint8_t incarnation = 0;
  uint32_t base = 0;
  int size() const { return size_; }
  void adopt(uint8_t new_incarnation);
  void clear();
  Verdict position(uint32_t sequence) const;
  void mark(uint32_t sequence);

 private:
  int size_;
  std::vector<bool> marks_;
};

enum class LinkState { up, down, sync };

struct Session {
  explicit Session(int window) : receive(window) {}
  LinkState link = LinkState::up;
  uint8_t transmit = 0;
  bool used = false;
  bool syn = true;
  ReceiveWindow receive;
  Time last_hello = -second;
};

class Scoreboard {
 public:
  void accepted(int link, uint32_t event_number, uint16_t length, Time arrival);
  void lost(int link, uint32_t event_number, const char *reason);
  void delivered(int link, uint32_t event_number, const uint8_t *data, size_t length, Time when);
  void first_send(int link, uint32_t event_number, Time start, bool waited_for_credit = false);

  struct Summary {
    uint64_t accepted = 0, delivered = 0, lost_counted = 0, lost_and_delivered = 0;
    uint64_t duplicates = 0, missing = 0, payload_errors = 0, unknown = 0;
    Time worst_latency = 0;
    uint64_t over_latency = 0;
    Time worst_after_credit_wait = 0;
    uint64_t after_credit_wait = 0;
    double mean_latency_us = 0;
    uint64_t latency_samples = 0;
  };
  Summary summarize(Time latency_bound) const;
  int64_t oldest_held(int link) const;
  std::vector<std::string> errors;

 private:
  struct Record {
    uint16_t length = 0;
    uint8_t deliveries = 0;
    bool exists = false;
    bool lost = false;
    bool sent = false;
    bool waited = false;
    Time arrival = 0;
    Time latency = 0;
  };
  Record *find(int link, uint32_t event_number);
  std::array<std::vector<Record>, num_links> records_;
  uint64_t unknown_ = 0;
};

class World;

class Nic {
 public:
  Nic(World &world);
  void restart();

  // link side
  int fifo_free(int link) const;
  int64_t oldest_in_fifo(int link) const {
    return fifo_[link].empty() ? -1 : int64_t(fifo_[link].front().event_number);
  }
  int waiting_count() const;
  int outstanding_for(int node) const;
  struct OutstandingTag {
    int tag;
    uint16_t destination;
    uint32_t sequence;
    uint8_t incarnation;
  };
  std::vector<OutstandingTag> outstanding_tags() const;
  void inject_ack(uint16_t source, uint16_t tag, uint32_t sequence, uint8_t incarnation);
  bool credit_held() const { return waiting_count() > world_config().slot_threshold; }
  void fragment_arrived(int link, uint32_t event_number, uint16_t link_seq, Bytes payload, Time arrival);

  // network side
  void frame_received(int port, const Bytes &frame);
  void set_port_up(int port, bool up);

  struct Totals {
    int free_tags, outstanding_tags, free_slots, queued_descriptors, open_slots, pending_sends;
    int peak_tags_in_flight;
  };
  Totals totals() const;
  Counters counters;
  Session &session(int node) { return sessions_[node]; }
  uint8_t incarnation() const { return incarnation_register_; }

 private:
  const Config &world_config() const;
  using FragmentId = std::pair<uint8_t, uint32_t>;
  struct Slot {
    std::vector<uint64_t> words;
    uint16_t destination = 0;
    uint32_t epoch = 0;
    Time oldest = 0;
    Time closed_at = 0;
    int pending_writes = 0;
    bool waited = false;
    std::vector<FragmentId> fragments;
    std::vector<FragmentId> ending;
    uint32_t generation = 0;
  };
  struct Fragment {
    uint32_t event_number;
    Bytes payload;
    Time arrival;
    int words;
  };
  struct Destination {
    uint32_t next_seq = 0;
    uint32_t credit_limit = 0;
    uint32_t epoch = 0;
    std::deque<int> wait;
    bool waiting = false;
    uint32_t wait_generation = 0;
  };
  struct TagEntry {
    bool outstanding = false;
    uint16_t destination = 0;
    uint32_t sequence = 0;
    int slot = -1;
    bool syn = false;
    uint8_t incarnation = 0;
    Time stamp = 0;
    int retries = 0;
    uint32_t version = 0;
  };
  struct Send {
    int tag;
    uint32_t version;
    bool retry;
  };
  struct Record {
    Bytes frame;
    int words = 0;
    bool first = false;
    bool waited = false;
    std::vector<FragmentId> ending;
  };
  struct Port {
    bool up = true;
    std::deque<Record> queue;
    int fill_words = 0;
    Time busy_until = 0;
    bool scheduled = false;
  };
  struct Burst {
    int words;
    std::function<void()> done;
  };

  // packetizer
  void packetize();
  bool place_fragment(int link);
  bool can_link(int destination, int descriptors) const;
  void close_slot(int link);
  void flush_check(int link, int slot, uint32_t generation);
  void lose_slot(int slot, const char *reason);
  int assigned_destination(uint32_t event_number, bool &found) const;

  // scheduler and tag engine
  bool has_credit(int destination) const;
  int free_descriptors() const { return descriptor_pool - descriptors_used_; }
  void schedule();
  void schedule_pass();
  void to_wait_list(int destination, int slot);
  void release_wait_list(int destination);
  void arm_credit_wait(int destination);
  void check_credit_wait(int destination, uint32_t generation);
  void allocate(int slot);
  void arm_expire(int tag);
  void expire(int tag, uint32_t version);
  void ack_received(const ParsedFrame &frame);
  void free_tag(int tag);
  void free_slot(int slot);
  void drop_traffic(int destination, const char *reason);
  void declare_down(int destination);
  void restart_pair(int destination, uint8_t floor);
  void raise_session(int destination, uint8_t floor);
  void start_sessions();

  // buffer manager and sram
  void buffer_manager();
  Bytes data_frame(int tag, bool retry);
  void sram_write(int words, std::function<void()> done);
  void sram_read(int words, std::function<void()> done);
  void sram_kick();
  void sram_scrub();

  // receive side
  void request_received(int port, const ParsedFrame &frame);
  void hello_received(int port, const ParsedFrame &frame);
  void send_control(int port, Header header);
  void send_hello(int node, bool probe, int port = -1);
  void probe_tick();
  void destination_up(int destination);

  // ports
  int choose_port() const;
  void port_start(int port);
  void notify_boards();

  World &world_;
  Simulator &sim_;
  std::vector<Session> sessions_;
  std::vector<Destination> destinations_;
  std::vector<Slot> slots_;
  std::deque<int> free_slots_;
  std::array<std::deque<Fragment>, num_links> fifo_;
  std::array<int, num_links> fifo_words_{};
  std::array<int, num_links> open_;
  std::array<Time, num_links> unassigned_since_;
  std::array<TagEntry, num_tags> tags_;
  std::deque<uint16_t> free_tags_;
  std::vector<std::pair<uint32_t, int>> assignments_;
  std::deque<int> ready_;
  std::deque<int> late_;
  std::deque<Send> sends_;
  std::array<Port, num_ports> ports_;
  int descriptors_used_ = 0;
  bool packetizer_scheduled_ = false;
  Time packetizer_busy_ = 0;
  int write_buffer_words_ = 0;
  bool in_schedule_ = false;
  bool schedule_again_ = false;
  bool boards_notified_ = false;
  bool buffer_busy_ = false;
  std::deque<Burst> reads_;
  std::deque<Burst> writes_;
  bool sram_busy_ = false;
  bool sram_last_read_ = false;
  bool scrub_due_ = false;
  int outstanding_ = 0;
  int peak_outstanding_ = 0;
  uint8_t incarnation_register_ = 1;
};

class FarmNode {
 public:
  FarmNode(World &world, uint16_t id);
  void start();
  void restart();
  void frame_received(int port, const Bytes &frame);
  void set_grant_credit(bool grant) { grant_credit_ = grant; }
  uint16_t id() const { return id_; }
  uint64_t delivered_bytes = 0;
  Counters counters;
  Session session{farm_window};

 private:
  struct Request {
    uint8_t type;
    uint32_t sequence;
    Bytes body;
    uint8_t peer;
    uint16_t tag;
    uint32_t version;
  };
  struct Partial {
    Bytes data;
    std::vector<bool> covered;
    int covered_bytes = 0;
    int total = -1;
  };
  void data_received(int port, const ParsedFrame &frame);
  void deliver(const Bytes &body);
  void ack_received(const ParsedFrame &frame);
  void hello_received(int port, const ParsedFrame &frame);
  void send(int port, Header header, const Bytes &body = Bytes());
  void send_hello(bool probe);
  void restart_transmit(uint8_t floor);
  void raise_transmit(uint8_t floor);
  void maybe_request();
  void queue_assigns();
  void transmit_request(Request &request);
  void arm_request_timeout(uint32_t sequence, uint32_t version);
  void tick();

  World &world_;
  Simulator &sim_;
  uint16_t id_;
  uint8_t register_incarnation_ = 1;
  bool alive_ = true;
  bool grant_credit_ = true;
  int reply_port_ = 0;
  uint32_t request_seq_ = 0;
  std::map<uint32_t, Request> outstanding_;
  std::deque<std::pair<uint8_t, Bytes>> pending_;
  uint32_t granted_ = 0;
  Time last_request_ = 0;
  int64_t assigned_through_ = -1;
  uint16_t request_tag_ = 0;
  uint32_t epoch_ = 0;
  std::unordered_map<uint64_t, Partial> partial_;
};

class Fabric {
 public:
  explicit Fabric(World &world);
  void from_nic(int port, Bytes frame);
  void from_farm(uint16_t node, int port, Bytes frame);
  void set_path(uint16_t node, bool up) { path_up_[node] = up; }
  Counters counters;

 private:
  Time delay();
  void check_data(const Bytes &frame);
  World &world_;
  std::vector<bool> path_up_;
  std::unordered_map<uint64_t, uint64_t> sent_bodies_;
  std::array<Time, num_ports> egress_busy_{};
};

class Board {
 public:
  Board(World &world, int link);
  void queue_fragment(uint32_t event_number, int length);
  void wake();
  uint32_t sent() const { return link_seq_; }
  int64_t oldest_queued() const { return queue_.empty() ? -1 : int64_t(queue_.front().event_number); }

 private:
  struct Pending {
    uint32_t event_number;
    int length;
  };
  World &world_;
  int link_;
  std::deque<Pending> queue_;
  bool busy_ = false;
  uint16_t link_seq_ = 0;
};

class World {
 public:
  explicit World(const Config &config);
  Config config;
  Simulator sim;
  Random random;
  Scoreboard scoreboard;
  Fabric fabric;
  Nic nic;
  std::vector<std::unique_ptr<FarmNode>> farm;
  std::vector<Board> boards;
  uint32_t next_event = 0;
  bool generating = true;
  std::function<void(int, const Bytes &)> to_nic;

  void start();
  void run();
  uint16_t owner(uint32_t event_number) const;
  int64_t oldest_event() const;
  FarmNode *node(uint16_t id);
  std::string report(double wall_seconds) const;
  bool passed() const;

 private:
  void trigger();
  double event_rate_ = 0;
};

void run_transport_tests(const std::function<void(bool, const std::string &)> &expect);
void run_api_tests(const std::function<void(bool, const std::string &)> &expect);

}  // namespace nic
