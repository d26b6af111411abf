// Top-level bench and test session

#pragma once

#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "bridge.h"
#include "host.h"
#include "sdram.h"
#include "sim.h"
#include "smem_model.h"
#include "stub.h"

namespace tb {

struct BenchOptions {
  bool chip = false;
  uint64_t seed = 1;
  double osc_ppm = 0;
  double usb_ppm = 0;
  uint64_t usb_phase_ps = 0;
  uint64_t capture_phase_ps = 3500;
  SdramTiming timing;
  BridgeConfig bridge;
  HostConfig host;
  StubChip::Options stub;
  bool trace_sdram = false;
  bool quiet = false;
  std::string plant;
};

// RTL assertions that fail before power_on_fs, while the reset tree is still settling from
// random initial values, are noted and not counted.
std::unique_ptr<Device> make_chip_device(uint64_t seed, Log& log, uint64_t power_on_fs);
constexpr uint64_t kPowerOnResetFs = 500 * kFemtoPerNano;
bool chip_available();

class Bench {
 public:
  explicit Bench(const BenchOptions& options);
  ~Bench();

  void pull_cable();
  void plug_cable(uint64_t host_delay_fs = 1000 * kFemtoPerNano);
  void drop_lock();
  void restore_lock();
  // report any bridge transfer for a while
  void hold_usb_reset(uint64_t duration_fs);
  uint64_t now() const { return sim.now(); }
  void note(const std::string& text) { log.note(sim.now(), text); }

  // LED changes, sampled at every clk_osc edge
  struct LedChange {
    uint64_t time;
    int bit;
    bool lit;
  };
  const std::vector<LedChange>& led_changes() const { return led_changes_; }
  // first change of one LED to a level at or after a time, 0 if none
  uint64_t led_change_from(int bit, bool lit, uint64_t from_fs) const;

  // Check at the pins that nothing moves while a domain is in reset, as the LEDs show it: no
  // bridge transfer while the core or the usb domain is in reset, no ACTIVE while the core is.
  void watch_resets();

  BenchOptions options;
  Log log;
  Pins pins;
  std::unique_ptr<Device> device;
  Sim sim;
  std::unique_ptr<SdramModel> sdram[2];
  BridgeModel bridge;
  Host host;

 private:
  void led_sample();
  void reset_window_closed(int bit, uint64_t from_fs, uint64_t to_fs);

  uint64_t usb_hold_ = 0;
  uint8_t led_ = 0;
  bool led_seen_ = false;
  bool watching_ = false;
  uint64_t led_fall_[8] = {};
  std::vector<LedChange> led_changes_;
};

// LED bits
constexpr int kLedOscRunning = 0, kLedPllStable = 1, kLedCoreRunning = 2, kLedUsbAlive = 3,
              kLedChannelA = 4, kLedChannelB = 5;
// Time allowed after an LED shows a reset for the logic behind a port to stop: a bridge
// transfer, or the line already started on an SDRAM channel.
constexpr uint64_t kBridgeStopFs = 100 * kFemtoPerNano, kLineStopFs = 250 * kFemtoPerNano;



struct TestIndex {
  std::string name;
  smem::Index index;
};

struct TestRead {
  smem::Bases bases;
  smem::ReadRecord expected;
  uint64_t steps = 0;
};

// Sequential steps on the bench. Every wait has a time-out, and a time-out is an error.
class Session {
 public:
  explicit Session(Bench& bench) : bench_(bench) {}

  bool wait(const std::function<bool()>& done, uint64_t timeout_fs, const std::string& what);
  bool registers(const std::vector<smem::RegisterAccess>& accesses, std::vector<uint32_t>* values = nullptr,
                 bool clears_reset = false);
  bool write(uint16_t address, uint32_t value);
  bool read(uint16_t address, uint32_t& value);
  bool bring_up();
  // Without index frames the SDRAM models are loaded directly and only registers use the link.
  bool load_index(const TestIndex& index, bool index_frames, bool expect_failure = false,
                  const std::function<void()>& mid_load = {});
  size_t add_reads(const std::vector<TestRead>& reads);
  bool run_reads(size_t first, size_t count, uint64_t timeout_fs);
  bool finish_reads(uint64_t timeout_fs);
  bool recover();
  void fail(const std::string& why);
  bool passed() const { return !failed_ && bench_.log.errors() == 0; }

 private:
  Bench& bench_;
  const TestIndex* index_ = nullptr;
  bool index_frames_ = true;
  bool failed_ = false;
};

std::vector<TestRead> expected_reads(const TestIndex& index, const std::vector<smem::Bases>& reads,
                                     const std::unordered_set<uint32_t>& bad_lines = {},
                                     smem::SearchStats* stats = nullptr);

// Figures of the head read (the oldest without a record) and the upstream link, from the times
// at which frames left the bridge and records came back. A read does some of its steps before it
// becomes the head, so its time as head over its steps is a lower bound of its step time there.
struct HeadFigures {
  struct Read {
    size_t id = 0;
    uint64_t steps = 0;
    uint64_t head_fs = 0;
    double ns_per_step() const { return steps ? double(head_fs) / 1e6 / double(steps) : 0; }
  };
  std::vector<Read> slowest;
  Read slowest_step;
  size_t long_heads = 0;
  uint64_t long_head_fs = 0;
  uint32_t held_matches = 0;
  size_t held_behind = 0;
};
HeadFigures head_figures(const Host& host, size_t first, const std::vector<TestRead>& reads);
void print_head_figures(Bench& bench, size_t first, const std::vector<TestRead>& reads, uint64_t start_fs,
                        const std::string& label);

}  // namespace tb
