#include <algorithm>
#include <array>
#include <cstdint>
#include <iostream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "harness.hpp"
#include "support.hpp"
#include "wtu/c_api.h"

namespace {

using Masks = std::array<uint64_t, 64>;
using Words = std::array<uint64_t, 64>;
using Bits = std::vector<bool>;

constexpr int kHeader = 6;
constexpr int kBody = 8000;
constexpr int kReserve = 18;
constexpr uint64_t kAll = ~0ull;

constexpr uint64_t bit(int position) { return 1ull << position; }

void says(const char* text) { std::cout << "  checks: " << text << std::endl; }

Masks same_masks(uint64_t value) {
  Masks masks;
  masks.fill(value);
  return masks;
}

// PAGE READER
struct Header {
  int bank, port, epoch;
  uint16_t sequence;
  uint64_t first;
  bool start, gap;
  int used;
  bool flush, mask_pass;
  uint64_t mask;
  bool reserved_zero;
};

Header read(const wtu::Page& page) {
  Header header;
  header.bank = page[0] & 63;
  header.port = (page[0] >> 6) & 1;
  header.epoch = (page[0] >> 8) & 255;
  header.sequence = uint16_t(page[0] >> 16);
  header.first = page[1] | uint64_t(page[2] & 0xFFFF) << 32;
  header.start = (page[2] >> 16) & 1;
  header.gap = (page[2] >> 17) & 1;
  header.used = page[3] & 0x1FFF;
  header.flush = (page[3] >> 13) & 1;
  header.mask_pass = (page[3] >> 14) & 1;
  header.mask = page[4] | uint64_t(page[5]) << 32;
  header.reserved_zero = !(page[0] & 0x80) && !(page[2] >> 18) && !(page[3] >> 15) && header.used <= kBody;
  return header;
}

int sent_words(const wtu::Page& page) { return kHeader + (read(page).used + 31) / 32; }

std::string describe(const wtu::Page& page) {
  const Header header = read(page);
  std::ostringstream text;
  text << "bank " << header.bank << " port " << header.port << " epoch " << header.epoch << " seq "
       << header.sequence << " first 0x" << std::hex << header.first << std::dec << " start " << header.start
       << " gap " << header.gap << " used " << header.used << " flush " << header.flush << " mask_pass "
       << header.mask_pass << " mask 0x" << std::hex << header.mask << std::dec;
  return text.str();
}

struct PageFields {
  int bank, port, epoch;
  uint16_t sequence;
  uint64_t first;
  bool start, gap, flush, mask_pass;
  uint64_t mask;
};

wtu::Page make_page(const PageFields& fields, const Bits& body) {
  if (body.size() > size_t(kBody)) throw std::logic_error("body past 8,000 bits");
  wtu::Page page{};
  page[0] = uint32_t(fields.bank & 63) | uint32_t(fields.port & 1) << 6 | uint32_t(fields.epoch & 255) << 8 |
            uint32_t(fields.sequence) << 16;
  page[1] = uint32_t(fields.first);
  page[2] = (uint32_t(fields.first >> 32) & 0xFFFF) | uint32_t(fields.start) << 16 | uint32_t(fields.gap) << 17;
  page[3] = uint32_t(body.size()) | uint32_t(fields.flush) << 13 | uint32_t(fields.mask_pass) << 14;
  page[4] = uint32_t(fields.mask);
  page[5] = uint32_t(fields.mask >> 32);
  for (size_t k = 0; k < body.size(); ++k)
    if (body[k]) page[kHeader + k / 32] |= 1u << (k % 32);
  return page;
}

Bits codes(std::initializer_list<Bits> parts) {
  Bits all;
  for (const Bits& part : parts) all.insert(all.end(), part.begin(), part.end());
  return all;
}

// CODE PARSER
struct Code {
  int type;
  uint32_t cycles;
  uint64_t change;
};

// Codes of the used body bits, with the body taken to start at header_words
bool parse(const wtu::Page& page, int header_words, std::vector<Code>* out) {
  const int used = page[3] & 0x1FFF;
  if (header_words + (used + 31) / 32 > wtu::kPageWords) return false;
  int at = 0;
  auto field = [&](int width, uint64_t* value) {
    if (at + width > used) return false;
    *value = 0;
    for (int i = 0; i < width; ++i, ++at) *value |= uint64_t((page[header_words + at / 32] >> (at % 32)) & 1u) << i;
    return true;
  };
  while (at < used) {
    uint64_t type, value;
    if (!field(2, &type)) return false;
    Code code{int(type), 1, 0};
    if (type == 0 || type == 1) {
      if (!field(type == 0 ? 4 : 16, &value)) return false;
      code.cycles = uint32_t(value) + 1;
    } else if (type == 2) {
      if (!field(3, &value)) return false;
      int last = -1;
      for (uint64_t i = 0; i <= value; ++i) {
        uint64_t position;
        if (!field(6, &position) || int(position) <= last) return false;
        last = int(position);
        code.change |= bit(last);
      }
    } else {
      if (!field(64, &code.change)) return false;
    }
    out->push_back(code);
  }
  return true;
}

// REFERENCE CODER
enum class Close { fill, gap, flush, mask };
enum class Fault { none, store_word };  // store_word: the prior-cycle store takes the word for masked bits too

class SpecCoder {
 public:
  SpecCoder(int port, uint8_t epoch, Fault fault = Fault::none) : port_(port), epoch_(epoch), fault_(fault) {}

  void frame(uint64_t cycle, const Words& words) {
    for (int index = 0; index < 64; ++index) {
      Bank& bank = banks_[index];
      const uint64_t mask = masks_[index];
      const uint64_t word = words[index];
      if (!bank.valid) {
        bank.prior = word & ~mask;
        bank.valid = true;
        place(index, ref::literal_code(word & ~mask), cycle);
        continue;
      }
      const uint64_t change = (word ^ bank.prior) & ~mask;
      bank.prior = fault_ == Fault::store_word ? word : (word & ~mask) | (bank.prior & mask);
      if (change == 0) {
        if (++bank.run == wtu::kMaxRun) {
          place(index, ref::run_code(wtu::kMaxRun), cycle - (wtu::kMaxRun - 1));
          bank.run = 0;
        }
        continue;
      }
      Bits group;
      if (bank.run) ref::put_run(group, bank.run);
      ref::put_change(group, change);
      place(index, group, cycle - bank.run);
      bank.run = 0;
    }
    last_cycle_ = cycle;
  }

  void gap(uint64_t next_cycle) {
    for (int index = 0; index < 64; ++index) {
      Bank& bank = banks_[index];
      if (!bank.body.empty() || bank.run) {
        emit_run(index);
        close(index, Close::gap);
      }
      open(index, next_cycle, true);
    }
  }

  void flush() { pass(Close::flush); }

  void mask(const Masks& masks) {
    masks_ = masks;
    pass(Close::mask);
    for (Bank& bank : banks_)
      if (bank.written && bank.body.empty()) bank.page_mask = masks_[&bank - banks_.data()];
  }

  // Core reset: open pages are lost, the masks stay in force
  void reset(uint8_t epoch) {
    epoch_ = epoch;
    for (Bank& bank : banks_) bank = Bank{};
    last_cycle_ = 0;
  }

  std::vector<wtu::Page> take_pages() {
    std::vector<wtu::Page> pages;
    pages.swap(closed_);
    return pages;
  }
  std::vector<Close> take_kinds() {
    std::vector<Close> kinds;
    kinds.swap(kinds_);
    return kinds;
  }
  const Bits& stream(int bank) const { return banks_[bank].stream; }
  uint8_t epoch() const { return epoch_; }

 private:
  struct Bank {
    uint64_t prior = 0;
    bool valid = false;
    uint32_t run = 0;
    uint16_t sequence = 0;
    bool start = true, gap = false, written = false;
    uint64_t first = 0, page_mask = 0;
    Bits body, stream;
  };

  void pass(Close kind) {
    for (int index = 0; index < 64; ++index) {
      Bank& bank = banks_[index];
      if (bank.body.empty() && !bank.run) continue;
      emit_run(index);
      close(index, kind);
      open(index, last_cycle_ + 1, false);
    }
  }

  void open(int index, uint64_t first, bool gap) {
    Bank& bank = banks_[index];
    bank.written = true;
    bank.first = first;
    bank.gap = gap;
    bank.page_mask = masks_[index];
  }

  void close(int index, Close kind) {
    Bank& bank = banks_[index];
    const PageFields fields{index, port_, epoch_, bank.sequence, bank.first, bank.start, bank.gap,
                            kind == Close::flush, kind == Close::mask, bank.page_mask};
    closed_.push_back(make_page(fields, bank.body));
    kinds_.push_back(kind);
    bank.sequence = uint16_t(bank.sequence + 1);
    bank.start = false;
    bank.written = false;
    bank.body.clear();
  }

