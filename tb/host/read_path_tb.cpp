// Read path testbench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <unordered_set>
#include <vector>

#include <verilated.h>

#include "Vtb_read_path.h"
#include "smem_model.h"

namespace {

constexpr int kEngines = 4;
constexpr uint32_t kLoadNumber = 0x5EED0002;

// Field positions of the packed structures
constexpr int kReqBits = 26;
constexpr int kReqLine = 0, kReqHalf = 18, kReqContext = 19, kReqEngine = 23, kReqUrgent = 25;
constexpr int kRspData = 0, kRspFail = 512, kRspHalf = 513, kRspContext = 514, kRspEngine = 518;

template <std::size_t N>
void put_bits(VlWide<N>& wide, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    const uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) wide[bit / 32] |= mask;
    else wide[bit / 32] &= ~mask;
  }
}

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& wide, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) {
    const int bit = lsb + i;
    value |= uint64_t((wide[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

struct Settings {
  int max_latency = 40;
  int response_percent = 80;
  int hold_percent = 5;
  int record_percent = 70;
  int abort_percent = 10;
  int batch_reads = 12;
};

struct Case {
  std::string name;
  smem::Bases reference;
  std::vector<smem::Bases> reads;
  std::unordered_set<uint32_t> bad_lines;
  Settings settings;
  uint64_t cycle_limit = 6000000;
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {}
  void run(const Case& test);
  int passed() const { return passed_; }
  int failed() const { return failed_; }

 private:
  struct Pending {
    uint32_t line;
    int engine, context, half;
    uint64_t due;
  };

  bool chance(int percent) { return int(random_() % 100) < percent; }
  int below(int limit) { return int(random_() % uint32_t(limit)); }
  void tick();
  void error(const std::string& message);

  std::mt19937 random_;
  std::unique_ptr<Vtb_read_path> top_;
  uint64_t cycle_ = 0;
  int passed_ = 0;
  int failed_ = 0;
  int errors_ = 0;
};

void Bench::tick() {
  top_->clk = 0;
  top_->eval();
  top_->clk = 1;
  top_->eval();
  ++cycle_;
  if (Verilated::threadContextp()->gotError()) {
    error("an RTL check fired");
    Verilated::threadContextp()->gotError(false);
  }
}

void Bench::error(const std::string& message) {
  if (errors_ < 12) std::printf("  error at cycle %llu: %s\n", (unsigned long long)cycle_, message.c_str());
  ++errors_;
}

void Bench::run(const Case& test) {
  const Settings& settings = test.settings;
  errors_ = 0;
  std::printf("case %s: %zu reference bases, %zu reads\n", test.name.c_str(), test.reference.size(),
              test.reads.size());

  // Build the index and the record stream the model expects
  const smem::Index index = smem::build_index(test.reference, kLoadNumber);
  smem::SearchOptions options;
  options.bad_lines = test.bad_lines;
  smem::Searcher searcher(index.registers, index.lines, options);
  std::vector<uint32_t> expected;
  smem::SearchStats stats;
  for (size_t i = 0; i < test.reads.size(); ++i)
    smem::append_record(expected, searcher.search(uint32_t(i), test.reads[i], &stats));
  std::printf("  %u lines, model: %llu steps, %llu matches, %llu failed reads, %zu record words\n",
              index.registers.lines, (unsigned long long)stats.steps,
              (unsigned long long)stats.smems, (unsigned long long)stats.failed_reads,
              expected.size());

  // Reset with the index registers set
  top_ = std::make_unique<Vtb_read_path>();
  top_->reset_n = 0;
  top_->queue_write_valid = 0;
  top_->queue_commit = 0;
  top_->queue_abort = 0;
  top_->req_hold = 0;
  top_->req_urgent_hold = 0;
  top_->rsp_valid = 0;
  top_->record_ready = 0;
  put_bits(top_->index, 0, 26, index.registers.bwt_length);
  put_bits(top_->index, 26, 26, index.registers.sentinel);
  for (int base = 0; base < 4; ++base)
    put_bits(top_->index, 52 + 26 * base, 26, index.registers.count[base]);
  for (int i = 0; i < 4; ++i) tick();
  top_->reset_n = 1;
  const uint64_t first_cycle = cycle_;

  // Batches of reads as the link writes them, each committed or aborted
  std::deque<uint32_t> words;
  size_t next_read = 0;
  bool in_frame = false;
  bool keep = true;
  int frame_left = 0;

  std::vector<Pending> pending;
  size_t received = 0;
  uint64_t requests = 0, urgent_requests = 0, aborted = 0, lowest_free = 48, held_most = 0;
  size_t next_report = expected.size() / 4;

  while (received < expected.size() || !top_->reads_idle) {
    if (cycle_ - first_cycle > test.cycle_limit) {
      error("timed out with " + std::to_string(expected.size() - received) + " record words open");
      break;
    }

    // Start a frame when the queue has room for it
    top_->queue_write_valid = 0;
    top_->queue_commit = 0;
    top_->queue_abort = 0;
    if (!in_frame && next_read < test.reads.size()) {
      std::vector<smem::Bases> batch;
      const size_t count = std::min<size_t>(1 + below(settings.batch_reads), test.reads.size() - next_read);
      for (size_t i = 0; i < count; ++i) batch.push_back(test.reads[next_read + i]);
      const std::vector<uint32_t> payload = smem::pack_reads(batch);
      if (payload.size() <= top_->queue_free) {
        keep = !chance(settings.abort_percent);
        if (keep) next_read += count;
        else ++aborted;
        words.assign(payload.begin(), payload.end());
        frame_left = int(words.size());
        in_frame = true;
      }
    }
    if (in_frame && chance(85)) {
      if (frame_left > 0) {
        top_->queue_write_valid = 1;
        top_->queue_write_data = words.front();
        words.pop_front();
        --frame_left;
      } else if (chance(50)) {
        top_->queue_commit = keep;
        top_->queue_abort = !keep;
        in_frame = false;
      }
    }

    // Serve one due line to its engine, in any order
    top_->rsp_valid = 0;
    std::vector<size_t> due;
    for (size_t i = 0; i < pending.size(); ++i)
      if (pending[i].due <= cycle_) due.push_back(i);
    if (!due.empty() && chance(settings.response_percent)) {
      const size_t pick = due[below(int(due.size()))];
      const Pending line = pending[pick];
      pending.erase(pending.begin() + long(pick));
      const bool bad = test.bad_lines.count(line.line) != 0;
      for (int w = 0; w < 8; ++w) put_bits(top_->rsp, kRspData + 64 * w, 64, index.lines[line.line].word[w]);
      put_bits(top_->rsp, kRspFail, 1, bad);
      put_bits(top_->rsp, kRspHalf, 1, line.half);
      put_bits(top_->rsp, kRspContext, 4, line.context);
      put_bits(top_->rsp, kRspEngine, 2, line.engine);
      top_->rsp_valid = 1;
    }

    top_->req_hold = 0;
    top_->req_urgent_hold = 0;
    for (int e = 0; e < kEngines; ++e) {
      if (chance(settings.hold_percent)) top_->req_hold |= 1u << e;
      if (chance(settings.hold_percent)) top_->req_urgent_hold |= 1u << e;
    }
    top_->record_ready = chance(settings.record_percent);

    top_->clk = 0;
    top_->eval();

    // Take the line requests
    for (int e = 0; e < kEngines; ++e) {
      if (!((top_->req_valid >> e) & 1)) continue;
      const int lsb = kReqBits * e;
      Pending line{uint32_t(get_bits(top_->req, lsb + kReqLine, 18)),
                   int(get_bits(top_->req, lsb + kReqEngine, 2)),
                   int(get_bits(top_->req, lsb + kReqContext, 4)),
                   int(get_bits(top_->req, lsb + kReqHalf, 1)),
                   cycle_ + 1 + uint64_t(below(settings.max_latency))};
      if (line.engine != e) error("request carries another engine's tag");
      if (line.line >= index.registers.lines) {
        error("engine " + std::to_string(e) + " context " + std::to_string(line.context) +
              " asks for line " + std::to_string(line.line) + " past the index");
        continue;
      }
      pending.push_back(line);
      ++requests;
      urgent_requests += get_bits(top_->req, lsb + kReqUrgent, 1);
    }

    // Compare each record word
    if (top_->record_valid && top_->record_ready) {
      if (received >= expected.size()) {
        error("record word past the end of the stream");
      } else if (top_->record_data != expected[received]) {
        error("record word " + std::to_string(received) + " is " + std::to_string(top_->record_data) +
              ", expected " + std::to_string(expected[received]));
      }
      ++received;
      if (received == next_report && received < expected.size()) {
        std::printf("  %zu of %zu record words\n", received, expected.size());
        next_report += expected.size() / 4;
      }
    }
    lowest_free = std::min<uint64_t>(lowest_free, top_->free_contexts);
    held_most = std::max<uint64_t>(held_most, top_->held_words);
    tick();
  }

  std::printf("  %llu cycles, %llu line requests, %llu batches aborted, fewest free contexts %llu\n",
              (unsigned long long)(cycle_ - first_cycle), (unsigned long long)requests,
              (unsigned long long)aborted, (unsigned long long)lowest_free);
  std::printf("  %llu urgent line requests, at most %llu match words held\n",
              (unsigned long long)urgent_requests, (unsigned long long)held_most);
  if (requests != 0 && urgent_requests == 0) error("no request was urgent");
  if (errors_ == 0) {
    ++passed_;
    std::printf("PASS %s\n", test.name.c_str());
  } else {
    ++failed_;
    std::printf("FAIL %s (%d errors)\n", test.name.c_str(), errors_);
  }
}

// Reads taken from either strand of the reference, with some changed bases
// and some N, and lengths from 0 to 256
std::vector<smem::Bases> sample_reads(const smem::Bases& reference, int count, std::mt19937& random) {
  const smem::Bases reverse = smem::reverse_complement(reference);
  std::vector<smem::Bases> reads;
  for (int r = 0; r < count; ++r) {
    size_t length;
    switch (random() % 8) {
      case 0: length = random() % 4; break;
      case 1: length = 256; break;
      default: length = 20 + random() % 237; break;
    }
    length = std::min(length, reference.size());
    const smem::Bases& strand = random() % 2 ? reference : reverse;
    const size_t start = random() % (strand.size() - length + 1);
    smem::Bases read(strand.begin() + long(start), strand.begin() + long(start + length));
    for (uint8_t& base : read) {
      const uint32_t roll = random() % 1000;
      if (roll < 15) base = uint8_t(random() % 4);
      else if (roll < 18) base = uint8_t(4 + random() % 12);
    }
    reads.push_back(read);
  }
  return reads;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const std::string cases = argc > 1 ? argv[1] : "tests/cases";
  const uint32_t seed = argc > 2 ? uint32_t(std::stoul(argv[2])) : 1;
  std::mt19937 random(seed);
  Bench bench(seed);

  try {
    // The generated CI reads on their reference
    Case ci;
    ci.name = "ci_reads";
    ci.reference = smem::read_reference(cases + "/ci_ref.fa");
    for (const smem::NamedRead& read : smem::read_reads(cases + "/ci_reads.fa")) ci.reads.push_back(read.bases);
    bench.run(ci);

    // Sampled reads with changes, N and every length, with back-pressure
    Case sampled;
    sampled.name = "sampled_reads";
    sampled.reference = ci.reference;
    sampled.reads = sample_reads(ci.reference, 400, random);
    sampled.settings.record_percent = 30;
    sampled.settings.hold_percent = 20;
    bench.run(sampled);

    // Short reads in large batches, so every context is in use
    Case busy;
    busy.name = "busy_contexts";
    busy.reference = ci.reference;
    busy.reads = sample_reads(ci.reference, 600, random);
    for (smem::Bases& read : busy.reads) read.resize(std::min<size_t>(read.size(), 40));
    busy.settings.batch_reads = 40;
    busy.settings.max_latency = 200;
    bench.run(busy);

    // Lines that fail on both channels flag their reads
    Case failing;
    failing.name = "line_failures";
    failing.reference = ci.reference;
    failing.reads = sample_reads(ci.reference, 200, random);
    failing.bad_lines = {3, 17, 40};
    bench.run(failing);

    // Reference A with read AAT
    Case tiny;
    tiny.name = "reference_a";
    tiny.reference = {0};
    tiny.reads = {{0, 0, 3}, {}, {0}, {3, 3}};
    bench.run(tiny);
  } catch (const std::exception& problem) {
    std::printf("FAIL %s\n", problem.what());
    std::printf("%d passed, %d failed\n", bench.passed(), bench.failed() + 1);
    return 1;
  }

  std::printf("%d passed, %d failed\n", bench.passed(), bench.failed());
  return bench.failed() == 0 ? 0 : 1;
}
