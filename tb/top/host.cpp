// Host side of the link

#include "host.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace tb {

namespace {

bool calibration_address(uint16_t address) {
  for (uint16_t base : kRegCalibration)
    if (address >= base && address < base + 16) return true;
  return false;
}

}  // namespace

// SDRAM calibration

CalibrationExpectation expected_calibration(uint64_t round_trip_ps, const CalibrationRange& range) {
  CalibrationExpectation out;
  out.range = range;
  const int phases = range.phase_end() - range.phase_first + 1, delays = range.delay_end() - range.delay_first + 1;
  for (int r = 0; r < phases; ++r) {
    const int phase = range.phase_first + r;
    if (phase < kCommandPhaseFirst || phase > kCommandPhaseLast) continue;
    for (int j = 0; j < delays; ++j)
      if (read_window_passes(range.delay_first + j, 250 * int64_t(phase) + int64_t(round_trip_ps)))
        out.rows[size_t(r)] |= uint8_t(1u << j);
  }

  // longest run for each d, ties to the middle of the command range, then to the lower d
  for (int j = 0; j < delays; ++j) {
    for (int r = 0; r < phases;) {
      if (!(out.rows[size_t(r)] >> j & 1)) {
        ++r;
        continue;
      }
      int end = r;
      while (end + 1 < phases && (out.rows[size_t(end + 1)] >> j & 1)) ++end;
      const int first = range.phase_first + r, last = range.phase_first + end, width = end - r + 1;
      const int distance = std::abs(first + last - 37), best = std::abs(out.first + out.last - 37);
      if (out.failed || width > out.width || (width == out.width && distance < best)) {
        out.failed = false;
        out.delay = range.delay_first + j;
        out.first = first;
        out.last = last;
        out.width = width;
      }
      r = end + 1;
    }
  }
  if (!out.failed) {
    out.phase = (out.first + out.last) / 2;
    out.cut = out.first == range.phase_first || out.last == range.phase_end();
  }
  return out;
}

std::string calibration_map_text(const CalibrationRange& range, const uint32_t map[4]) {
  std::string text = "    d  ";
  char cell[16];
  for (int d = range.delay_first; d <= range.delay_end(); ++d) {
    std::snprintf(cell, sizeof cell, "%3d", d);
    text += cell;
  }
  text += "\n";
  for (int r = 0; r <= range.phase_end() - range.phase_first; ++r) {
    const uint32_t row = map[r / 4] >> (8 * (r % 4)) & 0xFF;
    std::snprintf(cell, sizeof cell, "  P %2d ", range.phase_first + r);
    text += cell;
    for (int j = 0; j <= range.delay_end() - range.delay_first; ++j) text += row >> j & 1 ? "  #" : "  .";
    text += "\n";
  }
  return text;
}

std::array<uint32_t, 64> calibration_pattern() {
  std::array<uint32_t, 64> words{};
  uint32_t state = 0xACE1F00Du;
  for (int w = 0; w < 64; ++w) {
    if (w < 8) words[size_t(w)] = 0x01010101u << w;
    else if (w < 16) words[size_t(w)] = ~(0x01010101u << (w - 8));
    else if (w < 24) words[size_t(w)] = w % 2 ? 0xFFFFFFFFu : 0;
    else if (w < 32) words[size_t(w)] = w % 2 ? 0xAAAAAAAAu : 0x55555555u;
    else {
      state = (state >> 1) ^ (state & 1 ? 0x80200003u : 0);
      words[size_t(w)] = state;
    }
  }
  return words;
}

Host::Host(BridgeModel& bridge, Log& log, const HostConfig& config)
    : bridge_(bridge), log_(log), config_(config) {}

size_t Host::add_read(const smem::Bases& bases, const smem::ReadRecord& expected) {
  reads_.push_back({bases, expected, false, {}});
  return reads_.size() - 1;
}

void Host::queue_reads(size_t first, size_t count) {
  for (size_t id = first; id < first + count; ++id) to_send_.push_back(id);
}