  void append(Bank& bank, const Bits& bits) {
    bank.body.insert(bank.body.end(), bits.begin(), bits.end());
    bank.stream.insert(bank.stream.end(), bits.begin(), bits.end());
  }

  void place(int index, const Bits& group, uint64_t first) {
    Bank& bank = banks_[index];
    if (!bank.written) {
      open(index, first, false);
    } else if (bank.body.size() + group.size() + kReserve > size_t(kBody)) {
      close(index, Close::fill);
      open(index, first, false);
    }
    append(bank, group);
  }

  void emit_run(int index) {
    Bank& bank = banks_[index];
    if (bank.run == 0) return;
    append(bank, ref::run_code(bank.run));
    bank.run = 0;
  }

  int port_;
  uint8_t epoch_;
  Fault fault_;
  uint64_t last_cycle_ = 0;
  Masks masks_{};
  std::array<Bank, 64> banks_;
  std::vector<wtu::Page> closed_;
  std::vector<Close> kinds_;
};

// STIMULUS PLAN
struct Step {
  enum Kind { kFrame, kGap, kFlush, kMask, kReset } kind;
  uint64_t cycle;
  Words words;
  Masks masks;
};
using Steps = std::vector<Step>;

class Plan {
 public:
  explicit Plan(uint64_t first_cycle, uint64_t noise = 0) : next_(first_cycle), noise_(noise) {}
  Plan& frame(const Words& words) {
    steps.push_back({Step::kFrame, next_++, words, {}});
    last_ = words;
    return *this;
  }
  // One frame with every bank XORed with bits (and the noise bits)
  Plan& toggle(uint64_t bits) {
    Words words = last_;
    for (auto& word : words) word ^= bits ^ noise_;
    return frame(words);
  }
  Plan& same(int count) {
    for (int i = 0; i < count; ++i) toggle(0);
    return *this;
  }
  Plan& gap(uint64_t skipped) {
    next_ += skipped;
    steps.push_back({Step::kGap, next_, {}, {}});
    return *this;
  }
  Plan& flush() {
    steps.push_back({Step::kFlush, 0, {}, {}});
    return *this;
  }
  Plan& mask(const Masks& masks) {
    steps.push_back({Step::kMask, 0, {}, masks});
    return *this;
  }
  Plan& reset() {
    steps.push_back({Step::kReset, 0, {}, {}});
    return *this;
  }
  uint64_t next_cycle() const { return next_; }
  const Words& last() const { return last_; }
  Steps steps;

 private:
  uint64_t next_;
  uint64_t noise_;
  Words last_{};
};

// Random activity: idle, sparse and literal banks, and three noisy signals per bank that
// toggle half the time
class Traffic {
 public:
  Traffic(uint64_t seed, int idle, int sparse) : random_(seed), idle_(idle), sparse_(sparse) {
    for (int bank = 0; bank < 64; ++bank) {
      while (__builtin_popcountll(noisy_[bank]) < 3) noisy_[bank] |= bit(int(random_.below(64)));
      word_[bank] = random_.next();
    }
  }
  Words next() {
    for (int bank = 0; bank < 64; ++bank) {
      uint64_t change = 0;
      const uint64_t roll = random_.below(100);
      if (roll >= uint64_t(idle_ + sparse_)) {
        change = random_.next();
      } else if (roll >= uint64_t(idle_)) {
        const int count = 1 + int(random_.below(8));
        for (int i = 0; i < count; ++i) change |= bit(int(random_.below(64)));
      }
      word_[bank] ^= change ^ (noisy_[bank] & random_.next());
    }
    return word_;
  }
  Masks masks() {
    Masks masks;
    for (int bank = 0; bank < 64; ++bank) {
      const uint64_t roll = random_.below(100);
      if (roll < 20)
        masks[bank] = 0;
      else if (roll < 50)
        masks[bank] = noisy_[bank];
      else if (roll < 70)
        masks[bank] = noisy_[bank] | bit(int(random_.below(64))) | bit(int(random_.below(64)));
      else if (roll < 85)
        masks[bank] = random_.next();
      else
        masks[bank] = kAll;
    }
    return masks;
  }
  const Masks& noisy() const { return noisy_; }
  uint64_t below(uint64_t limit) { return random_.below(limit); }

