// Trace word decoding and gap accounting

#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

constexpr int kTraceSources = 12, kTraceGroups = 3;
constexpr uint16_t kRegTrigger0Value = 0x0012, kRegTrigger0Mask = 0x0013, kRegTrigger1Value = 0x0014,
                   kRegTrigger1Mask = 0x0015, kRegTriggerCount = 0x0016, kRegTriggerDepth = 0x0017;
constexpr uint32_t kTraceEnable = 1, kTraceTriggered = 2, kTraceArm = 4;
constexpr uint32_t kTracePreLimit = 4094;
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

// Trigger comparators see bits 35:4 of a word: the source in 31:28 and payload bits 31:4 below it.
inline uint32_t trigger_bits(const TraceWord& word) { return uint32_t(word.source & 15) << 28 | word.payload >> 4; }
inline bool trigger_match(const TraceWord& word, uint32_t value, uint32_t mask) {
  return ((trigger_bits(word) ^ value) & mask) == 0;
}

struct TriggerSettings {
  uint32_t value[2] = {0, 0};
  uint32_t mask[2] = {0, 0};
  uint32_t count = 0;
  uint32_t pre = 0, post = 0;
};

// Position of the trigger word among the words written since the capture was armed, -1 if none
long find_trigger(const std::vector<TraceWord>& written, const TriggerSettings& settings);

// Walk of one return source through the lines that its channel returned
struct ReturnWalk {
  bool aligned = false;
  size_t first = 0, end = 0;  // positions in the line list of the first word and after the last
  uint64_t words = 0, counted = 0;
  uint64_t pending = 0;        // losses counted after the last word
  bool saturated = false;
};

// Finds the first word of the source in the line list and follows every later word and gap
// count from there. A mismatch is an error. With align false the walk starts at position 0.
ReturnWalk walk_returns(const std::vector<TraceWord>& words, int source, const std::vector<uint32_t>& lines,
                        bool align, std::vector<std::string>& errors);

}  // namespace tb
