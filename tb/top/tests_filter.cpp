// Result filter cases

#include <cstdio>

#include "tests_common.h"

namespace tb {

namespace {

constexpr uint16_t kMin = smem::kRegMinMatchLength, kCap = smem::kRegOccurrenceCap;
constexpr uint32_t kStatusFilterPending = 128;

// Faults of the stand-in's filter, and the host's boundary taken from the send order
BenchOptions filter_bench_options(const RunOptions& run) {
  using Fault = StubChip::Options::FilterFault;
  BenchOptions options = bench_options(run);
  if (run.plant == "filter-mask") options.stub.filter_fault = Fault::no_mask;
  else if (run.plant == "filter-pending") options.stub.filter_fault = Fault::no_pending;
  else if (run.plant == "filter-recount") options.stub.filter_fault = Fault::recount;
  else if (run.plant == "filter-reset") options.stub.filter_fault = Fault::kept_by_reset;
  else if (run.plant == "filter-flag") options.stub.filter_fault = Fault::no_flag;
  else if (run.plant == "filter-room") options.stub.filter_fault = Fault::room;
  else if (run.plant == "filter-status") options.stub.filter_fault = Fault::status_stuck;
  return options;
}

void filter_plant(Bench& bench, const std::string& fault) {
  if (fault == "filter-boundary") {
    bench.host.filter_send_order = true;
    bench.note("test: planted fault filter-boundary, the host takes the boundary from the send order");
  } else if (fault == "filter-reset-frame") {
    bench.note("test: planted fault filter-reset-frame, a filter write ahead of the soft reset in its frame");
  } else if (fault.rfind("filter-", 0) == 0) {
    if (bench.options.chip) throw smem::Error("fault " + fault + " plants into the stand-in only");
    bench.note("test: planted fault " + fault + " in the stand-in");
  } else {
    plant(bench, fault);
  }
}

class FilterRun {
 public:
  FilterRun(Bench& bench, Session& session) : bench_(bench), session_(session), host_(bench.host) {}

  // Write one or both filter registers in one frame and return the first response.
  bool write(const std::vector<smem::RegisterAccess>& accesses, uint32_t& first_read) {
    std::vector<uint32_t> answers;
    if (!session_.registers(accesses, &answers)) return false;
    if (!check(session_, answers.size() == accesses.size(), "filter write answered with the wrong word count"))
      return false;
    first_read = answers[0];
    for (size_t i = 1; i < answers.size(); ++i)
      check(session_, answers[i] == first_read,
            "two filter writes in one frame answered " + std::to_string(first_read) + " and " +
                std::to_string(answers[i]));
    std::string text = "test: filter write";
    for (const smem::RegisterAccess& access : accesses)
      text += std::string(access.address == kMin ? " MIN_MATCH_LENGTH=" : " OCCURRENCE_CAP=") + hex(access.data);
    bench_.note(text + " answered with read " + std::to_string(first_read));
    return true;
  }

  // Both registers must read their latest values, limited to their fields.
  bool read_back(uint32_t min_length, uint32_t cap) {
    std::vector<uint32_t> values;
    if (!session_.registers({{false, kMin, 0}, {false, kCap, 0}}, &values) || values.size() != 2) return false;
    const uint32_t expected[2] = {min_length & smem::kMinMatchLengthMask, cap & smem::kOccurrenceCapMask};
    check(session_, values[0] == expected[0],
          "MIN_MATCH_LENGTH reads " + hex(values[0]) + " where " + hex(expected[0]) + " is expected");
    check(session_, values[1] == expected[1],
          "OCCURRENCE_CAP reads " + hex(values[1]) + " where " + hex(expected[1]) + " is expected");
    return true;
  }

  bool expect_pending(bool expected, const std::string& when) {
    uint32_t status = 0;
    if (!session_.read(kRegStatus, status)) return false;
    const bool set = status & kStatusFilterPending;
    return check(session_, set == expected, std::string("STATUS bit 7 is ") + (set ? "set " : "clear ") + when);
  }

