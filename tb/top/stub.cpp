// Behavioural stand-in for smem_chip

#include "stub.h"

#include <algorithm>

#include "host.h"

namespace tb {

namespace {

constexpr uint32_t kSync = 0x1ACFFC1D;
constexpr size_t kFifoWords = 1024;
constexpr size_t kReadQueueWords = 1024;
constexpr size_t kWindowWords = 2048;
constexpr int kCasLatency = 3;

// CRC-32C bit by bit, as the link specification states it
uint32_t crc_words(uint32_t crc, const uint32_t* words, size_t count) {
  for (size_t i = 0; i < count; ++i)
    for (int bit = 31; bit >= 0; --bit) {
      const bool feedback = ((crc >> 31) ^ (words[i] >> bit)) & 1;
      crc = (crc << 1) ^ (feedback ? 0x1EDC6F41u : 0);
    }
  return crc;
}

bool seq_before_or_at(uint16_t a, uint16_t b) { return uint16_t(b - a) < 32768; }

}  // namespace

// Search

StubSearch::Interval StubSearch::start(int base) const {
  return {index_.count[base] + 1, index_.count[3 - base] + 1,
          index_.count[base + 1] - index_.count[base]};
}

void StubSearch::ranks(const smem::Line& line, uint32_t row, uint32_t rank[4]) const {
  for (int base = 0; base < 4; ++base) rank[base] = line.count(base);
  for (uint32_t offset = 0; offset <= (row & 127); ++offset) ++rank[line.symbol(int(offset))];
  if ((index_.sentinel >> 7) == (row >> 7) && row >= index_.sentinel) --rank[0];
}

StubSearch::Interval StubSearch::backward(const Interval& interval, int base, uint64_t& steps) {
  const Key key{uint64_t(interval.k) << 32 | interval.l, uint64_t(interval.s) << 8 | uint64_t(base)};
  if (memo_) {
    auto found = memo_->find(key);
    if (found != memo_->end()) return {found->second[0], found->second[1], found->second[2]};
  }
  const uint32_t low = interval.k - 1, high = interval.k + interval.s - 1;
  const smem::Line* low_line = lookup_(low >> 7);
  const smem::Line* high_line = (high >> 7) == (low >> 7) ? low_line : lookup_(high >> 7);
  if (!low_line || !high_line) {
    Missing missing{{low >> 7, high >> 7}, 0};
    if (!low_line) missing.lines[missing.count++] = low >> 7;
    if (!high_line && (high >> 7) != (low >> 7)) missing.lines[missing.count++] = high >> 7;
    throw missing;
  }
  ++steps;
  uint32_t tk[4], tl[4], k[4], l[4], s[4];
  ranks(*low_line, low, tk);
  ranks(*high_line, high, tl);
  for (int b = 0; b < 4; ++b) {
    k[b] = index_.count[b] + 1 + tk[b];
    s[b] = tl[b] - tk[b];
  }
  const uint32_t sentinel = index_.sentinel;
  l[3] = interval.l + (interval.k <= sentinel && sentinel <= high ? 1 : 0);
  l[2] = l[3] + s[3];
  l[1] = l[2] + s[2];
  l[0] = l[1] + s[1];
  if (memo_) (*memo_)[key] = {k[base], l[base], s[base]};
  return {k[base], l[base], s[base]};
}

StubSearch::Interval StubSearch::forward(const Interval& interval, int base, uint64_t& steps) {
  const Interval swapped = backward({interval.l, interval.k, interval.s}, 3 - base, steps);
  return {swapped.l, swapped.k, swapped.s};
}

std::vector<smem::Match> StubSearch::search(const smem::Bases& read, uint64_t& steps) {
  struct Entry {
    Interval interval;
    int end;
  };
  std::vector<smem::Match> found;
  const int length = int(read.size());
  int x = 0;
  while (x < length) {
    if (read[x] > 3) {
      ++x;
      continue;
    }

    // extend forward
    std::vector<Entry> list;
    Entry current{start(read[x]), x + 1};
    int i = x + 1;
    for (; i < length; ++i) {
      if (read[i] > 3) {
        list.push_back(current);
        break;
      }
      const Interval next = forward(current.interval, read[i], steps);
      if (next.s != current.interval.s) {
        list.push_back(current);
        if (next.s == 0) break;
      }
      current = {next, i + 1};
    }
    if (i == length) list.push_back(current);
    const int next_x = list.back().end;

    // extend backward, longest first
    std::reverse(list.begin(), list.end());
    std::vector<smem::Match> call;
    std::vector<Entry> kept;
    for (int j = x - 1; j >= -1; --j) {
      const int base = (j < 0 || read[j] > 3) ? -1 : read[j];
      kept.clear();
      for (const Entry& entry : list) {
        Interval extended{0, 0, 0};
        if (base >= 0) extended = backward(entry.interval, base, steps);
        if (base < 0 || extended.s == 0) {
          if (kept.empty() && (call.empty() || uint32_t(j + 1) < call.back().start))
            call.push_back({entry.interval.k, entry.interval.l, entry.interval.s, uint32_t(j + 1),
                            uint32_t(entry.end)});
        } else if (kept.empty() || extended.s != kept.back().interval.s) {
          kept.push_back({extended, entry.end});
        }
      }
      if (kept.empty()) break;
      list.swap(kept);
    }
    found.insert(found.end(), call.rbegin(), call.rend());
    x = next_x;
  }
  return found;
}

// Trace

void StubTrace::merge() {
  if (buffer_.size() >= kBufferWords) return;
  for (int step = 0; step < kRequesters; ++step) {
    const int requester = (next_ + step) % kRequesters;
    if (requester < kSources) {
      Source& source = sources_[requester];
      if (!source.held || source.blocked) continue;
      buffer_.push_back(source.word);
      source.held = false;
    } else {
      // A count can go once the words before its losses are out.
      const int group = requester - kSources;
      uint32_t payload = 0;
      for (int i = 0; i < 4; ++i) {
        Source& source = sources_[4 * group + i];
        if (!source.count || (source.held && !source.blocked)) continue;
        payload |= uint32_t(source.count) << (8 * i);
        source.count = 0;
        source.blocked = false;
      }
      if (!payload) continue;
      buffer_.push_back({stamp_, requester, payload});
    }
    next_ = (requester + 1) % kRequesters;
    return;
  }
}

void StubTrace::offer(int source_number, uint32_t payload) {
  Source& source = sources_[source_number];
  const Word word{stamp_, source_number, payload};
  if (!source.held) {
    source.held = true;
    source.blocked = source.count > 0;
    source.word = word;
    return;
  }
  if (source.blocked) source.word = word;
  source.count = std::min(source.count + 1, 255);
  lost_ = true;
}

bool StubTrace::next_cycle() {
  ++stamp_;
  const bool lost = lost_;
  lost_ = false;
  return lost;
}

// Chip

StubChip::StubChip(const Options& options)
    : options_(options), contexts_(size_t(options.contexts)), cache_(512) {}

void StubChip::eval(Pins& pins, uint64_t now_fs) {
  now_ = now_fs;

  // no calibration, so the phase port stays idle
  pins.phase_channel = pins.phase_later = pins.phase_step = pins.pll_reset = 0;
  const uint8_t level[kClockCount] = {pins.clk_osc,        pins.clk_core,       pins.clk_mem,
                                      pins.clk_forward[0], pins.clk_forward[1], pins.clk_usb};
  bool rise[kClockCount];
  for (int id = 0; id < kClockCount; ++id) {
    rise[id] = level[id] && !last_[id];
    last_[id] = level[id];
  }

  // The button resets the usb domain at once, and the strobes with it.
  if (!pins.button_reset_n) {
    pins.usb_reset_n = 0;
    pins.usb_oe_n = pins.usb_rd_n = pins.usb_wr_n = 1;
    pins.usb_data_oe = 0;
  }
  if (rise[kOsc]) osc_edge(pins);
  for (int ch = 0; ch < 2; ++ch)
    if (rise[ch ? kForwardB : kForwardA]) capture_edge(ch, pins);
  if (rise[kMem])
    for (int ch = 0; ch < 2; ++ch) mem_edge(ch, pins);
  if (rise[kCore]) core_edge();
  if (rise[kUsb]) usb_edge(pins);
}

// Resets and the clock monitor

void StubChip::osc_edge(Pins& pins) {
  pins.usb_reset_n = pins.button_reset_n;
  if (!pins.pll_locked || !pins.button_reset_n) {
    if (!lock_reset_) {
      lock_reset_ = true;
      reset_core(true);
    }
    lock_count_ = 0;
  } else if (lock_reset_ && ++lock_count_ >= 8) {
    lock_reset_ = false;
    for (Channel& channel : channel_) channel.state = kPowerUp;
  }

  // The button also clears what only power-on resets, and holds the usb domain in reset.
  if (!pins.button_reset_n) {
    reset_count_ = 0;
    register_expected_ = 1;
    kept_response_.clear();
    kept_seq_ = 0;
    response_pending_ = false;
    if (!usb_lost_) reset_usb();
    usb_lost_ = true;
    monitor_regular_ = 0;
  }

  // watch bit 4 of the clk_usb counter
  monitor_sync_[1] = monitor_sync_[0];
  monitor_sync_[0] = uint8_t(usb_counter_ >> 4 & 1);
  ++monitor_since_;
  if (monitor_sync_[1] != monitor_last_) {
    monitor_last_ = monitor_sync_[1];
    monitor_regular_ = (monitor_since_ >= 3 && monitor_since_ <= 5) ? monitor_regular_ + 1 : 0;
    monitor_since_ = 0;
    if (usb_lost_ && monitor_regular_ >= 32) usb_lost_ = false;
  } else if (monitor_since_ >= 64 && !usb_lost_) {
    usb_lost_ = true;
    ++counters_[kClockLosses];
    monitor_regular_ = 0;
    reset_usb();
  }

  // status LEDs
  pins.led = uint8_t(pins.button_reset_n | !lock_reset_ << 1 | !core_in_reset() << 2 | !usb_lost_ << 3 |
                     channel_ready(0) << 4 | channel_ready(1) << 5);
}

void StubChip::reset_usb() {
  rx_fifo_.clear();
  tx_fifo_.clear();
  rx_words_.clear();
  tx_frame_.clear();
  tx_position_ = 0;
  phy_mode_ = kIdle;
}

void StubChip::reset_core(bool lock_loss) {
  reset_seen_ = true;
  reset_count_ = uint8_t((reset_count_ + 1) & 0xF);
  index_valid_ = loading_ = load_failed_ = load_end_pending_ = load_channel_reset_ = false;
  cache_disable_ = false;
  for (uint32_t& value : registers_) value = 0;
  for (uint32_t& value : counters_) value = 0;
  if (options_.filter_fault != Options::FilterFault::kept_by_reset) filter_latest_ = filter_in_force_ = FilterPair();
  filter_pending_ = false;
  reads_accepted_ = 0;
  trace_ = StubTrace();
  trace_seq_ = 1;
  trace_wait_ = 0;
  read_queue_.clear();
  loader_.clear();
  for (Context& context : contexts_) context = Context();
  misses_.clear();
  pending_misses_.clear();
  hits_.clear();
  reorder_.clear();
  records_.clear();
  for (CacheRow& row : cache_) row.valid = false;
  next_read_number_ = next_record_ = 0;

  // The register stream and its kept response survive, so a pending response still goes out.
  data_expected_ = result_next_ = 1;
  window_.clear();
  window_words_ = 0;
  replay_.clear();
  status_wanted_ = true;
  reset_usb();

  for (Channel& channel : channel_) {
    ++channel.epoch;
    channel.requests.clear();
    channel.fills.clear();
    channel.writes_done = channel.writes_issued;
    if (lock_loss) reset_mem(channel);
  }
}

void StubChip::reset_mem(Channel& channel) {
  channel.state = kReset;
  channel.ops.clear();
  channel.beats.clear();
  channel.sample_due = false;
  channel.job_active = false;
  channel.write_left = 0;
  channel.wait = 0;
  channel.reinit = false;
}

void StubChip::reinit_channel(int ch) {
  Channel& channel = channel_[ch];
  channel.reinit = true;
  ++channel.epoch;
  channel.requests.clear();
  channel.fills.clear();
  channel.writes_done = channel.writes_issued;
  if (loading_) load_channel_reset_ = true;
  for (auto& [line, miss] : misses_)
    if (miss.channel == ch) {
      miss.channel = -1;
      miss.tried &= ~(1u << ch);
      pending_misses_.push_back(line);
    }
}

bool StubChip::channel_ready(int ch) const {
  return channel_[ch].state == kReady && !channel_[ch].reinit;
}

// Bridge PHY

void StubChip::usb_edge(Pins& pins) {
  ++usb_counter_;
  const bool gated = usb_lost_ || core_in_reset() || !pins.button_reset_n;

  // take transfers
  if (!pins.usb_oe_n && !pins.usb_rd_n && !pins.usb_rxf_n && !gated)
    rx_fifo_.push_back(pins.usb_data_in);
  if (!pins.usb_wr_n && !pins.usb_txe_n && !tx_fifo_.empty()) tx_fifo_.pop_front();

  if (gated) {
    pins.usb_oe_n = pins.usb_rd_n = pins.usb_wr_n = 1;
    pins.usb_data_oe = 0;
    phy_mode_ = kIdle;
    return;
  }
  pins.usb_be_out = 0xF;
  switch (phy_mode_) {
    case kTurn:
      if (--phy_turn_ > 0) break;
      phy_mode_ = kIdle;
      [[fallthrough]];
    case kIdle:
      // Directions alternate after a full burst, so that neither starves the other.
      if (!pins.usb_rxf_n && rx_fifo_.size() + 4 < kFifoWords && !(phy_write_next_ && !tx_fifo_.empty())) {
        phy_mode_ = kRead;
        pins.usb_oe_n = 0;
        phy_burst_ = 0;
      } else if (!tx_fifo_.empty()) {
        phy_mode_ = kWrite;
        pins.usb_data_oe = 1;
        pins.usb_data_out = tx_fifo_.front();
        pins.usb_wr_n = 0;
        phy_burst_ = 0;
      }
      phy_write_next_ = false;
      break;
    case kRead:
      if (pins.usb_rxf_n || rx_fifo_.size() + 4 >= kFifoWords ||
          (phy_burst_ >= 128 && !tx_fifo_.empty())) {
        pins.usb_oe_n = pins.usb_rd_n = 1;
        phy_mode_ = kTurn;
        phy_turn_ = 2;
        phy_write_next_ = phy_burst_ >= 128;
      } else {
        pins.usb_rd_n = 0;
        ++phy_burst_;
      }
      break;
    case kWrite:
      if (tx_fifo_.empty() || (phy_burst_ >= 128 && !pins.usb_rxf_n)) {
        pins.usb_wr_n = 1;
        pins.usb_data_oe = 0;
        phy_mode_ = kTurn;
        phy_turn_ = 1;
      } else {
        pins.usb_data_out = tx_fifo_.front();
        pins.usb_wr_n = 0;
        ++phy_burst_;
      }
      break;
  }
}

// Link layer

uint16_t StubChip::credit() const {
  const bool blocked = filter_pending_ && options_.filter_fault != Options::FilterFault::room;
  return index_valid_ && !blocked ? uint16_t(kReadQueueWords - read_queue_.size()) : 0;
}

uint8_t StubChip::flags() const {
  return uint8_t(index_valid_ | loading_ << 1 | load_failed_ << 2 | reset_seen_ << 3 | reset_count_ << 4);
}

void StubChip::start_frame(uint8_t type, uint16_t seq, const std::vector<uint32_t>& payload) {
  const uint32_t header[3] = {
      uint32_t(payload.size()) | uint32_t(flags()) << 16 | uint32_t(type) << 24,
      uint32_t(uint16_t(data_expected_ - 1)) | uint32_t(seq) << 16,
      uint32_t(uint16_t(register_expected_ - 1)) | uint32_t(credit()) << 16};
  tx_frame_.assign({kSync, header[0], header[1], header[2], crc_words(0xFFFFFFFF, header, 3)});
  tx_frame_.insert(tx_frame_.end(), payload.begin(), payload.end());
  tx_frame_.push_back(crc_words(0xFFFFFFFF, payload.data(), payload.size()));
  tx_position_ = 0;
  last_header_[0] = header[0] & 0x00FF0000u;
  last_header_[1] = header[1] & 0xFFFF;
  last_header_[2] = header[2];
  status_timer_ = 0;
}

void StubChip::transmit() {
  for (int pushed = 0; pushed < 2 && tx_position_ < tx_frame_.size() && tx_fifo_.size() < kFifoWords; ++pushed)
    tx_fifo_.push_back(tx_frame_[tx_position_++]);
  if (tx_position_ < tx_frame_.size()) return;
  tx_frame_.clear();
  tx_position_ = 0;
  ++status_timer_;
  if (usb_lost_) return;

  // pick the next frame
  if (response_pending_) {
    response_pending_ = false;
    start_frame(smem::kFrameRegisterResponse, kept_seq_, kept_response_);
    return;
  }
  while (!replay_.empty()) {
    const uint16_t seq = replay_.front();
    replay_.pop_front();
    for (const Frame& frame : window_)
      if (frame.seq == seq) {
        ++counters_[kReplays];
        trace_event(11, 0x40);
        start_frame(frame.type, frame.seq, frame.payload);
        return;
      }
  }
  if (!records_.empty() && (records_.size() >= 256 || record_idle_ > 16)) {
    const size_t count = std::min<size_t>(256, records_.size());
    if (window_words_ + count + 6 <= kWindowWords) {
      Frame frame{smem::kFrameResult, result_next_++, {}};
      frame.payload.assign(records_.begin(), records_.begin() + long(count));
      records_.erase(records_.begin(), records_.begin() + long(count));
      window_.push_back(frame);
      window_words_ += count + 6;
      start_frame(frame.type, frame.seq, frame.payload);
      return;
    }
  }
  // Trace goes behind the results, up to 16 words a frame or after 16 idle cycles.
  std::deque<StubTrace::Word>& trace = trace_.buffer();
  if (!trace.empty() && (trace.size() >= 16 || ++trace_wait_ >= 16)) {
    std::vector<uint32_t> payload;
    for (size_t i = 0; i < 16 && !trace.empty(); ++i) {
      const StubTrace::Word word = trace.front();
      trace.pop_front();
      payload.push_back(word.payload);
      payload.push_back(uint32_t(word.source) | uint32_t(word.stamp << 4));
      payload.push_back(uint32_t(word.stamp >> 28) & 0xFF);
    }
    trace_wait_ = 0;
    start_frame(smem::kFrameTrace, trace_seq_++, payload);
    return;
  }
  const bool changed = last_header_[0] != uint32_t(flags()) << 16 ||
                       last_header_[1] != uint16_t(data_expected_ - 1) ||
                       last_header_[2] != (uint32_t(uint16_t(register_expected_ - 1)) | uint32_t(credit()) << 16);
  if (status_wanted_ || (changed && status_timer_ > 50)) {
    status_wanted_ = false;
    start_frame(smem::kFrameStatus, result_next_, {});
  }
}

void StubChip::receive_words() {
  for (int taken = 0; taken < 2 && !rx_fifo_.empty(); ++taken) {
    rx_words_.push_back(rx_fifo_.front());
    rx_fifo_.pop_front();
  }
  while (!rx_words_.empty() && !soft_reset_requested_) {
    if (rx_words_[0] != kSync) {
      rx_words_.pop_front();
      continue;
    }
    if (rx_words_.size() < 5) return;
    const uint32_t header[3] = {rx_words_[1], rx_words_[2], rx_words_[3]};
    const uint8_t type = uint8_t(header[0] >> 24);
    const uint16_t length = uint16_t(header[0]);
    size_t limit = 0;
    bool known = true;
    switch (type) {
      case smem::kFrameReads: limit = 512; break;
      case smem::kFrameIndex: limit = 17 * 30; break;
      case smem::kFrameRegister: limit = 32; break;
      case smem::kFrameResume:
      case smem::kFrameAck: limit = 0; break;
      default: known = false;
    }
    if (crc_words(0xFFFFFFFF, header, 3) != rx_words_[4] || !known || length > limit) {
      rx_words_.pop_front();
      ++counters_[kBadFrames];
      continue;
    }
    if (rx_words_.size() < size_t(6 + length)) return;
    std::vector<uint32_t> payload(rx_words_.begin() + 5, rx_words_.begin() + 5 + length);
    const bool good = crc_words(0xFFFFFFFF, payload.data(), payload.size()) == rx_words_[5 + length];
    rx_words_.erase(rx_words_.begin(), rx_words_.begin() + 6 + length);
    ++counters_[good ? kLinkFrames : kBadFrames];
    trace_event(11, good ? 0x10 : 0x20);
    take_frame(type, uint16_t(header[1]), uint16_t(header[1] >> 16), uint16_t(header[2]), payload, good);
  }
}

void StubChip::take_frame(uint8_t type, uint16_t ack, uint16_t seq, uint16_t ack2,
                          const std::vector<uint32_t>& payload, bool good) {
  // Drop a frame from before a core reset and answer it with STATUS, which carries the new
  // count. A register frame is taken, because its stream runs on, and its acknowledgement names
  // a result frame of the old window and is ignored.
  const bool current = (ack2 & 0xF) == reset_count_ || options_.ignore_reset_count;
  if (!current && type != smem::kFrameRegister) {
    status_wanted_ = true;
    return;
  }

  // take the acknowledgement first
  if (current) {
    while (!window_.empty() && seq_before_or_at(window_.front().seq, ack)) {
      window_words_ -= window_.front().payload.size() + 6;
      window_.pop_front();
    }
    replay_.erase(std::remove_if(replay_.begin(), replay_.end(),
                                 [&](uint16_t s) { return seq_before_or_at(s, ack); }),
                  replay_.end());
  }

  switch (type) {
    case smem::kFrameReads:
    case smem::kFrameIndex:
      if (seq == data_expected_) {
        if (good && (type == smem::kFrameReads ? take_reads(payload) : take_index(payload)))
          ++data_expected_;
        status_wanted_ = true;
      } else if (uint16_t(data_expected_ - seq) <= 32768) {
        status_wanted_ = true;
      }
      return;
    case smem::kFrameRegister:
      if (!good) return;
      if (!well_formed(type, payload)) {
        drop_malformed();
        return;
      }
      if (seq == register_expected_) {
        std::vector<uint32_t> response = execute_registers(payload);
        kept_response_ = response;
        kept_seq_ = seq;
        ++register_expected_;
        response_pending_ = true;
      } else if (seq == uint16_t(register_expected_ - 1) && !kept_response_.empty()) {
        if (options_.filter_fault == Options::FilterFault::recount)
          for (size_t word : kept_filter_words_) kept_response_[word] = reads_accepted_;
        response_pending_ = true;
      }
      return;
    case smem::kFrameResume:
      replay_.clear();
      for (const Frame& frame : window_) replay_.push_back(frame.seq);
      return;
    default:
      return;
  }
}

// A payload whose CRC is good can still be malformed: reads that do not fill it exactly or a
// length over 256, index words that are not whole lines, or register accesses that do not fill
// it exactly, number more than 16 or set bits 30:16. Bits 31:9 of a read's length word are
// ignored.
bool StubChip::well_formed(uint8_t type, const std::vector<uint32_t>& payload) const {
  size_t offset = 0, accesses = 0;
  switch (type) {
    case smem::kFrameReads:
      while (offset < payload.size()) {
        const uint32_t length = payload[offset] & 0x1FF;
        if (length > 256) return false;
        offset += 1 + (length + 7) / 8;
      }
      return offset == payload.size();
    case smem::kFrameIndex:
      return payload.size() % 17 == 0;
    case smem::kFrameRegister:
      for (; offset < payload.size(); ++offset, ++accesses) {
        if (payload[offset] >> 16 & 0x7FFF) return false;
        if (payload[offset] >> 31 && ++offset >= payload.size()) return false;
      }
      return accesses <= kRegisterFrameAccesses;
    default:
      return true;
  }
}

void StubChip::drop_malformed() {
  ++counters_[kBadFrames];
  trace_event(11, 0x20);
}

bool StubChip::take_reads(const std::vector<uint32_t>& payload) {
  if (!index_valid_ || !credit() || payload.size() > kReadQueueWords - read_queue_.size()) return false;
  if (!well_formed(smem::kFrameReads, payload)) {
    drop_malformed();
    return false;
  }
  size_t offset = 0;
  uint32_t reads = 0;
  while (offset < payload.size()) {
    offset += 1 + ((payload[offset] & 0x1FF) + 7) / 8;
    ++reads;
  }
  read_queue_.insert(read_queue_.end(), payload.begin(), payload.end());
  reads_accepted_ += reads;
  return true;
}

bool StubChip::take_index(const std::vector<uint32_t>& payload) {
  const size_t lines = payload.size() / 17;
  if (!loading_ || reads_in_flight() || loader_.size() + lines > 128 ||
      !channel_ready(0) || !channel_ready(1))
    return false;
  if (!well_formed(smem::kFrameIndex, payload)) {
    drop_malformed();
    return false;
  }
  for (size_t i = 0; i < lines; ++i) {
    std::array<uint32_t, 16> columns;
    std::copy(payload.begin() + long(17 * i + 1), payload.begin() + long(17 * i + 17), columns.begin());
    loader_.push_back({payload[17 * i], columns});
  }
  return true;
}

bool StubChip::reads_in_flight() const {
  if (!read_queue_.empty() || !reorder_.empty() || !records_.empty()) return true;
  for (const Context& context : contexts_)
    if (context.busy) return true;
  return false;
}

void StubChip::trace_event(int source, uint32_t payload) {
  if ((registers_[kRegTraceControl] & 1) && (registers_[kRegTraceMask] >> source & 1))
    trace_.offer(source, payload);
}

void StubChip::count_steps(int context, uint64_t steps) {
  counters_[kEngineSteps] += uint32_t(steps);
  for (uint64_t step = 0; step < steps; ++step) trace_event(context / 12, uint32_t(context % 12) << 28);
}

std::vector<uint32_t> StubChip::execute_registers(const std::vector<uint32_t>& payload) {
  std::vector<uint32_t> response;

  kept_filter_words_.clear();
  for (size_t i = 0; i < payload.size(); ++i) {
    const uint16_t address = uint16_t(payload[i]);
    if (!(payload[i] >> 31)) {
      uint32_t value = 0;
      if (address == kRegId) value = smem::kDeviceId;
      else if (address == kRegControl) value = cache_disable_ ? kControlCacheDisable : 0;
      else if (address == kRegStatus)
        value = (flags() & 0xF) | channel_ready(0) << 4 | channel_ready(1) << 5 | !reads_in_flight() << 6 |
                (filter_pending_ || options_.filter_fault == Options::FilterFault::status_stuck) << 7;
      else if (address == smem::kRegMinMatchLength)
        value = filter_latest_.min_length;
      else if (address == smem::kRegOccurrenceCap)
        value = filter_latest_.cap;
      else if ((address >= kRegLoadNumber && address <= 0x000B) || (address >= 0x10 && address <= 0x17))
        value = registers_[address];
      else if (address >= kRegCounters && address < kRegCounters + kCounterCount)
        value = counters_[address - kRegCounters];
      response.push_back(value);
      continue;
    }
    const uint32_t data = payload[++i];
    response.push_back(data);
    switch (address) {
      case kRegControl:
        cache_disable_ = data & kControlCacheDisable;
        if (data & kControlClearResetFlag) reset_seen_ = false;
        if (data & kControlSoftReset) soft_reset_requested_ = true;
        break;
      case kRegChannelControl:
        for (int ch = 0; ch < 2; ++ch)
          if (data >> ch & 1) reinit_channel(ch);
        break;
      case kRegIndexControl:
        if (data & 1) {
          index_valid_ = load_failed_ = load_channel_reset_ = false;
          loading_ = true;
        }
        if ((data & 2) && loading_) load_end_pending_ = true;
        break;
      case smem::kRegMinMatchLength:
      case smem::kRegOccurrenceCap: {
        // A filter write is answered with the reads accepted so far, the first under the new pair.
        const bool no_mask = options_.filter_fault == Options::FilterFault::no_mask;
        if (address == smem::kRegMinMatchLength)
          filter_latest_.min_length = no_mask ? data : data & smem::kMinMatchLengthMask;
        else
          filter_latest_.cap = no_mask ? data : data & smem::kOccurrenceCapMask;
        response.back() = reads_accepted_;
        kept_filter_words_.push_back(response.size() - 1);
        filter_pending_ = true;
        if (options_.filter_fault == Options::FilterFault::no_pending) {
          filter_in_force_ = filter_latest_;
          filter_pending_ = false;
        }
        break;
      }
      default:
        if (address >= kRegLoadNumber && address <= 0x000B) {
          if (!reads_in_flight()) registers_[address] = address == kRegLoadNumber ? data : data & 0x3FFFFFF;
        } else if (address >= 0x10 && address <= 0x17) {
          registers_[address] = data;
        }
    }
  }
  return response;
}

// Reads, lines and records

StubSearch::Index StubChip::index_view() const {
  StubSearch::Index index;
  for (int base = 0; base < 4; ++base) index.count[base] = registers_[kRegCount0 + base];
  index.count[4] = registers_[kRegBwtLength];
  index.sentinel = registers_[kRegSentinel];
  return index;
}

void StubChip::dispatch() {
  if (read_queue_.empty() || records_.size() > 4096) return;
  const uint32_t length = read_queue_[0] & 0x1FF;
  const size_t words = 1 + (length + 7) / 8;
  const int count = int(contexts_.size());
  for (int attempt = 0; attempt < count; ++attempt) {
    const int id = (dispatch_engine_ + attempt) % count;
    Context& context = contexts_[id];
    if (context.busy) continue;
    context = Context();
    context.busy = context.dirty = true;
    context.read_number = next_read_number_++;
    for (uint32_t i = 0; i < length; ++i)
      context.bases.push_back(uint8_t(read_queue_[1 + i / 8] >> (4 * (i % 8)) & 0xF));
    read_queue_.erase(read_queue_.begin(), read_queue_.begin() + long(words));
    dispatch_engine_ = (id + 1) % count;
    return;
  }
}

void StubChip::run_context(int id) {
  Context& context = contexts_[id];
  context.dirty = false;
  StubSearch search(index_view(), [&context](uint32_t line) -> const smem::Line* {
    if (context.failed.count(line)) throw StubSearch::Failed();
    auto found = context.lines.find(line);
    return found == context.lines.end() ? nullptr : &found->second;
  }, &context.memo);
  std::vector<uint32_t> record = {context.read_number, uint32_t(context.bases.size()) << 16};
  uint64_t steps = 0;
  try {
    filter_matches(record, search.search(context.bases, steps));
  } catch (const StubSearch::Missing& missing) {
    count_steps(id, steps);
    for (int i = 0; i < missing.count; ++i)
      if (!context.requested.count(missing.lines[i])) request_line(id, missing.lines[i]);
    return;
  } catch (const StubSearch::Failed&) {
    record[1] |= 1u << 25;
  }
  count_steps(id, steps);
  reorder_[context.read_number] = record;
  context = Context();
}

// Keep a match that is long enough and, under a cap, occurs at most cap times.
void StubChip::filter_matches(std::vector<uint32_t>& record, const std::vector<smem::Match>& matches) const {
  const FilterPair& pair = filter_in_force_;
  uint32_t kept = 0;
  for (const smem::Match& match : matches) {
    if (match.end - match.start < pair.min_length || (pair.cap && match.s > pair.cap)) continue;
    record.push_back(match.k);
    record.push_back(match.l);
    record.push_back(match.s);
    record.push_back(match.start | match.end << 16);
    ++kept;
  }
  record[1] |= kept;
  if (kept < matches.size() && options_.filter_fault != Options::FilterFault::no_flag) record[1] |= 1u << 26;
}

// The pending pair comes into force once no read is queued, searching or waiting in the reorder.
void StubChip::update_filter() {
  if (!filter_pending_ || !read_queue_.empty() || !reorder_.empty()) return;
  for (const Context& context : contexts_)
    if (context.busy) return;
  filter_in_force_ = filter_latest_;
  filter_pending_ = false;
}

void StubChip::request_line(int id, uint32_t line) {
  contexts_[id].requested.insert(line);
  const CacheRow& row = cache_[line & 511];
  trace_event(4, line << 4);
  if (!cache_disable_ && row.valid && row.line == line) {
    ++counters_[kCacheHits];
    hits_.push_back({id, line, row.data});
    return;
  }
  ++counters_[kCacheMisses];
  auto [entry, added] = misses_.try_emplace(line);
  entry->second.waiters.push_back(id);
  if (added) pending_misses_.push_back(line);
}

void StubChip::issue_misses() {
  for (int issued = 0; issued < 2 && !pending_misses_.empty(); ++issued) {
    const uint32_t line = pending_misses_.front();
    auto entry = misses_.find(line);
    if (entry == misses_.end()) {
      pending_misses_.pop_front();
      continue;
    }
    Miss& miss = entry->second;
    int best = -1;
    for (int ch = 0; ch < 2; ++ch)
      if (channel_ready(ch) && !(miss.tried >> ch & 1) && channel_[ch].requests.size() < 16 &&
          (best < 0 || channel_[ch].requests.size() < channel_[best].requests.size()))
        best = ch;
    if (best < 0) return;
    Job job;
    job.line = line;
    job.epoch = channel_[best].epoch;
    channel_[best].requests.push_back(job);
    trace_event(6 + 2 * best, (line & 0xFFFFF) << 4);
    if (miss.tried) ++counters_[kReissues];
    miss.channel = best;
    miss.tried |= 1u << best;
    pending_misses_.pop_front();
  }
}

void StubChip::deliver(uint32_t line, const smem::Line* data, const std::vector<int>& waiters) {
  for (int id : waiters) {
    Context& context = contexts_[id];
    if (!context.busy || !context.requested.count(line)) continue;
    context.requested.erase(line);
    if (data) context.lines[line] = *data;
    else context.failed.insert(line);
    context.dirty = true;
  }
}

void StubChip::take_fills(int ch) {
  Channel& channel = channel_[ch];
  if (channel.drain > 0) {
    --channel.drain;
    return;
  }
  if (channel.fills.empty()) return;
  const Job fill = channel.fills.front();
  channel.fills.pop_front();
  channel.drain = 7;
  ++counters_[kChannelALines + ch];
  trace_event(7 + 2 * ch, (fill.data[12] & 0xFFFFF) << 4);
  if (fill.epoch != channel.epoch) return;
  auto entry = misses_.find(fill.line);
  if (entry == misses_.end() || entry->second.channel != ch) return;

  const smem::Line line = smem::Line::from_columns(fill.data.data());
  if (smem::line_passes(line, fill.line, registers_[kRegLoadNumber])) {
    if (!cache_disable_) {
      cache_[fill.line & 511] = {true, fill.line, line};
      ++counters_[kCacheFills];
      trace_event(5, fill.line << 4);
    }
    const std::vector<int> waiters = entry->second.waiters;
    misses_.erase(entry);
    deliver(fill.line, &line, waiters);
    return;
  }
  ++counters_[kLineFailures];
  if ((entry->second.tried & 3) != 3) {
    entry->second.channel = -1;
    pending_misses_.push_back(fill.line);
  } else {
    const std::vector<int> waiters = entry->second.waiters;
    misses_.erase(entry);
    deliver(fill.line, nullptr, waiters);
  }
}

void StubChip::load_lines() {
  if (loader_.empty() || !channel_ready(0) || !channel_ready(1) ||
      channel_[0].requests.size() >= 16 || channel_[1].requests.size() >= 16)
    return;
  Job job;
  job.write = true;
  job.line = loader_.front().first;
  job.data = loader_.front().second;
  loader_.pop_front();
  for (int ch = 0; ch < 2; ++ch) {
    Channel& channel = channel_[ch];
    job.epoch = channel.epoch;
    channel.requests.push_back(job);
    ++channel.writes_issued;
    ++counters_[kChannelALines + ch];
    trace_event(6 + 2 * ch, (job.line & 0xFFFFF) << 4 | 1);
  }
}

void StubChip::core_edge() {
  if (soft_reset_cycles_ > 0) {
    --soft_reset_cycles_;
    return;
  }
  if (lock_reset_) return;
  trace_.merge();

  receive_words();
  if (soft_reset_requested_) {
    soft_reset_requested_ = false;
    soft_reset_cycles_ = 8;
    reset_core(false);
    return;
  }
  load_lines();
  dispatch();
  issue_misses();
  for (int ch = 0; ch < 2; ++ch) take_fills(ch);
  while (!hits_.empty()) {
    const Hit hit = hits_.front();
    hits_.pop_front();
    deliver(hit.line, &hit.data, {hit.context});
  }
  for (int id = 0; id < int(contexts_.size()); ++id)
    if (contexts_[id].busy && contexts_[id].dirty && contexts_[id].requested.empty()) run_context(id);

  // send records in read-number order
  ++record_idle_;
  for (auto found = reorder_.find(next_record_); found != reorder_.end();
       found = reorder_.find(next_record_)) {
    records_.insert(records_.end(), found->second.begin(), found->second.end());
    reorder_.erase(found);
    ++next_record_;
    record_idle_ = 0;
  }
  update_filter();

  if (load_end_pending_ && loader_.empty() && channel_[0].writes_done == channel_[0].writes_issued &&
      channel_[1].writes_done == channel_[1].writes_issued) {
    load_end_pending_ = loading_ = false;
    if (load_channel_reset_) {
      load_failed_ = true;
    } else {
      index_valid_ = true;
      for (CacheRow& row : cache_) row.valid = false;
    }
  }
  transmit();
  if (trace_.next_cycle()) ++counters_[kTraceDrops];
}

// SDRAM controller

void StubChip::issue(Channel& channel, SdramPins& pins, const Op& op) {
  static const uint8_t codes[4] = {0b011, 0b101, 0b100, 0b010};
  pins.cs_n = 0;
  pins.ras_n = codes[op.command] >> 2 & 1;
  pins.cas_n = codes[op.command] >> 1 & 1;
  pins.we_n = codes[op.command] & 1;
  pins.ba = uint8_t(op.bank);
  pins.a = op.address;
  if (op.command == 2) {
    channel.write_index = op.address & 8;
    channel.write_left = 8;
  }
  channel.wait = uint32_t(op.wait - 1);
}

void StubChip::mem_edge(int ch, Pins& all) {
  Channel& channel = channel_[ch];
  SdramPins& pins = all.sdram[ch];

  // The button resets the mem domain at once.
  if (!all.button_reset_n && channel.state != kReset) reset_mem(channel);

  // capture read data
  if (channel.sample_due) {
    const Channel::Beat& beat = channel.sample;
    channel.sample_due = false;
    channel.captured[beat.index] = pins.dq_in;
    if (beat.index == 15) {
      Job fill;
      fill.line = beat.line;
      fill.epoch = beat.epoch;
      fill.data = channel.captured;
      channel.fills.push_back(fill);
    }
  }
  pins.cke = 1;
  pins.cs_n = channel.state == kReset ? 1 : 0;
  pins.ras_n = pins.cas_n = pins.we_n = 1;
  pins.dqm = 0;

  auto command = [&](int ras, int cas, int we, uint16_t address, uint32_t wait) {
    pins.ras_n = uint8_t(ras);
    pins.cas_n = uint8_t(cas);
    pins.we_n = uint8_t(we);
    pins.a = address;
    pins.ba = 0;
    channel.wait = wait - 1;
  };

  if (channel.state == kReady && ++channel.refresh_timer >= options_.refresh_cycles) {
    channel.refresh_timer = 0;
    ++channel.refresh_owed;
  }
  if (channel.wait > 0) {
    --channel.wait;
  } else {
    switch (channel.state) {
      case kReset:
        if (options_.reset_commands && channel.initializations) {
          command(0, 0, 1, 0, 100);
          pins.cs_n = 0;
        }
        break;
      case kPowerUp:
        channel.wait = options_.powerup_cycles;
        channel.state = kPrechargeAll;
        break;
      case kPrechargeAll:
        command(0, 1, 0, 0x400, 3);
        channel.state = kRefresh1;
        channel.init_refreshes = 0;
        break;
      case kRefresh1:
        if (options_.reset_commands && channel.initializations && channel.init_refreshes == 0)
          command(0, 1, 1, 0, 9);
        else
          command(0, 0, 1, 0, 9);
        if (++channel.init_refreshes == 7) channel.state = kRefresh2;
        break;
      case kRefresh2:
        command(0, 0, 1, 0, 9);
        channel.state = kMode;
        break;
      case kMode:
        ++channel.initializations;
        command(0, 0, 0, 0x033, 2);
        channel.state = kReady;
        channel.refresh_timer = 0;
        channel.refresh_owed = 0;
        break;
      case kReady:
        if (!channel.ops.empty()) {
          issue(channel, pins, channel.ops.front());
          channel.ops.pop_front();
          break;
        }
        if (channel.job_active) {
          channel.job_active = false;
          if (channel.job.write && channel.job.epoch == channel.epoch) ++channel.writes_done;
        }
        if (channel.reinit) {
          channel.reinit = false;
          channel.state = kPrechargeAll;
        } else if (channel.refresh_owed > 0) {
          --channel.refresh_owed;
          command(0, 0, 1, 0, 9);
        } else if (!channel.requests.empty()) {
          channel.job = channel.requests.front();
          channel.requests.pop_front();
          channel.job_active = true;
          const smem::SdramLocation place = smem::sdram_location(channel.job.line);
          const int bank = int(place.bank);
          const uint16_t column = uint16_t(place.column);
          const int data = channel.job.write ? 2 : 1;
          channel.ops = {{0, bank, uint16_t(place.row), 3},
                         {data, bank, column, 8},
                         {data, bank, uint16_t(column + 8), channel.job.write ? 9 : 8},
                         {3, bank, 0, 3}};
          issue(channel, pins, channel.ops.front());
          channel.ops.pop_front();
        }
        break;
    }
  }

  // drive write data
  if (channel.write_left > 0) {
    pins.dq_oe = 1;
    pins.dq_out = channel.job.data[channel.write_index++];
    --channel.write_left;
  } else {
    pins.dq_oe = 0;
  }
}

void StubChip::capture_edge(int ch, Pins& all) {
  Channel& channel = channel_[ch];
  const SdramPins& pins = all.sdram[ch];
  ++channel.capture_count;

  // The word of this edge reaches the FPGA after the round trip, so it is taken at the next
  // clk_mem edge.
  if (!channel.beats.empty() && channel.beats.front().cycle == channel.capture_count) {
    channel.sample = channel.beats.front();
    channel.sample_due = true;
    channel.beats.pop_front();
  }

  // The part samples the command that is on the pins now.
  if (pins.cke && !pins.cs_n && pins.ras_n && !pins.cas_n && pins.we_n && channel.job_active)
    for (int i = 0; i < 8; ++i)
      channel.beats.push_back({channel.capture_count + kCasLatency + i, (pins.a & 8) + i,
                               channel.job.line, channel.job.epoch});
}

}  // namespace tb