int Host::queue_registers(const std::vector<smem::RegisterAccess>& accesses, bool clears_reset) {
  if (accesses.empty() || accesses.size() > kRegisterFrameAccesses)
    throw smem::Error("a register frame holds 1 to 16 accesses");
  RegisterFrame frame;
  frame.ticket = next_ticket_++;
  frame.seq = 0;
  frame.payload = smem::pack_register_accesses(accesses);
  frame.clears_reset = clears_reset;
  for (const smem::RegisterAccess& access : accesses) {
    if (!access.write) continue;
    const bool filter = access.address == smem::kRegMinMatchLength || access.address == smem::kRegOccurrenceCap;
    frame.filter = frame.filter || filter;
    frame.mode_change = frame.mode_change || filter || calibration_address(access.address);
  }
  register_queue_.push_back(frame);
  return frame.ticket;
}

bool Host::register_done(int ticket) const { return register_results_.count(ticket) != 0; }

const std::vector<uint32_t>& Host::register_values(int ticket) const {
  return register_results_.at(ticket);
}

void Host::queue_index(const std::vector<smem::Line>* lines) {
  index_lines_ = lines;
  index_next_ = 0;

  // The answer to LOAD_BEGIN acknowledged every batch that came before it, and a batch behind
  // it meets a load in progress.
  bool refused = !unacked_.empty();
  size_t reads = 0;
  for (const DataFrame& frame : unacked_) {
    refused = refused && frame.type == smem::kFrameReads;
    reads += frame.read_ids.size();
  }
  if (!refused) return;
  std::deque<size_t> again;
  for (const DataFrame& frame : unacked_) again.insert(again.end(), frame.read_ids.begin(), frame.read_ids.end());
  again.insert(again.end(), to_send_.begin(), to_send_.end());
  to_send_.swap(again);
  epoch_reads_.resize(epoch_reads_.size() - reads);
  log_.note(now_, "host: " + std::to_string(unacked_.size()) + " refused read batches from seq " +
                      std::to_string(unacked_.front().seq) + " withdrawn, their numbers go to the index frames");
  withdrawn_frames_ += unacked_.size();
  next_seq_ = unacked_.front().seq;
  last_data_sent_ = uint16_t(next_seq_ - 1);
  unacked_.clear();
}

bool Host::index_sent() const {
  if (index_lines_ && index_next_ < index_lines_->size()) return false;
  for (const DataFrame& frame : unacked_)
    if (frame.type == smem::kFrameIndex) return false;
  return true;
}

void Host::disconnect(uint64_t now_fs) {
  now_ = now_fs;
  connected_ = false;
  tx_.clear();
  log_.note(now_, "host: link down");
}

void Host::reconnect(uint64_t now_fs) {
  now_ = now_fs;
  connected_ = true;
  resume_wanted_ = true;
  resume_sent_fs_ = 0;
  resend_now_ = true;
  resend_register_now_ = register_outstanding_;
  log_.note(now_, "host: link up, resuming after result frame " + std::to_string(result_held_));
}

void Host::send_resume(uint16_t ack) {
  send_frame(smem::kFrameResume, 0, {}, ack);
  ++counts_.resumes;
}

void Host::send_register_frame(uint16_t seq, const std::vector<smem::RegisterAccess>& accesses) {
  send_frame(smem::kFrameRegister, seq, smem::pack_register_accesses(accesses));
}

void Host::send_register_words(uint16_t seq, const std::vector<uint32_t>& payload) {
  send_frame(smem::kFrameRegister, seq, payload);
}

void Host::reshape_next_data_frame(uint8_t type, const std::function<void(std::vector<uint32_t>&)>& change,
                                   bool kept) {
  reshape_type_ = type;
  reshape_kept_ = kept;
  reshape_ = change;
}

void Host::corrupt_next_outgoing(uint8_t type, size_t word, uint32_t mask) {
  corrupt_out_type_ = type;
  corrupt_out_word_ = word;
  corrupt_out_mask_ = mask;
}

void Host::corrupt_next_incoming(uint8_t type, size_t word, uint32_t mask) {
  corrupt_in_type_ = type;
  corrupt_in_word_ = word;
  corrupt_in_mask_ = mask;
}

