// SDR SDRAM channel model

#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "sim.h"
#include "smem_model.h"

namespace tb {

// Assumed part figures, in 8 ns cycles unless marked
struct SdramTiming {
  int cl_min = 3;
  int trcd = 3, trp = 3, tras = 6, trc = 8, trrd = 2, twr = 2, trfc = 9, tmrd = 2;
  uint64_t refresh_interval_fs = 7812500ull * 1000;  // 64 ms / 8192
  int refresh_postpone = 8;
  uint64_t powerup_fs = 200ull * 1000 * kFemtoPerNano;
  // The pins hold random initial values until the power-on reset has reached the pin
  // registers, two clk_mem edges after it asserts, so they are not checked before this.
  uint64_t pins_settle_fs = 100 * kFemtoPerNano;
  // read data valid from tAC after an edge until tOH after the next (CAS latency 3)
  uint64_t tac_fs = 5400 * kFemtoPerPico, toh_fs = 2500 * kFemtoPerPico;
  // Board and buffers both ways, from the forwarded clock leaving the FPGA to the data at its
  // capture register. Assumed figure, nominal of the channel budget.
  uint64_t round_trip_fs = 4690 * kFemtoPerPico;
};

enum class SdramFault { none, early_precharge, early_read };

class SdramModel {
 public:
  static constexpr int kBanks = 4, kRows = 8192, kColumns = 512, kBurst = 8;

  // Read data reaches the chip after the round trip, so the model hands each bus change to a
  // scheduler instead of driving the pin at once.
  using Scheduler = std::function<void(uint64_t time_fs, std::function<void()> action)>;

  SdramModel(std::string name, SdramPins& pins, Log& log, const SdramTiming& timing,
             uint64_t seed, Scheduler scheduler);

  // at each rising edge of clk_mem_capture
  void before_edge(uint64_t now_fs);
  void after_edge(uint64_t now_fs);

  // backdoor
  void load_line(uint32_t line_number, const smem::Line& line);
  smem::Line peek_line(uint32_t line_number);
  void damage_line(uint32_t line_number, int bit);
  void fill_pattern();

  // After a lock loss the controller may stop refreshing until it loads the mode register
  // again. A lapse then scrambles the contents instead of raising an error.
  void expect_reinit();
  // a re-initialization was expected and the mode register has not been loaded since
  bool reinitializing() const { return reinit_allowed_; }
  // Any command but NOP and INHIBIT is an error while a reason is set, because the channel is
  // in reset.
  void forbid_commands(const std::string& reason) { forbidden_ = reason; }
  void allow_commands() { forbidden_.clear(); }
  // the power-up wait starts again, as after a PLL lock loss
  void restart_powerup(uint64_t now_fs) { powerup_from_fs_ = now_fs; }
  void inject(SdramFault fault) { fault_ = fault; }
  void trace_commands(bool on) { trace_ = on; }

  bool initialized() const { return initialized_; }
  // cycles from the last LOAD MODE REGISTER to the ACTIVE after it, -1 if none yet
  int64_t first_active_after_mode() const { return active_after_mode_; }
  uint64_t mode_loads() const { return mode_loads_; }

  // times of the commands that the reset checks look at, since construction
  struct CommandTimes {
    std::vector<uint64_t> active, precharge_all, refresh, mode;
  };
  const CommandTimes& command_times() const { return times_; }
  uint64_t cycle() const { return cycle_; }

  struct Stats {
    uint64_t activates = 0, reads = 0, writes = 0, refreshes = 0, precharges = 0;
    uint64_t read_beats = 0, write_beats = 0;
    uint64_t first_read_fs = 0, last_read_fs = 0;
  };
  const Stats& stats() const { return stats_; }
  void clear_stats() {
    stats_ = Stats();
    beat_marks_.clear();
    line_fields_.clear();
  }
  // the line-number word (column 12) of every line read since clear_stats, in bus order
  const std::vector<uint32_t>& line_fields() const { return line_fields_; }
  double read_megabytes_per_second() const;
  // rate between the 10% and 90% points of the read beats
  double steady_megabytes_per_second() const;
  // rate in each of `parts` equal stretches of time from the first to the last read beat
  std::vector<double> rate_profile(int parts) const;

 private:
  enum Command { kInhibit, kNop, kActive, kRead, kWrite, kTerminate, kPrecharge, kRefresh, kMode };
  struct Bank {
    bool active = false;
    int row = 0;
    int64_t activated = -1000000;
    int64_t precharged = -1000000;
    int64_t last_write = -1000000;
    bool auto_precharge = false;
    int64_t auto_precharge_at = 0;
  };
  struct Beat {
    int64_t cycle;
    int bank;
    int row;
    int column;
  };

  static const char* command_name(Command command);
  uint32_t& word(int bank, int row, int column);
  int burst_column(int start, int beat) const;
  bool bank_idle(int bank) const;
  void violation(const std::string& text);
  void decode_command(Command command, int bank, uint16_t a);
  void begin_operation();
  void precharge(int bank, bool check);
  void cancel_reads_from(int64_t cycle, int bank);
  void cancel_writes_from(int64_t cycle, int bank);
  void check_since(int64_t since, int minimum, const char* rule);
  void track_refresh();
  uint32_t noise();

  std::string name_;
  SdramPins& pins_;
  Log& log_;
  SdramTiming timing_;
  Random random_;
  // rows are allocated when first touched
  std::vector<std::unique_ptr<uint32_t[]>> rows_;
  SdramFault fault_ = SdramFault::none;
  bool trace_ = false;

  uint64_t now_ = 0;
  int64_t cycle_ = 0;
  Bank bank_[kBanks];
  int64_t last_active_ = -1000000, last_refresh_ = -1000000, last_mode_ = -1000000;
  int cas_latency_ = 3;
  bool burst_write_ = true;
  bool interleaved_ = false;

  // power-up and initialization
  bool precharged_all_ = false;
  int init_refreshes_ = 0;
  bool mode_loaded_ = false;
  bool initialized_ = false;
  bool reinit_allowed_ = false;
  bool cke_reported_ = false;

  // refresh debt, in intervals
  uint64_t refresh_due_fs_ = 0;
  int refresh_debt_ = 0;
  bool refresh_late_ = false;

  std::deque<Beat> reads_, writes_;
  uint8_t dqm_history_[2] = {0, 0};
  bool driving_ = false;
  Scheduler scheduler_;
  int64_t injected_bank_ = -1;
  int64_t active_after_mode_ = -1;
  uint64_t mode_loads_ = 0;
  std::string forbidden_;
  uint64_t powerup_from_fs_ = 0;
  // between a PRECHARGE ALL after initialization and the LOAD MODE REGISTER that ends it
  bool reinit_sequence_ = false;
  int reinit_refreshes_ = 0;
  CommandTimes times_;

  Stats stats_;
  std::vector<uint64_t> beat_marks_;
  std::vector<uint32_t> line_fields_;
};

}  // namespace tb
