// Behavioural stand-in for smem_chip

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <unordered_map>
#include <unordered_set>
#include <vector>

#include "host.h"
#include "sim.h"
#include "smem_model.h"

namespace tb {

// The search written again from the specification. A missing line ends the attempt, and the
// read is searched again from the start once the line arrives.
class StubSearch {
 public:
  struct Index {
    std::array<uint32_t, 5> count{};
    uint32_t sentinel = 0;
  };
  struct Missing {
    uint32_t lines[2];
    int count;
  };
  struct Failed {};
  using Lookup = std::function<const smem::Line*(uint32_t)>;  // nullptr: missing; throws Failed
  // extensions kept across attempts
  struct Key {
    uint64_t interval;  // k and l
    uint64_t rest;      // s and base
    bool operator==(const Key& other) const { return interval == other.interval && rest == other.rest; }
  };
  struct KeyHash {
    size_t operator()(const Key& key) const { return std::hash<uint64_t>()(key.interval * 0x9E3779B97F4A7C15ull ^ key.rest); }
  };
  using Memo = std::unordered_map<Key, std::array<uint32_t, 3>, KeyHash>;

  StubSearch(const Index& index, Lookup lookup, Memo* memo = nullptr)
      : index_(index), lookup_(std::move(lookup)), memo_(memo) {}
  // throws Missing or Failed
  std::vector<smem::Match> search(const smem::Bases& read, uint64_t& steps);

 private:
  struct Interval {
    uint32_t k, l, s;
  };
  void ranks(const smem::Line& line, uint32_t row, uint32_t rank[4]) const;
  Interval backward(const Interval& interval, int base, uint64_t& steps);
  Interval forward(const Interval& interval, int base, uint64_t& steps);
  Interval start(int base) const;

  Index index_;
  Lookup lookup_;
  Memo* memo_;
};

// Trace capture with a holding register and a lost-event count per source
class StubTrace {
 public:
  static constexpr int kSources = 12, kRequesters = 15;
  static constexpr size_t kBufferWords = 4096;
  struct Word {
    uint64_t stamp;
    int source;
    uint32_t payload;
  };

  // Call merge() first in a cycle, then offer() for its events, then next_cycle().
  void merge();
  void offer(int source, uint32_t payload);
  // true when an event was lost in the cycle
  bool next_cycle();
  std::deque<Word>& buffer() { return buffer_; }

 private:
  struct Source {
    bool held = false;
    // the held word waits until a marker has carried the count before it
    bool blocked = false;
    Word word{};
    int count = 0;
  };
  Source sources_[kSources];
  std::deque<Word> buffer_;
  uint64_t stamp_ = 0;
  int next_ = 0;
  bool lost_ = false;
};

class StubChip : public Device {
 public:
  struct Options {
    uint32_t powerup_cycles = 25600;
    uint32_t refresh_cycles = 960;
    int contexts = 48;
    // planted fault: take frames whatever reset count they carry
    bool ignore_reset_count = false;
    // planted fault: an ACTIVE in place of the first refresh of a re-initialization, and a
    // refresh every 100 cycles while the PLL is unlocked
    bool reset_commands = false;
    // planted faults of the result filter
    enum class FilterFault {
      none,
      no_mask,        // registers keep every bit written
      no_pending,     // a write takes effect at once and reads keep their credit
      recount,        // a duplicate frame's response counts the reads again
      kept_by_reset,  // a core reset leaves both pairs
      no_flag,        // header bit 26 never set
      room,           // read batches keep their credit and room while a pair is pending
      status_stuck,   // STATUS bit 7 always set
    };
    FilterFault filter_fault = FilterFault::none;
  };
  explicit StubChip(const Options& options);
  std::string name() const override { return "loopback stub"; }
  void eval(Pins& pins, uint64_t now_fs) override;

 private:
  struct Job {
    bool write = false;
    uint32_t line = 0;
    uint32_t epoch = 0;
    std::array<uint32_t, 16> data{};
  };
  struct Op {
    int command;  // 0 ACTIVE, 1 READ, 2 WRITE, 3 PRECHARGE
    int bank;
    uint16_t address;
    int wait;
  };
  enum ChannelState { kReset, kPowerUp, kPrechargeAll, kRefresh1, kRefresh2, kMode, kReady };
  struct Channel {
    // memory side
    ChannelState state = kReset;
    uint32_t wait = 0;
    int init_refreshes = 0;
    int initializations = 0;
    uint32_t refresh_timer = 0;
    int refresh_owed = 0;
    std::deque<Op> ops;
    bool job_active = false;
    Job job;
    int write_index = 0, write_left = 0;
    int64_t capture_count = 0;
    struct Beat {
      int64_t cycle;
      int index;
      uint32_t line, epoch;
    };
    std::deque<Beat> beats;
    Beat sample{};
    bool sample_due = false;
    std::array<uint32_t, 16> captured{};
    bool reinit = false;
    // core side
    std::deque<Job> requests;
    std::deque<Job> fills;
    uint32_t epoch = 0;
    int drain = 0;
    uint64_t writes_issued = 0, writes_done = 0;
  };
  struct Context {
    bool busy = false;
    bool dirty = false;
    uint32_t read_number = 0;
    smem::Bases bases;
    std::unordered_map<uint32_t, smem::Line> lines;
    std::unordered_set<uint32_t> failed, requested;
    StubSearch::Memo memo;
  };
  struct Miss {
    std::vector<int> waiters;
    unsigned tried = 0;
    int channel = -1;
  };
  struct Frame {
    uint8_t type;
    uint16_t seq;
    std::vector<uint32_t> payload;
  };

