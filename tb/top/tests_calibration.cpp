// SDRAM calibration cases

#include <algorithm>
#include <cstdio>
#include <random>

#include "tests_common.h"

namespace tb {

namespace {

const char* letter(int channel) { return channel ? "B" : "A"; }

// Reads of the ci set short enough for a quick batch. Read 6 alone needs 7,836 steps.
std::vector<TestRead> short_reads(const std::vector<TestRead>& reads, size_t count, size_t skip = 0) {
  std::vector<TestRead> out;
  for (const TestRead& read : reads) {
    if (read.steps > 1500) continue;
    if (skip) {
      --skip;
      continue;
    }
    if (out.size() < count) out.push_back(read);
  }
  return out;
}

std::vector<smem::Bases> bases_of(const std::vector<TestRead>& reads) {
  std::vector<smem::Bases> out;
  for (const TestRead& read : reads) out.push_back(read.bases);
  return out;
}

constexpr uint32_t kRangeMask = 0x0F0F1F1F;

class CalibrationRun {
 public:
  CalibrationRun(Bench& bench, Session& session) : bench_(bench), session_(session) {}

  // The stand-in has no calibration, and a chip without the phase port has none either.
  bool available() {
    if (bench_.device->has_phase_port()) return true;
    session_.fail("the device has no phase port, so it has no SDRAM calibration");
    return false;
  }

  bool set_range(int channel, const CalibrationRange& range) {
    uint32_t response = 0;
    if (!session_.calibration_write(channel, kCalRange, range.word(), response)) return false;
    return check(session_, response == (range.word() & kRangeMask),
                 std::string("CAL_RANGE of channel ") + letter(channel) + " answered " + hex(response));
  }

  // Sweep a channel over a range and check the result against the window of its round trip.
  bool sweep(int channel, const CalibrationRange& range, CalibrationResult* out = nullptr, uint32_t error_mask = 0,
             const std::function<void()>& during = {}) {
    if (!set_range(channel, range)) return false;
    const uint64_t round_trip_ps = bench_.sdram[channel]->round_trip_fs() / kFemtoPerPico;
    bench_.note("test: sweep of channel " + std::string(letter(channel)) + " at a round trip of " +
                std::to_string(round_trip_ps) + " ps, P " + std::to_string(range.phase_first) + " to " +
                std::to_string(range.phase_end()) + ", d " + std::to_string(range.delay_first) + " to " +
                std::to_string(range.delay_end()));
    CalibrationResult result;
    if (!session_.calibrate(channel, result, 20 * kMilli, during)) return false;
    CalibrationExpectation expected = expected_calibration(round_trip_ps, range);
    if (error_mask) {
      expected.rows = {};
      expected.failed = true;
    }

    // Where no point meets the window, every pin differs somewhere in the noise of every point.
    if (expected.failed && !error_mask) error_mask = 0xFFFFFFFFu;
    if (out) *out = result;
    return session_.check_calibration(channel, result, expected, error_mask);
  }

  bool sweep_default(int channel, CalibrationResult* out = nullptr) { return sweep(channel, CalibrationRange(), out); }

  // Wait for STATUS bit 8 to clear after a manual setting.
  bool settle(const std::string& what) {
    for (int poll = 0; poll < 200; ++poll) {
      uint32_t status = 0;
      if (!session_.read(kRegStatus, status)) return false;
      if (!(status & kStatusCalibrating)) return true;
      bench_.sim.run_for(10 * kMicro);
    }
    session_.fail(what + ": STATUS bit 8 still set after 2 ms");
    return false;
  }

  // A manual write of PHASE or READ_DELAY, answered with the response given
  bool manual(int channel, uint16_t offset, uint32_t value, uint32_t response_wanted) {
    uint32_t response = 0;
    const std::string name = std::string(offset == kCalPhase ? "PHASE" : "READ_DELAY") + " of channel " +
                             letter(channel) + " written with " + hex(value);
    bench_.note("test: " + name);
    if (!session_.calibration_write(channel, offset, value, response)) return false;
    if (!check(session_, response == response_wanted,
               name + " answered " + hex(response) + ", expected " + hex(response_wanted)))
      return false;
    return response == kRegisterRefused || settle(name);
  }

  bool setting_is(int channel, int phase, int delay, const std::string& when) {
    uint32_t register_phase = 0, register_delay = 0;
    if (!session_.calibration_read(channel, kCalPhase, register_phase) ||
        !session_.calibration_read(channel, kCalReadDelay, register_delay))
      return false;
    const bool ok = int(register_phase) == phase && int(register_delay) == delay && bench_.phase_steps(channel) == phase;
    std::printf("  channel %s %s: PHASE %u, READ_DELAY %u, PLL at P %d%s\n", letter(channel), when.c_str(),
                register_phase, register_delay, bench_.phase_steps(channel), ok ? "" : " (WRONG)");
    return check(session_, ok,
                 std::string("channel ") + letter(channel) + " " + when + ": expected P " + std::to_string(phase) +
                     " and d " + std::to_string(delay));
  }

  bool counter(int index, uint32_t& value) { return session_.read(uint16_t(kRegCounters + index), value); }

  // A batch with the cache disabled, so that both channels read lines. Lines that fail their
  // check are reissued, so records stay equal, and the failures are returned.
  bool batch(const std::vector<TestRead>& reads, const std::string& what, uint32_t& failures) {
    uint32_t before = 0, after = 0;
    if (!session_.write(kRegControl, kControlCacheDisable) || !counter(kLineFailures, before)) return false;
    bench_.note("test: batch of " + std::to_string(reads.size()) + " reads, " + what);
    if (!session_.run_reads(session_.add_reads(reads), reads.size(), 20 * kMilli)) return false;
    if (!counter(kLineFailures, after)) return false;
    failures = after - before;
    std::printf("  %s: %zu records equal to the model, %u line failures\n", what.c_str(), reads.size(), failures);
    return true;
  }

  bool clean_batch(const std::vector<TestRead>& reads, const std::string& what) {
    uint32_t failures = 0;
    if (!batch(reads, what, failures)) return false;
    return check(session_, failures == 0, what + ": " + std::to_string(failures) + " line failures");
  }

 private:
  Bench& bench_;
  Session& session_;
};

BenchOptions round_trips(const RunOptions& run, uint64_t a_ps, uint64_t b_ps) {
  BenchOptions options = bench_options(run);
  options.round_trip_ps[0] = a_ps;
  options.round_trip_ps[1] = b_ps;
  return options;
}

// What every calibration case sets up: the bench with its planted fault, a
// session, the calibration helpers and, where a case set is named, its index
// and expected records. start() brings the link up, checks that the device
// calibrates and, where asked, loads the index. Each case binds the members
// to names of its own; lambdas that capture those bindings are standard in
// C++20 and accepted by GCC in the C++17 mode the bench is built in.
struct CalCase {
  Bench bench;
  Session session;
  CalibrationRun cal;
  Host& host;
  CaseFiles files;
  std::vector<TestRead> all;

