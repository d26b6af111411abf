// Trace word decoding and gap accounting

#include "trace.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace tb {

namespace {

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...) {
  char text[300];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

// payload bits that the layout of each source leaves zero
uint32_t zero_bits(int source) {
  if (source < kTraceLookup) return 0x06000000u;
  if (source == kTraceRequestA || source == kTraceRequestB) return 0x0000000Eu;
  if (source == kTraceReturnA || source == kTraceReturnB) return 0x0000000Fu;
  if (source == kTraceHold || source == kTraceLink) return 0xFFFFFF0Fu;
  return 0;
}

// Whether word i of a return source can sit at position `at` of its channel's lines, with the
// next `depth` words of the source following through their gap counts. A line comes back many
// times, so after a saturated count the first place of the line alone can be the wrong one. The
// look ends at the next saturated count.
bool fits(const std::vector<TraceWord>& words, size_t i, int source, const std::vector<uint32_t>& lines, size_t at,
          int depth) {
  const int marker = kTraceMarker0 + source / 4;
  const int shift = 8 * (source % 4);
  if (at >= lines.size() || (lines[at] & 0xFFFFF) != (words[i].payload >> 4 & 0xFFFFF)) return false;
  size_t position = at + 1;
  for (size_t j = i + 1; j < words.size() && depth > 0; ++j) {
    if (words[j].source == marker) {
      const uint32_t count = words[j].payload >> shift & 0xFF;
      if (count == 255) return true;
      position += count;
      continue;
    }
    if (words[j].source != source) continue;
    if (position >= lines.size() || (lines[position] & 0xFFFFF) != (words[j].payload >> 4 & 0xFFFFF)) return false;
    ++position;
    --depth;
  }
  return true;
}

constexpr int kLookAhead = 16;

}  // namespace

const char* trace_source_name(int source) {
  static const char* const names[16] = {"engine 0",  "engine 1", "engine 2", "engine 3", "lookup",  "fill",
                                        "request A", "return A", "request B", "return B", "hold",    "link",
                                        "marker 0",  "marker 1", "marker 2", "source 15"};
  return names[source & 15];
}

std::vector<TraceWord> decode_trace(const std::vector<uint32_t>& link_words, std::vector<std::string>& errors) {
  std::vector<TraceWord> words;
  if (link_words.size() % 3)
    errors.push_back(format("%zu trace link words, not whole trace words", link_words.size()));
  for (size_t i = 0; i + 3 <= link_words.size(); i += 3) {
    const uint32_t low = link_words[i], middle = link_words[i + 1], high = link_words[i + 2];
    if (high >> 8)
      errors.push_back(format("trace word %zu: third link word 0x%08x has bits above 7 set", i / 3, high));
    words.push_back({uint64_t(middle >> 4) | uint64_t(high & 0xFF) << 28, int(middle & 15), low});
  }
  return words;
}

