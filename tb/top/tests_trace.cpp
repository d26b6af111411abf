// Trace capture cases

#include <algorithm>
#include <cstdio>
#include <map>

#include "tests_common.h"
#include "trace.h"

namespace tb {

namespace {

constexpr uint64_t kCoreCycleFs = 20 * kFemtoPerNano;

// A pass with trace may take this much longer than the same pass without it
constexpr double kSlowdownLimit = 0.02;
constexpr uint64_t kSlowdownSlackFs = 20 * kMicro;

void plant_trace_fault(Bench& bench, const std::string& fault) {
  if (fault == "trace-gap" || fault == "trigger-shift") bench.note("test: planted fault " + fault);
  else plant(bench, fault);
}

// The stub has no triggered capture, and its counters and register widths are not the chip's.
bool needs_chip(const RunOptions& run) {
  if (run.chip) return true;
  std::printf("  not run: this case checks smem_chip against the specification, which the loopback stub does not "
              "follow in full\n");
  return false;
}

// The batch less its longest read, which alone would set the length of every run, so that the
// run time follows the throughput of all four engines
std::vector<TestRead> quick_reads(const std::vector<TestRead>& reads) {
  std::vector<TestRead> kept;
  for (const TestRead& read : reads)
    if (read.steps <= 2000) kept.push_back(read);
  std::printf("  %zu of %zu reads kept, the others take over 2,000 steps\n", kept.size(), reads.size());
  return kept;
}

// Waits until no trace frame has come for 100 us
bool drain_trace(Session& session, Bench& bench) {
  const uint64_t start = bench.now();
  uint64_t frames = bench.host.counts().trace_frames;
  for (int quiet = 0; quiet < 4;) {
    bench.sim.run_for(25 * kMicro);
    const uint64_t now_frames = bench.host.counts().trace_frames;
    quiet = now_frames == frames ? quiet + 1 : 0;
    frames = now_frames;
    if (bench.now() - start > 10 * kMilli) {
      session.fail("trace frames still arriving 10 ms after the capture ended");
      return false;
    }
  }
  return true;
}

std::vector<TraceWord> words_since(Session& session, Bench& bench, size_t link_first) {
  const std::vector<uint32_t>& all = bench.host.trace_words();
  const std::vector<uint32_t> part(all.begin() + long(std::min(link_first, all.size())), all.end());
  std::vector<std::string> errors;
  std::vector<TraceWord> words = decode_trace(part, errors);
  for (const std::string& error : errors) session.fail("trace: " + error);
  return words;
}

// Streaming passes

struct TracePass {
  std::vector<uint32_t> before, after;
  size_t link_first = 0, link_at_stop = 0;
  uint64_t start = 0, stop = 0, run_fs = 0;
  int64_t growth(int counter) const { return int64_t(uint32_t(after[counter] - before[counter])); }
};

// Runs the reads from an idle chip with the trace set up by `setup`, then stops the trace idle
// and lets it drain.
bool trace_pass(Session& session, Bench& bench, const std::vector<TestRead>& reads,
                const std::vector<smem::RegisterAccess>& setup, uint64_t stall_fs, TracePass& pass) {
  Host& host = bench.host;
  if (!wait_idle(session, bench) || !drain_trace(session, bench) || !read_counters(session, pass.before))
    return false;
  for (auto& model : bench.sdram) model->clear_stats();
  pass.link_first = host.trace_words().size();
  if (!session.registers(setup)) return false;
  pass.start = bench.now();
  queue(session, bench, reads);

  // Stop reading upstream for a while once channel A has returned 2,000 lines. A long read
  // holds back the records of the others, so the channel shows the progress of the batch.
  if (stall_fs) {
    if (!session.wait([&] { return bench.sdram[0]->line_fields().size() >= 2000; }, 10 * kMilli,
                      "2,000 lines on channel A"))
      return false;
    bench.note("test: host stops reading upstream for " + format_time(stall_fs));
    host.stall_upstream = true;
    bench.sim.run_for(stall_fs);
    host.stall_upstream = false;
  }

  if (!session.finish_reads(50 * kMilli)) return false;
  pass.run_fs = host.last_record_fs() - pass.start;
  if (!wait_idle(session, bench)) return false;
  pass.link_at_stop = host.trace_words().size();
  if (!session.write(kRegTraceControl, 0)) return false;
  pass.stop = bench.now();
  return drain_trace(session, bench) && read_counters(session, pass.after);
}

// Checks a streaming capture against the counters and the SDRAM models
TraceTally check_stream(Session& session, Bench& bench, const TracePass& pass, bool plant_gap) {
  TraceExpectation expected;
  expected.engine_events = pass.growth(kEngineSteps);
  expected.events[kTraceLookup] = pass.growth(kCacheHits) + pass.growth(kCacheMisses);
  expected.events[kTraceFill] = pass.growth(kCacheFills);
  for (int ch = 0; ch < 2; ++ch) {
    const std::vector<uint32_t>& lines = bench.sdram[ch]->line_fields();
    expected.events[ch ? kTraceRequestB : kTraceRequestA] = int64_t(lines.size());
    expected.events[ch ? kTraceReturnB : kTraceReturnA] = int64_t(lines.size());
    expected.returns[ch] = lines;
  }
  expected.returns_known = true;
  expected.at_most[kTraceLink] = pass.growth(kLinkFrames) + pass.growth(kBadFrames) + pass.growth(kReplays);
  expected.drop_cycles = pass.growth(kTraceDrops);
  expected.window_cycles = (pass.stop - pass.start) / kCoreCycleFs;

  std::vector<TraceWord> words = words_since(session, bench, pass.link_first);
  if (plant_gap)
    for (auto word = words.begin(); word != words.end(); ++word)
      if (word->source == kTraceReturnA) {
        bench.note("test: planted a channel A return word lost without a gap count");
        words.erase(word);
        break;
      }
  std::vector<std::string> errors;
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
  return tally;
}

void check_no_trace(Session& session, Bench& bench, const TracePass& pass, const std::string& mode) {
  const std::vector<TraceWord> words = words_since(session, bench, pass.link_first);
  for (size_t i = 0; i < std::min<size_t>(words.size(), 4); ++i)
    std::printf("  %s: unexpected word %s payload %s stamp %llu\n", mode.c_str(), trace_source_name(words[i].source),
                hex(words[i].payload).c_str(), (unsigned long long)words[i].stamp);
  check(session, words.empty(),
        mode + ": " + std::to_string(words.size()) + " trace words arrived, " +
            std::to_string((pass.link_at_stop - pass.link_first) / 3) + " of them before the trace was disabled");
}

void check_slowdown(Session& session, const TracePass& off, const TracePass& on, const std::string& mode) {
  const double ratio = off.run_fs ? double(on.run_fs) / double(off.run_fs) : 0;
  std::printf("  %s: run %s against %s with trace off (%+.2f%%)\n", mode.c_str(), format_time(on.run_fs).c_str(),
              format_time(off.run_fs).c_str(), (ratio - 1) * 100);
  check(session, double(on.run_fs) <= double(off.run_fs) * (1 + kSlowdownLimit) + double(kSlowdownSlackFs),
        mode + ": the run took " + format_time(on.run_fs) + " against " + format_time(off.run_fs) +
            " with trace off, so the trace slowed the core");
}

void check_steps(Session& session, const TracePass& pass, uint64_t model_steps, const std::string& mode) {
  check(session, pass.growth(kEngineSteps) == int64_t(model_steps),
        mode + ": ENGINE_STEPS grew by " + std::to_string(pass.growth(kEngineSteps)) + ", the model took " +
            std::to_string(model_steps) + " steps");
}

bool run_trace_modes(const RunOptions& run) {
  if (!needs_chip(run)) return false;
  Bench bench(bench_options(run));
  Session session(bench);
  plant_trace_fault(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1401);
  const std::vector<TestRead> reads = quick_reads(expected_reads(files.index, files.reads));
  uint64_t steps = 0;
  for (const TestRead& read : reads) steps += read.steps;
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;

  // Every step goes to SDRAM with the cache disabled, so the passes can be compared.
  if (!session.write(kRegControl, kControlCacheDisable)) return false;

  // run with the trace off
  TracePass off, streaming, triggered;
  bench.note("test: pass 1, trace off");
  if (!trace_pass(session, bench, reads, {{true, kRegTraceMask, 0xFFF}, {true, kRegTraceControl, 0}}, 0, off))
    return false;
  check_no_trace(session, bench, off, "trace off");
  check_steps(session, off, steps, "trace off");

  // stream every source
  bench.note("test: pass 2, streaming capture of every source");
  if (!trace_pass(session, bench, reads, {{true, kRegTraceMask, 0xFFF}, {true, kRegTraceControl, kTraceEnable}}, 0,
                  streaming))
    return false;
  check_stream(session, bench, streaming, run.plant == "trace-gap");
  check_steps(session, streaming, steps, "streaming");
  check_slowdown(session, off, streaming, "streaming");

  // wait for source 15, which is never written
  bench.note("test: pass 3, triggered capture waiting for source 15");
  const std::vector<smem::RegisterAccess> waiting = {
      {true, kRegTraceControl, 0},
      {true, kRegTraceMask, 0xFFF},
      {true, kRegTrigger0Value, 0},
      {true, kRegTrigger0Mask, 0},
      {true, kRegTrigger1Value, 0xF0000000},
      {true, kRegTrigger1Mask, 0xF0000000},
      {true, kRegTriggerCount, 0},
      {true, kRegTriggerDepth, kTracePreLimit | 16u << 16},
      {true, kRegTraceControl, kTraceEnable | kTraceTriggered | kTraceArm}};
  if (!trace_pass(session, bench, reads, waiting, 0, triggered)) return false;
  check_no_trace(session, bench, triggered, "triggered, no trigger");
  check_steps(session, triggered, steps, "triggered");
  check_slowdown(session, off, triggered, "triggered");
  return session.passed();
}

bool run_trace_gaps(const RunOptions& run) {
  if (!needs_chip(run)) return false;
  Bench bench(bench_options(run));
  Session session(bench);
  plant_trace_fault(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1601);
  const std::vector<TestRead> reads = quick_reads(expected_reads(files.index, files.reads));
  uint64_t steps = 0;
  for (const TestRead& read : reads) steps += read.steps;
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  const uint64_t stall = 1 * kMilli;

  // stall the host with the trace off
  TracePass off, streaming;
  bench.note("test: pass 1, trace off, host stall");
  if (!trace_pass(session, bench, reads, {{true, kRegTraceControl, 0}}, stall, off)) return false;
  check_no_trace(session, bench, off, "trace off");
  check_steps(session, off, steps, "trace off");

  // stall it again while every source streams
  bench.note("test: pass 2, streaming capture of every source, host stall");
  if (!trace_pass(session, bench, reads, {{true, kRegTraceMask, 0xFFF}, {true, kRegTraceControl, kTraceEnable}},
                  stall, streaming))
    return false;
  const TraceTally tally = check_stream(session, bench, streaming, run.plant == "trace-gap");
  check_steps(session, streaming, steps, "streaming");
  check_slowdown(session, off, streaming, "streaming with a host stall");

  // The stall must have filled the buffer, or the gap markers were not exercised.
  const uint64_t returns_counted = tally.counted[kTraceReturnA] + tally.counted[kTraceReturnB];
  std::printf("  return sources: %llu losses counted in gap markers\n", (unsigned long long)returns_counted);
  // Counts saturate only while the buffer is full, so a saturated count shows that the stall reached it.
  bool saturated = false;
  for (int source = 0; source < kTraceSources; ++source) saturated = saturated || tally.saturated[source];
  check(session, saturated && streaming.growth(kTraceDrops) > 0, "the host stall never filled the trace buffer");
  check(session, returns_counted > 0, "no channel return was lost, so their gap counts were not checked");
  check(session, bench.host.counts().trace_lost_frames == 0, "trace frames were lost by seq");
  return session.passed();
}

// Triggered captures


std::vector<smem::RegisterAccess> arm_accesses(const TriggerSettings& settings, uint32_t sources) {
  return {{true, kRegTraceControl, 0},
          {true, kRegTraceMask, sources},
          {true, kRegTrigger0Value, settings.value[0]},
          {true, kRegTrigger0Mask, settings.mask[0]},
          {true, kRegTrigger1Value, settings.value[1]},
          {true, kRegTrigger1Mask, settings.mask[1]},
          {true, kRegTriggerCount, settings.count},
          {true, kRegTriggerDepth, settings.pre | settings.post << 16},
          {true, kRegTraceControl, kTraceEnable | kTraceTriggered | kTraceArm}};
}

// Words of one channel source as the trace must write them, the response id left out
std::vector<TraceWord> channel_words(int source, const std::vector<uint32_t>& lines, uint32_t low_bits) {
  std::vector<TraceWord> words;
  for (uint32_t line : lines) words.push_back({0, source, (line & 0xFFFFF) << 4 | low_bits});
  return words;
}

// Compares a window with the one that the bench expects from the words written since the arm
bool check_window(Session& session, const std::string& label, const std::vector<TraceWord>& window,
                  const std::vector<TraceWord>& written, const TriggerSettings& settings, bool shift) {
  long trigger = find_trigger(written, settings);
  if (trigger >= 0 && shift) ++trigger;
  if (trigger < 0)
    return check(session, false, label + ": the traffic never met the trigger, so the capture was not exercised");
  if (size_t(trigger) + 1 + settings.post > written.size())
    return check(session, false, label + ": the traffic ended before the post-trigger words");
  const size_t pre = std::min<size_t>({settings.pre, kTracePreLimit, size_t(trigger)});
  const size_t first = size_t(trigger) - pre;
  const size_t expected = pre + 1 + settings.post;
  const TraceWord& word = written[size_t(trigger)];
  std::printf("  %s: trigger at word %ld of %zu written (%s, payload %s), window of %zu words expected, %zu received\n",
              label.c_str(), trigger, written.size(), trace_source_name(word.source), hex(word.payload).c_str(),
              expected, window.size());
  check(session, window.size() == expected,
        label + ": window of " + std::to_string(window.size()) + " words, expected " + std::to_string(expected));

  // The response id is not known to the bench, so payload bits 31:24 are left out.
  int reported = 0;
  for (size_t i = 0; i < std::min(window.size(), expected); ++i) {
    const TraceWord& want = written[first + i];
    const TraceWord& got = window[i];
    if (got.source == want.source && (got.payload & 0x00FFFFFF) == want.payload) continue;
    if (reported++ < 3)
      session.fail(label + ": window word " + std::to_string(i) + " is " + trace_source_name(got.source) + " " +
                   hex(got.payload) + ", expected " + trace_source_name(want.source) + " " + hex(want.payload));
  }
  if (reported > 3) session.fail(label + ": " + std::to_string(reported) + " window words differ in all");
  return reported == 0 && window.size() == expected;
}

struct Captured {
  std::vector<TraceWord> window;
  std::vector<uint32_t> lines;
};

// Runs reads with the capture started by `start` on an idle chip, and collects the window and
// the lines that channel A returned meanwhile
bool capture_reads(Session& session, Bench& bench, const std::vector<TestRead>& reads,
                   const std::vector<smem::RegisterAccess>& start, Captured& captured) {
  if (!wait_idle(session, bench) || !drain_trace(session, bench)) return false;
  bench.sdram[0]->clear_stats();
  const size_t link_first = bench.host.trace_words().size();
  if (!session.registers(start)) return false;
  if (!session.run_reads(session.add_reads(reads), reads.size(), 50 * kMilli)) return false;
  if (!wait_idle(session, bench) || !drain_trace(session, bench)) return false;
  captured.window = words_since(session, bench, link_first);
  captured.lines = bench.sdram[0]->line_fields();
  return true;
}

bool run_trace_trigger(const RunOptions& run) {
  if (!needs_chip(run)) return false;
  Bench bench(bench_options(run));
  Session session(bench);
  plant_trace_fault(bench, run.plant);
  const bool shift = run.plant == "trigger-shift";
  const CaseFiles files = load_case(run, "ci", 0x5C1501);
  const std::vector<TestRead> reads = quick_reads(expected_reads(files.index, files.reads));
  if (!session.bring_up()) return false;
  Host& host = bench.host;

  // Capture 1 triggers on the request of one line during the index load. The request is a
  // write, so payload bit 0 is set, and a comparator that looked at bits 3:0 would miss it.
  const uint32_t load_line = 100;
  TriggerSettings load;
  load.value[0] = 0xF0000000;
  load.mask[0] = 0xF0000000;
  load.value[1] = uint32_t(kTraceRequestA) << 28 | 0x0AB00000 | load_line;
  load.mask[1] = 0xF00FFFFF;
  load.pre = kTracePreLimit;
  load.post = 20;
  bench.note("test: capture 1, request A of line 100 during the index load, TRIGGER_COUNT 0");
  size_t link_first = host.trace_words().size();
  if (!session.registers(arm_accesses(load, 1u << kTraceRequestA))) return false;
  if (!session.load_index(files.index, true) || !drain_trace(session, bench)) return false;
  std::vector<uint32_t> loaded;
  for (uint32_t line = 0; line < files.index.index.lines.size(); ++line) loaded.push_back(line);
  check_window(session, "capture 1", words_since(session, bench, link_first),
               channel_words(kTraceRequestA, loaded, 1), load, shift);

  if (!session.write(kRegControl, kControlCacheDisable)) return false;

  // trigger on the fourth word with both masks zero
  TriggerSettings every;
  every.value[0] = 0x12345678;
  every.mask[0] = 0;
  every.count = 3;
  every.value[1] = 0xFFFFFFFF;
  every.mask[1] = 0;
  every.pre = kTracePreLimit;
  every.post = 0;
  bench.note("test: capture 2, both masks zero, TRIGGER_COUNT 3, no post-trigger words");
  Captured captured;
  if (!capture_reads(session, bench, reads, arm_accesses(every, 1u << kTraceReturnA), captured)) return false;
  check_window(session, "capture 2", captured.window, channel_words(kTraceReturnA, captured.lines, 0), every, shift);

  // Take the busiest line as the second comparator's, and for the first a line that often comes
  // back but not before the first 40 returns.
  std::map<uint32_t, int> uses;
  std::map<uint32_t, size_t> first_use;
  for (size_t i = 0; i < captured.lines.size(); ++i) {
    const uint32_t line = captured.lines[i] & 0xFFFFF;
    if (!uses[line]++) first_use[line] = i;
  }
  uint32_t busiest = 0, counted = 0;
  int busiest_uses = 0, counted_uses = 0;
  for (const auto& [line, count] : uses)
    if (count > busiest_uses) busiest = line, busiest_uses = count;
  for (const auto& [line, count] : uses)
    if (line != busiest && first_use[line] >= 40 && count > counted_uses) counted = line, counted_uses = count;
  std::printf("  channel A returned %zu lines, line %u %d times, line %u %d times from return %zu\n",
              captured.lines.size(), busiest, busiest_uses, counted, counted_uses, first_use[counted]);
  if (!check(session, counted_uses >= 6, "no line came back six times after the first 40 returns")) return false;

  // keep 16 words before a trigger that follows one match
  TriggerSettings once;
  once.value[0] = uint32_t(kTraceReturnA) << 28 | counted;
  once.mask[0] = 0xF00FFFFF;
  once.count = 1;
  once.value[1] = 0x7FFFFFFF;
  once.mask[1] = 0xF0000000;
  once.pre = 16;
  once.post = 8;
  bench.note("test: capture 3, any return A after line " + std::to_string(counted) + ", TRIGGER_COUNT 1");
  if (!capture_reads(session, bench, reads, arm_accesses(once, 1u << kTraceReturnA), captured)) return false;
  check_window(session, "capture 3", captured.window, channel_words(kTraceReturnA, captured.lines, 0), once, shift);

  // step the sequence after five matches
  TriggerSettings sequence;
  sequence.value[0] = uint32_t(kTraceReturnA) << 28 | 0x0CD00000 | counted;
  sequence.mask[0] = 0xF00FFFFF;
  sequence.count = 5;
  sequence.value[1] = uint32_t(kTraceReturnA) << 28 | busiest;
  sequence.mask[1] = 0xF00FFFFF;
  sequence.pre = kTracePreLimit;
  sequence.post = 32;
  bench.note("test: capture 4, line " + std::to_string(busiest) + " after five of line " + std::to_string(counted));
  if (!capture_reads(session, bench, reads, arm_accesses(sequence, 1u << kTraceReturnA), captured)) return false;
  const std::vector<TraceWord> written = channel_words(kTraceReturnA, captured.lines, 0);
  check_window(session, "capture 4", captured.window, written, sequence, shift);
  TriggerSettings second_only = sequence;
  second_only.count = 0;
  const long direct = find_trigger(written, second_only), found = find_trigger(written, sequence);
  std::printf("  capture 4: line %u first came back at return %ld, the sequence triggers at return %ld\n", busiest,
              direct, found);
  check(session, direct != found, "capture 4: the first return of the second comparator's line followed the fifth "
                                  "of the first, so the sequence made no difference");

  // Writing TRACE_CONTROL with bit 2 still set must not arm again.
  bench.note("test: TRACE_CONTROL written with 7 again after the capture, no new capture expected");
  if (!capture_reads(session, bench, reads, {{true, kRegTraceControl, kTraceEnable | kTraceTriggered | kTraceArm}},
                     captured))
    return false;
  check(session, captured.window.empty(),
        "a write of TRACE_CONTROL without clearing bit 2 armed a capture, " +
            std::to_string(captured.window.size()) + " words arrived");

  // re-arm with bit 2 cleared first
  bench.note("test: capture 5, re-armed with bit 2 cleared and set");
  if (!session.write(kRegTraceControl, kTraceEnable | kTraceTriggered)) return false;
  if (!capture_reads(session, bench, reads, {{true, kRegTraceControl, kTraceEnable | kTraceTriggered | kTraceArm}},
                     captured))
    return false;
  check_window(session, "capture 5", captured.window, channel_words(kTraceReturnA, captured.lines, 0), sequence,
               shift);
  check(session, host.counts().trace_lost_frames == 0, "trace frames were lost by seq");
  return session.passed();
}

// Checks that the trigger word sits post + 1 from the end and that no earlier word of the
// window matches. When fewer words than the pre-trigger depth came before it, the window holds
// every word written since the arm, and the check is complete.
void check_first_match(Session& session, const std::string& label, const std::vector<TraceWord>& window,
                       const TriggerSettings& settings, bool shift) {
  if (!check(session, window.size() > settings.post, label + ": no trigger word among " +
                                                           std::to_string(window.size()) + " words"))
    return;
  const size_t at = window.size() - settings.post - 1;
  long found = find_trigger(window, settings);
  if (found >= 0 && shift) ++found;
  const TraceWord& word = window[at];
  std::printf("  %s: %zu words, trigger word %s payload %s stamp %llu, %s history\n", label.c_str(), window.size(),
              trace_source_name(word.source), hex(word.payload).c_str(), (unsigned long long)word.stamp,
              at < kTracePreLimit ? "whole" : "partial");
  check(session, found == long(at),
        label + ": the first matching word of the window is word " + std::to_string(found) +
            ", but the trigger word is word " + std::to_string(at));
  check(session, at <= kTracePreLimit, label + ": " + std::to_string(at) + " pre-trigger words, over the limit");
}

// The returns in a window follow the SDRAM models, with the gap counts standing for lost words.
void check_window_returns(Session& session, Bench& bench, const std::string& label,
                          const std::vector<TraceWord>& window, const std::vector<uint32_t> lines[2]) {
  for (int ch = 0; ch < 2; ++ch) {
    std::vector<std::string> errors;
    const int source = ch ? kTraceReturnB : kTraceReturnA;
    const ReturnWalk walk = walk_returns(window, source, lines[ch], true, errors);
    std::printf("  %s: %s %llu words and %llu counted losses follow returns %zu to %zu of %zu\n", label.c_str(),
                trace_source_name(source), (unsigned long long)walk.words, (unsigned long long)walk.counted,
                walk.first, walk.end, lines[ch].size());
    for (const std::string& error : errors) session.fail(label + ": " + error);
  }
  (void)bench;
}

bool run_trace_window(const RunOptions& run) {
  if (!needs_chip(run)) return false;
  BenchOptions options = bench_options(run);
  // A small bridge buffer, as on a full-speed part, lets a host stall reach the trace buffer
  // before the post-trigger window is written.
  options.bridge.up_capacity = 256;
  Bench bench(options);
  Session session(bench);
  plant_trace_fault(bench, run.plant);
  const bool shift = run.plant == "trigger-shift";
  const CaseFiles files = load_case(run, "ci", 0x5C1701);
  const std::vector<TestRead> reads = quick_reads(expected_reads(files.index, files.reads));
  if (!session.bring_up() || !session.load_index(files.index, true)) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  Host& host = bench.host;

  auto run_capture = [&](const std::vector<smem::RegisterAccess>& start, uint64_t stall_fs,
                         std::vector<TraceWord>& window, std::vector<uint32_t> lines[2], int64_t& drops) {
    std::vector<uint32_t> before, after;
    if (!wait_idle(session, bench) || !drain_trace(session, bench) || !read_counters(session, before)) return false;
    for (auto& model : bench.sdram) model->clear_stats();
    const size_t link_first = host.trace_words().size();
    const uint64_t frames = host.counts().trace_frames;
    if (!session.registers(start)) return false;
    queue(session, bench, reads);
    if (stall_fs) {
      if (!session.wait([&] { return host.counts().trace_frames > frames; }, 20 * kMilli, "the first trace frame"))
        return false;
      bench.note("test: trigger seen, host stops reading upstream for " + format_time(stall_fs));
      host.stall_upstream = true;
      bench.sim.run_for(stall_fs);
      host.stall_upstream = false;
    }
    if (!session.finish_reads(50 * kMilli) || !wait_idle(session, bench) || !drain_trace(session, bench) ||
        !read_counters(session, after))
      return false;
    window = words_since(session, bench, link_first);
    for (int ch = 0; ch < 2; ++ch) lines[ch] = bench.sdram[ch]->line_fields();
    drops = int64_t(uint32_t(after[kTraceDrops] - before[kTraceDrops]));
    return true;
  };
  std::vector<TraceWord> window;
  std::vector<uint32_t> lines[2];
  int64_t drops = 0;

  // trigger on the first engine gap marker
  TriggerSettings marker;
  marker.value[1] = 0xC0000000;
  marker.mask[1] = 0xF0000000;
  marker.pre = kTracePreLimit;
  marker.post = 16;
  bench.note("test: capture 1, every source, trigger on the first engine gap marker");
  if (!run_capture(arm_accesses(marker, 0xFFF), 0, window, lines, drops)) return false;
  check_first_match(session, "capture 1", window, marker, shift);
  check_window_returns(session, bench, "capture 1", window, lines);

  // Capture 2 triggers on an engine step of size below 16. The comparator does not see size
  // bits 3:0, so the first such step must trigger whatever its low bits.
  TriggerSettings small;
  small.value[1] = 0x00000000;
  small.mask[1] = 0xC0000FFF;
  small.pre = kTracePreLimit;
  small.post = 4;
  bench.note("test: capture 2, engines only, trigger on a step of size below 16");
  if (!run_capture(arm_accesses(small, 0xF), 0, window, lines, drops)) return false;
  check_first_match(session, "capture 2", window, small, shift);

  // overrun the buffer after the trigger with the host stalled
  TriggerSettings deep;
  deep.value[0] = uint32_t(kTraceReturnA) << 28;
  deep.mask[0] = 0xF0000000;
  deep.count = 100;
  deep.value[1] = uint32_t(kTraceReturnA) << 28;
  deep.mask[1] = 0xF0000000;
  deep.pre = 64;
  deep.post = 4095;
  bench.note("test: capture 3, every source, 64 + 1 + 4095 words, host stalled at the trigger");
  if (!run_capture(arm_accesses(deep, 0xFFF), 1 * kMilli, window, lines, drops)) return false;
  const size_t expected = deep.pre + 1 + deep.post;
  uint64_t markers_after = 0;
  for (size_t i = deep.pre + 1; i < window.size(); ++i) markers_after += window[i].source >= kTraceMarker0;
  std::printf("  capture 3: %zu words, %llu gap markers after the trigger, TRACE_DROPS grew by %lld\n",
              window.size(), (unsigned long long)markers_after, (long long)drops);
  check(session, window.size() == expected,
        "capture 3: window of " + std::to_string(window.size()) + " words, expected " + std::to_string(expected));
  const size_t at = shift ? deep.pre + 1 : deep.pre;
  check(session, window.size() > at && window[at].source == kTraceReturnA,
        "capture 3: word " + std::to_string(at) + " is not a return A word");
  check(session, markers_after > 0 && drops > 0, "capture 3: the stall lost nothing, so no loss was marked");
  check_window_returns(session, bench, "capture 3", window, lines);

  // Capture 4 is armed while a streaming capture of the other sources is held in the buffer by
  // a host stall. It must start only once that capture has left whole, so its return A words
  // come after every streaming word and run without a break from the point where it started.
  std::map<uint32_t, int> uses;
  uint32_t busiest = 0;
  for (uint32_t field : lines[0])
    if (++uses[field & 0xFFFFF] > uses[busiest]) busiest = field & 0xFFFFF;
  TriggerSettings behind;
  behind.value[1] = uint32_t(kTraceReturnA) << 28 | busiest;
  behind.mask[1] = 0xF00FFFFF;
  behind.pre = kTracePreLimit;
  behind.post = 8;
  bench.note("test: capture 4, armed on line " + std::to_string(busiest) +
             " behind a streaming capture that a host stall holds in the buffer");
  if (!wait_idle(session, bench) || !drain_trace(session, bench)) return false;
  for (auto& model : bench.sdram) model->clear_stats();
  const size_t link_first = host.trace_words().size();
  if (!session.registers({{true, kRegTraceMask, 0xFFFu & ~(1u << kTraceReturnA)},
                          {true, kRegTraceControl, kTraceEnable}}))
    return false;
  queue(session, bench, reads);
  if (!session.wait([&] { return bench.sdram[0]->line_fields().size() >= 1000; }, 10 * kMilli,
                    "1,000 lines on channel A"))
    return false;
  host.stall_upstream = true;
  bench.sim.run_for(300 * kMicro);
  host.queue_registers(arm_accesses(behind, 1u << kTraceReturnA));
  bench.sim.run_for(200 * kMicro);
  host.stall_upstream = false;
  if (!session.finish_reads(50 * kMilli) || !wait_idle(session, bench) || !drain_trace(session, bench)) return false;

  window = words_since(session, bench, link_first);
  size_t first = 0;
  while (first < window.size() && window[first].source != kTraceReturnA) ++first;
  size_t mixed = 0;
  for (size_t i = first; i < window.size(); ++i) mixed += window[i].source != kTraceReturnA;
  const std::vector<TraceWord> own(window.begin() + long(first), window.end());
  const std::vector<TraceWord> written = channel_words(kTraceReturnA, bench.sdram[0]->line_fields(), 0);
  long start = -1;
  for (size_t at = 0; at + own.size() <= written.size() && start < 0; ++at) {
    bool same = true;
    for (size_t i = 0; i < own.size() && same; ++i)
      same = (own[i].payload & 0x00FFFFFF) == written[at + i].payload;
    if (same) start = long(at);
  }
  std::printf("  capture 4: %zu streaming words, then %zu return A words from return %ld of %zu, %zu other words "
              "among them\n",
              first, own.size(), start, written.size(), mixed);
  check(session, first > 0, "capture 4: no streaming word came before the triggered capture");
  check(session, mixed == 0, "capture 4: " + std::to_string(mixed) + " streaming words came inside the window");
  if (check(session, start >= 0 && !own.empty(),
            "capture 4: the window is not an unbroken run of the lines that channel A returned")) {
    const std::vector<TraceWord> from_start(written.begin() + start, written.end());
    long trigger = find_trigger(from_start, behind);
    if (trigger >= 0 && shift) ++trigger;
    check(session, trigger == long(own.size()) - long(behind.post) - 1,
          "capture 4: the first return of line " + std::to_string(busiest) + " after the start is word " +
              std::to_string(trigger) + ", but the window puts the trigger at word " +
              std::to_string(long(own.size()) - long(behind.post) - 1));
  }
  check(session, host.counts().trace_lost_frames == 0, "trace frames were lost by seq");
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"trace_modes", "records and run time with trace off, streaming and triggered", true, false,
                      run_trace_modes, true}),
    CaseRegistration({"trace_gaps", "streaming capture under a 1 ms host stall, gap counts against the models",
                      true, false, run_trace_gaps, true}),
    CaseRegistration({"trace_trigger", "triggered captures on channel words against the SDRAM models", true, false,
                      run_trace_trigger, true}),
    CaseRegistration({"trace_window", "gap-marker and size triggers, post-trigger window beyond the buffer", true,
                      false, run_trace_window, true}),
};

}  // namespace

}  // namespace tb
