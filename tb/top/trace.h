// Trace word decoding and gap accounting

#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

constexpr int kTraceSources = 12, kTraceGroups = 3;
constexpr int kTraceEngine0 = 0, kTraceLookup = 4, kTraceFill = 5, kTraceRequestA = 6, kTraceReturnA = 7,
              kTraceRequestB = 8, kTraceReturnB = 9, kTraceHold = 10, kTraceLink = 11, kTraceMarker0 = 12;

struct TraceWord {
  uint64_t stamp;
  int source;
  uint32_t payload;
};

// Three link words a trace word: bits 31:0, 63:32, then 71:64 in the low byte.
std::vector<TraceWord> decode_trace(const std::vector<uint32_t>& link_words, std::vector<std::string>& errors);

// What the rest of the bench knows about each source over the capture
struct TraceExpectation {
  // events offered, -1 when unknown
  int64_t events[kTraceSources];
  // an upper bound on events offered, -1 when unknown
  int64_t at_most[kTraceSources];
  // events of the four engines together
  int64_t engine_events = -1;
  // line-number fields of the lines each channel returned, in order (sources 7 and 9)
  std::vector<uint32_t> returns[2];
  bool returns_known = false;
  // cycles in which the trace lost an event (TRACE_DROPS)
  int64_t drop_cycles = -1;
  uint64_t window_cycles = 0;

  TraceExpectation() {
    for (int source = 0; source < kTraceSources; ++source) events[source] = at_most[source] = -1;
  }
};

struct TraceTally {
  uint64_t words[kTraceSources] = {};
  uint64_t counted[kTraceSources] = {};
  bool saturated[kTraceSources] = {};
  uint64_t markers = 0;
};

// Checks the layout, the stamps and the accounting of every source. Errors are appended.
TraceTally check_trace(const std::vector<TraceWord>& words, const TraceExpectation& expected,
                       std::vector<std::string>& errors);

const char* trace_source_name(int source);

}  // namespace tb
