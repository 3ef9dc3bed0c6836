#include "wtu/roundtrip.hpp"

#include <algorithm>
#include <map>
#include <sstream>

namespace wtu {

namespace {

struct ExpectedSegment {
  uint64_t first_cycle;
  bool after_gap;
  std::vector<std::array<uint64_t, 64>> words, masks;
};

struct ExpectedEpoch {
  uint8_t epoch;
  std::vector<ExpectedSegment> segments;
};

// Expected traces of one port: a gap or a reset starts a new segment, and masked signals
// read 0.
class Expectation {
 public:
  explicit Expectation(uint8_t epoch) { epochs_.push_back({epoch, {}}); }
  void event(const StreamEvent& event) {
    switch (event.kind) {
      case StreamEvent::kFrame: {
        auto& segments = epochs_.back().segments;
        if (segments.empty() || pending_gap_) segments.push_back({event.frame.cycle, pending_gap_, {}, {}});
        pending_gap_ = false;
        std::array<uint64_t, 64> words;
        for (int bank = 0; bank < kBanks; ++bank) words[bank] = event.frame.bank[bank] & ~mask_[bank];
        segments.back().words.push_back(words);
        segments.back().masks.push_back(mask_);
        break;
      }
      case StreamEvent::kMask:
        mask_ = event.mask;
        break;
      case StreamEvent::kGap:
        pending_gap_ = true;
        break;
      case StreamEvent::kFlush:
        break;
      case StreamEvent::kReset:
        epochs_.push_back({uint8_t(epochs_.back().epoch + 1), {}});
        pending_gap_ = false;
        break;
    }
  }
  const std::vector<ExpectedEpoch>& epochs() const { return epochs_; }

