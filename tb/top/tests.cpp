// Top-level test cases

#include "tests.h"
#include "tests_common.h"

#include <algorithm>
#include <cstdio>
#include <map>
#include <set>

#include "bench.h"
#include "trace.h"

namespace tb {

CaseFiles load_case(const RunOptions& run, const std::string& name, uint32_t load_number) {
  CaseFiles files;
  files.index.name = name;
  const smem::Bases reference = smem::read_reference(run.cases_dir + "/" + name + "_ref.fa");
  files.index.index = smem::build_index(reference, load_number);
  for (const smem::NamedRead& read : smem::read_reads(run.cases_dir + "/" + name + "_reads.fa"))
    files.reads.push_back(read.bases);
  return files;
}

void plant(Bench& bench, const std::string& fault) {
  if (fault.empty()) return;
  if (fault == "sdram-timing") bench.sdram[0]->inject(SdramFault::early_precharge);
  else if (fault == "sdram-read") bench.sdram[0]->inject(SdramFault::early_read);
  else if (fault == "record") bench.host.corrupt_record(2);
  else if (fault == "crc") bench.host.corrupt_next_incoming(smem::kFrameResult, 6, 0x100);
  else if (fault == "second-reset") bench.host.ignore_second_reset = true;
  else if (fault == "mode-change") bench.host.ignore_mode_change = true;
  else if (fault == "window")
    for (auto& model : bench.sdram) model->widen_window(500 * kFemtoPerPico);
  else if (fault == "trace" || fault == "reset-count" || fault == "command-timing" || fault == "step-checks" ||
           fault == "cal-map" || fault == "hold-off") {
    // planted by the trace case, by bench_options and by the calibration check
  } else {
    throw smem::Error("unknown fault " + fault + " (sdram-timing, sdram-read, record, crc, trace, reset-count, "
                       "second-reset, mode-change, window, command-timing, step-checks, cal-map, hold-off)");
  }
  bench.note("test: planted fault " + fault);
}

BenchOptions bench_options(const RunOptions& run) {
  BenchOptions options;
  options.chip = run.chip;
  options.seed = run.seed;
  // Seed 1 keeps the bridge's flag-gap pattern of the CI set
  options.bridge.seed = 6 + run.seed;
  options.quiet = run.quiet;
  options.trace_sdram = run.trace_sdram;
  if (run.capture_phase_ps >= 0) options.capture_phase_ps = uint64_t(run.capture_phase_ps);
  for (int ch = 0; ch < 2; ++ch)
    if (run.round_trip_ps[ch] >= 0) options.round_trip_ps[ch] = uint64_t(run.round_trip_ps[ch]);

  // planted faults of the command and phase step checks: tIS 1 ns over, pulses of 200 ns wanted
  if (run.plant == "command-timing") options.timing.tis_fs += 1000 * kFemtoPerPico;
  if (run.plant == "step-checks") options.steps.pulse_fs = 200 * kFemtoPerNano;
  options.timing.powerup_fs = uint64_t(run.powerup_us * 1e9);
  options.plant = run.plant;
  options.stub.ignore_reset_count = run.plant == "reset-count";
  return options;
}

std::vector<TestRead> slice(const std::vector<TestRead>& reads, size_t first, size_t count) {
  return {reads.begin() + long(first), reads.begin() + long(std::min(reads.size(), first + count))};
}

size_t queue(Session& session, Bench& bench, const std::vector<TestRead>& reads) {
  const size_t first = session.add_reads(reads);
  bench.host.queue_reads(first, reads.size());
  return first;
}

bool cut_downstream(Bench& bench, Session& session, uint8_t type) {
  auto inside = [&] {
    const uint64_t position = bench.bridge.down_position();
    for (const Host::Placed& frame : bench.host.placed())
      if (frame.type == type && position >= frame.first + 8 && position + 8 <= frame.end) return true;
    return false;
  };
  if (!session.wait(inside, 2 * kMilli, "a downstream frame half taken")) return false;
  bench.note("test: pulling the cable in the middle of a downstream frame of type " + std::to_string(type));
  bench.pull_cable();
  bench.sim.run_for(10 * kMicro);
  bench.plug_cable();
  return true;
}

bool cut_upstream(Bench& bench, Session& session, uint8_t type) {
  if (!session.wait([&] { return bench.host.receiving_frame(type); }, 5 * kMilli,
                    "an upstream frame half received"))
    return false;
  bench.note("test: pulling the cable in the middle of an upstream frame of type " + std::to_string(type));
  bench.pull_cable();
  bench.sim.run_for(10 * kMicro);
  bench.plug_cable();
  return true;
}

bool check(Session& session, bool condition, const std::string& what) {
  if (!condition) session.fail(what);
  return condition;
}

// Count the reads that touch each line, from the stub's search with a recording lookup
std::map<uint32_t, int> line_uses(const TestIndex& test_index, const std::vector<smem::Bases>& reads) {
  const smem::Index& index = test_index.index;
  StubSearch::Index view;
  for (int base = 0; base < 4; ++base) view.count[base] = index.registers.count[base];
  view.count[4] = index.registers.bwt_length;
  view.sentinel = index.registers.sentinel;
  std::map<uint32_t, int> uses;
  for (const smem::Bases& read : reads) {
    std::set<uint32_t> touched;
    StubSearch search(view, [&](uint32_t line) -> const smem::Line* {
      touched.insert(line);
      return &index.lines.at(line);
    });
    uint64_t steps = 0;
    search.search(read, steps);
    for (uint32_t line : touched) ++uses[line];
  }
  return uses;
}

uint32_t busiest_line(const TestIndex& test_index, const std::vector<smem::Bases>& reads) {
  std::map<uint32_t, int> uses = line_uses(test_index, reads);
  uint32_t best = 0;
  for (const auto& [line, count] : uses)
    if (count > uses[best]) best = line;
  return best;
}

bool wait_idle(Session& session, Bench& bench) {
  uint32_t status = 0;
  for (int poll = 0; poll < 200; ++poll) {
    if (!session.read(kRegStatus, status)) return false;
    if (status & kStatusIdle) return true;
    bench.sim.run_for(5 * kMicro);
  }
  session.fail("the chip did not go idle within 1 ms");
  return false;
}

bool read_counters(Session& session, std::vector<uint32_t>& values) {
  std::vector<smem::RegisterAccess> accesses;
  for (int counter = 0; counter <= kTraceDrops; ++counter) accesses.push_back({false, uint16_t(kRegCounters + counter), 0});
  return session.registers(accesses, &values) && values.size() == accesses.size();
}

namespace {

// Cases

bool run_short(const RunOptions& run) {
  BenchOptions options = bench_options(run);
  options.osc_ppm = -40;
  options.usb_ppm = 90;
  options.bridge.rxf_gap = 0.02;
  options.bridge.txe_gap = 0.02;
  Bench bench(options);
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0001);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;

