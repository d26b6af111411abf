// Domain reset cases

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <random>

#include "tests_common.h"
#include "trace.h"

namespace tb {

namespace {

// The first bridge transfer after the core or the usb domain leaves reset, counted from the LED
// edge: one clk_osc cycle of LED lag, two clk_usb edges of reset synchronizer, the hold handshake
// of the async FIFOs (two synchronizers each way) and the PHY's flag and strobe registers.
constexpr uint64_t kFirstTransferFs = 300 * kFemtoPerNano;

// clk_mem cycles from the LOAD MODE REGISTER that ends a re-initialization to the first ACTIVE,
// for a request held at the channel's port and taken in the first cycle of ready
constexpr int64_t kFirstActiveCycles = 48;

// Time before a reset in which a word read at the pins shows that the reset met a reading PHY
constexpr uint64_t kReadingFs = 500 * kFemtoPerNano;

// Time before a press in which the bridge must have moved words both ways, and the lines tried
// for such a press
constexpr uint64_t kBusyFs = 1000 * kFemtoPerNano;
constexpr int kPressLines = 200;

size_t times_between(const std::vector<uint64_t>& times, uint64_t from_fs, uint64_t to_fs) {
  return size_t(std::lower_bound(times.begin(), times.end(), to_fs) -
                std::lower_bound(times.begin(), times.end(), from_fs));
}

int64_t cycles_between(uint64_t from_fs, uint64_t to_fs) { return int64_t((to_fs - from_fs) / (8 * kFemtoPerNano)); }

uint64_t first_at_or_after(const std::vector<uint64_t>& times, uint64_t from_fs) {
  auto found = std::lower_bound(times.begin(), times.end(), from_fs);
  return found == times.end() ? 0 : *found;
}

// Traffic for a press of the reset button: both channels busy with the cache off, and every
// trace source streaming so that the bridge is busy upstream as well.
const std::vector<smem::RegisterAccess> kButtonTraffic = {
    {true, kRegControl, kControlCacheDisable}, {true, kRegTraceMask, 0xFFF}, {true, kRegTraceControl, kTraceEnable}};

// Register frames that the link drops for their sequence number, sent behind a reset so that the
// PHY is reading when the reset begins
constexpr int kFillerFrames = 24;

void fill_bridge(Host& host) {
  const std::vector<smem::RegisterAccess> reads(kRegisterFrameAccesses, {false, kRegId, 0});
  const uint16_t seq = uint16_t(host.last_register_seq() + 0x4000);
  for (int frame = 0; frame < kFillerFrames; ++frame) host.send_register_frame(seq, reads);
}

// An ACTIVE this close before a press has its line in flight at the press: tRCD, CAS latency,
// the two bursts of the line and its capture, 24 clk_mem cycles in all
constexpr uint64_t kLineInFlightFs = 24 * 8 * kFemtoPerNano;

// A transfer may start a clk_osc cycle before an LED shows the end of a reset.
constexpr uint64_t kLedLagFs = 40 * kFemtoPerNano;

struct Press {
  uint64_t at_fs = 0, length_fs = 0;
};

// Press the reset button for 0.3 to 0.7 us at a random moment in the traffic: after a random
// wait of up to wait_fs, with register frames queued for the PHY to read, and 80 to 160 ns after
// an ACTIVE on one channel, while its line's words return.
bool press_in_traffic(Bench& bench, Session& session, std::mt19937_64& random, int channel, uint64_t wait_fs,
                      Press& press, bool both_ways = false) {
  auto between = [&](uint64_t low, uint64_t high) { return std::uniform_int_distribution<uint64_t>(low, high)(random); };
  auto busy = [&] {
    const uint64_t now = bench.now();
    return times_between(bench.bridge.read_times(), now - kBusyFs, now) != 0 &&
           times_between(bench.bridge.write_times(), now - kBusyFs, now) != 0;
  };
  bench.sim.run_for(between(0, wait_fs));
  fill_bridge(bench.host);
  bench.sim.run_for(between(500 * kFemtoPerNano, 2 * kMicro));

  // Land on a line, and with both_ways on one whose press finds the bridge busy in both
  // directions, because the upstream can rest for a microsecond at a time
  const std::vector<uint64_t>& active = bench.sdram[channel]->command_times().active;
  for (int line = 0; line < kPressLines; ++line) {
    const size_t seen = active.size();
    if (!session.wait([&] { return active.size() > seen; }, 100 * kMicro,
                      std::string("an ACTIVE on channel ") + (channel ? "B" : "A") + " to press the button on"))
      return false;
    bench.sim.run_for(between(80 * kFemtoPerNano, 160 * kFemtoPerNano));
    if (!both_ways || busy()) break;
  }

  press.at_fs = bench.now();
  press.length_fs = between(300 * kFemtoPerNano, 700 * kFemtoPerNano);
  bench.press_button(press.length_fs);
  return true;
}

// planted fault: the bridge shows neither room nor data for 2 us after a reset ends
void hold_bridge(Bench& bench) {
  bench.note("test: planted a 2 us bridge hold after the end of the reset");
  bench.bridge.hold_downstream(true);
  bench.bridge.hold_upstream(true);
  bench.sim.at(bench.now() + 2 * kMicro, [&bench] {
    bench.bridge.hold_downstream(false);
    bench.bridge.hold_upstream(false);
  });
}

// the later of the core and usb LEDs lighting after a time, or 0 while either is still out
uint64_t both_lit_from(const Bench& bench, uint64_t from_fs) {
  const uint64_t core = bench.led_change_from(kLedCoreRunning, true, from_fs);
  const uint64_t usb = bench.led_change_from(kLedUsbAlive, true, from_fs);
  return core && usb ? std::max(core, usb) : 0;
}

struct ResetStep {
  const char* name;
  int resets;
  int channel;
};

class ResetRun {
 public:
  ResetRun(const RunOptions& run, Bench& bench, Session& session)
      : bench_(bench), session_(session), late_(run.plant == "first-access") {}

