// Host link frames and payloads

#include "smem_model.h"

namespace smem {

namespace {

constexpr uint32_t kCrcStart = 0xFFFFFFFF;
constexpr size_t kHeaderWords = 5;

}  // namespace

std::array<uint32_t, 3> header_words(const FrameHeader& header) {
  return {uint32_t(header.length) | uint32_t(header.flags) << 16 | uint32_t(header.type) << 24,
          uint32_t(header.ack) | uint32_t(header.seq) << 16,
          uint32_t(header.ack2) | uint32_t(header.credit) << 16};
}

FrameHeader header_fields(const uint32_t* words) {
  FrameHeader header;
  header.length = static_cast<uint16_t>(words[0]);
  header.flags = static_cast<uint8_t>(words[0] >> 16);
  header.type = static_cast<uint8_t>(words[0] >> 24);
  header.ack = static_cast<uint16_t>(words[1]);
  header.seq = static_cast<uint16_t>(words[1] >> 16);
  header.ack2 = static_cast<uint16_t>(words[2]);
  header.credit = static_cast<uint16_t>(words[2] >> 16);
  return header;
}

std::vector<uint32_t> pack_frame(FrameHeader header, const std::vector<uint32_t>& payload) {
  if (payload.size() > 0xFFFF)
    throw Error("frame payload of " + std::to_string(payload.size()) + " words is too long");
  header.length = static_cast<uint16_t>(payload.size());
  const std::array<uint32_t, 3> fields = header_words(header);

  std::vector<uint32_t> frame;
  frame.reserve(kHeaderWords + payload.size() + 1);
  frame.push_back(kFrameSync);
  frame.insert(frame.end(), fields.begin(), fields.end());
  frame.push_back(crc32c_words(kCrcStart, fields.data(), fields.size()));
  frame.insert(frame.end(), payload.begin(), payload.end());
  frame.push_back(crc32c_words(kCrcStart, payload.data(), payload.size()));
  return frame;
}

ParsedFrame parse_frame(const uint32_t* words, size_t count) {
  ParsedFrame parsed;
  if (count == 0) return parsed;
  if (words[0] != kFrameSync) {
    parsed.status = FrameStatus::no_sync;
    parsed.consumed = 1;
    return parsed;
  }
  if (count < kHeaderWords) return parsed;

  // check the header, hunt on failure
  if (crc32c_words(kCrcStart, words + 1, 3) != words[4]) {
    parsed.status = FrameStatus::bad_header;
    parsed.consumed = 1;
    return parsed;
  }
  parsed.header = header_fields(words + 1);
  const size_t total = kHeaderWords + parsed.header.length + 1;
  if (count < total) return parsed;

  // check the payload
  const uint32_t* payload = words + kHeaderWords;
  parsed.consumed = total;
  if (crc32c_words(kCrcStart, payload, parsed.header.length) != words[total - 1]) {
    parsed.status = FrameStatus::bad_payload;
    return parsed;
  }
  parsed.payload.assign(payload, payload + parsed.header.length);
  parsed.status = FrameStatus::ok;
  return parsed;
}

std::vector<uint32_t> pack_reads(const std::vector<Bases>& reads) {
  std::vector<uint32_t> payload;
  for (const Bases& read : reads) {
    if (read.size() > size_t(kReadMax))
      throw Error("read of " + std::to_string(read.size()) + " bases does not fit a batch");
    payload.push_back(static_cast<uint32_t>(read.size()));
    const size_t first = payload.size();
    payload.resize(first + (read.size() + 7) / 8, 0);
    for (size_t i = 0; i < read.size(); ++i) {
      if (read[i] > 15) throw Error("base code over 15 in a read batch");
      payload[first + i / 8] |= uint32_t(read[i]) << (4 * (i % 8));
    }
  }
  return payload;
}

bool unpack_reads(const uint32_t* words, size_t count, std::vector<Bases>& reads) {
  reads.clear();
  size_t offset = 0;
  while (offset < count) {
    const uint32_t length = words[offset] & 0x1FF;
    if (length > uint32_t(kReadMax)) return false;
    const size_t base_words = (length + 7) / 8;
    if (offset + 1 + base_words > count) return false;
    Bases read(length);
    for (uint32_t i = 0; i < length; ++i)
      read[i] = static_cast<uint8_t>((words[offset + 1 + i / 8] >> (4 * (i % 8))) & 0xF);
    reads.push_back(std::move(read));
    offset += 1 + base_words;
  }
  return true;
}

std::vector<uint32_t> pack_index_lines(const std::vector<Line>& lines, uint32_t first,
                                       uint32_t count) {
  if (uint64_t(first) + count > lines.size())
    throw Error("index frame asks for lines past the image");
  std::vector<uint32_t> payload;
  payload.reserve(size_t(count) * 17);
  for (uint32_t x = first; x < first + count; ++x) {
    payload.push_back(x);
    const std::array<uint32_t, 16> columns = lines[x].columns();
    payload.insert(payload.end(), columns.begin(), columns.end());
  }
  return payload;
}

std::vector<uint32_t> pack_register_accesses(const std::vector<RegisterAccess>& accesses) {
  std::vector<uint32_t> payload;
  for (const RegisterAccess& access : accesses) {
    payload.push_back(uint32_t(access.address) | (access.write ? 0x80000000u : 0));
    if (access.write) payload.push_back(access.data);
  }
  return payload;
}

}  // namespace smem