 private:
  ref::Random random_;
  int idle_, sparse_;
  Masks noisy_{};
  Words word_{};
};

// Passes per 1,000 frames
struct Rates {
  int mask, gap, flush;
};
constexpr Rates kOften{8, 2, 2}, kSeldom{3, 2, 2}, kRare{1, 1, 1};

// Frames with random mask passes, gaps and flushes in between, ending with a flush
Steps random_steps(uint64_t seed, int idle, int sparse, int frames, uint64_t first_cycle, Rates rates = kOften) {
  Traffic traffic(seed, idle, sparse);
  Plan plan(first_cycle);
  if (seed & 1) plan.mask(traffic.masks());
  for (int i = 0; i < frames; ++i) {
    plan.frame(traffic.next());
    const int roll = int(traffic.below(1000));
    if (roll < rates.mask)
      plan.mask(traffic.masks());
    else if (roll < rates.mask + rates.gap)
      plan.gap(1 + traffic.below(5000));
    else if (roll < rates.mask + rates.gap + rates.flush)
      plan.flush();
  }
  return plan.flush().steps;
}

// RUNNERS
wtu::Frame model_frame(const Step& step) {
  wtu::Frame frame;
  frame.cycle = step.cycle;
  frame.bank = step.words;
  return frame;
}

std::vector<wtu::Page> run_model(wtu::Coder& coder, const Steps& steps) {
  std::vector<wtu::Page> pages;
  for (const Step& step : steps) {
    switch (step.kind) {
      case Step::kFrame: coder.frame(model_frame(step)); break;
      case Step::kGap: coder.gap(step.cycle); break;
      case Step::kFlush: coder.flush(); break;
      case Step::kMask: coder.mask(step.masks); break;
      case Step::kReset: throw std::logic_error("a core reset needs the uploader");
    }
    for (const auto& page : coder.take_pages()) pages.push_back(page);
  }
  return pages;
}

struct Reference {
  std::vector<wtu::Page> pages;
  std::vector<Close> kinds;
};

// A core reset takes the next of the given epochs, or steps the epoch by one
Reference run_reference(SpecCoder& coder, const Steps& steps, const std::vector<uint8_t>& epochs = {}) {
  Reference result;
  size_t resets = 0;
  for (const Step& step : steps) {
    switch (step.kind) {
      case Step::kFrame: coder.frame(step.cycle, step.words); break;
      case Step::kGap: coder.gap(step.cycle); break;
      case Step::kFlush: coder.flush(); break;
      case Step::kMask: coder.mask(step.masks); break;
      case Step::kReset:
        ++resets;
        coder.reset(resets < epochs.size() ? epochs[resets] : uint8_t(coder.epoch() + 1));
        break;
    }
    for (const auto& page : coder.take_pages()) result.pages.push_back(page);
    for (Close kind : coder.take_kinds()) result.kinds.push_back(kind);
  }
  return result;
}

struct Upload {
  std::vector<std::vector<uint32_t>> packets;
  std::vector<uint8_t> epochs;  // at the start and after every core reset
};

Upload run_uploader(const Steps& steps, uint8_t first_epoch, int port) {
  Upload result;
  wtu::Uploader uploader(first_epoch);
  result.epochs.push_back(uploader.epoch());
  for (const Step& step : steps) {
    wtu::StreamEvent event{};
    switch (step.kind) {
      case Step::kFrame:
        event.kind = wtu::StreamEvent::kFrame;
        event.frame = model_frame(step);
        break;
      case Step::kGap:
        event.kind = wtu::StreamEvent::kGap;
        event.cycle = step.cycle;
        break;
      case Step::kFlush: event.kind = wtu::StreamEvent::kFlush; break;
      case Step::kMask:
        event.kind = wtu::StreamEvent::kMask;
        event.mask = step.masks;
        break;
      case Step::kReset: event.kind = wtu::StreamEvent::kReset; break;
    }
    uploader.event(port, event);
    if (step.kind == Step::kReset) result.epochs.push_back(uploader.epoch());
  }
  result.packets = uploader.packets();
  return result;
}

std::vector<wtu::Page> pages_of(const std::vector<std::vector<uint32_t>>& packets) {
  std::vector<wtu::Page> pages;
  for (const auto& packet : packets) {
    if (((packet[0] >> 20) & 0xF) != 1) continue;
    wtu::Page page{};
    for (size_t k = 2; k + 1 < packet.size(); ++k) page[k - 2] = packet[k];
    pages.push_back(page);
  }
  return pages;
}

// Page packets built by the model, numbered from 0
std::vector<uint32_t> model_packets(const std::vector<wtu::Page>& pages) {
  std::vector<uint32_t> words;
  for (size_t i = 0; i < pages.size(); ++i) {
    const auto packet = wtu::page_packet(uint32_t(i), pages[i]);
    words.insert(words.end(), packet.begin(), packet.end());
  }
  return words;
}

std::vector<uint32_t> join(const std::vector<std::vector<uint32_t>>& packets) {
  std::vector<uint32_t> words;
  for (const auto& packet : packets) words.insert(words.end(), packet.begin(), packet.end());
  return words;
}

// Page packets built here, not by the model: P = 6 + ceil(used/32)
std::vector<uint32_t> own_packets(const std::vector<wtu::Page>& pages) {
  std::vector<uint32_t> words;
  uint32_t number = 0;
  for (const auto& page : pages) {
    const std::vector<uint32_t> payload(page.begin(), page.begin() + sent_words(page));
    const auto packet = ref::packet(1, number++, payload);
    words.insert(words.end(), packet.begin(), packet.end());
  }
  return words;
}

// COMPARISONS (empty text when equal)
std::vector<std::vector<wtu::Page>> by_bank(const std::vector<wtu::Page>& pages) {
  std::vector<std::vector<wtu::Page>> banks(64);
  for (const auto& page : pages) banks[page[0] & 63].push_back(page);
  return banks;
}

// Pages per bank in order, words 0 to 5 and the sent body words
std::string page_difference(const std::vector<wtu::Page>& got, const std::vector<wtu::Page>& want) {
  const auto got_banks = by_bank(got);
  const auto want_banks = by_bank(want);
  for (int bank = 0; bank < 64; ++bank) {
    const auto& have = got_banks[bank];
    const auto& expected = want_banks[bank];
    for (size_t i = 0; i < std::min(have.size(), expected.size()); ++i) {
      for (int word = 0; word < sent_words(expected[i]); ++word) {
        if (have[i][word] == expected[i][word]) continue;
        std::ostringstream text;
        text << "bank " << bank << " page " << i << " word " << word << " = 0x" << std::hex << have[i][word]
             << ", expected 0x" << expected[i][word] << std::dec << "\n    model:    " << describe(have[i])
             << "\n    expected: " << describe(expected[i]);
        return text.str();
      }
    }
    if (have.size() != expected.size()) {
      std::ostringstream text;
      text << "bank " << bank << ": " << have.size() << " pages, expected " << expected.size();
      if (have.size() > expected.size()) text << "\n    first extra: " << describe(have[expected.size()]);
      if (expected.size() > have.size()) text << "\n    first missing: " << describe(expected[have.size()]);
      return text.str();
    }
  }
  return "";
}

std::string stream_difference(const Bits& got, const Bits& want, int bank) {
  if (got == want) return "";
  size_t at = 0;
  while (at < got.size() && at < want.size() && got[at] == want[at]) ++at;
  std::ostringstream text;
  text << "bank " << bank << " code stream differs at bit " << at << " (" << got.size() << " bits, expected "
       << want.size() << ")";
  return text.str();
}

bool check_pages(const std::vector<wtu::Page>& got, const std::vector<wtu::Page>& want) {
  const std::string text = page_difference(got, want);
  if (!text.empty()) harness::fail(__FILE__, __LINE__, text);
  return text.empty();
}

bool check_streams(const wtu::Coder& model, const SpecCoder& reference) {
  for (int bank = 0; bank < 64; ++bank) {
    const std::string text = stream_difference(model.code_stream(bank), reference.stream(bank), bank);
    if (text.empty()) continue;
    harness::fail(__FILE__, __LINE__, text);
    return false;
  }
  return true;
}

// EXPECTED TRACE
// Per epoch, a segment per run of frames between gaps; masked bits of the words are 0 and the
// mask is the one in force when the frame was coded
std::vector<wtu::PortTrace> expected_traces(const Steps& steps, const std::vector<uint8_t>& epochs) {
  std::vector<wtu::PortTrace> traces(1);
  traces[0].epoch = epochs.at(0);
  Masks masks{};
  bool gap = false, open = false;
  for (const Step& step : steps) {
    if (step.kind == Step::kMask) {
      masks = step.masks;
    } else if (step.kind == Step::kGap) {
      gap = true;
      open = false;
    } else if (step.kind == Step::kReset) {
      traces.push_back({epochs.at(traces.size()), {}});
      gap = open = false;
    } else if (step.kind == Step::kFrame) {
      if (!open) {
        wtu::Segment segment{};
        segment.first_cycle = step.cycle;
        segment.after_gap = gap;
        traces.back().segments.push_back(segment);
        open = true;
        gap = false;
      }
      Words words = step.words;
      for (int bank = 0; bank < 64; ++bank) words[bank] &= ~masks[bank];
      traces.back().segments.back().words.push_back(words);
      traces.back().segments.back().masks.push_back(masks);
    }
  }
  traces.erase(std::remove_if(traces.begin(), traces.end(), [](const wtu::PortTrace& trace) {
                 return trace.segments.empty();
               }),
               traces.end());
  return traces;
}

std::string segment_text(const wtu::Segment& segment) {
  std::ostringstream text;
  text << "first 0x" << std::hex << segment.first_cycle << std::dec << " after_gap " << segment.after_gap << " "
       << segment.words.size() << " cycles, " << segment.masks.size() << " masks";
  return text.str();
}

std::string trace_difference(const std::vector<wtu::PortTrace>& got, const std::vector<wtu::PortTrace>& want) {
  std::ostringstream text;
  if (got.size() != want.size()) {
    text << got.size() << " epochs, expected " << want.size();
    return text.str();
  }
  for (size_t e = 0; e < want.size(); ++e) {
    if (got[e].epoch != want[e].epoch) {
      text << "trace " << e << " epoch " << int(got[e].epoch) << ", expected " << int(want[e].epoch);
      return text.str();
    }
    const auto& segments = got[e].segments;
    const auto& wanted = want[e].segments;
    if (segments.size() != wanted.size()) {
      text << "epoch " << int(want[e].epoch) << ": " << segments.size() << " segments, expected " << wanted.size();
      for (const auto& segment : segments) text << "\n    got " << segment_text(segment);
      for (const auto& segment : wanted) text << "\n    expected " << segment_text(segment);
      return text.str();
    }
    for (size_t s = 0; s < wanted.size(); ++s) {
      const auto& have = segments[s];
      const auto& expected = wanted[s];
      if (have.first_cycle != expected.first_cycle || have.after_gap != expected.after_gap ||
          have.words.size() != expected.words.size() || have.masks.size() != have.words.size()) {
        text << "epoch " << int(want[e].epoch) << " segment " << s << ": " << segment_text(have) << ", expected "
             << segment_text(expected);
        return text.str();
      }
      for (size_t c = 0; c < expected.words.size(); ++c) {
        for (int bank = 0; bank < 64; ++bank) {
          if (have.words[c][bank] == expected.words[c][bank] && have.masks[c][bank] == expected.masks[c][bank])
            continue;
          text << "epoch " << int(want[e].epoch) << " cycle 0x" << std::hex << expected.first_cycle + c << " bank "
               << std::dec << bank << ": word 0x" << std::hex << have.words[c][bank] << " mask 0x"
               << have.masks[c][bank] << ", expected word 0x" << expected.words[c][bank] << " mask 0x"
               << expected.masks[c][bank] << std::dec;
          return text.str();
        }
      }
    }
  }
  return "";
}

bool check_trace(const std::vector<wtu::PortTrace>& got, const std::vector<wtu::PortTrace>& want) {
  const std::string text = trace_difference(got, want);
  if (!text.empty()) harness::fail(__FILE__, __LINE__, text);
  return text.empty();
}

void check_decoder_clean(const wtu::Decoder& decoder, size_t pages) {
  const auto stats = decoder.stats();
  CHECK_EQ(stats.pages, uint64_t(pages));
  CHECK_EQ(stats.duplicates, 0u);
  CHECK_EQ(stats.crc_errors, 0u);
  CHECK_EQ(stats.truncated, 0u);
  CHECK_EQ(stats.bad_pages, 0u);
  CHECK_EQ(stats.decode_errors, 0u);
  CHECK_EQ(stats.discontinuities, 0u);
}

// Pages read as version 1 read them: body from word 4 and no mask
std::vector<wtu::PortTrace> decode_as_version1(const std::vector<wtu::Page>& pages) {
  const auto banks = by_bank(pages);
  std::vector<std::vector<uint64_t>> words(64);
  for (int bank = 0; bank < 64; ++bank) {
    uint64_t prior = 0;
    for (const auto& page : banks[bank]) {
      std::vector<Code> parsed;
      if (!parse(page, 4, &parsed)) return {};
      for (const Code& code : parsed) {
        if (code.type >= 2) prior ^= code.change;
        for (uint32_t i = 0; i < code.cycles; ++i) words[bank].push_back(prior);
      }
    }
  }
  size_t cycles = words[0].size();
  for (const auto& bank : words) cycles = std::min(cycles, bank.size());
  wtu::Segment segment{};
  segment.first_cycle = read(banks[0].at(0)).first;
  for (size_t c = 0; c < cycles; ++c) {
    Words row;
    for (int bank = 0; bank < 64; ++bank) row[bank] = words[bank][c];
    segment.words.push_back(row);
    segment.masks.push_back(Masks{});
  }
  return {{uint8_t(read(banks[0].at(0)).epoch), {segment}}};
}

// DETECTOR CASE
// Signal 5 is coded, masked, changes while masked and is unmasked; signal 40 toggles while
// masked; bits 50 and up of each mask carry the bank number so that words 4 and 5 differ per
// bank.
constexpr uint64_t kCaseWord = bit(5) | bit(7) | bit(40);

Masks case_first_masks() {
  Masks masks;
  for (int bank = 0; bank < 64; ++bank) masks[bank] = bit(5) | bit(40) | uint64_t(bank) << 50;
  return masks;
}

Masks case_second_masks() {
  Masks masks;
  for (int bank = 0; bank < 64; ++bank) masks[bank] = bit(40) | uint64_t(63 - bank) << 50;
  return masks;
}

Steps detector_case() {
  Plan plan(10);
  plan.frame(support::same_words(kCaseWord)).mask(case_first_masks());
  plan.toggle(bit(5)).toggle(bit(40) | bit(9)).same(1).mask(case_second_masks());
  plan.same(1).toggle(bit(40)).flush();
  return plan.steps;
}

// Cycle 10 LITERAL(word), masked 11 idle, 12 SPARSE(9), 13 idle, unmasked 14 SPARSE(5), 15 idle
Bits detector_case_stream() {
  Bits bits;
  ref::put_literal(bits, kCaseWord);
  ref::put_run(bits, 1);
  ref::put_sparse(bits, bit(9));
  ref::put_run(bits, 1);
  ref::put_sparse(bits, bit(5));
  ref::put_run(bits, 1);
  return bits;
}

// The three pages of a bank in words 0 to 6 (and 7, 8 of the first), worked out by hand
std::vector<std::vector<uint32_t>> detector_case_words(int bank) {
  const uint64_t first = case_first_masks()[bank], second = case_second_masks()[bank];
  const uint32_t word0 = uint32_t(bank) | 7u << 8;
  return {
      {word0, 10, 1u << 16, 66u | 1u << 14, 0, 0, 0x283, 0x400, 0},
      {word0 | 1u << 16, 11, 0, 23u | 1u << 14, uint32_t(first), uint32_t(first >> 32), 0x4880},
      {word0 | 2u << 16, 14, 0, 17u | 1u << 13, uint32_t(second), uint32_t(second >> 32), 0xA2},
  };
}

// HAND-MADE PAGES
// One START page per bank: LITERAL, SHORT_RUN(2), SPARSE, four cycles from 0x12_3456_7800
constexpr uint64_t kHandFirst = 0x1234567800ull;

struct HandMade {
  std::vector<wtu::Page> pages;
  std::vector<wtu::PortTrace> expected;
};

// Two sets of masks for the same bodies: the literal and the changed position avoid both
HandMade hand_made(bool second) {
  ref::Random first_masks(91), second_masks(92), words(77);
  HandMade result;
  wtu::Segment segment{};
  segment.first_cycle = kHandFirst;
  segment.words.resize(4);
  segment.masks.resize(4);
  for (int bank = 0; bank < 64; ++bank) {
    const int position = (bank + 1) % 64;
    const uint64_t one = ((first_masks.next() & first_masks.next()) | bit(bank)) & ~bit(position);
    const uint64_t two = ((second_masks.next() & second_masks.next()) | bit(63 - bank)) & ~bit(position);
    const uint64_t mask = second ? two : one;
    const uint64_t literal = words.next() & ~one & ~two & ~bit(position);
    const Bits body = codes({ref::literal_code(literal), ref::run_code(2), ref::change_code(bit(position))});
    result.pages.push_back(make_page({bank, 0, 9, 0, kHandFirst, true, false, true, false, mask}, body));
    for (int c = 0; c < 4; ++c) {
      segment.words[c][bank] = c == 3 ? literal ^ bit(position) : literal;
      segment.masks[c][bank] = mask;
    }
  }
  result.expected = {{9, {segment}}};
  return result;
}

// FILL CASES
constexpr uint64_t kLiteralBits = 0x3FF;      // ten changes always code a LITERAL
constexpr uint64_t kNoise = bit(62) | bit(63);  // masked, toggles in every frame

uint64_t sparse_bits(int count) { return ((1ull << count) - 1) << 20; }

Masks fill_masks() {
  Masks masks;
  for (int bank = 0; bank < 64; ++bank) masks[bank] = kNoise | uint64_t(bank) << 40;
  return masks;
}

// The forced LITERAL and 116 more: 117 x 66 = 7,722 bits
Plan fill_start() {
  Plan plan(1000, kNoise);
  plan.mask(fill_masks()).frame(Words{});
  for (int i = 0; i < 116; ++i) plan.toggle(kLiteralBits);
  return plan;
}

// 7,722 + 71 + 71 + 17 + 17 = 7,898, then LONG_RUN(17) + LITERAL (84) fits exactly: 7,982
Plan fill_7982() {
  Plan plan = fill_start();
  for (int i = 0; i < 2; ++i) plan.same(17).toggle(sparse_bits(8));
  for (int i = 0; i < 2; ++i) plan.same(1).toggle(sparse_bits(1));
  plan.same(17).toggle(kLiteralBits);
  return plan;
}

// The next SPARSE (11 bits) is refused and opens page 1 in cycle *refused
Plan tight_fit(uint64_t* refused) {
  Plan plan = fill_7982();
  *refused = plan.next_cycle();
  plan.toggle(sparse_bits(1)).flush();
  return plan;
}

// A mask pass emits the pending LONG_RUN(100) into the reserve: 8,000 bits. Page 1 opens in
// cycle *opened with the new mask.
Masks fill_masks_more() {
  Masks masks = fill_masks();
  for (auto& mask : masks) mask |= bit(2);
  return masks;
}

Plan full_body(uint64_t* opened) {
  Plan plan = fill_7982();
  plan.same(100).mask(fill_masks_more());
  *opened = plan.next_cycle();
  plan.toggle(sparse_bits(1)).flush();
  return plan;
}

// 7,722 + 71 + 53 + 53 = 7,899, then an 84-bit group is refused (7,899 + 84 + 18 = 8,001) and
// opens page 1 at the start of its run, *run_start
Plan refused_group(uint64_t* run_start) {
  Plan plan = fill_start();
  plan.same(17).toggle(sparse_bits(8)).toggle(sparse_bits(8)).toggle(sparse_bits(8));
  *run_start = plan.next_cycle();
  plan.same(17).toggle(kLiteralBits).flush();
  return plan;
}

}  // namespace