  // Check the first transfer after an LED shows that a domain left reset.
  void first_transfer(const std::string& what, int led, uint64_t from_fs) {
    if (!session_.wait([&] { return bench_.led_change_from(led, true, from_fs) != 0; }, 2 * kMilli,
                       what + ": the LED to show the end of the reset"))
      return;
    const uint64_t rise = bench_.led_change_from(led, true, from_fs);
    if (late_) hold_bridge(bench_);
    if (!session_.wait([&] { return bench_.bridge.first_transfer_from(rise) != 0; }, 200 * kMicro,
                       what + ": a bridge transfer after the reset"))
      return;
    const uint64_t first = bench_.bridge.first_transfer_from(rise);
    std::printf("  %s: first bridge transfer %s after the LED\n", what.c_str(), format_time(first - rise).c_str());
    check(session_, first - rise <= kFirstTransferFs,
          what + ": first bridge transfer " + format_time(first - rise) + " after the end of the reset, limit " +
              format_time(kFirstTransferFs));
  }

  // Check the re-initialization sequence of a channel and the first ACTIVE after it.
  void first_active(const std::string& what, int channel, uint64_t from_fs, bool bounded) {
    const SdramModel::CommandTimes& times = bench_.sdram[channel]->command_times();
    const uint64_t fall = bench_.led_change_from(kLedChannelA + channel, false, from_fs);
    const uint64_t mode = first_at_or_after(times.mode, from_fs);
    check(session_, fall != 0, what + ": the channel's ready LED never fell");
    if (!check(session_, mode != 0, what + ": no LOAD MODE REGISTER after the reset")) return;
    const uint64_t active = first_at_or_after(times.active, mode);
    if (!check(session_, active != 0, what + ": no ACTIVE after the LOAD MODE REGISTER")) return;
    const uint64_t rise = bench_.led_change_from(kLedChannelA + channel, true, mode);
    const int64_t cycles = cycles_between(mode, active);
    std::printf("  %s: first ACTIVE %lld cycles after the LOAD MODE REGISTER, ready LED %s after it\n", what.c_str(),
                (long long)cycles, rise ? format_time(rise - mode).c_str() : "never");
    if (bounded)
      check(session_, cycles <= kFirstActiveCycles,
            what + ": first ACTIVE " + std::to_string(cycles) + " cycles after the LOAD MODE REGISTER, limit " +
                std::to_string(kFirstActiveCycles) + ", so no request was taken in the first cycle of ready");
  }

  // Keep traffic flowing until the channel has started a line after its re-initialization.
  bool traffic_after(int channel, uint64_t from_fs, const std::vector<TestRead>& reads) {
    for (int batch = 0; batch < 4; ++batch) {
      const SdramModel::CommandTimes& times = bench_.sdram[channel]->command_times();
      const uint64_t mode = first_at_or_after(times.mode, from_fs);
      if (mode && first_at_or_after(times.active, mode)) return true;
      queue(session_, bench_, reads);
      if (!session_.finish_reads(20 * kMilli)) return false;
    }
    return true;
  }

