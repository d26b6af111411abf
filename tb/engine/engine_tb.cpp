// Seeding engine testbench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <unordered_set>
#include <vector>

#include <verilated.h>

#include "Vsmem_engine.h"
#include "smem_model.h"

namespace {

constexpr int kEngine = ENGINE;
constexpr int kContexts = 12;
constexpr int kHoldSlack = 8;
constexpr uint32_t kLoadNumber = 0x5EED0001;

// Cycles from the selection of a step to its first request on the port
constexpr int kIssueLatency = 5;

// Cycles from the urgent input to the mark that the selection uses
constexpr int kMarkDelay = 1;

// Field positions of the packed structures
constexpr int kReqLine = 0, kReqHalf = 18, kReqContext = 19, kReqEngine = 23, kReqUrgent = 25;
constexpr int kRspData = 0, kRspFail = 512, kRspHalf = 513, kRspContext = 514, kRspEngine = 518;
constexpr int kMatchStop = 0, kMatchStart = 9, kMatchS = 18, kMatchL = 44, kMatchK = 70;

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

uint64_t field(uint64_t value, int lsb, int width) {
  return (value >> lsb) & ((uint64_t(1) << width) - 1);
}

struct Settings {
  int max_latency = 30;
  int response_percent = 80;
  int hold_on_percent = 0;
  int hold_off_percent = 20;
  int urgent_hold_on_percent = 0;
  int urgent_change_percent = 2;
  int urgent_draws = 3;
  int foreign_percent = 10;
  int ready_percent = 70;
  int load_gap_percent = 20;
};

struct Expectation {
  int read;
  std::vector<std::pair<uint32_t, uint32_t>> spans;
};

struct Case {
  std::string name;
  smem::Bases reference;
  std::vector<smem::Bases> reads;
  std::unordered_set<uint32_t> bad_lines;
  Settings settings;
  std::vector<Expectation> spans;
  bool needs_sentinel_line = false;
  bool needs_failure = false;
  bool needs_passing = false;
  uint64_t reset_cycle = 0;
  uint64_t cycle_limit = 4000000;
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {}

  void run(const Case& test);
  int passed() const { return passed_; }
  int failed() const { return failed_; }

 private:
  enum class State { free, loading, running, done, unloading };

  struct Slot {
    State state = State::free;
    int read = -1;
    int next_word = 0;
    uint32_t count = 0;
    bool fail = false;
    std::vector<smem::Match> matches;
  };

  struct Pending {
    uint32_t line;
    int context;
    int half;
    uint64_t due;
  };

  struct Unload {
    int context;
    uint32_t remaining;
  };

  bool chance(int percent) { return int(random_() % 100) < percent; }
  int below(int limit) { return int(random_() % uint32_t(limit)); }

  void tick();
  void reset(const smem::IndexRegisters& registers);
  void error(const std::string& message);
  void check(bool good, const std::string& what);
  void compare(const Slot& slot, const smem::ReadRecord& expected, const Case& test);

