// Top-level bench and test session

#include "bench.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace tb {

namespace {

constexpr uint64_t kMicro = 1000 * kFemtoPerNano;
constexpr uint64_t kUsbReleaseFs = 4800 * kFemtoPerNano;

// The sequencer announces a lock loss four clk_osc cycles before it asserts the mem resets, so a
// channel may go on issuing commands for that much longer after the lock drops.
constexpr uint64_t kLockLineStopFs = kLineStopFs + 4 * 40 * kFemtoPerNano;

// The button asserts the mem resets at once, and the SDRAM pins hold COMMAND INHIBIT from the
// second clk_mem edge after it. The third edge leaves room for the forwarded clock's lag.
constexpr uint64_t kButtonLineStopFs = 3 * 8 * kFemtoPerNano;

}  // namespace

Bench::Bench(const BenchOptions& bench_options)
    : Bench(bench_options, nullptr) {}

Bench::Bench(const BenchOptions& bench_options, std::unique_ptr<Device> own_device)
    : options(bench_options),
      device(own_device            ? std::move(own_device)
             : options.chip ? make_chip_device(options.seed, log, kPowerOnResetFs)
                            : std::unique_ptr<Device>(new StubChip(options.stub))),
      sim(*device, pins),
      bridge(pins, log, options.bridge),
      host(bridge, log, options.host) {
  log.quiet = options.quiet;
  if (const char* limit = std::getenv("TB_PRINT_ERRORS")) log.print_limit = std::strtoul(limit, nullptr, 10);

  // The PLL outputs follow the oscillator's offset. The bridge clock has its own crystal.
  sim.set_clock(kOsc, Clock("clk_osc", 40000, options.osc_ppm, 0));
  sim.set_clock(kCore, Clock("clk_core", 20000, options.osc_ppm, 0));
  sim.set_clock(kMem, Clock("clk_mem", 8000, options.osc_ppm, 0));
  sim.set_clock(kForwardA, Clock("clk_forward_a", 8000, options.osc_ppm, options.capture_phase_ps));
  sim.set_clock(kForwardB, Clock("clk_forward_b", 8000, options.osc_ppm, options.capture_phase_ps));
  sim.set_clock(kUsb, Clock("clk_usb", 10000, options.usb_ppm, options.usb_phase_ps));
  static_phase_ = int((options.capture_phase_ps + 125) / 250);
  phase_[0] = phase_[1] = static_phase_;

  // Each forwarded clock samples its channel's pins, and a phase step moves it at its next edge.
  for (int ch = 0; ch < 2; ++ch) {
    SdramTiming timing = options.timing;
    timing.round_trip_fs = options.round_trip_ps[ch] * kFemtoPerPico;
    sdram[ch].reset(new SdramModel(ch ? "B" : "A", pins.sdram[ch], log, timing, options.seed * 2 + uint64_t(ch),
                                   [this](uint64_t time, std::function<void()> action) {
                                     sim.at(time, std::move(action));
                                   }));
    sdram[ch]->trace_commands(options.trace_sdram);
    SdramModel* model = sdram[ch].get();
    const ClockId forward = ch ? kForwardB : kForwardA;
    sim.on_rising(forward, [this, model] { model->before_edge(sim.now()); },
                  [this, model, ch, forward] {
                    model->after_edge(sim.now());
                    if (!pending_steps_[ch]) return;
                    sim.clock(forward).shift(int64_t(pending_steps_[ch]) * int64_t(kPhaseStepFs), sim.now());
                    pending_steps_[ch] = 0;
                  });
  }
  sim.on_eval([this] {
    for (auto& model : sdram) model->watch_pins(sim.now());
    watch_phase_port();
  });
  sim.on_rising(kUsb, [this] { bridge.before_edge(sim.now()); },
                [this] { bridge.after_edge(sim.now()); });
  sim.every(options.host.tick_fs, [this] { host.tick(sim.now()); });
  sim.on_rising(kOsc, {}, [this] { led_sample(); });

  // Hold the board reset for 0.5 us as a power-on reset, and lock the PLL after 1 us.
  pins.pll_locked = 0;
  pins.button_reset_n = 0;
  sim.at(kPowerOnResetFs, [this] { pins.button_reset_n = 1; });
  sim.at(kMicro, [this] {
    lock_wanted_ = true;
    if (!pll_in_reset_ && sim.now() >= relock_fs_) pins.pll_locked = 1;
  });
  sim.settle();

  // The usb domain leaves reset only after 32 regular changes of bit 4 of the clk_usb counter,
  // 4.96 us at least, so the bridge must see no transfer before that.
  hold_usb_reset(kUsbReleaseFs);

  char text[240];
  std::snprintf(text, sizeof text,
                "bench: %s, clk_osc %+.0f ppm, clk_usb %+.0f ppm, static phase %llu ps (P %d), round trip A %llu ps, "
                "B %llu ps, seed %llu",
                device->name().c_str(), options.osc_ppm, options.usb_ppm,
                (unsigned long long)options.capture_phase_ps, static_phase_,
                (unsigned long long)options.round_trip_ps[0], (unsigned long long)options.round_trip_ps[1],
                (unsigned long long)options.seed);
  note(text);
}