 private:
  Bench& bench_;
  Session& session_;
  bool late_;
};

bool run_reset_domains(const RunOptions& run) {
  BenchOptions options = bench_options(run);
  options.osc_ppm = 30;
  options.usb_ppm = -70;
  options.bridge.rxf_gap = 0.01;
  options.stub.reset_commands = run.plant == "reset-commands";
  Bench bench(options);
  Session session(bench);
  if (run.plant != "first-access" && run.plant != "reset-window" && run.plant != "reset-commands")
    plant(bench, run.plant);
  bench.watch_resets();
  ResetRun checks(run, bench, session);
  const CaseFiles files = load_case(run, "ci", 0x5C1401);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  Host& host = bench.host;

  // check the power-on
  if (!session.bring_up()) return false;
  const uint64_t core_up = bench.led_change_from(kLedCoreRunning, true, 0);
  const uint64_t usb_up = bench.led_change_from(kLedUsbAlive, true, 0);
  if (!check(session, core_up && usb_up, "the core and usb LEDs did not light after power-on")) return false;
  std::printf("  power-on: core out of reset at %s, usb at %s\n", format_time(core_up).c_str(),
              format_time(usb_up).c_str());
  checks.first_transfer("power-on", core_up > usb_up ? kLedCoreRunning : kLedUsbAlive, 0);
  if (!session.load_index(files.index, true)) return false;
  for (int ch = 0; ch < 2; ++ch)
    std::printf("  power-on: channel %c first ACTIVE %s after its LOAD MODE REGISTER\n", ch ? 'B' : 'A',
                format_time(bench.sdram[ch]->command_times().active.front() -
                            bench.sdram[ch]->command_times().mode.front())
                    .c_str());

  const ResetStep steps[] = {
      {"core soft reset", 1, -1},           {"channel A re-initialization", 0, 0},
      {"channel B re-initialization", 0, 1}, {"usb reset by cable loss", 0, -1},
      {"PLL lock loss", 1, -1},             {"reset button", 1, -1},
  };
  std::mt19937_64 random(run.seed);
  for (const ResetStep& step : steps) {
    const std::string name = step.name;
    const bool button = name == "reset button";
    const int resets = host.resets_seen();
    const int restarts = host.restarts_seen();

    // keep both channels busy with the cache off, then wait for 200 lines on each
    const std::vector<smem::RegisterAccess> cache_off = {{true, kRegControl, kControlCacheDisable}};
    if (!session.registers(button ? kButtonTraffic : cache_off)) return false;
    const uint64_t bursts[2] = {bench.sdram[0]->stats().reads, bench.sdram[1]->stats().reads};
    const size_t first = queue(session, bench, reads);
    if (!session.wait([&] { return bench.sdram[0]->stats().reads >= bursts[0] + 400 &&
                                   bench.sdram[1]->stats().reads >= bursts[1] + 400; },
                      10 * kMilli, "200 lines on each channel before the reset"))
      return false;
    if (step.channel >= 0 && run.plant == "first-access") {
      bench.note("test: planted an empty channel, the batch ends before the re-initialization");
      if (!session.finish_reads(20 * kMilli)) return false;
    }
    check(session, (step.channel >= 0 && run.plant == "first-access") || host.records_done() < host.reads(),
          name + " came after the batch had ended");
    bench.note("test: " + name + " with " + std::to_string(host.reads() - host.records_done()) +
               " reads unreported");
    const uint64_t start = bench.now();

    // apply the reset
    if (name == "core soft reset") {
      host.queue_registers({{true, kRegControl, kControlSoftReset}});
      if (!session.wait([&] { return bench.led_change_from(kLedCoreRunning, false, start) != 0; }, 100 * kMicro,
                        "the core LED to go out"))
        return false;
      // leave a frame waiting in the bridge, to be dropped for its old count
      host.send_resume(host.results_held());
    } else if (step.channel >= 0) {
      host.queue_registers({{true, kRegChannelControl, uint32_t(1 << step.channel)}});
    } else if (name == "usb reset by cable loss") {
      bench.pull_cable();
      bench.sim.run_for(10 * kMicro);
      bench.plug_cable();
    } else if (name == "PLL lock loss") {
      bench.drop_lock();
      bench.sim.run_for(5 * kMicro);
      bench.restore_lock();
      host.send_resume(host.results_held());
    } else {
      Press press;
      if (!press_in_traffic(bench, session, random, 1, 20 * kMicro, press, true)) return false;
      const size_t reads_before = times_between(bench.bridge.read_times(), press.at_fs - kBusyFs, press.at_fs);
      const size_t writes_before = times_between(bench.bridge.write_times(), press.at_fs - kBusyFs, press.at_fs);
      std::printf("  %s: pressed at %s for %s, the bridge read %zu and wrote %zu words in the %s before\n",
                  name.c_str(), format_time(press.at_fs).c_str(), format_time(press.length_fs).c_str(), reads_before,
                  writes_before, format_time(kBusyFs).c_str());
      check(session, reads_before && writes_before,
            name + ": the bridge was not busy both ways in the " + format_time(kBusyFs) + " before the press");
      if (!session.wait([&] { return both_lit_from(bench, press.at_fs) != 0; }, 2 * kMilli,
                        name + ": LEDs 2 and 3 to light again"))
        return false;
    }

    // time the first access after it
    if (name == "core soft reset") checks.first_transfer(name, kLedCoreRunning, start);
    if (name == "usb reset by cable loss") checks.first_transfer(name, kLedUsbAlive, start);
    if (name == "PLL lock loss") checks.first_transfer(name, kLedCoreRunning, start);
    if (button) {
      const bool core_last = both_lit_from(bench, start) == bench.led_change_from(kLedCoreRunning, true, start);
      checks.first_transfer(name, core_last ? kLedCoreRunning : kLedUsbAlive, start);
    }
    if (!session.finish_reads(20 * kMilli)) return false;
    if (step.channel >= 0) {
      if (run.plant == "first-access") {
        if (!session.wait([&] { return first_at_or_after(bench.sdram[step.channel]->command_times().mode, start); },
                          2 * kMilli, "the LOAD MODE REGISTER"))
          return false;
        bench.sim.run_for(20 * kMicro);
      }
      if (!checks.traffic_after(step.channel, start, reads)) return false;
      checks.first_active(name, step.channel, start, true);
      print_head_figures(bench, first, reads, start, name);
    }
    if (name == "PLL lock loss" || button)
      for (int ch = 0; ch < 2; ++ch) checks.first_active(name + ", channel " + (ch ? "B" : "A"), ch, start, false);

    // The button restarts the register stream, and the first frame after it is STATUS with flag bit
    // 3 set and a count of 0.
    check(session, host.restarts_seen() == restarts + (button ? 1 : 0),
          name + " restarted the register stream " + std::to_string(host.restarts_seen() - restarts) +
              " times, expected " + (button ? "once" : "never"));
    if (button && host.restarts_seen() > restarts) {
      const Host::Restart& restart = host.last_restart();
      std::printf("  %s: the host saw the restart at %s in a frame of type 0x%02x with flags 0x%02x\n",
                  name.c_str(), format_time(restart.time_fs).c_str(), restart.type, restart.flags);
      check(session, restart.type == smem::kFrameStatus && (restart.flags & kFlagResetSeen) &&
                         restart.flags >> kFlagResetCountShift == 0,
            name + ": the first frame after it was not STATUS with flag bit 3 set and a reset count of 0");
    }
    check(session, host.resets_seen() == resets + step.resets,
          name + " announced " + std::to_string(host.resets_seen() - resets) + " core resets, expected " +
              std::to_string(step.resets));
    std::printf("  %s: %s\n", step.name, session.passed() ? "pass" : "FAIL");
  }
  return session.passed();
}

// Causes of a channel reset, as smem_chip reports them
enum PortCause { kCauseReinit = 0, kCauseCore = 1, kCauseMem = 2 };

struct FirstTake {
  bool waiting;
  int cycles;
};

// What smem_chip reported at the channel ports. The RTL checks the ports itself and fails the run
// through an assertion, and these records show that the checked situations came up. Each channel
// also reports every FIFO word that it takes for a request that a reset has cancelled, by side:
// 0 request FIFO read and 1 response FIFO write on the mem side, 2 request FIFO write and 3
// response FIFO read on the core side.
struct PortReports {
  Bench* bench = nullptr;
  int refused[2][3] = {};
  std::vector<FirstTake> takes[2];
  int cancelled[2][4] = {};
};

PortReports port_reports;

const char* channel_name(int channel) { return channel ? "B" : "A"; }

int cancelled_words(int channel) {
  int total = 0;
  for (int side = 0; side < 4; ++side) total += port_reports.cancelled[channel][side];
  return total;
}

// Words read at the bridge pins around the core resets of one kind
struct BridgeTally {
  int resets = 0, reading = 0;
  size_t words_after = 0, most_after = 0;
};

// What the presses of the reset button met, and the bridge words taken after each began
struct ButtonTally {
  int presses = 0, reading = 0, writing = 0;
  int lines[2] = {}, waiting[2] = {};
  size_t words_after = 0;
};

class PortRun {
 public:
  PortRun(const RunOptions& run, Bench& bench, Session& session, const std::vector<TestRead>& reads)
      : bench_(bench), session_(session), reads_(reads), random_(run.seed), late_(run.plant == "first-access") {}

