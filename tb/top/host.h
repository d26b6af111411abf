// Host side of the link

#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "bridge.h"
#include "sim.h"
#include "smem_model.h"

namespace tb {

constexpr uint16_t kRegId = 0x0000, kRegControl = 0x0001, kRegStatus = 0x0002,
                   kRegChannelControl = 0x0003, kRegIndexControl = 0x0004,
                   kRegLoadNumber = 0x0005, kRegBwtLength = 0x0006, kRegSentinel = 0x0007,
                   kRegCount0 = 0x0008, kRegTraceControl = 0x0010, kRegTraceMask = 0x0011;
constexpr uint16_t kRegCounters = 0x0100, kRegHeldPeak = 0x0111;
enum Counter {
  kEngineSteps, kHoldStalls, kIdleContexts, kCacheHits, kCacheMisses, kCacheFills, kLineFailures,
  kReissues, kChannelALines, kChannelBLines, kChannelABusy, kChannelBBusy, kLinkFrames, kBadFrames,
  kReplays, kTraceDrops, kClockLosses, kCounterCount
};
constexpr uint32_t kControlSoftReset = 1, kControlCacheDisable = 2, kControlClearResetFlag = 4;
constexpr uint32_t kStatusIndexValid = 1, kStatusLoading = 2, kStatusLoadFailed = 4,
                   kStatusResetSeen = 8, kStatusChannelA = 16, kStatusChannelB = 32,
                   kStatusIdle = 64;
constexpr uint32_t kStatusCalibrating = 256;
constexpr uint8_t kFlagIndexValid = 1, kFlagLoading = 2, kFlagLoadFailed = 4, kFlagResetSeen = 8;
constexpr int kFlagResetCountShift = 4;
constexpr size_t kReadFrameWords = 512;
constexpr size_t kRegisterFrameAccesses = 16;

// SDRAM calibration registers, by offset from each channel's base
constexpr uint16_t kRegCalibration[2] = {0x0030, 0x0040};
constexpr uint16_t kCalPhase = 0x0, kCalReadDelay = 0x1, kCalRange = 0x2, kCalStart = 0x3, kCalStatus = 0x4,
                   kCalErrorMask = 0x5, kCalMap0 = 0x8;
constexpr uint32_t kCalBusy = 1, kCalDone = 2, kCalFailed = 4, kCalCut = 8, kCalAborted = 16;
constexpr uint32_t kRegisterRefused = 0xFFFFFFFFu;
constexpr int kResetPhase = 14, kResetReadDelay = 10;
// phases at which commands meet their setup and hold at the SDRAM
constexpr int kCommandPhaseFirst = 11, kCommandPhaseLast = 26;

struct CalibrationRange {
  int phase_first = 11, phase_last = 26, delay_first = 10, delay_last = 12;
  uint32_t word() const {
    return uint32_t(phase_first & 31) | uint32_t(phase_last & 31) << 8 | uint32_t(delay_first & 15) << 16 |
           uint32_t(delay_last & 15) << 24;
  }
  static CalibrationRange from_word(uint32_t word) {
    return {int(word & 31), int(word >> 8 & 31), int(word >> 16 & 15), int(word >> 24 & 15)};
  }
  // the last point of each axis that a sweep visits
  int phase_end() const { return phase_last < phase_first ? phase_first : std::min(phase_last, phase_first + 15); }
  int delay_end() const { return delay_last < delay_first ? delay_first : std::min(delay_last, delay_first + 7); }
};

struct CalibrationStatus {
  bool busy = false, done = false, failed = false, cut = false, aborted = false;
  int phase = 0, delay = 0, width = 0;
  static CalibrationStatus from_word(uint32_t word) {
    CalibrationStatus status;
    status.busy = word & kCalBusy;
    status.done = word & kCalDone;
    status.failed = word & kCalFailed;
    status.cut = word & kCalCut;
    status.aborted = word & kCalAborted;
    status.phase = int(word >> 8 & 31);
    status.delay = int(word >> 16 & 15);
    status.width = int(word >> 24 & 31);
    return status;
  }
};

// Read window of READ_DELAY d for x = phase + round trip, in ps
constexpr int64_t read_window_first_ps(int delay) { return 4000 * int64_t(delay) - 33803; }
constexpr int64_t read_window_last_ps(int delay) { return 4000 * int64_t(delay) - 30205; }
inline bool read_window_passes(int delay, int64_t x_ps) {
  return x_ps >= read_window_first_ps(delay) && x_ps <= read_window_last_ps(delay);
}

// Pass map and choice that a sweep must give on a board of the round trip. A point outside the
// command range fails, because the SDRAM samples its commands wrongly there.
struct CalibrationExpectation {
  CalibrationRange range;
  std::array<uint8_t, 16> rows{};
  bool failed = true, cut = false;
  int delay = -1, first = -1, last = -1, phase = -1, width = 0;
  uint32_t map_word(int k) const {
    return uint32_t(rows[4 * k]) | uint32_t(rows[4 * k + 1]) << 8 | uint32_t(rows[4 * k + 2]) << 16 |
           uint32_t(rows[4 * k + 3]) << 24;
  }
};
CalibrationExpectation expected_calibration(uint64_t round_trip_ps, const CalibrationRange& range);
// the map as a grid, one row of d per P
std::string calibration_map_text(const CalibrationRange& range, const uint32_t map[4]);
// the 64 words of the test pattern, word w in column w % 16 of test line 2^20 - 4 + w / 16
std::array<uint32_t, 64> calibration_pattern();
constexpr uint32_t kCalibrationLine = (1u << 20) - 4;

struct HostConfig {
  uint64_t tick_fs = 20 * kFemtoPerNano;
  uint64_t resend_fs = 60000 * kFemtoPerNano;
  uint64_t register_retry_fs = 40000 * kFemtoPerNano;
  uint64_t ack_delay_fs = 2000 * kFemtoPerNano;
  int ack_every = 4;
  int index_lines_per_frame = 30;
  size_t index_window_words = 1020;
  size_t read_frame_words = kReadFrameWords;
};

// Sequence numbers wrap at 16 bits, and a is at or before b when b - a < 32768.
inline bool seq_not_after(uint16_t a, uint16_t b) { return uint16_t(b - a) < 32768; }

class Host {
 public:
  Host(BridgeModel& bridge, Log& log, const HostConfig& config);

