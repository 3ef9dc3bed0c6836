#include <algorithm>
#include <stdexcept>

#include "wtu/model.hpp"

namespace wtu {

namespace {

constexpr uint32_t kFlushBit = 1u << 13, kMaskBit = 1u << 14;

}  // namespace

Coder::Coder(int port, uint8_t epoch) : port_(port & 1), epoch_(epoch) {}

void Coder::frame(const Frame& f) {
  uint64_t cycle = f.cycle & kCycleMask;
  bool first = !any_frame_;

  // A masked signal never changes and keeps its last coded value in the store.
  for (int index = 0; index < kBanks; ++index) {
    Bank& bank = banks_[index];
    uint64_t mask = (f.bank[index] ^ bank.prior) & ~bank.mask;
    bank.prior = (f.bank[index] & ~bank.mask) | (bank.prior & bank.mask);

    // IDLE CYCLE
    if (mask == 0 && !first) {
      if (bank.run == kMaxRun - 1) {
        Code code = run_code(kMaxRun);
        place(index, &code, 1, cycle - (kMaxRun - 1), true);
        bank.run = 0;
        ++stats_.run_max;
      } else {
        ++bank.run;
      }
      continue;
    }

    // CHANGE GROUP
    Code group[2];
    int count = 0;
    if (bank.run > 0) group[count++] = run_code(bank.run);
    group[count++] = change_code(mask, first);
    place(index, group, count, cycle - bank.run, true);
    bank.run = 0;
  }

  any_frame_ = true;
  last_cycle_ = cycle;
  ++stats_.frames;
}

void Coder::gap(uint64_t next_cycle) {
  next_cycle &= kCycleMask;
  for (int index = 0; index < kBanks; ++index) {
    Bank& bank = banks_[index];
    if (bank.used > 0 || bank.run > 0) {
      if (bank.run > 0) emit_run(index);
      close(index, 0);
      ++stats_.gap_closes;
    } else {
      ++stats_.header_rewrites;
    }
    bank.first_cycle = next_cycle;
    bank.first_known = true;
    bank.gap = true;
    bank.header_mask = bank.mask;
  }
}

void Coder::flush() {
  for (int index = 0; index < kBanks; ++index) {
    Bank& bank = banks_[index];
    if (bank.used == 0 && bank.run == 0) continue;
    if (bank.run > 0) emit_run(index);
    close(index, kFlushBit);
    ++stats_.flush_closes;
    bank.first_cycle = (last_cycle_ + 1) & kCycleMask;
    bank.first_known = true;
    bank.header_mask = bank.mask;
  }
}

// MASK PASS
// A page never spans two masks: one with codes or a run is closed under its old mask, and
// an empty one whose header is written takes the new mask in words 4 and 5.
void Coder::mask(const Masks& masks) {
  for (int index = 0; index < kBanks; ++index) {
    Bank& bank = banks_[index];
    if (bank.used > 0 || bank.run > 0) {
      if (bank.run > 0) emit_run(index);
      close(index, kMaskBit);
      ++stats_.mask_closes;
      bank.first_cycle = (last_cycle_ + 1) & kCycleMask;
      bank.first_known = true;
    } else if (bank.first_known) {
      ++stats_.mask_rewrites;
    }
    bank.mask = masks[index];
    if (bank.first_known) bank.header_mask = bank.mask;
  }
}

uint64_t Coder::signal_mask(int bank) const { return banks_.at(bank).mask; }

std::vector<Page> Coder::take_pages() {
  std::vector<Page> pages;
  pages.swap(closed_);
  return pages;
}

const std::vector<bool>& Coder::code_stream(int bank) const { return banks_.at(bank).stream; }

uint64_t Coder::coded_bits() const { return coded_bits_; }

uint32_t Coder::pending_run(int bank) const { return banks_.at(bank).run; }
int Coder::used_bits(int bank) const { return banks_.at(bank).used; }
int Coder::half(int bank) const { return banks_.at(bank).half; }
uint16_t Coder::sequence(int bank) const { return banks_.at(bank).sequence; }
uint64_t Coder::bank_bits(int bank) const { return banks_.at(bank).bits; }

Page Coder::open_page(int bank) const {
  Page page = banks_.at(bank).page;
  write_header(bank, page);
  return page;
}

// PLACEMENT
// A group goes whole into one page; the reserve keeps room for a closing run.
void Coder::place(int index, const Code* codes, int count, uint64_t start_cycle, bool is_group) {
  Bank& bank = banks_[index];
  int bits = 0;
  for (int i = 0; i < count; ++i) bits += code_bits(codes[i]);

  if (is_group) {
    if (bank.used + bits + kReserveBits > kBodyBits) {
      close(index, 0);
      ++stats_.fill_closes;
    }
    if (bank.used + bits + kReserveBits == kBodyBits) ++stats_.tight_fits;
    ++stats_.groups;
  }

  if (bank.used == 0 && !bank.first_known) {
    bank.first_cycle = start_cycle & kCycleMask;
    bank.first_known = true;
    bank.header_mask = bank.mask;
  }
  for (int i = 0; i < count; ++i) append(bank, codes[i]);
}

// Pass runs skip the reserve test: the reserve left room for them.
void Coder::emit_run(int index) {
  Bank& bank = banks_[index];
  Code code = run_code(bank.run);
  place(index, &code, 1, last_cycle_ + 1 - bank.run, false);
  bank.run = 0;
}

void Coder::field(Bank& bank, uint64_t value, int width) {
  if (bank.used + width > kBodyBits) throw std::logic_error("wtu: page body overflow");
  if (recording_)
    for (int i = 0; i < width; ++i) bank.stream.push_back((value >> i) & 1);
  while (width > 0) {
    int word = kHeaderWords + bank.used / 32, offset = bank.used % 32;
    int take = std::min(width, 32 - offset);
    uint64_t part = value & ((uint64_t(1) << take) - 1);
    bank.page[word] |= uint32_t(part << offset);
    value = take < 64 ? value >> take : 0;
    width -= take;
    bank.used += take;
    bank.bits += take;
    coded_bits_ += take;
  }
}

void Coder::append(Bank& bank, const Code& code) {
  field(bank, code.type, 2);
  switch (code.type) {
    case kShortRun:
      field(bank, code.cycles - 1, 4);
      ++stats_.short_runs;
      break;
    case kLongRun:
      field(bank, code.cycles - 1, 16);
      ++stats_.long_runs;
      break;
    case kSparse: {
      field(bank, __builtin_popcountll(code.mask) - 1, 3);
      for (uint64_t rest = code.mask; rest; rest &= rest - 1) field(bank, __builtin_ctzll(rest), 6);
      ++stats_.sparse;
      break;
    }
    case kLiteral:
      field(bank, code.mask, 64);
      ++stats_.literals;
      break;
  }
}

void Coder::write_header(int index, Page& page) const {
  const Bank& bank = banks_[index];
  page[0] = uint32_t(index) | (uint32_t(port_) << 6) | (uint32_t(epoch_) << 8) | (uint32_t(bank.sequence) << 16);
  page[1] = uint32_t(bank.first_cycle);
  page[2] = uint32_t((bank.first_cycle >> 32) & 0xFFFF) | (uint32_t(bank.start) << 16) | (uint32_t(bank.gap) << 17);
  page[3] = 0;
  page[4] = uint32_t(bank.header_mask);
  page[5] = uint32_t(bank.header_mask >> 32);
}

void Coder::close(int index, uint32_t pass_bits) {
  Bank& bank = banks_[index];
  Page page = bank.page;
  write_header(index, page);
  page[3] = uint32_t(bank.used) | pass_bits;
  closed_.push_back(page);
  ++stats_.pages_closed;
  open_next(bank);
}

void Coder::open_next(Bank& bank) {
  ++bank.sequence;
  bank.half ^= 1;
  bank.used = 0;
  bank.start = false;
  bank.gap = false;
  bank.first_known = false;
  bank.page.fill(0);
}

}  // namespace wtu