Bench::~Bench() { device->finish(); }

void Bench::pull_cable() {
  sim.clock(kUsb).stop(sim.now());
  bridge.pull(sim.now());
  host.disconnect(sim.now());
  sim.settle();
}

void Bench::hold_usb_reset(uint64_t duration_fs) {
  bridge.forbid_transfers(true);
  const uint64_t generation = ++usb_hold_;
  sim.at(sim.now() + duration_fs, [this, generation] {
    if (generation == usb_hold_ && pins.pll_locked) bridge.forbid_transfers(false);
  });
}

void Bench::plug_cable(uint64_t host_delay_fs) {
  sim.clock(kUsb).start(sim.now());
  bridge.plug(sim.now());
  hold_usb_reset(kUsbReleaseFs);
  sim.at(sim.now() + host_delay_fs, [this] { host.reconnect(sim.now()); });
}

void Bench::press_button(uint64_t duration_fs) {
  note("bench: reset button pressed for " + format_time(duration_fs));
  pins.button_reset_n = 0;

  // The usb reset comes with the press, and the SDRAM contents are lost with the refresh.
  ++usb_hold_;
  bridge.forbid_transfers(true);
  for (auto& model : sdram) {
    model->expect_reinit();
    if (watching_) model->forbid_commands("the reset button is pressed", sim.now() + kButtonLineStopFs);
  }
  sim.settle();

  // release it
  sim.at(sim.now() + duration_fs, [this] {
    note("bench: reset button released");
    pins.button_reset_n = 1;
    for (auto& model : sdram) {
      model->restart_powerup(sim.now());
      if (watching_) model->allow_commands(sim.now());
    }
    hold_usb_reset(kUsbReleaseFs);
    sim.settle();
  });
}

void Bench::set_round_trip(int channel, uint64_t round_trip_ps) {
  sdram[channel]->set_round_trip(round_trip_ps * kFemtoPerPico);
  note(std::string("bench: channel ") + (channel ? "B" : "A") + " round trip now " + std::to_string(round_trip_ps) +
       " ps");
}

void Bench::drop_lock() {
  lock_wanted_ = false;
  lose_lock("PLL lock lost");
}

void Bench::restore_lock() {
  lock_wanted_ = true;
  if (pll_in_reset_ || sim.now() < relock_fs_) {
    note("bench: lock restored, the PLL locks once its own reset and lock time are over");
    return;
  }
  regain_lock();
}

void Bench::lose_lock(const std::string& why) {
  note("bench: " + why);
  pins.pll_locked = 0;
  for (auto& model : sdram) model->expect_reinit();
  if (watching_)
    sim.at(sim.now() + kLockLineStopFs, [this] {
      if (pins.pll_locked) return;
      for (auto& model : sdram) model->forbid_commands("the PLL is unlocked", sim.now());
    });
  sim.settle();
  const uint64_t generation = ++usb_hold_;
  sim.at(sim.now() + kMicro, [this, generation] {
    if (generation == usb_hold_ && !pins.pll_locked) bridge.forbid_transfers(true);
  });
}

void Bench::regain_lock() {
  note("bench: PLL locked again");
  ++usb_hold_;
  bridge.forbid_transfers(false);
  pins.pll_locked = 1;
  sim.settle();
  if (watching_)
    for (auto& model : sdram) {
      model->allow_commands(sim.now());
      model->restart_powerup(sim.now());
    }
}

// PLL phase port

void Bench::step_error(const std::string& text) { log.error(sim.now(), "pll", text); }

