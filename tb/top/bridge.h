// USB FIFO bridge model

#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "sim.h"

namespace tb {

struct BridgeConfig {
  size_t down_capacity = 4096;
  size_t up_capacity = 4096;
  // chance per cycle of a flag gap, and its longest length
  double rxf_gap = 0;
  double txe_gap = 0;
  uint32_t gap_cycles = 24;
  uint64_t seed = 7;
};

class BridgeModel {
 public:
  BridgeModel(Pins& pins, Log& log, const BridgeConfig& config);

  // at each rising edge of clk_usb
  void before_edge(uint64_t now_fs);
  void after_edge(uint64_t now_fs);

  // host side
  size_t down_room() const { return connected_ ? config_.down_capacity - down_.size() : 0; }
  void host_write(uint32_t word);
  bool host_read(uint32_t& word);
  size_t up_words() const { return up_.size(); }

  // cable
  void pull(uint64_t now_fs);
  void plug(uint64_t now_fs);
  bool connected() const { return connected_; }

  void set_gaps(double rxf, double txe) {
    config_.rxf_gap = rxf;
    config_.txe_gap = txe;
  }
  // report any transfer while the chip is held in reset
  void forbid_transfers(bool on) { forbidden_ = on; }
  // keep usb_rxf_n high, so that downstream words stay in the bridge
  void hold_downstream(bool on) {
    held_ = on;
    drive_flags();
  }

  // keep usb_txe_n high, so that the chip cannot write
  void hold_upstream(bool on) {
    up_held_ = on;
    drive_flags();
  }

  // time of the first transfer after a mark, 0 if none yet
  void mark(uint64_t now_fs) {
    mark_fs_ = now_fs;
    first_after_mark_fs_ = 0;
  }
  uint64_t first_transfer_after_mark() const { return first_after_mark_fs_; }
  uint64_t mark_time() const { return mark_fs_; }

  // times of every transfer, in each direction
  const std::vector<uint64_t>& read_times() const { return read_times_; }
  const std::vector<uint64_t>& write_times() const { return write_times_; }
  size_t transfers_between(uint64_t from_fs, uint64_t to_fs) const;
  // first transfer either way at or after a time, 0 if none
  uint64_t first_transfer_from(uint64_t from_fs) const;
  // upstream MB/s at the pins over a stretch, and the busiest stretch of a length inside it
  double up_megabytes_per_second(uint64_t from_fs, uint64_t to_fs) const;
  double peak_up_megabytes_per_second(uint64_t from_fs, uint64_t to_fs, uint64_t window_fs) const;

  uint64_t words_written() const { return host_written_; }
  uint64_t words_down() const { return words_down_; }
  // words taken by the FPGA or lost in a pull
  uint64_t down_position() const { return words_down_ + words_lost_; }
  uint64_t words_up() const { return words_up_; }
  size_t down_pending() const { return down_.size(); }

 private:
  void drive_flags();

  Pins& pins_;
  Log& log_;
  BridgeConfig config_;
  Random random_;
  std::deque<uint32_t> down_, up_;
  bool connected_ = true;
  bool forbidden_ = false;
  bool held_ = false;
  bool up_held_ = false;
  // in reset until usb_reset_n has been seen low and then high
  bool in_reset_ = true;
  bool reset_seen_ = false;
  // a reset after power-up
  bool later_reset_ = false;
  bool driving_ = false;
  bool oe_low_[2] = {false, false};
  uint32_t rxf_gap_ = 0, txe_gap_ = 0;
  // edges in a row at which usb_txe_n was high
  int txe_high_edges_ = 0;
  uint64_t host_written_ = 0, words_down_ = 0, words_up_ = 0, words_lost_ = 0;
  uint64_t now_ = 0;
  uint64_t mark_fs_ = 0, first_after_mark_fs_ = 0;
  std::vector<uint64_t> read_times_, write_times_;
};

}  // namespace tb