 private:
  std::vector<ExpectedEpoch> epochs_;
  bool pending_gap_ = false;
  Masks mask_{};
};

std::string compare(int port, const std::vector<ExpectedEpoch>& expected, const std::vector<PortTrace>& decoded,
                    bool complete, uint64_t* compared) {
  std::ostringstream error;
  size_t search = 0;
  for (const PortTrace& trace : decoded) {
    while (search < expected.size() && expected[search].epoch != trace.epoch) ++search;
    if (search == expected.size()) {
      error << "port " << port << ": unexpected epoch " << int(trace.epoch);
      return error.str();
    }
    const ExpectedEpoch& want = expected[search];
    bool last_epoch = search + 1 == expected.size();
    bool must_finish = complete && last_epoch;
    if (trace.segments.size() > want.segments.size() ||
        (must_finish && trace.segments.size() != want.segments.size())) {
      error << "port " << port << " epoch " << int(trace.epoch) << ": " << trace.segments.size()
            << " segments decoded, " << want.segments.size() << " expected";
      return error.str();
    }
    for (size_t s = 0; s < trace.segments.size(); ++s) {
      const Segment& got = trace.segments[s];
      const ExpectedSegment& ref = want.segments[s];
      bool must_be_whole = must_finish || s + 1 < trace.segments.size();
      if (got.first_cycle != ref.first_cycle || got.after_gap != ref.after_gap ||
          got.words.size() > ref.words.size() || (must_be_whole && got.words.size() != ref.words.size())) {
        error << "port " << port << " epoch " << int(trace.epoch) << " segment " << s << ": first "
              << got.first_cycle << "/" << ref.first_cycle << " gap " << got.after_gap << "/" << ref.after_gap
              << " cycles " << got.words.size() << "/" << ref.words.size();
        return error.str();
      }
      for (size_t i = 0; i < got.words.size(); ++i) {
        if (got.masks.size() != got.words.size() || got.masks[i] != ref.masks[i]) {
          error << "port " << port << " epoch " << int(trace.epoch) << " cycle " << ref.first_cycle + i
                << ": decoded mask differs from the mask in force";
          return error.str();
        }
        if (got.words[i] != ref.words[i]) {
          int bank = 0;
          while (got.words[i][bank] == ref.words[i][bank]) ++bank;
          error << "port " << port << " epoch " << int(trace.epoch) << " cycle " << ref.first_cycle + i
                << " bank " << bank << ": decoded " << std::hex << got.words[i][bank] << " expected "
                << ref.words[i][bank];
          return error.str();
        }
      }
      *compared += got.words.size();
    }
  }
  if (complete) {
    bool have_last = !decoded.empty() && decoded.back().epoch == expected.back().epoch;
    if (!expected.back().segments.empty() && !have_last) {
      error << "port " << port << ": last epoch " << int(expected.back().epoch) << " not decoded";
      return error.str();
    }
  }
  return "";
}

// Bridge faults: pages reordered within a window, packets cut short and then resent from a
// few packets back (which yields duplicates), and junk words between packets.
std::vector<uint32_t> disturb(const std::vector<std::vector<uint32_t>>& packets, Prng& prng) {
  std::vector<size_t> order(packets.size());
  for (size_t i = 0; i < order.size(); ++i) order[i] = i;
  const size_t window = 97;
  for (size_t start = 0; start < order.size(); start += window) {
    size_t end = std::min(order.size(), start + window);
    for (size_t i = end - 1; i > start; --i) std::swap(order[i], order[start + prng.next() % (i - start + 1)]);
  }

  std::vector<uint32_t> words;
  for (size_t i = 0; i < order.size(); ++i) {
    const auto& packet = packets[order[i]];
    uint64_t draw = prng.next() % 64;
    if (draw == 0 && packet.size() > 3) {
      size_t cut = 1 + prng.next() % (packet.size() - 1);
      words.insert(words.end(), packet.begin(), packet.begin() + cut);
      size_t back = std::min<size_t>(i, prng.next() % 6);
      i -= back + 1;
      continue;
    }
    if (draw == 1) {
      words.push_back(uint32_t(prng.next()));
      words.push_back((kPacketSync << 24) | (kPacketPage << 20) | 8);
      words.push_back(uint32_t(prng.next()));
    }
    words.insert(words.end(), packet.begin(), packet.end());
  }
  return words;
}

// Noisy signals, no mask, or about one signal in eight at random
Masks draw_masks(Prng& prng) {
  Masks masks{};
  uint64_t choice = prng.next() % 3;
  for (int bank = 0; bank < kBanks; ++bank) {
    if (choice == 0) masks[bank] = noisy_mask(bank);
    if (choice == 2) masks[bank] = prng.next() & prng.next() & prng.next();
  }
  return masks;
}

}  // namespace

RoundTripResult round_trip(const RoundTripOptions& options) {
  RoundTripResult result;
  Prng places(options.seed ^ 0x6A09E667F3BCC908ull);

  // EVENT PLACES
  std::multimap<uint64_t, StreamEvent::Kind> events;
  auto scatter = [&](int count, StreamEvent::Kind kind) {
    for (int i = 0; i < count; ++i) events.emplace(places.next() % (options.cycles + 1), kind);
  };
  scatter(options.gaps, StreamEvent::kGap);
  scatter(options.flushes, StreamEvent::kFlush);
  scatter(options.resets, StreamEvent::kReset);
  scatter(options.masks, StreamEvent::kMask);

  // STIMULUS AND CODING
  Uploader uploader(0);
  std::vector<Stimulus> stimulus;
  std::vector<Expectation> expectation;
  for (int port = 0; port < kPorts; ++port) {
    stimulus.emplace_back(options.activity, options.fraction, options.seed + port, options.first_cycle + port * 1000);
    expectation.emplace_back(0);
  }
  if (options.start_masked) {
    StreamEvent noisy{StreamEvent::kMask, {}, 0};
    for (int bank = 0; bank < kBanks; ++bank) noisy.mask[bank] = noisy_mask(bank);
    for (int port = 0; port < kPorts; ++port) {
      uploader.event(port, noisy);
      expectation[port].event(noisy);
    }
  }
  std::vector<std::vector<uint32_t>> packets;
  auto collect = [&]() {
    for (const auto& packet : uploader.packets()) packets.push_back(packet);
    uploader.clear_packets();
  };

  for (uint64_t index = 0; index <= options.cycles; ++index) {
    auto range = events.equal_range(index);
    for (int port = 0; port < kPorts; ++port) {
      for (auto it = range.first; it != range.second; ++it) {
        StreamEvent event{it->second, {}, 0};
        if (event.kind == StreamEvent::kMask) event.mask = draw_masks(places);
        if (event.kind == StreamEvent::kReset && port == 1) {
          expectation[port].event(event);
          continue;
        }
        if (event.kind == StreamEvent::kGap) {
          stimulus[port].skip(places.next() % 1000);
          event.cycle = stimulus[port].next_cycle();
        }
        uploader.event(port, event);
        expectation[port].event(event);
      }
      if (index < options.cycles) {
        StreamEvent frame{StreamEvent::kFrame, stimulus[port].next(), 0};
        uploader.event(port, frame);
        expectation[port].event(frame);
        ++result.frames;
      }
    }
    collect();
  }
  for (int port = 0; port < kPorts; ++port) result.coder[port] = uploader.coder(port).stats();
  if (options.final_flush) uploader.finish();
  collect();
  result.pages = uploader.pages_sent();
  result.coded_bits = uploader.coded_bits();

  // STREAM CHECK
  // Every page of the current epoch, put back in sequence order, must give the coder's own stream.
  std::map<std::pair<int, int>, std::map<uint16_t, std::vector<bool>>> bodies;
  for (const auto& packet : packets) {
    if (((packet[0] >> 20) & 0xF) != kPacketPage) continue;
    Page page{};
    std::copy(packet.begin() + 2, packet.end() - 1, page.begin());
    PageHeader header = page_header(page);
    if (header.used == 0 || header.used > kBodyBits) {
      result.message = "page with used bits " + std::to_string(header.used);
      return result;
    }
    if (header.epoch == uploader.epoch()) bodies[{header.port, header.bank}][header.sequence] = page_body_bits(page);
  }
  if (options.final_flush) {
    for (int port = 0; port < kPorts; ++port)
      for (int bank = 0; bank < kBanks; ++bank) {
        std::vector<bool> joined;
        for (const auto& entry : bodies[{port, bank}]) joined.insert(joined.end(), entry.second.begin(), entry.second.end());
        if (joined != uploader.coder(port).code_stream(bank)) {
          result.message = "port " + std::to_string(port) + " bank " + std::to_string(bank) +
                           ": pages do not join to the code stream";
          return result;
        }
      }
  }

  // PLANTED FAULT
  if (options.corrupt_page >= 0) {
    long seen = 0;
    for (auto& packet : packets) {
      if (((packet[0] >> 20) & 0xF) != kPacketPage || seen++ != options.corrupt_page) continue;
      packet[2 + kHeaderWords] ^= 1u << 2;
      packet.back() = crc32_words(packet.data(), packet.size() - 1);
    }
  }

  // BRIDGE
  Prng faults(options.seed ^ 0xBB67AE8584CAA73Bull);
  std::vector<uint32_t> words;
  if (options.faults) {
    words = disturb(packets, faults);
  } else {
    for (const auto& packet : packets) words.insert(words.end(), packet.begin(), packet.end());
  }
  result.packet_words = words.size();

  // DECODING IN RANDOM CHUNKS
  Decoder decoder;
  for (size_t at = 0; at < words.size();) {
    size_t chunk = std::min<size_t>(words.size() - at, 1 + faults.next() % 700);
    decoder.feed(words.data() + at, chunk);
    at += chunk;
  }
  result.decoder = decoder.stats();
  if (result.decoder.decode_errors || result.decoder.bad_pages || result.decoder.discontinuities) {
    result.message = "decoder reported decode errors, bad pages or discontinuities";
    return result;
  }
  if (result.pages && decoder.last_in_order_packet() != result.pages - 1) {
    result.message = "ACK value " + std::to_string(decoder.last_in_order_packet()) + ", expected " +
                     std::to_string(result.pages - 1);
    return result;
  }
  if (decoder.stats().pages != result.pages) {
    result.message = "decoder kept " + std::to_string(decoder.stats().pages) + " pages of " + std::to_string(result.pages);
    return result;
  }

  // COMPARE
  for (int port = 0; port < kPorts; ++port) {
    std::string error = compare(port, expectation[port].epochs(), decoder.trace(port), options.final_flush,
                                &result.compared_cycles);
    if (!error.empty()) {
      result.message = error;
      return result;
    }
  }
  result.ok = true;
  return result;
}

}  // namespace wtu
