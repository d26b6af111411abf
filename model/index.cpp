// Index build and index files

#include <divsufsort.h>

#include <cctype>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>

#include "smem_model.h"

namespace smem {

namespace {

void report(const Progress& progress, const std::string& message) {
  if (progress) progress(message);
}

}  // namespace

Bases reverse_complement(const Bases& sequence) {
  Bases result(sequence.rbegin(), sequence.rend());
  for (auto& base : result)
    if (base < 4) base = 3 - base;
  return result;
}

Index build_index(const Bases& reference, uint32_t load_number, const Progress& progress) {
  if (reference.empty())
    throw Error("reference is empty");
  if (reference.size() > kReferenceMax)
    throw Error("reference has " + std::to_string(reference.size()) + " bases, more than " +
                std::to_string(kReferenceMax));
  for (size_t i = 0; i < reference.size(); ++i)
    if (reference[i] > 3)
      throw Error("reference base " + std::to_string(i) + " is not A, C, G or T");

  // append the reverse complement
  const uint32_t length = static_cast<uint32_t>(reference.size());
  const uint32_t n = 2 * length;
  std::vector<uint8_t> text(reference.begin(), reference.end());
  Bases complement = reverse_complement(reference);
  text.insert(text.end(), complement.begin(), complement.end());
  Bases().swap(complement);

  // sort suffixes
  report(progress, "sorting " + std::to_string(n) + " suffixes");
  std::vector<saidx_t> suffixes(n);
  if (divsufsort(text.data(), suffixes.data(), static_cast<saidx_t>(n)) != 0)
    throw Error("suffix sort failed");

  // form the BWT, empty suffix in row 0
  report(progress, "forming the BWT");
  Index index;
  index.bwt.resize(size_t(n) + 1);
  index.bwt[0] = text[n - 1];
  uint32_t sentinel = 0;
  for (uint32_t row = 1; row <= n; ++row) {
    const saidx_t position = suffixes[row - 1];
    if (position == 0) {
      index.bwt[row] = 4;
      sentinel = row;
    } else {
      index.bwt[row] = text[position - 1];
    }
  }
  std::vector<saidx_t>().swap(suffixes);

  // fill the count array
  std::array<uint32_t, 4> occurrences{};
  for (uint8_t base : text) ++occurrences[base];
  IndexRegisters& registers = index.registers;
  registers.load_number = load_number;
  registers.bwt_length = n;
  registers.sentinel = sentinel;
  registers.count[0] = 0;
  for (int base = 1; base < 4; ++base)
    registers.count[base] = registers.count[base - 1] + occurrences[base - 1];
  registers.lines = (n >> 7) + 1;

  // pack checkpoint lines
  report(progress, "packing " + std::to_string(registers.lines) + " lines");
  index.lines.resize(registers.lines);
  std::array<uint32_t, 4> counts{};
  for (uint32_t x = 0; x < registers.lines; ++x) {
    Line& line = index.lines[x];
    line.word[0] = uint64_t(counts[0]) | uint64_t(counts[1]) << 32;
    line.word[1] = uint64_t(counts[2]) | uint64_t(counts[3]) << 32;
    for (int offset = 0; offset < kLineRows; ++offset) {
      const uint64_t row = uint64_t(x) * kLineRows + offset;
      if (row > n) break;
      const uint8_t symbol = index.bwt[row];
      if (symbol > 3) continue;
      ++counts[symbol];
      line.word[2 + offset / 32] |= uint64_t(symbol) << (2 * (offset % 32));
    }
    line.word[6] = x;
    line.word[6] |= uint64_t(line_crc(line, load_number)) << 32;
    line.word[7] = load_number;
  }
  if (counts != occurrences)
    throw Error("line counts do not add up to the text");
  return index;
}

void write_image(const std::string& path, const std::vector<Line>& lines) {
  std::ofstream file(path, std::ios::binary);
  if (!file) throw Error("cannot write " + path);
  std::vector<unsigned char> bytes(64);
  for (const Line& line : lines) {
    for (int i = 0; i < 64; ++i)
      bytes[i] = static_cast<unsigned char>(line.word[i / 8] >> (8 * (i % 8)));
    file.write(reinterpret_cast<const char*>(bytes.data()), 64);
  }
  if (!file) throw Error("write failed on " + path);
}

std::vector<Line> read_image(const std::string& path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) throw Error("cannot read " + path);
  std::vector<char> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
  if (bytes.size() % 64 != 0)
    throw Error(path + " is " + std::to_string(bytes.size()) + " bytes, not a whole number of lines");
  std::vector<Line> lines(bytes.size() / 64);
  for (size_t i = 0; i < bytes.size(); ++i)
    lines[i / 64].word[(i % 64) / 8] |= uint64_t(static_cast<unsigned char>(bytes[i])) << (8 * (i % 8));
  return lines;
}

void write_registers(const std::string& path, const IndexRegisters& registers) {
  std::ofstream file(path);
  if (!file) throw Error("cannot write " + path);
  file << "LOAD_NUMBER " << registers.load_number << "\n"
       << "BWT_LENGTH " << registers.bwt_length << "\n"
       << "SENTINEL " << registers.sentinel << "\n";
  for (int base = 0; base < 4; ++base)
    file << "COUNT" << base << " " << registers.count[base] << "\n";
  file << "LINES " << registers.lines << "\n";
  if (!file) throw Error("write failed on " + path);
}

IndexRegisters read_registers(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw Error("cannot read " + path);
  std::map<std::string, uint32_t> values;
  std::string text;
  int number = 0;
  while (std::getline(file, text)) {
    ++number;
    std::istringstream fields(text);
    std::string name, value, extra;
    if (!(fields >> name)) continue;
    if (!(fields >> value) || (fields >> extra))
      throw Error(path + " line " + std::to_string(number) + ": expected NAME VALUE");
    const bool hex = value.size() > 2 && value[0] == '0' && (value[1] == 'x' || value[1] == 'X');
    const char* digits = value.c_str() + (hex ? 2 : 0);
    char* stop = nullptr;
    const unsigned long long parsed = std::strtoull(digits, &stop, hex ? 16 : 10);
    if (!std::isxdigit(static_cast<unsigned char>(digits[0])) || *stop != '\0' ||
        parsed > 0xFFFFFFFFull)
      throw Error(path + " line " + std::to_string(number) + ": bad value '" + value + "'");
    if (!values.emplace(name, static_cast<uint32_t>(parsed)).second)
      throw Error(path + " line " + std::to_string(number) + ": " + name + " given twice");
  }

  IndexRegisters registers;
  auto take = [&](const std::string& name) {
    auto found = values.find(name);
    if (found == values.end()) throw Error(path + " has no " + name);
    const uint32_t value = found->second;
    values.erase(found);
    return value;
  };
  registers.load_number = take("LOAD_NUMBER");
  registers.bwt_length = take("BWT_LENGTH");
  registers.sentinel = take("SENTINEL");
  for (int base = 0; base < 4; ++base)
    registers.count[base] = take("COUNT" + std::to_string(base));
  registers.lines = take("LINES");
  if (!values.empty())
    throw Error(path + ": unknown register " + values.begin()->first);
  return registers;
}

}  // namespace smem