  queue(session, bench, reads);
  if (!cut_downstream(bench, session, smem::kFrameReads)) return false;

  // stall the host's reading
  if (!session.wait([&] { return bench.host.records_done() >= 8; }, 5 * kMilli, "the first records"))
    return false;
  bench.note("test: host stops reading for 20 us");
  bench.host.stall_upstream = true;
  bench.sim.run_for(20 * kMicro);
  bench.host.stall_upstream = false;
  return session.finish_reads(20 * kMilli) && session.passed();
}

bool run_batch_first(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "cross", 0x5C0101);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;

  Host& host = bench.host;
  host.hold_acks = true;
  host.ignore_credit = true;
  queue(session, bench, reads);
  bench.note("test: writing all " + std::to_string(reads.size()) + " reads before any acknowledgement");
  // Resends after time-outs keep the host's queue busy, so only first sends are waited for.
  if (!session.wait([&] { return host.reads_waiting() == 0 && bench.bridge.words_written() >= host.new_frames_end(); },
                    20 * kMilli, "the whole batch to enter the bridge"))
    return false;
  bench.note("test: batch written, device acknowledged data frame " + std::to_string(host.device_ack()) +
             ", " + std::to_string(host.records_done()) + " records in; acknowledging from now on");
  host.hold_acks = false;
  host.ignore_credit = false;
  return session.finish_reads(100 * kMilli) && session.passed();
}

bool run_clock_ratio(const RunOptions& run) {
  struct Variant {
    const char* name;
    double osc, usb;
    uint64_t usb_phase;
  };
  const Variant variants[] = {{"exact 4:1, edges aligned", 0, 0, 0},
                              {"clk_usb +100 ppm", 0, 100, 2500},
                              {"clk_usb -100 ppm", 0, -100, 2500}};
  const CaseFiles files = load_case(run, "ci", 0x5C0201);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  bool passed = true;
  for (const Variant& variant : variants) {
    BenchOptions options = bench_options(run);
    options.osc_ppm = variant.osc;
    options.usb_ppm = variant.usb;
    options.usb_phase_ps = variant.usb_phase;
    Bench bench(options);
    Session session(bench);
    plant(bench, run.plant);
    bench.note(std::string("test: ") + variant.name);
    bool ok = session.bring_up() && session.load_index(files.index, true) &&
              session.run_reads(session.add_reads(slice(reads, 0, 16)), 16, 10 * kMilli);
    if (ok) {
      bench.pull_cable();
      bench.sim.run_for(20 * kMicro);
      bench.plug_cable();
      ok = session.run_reads(session.add_reads(slice(reads, 16, 16)), 16, 10 * kMilli);
    }
    ok = ok && session.passed();
    std::printf("  %s: %s\n", variant.name, ok ? "pass" : "FAIL");
    passed = passed && ok;
  }
  return passed;
}

bool run_cut_frame(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0301);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  bench.note("test: cut downstream frame");
  queue(session, bench, slice(reads, 0, 24));
  if (!cut_downstream(bench, session, smem::kFrameReads) || !session.finish_reads(10 * kMilli)) return false;

  bench.note("test: cut upstream frame");
  queue(session, bench, slice(reads, 24, 24));
  if (!cut_upstream(bench, session, smem::kFrameResult) || !session.finish_reads(10 * kMilli)) return false;

  bench.note("test: flipped length bit in a downstream header");
  const uint64_t resends = host.counts().data_resends;
  host.corrupt_next_outgoing(smem::kFrameReads, 1, 1u << 3);
  queue(session, bench, slice(reads, 0, 24));
  if (!session.finish_reads(10 * kMilli)) return false;
  check(session, host.counts().data_resends > resends, "the frame with the flipped length bit was never resent");

  bench.note("test: flipped length bit in an upstream header");
  const uint64_t bad_headers = host.counts().bad_headers;
  host.corrupt_next_incoming(smem::kFrameResult, 1, 1u << 3);
  queue(session, bench, slice(reads, 24, 24));
  if (!session.finish_reads(10 * kMilli)) return false;
  check(session, host.counts().bad_headers > bad_headers, "the host never saw the bad header");
  return session.passed();
}

