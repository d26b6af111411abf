// SMEM search over checkpoint lines

#include <algorithm>

#include "smem_model.h"

namespace smem {

namespace {

constexpr uint64_t kPairLow = 0x5555555555555555ull;

// count offsets 0..offset of a line that hold base
uint32_t symbol_count(const Line& line, int offset, int base) {
  const uint64_t pattern = kPairLow * uint64_t(base);
  uint32_t total = 0;
  for (int w = 0; w <= offset / 32; ++w) {
    const uint64_t difference = line.word[2 + w] ^ pattern;
    uint64_t equal = ~(difference | (difference >> 1)) & kPairLow;
    if (w == offset / 32 && offset % 32 != 31)
      equal &= (1ull << (2 * (offset % 32 + 1))) - 1;
    total += static_cast<uint32_t>(__builtin_popcountll(equal));
  }
  return total;
}

}  // namespace

SearchStats& SearchStats::operator+=(const SearchStats& other) {
  reads += other.reads;
  failed_reads += other.failed_reads;
  calls += other.calls;
  steps += other.steps;
  one_line_steps += other.one_line_steps;
  two_line_steps += other.two_line_steps;
  line_requests += other.line_requests;
  smems += other.smems;
  return *this;
}

PlainOcc::PlainOcc(const std::vector<uint8_t>& bwt) : bwt_(bwt) {
  std::array<uint32_t, 4> counts{};
  samples_.reserve(bwt.size() / kSpacing + 1);
  for (size_t row = 0; row < bwt.size(); ++row) {
    if (row % kSpacing == 0) samples_.push_back(counts);
    if (bwt[row] < 4) ++counts[bwt[row]];
  }
}

uint32_t PlainOcc::operator()(int base, int64_t row) const {
  if (row < 0) return 0;
  if (row >= int64_t(bwt_.size())) throw Error("plain occ past the BWT");
  const int64_t first = row / kSpacing * kSpacing;
  uint32_t total = samples_[first / kSpacing][base];
  for (int64_t r = first; r <= row; ++r)
    total += bwt_[r] == base;
  return total;
}

Searcher::Searcher(const IndexRegisters& registers, const std::vector<Line>& lines,
                   SearchOptions options)
    : registers_(registers), lines_(lines), options_(std::move(options)),
      line_state_(lines.size(), 0) {
  const uint32_t n = registers.bwt_length;
  if (n == 0 || n > 2 * kReferenceMax || n % 2 != 0)
    throw Error("BWT length " + std::to_string(n) + " is not an index size");
  if (registers.lines != (n >> 7) + 1)
    throw Error("LINES is " + std::to_string(registers.lines) + ", BWT length needs " +
                std::to_string((n >> 7) + 1));
  if (lines.size() != registers.lines)
    throw Error("image has " + std::to_string(lines.size()) + " lines, LINES is " +
                std::to_string(registers.lines));
  if (registers.sentinel == 0 || registers.sentinel > n)
    throw Error("sentinel row " + std::to_string(registers.sentinel) + " is outside the BWT");
  for (int base = 1; base < 4; ++base)
    if (registers.count[base] < registers.count[base - 1] || registers.count[base] > n)
      throw Error("count array is not ascending within the BWT length");
  if (options_.reference_bwt) {
    if (options_.reference_bwt->size() != size_t(n) + 1)
      throw Error("reference BWT does not match the BWT length");
    plain_occ_ = std::make_unique<PlainOcc>(*options_.reference_bwt);
  }
}

BiInterval Searcher::start_interval(int base) const {
  const std::array<uint32_t, 5> count = {registers_.count[0], registers_.count[1],
                                         registers_.count[2], registers_.count[3],
                                         registers_.bwt_length};
  BiInterval interval;
  interval.k = count[base] + 1;
  interval.l = count[3 - base] + 1;
  interval.s = count[base + 1] - count[base];
  return interval;
}

std::array<uint32_t, 4> Searcher::ranks(uint32_t row) const {
  const Line& line = lines_.at(row >> 7);
  const int offset = static_cast<int>(row & 127);
  std::array<uint32_t, 4> rank;
  for (int base = 0; base < 4; ++base)
    rank[base] = line.count(base) + symbol_count(line, offset, base);

  // drop the sentinel slot
  const uint32_t sentinel = registers_.sentinel;
  if ((sentinel >> 7) == (row >> 7) && row >= sentinel) --rank[0];

  if (plain_occ_) {
    for (int base = 0; base < 4; ++base) {
      const uint32_t expected = (*plain_occ_)(base, row);
      if (rank[base] != expected)
        throw Error("rank of " + std::string(1, base_letter(base)) + " at row " +
                    std::to_string(row) + " is " + std::to_string(rank[base]) +
                    " from its line but " + std::to_string(expected) + " from the BWT");
    }
  }
  return rank;
}

bool Searcher::fetch(uint32_t line_number) {
  ++current_.line_requests;
  uint8_t& state = line_state_[line_number];
  if (state == 0) {
    const bool pass = options_.bad_lines.count(line_number) == 0 &&
                      line_passes(lines_[line_number], line_number, registers_.load_number);
    state = pass ? 1 : 2;
  }
  return state == 1;
}

bool Searcher::extend(const BiInterval& interval, int base, BiInterval& result) {
  const uint32_t n = registers_.bwt_length;
  const uint32_t sentinel = registers_.sentinel;
  const int64_t low_row = int64_t(interval.k) - 1;
  const int64_t high_row = int64_t(interval.k) + interval.s - 1;
  if (low_row < 0 || high_row > int64_t(n))
    throw Error("extension of (" + std::to_string(interval.k) + ", " +
                std::to_string(interval.l) + ", " + std::to_string(interval.s) +
                ") reads outside the BWT");

  // request one or two lines
  const uint32_t low_line = static_cast<uint32_t>(low_row >> 7);
  const uint32_t high_line = static_cast<uint32_t>(high_row >> 7);
  ++current_.steps;
  if (low_line == high_line) ++current_.one_line_steps;
  else ++current_.two_line_steps;
  const bool low_ok = fetch(low_line);
  const bool high_ok = low_line == high_line || fetch(high_line);
  if (!low_ok || !high_ok) return false;

  // rank both rows
  const std::array<uint32_t, 4> tk = ranks(static_cast<uint32_t>(low_row));
  const std::array<uint32_t, 4> tl = ranks(static_cast<uint32_t>(high_row));
  std::array<uint32_t, 4> k, l, s;
  for (int b = 0; b < 4; ++b) {
    k[b] = registers_.count[b] + 1 + tk[b];
    s[b] = tl[b] - tk[b];
  }

  // chain the other bound
  const bool holds_sentinel = interval.k <= sentinel && int64_t(sentinel) <= high_row;
  l[3] = interval.l + (holds_sentinel ? 1 : 0);
  l[2] = l[3] + s[3];
  l[1] = l[2] + s[2];
  l[0] = l[1] + s[1];

  result = {k[base], l[base], s[base]};
  return true;
}

bool Searcher::backward_extend(const BiInterval& interval, int base, BiInterval& result) {
  return extend(interval, base, result);
}

bool Searcher::forward_extend(const BiInterval& interval, int base, BiInterval& result) {
  BiInterval swapped;
  if (!extend({interval.l, interval.k, interval.s}, 3 - base, swapped)) return false;
  result = {swapped.l, swapped.k, swapped.s};
  return true;
}

bool Searcher::call(const Bases& read, int x, std::vector<Match>& found, int& next) {
  struct Entry {
    BiInterval interval;
    int end;
  };
  const int length = static_cast<int>(read.size());
  std::vector<Entry> list, kept;
  std::vector<Match> call_matches;
  ++current_.calls;

  // extend forward
  // A base absent from the text starts at size 0, which never changes, so the
  // interval is pushed only at the end or at an ambiguous base, as in BWA.
  Entry current{start_interval(read[x]), x + 1};
  int i = x + 1;
  for (; i < length; ++i) {
    if (read[i] > 3) {
      list.push_back(current);
      break;
    }
    BiInterval extended;
    if (!forward_extend(current.interval, read[i], extended)) return false;
    if (extended.s != current.interval.s) {
      list.push_back(current);
      if (extended.s == 0) break;
    }
    current = {extended, i + 1};
  }
  if (i == length) list.push_back(current);
  next = list.back().end;

  // extend backward, longest first
  std::reverse(list.begin(), list.end());
  for (i = x - 1; i >= -1; --i) {
    // check the interval store bound
    if (list.size() + found.size() + call_matches.size() > read.size())
      throw Error("interval store overflows the read length");
    const int base = (i < 0 || read[i] > 3) ? -1 : read[i];
    kept.clear();
    for (const Entry& entry : list) {
      BiInterval extended;
      if (base >= 0 && !backward_extend(entry.interval, base, extended)) return false;
      if (base < 0 || extended.s == 0) {
        const bool longer_kept = !kept.empty();
        const bool contained = !call_matches.empty() && i + 1 >= int(call_matches.back().start);
        if (!longer_kept && !contained) {
          const BiInterval& hit = entry.interval;
          call_matches.push_back({hit.k, hit.l, hit.s, uint32_t(i + 1), uint32_t(entry.end)});
        }
      } else if (kept.empty() || extended.s != kept.back().interval.s) {
        kept.push_back({extended, entry.end});
      }
    }
    if (kept.empty()) break;
    list.swap(kept);
  }

  // report in ascending start
  found.insert(found.end(), call_matches.rbegin(), call_matches.rend());
  return true;
}

ReadRecord Searcher::search(uint32_t read_number, const Bases& read, SearchStats* stats) {
  if (read.size() > size_t(kReadMax))
    throw Error("read " + std::to_string(read_number) + " has " + std::to_string(read.size()) +
                " bases, more than " + std::to_string(kReadMax));
  for (uint8_t base : read)
    if (base > 15) throw Error("read " + std::to_string(read_number) + " holds a code over 15");

  ReadRecord record;
  record.read_number = read_number;
  record.length = static_cast<uint32_t>(read.size());
  current_ = SearchStats();
  current_.reads = 1;

  // call from each start position
  const int length = static_cast<int>(read.size());
  int x = 0;
  while (x < length) {
    if (read[x] > 3) {
      ++x;
      continue;
    }
    int next = x + 1;
    if (!call(read, x, record.matches, next)) {
      record.line_failure = true;
      record.matches.clear();
      current_.failed_reads = 1;
      break;
    }
    x = next;
  }

  current_.smems = record.matches.size();
  if (stats) *stats += current_;
  return record;
}

}  // namespace smem
