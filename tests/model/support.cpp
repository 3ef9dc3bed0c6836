#include "support.hpp"

#include <algorithm>
#include <iostream>
#include <map>
#include <sstream>

namespace support {

// STIMULUS SCRIPT

Script::Script(Activity activity, int rate, uint64_t seed, uint64_t first_cycle)
    : activity_(activity), rate_(rate), random_(seed), next_cycle_(first_cycle) {}

void Script::push(const Words& words) {
  Event event{Event::kFrame, {next_cycle_, words}, 0};
  events.push_back(event);
  last_ = words;
  started_ = true;
  ++next_cycle_;
}

Script& Script::frames(int count) {
  for (int i = 0; i < count; ++i) {
    Words words = last_;
    if (!started_) {
      for (auto& word : words) word = random_.next();
      push(words);
      continue;
    }
    switch (activity_) {
      case Activity::idle:
        break;
      case Activity::sparse:
        // Each signal toggles with probability 2^-rate
        for (auto& word : words) {
          uint64_t mask = ~0ull;
          for (int k = 0; k < rate_; ++k) mask &= random_.next();
          word ^= mask;
        }
        break;
      case Activity::toggle:
        for (auto& word : words) word = ~word;
        break;
      case Activity::edge: {
        // Signals on both sides of a bank boundary, and banks at exactly K and K + 1 changes
        const int bank = int(random_.below(63));
        words[bank] ^= 1ull << 63;
        words[bank + 1] ^= 1ull;
        const int crowded = int(random_.below(64));
        uint64_t mask = 0x0F0000000000000Full;
        if (random_.next() & 1) mask |= 0x10;
        words[crowded] ^= mask;
        if (random_.below(3) == 0) {
          words[0] ^= 1ull;
          words[63] ^= 1ull << 63;
        }
        break;
      }
    }
    push(words);
  }
  return *this;
}

Script& Script::idle(int count) {
  for (int i = 0; i < count; ++i) push(last_);
  return *this;
}

Script& Script::change(uint64_t mask) {
  Words words = last_;
  for (auto& word : words) word ^= mask;
  push(words);
  return *this;
}

Script& Script::words(const Words& words) {
  push(words);
  return *this;
}

Script& Script::gap(uint64_t skipped) {
  next_cycle_ += skipped;
  events.push_back({Event::kGap, {}, next_cycle_});
  return *this;
}

Script& Script::gap_to(uint64_t cycle) {
  next_cycle_ = cycle;
  events.push_back({Event::kGap, {}, next_cycle_});
  return *this;
}

Script& Script::flush() {
  events.push_back({Event::kFlush, {}, 0});
  return *this;
}

Words same_words(uint64_t value) {
  Words words;
  words.fill(value);
  return words;
}

wtu::Frame model_frame(const ref::Frame& frame) {
  wtu::Frame result;
  result.cycle = frame.cycle;
  for (int bank = 0; bank < ref::kBanks; ++bank) result.bank[bank] = frame.bank[bank];
  return result;
}

// CODING

Coded code_both(int port, uint8_t epoch, const Events& events, wtu::Coder* model, ref::Coder* reference) {
  wtu::Coder own_model(port, epoch);
  ref::Coder own_reference(port, epoch);
  if (!model) model = &own_model;
  if (!reference) reference = &own_reference;
  Coded coded;
  for (const Event& event : events) {
    if (event.kind == Event::kFrame) {
      model->frame(model_frame(event.frame));
      reference->frame(event.frame);
    } else if (event.kind == Event::kGap) {
      model->gap(event.next_cycle);
      reference->gap(event.next_cycle);
    } else {
      model->flush();
      reference->flush();
    }
    for (const auto& page : model->take_pages()) coded.model.push_back(page);
    for (const auto& page : reference->take_pages()) coded.reference.push_back(page);
  }
  return coded;
}

std::vector<wtu::Page> code_model(int port, uint8_t epoch, const Events& events) {
  wtu::Coder model(port, epoch);
  std::vector<wtu::Page> pages;
  for (const Event& event : events) {
    if (event.kind == Event::kFrame)
      model.frame(model_frame(event.frame));
    else if (event.kind == Event::kGap)
      model.gap(event.next_cycle);
    else
      model.flush();
    for (const auto& page : model.take_pages()) pages.push_back(page);
  }
  return pages;
}

std::vector<std::vector<ref::Page>> by_bank(const std::vector<ref::Page>& pages) {
  std::vector<std::vector<ref::Page>> banks(ref::kBanks);
  for (const auto& page : pages) banks[page[0] & 63].push_back(page);
  return banks;
}

std::string describe(const ref::Page& page) {
  const ref::Header header = ref::read_header(page);
  std::ostringstream text;
  text << "bank " << header.bank << " port " << header.port << " epoch " << header.epoch << " seq "
       << header.sequence << " first 0x" << std::hex << header.first_cycle << std::dec << " start " << header.start
       << " gap " << header.gap << " used " << header.used << " flush " << header.flush;
  return text.str();
}

// Inter-bank close order inside one pass is not part of the format, so pages are compared per bank
bool check_same_pages(const std::vector<wtu::Page>& model, const std::vector<ref::Page>& reference) {
  const auto model_banks = by_bank(model);
  const auto reference_banks = by_bank(reference);
  for (int bank = 0; bank < ref::kBanks; ++bank) {
    const auto& got = model_banks[bank];
    const auto& expected = reference_banks[bank];
    const size_t common = std::min(got.size(), expected.size());
    for (size_t i = 0; i < common; ++i) {
      if (got[i] == expected[i]) continue;
      const ref::Header header = ref::read_header(expected[i]);
      const int words = ref::kHeaderWords + (header.used + 31) / 32;
      for (int word = 0; word < ref::kPageWords; ++word) {
        if (got[i][word] == expected[i][word]) continue;
        std::ostringstream text;
        text << "bank " << bank << " page " << i << " word " << word << " = 0x" << std::hex << got[i][word]
             << ", expected 0x" << expected[i][word] << std::dec << (word >= words ? " (past the used body)" : "")
             << "\n    model:    " << describe(got[i]) << "\n    expected: " << describe(expected[i]);
        harness::fail(__FILE__, __LINE__, text.str());
        return false;
      }
    }
    if (got.size() != expected.size()) {
      std::ostringstream text;
      text << "bank " << bank << ": model closed " << got.size() << " pages, expected " << expected.size();
      if (got.size() > common) text << "\n    first extra model page: " << describe(got[common]);
      if (expected.size() > common) text << "\n    first missing page: " << describe(expected[common]);
      harness::fail(__FILE__, __LINE__, text.str());
      return false;
    }
  }
  return true;
}

bool check_same_streams(const wtu::Coder& model, const ref::Coder& reference) {
  for (int bank = 0; bank < ref::kBanks; ++bank) {
    const auto& got = model.code_stream(bank);
    const auto& expected = reference.code_stream(bank);
    if (got == expected) continue;
    size_t at = 0;
    while (at < got.size() && at < expected.size() && got[at] == expected[at]) ++at;
    std::ostringstream text;
    text << "bank " << bank << " code stream differs at bit " << at << " (model " << got.size()
         << " bits, expected " << expected.size() << ")";
    harness::fail(__FILE__, __LINE__, text.str());
    return false;
  }
  CHECK_EQ(model.coded_bits(), reference.coded_bits());
  return model.coded_bits() == reference.coded_bits();
}

bool check_pages_match_stimulus(const std::vector<wtu::Page>& pages, const Events& events) {
  std::vector<std::pair<uint64_t, Words>> stimulus;
  for (const Event& event : events)
    if (event.kind == Event::kFrame) stimulus.push_back({event.frame.cycle, event.frame.bank});
  const bool ends_flushed = !events.empty() && events.back().kind == Event::kFlush;

  const auto banks = by_bank(pages);
  for (int bank = 0; bank < ref::kBanks; ++bank) {
    for (size_t i = 0; i < banks[bank].size(); ++i) {
      const uint16_t sequence = ref::read_header(banks[bank][i]).sequence;
      if (sequence != uint16_t(i)) {
        harness::fail(__FILE__, __LINE__,
                      "bank " + std::to_string(bank) + " page " + std::to_string(i) + " has sequence " +
                          std::to_string(sequence));
        return false;
      }
    }
    std::vector<ref::BankWord> decoded;
    try {
      decoded = ref::decode_bank(banks[bank]);
    } catch (const std::exception& error) {
      harness::fail(__FILE__, __LINE__, "bank " + std::to_string(bank) + " pages do not parse: " + error.what());
      return false;
    }
    if (decoded.size() > stimulus.size() || (ends_flushed && decoded.size() != stimulus.size())) {
      harness::fail(__FILE__, __LINE__,
                    "bank " + std::to_string(bank) + " pages cover " + std::to_string(decoded.size()) +
                        " cycles, stimulus has " + std::to_string(stimulus.size()));
      return false;
    }
    for (size_t i = 0; i < decoded.size(); ++i) {
      if (decoded[i].cycle != stimulus[i].first || decoded[i].word != stimulus[i].second[bank]) {
        std::ostringstream text;
        text << "bank " << bank << " decoded cycle 0x" << std::hex << decoded[i].cycle << " word 0x"
             << decoded[i].word << ", stimulus cycle 0x" << stimulus[i].first << " word 0x"
             << stimulus[i].second[bank];
        harness::fail(__FILE__, __LINE__, text.str());
        return false;
      }
    }
  }
  return true;
}

// DECODER SIDE

std::vector<wtu::Segment> expected_segments(const Events& events) {
  std::vector<wtu::Segment> segments;
  bool gap = false;
  bool open = false;
  for (const Event& event : events) {
    if (event.kind == Event::kGap) {
      gap = true;
      open = false;
    } else if (event.kind == Event::kFrame) {
      if (!open) {
        wtu::Segment segment;
        segment.first_cycle = event.frame.cycle;
        segment.after_gap = gap;
        segments.push_back(segment);
        open = true;
        gap = false;
      }
      segments.back().words.push_back(event.frame.bank);
    }
  }
  return segments;
}

std::vector<wtu::Segment> cut(const std::vector<wtu::Segment>& segments, uint64_t limit) {
  std::vector<wtu::Segment> result;
  for (const auto& segment : segments) {
    if (segment.first_cycle >= limit) break;
    result.push_back(segment);
    const uint64_t keep = limit - segment.first_cycle;
    if (result.back().words.size() > keep) result.back().words.resize(keep);
  }
  return result;
}

static std::string segment_text(const wtu::Segment& segment) {
  std::ostringstream text;
  text << "first 0x" << std::hex << segment.first_cycle << std::dec << " after_gap " << segment.after_gap << " "
       << segment.words.size() << " cycles";
  return text.str();
}

bool check_trace(const std::vector<wtu::PortTrace>& got, const std::vector<Expected>& expected) {
  if (got.size() != expected.size()) {
    std::ostringstream text;
    text << "trace has " << got.size() << " epochs, expected " << expected.size();
    for (const auto& trace : got) text << "\n    epoch " << int(trace.epoch) << " " << trace.segments.size() << " segments";
    harness::fail(__FILE__, __LINE__, text.str());
    return false;
  }
  for (size_t e = 0; e < got.size(); ++e) {
    if (got[e].epoch != expected[e].epoch) {
      harness::fail(__FILE__, __LINE__,
                    "trace " + std::to_string(e) + " has epoch " + std::to_string(got[e].epoch) + ", expected " +
                        std::to_string(expected[e].epoch));
      return false;
    }
    const auto& segments = got[e].segments;
    const auto& wanted = expected[e].segments;
    for (size_t s = 0; s < std::max(segments.size(), wanted.size()); ++s) {
      if (s >= segments.size() || s >= wanted.size()) {
        std::ostringstream text;
        text << "epoch " << int(expected[e].epoch) << ": " << segments.size() << " segments, expected "
             << wanted.size();
        if (s < segments.size()) text << "\n    extra: " << segment_text(segments[s]);
        if (s < wanted.size()) text << "\n    missing: " << segment_text(wanted[s]);
        harness::fail(__FILE__, __LINE__, text.str());
        return false;
      }
      const auto& segment = segments[s];
      const auto& want = wanted[s];
      if (segment.first_cycle != want.first_cycle || segment.after_gap != want.after_gap ||
          segment.words.size() != want.words.size()) {
        harness::fail(__FILE__, __LINE__,
                      "epoch " + std::to_string(expected[e].epoch) + " segment " + std::to_string(s) + ": " +
                          segment_text(segment) + ", expected " + segment_text(want));
        return false;
      }
      for (size_t c = 0; c < want.words.size(); ++c) {
        for (int bank = 0; bank < ref::kBanks; ++bank) {
          if (segment.words[c][bank] == want.words[c][bank]) continue;
          std::ostringstream text;
          text << "epoch " << int(expected[e].epoch) << " cycle 0x" << std::hex << want.first_cycle + c << " bank "
               << std::dec << bank << " = 0x" << std::hex << segment.words[c][bank] << ", expected 0x"
               << want.words[c][bank];
          harness::fail(__FILE__, __LINE__, text.str());
          return false;
        }
      }
    }
  }
  return true;
}

void round_trip(int port, uint8_t epoch, const Events& events) {
  wtu::Coder model(port, epoch);
  ref::Coder reference(port, epoch);
  const auto coded = code_both(port, epoch, events, &model, &reference);
  CHECK(check_same_pages(coded.model, coded.reference));
  CHECK(check_same_streams(model, reference));
  CHECK(check_pages_match_stimulus(coded.model, events));

  wtu::Decoder decoder;
  feed(decoder, packets(coded.model, 0), 1000);
  CHECK(check_trace(decoder.trace(port), {{epoch, expected_segments(events)}}));
  CHECK(decoder.trace(1 - port).empty());
  const auto stats = decoder.stats();
  CHECK_EQ(stats.pages, uint64_t(coded.model.size()));
  CHECK_EQ(stats.packets, uint64_t(coded.model.size()));
  CHECK_EQ(stats.duplicates, 0u);
  CHECK_EQ(stats.truncated, 0u);
  CHECK_EQ(stats.crc_errors, 0u);
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(coded.model.size() - 1));
}

std::vector<uint32_t> packets(const std::vector<wtu::Page>& pages, uint32_t first_number) {
  std::vector<uint32_t> words;
  for (const auto& page : pages) {
    const auto packet = wtu::page_packet(first_number++, page);
    words.insert(words.end(), packet.begin(), packet.end());
  }
  return words;
}

void feed(wtu::Decoder& decoder, const std::vector<uint32_t>& words, size_t chunk) {
  if (chunk == 0) chunk = words.size();
  for (size_t at = 0; at < words.size(); at += chunk)
    decoder.feed(words.data() + at, std::min(chunk, words.size() - at));
}

}  // namespace support