bool run_domain_reset(const RunOptions& run) {
  BenchOptions options = bench_options(run);
  options.bridge.rxf_gap = 0.01;
  Bench bench(options);
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0401);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  struct Step {
    const char* name;
    int resets;
    bool mark;
    int channel;
    std::function<void()> act;
  };
  const Step steps[] = {
      {"core soft reset", 1, false, -1, [&] { host.queue_registers({{true, kRegControl, kControlSoftReset}}); }},
      {"channel A re-initialization", 0, false, 0, [&] { host.queue_registers({{true, kRegChannelControl, 1}}); }},
      {"channel B re-initialization", 0, false, 1, [&] { host.queue_registers({{true, kRegChannelControl, 2}}); }},
      {"usb reset by cable loss", 0, true, -1,
       [&] {
         bench.pull_cable();
         bench.sim.run_for(10 * kMicro);
         bench.plug_cable();
         bench.bridge.mark(bench.now());
       }},
      {"PLL lock loss", 1, true, -1,
       [&] {
         bench.drop_lock();
         bench.sim.run_for(5 * kMicro);
         bench.restore_lock();
         bench.bridge.mark(bench.now());
       }},
  };
  for (const Step& step : steps) {
    // keep both channels busy, since the cache already holds every line of this index
    if (!session.write(kRegControl, kControlCacheDisable)) return false;
    const int resets = host.resets_seen();
    // A long read holds back the records of the others, so the channels, not the records, show
    // that the batch is under way.
    const uint64_t bursts[2] = {bench.sdram[0]->stats().reads, bench.sdram[1]->stats().reads};
    queue(session, bench, reads);
    if (!session.wait([&] { return bench.sdram[0]->stats().reads >= bursts[0] + 400 &&
                                   bench.sdram[1]->stats().reads >= bursts[1] + 400; },
                      10 * kMilli, "200 lines on each channel before the reset"))
      return false;
    check(session, host.records_done() < host.reads(), std::string(step.name) + " came after the batch had ended");
    bench.note(std::string("test: ") + step.name + " with " +
               std::to_string(host.reads() - host.records_done()) + " reads unreported");
    const uint64_t mode_loads = step.channel >= 0 ? bench.sdram[step.channel]->mode_loads() : 0;
    step.act();
    if (!session.finish_reads(20 * kMilli)) return false;

    // keep reads coming until the channel has taken a request after its re-initialization
    for (int batch = 0; step.channel >= 0 && batch < 4; ++batch) {
      const SdramModel& model = *bench.sdram[step.channel];
      if (model.mode_loads() > mode_loads && model.first_active_after_mode() >= 0) break;
      queue(session, bench, reads);
      if (!session.finish_reads(20 * kMilli)) return false;
    }

    // report how soon traffic resumed where the pins show the end of the reset
    const uint64_t first = bench.bridge.first_transfer_after_mark();
    if (step.mark)
      std::printf("  %s: first bridge transfer %s after the clock or lock returned\n", step.name,
                  first ? format_time(first - bench.bridge.mark_time()).c_str() : "never");
    if (step.channel >= 0) {
      const SdramModel& model = *bench.sdram[step.channel];
      std::printf("  %s: first ACTIVE %lld cycles after the mode register\n", step.name,
                  (long long)model.first_active_after_mode());
      check(session, model.mode_loads() > mode_loads, std::string(step.name) + " never loaded the mode register");
      check(session, model.first_active_after_mode() >= 0,
            std::string(step.name) + ": the channel took no request after it, so the first access was not seen");
    }
    check(session, host.resets_seen() == resets + step.resets,
          std::string(step.name) + " announced " + std::to_string(host.resets_seen() - resets) +
              " core resets, expected " + std::to_string(step.resets));
    std::printf("  %s: %s\n", step.name, session.passed() ? "pass" : "FAIL");
  }
  return session.passed();
}


bool run_damaged_line(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0501);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;

  const uint32_t line = busiest_line(files.index, files.reads);
  const std::vector<TestRead> flagged = expected_reads(files.index, files.reads, {line});
  size_t failures = 0;
  for (const TestRead& read : flagged) failures += read.expected.line_failure;
  bench.note("test: damaging line " + std::to_string(line) + ", which " + std::to_string(failures) +
             " reads need");

  bench.note("test: line damaged in channel A only, cache disabled");
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  bench.sdram[0]->damage_line(line, 200);
  if (!session.run_reads(session.add_reads(reads), reads.size(), 20 * kMilli)) return false;

  bench.note("test: line damaged in both channels");
  bench.sdram[1]->damage_line(line, 301);
  if (!session.run_reads(session.add_reads(flagged), flagged.size(), 20 * kMilli)) return false;

  bench.note("test: channel A reset during an index load");
  if (!session.write(kRegControl, 0)) return false;
  TestIndex reload = files.index;
  reload.index = smem::build_index(smem::read_reference(run.cases_dir + "/ci_ref.fa"), 0x5C0502);
  const std::vector<TestRead> reloaded = expected_reads(reload, files.reads);
  if (!session.load_index(reload, true, true,
                          [&] { bench.host.queue_registers({{true, kRegChannelControl, 1}}); }))
    return false;
  if (!session.load_index(reload, true)) return false;
  if (!session.run_reads(session.add_reads(reloaded), reloaded.size(), 20 * kMilli)) return false;
  return session.passed();
}

bool run_sentinel(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  if (!session.bring_up()) return false;
  uint32_t load_number = 0x5C0601;
  for (const char* name : {"tiny_a", "tiny_polya", "tiny_lines"}) {
    const CaseFiles files = load_case(run, name, load_number++);
    const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
    if (std::string(name) == "tiny_a" && !files.reads.empty())
      std::printf("  model, AAT on A:\n%s", smem::record_text(reads[0].expected).c_str());
    if (!session.load_index(files.index, true)) return false;
    if (!session.run_reads(session.add_reads(reads), reads.size(), 10 * kMilli)) return false;
  }
  return session.passed();
}

}  // namespace

