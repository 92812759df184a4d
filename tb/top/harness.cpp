#include <svdpi.h>

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "code8b10b.h"
#include "nic_model_api.h"

namespace {

constexpr int num_links = 8;
constexpr int num_ports = 4;
constexpr uint16_t k28_5 = line_code::symbol_k | 0xBC;
constexpr uint16_t k28_0 = line_code::symbol_k | 0x1C;
constexpr uint16_t k28_2 = line_code::symbol_k | 0x5C;
constexpr uint16_t k27_7 = line_code::symbol_k | 0xFB;
constexpr double bit_ps = 1e6 / 600.0;
enum CharKind { CHAR_FRAGMENT, CHAR_GAP, CHAR_CREDIT_WAIT, CHAR_OTHER };

std::string format(const char *pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

bool seq_before(uint16_t a, uint16_t b) {
  uint16_t difference = uint16_t(b - a);
  return difference != 0 && difference < 0x8000;
}

struct Fragment {
  uint32_t event = 0;
  uint16_t seq = 0;
  uint16_t length = 0;
  uint32_t words = 0;
  uint32_t words_before = 0;
  std::vector<uint16_t> symbols;
  bool reported = false;
  bool corrupted = false;
  double end_ps = -1;
};

struct CreditWord {
  uint16_t expected_seq = 0;
  uint8_t replay_count = 0;
  uint16_t freed_blocks = 0;
  uint8_t status = 0;
};

struct Board {
  int link = 0;

  // fragments from the oldest not yet committed, with link_seq from history.front().seq
  std::deque<Fragment> history;
  uint16_t next_seq = 0;
  uint32_t words_total = 0;
  // link_seq and end word of every fragment that 8 x freed_blocks does not yet cover, oldest first
  std::deque<std::pair<uint16_t, uint32_t>> unfreed;
  uint32_t next_event = 0;
  uint64_t generated = 0;
  uint64_t committed = 0;

  // data lane
  uint16_t send_seq = 0;
  int sending = -1;
  size_t position = 0;
  std::deque<uint16_t> queued;
  uint16_t code = 0;
  int code_bits = 0;
  bool disparity = false;
  int idle_left = 0;
  bool replay_pending = false;
  uint64_t replays = 0;
  uint64_t markers = 0;
  double drop_until_ps = -1;
  double drop_at_ps = -1;
  double drop_length_ps = 0;

  // planted lane errors, applied to the next fragment that is started
  int corrupt_next_payload = 0;
  int corrupt_next_start = 0;
  double code_error_rate = 0;

  // credit lane
  uint16_t window = 0;
  int bit_phase = -1;
  int bits_seen = 0;
  bool rx_disparity = false;
  int code_errors = 0;
  std::vector<int> word_bytes;
  bool in_word = false;
  int chars_since_word = 100;
  bool have_credit = false;
  bool lock_reported = false;
  double last_credit_ps = -1e18;
  CreditWord latest;
  uint64_t credit_words = 0;
  uint64_t credit_crc_errors = 0;
  uint64_t credit_protocol_errors = 0;
  uint64_t alignments = 0;
  uint64_t loopback_fragments = 0;
  std::vector<uint16_t> loopback;

  // characters sent while traffic is on, by what the lane carried
  int kind = 0;
  uint64_t fragment_chars = 0, gap_chars = 0, credit_wait_chars = 0, other_chars = 0;
  uint64_t payload_bytes = 0, fragments_started = 0;
};

struct Phy {
  int port = 0;

  // receive side, frames into the nic
  std::deque<std::vector<uint8_t>> frames;
  std::vector<uint8_t> current;
  size_t position = 0;
  int gap = 12;
  bool clock_running = true;
  bool link_up = true;
  uint64_t injected = 0;
  uint64_t corrupted = 0;
  std::deque<std::pair<std::vector<uint8_t>, bool>> looped;
  uint64_t loopback_good = 0;

  // transmit side, frames from the nic
  bool in_frame = false;
  std::vector<uint8_t> bytes;
  double start_ps = 0;
  uint64_t idle_cycles = 1000;
  uint64_t data_frames = 0;
  uint64_t control_frames = 0;
  uint64_t bad_frames = 0;
  uint64_t short_gaps = 0;
  uint64_t tx_errors = 0;
  uint64_t frames_cut = 0;
  bool frame_errors = false;
};

struct Accepted {
  int link;
  uint32_t event;
  double time_ps;
};

struct Arrival {
  double time_ps = -1;
  int transmissions = 0;
};

// times of the stages of one fragment, for +trace_latency
enum Stage { LANE_END, COMMIT, HEAD, HEADER_TAKEN, PACKED, CHUNK_WRITTEN, CLOSED, ALLOCATED, SENT, ON_WIRE, STAGES };

struct Life {
  std::array<double, STAGES> at;
  Life() { at.fill(-1); }
};

struct Delayed {
  double release_ps;
  int port;
  std::vector<uint8_t> frame;
};

// a short trace of transport headers in both directions, for +frame_trace=N
void trace_frame(const char *direction, int port, const uint8_t *frame, size_t length);

struct Harness {
  std::string case_name;
  nic_model *model = nullptr;
  nic_model_config config{};
  std::mt19937_64 random{1};
  double now_ps = 0;
  int passed = 0;
  int failed = 0;
  std::map<std::string, int> failures;
  std::map<std::string, double> settings;

  // configuration writes after power-on: every field at its reset value, and a short quiet time
  std::vector<std::pair<int, double>> configuration{{0x20, 10},   {0x21, 150},  {0x22, 16},  {0x23, 1000},
                                                    {0x24, 24},   {0x25, 2},    {0x26, 1000}, {0x27, 0xF},
                                                    {0x28, 0xFF}, {0x29, 40}};
  std::array<Board, num_links> boards;
  std::array<Phy, num_ports> phys;
  std::vector<uint64_t> sram_data;
  std::vector<uint8_t> sram_check;
  uint64_t sram_writes = 0, sram_reads = 0;
  uint32_t highest_event = 0;
  std::vector<Accepted> accepted;
  std::map<uint64_t, Arrival> arrivals;
  std::set<uint64_t> on_wire;
  uint64_t reported_from_wire = 0;
  std::vector<Delayed> delayed;
  uint64_t data_first = 0, data_resent = 0, acks_held = 0;
  uint64_t age_checked = 0, age_skipped = 0;
  uint64_t frames_by_type[2][8] = {};
  std::map<int, int> synced_nodes;
  int traced = 0;
  double worst_age_gap_us = 0;
  std::map<uint64_t, Life> lives;
  std::map<int, std::vector<uint64_t>> slot_members;
  double traffic_from_ps = -1, traffic_until_ps = -1;

  // DATA first sends as the buffer manager closed their records in a transmit FIFO, by message, and the tx resets
  std::map<uint64_t, double> first_committed, first_aborted;
  std::vector<std::pair<double, double>> tx_resets;
  std::set<uint64_t> first_on_wire;
  std::set<std::string> lost_first_sends;

  double setting(const std::string &key, double fallback = 0) const {
    auto found = settings.find(key);
    return found == settings.end() ? fallback : found->second;
  }
  double uniform() { return std::uniform_real_distribution<double>(0, 1)(random); }
  int range(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }
};

Harness *harness = nullptr;

void check(bool ok, const std::string &what) {
  if (ok) {
    ++harness->passed;
    return;
  }
  ++harness->failed;
  if (harness->failures[what]++ < 3) printf("FAIL %.3f us: %s\n", harness->now_ps / 1e6, what.c_str());
  fflush(stdout);
}

void note(const std::string &what) { printf("note %.3f us: %s\n", harness->now_ps / 1e6, what.c_str()); }

void advance(double time_ps) {
  if (time_ps > harness->now_ps) harness->now_ps = time_ps;
  if (harness->model) nic_model_advance(harness->model, uint64_t(harness->now_ps));
}

// latency by destination, credit lane characters, frames made for the nic and sram bit errors

struct NodeLatency {
  uint64_t first_sends = 0, fragments = 0, over = 0;
  double worst_us = 0;
};

struct LaneCharacters {
  uint64_t commas = 0, others = 0, invalid = 0, realigned = 0, commas_in_reset = 0, others_in_reset = 0;
};

struct RequestSeen {
  bool seen = false;
  uint8_t flags = 0, incarnation = 0;
  uint32_t sequence = 0;
};

std::map<int, NodeLatency> node_latency;
std::array<LaneCharacters, num_links> lane_characters;
std::map<int, RequestSeen> requests_seen;
uint64_t acks_made = 0, runts_made = 0, stored_flips = 0, read_flips[3] = {};
uint32_t last_read_address = 0;

// idle characters after a fragment, exponential with the mean of +gap_mean_chars
int exponential_gap() {
  double mean = harness->setting("gap_mean_chars");
  if (mean <= 0) return 0;
  return int(std::lround(std::exponential_distribution<double>(1.0 / mean)(harness->random)));
}

// the first-send latency of every fragment, kept for each destination
void watch_first_send(const nic_model_header &header, const uint8_t *body, int body_length, double start_ps) {
  if (header.flags & 0x40) return;
  NodeLatency &node = node_latency[header.destination];
  ++node.first_sends;
  for (int word = 0; word + 8 <= body_length;) {
    uint64_t value = 0;
    for (int i = 0; i < 8; ++i) value |= uint64_t(body[word + i]) << (8 * i);
    int chunk_length = int(value >> 48) & 0xFF;
    auto found = harness->arrivals.find((value >> 56 & 7) << 32 | uint32_t(value));
    if ((value >> 59 & 1) && found != harness->arrivals.end() && found->second.time_ps >= 0) {
      double latency_us = (start_ps - found->second.time_ps) / 1e6;
      ++node.fragments;
      if (latency_us > harness->setting("latency_bound_us", 50)) ++node.over;
      node.worst_us = std::max(node.worst_us, latency_us);
    }
    if (chunk_length == 0) break;
    word += 8 * (1 + (chunk_length + 7) / 8);
  }
}

// characters of the credit lane: -1 an invalid character, -2 a comma off the character boundary
void watch_lane(const Board &board, int symbol) {
  LaneCharacters &lane = lane_characters[board.link];
  bool in_reset = symbol >= 0 && harness->setting(format("lane_in_reset %d", board.link)) != 0;
  if (symbol == -2) {
    ++lane.realigned;
  } else if (symbol == -1) {
    ++lane.invalid;
  } else if (symbol == k28_5) {
    ++lane.commas;
    if (in_reset) ++lane.commas_in_reset;
  } else {
    ++lane.others;
    if (in_reset) ++lane.others_in_reset;
  }
}

// the session of the last CREDIT or ASSIGN of each farm node, for an ASSIGN made in its name
void watch_request(const std::vector<uint8_t> &frame) {
  if (frame.size() < 34 || ((frame[14] & 0xF) != 3 && (frame[14] & 0xF) != 4)) return;
  RequestSeen &request = requests_seen[frame[16] << 8 | frame[17]];
  request.seen = true;
  request.flags = frame[15];
  request.incarnation = frame[20];
  request.sequence = uint32_t(frame[22]) << 16 | uint32_t(frame[23]) << 8 | frame[24];
}

std::vector<uint8_t> frame_to_nic(const nic_model_header &header, const std::vector<uint8_t> &body) {
  uint32_t prefix = uint32_t(harness->setting("mac_prefix"));
  std::vector<uint8_t> frame(2048);
  size_t length = nic_model_encode_frame(&header, prefix, uint64_t(prefix) << 16 | header.source, body.data(),
                                         body.size(), frame.data(), frame.size());
  frame.resize(length);
  return frame;
}

nic_model_header header_to_nic(uint8_t type, uint16_t source) {
  nic_model_header header{};
  header.type = type;
  header.source = source;
  header.destination = harness->config.nic_node;
  header.incarnation = 1;
  return header;
}

void flip_bits(uint32_t address, int count) {
  int first = harness->range(0, 71), second = first;
  while (count == 2 && second == first) second = harness->range(0, 71);
  for (int bit : {first, second}) {
    if (bit < 64) harness->sram_data[address] ^= uint64_t(1) << bit;
    else harness->sram_check[address] ^= uint8_t(1u << (bit - 64));
    if (count == 1) break;
  }
}

// one or two flipped bits on the read bus, the stored word unchanged
void read_bus_error(uint32_t address, svBitVecVal *data) {
  last_read_address = address;
  double single = harness->setting("read_flip_single"), both = harness->setting("read_flip_double");
  if (single <= 0 && both <= 0) return;
  double draw = harness->uniform();
  int count = draw < both ? 2 : draw < both + single ? 1 : 0;
  if (count == 0) return;
  int first = harness->range(0, 71), second = first;
  while (count == 2 && second == first) second = harness->range(0, 71);
  data[first / 32] ^= 1u << (first % 32);
  if (count == 2) data[second / 32] ^= 1u << (second % 32);
  ++read_flips[count];
}

// a single flipped bit in a word just written
void stored_error(uint32_t address) {
  double share = harness->setting("write_flip_share");
  if (share <= 0 || harness->uniform() >= share) return;
  flip_bits(address, 1);
  ++stored_flips;
}

void split_key(const std::string &key, std::string &name, int &index) {
  size_t space = key.rfind(' ');
  name = space == std::string::npos ? key : key.substr(0, space);
  index = space == std::string::npos ? 0 : atoi(key.c_str() + space + 1);
}

bool small_fault_set(const std::string &key, double value) {
  std::string name;
  int index = 0;
  split_key(key, name, index);
  if (name == "inject_nak") {
    // ahead of every frame held for the port, so that it is the next one to leave
    harness->phys[index & 3].frames.push_front(frame_to_nic(header_to_nic(5, 5), std::vector<uint8_t>(size_t(value))));
  } else if (name == "inject_acks") {
    // minimum ACK frames for no tag in use, a third of them replaced by runts of 20 to 63 bytes
    for (int i = 0; i < int(value); ++i) {
      if (harness->uniform() < 1.0 / 3.0) {
        std::vector<uint8_t> runt(size_t(harness->range(20, 63)));
        for (auto &byte : runt) byte = uint8_t(harness->range(0, 255));
        harness->phys[index & 3].frames.push_back(runt);
        ++runts_made;
        continue;
      }
      nic_model_header header = header_to_nic(2, uint16_t(harness->range(0, 3)));
      header.incarnation = uint8_t(harness->range(1, 255));
      header.peer_incarnation = uint8_t(harness->range(1, 255));
      header.sequence = uint32_t(harness->range(0, 0xFFFFFF));
      header.tag = uint16_t(harness->range(0, 4095));
      harness->phys[index & 3].frames.push_back(frame_to_nic(header, {}));
      ++acks_made;
    }
  } else if (name == "inject_assign") {
    // the next request of farm node value in its own session, sent on port index
    RequestSeen &request = requests_seen[int(value)];
    check(request.seen, format("a request of node %d was seen before the ASSIGN made in its name", int(value)));
    nic_model_header header = header_to_nic(4, uint16_t(value));
    request.sequence = (request.sequence + 1) & 0xFFFFFF;
    header.flags = request.flags & 0x80;
    header.incarnation = request.incarnation;
    header.sequence = request.sequence;
    std::vector<uint8_t> body(8);
    uint32_t first = uint32_t(harness->setting("assign_first")), last = uint32_t(harness->setting("assign_last"));
    for (int i = 0; i < 4; ++i) {
      body[i] = uint8_t(first >> (24 - 8 * i));
      body[4 + i] = uint8_t(last >> (24 - 8 * i));
    }
    harness->phys[index & 3].frames.push_back(frame_to_nic(header, body));
  } else if (name == "plant_ahead") {
    // one or two flipped bits in a word of the burst after the last one read, where the scrub goes next
    uint32_t address = ((last_read_address | 31) + 1 + uint32_t(harness->range(0, 31))) & 0xFFFFF;
    flip_bits(address, int(value));
    note(format("%d bits flipped in sram word %05x", int(value), address));
  } else if (name == "lane_clear") {
    lane_characters[index & 7] = LaneCharacters();
  } else if (name == "node_latency_clear") {
    node_latency.clear();
  } else {
    return false;
  }
  return true;
}

// the phys read their settings every clock, so other keys are turned away at once
bool small_fault_get(const std::string &key, double &value) {
  bool known = false;
  for (const char *prefix : {"lane_", "node_", "rx_pending", "acks_made", "runts_made", "stored_flips", "read_flips",
                             "nic_hellos"})
    if (key.compare(0, strlen(prefix), prefix) == 0) known = true;
  if (!known) return false;
  std::string name;
  int index = 0;
  split_key(key, name, index);
  const LaneCharacters &lane = lane_characters[index & 7];
  auto found = node_latency.find(index);
  const NodeLatency node = found == node_latency.end() ? NodeLatency() : found->second;
  const Phy &phy = harness->phys[index & 3];
  if (name == "lane_commas") value = double(lane.commas);
  else if (name == "lane_others") value = double(lane.others);
  else if (name == "lane_invalid") value = double(lane.invalid);
  else if (name == "lane_realigned") value = double(lane.realigned);
  else if (name == "lane_others_in_reset") value = double(lane.others_in_reset);
  else if (name == "lane_commas_in_reset") value = double(lane.commas_in_reset);
  else if (name == "node_first_sends") value = double(node.first_sends);
  else if (name == "node_fragments") value = double(node.fragments);
  else if (name == "node_over") value = double(node.over);
  else if (name == "node_worst_us") value = node.worst_us;
  else if (name == "node_synced") value = double(harness->synced_nodes.count(index));
  else if (name == "nic_hellos") value = double(harness->frames_by_type[0][6]);
  else if (name == "rx_pending") value = double(phy.frames.size() + (phy.position < phy.current.size() ? 1 : 0));
  else if (name == "acks_made") value = double(acks_made);
  else if (name == "runts_made") value = double(runts_made);
  else if (name == "stored_flips") value = double(stored_flips);
  else if (name == "read_flips") value = double(read_flips[index == 2 ? 2 : 1]);
  else return false;
  return true;
}

// boards

uint32_t fragment_words(uint16_t length) { return 1 + (length + 7) / 8; }

bool link_active(const Board &board) {
  if (harness->setting("loopback") != 0) return true;
  return board.have_credit && harness->now_ps - board.last_credit_ps < 1e6 && (board.latest.status & 1);
}

// events advance together on every link, within a horizon of the slowest active link
bool may_generate(Board &board) {
  if (harness->setting("traffic") == 0) return false;
  if (harness->setting(format("link_traffic %d", board.link), 1) == 0) return false;
  uint32_t slowest = UINT32_MAX;
  for (auto &other : harness->boards)
    if (link_active(other) && harness->setting(format("link_traffic %d", other.link), 1) != 0)
      slowest = std::min(slowest, other.next_event);
  if (slowest == UINT32_MAX) slowest = board.next_event;
  if (board.next_event < slowest) board.next_event = slowest;
  return board.next_event <= slowest + uint32_t(harness->setting("event_horizon", 64));
}

void generate(Board &board) {
  Fragment fragment;
  int low = int(harness->setting("fragment_min", 1)), high = int(harness->setting("fragment_max", 256));
  double long_share = harness->setting("fragment_long_share", 0);
  fragment.length = uint16_t(harness->uniform() < long_share ? harness->range(high, 2040) : harness->range(low, high));
  fragment.event = board.next_event++;
  fragment.seq = board.next_seq++;
  fragment.words = fragment_words(fragment.length);
  fragment.words_before = board.words_total;
  board.words_total += fragment.words;
  board.unfreed.push_back({fragment.seq, board.words_total & 0x7FFFF});
  std::vector<uint8_t> payload(fragment.length);
  nic_model_fragment_payload(board.link, fragment.event, payload.data(), payload.size());
  fragment.symbols.resize(fragment.length + 16);
  size_t count = nic_model_fragment_symbols(fragment.event, fragment.seq, payload.data(), payload.size(),
                                            fragment.symbols.data(), fragment.symbols.size());
  fragment.symbols.resize(count);
  board.history.push_back(std::move(fragment));
  ++board.generated;
  harness->highest_event = std::max(harness->highest_event, board.next_event);
}

Fragment *find_fragment(Board &board, uint16_t seq) {
  if (board.history.empty()) return nullptr;
  uint16_t offset = uint16_t(seq - board.history.front().seq);
  if (offset >= board.history.size()) return nullptr;
  return &board.history[offset];
}

// the board may start w words only within 8 x freed_blocks + 512 words of everything before, and only
// while fewer than 6 fragments that it started end beyond 8 x freed_blocks; a smaller window
// (+credit_window=) is only for measuring the latency against it, and +credit_fragments=0 drops the
// fragment rule
bool credit_allows(const Board &board, const Fragment &fragment) {
  if (harness->setting("loopback") != 0) return true;
  uint32_t window = uint32_t(harness->setting("credit_window", 512));
  uint32_t limit = (8u * board.latest.freed_blocks + window) & 0x7FFFF;
  uint32_t need = (fragment.words_before + fragment.words) & 0x7FFFF;
  uint32_t margin = (limit - need) & 0x7FFFF;
  uint32_t fragments = uint32_t(harness->setting("credit_fragments", 6));
  if (fragments != 0 && !board.unfreed.empty() &&
      uint16_t(fragment.seq - board.unfreed.front().first) >= fragments)
    return false;
  return margin < 0x40000;
}

void report_committed(Board &board, Fragment &fragment, double end_ps) {
  if (fragment.reported) return;
  if (harness->setting("plant_fragment") == 1 && harness->model) {
    harness->settings["plant_fragment"] = 2;
    std::vector<uint8_t> extra(40);
    uint32_t event = harness->highest_event + 100000;
    nic_model_fragment_payload(board.link, event, extra.data(), extra.size());
    nic_model_fragment(harness->model, board.link, event, extra.data(), extra.size(), uint64_t(end_ps));
  }
  fragment.reported = true;
  harness->accepted.push_back({board.link, fragment.event, end_ps});
  Arrival &arrival = harness->arrivals[uint64_t(board.link) << 32 | fragment.event];
  if (arrival.time_ps < 0) arrival.time_ps = end_ps;
  std::vector<uint8_t> payload(fragment.length);
  nic_model_fragment_payload(board.link, fragment.event, payload.data(), payload.size());
  if (harness->model)
    nic_model_fragment(harness->model, board.link, fragment.event, payload.data(), payload.size(), uint64_t(end_ps));
}

uint16_t next_symbol(Board &board) {
  if (!board.queued.empty()) {
    uint16_t symbol = board.queued.front();
    board.queued.pop_front();
    board.kind = CHAR_FRAGMENT;
    return symbol;
  }

  // inside a fragment
  board.kind = CHAR_FRAGMENT;
  if (board.sending >= 0) {
    Fragment *fragment = find_fragment(board, uint16_t(board.sending));
    if (!fragment) {
      board.sending = -1;
      return k28_5;
    }
    uint16_t symbol = fragment->symbols[board.position++];
    if (board.position == fragment->symbols.size()) {
      board.sending = -1;
      // the fragment counts as accepted once a credit word shows it committed, with the time of its last
      // whole transmission
      if (!fragment->corrupted) {
        fragment->end_ps = harness->now_ps + 10 * bit_ps;
        harness->arrivals[uint64_t(board.link) << 32 | fragment->event].time_ps = fragment->end_ps;
      }
      board.idle_left = 1;
      double stall = harness->setting("stall_share");
      if (stall > 0 && harness->uniform() < stall) board.idle_left += harness->range(1, int(harness->setting("stall_max", 64)));
      board.idle_left += exponential_gap();
    }
    return symbol;
  }

  board.kind = CHAR_OTHER;
  if (board.idle_left > 0) {
    --board.idle_left;
    board.kind = CHAR_GAP;
    return k28_5;
  }

  // a replay starts with its marker
  if (board.replay_pending && board.have_credit) {
    board.replay_pending = false;
    board.send_seq = board.latest.expected_seq;
    board.queued.push_back(board.latest.replay_count);
    board.queued.push_back(k28_5);
    ++board.markers;
    return k28_0;
  }

  // the board stops when it has seen no credit word for 1 us
  if (!link_active(board)) return k28_5;

  Fragment *fragment = find_fragment(board, board.send_seq);
  if (!fragment && board.send_seq == board.next_seq && may_generate(board)) {
    generate(board);
    fragment = find_fragment(board, board.send_seq);
  }
  if (!fragment) return k28_5;
  if (!credit_allows(board, *fragment)) {
    board.kind = CHAR_CREDIT_WAIT;
    return k28_5;
  }
  board.kind = CHAR_FRAGMENT;
  ++board.fragments_started;
  board.payload_bytes += fragment->length;

  // planted errors for the next fragment
  fragment->corrupted = false;
  if (board.corrupt_next_payload > 0) {
    --board.corrupt_next_payload;
    fragment->corrupted = true;
  }
  ++harness->arrivals[uint64_t(board.link) << 32 | fragment->event].transmissions;
  board.sending = board.send_seq;
  board.position = 0;
  board.send_seq = uint16_t(board.send_seq + 1);
  uint16_t symbol = fragment->symbols[board.position++];
  if (board.corrupt_next_start > 0) {
    --board.corrupt_next_start;
    fragment->corrupted = true;
    return 0x1FE & 0xFF;
  }
  if (fragment->corrupted) {
    // one payload bit, so only the crc fails
    size_t index = 1 + 8 + size_t(harness->range(0, fragment->length - 1));
    board.queued.clear();
    for (size_t i = 1; i < fragment->symbols.size(); ++i)
      board.queued.push_back(i == index ? uint16_t(fragment->symbols[i] ^ 0x10) : fragment->symbols[i]);
    board.sending = -1;
    board.idle_left = 1;
  }
  return symbol;
}

int board_next_bit(Board &board) {
  if (board.code_bits == 0) {
    uint16_t symbol = next_symbol(board);
    if (harness->setting("traffic") != 0) {
      if (harness->traffic_from_ps < 0) harness->traffic_from_ps = harness->now_ps;
      harness->traffic_until_ps = harness->now_ps;
      uint64_t *counts[] = {&board.fragment_chars, &board.gap_chars, &board.credit_wait_chars, &board.other_chars};
      ++*counts[board.kind];
    }
    board.code = line_code::encode(symbol, board.disparity);
    if (board.code_error_rate > 0 && harness->uniform() < board.code_error_rate)
      board.code ^= uint16_t(1u << harness->range(0, 9));
    board.code_bits = 10;
  }
  int value = board.code & 1;
  board.code >>= 1;
  --board.code_bits;

  // a dropped lane loses its characters, the serializer itself keeps running
  if (board.drop_at_ps >= 0 && harness->now_ps >= board.drop_at_ps && board.sending >= 0) {
    board.drop_until_ps = harness->now_ps + board.drop_length_ps;
    board.drop_at_ps = -1;
    Fragment *fragment = find_fragment(board, uint16_t(board.sending));
    if (fragment) fragment->corrupted = true;
  }
  if (harness->now_ps < board.drop_until_ps) return 0;
  return value;
}

void request_replay(Board &board) {
  board.replay_pending = true;
  ++board.replays;
}

void credit_word(Board &board, const CreditWord &word) {
  ++board.credit_words;
  bool lock = word.status & 1;
  bool held = word.status & 2;
  bool was_active = link_active(board);
  if ((word.status & 0xFC) != 0) check(false, format("link %d credit word status %02x", board.link, word.status));
  if (board.have_credit && held && (board.latest.status & 2) && word.freed_blocks != board.latest.freed_blocks)
    check(false, format("link %d freed_blocks changed while credit is held", board.link));
  // the count is modulo 65,536 and never goes back
  if (board.have_credit && uint16_t(word.freed_blocks - board.latest.freed_blocks) >= 0x8000)
    check(false, format("link %d freed_blocks went back from %u to %u", board.link, board.latest.freed_blocks,
                        word.freed_blocks));

  // +trace_credit=N prints the credit words of links 0 to N-1 that differ from the one before
  if (board.link < int(harness->setting("trace_credit")) &&
      (word.expected_seq != board.latest.expected_seq || word.replay_count != board.latest.replay_count ||
       word.freed_blocks != board.latest.freed_blocks || word.status != board.latest.status))
    note(format("link %d credit word: expected_seq %u replay_count %u freed_blocks %u status %u, history from %d, "
                "next_seq %u, send_seq %u", board.link, word.expected_seq, word.replay_count, word.freed_blocks,
                word.status, board.history.empty() ? -1 : int(board.history.front().seq), board.next_seq,
                board.send_seq));

  // committed fragments leave the replay history
  if (seq_before(board.next_seq, word.expected_seq))
    check(false, format("link %d expects link_seq %u beyond the fragments sent (%u)", board.link, word.expected_seq,
                        board.next_seq));
  while (!board.history.empty() && seq_before(board.history.front().seq, word.expected_seq) &&
         !seq_before(board.next_seq, word.expected_seq)) {
    Fragment &front = board.history.front();
    if (!front.reported) report_committed(board, front, front.end_ps >= 0 ? front.end_ps : harness->now_ps);
    board.history.pop_front();
    ++board.committed;
  }

  // replay on a changed count and after regaining lock
  if (board.have_credit && word.replay_count != board.latest.replay_count) request_replay(board);
  else if (board.have_credit && lock && !was_active) request_replay(board);

  board.latest = word;
  board.have_credit = true;
  uint32_t freed = (8u * word.freed_blocks) & 0x7FFFF;
  while (!board.unfreed.empty() && ((freed - board.unfreed.front().second) & 0x7FFFF) < 0x40000)
    board.unfreed.pop_front();
  board.last_credit_ps = harness->now_ps;
}

// loopback of the data lane onto the credit lane, used to check the board against itself
void loopback_symbol(Board &board, int symbol) {
  if (symbol == k27_7) {
    board.loopback.clear();
    board.loopback.push_back(uint16_t(symbol));
    return;
  }
  if (board.loopback.empty()) return;
  board.loopback.push_back(uint16_t(symbol));
  if (symbol != (line_code::symbol_k | 0xFD)) return;
  std::vector<uint8_t> bytes;
  for (size_t i = 1; i + 1 < board.loopback.size(); ++i) bytes.push_back(uint8_t(board.loopback[i]));
  bool good = bytes.size() >= 13;
  if (good) {
    uint32_t crc = nic_model_crc32(bytes.data(), bytes.size() - 4);
    uint32_t sent = 0;
    for (int i = 0; i < 4; ++i) sent |= uint32_t(bytes[bytes.size() - 4 + i]) << (8 * i);
    good = crc == sent;
  }
  if (good) ++board.loopback_fragments;
  else check(false, format("link %d loopback fragment damaged", board.link));
  board.loopback.clear();
}

void credit_symbol(Board &board, int symbol) {
  ++board.chars_since_word;
  if (harness->setting("loopback") != 0) {
    loopback_symbol(board, symbol);
    return;
  }
  if (board.in_word) {
    if (board.word_bytes.size() < 8) {
      if (symbol & line_code::symbol_k) {
        // the start of a link reset may cut the credit word on its way out, once for each reset
        std::string cut_key = format("credit_cut_allowed %d", board.link);
        if (symbol == k28_5 && harness->setting(cut_key) != 0) {
          harness->settings[cut_key] = 0;
          note(format("link %d credit word cut by a link reset", board.link));
        } else {
          ++board.credit_protocol_errors;
        }
        board.in_word = false;
        return;
      }
      board.word_bytes.push_back(symbol & 0xFF);
      return;
    }
    board.in_word = false;
    if (symbol != k28_5) {
      ++board.credit_protocol_errors;
      return;
    }
    uint8_t bytes[8];
    for (int i = 0; i < 8; ++i) bytes[i] = uint8_t(board.word_bytes[i]);
    uint16_t crc = nic_model_crc16(bytes, 6);
    if (crc != uint16_t(bytes[6] | bytes[7] << 8)) {
      ++board.credit_crc_errors;
      return;
    }
    harness->settings[format("credit_cut_allowed %d", board.link)] = 0;
    CreditWord word;
    word.expected_seq = uint16_t(bytes[0] | bytes[1] << 8);
    word.replay_count = bytes[2];
    word.freed_blocks = uint16_t(bytes[3] | bytes[4] << 8);
    word.status = bytes[5];
    credit_word(board, word);
    return;
  }
  if (symbol == k28_2) {
    if (board.chars_since_word < 10) ++board.credit_protocol_errors;
    board.chars_since_word = 0;
    board.in_word = true;
    board.word_bytes.clear();
  } else if (symbol != k28_5) {
    ++board.credit_protocol_errors;
  }
}

void credit_bit(Board &board, int value) {
  board.window = uint16_t((board.window >> 1) | (value & 1) << 9);
  bool negative_comma = board.window == line_code::comma_word(false);
  bool comma = negative_comma || board.window == line_code::comma_word(true);
  ++board.bits_seen;
  bool boundary = board.bit_phase >= 0 && board.bits_seen >= 10;
  if (comma && !boundary) {
    watch_lane(board, -2);
    // a comma off the current character boundary realigns the receiver
    board.bit_phase = 0;
    ++board.alignments;
    board.chars_since_word = 100;
    board.in_word = false;
    board.code_errors = 0;
    board.rx_disparity = !negative_comma;
    boundary = true;
  }
  if (!boundary) return;
  board.bits_seen = 0;
  bool disparity_error = false;
  int symbol = line_code::decode(board.window, board.rx_disparity, disparity_error);
  if (symbol < 0 || disparity_error) {
    watch_lane(board, -1);
    if (++board.code_errors >= 4) {
      board.bit_phase = -1;
      board.in_word = false;
    }
    return;
  }
  watch_lane(board, symbol);
  credit_symbol(board, symbol);
}

// phys

void trace_frame(const char *direction, int port, const uint8_t *frame, size_t length) {
  if (length < 34) return;
  const uint8_t *h = frame + 14;
  int type = h[0] & 7;
  ++harness->frames_by_type[direction[0] == 't'][type];

  // a HELLO answer that holds an incarnation of the nic ends the resynchronisation of its pair
  if (direction[0] == 't' && type == 6 && !(h[1] & 0x10) && (h[1] & 0x20)) harness->synced_nodes[h[2] << 8 | h[3]] = h[7];
  if (harness->traced >= int(harness->setting("frame_trace"))) return;
  if (harness->setting("frame_trace_to_nic") == 0 && direction[0] == 't') return;
  ++harness->traced;
  printf("frame %.3f us %s port %d: type %d flags %02x source %d destination %d incarnation %d peer %d sequence %d "
         "tag %d length %d\n",
         harness->now_ps / 1e6, direction, port, type, h[1], h[2] << 8 | h[3], h[4] << 8 | h[5], h[6], h[7],
         h[8] << 16 | h[9] << 8 | h[10], h[12] << 8 | h[13], h[18] << 8 | h[19]);
}

// A tx reset loses the records in every transmit FIFO, so a resend may come without its first send only when
// that first send's record was committed to a FIFO shortly before a tx reset began, or was being written into
// one while it ran and was aborted. A record is started only on a port holding at most 36 words, which leave
// within 11 us at the line rate (nine 64-byte control frames and two 32-word DATA frames), so a record committed
// 20 us before the reset has left. A record read across the release is aborted at its last word, 40 core
// clocks at most after its start.
bool first_send_lost_to_tx_reset(uint64_t message) {
  auto committed = harness->first_committed.find(message);
  auto aborted = harness->first_aborted.find(message);
  for (auto &[from, until] : harness->tx_resets) {
    if (committed != harness->first_committed.end() && committed->second <= from &&
        committed->second >= from - 20e6)
      return true;
    if (aborted != harness->first_aborted.end() && aborted->second >= from && aborted->second <= until + 1e6)
      return true;
  }
  return false;
}

void resend_checks(const nic_model_header &header) {
  uint64_t message = uint64_t(header.destination) << 32 | uint64_t(header.incarnation) << 24 | header.sequence;
  if (!(header.flags & 0x40)) {
    harness->first_on_wire.insert(message);
    return;
  }
  if (harness->first_on_wire.count(message) || !first_send_lost_to_tx_reset(message)) return;
  std::string name = format("DATA to node %d incarnation %d sequence %u", header.destination, header.incarnation,
                            header.sequence);
  if (harness->lost_first_sends.insert(name).second) note(name + " resent, its first send lost to a tx reset");
}

// the age of a DATA frame counts from the arrival of its oldest fragment to the building of its header
void data_frame_checks(Phy &phy, const uint8_t *frame, size_t length) {
  nic_model_header header{};
  std::vector<uint8_t> body(2048);
  int body_length = nic_model_parse_frame(frame, length, uint32_t(harness->setting("mac_prefix")), &header,
                                          body.data(), body.size());
  if (body_length < 0) return;
  watch_first_send(header, body.data(), body_length, phy.start_ps);
  resend_checks(header);
  if (header.flags & 0x40) ++harness->data_resent;
  else ++harness->data_first;
  double oldest = 1e30;
  bool usable = true;
  for (int word = 0; word + 8 <= body_length;) {
    uint64_t value = 0;
    for (int i = 0; i < 8; ++i) value |= uint64_t(body[word + i]) << (8 * i);
    uint32_t event = uint32_t(value);
    int chunk_length = int(value >> 48) & 0xFF;
    int link = int(value >> 56) & 7;
    if (!(header.flags & 0x40) && harness->setting("trace_latency") != 0) {
      Life &life = harness->lives[uint64_t(link) << 32 | event];
      if (life.at[ON_WIRE] < 0) life.at[ON_WIRE] = phy.start_ps;
    }
    harness->on_wire.insert(uint64_t(link) << 32 | event);

    // a fragment on the wire was committed, even if no credit word has said so yet
    for (auto &fragment : harness->boards[link].history)
      if (fragment.event == event && !fragment.reported) {
        ++harness->reported_from_wire;
        report_committed(harness->boards[link], fragment, fragment.end_ps >= 0 ? fragment.end_ps : harness->now_ps);
      }
    auto found = harness->arrivals.find(uint64_t(link) << 32 | event);
    if (found == harness->arrivals.end() || found->second.time_ps < 0 || found->second.transmissions != 1) usable = false;
    else oldest = std::min(oldest, found->second.time_ps);
    if (chunk_length == 0) break;
    word += 8 * (1 + (chunk_length + 7) / 8);
  }
  if (!usable || oldest > 1e29) {
    ++harness->age_skipped;
    return;
  }
  ++harness->age_checked;
  int since = int(std::floor((phy.start_ps - oldest) / 1e6)) + int(harness->setting("plant_age_us"));
  int gap = (since - int(header.age)) & 0xFFF;
  harness->worst_age_gap_us = std::max(harness->worst_age_gap_us, double(gap > 2048 ? gap - 4096 : gap));
  double slack = harness->setting("age_slack_us", 12);
  check(gap <= slack + 1 || gap >= 4096 - 1,
        format("port %d DATA tag %u age %u us, %d us after the oldest fragment arrived", phy.port, header.tag,
               header.age, since));
}

// harness nodes that stream requests, ACKs routed to one port, and the sessions seen on the wire

bool serial_later(uint8_t candidate, uint8_t held) {
  uint8_t difference = uint8_t(candidate - held);
  return difference >= 1 && difference <= 127;
}

struct StreamNode {
  int id = 0;
  uint8_t incarnation = 0;
  uint8_t held = 0;
  bool up = false;
  bool used = false;
  bool acknowledged = false;
  uint32_t next_seq = 0;
  std::map<uint32_t, double> outstanding;
};

struct Watch {
  std::vector<StreamNode> nodes;
  size_t turn = 0;
  int burst_left = 0;
  uint64_t sent = 0, resent = 0, acked = 0, stale = 0, fillers = 0;
  uint64_t probes_checked = 0, probes_wrong = 0, probes_not_above = 0;
  uint64_t late_resends = 0, acks_counted = 0, data_counted = 0, ack_queue_peak = 0;
  uint64_t hellos = 0;
  std::array<uint64_t, num_ports> port_hellos{};
  std::array<double, num_ports> first_hello_ps{{-1, -1, -1, -1}};
  uint8_t highest = 0;
  std::set<int> resynced;
} watch;

std::vector<uint8_t> watch_frame(int source, int type, int flags, uint8_t incarnation, uint8_t peer, uint32_t sequence,
                                 const uint8_t *body, size_t body_length) {
  nic_model_header header{};
  header.type = uint8_t(type);
  header.flags = uint8_t(flags);
  header.source = uint16_t(source);
  header.destination = uint16_t(harness->config.nic_node);
  header.incarnation = incarnation;
  header.peer_incarnation = peer;
  header.sequence = sequence;
  header.tag = uint16_t(sequence & 0xFFF);
  header.length = uint16_t(body_length);
  uint32_t prefix = uint32_t(harness->setting("mac_prefix"));
  std::vector<uint8_t> frame(2048);
  size_t length = nic_model_encode_frame(&header, prefix, uint64_t(prefix) << 16 | uint16_t(source), body, body_length,
                                         frame.data(), frame.size());
  frame.resize(length);
  return frame;
}

int stream_port() { return int(harness->setting("stream_port")) & 3; }

void stream_request(StreamNode &node, uint32_t sequence) {
  uint8_t body[4] = {0, 0, 0x02, 0x00};
  int flags = node.acknowledged ? 0 : 0x80;
  harness->phys[stream_port()].frames.push_back(watch_frame(node.id, 3, flags, node.incarnation, node.held, sequence, body, 4));
  node.outstanding[sequence] = harness->now_ps;
  node.used = true;
}

bool stream_may_send(const StreamNode &node) {
  if (!node.up) return false;
  uint32_t lowest = node.outstanding.empty() ? node.next_seq : node.outstanding.begin()->first;
  return node.next_seq - lowest < 32;
}

// a probe of the nic reaches a harness node, which answers on the stream port
void stream_hello(StreamNode &node, int flags, uint8_t incarnation) {
  if (!(flags & 0x10)) return;
  bool syn = flags & 0x80, known = flags & 0x20;
  bool fresh = node.held == 0 || serial_later(incarnation, node.held);
  if (syn && !known && fresh && node.held != 0) {
    if (node.used) node.incarnation = uint8_t(node.incarnation + 1);
    node.used = false;
    node.acknowledged = false;
    node.outstanding.clear();
    node.next_seq = 0;
  }
  if (syn && fresh) node.held = incarnation;
  int answer = 0x20 | (node.used ? 0 : 0x80);
  harness->phys[stream_port()].frames.push_back(watch_frame(node.id, 6, answer, node.incarnation, node.held, 0, nullptr, 0));
  node.up = true;
}

// the tags that the nic has on the wire, and the ACKs of the ack port counted in windows: an ACK is expected to
// be applied when its tag is outstanding with the ACK's source, sequence and incarnation
struct AckTag {
  int destination = -1;
  uint32_t sequence = 0;
  uint8_t incarnation = 0;
  bool outstanding = false;
};

struct AckApplied {
  int source;
  uint32_t sequence;
  double time_ps;
};

struct AckWindow {
  uint64_t injected = 0;
  std::vector<AckApplied> applied;
};

struct AckWatch {
  std::array<AckTag, 4096> tags;
  std::map<std::pair<int, uint32_t>, std::vector<double>> resends;
  std::vector<AckWindow> windows;
  bool open = false;
} ack_watch;

void ack_watch_data(const uint8_t *h) {
  int flags = h[1], destination = h[4] << 8 | h[5];
  uint32_t sequence = uint32_t(h[8]) << 16 | uint32_t(h[9]) << 8 | h[10];
  int tag = (h[12] << 8 | h[13]) & 0xFFF;

  // the expiry freed the earlier tag of a resent packet before the resend left
  if (flags & 0x40) {
    for (auto &entry : ack_watch.tags)
      if (entry.destination == destination && entry.sequence == sequence) entry.outstanding = false;
    ack_watch.resends[{destination, sequence}].push_back(harness->now_ps);
  }
  ack_watch.tags[tag] = {destination, sequence, h[6], true};
}

void ack_watch_injected(int port, const std::vector<uint8_t> &frame) {
  if (port != int(harness->setting("ack_port", -1)) || frame.size() < 34 || (frame[14] & 0xF) != 2) return;
  const uint8_t *h = frame.data() + 14;
  int source = h[2] << 8 | h[3];
  uint32_t sequence = uint32_t(h[8]) << 16 | uint32_t(h[9]) << 8 | h[10];
  AckTag &entry = ack_watch.tags[(h[12] << 8 | h[13]) & 0xFFF];
  bool applies = entry.outstanding && entry.destination == source && entry.sequence == sequence &&
                 entry.incarnation == h[7];
  if (applies) entry.outstanding = false;
  if (!ack_watch.open) return;
  ++ack_watch.windows.back().injected;
  if (applies) ack_watch.windows.back().applied.push_back({source, sequence, harness->now_ps});
}

// An ACK may meet the expiry of its tag, whose resend then leaves a few microseconds later, so an expected ACK
// whose packet is resent within 30 us after it may be counted stale.
bool ack_watch_get(const std::string &key, double &value) {
  size_t index = 0;
  if (sscanf(key.c_str(), "ack_window_injected %zu", &index) == 1) {
    value = index < ack_watch.windows.size() ? double(ack_watch.windows[index].injected) : -1;
    return true;
  }
  if (sscanf(key.c_str(), "ack_window_expected %zu", &index) == 1) {
    value = index < ack_watch.windows.size() ? double(ack_watch.windows[index].applied.size()) : -1;
    return true;
  }
  if (sscanf(key.c_str(), "ack_window_uncertain %zu", &index) == 1) {
    value = 0;
    if (index < ack_watch.windows.size())
      for (auto &ack : ack_watch.windows[index].applied) {
        auto found = ack_watch.resends.find({ack.source, ack.sequence});
        if (found == ack_watch.resends.end()) continue;
        for (double time : found->second)
          if (time > ack.time_ps && time <= ack.time_ps + 30e6) {
            ++value;
            break;
          }
      }
    return true;
  }
  return false;
}

bool ack_watch_set(const std::string &key, double value) {
  if (key != "ack_window") return false;
  ack_watch.open = value != 0;
  if (ack_watch.open) ack_watch.windows.emplace_back();
  return true;
}

void watch_from_nic(Phy &phy, const uint8_t *frame, size_t length) {
  if (length < 34) return;
  const uint8_t *h = frame + 14;
  int type = h[0] & 0xF, flags = h[1];
  int destination = h[4] << 8 | h[5];
  uint8_t incarnation = h[6], peer = h[7];
  uint32_t sequence = uint32_t(h[8]) << 16 | uint32_t(h[9]) << 8 | h[10];
  if (watch.highest == 0 || serial_later(incarnation, watch.highest)) watch.highest = incarnation;

  if (type == 6 && phy.start_ps >= harness->setting("hello_count_from_ps")) {
    ++watch.hellos;
    ++watch.port_hellos[phy.port];
    if (watch.first_hello_ps[phy.port] < 0) watch.first_hello_ps[phy.port] = phy.start_ps;
  }
  if (type == 6 && (flags & 0x10) && phy.start_ps >= harness->setting("probe_check_from_ps", 1e30)) {
    ++watch.probes_checked;
    int expected = int(harness->setting("probe_incarnation", -1));
    if (expected >= 0 && incarnation != expected) {
      if (watch.probes_wrong++ < 3)
        note(format("HELLO probe to node %d on port %d carries incarnation %d, %d expected", destination, phy.port,
                    incarnation, expected));
    }
    int above = int(harness->setting("probe_above", -1));
    if (above >= 0 && !serial_later(incarnation, uint8_t(above))) {
      if (watch.probes_not_above++ < 3)
        note(format("HELLO probe to node %d on port %d carries incarnation %d, not later than %d", destination,
                    phy.port, incarnation, above));
    }
  }
  if (type == 1 && (flags & 0x40) && phy.start_ps >= harness->setting("resend_window_from_ps", 1e30)) {
    if (watch.late_resends++ < 3)
      note(format("DATA to node %d sequence %u resent on port %d after every ACK should have been applied",
                  destination, sequence, phy.port));
  }
  if (type == 1 && harness->setting("ack_port", -1) >= 0) ack_watch_data(h);
  if (type == 2 && destination == int(harness->setting("ack_count_node", -1)) &&
      phy.start_ps >= harness->setting("ack_count_from_ps"))
    ++watch.acks_counted;
  if (type == 1 && !(flags & 0x40) && destination == int(harness->setting("data_count_node", -1)) &&
      phy.start_ps >= harness->setting("data_count_from_ps"))
    ++watch.data_counted;

  for (auto &node : watch.nodes) {
    if (node.id != destination) continue;
    if (type == 6) stream_hello(node, flags, incarnation);
    if (type == 2) {
      auto found = node.outstanding.find(sequence);
      if (found != node.outstanding.end() && peer == node.incarnation) {
        node.outstanding.erase(found);
        node.acknowledged = true;
        ++watch.acked;
      } else {
        ++watch.stale;
      }
    }
  }
}

// ACKs of the farm can be sent to one port, and that port kept busy with stale ACKs of a node that has no traffic;
// farm answers that hold an incarnation of the nic are counted from resync_from_ps on
void watch_route(int &port, const std::vector<uint8_t> &frame) {
  if (frame.size() < 34) return;
  int type = frame[14] & 0xF, flags = frame[15], source = frame[16] << 8 | frame[17];
  int ack_port = int(harness->setting("ack_port", -1));
  if (ack_port >= 0 && type == 2) port = ack_port & 3;
  if (type == 6 && !(flags & 0x10) && (flags & 0x20) && harness->now_ps >= harness->setting("resync_from_ps", 1e30))
    watch.resynced.insert(source);
}

void watch_tick() {
  int ack_port = int(harness->setting("ack_port", -1));
  if (ack_port >= 0 && harness->setting("ack_filler") != 0)
    while (harness->phys[ack_port & 3].frames.size() < 2) {
      harness->phys[ack_port & 3].frames.push_back(watch_frame(1000, 2, 0, 1, 1, 0, nullptr, 0));
      ++watch.fillers;
    }
  if (ack_port >= 0)
    watch.ack_queue_peak = std::max<uint64_t>(watch.ack_queue_peak, harness->phys[ack_port & 3].frames.size());

  if (harness->setting("stream_nodes") != 0 && watch.nodes.empty())
    for (int index = 0; index < 2; ++index) {
      StreamNode node;
      node.id = harness->config.farm_nodes + index;
      node.incarnation = uint8_t(40 + 10 * index);
      watch.nodes.push_back(node);
    }
  if (watch.nodes.empty()) return;

  // requests back to back while a burst lasts, each resent after 30 us without an ACK
  auto &queue = harness->phys[stream_port()].frames;
  while (watch.burst_left > 0 && queue.size() < 2) {
    bool sent = false;
    for (size_t tries = 0; tries < watch.nodes.size() && !sent; ++tries) {
      StreamNode &node = watch.nodes[watch.turn++ % watch.nodes.size()];
      if (!stream_may_send(node)) continue;
      stream_request(node, node.next_seq++);
      ++watch.sent;
      --watch.burst_left;
      sent = true;
    }
    if (!sent) break;
  }
  for (auto &node : watch.nodes)
    for (auto &entry : node.outstanding)
      if (harness->now_ps - entry.second >= 30e6) {
        stream_request(node, entry.first);
        ++watch.resent;
      }
}

bool watch_get(const std::string &key, double &value) {
  if (ack_watch_get(key, value)) return true;
  if (key == "farm_synced") {
    // answers of the harness nodes do not count as farm nodes
    value = 0;
    for (auto &entry : harness->synced_nodes)
      if (entry.first < harness->config.farm_nodes) ++value;
    return true;
  }
  int port = 0;
  if (sscanf(key.c_str(), "port_hellos %d", &port) == 1) {
    value = double(watch.port_hellos[port & 3]);
    return true;
  }
  if (sscanf(key.c_str(), "first_hello_ps %d", &port) == 1) {
    value = watch.first_hello_ps[port & 3];
    return true;
  }
  if (key == "farm_resynced") {
    value = 0;
    for (int node : watch.resynced)
      if (node < harness->config.farm_nodes) ++value;
    return true;
  }
  if (key == "stream_outstanding" || key == "stream_up") {
    uint64_t outstanding = uint64_t(watch.burst_left), up = 0;
    for (auto &node : watch.nodes) {
      outstanding += node.outstanding.size();
      up += node.up ? 1 : 0;
    }
    value = double(key == "stream_up" ? up : outstanding);
    return true;
  }
  static const std::map<std::string, const uint64_t *> counts{
      {"stream_sent", &watch.sent},           {"stream_resent", &watch.resent},
      {"stream_acked", &watch.acked},         {"stream_stale", &watch.stale},
      {"ack_fillers", &watch.fillers},        {"probes_checked", &watch.probes_checked},
      {"probes_wrong", &watch.probes_wrong},  {"probes_not_above", &watch.probes_not_above},
      {"late_resends", &watch.late_resends},  {"acks_counted", &watch.acks_counted},
      {"data_counted", &watch.data_counted},  {"hellos_seen", &watch.hellos},
      {"ack_queue_peak", &watch.ack_queue_peak}};
  auto found = counts.find(key);
  if (found != counts.end()) {
    value = double(*found->second);
    return true;
  }
  if (key == "nic_highest_incarnation") {
    value = double(watch.highest);
    return true;
  }
  return false;
}

bool watch_set(const std::string &key, double value) {
  if (ack_watch_set(key, value)) return true;
  if (key == "stream_burst") {
    watch.burst_left += int(value);
    return true;
  }
  if (key == "resync_from_ps") {
    harness->settings[key] = value;
    watch.resynced.clear();
    return true;
  }
  if (key == "hello_count_from_ps") {
    harness->settings[key] = value;
    watch.hellos = 0;
    watch.port_hellos.fill(0);
    watch.first_hello_ps.fill(-1);
    return true;
  }
  return false;
}

// sessions of one restarted farm node: what each direction used before the restart, and what the nic sends and
// acknowledges under a later incarnation after it
struct RestartWatch {
  uint8_t data_before = 0, requests_before = 0;
  uint64_t data_new = 0, data_zero = 0, acks_new = 0;
  double first_data_ps = -1, first_ack_ps = -1;
} restart_watch;

void restart_watch_from_nic(Phy &phy, const uint8_t *frame, size_t length) {
  if (length < 34) return;
  const uint8_t *h = frame + 14;
  int type = h[0] & 0xF, flags = h[1];
  int destination = h[4] << 8 | h[5];
  uint8_t incarnation = h[6], peer = h[7];
  uint32_t sequence = uint32_t(h[8]) << 16 | uint32_t(h[9]) << 8 | h[10];
  if (destination != int(harness->setting("restart_node", -1))) return;
  bool after = phy.start_ps >= harness->setting("restart_from_ps", 1e30);
  if (type == 1 && !after) restart_watch.data_before = incarnation;
  if (type == 1 && after && !(flags & 0x40) && serial_later(incarnation, restart_watch.data_before)) {
    if (restart_watch.data_new++ == 0) restart_watch.first_data_ps = phy.start_ps;
    if (sequence == 0 && (flags & 0x80)) ++restart_watch.data_zero;
  }
  if (type == 2 && after && serial_later(peer, restart_watch.requests_before)) {
    if (restart_watch.acks_new++ == 0) restart_watch.first_ack_ps = phy.start_ps;
  }
}

void restart_watch_to_nic(const std::vector<uint8_t> &frame) {
  if (frame.size() < 34) return;
  int type = frame[14] & 0xF, source = frame[16] << 8 | frame[17];
  if (source != int(harness->setting("restart_node", -1))) return;
  if ((type == 3 || type == 4) && harness->now_ps < harness->setting("restart_from_ps", 1e30))
    restart_watch.requests_before = frame[20];
}

bool restart_watch_get(const std::string &key, double &value) {
  static const std::map<std::string, double RestartWatch::*> times{
      {"restart_first_data_ps", &RestartWatch::first_data_ps}, {"restart_first_ack_ps", &RestartWatch::first_ack_ps}};
  static const std::map<std::string, uint64_t RestartWatch::*> counts{
      {"restart_data_new", &RestartWatch::data_new},
      {"restart_data_zero", &RestartWatch::data_zero},
      {"restart_acks_new", &RestartWatch::acks_new}};
  if (key == "restart_data_before" || key == "restart_requests_before") {
    value = key == "restart_data_before" ? restart_watch.data_before : restart_watch.requests_before;
    return true;
  }
  if (auto found = times.find(key); found != times.end()) {
    value = restart_watch.*found->second;
    return true;
  }
  if (auto found = counts.find(key); found != counts.end()) {
    value = double(restart_watch.*found->second);
    return true;
  }
  return false;
}

void phy_frame_done(Phy &phy) {
  auto &bytes = phy.bytes;
  size_t preamble = 0;
  while (preamble < bytes.size() && bytes[preamble] == 0x55) ++preamble;
  bool cut_allowed =
      harness->now_ps >= harness->setting("cut_from_ps", 1e30) && harness->now_ps <= harness->setting("cut_until_ps");

  // a reset can also end a frame inside its preamble
  if (cut_allowed && bytes.size() < 8 && preamble == bytes.size()) {
    ++phy.frames_cut;
    note(format("port %d frame cut short by a reset in its preamble", phy.port));
    return;
  }
  if (preamble != 7 || bytes.size() < 8 || bytes[7] != 0xD5) {
    ++phy.bad_frames;
    check(false, format("port %d frame without a preamble and SFD", phy.port));
    return;
  }
  const uint8_t *frame = bytes.data() + 8;
  size_t length = bytes.size() - 8;
  trace_frame("from nic", phy.port, frame, length);
  if (cut_allowed && (phy.frame_errors || length < 64 ||
                      nic_model_crc32(frame, length - 4) != (uint32_t(frame[length - 4]) | uint32_t(frame[length - 3]) << 8 |
                                                             uint32_t(frame[length - 2]) << 16 | uint32_t(frame[length - 1]) << 24))) {
    ++phy.frames_cut;
    note(format("port %d frame cut short by a reset", phy.port));
    return;
  }
  if (harness->setting("phy_loopback") != 0) {
    bool match = !phy.looped.empty() && phy.looped.front().first == std::vector<uint8_t>(bytes.begin(), bytes.end());
    check(match, format("port %d frame returned through the phy loopback unchanged", phy.port));
    if (match && !phy.looped.front().second) ++phy.loopback_good;
    if (!phy.looped.empty()) phy.looped.pop_front();
    return;
  }
  watch_from_nic(phy, frame, length);
  restart_watch_from_nic(phy, frame, length);
  int type = length > 14 ? frame[14] & 0xF : 0;
  if (type == 1) ++phy.data_frames;
  else ++phy.control_frames;

  // planted faults: the models count one frame more than the nic, once traffic runs
  const char *counter_plant = type == 1 ? "plant_data_counter" : "plant_control_counter";
  if (harness->setting(counter_plant) == 1 && harness->setting("traffic") != 0) {
    harness->settings[counter_plant] = 2;
    if (type == 1) ++phy.data_frames;
    else ++phy.control_frames;
  }
  if (type == 1) data_frame_checks(phy, frame, length);
  std::vector<uint8_t> planted;
  if (type == 1 && harness->setting("plant_payload") == 1 && length > 64) {
    // planted fault: one payload byte changed under good crcs, which the scoreboard must see
    harness->settings["plant_payload"] = 2;
    planted.assign(frame, frame + length);
    size_t body = size_t(planted[14 + 18]) << 8 | planted[14 + 19];
    planted[14 + 20 + 8] ^= 0x01;
    uint32_t transport = nic_model_crc32(planted.data() + 14, 20 + body);
    for (int i = 0; i < 4; ++i) planted[14 + 20 + body + i] = uint8_t(transport >> (8 * i));
    uint32_t fcs = nic_model_crc32(planted.data(), length - 4);
    for (int i = 0; i < 4; ++i) planted[length - 4 + i] = uint8_t(fcs >> (8 * i));
    frame = planted.data();
  }
  if (harness->model && nic_model_tx_frame(harness->model, phy.port, frame, length, uint64_t(phy.start_ps)) < 0)
    ++phy.bad_frames;
}

std::vector<uint8_t> corrupt(std::vector<uint8_t> frame) {
  size_t index = 8 + size_t(harness->range(0, int(frame.size()) - 9));
  frame[index] ^= uint8_t(1u << harness->range(0, 7));
  return frame;
}

// offered load of the boards and the stages of every fragment's life, for +trace_latency
void latency_report() {
  double span_us = (harness->traffic_until_ps - harness->traffic_from_ps) / 1e6;
  uint64_t bytes = 0, started = 0, chars[4] = {};
  for (auto &board : harness->boards) {
    bytes += board.payload_bytes;
    started += board.fragments_started;
    chars[0] += board.fragment_chars;
    chars[1] += board.gap_chars;
    chars[2] += board.credit_wait_chars;
    chars[3] += board.other_chars;
  }
  uint64_t all = chars[0] + chars[1] + chars[2] + chars[3];
  if (span_us > 0 && all > 0 && started > 0) {
    double fragment_share = double(chars[0]) / double(all);
    double chars_per_fragment = double(chars[0]) / double(started);
    double gap_per_fragment = double(chars[1]) / double(started);
    printf("trace: traffic %.1f us, %llu fragments started, mean %.1f bytes, %.1f characters each and %.1f gap "
           "characters after each\n", span_us, (unsigned long long)started, double(bytes) / double(started),
           chars_per_fragment, gap_per_fragment);
    printf("trace: lane characters %.1f %% fragment, %.1f %% gap, %.1f %% waiting for credit, %.1f %% other\n",
           100.0 * fragment_share, 100.0 * double(chars[1]) / double(all), 100.0 * double(chars[2]) / double(all),
           100.0 * double(chars[3]) / double(all));
    double carried = 8.0 * double(bytes) / (span_us * 1e3);
    double unthrottled = 8 * 0.48 * (double(bytes) / double(started)) / (chars_per_fragment + gap_per_fragment);
    printf("trace: payload carried %.2f Gb/s, offered without credit waits %.2f Gb/s over eight links\n", carried,
           unthrottled);
  }

  // the chunk header is written before the payload words, so it is timed from the header
  static const char *names[STAGES] = {"lane end", "commit", "fifo head", "header taken", "packed", "chunk header",
                                      "slot closed", "ALLOC", "SEND", "on the wire"};
  static const int from[STAGES] = {LANE_END, LANE_END, COMMIT, HEAD, HEADER_TAKEN, HEADER_TAKEN, PACKED, CLOSED,
                                   ALLOCATED, SENT};
  struct Sums {
    double total[STAGES] = {}, worst[STAGES] = {};
    uint64_t count = 0;
  } every, late;
  std::map<int, std::pair<uint64_t, double>> late_by_time;
  std::map<int, std::array<double, 4>> by_time;
  uint64_t incomplete = 0;
  for (auto &entry : harness->lives) {
    Life life = entry.second;
    auto arrival = harness->arrivals.find(entry.first);
    if (arrival == harness->arrivals.end() || arrival->second.transmissions != 1) continue;
    life.at[LANE_END] = arrival->second.time_ps;
    bool complete = true;
    for (int stage = 0; stage < STAGES; ++stage)
      if (life.at[stage] < 0) complete = false;
    if (!complete) {
      ++incomplete;
      continue;
    }
    double latency_us = (life.at[ON_WIRE] - life.at[LANE_END]) / 1e6;
    int bin = int(life.at[LANE_END] / 1e6 / 50.0) * 50;
    auto &row = by_time[bin];
    row[0] += 1;
    row[1] += latency_us;
    row[2] = std::max(row[2], latency_us);
    row[3] += (life.at[HEAD] - life.at[COMMIT]) / 1e6;
    for (Sums *sums : {&every, &late}) {
      if (sums == &late && latency_us <= 50) continue;
      ++sums->count;
      for (int stage = 1; stage < STAGES; ++stage) {
        double step = (life.at[stage] - life.at[from[stage]]) / 1e6;
        sums->total[stage] += step;
        sums->worst[stage] = std::max(sums->worst[stage], step);
      }
    }
  }
  printf("trace: %llu fragments with every stage seen, %llu over 50 us, %llu without every stage\n",
         (unsigned long long)every.count, (unsigned long long)late.count, (unsigned long long)incomplete);
  for (int stage = 1; stage < STAGES; ++stage)
    printf("trace: %-13s after %-13s mean %7.2f us, worst %7.2f us, mean of those over 50 us %7.2f us\n",
           names[stage], names[from[stage]], every.count ? every.total[stage] / double(every.count) : 0,
           every.worst[stage], late.count ? late.total[stage] / double(late.count) : 0);
  for (auto &row : by_time)
    printf("trace: last word at %5d us: %4.0f fragments, latency mean %6.2f us, worst %6.2f us, fifo wait mean %6.2f us\n",
           row.first, row.second[0], row.second[1] / row.second[0], row.second[2], row.second[3] / row.second[0]);
}

}  // namespace

extern "C" {

// a stage of a fragment seen in the design: link and event, or a slot for the stages of a slot
void tb_trace(int stage, int link, int number, int slot, double now_ps) {
  advance(now_ps);
  uint64_t key = uint64_t(link & 7) << 32 | uint32_t(number);
  switch (stage) {
    case COMMIT:
    case HEAD:
    case HEADER_TAKEN:
    case PACKED: {
      Life &life = harness->lives[key];
      if (life.at[stage] < 0) life.at[stage] = now_ps;
      break;
    }
    case CHUNK_WRITTEN: {
      Life &life = harness->lives[key];
      if (life.at[stage] < 0) {
        life.at[stage] = now_ps;
        harness->slot_members[slot].push_back(key);
      }
      break;
    }
    case CLOSED:
    case ALLOCATED:
    case SENT: {
      auto found = harness->slot_members.find(slot);
      if (found == harness->slot_members.end()) break;
      for (uint64_t member : found->second) {
        Life &life = harness->lives[member];
        if (life.at[stage] < 0) life.at[stage] = now_ps;
      }
      if (stage == SENT) harness->slot_members.erase(found);
      break;
    }
    default:
      break;
  }
}

void tb_begin(const char *case_name, int seed) {
  harness->case_name = case_name;
  harness->random.seed(uint64_t(seed));
  nic_model_default_config(&harness->config);
  nic_model_config &config = harness->config;
  config.seed = uint64_t(seed);
  config.farm_nodes = int(harness->setting("farm_nodes", 4));
  config.assign_block = int(harness->setting("assign_events", 4));
  config.nic_node = uint16_t(harness->setting("nic_node", 1023));
  config.loss = harness->setting("fabric_loss");
  config.duplicate = harness->setting("fabric_duplicate");
  config.reorder = harness->setting("fabric_reorder");
  harness->model = nic_model_create(&config);
  harness->settings["mac_prefix"] = config.mac_prefix;
  printf("case %s, seed %d, %d farm nodes, loss %.3f, duplicate %.3f, reorder %.3f\n", case_name, seed,
         config.farm_nodes, config.loss, config.duplicate, config.reorder);
}

void tb_tick(double now_ps) {
  advance(now_ps);
  static double next_progress = 0;
  if (now_ps >= next_progress) {
    uint64_t committed = 0;
    for (auto &board : harness->boards) committed += board.committed;
    printf("progress %.0f us: %llu fragments committed, %llu DATA frames sent\n", now_ps / 1e6,
           (unsigned long long)committed, (unsigned long long)(harness->data_first + harness->data_resent));
    fflush(stdout);
    next_progress = now_ps + harness->setting("progress_us", 500) * 1e6;
  }
  if (!harness->model) return;
  std::vector<uint8_t> buffer(2048);
  int port = 0;
  while (size_t length = nic_model_rx_frame(harness->model, &port, buffer.data(), buffer.size())) {
    if (port < 0 || port >= num_ports) continue;
    std::vector<uint8_t> frame(buffer.begin(), buffer.begin() + length);
    watch_route(port, frame);
    restart_watch_to_nic(frame);

    // acks of one node held back past the resend of their packets
    int source = length > 17 ? frame[16] << 8 | frame[17] : -1;
    if (length > 14 && (frame[14] & 0xF) == 2 && harness->now_ps < harness->setting("hold_acks_until_ps") &&
        source == int(harness->setting("hold_acks_node")) &&
        harness->acks_held < uint64_t(harness->setting("hold_acks_max", 1e9))) {
      harness->delayed.push_back({harness->now_ps + harness->setting("hold_acks_ps"), port, frame});
      ++harness->acks_held;
      continue;
    }
    harness->phys[port].frames.push_back(std::move(frame));
  }
  for (size_t i = 0; i < harness->delayed.size();) {
    if (harness->delayed[i].release_ps <= harness->now_ps) {
      harness->phys[harness->delayed[i].port].frames.push_back(harness->delayed[i].frame);
      harness->delayed.erase(harness->delayed.begin() + long(i));
    } else {
      ++i;
    }
  }
  watch_tick();
}

void tb_check(int ok, const char *what) { check(ok != 0, what); }

// changes to the configuration writes, given as +config=ADDRESS:VALUE,... in hex; a value of - drops the write
void tb_configure(const char *changes) {
  std::string text = changes;
  size_t start = 0;
  while (start < text.size()) {
    size_t end = text.find(',', start);
    if (end == std::string::npos) end = text.size();
    std::string item = text.substr(start, end - start);
    size_t colon = item.find(':');
    if (colon != std::string::npos) {
      int address = int(strtol(item.substr(0, colon).c_str(), nullptr, 16));
      std::string value = item.substr(colon + 1);
      auto &list = harness->configuration;
      list.erase(std::remove_if(list.begin(), list.end(), [&](auto &entry) { return entry.first == address; }),
                 list.end());
      if (value != "-") list.push_back({address, double(strtoul(value.c_str(), nullptr, 16))});
      note(format("configuration write %04x: %s", address, value.c_str()));
    }
    start = end + 1;
  }
}

// planted faults of the testbench's own checks, given as +plant=NAME
void tb_plant(const char *name) {
  std::string plant = name;
  note("planted fault " + plant);
  if (plant == "payload") harness->settings["plant_payload"] = 1;
  else if (plant == "age") harness->settings["plant_age_us"] = 20;
  else if (plant == "latency") harness->settings["latency_bound_us"] = 0.5;
  else if (plant == "counter") harness->settings["plant_data_counter"] = 1;
  else if (plant == "control_counter") harness->settings["plant_control_counter"] = 1;
  else if (plant == "counter_moving") harness->settings["plant_counter_moving"] = 1;
  else if (plant == "slot_leak") harness->settings["plant_slot_leak"] = 1;
  else if (plant == "fragment") harness->settings["plant_fragment"] = 1;
  else if (plant == "no_relock_wait") harness->settings["plant_no_relock_wait"] = 1;
  else if (plant == "hold_all_acks") harness->settings["plant_hold_all_acks"] = 1;
  else if (plant == "relock_limit") harness->settings["relock_limit_us"] = 500;
  else if (plant == "first_send_lost") harness->settings["plant_first_send_lost"] = 1;
  else if (plant == "overflow_window") harness->settings["plant_overflow_window"] = 1;
  else check(false, "unknown planted fault " + plant);
}
void tb_note(const char *what) { note(what); }

}

extern "C" {

void tb_set(const char *key_text, double value) {
  std::string key = key_text;
  if (small_fault_set(key, value)) return;
  if (watch_set(key, value)) return;
  int index = 0;
  auto indexed = [&](const char *prefix) {
    size_t length = strlen(prefix);
    if (key.compare(0, length, prefix) != 0 || key.size() < length + 2 || key[length] != ' ') return false;
    index = atoi(key.c_str() + length + 1);
    return true;
  };
  if (indexed("lane_corrupt_payload")) {
    harness->boards[index & 7].corrupt_next_payload += int(value);
  } else if (indexed("lane_corrupt_start")) {
    harness->boards[index & 7].corrupt_next_start += int(value);
  } else if (indexed("lane_drop")) {
    harness->boards[index & 7].drop_at_ps = harness->now_ps;
    harness->boards[index & 7].drop_length_ps = value;
  } else if (indexed("lane_code_error_rate")) {
    harness->boards[index & 7].code_error_rate = value;
  } else if (indexed("rx_clock")) {
    harness->phys[index & 3].clock_running = value != 0;
  } else if (indexed("phy_link")) {
    harness->phys[index & 3].link_up = value != 0;
  } else if (indexed("farm_restart")) {
    nic_model_farm_restart(harness->model, index);
  } else if (indexed("farm_grant")) {
    nic_model_farm_grant(harness->model, index, value != 0);
  } else if (indexed("farm_path")) {
    nic_model_path(harness->model, index, value != 0);
  } else if (indexed("phy_inject")) {
    std::vector<uint8_t> frame(size_t(std::max(1.0, value)));
    for (auto &byte : frame) byte = uint8_t(harness->range(0, 255));
    harness->phys[index & 3].frames.push_back(frame);
  } else if (key == "sram_flip") {
    uint32_t address = uint32_t(value / 128) & 0xFFFFF;
    int bit = int(value) % 128;
    if (bit < 64) harness->sram_data[address] ^= uint64_t(1) << bit;
    else harness->sram_check[address] ^= uint8_t(1u << (bit - 64));
  } else if (key == "sram_zero_fill") {
    std::fill(harness->sram_data.begin(), harness->sram_data.end(), 0);
    std::fill(harness->sram_check.begin(), harness->sram_check.end(), 0);
  } else if (key == "first_committed" || key == "first_aborted") {
    auto &closed = key == "first_committed" ? harness->first_committed : harness->first_aborted;
    closed.emplace(uint64_t(value), harness->now_ps);
  } else if (key == "tx_reset") {
    if (value != 0) harness->tx_resets.push_back({harness->now_ps, 1e30});
    else if (!harness->tx_resets.empty()) harness->tx_resets.back().second = harness->now_ps;
  } else if (key == "mark_lost") {
    // fragments that arrived in [lost_from, now] may be lost by a counted cause
    double from = harness->setting("lost_from");
    int node = int(harness->setting("lost_node", -1));
    int marked = 0;
    for (auto &entry : harness->accepted)
      if (entry.time_ps >= from && entry.time_ps <= harness->now_ps &&
          (node < 0 || int(entry.event / uint32_t(harness->config.assign_block)) % harness->config.farm_nodes == node)) {
        nic_model_fragment_lost(harness->model, entry.link, entry.event);
        ++marked;
      }
    note(format("%d fragments may be lost by a counted cause", marked));
  } else {
    harness->settings[key] = value;
  }
}

double tb_get(const char *key_text) {
  std::string key = key_text;
  double found = 0;
  if (small_fault_get(key, found)) return found;
  if (double watched = 0; watch_get(key, watched)) return watched;
  if (double watched = 0; restart_watch_get(key, watched)) return watched;
  int index = 0;
  auto indexed = [&](const char *prefix) {
    size_t length = strlen(prefix);
    if (key.compare(0, length, prefix) != 0 || key.size() < length + 2 || key[length] != ' ') return false;
    index = atoi(key.c_str() + length + 1);
    return true;
  };
  if (indexed("committed")) return double(harness->boards[index & 7].committed);
  if (indexed("generated")) return double(harness->boards[index & 7].generated);
  if (indexed("credit_words")) return double(harness->boards[index & 7].credit_words);
  if (indexed("replays")) return double(harness->boards[index & 7].replays);
  if (indexed("markers")) return double(harness->boards[index & 7].markers);
  if (indexed("replay_count")) return double(harness->boards[index & 7].latest.replay_count);
  if (indexed("link_locked")) return link_active(harness->boards[index & 7]) ? 1 : 0;
  if (indexed("loopback_fragments")) return double(harness->boards[index & 7].loopback_fragments);
  if (indexed("credit_crc_errors")) return double(harness->boards[index & 7].credit_crc_errors);
  if (indexed("credit_protocol_errors")) return double(harness->boards[index & 7].credit_protocol_errors);
  if (indexed("data_frames")) return double(harness->phys[index & 3].data_frames);
  if (indexed("control_frames")) {
    // planted fault: port 0 seems to send a frame during every read
    if (harness->setting("plant_counter_moving") != 0 && (index & 3) == 0) ++harness->phys[0].control_frames;
    return double(harness->phys[index & 3].control_frames);
  }
  if (indexed("injected")) return double(harness->phys[index & 3].injected);
  if (indexed("corrupted")) return double(harness->phys[index & 3].corrupted);
  if (indexed("good_frames")) return double(harness->phys[index & 3].injected - harness->phys[index & 3].corrupted);
  if (indexed("loopback_good")) return double(harness->phys[index & 3].loopback_good);
  if (indexed("short_gaps")) return double(harness->phys[index & 3].short_gaps);
  if (key == "farm_synced") return double(harness->synced_nodes.size());
  if (key == "farm_nodes") return double(harness->config.farm_nodes);
  if (key == "config_count") return double(harness->configuration.size());
  if (indexed("config_address")) return double(harness->configuration.at(size_t(index)).first);
  if (indexed("config_value")) return harness->configuration.at(size_t(index)).second;
  if (key == "data_first") return double(harness->data_first);
  if (key == "data_resent") return double(harness->data_resent);
  if (key == "acks_held") return double(harness->acks_held);
  if (key == "age_checked") return double(harness->age_checked);
  if (key == "sram_writes") return double(harness->sram_writes);
  if (key == "sram_reads") return double(harness->sram_reads);
  if (key == "now_us") return harness->now_ps / 1e6;
  if (harness->model && (key == "accepted" || key == "delivered" || key == "missing" || key == "lost_counted" ||
                         key == "duplicates" || key == "payload_errors" || key == "model_errors")) {
    nic_model_summary summary;
    nic_model_summary_get(harness->model, 50000000, &summary);
    if (key == "accepted") return double(summary.accepted);
    if (key == "delivered") return double(summary.delivered);
    if (key == "missing") return double(summary.missing);
    if (key == "lost_counted") return double(summary.lost_counted);
    if (key == "duplicates") return double(summary.duplicates);
    if (key == "payload_errors") return double(summary.payload_errors);
    return double(summary.errors);
  }
  return harness->setting(key);
}

int tb_finish() {
  nic_model_summary summary{};
  if (harness->model) {
    double bound = harness->setting("latency_bound_us", 50) * 1e6;
    nic_model_summary_get(harness->model, uint64_t(bound), &summary);
    printf("fragments accepted %llu, delivered once %llu, lost and counted %llu, missing %llu, duplicates %llu, "
           "payload errors %llu, model errors %llu\n",
           (unsigned long long)summary.accepted, (unsigned long long)summary.delivered,
           (unsigned long long)summary.lost_counted, (unsigned long long)summary.missing,
           (unsigned long long)summary.duplicates, (unsigned long long)summary.payload_errors,
           (unsigned long long)summary.errors);
    printf("worst first-send latency %.2f us, %llu over the bound\n", summary.worst_latency_ps / 1e6,
           (unsigned long long)summary.over_latency);
    if (harness->setting("check_delivery", 1) != 0) {
      check(summary.accepted > 0 || harness->setting("allow_no_traffic") != 0, "fragments were accepted");
      check(summary.missing == 0, format("%llu fragments neither delivered nor counted lost",
                                         (unsigned long long)summary.missing));

      // the first accepted fragments that no DATA frame carried, to find where the missing ones stopped
      int listed = 0;
      for (auto &entry : harness->accepted) {
        if (summary.missing == 0 || listed >= 12) break;
        if (harness->on_wire.count(uint64_t(entry.link) << 32 | entry.event)) continue;
        printf("never on the wire: link %d event %u for node %d, committed at %.3f us\n", entry.link, entry.event,
               int(entry.event / uint32_t(harness->config.assign_block)) % harness->config.farm_nodes,
               entry.time_ps / 1e6);
        ++listed;
      }
      check(summary.duplicates == 0, format("%llu fragments delivered twice", (unsigned long long)summary.duplicates));
      check(summary.payload_errors == 0,
            format("%llu fragments with a payload error", (unsigned long long)summary.payload_errors));
      uint64_t errors = 0;
      for (size_t index = 0; index < summary.errors; ++index) {
        char text[256];
        nic_model_error(harness->model, index, text, sizeof text);
        std::string error = text;
        const std::string resent = ": resent without a first send";
        if (error.size() > resent.size() && error.compare(error.size() - resent.size(), resent.size(), resent) == 0 &&
            harness->lost_first_sends.count(error.substr(0, error.size() - resent.size())))
          continue;
        if (errors++ < 10) printf("scoreboard: %s\n", text);
      }
      printf("scoreboard: %llu resends without a first send that a tx reset lost\n",
             (unsigned long long)(summary.errors - errors));
      check(errors == 0, format("%llu scoreboard errors", (unsigned long long)errors));
    }
    // every fragment that a board sent whole must be committed by the end, after the replays of its link
    if (harness->setting("check_delivery", 1) != 0)
      for (auto &board : harness->boards) {
        int unconfirmed = 0;
        for (auto &fragment : board.history)
          if (fragment.end_ps >= 0 && !fragment.reported) ++unconfirmed;
        check(unconfirmed == 0, format("link %d: %d fragments sent whole and never committed", board.link, unconfirmed));
      }
    if (harness->reported_from_wire)
      note(format("%llu fragments seen on the wire before a credit word showed them committed",
                  (unsigned long long)harness->reported_from_wire));
    // with latency_apart the bound is judged on its own result line and left out of the case's count
    if (harness->setting("check_latency") != 0) {
      bool within = summary.over_latency == 0;
      printf("LATENCY %s: %s (%llu fragments over %.0f us, worst %.2f us)\n", harness->case_name.c_str(),
             within ? "PASS" : "FAIL", (unsigned long long)summary.over_latency, bound / 1e6,
             summary.worst_latency_ps / 1e6);
      if (harness->setting("latency_apart") == 0)
        check(within, format("%llu fragments over the latency bound", (unsigned long long)summary.over_latency));
    }
  }
  if (harness->setting("trace_latency") != 0) latency_report();
  for (int direction = 0; direction < 2; ++direction) {
    printf("frames %s by type:", direction ? "to the nic" : "from the nic");
    for (int type = 1; type <= 6; ++type) printf(" %d: %llu", type, (unsigned long long)harness->frames_by_type[direction][type]);
    printf("\n");
  }
  printf("DATA frames: %llu first sends, %llu resends; age checked on %llu, skipped on %llu, worst gap %.0f us\n",
         (unsigned long long)harness->data_first, (unsigned long long)harness->data_resent,
         (unsigned long long)harness->age_checked, (unsigned long long)harness->age_skipped, harness->worst_age_gap_us);
  if (harness->setting("check_credit_lanes", 1) != 0)
    for (auto &board : harness->boards) {
      check(board.credit_crc_errors == 0, format("link %d credit words with a bad crc-16", board.link));
      check(board.credit_protocol_errors == 0, format("link %d credit lane characters out of place", board.link));
    }
  for (auto &board : harness->boards)
    if (board.credit_words || board.generated)
      printf("link %d: %llu fragments generated, %llu committed, %llu credit words, %llu replays, %llu markers, "
             "%llu credit crc errors, %llu credit protocol errors, %llu alignments\n",
             board.link, (unsigned long long)board.generated, (unsigned long long)board.committed,
             (unsigned long long)board.credit_words, (unsigned long long)board.replays,
             (unsigned long long)board.markers, (unsigned long long)board.credit_crc_errors,
             (unsigned long long)board.credit_protocol_errors, (unsigned long long)board.alignments);
  for (auto &phy : harness->phys)
    printf("port %d: %llu frames injected (%llu corrupted), %llu DATA and %llu control frames sent, %llu bad\n",
           phy.port, (unsigned long long)phy.injected, (unsigned long long)phy.corrupted,
           (unsigned long long)phy.data_frames, (unsigned long long)phy.control_frames,
           (unsigned long long)phy.bad_frames);
  for (auto &failure : harness->failures)
    if (failure.second > 1) printf("FAIL x%d: %s\n", failure.second, failure.first.c_str());
  printf("CASE %s: %s (%d checks passed, %d failed)\n", harness->case_name.c_str(),
         harness->failed ? "FAIL" : "PASS", harness->passed, harness->failed);
  fflush(stdout);
  return harness->failed;
}

int board_bit(int link, double now_ps) {
  advance(now_ps);
  return board_next_bit(harness->boards[link & 7]);
}

void board_credit_bit(int link, int value, double now_ps) {
  advance(now_ps);
  credit_bit(harness->boards[link & 7], value);
}

void phy_rx_cycle(int port, double now_ps, char *data, svBit *valid, svBit *error) {
  advance(now_ps);
  Phy &phy = harness->phys[port & 3];
  *error = 0;
  bool held = harness->setting(format("rx_hold %d", port & 3)) != 0;
  if (phy.position >= phy.current.size() && phy.gap == 0 && !phy.frames.empty() && !held) {
    std::vector<uint8_t> frame = std::move(phy.frames.front());
    phy.frames.pop_front();
    phy.current.assign(7, 0x55);
    phy.current.push_back(0xD5);
    phy.current.insert(phy.current.end(), frame.begin(), frame.end());
    phy.position = 0;
    ++phy.injected;
    trace_frame("to nic", port & 3, frame.data(), frame.size());
    watch_request(frame);
    ack_watch_injected(port & 3, frame);
    double share = harness->setting("rx_corrupt_share");
    bool damaged = share > 0 && harness->uniform() < share;
    if (damaged) {
      phy.current = corrupt(phy.current);
      ++phy.corrupted;
    }
    if (harness->setting("phy_loopback") != 0) phy.looped.emplace_back(phy.current, damaged);
  }
  if (phy.position < phy.current.size()) {
    *data = char(phy.current[phy.position++]);
    *valid = 1;
    if (phy.position == phy.current.size()) phy.gap = 12;
    return;
  }
  if (phy.gap > 0) --phy.gap;

  // in-band status between frames: link, 1000 Mb/s, full duplex
  *data = char(phy.link_up ? 0xDD : 0xDC);
  *valid = 0;
}

void phy_tx_cycle(int port, double now_ps, char data, svBit enable, svBit error) {
  advance(now_ps);
  Phy &phy = harness->phys[port & 3];
  // a reset may cut a frame short, which the farm drops by its FCS
  bool cut_allowed = now_ps >= harness->setting("cut_from_ps", 1e30) && now_ps <= harness->setting("cut_until_ps");
  if (error && enable) {
    ++phy.tx_errors;
    phy.frame_errors = true;
    if (!cut_allowed) check(false, format("port %d TX_ER asserted", port));
  }
  if (enable) {
    if (!phy.in_frame) {
      phy.in_frame = true;
      phy.frame_errors = false;
      phy.bytes.clear();
      phy.start_ps = now_ps - 6000;
      if (phy.idle_cycles < 12) {
        ++phy.short_gaps;
        check(false, format("port %d inter-frame gap of %llu bytes", port, (unsigned long long)phy.idle_cycles));
      }
    }
    phy.bytes.push_back(uint8_t(data));
    return;
  }
  if (phy.in_frame) {
    phy.in_frame = false;
    phy.idle_cycles = 0;
    phy_frame_done(phy);
  }
  ++phy.idle_cycles;
}

int phy_rx_running(int port) { return harness->phys[port & 3].clock_running ? 1 : 0; }

void sram_write(int address, const svBitVecVal *data) {
  uint32_t index = uint32_t(address) & 0xFFFFF;
  harness->sram_data[index] = uint64_t(data[0]) | uint64_t(data[1]) << 32;
  harness->sram_check[index] = uint8_t(data[2]);
  ++harness->sram_writes;
  stored_error(index);
}

void sram_read(int address, svBitVecVal *data) {
  uint32_t index = uint32_t(address) & 0xFFFFF;
  data[0] = uint32_t(harness->sram_data[index]);
  data[1] = uint32_t(harness->sram_data[index] >> 32);
  data[2] = harness->sram_check[index];
  ++harness->sram_reads;
  read_bus_error(index, data);
}

}  // extern "C"

namespace {

// power-up state: random sram contents and the default settings of every model
struct Startup {
  Startup() {
    harness = new Harness;
    std::mt19937_64 noise(12345);
    harness->sram_data.resize(1 << 20);
    harness->sram_check.resize(1 << 20);
    for (size_t i = 0; i < harness->sram_data.size(); ++i) {
      harness->sram_data[i] = noise();
      harness->sram_check[i] = uint8_t(noise());
    }
    // The lane phase puts the sampling point of tap 0 on an eye edge, so delay training finds the eye
    // between 18 and 34 taps. A delay longer than the shortest time between two edges (34 taps here) is
    // not reproduced by the DELAYF model under Verilator, whose delayed assignment drops shorter pulses.
    for (int link = 0; link < num_links; ++link) {
      harness->boards[link].link = link;
      harness->settings[format("lane_phase_ps %d", link)] = 1600.0;
    }
    for (int port = 0; port < num_ports; ++port) harness->phys[port].port = port;
    harness->settings["lane_wander_ps"] = 100;
    harness->settings["lane_wander_period_ps"] = 5e8;
    harness->settings["lane_jitter_ps"] = 400;
    harness->settings["lane_wander_spread"] = 0;
    harness->settings["rx_ppm"] = 100;
    harness->settings["rx_drift_period_ps"] = 2e9;
    harness->settings["rx_drift_spread"] = 0;
  }
} startup;

}  // namespace
