// Link rules: read length word and bad frames

#include <algorithm>
#include <cstdio>

#include "tests_common.h"

namespace tb {

namespace {

// A read and the bits set above its length in word 0
struct ShapedRead {
  smem::Bases bases;
  uint32_t high_bits;
};

// Unused base slots get real base codes and 0xF, so that a slot taken as a base changes the record
constexpr uint32_t kSlotFill = 0x3F2F1F3Fu;

size_t set_high_bits(std::vector<uint32_t>& payload, const std::vector<ShapedRead>& shaped) {
  size_t offset = 0, read = 0;
  for (; offset < payload.size(); ++read) {
    const uint32_t length = payload[offset] & 0x1FF;
    if (read < shaped.size()) payload[offset] |= shaped[read].high_bits;
    const size_t words = (length + 7) / 8;
    if (length % 8) payload[offset + words] |= kSlotFill & ~((1u << 4 * (length % 8)) - 1);
    offset += 1 + words;
  }
  return read;
}

bool run_read_word0_bits(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1901);
  const smem::Bases reference = smem::read_reference(run.cases_dir + "/ci_ref.fa");
  Host& host = bench.host;

  // take the reads from the ci reads without ambiguous bases, cut to length, and one read of 256
  // from the reference
  std::vector<TestRead> plain;
  for (const TestRead& read : expected_reads(files.index, files.reads))
    if (read.steps < 2000 && read.bases.size() >= 64 &&
        std::all_of(read.bases.begin(), read.bases.end(), [](uint8_t base) { return base < 4; }))
      plain.push_back(read);
  if (plain.size() < 12 || reference.size() < 1256) {
    session.fail("the ci case has too few reads or too short a reference");
    return false;
  }
  auto cut = [&](size_t read, size_t length) {
    return smem::Bases(plain[read].bases.begin(), plain[read].bases.begin() + long(length));
  };
  const std::vector<ShapedRead> shaped = {
      {cut(0, 21), 1u << 9},
      {cut(1, 17), 1u << 31},
      {cut(2, 59), 0xFFFFFE00u},
      {smem::Bases(reference.begin() + 1000, reference.begin() + 1256), 1u << 9},
      {{}, 1u << 9},
      {cut(3, 38), 0},
      {cut(4, 1), 1u << 30},
      {cut(5, 64), 0x00ABC000u},
  };
  std::vector<smem::Bases> batch;
  for (const ShapedRead& read : shaped) batch.push_back(read.bases);
  const std::vector<TestRead> reads = expected_reads(files.index, batch);

  if (!session.bring_up() || !session.load_index(files.index, false)) return false;
  const uint64_t resends = host.counts().data_resends;

  // send the batch with the high bits kept on every sending
  bench.note("test: read batch with bits 31:9 of word 0 set and unused base slots set");
  bool reshaped = false;
  host.reshape_next_data_frame(smem::kFrameReads, [&](std::vector<uint32_t>& payload) {
    const size_t count = set_high_bits(payload, shaped);
    check(session, count == shaped.size(),
          "the batch went out in more than one frame, " + std::to_string(count) + " reads in the first");
    std::printf("  length words:");
    for (size_t offset = 0; offset < payload.size(); offset += 1 + ((payload[offset] & 0x1FF) + 7) / 8)
      std::printf(" %s", hex(payload[offset]).c_str());
    std::printf("\n");
    std::vector<smem::Bases> unpacked;
    check(session, smem::unpack_reads(payload.data(), payload.size(), unpacked) && unpacked == batch,
          "the model does not read the reshaped batch as the reads sent");
    reshaped = true;
  }, true);
  const size_t first = queue(session, bench, reads);
  if (!session.wait([&] { return reshaped; }, 100 * kMicro, "the reshaped batch to leave")) return false;
  const uint16_t seq = host.last_data_sent();

  // The host resends after 60 us, so an acknowledgement within 40 us is one of the first sending.
  if (session.wait([&] { return seq_not_after(seq, host.device_ack()); }, 40 * kMicro,
                   "the acknowledgement of read batch " + std::to_string(seq)))
    std::printf("  read batch %u acknowledged on its first sending\n", unsigned(seq));
  if (!session.finish_reads(2 * kMilli)) return false;
  for (size_t id = first; id < first + reads.size(); ++id)
    std::printf("  read %zu: length word %s, %zu bases, %llu model steps\n", id - first,
                hex(uint32_t(shaped[id - first].bases.size()) | shaped[id - first].high_bits).c_str(),
                shaped[id - first].bases.size(), (unsigned long long)reads[id - first].steps);