void Host::send_frame(uint8_t type, uint16_t seq, const std::vector<uint32_t>& payload, int ack) {
  smem::FrameHeader header;
  header.type = type;
  header.seq = seq;
  header.ack = ack >= 0 ? uint16_t(ack) : hold_acks ? ack_sent_ : result_held_;
  header.ack2 = reset_count_ >= 0 ? uint16_t(reset_count_ & 0xF) : 0;
  std::vector<uint32_t> words = smem::pack_frame(header, payload);
  if (corrupt_out_type_ == type && corrupt_out_word_ < words.size()) {
    words[corrupt_out_word_] ^= corrupt_out_mask_;
    corrupt_out_type_ = -1;
    log_.note(now_, "host: planted a flipped bit in word " + std::to_string(corrupt_out_word_) +
                        " of a downstream frame of type " + std::to_string(type) + ", seq " +
                        std::to_string(seq));
  }
  const uint64_t first = bridge_.words_written() + tx_.size();
  placed_.push_back({type, first, first + words.size()});
  if (placed_.size() > 256) placed_.pop_front();
  tx_.insert(tx_.end(), words.begin(), words.end());
  if (ack < 0 && !hold_acks) ack_sent_ = result_held_;
  ++counts_.frames_sent;
}

void Host::transmit(DataFrame& frame) {
  // check for data sent behind a mode change
  if (mode_change_unanswered()) {
    const std::string what = std::string(frame.type == smem::kFrameReads ? "read batch " : "index frame ") +
                             std::to_string(frame.seq) + (frame.sent ? " resent" : " sent") +
                             " while register frame " + std::to_string(outstanding_.seq) + " (" +
                             (outstanding_.filter ? "a filter write" : "a calibration request") + ") was unanswered";
    if (!ignore_credit) {
      log_.error(now_, "host", what);
    } else {
      if (!counts_.uncredited_during_mode_change) log_.note(now_, "host: " + what + ", without credit as asked");
      ++counts_.uncredited_during_mode_change;
    }
  }

  // reshape the payload where a case asked for it
  if (reshape_ && reshape_type_ == frame.type) {
    const std::function<void(std::vector<uint32_t>&)> change = std::move(reshape_);
    reshape_ = nullptr;
    reshape_type_ = -1;
    std::vector<uint32_t> payload = frame.payload;
    change(payload);
    log_.note(now_, "host: data frame " + std::to_string(frame.seq) + " reshaped to " +
                        std::to_string(payload.size()) + " payload words" +
                        (reshape_kept_ ? ", kept for its resends" : ", for its first sending only"));
    if (reshape_kept_) frame.payload = payload;
    send_frame(frame.type, frame.seq, payload);
  } else {
    send_frame(frame.type, frame.seq, frame.payload);
  }
  frame.sent = true;
  frame.sent_fs = now_;
  if (!seq_not_after(frame.seq, last_data_sent_)) last_data_sent_ = frame.seq;
}

size_t Host::unacked_read_words() const {
  size_t total = 0;
  for (const DataFrame& frame : unacked_)
    if (frame.type == smem::kFrameReads && frame.sent) total += frame.payload.size();
  return total;
}

size_t Host::unacked_index_words() const {
  size_t total = 0;
  for (const DataFrame& frame : unacked_)
    if (frame.type == smem::kFrameIndex) total += frame.payload.size();
  return total;
}

void Host::make_frames() {
  if (tx_.size() > 2048) return;

  // send index lines within a window
  while (index_lines_ && index_next_ < index_lines_->size()) {
    const size_t count = std::min<size_t>(config_.index_lines_per_frame,
                                          index_lines_->size() - index_next_);
    if (unacked_index_words() + count * 17 > config_.index_window_words) break;
    DataFrame frame;
    frame.seq = next_seq_++;
    frame.type = smem::kFrameIndex;
    frame.payload = smem::pack_index_lines(*index_lines_, uint32_t(index_next_), uint32_t(count));
    index_next_ += count;
    if (index_next_ == index_lines_->size()) index_lines_ = nullptr;
    unacked_.push_back(std::move(frame));
    transmit(unacked_.back());
  }

  // send read batches within the credit
  while (!pause_reads && !to_send_.empty()) {
    size_t limit = config_.read_frame_words;
    if (!ignore_credit) {
      const size_t used = unacked_read_words();
      limit = std::min<size_t>(limit, credit_ > used ? credit_ - used : 0);
    }
    DataFrame frame;
    frame.type = smem::kFrameReads;
    std::vector<smem::Bases> batch;
    size_t words = 0;
    while (!to_send_.empty()) {
      const size_t id = to_send_.front();
      const size_t need = 1 + (reads_[id].bases.size() + 7) / 8;
      if (words + need > limit) break;
      words += need;
      batch.push_back(reads_[id].bases);
      frame.read_ids.push_back(id);
      to_send_.pop_front();
    }
    if (batch.empty()) break;
    frame.seq = next_seq_++;
    frame.payload = smem::pack_reads(batch);
    epoch_reads_.insert(epoch_reads_.end(), frame.read_ids.begin(), frame.read_ids.end());
    unacked_.push_back(std::move(frame));
    transmit(unacked_.back());
    new_frames_end_ = placed_.back().end;
    entering_.push_back({new_frames_end_, unacked_.back().read_ids});
    if (duplicate_next_) {
      duplicate_next_ = false;
      log_.note(now_, "host: sending data frame " + std::to_string(unacked_.back().seq) + " twice");
      transmit(unacked_.back());
    }
  }
}