  std::mt19937 random_;
  std::unique_ptr<Vsmem_engine> top_;
  uint64_t cycle_ = 0;
  int passed_ = 0;
  int failed_ = 0;
  int case_errors_ = 0;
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
  if (case_errors_ < 12) std::printf("  error at cycle %llu: %s\n", (unsigned long long)cycle_, message.c_str());
  ++case_errors_;
}

void Bench::check(bool good, const std::string& what) {
  if (good) {
    ++passed_;
  } else {
    ++failed_;
    std::printf("  FAIL %s\n", what.c_str());
  }
}

void Bench::reset(const smem::IndexRegisters& registers) {
  top_ = std::make_unique<Vsmem_engine>();
  top_->reset_n = 0;
  top_->load_valid = 0;
  top_->start_valid = 0;
  top_->req_hold = 0;
  top_->req_urgent_hold = 0;
  top_->urgent = 0;
  top_->rsp_valid = 0;
  top_->done_ready = 0;
  top_->unload_valid = 0;
  top_->match_ready = 0;
  top_->release_valid = 0;
  put_bits(top_->index, 0, 26, registers.bwt_length);
  put_bits(top_->index, 26, 26, registers.sentinel);
  for (int base = 0; base < 4; ++base)
    put_bits(top_->index, 52 + 26 * base, 26, registers.count[base]);
  for (int i = 0; i < 4; ++i) tick();
  top_->reset_n = 1;
}

void Bench::compare(const Slot& slot, const smem::ReadRecord& expected, const Case& test) {
  const std::string name = test.name + " read " + std::to_string(slot.read);
  bool good = slot.fail == expected.line_failure && slot.count == expected.matches.size() &&
              slot.matches.size() == expected.matches.size();
  for (size_t i = 0; good && i < expected.matches.size(); ++i) {
    const smem::Match& want = expected.matches[i];
    const smem::Match& got = slot.matches[i];
    good = want.k == got.k && want.l == got.l && want.s == got.s && want.start == got.start &&
           want.end == got.end;
  }
  if (!good) {
    std::printf("  %s: engine fail %d count %u, model fail %d count %zu\n", name.c_str(),
                int(slot.fail), slot.count, int(expected.line_failure), expected.matches.size());
    for (size_t i = 0; i < std::max(slot.matches.size(), expected.matches.size()) && i < 8; ++i) {
      auto text = [](const std::vector<smem::Match>& list, size_t index) {
        if (index >= list.size()) return std::string("-");
        const smem::Match& m = list[index];
        return "[" + std::to_string(m.start) + "," + std::to_string(m.end) + ") k " +
               std::to_string(m.k) + " l " + std::to_string(m.l) + " s " + std::to_string(m.s);
      };
      std::printf("    engine %-40s model %s\n", text(slot.matches, i).c_str(),
                  text(expected.matches, i).c_str());
    }
  }
  check(good, name);

  for (const Expectation& span : test.spans) {
    if (span.read != slot.read) continue;
    bool same = span.spans.size() == slot.matches.size();
    for (size_t i = 0; same && i < span.spans.size(); ++i)
      same = span.spans[i].first == slot.matches[i].start &&
             span.spans[i].second == slot.matches[i].end;
    check(same, name + " gives the expected spans");
  }
}

void Bench::run(const Case& test) {
  const Settings& settings = test.settings;
  case_errors_ = 0;
  std::printf("case %s: %zu reference bases, %zu reads\n", test.name.c_str(), test.reference.size(),
              test.reads.size());

  // build the index and the expected records
  const smem::Index index = smem::build_index(test.reference, kLoadNumber);
  smem::SearchOptions options;
  options.bad_lines = test.bad_lines;
  options.reference_bwt = &index.bwt;
  smem::Searcher searcher(index.registers, index.lines, options);
  std::vector<smem::ReadRecord> expected;
  smem::SearchStats stats;
  for (size_t i = 0; i < test.reads.size(); ++i)
    expected.push_back(searcher.search(uint32_t(i), test.reads[i], &stats));
  const uint32_t sentinel_line = index.registers.sentinel >> 7;
  std::printf("  %u lines, sentinel row %u, model: %llu steps, %llu requests, %llu failed reads\n",
              index.registers.lines, index.registers.sentinel, (unsigned long long)stats.steps,
              (unsigned long long)stats.line_requests, (unsigned long long)stats.failed_reads);

  reset(index.registers);
  const uint64_t first_cycle = cycle_;

  std::vector<Slot> slots(kContexts);
  std::deque<int> waiting;
  for (size_t i = 0; i < test.reads.size(); ++i) waiting.push_back(int(i));
  std::vector<Pending> pending;
  std::deque<int> finished;
  std::deque<Unload> unloads;
  std::deque<int> releases;
  int presented_unload = -1;
  size_t checked = 0;
  bool hold = false;
  bool urgent_hold = false;
  int hold_requests = 0;
  int urgent_hold_requests = 0;
  int hold_most = 0;
  uint32_t urgent_mask = 0;
  std::deque<uint32_t> urgent_history(kIssueLatency + kMarkDelay + 2, 0);
  uint64_t requests = 0;
  uint64_t urgent_requests = 0;
  uint64_t passed_hold[2] = {0, 0};
  uint64_t sentinel_requests = 0;
  uint64_t steps = 0;
  uint64_t traces = 0;
  uint64_t holds = 0;
  size_t next_report = test.reads.size() / 4;
  bool was_reset = false;
  bool first_after_reset = false;

  while (checked < test.reads.size()) {
    if (cycle_ - first_cycle > test.cycle_limit) {
      error("timed out with " + std::to_string(test.reads.size() - checked) + " reads open");
      break;
    }

    // reset in mid-traffic and send the unfinished reads again
    if (test.reset_cycle != 0 && !was_reset && cycle_ - first_cycle == test.reset_cycle) {
      int open = 0;
      for (Slot& slot : slots) {
        if (slot.state != State::free && slot.read >= 0) {
          waiting.push_front(slot.read);
          ++open;
        }
        slot = Slot();
      }
      std::printf("  reset at cycle %llu with %d reads open and %zu lines outstanding\n",
                  (unsigned long long)(cycle_ - first_cycle), open, pending.size());
      pending.clear();
      finished.clear();
      unloads.clear();
      releases.clear();
      presented_unload = -1;
      top_->reset_n = 0;
      top_->load_valid = 0;
      top_->start_valid = 0;
      top_->rsp_valid = 0;
      top_->unload_valid = 0;
      top_->release_valid = 0;
      for (int i = 0; i < 3; ++i) {
        top_->clk = 0;
        top_->eval();
        if (top_->unload_ready) error("unload_ready high in reset");
        tick();
      }
      top_->reset_n = 1;
      was_reset = true;
      first_after_reset = true;
    }

    // place waiting reads in free contexts
    for (int c = 0; c < kContexts && !waiting.empty(); ++c) {
      if (slots[c].state != State::free || !(first_after_reset || chance(50))) continue;
      slots[c] = Slot();
      slots[c].state = State::loading;
      slots[c].read = waiting.front();
      waiting.pop_front();
    }

    // load one word and start one read
    top_->load_valid = 0;
    top_->start_valid = 0;
    int start_slot = -1;
    for (int c = 0; c < kContexts; ++c) {
      Slot& slot = slots[c];
      if (slot.state != State::loading) continue;
      const smem::Bases& read = test.reads[slot.read];
      const int words = int(read.size() + 7) / 8;
      if (slot.next_word < words) {
        if (top_->load_valid || (!first_after_reset && chance(settings.load_gap_percent))) continue;
        uint32_t packed = 0;
        for (int i = 0; i < 8; ++i) {
          const size_t position = size_t(slot.next_word) * 8 + i;
          if (position < read.size()) packed |= uint32_t(read[position]) << (4 * i);
        }
        top_->load_valid = 1;
        top_->load_context = c;
        top_->load_word = slot.next_word;
        top_->load_bases = packed;
        ++slot.next_word;
      } else if (start_slot < 0) {
        start_slot = c;
      }
    }
    if (start_slot >= 0) {
      top_->start_valid = 1;
      top_->start_context = start_slot;
      top_->start_length = uint32_t(test.reads[slots[start_slot].read].size());
      slots[start_slot].state = State::running;
    }

    // release one finished context
    top_->release_valid = 0;
    if (!releases.empty() && chance(60)) {
      top_->release_valid = 1;
      top_->release_context = releases.front();
      slots[releases.front()].state = State::free;
      releases.pop_front();
    }

    // ask for the matches of a finished read
    if (presented_unload < 0 && !finished.empty() && chance(50)) {
      presented_unload = finished.front();
      finished.pop_front();
    }
    top_->unload_valid = presented_unload >= 0;
    top_->unload_context = presented_unload >= 0 ? presented_unload : 0;

    top_->done_ready = chance(settings.ready_percent);
    top_->match_ready = chance(settings.ready_percent);

    // raise and drop the back-pressure
    if (hold) hold = !chance(settings.hold_off_percent);
    else hold = chance(settings.hold_on_percent);
    top_->req_hold = hold;
    if (urgent_hold) urgent_hold = !chance(settings.hold_off_percent);
    else urgent_hold = chance(settings.urgent_hold_on_percent);
    top_->req_urgent_hold = urgent_hold;

    // move the priority window to a few running contexts
    if (chance(settings.urgent_change_percent)) {
      urgent_mask = 0;
      for (int i = below(settings.urgent_draws + 1); i > 0; --i) {
        const int c = below(kContexts);
        if (slots[c].state == State::running) urgent_mask |= 1u << c;
      }
    }
    top_->urgent = urgent_mask;
    urgent_history.push_front(urgent_mask);
    urgent_history.pop_back();

    // serve one due line, in any order
    top_->rsp_valid = 0;
    std::vector<size_t> due;
    for (size_t i = 0; i < pending.size(); ++i)
      if (pending[i].due <= cycle_) due.push_back(i);
    if (!due.empty() && chance(settings.response_percent)) {
      const size_t pick = due[below(int(due.size()))];
      const Pending line = pending[pick];
      pending.erase(pending.begin() + long(pick));
      const bool bad = test.bad_lines.count(line.line) != 0;
      for (int w = 0; w < 8; ++w) {
        const uint64_t word = bad ? (uint64_t(random_()) << 32 | random_()) : index.lines[line.line].word[w];
        put_bits(top_->rsp, kRspData + 64 * w, 64, word);
      }
      put_bits(top_->rsp, kRspFail, 1, bad);
      put_bits(top_->rsp, kRspHalf, 1, line.half);
      put_bits(top_->rsp, kRspContext, 4, line.context);
      put_bits(top_->rsp, kRspEngine, 2, kEngine);
      top_->rsp_valid = 1;
    } else if (chance(settings.foreign_percent)) {
      for (int w = 0; w < 16; ++w) put_bits(top_->rsp, 32 * w, 32, random_());
      put_bits(top_->rsp, kRspContext, 4, below(kContexts));
      put_bits(top_->rsp, kRspEngine, 2, (kEngine + 1 + below(3)) % 4);
      top_->rsp_valid = 1;
    }

    top_->clk = 0;
    top_->eval();
    if (first_after_reset && !top_->load_valid && !top_->start_valid)
      error("no load or start in the first cycle after reset");
    first_after_reset = false;

    // take a request, counting each class against its own hold
    const bool request_urgent = top_->req_valid && field(top_->req, kReqUrgent, 1);
    if (hold) {
      if (top_->req_valid && !request_urgent) ++hold_requests;
      hold_most = std::max(hold_most, hold_requests);
      if (hold_requests == kHoldSlack + 1) error("more than REQ_HOLD_SLACK ordinary requests after req_hold rose");
    } else {
      hold_requests = 0;
    }
    if (urgent_hold) {
      if (request_urgent) ++urgent_hold_requests;
      hold_most = std::max(hold_most, urgent_hold_requests);
      if (urgent_hold_requests == kHoldSlack + 1)
        error("more than REQ_HOLD_SLACK urgent requests after req_urgent_hold rose");
    } else {
      urgent_hold_requests = 0;
    }
    if (top_->req_valid) {
      const uint64_t request = top_->req;
      Pending line{uint32_t(field(request, kReqLine, 18)), int(field(request, kReqContext, 4)),
                   int(field(request, kReqHalf, 1)),
                   cycle_ + 1 + uint64_t(below(settings.max_latency))};
      ++requests;
      urgent_requests += request_urgent;
      if (request_urgent ? hold : urgent_hold) ++passed_hold[request_urgent];
      if (line.line == sentinel_line) ++sentinel_requests;
      const int selected = kIssueLatency + kMarkDelay + line.half;
      if (line.context < kContexts &&
          request_urgent != bool((urgent_history[size_t(selected)] >> line.context) & 1))
        error("request of context " + std::to_string(line.context) + " half " + std::to_string(line.half) +
              " does not carry the urgent bit of its selection");
      if (int(field(request, kReqEngine, 2)) != kEngine) error("request carries another engine's tag");
      bool good = true;
      if (line.line >= index.registers.lines) {
        error("request for line " + std::to_string(line.line) + " past the index");
        good = false;
      }
      if (line.context >= kContexts || slots[line.context].state != State::running) {
        error("request from context " + std::to_string(line.context) + ", which runs no read");
        good = false;
      }
      for (const Pending& other : pending)
        if (other.context == line.context && other.half == line.half) {
          error("second request for one half of context " + std::to_string(line.context));
          good = false;
        }
      if (good) pending.push_back(line);
    }

    // take a finished read
    if (top_->done_valid && top_->done_ready) {
      const int c = top_->done_context;
      if (c >= kContexts || slots[c].state != State::running) {
        error("done from context " + std::to_string(c) + ", which runs no read");
      } else {
        slots[c].state = State::done;
        slots[c].count = top_->done_count;
        slots[c].fail = top_->done_fail;
        for (const Pending& line : pending)
          if (line.context == c) error("context " + std::to_string(c) + " is done with a line outstanding");
        finished.push_back(c);
      }
    }

    if (top_->unload_valid && top_->unload_ready) {
      Slot& slot = slots[presented_unload];
      slot.state = State::unloading;
      if (slot.count == 0) {
        compare(slot, expected[slot.read], test);
        ++checked;
        releases.push_back(presented_unload);
      } else {
        unloads.push_back({presented_unload, slot.count});
      }
      presented_unload = -1;
    }

    // take a match
    if (top_->match_valid && top_->match_ready) {
      if (unloads.empty()) {
        error("match with no unload open");
      } else {
        Unload& unload = unloads.front();
        Slot& slot = slots[unload.context];
        smem::Match got;
        got.k = uint32_t(get_bits(top_->match, kMatchK, 26));
        got.l = uint32_t(get_bits(top_->match, kMatchL, 26));
        got.s = uint32_t(get_bits(top_->match, kMatchS, 26));
        got.start = uint32_t(get_bits(top_->match, kMatchStart, 9));
        got.end = uint32_t(get_bits(top_->match, kMatchStop, 9));
        slot.matches.push_back(got);
        --unload.remaining;
        if (bool(top_->match_last) != (unload.remaining == 0))
          error("match_last wrong on match " + std::to_string(slot.matches.size()) + " of context " +
                std::to_string(unload.context));
        if (unload.remaining == 0) {
          compare(slot, expected[slot.read], test);
          ++checked;
          releases.push_back(unload.context);
          unloads.pop_front();
        }
      }
    }

    steps += top_->step_event;
    traces += top_->trace_valid;
    holds += top_->hold_event;
    tick();

    if (checked >= next_report && checked < test.reads.size()) {
      std::printf("  %zu of %zu reads checked at cycle %llu\n", checked, test.reads.size(),
                  (unsigned long long)(cycle_ - first_cycle));
      next_report += std::max<size_t>(1, test.reads.size() / 4);
    }
  }

  // settle and check the totals
  for (int i = 0; i < 32; ++i) {
    top_->rsp_valid = 0;
    top_->req_hold = 0;
    top_->req_urgent_hold = 0;
    top_->clk = 0;
    top_->eval();
    if (top_->req_valid || top_->done_valid || top_->match_valid) error("engine not idle at the end");
    steps += top_->step_event;
    tick();
  }
  const uint64_t model_steps = stats.steps - stats.failed_reads;
  if (was_reset) std::printf("  totals not compared, because the reset repeated some reads\n");
  std::printf("  %llu cycles, %llu requests (%llu urgent, %llu on the sentinel line), %llu steps, "
              "%llu hold waits, at most %d requests of a class under its hold\n",
              (unsigned long long)(cycle_ - first_cycle), (unsigned long long)requests,
              (unsigned long long)urgent_requests, (unsigned long long)sentinel_requests,
              (unsigned long long)steps, (unsigned long long)holds, hold_most);
  if (!was_reset) {
    check(requests == stats.line_requests, test.name + " line requests equal the model's (" +
                                               std::to_string(requests) + " against " +
                                               std::to_string(stats.line_requests) + ")");
    check(steps == model_steps && traces == steps,
          test.name + " step events equal the model's steps (" + std::to_string(steps) +
              " against " + std::to_string(model_steps) + ")");
  }
  if (test.reset_cycle != 0) check(was_reset, test.name + " was reset in mid-traffic");
  if (test.needs_sentinel_line) check(sentinel_requests > 0, test.name + " ranks the sentinel line");
  if (test.needs_failure) check(stats.failed_reads > 0, test.name + " has failing reads");
  if (settings.urgent_change_percent > 0) check(urgent_requests > 0, test.name + " sends urgent requests");
  if (test.needs_passing) {
    std::printf("  %llu ordinary requests under req_urgent_hold, %llu urgent requests under req_hold\n",
                (unsigned long long)passed_hold[0], (unsigned long long)passed_hold[1]);
    check(passed_hold[0] > 0 && passed_hold[1] > 0, test.name + " sends each class under the other's hold");
  }
  check(case_errors_ == 0, test.name + " has no protocol error (" + std::to_string(case_errors_) + ")");
  top_->final();
}

// Reference with random stretches, repeats and reverse-complement palindromes
smem::Bases make_reference(std::mt19937& random, size_t length) {
  smem::Bases reference;
  while (reference.size() < length) {
    const int choice = int(random() % 10);
    if (choice < 6 || reference.size() < 400) {
      const size_t stretch = 20 + random() % 60;
      for (size_t i = 0; i < stretch; ++i) reference.push_back(uint8_t(random() % 4));
    } else {
      const size_t span = 20 + random() % 300;
      const size_t from = random() % (reference.size() - span);
      smem::Bases piece(reference.begin() + long(from), reference.begin() + long(from + span));
      if (choice >= 8) piece = smem::reverse_complement(piece);
      if (random() % 2) piece[random() % piece.size()] = uint8_t(random() % 4);
      reference.insert(reference.end(), piece.begin(), piece.end());
    }
  }
  reference.resize(length);
  return reference;
}

// Read copied from either strand, with substitutions and ambiguous bases
smem::Bases make_read(std::mt19937& random, const smem::Bases& reference, size_t length) {
  smem::Bases strand = random() % 2 ? reference : smem::reverse_complement(reference);
  smem::Bases read;
  const size_t from = strand.size() > length ? random() % (strand.size() - length) : 0;
  for (size_t i = 0; i < length; ++i) {
    uint8_t base = i + from < strand.size() ? strand[i + from] : uint8_t(random() % 4);
    if (random() % 40 == 0) base = uint8_t(random() % 4);
    if (random() % 80 == 0) base = uint8_t(4 + random() % 12);
    read.push_back(base);
  }
  return read;
}

smem::Bases text(const std::string& letters) {
  smem::Bases bases;
  for (char letter : letters) bases.push_back(smem::base_code(letter));
  return bases;
}

std::vector<Case> make_cases(std::mt19937& random) {
  std::vector<Case> cases;

  // reference "A" and its short reads
  Case tiny;
  tiny.name = "tiny";
  tiny.reference = text("A");
  for (const char* read : {"AAT", "A", "T", "AT", "TA", "C", "G", "N", "", "AAAA", "TTTT", "ANT",
                           "CAT", "GATTACA", "NNA", "TNN", "ACGTN"})
    tiny.reads.push_back(text(read));
  for (int i = 0; i < 40; ++i) {
    smem::Bases read;
    for (int j = 0, size = int(random() % 12); j < size; ++j) read.push_back(uint8_t(random() % 5));
    tiny.reads.push_back(read);
  }
  tiny.spans.push_back({0, {{0, 1}, {1, 3}}});
  tiny.needs_sentinel_line = true;
  cases.push_back(tiny);

  // repeats and palindromes with every read shape
  Case repeats;
  repeats.name = "repeats";
  repeats.reference = make_reference(random, 6000);
  const smem::Bases& reference = repeats.reference;
  repeats.reads.push_back({});
  repeats.reads.push_back(make_read(random, reference, 1));
  repeats.reads.push_back(make_read(random, reference, 256));
  repeats.reads.push_back(smem::Bases(reference.begin(), reference.begin() + 256));
  repeats.reads.push_back(smem::Bases(reference.begin(), reference.begin() + 40));
  repeats.reads.push_back(smem::reverse_complement(smem::Bases(reference.end() - 200, reference.end())));
  repeats.reads.push_back(smem::Bases(256, 4));
  smem::Bases edges = make_read(random, reference, 100);
  edges.front() = 15;
  edges.back() = 4;
  repeats.reads.push_back(edges);
  for (int i = 0; i < 200; ++i)
    repeats.reads.push_back(make_read(random, reference, 1 + random() % 256));
  repeats.settings.hold_on_percent = 5;
  repeats.settings.urgent_hold_on_percent = 5;
  repeats.needs_sentinel_line = true;
  cases.push_back(repeats);

  // lines that fail their check
  Case failing;
  failing.name = "failing";
  failing.reference = make_reference(random, 40000);
  for (int i = 0; i < 120; ++i)
    failing.reads.push_back(make_read(random, failing.reference, 1 + random() % 120));
  const uint32_t lines = (2 * uint32_t(failing.reference.size()) >> 7) + 1;
  failing.bad_lines = {lines / 2 + 11};
  failing.settings.max_latency = 60;
  failing.needs_sentinel_line = false;
  failing.needs_failure = true;
  cases.push_back(failing);

  // long reads on a larger index under heavy back-pressure
  Case heavy;
  heavy.name = "heavy";
  heavy.reference = make_reference(random, 60000);
  for (int i = 0; i < 60; ++i) heavy.reads.push_back(make_read(random, heavy.reference, 256));
  for (int i = 0; i < 4; ++i)
    heavy.reads.push_back(smem::Bases(heavy.reference.begin() + 64 * i, heavy.reference.begin() + 64 * i + 256));
  heavy.settings.max_latency = 120;
  heavy.settings.hold_on_percent = 20;
  heavy.settings.hold_off_percent = 10;
  heavy.settings.urgent_hold_on_percent = 10;
  heavy.settings.ready_percent = 40;
  heavy.settings.foreign_percent = 30;
  heavy.needs_sentinel_line = true;
  cases.push_back(heavy);

  // mostly urgent contexts under long holds of either class
  Case priority;
  priority.name = "priority";
  priority.reference = heavy.reference;
  for (int i = 0; i < 40; ++i) priority.reads.push_back(make_read(random, heavy.reference, 64 + random() % 192));
  priority.settings.max_latency = 80;
  priority.settings.hold_on_percent = 4;
  priority.settings.urgent_hold_on_percent = 4;
  priority.settings.hold_off_percent = 2;
  priority.settings.urgent_change_percent = 5;
  priority.settings.urgent_draws = 12;
  priority.needs_passing = true;
  cases.push_back(priority);

  // reset with reads in flight
  Case interrupted;
  interrupted.name = "reset";
  interrupted.reference = repeats.reference;
  interrupted.reads.assign(repeats.reads.begin() + 8, repeats.reads.begin() + 68);
  for (smem::Bases& read : interrupted.reads)
    if (!read.empty()) read.front() = 4;
  interrupted.reset_cycle = 5000;
  interrupted.settings.hold_on_percent = 5;
  interrupted.settings.urgent_hold_on_percent = 5;
  cases.push_back(interrupted);

  return cases;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::fatalOnError(false);
  uint32_t seed = 1;
  for (int i = 1; i < argc; ++i)
    if (std::string(argv[i]).rfind("--seed=", 0) == 0) seed = uint32_t(std::strtoul(argv[i] + 7, nullptr, 0));
  std::printf("engine %d testbench, seed %u\n", kEngine, seed);

  std::mt19937 random(seed);
  Bench bench(seed);
  try {
    for (const Case& test : make_cases(random)) bench.run(test);
  } catch (const std::exception& problem) {
    std::printf("testbench error: %s\n", problem.what());
    std::printf("%d passed, %d failed\n", bench.passed(), bench.failed() + 1);
    return 1;
  }
  std::printf("%d passed, %d failed\n", bench.passed(), bench.failed());
  return bench.failed() == 0 ? 0 : 1;
}