  CalCase(const RunOptions& run, const BenchOptions& options, const char* set = nullptr, uint32_t load_number = 0)
      : bench(options), session(bench), cal(bench, session), host(bench.host) {
    plant(bench, run.plant);
    if (!set) return;
    files = load_case(run, set, load_number);
    all = expected_reads(files.index, files.reads);
  }

  bool start(bool load = true, bool wait = true) {
    return session.bring_up() && cal.available() && (!load || session.load_index(files.index, wait));
  }
};

// Cases

bool run_cal_basic(const RunOptions& run) {
  CalCase c(run, round_trips(run, 7000, 7000), "ci", 0x5CA001);
  auto& [bench, session, cal, host, files, all] = c;
  const std::vector<TestRead> reads = short_reads(all, 24);
  std::unordered_set<uint32_t> every_line;
  for (uint32_t x = 0; x < files.index.index.lines.size(); ++x) every_line.insert(x);
  const std::vector<TestRead> failing = expected_reads(files.index, bases_of(reads), every_line);
  if (!c.start()) return false;

  // show that release 1.1's setting fails on this board
  bench.note("test: round trip 7.0 ns on both channels at the reset setting, P 14 and d 10");
  uint32_t failures = 0;
  if (!cal.batch(failing, "reset setting, every record a line failure", failures)) return false;
  size_t flagged = 0;
  for (const TestRead& read : failing) flagged += read.expected.line_failure;
  std::printf("  reset setting: %zu of %zu records flag a line failure, as the model's with every line bad\n", flagged,
              failing.size());
  check(session, flagged > 0 && failures > 0, "the reset setting read every line right at a round trip of 7.0 ns");

  // calibrate both, reload and run
  CalibrationResult a, b;
  if (!cal.sweep_default(0, &a) || !cal.sweep_default(1, &b)) return false;
  if (!session.load_index(files.index, true)) return false;
  if (!cal.clean_batch(reads, "calibrated")) return false;
  return session.passed();
}

bool run_cal_split(const RunOptions& run) {
  CalCase c(run, round_trips(run, 4000, 8500), "ci", 0x5CA101);
  auto& [bench, session, cal, host, files, all] = c;
  const std::vector<TestRead> reads = short_reads(all, 24);
  if (!c.start()) return false;

  // a start of B while A sweeps is refused
  bool tried = false;
  auto start_b = [&] {
    if (tried) return;
    tried = true;
    uint32_t response = 0;
    bench.note("test: start of channel B while channel A sweeps");
    if (session.calibration_write(1, kCalStart, 1, response))
      check(session, response == kRegisterRefused, "start of B during A's sweep answered " + hex(response));
  };
  if (!cal.sweep(0, CalibrationRange(), nullptr, 0, start_b)) return false;
  check(session, tried, "channel A's sweep ended before B could be started");
  uint32_t status_b = 0;
  if (!session.calibration_read(1, kCalStatus, status_b)) return false;
  check(session, status_b == 0, "CAL_STATUS of B reads " + hex(status_b) + " after the refused start");
  if (!cal.sweep_default(1)) return false;
  if (!cal.clean_batch(reads, "A at 4.0 ns and B at 8.5 ns, calibrated")) return false;
  return session.passed();
}

bool run_cal_round_trips(const RunOptions& run) {
  CalCase c(run, bench_options(run), "ci", 0x5CA201);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start(true, false)) return false;

  struct Row {
    int channel;
    uint64_t round_trip;
    uint32_t reset_failures;
    bool reset_tried;
    CalibrationResult result;
    bool ok;
  };
  std::vector<Row> rows;
  size_t skip = 0;
  for (int channel = 0; channel < 2; ++channel) {
    for (uint64_t round_trip = 3500; round_trip <= 9500; round_trip += 500) {
      const size_t errors = bench.log.errors();
      Row row{channel, round_trip, 0, false, {}, false};
      bench.set_round_trip(channel, round_trip);
      const std::vector<TestRead> reads = short_reads(all, 12, skip);
      skip = (skip + 12) % 24;

      // two boards on which the reset setting fails
      if (round_trip == 7000 || round_trip == 9000) {
        row.reset_tried = true;
        if (!cal.manual(channel, kCalPhase, kResetPhase, kResetPhase) ||
            !cal.manual(channel, kCalReadDelay, kResetReadDelay, kResetReadDelay) ||
            !cal.batch(reads, std::string("channel ") + letter(channel) + " at the reset setting",
                       row.reset_failures))
          return false;
        check(session, row.reset_failures > 0,
              std::string("channel ") + letter(channel) + " at " + std::to_string(round_trip) +
                  " ps read every line right at the reset setting");
      }
      if (!cal.sweep_default(channel, &row.result)) return false;
      if (!cal.clean_batch(reads, std::string("channel ") + letter(channel) + " at " + std::to_string(round_trip) +
                                      " ps, calibrated"))
        return false;
      row.ok = bench.log.errors() == errors;
      rows.push_back(row);
    }

    // put the channel back on the default board
    bench.set_round_trip(channel, 4690);
    if (!cal.sweep_default(channel)) return false;
  }

  std::printf("  %-8s %-11s %-7s %-3s %-6s %-4s %-19s %s\n", "channel", "round trip", "P", "d", "width", "cut",
              "reset setting", "result");
  for (const Row& row : rows)
    std::printf("  %-8s %-11s %-7d %-3d %-6d %-4s %-19s %s\n", letter(row.channel),
                (std::to_string(row.round_trip) + " ps").c_str(), row.result.status.phase, row.result.status.delay,
                row.result.status.width, row.result.status.cut ? "yes" : "no",
                row.reset_tried ? (std::to_string(row.reset_failures) + " line failures").c_str() : "-",
                row.ok ? "pass" : "FAIL");
  return session.passed();
}

bool run_full_calibrated(const RunOptions& run) {
  CalCase c(run, round_trips(run, 7500, 3500));
  auto& [bench, session, cal, host, files, all] = c;
  bench.note("test: building the full-size index");
  files = load_case(run, "full", 0x5CA301);
  smem::SearchStats stats;
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads, {}, &stats);
  bench.note("test: model search done, " + std::to_string(stats.steps) + " steps");
  if (!c.start(false)) return false;
  if (!cal.sweep_default(0) || !cal.sweep_default(1)) return false;
  if (!session.load_index(files.index, false)) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  uint32_t failures = 0;
  if (!rate_run(bench, session, reads, stats, "A at 7.5 ns, B at 3.5 ns, calibrated, cache disabled", true))
    return false;
  if (!cal.counter(kLineFailures, failures)) return false;
  check(session, failures == 0, std::to_string(failures) + " line failures in the full-size run");
  return session.passed();
}