  // Wait until records have stopped arriving, as when the replay window is full.
  bool wait_window_full() {
    if (!session_.wait([&] { return host_.counts().result_words >= 1500; }, 5 * kMilli, "1,500 result words"))
      return false;
    uint64_t words = 0;
    for (int quiet = 0; quiet < 2;) {
      quiet = host_.counts().result_words == words ? quiet + 1 : 0;
      words = host_.counts().result_words;
      bench_.sim.run_for(20 * kMicro);
      if (bench_.now() > 50 * kMilli) {
        session_.fail("results never stopped while the host held its acknowledgements");
        return false;
      }
    }
    bench_.note("test: results stopped at " + std::to_string(words) + " words with " +
                std::to_string(host_.reads() - host_.records_done()) + " records owed");
    return true;
  }

  // Reads that lose matches to the pair, and those that lose every match
  void print_effect(const std::string& label, const std::vector<TestRead>& reads, const smem::FilterPair& pair) {
    size_t filtered = 0, emptied = 0, matches = 0, kept = 0;
    for (const TestRead& read : reads) {
      const smem::ReadRecord record = smem::filter_record(read.expected, pair);
      filtered += record.filtered;
      emptied += record.filtered && record.matches.empty();
      matches += read.expected.matches.size();
      kept += record.matches.size();
    }
    std::printf("  %s: %zu reads, %zu of %zu matches kept, %zu reads filtered, %zu keep none\n", label.c_str(),
                reads.size(), kept, matches, filtered, emptied);
  }

 private:
  Bench& bench_;
  Session& session_;
  Host& host_;
};

// Read 6 of the ci set needs 7,836 steps, one after another in its context, which take about
// 3.6 ms on smem_chip, so the short cases leave it out.
std::vector<TestRead> without_slow_read(const std::vector<TestRead>& reads) {
  std::vector<TestRead> out = reads;
  out.erase(out.begin() + 6);
  return out;
}

// A read of 256 bases that matches whole, with its first or last base made an N, gives a match
// of 255 bases.
std::vector<smem::Bases> edge_reads(const std::vector<smem::Bases>& reads) {
  std::vector<smem::Bases> out;
  smem::Bases last = reads[0], first = reads[0];
  last.back() = 4;
  first.front() = 4;
  out.push_back(last);
  out.push_back(first);
  out.push_back({});
  return out;
}

// One case on its own bench, with the fault planted. Each case body is a member.
struct FilterCase {
  explicit FilterCase(const RunOptions& options)
      : run(options), bench(filter_bench_options(options)), session(bench), filter(bench, session), host(bench.host) {
    filter_plant(bench, run.plant);
  }

  bool bring_up() { return session.bring_up() && session.load_index(files.index, false); }

  // Load the ci case without its slow read, then bring the chip up with its index.
  bool start(uint32_t load_number) {
    files = load_case(run, "ci", load_number);
    reads = without_slow_read(expected_reads(files.index, files.reads));
    return bring_up();
  }

  bool wait_sent(const char* what) {
    return session.wait([&] { return host.reads_waiting() == 0 && bench.bridge.down_position() >= host.new_frames_end(); },
                        200 * kMicro, what);
  }

  bool run_first(size_t count) {
    return session.run_reads(session.add_reads(slice(reads, 0, count)), count, 10 * kMilli);
  }

  // Disable the cache and queue every read, so that the filter write below finds reads in flight.
  bool queue_uncached() {
    if (!session.write(kRegControl, kControlCacheDisable)) return false;
    queue(session, bench, reads);
    return true;
  }

  void print_filtered(const std::string& text) {
    std::printf("  %s, %llu records with header bit 26\n", text.c_str(),
                (unsigned long long)host.counts().filtered_records);
  }

  bool limits();
  bool mid_batch();
  bool refused_batch();
  bool cable_pull();
  bool core_reset();
  bool index_load();
  bool full();