  void tick(uint64_t now_fs);

  // reads and their expected records
  size_t add_read(const smem::Bases& bases, const smem::ReadRecord& expected);
  void queue_reads(size_t first, size_t count);
  size_t reads() const { return reads_.size(); }
  size_t records_done() const { return records_done_; }
  bool all_records() const { return records_done_ == reads_.size(); }
  size_t reads_waiting() const { return to_send_.size(); }
  // bridge word count at the end of the last data frame sent for the first time
  uint64_t new_frames_end() const { return new_frames_end_; }

  // register stream, one frame outstanding
  int queue_registers(const std::vector<smem::RegisterAccess>& accesses, bool clears_reset = false);
  bool register_done(int ticket) const;
  const std::vector<uint32_t>& register_values(int ticket) const;

  // Each filter write starts a pair at the read number in its response, and every record is
  // compared with the model's record filtered by the pair of its read. Records that arrive while
  // a filter write is unanswered wait for its response.
  // planted fault: take the boundary from the reads sent ahead of the write, not from its response
  bool filter_send_order = false;

  // Index lines in INDEX frames, queued once LOAD_BEGIN has been answered. Every read batch
  // still unacknowledged then was refused, so it gives its number to the index frames and its
  // reads wait for the index.
  void queue_index(const std::vector<smem::Line>* lines);
  uint64_t withdrawn_frames() const { return withdrawn_frames_; }
  bool index_sent() const;
  size_t index_lines_packed() const { return index_next_; }

  // cable
  void disconnect(uint64_t now_fs);
  void reconnect(uint64_t now_fs);
  bool connected() const { return connected_; }

  // last good upstream header
  uint16_t device_ack() const { return device_ack_; }
  uint16_t credit() const { return credit_; }
  uint8_t flags() const { return flags_; }
  bool header_seen() const { return headers_ > 0; }
  uint64_t headers() const { return headers_; }

  // core resets, seen as a change of the reset count in flags bits 7:4
  int resets_seen() const { return resets_seen_; }
  int reset_count() const { return reset_count_; }
  // restarts that came before the host had cleared flag bit 3 after the previous one
  int resets_before_clear() const { return resets_before_clear_; }
  bool reset_pending() const { return reset_pending_; }
  void reset_handled() { reset_pending_ = false; }

  // Restarts of the register stream, as after power-on or the reset button, seen as ack2 back at
  // 0 after a register frame was answered. Each is also a core reset above.
  struct Restart {
    uint64_t time_fs = 0;
    uint8_t type = 0, flags = 0;
  };
  int restarts_seen() const { return restarts_seen_; }
  // the frame that showed the last restart
  const Restart& last_restart() const { return last_restart_; }

