// Shared parts of the top-level cases

#pragma once

#include <map>
#include <string>
#include <vector>

#include "bench.h"
#include "tests.h"

namespace tb {

constexpr uint64_t kMicro = 1000 * kFemtoPerNano;
constexpr uint64_t kMilli = 1000 * kMicro;

struct CaseFiles {
  TestIndex index;
  std::vector<smem::Bases> reads;
};

CaseFiles load_case(const RunOptions& run, const std::string& name, uint32_t load_number);
void plant(Bench& bench, const std::string& fault);
BenchOptions bench_options(const RunOptions& run);
std::vector<TestRead> slice(const std::vector<TestRead>& reads, size_t first, size_t count);
size_t queue(Session& session, Bench& bench, const std::vector<TestRead>& reads);
bool cut_downstream(Bench& bench, Session& session, uint8_t type);
bool cut_upstream(Bench& bench, Session& session, uint8_t type);
bool check(Session& session, bool condition, const std::string& what);
bool wait_idle(Session& session, Bench& bench);
bool read_counters(Session& session, std::vector<uint32_t>& values);
std::map<uint32_t, int> line_uses(const TestIndex& test_index, const std::vector<smem::Bases>& reads);
uint32_t busiest_line(const TestIndex& test_index, const std::vector<smem::Bases>& reads);

// A case file adds its cases with a static CaseRegistration each
std::vector<TestCase>& registered_cases();
struct CaseRegistration {
  explicit CaseRegistration(TestCase test_case);
};

}  // namespace tb