// Credit promises room only until a mode change is executed. A batch sent on the last credit
// could then be refused, so data waits for the response.
bool Host::hold_data() {
  if (!mode_change_unanswered() || ignore_credit || ignore_mode_change) return false;
  const bool resend_due =
      !unacked_.empty() &&
      (resend_now_ || (unacked_.front().sent && now_ - unacked_.front().sent_fs > config_.resend_fs));
  const bool reads_due = !pause_reads && !to_send_.empty() && credit_ > unacked_read_words();
  const bool index_due = index_lines_ && index_next_ < index_lines_->size();
  if ((resend_due || reads_due || index_due) && !outstanding_.held_data) {
    outstanding_.held_data = true;
    ++counts_.mode_change_holds;
    log_.note(now_, "host: data frames wait for the response to register frame " + std::to_string(outstanding_.seq));
  }
  return true;
}

void Host::resend_data() {
  size_t budget = ignore_credit ? SIZE_MAX : credit_;
  size_t resent = 0;
  for (DataFrame& frame : unacked_) {
    if (frame.type == smem::kFrameReads) {
      if (frame.payload.size() > budget) break;
      budget -= frame.payload.size();
    }
    transmit(frame);
    ++resent;
  }
  if (resent) {
    counts_.data_resends += resent;
    log_.note(now_, "host: resent " + std::to_string(resent) + " data frames from seq " +
                        std::to_string(unacked_.front().seq));
  }
  resend_now_ = false;
}

bool Host::receiving_frame(uint8_t type) const {
  const size_t left = rx_.size() - rx_position_;
  if (left < 5 || rx_[rx_position_] != smem::kFrameSync) return false;
  const smem::FrameHeader header = smem::header_fields(&rx_[rx_position_ + 1]);
  return header.type == type && left < 6 + size_t(header.length);
}

void Host::tick(uint64_t now_fs) {
  now_ = now_fs;
  if (!connected_) return;

  // note the reads whose frame has left the bridge
  while (!entering_.empty() && entering_.front().end_word <= bridge_.down_position()) {
    for (size_t id : entering_.front().read_ids)
      if (!reads_[id].times.taken_fs) reads_[id].times.taken_fs = now_;
    entering_.pop_front();
  }

  // take upstream words
  if (!stall_upstream) {
    uint32_t word;
    while (bridge_.host_read(word)) rx_.push_back(word);
  }
  receive();

  // send or resend the register frame
  if (!register_outstanding_ && !register_queue_.empty()) {
    outstanding_ = register_queue_.front();
    register_queue_.pop_front();
    outstanding_.seq = next_register_seq_++;
    outstanding_.sent_fs = now_;
    outstanding_.reads_sent = epoch_reads_.size();
    outstanding_.records_before = next_read_number_;
    register_outstanding_ = true;
    send_frame(smem::kFrameRegister, outstanding_.seq, outstanding_.payload);
  } else if (register_outstanding_ &&
             (resend_register_now_ || now_ - outstanding_.sent_fs > config_.register_retry_fs)) {
    resend_register_now_ = false;
    outstanding_.sent_fs = now_;
    ++counts_.register_resends;
    log_.note(now_, "host: register frame " + std::to_string(outstanding_.seq) + " sent again");
    send_frame(smem::kFrameRegister, outstanding_.seq, outstanding_.payload);
  }

  // go back after a time-out, then send new data
  if (!hold_data()) {
    if (!unacked_.empty() &&
        (resend_now_ || (unacked_.front().sent && now_ - unacked_.front().sent_fs > config_.resend_fs)))
      resend_data();
    make_frames();
  }

  // resume after a gap
  if (resume_wanted_ && (resume_sent_fs_ == 0 || now_ - resume_sent_fs_ > config_.resend_fs / 3)) {
    resume_wanted_ = false;
    resume_sent_fs_ = now_;
    send_resume(result_held_);
  }

  // acknowledge results
  if (!hold_acks && result_held_ != ack_sent_ && tx_.empty() &&
      (now_ >= ack_due_fs_ || uint16_t(result_held_ - ack_sent_) >= config_.ack_every)) {
    send_frame(smem::kFrameAck, 0, {});
    ++counts_.acks_sent;
  }

  while (!tx_.empty() && bridge_.down_room()) {
    bridge_.host_write(tx_.front());
    tx_.pop_front();
  }
}