  // check that later batches are taken as well
  bench.note("test: plain batches after the reshaped one");
  if (!session.run_reads(session.add_reads(slice(plain, 0, 12)), 12, 2 * kMilli)) return false;
  check(session, host.counts().data_resends == resends,
        std::to_string(host.counts().data_resends - resends) + " data frames were resent");
  return session.passed();
}

// Read BAD_FRAMES before and after one step and compare its growth
class BadFrameSteps {
 public:
  explicit BadFrameSteps(Session& session) : session_(session) {}

  bool start() { return read(before_); }

  bool finish(const std::string& step, uint32_t expected) {
    uint32_t after = 0;
    if (!read(after)) return false;
    const uint32_t grew = after - before_;
    std::printf("  %s: BAD_FRAMES grew by %u, expected %u\n", step.c_str(), grew, expected);
    check(session_, grew == expected,
          step + ": BAD_FRAMES grew by " + std::to_string(grew) + ", expected " + std::to_string(expected));
    before_ = after;
    return true;
  }

 private:
  bool read(uint32_t& value) { return session_.read(uint16_t(kRegCounters + kBadFrames), value); }

  Session& session_;
  uint32_t before_ = 0;
};

bool run_bad_frames_count(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1902);
  std::vector<TestRead> reads;
  for (const TestRead& read : expected_reads(files.index, files.reads))
    if (read.steps < 2000) reads.push_back(read);
  Host& host = bench.host;
  if (!session.bring_up()) return false;
  BadFrameSteps steps(session);
  if (!steps.start()) return false;

  // send an index frame that is not whole lines
  bench.note("test: INDEX frame one word short of whole lines");
  uint64_t resends = host.counts().data_resends;
  host.reshape_next_data_frame(smem::kFrameIndex, [](std::vector<uint32_t>& payload) { payload.pop_back(); }, false);
  if (!session.load_index(files.index, true) || !steps.finish("INDEX frame one word short", 1)) return false;
  check(session, host.counts().data_resends > resends, "the refused INDEX frame was never resent");

  // check that good register frames alone do not count
  uint32_t value = 0;
  if (!session.read(kRegId, value) || !steps.finish("good REG frame", 0)) return false;

  // send malformed register frames on the idle link, each at the next register number
  uint32_t load_number = 0;
  if (!session.read(kRegLoadNumber, load_number)) return false;
  struct Dropped {
    std::string step;
    std::vector<uint32_t> payload;
    bool bad_crc;
  };
  const std::vector<Dropped> dropped = {
      {"REG write of LOAD_NUMBER without its data word", {0x80000000u | kRegLoadNumber}, false},
      {"REG read of ID with bit 16 set", {0x00010000u | kRegId}, false},
      {"REG frame of 17 reads of ID", std::vector<uint32_t>(17, kRegId), false},
      {"REG read of ID with a bad payload CRC", {kRegId}, true},
  };
  for (const auto& [step, payload, bad_crc] : dropped) {
    bench.note("test: " + step);
    const uint64_t stale = host.counts().stale_responses;
    const uint16_t seq = uint16_t(host.last_register_seq() + 1);
    if (bad_crc) host.corrupt_next_outgoing(smem::kFrameRegister, 5, 0x1);
    host.send_register_words(seq, payload);
    bench.sim.run_for(30 * kMicro);
    check(session, host.counts().stale_responses == stale,
          step + ": answered with " + std::to_string(host.stale_response().size()) + " words");
    if (!steps.finish(step, 1)) return false;
  }
  uint32_t load_number_after = 0;
  if (!session.read(kRegLoadNumber, load_number_after)) return false;
  check(session, load_number_after == load_number,
        "LOAD_NUMBER reads " + hex(load_number_after) + " after the malformed write, " + hex(load_number) + " before");

  // send a read batch that its reads do not fill
  bench.note("test: READS frame one word short of its reads");
  resends = host.counts().data_resends;
  host.reshape_next_data_frame(smem::kFrameReads, [](std::vector<uint32_t>& payload) { payload.pop_back(); }, false);
  if (!session.run_reads(session.add_reads(slice(reads, 0, 8)), 8, 2 * kMilli) ||
      !steps.finish("READS frame one word short", 1))
    return false;
  check(session, host.counts().data_resends > resends, "the refused READS frame was never resent");

  // check that the link still answers
  if (!session.read(kRegId, value)) return false;
  check(session, value == smem::kDeviceId, "ID reads " + hex(value) + " after the malformed frames");
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"read_word0_bits", "read batch with bits 31:9 of word 0 and unused base slots set", true,
                      false, run_read_word0_bits}),
    CaseRegistration({"bad_frames_count", "BAD_FRAMES over malformed REG, READS and INDEX frames and a bad CRC",
                      true, false, run_bad_frames_count}),
};

}  // namespace

}  // namespace tb
