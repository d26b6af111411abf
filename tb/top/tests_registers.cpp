// Register map and counter cases

#include <algorithm>
#include <cstdio>
#include <map>
#include <set>

#include "tests_common.h"
#include "trace.h"

namespace tb {

namespace {

constexpr uint64_t kCoreCycleFs = 20 * kFemtoPerNano;
constexpr uint32_t kIdleSampleCycles = 2048;
constexpr uint32_t kContexts = 48;
constexpr uint64_t kReorderWords = 4096;

// A calibration register moves the PLL or starts a sweep when written, so the generic
// write patterns leave it alone and a case of its own checks it.
enum class Access { read_only, read_write, write_only, calibration };

struct RegisterSpec {
  uint16_t address;
  const char* name;
  Access access;
  uint32_t bits;  // bits that read back what was written
  bool answers_read_count = false;
};

const RegisterSpec kMap[] = {
    {0x0000, "ID", Access::read_only, 0},
    {0x0001, "CONTROL", Access::read_write, kControlCacheDisable},
    {0x0002, "STATUS", Access::read_only, 0},
    {0x0003, "CHANNEL_CONTROL", Access::write_only, 0},
    {0x0004, "INDEX_CONTROL", Access::write_only, 0},
    {0x0005, "LOAD_NUMBER", Access::read_write, 0xFFFFFFFF},
    {0x0006, "BWT_LENGTH", Access::read_write, 0x03FFFFFF},
    {0x0007, "SENTINEL", Access::read_write, 0x03FFFFFF},
    {0x0008, "COUNT0", Access::read_write, 0x03FFFFFF},
    {0x0009, "COUNT1", Access::read_write, 0x03FFFFFF},
    {0x000A, "COUNT2", Access::read_write, 0x03FFFFFF},
    {0x000B, "COUNT3", Access::read_write, 0x03FFFFFF},
    {0x0010, "TRACE_CONTROL", Access::read_write, 0x00000007},
    {0x0011, "TRACE_MASK", Access::read_write, 0x00000FFF},
    {0x0012, "TRIGGER0_VALUE", Access::read_write, 0xFFFFFFFF},
    {0x0013, "TRIGGER0_MASK", Access::read_write, 0xFFFFFFFF},
    {0x0014, "TRIGGER1_VALUE", Access::read_write, 0xFFFFFFFF},
    {0x0015, "TRIGGER1_MASK", Access::read_write, 0xFFFFFFFF},
    {0x0016, "TRIGGER_COUNT", Access::read_write, 0xFFFFFFFF},
    {0x0017, "TRIGGER_DEPTH", Access::read_write, 0x0FFF0FFF},
    {smem::kRegMinMatchLength, "MIN_MATCH_LENGTH", Access::read_write, smem::kMinMatchLengthMask, true},
    {smem::kRegOccurrenceCap, "OCCURRENCE_CAP", Access::read_write, smem::kOccurrenceCapMask, true},
    {0x0030, "PHASE_A", Access::calibration, 0x1F},
    {0x0031, "READ_DELAY_A", Access::calibration, 0xF},
    {0x0032, "CAL_RANGE_A", Access::calibration, 0x0F0F1F1F},
    {0x0033, "CAL_START_A", Access::calibration, 0},
    {0x0034, "CAL_STATUS_A", Access::calibration, 0},
    {0x0035, "CAL_ERROR_MASK_A", Access::calibration, 0},
    {0x0038, "CAL_MAP0_A", Access::calibration, 0},
    {0x0039, "CAL_MAP1_A", Access::calibration, 0},
    {0x003A, "CAL_MAP2_A", Access::calibration, 0},
    {0x003B, "CAL_MAP3_A", Access::calibration, 0},
    {0x0040, "PHASE_B", Access::calibration, 0x1F},
    {0x0041, "READ_DELAY_B", Access::calibration, 0xF},
    {0x0042, "CAL_RANGE_B", Access::calibration, 0x0F0F1F1F},
    {0x0043, "CAL_START_B", Access::calibration, 0},
    {0x0044, "CAL_STATUS_B", Access::calibration, 0},
    {0x0045, "CAL_ERROR_MASK_B", Access::calibration, 0},
    {0x0048, "CAL_MAP0_B", Access::calibration, 0},
    {0x0049, "CAL_MAP1_B", Access::calibration, 0},
    {0x004A, "CAL_MAP2_B", Access::calibration, 0},
    {0x004B, "CAL_MAP3_B", Access::calibration, 0},
    {kRegHeldPeak, "HELD_PEAK", Access::read_only, 0},
};

// power-on value of a calibration register
uint32_t calibration_reset_value(uint16_t address) {
  switch (address & 0xF) {
    case kCalPhase: return 14;
    case kCalReadDelay: return 10;
    case kCalRange: return 0x0C0A1A0B;
    default: return 0;
  }
}

const char* const kCounterNames[kCounterCount] = {
    "ENGINE_STEPS",    "HOLD_STALLS",     "IDLE_CONTEXTS",  "CACHE_HITS", "CACHE_MISSES", "CACHE_FILLS",
    "LINE_FAILURES",   "REISSUES",        "CHANNEL_A_LINES", "CHANNEL_B_LINES", "CHANNEL_A_BUSY",
    "CHANNEL_B_BUSY",  "LINK_FRAMES",     "BAD_FRAMES",     "REPLAYS",    "TRACE_DROPS",  "CLOCK_LOSSES"};

// The stub counts its own way and keeps whole words in the trace registers.
bool needs_chip(const RunOptions& run) {
  if (run.chip) return true;
  std::printf("  not run: this case checks smem_chip against the specification, which the loopback stub does not "
              "follow in full\n");
  return false;
}

std::string register_name(uint16_t address) {
  for (const RegisterSpec& spec : kMap)
    if (spec.address == address) return spec.name;
  if (address >= kRegCounters && address < kRegCounters + kCounterCount) return kCounterNames[address - kRegCounters];
  char text[16];
  std::snprintf(text, sizeof text, "0x%04x", address);
  return text;
}

void plant_register_fault(Bench& bench, const std::string& fault) {
  if (fault == "register-value" || fault == "counter-value") bench.note("test: planted fault " + fault);
  else plant(bench, fault);
}

// Register accesses in frames of at most 16, with the responses in order
bool access_all(Session& session, const std::vector<smem::RegisterAccess>& accesses, std::vector<uint32_t>& values) {
  values.clear();
  for (size_t first = 0; first < accesses.size(); first += kRegisterFrameAccesses) {
    const std::vector<smem::RegisterAccess> part(
        accesses.begin() + long(first), accesses.begin() + long(std::min(accesses.size(), first + kRegisterFrameAccesses)));
    std::vector<uint32_t> answers;
    if (!session.registers(part, &answers)) return false;
    if (!check(session, answers.size() == part.size(), "a register response with the wrong number of words"))
      return false;
    values.insert(values.end(), answers.begin(), answers.end());
  }
  return true;
}

bool read_addresses(Session& session, const std::vector<uint16_t>& addresses, std::vector<uint32_t>& values) {
  std::vector<smem::RegisterAccess> accesses;
  for (uint16_t address : addresses) accesses.push_back({false, address, 0});
  return access_all(session, accesses, values);
}

std::vector<uint16_t> map_addresses(bool with_counters) {
  std::vector<uint16_t> addresses;
  for (const RegisterSpec& spec : kMap) addresses.push_back(spec.address);
  if (with_counters)
    for (int counter = 0; counter < kCounterCount; ++counter) addresses.push_back(uint16_t(kRegCounters + counter));
  return addresses;
}

// Addresses that the map leaves unused: the gaps, the rest of the counter page, and the
// addresses that a decoder ignoring one high bit would fold onto the map
std::vector<uint16_t> unused_addresses() {
  std::set<uint16_t> used;
  for (uint16_t address : map_addresses(true)) used.insert(address);
  std::set<uint16_t> addresses;
  for (uint32_t address = 0x000C; address < 0x0200; ++address) addresses.insert(uint16_t(address));
  for (uint16_t base : used)
    for (int bit = 9; bit < 16; ++bit) addresses.insert(uint16_t(base | 1u << bit));
  for (uint32_t address : {0x0200u, 0x0300u, 0x0400u, 0x0800u, 0x1000u, 0x4000u, 0x8000u, 0xFFFFu})
    addresses.insert(uint16_t(address));
  for (uint16_t address : used) addresses.erase(address);
  return {addresses.begin(), addresses.end()};
}

bool run_registers(const RunOptions& run) {
  if (!needs_chip(run)) return false;
  Bench bench(bench_options(run));
  Session session(bench);
  plant_register_fault(bench, run.plant);
  Host& host = bench.host;
  std::vector<uint32_t> values;

  // read every register after power-on
  bench.note("test: register values after power-on");
  uint32_t id = 0;
  if (!session.read(kRegId, id)) return false;
  const std::vector<uint16_t> all = map_addresses(true);
  if (!read_addresses(session, all, values)) return false;
  const uint32_t id_expected = run.plant == "register-value" ? smem::kDeviceId ^ 1 : smem::kDeviceId;
  for (size_t i = 0; i < all.size(); ++i) {
    const uint16_t address = all[i];
    const std::string name = register_name(address);
    if (address == kRegId)
      check(session, values[i] == id_expected, "ID reads " + hex(values[i]) + " after power-on");
    else if (address == kRegStatus)
      check(session, (values[i] & ~0x30u) == (kStatusResetSeen | kStatusIdle),
            "STATUS reads " + hex(values[i]) + " after power-on, expected the reset flag and idle, bits 5:4 free");
    else if (address == kRegCounters + kIdleContexts)
      check(session, values[i] % kContexts == 0, "IDLE_CONTEXTS reads " + std::to_string(values[i]) +
                                                     " after power-on, not a multiple of 48");
    else if (address >= kRegCalibration[0] && address < kRegCalibration[1] + 16)
      check(session, values[i] == calibration_reset_value(address),
            name + " reads " + hex(values[i]) + " after power-on, expected " + hex(calibration_reset_value(address)));
    else if (address != kRegCounters + kLinkFrames)
      check(session, values[i] == 0, name + " reads " + hex(values[i]) + " after power-on, expected 0");
  }
  std::printf("  after power-on: LINK_FRAMES %u, IDLE_CONTEXTS %u\n", values[all.size() - kCounterCount + kLinkFrames],
              values[all.size() - kCounterCount + kIdleContexts]);

  // A write to STATUS must not clear the reset flag.
  if (!access_all(session, {{true, kRegStatus, 0xFFFFFFFF}, {true, kRegStatus, 0}, {false, kRegStatus, 0}}, values))
    return false;
  check(session, values[0] == 0xFFFFFFFF && values[1] == 0, "a write to STATUS was not answered with its value");
  check(session, values[2] & kStatusResetSeen, "a write to STATUS cleared the reset flag");
  if (!session.registers({{true, kRegControl, kControlClearResetFlag}}, nullptr, true)) return false;
  if (!session.read(kRegStatus, values.emplace_back()) ||
      !check(session, !(values.back() & kStatusResetSeen), "CLEAR_RESET_FLAG left the reset flag set"))
    return false;

  // write and read back each read-write register
  bench.note("test: write and read back");
  const uint32_t patterns[] = {0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000001, 0x80000000};
  for (const RegisterSpec& spec : kMap) {
    if (spec.access != Access::read_write) continue;
    std::vector<smem::RegisterAccess> accesses;
    for (uint32_t pattern : patterns) {
      // Bit 0 of CONTROL is SOFT_RESET.
      const uint32_t value = spec.address == kRegControl ? pattern & ~kControlSoftReset : pattern;
      accesses.push_back({true, spec.address, value});
      accesses.push_back({false, spec.address, 0});
    }
    accesses.push_back({true, spec.address, 0});
    if (!access_all(session, accesses, values)) return false;
    for (size_t i = 0; i + 1 < accesses.size(); i += 2) {
      const uint32_t written = accesses[i].data;
      // A filter write answers with the reads accepted, none since power-on here
      const uint32_t answer = spec.answers_read_count ? 0 : written;
      check(session, values[i] == answer,
            std::string(spec.name) + ": write of " + hex(written) + " answered " + hex(values[i]) + ", expected " +
                hex(answer));
      check(session, values[i + 1] == (written & spec.bits),
            std::string(spec.name) + ": wrote " + hex(written) + ", read " + hex(values[i + 1]) + ", expected " +
                hex(written & spec.bits));
    }
  }

  // Write each calibration register inside its fields' limits and back, waiting for every walk
  // and delay change to end, because a change in progress refuses the next one. PHASE stays
  // inside the command range, so no index reload is needed.
  bench.note("test: calibration registers");
  auto settle = [&](const std::string& what) {
    uint32_t status = kStatusCalibrating;
    for (int poll = 0; poll < 200 && (status & kStatusCalibrating); ++poll) {
      if (!session.read(kRegStatus, status)) return false;
      if (status & kStatusCalibrating) bench.sim.run_for(5 * kMicro);
    }
    return check(session, !(status & kStatusCalibrating), "STATUS bit 8 still set 1 ms after " + what);
  };
  for (int channel = 0; channel < 2; ++channel) {
    const uint16_t base = kRegCalibration[channel];
    const uint16_t phase = uint16_t(base + kCalPhase), delay = uint16_t(base + kCalReadDelay);
    if (!access_all(session,
                    {{true, uint16_t(base + kCalRange), 0xFFFFFFFF}, {false, uint16_t(base + kCalRange), 0},
                     {true, uint16_t(base + kCalRange), 0x0C0A1A0B}, {true, uint16_t(base + kCalStart), 0},
                     {true, phase, 0xFFFFFFF4}, {true, delay, 10}},
                    values))
      return false;
    check(session, values[0] == 0x0F0F1F1F && values[1] == 0x0F0F1F1F,
          "CAL_RANGE: write of 0xffffffff answered " + hex(values[0]) + ", read " + hex(values[1]) +
              ", expected 0x0f0f1f1f");
    check(session, values[3] == 0, "CAL_START: write of 0 answered " + hex(values[3]) + ", expected 0");
    check(session, values[4] == 20, "PHASE: write of 0xfffffff4 answered " + hex(values[4]) + ", expected 0x14");
    check(session, values[5] == 0xFFFFFFFF,
          "READ_DELAY: write during a walk answered " + hex(values[5]) + ", expected the refusal 0xffffffff");
    if (!settle("a write of PHASE")) return false;
    if (!access_all(session, {{false, phase, 0}, {true, delay, 0xFFFFFFFB}, {false, uint16_t(base + kCalStatus), 0}},
                    values))
      return false;
    check(session, values[0] == 20, "PHASE reads " + hex(values[0]) + " after its walk, expected 0x14");
    check(session, values[1] == 11, "READ_DELAY: write of 0xfffffffb answered " + hex(values[1]) + ", expected 0xb");
    check(session, values[2] == 0, "CAL_STATUS reads " + hex(values[2]) + " without a sweep, expected 0");
    if (!settle("a write of READ_DELAY")) return false;
    if (!access_all(session, {{false, delay, 0}, {true, delay, 10}}, values)) return false;
    check(session, values[0] == 11, "READ_DELAY reads " + hex(values[0]) + " after its change, expected 0xb");
    check(session, values[1] == 10, "restoring READ_DELAY was answered " + hex(values[1]));
    if (!settle("READ_DELAY was restored")) return false;
    if (!access_all(session, {{true, phase, 14}}, values)) return false;
    check(session, values[0] == 14, "restoring PHASE was answered " + hex(values[0]));
    if (!settle("PHASE was restored")) return false;
  }
  std::printf("  calibration registers: masks, responses and walks on both channels\n");

  // write the read-only registers
  bench.note("test: writes to read-only registers, reads of write-only ones");
  std::vector<uint16_t> read_only = {kRegId, kRegStatus, kRegHeldPeak};
  for (int counter = 0; counter < kCounterCount; ++counter) read_only.push_back(uint16_t(kRegCounters + counter));
  std::vector<uint32_t> before, after;
  if (!read_addresses(session, read_only, before)) return false;
  for (uint32_t pattern : {0xFFFFFFFFu, 0u}) {
    std::vector<smem::RegisterAccess> writes;
    for (uint16_t address : read_only) writes.push_back({true, address, pattern});
    if (!access_all(session, writes, values)) return false;
  }
  if (!read_addresses(session, read_only, after)) return false;
  for (size_t i = 0; i < read_only.size(); ++i) {
    const uint16_t address = read_only[i];
    // Counters keep counting, and LINK_FRAMES and IDLE_CONTEXTS move on between the reads.
    const uint32_t moved = after[i] - before[i];
    const bool same = address < kRegCounters || address == kRegHeldPeak ? after[i] == before[i] : moved < 4096;
    check(session, same, register_name(address) + " went from " + hex(before[i]) + " to " + hex(after[i]) +
                             " across writes of 0xffffffff and 0");
  }
  if (!session.wait([&] { return bench.sdram[0]->initialized() && bench.sdram[1]->initialized(); }, 2 * kMilli,
                    "both channels to initialize after power-up"))
    return false;
  const uint64_t mode_loads[2] = {bench.sdram[0]->mode_loads(), bench.sdram[1]->mode_loads()};
  if (!access_all(session, {{true, kRegChannelControl, 0}, {false, kRegChannelControl, 0},
                            {true, kRegIndexControl, 0}, {false, kRegIndexControl, 0}, {false, kRegStatus, 0}},
                  values))
    return false;
  check(session, values[1] == 0 && values[3] == 0,
        "CHANNEL_CONTROL and INDEX_CONTROL read " + hex(values[1]) + " and " + hex(values[3]) + ", expected 0");
  check(session, !(values[4] & (kStatusLoading | kStatusIndexValid)), "a write of 0 to INDEX_CONTROL started a load");

  // re-initialize channel A
  if (!session.write(kRegChannelControl, 1)) return false;
  if (!session.wait([&] { return bench.sdram[0]->mode_loads() > mode_loads[0]; }, 2 * kMilli,
                    "channel A to load its mode register again"))
    return false;
  if (!session.read(kRegChannelControl, values.emplace_back())) return false;
  check(session, values.back() == 0, "CHANNEL_CONTROL reads " + hex(values.back()) + " after a write of 1");
  check(session, bench.sdram[1]->mode_loads() == mode_loads[1], "a write of 1 to CHANNEL_CONTROL re-initialized channel B");

  // begin and end a load without lines
  if (!access_all(session, {{true, kRegIndexControl, 1}, {false, kRegStatus, 0}, {false, kRegIndexControl, 0}}, values))
    return false;
  check(session, (values[1] & (kStatusLoading | kStatusIndexValid)) == kStatusLoading,
        "STATUS reads " + hex(values[1]) + " after LOAD_BEGIN");
  check(session, values[2] == 0, "INDEX_CONTROL reads " + hex(values[2]) + " after LOAD_BEGIN");
  if (!session.write(kRegIndexControl, 2)) return false;
  uint32_t status = 0;
  for (int poll = 0; poll < 100; ++poll) {
    if (!session.read(kRegStatus, status)) return false;
    if (!(status & kStatusLoading)) break;
    bench.sim.run_for(5 * kMicro);
  }
  check(session, (status & (kStatusLoading | kStatusIndexValid | kStatusLoadFailed)) == kStatusIndexValid,
        "STATUS reads " + hex(status) + " after LOAD_END of an empty load");

  // Unused addresses read as zero and take writes without effect. The map holds distinct
  // values meanwhile, so that a write landing on a register shows.
  bench.note("test: unused addresses");
  const std::vector<uint16_t> unused = unused_addresses();
  std::vector<smem::RegisterAccess> marks;
  for (const RegisterSpec& spec : kMap)
    if (spec.access == Access::read_write && spec.address != kRegControl && spec.address != kRegTraceControl)
      marks.push_back({true, spec.address, (0x01010101u * (spec.address & 0xFF)) & spec.bits});
  if (!access_all(session, marks, values)) return false;
  const std::vector<uint16_t> map = map_addresses(false);
  std::vector<uint32_t> map_before, map_after;
  if (!read_addresses(session, map, map_before) || !read_addresses(session, unused, values)) return false;
  int nonzero = 0;
  for (size_t i = 0; i < unused.size(); ++i)
    if (values[i] && nonzero++ < 4) session.fail(register_name(unused[i]) + " reads " + hex(values[i]));
  check(session, nonzero == 0, std::to_string(nonzero) + " unused addresses read other than 0");

  // Bit 0 is left clear, because an alias of CONTROL would reset the core.
  const size_t trace_before = host.trace_words().size();
  const int resets = host.resets_seen();
  const uint64_t loads[2] = {bench.sdram[0]->mode_loads(), bench.sdram[1]->mode_loads()};
  std::vector<smem::RegisterAccess> writes;
  for (uint16_t address : unused) writes.push_back({true, address, 0xFFFFFFFE});
  if (!access_all(session, writes, values)) return false;
  int echoed = 0;
  for (uint32_t value : values) echoed += value == 0xFFFFFFFE;
  check(session, echoed == int(values.size()), "writes to unused addresses were answered with other values");
  bench.sim.run_for(50 * kMicro);
  if (!read_addresses(session, map, map_after) || !read_addresses(session, unused, values)) return false;
  for (size_t i = 0; i < map.size(); ++i)
    check(session, map_before[i] == map_after[i],
          register_name(map[i]) + " went from " + hex(map_before[i]) + " to " + hex(map_after[i]) +
              " after writes to unused addresses");
  nonzero = 0;
  for (size_t i = 0; i < unused.size(); ++i)
    if (values[i] && nonzero++ < 4) session.fail(register_name(unused[i]) + " reads " + hex(values[i]) + " after a write");
  check(session, nonzero == 0, std::to_string(nonzero) + " unused addresses read other than 0 after a write");
  check(session, bench.sdram[0]->mode_loads() == loads[0] && bench.sdram[1]->mode_loads() == loads[1],
        "a write to an unused address re-initialized a channel");
  check(session, host.resets_seen() == resets, "a write to an unused address reset the core");
  check(session, host.trace_words().size() == trace_before, "a write to an unused address started the trace");
  std::printf("  %zu unused addresses read as 0 before and after a write, map unchanged\n", unused.size());
  return session.passed();
}

// Counters

struct Snapshot {
  std::vector<uint32_t> values;
  uint64_t time = 0;
  uint64_t frames_sent = 0;
};

bool snapshot(Session& session, Bench& bench, Snapshot& taken) {
  taken.frames_sent = bench.host.counts().frames_sent;
  if (!read_counters(session, taken.values)) return false;
  std::vector<uint32_t> rest;
  if (!session.registers({{false, uint16_t(kRegCounters + kClockLosses), 0}}, &rest)) return false;
  taken.values.push_back(rest.at(0));
  taken.time = bench.now();
  return true;
}

int64_t growth(const Snapshot& before, const Snapshot& after, int counter) {
  return int64_t(uint32_t(after.values[counter] - before.values[counter]));
}

void expect_growth(Session& session, const Snapshot& before, const Snapshot& after, int counter, int64_t expected,
                   const std::string& what) {
  const int64_t seen = growth(before, after, counter);
  std::printf("  %-16s %10lld   %s %lld\n", kCounterNames[counter], (long long)seen, what.c_str(), (long long)expected);
  check(session, seen == expected, std::string(kCounterNames[counter]) + " grew by " + std::to_string(seen) + ", " +
                                       what + " " + std::to_string(expected));
}

void expect_range(Session& session, const Snapshot& before, const Snapshot& after, int counter, int64_t low,
                  int64_t high, const std::string& what) {
  const int64_t seen = growth(before, after, counter);
  std::printf("  %-16s %10lld   %s %lld to %lld\n", kCounterNames[counter], (long long)seen, what.c_str(),
              (long long)low, (long long)high);
  check(session, seen >= low && seen <= high,
        std::string(kCounterNames[counter]) + " grew by " + std::to_string(seen) + ", " + what + " " +
            std::to_string(low) + " to " + std::to_string(high));
}

// LINK_FRAMES is taken to count the downstream frames that arrive with a good header. The
// frames that read the counters may fall on either side of the strobe.
void expect_frames(Session& session, const Snapshot& before, const Snapshot& after) {
  const int64_t sent = int64_t(after.frames_sent - before.frames_sent);
  expect_range(session, before, after, kLinkFrames, sent - 1, sent + 1, "frames sent");
}

uint64_t sdram_lines(const SdramModel& model) { return (model.stats().reads + model.stats().writes) / 2; }

// IDLE_CONTEXTS adds the free contexts once every 2,048 core cycles.
void expect_idle_samples(Session& session, const Snapshot& before, const Snapshot& after) {
  const uint64_t cycles = (after.time - before.time) / kCoreCycleFs;
  const int64_t samples = int64_t(cycles / kIdleSampleCycles);
  const int64_t seen = growth(before, after, kIdleContexts);
  expect_range(session, before, after, kIdleContexts, (samples - 1) * kContexts, (samples + 2) * kContexts,
               "48 per sample, samples of the interval");
  check(session, seen % kContexts == 0, "IDLE_CONTEXTS grew by " + std::to_string(seen) + " on an idle chip");
}

// A line whose failure only a few reads meet
uint32_t quiet_line(const TestIndex& test_index, const std::vector<smem::Bases>& reads) {
  const std::map<uint32_t, int> uses = line_uses(test_index, reads);
  for (const auto& [line, count] : uses)
    if (count >= 3 && count <= 6) return line;
  return uses.empty() ? 0 : uses.rbegin()->first;
}

bool run_counters(const RunOptions& run) {
  if (!needs_chip(run)) return false;
  Bench bench(bench_options(run));
  Session session(bench);
  plant_register_fault(bench, run.plant);
  const int64_t planted = run.plant == "counter-value" ? 1 : 0;
  const CaseFiles files = load_case(run, "ci", 0x5C1801);
  smem::SearchStats stats;
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads, {}, &stats);
  // Later phases leave out the one long read, which alone sets the length of a run.
  std::vector<TestRead> quick;
  for (const TestRead& read : reads)
    if (read.steps <= 2000) quick.push_back(read);
  if (!session.bring_up()) return false;
  Host& host = bench.host;
  Snapshot before, after;