void Host::receive() {
  while (rx_position_ < rx_.size()) {
    const size_t left = rx_.size() - rx_position_;
    uint32_t* words = &rx_[rx_position_];

    // plant a fault in a whole frame
    if (corrupt_in_type_ >= 0 && left >= 5 && words[0] == smem::kFrameSync &&
        smem::crc32c_words(0xFFFFFFFF, words + 1, 3) == words[4]) {
      const smem::FrameHeader header = smem::header_fields(words + 1);
      if (header.type == corrupt_in_type_ && left >= 6 + size_t(header.length) &&
          corrupt_in_word_ < 6 + size_t(header.length)) {
        words[corrupt_in_word_] ^= corrupt_in_mask_;
        corrupt_in_type_ = -1;
        log_.note(now_, "host: planted a flipped bit in word " + std::to_string(corrupt_in_word_) +
                            " of upstream frame type " + std::to_string(header.type) + " seq " +
                            std::to_string(header.seq));
      }
    }

    smem::ParsedFrame frame = smem::parse_frame(words, left);

    // A frame cut by a reset would swallow the frames after it as payload, so a good header
    // that starts inside its span ends it, even where the header runs past the span.
    if ((frame.status == smem::FrameStatus::incomplete || frame.status == smem::FrameStatus::bad_payload) &&
        left >= 5 && smem::crc32c_words(0xFFFFFFFF, words + 1, 3) == words[4]) {
      const smem::FrameHeader header = smem::header_fields(words + 1);
      const size_t span = std::min(left, 6 + size_t(header.length));
      size_t cut = 0;
      bool header_due = false;
      for (size_t i = 5; i < span && !cut && !header_due; ++i) {
        if (words[i] != smem::kFrameSync) continue;
        if (i + 5 > left) header_due = true;
        else if (smem::crc32c_words(0xFFFFFFFF, words + i + 1, 3) == words[i + 4]) cut = i;
      }

      // wait for the rest of a header that may end the frame
      if (header_due) break;
      if (cut) {
        ++counts_.cut_frames;
        ++counts_.frames_received;
        log_.note(now_, "host: upstream frame type " + std::to_string(header.type) + " seq " +
                            std::to_string(header.seq) + " cut after " + std::to_string(cut) + " words, dropped");
        take_header(header);
        if (header.type == smem::kFrameResult) resume_wanted_ = true;
        rx_position_ += cut;
        continue;
      }
    }
    if (frame.status == smem::FrameStatus::incomplete) break;
    rx_position_ += std::max<size_t>(frame.consumed, 1);
    if (frame.status == smem::FrameStatus::no_sync) {
      ++counts_.hunt_words;
      continue;
    }
    if (frame.status == smem::FrameStatus::bad_header) {
      ++counts_.bad_headers;
      continue;
    }
    ++counts_.frames_received;
    take_header(frame.header);
    if (frame.status == smem::FrameStatus::bad_payload) {
      ++counts_.bad_payloads;
      ++bad_payload_types_[frame.header.type];
      log_.note(now_, "host: payload CRC failed on upstream frame type " +
                          std::to_string(frame.header.type) + " seq " +
                          std::to_string(frame.header.seq) + ", dropped");
      if (frame.header.type == smem::kFrameResult) resume_wanted_ = true;
      continue;
    }
    take_frame(frame.header, frame.payload);
  }
  if (rx_position_ > 65536) {
    rx_.erase(rx_.begin(), rx_.begin() + long(rx_position_));
    rx_position_ = 0;
  }
}

