// Checkpoint lines and CRC

#include "smem_model.h"

namespace smem {

namespace {

constexpr std::array<uint32_t, 256> make_crc_table() {
  std::array<uint32_t, 256> table{};
  for (uint32_t byte = 0; byte < 256; ++byte) {
    uint32_t crc = byte << 24;
    for (int bit = 0; bit < 8; ++bit)
      crc = (crc & 0x80000000u) ? (crc << 1) ^ kCrcPolynomial : crc << 1;
    table[byte] = crc;
  }
  return table;
}

constexpr std::array<uint32_t, 256> kCrcTable = make_crc_table();

inline uint32_t crc_byte(uint32_t crc, uint32_t byte) {
  return (crc << 8) ^ kCrcTable[((crc >> 24) ^ byte) & 0xFF];
}

}  // namespace

uint32_t crc32c_word(uint32_t crc, uint32_t word) {
  for (int shift = 24; shift >= 0; shift -= 8)
    crc = crc_byte(crc, word >> shift);
  return crc;
}

uint32_t crc32c_words(uint32_t crc, const uint32_t* words, size_t count) {
  for (size_t i = 0; i < count; ++i)
    crc = crc32c_word(crc, words[i]);
  return crc;
}

uint32_t Line::count(int base) const {
  return static_cast<uint32_t>(word[base >> 1] >> (32 * (base & 1)));
}

int Line::symbol(int offset) const {
  return static_cast<int>((word[2 + offset / 32] >> (2 * (offset % 32))) & 3);
}

uint32_t Line::number() const { return static_cast<uint32_t>(word[6]); }
uint32_t Line::check() const { return static_cast<uint32_t>(word[6] >> 32); }
uint32_t Line::load_number() const { return static_cast<uint32_t>(word[7]); }

std::array<uint32_t, 16> Line::columns() const {
  std::array<uint32_t, 16> columns{};
  for (int j = 0; j < 16; ++j)
    columns[j] = static_cast<uint32_t>(word[j / 2] >> (32 * (j % 2)));
  return columns;
}

Line Line::from_columns(const uint32_t* columns) {
  Line line;
  for (int i = 0; i < 8; ++i)
    line.word[i] = uint64_t(columns[2 * i]) | uint64_t(columns[2 * i + 1]) << 32;
  return line;
}

uint32_t line_crc(const Line& line, uint32_t load_number) {
  uint32_t crc = ~load_number;
  for (int i = 0; i < 6; ++i) {
    crc = crc32c_word(crc, static_cast<uint32_t>(line.word[i] >> 32));
    crc = crc32c_word(crc, static_cast<uint32_t>(line.word[i]));
  }
  return crc;
}

bool line_passes(const Line& line, uint32_t line_number, uint32_t load_number) {
  return line.number() == line_number && line.load_number() == load_number &&
         line.check() == line_crc(line, load_number);
}

SdramLocation sdram_location(uint32_t line_number) {
  SdramLocation location;
  location.bank = line_number & 3;
  location.row = (line_number >> 7) & 0x1FFF;
  location.column = ((line_number >> 2) & 0x1F) << 4;
  return location;
}

}  // namespace smem