void Bench::watch_phase_port() {
  const uint64_t now = sim.now();
  const Pins& p = pins;
  PortLevels levels;
  levels.channel = p.phase_channel;
  levels.later = p.phase_later;
  levels.step = p.phase_step;
  levels.reset = p.pll_reset;
  levels.cs_n[0] = p.sdram[0].cs_n;
  levels.cs_n[1] = p.sdram[1].cs_n;
  if (port_seen_ && levels == port_) return;

  // The outputs hold random values until the power-on reset has settled.
  if (now < kPowerOnResetFs) return;
  if (!port_seen_) {
    port_seen_ = true;
    port_ = levels;
    select_changed_fs_ = now;
    for (int ch = 0; ch < 2; ++ch) {
      inhibit_[ch] = p.sdram[ch].cs_n;
      inhibit_since_[ch] = now;
    }
    return;
  }
  const PhaseStepRules& rules = options.steps;
  const char* names[2] = {"A", "B"};

  // select lines
  if (p.phase_channel != port_.channel || p.phase_later != port_.later) {
    if (step_high_) step_error("phase_channel or phase_later changed during a phase_step pulse");
    select_changed_fs_ = now;
  }

  // chip selects around a step
  for (int ch = 0; ch < 2; ++ch) {
    const bool inhibit = p.sdram[ch].cs_n;
    if (inhibit == inhibit_[ch]) continue;
    inhibit_[ch] = inhibit;
    if (inhibit) {
      inhibit_since_[ch] = now;
      continue;
    }
    if (step_high_ && step_channel_ == ch)
      step_error(std::string("channel ") + names[ch] + " command during its phase_step pulse");
    else if (now < inhibit_until_[ch])
      step_error(std::string("channel ") + names[ch] + " command " + format_time(now - step_fall_fs_) +
                 " after its phase step, before the " + format_time(rules.inhibit_after_fs) + " of COMMAND INHIBIT");
  }

  // start of a step
  if (p.phase_step && !step_high_) {
    step_high_ = true;
    step_rise_fs_ = now;
    step_channel_ = p.phase_channel & 1;
    step_later_ = p.phase_later;
    const std::string which = std::string("phase step on channel ") + names[step_channel_];
    if (now - select_changed_fs_ < rules.select_setup_fs)
      step_error(which + ": phase_channel or phase_later changed " + format_time(now - select_changed_fs_) +
                 " before the pulse, needs " + format_time(rules.select_setup_fs));
    if (step_fall_fs_ && now - step_fall_fs_ < rules.spacing_fs)
      step_error(which + ": " + format_time(now - step_fall_fs_) + " after the last pulse, needs " +
                 format_time(rules.spacing_fs));
    if (!inhibit_[step_channel_] || now - inhibit_since_[step_channel_] < rules.inhibit_before_fs)
      step_error(which + ": COMMAND INHIBIT for only " +
                 format_time(inhibit_[step_channel_] ? now - inhibit_since_[step_channel_] : 0) +
                 " before the pulse, needs " + format_time(rules.inhibit_before_fs));
  }

  // end of a step, which the PLL applies at the next edge of the output
  if (!p.phase_step && step_high_) {
    step_high_ = false;
    step_fall_fs_ = now;
    const int ch = step_channel_;
    if (now - step_rise_fs_ < rules.pulse_fs)
      step_error(std::string("phase step on channel ") + names[ch] + ": pulse of " + format_time(now - step_rise_fs_) +
                 ", needs " + format_time(rules.pulse_fs));
    const int delta = step_later_ ? 1 : -1;
    phase_[ch] += delta;
    pending_steps_[ch] += delta;
    ++steps_taken_[ch];
    step_ends_[ch].push_back(now);
    inhibit_until_[ch] = now + rules.inhibit_after_fs;
    if (options.trace_sdram)
      note(std::string("pll: channel ") + names[ch] + " phase step to P " + std::to_string(phase_[ch]));
  }

  // PLL reset, which returns both outputs to the static phase and unlocks the PLL
  if (p.pll_reset && !pll_in_reset_) {
    pll_in_reset_ = true;
    pll_reset_rise_fs_ = now;
    ++pll_resets_;
    for (int ch = 0; ch < 2; ++ch) {
      pending_steps_[ch] += static_phase_ - phase_[ch];
      phase_[ch] = static_phase_;
    }
    // The lock is dropped outside this evaluation, which must not evaluate the chip again.
    sim.at(now, [this] {
      if (pins.pll_locked) lose_lock("pll_reset, the PLL unlocks and returns to the static phase");
      else note("bench: pll_reset, the PLL returns to the static phase");
    });
  }
  if (!p.pll_reset && pll_in_reset_) {
    pll_in_reset_ = false;
    if (now - pll_reset_rise_fs_ < rules.reset_pulse_fs)
      step_error("pll_reset pulse of " + format_time(now - pll_reset_rise_fs_) + ", needs " +
                 format_time(rules.reset_pulse_fs));
    relock_fs_ = now + rules.lock_fs;
    sim.at(relock_fs_, [this] {
      if (lock_wanted_ && !pll_in_reset_ && sim.now() >= relock_fs_ && !pins.pll_locked) regain_lock();
    });
  }
  port_ = levels;
}

// LEDs and reset windows

void Bench::led_sample() {
  // The LEDs hold random values until the power-on reset has settled.
  if (sim.now() < kPowerOnResetFs) return;
  const uint8_t led = pins.led;
  if (!led_seen_) {
    led_seen_ = true;
    led_ = 0;
  }
  for (int bit = 0; bit < 8; ++bit) {
    const bool lit = led >> bit & 1;
    if (lit == bool(led_ >> bit & 1)) continue;
    led_changes_.push_back({sim.now(), bit, lit});
    if (!lit) led_fall_[bit] = sim.now();
    else if (watching_) reset_window_closed(bit, led_fall_[bit], sim.now());
  }
  led_ = led;
}