bool rate_run(Bench& bench, Session& session, const std::vector<TestRead>& reads,
              const smem::SearchStats& stats, const std::string& label, bool check_rate) {
  for (auto& model : bench.sdram) model->clear_stats();
  const uint64_t start = bench.now();
  const uint64_t resends = bench.host.counts().data_resends;
  const size_t first = session.add_reads(reads);
  if (!session.run_reads(first, reads.size(), 2000 * kMilli)) return false;

  // Nothing is lost or corrupted here, so a resend means a batch sent within credit was refused.
  if (bench.host.counts().data_resends != resends)
    session.fail(std::to_string(bench.host.counts().data_resends - resends) +
                 " data frames resent after a time-out in a run without faults");
  const double seconds = double(bench.host.last_record_fs() - start) * 1e-15;
  const double steps_per_second = seconds > 0 ? double(stats.steps) / seconds : 0;
  std::printf("  %s: %zu reads, %llu steps in %.1f us, %.2f million steps/s\n", label.c_str(),
              reads.size(), (unsigned long long)stats.steps, seconds * 1e6, steps_per_second / 1e6);
  if (check_rate && steps_per_second < 5.4e6) session.fail("below the 5.4 million uncached steps a second");

  // A long read at the head of the record order holds back the others, so name the longest.
  std::vector<size_t> order(reads.size());
  for (size_t i = 0; i < order.size(); ++i) order[i] = i;
  std::sort(order.begin(), order.end(), [&](size_t a, size_t b) { return reads[a].steps > reads[b].steps; });
  std::string longest;
  for (size_t i = 0; i < std::min<size_t>(5, order.size()); ++i)
    longest += " read " + std::to_string(order[i]) + " (" + std::to_string(reads[order[i]].steps) + ")";
  std::printf("  %s: median read %llu steps, longest:%s\n", label.c_str(),
              (unsigned long long)(order.empty() ? 0 : reads[order[order.size() / 2]].steps), longest.c_str());
  for (int ch = 0; ch < 2; ++ch) {
    const SdramModel& model = *bench.sdram[ch];
    std::printf("  %s: channel %c %llu lines, %.0f MB/s over the run, %.0f MB/s steady\n",
                label.c_str(), ch ? 'B' : 'A', (unsigned long long)model.stats().reads / 2,
                model.read_megabytes_per_second(), model.steady_megabytes_per_second());
    std::string profile;
    for (double rate : model.rate_profile(10)) profile += " " + std::to_string(int(rate + 0.5));
    std::printf("  %s: channel %c MB/s in each tenth of the run:%s\n", label.c_str(), ch ? 'B' : 'A', profile.c_str());
    if (check_rate && model.steady_megabytes_per_second() < 350)
      session.fail(std::string("channel ") + (ch ? "B" : "A") + " is below the 350 MB/s target");
  }

  // head read, matches held behind it and the upstream link
  print_head_figures(bench, first, reads, start, label);

  // The cache serves urgent requests first, so a head step waits for a few credited lines, not
  // for the ordinary traffic. Twice the 2 us of such a step is allowed. The stand-in has no
  // urgent class, so the bound applies to smem_chip only.
  const HeadFigures::Read slowest = head_figures(bench.host, first, reads).slowest_step;
  if (check_rate && bench.options.chip && slowest.ns_per_step() > 4000)
    session.fail("read " + std::to_string(slowest.id) + " of " + std::to_string(slowest.steps) + " steps was the head for " +
                 format_time(slowest.head_fs) + ", over 4 us a step");
  uint32_t held_peak = 0;
  if (!session.read(kRegHeldPeak, held_peak)) return false;
  std::printf("  %s: reorder high-water register %u match words since the last core reset\n", label.c_str(),
              held_peak);
  return true;
}

namespace {

bool run_rate(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "cross", 0x5C0901);
  smem::SearchStats stats;
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads, {}, &stats);
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  return rate_run(bench, session, reads, stats, "cache disabled", true) && session.passed();
}

bool run_refused_batch(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0A01);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  // get a batch refused
  const uint16_t acked = host.device_ack();
  host.corrupt_next_outgoing(smem::kFrameReads, 8, 1);
  queue(session, bench, slice(reads, 0, 24));
  bench.sim.run_for(2 * kMicro);
  uint32_t status = 0;
  if (!session.read(kRegStatus, status)) return false;
  bench.note("test: register frame answered while the refused batch is unacknowledged");
  check(session, host.device_ack() == acked, "the corrupted batch was acknowledged");
  return session.finish_reads(10 * kMilli) && session.passed();
}

bool run_reset_without_reload(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0B01);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;
  if (!session.run_reads(session.add_reads(slice(reads, 0, 8)), 8, 10 * kMilli)) return false;

  bench.note("test: soft reset, then reads resubmitted without a reload");
  if (!session.write(kRegControl, kControlSoftReset)) return false;
  if (!session.wait([&] { return host.reset_pending(); }, 200 * kMicro, "the reset flag")) return false;
  host.reset_handled();
  if (!session.registers({{true, kRegControl, kControlClearResetFlag}}, nullptr, true)) return false;
  host.ignore_credit = true;
  const size_t done = host.records_done();
  queue(session, bench, slice(reads, 8, 8));
  bench.sim.run_for(150 * kMicro);
  check(session, host.records_done() == done, "reads ran before the index was reloaded");
  check(session, host.device_ack() == 0, "the device took a read batch without an index");
  check(session, host.credit() == 0, "credit is not 0 without an index");

  // The INDEX frames take the number of the refused batch, which was never acknowledged.
  bench.note("test: reload in INDEX frames, reads resent");
  host.ignore_credit = false;
  const uint64_t withdrawn = host.withdrawn_frames();
  if (!session.load_index(files.index, true)) return false;
  check(session, host.withdrawn_frames() > withdrawn, "no refused batch gave its number to the index frames");
  return session.finish_reads(10 * kMilli) && session.passed();
}