  // a filter write or calibration request sent and not yet answered
  bool mode_change_unanswered() const { return register_outstanding_ && outstanding_.mode_change; }

  // test controls
  bool hold_acks = false;        // acknowledge nothing (the whole batch is written first)
  // Send read batches whatever the credit says, and data frames while a mode change is unanswered.
  // Cases set it to have a batch refused on purpose.
  bool ignore_credit = false;
  bool stall_upstream = false;   // stop reading from the bridge
  bool pause_reads = false;      // pack no new read frames
  void duplicate_next_data_frame() { duplicate_next_ = true; }
  // planted fault: a reset count that changes again before the flag is cleared is not followed
  bool ignore_second_reset = false;
  // planted fault: send data frames on credit while a mode change is unanswered
  bool ignore_mode_change = false;
  void send_resume(uint16_t ack);
  // a register frame outside the host's own stream
  void send_register_frame(uint16_t seq, const std::vector<smem::RegisterAccess>& accesses);
  // the same with a payload of raw words, which may be malformed
  void send_register_words(uint16_t seq, const std::vector<uint32_t>& payload);
  // Change the payload of the next READS or INDEX frame before it is packed, so that its CRCs
  // hold. A kept change goes with every resend of the frame. Otherwise only the first sending
  // carries it and a resend goes out as packed.
  void reshape_next_data_frame(uint8_t type, const std::function<void(std::vector<uint32_t>&)>& change, bool kept);
  uint16_t last_register_seq() const { return uint16_t(next_register_seq_ - 1); }
  // the last register response to a frame that was not outstanding, such as a duplicate
  uint16_t stale_response_seq() const { return stale_seq_; }
  const std::vector<uint32_t>& stale_response() const { return stale_payload_; }
  uint16_t last_data_sent() const { return last_data_sent_; }
  // reads sent since the last core reset, refused batches withdrawn
  size_t epoch_reads() const { return epoch_reads_.size(); }
  size_t tx_pending() const { return tx_.size(); }
  uint16_t results_held() const { return result_held_; }
  void corrupt_next_outgoing(uint8_t type, size_t word, uint32_t mask);
  // words count from the sync word
  void corrupt_next_incoming(uint8_t type, size_t word, uint32_t mask);
  void corrupt_record(size_t record_index) { corrupt_record_ = long(record_index); }

  // frame and record counts
  struct Counts {
    uint64_t frames_sent = 0, frames_received = 0, data_resends = 0, register_resends = 0;
    uint64_t resumes = 0, hunt_words = 0, bad_headers = 0, bad_payloads = 0;
    uint64_t duplicate_results = 0, missing_results = 0, acks_sent = 0;
    uint64_t trace_frames = 0, trace_words = 0, trace_lost_frames = 0;
    uint64_t status_frames = 0, result_words = 0, stale_responses = 0, cut_frames = 0;
    // records with header bit 26, and those of them that kept no match
    uint64_t filtered_records = 0, emptied_records = 0;
    // upstream headers that carried credit
    uint64_t credited_headers = 0;
    // mode changes that held data frames back, and data frames sent during one without credit
    uint64_t mode_change_holds = 0, uncredited_during_mode_change = 0;
  };
  const Counts& counts() const { return counts_; }
  uint64_t bad_payloads_of(uint8_t type) const {
    auto found = bad_payload_types_.find(type);
    return found == bad_payload_types_.end() ? 0 : found->second;
  }
  const std::vector<uint32_t>& trace_words() const { return trace_words_; }
  uint64_t last_record_fs() const { return last_record_fs_; }

  // When the last word of a read's first READS frame left the bridge, and when its record came
  struct ReadTimes {
    uint64_t taken_fs = 0, record_fs = 0;
    uint32_t matches = 0;
  };
  ReadTimes read_times(size_t id) const { return reads_[id].times; }

  // downstream frames by bridge word count
  struct Placed {
    uint8_t type;
    uint64_t first, end;
  };
  const std::deque<Placed>& placed() const { return placed_; }
  // upstream frame arrived in part
  bool receiving_frame(uint8_t type) const;