// DETECTOR RULE

TEST(mask_detector_exact_codes) {
  says("masked signals never code a change, the prior keeps masked bits, a signal changed while masked "
       "codes SPARSE in its first unmasked cycle; pages and code bits against hand-worked values");
  const Steps steps = detector_case();
  wtu::Coder coder(0, 7);
  std::vector<wtu::Page> pages;
  int masks_seen = 0;
  for (const Step& step : steps) {
    if (step.kind == Step::kFrame) coder.frame(model_frame(step));
    if (step.kind == Step::kFlush) coder.flush();
    if (step.kind == Step::kMask) {
      coder.mask(step.masks);
      for (int bank = 0; bank < 64; ++bank) CHECK_EQ(coder.signal_mask(bank), step.masks[bank]);
      ++masks_seen;
    }
    for (const auto& page : coder.take_pages()) pages.push_back(page);
  }
  REQUIRE(masks_seen == 2);
  CHECK_EQ(coder.last_cycle(), uint64_t(15));

  const Bits stream = detector_case_stream();
  const auto banks = by_bank(pages);
  for (int bank = 0; bank < 64; ++bank) {
    CHECK_MSG(coder.code_stream(bank) == stream, stream_difference(coder.code_stream(bank), stream, bank));
    REQUIRE(banks[bank].size() == 3);
    const auto expected = detector_case_words(bank);
    for (int i = 0; i < 3; ++i) {
      REQUIRE(sent_words(banks[bank][i]) == int(expected[i].size()));
      for (size_t word = 0; word < expected[i].size(); ++word)
        CHECK_MSG(banks[bank][i][word] == expected[i][word],
                  "bank " << bank << " page " << i << " word " << word << " = 0x" << std::hex << banks[bank][i][word]
                          << ", expected 0x" << expected[i][word]);
    }
  }

  // The reference coder of this file agrees with the hand-worked pages
  SpecCoder reference(0, 7);
  const Reference expected = run_reference(reference, steps);
  CHECK(check_pages(pages, expected.pages));
  for (int bank = 0; bank < 64; ++bank) CHECK(reference.stream(bank) == stream);
}

