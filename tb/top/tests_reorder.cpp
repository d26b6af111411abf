// Reorder RAM cases

#include <algorithm>
#include <cstdio>

#include "tests_common.h"

namespace tb {

namespace {

constexpr uint32_t kReorderWords = 4096;
constexpr uint32_t kReplayWindowWords = 2048;
constexpr uint64_t kHoldFs = 1500 * kMicro;

// A reference without A holds T only in its forward half and A only in its reverse complement,
// so TA and AT never occur. It ends in C or G, which keeps TA off the junction of the two halves.
TestIndex reference_without_a(uint32_t load_number) {
  Random random(0x7E7A);
  smem::Bases reference(20000);
  for (uint8_t& base : reference) base = uint8_t(1 + random.below(3));
  reference.back() = uint8_t(1 + random.below(2));
  TestIndex index;
  index.name = "no_a";
  index.index = smem::build_index(reference, load_number);
  return index;
}

// TATATATA and ATATATAT in turn, each base a match of its own
std::vector<smem::Bases> alike_reads() {
  std::vector<smem::Bases> reads;
  for (size_t i = 0; i < 120; ++i) {
    smem::Bases read(8);
    for (size_t j = 0; j < read.size(); ++j) read[j] = (i + j) % 2 ? 0 : 3;
    reads.push_back(read);
  }
  return reads;
}

std::vector<smem::Bases> random_reads() {
  Random random(0x7E7B);
  std::vector<smem::Bases> reads;
  for (size_t i = 0; i < 120; ++i) {
    smem::Bases read(16 + random.below(17));
    for (uint8_t& base : read) base = uint8_t(random.below(4));
    reads.push_back(read);
  }
  return reads;
}

uint64_t lines_read(Bench& bench) {
  return bench.sdram[0]->line_fields().size() + bench.sdram[1]->line_fields().size();
}

// While the upstream is held, records leave the reorder unit only into the replay window, so at
// most the records that fit in its 2,048 words leave. The first read after them is the head at
// the latest, and every read behind it must sit in the reorder RAM once the batch is searched,
// as far as whole reads fit.
uint32_t held_floor(const std::vector<TestRead>& reads) {
  size_t left = 0, words = 0;
  while (left < reads.size() && words + 2 + 4 * reads[left].expected.matches.size() <= kReplayWindowWords)
    words += 2 + 4 * reads[left++].expected.matches.size();
  uint32_t behind = 0, largest = 0;
  for (size_t i = left + 1; i < reads.size(); ++i) {
    const uint32_t matches = uint32_t(reads[i].expected.matches.size());
    behind += matches;
    largest = std::max(largest, matches);
  }
  return std::min(behind, kReorderWords + 1 - std::max(largest, 1u));
}

// Run one batch behind a held upstream on a fresh bench
bool hold_pass(const RunOptions& run, const std::string& label, const std::vector<smem::Bases>& bases, bool alike,
               uint32_t load_number) {
  BenchOptions options = bench_options(run);
  options.bridge.rxf_gap = 0.02;
  options.bridge.txe_gap = 0.02;
  Bench bench(options);
  Session session(bench);
  plant(bench, run.plant);
  const TestIndex index = reference_without_a(load_number);
  smem::SearchStats stats;
  const std::vector<TestRead> reads = expected_reads(index, bases, {}, &stats);
  const uint32_t least_held = held_floor(reads);
  std::printf("  %s: %zu reads, %llu matches, %llu steps, at least %u match words behind the records that can leave\n",
              label.c_str(), reads.size(), (unsigned long long)stats.smems, (unsigned long long)stats.steps,
              least_held);
  for (const TestRead& read : reads)
    if (alike && (read.expected.matches.size() != 8 || read.steps != 14))
      return check(session, false, label + ": model gives a read of " + std::to_string(read.expected.matches.size()) +
                                       " matches in " + std::to_string(read.steps) + " steps, not 8 in 14");
  if (!session.bring_up() || !session.load_index(index, false)) return false;
  if (!session.write(kRegControl, kControlCacheDisable)) return false;

  // hold the upstream from just before the batch, unless the planted fault leaves it free
  for (auto& model : bench.sdram) model->clear_stats();
  bench.note("test: " + label + ": usb_txe_n held high for 1.5 ms, batch sent");
  bench.bridge.hold_upstream(run.plant != "hold-off");
  const uint64_t hold_start = bench.now();
  queue(session, bench, reads);
  bench.sim.run_for(kHoldFs);
  const uint64_t held_lines = lines_read(bench);
  const uint64_t last_fetch = std::max(bench.sdram[0]->stats().last_read_fs, bench.sdram[1]->stats().last_read_fs);
  check(session, bench.host.records_done() == 0, label + ": records arrived while usb_txe_n was high");

  // release it and take every record
  bench.bridge.hold_upstream(false);
  bench.note("test: " + label + ": upstream released after " + std::to_string(held_lines) + " line fetches");
  if (!session.finish_reads(20 * kMilli)) return false;
  const uint64_t late_lines = lines_read(bench) - held_lines;
  uint32_t held_peak = 0;
  if (!session.read(kRegHeldPeak, held_peak)) return false;
  std::printf("  %s: %llu line fetches within the hold, the last %s after its start, %llu after it, HELD_PEAK %u\n",
              label.c_str(), (unsigned long long)held_lines,
              last_fetch > hold_start ? format_time(last_fetch - hold_start).c_str() : "none",
              (unsigned long long)late_lines, held_peak);

  check(session, held_lines > 0, label + ": no line fetched within the hold");
  check(session, late_lines == 0,
        label + ": " + std::to_string(late_lines) + " of " + std::to_string(held_lines + late_lines) +
            " line fetches came after the hold");

  // The stand-in keeps finished reads in a map of its own and has no HELD_PEAK.
  if (run.chip)
    check(session, held_peak >= least_held,
          label + ": HELD_PEAK " + std::to_string(held_peak) + ", not the " + std::to_string(least_held) +
              " match words of the reads behind the head");
  return session.passed();
}

bool run_reorder_hold(const RunOptions& run) {
  const bool random_passed = hold_pass(run, "random reads", random_reads(), false, 0x5C1901);
  const bool alike_passed = hold_pass(run, "alike reads", alike_reads(), true, 0x5C1902);
  return random_passed && alike_passed;
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"reorder_hold",
                      "finished reads behind a held upstream copied to the reorder RAM, out of order and in order",
                      true, false, run_reorder_hold}),
};

}  // namespace

}  // namespace tb