uint64_t Bench::led_change_from(int bit, bool lit, uint64_t from_fs) const {
  for (const LedChange& change : led_changes_)
    if (change.bit == bit && change.lit == lit && change.time >= from_fs) return change.time;
  return 0;
}

void Bench::watch_resets() { watching_ = true; }

void Bench::reset_window_closed(int bit, uint64_t from_fs, uint64_t to_fs) {
  // planted fault: the window is taken to open 20 us before the LED went out
  if (options.plant == "reset-window" && from_fs > 20 * kMicro) from_fs -= 20 * kMicro;

  // A transfer may start a cycle of clk_osc before the LED shows the end of the reset.
  const uint64_t led_lag = 40 * kFemtoPerNano;
  auto bridge_quiet = [&](const char* what) {
    const uint64_t first = from_fs + kBridgeStopFs, last = to_fs > led_lag ? to_fs - led_lag : 0;
    const size_t moved = bridge.transfers_between(first, last);
    if (moved)
      log.error(sim.now(), "reset", std::to_string(moved) + " bridge transfers while " + what + ", from " +
                                        format_time(from_fs) + " to " + format_time(to_fs) + ", the first at " +
                                        format_time(bridge.first_transfer_from(first)));
  };
  auto no_active = [&](int ch, uint64_t last, const char* what) {
    const std::vector<uint64_t>& active = sdram[ch]->command_times().active;
    auto found = std::lower_bound(active.begin(), active.end(), from_fs + kLineStopFs);
    if (found != active.end() && *found < last)
      log.error(sim.now(), "reset", std::string("ACTIVE on channel ") + (ch ? "B" : "A") + " at " +
                                        format_time(*found) + " while " + what + " (from " + format_time(from_fs) +
                                        ")");
  };

  switch (bit) {
    case kLedCoreRunning:
      bridge_quiet("the core was in reset");
      for (int ch = 0; ch < 2; ++ch) no_active(ch, to_fs, "the core was in reset");
      break;
    case kLedUsbAlive:
      bridge_quiet("the usb domain was in reset");
      break;
    case kLedChannelA:
    case kLedChannelB: {
      // A re-initialized channel may start a line once its mode register is loaded.
      const int ch = bit - kLedChannelA;
      const std::vector<uint64_t>& mode = sdram[ch]->command_times().mode;
      auto loaded = std::lower_bound(mode.begin(), mode.end(), from_fs);
      no_active(ch, loaded != mode.end() ? std::min(*loaded, to_fs) : to_fs, "the channel was not ready");
      break;
    }
    default:
      break;
  }
}

// Session

void Session::fail(const std::string& why) {
  failed_ = true;
  bench_.log.error(bench_.now(), "test", why);
}

bool Session::wait(const std::function<bool()>& done, uint64_t timeout_fs, const std::string& what) {
  if (bench_.sim.run_until(done, timeout_fs)) return true;
  fail("timed out after " + format_time(timeout_fs) + " waiting for " + what);
  return false;
}

bool Session::registers(const std::vector<smem::RegisterAccess>& accesses, std::vector<uint32_t>* values,
                        bool clears_reset) {
  Host& host = bench_.host;
  const int ticket = host.queue_registers(accesses, clears_reset);
  if (!wait([&] { return host.register_done(ticket); }, 400 * kMicro, "a register response"))
    return false;
  if (values) *values = host.register_values(ticket);
  return true;
}

bool Session::write(uint16_t address, uint32_t value) {
  return registers({{true, address, value}});
}

bool Session::read(uint16_t address, uint32_t& value) {
  std::vector<uint32_t> values;
  if (!registers({{false, address, 0}}, &values) || values.size() != 1) return false;
  value = values[0];
  return true;
}

bool Session::bring_up() {
  bench_.note("session: waiting for the link");
  uint32_t id = 0;
  if (!read(kRegId, id)) return false;
  if (id != smem::kDeviceId) {
    char text[80];
    std::snprintf(text, sizeof text, "ID register reads 0x%08x", id);
    fail(text);
    return false;
  }
  if (!registers({{true, kRegControl, kControlClearResetFlag}}, nullptr, true)) return false;
  bench_.note("session: link up, ID correct, reset flag cleared");
  return true;
}