bool run_cal_limits(const RunOptions& run) {
  CalCase c(run, bench_options(run), "ci", 0x5CA401);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start()) return false;

  // no passing point, so the setting stays
  bench.note("test: round trip 4.69 ns outside every window of d 14 and 15");
  if (!cal.sweep(0, {11, 14, 14, 15})) return false;
  if (!cal.setting_is(0, kResetPhase, kResetReadDelay, "after the failed sweep")) return false;
  if (!cal.clean_batch(short_reads(all, 12), "after the failed sweep")) return false;

  // runs cut by either end of the range
  if (!cal.sweep(0, {18, 23, 11, 11})) return false;
  if (!cal.sweep(0, {16, 23, 10, 10})) return false;

  // one point on each axis, and each axis cut to its most points
  if (!cal.sweep(0, {15, 3, 10, 2})) return false;
  if (!cal.sweep(0, {14, 14, 2, 15})) return false;
  if (!cal.setting_is(0, 15, 10, "after the sweep of d 2 to 9")) return false;
  if (!cal.sweep(0, {11, 31, 10, 10})) return false;
  if (!cal.clean_batch(short_reads(all, 12, 12), "after the limit sweeps")) return false;

  // CAL_RANGE keeps its fields only
  uint32_t response = 0, value = 0;
  if (!session.calibration_write(1, kCalRange, 0xFFFFFFFF, response) ||
      !session.calibration_read(1, kCalRange, value))
    return false;
  check(session, response == kRangeMask && value == kRangeMask,
        "CAL_RANGE written with 0xffffffff answered " + hex(response) + " and reads " + hex(value));
  if (!cal.set_range(1, CalibrationRange())) return false;

  // manual settings at the limits, outside the command range
  bench.note("test: manual settings of channel A at their limits, command violations expected below P 11 and above P 26");
  bench.sdram[0]->expect_command_violations(true);
  if (!cal.manual(0, kCalPhase, 0, 0) || !cal.setting_is(0, 0, 10, "at P 0")) return false;

  // The walk to P 31 reads the setting from before it. PHASE is read ahead of STATUS, so a read
  // that STATUS shows busy came during the walk.
  uint32_t during = 0, phase_during = 0;
  uint64_t wrong_at = 0;
  int pll_during = 0;
  if (!session.calibration_write(0, kCalPhase, 31, response)) return false;
  check(session, response == 31, "PHASE written with 31 answered " + hex(response));
  const uint64_t walk_start = bench.now();
  for (int poll = 0; poll < 100; ++poll) {
    std::vector<uint32_t> values;
    if (!session.registers({{false, uint16_t(kRegCalibration[0] + kCalPhase), 0}, {false, kRegStatus, 0}}, &values))
      return false;
    if (!(values[1] & kStatusCalibrating)) break;
    ++during;
    if (values[0] != 0 && !wrong_at) {
      phase_during = values[0];
      wrong_at = bench.now();
      pll_during = bench.phase_steps(0);
    }
    bench.sim.run_for(10 * kMicro);
  }
  std::printf("  walk to P 31: %u reads during it, %s\n", during,
              wrong_at ? ("PHASE read " + std::to_string(phase_during) + " " + format_time(wrong_at - walk_start) +
                          " after the write, PLL at P " + std::to_string(pll_during))
                             .c_str()
                       : "each returned 0");
  check(session, during > 0 && !wrong_at,
        "PHASE read " + std::to_string(phase_during) + " during the walk to 31, not the 0 from before it");
  if (!cal.settle("walk to P 31") || !cal.setting_is(0, 31, 10, "at P 31")) return false;
  if (!cal.manual(0, kCalReadDelay, 0, 0) || !cal.setting_is(0, 31, 0, "at d 0")) return false;
  if (!cal.manual(0, kCalReadDelay, 15, 15) || !cal.setting_is(0, 31, 15, "at d 15")) return false;

  // bits outside the fields are ignored
  if (!cal.manual(0, kCalPhase, 0xFFFFFFEE, 0x0E) || !cal.manual(0, kCalReadDelay, 0xFFFFFFFA, 0x0A)) return false;
  if (!cal.setting_is(0, 14, 10, "after writes with every bit above the fields set")) return false;
  if (!cal.manual(1, kCalPhase, 0x30, 0x10) || !cal.setting_is(1, 16, 10, "after PHASE written with 0x30")) return false;
  if (!cal.manual(1, kCalPhase, 0x2E, 0x0E) || !cal.setting_is(1, 14, 10, "back at the reset setting")) return false;

  // reload once the model sees commands on time again
  bench.sdram[0]->expect_command_violations(false);
  bench.sim.run_for(20 * kMicro);
  std::printf("  channel A: %llu command violations at P 0 to 10 and 27 to 31, contents %s\n",
              (unsigned long long)bench.sdram[0]->command_violations(),
              bench.sdram[0]->contents_lost() ? "lost" : "kept");
  check(session, bench.sdram[0]->command_violations() > 0, "no command violation at P 0 or 31");
  bench.sdram[0]->clear_contents_lost();
  const uint64_t violations = bench.sdram[0]->command_violations();
  if (!session.load_index(files.index, true)) return false;
  if (!cal.clean_batch(short_reads(all, 12), "after the reload")) return false;
  check(session, bench.sdram[0]->command_violations() == violations, "commands missed their timing after the reload");
  return session.passed();
}