TEST(mask_detector_forced_literal_after_reset) {
  says("the forced first LITERAL carries 0 for masked bits, on a new coder with masks set before coding "
       "and in the epoch after an uploader core reset, which keeps the masks");
  ref::Random random(41);
  Masks masks;
  Words words;
  for (int bank = 0; bank < 64; ++bank) {
    masks[bank] = random.next() | bit(bank);
    words[bank] = random.next() | masks[bank];
  }

  // New coder: the mask call before any frame closes nothing
  wtu::Coder coder(1, 3);
  coder.mask(masks);
  CHECK(coder.take_pages().empty());
  wtu::Frame frame;
  frame.cycle = 500;
  frame.bank = words;
  coder.frame(frame);
  coder.flush();
  const auto banks = by_bank(coder.take_pages());
  for (int bank = 0; bank < 64; ++bank) {
    REQUIRE(banks[bank].size() == 1);
    const auto& page = banks[bank][0];
    const uint64_t literal = words[bank] & ~masks[bank];
    CHECK_EQ(page[0], uint32_t(bank) | 1u << 6 | 3u << 8);
    CHECK_EQ(page[1], 500u);
    CHECK_EQ(page[2], 1u << 16);
    CHECK_EQ(page[3], 66u | 1u << 13);
    CHECK_EQ(page[4], uint32_t(masks[bank]));
    CHECK_EQ(page[5], uint32_t(masks[bank] >> 32));
    CHECK_EQ(page[6], 3u | uint32_t(literal << 2));
    CHECK_EQ(page[7], uint32_t(literal >> 30));
    CHECK_EQ(page[8], uint32_t(literal >> 62));
  }

  // Uploader: mask, frames, flush, core reset, frames with the same masks in force
  Traffic traffic(42, 40, 40);
  Plan plan(100);
  plan.mask(masks);
  for (int i = 0; i < 30; ++i) plan.frame(traffic.next());
  plan.flush().reset();
  const uint64_t restart = plan.next_cycle();
  Words after_reset = traffic.next();
  for (int bank = 0; bank < 64; ++bank) after_reset[bank] |= masks[bank];
  plan.frame(after_reset);
  for (int i = 0; i < 30; ++i) plan.frame(traffic.next());
  plan.flush();
  const Upload upload = run_uploader(plan.steps, 5, 0);
  REQUIRE(upload.epochs.size() == 2);
  const auto pages = pages_of(upload.packets);
  SpecCoder reference(0, upload.epochs[0]);
  CHECK(check_pages(pages, run_reference(reference, plan.steps, upload.epochs).pages));
  int checked = 0;
  for (const auto& page : pages) {
    const Header header = read(page);
    if (header.epoch != upload.epochs[1] || !header.start) continue;
    ++checked;
    CHECK_EQ(header.first, restart);
    CHECK_EQ(header.mask, masks[header.bank]);
    std::vector<Code> parsed;
    REQUIRE(parse(page, kHeader, &parsed));
    REQUIRE(!parsed.empty());
    CHECK_EQ(parsed[0].type, 3);
    CHECK_EQ(parsed[0].change, after_reset[header.bank] & ~masks[header.bank]);
  }
  CHECK_EQ(checked, 64);

  wtu::Decoder decoder;
  support::feed(decoder, join(upload.packets), 333);
  CHECK(check_trace(decoder.trace(0), expected_traces(plan.steps, upload.epochs)));
  check_decoder_clean(decoder, pages.size());
}

TEST(mask_detector_random_compare) {
  says("pages and code streams equal the reference coder over random activity with noisy signals, random "
       "mask passes, gaps and flushes");
  for (uint64_t seed : {1u, 2u, 3u, 4u}) {
    const Steps steps = random_steps(seed, seed < 3 ? 60 : 10, 30, 2500, 1000 * seed);
    wtu::Coder model(int(seed & 1), uint8_t(seed));
    SpecCoder reference(int(seed & 1), uint8_t(seed));
    const auto pages = run_model(model, steps);
    const Reference expected = run_reference(reference, steps);
    CHECK_MSG(check_pages(pages, expected.pages), "seed " << seed);
    CHECK_MSG(check_streams(model, reference), "seed " << seed);
    CHECK_MSG(expected.pages.size() > 64, "seed " << seed << ": " << expected.pages.size() << " pages");
  }
}

// PAGE FORMAT

TEST(mask_page_header_words) {
  says("version 2 constants, header words 4-5 hold the mask, word 3 bit 14 only on pages closed by a "
       "mask pass, reserved bits 0, page_header() fields");
  CHECK_EQ(wtu::kHeaderWords, 6);
  CHECK_EQ(wtu::kBodyBits, 8000);
  CHECK_EQ(wtu::kFormatVersion, 2);

  for (uint64_t seed : {11u, 12u}) {
    const Steps steps = random_steps(seed, 5, 25, 3000, 77, kSeldom);
    wtu::Coder model(0, 1);
    SpecCoder reference(0, 1);
    const auto pages = run_model(model, steps);
    const Reference expected = run_reference(reference, steps);
    CHECK(check_pages(pages, expected.pages));

    // Close kinds of the reference per bank, in order
    std::vector<std::vector<Close>> kinds(64);
    for (size_t i = 0; i < expected.pages.size(); ++i) kinds[expected.pages[i][0] & 63].push_back(expected.kinds[i]);
    const auto banks = by_bank(pages);
    std::map<Close, int> seen;
    for (int bank = 0; bank < 64; ++bank) {
      REQUIRE(banks[bank].size() == kinds[bank].size());
      for (size_t i = 0; i < banks[bank].size(); ++i) {
        const auto& page = banks[bank][i];
        const Header header = read(page);
        ++seen[kinds[bank][i]];
        CHECK(header.reserved_zero);
        CHECK_EQ(header.mask_pass, kinds[bank][i] == Close::mask);
        CHECK_EQ(header.flush, kinds[bank][i] == Close::flush);
        const wtu::PageHeader parsed = wtu::page_header(page);
        CHECK_EQ(parsed.mask, header.mask);
        CHECK_EQ(parsed.mask_pass, header.mask_pass);
        CHECK_EQ(parsed.flush, header.flush);
        CHECK_EQ(parsed.used, header.used);
        CHECK_EQ(parsed.first_cycle, header.first);
        CHECK(parsed.reserved_zero);
      }
    }
    for (Close kind : {Close::fill, Close::gap, Close::flush, Close::mask})
      CHECK_MSG(seen[kind] > 0, "seed " << seed << ": no page closed by kind " << int(kind));
  }
}