void Host::take_header(const smem::FrameHeader& header) {
  ++headers_;

  // restart on every change of the reset count, and on a restart of the register stream
  const int count = header.flags >> kFlagResetCountShift;
  if (header.ack2 == 0 && register_answered_ != 0) {
    restart(header);
  } else if (reset_count_ < 0) {
    reset_count_ = count;
  } else if (count != reset_count_) {
    if (!(ignore_second_reset && resets_seen_ > 0 && !reset_armed_ && !reset_clearing_)) core_reset(count);
  } else if ((header.flags & kFlagResetSeen) && reset_armed_) {
    log_.error(now_, "host", "flag bit 3 set again with the reset count still at " + std::to_string(count));
    core_reset(count);
  }

  // Arm only on a header without flag bit 3 after the clearing write, because a frame built
  // before the write took effect can still carry it.
  if (!(header.flags & kFlagResetSeen) && reset_clearing_) {
    reset_clearing_ = false;
    reset_armed_ = true;
  }
  device_ack_ = header.ack;
  device_ack2_ = header.ack2;
  credit_ = header.credit;
  if (header.credit) ++counts_.credited_headers;
  flags_ = header.flags;
  if (header.credit > 1024) log_.error(now_, "host", "credit " + std::to_string(header.credit) + " is over the read queue");
  if (header.credit && !(header.flags & kFlagIndexValid))
    log_.error(now_, "host", "credit " + std::to_string(header.credit) + " while the index is not valid");
  if (!seq_not_after(header.ack, last_data_sent_))
    log_.error(now_, "host", "device acknowledged data frame " + std::to_string(header.ack) + ", but only " +
                                 std::to_string(last_data_sent_) + " were sent since the last core reset");
  while (!unacked_.empty() && unacked_.front().sent && seq_not_after(unacked_.front().seq, header.ack))
    unacked_.pop_front();
}

void Host::take_frame(const smem::FrameHeader& header, std::vector<uint32_t>& payload) {
  switch (header.type) {
    case smem::kFrameResult: {
      if (payload.empty() || payload.size() > 256)
        log_.error(now_, "host", "result frame of " + std::to_string(payload.size()) + " words");
      if (header.seq == uint16_t(result_held_ + 1)) {
        if (result_held_ == ack_sent_) ack_due_fs_ = now_ + config_.ack_delay_fs;
        result_held_ = header.seq;
        stream_.insert(stream_.end(), payload.begin(), payload.end());
        counts_.result_words += payload.size();
        take_records();
      } else if (seq_not_after(header.seq, result_held_)) {
        ++counts_.duplicate_results;
      } else {
        ++counts_.missing_results;
        resume_wanted_ = true;
      }
      return;
    }
    case smem::kFrameRegisterResponse: {
      if (!register_outstanding_ || header.seq != outstanding_.seq) {
        ++counts_.stale_responses;
        stale_seq_ = header.seq;
        stale_payload_ = payload;
        return;
      }
      register_outstanding_ = false;
      register_answered_ = header.seq;
      if (outstanding_.clears_reset) reset_clearing_ = true;
      size_t accesses = 0;
      for (size_t i = 0; i < outstanding_.payload.size(); ++i, ++accesses)
        if (outstanding_.payload[i] & 0x80000000u) ++i;
      if (payload.size() != accesses)
        log_.error(now_, "host", "register response of " + std::to_string(payload.size()) +
                                     " words for " + std::to_string(accesses) + " accesses");
      else if (outstanding_.filter)
        take_filter_response(payload);
      register_results_[outstanding_.ticket] = payload;
      return;
    }
    case smem::kFrameStatus:
      ++counts_.status_frames;
      if (!seq_not_after(header.seq, uint16_t(result_held_ + 1))) {
        ++counts_.missing_results;
        resume_wanted_ = true;
      }
      return;
    case smem::kFrameTrace:
      ++counts_.trace_frames;
      if (trace_started_ && header.seq != trace_next_)
        counts_.trace_lost_frames += uint16_t(header.seq - trace_next_);
      trace_started_ = true;
      trace_next_ = uint16_t(header.seq + 1);
      if (payload.size() % 3)
        log_.error(now_, "host", "trace frame of " + std::to_string(payload.size()) +
                                     " words, not whole trace words");
      counts_.trace_words += payload.size() / 3;
      trace_words_.insert(trace_words_.end(), payload.begin(), payload.end());
      return;
    default:
      log_.error(now_, "host", "upstream frame of type " + std::to_string(header.type));
  }
}

