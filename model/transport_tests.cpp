#include <cstring>

#include "nic_model_api.h"
#include "transport.h"

namespace nic {

using Expect = std::function<void(bool, const std::string &)>;

static void window_tests(const Expect &expect) {
  ReceiveWindow window(4);
  window.adopt(3);
  expect(window.position(0) == ReceiveWindow::fresh, "window: sequence 0 fresh");
  expect(window.position(4) == ReceiveWindow::beyond, "window: sequence 4 beyond a window of 4");
  window.mark(1);
  expect(window.position(1) == ReceiveWindow::duplicate && window.base == 0, "window: marked above base");
  window.mark(0);
  expect(window.base == 2 && window.position(5) == ReceiveWindow::fresh, "window: base advances over marks");
  expect(window.position(0xFFFFFF) == ReceiveWindow::duplicate, "window: below base is a duplicate");
  ReceiveWindow wrap(4);
  wrap.base = 0xFFFFFE;
  expect(wrap.position(1) == ReceiveWindow::fresh && wrap.position(2) == ReceiveWindow::beyond,
         "window: sequence wrap");
}

static Config short_config(double loss) {
  Config config;
  config.duration = 4 * millisecond;
  config.drain = 10 * millisecond;
  config.offered_gbps = 2.4;
  config.loss = loss;
  config.duplicate = loss / 2;
  config.reorder = loss;
  config.farm_nodes = 8;
  return config;
}

static void run_tests(const Expect &expect) {
  {
    World world(short_config(0));
    world.run();
    auto summary = world.scoreboard.summarize(50 * microsecond);
    expect(world.passed() && summary.delivered == summary.accepted && summary.accepted > 1000,
           "clean 4 ms run delivers every fragment once\n" + world.report(0));
  }
  {
    World world(short_config(0.02));
    world.run();
    auto summary = world.scoreboard.summarize(50 * microsecond);
    expect(world.passed() && summary.delivered == summary.accepted && world.nic.counters.get("DATA resends") > 0,
           "4 ms run with 2 % loss delivers every fragment once\n" + world.report(0));
  }
}

static void ack_rule_tests(const Expect &expect) {
  Config config = short_config(0);
  config.duration = 2 * millisecond;
  World world(config);
  world.start();
  world.sim.run_until(millisecond);
  auto list = world.nic.outstanding_tags();
  expect(list.size() > 4, "ack rule: packets outstanding after 1 ms");
  if (list.size() <= 4) return;
  auto stale = world.nic.counters.get("stale ACKs");
  auto first = list[0];
  world.nic.inject_ack(first.destination, uint16_t(first.tag), seq_add(first.sequence, 1), first.incarnation);
  world.nic.inject_ack(uint16_t((first.destination + 1) % config.farm_nodes), uint16_t(first.tag), first.sequence,
                       first.incarnation);
  world.nic.inject_ack(first.destination, uint16_t(first.tag), first.sequence, uint8_t(first.incarnation + 1));
  expect(world.nic.outstanding_for(first.destination) > 0 && world.nic.counters.get("stale ACKs") == stale + 3,
         "ack rule: an ACK with another sequence, source or incarnation is stale");
  int before = world.nic.totals().outstanding_tags;
  world.nic.inject_ack(first.destination, uint16_t(first.tag), first.sequence, first.incarnation);
  expect(world.nic.totals().outstanding_tags == before - 1, "ack rule: the matching ACK frees the tag");
  world.nic.inject_ack(first.destination, uint16_t(first.tag), first.sequence, first.incarnation);
  expect(world.nic.totals().outstanding_tags == before - 1 && world.nic.counters.get("stale ACKs") == stale + 4,
         "ack rule: a second ACK for a freed tag is stale");
}

// A path lost for one or two timeouts expires every packet outstanding to its node in one scan
// pass, many more than the resend limit, and the node must stay up.
static void down_rule_tests(const Expect &expect) {
  Config config = short_config(0);
  config.resend_limit = 4;
  World world(config);
  world.start();
  world.sim.run_until(millisecond);
  world.fabric.set_path(3, false);
  world.sim.run_until(millisecond + 200 * microsecond);
  auto outstanding = world.nic.outstanding_for(3);
  world.fabric.set_path(3, true);
  world.sim.run_until(config.duration + config.drain);
  auto summary = world.scoreboard.summarize(50 * microsecond);
  expect(outstanding > config.resend_limit && world.nic.counters.get("resends") > uint64_t(config.resend_limit) &&
             world.nic.counters.get("destinations declared down") == 0 && world.passed() &&
             summary.delivered == summary.accepted,
         "down rule: a path lost for 200 us leaves its node up and every fragment delivered once (" +
             std::to_string(outstanding) + " outstanding, " + std::to_string(world.nic.counters.get("resends")) +
             " resends, " + std::to_string(world.nic.counters.get("destinations declared down")) + " down)\n" +
             world.report(0));

  // a path that stays lost declares its node down after the resend limit of one packet
  Config lost = short_config(0);
  lost.resend_limit = 4;
  World cut(lost);
  cut.start();
  cut.sim.run_until(millisecond);
  cut.fabric.set_path(3, false);
  cut.sim.run_until(millisecond + 10 * lost.timeout);
  expect(cut.nic.counters.get("destinations declared down") == 1,
         "down rule: a lost path declares its node down within ten timeouts at a resend limit of 4");
}

static void incarnation_rule_tests(const Expect &expect) {
  Config config = short_config(0);
  config.nic_incarnation = 93;
  World world(config);
  int pairs_at_94 = 0;
  for (int node = 0; node < config.farm_nodes; ++node) pairs_at_94 += world.nic.session(node).transmit == 94;
  expect(pairs_at_94 == config.farm_nodes && world.nic.incarnation() == 94,
         "incarnation rule: with INCARNATION 93 every pair starts at 94 and INCARNATION reads 94 (" +
             std::to_string(pairs_at_94) + " pairs at 94, INCARNATION " + std::to_string(world.nic.incarnation()) +
             ")");

  // a farm restart raises the pair of node 3, which INCARNATION must follow
  world.start();
  world.sim.run_until(millisecond);
  world.farm[3]->restart();
  world.sim.run_until(millisecond + 100 * microsecond);
  uint8_t raised = world.nic.session(3).transmit;
  expect(world.nic.counters.get("pair restarts") == 1 && raised == 95 && world.nic.incarnation() == 95,
         "incarnation rule: a pair raised to 95 by a farm restart raises INCARNATION to 95 (pair " +
             std::to_string(raised) + ", INCARNATION " + std::to_string(world.nic.incarnation()) + ")");

  // the request adds one and the pairs take one more, above every session that a node still holds
  world.nic.restart();
  int pairs_at_97 = 0;
  for (int node = 0; node < config.farm_nodes; ++node) pairs_at_97 += world.nic.session(node).transmit == 97;
  expect(pairs_at_97 == config.farm_nodes && world.nic.incarnation() == 97,
         "incarnation rule: a transport restart after the raise starts every pair at 97 (" +
             std::to_string(pairs_at_97) + " pairs at 97, INCARNATION " + std::to_string(world.nic.incarnation()) +
             ")");
  world.sim.run_until(config.duration + config.drain);
  expect(world.passed() && world.nic.counters.get("destinations resynchronised") == uint64_t(config.farm_nodes),
         "incarnation rule: every node resynchronises after the restart and every fragment is delivered or counted "
         "lost\n" + world.report(0));
}

// A farm node whose pair a NIC restart has raised must reboot above that session, or the NIC takes its probe
// for the session that it holds and never restarts its direction.
static void farm_reboot_tests(const Expect &expect) {
  Config config = short_config(0);
  World world(config);
  world.start();
  world.sim.run_until(millisecond);
  world.nic.restart();
  world.sim.run_until(millisecond + 200 * microsecond);
  uint8_t held = world.nic.session(3).receive.incarnation;
  uint64_t restarts = world.nic.counters.get("pair restarts");
  world.farm[3]->restart();
  world.sim.run_until(millisecond + 300 * microsecond);
  uint8_t probed = world.nic.session(3).receive.incarnation;
  expect(world.nic.counters.get("pair restarts") == restarts + 1 && incarnation_later(probed, held),
         "farm reboot: node 3 reboots above its raised session " + std::to_string(held) + " and the NIC restarts "
         "the pair (now holds " + std::to_string(probed) + ")");
  world.sim.run_until(config.duration + config.drain);
  expect(world.passed(), "farm reboot: every fragment delivered or counted lost after the reboot\n" + world.report(0));
}

void run_transport_tests(const Expect &expect) {
  incarnation_rule_tests(expect);
  farm_reboot_tests(expect);
  down_rule_tests(expect);
  ack_rule_tests(expect);
  window_tests(expect);
  run_tests(expect);
}

}  // namespace nic

