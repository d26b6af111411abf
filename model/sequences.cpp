// Reference and read files

#include <fstream>
#include <sstream>

#include "smem_model.h"

namespace smem {

namespace {

std::string slurp(const std::string& path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) throw Error("cannot read " + path);
  std::ostringstream content;
  content << file.rdbuf();
  return content.str();
}

bool is_space(char c) { return c == ' ' || c == '\t' || c == '\r'; }

std::string read_name(const std::string& header) {
  size_t end = 1;
  while (end < header.size() && !is_space(header[end])) ++end;
  return header.substr(1, end - 1);
}

class LineReader {
 public:
  explicit LineReader(const std::string& text) : text_(text) {}

  bool next(std::string& line) {
    if (position_ >= text_.size()) return false;
    size_t end = text_.find('\n', position_);
    if (end == std::string::npos) end = text_.size();
    line.assign(text_, position_, end - position_);
    while (!line.empty() && is_space(line.back())) line.pop_back();
    position_ = end + 1;
    ++number_;
    return true;
  }

  int number() const { return number_; }

 private:
  const std::string& text_;
  size_t position_ = 0;
  int number_ = 0;
};

void append_read_bases(Bases& bases, const std::string& line) {
  for (char c : line)
    if (!is_space(c)) bases.push_back(base_code(c));
}

void check_read_length(const NamedRead& read, size_t index) {
  if (read.bases.size() > size_t(kReadMax))
    throw Error("read " + std::to_string(index) + " (" + read.name + ") has " +
                std::to_string(read.bases.size()) + " bases, more than " +
                std::to_string(kReadMax));
}

}  // namespace

uint8_t base_code(char base) {
  switch (base) {
    case 'A': case 'a': return 0;
    case 'C': case 'c': return 1;
    case 'G': case 'g': return 2;
    case 'T': case 't': return 3;
    default: return 4;
  }
}

char base_letter(uint8_t code) {
  static const char kLetters[] = "ACGT";
  return code < 4 ? kLetters[code] : 'N';
}

Bases read_reference(const std::string& path) {
  const std::string text = slurp(path);
  if (text.empty() || text[0] != '>')
    throw Error(path + " is not a FASTA file (it must begin with '>')");

  // concatenate records as BWA does
  Bases reference;
  LineReader reader(text);
  std::string line;
  while (reader.next(line)) {
    if (!line.empty() && line[0] == '>') continue;
    for (char c : line) {
      if (is_space(c)) continue;
      const uint8_t code = base_code(c);
      if (code > 3)
        throw Error(path + " line " + std::to_string(reader.number()) + ": '" +
                    std::string(1, c) + "' is not A, C, G or T");
      reference.push_back(code);
    }
    if (reference.size() > kReferenceMax)
      throw Error(path + " holds more than " + std::to_string(kReferenceMax) + " bases");
  }
  if (reference.empty())
    throw Error(path + " holds no bases");
  return reference;
}

std::vector<NamedRead> read_reads(const std::string& path) {
  const std::string text = slurp(path);
  std::vector<NamedRead> reads;
  if (text.empty()) return reads;
  if (text[0] != '>' && text[0] != '@')
    throw Error(path + " is neither FASTA nor FASTQ (it must begin with '>' or '@')");
  const bool fastq = text[0] == '@';

  LineReader reader(text);
  std::string line;

  // parse FASTA records
  if (!fastq) {
    while (reader.next(line)) {
      if (!line.empty() && line[0] == '>') {
        if (!reads.empty()) check_read_length(reads.back(), reads.size() - 1);
        reads.push_back({read_name(line), {}});
      } else {
        append_read_bases(reads.back().bases, line);
      }
    }
    if (!reads.empty()) check_read_length(reads.back(), reads.size() - 1);
    return reads;
  }

  // parse FASTQ records
  while (reader.next(line)) {
    if (line.empty()) continue;
    if (line[0] != '@')
      throw Error(path + " line " + std::to_string(reader.number()) + ": expected '@'");
    NamedRead read{read_name(line), {}};
    bool separator = false;
    while (reader.next(line)) {
      if (!line.empty() && line[0] == '+') {
        separator = true;
        break;
      }
      append_read_bases(read.bases, line);
    }
    if (!separator)
      throw Error(path + ": read " + read.name + " has no '+' line");
    size_t quality = 0;
    while (quality < read.bases.size()) {
      if (!reader.next(line))
        throw Error(path + ": read " + read.name + " has a short quality string");
      quality += line.size();
    }
    if (quality != read.bases.size())
      throw Error(path + " line " + std::to_string(reader.number()) + ": quality length of " +
                  read.name + " differs from its sequence");
    reads.push_back(std::move(read));
    check_read_length(reads.back(), reads.size() - 1);
  }
  return reads;
}

}  // namespace smem
