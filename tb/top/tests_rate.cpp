// Head read and link rate cases

#include <algorithm>
#include <cstdio>
#include <map>

#include "tests_common.h"
#include "trace.h"

namespace tb {

namespace {

// A priority step waits for the line in service, the channel's credited lines and the priority
// misses ahead of it.
constexpr double kHeadStepNs = 2000;
// The reorder RAM holds 4,096 match words. A read is copied in only when it fits whole, so the
// high-water mark of a full RAM can stay a few reads short of it.
constexpr uint32_t kReorderWords = 4096;
constexpr uint32_t kReorderFilled = kReorderWords * 3 / 4;
// A PHY that writes every other clk_usb cycle carries 200 MB/s. With trace streaming the busiest
// 100 us must beat that by a tenth, which only the path that writes at every edge can.
constexpr double kUpstreamMBps = 220;

bool run_head_read(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);

  // Planted fault: every limit of the case is set out of reach, so that each check must fail.
  const bool unreachable = run.plant == "head-limits";
  if (!unreachable) plant(bench, run.plant);
  const double step_limit = unreachable ? 500 : kHeadStepNs;
  const size_t behind_limit = unreachable ? 400 : 48;
  const uint32_t held_limit = unreachable ? kReorderWords + 1 : kReorderFilled;
  const double rate_limit = unreachable ? 401 : 350;
  const CaseFiles files = load_case(run, "head", 0x5C1601);
  smem::SearchStats stats;
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads, {}, &stats);
  uint64_t others = 0;
  for (size_t i = 1; i < reads.size(); ++i) others = std::max(others, reads[i].steps);
  bench.note("test: read 0 takes " + std::to_string(reads[0].steps) + " steps, no other read over " +
             std::to_string(others));
  if (!check(session, reads[0].steps > 4 * others, "read 0 is not by far the slowest")) return false;
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;

  // Trace the engines, so that the steps of read 0 can be timed.
  if (!session.registers({{true, kRegTraceMask, 0xF}, {true, kRegTraceControl, kTraceEnable}})) return false;

  // run the batch with the slow read at its head
  for (auto& model : bench.sdram) model->clear_stats();
  const uint64_t start = bench.now();
  const size_t first = session.add_reads(reads);
  if (!session.run_reads(first, reads.size(), 200 * kMilli)) return false;
  print_head_figures(bench, first, reads, start, "head read");
  if (!session.write(kRegTraceControl, 0)) return false;
  bench.sim.run_for(100 * kMicro);


  // time the head's own steps, all taken as the head
  const Host::ReadTimes head = bench.host.read_times(first);
  const double head_ns = double(head.record_fs - head.taken_fs) / 1e6 / double(reads[0].steps);
  std::printf("  read 0: %.0f ns a step over %llu steps\n", head_ns, (unsigned long long)reads[0].steps);

  // Read 0 keeps its context from start to end, so its context has the most steps in the trace.
  std::vector<std::string> errors;
  const std::vector<TraceWord> words = decode_trace(bench.host.trace_words(), errors);
  std::map<uint32_t, std::vector<uint64_t>> steps;
  uint64_t markers = 0;
  for (const TraceWord& word : words) {
    if (word.source < 4) steps[uint32_t(word.source) << 4 | word.payload >> 28].push_back(word.stamp);
    if (word.source == kTraceMarker0) ++markers;
  }
  std::vector<uint64_t> stamps;
  for (const auto& [key, list] : steps)
    if (list.size() > stamps.size()) stamps = list;
  if (!check(session, stamps.size() > 8, "no engine steps in the trace")) return false;
  for (const std::string& error : errors) bench.note("test: trace: " + error);

  // The context takes later reads once read 0 has left, so keep its first steps only.
  const size_t traced = stamps.size();
  stamps.resize(std::min<size_t>(stamps.size(), reads[0].steps));