  // count over an index load
  bench.note("test: counters over an index load in INDEX frames");
  if (!session.wait([&] { return bench.sdram[0]->initialized() && bench.sdram[1]->initialized(); }, 2 * kMilli,
                    "both channels to initialize"))
    return false;
  for (auto& model : bench.sdram) model->clear_stats();
  if (!snapshot(session, bench, before) || !session.load_index(files.index, true) || !wait_idle(session, bench) ||
      !snapshot(session, bench, after))
    return false;
  std::printf("  %-16s %10s   %s\n", "counter", "growth", "bench");
  expect_growth(session, before, after, kChannelALines, int64_t(sdram_lines(*bench.sdram[0])), "channel A model lines");
  expect_growth(session, before, after, kChannelBLines, int64_t(sdram_lines(*bench.sdram[1])), "channel B model lines");
  check(session, bench.sdram[0]->stats().writes / 2 == files.index.index.lines.size(),
        "channel A wrote " + std::to_string(bench.sdram[0]->stats().writes / 2) + " lines, the index has " +
            std::to_string(files.index.index.lines.size()));
  expect_frames(session, before, after);
  expect_growth(session, before, after, kBadFrames, 0, "bad frames sent");
  expect_growth(session, before, after, kEngineSteps, 0, "model steps");