  const RunOptions& run;
  Bench bench;
  Session session;
  FilterRun filter;
  Host& host;
  CaseFiles files;
  std::vector<TestRead> reads;
};

template <bool (FilterCase::*kBody)()>
bool run_case(const RunOptions& run) {
  FilterCase filter_case(run);
  return (filter_case.*kBody)();
}

// Limits

bool FilterCase::limits() {
  files = load_case(run, "ci", 0x5C2001);
  std::vector<TestRead> pool = expected_reads(files.index, files.reads);
  const std::vector<TestRead> edges = expected_reads(files.index, edge_reads(files.reads));
  pool.insert(pool.end(), edges.begin(), edges.end());
  const int kEndN = 48, kStartN = 49, kEmpty = 50;
  if (!check(session, pool[kEndN].expected.matches.size() == 1 &&
                          pool[kEndN].expected.matches[0].end - pool[kEndN].expected.matches[0].start == 255,
             "the read with an N at its end has no match of 255 bases"))
    return false;
  if (!bring_up()) return false;

  // Every step is written while the chip is idle, so the response is every read sent so far.
  struct Step {
    const char* name;
    std::vector<smem::RegisterAccess> writes;
    std::vector<int> reads;
  };
  const std::vector<int> long_reads = {0, kEndN, kStartN, 14, 45, 26, 29, 7};
  const std::vector<Step> steps = {
      {"minimum 1", {{true, kMin, 1}}, {5, 13, 16, 22, 8, kEmpty, 3}},
      {"minimum 255", {{true, kMin, 255}}, long_reads},
      {"minimum 256", {{true, kMin, 256}}, long_reads},
      {"minimum 257", {{true, kMin, 257}}, long_reads},
      {"minimum 511", {{true, kMin, 511}}, {0, kEndN, 8, kEmpty}},
      {"minimum 0x213, bits above 8 set", {{true, kMin, 0x213}}, {3, 8, 9, 10, 22, 47}},
      {"minimum 0xfffffe00, reads as 0", {{true, kMin, 0xFFFFFE00}}, {5, 9, 22}},
      {"cap 1", {{true, kCap, 1}}, {3, 5, 8, 9, 10}},
      {"cap 0x4000001, bits above 25 set", {{true, kCap, 0x4000001}}, {11, 13, 20, 47}},
      {"cap 2^26-1", {{true, kCap, 0x3FFFFFF}}, {5, 13, 27}},
      {"cap 0", {{true, kCap, 0}}, {8, 10}},
      {"minimum 19 and cap 500", {{true, kMin, 19}, {true, kCap, 500}}, {23, 0, 14, 16, 11, 5}},
  };
  uint32_t min_length = 0, cap = 0;
  for (const Step& step : steps) {
    bench.note(std::string("test: ") + step.name);
    for (const smem::RegisterAccess& access : step.writes) (access.address == kMin ? min_length : cap) = access.data;

    // write, check the response, the read-back and that the pair is in force
    uint32_t first_read = 0;
    const size_t sent = host.epoch_reads();
    if (!filter.write(step.writes, first_read)) return false;
    check(session, first_read == sent,
          std::string(step.name) + ": answered with read " + std::to_string(first_read) + " with " +
              std::to_string(sent) + " reads accepted");
    if (!filter.read_back(min_length, cap) || !filter.expect_pending(false, "with no read in flight")) return false;

    // run the step's reads
    std::vector<TestRead> step_reads;
    for (int id : step.reads) step_reads.push_back(pool[size_t(id)]);
    filter.print_effect(step.name, step_reads, smem::FilterPair::from_registers(min_length, cap));
    if (!session.run_reads(session.add_reads(step_reads), step_reads.size(), 10 * kMilli)) return false;
  }

  // line failures with the filter on
  bench.note("test: line failures with minimum 19 and cap 500");
  const uint32_t line = busiest_line(files.index, files.reads);
  std::vector<smem::Bases> first_reads(files.reads.begin(), files.reads.begin() + 25);
  first_reads.erase(first_reads.begin() + 6);
  const std::vector<TestRead> flagged = expected_reads(files.index, first_reads, {line});
  size_t failures = 0;
  for (const TestRead& read : flagged) failures += read.expected.line_failure;
  if (!check(session, failures > 0, "no read of the line-failure step needs the damaged line")) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  bench.sdram[0]->damage_line(line, 200);
  bench.sdram[1]->damage_line(line, 301);
  filter.print_effect("line failures", flagged, smem::FilterPair::from_registers(min_length, cap));
  std::printf("  line failures: line %u damaged in both channels, %zu of %zu reads fail\n", line, failures,
              flagged.size());
  if (!session.run_reads(session.add_reads(flagged), flagged.size(), 10 * kMilli)) return false;

  std::printf("  %llu records with header bit 26, %llu of them keep no match\n",
              (unsigned long long)host.counts().filtered_records, (unsigned long long)host.counts().emptied_records);
  check(session, host.counts().emptied_records > 0, "no record kept no match");
  return session.passed();
}

// Mode changes

bool FilterCase::mid_batch() {
  if (!start(0x5C2101)) return false;

  // fill the replay window with the host holding its acknowledgements
  host.hold_acks = true;
  for (int copy = 0; copy < 3; ++copy) queue(session, bench, reads);
  if (!filter.wait_window_full()) return false;
  if (!check(session, host.records_done() < host.reads(), "every record arrived, so nothing was left in flight"))
    return false;

  // first write, answered while the window is full
  uint32_t first = 0, second = 0;
  if (!filter.write({{true, kMin, 19}}, first)) return false;
  if (!filter.expect_pending(true, "after a filter write with reads in flight")) return false;
  check(session, host.credit() == 0, "credit " + std::to_string(host.credit()) + " while a pair is pending");

  // second write while the first is pending
  const uint16_t acked = host.device_ack();
  if (!filter.write({{true, kCap, 500}}, second)) return false;
  check(session, second == first,
        "the second write answered " + std::to_string(second) + ", the first " + std::to_string(first) +
            ", so reads were accepted while a pair was pending");
  if (!filter.expect_pending(true, "after the second write") || !filter.read_back(19, 500)) return false;

  // a batch sent without credit must be refused
  bench.note("test: a read batch sent while the pair is pending");
  host.ignore_credit = true;
  queue(session, bench, reads);
  bench.sim.run_for(30 * kMicro);
  host.ignore_credit = false;
  check(session, host.device_ack() == acked, "a read batch was taken while a pair was pending");

  // acknowledge again and let the pair come into force
  bench.note("test: acknowledging results again");
  host.hold_acks = false;
  if (!session.finish_reads(20 * kMilli)) return false;
  if (!filter.expect_pending(false, "after every record arrived")) return false;
  check(session, first < host.reads(), "no read ran under the new pair");
  print_filtered("pair (19, 500) from read " + std::to_string(first) + " of " + std::to_string(host.reads()));
  return session.passed();
}

bool FilterCase::refused_batch() {
  if (!start(0x5C2201)) return false;

  // have one batch taken and keep its reads in flight
  queue(session, bench, slice(reads, 0, 16));
  if (!session.wait([&] { return host.reads_waiting() == 0 && host.device_ack() == host.last_data_sent(); },
                    200 * kMicro, "the first batch to be taken"))
    return false;

  // get the next batch refused, then write the filter behind it
  bench.note("test: a refused read batch ahead of a filter write");
  host.corrupt_next_outgoing(smem::kFrameReads, 8, 1);
  queue(session, bench, slice(reads, 16, 16));
  if (!wait_sent("the corrupted batch to leave the bridge")) return false;
  const size_t sent = host.epoch_reads();
  uint32_t first = 0;
  if (!filter.write({{true, kMin, 19}, {true, kCap, 500}}, first)) return false;
  check(session, first == 16,
        "filter write answered with read " + std::to_string(first) + ", 16 reads were accepted before it");
  check(session, first < sent, "the refused batch was taken ahead of the write");
  if (!session.finish_reads(10 * kMilli)) return false;
  check(session, host.counts().data_resends > 0, "the refused batch was never sent again");
  print_filtered(std::to_string(sent) + " reads sent before the write, boundary at read " + std::to_string(first));
  return session.passed();
}

bool FilterCase::cable_pull() {
  if (!start(0x5C2301)) return false;
  if (!run_first(8)) return false;

  // Keep the response in the bridge and send reads behind the write, which the chip takes once
  // the pair is in force, so that a response counted again would be larger. The host would hold
  // those reads until the response, so they go without credit.
  host.stall_upstream = true;
  const size_t up_before = bench.bridge.up_words();
  const int ticket = host.queue_registers({{true, kMin, 19}});
  host.ignore_credit = true;
  queue(session, bench, slice(reads, 8, 8));
  if (!wait_sent("the write and the reads behind it to leave the bridge")) return false;
  host.ignore_credit = false;
  if (!session.wait([&] { return bench.bridge.up_words() > up_before; }, 50 * kMicro,
                    "the filter write's response to reach the bridge"))
    return false;
  bench.sim.run_for(20 * kMicro);
  const uint16_t reads_frame = host.last_data_sent();

  // pull the cable before the host reads the response
  bench.note("test: filter write response in the bridge, pulling the cable");
  bench.pull_cable();
  check(session, !host.register_done(ticket), "the response beat the cable pull, case not exercised");
  bench.sim.run_for(10 * kMicro);
  host.stall_upstream = false;
  bench.plug_cable();
  if (!session.wait([&] { return host.register_done(ticket); }, 400 * kMicro, "the repeated filter write response"))
    return false;

  // The repeated response must carry the count at the write, not at the repeat.
  const uint32_t first = host.register_values(ticket).at(0);
  check(session, host.counts().register_resends >= 1, "the register frame was never sent again");
  check(session, seq_not_after(reads_frame, host.device_ack()),
        "the reads behind the write were not taken before the repeat, case not exercised");
  check(session, first == 8, "the repeated response carries read " + std::to_string(first) + ", the write came after 8");
  if (!session.finish_reads(10 * kMilli)) return false;
  print_filtered("repeated response read " + std::to_string(first));
  return session.passed();
}

bool FilterCase::core_reset() {
  if (!start(0x5C2401)) return false;

  // write while reads are in flight
  if (!queue_uncached()) return false;
  if (!session.wait([&] { return host.records_done() >= 4; }, 5 * kMilli, "the first records")) return false;
  uint32_t first = 0;
  if (!filter.write({{true, kMin, 25}}, first)) return false;
  if (!filter.expect_pending(true, "after a filter write with reads in flight") || !filter.read_back(25, 0))
    return false;

  // reset the core under the pending pair
  const int resets = host.resets_seen();
  bench.note("test: core soft reset with the pair pending, " + std::to_string(host.reads() - host.records_done()) +
             " reads unreported");
  if (run.plant == "filter-reset-frame")
    host.queue_registers({{true, kCap, 7}, {true, kRegControl, kControlSoftReset}});
  else
    host.queue_registers({{true, kRegControl, kControlSoftReset}});
  if (!session.finish_reads(20 * kMilli)) return false;
  check(session, host.resets_seen() == resets + 1, "the soft reset was not seen");
  if (!filter.expect_pending(false, "after the core reset") || !filter.read_back(0, 0)) return false;

  // the count restarts at the reset
  const size_t sent = host.epoch_reads();
  if (!filter.write({{true, kCap, 1}}, first)) return false;
  check(session, first == sent,
        "filter write answered with read " + std::to_string(first) + ", " + std::to_string(sent) +
            " reads accepted since the reset");
  if (!run_first(12)) return false;
  print_filtered(std::to_string(sent) + " reads accepted after the reset, cap 1 from read " + std::to_string(first));
  return session.passed();
}

bool FilterCase::index_load() {
  if (!start(0x5C2501)) return false;

  // write with every read taken and most still in flight
  if (!queue_uncached()) return false;
  if (!session.wait([&] { return host.reads_waiting() == 0 && host.device_ack() == host.last_data_sent() &&
                                 host.records_done() >= 4; },
                    5 * kMilli, "every batch taken and the first records"))
    return false;
  uint32_t first = 0;
  if (!filter.write({{true, kMin, 19}, {true, kCap, 3}}, first)) return false;
  if (!filter.expect_pending(true, "after a filter write with reads in flight")) return false;

  // load the index again in INDEX frames under the pending pair
  bench.note("test: index load with the pair pending");
  bool checked = false;
  if (!session.load_index(files.index, true, false, [&] {
        uint32_t status = 0;
        if (!session.read(kRegStatus, status)) return;
        checked = true;
        check(session, (status & kStatusLoading) && !(status & kStatusFilterPending),
              "STATUS reads " + hex(status) + " half way through the load, the pair should be in force");
      })) {
    uint32_t status = 0;
    session.read(kRegStatus, status);
    std::printf("  load stopped with %zu of %zu records in, STATUS %s\n", host.records_done(), host.reads(),
                hex(status).c_str());
    return false;
  }
  check(session, checked, "STATUS was not read during the load");
  if (!filter.expect_pending(false, "after the load") || !filter.read_back(19, 3)) return false;

  // reads after the load run under the new pair
  if (!run_first(16)) return false;
  check(session, first <= reads.size(), "the boundary lies beyond the first batch");
  print_filtered("pair (19, 3) from read " + std::to_string(first));
  return session.passed();
}

// Full-size case with the filter on

struct PassFigures {
  double seconds = 0;
  double over_run[2] = {}, steady[2] = {};
  uint32_t held_peak = 0;
};

bool full_pass(Bench& bench, Session& session, const std::vector<TestRead>& reads, const smem::SearchStats& stats,
               const std::string& label, PassFigures& figures) {
  for (auto& model : bench.sdram) model->clear_stats();
  const uint64_t start = bench.now();
  const size_t first = session.add_reads(reads);
  bench.note("test: " + label + " pass");
  if (!session.run_reads(first, reads.size(), 2000 * kMilli)) return false;
  figures.seconds = double(bench.host.last_record_fs() - start) * 1e-15;
  std::printf("  %s: %zu reads, %llu steps in %.1f us, %.2f million steps/s\n", label.c_str(), reads.size(),
              (unsigned long long)stats.steps, figures.seconds * 1e6, double(stats.steps) / figures.seconds / 1e6);
  for (int ch = 0; ch < 2; ++ch) {
    const SdramModel& model = *bench.sdram[ch];
    figures.over_run[ch] = model.read_megabytes_per_second();
    figures.steady[ch] = model.steady_megabytes_per_second();
    std::string profile;
    for (double rate : model.rate_profile(10)) profile += " " + std::to_string(int(rate + 0.5));
    std::printf("  %s: channel %c %.0f MB/s over the run, %.0f MB/s steady, in each tenth:%s\n", label.c_str(),
                ch ? 'B' : 'A', figures.over_run[ch], figures.steady[ch], profile.c_str());
  }
  print_head_figures(bench, first, reads, start, label);
  return session.read(kRegHeldPeak, figures.held_peak);
}

bool FilterCase::full() {
  bench.note("test: building the full-size index");
  files = load_case(run, "full", 0x5C1001);
  smem::SearchStats stats;
  reads = expected_reads(files.index, files.reads, {}, &stats);
  filter.print_effect("filter (19, 500)", reads, smem::FilterPair{19, 500});
  if (!bring_up()) return false;

  // unfiltered pass, cache disabled
  PassFigures plain, filtered;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  if (!full_pass(bench, session, reads, stats, "unfiltered, cache disabled", plain)) return false;

  // reset, so that HELD_PEAK starts again
  bench.note("test: core soft reset between the passes");
  if (!session.write(kRegControl, kControlSoftReset)) return false;
  if (!session.wait([&] { return host.reset_pending(); }, 200 * kMicro, "the reset flag") || !session.recover())
    return false;

  // filtered pass, cache disabled
  uint32_t first = 0;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  if (!filter.write({{true, kMin, 19}, {true, kCap, 500}}, first)) return false;
  check(session, first == 0, "filter write after the reset answered with read " + std::to_string(first));
  if (!full_pass(bench, session, reads, stats, "minimum 19 and cap 500, cache disabled", filtered)) return false;

  // rate and reorder figures
  for (int ch = 0; ch < 2; ++ch)
    if (filtered.over_run[ch] < 350 || filtered.steady[ch] < 350)
      session.fail(std::string("filtered pass: channel ") + (ch ? "B" : "A") + " below 350 MB/s");
  std::printf("  HELD_PEAK: %u match words unfiltered, %u with the filter on\n", plain.held_peak, filtered.held_peak);
  std::printf("  %llu records with header bit 26, %llu of them keep no match\n",
              (unsigned long long)host.counts().filtered_records, (unsigned long long)host.counts().emptied_records);
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"filter_limits",
                      "filter limits: minimum and cap edges, masked bits, empty read, line failures, read-back",
                      true, false, run_case<&FilterCase::limits>}),
    CaseRegistration({"filter_mid_batch",
                      "two filter writes mid-batch, the second while pending, replay window full, no room", false,
                      false, run_case<&FilterCase::mid_batch>}),
    CaseRegistration({"filter_refused_batch", "refused read batch ahead of a filter write, boundary from the response",
                      false, false, run_case<&FilterCase::refused_batch>}),
    CaseRegistration({"filter_cable_pull", "cable pull between a filter write and its response", false, false,
                      run_case<&FilterCase::cable_pull>}),
    CaseRegistration({"filter_core_reset", "core reset with a filter pair pending", false, false,
                      run_case<&FilterCase::core_reset>}),
    CaseRegistration({"filter_index_load", "index load with a filter pair pending", false, false,
                      run_case<&FilterCase::index_load>}),
    CaseRegistration({"full_filter", "full-size case, cache disabled, unfiltered then minimum 19 and cap 500", false,
                      true, run_case<&FilterCase::full>}),
};

}  // namespace

}  // namespace tb