  BridgeTally soft_tally, lock_tally;
  ButtonTally button_tally;

  // each channel had a line in flight or a request waiting at a press, and the PHY was reading at one
  bool button_covered() const {
    const ButtonTally& tally = button_tally;
    return tally.reading > 0 && tally.lines[0] + tally.waiting[0] > 0 && tally.lines[1] + tally.waiting[1] > 0;
  }

  // Keep a batch running with the cache off, wait for 100 lines on each channel, and then wait a
  // random time of up to wait_fs, so that the next reset meets the requests at another point of
  // their pattern. The last reads of a batch can leave one channel without lines, so another batch
  // follows when one ends first.
  bool busy(uint64_t wait_fs) {
    std::uniform_int_distribution<uint64_t> pick(0, wait_fs);
    const uint64_t extra = pick(random_);
    if (bench_.host.all_records()) {
      if (!session_.write(kRegControl, kControlCacheDisable)) return false;
      queue(session_, bench_, reads_);
    }
    const uint64_t lines[2] = {bench_.sdram[0]->stats().reads, bench_.sdram[1]->stats().reads};
    auto enough = [&] { return bench_.sdram[0]->stats().reads >= lines[0] + 200 &&
                               bench_.sdram[1]->stats().reads >= lines[1] + 200; };
    for (int batch = 0; !enough(); ++batch) {
      if (batch == 4) return check(session_, false, "100 lines on each channel in four batches");
      if (batch > 0) queue(session_, bench_, reads_);
      if (!session_.wait([&] { return enough() || bench_.host.all_records(); }, 10 * kMilli,
                         "100 lines on each channel"))
        return false;
    }
    bench_.sim.run_for(extra);
    return true;
  }