  // count over the batch with the cache on
  bench.note("test: counters over the reads with the cache enabled");
  for (auto& model : bench.sdram) model->clear_stats();
  const Host::Counts counts = host.counts();
  if (!snapshot(session, bench, before)) return false;
  if (!session.run_reads(session.add_reads(reads), reads.size(), 20 * kMilli) || !wait_idle(session, bench) ||
      !snapshot(session, bench, after))
    return false;
  const int64_t lines[2] = {int64_t(sdram_lines(*bench.sdram[0])), int64_t(sdram_lines(*bench.sdram[1]))};
  const int64_t window = int64_t((after.time - before.time) / kCoreCycleFs);
  expect_growth(session, before, after, kEngineSteps, int64_t(stats.steps) + planted, "model steps");
  const int64_t lookups = growth(before, after, kCacheHits) + growth(before, after, kCacheMisses);
  std::printf("  %-16s %10lld   model line requests %llu\n", "HITS + MISSES", (long long)lookups,
              (unsigned long long)stats.line_requests);
  check(session, lookups == int64_t(stats.line_requests),
        "CACHE_HITS and CACHE_MISSES grew by " + std::to_string(lookups) + ", the model requested " +
            std::to_string(stats.line_requests) + " lines");
  expect_growth(session, before, after, kCacheFills, lines[0] + lines[1], "lines from both models");
  expect_range(session, before, after, kCacheMisses, lines[0] + lines[1], lookups, "lines fetched to lookups");
  expect_growth(session, before, after, kChannelALines, lines[0], "channel A model lines");
  expect_growth(session, before, after, kChannelBLines, lines[1], "channel B model lines");
  expect_growth(session, before, after, kLineFailures, 0, "damaged lines returned");
  expect_growth(session, before, after, kReissues, 0, "damaged lines returned");
  // A line takes at least 16 beats of 8 ns, 6.4 core cycles, on its channel.
  expect_range(session, before, after, kChannelABusy, lines[0] * 6, window, "6 a line to the window");
  expect_range(session, before, after, kChannelBBusy, lines[1] * 6, window, "6 a line to the window");
  expect_range(session, before, after, kHoldStalls, 0, 4 * window, "four engines over the window");
  expect_range(session, before, after, kIdleContexts, 0,
               (window / kIdleSampleCycles + 2) * kContexts, "48 a sample at most");
  expect_frames(session, before, after);
  expect_growth(session, before, after, kBadFrames, 0, "bad frames sent");
  expect_growth(session, before, after, kReplays, int64_t(host.counts().duplicate_results - counts.duplicate_results),
                "repeated result frames");
  expect_growth(session, before, after, kTraceDrops, 0, "with the trace off");
  expect_growth(session, before, after, kClockLosses, 0, "cable pulls");

