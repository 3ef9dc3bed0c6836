#include <algorithm>
#include <iterator>

#include "wtu/model.hpp"

namespace wtu {

void Decoder::feed(const uint32_t* words, size_t n) {
  buffer_.insert(buffer_.end(), words, words + n);
  parse();
}

// PACKET PARSER
// A candidate is judged only once all its words are present, so the result does not
// depend on how the stream is chunked.
void Decoder::parse() {
  for (;;) {
    while (position_ < buffer_.size() && (buffer_[position_] >> 24) != kPacketSync) {
      ++position_;
      ++stats_.skipped_words;
    }
    if (position_ >= buffer_.size()) break;

    uint32_t header = buffer_[position_];
    if (!header_plausible(header)) {
      ++stats_.truncated;
      ++position_;
      continue;
    }
    size_t length = (header & 0xFFFF) + 3;
    if (buffer_.size() - position_ < length) break;

    // Resync from the word after a failed header.
    if (crc32_words(&buffer_[position_], length - 1) != buffer_[position_ + length - 1]) {
      ++stats_.crc_errors;
      ++stats_.truncated;
      ++position_;
      continue;
    }
    accept(&buffer_[position_], length);
    position_ += length;
  }

  if (position_ > 4096 && position_ * 2 > buffer_.size()) {
    buffer_.erase(buffer_.begin(), buffer_.begin() + position_);
    position_ = 0;
  }
}

bool Decoder::header_plausible(uint32_t header) const {
  if ((header >> 16) & 0xF) return false;
  uint32_t count = header & 0xFFFF;
  switch ((header >> 20) & 0xF) {
    case kPacketPage: return count >= uint32_t(kHeaderWords) && count <= uint32_t(kPageWords);
    case kPacketRegister: return count == 2;
    case kPacketLinkEvent: return count == 3;
    case kPacketFlushDone: return count == 3;
    case kPacketTest: return count == 4;
    case kPacketError: return count == 2;
  }
  return false;
}

void Decoder::accept(const uint32_t* packet, size_t n) {
  ++stats_.packets;
  int type = (packet[0] >> 20) & 0xF;
  if (type == kPacketPage) {
    accept_page(packet[1], packet + 2, n - 3);
    return;
  }
  if (type == kPacketTest) {
    accept_test(packet[1], packet + 2);
    return;
  }
  if (type == kPacketRegister)
    ++stats_.registers;
  else if (type == kPacketError)
    ++stats_.error_packets;
  else
    ++stats_.events;
  events_.push_back(Event{type, std::vector<uint32_t>(packet + 2, packet + n - 1)});
}

void Decoder::accept_page(uint32_t number, const uint32_t* payload, size_t n) {
  Page page{};
  std::copy(payload, payload + n, page.begin());
  PageHeader header = page_header(page);
  if (!header.reserved_zero || n != size_t(kHeaderWords + page_body_words(header.used))) {
    ++stats_.bad_pages;
    return;
  }

  // EPOCH LOOKUP
  // A START page for a bank that already has one in the epoch is a resend if it has the
  // same first cycle. Otherwise the epoch number came back after 256 core resets, and the
  // page begins a new epoch of the port, because cycle numbers never repeat.
  auto& epochs = ports_[header.port];
  EpochState* epoch = find_epoch(header.port, header, number);
  if (epoch && header.start && epoch->banks[header.bank].started) {
    if (epoch->banks[header.bank].start_cycle == header.first_cycle) {
      ++stats_.duplicates;
      note_packet_number(number, false);
      return;
    }
    epoch = nullptr;
  }
  if (!epoch) {
    epoch = &epochs.emplace_back();
    epoch->epoch = header.epoch;
    epoch->first_packet = number;
    epoch->last_packet = number;
    epoch->first_cycle = header.first_cycle;
  }
  BankState& bank = epoch->banks[header.bank];

  // DUPLICATES
  int16_t ahead = int16_t(uint16_t(header.sequence - bank.next_sequence));
  if (ahead < 0 || bank.held.count(header.sequence)) {
    ++stats_.duplicates;
    note_packet_number(number, false);
    return;
  }
  ++stats_.pages;
  note_packet_number(number, true);
  if (int32_t(number - epoch->first_packet) < 0) epoch->first_packet = number;
  if (int32_t(number - epoch->last_packet) > 0) epoch->last_packet = number;
  epoch->first_cycle = std::min(epoch->first_cycle, header.first_cycle);
  if (header.start) {
    bank.started = true;
    bank.start_cycle = header.first_cycle;
  }

  // SEQUENCE ORDER
  bank.held.emplace(header.sequence, page);
  for (auto next = bank.held.find(bank.next_sequence); next != bank.held.end();
       next = bank.held.find(bank.next_sequence)) {
    place(bank, next->second);
    bank.held.erase(next);
    ++bank.next_sequence;
  }
}

// TEST PACKETS
// Their numbers belong to the burst alone, so they never reach the ACK tracking.
void Decoder::accept_test(uint32_t sequence, const uint32_t* payload) {
  ++stats_.test_packets;
  uint32_t expected = 0;
  if (test_bursts_.empty() || sequence <= test_bursts_.back().last) {
    test_bursts_.emplace_back();
    test_bursts_.back().first = sequence;
  } else {
    expected = test_bursts_.back().last + 1;
  }

  TestBurst& burst = test_bursts_.back();
  if (sequence > expected) {
    burst.gaps.emplace_back(expected, sequence - expected);
    burst.missing += sequence - expected;
    stats_.test_missing += sequence - expected;
  }
  burst.last = sequence;

  bool good = true;
  for (int word = 0; word < 4; ++word) good = good && payload[word] == test_word(sequence, word);
  if (good) {
    ++burst.good;
  } else {
    ++burst.bad;
    ++stats_.test_bad;
  }
}

// The newest epoch of the number takes the page, unless a bridge reset has resent a page
// of the older epoch of the same number. Packet numbers rise through the ring, so a page
// numbered up to the last one received from the older epoch is the older epoch's, and one
// numbered from the first received in the newer epoch on is the newer one's. Between the
// two, a START page belongs to the epoch that has not started its bank, and otherwise a page
// belongs to the older epoch only if its first cycle lies below every page of the newer one.
Decoder::EpochState* Decoder::find_epoch(int port, const PageHeader& header, uint32_t number) {
  auto& epochs = ports_[port];
  EpochState* found = nullptr;
  for (auto older = epochs.rbegin(); older != epochs.rend(); ++older) {
    if (older->epoch != header.epoch) continue;
    if (found) {
      if (int32_t(number - found->first_packet) >= 0) break;
      if (int32_t(number - older->last_packet) > 0) {
        bool older_started = older->banks[header.bank].started;
        bool newer_started = found->banks[header.bank].started;
        bool newer = header.start && older_started != newer_started ? older_started
                                                                    : header.first_cycle >= found->first_cycle;
        if (newer) break;
      }
    }
    found = &*older;
  }
  return found;
}

// ACK TRACKING
// A new page behind the expected number means the ring restarted, so tracking restarts.
void Decoder::note_packet_number(uint32_t number, bool new_page) {
  int32_t ahead = int32_t(number - expected_packet_);
  if (ahead > 0) {
    ahead_packets_.insert(number);
    return;
  }
  if (ahead < 0) {
    if (!new_page) return;
    ahead_packets_.clear();
  }
  expected_packet_ = number + 1;
  while (ahead_packets_.erase(expected_packet_)) ++expected_packet_;
}

uint32_t Decoder::last_in_order_packet() const { return expected_packet_ - 1; }

Decoder::Stats Decoder::stats() const { return stats_; }

size_t Decoder::held_pages() const {
  size_t held = 0;
  for (const auto& epochs : ports_)
    for (const auto& epoch : epochs)
      for (const auto& bank : epoch.banks) held += bank.held.size();
  return held;
}

// BANK DECODING
// The prior word keeps the last coded value of a masked signal, and the trace shows the
// signal as 0 while masked. A change of a masked signal cannot be coded, so it breaks the bank.
void Decoder::place(BankState& bank, const Page& page) {
  if (bank.broken) return;
  PageHeader header = page_header(page);
  std::vector<bool> body = page_body_bits(page);
  std::vector<Code> codes;
  bool masked_change = false;
  bool parsed = parse_codes(body, 0, body.size(), &codes);
  for (const Code& code : codes) masked_change = masked_change || (code.mask & header.mask);
  if (!parsed || masked_change) {
    bank.broken = true;
    ++stats_.decode_errors;
    return;
  }

  bool open_segment = bank.segments.empty() || header.gap;
  bool after_gap = header.gap;
  if (!open_segment && header.first_cycle != bank.segments.back().end) {
    open_segment = true;
    after_gap = true;
    ++stats_.discontinuities;
  }
  if (open_segment) bank.segments.push_back(BankSegment{header.first_cycle, header.first_cycle, after_gap, {}});

  BankSegment& segment = bank.segments.back();
  for (const Code& code : codes) {
    if (code.type == kSparse || code.type == kLiteral) bank.prior ^= code.mask;
    uint64_t word = bank.prior & ~header.mask;
    auto& spans = segment.spans;
    if (!spans.empty() && spans.back().word == word && spans.back().mask == header.mask &&
        spans.back().first + spans.back().count == segment.end)
      spans.back().count += code.cycles;
    else
      spans.push_back(Span{segment.end, code.cycles, word, header.mask});
    segment.end += code.cycles;
  }
}

// TRACE ASSEMBLY
// Segment k of the port is the cycles that segment k of every bank covers.
std::vector<PortTrace> Decoder::trace(int port) const {
  std::vector<PortTrace> traces;
  for (const EpochState& epoch : ports_.at(port & 1)) {
    PortTrace trace{epoch.epoch, {}};
    for (size_t k = 0;; ++k) {
      bool complete = std::all_of(epoch.banks.begin(), epoch.banks.end(),
                                  [&](const BankState& b) { return b.segments.size() > k; });
      if (!complete) break;

      uint64_t first = 0, end = ~uint64_t(0);
      bool after_gap = false;
      for (const BankState& bank : epoch.banks) {
        const BankSegment& s = bank.segments[k];
        first = std::max(first, s.first);
        end = std::min(end, s.end);
        after_gap = after_gap || s.after_gap;
      }
      if (end <= first) continue;

      Segment segment{first, after_gap, {}, {}};
      segment.words.resize(end - first);
      segment.masks.resize(end - first);
      for (int b = 0; b < kBanks; ++b) {
        const auto& spans = epoch.banks[b].segments[k].spans;
        size_t at = 0;
        for (uint64_t cycle = first; cycle < end; ++cycle) {
          while (spans[at].first + spans[at].count <= cycle) ++at;
          segment.words[cycle - first][b] = spans[at].word;
          segment.masks[cycle - first][b] = spans[at].mask;
        }
      }
      trace.segments.push_back(std::move(segment));
    }
    traces.push_back(std::move(trace));
  }
  return traces;
}

}  // namespace wtu