  void osc_edge(Pins& pins);
  void usb_edge(Pins& pins);
  void core_edge();
  void capture_edge(int channel, Pins& pins);
  void mem_edge(int channel, Pins& pins);

  void reset_core(bool lock_loss);
  void reset_mem(Channel& channel);
  void reset_usb();
  void reinit_channel(int channel);
  bool core_in_reset() const { return lock_reset_ || soft_reset_cycles_ > 0; }

  // link
  void receive_words();
  void take_frame(uint8_t type, uint16_t ack, uint16_t seq, uint16_t ack2,
                  const std::vector<uint32_t>& payload, bool payload_good);
  bool well_formed(uint8_t type, const std::vector<uint32_t>& payload) const;
  void drop_malformed();
  bool take_reads(const std::vector<uint32_t>& payload);
  bool take_index(const std::vector<uint32_t>& payload);
  std::vector<uint32_t> execute_registers(const std::vector<uint32_t>& payload);
  void transmit();
  void start_frame(uint8_t type, uint16_t seq, const std::vector<uint32_t>& payload);
  void issue(Channel& channel, SdramPins& pins, const Op& op);
  bool channel_ready(int channel) const;
  StubSearch::Index index_view() const;
  uint16_t credit() const;
  uint8_t flags() const;

  // core
  void dispatch();
  void run_context(int id);
  void request_line(int context, uint32_t line);
  void issue_misses();
  void take_fills(int channel);
  void deliver(uint32_t line, const smem::Line* data, const std::vector<int>& waiters);
  void load_lines();
  bool reads_in_flight() const;
  void filter_matches(std::vector<uint32_t>& record, const std::vector<smem::Match>& matches) const;
  void update_filter();
  void trace_event(int source, uint32_t payload);
  void count_steps(int context, uint64_t steps);

  Options options_;
  uint64_t now_ = 0;
  uint8_t last_[kClockCount] = {};

  // osc domain
  bool lock_reset_ = true;
  int lock_count_ = 0;
  uint64_t usb_counter_ = 0;
  uint8_t monitor_sync_[2] = {0, 0};
  uint8_t monitor_last_ = 0;
  int monitor_since_ = 0, monitor_regular_ = 0;
  bool usb_lost_ = true;

  // usb domain
  enum PhyMode { kIdle, kRead, kWrite, kTurn };
  PhyMode phy_mode_ = kIdle;
  int phy_turn_ = 0, phy_burst_ = 0;
  bool phy_write_next_ = false;
  std::deque<uint32_t> rx_fifo_, tx_fifo_;

  // The core-reset count lives in the osc domain and survives a core reset.
  uint8_t reset_count_ = 0;

  // core domain
  int soft_reset_cycles_ = 0;
  std::deque<uint32_t> rx_words_;
  std::vector<uint32_t> tx_frame_;
  size_t tx_position_ = 0;
  uint16_t data_expected_ = 1, register_expected_ = 1, result_next_ = 1;
  std::vector<uint32_t> kept_response_;
  uint16_t kept_seq_ = 0;
  bool soft_reset_requested_ = false;
  bool response_pending_ = false;
  std::deque<Frame> window_;
  size_t window_words_ = 0;
  std::deque<uint16_t> replay_;
  bool status_wanted_ = true;
  uint64_t status_timer_ = 0;
  uint32_t last_header_[3] = {~0u, ~0u, ~0u};
  int record_idle_ = 0;

  uint32_t registers_[0x18] = {};

  // result filter: the latest values, which are also the pending pair, and the pair in force
  struct FilterPair {
    uint32_t min_length = 0, cap = 0;
  };
  FilterPair filter_latest_, filter_in_force_;
  bool filter_pending_ = false;
  uint32_t reads_accepted_ = 0;
  std::vector<size_t> kept_filter_words_;
  uint32_t counters_[kCounterCount] = {};
  StubTrace trace_;
  uint16_t trace_seq_ = 1;
  int trace_wait_ = 0;
  bool cache_disable_ = false;
  bool index_valid_ = false, loading_ = false, load_failed_ = false, reset_seen_ = true;
  bool load_end_pending_ = false, load_channel_reset_ = false;
  std::deque<uint32_t> read_queue_;
  std::deque<std::pair<uint32_t, std::array<uint32_t, 16>>> loader_;
  uint32_t next_read_number_ = 0, next_record_ = 0;
  std::vector<Context> contexts_;
  int dispatch_engine_ = 0;
  std::map<uint32_t, Miss> misses_;
  std::deque<uint32_t> pending_misses_;
  struct Hit {
    int context;
    uint32_t line;
    smem::Line data;
  };
  std::deque<Hit> hits_;
  struct CacheRow {
    bool valid = false;
    uint32_t line = 0;
    smem::Line data;
  };
  std::vector<CacheRow> cache_;
  std::map<uint32_t, std::vector<uint32_t>> reorder_;
  std::deque<uint32_t> records_;
  Channel channel_[2];
};

}  // namespace tb