TEST(mask_page_fill_bounds) {
  says("a group fits if used + group + 18 <= 8,000: exact closes at 7,982 and 7,899 bits, a mask pass's "
       "run filling the reserve to 8,000, 120 literals (7,920 bits) a page, every fill close in 7,899..7,982");
  {
    uint64_t refused;
    const Plan plan = tight_fit(&refused);
    wtu::Coder model(0, 0);
    const auto pages = run_model(model, plan.steps);
    SpecCoder reference(0, 0);
    CHECK(check_pages(pages, run_reference(reference, plan.steps).pages));
    const auto banks = by_bank(pages);
    for (int bank = 0; bank < 64; ++bank) {
      REQUIRE(banks[bank].size() == 2);
      const Header full = read(banks[bank][0]), next = read(banks[bank][1]);
      CHECK_EQ(full.used, 7982);
      CHECK(!full.flush && !full.mask_pass);
      CHECK_EQ(full.mask, fill_masks()[bank]);
      CHECK_EQ(next.first, refused);
      CHECK_EQ(next.used, 11);
      CHECK_EQ(next.mask, fill_masks()[bank]);
      // 7,982 bits end at bit 14 of body word 249 (page word 255)
      CHECK_EQ(banks[bank][0][255] >> 14, 0u);
    }
  }
  {
    uint64_t run_start;
    const Plan plan = refused_group(&run_start);
    wtu::Coder model(0, 0);
    const auto pages = run_model(model, plan.steps);
    SpecCoder reference(0, 0);
    CHECK(check_pages(pages, run_reference(reference, plan.steps).pages));
    const auto banks = by_bank(pages);
    for (int bank = 0; bank < 64; ++bank) {
      REQUIRE(banks[bank].size() == 2);
      CHECK_EQ(read(banks[bank][0]).used, 7899);
      CHECK_EQ(read(banks[bank][1]).first, run_start);
      CHECK_EQ(read(banks[bank][1]).used, 84);
      CHECK(read(banks[bank][1]).flush);
    }
  }
  {
    uint64_t opened;
    const Plan plan = full_body(&opened);
    wtu::Coder model(0, 0);
    const auto pages = run_model(model, plan.steps);
    SpecCoder reference(0, 0);
    CHECK(check_pages(pages, run_reference(reference, plan.steps).pages));
    const auto banks = by_bank(pages);
    for (int bank = 0; bank < 64; ++bank) {
      REQUIRE(banks[bank].size() == 2);
      const Header full = read(banks[bank][0]), next = read(banks[bank][1]);
      CHECK_EQ(full.used, 8000);
      CHECK(full.mask_pass && !full.flush);
      CHECK_EQ(full.mask, fill_masks()[bank]);
      // LONG_RUN n = 99 in bits 7,982..7,999, the last 18 bits of page word 255
      CHECK_EQ(banks[bank][0][255], 1u << 14 | 99u << 16);
      CHECK_EQ(next.first, opened);
      CHECK_EQ(next.used, 11);
      CHECK_EQ(next.mask, fill_masks_more()[bank]);
    }
  }
  // A LITERAL every cycle: 120 a page
  {
    Plan plan = fill_start();
    for (int i = 0; i < 133; ++i) plan.toggle(kLiteralBits);
    plan.flush();
    wtu::Coder model(0, 0);
    const auto banks = by_bank(run_model(model, plan.steps));
    for (int bank = 0; bank < 64; ++bank) {
      REQUIRE(banks[bank].size() == 3);
      for (int i = 0; i < 3; ++i) {
        CHECK_EQ(read(banks[bank][i]).first, uint64_t(1000 + 120 * i));
        CHECK_EQ(read(banks[bank][i]).used, i < 2 ? 7920 : 10 * 66);
      }
    }
  }
  // Dense random activity: every page closed full lies in the range
  int fills = 0;
  for (uint64_t seed : {21u, 22u, 23u}) {
    const Steps steps = random_steps(seed, int(seed % 3) * 20, 40, 4000, 0, kRare);
    wtu::Coder model(1, 2);
    const auto banks = by_bank(run_model(model, steps));
    for (int bank = 0; bank < 64; ++bank) {
      for (size_t i = 0; i < banks[bank].size(); ++i) {
        const Header header = read(banks[bank][i]);
        CHECK(header.used <= kBody);
        if (header.flush || header.mask_pass) continue;
        if (i + 1 < banks[bank].size() && read(banks[bank][i + 1]).gap) continue;
        ++fills;
        CHECK_MSG(header.used >= 7899 && header.used <= 7982, describe(banks[bank][i]));
      }
    }
  }
  CHECK_MSG(fills > 1000, fills << " fill closes");
}

TEST(mask_page_packet_length) {
  says("PAGE packet P = 6 + ceil(used/32): header, packet number, page words 0-5, body words, CRC");
  Masks more = fill_masks();
  for (auto& mask : more) mask |= bit(1);
  Plan plan = fill_start();
  for (int i = 0; i < 133; ++i) plan.toggle(kLiteralBits);
  plan.flush().toggle(kLiteralBits).flush().toggle(sparse_bits(3)).same(2).mask(more);
  for (int i = 0; i < 16; ++i) plan.toggle(kLiteralBits);
  plan.flush();
  uint64_t cycle;
  std::vector<Steps> plans = {plan.steps, tight_fit(&cycle).steps, refused_group(&cycle).steps,
                              full_body(&cycle).steps};

  // 120 and 10 literals, one literal, SPARSE(3) + SHORT_RUN(2), 16 literals (33 body words
  // exactly), 7,982 and 11, 7,899 and 84, 8,000 (250 body words)
  std::map<int, int> lengths;
  for (const Steps& steps : plans) {
    wtu::Coder model(0, 0);
    uint32_t number = 0xFFFFFFF0u;
    for (const auto& page : run_model(model, steps)) {
      const int used = read(page).used;
      const int length = 6 + (used + 31) / 32;
      const auto packet = wtu::page_packet(number, page);
      REQUIRE(packet.size() == size_t(length + 3));
      CHECK_EQ(packet[0], 0xA5000000u | 1u << 20 | uint32_t(length));
      CHECK_EQ(packet[1], number);
      for (int word = 0; word < length; ++word) CHECK_EQ(packet[2 + word], page[word]);
      CHECK_EQ(packet.back(), ref::crc32_words(packet.data(), packet.size() - 1));
      lengths[used] = length;
      ++number;
    }
  }
  const std::map<int, int> wanted = {{7920, 254}, {660, 27}, {66, 9},   {29, 7},
                                     {1056, 39},  {7982, 256}, {11, 7}, {7899, 253}, {84, 9}, {8000, 256}};
  for (auto [used, length] : wanted) CHECK_MSG(lengths.count(used) && lengths[used] == length, "used " << used);
  CHECK_EQ(lengths.size(), wanted.size());
}

// MASK PASS

TEST(mask_pass_closes_codes_and_runs) {
  says("a mask pass closes every bank with codes or a pending run with MASK (word 3 bit 14), also banks "
       "whose mask is unchanged, and opens the next page at last coded cycle + 1 with the new mask; bank 3's "
       "signal 60, changed while masked, codes SPARSE when the next mask leaves it out");
  Masks first{};
  first[3] = bit(60);
  const Masks second = same_masks(bit(61));
  Plan plan(200);
  plan.frame(Words{}).toggle(bit(3)).same(2).mask(first);
  plan.same(3).toggle(bit(60) | bit(4)).flush();
  plan.same(3).mask(second);
  plan.toggle(bit(61)).toggle(bit(2)).mask(Masks{});
  plan.same(1).flush();

  wtu::Coder model(1, 4);
  const auto pages = run_model(model, plan.steps);
  const auto banks = by_bank(pages);
  for (int bank = 0; bank < 64; ++bank) {
    REQUIRE(banks[bank].size() == 5);
    const uint32_t word0 = uint32_t(bank) | 1u << 6 | 4u << 8;
    const uint64_t opened = first[bank];
    const Bits change = ref::change_code(bank == 3 ? bit(4) : bit(4) | bit(60));
    const std::vector<wtu::Page> expected = {
        make_page({bank, 1, 4, 0, 200, true, false, false, true, 0},
                  codes({ref::literal_code(0), ref::change_code(bit(3)), ref::run_code(2)})),
        make_page({bank, 1, 4, 1, 204, false, false, true, false, opened}, codes({ref::run_code(3), change})),
        make_page({bank, 1, 4, 2, 208, false, false, false, true, opened}, ref::run_code(3)),
        make_page({bank, 1, 4, 3, 211, false, false, false, true, bit(61)},
                  bank == 3 ? codes({ref::change_code(bit(60)), ref::change_code(bit(2))})
                            : codes({ref::run_code(1), ref::change_code(bit(2))})),
        make_page({bank, 1, 4, 4, 213, false, false, true, false, 0}, ref::change_code(bit(61))),
    };
    CHECK(check_pages(banks[bank], expected));
    // A few words by hand
    CHECK_EQ(banks[bank][0][0], word0);
    CHECK_EQ(banks[bank][0][3], 83u | 1u << 14);
    CHECK_EQ(banks[bank][0][8], 0x8188u);
    CHECK_EQ(banks[bank][1][6], bank == 3 ? 0x2088u : 0x782188u);
    CHECK_EQ(banks[bank][2][3], 6u | 1u << 14);
    CHECK_EQ(banks[bank][2][6], 8u);
    CHECK_EQ(banks[bank][3][4], 0u);
    CHECK_EQ(banks[bank][3][5], uint32_t(bit(61) >> 32));
    CHECK_EQ(banks[bank][3][6], bank == 3 ? 0x21782u : 0x1080u);
    CHECK_EQ(banks[bank][4][6], 0x7A2u);
  }
  SpecCoder reference(1, 4);
  CHECK(check_pages(pages, run_reference(reference, plan.steps).pages));
  CHECK(check_streams(model, reference));
}

