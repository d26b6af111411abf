// Top-level bench and test session

#include "bench.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace tb {

namespace {

constexpr uint64_t kMicro = 1000 * kFemtoPerNano;
constexpr uint64_t kUsbReleaseFs = 4800 * kFemtoPerNano;

}  // namespace

Bench::Bench(const BenchOptions& bench_options)
    : options(bench_options),
      device(options.chip ? make_chip_device(options.seed, log, kPowerOnResetFs)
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
  sim.set_clock(kCapture, Clock("clk_mem_capture", 8000, options.osc_ppm, options.capture_phase_ps));
  sim.set_clock(kUsb, Clock("clk_usb", 10000, options.usb_ppm, options.usb_phase_ps));

  for (int ch = 0; ch < 2; ++ch) {
    sdram[ch].reset(new SdramModel(ch ? "B" : "A", pins.sdram[ch], log, options.timing,
                                   options.seed * 2 + uint64_t(ch),
                                   [this](uint64_t time, std::function<void()> action) {
                                     sim.at(time, std::move(action));
                                   }));
    sdram[ch]->trace_commands(options.trace_sdram);
    SdramModel* model = sdram[ch].get();
    sim.on_rising(kCapture, [this, model] { model->before_edge(sim.now()); },
                  [this, model] { model->after_edge(sim.now()); });
  }
  sim.on_rising(kUsb, [this] { bridge.before_edge(sim.now()); },
                [this] { bridge.after_edge(sim.now()); });
  sim.every(options.host.tick_fs, [this] { host.tick(sim.now()); });
  sim.on_rising(kOsc, {}, [this] { led_sample(); });

  // Hold the board reset for 0.5 us as a power-on reset, and lock the PLL after 1 us.
  pins.pll_locked = 0;
  pins.button_reset_n = 0;
  sim.at(kPowerOnResetFs, [this] { pins.button_reset_n = 1; });
  sim.at(kMicro, [this] { pins.pll_locked = 1; });
  sim.settle();

  // The usb domain leaves reset only after 32 regular changes of bit 4 of the clk_usb counter,
  // 4.96 us at least, so the bridge must see no transfer before that.
  hold_usb_reset(kUsbReleaseFs);

  char text[200];
  std::snprintf(text, sizeof text,
                "bench: %s, clk_osc %+.0f ppm, clk_usb %+.0f ppm, capture phase %llu ps, seed %llu",
                device->name().c_str(), options.osc_ppm, options.usb_ppm,
                (unsigned long long)options.capture_phase_ps, (unsigned long long)options.seed);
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

void Bench::drop_lock() {
  note("bench: PLL lock lost");
  pins.pll_locked = 0;
  for (auto& model : sdram) model->expect_reinit();
  if (watching_)
    sim.at(sim.now() + kLineStopFs, [this] {
      if (pins.pll_locked) return;
      for (auto& model : sdram) model->forbid_commands("the PLL is unlocked");
    });
  sim.settle();
  const uint64_t generation = ++usb_hold_;
  sim.at(sim.now() + kMicro, [this, generation] {
    if (generation == usb_hold_ && !pins.pll_locked) bridge.forbid_transfers(true);
  });
}

void Bench::restore_lock() {
  note("bench: PLL locked again");
  ++usb_hold_;
  bridge.forbid_transfers(false);
  pins.pll_locked = 1;
  sim.settle();
  if (watching_)
    for (auto& model : sdram) {
      model->allow_commands();
      model->restart_powerup(sim.now());
    }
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