void Host::take_records() {
  while (stream_.size() - stream_position_ >= 2) {
    const uint32_t count = stream_[stream_position_ + 1] & 0x1FF;
    if (count > 256) {
      log_.error(now_, "host", "record header with " + std::to_string(count) + " matches");
      stream_position_ = stream_.size();
      break;
    }
    const size_t need = 2 + 4 * size_t(count);
    if (stream_.size() - stream_position_ < need) break;
    std::vector<uint32_t> words(stream_.begin() + long(stream_position_),
                                stream_.begin() + long(stream_position_ + need));
    stream_position_ += need;
    check_record(words);
  }
  if (stream_position_ > 65536) {
    stream_.erase(stream_.begin(), stream_.begin() + long(stream_position_));
    stream_position_ = 0;
  }
}

void Host::take_filter_response(const std::vector<uint32_t>& payload) {
  const std::vector<uint32_t>& accesses = outstanding_.payload;
  size_t answer = 0;
  for (size_t i = 0; i < accesses.size(); ++i, ++answer) {
    const bool write = accesses[i] & 0x80000000u;
    const uint16_t address = uint16_t(accesses[i]);
    if (!write) continue;
    const uint32_t data = accesses[++i];
    if (address != smem::kRegMinMatchLength && address != smem::kRegOccurrenceCap) continue;

    // latest values, then the pair that the write makes pending
    if (address == smem::kRegMinMatchLength) filter_min_length_ = data & smem::kMinMatchLengthMask;
    else filter_cap_ = data & smem::kOccurrenceCapMask;
    const smem::FilterPair pair = smem::FilterPair::from_registers(filter_min_length_, filter_cap_);

    // The reads accepted at the write include every read reported before the frame left and
    // none that has not been sent.
    const uint32_t first_read = payload[answer];
    if (first_read > epoch_reads_.size())
      log_.error(now_, "host", "filter write answered with read " + std::to_string(first_read) + ", but only " +
                                   std::to_string(epoch_reads_.size()) + " reads were sent since the last core reset");
    if (first_read < outstanding_.records_before)
      log_.error(now_, "host", "filter write answered with read " + std::to_string(first_read) + ", but " +
                                   std::to_string(outstanding_.records_before) +
                                   " records had arrived before it was sent");
    const uint32_t boundary = filter_send_order ? uint32_t(outstanding_.reads_sent) : first_read;
    try {
      filter_schedule_.change(boundary, pair);
    } catch (const smem::Error& error) {
      log_.error(now_, "host", error.what());
    }
    log_.note(now_, "host: filter pair (" + std::to_string(pair.min_length) + ", " + std::to_string(pair.cap) +
                        ") from read " + std::to_string(boundary) + ", " + std::to_string(outstanding_.reads_sent) +
                        " reads sent before the write");
  }

  // compare the records that waited for the boundary
  std::deque<std::vector<uint32_t>> held;
  held.swap(held_records_);
  for (const std::vector<uint32_t>& words : held) check_record(words);
}