bool run_lost_register_read(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  if (!session.bring_up()) return false;
  Host& host = bench.host;
  const uint32_t value = 0x0C6C6C6C;
  const uint16_t losses_register = uint16_t(kRegCounters + kClockLosses);
  if (!session.write(kRegLoadNumber, value)) return false;
  uint32_t losses_before = 0;
  if (!session.read(losses_register, losses_before)) return false;

  // Keep the response in the bridge, so that the pull loses it after the chip has executed the
  // frame. CLOCK_LOSSES grows with the pull, so a frame executed again would read a larger count.
  host.stall_upstream = true;
  const uint64_t sent = host.counts().frames_sent;
  const size_t up_before = bench.bridge.up_words();
  const int ticket = host.queue_registers({{false, kRegLoadNumber, 0}, {false, losses_register, 0}});
  if (!session.wait([&] { return host.counts().frames_sent > sent &&
                                 host.placed().back().type == smem::kFrameRegister &&
                                 bench.bridge.down_position() >= host.placed().back().end; },
                    200 * kMicro, "the chip to take the register frame"))
    return false;
  if (!session.wait([&] { return bench.bridge.up_words() > up_before; }, 50 * kMicro,
                    "the register response to reach the bridge"))
    return false;
  bench.sim.run_for(5 * kMicro);
  bench.note("test: register response in the bridge, pulling the cable before the host reads it");
  bench.pull_cable();
  check(session, !host.register_done(ticket), "the response beat the cable pull, case not exercised");
  bench.sim.run_for(10 * kMicro);
  host.stall_upstream = false;
  bench.plug_cable();
  if (!session.wait([&] { return host.register_done(ticket); }, 400 * kMicro, "the retried register read"))
    return false;

  // The retry must be answered from the kept response, before the pull was counted
  const std::vector<uint32_t>& values = host.register_values(ticket);
  check(session, values.size() == 2 && values[0] == value, "the retried read returned a wrong value");
  check(session, values.size() == 2 && values[1] == losses_before,
        "the retried frame was executed again: CLOCK_LOSSES reads " +
            std::to_string(values.size() == 2 ? values[1] : 0) + ", " + std::to_string(losses_before) +
            " before the pull");
  check(session, host.counts().register_resends >= 1, "the register frame was never retried");
  uint32_t losses_after = 0;
  if (!session.read(losses_register, losses_after)) return false;
  check(session, losses_after == losses_before + 1,
        "CLOCK_LOSSES reads " + std::to_string(losses_after) + " after the pull, " +
            std::to_string(losses_before) + " before it");
  return session.passed();
}

bool run_duplicate_frame(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0C01);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  bench.note("test: a read batch sent twice");
  host.duplicate_next_data_frame();
  if (!session.run_reads(session.add_reads(slice(reads, 0, 24)), 24, 10 * kMilli)) return false;

  // repeat an old and the last register frame
  bench.note("test: register frames sent again");
  if (!session.write(0x0012, 0x11111111)) return false;
  const uint16_t older = host.last_register_seq();
  if (!session.write(0x0012, 0x22222222)) return false;
  const uint16_t last = host.last_register_seq();
  const uint64_t stale = host.counts().stale_responses;
  host.send_register_frame(older, {{true, 0x0012, 0x11111111}});
  host.send_register_frame(last, {{true, 0x0012, 0x22222222}});
  bench.sim.run_for(20 * kMicro);
  check(session, host.counts().stale_responses == stale + 1,
        "expected exactly one response to the two repeated frames, got " +
            std::to_string(host.counts().stale_responses - stale));
  uint32_t value = 0;
  if (!session.read(0x0012, value)) return false;
  check(session, value == 0x22222222, "an old register frame was executed again");
  return session.passed();
}

bool run_old_resume(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0D01);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  host.hold_acks = true;
  queue(session, bench, reads);
  if (!session.wait([&] { return host.results_held() >= 3; }, 10 * kMilli, "three result frames")) return false;
  const uint16_t held = host.results_held();
  bench.note("test: RESUME naming result frame " + std::to_string(held - 3) + " while holding " +
             std::to_string(held));
  host.send_resume(uint16_t(held - 3));
  bench.sim.run_for(30 * kMicro);
  host.hold_acks = false;
  if (!session.finish_reads(10 * kMilli)) return false;
  check(session, host.counts().duplicate_results > 0, "nothing was replayed");
  return session.passed();
}

bool run_no_credit(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0E01);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  bench.note("test: a read batch sent while the credit is 0");
  if (!session.write(kRegIndexControl, 1)) return false;
  const uint16_t acked = host.device_ack();
  host.ignore_credit = true;
  queue(session, bench, slice(reads, 0, 16));
  bench.sim.run_for(40 * kMicro);
  check(session, host.device_ack() == acked, "a batch without credit was acknowledged");
  check(session, host.records_done() == 0, "a batch without credit ran");
  host.ignore_credit = false;
  if (!session.write(kRegIndexControl, 2)) return false;
  return session.finish_reads(10 * kMilli) && session.passed();
}