TEST(mask_pass_rewrites_open_header) {
  says("a mask pass on an empty page whose header is written closes nothing and changes only words 4-5 "
       "of the open page, twice in a row");
  wtu::Coder coder(0, 6);
  for (uint64_t cycle = 0; cycle < 5; ++cycle) {
    wtu::Frame frame;
    frame.cycle = cycle;
    frame.bank.fill(cycle == 3 ? 0xF0 : 0);
    coder.frame(frame);
  }
  coder.flush();
  CHECK_EQ(coder.take_pages().size(), size_t(64));
  const Masks first = support::same_words(0x00FF00FF00FF00FFull);
  Masks second;
  for (int bank = 0; bank < 64; ++bank) second[bank] = bit(bank) | bit(63 - bank);
  for (const Masks& masks : {first, second}) {
    std::vector<wtu::Page> before;
    for (int bank = 0; bank < 64; ++bank) before.push_back(coder.open_page(bank));
    coder.mask(masks);
    CHECK(coder.take_pages().empty());
    for (int bank = 0; bank < 64; ++bank) {
      const wtu::Page after = coder.open_page(bank);
      CHECK_EQ(after[4], uint32_t(masks[bank]));
      CHECK_EQ(after[5], uint32_t(masks[bank] >> 32));
      CHECK_EQ(coder.signal_mask(bank), masks[bank]);
      for (int word = 0; word < wtu::kPageWords; ++word)
        if (word != 4 && word != 5) CHECK_MSG(after[word] == before[bank][word], "bank " << bank << " word " << word);
      CHECK_EQ(after[0], uint32_t(bank) | 6u << 8 | 1u << 16);
      CHECK_EQ(after[1], 5u);
    }
  }
  wtu::Frame frame;
  frame.cycle = 5;
  frame.bank.fill(0);
  coder.frame(frame);
  frame.cycle = 6;
  frame.bank.fill(~0ull);
  coder.frame(frame);
  coder.flush();
  const auto banks = by_bank(coder.take_pages());
  for (int bank = 0; bank < 64; ++bank) {
    REQUIRE(banks[bank].size() == 1);
    const Bits body = codes({ref::run_code(1), ref::change_code(~second[bank])});
    CHECK(check_pages(banks[bank], {make_page({bank, 0, 6, 1, 5, false, false, true, false, second[bank]}, body)}));
  }
}

TEST(mask_pass_leaves_unwritten_header) {
  says("a mask pass leaves a bank whose header is not written untouched (new coder, and the uploader after a "
       "core reset); the first page then opens with the new mask");
  const Masks masks = support::same_words(0x8000000000000001ull);
  wtu::Coder coder(0, 0);
  std::vector<wtu::Page> before;
  for (int bank = 0; bank < 64; ++bank) before.push_back(coder.open_page(bank));
  coder.mask(masks);
  CHECK(coder.take_pages().empty());
  for (int bank = 0; bank < 64; ++bank) {
    CHECK(coder.open_page(bank) == before[bank]);
    CHECK_EQ(coder.signal_mask(bank), masks[bank]);
  }
  wtu::Frame frame;
  frame.cycle = 40;
  frame.bank.fill(~0ull);
  coder.frame(frame);
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (const auto& page : pages) {
    CHECK_EQ(read(page).mask, masks[0]);
    CHECK(read(page).start);
    CHECK_EQ(read(page).first, 40u);
  }

  // After a core reset the uploader's coder has no header written either
  wtu::Uploader uploader(0);
  for (uint64_t cycle = 0; cycle < 4; ++cycle) {
    wtu::StreamEvent event{};
    event.kind = wtu::StreamEvent::kFrame;
    event.frame.cycle = cycle;
    event.frame.bank.fill(cycle);
    uploader.event(0, event);
  }
  wtu::StreamEvent reset{};
  reset.kind = wtu::StreamEvent::kReset;
  uploader.event(0, reset);
  const uint8_t epoch = uploader.epoch();
  before.clear();
  for (int bank = 0; bank < 64; ++bank) before.push_back(uploader.coder(0).open_page(bank));
  const size_t packets = uploader.packets().size();
  wtu::StreamEvent apply{};
  apply.kind = wtu::StreamEvent::kMask;
  apply.mask = masks;
  uploader.event(0, apply);
  CHECK_EQ(uploader.packets().size(), packets);
  for (int bank = 0; bank < 64; ++bank) CHECK(uploader.coder(0).open_page(bank) == before[bank]);
  wtu::StreamEvent next{};
  next.kind = wtu::StreamEvent::kFrame;
  next.frame.cycle = 4;
  next.frame.bank.fill(~0ull);
  uploader.event(0, next);
  uploader.finish();
  int checked = 0;
  for (const auto& page : pages_of(uploader.packets())) {
    if (read(page).epoch != epoch) continue;
    ++checked;
    CHECK(read(page).start);
    CHECK_EQ(read(page).first, 4u);
    CHECK_EQ(read(page).mask, masks[0]);
    CHECK_EQ(page[6], 3u | uint32_t((~masks[0]) << 2));
  }
  CHECK_EQ(checked, 64);
}

TEST(mask_pass_with_gap_and_flush) {
  says("a gap pass after a mask pass, a mask pass after a gap or flush pass, gap then mask before any frame, "
       "and mask, gap, mask: pages and decoded masks show the mask in force over every cycle");
  Traffic traffic(51, 50, 40);
  const Masks first = traffic.masks(), second = traffic.masks();
  struct Case {
    const char* name;
    Plan plan;
    size_t closed_by_second_pass;  // pages closed by the second pass of the pair
  };
  std::vector<Case> cases;
  auto frames = [&](Plan& plan, int count) {
    for (int i = 0; i < count; ++i) plan.frame(traffic.next());
  };
  {
    Plan plan(0);
    frames(plan, 10);
    plan.mask(first).gap(90);
    cases.push_back({"gap after mask", plan, 0});
  }
  {
    Plan plan(0);
    frames(plan, 10);
    plan.gap(90).mask(first);
    cases.push_back({"mask after gap", plan, 0});
  }
  {
    Plan plan(0);
    frames(plan, 10);
    plan.flush().mask(first);
    cases.push_back({"mask after flush", plan, 0});
  }
  {
    Plan plan(50);
    plan.gap(0).mask(first);
    cases.push_back({"gap then mask before any frame", plan, 0});
  }
  {
    Plan plan(0);
    frames(plan, 10);
    plan.mask(first).gap(90).mask(second);
    cases.push_back({"mask, gap, mask", plan, 0});
  }
  for (Case& item : cases) {
    // Pages closed by the last pass of the case
    wtu::Coder probe(0, 1);
    Steps head = item.plan.steps;
    const Step last = head.back();
    head.pop_back();
    run_model(probe, head);
    if (last.kind == Step::kMask)
      probe.mask(last.masks);
    else
      probe.gap(last.cycle);
    CHECK_MSG(probe.take_pages().size() == item.closed_by_second_pass, item.name);

    const Masks in_force = last.kind == Step::kMask ? last.masks : first;
    const uint64_t resume = item.plan.next_cycle();
    frames(item.plan, 10);
    item.plan.flush();
    wtu::Coder model(0, 1);
    const auto pages = run_model(model, item.plan.steps);
    SpecCoder reference(0, 1);
    CHECK_MSG(check_pages(pages, run_reference(reference, item.plan.steps).pages), item.name);
    const auto banks = by_bank(pages);
    for (int bank = 0; bank < 64; ++bank) {
      const Header header = read(banks[bank].back());
      CHECK_MSG(header.first == resume && header.flush && !header.mask_pass && header.mask == in_force[bank],
                item.name << ": " << describe(banks[bank].back()));
      const bool gap = std::string(item.name) != "mask after flush";
      CHECK_MSG(header.gap == gap, item.name);
    }
    wtu::Decoder decoder;
    support::feed(decoder, model_packets(pages));
    CHECK_MSG(check_trace(decoder.trace(0), expected_traces(item.plan.steps, {1})), item.name);
  }
}

// DECODER

TEST(mask_decoder_applies_round_trip) {
  says("decoded unmasked signals equal the stimulus and masked ones are reported masked with word bits 0 for "
       "exactly their cycles: several applies, all 4,096 signals masked, no mask, gaps and flushes");
  Traffic traffic(61, 40, 45);
  Plan plan(0xFFFFFE00ull);
  auto frames = [&](int count) {
    for (int i = 0; i < count; ++i) plan.frame(traffic.next());
  };
  plan.mask(traffic.noisy());
  frames(300);
  plan.mask(traffic.masks());
  frames(200);
  plan.mask(same_masks(kAll));
  const uint64_t all_masked = plan.next_cycle();
  frames(150);
  plan.mask(Masks{});
  frames(200);
  plan.gap(1000).mask(traffic.masks());
  frames(100);
  plan.flush().mask(traffic.masks());
  frames(120);
  plan.mask(traffic.masks());
  frames(40);
  plan.flush();

  wtu::Coder model(1, 0x42);
  const auto pages = run_model(model, plan.steps);
  SpecCoder reference(1, 0x42);
  CHECK(check_pages(pages, run_reference(reference, plan.steps).pages));

  // Every page under a full bank mask holds runs only
  int full = 0;
  for (const auto& page : pages) {
    if (read(page).mask != kAll) continue;
    full += read(page).first == all_masked;
    std::vector<Code> parsed;
    REQUIRE(parse(page, kHeader, &parsed));
    for (const Code& code : parsed) CHECK(code.type < 2);
  }
  CHECK_EQ(full, 64);

  for (size_t chunk : {size_t(0), size_t(1), size_t(1000)}) {
    wtu::Decoder decoder;
    support::feed(decoder, model_packets(pages), chunk);
    CHECK_MSG(check_trace(decoder.trace(1), expected_traces(plan.steps, {0x42})), "chunk " << chunk);
    CHECK(decoder.trace(0).empty());
    check_decoder_clean(decoder, pages.size());
  }
}