  // Re-initialize one channel until a request waits at its port as the reset is asserted and one
  // is taken in the first cycle of ready.
  bool reinit(int channel) {
    const std::string name = std::string("channel ") + channel_name(channel) + " re-initialization";
    const int refused = port_reports.refused[channel][kCauseReinit];
    int attempt = 0;
    bool held = false, first = false;
    while (attempt < kAttempts && !(held && first)) {
      ++attempt;
      if (!busy(50 * kMicro)) return false;
      const uint64_t start = bench_.now();
      const size_t takes = port_reports.takes[channel].size();
      bench_.host.queue_registers({{true, kRegChannelControl, uint32_t(1 << channel)}});
      const int led = kLedChannelA + channel;
      if (!session_.wait([&] { const uint64_t fall = bench_.led_change_from(led, false, start);
                               return fall && bench_.led_change_from(led, true, fall); },
                         2 * kMilli, name + ": the ready LED to go out and light again"))
        return false;
      // The batch can end while the channel is down, so queue another one until a request comes.
      for (int batch = 0; port_reports.takes[channel].size() <= takes; ++batch) {
        if (batch == 4) return check(session_, false, name + ": a request taken after the reset in four batches");
        if (batch > 0) queue(session_, bench_, reads_);
        if (!session_.wait([&] { return port_reports.takes[channel].size() > takes || bench_.host.all_records(); },
                           20 * kMilli, name + ": a request taken after the reset"))
          return false;
      }
      const FirstTake& take = port_reports.takes[channel][takes];
      held = port_reports.refused[channel][kCauseReinit] > refused;
      if (take.waiting) first = true;
      std::printf("  %s, attempt %d: %s, first request taken %d cycles after ready rose%s\n", name.c_str(),
                  attempt, held ? "a request waited at the port" : "no request waiting yet", take.cycles,
                  take.waiting ? ", where it waited" : "");
    }
    check(session_, held, name + ": no request waited at the port as the reset was asserted in " +
                              std::to_string(attempt) + " attempts");
    check(session_, first, name + ": no request waited for ready to rise in " + std::to_string(attempt) +
                               " attempts");
    return session_.finish_reads(20 * kMilli);
  }