  // The long read holds back the records behind it, so the reorder RAM must have held match
  // words. It holds 4,096, and the batch has no more than its records.
  uint32_t peak = 0;
  if (!session.read(kRegHeldPeak, peak)) return false;
  uint64_t record_words = 0;
  for (const TestRead& read : reads) record_words += 2 + 4 * read.expected.matches.size();
  std::printf("  %-16s %10u   above 0, at most %llu\n", "HELD_PEAK", peak,
              (unsigned long long)std::min(kReorderWords, record_words));
  check(session, peak > 0 && peak <= std::min(kReorderWords, record_words),
        "HELD_PEAK reads " + std::to_string(peak) + " after a batch of " + std::to_string(record_words) +
            " record words");

  // damage one line on channel A, cache off
  const uint32_t damaged = quiet_line(files.index, files.reads);
  bench.note("test: line " + std::to_string(damaged) + " damaged on channel A, cache disabled");
  if (!session.write(kRegControl, kControlCacheDisable)) return false;
  bench.sdram[0]->damage_line(damaged, 200);
  for (auto& model : bench.sdram) model->clear_stats();
  if (!snapshot(session, bench, before)) return false;
  if (!session.run_reads(session.add_reads(quick), quick.size(), 20 * kMilli) || !wait_idle(session, bench) ||
      !snapshot(session, bench, after))
    return false;
  const std::vector<uint32_t>& returned = bench.sdram[0]->line_fields();
  const int64_t failures = std::count_if(returned.begin(), returned.end(),
                                         [&](uint32_t field) { return (field & 0xFFFFF) == damaged; });
  expect_growth(session, before, after, kLineFailures, failures, "returns of the damaged line on channel A");
  expect_growth(session, before, after, kReissues, failures, "returns of the damaged line on channel A");
  // The cache still writes every good line with the cache disabled, it only never hits.
  expect_growth(session, before, after, kCacheFills,
                int64_t(sdram_lines(*bench.sdram[0]) + sdram_lines(*bench.sdram[1])) - failures,
                "good lines from both models");
  expect_growth(session, before, after, kChannelALines, int64_t(sdram_lines(*bench.sdram[0])), "channel A model lines");
  expect_growth(session, before, after, kChannelBLines, int64_t(sdram_lines(*bench.sdram[1])), "channel B model lines");
  check(session, failures > 0, "the damaged line was never read, so the failure counters were not exercised");
  bench.sdram[0]->load_line(damaged, files.index.index.lines.at(damaged));
  if (!session.write(kRegControl, 0)) return false;