bool run_cal_mode_changes(const RunOptions& run) {
  CalCase c(run, bench_options(run), "ci", 0x5CA501);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start()) return false;

  // every request refused with the answer given
  auto refused = [&](const std::string& when, const std::vector<std::pair<int, uint16_t>>& requests) {
    std::vector<smem::RegisterAccess> accesses;
    for (const auto& [channel, offset] : requests)
      accesses.push_back({true, uint16_t(kRegCalibration[channel] + offset), offset == kCalStart ? 1u : 12u});
    std::vector<uint32_t> values;
    if (!session.registers(accesses, &values)) return false;
    bool ok = values.size() == accesses.size();
    for (uint32_t value : values) ok = ok && value == kRegisterRefused;
    std::printf("  %zu calibration requests %s: %s\n", accesses.size(), when.c_str(), ok ? "all refused" : "NOT REFUSED");
    return check(session, ok, "a calibration request " + when + " was taken");
  };
  const std::vector<std::pair<int, uint16_t>> every = {{0, kCalStart}, {0, kCalPhase}, {0, kCalReadDelay},
                                                       {1, kCalStart}, {1, kCalPhase}, {1, kCalReadDelay}};

  // reads in flight, behind read 6 of 7,836 steps
  bench.note("test: calibration requests in the middle of a batch");
  size_t done = host.records_done();
  queue(session, bench, slice(all, 0, 16));
  if (!session.wait([&] { return host.records_done() >= done + 2; }, 5 * kMilli, "the first records")) return false;
  check(session, !host.all_records(), "the batch ended before the requests");
  if (!refused("in the middle of a batch", every) || !session.finish_reads(20 * kMilli)) return false;

  // an index load in progress
  bench.note("test: calibration requests in the middle of an index load");
  bool asked = false;
  if (!session.load_index(files.index, true, false, [&] {
        uint32_t status = 0;
        asked = session.read(kRegStatus, status) && (status & kStatusLoading) &&
                refused("in the middle of an index load", every);
      }))
    return false;
  check(session, asked, "the index load was not in progress at the requests");

  // a filter pair pending
  bench.note("test: calibration requests with a filter pair pending");
  done = host.records_done();
  queue(session, bench, slice(all, 0, 16));
  if (!session.wait([&] { return host.records_done() >= done + 2; }, 5 * kMilli, "the first records")) return false;
  uint32_t status = 0;
  if (!session.registers({{true, smem::kRegMinMatchLength, 0}}) || !session.read(kRegStatus, status)) return false;
  check(session, status & 128, "STATUS " + hex(status) + " shows no filter pair pending");
  if (!refused("with a filter pair pending", every) || !session.finish_reads(20 * kMilli)) return false;
  for (int channel = 0; channel < 2; ++channel)
    if (!cal.setting_is(channel, kResetPhase, kResetReadDelay, "after the refused requests")) return false;
  check(session, bench.steps_taken(0) + bench.steps_taken(1) == 0, "a refused request moved the PLL");

  // requests during a sweep of A, a filter write taken and a read batch refused
  bool acted = false;
  const std::vector<TestRead> late = short_reads(all, 8);
  uint64_t acked = 0;
  auto during = [&] {
    if (acted) return;
    acted = true;
    refused("during a sweep of A", every);
    bench.note("test: filter write and a read batch without credit during the sweep");
    uint32_t now = 0;
    if (!session.registers({{true, smem::kRegMinMatchLength, 0}}) || !session.read(kRegStatus, now)) return;
    check(session, !(now & 128) && (now & kStatusCalibrating),
          "STATUS " + hex(now) + " after a filter write during a sweep, expected bit 7 clear and bit 8 set");
    acked = host.device_ack();
    host.ignore_credit = true;
    queue(session, bench, late);
    bench.sim.run_for(40 * kMicro);
    check(session, host.device_ack() == acked, "a read batch was acknowledged during a sweep");
    host.ignore_credit = false;
  };
  if (!cal.sweep(0, CalibrationRange(), nullptr, 0, during)) return false;
  check(session, acted, "the sweep ended before the requests");
  if (!session.finish_reads(20 * kMilli)) return false;

  // a start frame sent twice
  bench.note("test: a start frame sent twice, during the sweep and after it");
  const CalibrationRange narrow{13, 16, 10, 10};
  if (!cal.set_range(1, narrow)) return false;
  uint32_t response = 0;
  if (!session.start_calibration(1, response)) return false;
  check(session, response == 1, "start of B answered " + hex(response));
  const uint16_t seq = host.last_register_seq();
  const smem::RegisterAccess start = {true, uint16_t(kRegCalibration[1] + kCalStart), 1};
  host.send_register_frame(seq, {start});
  if (!session.wait([&] { return host.stale_response_seq() == seq && !host.stale_response().empty(); }, 100 * kMicro,
                    "the response to the repeated start"))
    return false;
  check(session, host.stale_response() == std::vector<uint32_t>{1},
        "the repeated start was answered " + hex(host.stale_response()[0]));
  CalibrationResult result;
  if (!session.wait_calibration(1, result, 20 * kMilli)) return false;
  if (!session.check_calibration(1, result, expected_calibration(4690, narrow))) return false;
  const uint64_t steps = bench.steps_taken(1), stale = host.counts().stale_responses;
  host.send_register_frame(seq, {start});
  bench.sim.run_for(100 * kMicro);
  uint32_t after = 0;
  if (!session.calibration_read(1, kCalStatus, after) || !session.read(kRegStatus, status)) return false;
  check(session, !(after & kCalBusy) && !(status & kStatusCalibrating) && bench.steps_taken(1) == steps,
        "the old start frame started a second sweep");
  std::printf("  repeated start after the sweep: %llu responses, CAL_STATUS %s, %llu phase steps since\n",
              (unsigned long long)(host.counts().stale_responses - stale), hex(after).c_str(),
              (unsigned long long)(bench.steps_taken(1) - steps));
  if (!cal.clean_batch(short_reads(all, 12, 8), "after the mode changes")) return false;
  return session.passed();
}

// Reset a channel's sweep on its walk to the first point or among the points, and check the
// walk back.
struct AbortStep {
  const char* name;
  int channel;
  bool core;
  bool on_walk;
};

bool run_cal_abort(const RunOptions& run) {
  CalCase c(run, round_trips(run, 7000, 8500), "ci", 0x5CA601);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start()) return false;

  CalibrationResult first[2];
  if (!cal.sweep_default(0, &first[0]) || !cal.sweep_default(1, &first[1])) return false;

  const AbortStep steps[] = {{"core soft reset", 0, true, true},
                             {"core soft reset", 0, true, false},
                             {"channel B re-initialization", 1, false, false}};
  const int first_point = CalibrationRange().phase_first;

  // Watch the steps every 100 ns, as the polls are too far apart to find a point on the walk.
  struct Trigger {
    const AbortStep* step = nullptr;
    uint64_t steps_before = 0;
    bool sent = false, reached = false;
  } trigger;
  bench.sim.every(100 * kFemtoPerNano, [&] {
    if (!trigger.step || trigger.sent) return;
    const AbortStep& step = *trigger.step;
    const int ch = step.channel;
    trigger.reached = trigger.reached || bench.phase_steps(ch) == first_point;
    const bool due = step.on_walk ? bench.steps_taken(ch) >= trigger.steps_before + 3
                                  : trigger.reached && bench.phase_steps(ch) >= first_point + 4;
    if (!due) return;
    trigger.sent = true;
    bench.note(std::string("test: ") + step.name + (step.on_walk ? " on the walk to the first point" : "") +
               " of the sweep of channel " + letter(ch) + ", PLL at P " + std::to_string(bench.phase_steps(ch)));
    host.queue_registers({step.core ? smem::RegisterAccess{true, kRegControl, kControlSoftReset}
                                    : smem::RegisterAccess{true, kRegChannelControl, uint32_t(1 << ch)}});
  });

  size_t skip = 0;
  for (const AbortStep& step : steps) {
    const int ch = step.channel;
    trigger = Trigger();
    trigger.steps_before = bench.steps_taken(ch);
    trigger.step = &step;
    uint32_t response = 0;
    if (!session.start_calibration(ch, response)) return false;
    check(session, response == 1, "start answered " + hex(response));
    CalibrationResult result;
    const bool waited = session.wait_calibration(ch, result, 20 * kMilli);
    const bool sent = trigger.sent;
    trigger.step = nullptr;
    if (!waited) return false;
    if (!check(session, sent, std::string(step.name) + ": the sweep ended before the reset")) return false;
    if (step.core) {
      check(session, result.status_word == kCalAborted,
            "CAL_STATUS reads " + hex(result.status_word) + " after a core reset cut the sweep short");
      check(session, result.range.word() == CalibrationRange().word(),
            "CAL_RANGE reads " + hex(result.range.word()) + " after the core reset");
      if (!session.wait([&] { return host.reset_pending(); }, 2 * kMilli, "the core reset") || !session.recover())
        return false;
    } else {
      check(session, result.status.aborted && !result.status.busy,
            "CAL_STATUS reads " + hex(result.status_word) + " after a re-initialization cut the sweep short");
      if (!cal.settle(step.name)) return false;
    }
    for (int channel = 0; channel < 2; ++channel)
      if (!cal.setting_is(channel, first[channel].status.phase, first[channel].status.delay,
                          std::string("after the ") + step.name))
        return false;
    if (!cal.clean_batch(short_reads(all, 8, skip), std::string("after the ") + step.name)) return false;
    skip += 8;
  }

  // a complete sweep again chooses the same point
  for (int channel = 0; channel < 2; ++channel) {
    CalibrationResult again;
    if (!cal.sweep_default(channel, &again)) return false;
    check(session, again.status.phase == first[channel].status.phase && again.status.delay == first[channel].status.delay,
          std::string("channel ") + letter(channel) + " chose P " + std::to_string(again.status.phase) + " d " +
              std::to_string(again.status.delay) + " after the abort, and P " +
              std::to_string(first[channel].status.phase) + " d " + std::to_string(first[channel].status.delay) +
              " before");
  }
  return session.passed();
}