using namespace nic;

static size_t frames_of_type(nic_model *model, uint8_t type, std::vector<nic_model_header> &seen,
                             std::vector<Bytes> &bodies) {
  uint8_t buffer[2048];
  int port = 0;
  size_t count = 0;
  while (size_t length = nic_model_rx_frame(model, &port, buffer, sizeof buffer)) {
    nic_model_header header;
    uint8_t body[512];
    int body_length = nic_model_parse_frame(buffer, length, 0x02524E00, &header, body, sizeof body);
    if (body_length < 0) continue;
    seen.push_back(header);
    bodies.emplace_back(body, body + body_length);
    if (header.type == type) ++count;
  }
  return count;
}

// After a restart of the NIC a farm node repeats its ASSIGNs from the oldest event that a link of the testbench
// still holds, although another link has run ahead.
static void api_reassign_tests(const Expect &expect) {
  nic_model_config config;
  nic_model_default_config(&config);
  config.farm_nodes = 2;
  config.assign_block = 4;
  nic_model *model = nic_model_create(&config);
  uint8_t payload[64];
  nic_model_fragment_payload(0, 5, payload, sizeof payload);
  nic_model_fragment(model, 0, 5, payload, sizeof payload, 10 * microsecond);
  nic_model_fragment_payload(1, 400, payload, sizeof payload);
  nic_model_fragment(model, 1, 400, payload, sizeof payload, 11 * microsecond);
  nic_model_advance(model, 20 * microsecond);
  std::vector<nic_model_header> seen;
  std::vector<Bytes> bodies;
  frames_of_type(model, message_assign, seen, bodies);
  uint8_t before = 0;
  for (auto &item : seen)
    if (item.type == message_assign && item.source == 1) before = item.incarnation;

  // the probe of a restarted NIC: SYN, KNOWN clear, a later incarnation
  nic_model_header header{};
  header.type = message_hello;
  header.flags = flag_syn | flag_probe;
  header.source = config.nic_node;
  header.destination = 1;
  header.incarnation = 9;
  uint8_t frame[128];
  size_t length = nic_model_encode_frame(&header, config.mac_prefix, uint64_t(config.mac_prefix) << 16 | config.nic_node,
                                         nullptr, 0, frame, sizeof frame);
  nic_model_tx_frame(model, 0, frame, length, 30 * microsecond);
  nic_model_advance(model, 100 * microsecond);
  seen.clear();
  bodies.clear();
  frames_of_type(model, message_assign, seen, bodies);
  bool covered = false;
  for (size_t index = 0; index < seen.size(); ++index) {
    if (seen[index].type != message_assign || seen[index].source != 1 || seen[index].incarnation == before ||
        bodies[index].size() < 8)
      continue;
    uint32_t first = 0, last = 0;
    for (int i = 0; i < 4; ++i) {
      first = first << 8 | bodies[index][i];
      last = last << 8 | bodies[index][4 + i];
    }
    covered = covered || (first <= 5 && last >= 5);
  }
  expect(covered, "api: after the NIC's restart node 1 assigns event 5 again, which link 0 still holds while link 1 "
                  "is at event 400");
  nic_model_destroy(model);
}