  // send one bad payload and one bad header
  bench.note("test: a bad payload CRC and a bad header CRC");
  if (!snapshot(session, bench, before)) return false;
  host.corrupt_next_outgoing(smem::kFrameReads, 8, 1);
  if (!session.run_reads(session.add_reads(slice(reads, 0, 8)), 8, 10 * kMilli)) return false;
  host.corrupt_next_outgoing(smem::kFrameReads, 2, 1u << 20);
  if (!session.run_reads(session.add_reads(slice(reads, 8, 8)), 8, 10 * kMilli)) return false;
  if (!wait_idle(session, bench) || !snapshot(session, bench, after)) return false;
  expect_growth(session, before, after, kBadFrames, 2, "frames corrupted");

  // replay after a RESUME three frames back
  bench.note("test: RESUME three frames back");
  const uint64_t duplicates = host.counts().duplicate_results;
  if (!snapshot(session, bench, before)) return false;
  const uint16_t held = host.results_held();
  host.hold_acks = true;
  queue(session, bench, quick);
  if (!session.wait([&] { return uint16_t(host.results_held() - held) >= 3; }, 10 * kMilli, "three result frames"))
    return false;
  host.send_resume(uint16_t(host.results_held() - 3));
  bench.sim.run_for(30 * kMicro);
  host.hold_acks = false;
  if (!session.finish_reads(20 * kMilli) || !wait_idle(session, bench) || !snapshot(session, bench, after))
    return false;
  expect_growth(session, before, after, kReplays, int64_t(host.counts().duplicate_results - duplicates),
                "result frames the host received twice");
  check(session, host.counts().duplicate_results > duplicates, "nothing was replayed");

