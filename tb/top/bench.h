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

// Phase step rules of the PLL's dynamic phase port. These bench figures stand for the ECP5
// sysCLOCK PLL/DLL Design and Usage Guide's requirements and the settling time of the phase
// sequencer.
constexpr uint64_t kStepSelectSetupFs = 40 * kFemtoPerNano;    // phase_channel, phase_later before a pulse
constexpr uint64_t kStepPulseFs = 80 * kFemtoPerNano;          // shortest phase_step pulse
constexpr uint64_t kStepSpacingFs = 1000 * kFemtoPerNano;      // end of a pulse to the next
constexpr uint64_t kStepInhibitBeforeFs = 40 * kFemtoPerNano;  // COMMAND INHIBIT before a pulse
constexpr uint64_t kStepInhibitAfterFs = 1000 * kFemtoPerNano; // and after its end
constexpr uint64_t kPllResetPulseFs = 1000 * kFemtoPerNano;    // shortest pll_reset pulse
constexpr uint64_t kPllLockFs = 5000 * kFemtoPerNano;          // pll_reset end to lock
constexpr uint64_t kPhaseStepFs = 250 * kFemtoPerPico;         // one eighth of the 2 ns VCO period

struct PhaseStepRules {
  uint64_t select_setup_fs = kStepSelectSetupFs;
  uint64_t pulse_fs = kStepPulseFs;
  uint64_t spacing_fs = kStepSpacingFs;
  uint64_t inhibit_before_fs = kStepInhibitBeforeFs;
  uint64_t inhibit_after_fs = kStepInhibitAfterFs;
  uint64_t reset_pulse_fs = kPllResetPulseFs;
  uint64_t lock_fs = kPllLockFs;
};

struct BenchOptions {
  bool chip = false;
  uint64_t seed = 1;
  double osc_ppm = 0;
  double usb_ppm = 0;
  uint64_t usb_phase_ps = 0;
  // static phase of both forwarded clocks behind clk_mem, where pll_reset returns them
  uint64_t capture_phase_ps = 3500;
  // board round trip of each channel's read data
  uint64_t round_trip_ps[2] = {4690, 4690};
  PhaseStepRules steps;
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
  // around a device of the caller's, such as a scripted one
  Bench(const BenchOptions& options, std::unique_ptr<Device> device);
  ~Bench();

  void pull_cable();
  void plug_cable(uint64_t host_delay_fs = 1000 * kFemtoPerNano);
  // A lock restored while the PLL is in reset or locking waits for the PLL.
  void drop_lock();
  void restore_lock();

  // Hold the board reset button low from now for a time. The SDRAM models then expect a full
  // power-up wait and initialization from the release, and with the reset checks on they forbid
  // commands from the third clk_mem edge of the press until the release.
  void press_button(uint64_t duration_fs);

  // PLL phase of each forwarded clock, P steps of 0.25 ns behind clk_mem
  int phase_steps(int channel) const { return phase_[channel]; }
  int static_phase_steps() const { return static_phase_; }
  uint64_t steps_taken(int channel) const { return steps_taken_[channel]; }
  // end of every phase step pulse of a channel
  const std::vector<uint64_t>& step_ends(int channel) const { return step_ends_[channel]; }
  uint64_t pll_resets() const { return pll_resets_; }
  void set_round_trip(int channel, uint64_t round_trip_ps);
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
  void lose_lock(const std::string& why);
  void regain_lock();
  void watch_phase_port();
  void step_error(const std::string& text);

  uint64_t usb_hold_ = 0;
  uint8_t led_ = 0;
  bool led_seen_ = false;
  bool watching_ = false;
  uint64_t led_fall_[8] = {};
  std::vector<LedChange> led_changes_;

  // PLL and its phase port
  bool lock_wanted_ = false;
  bool pll_in_reset_ = false;
  uint64_t relock_fs_ = 0;
  uint64_t pll_reset_rise_fs_ = 0;
  uint64_t pll_resets_ = 0;
  int static_phase_ = 14;
  int phase_[2] = {14, 14};
  int pending_steps_[2] = {0, 0};
  uint64_t steps_taken_[2] = {0, 0};
  std::vector<uint64_t> step_ends_[2];
  struct PortLevels {
    uint8_t channel = 0, later = 0, step = 0, reset = 0, cs_n[2] = {1, 1};
    bool operator==(const PortLevels& other) const {
      return channel == other.channel && later == other.later && step == other.step && reset == other.reset &&
             cs_n[0] == other.cs_n[0] && cs_n[1] == other.cs_n[1];
    }
  };
  PortLevels port_;
  bool port_seen_ = false;
  uint64_t select_changed_fs_ = 0;
  bool step_high_ = false;
  int step_channel_ = 0;
  bool step_later_ = false;
  uint64_t step_rise_fs_ = 0, step_fall_fs_ = 0;
  // time each channel's chip select last went high, and the end of its inhibit after a step
  uint64_t inhibit_since_[2] = {0, 0};
  bool inhibit_[2] = {true, true};
  uint64_t inhibit_until_[2] = {0, 0};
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

// What a channel's calibration registers read, with the bench's own PLL phase
struct CalibrationResult {
  uint32_t status_word = 0, error_mask = 0, phase = 0, read_delay = 0;
  uint32_t map[4] = {};
  CalibrationStatus status;
  CalibrationRange range;
  int bench_phase = 0;
  // setting before the sweep
  uint32_t phase_before = 0, read_delay_before = 0;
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

  // calibration registers of a channel, a write answered with its response
  bool calibration_write(int channel, uint16_t offset, uint32_t value, uint32_t& response);
  bool calibration_read(int channel, uint16_t offset, uint32_t& value);
  bool read_calibration(int channel, CalibrationResult& result);
  // Start a sweep and poll until busy clears. A refused start or a time-out fails, and so does
  // STATUS bit 8 clear or credit in an upstream header while the sweep is busy. during runs after
  // each poll that finds the sweep busy.
  bool calibrate(int channel, CalibrationResult& result, uint64_t timeout_fs = 20000 * kFemtoPerNano * 1000,
                 const std::function<void()>& during = {});
  // Start a sweep and return at once with the start's response
  bool start_calibration(int channel, uint32_t& response);
  bool wait_calibration(int channel, CalibrationResult& result, uint64_t timeout_fs,
                        const std::function<void()>& during = {});
  // The map must equal the expected one exactly, the chosen d must be the expected one and the
  // chosen P within a step of the middle of the run. The PLL and the registers must hold the
  // choice, or the setting from before when nothing passed.
  bool check_calibration(int channel, const CalibrationResult& result, const CalibrationExpectation& expected,
                         uint32_t error_mask = 0);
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