  // Reset the core, or lose the PLL lock, while a channel is being re-initialized with a request
  // waiting at its port, until that has happened on each channel. Read requests settle into a
  // fixed phase to clk_osc, at whose edges the sequencer asserts both resets, so in plain traffic
  // they may never meet a reset on one of the channels. A request that waits through the
  // re-initialization is still there when the reset comes.
  bool core(bool lock_loss, int channel) {
    const std::string name = std::string(lock_loss ? "PLL lock loss" : "core soft reset") + " on channel " +
                             channel_name(channel) + " re-initialization";
    const int cause = lock_loss ? kCauseMem : kCauseCore;
    const int refused = port_reports.refused[channel][cause];
    const int led = kLedChannelA + channel;
    int attempt = 0;
    while (attempt < kAttempts && port_reports.refused[channel][cause] == refused) {
      ++attempt;
      if (!busy(50 * kMicro)) return false;
      const uint64_t start = bench_.now();
      const int waited = port_reports.refused[channel][kCauseReinit];
      const smem::RegisterAccess reinit = {true, kRegChannelControl, uint32_t(1 << channel)};

      // The soft reset follows the re-initialization in the same register frame. The lock loss
      // follows it only once a request has been seen waiting. Filler frames behind either keep the
      // bridge PHY reading when the core reset begins.
      if (lock_loss) {
        bench_.host.queue_registers({reinit});
        if (!session_.wait([&] { const uint64_t fall = bench_.led_change_from(led, false, start);
                                 return port_reports.refused[channel][kCauseReinit] > waited ||
                                        (fall && bench_.led_change_from(led, true, fall)); },
                           2 * kMilli, name + ": a request waiting or the ready LED back"))
          return false;
        const bool waiting = port_reports.refused[channel][kCauseReinit] > waited;
        std::printf("  %s, attempt %d: %s\n", name.c_str(), attempt,
                    waiting ? "a request waits, PLL lock dropped" : "no request waiting");
        if (!waiting) continue;

        // let the PHY start on the filler
        fill_bridge(bench_.host);
        bench_.sim.run_for(200 * kFemtoPerNano);
        bench_.drop_lock();
        bench_.sim.run_for(5 * kMicro);
        bench_.restore_lock();
      } else {
        bench_.host.queue_registers({reinit, {true, kRegControl, kControlSoftReset}});

        // place the filler behind the register frame
        bench_.sim.run_for(40 * kFemtoPerNano);
        fill_bridge(bench_.host);
        if (!session_.wait([&] { return bench_.led_change_from(kLedCoreRunning, false, start) != 0; },
                           100 * kMicro, name + ": the core LED to go out"))
          return false;
      }
      bench_.host.send_resume(bench_.host.results_held());
      if (!session_.wait([&] { return bench_.host.reset_pending(); }, 2 * kMilli, name + ": the link to announce it"))
        return false;
      if (!session_.recover() || !session_.write(kRegControl, kControlCacheDisable)) return false;
      count_bridge(lock_loss ? lock_tally : soft_tally, start, name + ", attempt " + std::to_string(attempt));
      const std::vector<FirstTake>& takes = port_reports.takes[channel];
      std::printf("  %s, attempt %d: %s, first request taken %d cycles after ready rose\n", name.c_str(), attempt,
                  port_reports.refused[channel][cause] > refused ? "the reset found a request waiting"
                                                                 : "no request waiting",
                  takes.empty() ? -1 : takes.back().cycles);
    }
    check(session_, port_reports.refused[channel][cause] > refused,
          name + ": no request waited at the port as the reset was asserted in " + std::to_string(attempt) +
              " attempts");
    return session_.finish_reads(20 * kMilli);
  }

  // Press the reset button in heavy traffic, landing on a line of one channel, and count what the
  // ports take after the press began. Register frames sent during the press wait in the bridge,
  // so the PHY can read in the first cycle after the reset.
  bool button(int channel, int number) {
    const std::string name = "reset button, press " + std::to_string(number);
    if (!busy(50 * kMicro) || !session_.registers(kButtonTraffic)) return false;
    int waited[2];
    for (int ch = 0; ch < 2; ++ch) waited[ch] = port_reports.refused[ch][kCauseMem];
    const size_t takes[2] = {port_reports.takes[0].size(), port_reports.takes[1].size()};
    const int restarts = bench_.host.restarts_seen();
    Press press;
    if (!press_in_traffic(bench_, session_, random_, channel, 10 * kMicro, press)) return false;
    bench_.sim.run_for(press.length_fs + 100 * kFemtoPerNano);
    fill_bridge(bench_.host);
    if (!session_.wait([&] { return both_lit_from(bench_, press.at_fs) != 0; }, 2 * kMilli,
                       name + ": LEDs 2 and 3 to light again"))
      return false;
    if (late_) hold_bridge(bench_);
    if (!session_.wait([&] { return bench_.host.restarts_seen() > restarts; }, 2 * kMilli,
                       name + ": the host to see the register stream restart"))
      return false;

    // what the press met
    ButtonTally& tally = button_tally;
    ++tally.presses;
    const uint64_t at = press.at_fs;
    const size_t reads = times_between(bench_.bridge.read_times(), at - kReadingFs, at);
    const size_t writes = times_between(bench_.bridge.write_times(), at - kReadingFs, at);
    if (reads) ++tally.reading;
    if (writes) ++tally.writing;
    std::string met;
    for (int ch = 0; ch < 2; ++ch) {
      const bool line = times_between(bench_.sdram[ch]->command_times().active, at - kLineInFlightFs, at) > 0;
      const bool waiting = port_reports.refused[ch][kCauseMem] > waited[ch];
      tally.lines[ch] += line;
      tally.waiting[ch] += waiting;
      met += std::string(", channel ") + channel_name(ch) + (line ? " a line in flight" : " no line") +
             (waiting ? " and a request waiting" : "");
    }

    // words taken once the press began, and the first access after the LEDs lit
    const uint64_t lit = both_lit_from(bench_, at);
    const size_t after = bench_.bridge.transfers_between(at, lit - kLedLagFs);
    tally.words_after += after;
    const uint64_t first = bench_.bridge.first_transfer_from(lit);
    const uint64_t first_read = first_at_or_after(bench_.bridge.read_times(), lit);
    auto since_lit = [&](uint64_t time) { return time ? format_time(time - lit) : std::string("never"); };
    std::printf("  %s: %s long at %s%s, bridge read %zu and wrote %zu words in the %s before, %zu taken after it "
                "began, first transfer %s and first read %s after LEDs 2 and 3 lit\n",
                name.c_str(), format_time(press.length_fs).c_str(), format_time(at).c_str(), met.c_str(), reads,
                writes, format_time(kReadingFs).c_str(), after, since_lit(first).c_str(),
                since_lit(first_read).c_str());
    check(session_, first && first - lit <= kFirstTransferFs,
          name + ": first bridge transfer " + since_lit(first) + " after the end of the reset, limit " +
              format_time(kFirstTransferFs));

    // recover, and note the first request after ready
    if (!session_.recover() || !session_.registers(kButtonTraffic)) return false;
    for (int ch = 0; ch < 2; ++ch)
      if (port_reports.takes[ch].size() > takes[ch])
        std::printf("  %s: channel %s first request taken %d cycles after ready rose\n", name.c_str(),
                    channel_name(ch), port_reports.takes[ch][takes[ch]].cycles);
    return true;
  }