  // pull the cable twice
  bench.note("test: two cable pulls of 10 us");
  if (!snapshot(session, bench, before)) return false;
  for (int pull = 0; pull < 2; ++pull) {
    bench.pull_cable();
    bench.sim.run_for(10 * kMicro);
    bench.plug_cable();
    bench.sim.run_for(100 * kMicro);
  }
  if (!snapshot(session, bench, after)) return false;
  expect_growth(session, before, after, kClockLosses, 2, "cable pulls");

  // sample the idle contexts for 1 ms
  bench.note("test: idle contexts over 1 ms");
  if (!snapshot(session, bench, before)) return false;
  bench.sim.run_for(1 * kMilli);
  if (!snapshot(session, bench, after)) return false;
  expect_idle_samples(session, before, after);
  expect_frames(session, before, after);

  // A core reset clears every counter.
  bench.note("test: counters after a soft reset");
  const uint64_t reset_time = bench.now();
  const uint64_t frames_at_reset = host.counts().frames_sent;
  if (!session.write(kRegControl, kControlSoftReset)) return false;
  if (!session.wait([&] { return host.reset_pending(); }, 500 * kMicro, "the new reset count")) return false;
  host.reset_handled();
  if (!session.registers({{true, kRegControl, kControlClearResetFlag}}, nullptr, true)) return false;
  if (!snapshot(session, bench, after)) return false;
  // The sample phase after the reset is not known, so one sample more is allowed.
  const uint64_t cycles = (after.time - reset_time) / kCoreCycleFs;
  for (int counter = 0; counter < kCounterCount; ++counter) {
    const uint32_t value = after.values[counter];
    bool good = value == 0;
    if (counter == kLinkFrames) good = value <= host.counts().frames_sent - frames_at_reset + 2;
    if (counter == kIdleContexts) good = value % kContexts == 0 && value <= (cycles / kIdleSampleCycles + 2) * kContexts;
    check(session, good, std::string(kCounterNames[counter]) + " reads " + std::to_string(value) + " after a core reset");
  }
  std::printf("  after the reset: LINK_FRAMES %u, IDLE_CONTEXTS %u\n", after.values[kLinkFrames],
              after.values[kIdleContexts]);
  uint32_t peak_after = 0;
  if (!session.read(kRegHeldPeak, peak_after)) return false;
  check(session, peak_after == 0, "HELD_PEAK reads " + std::to_string(peak_after) + " after a core reset");

  // check records after the reload
  if (!session.load_index(files.index, true)) return false;
  if (!session.run_reads(session.add_reads(slice(reads, 0, 8)), 8, 10 * kMilli)) return false;
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"registers", "every register: power-on value, read back, read-only, unused addresses", true,
                      false, run_registers, true}),
    CaseRegistration({"counters", "event counters against the models, the host and the cable pulls", true, false,
                      run_counters, true}),
};

}  // namespace

}  // namespace tb
