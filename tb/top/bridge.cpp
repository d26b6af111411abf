// USB FIFO bridge model

#include "bridge.h"

#include <algorithm>

namespace tb {

BridgeModel::BridgeModel(Pins& pins, Log& log, const BridgeConfig& config)
    : pins_(pins), log_(log), config_(config), random_(config.seed) {
  drive_flags();
}

void BridgeModel::host_write(uint32_t word) {
  if (!connected_ || down_.size() >= config_.down_capacity) return;
  down_.push_back(word);
  ++host_written_;
}

bool BridgeModel::host_read(uint32_t& word) {
  if (up_.empty()) return false;
  word = up_.front();
  up_.pop_front();
  return true;
}

void BridgeModel::pull(uint64_t now_fs) {
  now_ = now_fs;
  connected_ = false;
  const size_t lost = down_.size() + up_.size();
  words_lost_ += down_.size();
  down_.clear();
  up_.clear();
  driving_ = false;
  oe_low_[0] = oe_low_[1] = false;
  drive_flags();
  log_.note(now_, "bridge: cable pulled, " + std::to_string(lost) + " buffered words lost");
}

void BridgeModel::plug(uint64_t now_fs) {
  now_ = now_fs;
  connected_ = true;
  log_.note(now_, "bridge: cable plugged in");
}

void BridgeModel::drive_flags() {
  pins_.usb_rxf_n = !(connected_ && !in_reset_ && !held_ && !down_.empty() && rxf_gap_ == 0);
  // Once usb_txe_n is high at an edge it stays high at the next, as the bridge is assumed to do.
  pins_.usb_txe_n = txe_high_edges_ == 1 ||
                    !(connected_ && !in_reset_ && !up_held_ && up_.size() < config_.up_capacity && txe_gap_ == 0);
}

void BridgeModel::before_edge(uint64_t now_fs) {
  now_ = now_fs;
  const Pins& p = pins_;
  const bool oe_low = !p.usb_oe_n;
  txe_high_edges_ = p.usb_txe_n ? txe_high_edges_ + 1 : 0;

  // The bridge powers up in reset, and its flags stay high while the chip holds usb_reset_n low.
  // A later reset, from the board's reset button, empties both of its buffers.
  if (!p.usb_reset_n) {
    if (!reset_seen_) {
      log_.note(now_, "bridge: held in reset by usb_reset_n");
    } else if (!in_reset_) {
      const size_t lost = down_.size() + up_.size();
      words_lost_ += down_.size();
      down_.clear();
      up_.clear();
      driving_ = false;
      later_reset_ = true;
      log_.note(now_, "bridge: reset by usb_reset_n, " + std::to_string(lost) + " buffered words lost");
    }
    reset_seen_ = in_reset_ = true;
  } else if (in_reset_ && reset_seen_) {
    in_reset_ = false;
    log_.note(now_, "bridge: out of reset");
  }
  if (in_reset_) {
    // A strobe that meets a flag still low from the last edge counts as a transfer, because the
    // chip's strobes must be inactive from the moment that it asserts usb_reset_n.
    if (later_reset_ && oe_low && !p.usb_rd_n && !p.usb_rxf_n) {
      log_.error(now_, "bridge", "read strobe while usb_reset_n is low");
      read_times_.push_back(now_);
    }
    if (later_reset_ && !p.usb_wr_n && !p.usb_txe_n) {
      log_.error(now_, "bridge", "write strobe while usb_reset_n is low");
      write_times_.push_back(now_);
    }
    oe_low_[0] = oe_low_[1] = false;
    return;
  }

  // check bus ownership
  if (p.usb_data_oe_partial) log_.error(now_, "bridge", "FPGA drives only some of the 32 usb_data bits");
  if (p.usb_data_oe && oe_low) log_.error(now_, "bridge", "FPGA drives usb_data with usb_oe_n low");
  else if (p.usb_data_oe && (oe_low_[0] || oe_low_[1]))
    log_.error(now_, "bridge", "FPGA drives usb_data without an idle cycle after reading");

  // take a read transfer
  if (oe_low && !p.usb_rd_n && !p.usb_rxf_n) {
    if (!driving_)
      log_.error(now_, "bridge", "usb_rd_n low in the first cycle of usb_oe_n low");
    if (forbidden_) log_.error(now_, "bridge", "read transfer while the chip is in reset");
    if (!first_after_mark_fs_) first_after_mark_fs_ = now_;
    read_times_.push_back(now_);
    if (!down_.empty()) {
      down_.pop_front();
      ++words_down_;
    }
  }

  // take a write transfer
  if (!p.usb_wr_n && !p.usb_txe_n) {
    if (!p.usb_data_oe) log_.error(now_, "bridge", "usb_wr_n low while usb_data is not driven");
    if ((p.usb_be_out & 0xF) != 0xF)
      log_.error(now_, "bridge", "write with byte enables " + std::to_string(p.usb_be_out & 0xF));
    if (forbidden_) log_.error(now_, "bridge", "write transfer while the chip is in reset");
    if (!first_after_mark_fs_) first_after_mark_fs_ = now_;
    up_.push_back(p.usb_data_out);
    ++words_up_;
    write_times_.push_back(now_);
  }

  oe_low_[1] = oe_low_[0];
  oe_low_[0] = oe_low;
}

namespace {

size_t count_between(const std::vector<uint64_t>& times, uint64_t from_fs, uint64_t to_fs) {
  if (to_fs <= from_fs) return 0;
  return size_t(std::lower_bound(times.begin(), times.end(), to_fs) -
                std::lower_bound(times.begin(), times.end(), from_fs));
}

}  // namespace

size_t BridgeModel::transfers_between(uint64_t from_fs, uint64_t to_fs) const {
  return count_between(read_times_, from_fs, to_fs) + count_between(write_times_, from_fs, to_fs);
}

uint64_t BridgeModel::first_transfer_from(uint64_t from_fs) const {
  uint64_t first = 0;
  for (const std::vector<uint64_t>* times : {&read_times_, &write_times_}) {
    auto found = std::lower_bound(times->begin(), times->end(), from_fs);
    if (found != times->end() && (!first || *found < first)) first = *found;
  }
  return first;
}

double BridgeModel::up_megabytes_per_second(uint64_t from_fs, uint64_t to_fs) const {
  if (to_fs <= from_fs) return 0;
  return double(count_between(write_times_, from_fs, to_fs)) * 4 / (double(to_fs - from_fs) * 1e-15) / 1e6;
}

double BridgeModel::peak_up_megabytes_per_second(uint64_t from_fs, uint64_t to_fs, uint64_t window_fs) const {
  double peak = 0;
  auto first = std::lower_bound(write_times_.begin(), write_times_.end(), from_fs);
  auto last = std::lower_bound(write_times_.begin(), write_times_.end(), to_fs);
  auto tail = first;
  for (auto head = first; head != last; ++head) {
    while (*tail + window_fs <= *head) ++tail;
    peak = std::max(peak, double(head - tail + 1) * 4 / (double(window_fs) * 1e-15) / 1e6);
  }
  return peak;
}

void BridgeModel::after_edge(uint64_t now_fs) {
  now_ = now_fs;
  if (!connected_) {
    drive_flags();
    return;
  }

  // start and end flag gaps
  if (rxf_gap_) --rxf_gap_;
  else if (config_.rxf_gap > 0 && random_.chance(config_.rxf_gap))
    rxf_gap_ = 1 + random_.below(config_.gap_cycles);
  if (txe_gap_) --txe_gap_;
  else if (config_.txe_gap > 0 && random_.chance(config_.txe_gap))
    txe_gap_ = 1 + random_.below(config_.gap_cycles);
  drive_flags();

  // drive data once usb_oe_n is seen low
  driving_ = oe_low_[0];
  if (driving_) {
    pins_.usb_data_in = down_.empty() ? uint32_t(random_.next()) : down_.front();
    pins_.usb_be_in = 0xF;
  } else {
    pins_.usb_data_in = uint32_t(random_.next());
    pins_.usb_be_in = uint8_t(random_.next() & 0xF);
  }
}

}  // namespace tb