bool Session::load_index(const TestIndex& test_index, bool index_frames, bool expect_failure,
                         const std::function<void()>& mid_load) {
  index_ = &test_index;
  index_frames_ = index_frames;
  const smem::Index& index = test_index.index;
  const smem::IndexRegisters& r = index.registers;
  bench_.note("session: loading index " + test_index.name + " (" + std::to_string(index.lines.size()) +
              " lines" + (index_frames ? ", INDEX frames)" : ", SDRAM loaded directly)"));
  // A core reset in the middle ends the load early, and recover() starts it again.
  Host& host = bench_.host;
  auto interrupted = [&] {
    if (!host.reset_pending()) return false;
    bench_.note("session: index load interrupted by a core reset");
    return true;
  };

  // wait for both channels
  uint32_t status = 0;
  for (int poll = 0; poll < 400; ++poll) {
    if (!read(kRegStatus, status)) return false;
    if (interrupted()) return true;
    if ((status & (kStatusChannelA | kStatusChannelB)) == (kStatusChannelA | kStatusChannelB)) break;
    bench_.sim.run_for(2 * kMicro);
  }
  if ((status & (kStatusChannelA | kStatusChannelB)) != (kStatusChannelA | kStatusChannelB)) {
    fail("channels not ready after 800 us");
    return false;
  }

  if (!index_frames)
    for (auto& model : bench_.sdram)
      for (uint32_t x = 0; x < index.lines.size(); ++x) model->load_line(x, index.lines[x]);

  if (!registers({{true, kRegLoadNumber, r.load_number},
                  {true, kRegBwtLength, r.bwt_length},
                  {true, kRegSentinel, r.sentinel},
                  {true, uint16_t(kRegCount0 + 0), r.count[0]},
                  {true, uint16_t(kRegCount0 + 1), r.count[1]},
                  {true, uint16_t(kRegCount0 + 2), r.count[2]},
                  {true, uint16_t(kRegCount0 + 3), r.count[3]},
                  {true, kRegIndexControl, 1}}))
    return false;
  if (interrupted()) return true;
  if (index_frames) {
    host.queue_index(&index.lines);
    const uint64_t timeout = (1000 + index.lines.size() * 20) * kMicro;
    if (mid_load) {
      const size_t half = index.lines.size() / 2;
      if (!wait([&] { return host.index_lines_packed() >= half && host.device_ack() >= 2; },
                timeout, "half the index frames"))
        return false;
      mid_load();
    }
    if (!wait([&] { return host.index_sent() || host.reset_pending(); }, timeout,
              "the index frames to be acknowledged"))
      return false;
    if (interrupted()) return true;
  }
  if (!write(kRegIndexControl, 2)) return false;

  for (int poll = 0; poll < 500; ++poll) {
    if (!read(kRegStatus, status)) return false;
    if (interrupted()) return true;
    if (status & (kStatusIndexValid | kStatusLoadFailed)) break;
    bench_.sim.run_for(2 * kMicro);
  }
  const bool valid = status & kStatusIndexValid;
  const bool failed = status & kStatusLoadFailed;
  if (!valid && !failed) {
    fail("index load neither finished nor failed");
    return false;
  }
  if (failed != expect_failure) {
    fail(std::string("index load ") + (failed ? "failed" : "succeeded") + " against expectation");
    return false;
  }
  bench_.note(std::string("session: index ") + (valid ? "valid" : "load failed, as expected"));

  // check what the loader wrote
  if (valid && index_frames)
    for (int ch = 0; ch < 2; ++ch) {
      size_t wrong = 0;
      for (uint32_t x = 0; x < index.lines.size(); ++x) {
        const std::array<uint32_t, 16> stored = bench_.sdram[ch]->peek_line(x).columns();
        const std::array<uint32_t, 16> loaded = index.lines[x].columns();
        if (stored == loaded) continue;
        if (++wrong > 3) continue;
        int column = 0;
        while (stored[column] == loaded[column]) ++column;
        char text[160];
        std::snprintf(text, sizeof text, "channel %c holds line %u wrong after the load, column %d is 0x%08x, not 0x%08x",
                      ch ? 'B' : 'A', x, column, stored[column], loaded[column]);
        fail(text);
      }
      if (wrong > 3) fail(std::to_string(wrong) + " lines of channel " + (ch ? "B" : "A") + " are wrong in all");
    }
  return true;
}

size_t Session::add_reads(const std::vector<TestRead>& reads) {
  size_t first = bench_.host.reads();
  for (const TestRead& read : reads) bench_.host.add_read(read.bases, read.expected);
  return first;
}

bool Session::recover() {
  Host& host = bench_.host;
  if (!index_) {
    fail("core reset before any index was loaded");
    return false;
  }

  // start again for every reset that arrives meanwhile
  while (host.reset_pending()) {
    host.reset_handled();
    bench_.note("session: recovering from a core reset");
    if (!registers({{true, kRegControl, kControlClearResetFlag}}, nullptr, true)) return false;
    if (host.reset_pending()) continue;
    if (!load_index(*index_, index_frames_)) return false;
  }
  return true;
}

