// Clocks, pins and the event loop

#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <queue>
#include <string>
#include <vector>

namespace tb {

constexpr uint64_t kFemtoPerPico = 1000;
constexpr uint64_t kFemtoPerNano = 1000000;

// smem_chip ports
struct SdramPins {
  uint8_t cke = 0, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  uint8_t ba = 0, dqm = 0, dq_oe = 0, dq_oe_partial = 0;
  uint16_t a = 0;
  uint32_t dq_out = 0;
  uint32_t dq_in = 0;
};

struct Pins {
  uint8_t clk_osc = 0, clk_core = 0, clk_mem = 0, clk_usb = 0;
  // forwarded SDRAM clocks of channels A and B (CLKOS2, CLKOS3)
  uint8_t clk_forward[2] = {0, 0};
  uint8_t pll_locked = 0, button_reset_n = 1;
  // dynamic phase port of the PLL
  uint8_t phase_channel = 0, phase_later = 0, phase_step = 0, pll_reset = 0;
  uint8_t led = 0;
  SdramPins sdram[2];
  uint32_t usb_data_out = 0, usb_data_in = 0;
  uint8_t usb_data_oe = 0, usb_data_oe_partial = 0, usb_be_out = 0, usb_be_in = 0;
  uint8_t usb_rxf_n = 1, usb_txe_n = 1;
  uint8_t usb_rd_n = 1, usb_oe_n = 1, usb_wr_n = 1, usb_reset_n = 1;
};

class Device {
 public:
  virtual ~Device() = default;
  virtual std::string name() const = 0;
  virtual void eval(Pins& pins, uint64_t now_fs) = 0;
  virtual void finish() {}
  // drives phase_channel, phase_later, phase_step and pll_reset
  virtual bool has_phase_port() const { return false; }
};

// errors and progress
class Log {
 public:
  void error(uint64_t now_fs, const std::string& source, const std::string& text);
  void note(uint64_t now_fs, const std::string& text) const;
  size_t errors() const { return errors_; }
  size_t errors_from(const std::string& source) const {
    auto found = by_source_.find(source);
    return found == by_source_.end() ? 0 : found->second;
  }
  const std::string& first_error() const { return first_; }
  void reset() {
    errors_ = 0;
    first_.clear();
    by_source_.clear();
  }
  bool quiet = false;
  size_t print_limit = 20;

 private:
  size_t errors_ = 0;
  std::string first_;
  std::map<std::string, size_t> by_source_;
};

std::string format_time(uint64_t fs);
std::string hex(uint32_t value);

enum ClockId { kOsc, kCore, kMem, kForwardA, kForwardB, kUsb, kClockCount };

// Edge e after the anchor falls at anchor + e * period / 2, rising when e is even.
class Clock {
 public:
  Clock() = default;
  Clock(std::string name, uint64_t period_ps, double ppm, uint64_t phase_ps);

  void set_ppm(double ppm, uint64_t now_fs);
  void stop(uint64_t now_fs);
  void start(uint64_t now_fs);
  bool running() const { return running_; }
  uint64_t next_edge() const { return next_; }
  uint64_t period_fs() const { return period_; }
  bool level() const { return level_; }
  // returns the new level
  bool take_edge();
  // Move every edge from now on by delta. An edge that would fall at or before now, or a level
  // that would repeat, is taken half a period later, so the clock never glitches.
  void shift(int64_t delta_fs, uint64_t now_fs);
  const std::string& name() const { return name_; }
  double ppm() const { return ppm_; }

 private:
  void anchor_at(uint64_t time_fs, bool level);
  uint64_t edge_time(uint64_t edge) const { return anchor_ + edge * period_ / 2; }

  std::string name_;
  uint64_t nominal_ps_ = 0;
  double ppm_ = 0;
  uint64_t period_ = 0;
  uint64_t anchor_ = 0;
  bool anchor_level_ = false;
  uint64_t edges_ = 0;
  uint64_t next_ = 0;
  bool level_ = false;
  bool running_ = true;
};

// event loop
class Sim {
 public:
  using Action = std::function<void()>;

  Sim(Device& device, Pins& pins);

  Clock& clock(ClockId id) { return clocks_[id]; }
  void set_clock(ClockId id, const Clock& clock) { clocks_[id] = clock; }

  // Before sees the pins as they were just before the edge, after drives new inputs.
  void on_rising(ClockId id, Action before, Action after);
  void at(uint64_t time_fs, Action action);
  void every(uint64_t period_fs, Action action);
  // called after every evaluation of the device
  void on_eval(Action action) { watchers_.push_back(std::move(action)); }

  uint64_t now() const { return now_; }
  void step();
  // false on a time-out
  bool run_until(const std::function<bool()>& done, uint64_t timeout_fs);
  void run_for(uint64_t duration_fs);
  void settle() { evaluate(); }

  Pins& pins() { return pins_; }
  uint64_t edges(ClockId id) const { return edge_count_[id]; }

 private:
  struct Timed {
    uint64_t time;
    uint64_t order;
    Action action;
    bool operator>(const Timed& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };
  struct Observer {
    Action before, after;
  };
  void apply_levels();
  void evaluate();

  Device& device_;
  Pins& pins_;
  Clock clocks_[kClockCount];
  std::vector<Observer> observers_[kClockCount];
  std::vector<Action> watchers_;
  std::priority_queue<Timed, std::vector<Timed>, std::greater<Timed>> timed_;
  uint64_t order_ = 0;
  uint64_t now_ = 0;
  uint64_t edge_count_[kClockCount] = {};
};

// seeded generator
class Random {
 public:
  explicit Random(uint64_t seed = 1) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state_ ^= state_ << 13;
    state_ ^= state_ >> 7;
    state_ ^= state_ << 17;
    return state_;
  }
  uint32_t below(uint32_t count) { return count ? uint32_t(next() % count) : 0; }
  bool chance(double probability) { return (next() >> 11) * (1.0 / 9007199254740992.0) < probability; }

 private:
  uint64_t state_;
};

}  // namespace tb