bool run_cal_lock_loss(const RunOptions& run) {
  CalCase c(run, round_trips(run, 7000, 8500), "ci", 0x5CA701);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start(false)) return false;
  CalibrationResult chosen[2];
  if (!cal.sweep_default(0, &chosen[0]) || !cal.sweep_default(1, &chosen[1])) return false;
  if (!session.load_index(files.index, true) || !cal.clean_batch(short_reads(all, 12), "calibrated")) return false;

  // Note where the PLL stands when credit first returns.
  struct Credit {
    uint64_t mark = 0, lost = 0, at = 0;
    int phase[2] = {0, 0};
  } credit;
  bool watching = false;
  bench.sim.every(kMicro, [&] {
    if (!watching || credit.at || host.counts().credited_headers <= credit.mark) return;
    credit.at = bench.now();
    for (int ch = 0; ch < 2; ++ch) credit.phase[ch] = bench.phase_steps(ch);
  });

  const char* variants[] = {"after the sweeps", "in the middle of a sweep of A"};
  for (const char* when : variants) {
    const uint64_t resets = bench.pll_resets();
    bool dropped = false;
    auto lose = [&] {
      if (dropped || bench.steps_taken(0) == 0) return;
      dropped = true;
      credit = Credit();
      credit.mark = host.counts().credited_headers;
      credit.lost = bench.now();
      watching = true;
      bench.note(std::string("test: PLL lock loss ") + when + ", A at P " + std::to_string(bench.phase_steps(0)) +
                 ", B at P " + std::to_string(bench.phase_steps(1)));
      bench.drop_lock();
      bench.sim.run_for(5 * kMicro);
      bench.restore_lock();
    };
    if (std::string(when) == "after the sweeps") {
      lose();
    } else {
      uint32_t response = 0;
      const uint64_t steps = bench.steps_taken(0);
      auto lose_mid = [&] {
        if (bench.steps_taken(0) >= steps + 6) lose();
      };
      if (!session.start_calibration(0, response)) return false;
      CalibrationResult result;
      if (!session.wait_calibration(0, result, 20 * kMilli, lose_mid)) return false;
      check(session, dropped && result.status.aborted, "the lock loss did not cut the sweep short, CAL_STATUS " +
                                                           hex(result.status_word));
    }
    if (!session.wait([&] { return host.reset_pending(); }, 2 * kMilli, "the core reset of the lock loss") ||
        !session.recover())
      return false;
    check(session, bench.pll_resets() > resets, "no pll_reset pulse after the lock loss");
    if (!session.wait([&] { return credit.at != 0; }, 2 * kMilli, "credit after the lock loss")) return false;
    for (int ch = 0; ch < 2; ++ch) {
      std::printf("  lock loss %s: channel %s at P %d when credit returned, %s after the loss\n", when, letter(ch),
                  credit.phase[ch], format_time(credit.at - credit.lost).c_str());
      check(session, credit.phase[ch] == chosen[ch].status.phase,
            std::string("lock loss ") + when + ": channel " + letter(ch) + " at P " + std::to_string(credit.phase[ch]) +
                " when credit returned, its setting is P " + std::to_string(chosen[ch].status.phase));
      if (!cal.setting_is(ch, chosen[ch].status.phase, chosen[ch].status.delay, std::string("after the lock loss ") + when))
        return false;
    }
    watching = false;
    if (!cal.clean_batch(short_reads(all, 12, 12), std::string("after the lock loss ") + when)) return false;
  }
  return session.passed();
}

bool run_cal_cable_pull(const RunOptions& run) {
  CalCase c(run, round_trips(run, 7000, 4690), "ci", 0x5CA801);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start()) return false;

  // lose the response to the start in the bridge
  bench.note("test: start of channel A with its response lost to a cable pull");
  host.stall_upstream = true;
  const size_t up_before = bench.bridge.up_words();
  const uint64_t resends = host.counts().register_resends;
  const int ticket = host.queue_registers({{true, uint16_t(kRegCalibration[0] + kCalStart), 1}});
  if (!session.wait([&] { return bench.bridge.up_words() > up_before; }, 200 * kMicro,
                    "the start's response to reach the bridge"))
    return false;
  bench.sim.run_for(5 * kMicro);
  bench.pull_cable();
  check(session, !host.register_done(ticket), "the response beat the cable pull, case not exercised");
  bench.sim.run_for(10 * kMicro);
  host.stall_upstream = false;
  bench.plug_cable();
  if (!session.wait([&] { return host.register_done(ticket); }, 400 * kMicro, "the retried start")) return false;
  const std::vector<uint32_t>& values = host.register_values(ticket);
  check(session, values.size() == 1 && values[0] == 1,
        "the retried start was answered " + hex(values.empty() ? 0 : values[0]) + ", not the kept 1");
  check(session, host.counts().register_resends > resends, "the start frame was never sent again");

  // pull the cable again in the middle of the sweep
  bool pulled = false;
  const uint64_t steps = bench.steps_taken(0);
  auto pull = [&] {
    if (pulled || bench.steps_taken(0) < steps + 6) return;
    pulled = true;
    bench.note("test: cable pulled in the middle of the sweep");
    bench.pull_cable();
    bench.sim.run_for(10 * kMicro);
    bench.plug_cable();
  };
  CalibrationResult result;
  if (!session.wait_calibration(0, result, 20 * kMilli, pull)) return false;
  check(session, pulled, "the sweep ended before the second pull");
  result.phase_before = kResetPhase;
  result.read_delay_before = kResetReadDelay;
  if (!session.check_calibration(0, result, expected_calibration(7000, CalibrationRange()))) return false;
  if (!cal.clean_batch(short_reads(all, 16), "after the cable pulls")) return false;
  return session.passed();
}