void Host::check_record(const std::vector<uint32_t>& received) {
  if (register_outstanding_ && outstanding_.filter) {
    held_records_.push_back(received);
    return;
  }
  std::vector<uint32_t> words = received;
  if (corrupt_record_ >= 0 && size_t(corrupt_record_) == records_seen_) {
    words.back() ^= 0x4;
    log_.note(now_, "host: planted a flipped bit in the last word of record " +
                        std::to_string(records_seen_));
  }
  ++records_seen_;

  std::vector<smem::ReadRecord> parsed;
  try {
    parsed = smem::parse_records(words.data(), words.size());
  } catch (const smem::Error& error) {
    log_.error(now_, "host", std::string("record stream: ") + error.what());
  }
  const uint32_t number = words[0];
  if (number != next_read_number_)
    log_.error(now_, "host", "record for read " + std::to_string(number) + " where read " +
                                 std::to_string(next_read_number_) + " was next");
  next_read_number_ = number + 1;
  if (number >= epoch_reads_.size()) {
    log_.error(now_, "host", "record for read " + std::to_string(number) + ", which was never sent");
    return;
  }
  ReadEntry& read = reads_[epoch_reads_[number]];
  if (read.done) {
    log_.error(now_, "host", "second record for read " + std::to_string(number));
    return;
  }
  read.done = true;
  read.times.record_fs = now_;
  read.times.matches = words[1] & 0x1FF;
  ++records_done_;
  last_record_fs_ = now_;
  if (words[1] >> 26 & 1) {
    ++counts_.filtered_records;
    if (!(words[1] & 0x1FF)) ++counts_.emptied_records;
  }

  // compare with the model, filtered by the pair of the read
  const smem::FilterPair pair = filter_schedule_.pair_for(number);
  smem::ReadRecord expected = smem::filter_record(read.expected, pair);
  expected.read_number = number;
  std::vector<uint32_t> model;
  smem::append_record(model, expected);
  if (model == words) return;
  size_t first = 0;
  while (first < model.size() && first < words.size() && model[first] == words[first]) ++first;
  log_.error(now_, "host",
             "record of read " + std::to_string(number) + " (test read " +
                 std::to_string(epoch_reads_[number]) + ") differs from the model at word " +
                 std::to_string(first) + ": " +
                 (first < words.size() ? hex(words[first]) : std::string("missing")) + " against " +
                 (first < model.size() ? hex(model[first]) : std::string("missing")) + ", filter pair (" +
                 std::to_string(pair.min_length) + ", " + std::to_string(pair.cap) + ")");
  if (!parsed.empty() && !log_.quiet)
    std::printf("  received:\n%s  model:\n%s", smem::record_text(parsed[0]).c_str(),
                smem::record_text(expected).c_str());
}

// The device was reset as at power-on: its register stream starts again at 1, and the frame
// still unanswered is sent again under the first number.
void Host::restart(const smem::FrameHeader& header) {
  ++restarts_seen_;
  last_restart_ = {now_, header.type, header.flags};
  log_.note(now_, "host: register stream restarted, the device was reset as at power-on");
  register_answered_ = 0;
  next_register_seq_ = 1;
  if (register_outstanding_) {
    outstanding_.seq = next_register_seq_++;
    resend_register_now_ = true;
  }
  core_reset(header.flags >> kFlagResetCountShift);
}

void Host::core_reset(int count) {
  ++resets_seen_;
  if (!reset_armed_ && !reset_clearing_) ++resets_before_clear_;
  reset_armed_ = false;
  reset_clearing_ = false;
  reset_pending_ = true;
  log_.note(now_, "host: reset count " + std::to_string(reset_count_) + " became " + std::to_string(count) +
                      ", data and result numbers restart at 1");
  reset_count_ = count;

  // A filter write in a frame that crosses the reset may have run on either side of it.
  if (register_outstanding_ && outstanding_.filter)
    log_.error(now_, "host", "core reset while filter write frame " + std::to_string(outstanding_.seq) +
                                 " was unanswered, so the pair of the reads after it is unknown");
  held_records_.clear();
  filter_schedule_.reset();
  filter_min_length_ = filter_cap_ = 0;
  outstanding_.filter = false;

  // queue unreported reads again
  std::deque<size_t> again;
  for (size_t id : epoch_reads_)
    if (!reads_[id].done) again.push_back(id);
  again.insert(again.end(), to_send_.begin(), to_send_.end());
  to_send_.swap(again);
  epoch_reads_.clear();
  unacked_.clear();
  next_seq_ = 1;
  last_data_sent_ = 0;
  index_lines_ = nullptr;
  resend_now_ = false;

  // Frames already queued carry the old count and the device drops them. The register stream
  // runs on, so the outstanding register frame keeps its number and is answered as usual.
  result_held_ = 0;
  ack_sent_ = 0;
  stream_.clear();
  stream_position_ = 0;
  next_read_number_ = 0;
  resume_wanted_ = false;
  trace_started_ = false;
}

}  // namespace tb
