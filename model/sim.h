#pragma once

#include <cstdint>
#include <functional>
#include <queue>
#include <random>
#include <vector>

namespace nic {

using Time = int64_t;
constexpr Time picosecond = 1;
constexpr Time nanosecond = 1000;
constexpr Time microsecond = 1000 * nanosecond;
constexpr Time millisecond = 1000 * microsecond;
constexpr Time second = 1000 * millisecond;

class Simulator {
 public:
  Time now() const { return now_; }

  void at(Time time, std::function<void()> action) {
    events_.push(Event{time < now_ ? now_ : time, order_++, std::move(action)});
  }
  void after(Time delay, std::function<void()> action) { at(now_ + delay, std::move(action)); }

  void run_until(Time end) {
    while (!events_.empty() && events_.top().time <= end) {
      Event event = events_.top();
      events_.pop();
      now_ = event.time;
      ++executed_;
      event.action();
    }
    if (now_ < end) now_ = end;
  }

  uint64_t executed() const { return executed_; }
  size_t pending() const { return events_.size(); }

 private:
  struct Event {
    Time time;
    uint64_t order;
    std::function<void()> action;
    bool operator<(const Event &other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };
  std::priority_queue<Event> events_;
  Time now_ = 0;
  uint64_t order_ = 0;
  uint64_t executed_ = 0;
};

class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed) {}
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(engine_); }
  bool chance(double probability) { return probability > 0 && uniform() < probability; }
  int64_t range(int64_t low, int64_t high) { return std::uniform_int_distribution<int64_t>(low, high)(engine_); }
  double exponential(double mean) { return std::exponential_distribution<double>(1.0 / mean)(engine_); }

 private:
  std::mt19937_64 engine_;
};

}  // namespace nic