bool run_reset_twice(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1201);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  queue(session, bench, reads);
  if (!session.wait([&] { return host.records_done() >= 8; }, 5 * kMilli, "the first records")) return false;
  const int count = host.reset_count();
  const int resets = host.resets_seen();
  bench.note("test: two soft resets back to back with " + std::to_string(host.reads() - host.records_done()) +
             " reads unreported, reset count " + std::to_string(count));
  host.queue_registers({{true, kRegControl, kControlSoftReset}});
  host.queue_registers({{true, kRegControl, kControlSoftReset}});
  if (!session.finish_reads(20 * kMilli)) return false;

  check(session, host.resets_seen() == resets + 2,
        "the host restarted " + std::to_string(host.resets_seen() - resets) + " times, expected 2");
  check(session, host.reset_count() == ((count + 2) & 0xF),
        "reset count " + std::to_string(host.reset_count()) + " after two resets from " + std::to_string(count));
  check(session, host.resets_before_clear() >= 1, "the second reset came after the flag was cleared");
  return session.passed();
}

bool run_stale_data_frame(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1301);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  TestIndex stale = files.index;
  stale.index = smem::build_index(smem::read_reference(run.cases_dir + "/ci_ref.fa"), 0x5C1302);
  const smem::IndexRegisters& r = stale.index.registers;

  // Load directly, so that the device still expects data frame 1.
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;
  Host& host = bench.host;

  bench.note("test: holding LOAD_BEGIN and INDEX frames 1 and 2 of load number 0x5c1302 in the bridge");
  bench.bridge.hold_downstream(true);
  host.queue_registers({{true, kRegLoadNumber, r.load_number},
                        {true, kRegBwtLength, r.bwt_length},
                        {true, kRegSentinel, r.sentinel},
                        {true, uint16_t(kRegCount0 + 0), r.count[0]},
                        {true, uint16_t(kRegCount0 + 1), r.count[1]},
                        {true, uint16_t(kRegCount0 + 2), r.count[2]},
                        {true, uint16_t(kRegCount0 + 3), r.count[3]},
                        {true, kRegIndexControl, 1}});
  host.queue_index(&stale.index.lines);
  if (!session.wait([&] { return host.index_lines_packed() >= 2 * 30 && host.tx_pending() == 0; },
                    200 * kMicro, "the frames to enter the bridge"))
    return false;

  // reset the core under the held frames
  const int resets = host.resets_seen();
  bench.drop_lock();
  bench.sim.run_for(5 * kMicro);
  bench.restore_lock();
  if (!session.wait([&] { return !bench.sdram[0]->reinitializing() && !bench.sdram[1]->reinitializing(); },
                    2 * kMilli, "both channels to load their mode registers again"))
    return false;
  bench.sim.run_for(20 * kMicro);
  bench.note("test: releasing the bridge, " + std::to_string(bench.bridge.down_pending()) + " words held");
  bench.bridge.hold_downstream(false);
  if (!session.wait([&] { return host.reset_pending(); }, 1 * kMilli, "the new reset count")) return false;

  // reload under the new count, with numbers that the stale frames also used
  host.reset_handled();
  if (!session.registers({{true, kRegControl, kControlClearResetFlag}}, nullptr, true)) return false;
  if (!session.load_index(files.index, true)) return false;
  if (!session.run_reads(session.add_reads(reads), reads.size(), 20 * kMilli)) return false;
  check(session, host.resets_seen() == resets + 1,
        "the host restarted " + std::to_string(host.resets_seen() - resets) + " times, expected 1");
  return session.passed();
}

