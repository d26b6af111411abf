// Clocks and the event loop

#include "sim.h"

#include <cmath>
#include <cstdio>
#include <limits>
#include <memory>

namespace tb {

std::string format_time(uint64_t fs) {
  char text[40];
  std::snprintf(text, sizeof text, "%.3f us", double(fs) / 1e9);
  return text;
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

void Log::error(uint64_t now_fs, const std::string& source, const std::string& text) {
  ++errors_;
  ++by_source_[source];
  const std::string line = "[" + format_time(now_fs) + "] ERROR " + source + ": " + text;
  if (first_.empty()) first_ = line;
  if (errors_ <= print_limit) std::printf("%s\n", line.c_str());
  if (print_limit && errors_ == print_limit + 1) std::printf("  (further errors counted, not printed)\n");
  std::fflush(stdout);
}

void Log::note(uint64_t now_fs, const std::string& text) const {
  if (quiet) return;
  std::printf("[%s] %s\n", format_time(now_fs).c_str(), text.c_str());
  std::fflush(stdout);
}

Clock::Clock(std::string name, uint64_t period_ps, double ppm, uint64_t phase_ps)
    : name_(std::move(name)), nominal_ps_(period_ps) {
  ppm_ = ppm;
  period_ = uint64_t(std::llround(double(period_ps) * kFemtoPerPico * (1.0 + ppm * 1e-6)));
  anchor_at((phase_ps % period_ps) * kFemtoPerPico, false);
}

void Clock::anchor_at(uint64_t time_fs, bool level) {
  anchor_ = time_fs;
  anchor_level_ = level;
  level_ = level;
  edges_ = 0;
  next_ = anchor_;
}

void Clock::set_ppm(double ppm, uint64_t now_fs) {
  (void)now_fs;
  ppm_ = ppm;
  period_ = uint64_t(std::llround(double(nominal_ps_) * kFemtoPerPico * (1.0 + ppm * 1e-6)));
  anchor_at(next_, level_);
}

void Clock::stop(uint64_t now_fs) {
  (void)now_fs;
  running_ = false;
}

void Clock::start(uint64_t now_fs) {
  running_ = true;
  anchor_at(now_fs + period_ / 2, level_);
}

void Clock::shift(int64_t delta_fs, uint64_t now_fs) {
  auto time_of = [&](int64_t edge) { return int64_t(anchor_) + delta_fs + edge * int64_t(period_) / 2; };
  int64_t edge = int64_t(edges_);
  while (time_of(edge - 1) > int64_t(now_fs)) --edge;
  while (time_of(edge) <= int64_t(now_fs)) ++edge;

  // keep the level sequence
  if ((anchor_level_ != bool(edge & 1)) != level_) ++edge;
  anchor_at(uint64_t(time_of(edge)), level_);
}

bool Clock::take_edge() {
  level_ = !level_;
  ++edges_;
  next_ = edge_time(edges_);
  return level_;
}

Sim::Sim(Device& device, Pins& pins) : device_(device), pins_(pins) {}

void Sim::on_rising(ClockId id, Action before, Action after) {
  observers_[id].push_back({std::move(before), std::move(after)});
}

void Sim::at(uint64_t time_fs, Action action) {
  timed_.push({time_fs, order_++, std::move(action)});
}

void Sim::every(uint64_t period_fs, Action action) {
  auto repeat = std::make_shared<Action>();
  *repeat = [this, period_fs, action, repeat]() {
    action();
    at(now_ + period_fs, *repeat);
  };
  at(now_ + period_fs, *repeat);
}

void Sim::apply_levels() {
  pins_.clk_osc = clocks_[kOsc].level();
  pins_.clk_core = clocks_[kCore].level();
  pins_.clk_mem = clocks_[kMem].level();
  pins_.clk_forward[0] = clocks_[kForwardA].level();
  pins_.clk_forward[1] = clocks_[kForwardB].level();
  pins_.clk_usb = clocks_[kUsb].level();
}

void Sim::evaluate() {
  device_.eval(pins_, now_);
  for (Action& watcher : watchers_) watcher();
}

void Sim::step() {
  uint64_t next = std::numeric_limits<uint64_t>::max();
  for (const Clock& clock : clocks_)
    if (clock.running() && clock.next_edge() < next) next = clock.next_edge();
  if (!timed_.empty() && timed_.top().time < next) next = timed_.top().time;
  now_ = next;

  // take the clock edges
  ClockId rising[kClockCount];
  int risen = 0;
  bool edged = false;
  for (int id = 0; id < kClockCount; ++id) {
    Clock& clock = clocks_[id];
    if (!clock.running() || clock.next_edge() != now_) continue;
    edged = true;
    if (clock.take_edge()) {
      rising[risen++] = ClockId(id);
      ++edge_count_[id];
    }
  }
  if (edged) {
    for (int r = 0; r < risen; ++r)
      for (Observer& observer : observers_[rising[r]])
        if (observer.before) observer.before();
    apply_levels();
    evaluate();
    bool driven = false;
    for (int r = 0; r < risen; ++r)
      for (Observer& observer : observers_[rising[r]])
        if (observer.after) {
          observer.after();
          driven = true;
        }
    if (driven) evaluate();
  }

  // run the actions due now
  bool acted = false;
  while (!timed_.empty() && timed_.top().time == now_) {
    // The order of the queue depends on time and order alone, so the action can be moved out.
    Action action = std::move(const_cast<Timed&>(timed_.top()).action);
    timed_.pop();
    action();
    acted = true;
  }
  if (acted) evaluate();
}

bool Sim::run_until(const std::function<bool()>& done, uint64_t timeout_fs) {
  const uint64_t deadline = now_ + timeout_fs;
  while (!done()) {
    if (now_ >= deadline) return false;
    step();
  }
  return true;
}

void Sim::run_for(uint64_t duration_fs) {
  const uint64_t deadline = now_ + duration_fs;
  at(deadline, [] {});
  while (now_ < deadline) step();
}

}  // namespace tb