 private:
  // Count the words read at the bridge pins from the moment the core reset began, as LED 2 shows
  // it, until the reset ended, and those read just before it.
  void count_bridge(BridgeTally& tally, uint64_t from_fs, const std::string& what) {
    const uint64_t fall = bench_.led_change_from(kLedCoreRunning, false, from_fs);
    const uint64_t rise = fall ? bench_.led_change_from(kLedCoreRunning, true, fall) : 0;
    if (!check(session_, fall && rise, what + ": LED 2 did not show the core reset")) return;
    const std::vector<uint64_t>& reads = bench_.bridge.read_times();
    const size_t before = times_between(reads, fall - kReadingFs, fall);
    const size_t after = times_between(reads, fall, rise);
    const uint64_t last = before ? *(std::lower_bound(reads.begin(), reads.end(), fall) - 1) : 0;
    ++tally.resets;
    if (before) ++tally.reading;
    tally.words_after += after;
    tally.most_after = std::max(tally.most_after, after);
    std::printf("  %s: bridge read %zu words in the %s before the core reset, the last %s before it, and %zu "
                "after it began\n",
                what.c_str(), before, format_time(kReadingFs).c_str(),
                before ? format_time(fall - last).c_str() : "none", after);
  }

  static constexpr int kAttempts = 200;