void nic::run_api_tests(const Expect &expect) {
  api_reassign_tests(expect);
  nic_model_config config;
  nic_model_default_config(&config);
  config.farm_nodes = 2;
  config.assign_block = 4;
  nic_model *model = nic_model_create(&config);
  nic_model_advance(model, 100 * microsecond);
  std::vector<nic_model_header> seen;
  std::vector<Bytes> bodies;
  size_t assigns = frames_of_type(model, message_assign, seen, bodies);
  expect(assigns > 0, "api: farm nodes send ASSIGN requests at start");

  // the testbench acts as the nic: one fragment of event 0 (owned by node 0) in one DATA frame
  uint8_t payload[100];
  nic_model_fragment_payload(2, 0, payload, sizeof payload);
  expect(nic_model_fragment(model, 2, 0, payload, sizeof payload, 110 * microsecond) == 0, "api: fragment accepted");
  payload[5] ^= 1;
  expect(nic_model_fragment(model, 3, 0, payload, sizeof payload, 110 * microsecond) != 0,
         "api: fragment with a foreign payload refused");
  payload[5] ^= 1;
  Bytes body;
  ChunkHeader chunk{0, 0, 100, 2, true};
  uint64_t word = pack_chunk(chunk);
  for (int i = 0; i < 8; ++i) body.push_back(uint8_t(word >> (8 * i)));
  body.insert(body.end(), payload, payload + 100);
  body.resize(8 + 104, 0);
  nic_model_header header{};
  header.type = message_data;
  header.flags = flag_syn;
  header.source = config.nic_node;
  header.destination = 0;
  header.incarnation = 5;
  header.sequence = 0;
  header.tag = 77;
  uint8_t frame[512];
  size_t length = nic_model_encode_frame(&header, config.mac_prefix, uint64_t(config.mac_prefix) << 16 | config.nic_node,
                                         body.data(), body.size(), frame, sizeof frame);
  expect(nic_model_tx_frame(model, 1, frame, length, 120 * microsecond) == 0, "api: DATA frame accepted");
  header.flags = flag_syn | flag_retry;
  header.tag = 78;
  uint8_t resend[512];
  size_t resend_length = nic_model_encode_frame(&header, config.mac_prefix,
                                                uint64_t(config.mac_prefix) << 16 | config.nic_node, body.data(),
                                                body.size(), resend, sizeof resend);
  expect(nic_model_tx_frame(model, 1, resend, resend_length, 121 * microsecond) == 0, "api: resend accepted");
  nic_model_advance(model, 200 * microsecond);
  seen.clear();
  bodies.clear();
  size_t acks = frames_of_type(model, message_ack, seen, bodies);
  int matched = 0;
  for (auto &item : seen)
    if (item.type == message_ack && (item.tag == 77 || item.tag == 78) && item.sequence == 0 &&
        item.peer_incarnation == 5)
      ++matched;
  expect(acks == 2 && matched == 2, "api: the farm acknowledges the DATA frame and its resend");
  nic_model_summary summary;
  nic_model_summary_get(model, 50000000, &summary);
  expect(summary.accepted == 1 && summary.delivered == 1 && summary.duplicates == 0 && summary.errors == 0,
         "api: scoreboard shows one fragment delivered once");
  expect(summary.worst_latency_ps == 10000000, "api: first-send latency from last byte to first bit");

  // a second first send of a sequence, and a corrupted frame, are reported
  expect(nic_model_tx_frame(model, 2, frame, length, 205 * microsecond) == 0, "api: repeated first send carried");
  char repeated[128];
  expect(nic_model_error(model, 0, repeated, sizeof repeated) > 0 && std::strstr(repeated, "first sent twice"),
         "api: a repeated first send is an error");
  frame[30] ^= 0x01;
  expect(nic_model_tx_frame(model, 0, frame, length, 210 * microsecond) != 0, "api: corrupted frame reported");
  char text[128];
  expect(nic_model_error(model, 1, text, sizeof text) > 0 && std::strstr(text, "FCS"), "api: error text names the FCS");
  nic_model_destroy(model);
}