TEST(mask_decoder_c_api) {
  says("C API: wtu_coder_set_mask and wtu_coder_mask code as the reference, wtu_decoder_mask and "
       "wtu_decoder_word report masks and masked words");
  Traffic traffic(71, 50, 40);
  Plan plan(300);
  plan.mask(traffic.masks());
  for (int i = 0; i < 100; ++i) plan.frame(traffic.next());
  plan.mask(traffic.masks());
  for (int i = 0; i < 100; ++i) plan.frame(traffic.next());
  plan.flush();

  void* coder = wtu_coder_new(0, 3);
  for (const Step& step : plan.steps) {
    if (step.kind == Step::kMask) {
      for (int bank = 0; bank < 64; ++bank) wtu_coder_set_mask(coder, bank, step.masks[bank]);
      wtu_coder_mask(coder);
    } else if (step.kind == Step::kFrame) {
      for (int bank = 0; bank < 64; ++bank) wtu_coder_set_word(coder, bank, step.words[bank]);
      wtu_coder_frame(coder, step.cycle);
    } else {
      wtu_coder_flush(coder);
    }
  }
  SpecCoder reference(0, 3);
  const Reference expected = run_reference(reference, plan.steps);
  for (int bank = 0; bank < 64; ++bank) {
    Bits got;
    for (uint64_t k = 0; k < wtu_coder_stream_length(coder, bank); ++k) got.push_back(wtu_coder_stream_bit(coder, bank, k));
    const std::string text = stream_difference(got, reference.stream(bank), bank);
    CHECK_MSG(text.empty(), text);
  }
  wtu_coder_free(coder);

  void* decoder = wtu_decoder_new();
  for (uint32_t word : own_packets(expected.pages)) wtu_decoder_feed(decoder, word);
  wtu_decoder_refresh(decoder);
  const auto want = expected_traces(plan.steps, {3});
  REQUIRE(wtu_decoder_segments(decoder, 0) == 1);
  REQUIRE(wtu_decoder_segment_cycles(decoder, 0, 0) == want[0].segments[0].words.size());
  int wrong = 0;
  for (uint64_t index = 0; index < want[0].segments[0].words.size(); ++index) {
    for (int bank = 0; bank < 64; ++bank) {
      wrong += wtu_decoder_mask(decoder, 0, 0, index, bank) != want[0].segments[0].masks[index][bank];
      wrong += wtu_decoder_word(decoder, 0, 0, index, bank) != want[0].segments[0].words[index][bank];
    }
  }
  CHECK_EQ(wrong, 0);
  wtu_decoder_free(decoder);
}

TEST(mask_decoder_noisy_stimulus) {
  says("Noisy activity has three signals a bank toggling every cycle; masked by noisy_mask they code as the "
       "reference, in fewer bits, and decode to the stimulus with those signals masked");
  const uint32_t fraction = wtu::rate_fraction(0.5);
  wtu::Stimulus stimulus(wtu::Activity::Noisy, fraction, 81, 1000);
  Masks noisy;
  for (int bank = 0; bank < 64; ++bank) {
    noisy[bank] = wtu::noisy_mask(bank);
    CHECK_EQ(__builtin_popcountll(noisy[bank]), 3);
    CHECK_EQ(wtu_noisy_mask(bank), noisy[bank]);
  }
  Plan plan(1000);
  plan.mask(noisy);
  Words previous{};
  for (int i = 0; i < 600; ++i) {
    const wtu::Frame frame = stimulus.next();
    REQUIRE(frame.cycle == plan.next_cycle());
    if (i > 0)
      for (int bank = 0; bank < 64; ++bank) CHECK_EQ((frame.bank[bank] ^ previous[bank]) & noisy[bank], noisy[bank]);
    previous = frame.bank;
    plan.frame(frame.bank);
  }
  plan.flush();
  wtu::Coder masked(0, 0);
  const auto pages = run_model(masked, plan.steps);
  SpecCoder reference(0, 0);
  CHECK(check_pages(pages, run_reference(reference, plan.steps).pages));
  Steps unmasked_steps(plan.steps.begin() + 1, plan.steps.end());
  wtu::Coder unmasked(0, 0);
  run_model(unmasked, unmasked_steps);
  CHECK_MSG(masked.coded_bits() < unmasked.coded_bits(), masked.coded_bits() << " >= " << unmasked.coded_bits());

  wtu::Decoder decoder;
  support::feed(decoder, own_packets(pages));
  CHECK(check_trace(decoder.trace(0), expected_traces(plan.steps, {0})));

  void* stim = wtu_stim_new(5, fraction, 81, 1000);
  REQUIRE(stim != nullptr);
  wtu_stim_next(stim);
  const Step& first = plan.steps[1];
  for (int bank = 0; bank < 64; ++bank) CHECK_EQ(wtu_stim_word(stim, bank), first.words[bank]);
  wtu_stim_free(stim);
}

// FAULTS THAT MUST BE CAUGHT

TEST(mask_fault_version1_reader) {
  says("hand-made version 2 pages decode, the result follows words 4-5, and a reader that takes the body "
       "from word 4 with no mask (version 1) gives a different trace");
  const HandMade first = hand_made(false), second = hand_made(true);
  for (const HandMade* made : {&first, &second}) {
    wtu::Decoder decoder;
    support::feed(decoder, own_packets(made->pages), 7);
    CHECK(check_trace(decoder.trace(0), made->expected));
    check_decoder_clean(decoder, 64);
  }
  // Same bodies, other words 4-5: the masks differ, so the two expected traces do
  CHECK(!trace_difference(first.expected, second.expected).empty());
  for (int bank = 0; bank < 64; ++bank)
    for (int word = 0; word < wtu::kPageWords; ++word)
      if (word != 4 && word != 5) REQUIRE(first.pages[bank][word] == second.pages[bank][word]);

  // Read with four header words the same pages give another trace, so the check above fails
  // on a version 1 reader
  CHECK(!trace_difference(decode_as_version1(first.pages), first.expected).empty());
  CHECK(!trace_difference(decode_as_version1(second.pages), second.expected).empty());
}

TEST(mask_fault_store_word_distinguished) {
  says("a detector that writes the word into the prior store for masked bits gives other pages and code "
       "streams than the specification's rule, on the detector case and on random activity");
  // Detector case: signal 5 changed while masked is not coded after the unmask
  SpecCoder faulty(0, 7, Fault::store_word);
  run_reference(faulty, detector_case());
  for (int bank = 0; bank < 64; ++bank) CHECK(faulty.stream(bank) != detector_case_stream());

  for (uint64_t seed : {31u, 32u}) {
    const Steps steps = random_steps(seed, 50, 40, 2000, 0);
    SpecCoder right(0, 0), bad(0, 0, Fault::store_word);
    const Reference expected = run_reference(right, steps);
    const Reference faulted = run_reference(bad, steps);
    CHECK_MSG(!page_difference(faulted.pages, expected.pages).empty(), "seed " << seed);
    int streams = 0;
    for (int bank = 0; bank < 64; ++bank) streams += !stream_difference(bad.stream(bank), right.stream(bank), bank).empty();
    CHECK_MSG(streams > 0, "seed " << seed << ": no bank differs");

    wtu::Coder model(0, 0);
    CHECK(check_pages(run_model(model, steps), expected.pages));
  }
}

PLANTED_TEST(planted_mask_version1_reader) {
  // The decoder check of mask_fault_version1_reader applied to a version 1 reading
  const HandMade made = hand_made(false);
  CHECK(check_trace(decode_as_version1(made.pages), made.expected));
}

PLANTED_TEST(planted_mask_store_word_coder) {
  // The page check of mask_detector_exact_codes applied to a coder with the store fault
  SpecCoder faulty(0, 7, Fault::store_word);
  const auto pages = run_reference(faulty, detector_case()).pages;
  const auto banks = by_bank(pages);
  for (int bank = 0; bank < 64; ++bank) {
    CHECK(faulty.stream(bank) == detector_case_stream());
    REQUIRE(banks[bank].size() == 3);
    const auto expected = detector_case_words(bank);
    for (int i = 0; i < 3; ++i)
      for (size_t word = 0; word < expected[i].size(); ++word) CHECK(banks[bank][i][word] == expected[i][word]);
  }
}