  // time read 0 in each quarter of its steps
  std::string quarters;
  double first_quarter = 0;
  for (int quarter = 0; quarter < 4; ++quarter) {
    const size_t from = stamps.size() * size_t(quarter) / 4, to = stamps.size() * size_t(quarter + 1) / 4 - 1;
    const double ns = double(stamps[to] - stamps[from]) * 20 / double(to - from);
    if (quarter == 0) first_quarter = ns;
    quarters += " " + std::to_string(int(ns + 0.5));
  }
  std::printf("  read 0: %zu steps of its context in the trace, %llu engine gap markers, ns a step in each quarter of "
              "its own:%s\n",
              traced, (unsigned long long)markers, quarters.c_str());
  check(session, first_quarter <= step_limit,
        "read 0 took " + std::to_string(int(first_quarter)) +
            " ns a step in its first quarter, while the other reads ran, the priority path allows " +
            std::to_string(int(step_limit)));

  // Reads behind the head finish while it runs, so their records leave right after its own. In
  // 200 us the chip can search only a few reads from the start.
  size_t behind = 0;
  for (size_t i = 1; i < reads.size(); ++i)
    if (bench.host.read_times(first + i).record_fs <= head.record_fs + 200 * kMicro) ++behind;
  uint32_t held_peak = 0;
  if (!session.read(kRegHeldPeak, held_peak)) return false;
  std::printf("  %zu records within 200 us after read 0, reorder high-water %u match words\n", behind, held_peak);
  check(session, behind > behind_limit,
        "only " + std::to_string(behind) + " records within 200 us after the head, not over " +
            std::to_string(behind_limit) + ", so ordinary requests were not served while it ran");
  check(session, held_peak >= held_limit,
        "the reorder RAM held at most " + std::to_string(held_peak) + " match words behind the head, not " +
            std::to_string(held_limit));

  // check that the credit still lets each channel reach its rate
  for (int ch = 0; ch < 2; ++ch) {
    const std::vector<double> profile = bench.sdram[ch]->rate_profile(10);
    std::string text;
    for (double rate : profile) text += " " + std::to_string(int(rate + 0.5));
    std::printf("  channel %c MB/s in each tenth of the run:%s\n", ch ? 'B' : 'A', text.c_str());
    const double best = *std::max_element(profile.begin(), profile.end());
    check(session, best >= rate_limit,
          std::string("channel ") + (ch ? "B" : "A") + " never reached " + std::to_string(int(rate_limit)) +
              " MB/s, best tenth " + std::to_string(int(best)));
  }
  return session.passed();
}

bool run_link_rate(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "cross", 0x5C1701);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;

  // run results alone, then with every trace source streaming beside them
  double peak[2] = {0, 0};
  for (int traced = 0; traced < 2; ++traced) {
    if (traced && !session.registers({{true, kRegTraceMask, 0xFFF}, {true, kRegTraceControl, kTraceEnable}}))
      return false;
    const uint64_t start = bench.now();
    const uint64_t trace_words = bench.host.counts().trace_words;
    if (!session.run_reads(session.add_reads(reads), reads.size(), 50 * kMilli)) return false;
    const uint64_t end = bench.now();
    peak[traced] = bench.bridge.peak_up_megabytes_per_second(start, end, 100 * kMicro);
    std::printf("  %s: %.1f ms, upstream %.1f MB/s over the run, %.1f MB/s in the busiest 100 us, %llu trace words\n",
                traced ? "trace streaming" : "results only", double(end - start) / 1e12,
                bench.bridge.up_megabytes_per_second(start, end), peak[traced],
                (unsigned long long)(bench.host.counts().trace_words - trace_words));
  }
  if (!session.write(kRegTraceControl, 0)) return false;
  check(session, peak[1] >= kUpstreamMBps,
        "the upstream link reached " + std::to_string(int(peak[1])) + " MB/s with trace streaming, under " +
            std::to_string(int(kUpstreamMBps)));
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"head_read", "first read far the slowest, reorder RAM filling behind it, channel rate", true,
                      false, run_head_read, true}),
    CaseRegistration({"link_rate", "upstream MB/s at the pins with results alone and with trace beside them", false,
                      false, run_link_rate, true}),
};

}  // namespace

}  // namespace tb