// Each reset that cuts a sweep short, at a random step of the sweep. The chip checks at its
// channel ports that a request waiting in the first cycle of ready is taken in it. The case
// checks at the pins that no line starts on the channel before its walk back has settled.
bool run_cal_first_access(const RunOptions& run) {
  CalCase c(run, round_trips(run, 7000, 8500), "ci", 0x5CA901);
  auto& [bench, session, cal, host, files, all] = c;
  std::mt19937_64 random(run.seed);
  if (!c.start()) return false;
  CalibrationResult chosen[2];
  if (!cal.sweep_default(0, &chosen[0]) || !cal.sweep_default(1, &chosen[1])) return false;

  enum Kind { kCore, kReinit, kLock };
  const char* names[] = {"core soft reset", "re-initialization", "PLL lock loss"};
  size_t skip = 0;
  for (int kind = kCore; kind <= kLock; ++kind)
    for (int ch = 0; ch < 2; ++ch) {
      const std::string name = std::string(names[kind]) + " during the sweep of channel " + letter(ch);
      const uint64_t steps = bench.steps_taken(ch);
      const uint64_t at = steps + 2 + random() % 14;
      uint64_t reset_fs = 0;
      auto reset = [&] {
        if (reset_fs || bench.steps_taken(ch) < at) return;
        reset_fs = bench.now();
        bench.note("test: " + name + " at P " + std::to_string(bench.phase_steps(ch)));
        if (kind == kCore) host.queue_registers({{true, kRegControl, kControlSoftReset}});
        if (kind == kReinit) host.queue_registers({{true, kRegChannelControl, uint32_t(1 << ch)}});
        if (kind == kLock) {
          bench.drop_lock();
          bench.sim.run_for(5 * kMicro);
          bench.restore_lock();
        }
      };
      uint32_t response = 0;
      if (!session.start_calibration(ch, response)) return false;
      CalibrationResult result;
      if (!session.wait_calibration(ch, result, 20 * kMilli, reset)) return false;
      if (!check(session, reset_fs != 0, name + ": the sweep ended first")) return false;
      if (kind == kReinit) {
        if (!cal.settle(name)) return false;
      } else if (!session.wait([&] { return host.reset_pending(); }, 2 * kMilli, name + ": the core reset") ||
                 !session.recover()) {
        return false;
      }
      if (!cal.clean_batch(short_reads(all, 8, skip), "after the " + name)) return false;
      skip = (skip + 8) % 24;

      // The first line after the reset starts once the walk back has ended and settled. The reset
      // begins where the LEDs show it, and the line already started may finish.
      if (kind != kLock) {
        const int led = kind == kCore ? kLedCoreRunning : kLedChannelA + ch;
        const uint64_t shown = bench.led_change_from(led, false, reset_fs);
        if (!check(session, shown != 0, name + ": the LEDs never showed the reset")) return false;
        reset_fs = shown;
      }
      const std::vector<uint64_t>& ends = bench.step_ends(ch);
      const std::vector<uint64_t>& active = bench.sdram[ch]->command_times().active;
      const auto last_step = std::lower_bound(ends.begin(), ends.end(), bench.now());
      const uint64_t walk_end = last_step == ends.begin() ? 0 : *(last_step - 1);
      const auto first = std::lower_bound(active.begin(), active.end(), reset_fs + kLineStopFs);
      if (!check(session, first != active.end(), name + ": no line on the channel after it")) return false;
      std::printf("  %s: walk back ended %s after the reset, first ACTIVE %s after the walk back\n", name.c_str(),
                  walk_end > reset_fs ? format_time(walk_end - reset_fs).c_str() : "-",
                  *first > walk_end ? format_time(*first - walk_end).c_str() : "BEFORE IT");
      check(session, *first >= walk_end + kStepInhibitAfterFs,
            name + ": a line started on the channel " + format_time(walk_end + kStepInhibitAfterFs - *first) +
                " before the walk back had settled");
      if (!cal.setting_is(ch, chosen[ch].status.phase, chosen[ch].status.delay, "after the " + name)) return false;
    }
  return session.passed();
}

// Run an action once, at the first 100 ns tick at which its condition holds. The polls of a
// sweep are too far apart to find one phase step.
class Trigger {
 public:
  explicit Trigger(Bench& bench) : bench_(bench) {
    bench_.sim.every(100 * kFemtoPerNano, [this] {
      if (!due_ || at_ || !due_()) return;
      at_ = bench_.now();
      action_();
    });
  }
  void arm(std::function<bool()> due, std::function<void()> action) {
    due_ = std::move(due);
    action_ = std::move(action);
    at_ = 0;
  }
  void disarm() { due_ = nullptr; }
  uint64_t at() const { return at_; }

 private:
  Bench& bench_;
  std::function<bool()> due_;
  std::function<void()> action_;
  uint64_t at_ = 0;
};

// Holds once the channel's PLL stands at a phase after it has reached the last point of the
// default sweep, so on the walk from P 26 to the chosen point
std::function<bool()> on_final_walk(const Bench& bench, int channel, int phase) {
  const int last = CalibrationRange().phase_end();
  bool past_last = false;
  return [&bench, channel, phase, last, past_last]() mutable {
    past_last = past_last || bench.phase_steps(channel) == last;
    return past_last && bench.phase_steps(channel) == phase;
  };
}

constexpr int kFinalWalkPhase = 24;

// Put a channel back at a setting by hand where it is not there already.
bool restore_setting(Session& session, CalibrationRun& cal, int channel, int phase, int delay) {
  uint32_t register_phase = 0, register_delay = 0;
  if (!session.calibration_read(channel, kCalPhase, register_phase) ||
      !session.calibration_read(channel, kCalReadDelay, register_delay))
    return false;
  if (int(register_phase) != phase && !cal.manual(channel, kCalPhase, uint32_t(phase), uint32_t(phase))) return false;
  if (int(register_delay) != delay && !cal.manual(channel, kCalReadDelay, uint32_t(delay), uint32_t(delay)))
    return false;
  return cal.setting_is(channel, phase, delay, "before the sweep");
}