 private:
  struct DataFrame {
    uint16_t seq;
    uint8_t type;
    std::vector<uint32_t> payload;
    std::vector<size_t> read_ids;
    uint64_t sent_fs = 0;
    bool sent = false;
  };
  struct RegisterFrame {
    int ticket;
    uint16_t seq;
    std::vector<uint32_t> payload;
    uint64_t sent_fs = 0;
    bool clears_reset = false;
    bool filter = false;
    bool mode_change = false;
    bool held_data = false;
    size_t reads_sent = 0;
    uint32_t records_before = 0;
  };
  struct ReadEntry {
    smem::Bases bases;
    smem::ReadRecord expected;
    bool done = false;
    ReadTimes times;
  };
  struct Entering {
    uint64_t end_word;
    std::vector<size_t> read_ids;
  };

  void send_frame(uint8_t type, uint16_t seq, const std::vector<uint32_t>& payload, int ack = -1);
  void transmit(DataFrame& frame);
  void receive();
  void take_header(const smem::FrameHeader& header);
  void take_frame(const smem::FrameHeader& header, std::vector<uint32_t>& payload);
  void take_records();
  void check_record(const std::vector<uint32_t>& words);
  void take_filter_response(const std::vector<uint32_t>& payload);
  void core_reset(int count);
  void restart(const smem::FrameHeader& header);
  void make_frames();
  bool hold_data();
  void resend_data();
  size_t unacked_read_words() const;
  size_t unacked_index_words() const;

  BridgeModel& bridge_;
  Log& log_;
  HostConfig config_;
  uint64_t now_ = 0;
  bool connected_ = true;

  std::vector<ReadEntry> reads_;
  std::deque<size_t> to_send_;
  std::vector<size_t> epoch_reads_;
  std::deque<Entering> entering_;
  size_t records_done_ = 0;
  uint32_t next_read_number_ = 0;
  uint64_t last_record_fs_ = 0;

  // downstream
  std::deque<uint32_t> tx_;
  uint64_t placed_words_ = 0;
  std::deque<Placed> placed_;
  std::deque<DataFrame> unacked_;
  uint16_t next_seq_ = 1;
  uint16_t last_data_sent_ = 0;
  uint64_t new_frames_end_ = 0;
  uint64_t withdrawn_frames_ = 0;
  bool resend_now_ = false;
  const std::vector<smem::Line>* index_lines_ = nullptr;
  size_t index_next_ = 0;

  // register stream
  std::deque<RegisterFrame> register_queue_;
  bool register_outstanding_ = false;
  bool resend_register_now_ = false;
  RegisterFrame outstanding_;
  uint16_t next_register_seq_ = 1;
  uint16_t register_answered_ = 0;
  int next_ticket_ = 1;
  std::map<int, std::vector<uint32_t>> register_results_;
  uint16_t stale_seq_ = 0;
  std::vector<uint32_t> stale_payload_;

  // result filter
  uint32_t filter_min_length_ = 0, filter_cap_ = 0;
  smem::FilterSchedule filter_schedule_;
  std::deque<std::vector<uint32_t>> held_records_;

  // upstream
  std::vector<uint32_t> rx_;
  size_t rx_position_ = 0;
  std::vector<uint32_t> stream_;
  size_t stream_position_ = 0;
  uint16_t result_held_ = 0;
  uint16_t ack_sent_ = 0;
  uint64_t ack_due_fs_ = 0;
  uint64_t resume_sent_fs_ = 0;
  bool resume_wanted_ = false;
  uint16_t trace_next_ = 0;
  bool trace_started_ = false;
  std::vector<uint32_t> trace_words_;

  uint16_t device_ack_ = 0, device_ack2_ = 0, credit_ = 0;
  uint8_t flags_ = 0;
  uint64_t headers_ = 0;
  int reset_count_ = -1;
  bool reset_armed_ = false;
  bool reset_clearing_ = false;
  bool reset_pending_ = false;
  int resets_seen_ = 0;
  int resets_before_clear_ = 0;
  int restarts_seen_ = 0;
  Restart last_restart_;

  // planted faults
  bool duplicate_next_ = false;
  int reshape_type_ = -1;
  bool reshape_kept_ = false;
  std::function<void(std::vector<uint32_t>&)> reshape_;
  int corrupt_out_type_ = -1;
  size_t corrupt_out_word_ = 0;
  uint32_t corrupt_out_mask_ = 0;
  int corrupt_in_type_ = -1;
  size_t corrupt_in_word_ = 0;
  uint32_t corrupt_in_mask_ = 0;
  long corrupt_record_ = -1;
  size_t records_seen_ = 0;

  Counts counts_;
  std::map<uint8_t, uint64_t> bad_payload_types_;
};

}  // namespace tb