TraceTally check_trace(const std::vector<TraceWord>& words, const TraceExpectation& expected,
                       std::vector<std::string>& errors) {
  TraceTally tally;
  bool seen[kTraceSources] = {};
  uint64_t last_stamp[kTraceSources] = {};
  // losses reported since the source's last word, and whether one of those counts saturated
  uint64_t reported[kTraceSources] = {};
  bool saturated_since[kTraceSources] = {};
  size_t next_return[2] = {0, 0};
  bool return_order_broken[2] = {false, false};
  uint64_t first_stamp = UINT64_MAX, last_any = 0;

  for (size_t i = 0; i < words.size(); ++i) {
    const TraceWord& word = words[i];
    first_stamp = std::min(first_stamp, word.stamp);
    last_any = std::max(last_any, word.stamp);

    // source words
    if (word.source < kTraceSources) {
      const int source = word.source;
      if (seen[source] && word.stamp <= last_stamp[source])
        errors.push_back(format("trace word %zu: %s stamp %llu after its word stamped %llu", i,
                                trace_source_name(source), (unsigned long long)word.stamp,
                                (unsigned long long)last_stamp[source]));
      if (word.payload & zero_bits(source))
        errors.push_back(format("trace word %zu: %s payload 0x%08x sets bits the layout leaves zero", i,
                                trace_source_name(source), word.payload));
      if (source < kTraceLookup && (word.payload >> 28) > 11)
        errors.push_back(format("trace word %zu: %s names context %u", i, trace_source_name(source),
                                word.payload >> 28));

      // Returns come back in bus order, so each word must be the line the gap counts put there.
      if (expected.returns_known && (source == kTraceReturnA || source == kTraceReturnB) &&
          !return_order_broken[source == kTraceReturnB]) {
        const int channel = source == kTraceReturnB;
        const std::vector<uint32_t>& lines = expected.returns[channel];
        const uint32_t line = word.payload >> 4 & 0xFFFFF;
        size_t position = next_return[channel] + reported[source];
        if (saturated_since[source])
          while (position < lines.size() && !fits(words, i, source, lines, position, kLookAhead)) ++position;
        if (position >= lines.size() || (lines[position] & 0xFFFFF) != line) {
          errors.push_back(format("trace word %zu: %s line %u, but the channel returned %s there", i,
                                  trace_source_name(source), line,
                                  position < lines.size() ? std::to_string(lines[position] & 0xFFFFF).c_str()
                                                          : "nothing"));
          return_order_broken[channel] = true;
        }
        next_return[channel] = position + 1;
      }
      seen[source] = true;
      last_stamp[source] = word.stamp;
      reported[source] = 0;
      saturated_since[source] = false;
      ++tally.words[source];
      continue;
    }

    // gap markers
    if (word.source < kTraceMarker0 + kTraceGroups) {
      ++tally.markers;
      if (word.payload == 0) errors.push_back(format("trace word %zu: gap marker with no count", i));
      for (int k = 0; k < 4; ++k) {
        const int source = 4 * (word.source - kTraceMarker0) + k;
        const uint32_t count = word.payload >> (8 * k) & 0xFF;
        if (!count) continue;
        if (seen[source] && word.stamp <= last_stamp[source])
          errors.push_back(format("trace word %zu: marker stamped %llu counts %u losses of %s, whose last word is "
                                  "stamped %llu",
                                  i, (unsigned long long)word.stamp, count, trace_source_name(source),
                                  (unsigned long long)last_stamp[source]));
        tally.counted[source] += count;
        reported[source] += count;
        if (count == 255) tally.saturated[source] = saturated_since[source] = true;
      }
      continue;
    }
    errors.push_back(format("trace word %zu: source 15, which is never written", i));
  }

  // totals against the bench
  if (expected.engine_events >= 0) {
    uint64_t total = 0;
    bool saturated = false;
    for (int source = kTraceEngine0; source < kTraceEngine0 + 4; ++source) {
      total += tally.words[source] + tally.counted[source];
      saturated = saturated || tally.saturated[source];
    }
    if (saturated ? total > uint64_t(expected.engine_events) : total != uint64_t(expected.engine_events))
      errors.push_back(format("engines: %llu words and counted losses, but %lld steps", (unsigned long long)total,
                              (long long)expected.engine_events));
  }
  bool any_saturated = false;
  uint64_t counted = 0;
  for (int source = 0; source < kTraceSources; ++source) {
    const uint64_t total = tally.words[source] + tally.counted[source];
    const bool saturated = tally.saturated[source];
    any_saturated = any_saturated || saturated;
    counted += tally.counted[source];
    const int64_t events = expected.events[source];
    if (events >= 0 && (saturated ? total > uint64_t(events) : total != uint64_t(events)))
      errors.push_back(format("%s: %llu words and %llu counted losses, but %lld events%s", trace_source_name(source),
                              (unsigned long long)tally.words[source], (unsigned long long)tally.counted[source],
                              (long long)events, saturated ? " (a count saturated)" : ""));
    if (expected.at_most[source] >= 0 && total > uint64_t(expected.at_most[source]))
      errors.push_back(format("%s: %llu words and %llu counted losses, more than the %lld events possible",
                              trace_source_name(source), (unsigned long long)tally.words[source],
                              (unsigned long long)tally.counted[source], (long long)expected.at_most[source]));
  }
  if (expected.returns_known)
    for (int channel = 0; channel < 2; ++channel) {
      const int source = channel ? kTraceReturnB : kTraceReturnA;
      if (return_order_broken[channel]) continue;
      const uint64_t left = expected.returns[channel].size() - std::min(next_return[channel], expected.returns[channel].size());
      if (saturated_since[source] ? left < reported[source] : left != reported[source])
        errors.push_back(format("%s: %llu lines after its last word, gap markers count %llu",
                                trace_source_name(source), (unsigned long long)left,
                                (unsigned long long)reported[source]));
    }
  if (expected.drop_cycles >= 0) {
    if ((expected.drop_cycles == 0) != (counted == 0))
      errors.push_back(format("TRACE_DROPS grew by %lld, but the gap markers count %llu losses",
                              (long long)expected.drop_cycles, (unsigned long long)counted));
    else if (!any_saturated && uint64_t(expected.drop_cycles) > counted)
      errors.push_back(format("TRACE_DROPS grew by %lld, more than the %llu losses counted",
                              (long long)expected.drop_cycles, (unsigned long long)counted));
  }
  if (expected.window_cycles && !words.empty() && last_any - first_stamp > expected.window_cycles)
    errors.push_back(format("trace stamps span %llu cycles, longer than the %llu-cycle capture",
                            (unsigned long long)(last_any - first_stamp),
                            (unsigned long long)expected.window_cycles));
  return tally;
}