bool Session::finish_reads(uint64_t timeout_fs) {
  Host& host = bench_.host;
  const uint64_t deadline = bench_.now() + timeout_fs;
  size_t reported = host.records_done();
  while (!host.all_records()) {
    if (bench_.now() >= deadline) {
      fail("timed out with " + std::to_string(host.reads() - host.records_done()) + " of " +
           std::to_string(host.reads()) + " records missing");
      return false;
    }
    bench_.sim.run_until([&] { return host.all_records() || host.reset_pending() ||
                                      host.records_done() >= reported + 64; },
                         deadline - bench_.now());
    if (host.records_done() >= reported + 64) {
      reported = host.records_done();
      bench_.note("session: " + std::to_string(reported) + " of " + std::to_string(host.reads()) +
                  " records");
    }
    if (host.reset_pending() && !recover()) return false;
  }
  bench_.note("session: all " + std::to_string(host.reads()) + " records in");
  return true;
}

bool Session::run_reads(size_t first, size_t count, uint64_t timeout_fs) {
  bench_.host.queue_reads(first, count);
  return finish_reads(timeout_fs);
}

// Calibration

namespace {

const char* channel_letter(int channel) { return channel ? "B" : "A"; }

std::string hex_word(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

}  // namespace

bool Session::calibration_write(int channel, uint16_t offset, uint32_t value, uint32_t& response) {
  std::vector<uint32_t> values;
  if (!registers({{true, uint16_t(kRegCalibration[channel] + offset), value}}, &values) || values.size() != 1)
    return false;
  response = values[0];
  return true;
}

bool Session::calibration_read(int channel, uint16_t offset, uint32_t& value) {
  return read(uint16_t(kRegCalibration[channel] + offset), value);
}

bool Session::read_calibration(int channel, CalibrationResult& result) {
  const uint16_t base = kRegCalibration[channel];
  std::vector<uint32_t> values;
  if (!registers({{false, uint16_t(base + kCalStatus), 0},
                  {false, uint16_t(base + kCalErrorMask), 0},
                  {false, uint16_t(base + kCalPhase), 0},
                  {false, uint16_t(base + kCalReadDelay), 0},
                  {false, uint16_t(base + kCalRange), 0},
                  {false, uint16_t(base + kCalMap0 + 0), 0},
                  {false, uint16_t(base + kCalMap0 + 1), 0},
                  {false, uint16_t(base + kCalMap0 + 2), 0},
                  {false, uint16_t(base + kCalMap0 + 3), 0}},
                 &values) ||
      values.size() != 9)
    return false;
  result.status_word = values[0];
  result.status = CalibrationStatus::from_word(values[0]);
  result.error_mask = values[1];
  result.phase = values[2];
  result.read_delay = values[3];
  result.range = CalibrationRange::from_word(values[4]);
  for (int k = 0; k < 4; ++k) result.map[k] = values[size_t(5 + k)];
  result.bench_phase = bench_.phase_steps(channel);
  return true;
}

bool Session::start_calibration(int channel, uint32_t& response) {
  bench_.note(std::string("session: calibration start on channel ") + channel_letter(channel));
  return calibration_write(channel, kCalStart, 1, response);
}

bool Session::wait_calibration(int channel, CalibrationResult& result, uint64_t timeout_fs,
                               const std::function<void()>& during) {
  Host& host = bench_.host;
  const uint16_t base = kRegCalibration[channel];
  const uint64_t start = bench_.now(), deadline = start + timeout_fs;
  const uint64_t credited = host.counts().credited_headers;
  uint64_t credited_busy = credited;
  int polls = 0;
  for (;;) {
    if (bench_.now() >= deadline) {
      fail(std::string("calibration of channel ") + channel_letter(channel) + " still busy after " +
           format_time(timeout_fs));
      return false;
    }
    bench_.sim.run_for(20 * kFemtoPerNano * 1000);

    // STATUS is read first, so bit 8 must be set if the sweep is still busy after it. Headers that
    // arrived before the poll was sent were built while the sweep was busy.
    const uint64_t credited_before = host.counts().credited_headers;
    std::vector<uint32_t> values;
    if (!registers({{false, kRegStatus, 0}, {false, uint16_t(base + kCalStatus), 0}}, &values) || values.size() != 2)
      return false;
    ++polls;
    if (!(values[1] & kCalBusy)) break;
    credited_busy = credited_before;
    if (!(values[0] & kStatusCalibrating))
      fail(std::string("STATUS bit 8 clear while channel ") + channel_letter(channel) + " calibrates, STATUS " +
           hex_word(values[0]));
    if (during) during();
  }
  if (credited_busy != credited)
    fail(std::to_string(credited_busy - credited) + " upstream headers carried credit during the sweep");
  if (!read_calibration(channel, result)) return false;
  char text[200];
  std::snprintf(text, sizeof text,
                "session: channel %s calibration ended after %s (%d polls), CAL_STATUS 0x%08x, P %u, d %u, PLL at P %d",
                channel_letter(channel), format_time(bench_.now() - start).c_str(), polls, result.status_word,
                result.phase, result.read_delay, result.bench_phase);
  bench_.note(text);
  return true;
}

bool Session::calibrate(int channel, CalibrationResult& result, uint64_t timeout_fs,
                        const std::function<void()>& during) {
  uint32_t phase = 0, delay = 0, response = 0;
  if (!calibration_read(channel, kCalPhase, phase) || !calibration_read(channel, kCalReadDelay, delay)) return false;
  if (!start_calibration(channel, response)) return false;
  if (response != 1) {
    fail(std::string("calibration start on channel ") + channel_letter(channel) + " answered " + hex_word(response));
    return false;
  }
  if (!wait_calibration(channel, result, timeout_fs, during)) return false;
  result.phase_before = phase;
  result.read_delay_before = delay;
  return true;
}

bool Session::check_calibration(int channel, const CalibrationResult& result,
                                const CalibrationExpectation& expected, uint32_t error_mask) {
  const std::string name = std::string("channel ") + channel_letter(channel) + " calibration: ";
  const size_t errors = bench_.log.errors();
  const CalibrationStatus& status = result.status;
  uint32_t want[4];
  for (int k = 0; k < 4; ++k) want[k] = expected.map_word(k);
  bool map_equal = true;
  for (int k = 0; k < 4; ++k) map_equal = map_equal && result.map[k] == want[k];
  if (bench_.options.plant == "cal-map") {
    bench_.note("test: planted a flipped bit in the expected map");
    want[0] ^= 1;
    map_equal = map_equal && result.map[0] == want[0];
  }
  if (!map_equal) {
    fail(name + "pass map differs from the window of the round trip");
    if (!bench_.log.quiet)
      std::printf("  chip map:\n%s  expected map:\n%s", calibration_map_text(expected.range, result.map).c_str(),
                  calibration_map_text(expected.range, want).c_str());
  }
  if (status.busy || !status.done) fail(name + "CAL_STATUS " + hex_word(result.status_word) + " is not done");
  if (status.aborted) fail(name + "aborted");
  if (result.error_mask != error_mask)
    fail(name + "CAL_ERROR_MASK " + hex_word(result.error_mask) + ", expected " + hex_word(error_mask));
  if (status.failed != expected.failed)
    fail(name + (status.failed ? "failed where a point passes" : "did not fail where no point passes"));

  // the setting in force
  int phase = int(result.phase_before), delay = int(result.read_delay_before);
  if (!expected.failed && !status.failed) {
    phase = status.phase;
    delay = status.delay;
    if (status.delay != expected.delay)
      fail(name + "chose d " + std::to_string(status.delay) + ", expected " + std::to_string(expected.delay));
    if (std::abs(2 * status.phase - (expected.first + expected.last)) > 2)
      fail(name + "chose P " + std::to_string(status.phase) + ", more than a step from the middle of P " +
           std::to_string(expected.first) + " to " + std::to_string(expected.last));
    if (status.width != expected.width)
      fail(name + "run width " + std::to_string(status.width) + ", expected " + std::to_string(expected.width));
    if (status.cut != expected.cut)
      fail(name + "cut flag " + (status.cut ? "set" : "clear") + ", expected " + (expected.cut ? "set" : "clear"));
  }
  if (int(result.phase) != phase || int(result.read_delay) != delay)
    fail(name + "PHASE " + std::to_string(result.phase) + " and READ_DELAY " + std::to_string(result.read_delay) +
         ", expected " + std::to_string(phase) + " and " + std::to_string(delay));
  if (result.bench_phase != phase)
    fail(name + "the PLL is at P " + std::to_string(result.bench_phase) + ", the setting is P " + std::to_string(phase));

  // the test lines hold the pattern
  if (!bench_.sdram[channel]->stuck_mask()) {
    const std::array<uint32_t, 64> pattern = calibration_pattern();
    for (uint32_t k = 0; k < 4; ++k) {
      const std::array<uint32_t, 16> stored = bench_.sdram[channel]->peek_line(kCalibrationLine + k).columns();
      for (int column = 0; column < 16; ++column)
        if (stored[size_t(column)] != pattern[16 * k + uint32_t(column)]) {
          fail(name + "test line " + std::to_string(kCalibrationLine + k) + " column " + std::to_string(column) +
               " holds " + hex_word(stored[size_t(column)]) + ", not " + hex_word(pattern[16 * k + uint32_t(column)]));
          break;
        }
    }
  }

  char text[240];
  std::snprintf(text, sizeof text,
                "  channel %s: %s, chose P %d d %d width %d%s (expected P %d to %d, d %d, %s), PLL at P %d, %s\n",
                channel_letter(channel), status.failed ? "failed" : "done", status.phase, status.delay, status.width,
                status.cut ? " cut" : "", expected.first, expected.last, expected.delay,
                expected.failed ? "none passes" : expected.cut ? "cut" : "not cut", result.bench_phase,
                bench_.log.errors() == errors ? "as expected" : "WRONG");
  std::printf("%s", text);
  return bench_.log.errors() == errors;
}

// Head read and upstream link

HeadFigures head_figures(const Host& host, size_t first, const std::vector<TestRead>& reads) {
  HeadFigures figures;
  std::vector<HeadFigures::Read> all;
  uint64_t previous = 0;
  for (size_t i = 0; i < reads.size(); ++i) {
    const Host::ReadTimes times = host.read_times(first + i);
    HeadFigures::Read read;
    read.id = i;
    read.steps = reads[i].steps;
    const uint64_t head_from = std::max(times.taken_fs, previous);
    read.head_fs = times.record_fs > head_from ? times.record_fs - head_from : 0;
    previous = std::max(previous, times.record_fs);
    all.push_back(read);

    // count the reads that held the head for over a millisecond
    if (read.head_fs > 1000 * kMicro) {
      ++figures.long_heads;
      figures.long_head_fs += read.head_fs;
    }
    if (read.head_fs > 100 * kMicro && read.ns_per_step() > figures.slowest_step.ns_per_step())
      figures.slowest_step = read;
  }
  std::vector<HeadFigures::Read> sorted = all;
  std::sort(sorted.begin(), sorted.end(), [](const auto& a, const auto& b) { return a.head_fs > b.head_fs; });
  sorted.resize(std::min<size_t>(5, sorted.size()));
  figures.slowest = sorted;

  // Records that were held behind a head leave right after it, one result frame (256 words,
  // 2.6 to 5.1 us on the link) after another, so a burst with gaps under 8 us counts as held.
  const uint64_t burst_gap = 8000 * kFemtoPerNano;
  for (size_t i = 0; i + 1 < reads.size(); ++i) {
    uint32_t matches = 0;
    uint64_t last = host.read_times(first + i).record_fs;
    for (size_t j = i + 1; j < reads.size(); ++j) {
      const Host::ReadTimes times = host.read_times(first + j);
      if (times.record_fs > last + burst_gap) break;
      matches += times.matches;
      last = times.record_fs;
    }
    if (matches > figures.held_matches) {
      figures.held_matches = matches;
      figures.held_behind = i;
    }
  }
  return figures;
}

void print_head_figures(Bench& bench, size_t first, const std::vector<TestRead>& reads, uint64_t start_fs,
                        const std::string& label) {
  const HeadFigures figures = head_figures(bench.host, first, reads);
  const char* name = label.c_str();
  const uint64_t end = bench.host.last_record_fs();
  std::printf("  %s: %zu reads were the head for over 1 ms, %.1f ms of the %.1f ms run\n", name, figures.long_heads,
              double(figures.long_head_fs) / 1e12, double(end - start_fs) / 1e12);
  for (const HeadFigures::Read& read : figures.slowest)
    std::printf("  %s: read %zu of %llu steps was the head for %.1f us, at least %.0f ns a step\n", name, read.id,
                (unsigned long long)read.steps, double(read.head_fs) / 1e9, read.ns_per_step());
  std::printf("  %s: slowest step of a head read, at least %.0f ns (read %zu, %llu steps, head for %.1f us)\n", name,
              figures.slowest_step.ns_per_step(), figures.slowest_step.id,
              (unsigned long long)figures.slowest_step.steps, double(figures.slowest_step.head_fs) / 1e9);
  std::printf("  %s: %u matches left the chip in one burst after head read %zu\n", name, figures.held_matches,
              figures.held_behind);
  std::printf("  %s: upstream link %.1f MB/s over the run, %.1f MB/s in the busiest 100 us\n", name,
              bench.bridge.up_megabytes_per_second(start_fs, end),
              bench.bridge.peak_up_megabytes_per_second(start_fs, end, 100 * kMicro));
}

std::vector<TestRead> expected_reads(const TestIndex& test_index, const std::vector<smem::Bases>& reads,
                                     const std::unordered_set<uint32_t>& bad_lines,
                                     smem::SearchStats* stats) {
  smem::SearchOptions options;
  options.bad_lines = bad_lines;
  smem::Searcher searcher(test_index.index.registers, test_index.index.lines, options);
  std::vector<TestRead> out;
  for (const smem::Bases& read : reads) {
    smem::SearchStats own;
    const smem::ReadRecord record = searcher.search(0, read, &own);
    if (stats) *stats += own;
    out.push_back({read, record, own.steps});
  }
  return out;
}

}  // namespace tb