// The counters and the SDRAM models give each source's events over a capture that starts and
// ends with the chip idle.
bool run_trace(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C0F01);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  Host& host = bench.host;

  // start the capture on an idle chip
  std::vector<uint32_t> before, after;
  if (!wait_idle(session, bench) || !read_counters(session, before)) return false;
  for (auto& model : bench.sdram) model->clear_stats();
  if (!session.registers({{true, kRegTraceMask, 0xFFF}, {true, kRegTraceControl, 1}})) return false;
  const uint64_t start = bench.now();
  bench.note("test: trace on for every source");
  if (!session.run_reads(session.add_reads(reads), reads.size(), 20 * kMilli)) return false;

  // stop it idle and let the buffer drain
  if (!wait_idle(session, bench) || !session.write(kRegTraceControl, 0)) return false;
  const uint64_t stop = bench.now();
  uint64_t frames = host.counts().trace_frames;
  for (int quiet = 0; quiet < 4;) {
    bench.sim.run_for(25 * kMicro);
    quiet = host.counts().trace_frames == frames ? quiet + 1 : 0;
    frames = host.counts().trace_frames;
    if (bench.now() - stop > 5 * kMilli) {
      session.fail("trace frames still arriving 5 ms after the trace was disabled");
      return false;
    }
  }
  if (!read_counters(session, after)) return false;
  auto growth = [&](int counter) { return int64_t(uint32_t(after[counter] - before[counter])); };

  const Host::Counts& counts = host.counts();
  std::printf("  %llu trace frames, %llu trace words, %llu trace frames lost\n",
              (unsigned long long)counts.trace_frames, (unsigned long long)counts.trace_words,
              (unsigned long long)counts.trace_lost_frames);
  check(session, counts.trace_frames > 0, "no trace frame arrived");
  check(session, counts.trace_lost_frames == 0, "trace frames were lost, so the gap counts cannot add up");

  // what the bench knows
  TraceExpectation expected;
  expected.engine_events = growth(kEngineSteps);
  expected.events[kTraceLookup] = growth(kCacheHits) + growth(kCacheMisses);
  expected.events[kTraceFill] = growth(kCacheFills);
  for (int ch = 0; ch < 2; ++ch) {
    const std::vector<uint32_t>& lines = bench.sdram[ch]->line_fields();
    expected.events[ch ? kTraceRequestB : kTraceRequestA] = int64_t(lines.size());
    expected.events[ch ? kTraceReturnB : kTraceReturnA] = int64_t(lines.size());
    expected.returns[ch] = lines;
    check(session, growth(kChannelALines + ch) == int64_t(lines.size()),
          std::string("CHANNEL_") + (ch ? "B" : "A") + "_LINES grew by " + std::to_string(growth(kChannelALines + ch)) +
              ", but the SDRAM model returned " + std::to_string(lines.size()) + " lines");
  }
  expected.returns_known = true;
  expected.at_most[kTraceLink] = growth(kLinkFrames) + growth(kBadFrames) + growth(kReplays);
  expected.drop_cycles = growth(kTraceDrops);
  expected.window_cycles = (stop - start) / (20 * kFemtoPerNano);

  std::vector<std::string> errors;
  std::vector<TraceWord> words = decode_trace(host.trace_words(), errors);
  if (run.plant == "trace")
    for (auto word = words.begin(); word != words.end(); ++word)
      if (word->source == kTraceReturnA) {
        bench.note("test: planted a channel A return word lost without a gap count");
        words.erase(word);
        break;
      }
  const TraceTally tally = check_trace(words, expected, errors);

  std::printf("  %-10s %8s %8s %8s\n", "source", "words", "counted", "events");
  for (int source = 0; source < kTraceSources; ++source) {
    const int64_t events = expected.events[source];
    std::printf("  %-10s %8llu %8llu %8s%s\n", trace_source_name(source), (unsigned long long)tally.words[source],
                (unsigned long long)tally.counted[source], events >= 0 ? std::to_string(events).c_str() : "-",
                tally.saturated[source] ? " (saturated)" : "");
  }
  std::printf("  engine steps %lld, gap markers %llu, TRACE_DROPS %lld\n", (long long)expected.engine_events,
              (unsigned long long)tally.markers, (long long)expected.drop_cycles);
  for (const std::string& error : errors) session.fail("trace: " + error);
  return session.passed();
}

bool run_full(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  bench.note("test: building the full-size index");
  const CaseFiles files = load_case(run, "full", 0x5C1001);
  smem::SearchStats stats;
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads, {}, &stats);
  bench.note("test: model search done, " + std::to_string(stats.steps) + " steps");
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;
  if (!rate_run(bench, session, reads, stats, "cache enabled", false)) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  return rate_run(bench, session, reads, stats, "cache disabled", true) && session.passed();
}

// Planted faults, each passing when its checker reports it

bool planted(const RunOptions& run, const std::string& fault,
             const std::function<std::string(Bench&, Session&, bool&)>& verdict) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, fault);
  const CaseFiles files = load_case(run, "ci", 0x5C1101);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (session.bring_up() && session.load_index(files.index, true))
    session.run_reads(session.add_reads(slice(reads, 0, 16)), 16, 10 * kMilli);
  bool caught = false;
  const std::string found = verdict(bench, session, caught);
  std::printf("  planted %s: %s, %s\n", fault.c_str(), found.c_str(), caught ? "caught" : "NOT CAUGHT");
  return caught;
}

bool run_plant_sdram(const RunOptions& run) {
  return planted(run, "sdram-timing", [](Bench& bench, Session&, bool& caught) {
    caught = bench.log.errors_from("sdram A") > 0;
    return std::to_string(bench.log.errors_from("sdram A")) + " errors from the channel A model";
  });
}

bool run_plant_record(const RunOptions& run) {
  return planted(run, "record", [](Bench& bench, Session&, bool& caught) {
    caught = bench.log.errors_from("host") == 1 && bench.log.errors() == 1;
    return std::to_string(bench.log.errors_from("host")) + " record errors, " +
           std::to_string(bench.log.errors()) + " in all";
  });
}

bool run_plant_crc(const RunOptions& run) {
  return planted(run, "crc", [](Bench& bench, Session& session, bool& caught) {
    const Host::Counts& counts = bench.host.counts();
    caught = counts.bad_payloads == 1 && bench.host.all_records() && session.passed();
    return std::to_string(counts.bad_payloads) + " payload CRC failures, " +
           std::to_string(counts.resumes) + " RESUME frames, records " +
           (bench.host.all_records() ? "complete" : "incomplete");
  });
}

// Queue data frames behind a calibration request during an index load, behind a filter write
// and behind another calibration request. After each part, note the host's errors and the
// register frames that held data back.
struct ModeChangeParts {
  std::vector<size_t> errors;
  std::vector<size_t> holds;
  bool done = false;

  // each part must add to the given count
  static bool each_adds(const std::vector<size_t>& counts) {
    for (size_t part = 0; part < counts.size(); ++part)
      if (counts[part] <= (part ? counts[part - 1] : 0)) return false;
    return counts.size() == 3;
  }
  std::string text(const std::string& what, const std::vector<size_t>& counts) const {
    const char* names[] = {"during the load", "behind the filter write", "behind the request before the last batch"};
    std::string out = std::to_string(counts.empty() ? 0 : counts.back()) + " " + what + " (";
    for (size_t part = 0; part < counts.size(); ++part)
      out += (part ? ", " : "") + std::to_string(counts[part] - (part ? counts[part - 1] : 0)) + " " + names[part];
    return out + ")";
  }
};