long find_trigger(const std::vector<TraceWord>& written, const TriggerSettings& settings) {
  bool second = settings.count == 0;
  uint64_t matches = 0;
  for (size_t i = 0; i < written.size(); ++i) {
    const TraceWord& word = written[i];
    if (second) {
      if (trigger_match(word, settings.value[1], settings.mask[1])) return long(i);
    } else if (trigger_match(word, settings.value[0], settings.mask[0]) && ++matches == settings.count) {
      second = true;
    }
  }
  return -1;
}

ReturnWalk walk_returns(const std::vector<TraceWord>& words, int source, const std::vector<uint32_t>& lines,
                        bool align, std::vector<std::string>& errors) {
  const int marker = kTraceMarker0 + source / 4;
  const int shift = 8 * (source % 4);
  size_t first_word = 0;
  while (first_word < words.size() && words[first_word].source != source) ++first_word;

  // follow the words and counts from position start, the first word landing there when aligning
  auto attempt = [&](size_t start, std::vector<std::string>* report) {
    ReturnWalk walk;
    walk.aligned = true;
    walk.first = start;
    size_t position = start;
    bool started = !align;
    for (size_t i = align ? first_word : 0; i < words.size(); ++i) {
      const TraceWord& word = words[i];
      if (word.source == marker && started) {
        const uint32_t count = word.payload >> shift & 0xFF;
        walk.pending += count;
        walk.counted += count;
        walk.saturated = walk.saturated || count == 255;
        continue;
      }
      if (word.source != source) continue;
      const uint32_t line = word.payload >> 4 & 0xFFFFF;
      size_t at = started ? position + walk.pending : start;
      if (started && walk.saturated)
        while (at < lines.size() && !fits(words, i, source, lines, at, kLookAhead)) ++at;
      if (at >= lines.size() || (lines[at] & 0xFFFFF) != line) {
        if (report)
          report->push_back(format("trace word %zu: %s line %u, but the channel returned %s there", i,
                                   trace_source_name(source), line,
                                   at < lines.size() ? std::to_string(lines[at] & 0xFFFFF).c_str() : "nothing"));
        walk.aligned = false;
        return walk;
      }
      if (!started) walk.first = at;
      started = true;
      position = at + 1;
      walk.pending = 0;
      walk.saturated = false;
      ++walk.words;
    }
    walk.end = position;
    return walk;
  };

  if (!align) return attempt(0, &errors);
  if (first_word == words.size()) {
    ReturnWalk walk;
    walk.aligned = true;
    return walk;
  }

  // Lines repeat, so every place of the first line is tried and the first whole walk is taken.
  const uint32_t line = words[first_word].payload >> 4 & 0xFFFFF;
  long candidate = -1;
  for (size_t at = 0; at < lines.size(); ++at) {
    if ((lines[at] & 0xFFFFF) != line) continue;
    if (candidate < 0) candidate = long(at);
    const ReturnWalk walk = attempt(at, nullptr);
    if (walk.aligned) return walk;
  }
  if (candidate < 0) {
    errors.push_back(format("%s: first word names line %u, which the channel never returned",
                            trace_source_name(source), line));
    return ReturnWalk();
  }
  return attempt(size_t(candidate), &errors);
}

}  // namespace tb