  Bench& bench_;
  Session& session_;
  const std::vector<TestRead>& reads_;
  std::mt19937_64 random_;
  bool late_;
};

// presses of the reset button in reset_ports, at least and at most
constexpr int kButtonPresses = 4, kMostButtonPresses = 12;

bool run_reset_ports(const RunOptions& run) {
  BenchOptions options = bench_options(run);
  options.osc_ppm = 30;
  options.usb_ppm = -70;
  Bench bench(options);
  Session session(bench);
  if (run.plant != "first-access") plant(bench, run.plant);
  bench.watch_resets();
  port_reports = PortReports();
  port_reports.bench = &bench;
  const CaseFiles files = load_case(run, "ci", 0x5C1402);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  PortRun checks(run, bench, session, reads);

  if (!session.bring_up()) return false;
  if (!session.load_index(files.index, true)) return false;
  for (int channel = 0; channel < 2; ++channel) {
    if (!checks.reinit(channel)) return false;
    std::printf("  channel %s re-initialization: %s\n", channel_name(channel), session.passed() ? "pass" : "FAIL");
  }
  for (int channel = 0; channel < 2; ++channel) {
    if (!checks.core(false, channel)) return false;
    std::printf("  core soft reset, channel %s: %s\n", channel_name(channel), session.passed() ? "pass" : "FAIL");
  }
  for (int channel = 0; channel < 2; ++channel) {
    if (!checks.core(true, channel)) return false;
    std::printf("  PLL lock loss, channel %s: %s\n", channel_name(channel), session.passed() ? "pass" : "FAIL");
  }

  // Press the button until each channel had a line in flight or a request waiting at a press, and
  // the PHY was reading at one.
  for (int press = 0; press < kButtonPresses || !checks.button_covered(); ++press) {
    if (press == kMostButtonPresses) {
      check(session, false, "the reset button presses did not meet a line on each channel and a reading PHY in " +
                                std::to_string(press) + " presses");
      break;
    }
    if (!checks.button(press % 2, press + 1)) return false;
  }
  if (!session.finish_reads(20 * kMilli)) return false;
  std::printf("  reset button: %s\n", session.passed() ? "pass" : "FAIL");

  // words taken at the bridge pins once a core reset had begun
  const BridgeTally& soft = checks.soft_tally;
  const BridgeTally& lock = checks.lock_tally;
  std::printf("  bridge: %d of %d soft resets met a reading PHY, %zu words taken after the reset began\n",
              soft.reading, soft.resets, soft.words_after);
  std::printf("  bridge: %d of %d lock losses met a reading PHY, %zu words taken after the reset began, at most %zu "
              "in one\n",
              lock.reading, lock.resets, lock.words_after, lock.most_after);
  check(session, soft.reading > 0, "no soft reset met the bridge PHY reading, so the bridge count shows nothing");
  check(session, lock.reading > 0, "no lock loss met the bridge PHY reading, so the bridge count shows nothing");
  check(session, soft.words_after == 0,
        std::to_string(soft.words_after) + " words taken at the bridge pins after a soft reset began");
  check(session, lock.words_after == 0,
        std::to_string(lock.words_after) + " words taken at the bridge pins after a lock loss began");

  const ButtonTally& presses = checks.button_tally;
  std::printf("  bridge: %d of %d button presses met a reading PHY and %d a writing one, %zu words taken after the "
              "press began\n",
              presses.reading, presses.presses, presses.writing, presses.words_after);
  for (int channel = 0; channel < 2; ++channel)
    std::printf("  channel %s: %d of %d button presses met a line in flight, %d a request waiting at the port\n",
                channel_name(channel), presses.lines[channel], presses.presses, presses.waiting[channel]);
  check(session, presses.words_after == 0,
        std::to_string(presses.words_after) + " words taken at the bridge pins after a button press began");

  // words that the channel FIFOs took for cancelled requests
  for (int channel = 0; channel < 2; ++channel) {
    const int* sides = port_reports.cancelled[channel];
    std::printf("  channel %s: words taken for cancelled requests: request FIFO read %d, response FIFO write %d, "
                "request FIFO write %d, response FIFO read %d\n",
                channel_name(channel), sides[0], sides[1], sides[2], sides[3]);
    check(session, cancelled_words(channel) == 0,
          std::string("channel ") + channel_name(channel) + " took " + std::to_string(cancelled_words(channel)) +
              " FIFO words for cancelled requests");
  }
  port_reports.bench = nullptr;
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"reset_domains",
                      "each domain's reset alone in mid-traffic, ports quiet in reset and first access after it",
                      false, false, run_reset_domains}),
    CaseRegistration({"reset_ports",
                      "channel and bridge ports closed as each reset begins, waiting request taken as ready rises",
                      true, false, run_reset_ports, true}),
};

}  // namespace

}  // namespace tb

// Reports from the RTL port checks of smem_chip
extern "C" void smem_port_refused(int channel, int cause) {
  tb::PortReports& reports = tb::port_reports;
  if (channel < 0 || channel > 1 || cause < 0 || cause > 2) return;
  ++reports.refused[channel][cause];
  if (reports.bench)
    reports.bench->note(std::string("rtl: channel ") + tb::channel_name(channel) + " port refused a waiting request (" +
                        (cause == 0 ? "reinit" : cause == 1 ? "core reset" : "mem reset") + ")");
}

extern "C" void smem_port_first_take(int channel, int waiting, int cycles) {
  if (channel < 0 || channel > 1) return;
  tb::port_reports.takes[channel].push_back({waiting != 0, cycles});
}

extern "C" void smem_channel_cancelled_word(const char* channel, int side) {
  tb::PortReports& reports = tb::port_reports;
  const int index = std::strstr(channel, "channel_b") ? 1 : 0;
  if (side < 0 || side > 3) return;
  ++reports.cancelled[index][side];
  static const char* const sides[] = {"request FIFO read", "response FIFO write", "request FIFO write",
                                      "response FIFO read"};
  if (reports.bench)
    reports.bench->note(std::string("rtl: channel ") + tb::channel_name(index) + " " + sides[side] +
                        " for a cancelled request");
}