ModeChangeParts mode_change_traffic(const RunOptions& run, Bench& bench, Session& session) {
  const CaseFiles files = load_case(run, "ci", 0x5C1901);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  Host& host = bench.host;
  const smem::RegisterAccess range = {true, uint16_t(kRegCalibration[0] + kCalRange), CalibrationRange().word()};
  ModeChangeParts parts;
  auto tally = [&] {
    parts.errors.push_back(bench.log.errors_from("host"));
    parts.holds.push_back(size_t(host.counts().mode_change_holds));
  };

  // index frames behind a calibration request
  parts.done = session.bring_up() && session.load_index(files.index, true, false, [&] {
    bench.note("test: CAL_RANGE of channel A written with index frames still to send");
    host.queue_registers({range});
  });
  tally();

  // read batches behind a filter write, then behind a calibration request
  if (parts.done) {
    bench.note("test: MIN_MATCH_LENGTH written with a read batch queued behind it");
    host.queue_registers({{true, smem::kRegMinMatchLength, 19}});
    parts.done = session.run_reads(session.add_reads(slice(reads, 0, 16)), 16, 10 * kMilli);
    tally();
  }
  if (parts.done) {
    bench.note("test: CAL_RANGE of channel A written with a read batch queued behind it");
    host.queue_registers({range});
    parts.done = session.run_reads(session.add_reads(slice(reads, 16, 16)), 16, 10 * kMilli);
    tally();
  }
  return parts;
}

bool run_mode_change_hold(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const ModeChangeParts parts = mode_change_traffic(run, bench, session);
  std::printf("  %s\n", parts.text("register frames held data back", parts.holds).c_str());
  check(session, parts.done && ModeChangeParts::each_adds(parts.holds), "a part of the case held no data frame back");
  return parts.done && bench.host.all_records() && session.passed();
}

// Every part must add its own host errors, and the records must still match.
bool run_plant_mode_change(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, "mode-change");
  const ModeChangeParts parts = mode_change_traffic(run, bench, session);
  const bool caught = parts.done && ModeChangeParts::each_adds(parts.errors) &&
                      bench.log.errors() == parts.errors.back() && bench.host.all_records();
  std::printf("  planted mode-change: %s, %zu in all, records %s, %s\n",
              parts.text("host errors", parts.errors).c_str(), bench.log.errors(),
              bench.host.all_records() ? "complete" : "incomplete", caught ? "caught" : "NOT CAUGHT");
  return caught;
}

}  // namespace

std::vector<TestCase>& registered_cases() {
  static std::vector<TestCase> cases;
  return cases;
}

CaseRegistration::CaseRegistration(TestCase test_case) { registered_cases().push_back(std::move(test_case)); }

const std::vector<TestCase>& test_cases() {
  static std::vector<TestCase> cases = {
      {"short", "small reference, stalls, flag gaps, drifting clocks, cable pull mid-frame", true, false, run_short},
      {"r1_batch_first", "whole batch written before the first acknowledgement", false, false, run_batch_first},
      {"r2_clock_ratio", "exact 4:1 usb/osc, +100 and -100 ppm, cable pull and return", false, false, run_clock_ratio},
      {"r3_cut_frame", "cable pull mid-frame both ways, flipped length bits", false, false, run_cut_frame},
      {"r4_domain_reset", "each domain's reset alone in mid-traffic", false, false, run_domain_reset},
      {"r5_damaged_line", "damaged lines, channel reset during an index load", false, false, run_damaged_line},
      {"r6_sentinel", "reference A with read AAT, and the other tiny cases", true, false, run_sentinel},
      {"r9_rate", "rate with the cache disabled, per channel", false, false, run_rate},
      {"c1_refused_batch", "refused batch, then a register frame, then the resend", false, false, run_refused_batch},
      {"c2_reset_without_reload", "reads after a core reset are refused until a reload", false, false, run_reset_without_reload},
      {"c6_lost_register_read", "register response lost to a cable pull, retried", false, false, run_lost_register_read},
      {"dup_frame", "duplicate data and register frames", false, false, run_duplicate_frame},
      {"old_resume", "RESUME naming an old result frame", false, false, run_old_resume},
      {"no_credit", "read batch sent without credit", false, false, run_no_credit},
      {"reset_twice", "second core reset before the host cleared the flag", true, false, run_reset_twice},
      {"stale_data_frame", "pre-reset INDEX frame 1 still in the bridge after a core reset", true, false,
       run_stale_data_frame},
      {"trace", "trace on every source during a run", true, false, run_trace},
      {"plant_sdram_timing", "planted tRAS violation must be reported", true, false, run_plant_sdram},
      {"plant_record", "planted record corruption must be reported", true, false, run_plant_record},
      {"plant_crc", "planted payload CRC error must be caught and recovered", true, false, run_plant_crc},
      {"mode_change_hold", "data frames held behind a filter write or calibration request, in a load and a batch",
       true, false, run_mode_change_hold},
      {"plant_mode_change", "planted data frames sent behind a filter write or calibration request must be reported",
       true, false, run_plant_mode_change},
      {"full", "1,024 reads on the 16-million-base reference, cache on and off", false, true, run_full},
  };
  static const bool merged = [] {
    const std::vector<TestCase> checks = model_checks();
    cases.insert(cases.begin(), checks.begin(), checks.end());
    cases.insert(cases.end() - 1, registered_cases().begin(), registered_cases().end());
    return true;
  }();
  (void)merged;
  return cases;
}

}  // namespace tb
