#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "transport.h"

using namespace nic;

static void usage() {
  std::printf(
      "usage: nic_model_run --scenario NAME [options]\n"
      "scenarios: full single small farm-restart nic-restart credit-stop path-loss\n"
      "options: --duration-ms N --seed N --gbps X --mean BYTES --min BYTES --max BYTES --exponential\n"
      "         --loss P --duplicate P --reorder P --nodes N --block EVENTS --timeout-us N\n"
      "         --threshold SLOTS --pipe SENDS --latency-us N\n");
}

struct Window {
  Time start, end;
  std::vector<uint64_t> begin_bytes, end_bytes;
};

int main(int argc, char **argv) {
  std::string scenario;
  Config config;
  config.loss = 0.01;
  config.duplicate = 0.005;
  config.reorder = 0.01;
  double duration_ms = -1;
  std::vector<std::string> overrides;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        usage();
        std::exit(2);
      }
      overrides.push_back(option + " " + argv[i + 1]);
      return argv[++i];
    };
    if (option == "--scenario") scenario = argv[++i];
    else if (option == "--duration-ms") duration_ms = std::atof(value().c_str());
    else if (option == "--seed") config.seed = std::strtoull(value().c_str(), nullptr, 0);
    else if (option == "--gbps") config.offered_gbps = std::atof(value().c_str());
    else if (option == "--mean") config.fragment_mean = std::atoi(value().c_str());
    else if (option == "--min") config.fragment_min = std::atoi(value().c_str());
    else if (option == "--max") config.fragment_max = std::atoi(value().c_str());
    else if (option == "--exponential") config.fragment_exponential = true;
    else if (option == "--loss") config.loss = std::atof(value().c_str());
    else if (option == "--duplicate") config.duplicate = std::atof(value().c_str());
    else if (option == "--reorder") config.reorder = std::atof(value().c_str());
    else if (option == "--nodes") config.farm_nodes = std::atoi(value().c_str());
    else if (option == "--block") config.assign_block = std::atoi(value().c_str());
    else if (option == "--timeout-us") config.timeout = std::atoll(value().c_str()) * microsecond;
    else if (option == "--threshold") config.slot_threshold = std::atoi(value().c_str());
    else if (option == "--pipe") config.pipe_sends = std::atoi(value().c_str());
    else if (option == "--latency-us") config.latency = std::atoll(value().c_str()) * microsecond;
    else {
      usage();
      return 2;
    }
  }
  if (scenario.empty()) {
    usage();
    return 2;
  }
  bool sizes_given = false;
  for (auto &option : overrides) sizes_given |= option.rfind("--min", 0) == 0 || option.rfind("--max", 0) == 0;
  if (scenario == "small") {
    config.fragment_mean = 120;
    config.assign_block = 2;
  }
  for (auto &option : overrides)
    if (option.rfind("--mean", 0) == 0 || option.rfind("--block", 0) == 0) {
      config.fragment_mean = option.rfind("--mean", 0) == 0 ? std::atoi(option.c_str() + 7) : config.fragment_mean;
      config.assign_block = option.rfind("--block", 0) == 0 ? std::atoi(option.c_str() + 8) : config.assign_block;
    }
  if (!sizes_given) {
    // uniform between half and one and a half times the mean, as in the sizing tables
    config.fragment_min = std::max(1, config.fragment_mean / 2);
    config.fragment_max = std::min(2040, config.fragment_mean * 3 / 2);
  }

  // scenario settings
  std::vector<Window> windows;
  bool short_run = scenario != "full" && scenario != "single" && scenario != "small";
  config.duration = short_run ? 60 * millisecond : second;
  if (duration_ms > 0) config.duration = Time(duration_ms * millisecond);
  World *world_pointer = nullptr;
  auto world_of = [&world_pointer]() -> World & { return *world_pointer; };
  std::string expectation;

  if (scenario == "full") {
  } else if (scenario == "single") {
    config.single_node = true;
    config.farm_nodes = 1;
  } else if (scenario == "small") {
  } else if (scenario == "farm-restart") {
    // restart node 3 while it has packets outstanding, so the restart has something to drop
    auto restart_when_busy = std::make_shared<std::function<void()>>();
    *restart_when_busy = [&, restart_when_busy] {
      World &world = world_of();
      if (world.nic.outstanding_for(3) >= 20) {
        std::printf("node 3 restarts at %.3f ms with %d packets outstanding\n", double(world.sim.now()) / millisecond,
                    world.nic.outstanding_for(3));
        world.farm[3]->restart();
      } else {
        world.sim.after(microsecond, *restart_when_busy);
      }
    };
    config.schedule.push_back({20 * millisecond, [restart_when_busy] { (*restart_when_busy)(); }});
    expectation = "node 3 delivers again after its restart";
    windows.push_back({5 * millisecond, 19 * millisecond, {}, {}});
    windows.push_back({30 * millisecond, 55 * millisecond, {}, {}});
  } else if (scenario == "nic-restart") {
    // restart while slots are open and packets are outstanding, so the restart has something to drop
    auto restart_when_busy = std::make_shared<std::function<void()>>();
    *restart_when_busy = [&, restart_when_busy] {
      World &world = world_of();
      auto totals = world.nic.totals();
      if (totals.open_slots >= 4 && totals.outstanding_tags >= 40) {
        std::printf("transport restart at %.3f ms with %d tags outstanding and %d slots open\n",
                    double(world.sim.now()) / millisecond, totals.outstanding_tags, totals.open_slots);
        world.nic.restart();
      } else {
        world.sim.after(microsecond, *restart_when_busy);
      }
    };
    config.schedule.push_back({20 * millisecond, [restart_when_busy] { (*restart_when_busy)(); }});
    expectation = "every node delivers again after the transport restart";
    windows.push_back({5 * millisecond, 19 * millisecond, {}, {}});
    windows.push_back({30 * millisecond, 55 * millisecond, {}, {}});
  } else if (scenario == "credit-stop") {
    config.schedule.push_back({10 * millisecond, [&] { world_of().farm[5]->set_grant_credit(false); }});
    expectation = "node 5 is declared down after the credit wait and the other nodes keep their rate";
    windows.push_back({2 * millisecond, 10 * millisecond, {}, {}});
    windows.push_back({15 * millisecond, 55 * millisecond, {}, {}});
  } else if (scenario == "path-loss") {
    config.schedule.push_back({10 * millisecond, [&] { world_of().fabric.set_path(7, false); }});
    config.schedule.push_back({16 * millisecond, [&] { world_of().fabric.set_path(7, true); }});
    expectation = "node 7 is declared down while its path is lost and delivers again after it is restored";
    windows.push_back({2 * millisecond, 10 * millisecond, {}, {}});
    windows.push_back({30 * millisecond, 55 * millisecond, {}, {}});
  } else {
    usage();
    return 2;
  }

  World world(config);
  world_pointer = &world;
  for (auto &window : windows) {
    Window *item = &window;
    world.sim.at(window.start, [&world, item] {
      for (auto &node : world.farm) item->begin_bytes.push_back(node->delivered_bytes);
    });
    world.sim.at(window.end, [&world, item] {
      for (auto &node : world.farm) item->end_bytes.push_back(node->delivered_bytes);
    });
  }

  auto begin = std::chrono::steady_clock::now();
  world.run();
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

  std::printf("scenario %s, seed %llu, %.2f Gb/s offered, fragments %d to %d bytes (mean %d%s), %d farm nodes, "
              "block %d events\n",
              scenario.c_str(), (unsigned long long)config.seed, config.offered_gbps, config.fragment_min,
              config.fragment_max, config.fragment_mean, config.fragment_exponential ? ", exponential" : "",
              config.farm_nodes, config.assign_block);
  std::printf("fabric: loss %.3f, duplicate %.3f, reorder %.3f, latency %.1f us + jitter %.1f us\n", config.loss,
              config.duplicate, config.reorder, double(config.latency) / microsecond,
              double(config.jitter) / microsecond);
  for (auto &option : overrides) std::printf("option %s\n", option.c_str());
  std::printf("%s", world.report(wall).c_str());

  bool passed = world.passed();
  auto summary = world.scoreboard.summarize(50 * microsecond);
  double delivered_gbps = 0;
  {
    uint64_t bytes = 0;
    for (auto &node : world.farm) bytes += node->delivered_bytes;
    delivered_gbps = bytes * 8.0 / (double(config.duration) / second) / 1e9;
  }
  std::printf("payload delivered %.3f Gb/s averaged over the generation time\n", delivered_gbps);

  // scenario checks
  bool scenario_ok = true;
  if (windows.size() == 2) {
    for (size_t node = 0; node < world.farm.size(); ++node) {
      double before = (windows[0].end_bytes[node] - windows[0].begin_bytes[node]) * 8.0 /
                      (double(windows[0].end - windows[0].start) / second) / 1e6;
      double after = (windows[1].end_bytes[node] - windows[1].begin_bytes[node]) * 8.0 /
                     (double(windows[1].end - windows[1].start) / second) / 1e6;
      std::printf("node %2zu: %.1f Mb/s before, %.1f Mb/s after\n", node, before, after);
      bool affected = (scenario == "credit-stop" && node == 5);
      if (!affected && after < 0.8 * before) scenario_ok = false;
    }
    if (scenario == "credit-stop" && world.nic.counters.get("destinations down after the credit wait") == 0)
      scenario_ok = false;
    if (scenario == "path-loss" && world.nic.counters.get("destinations declared down") == 0) scenario_ok = false;
    if (scenario == "farm-restart" && world.nic.counters.get("pair restarts") == 0) scenario_ok = false;
    std::printf("check: %s: %s\n", expectation.c_str(), scenario_ok ? "yes" : "NO");
  }
  bool latency_ok = summary.over_latency == 0 || short_run;
  std::printf("check: exactly once, no leak: %s\n", passed ? "yes" : "NO");
  std::printf("check: worst first-send latency under 50 us: %s%s\n", summary.over_latency == 0 ? "yes" : "NO",
              short_run ? " (not required in this short run)" : "");
  bool ok = passed && scenario_ok && latency_ok;
  std::printf("result: %s\n", ok ? "PASS" : "FAIL");
  return ok ? 0 : 1;
}