bool run_cal_final_walk(const RunOptions& run) {
  CalCase c(run, bench_options(run), "ci", 0x5CAA01);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start(true, false)) return false;
  Trigger trigger(bench), answered(bench);
  const uint16_t base = kRegCalibration[0];
  const std::vector<smem::RegisterAccess> setting_reads = {
      {false, uint16_t(base + kCalPhase), 0}, {false, uint16_t(base + kCalReadDelay), 0},
      {false, uint16_t(base + kCalStatus), 0}};

  // 4.69 ns moves P alone, from 14 to 15, and 7.0 ns then moves both, to P 19 and d 11
  size_t skip = 0;
  for (uint64_t round_trip : {uint64_t(4690), uint64_t(7000)}) {
    bench.set_round_trip(0, round_trip);
    uint32_t phase_before = 0, delay_before = 0;
    if (!session.calibration_read(0, kCalPhase, phase_before) ||
        !session.calibration_read(0, kCalReadDelay, delay_before))
      return false;
    const std::string board = "A at " + std::to_string(round_trip) + " ps";

    // read the setting at P 24 of the final walk
    int ticket = -1, answer_phase = -1;
    trigger.arm(on_final_walk(bench, 0, kFinalWalkPhase), [&] {
      bench.note("test: PHASE, READ_DELAY and CAL_STATUS of A read on the walk to the chosen point, PLL at P " +
                 std::to_string(bench.phase_steps(0)));
      ticket = host.queue_registers(setting_reads);
      answered.arm([&] { return host.register_done(ticket); }, [&] { answer_phase = bench.phase_steps(0); });
    });

    // read it at every poll of the sweep as well
    int polls_busy = 0, polls_wrong = 0;
    uint32_t wrong_phase = 0, wrong_delay = 0;
    auto during = [&] {
      std::vector<uint32_t> values;
      if (!session.registers(setting_reads, &values) || values.size() != 3 || !(values[2] & kCalBusy)) return;
      ++polls_busy;
      if (values[0] == phase_before && values[1] == delay_before) return;
      if (!polls_wrong++) {
        wrong_phase = values[0];
        wrong_delay = values[1];
      }
    };
    CalibrationResult result;
    const bool swept = cal.sweep(0, CalibrationRange(), &result, 0, during);
    trigger.disarm();
    answered.disarm();
    if (!swept) return false;

    std::printf("  %s: %d polls during the sweep, %d read another setting than P %u d %u\n", board.c_str(),
                polls_busy, polls_wrong, phase_before, delay_before);
    check(session, polls_busy > 0, board + ": no poll found the sweep busy");
    check(session, polls_wrong == 0,
          board + ": a poll during the sweep read PHASE " + std::to_string(wrong_phase) + " and READ_DELAY " +
              std::to_string(wrong_delay) + ", the setting from before is P " + std::to_string(phase_before) +
              " and d " + std::to_string(delay_before));
    if (!check(session, ticket >= 0 && host.register_done(ticket),
               board + ": no answer to the read at P " + std::to_string(kFinalWalkPhase) + " of the final walk"))
      return false;
    const std::vector<uint32_t>& values = host.register_values(ticket);
    if (!check(session, values.size() == 3, board + ": the read at P 24 got " + std::to_string(values.size()) +
                                                " values"))
      return false;
    std::printf("  %s, on the walk from P 26 to P %d: PHASE %u, READ_DELAY %u, CAL_STATUS %s, PLL at P %d at the "
                "answer%s\n",
                board.c_str(), result.status.phase, values[0], values[1], hex(values[2]).c_str(), answer_phase,
                values[0] == phase_before && values[1] == delay_before ? "" : " (WRONG)");
    check(session, values[2] & kCalBusy,
          board + ": CAL_STATUS " + hex(values[2]) + " read at P 24 of the final walk, busy already clear");
    check(session, values[0] == phase_before && values[1] == delay_before,
          board + ": PHASE " + std::to_string(values[0]) + " and READ_DELAY " + std::to_string(values[1]) +
              " on the walk to the chosen point, expected the setting from before the sweep, P " +
              std::to_string(phase_before) + " and d " + std::to_string(delay_before));

    if (!cal.clean_batch(short_reads(all, 8, skip), board + ", calibrated")) return false;
    skip += 8;
  }
  return session.passed();
}

// A sweep of A cut short on the final walk, on the walk in and at a step between points
enum class Cut { kSoftReset, kLockLoss, kReinit };
enum class Stage { kFinalWalk, kWalkIn, kStep };

std::string cut_name(Cut cut, Stage stage) {
  const char* causes[] = {"core soft reset", "PLL lock loss", "re-initialization of A"};
  const char* stages[] = {"final walk", "walk in", "step between points"};
  return std::string(causes[int(cut)]) + " on the " + stages[int(stage)];
}

struct CutStep {
  Cut cut;
  Stage stage;
  int phase_before;
};

