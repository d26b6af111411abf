// Interval check over a suffix array

#include <divsufsort.h>

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

namespace {

[[noreturn]] void fail(const std::string& message) {
  std::fprintf(stderr, "check_intervals: %s\n", message.c_str());
  std::exit(2);
}

std::string reverse_complement(const std::string& sequence) {
  std::string result(sequence.rbegin(), sequence.rend());
  for (char& base : result) {
    switch (base) {
      case 'A': base = 'T'; break;
      case 'C': base = 'G'; break;
      case 'G': base = 'C'; break;
      case 'T': base = 'A'; break;
      default: fail(std::string("base ") + base + " in a match");
    }
  }
  return result;
}

std::string read_reference(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot open " + path);
  std::string line, sequence;
  int headers = 0;
  while (std::getline(input, line)) {
    if (!line.empty() && line[0] == '>') {
      ++headers;
      continue;
    }
    for (char symbol : line) {
      symbol = char(std::toupper(static_cast<unsigned char>(symbol)));
      if (symbol == 'A' || symbol == 'C' || symbol == 'G' || symbol == 'T') sequence += symbol;
      else if (!std::isspace(static_cast<unsigned char>(symbol))) fail(path + ": base " + symbol);
    }
  }
  if (headers != 1 || sequence.empty()) fail(path + ": expected one reference sequence");
  return sequence;
}

std::vector<std::string> read_fastq(const std::string& path) {
  std::ifstream input(path);
  if (!input) fail("cannot open " + path);
  std::vector<std::string> reads;
  std::string header, sequence, plus, quality;
  while (std::getline(input, header)) {
    if (!std::getline(input, sequence) || !std::getline(input, plus) || !std::getline(input, quality) ||
        header.empty() || header[0] != '@' || plus.empty() || plus[0] != '+')
      fail(path + ": bad FASTQ record " + std::to_string(reads.size()));
    for (char& symbol : sequence) symbol = char(std::toupper(static_cast<unsigned char>(symbol)));
    reads.push_back(sequence);
  }
  return reads;
}

struct Index {
  std::string text;
  std::vector<saidx_t> order;

  // Compare a suffix with a pattern over the pattern's length, a shorter suffix ranking first
  int compare(saidx_t suffix, const std::string& pattern) const {
    const size_t available = text.size() - size_t(suffix);
    const size_t length = std::min(available, pattern.size());
    const int result = std::memcmp(text.data() + suffix, pattern.data(), length);
    if (result != 0) return result;
    return available < pattern.size() ? -1 : 0;
  }

  long rank(const std::string& pattern) const {
    auto found = std::lower_bound(order.begin(), order.end(), pattern,
                                  [&](saidx_t suffix, const std::string& key) { return compare(suffix, key) < 0; });
    return long(found - order.begin());
  }

  long after(const std::string& pattern) const {
    auto found = std::upper_bound(order.begin(), order.end(), pattern,
                                  [&](const std::string& key, saidx_t suffix) { return compare(suffix, key) > 0; });
    return long(found - order.begin());
  }
};

}  // namespace

int main(int argc, char** argv) {
  if (argc < 4 || argc > 5 || (argc == 5 && std::string(argv[4]) != "--plant"))
    fail("usage: check_intervals REF.fa READS.fq MODEL_TEXT [--plant]");
  const bool plant = argc == 5;

  // Sort the suffixes of the reference, its reverse complement and the sentinel
  const std::string reference = read_reference(argv[1]);
  Index index;
  index.text = reference + reverse_complement(reference) + "$";
  index.order.resize(index.text.size());
  if (index.text.size() > size_t(0x7FFFFFFF)) fail("reference too long for 32-bit suffix positions");
  std::printf("check_intervals: sorting %zu suffixes\n", index.text.size());
  std::fflush(stdout);
  if (divsufsort(reinterpret_cast<const sauchar_t*>(index.text.data()), index.order.data(),
                 saidx_t(index.text.size())) != 0)
    fail("divsufsort failed");
  const std::vector<std::string> reads = read_fastq(argv[2]);

  // Check k, l and s of every match of the model's text output
  std::ifstream records(argv[3]);
  if (!records) fail(std::string("cannot open ") + argv[3]);
  std::string line;
  long read_number = -1, matches = 0, disagreements = 0, line_number = 0;
  while (std::getline(records, line)) {
    ++line_number;
    std::istringstream fields(line);
    std::string kind;
    if (!(fields >> kind)) continue;
    std::vector<long long> values;
    std::string value;
    while (fields >> value) values.push_back(std::strtoll(value.c_str(), nullptr, 0));
    if (kind == "R" && values.size() == 4) {
      read_number = long(values[0]);
      if (read_number < 0 || size_t(read_number) >= reads.size())
        fail("line " + std::to_string(line_number) + ": read " + std::to_string(read_number) + " not in the reads");
    } else if (kind == "M" && values.size() == 5 && read_number >= 0) {
      const long long start = values[0], end = values[1];
      long long k = values[2];
      const long long l = values[3], count = values[4];
      const std::string& read = reads[size_t(read_number)];
      if (start < 0 || end <= start || size_t(end) > read.size())
        fail("line " + std::to_string(line_number) + ": match outside its read");
      if (plant && matches == 0) ++k;
      const std::string pattern = read.substr(size_t(start), size_t(end - start));
      const long rank = index.rank(pattern);
      const long occurrences = index.after(pattern) - rank;
      const long reverse = index.rank(reverse_complement(pattern));
      ++matches;
      if (rank != k || reverse != l || occurrences != count) {
        if (++disagreements <= 10)
          std::printf("read %ld match %lld..%lld: model k %lld l %lld s %lld, suffix array %ld %ld %ld\n",
                      read_number, start, end, k, l, count, rank, reverse, occurrences);
      }
    } else {
      fail("line " + std::to_string(line_number) + ": unparsed: " + line);
    }
  }
  if (matches == 0) fail("no match in the model's output");
  std::printf("check_intervals: %zu reads, %ld matches, k, l and s against the suffix array: %ld disagreements\n",
              reads.size(), matches, disagreements);
  return disagreements == 0 ? 0 : 1;
}