bool run_cal_walk_abort(const RunOptions& run) {
  CalCase c(run, bench_options(run), "ci", 0x5CAB01);
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start(true, false)) return false;
  Trigger trigger(bench), shown(bench);
  const int first_point = CalibrationRange().phase_first;
  const int chosen = expected_calibration(4690, CalibrationRange()).phase;

  // P 14 and 19 with d 10 pass at 4.69 ns, and the sweep chooses P 15
  const CutStep steps[] = {{Cut::kSoftReset, Stage::kFinalWalk, kResetPhase},
                           {Cut::kLockLoss, Stage::kFinalWalk, kResetPhase},
                           {Cut::kReinit, Stage::kFinalWalk, kResetPhase},
                           {Cut::kReinit, Stage::kWalkIn, 19},
                           {Cut::kLockLoss, Stage::kWalkIn, 19},
                           {Cut::kSoftReset, Stage::kStep, 19},
                           {Cut::kReinit, Stage::kStep, 19},
                           {Cut::kLockLoss, Stage::kStep, 19}};

  size_t skip = 0;
  for (const CutStep& step : steps) {
    const std::string name = cut_name(step.cut, step.stage);
    if (!restore_setting(session, cal, 0, step.phase_before, kResetReadDelay)) return false;

    // where the cut comes
    std::function<bool()> due;
    const uint64_t steps_before = bench.steps_taken(0);
    if (step.stage == Stage::kFinalWalk) {
      due = on_final_walk(bench, 0, kFinalWalkPhase);
    } else if (step.stage == Stage::kWalkIn) {
      due = [&bench, steps_before] { return bench.steps_taken(0) >= steps_before + 2; };
    } else {
      // just after the step from the points of P 12 to those of P 13, where the PLL settles
      bool at_first = false;
      due = [&bench, first_point, at_first]() mutable {
        at_first = at_first || bench.phase_steps(0) == first_point;
        return at_first && bench.phase_steps(0) == first_point + 2;
      };
    }

    // the cut, and the PLL where the chip shows it
    int cut_phase = -1, shown_phase = -1;
    const int led = step.cut == Cut::kReinit ? kLedChannelA : kLedCoreRunning;
    trigger.arm(due, [&] {
      cut_phase = bench.phase_steps(0);
      bench.note("test: " + name + ", PLL at P " + std::to_string(cut_phase));
      if (step.cut == Cut::kSoftReset) host.queue_registers({{true, kRegControl, kControlSoftReset}});
      if (step.cut == Cut::kReinit) host.queue_registers({{true, kRegChannelControl, 1}});
      if (step.cut == Cut::kLockLoss) {
        bench.drop_lock();
        bench.sim.at(bench.now() + 5 * kMicro, [&bench] { bench.restore_lock(); });
      }
      shown.arm([&] { return step.cut == Cut::kLockLoss || !(bench.pins.led >> led & 1); },
                [&] { shown_phase = bench.phase_steps(0); });
    });
    uint32_t response = 0;
    if (!session.start_calibration(0, response)) return false;
    check(session, response == 1, name + ": start answered " + hex(response));
    CalibrationResult result;
    const bool waited = session.wait_calibration(0, result, 20 * kMilli);
    trigger.disarm();
    shown.disarm();
    if (!waited) return false;
    if (!check(session, cut_phase >= 0, name + ": the sweep ended before the cut")) return false;
    std::printf("  %s: cut at P %d, shown %s later at P %d, CAL_STATUS %s, PHASE %u, READ_DELAY %u\n", name.c_str(),
                cut_phase, format_time(shown.at() - trigger.at()).c_str(), shown_phase, hex(result.status_word).c_str(),
                result.phase, result.read_delay);

    // Check that the chip saw the cut where it was meant to land. A line at the new P would
    // start a point.
    const std::vector<uint64_t>& active = bench.sdram[0]->command_times().active;
    const auto next_line = std::lower_bound(active.begin(), active.end(), trigger.at());
    if (step.stage == Stage::kFinalWalk)
      check(session, shown_phase > chosen, name + ": the chip saw the cut at P " + std::to_string(shown_phase) +
                                               ", after the walk to P " + std::to_string(chosen) + " had ended");
    else if (step.stage == Stage::kWalkIn)
      check(session, shown_phase > first_point, name + ": the chip saw the cut at P " + std::to_string(shown_phase) +
                                                    ", after the walk in had ended");
    else
      check(session, next_line == active.end() || *next_line > shown.at(),
            name + ": a line of the point at P " + std::to_string(cut_phase) + " started before the chip saw the cut");
    if (step.cut == Cut::kReinit)
      check(session, result.status.aborted && !result.status.busy,
            name + ": CAL_STATUS reads " + hex(result.status_word) + ", expected bit 4 set and bit 0 clear");
    else
      check(session, result.status_word == kCalAborted,
            name + ": CAL_STATUS reads " + hex(result.status_word) + ", expected " + hex(kCalAborted));
    check(session, int(result.phase) == step.phase_before && int(result.read_delay) == kResetReadDelay,
          name + ": PHASE " + std::to_string(result.phase) + " and READ_DELAY " + std::to_string(result.read_delay) +
              ", expected the setting from before the sweep, P " + std::to_string(step.phase_before) + " and d " +
              std::to_string(kResetReadDelay));

    // back to work at the setting from before
    if (step.cut == Cut::kReinit) {
      if (!cal.settle(name)) return false;
    } else if (!session.wait([&] { return host.reset_pending(); }, 2 * kMilli, name + ": the core reset") ||
               !session.recover()) {
      return false;
    }
    cal.setting_is(0, step.phase_before, kResetReadDelay, "after the " + name);
    cal.setting_is(1, kResetPhase, kResetReadDelay, "after the " + name);
    if (!cal.clean_batch(short_reads(all, 8, skip), "after the " + name)) return false;
    skip = (skip + 8) % 24;
  }
  return session.passed();
}

bool run_cal_stuck_pin(const RunOptions& run) {
  CalCase c(run, bench_options(run));
  auto& [bench, session, cal, host, files, all] = c;
  if (!c.start(false)) return false;
  const CalibrationRange narrow{13, 16, 10, 11};

  bench.sdram[0]->stick_pin(13, 0);
  if (!cal.sweep(0, narrow, nullptr, 1u << 13)) return false;
  if (!cal.setting_is(0, kResetPhase, kResetReadDelay, "after the sweep with DQ13 stuck at 0")) return false;
  bench.sdram[1]->stick_pin(30, 1);
  if (!cal.sweep(1, narrow, nullptr, 1u << 30)) return false;

  // the pins free again
  bench.sdram[0]->stick_pin(-1, 0);
  bench.sdram[1]->stick_pin(-1, 0);
  if (!cal.sweep(0, narrow) || !cal.sweep(1, narrow)) return false;
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"cal_basic", "both channels at a round trip of 7.0 ns: reset setting fails, calibrated batch",
                      true, false, run_cal_basic, true}),
    CaseRegistration({"cal_split", "A at 4.0 ns and B at 8.5 ns, a start of B refused while A sweeps", true, false,
                      run_cal_split, true}),
    CaseRegistration({"cal_limits", "no passing point, cut runs, one-point and clamped ranges, manual limits", true,
                      false, run_cal_limits, true}),
    CaseRegistration({"cal_mode_changes", "requests refused mid-batch, mid-load, pair pending, during a sweep; "
                                          "filter write and duplicate start", true, false, run_cal_mode_changes, true}),
    CaseRegistration({"cal_abort", "core reset and re-initialization mid-sweep, walk back, same point again", true,
                      false, run_cal_abort, true}),
    CaseRegistration({"cal_lock_loss", "lock loss after and during a sweep on a board where the reset setting fails",
                      true, false, run_cal_lock_loss, true}),
    CaseRegistration({"cal_cable_pull", "start response lost to a cable pull, a pull mid-sweep", true, false,
                      run_cal_cable_pull, true}),
    CaseRegistration({"cal_first_access", "each reset mid-sweep at a random step, no line before the walk back ends",
                      true, false, run_cal_first_access, true}),
    CaseRegistration({"cal_stuck_pin", "a stuck DQ pin on each channel named by CAL_ERROR_MASK", true, false,
                      run_cal_stuck_pin, true}),
    CaseRegistration({"cal_final_walk", "PHASE and READ_DELAY read at P 24 of the walk to the chosen point", true,
                      false, run_cal_final_walk, true}),
    CaseRegistration({"cal_walk_abort", "each reset at P 24 of the walk to the chosen point, and on the walk in "
                                        "and at a step", true, false, run_cal_walk_abort, true}),
    CaseRegistration({"cal_round_trips", "every round trip from 3.5 to 9.5 ns on each channel, each with a batch",
                      false, true, run_cal_round_trips, true}),
    CaseRegistration({"full_calibrated", "full-size case, cache disabled, after calibrating A at 7.5 ns, B at 3.5 ns",
                      false, true, run_full_calibrated, true}),
};

}  // namespace

}  // namespace tb
