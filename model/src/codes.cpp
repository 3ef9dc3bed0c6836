#include "wtu/model.hpp"

namespace wtu {

namespace {

void append_field(std::vector<bool>& bits, uint64_t value, int width) {
  for (int i = 0; i < width; ++i) bits.push_back((value >> i) & 1);
}

bool read_field(const std::vector<bool>& bits, size_t* at, size_t end, int width, uint64_t* value) {
  if (end - *at < size_t(width)) return false;
  uint64_t v = 0;
  for (int i = 0; i < width; ++i) v |= uint64_t(bits[*at + i]) << i;
  *at += width;
  *value = v;
  return true;
}

}  // namespace

int code_bits(const Code& code) {
  switch (code.type) {
    case kShortRun: return 6;
    case kLongRun: return 18;
    case kSparse: return 5 + 6 * __builtin_popcountll(code.mask);
    case kLiteral: return 66;
  }
  return 0;
}

void append_code(std::vector<bool>& bits, const Code& code) {
  append_field(bits, code.type, 2);
  switch (code.type) {
    case kShortRun:
      append_field(bits, code.cycles - 1, 4);
      break;
    case kLongRun:
      append_field(bits, code.cycles - 1, 16);
      break;
    case kSparse:
      append_field(bits, __builtin_popcountll(code.mask) - 1, 3);
      for (int position = 0; position < 64; ++position)
        if ((code.mask >> position) & 1) append_field(bits, position, 6);
      break;
    case kLiteral:
      append_field(bits, code.mask, 64);
      break;
  }
}

bool parse_codes(const std::vector<bool>& bits, size_t begin, size_t end, std::vector<Code>* codes) {
  if (end > bits.size() || begin > end) return false;
  size_t at = begin;
  while (at < end) {
    uint64_t type, value;
    if (!read_field(bits, &at, end, 2, &type)) return false;
    Code code{CodeType(type), 1, 0};
    switch (type) {
      case kShortRun:
        if (!read_field(bits, &at, end, 4, &value)) return false;
        code.cycles = uint32_t(value) + 1;
        break;
      case kLongRun:
        if (!read_field(bits, &at, end, 16, &value)) return false;
        code.cycles = uint32_t(value) + 1;
        break;
      case kSparse: {
        uint64_t count;
        if (!read_field(bits, &at, end, 3, &count)) return false;
        int last = -1;
        for (uint64_t i = 0; i <= count; ++i) {
          if (!read_field(bits, &at, end, 6, &value)) return false;
          if (int(value) <= last) return false;
          last = int(value);
          code.mask |= uint64_t(1) << value;
        }
        break;
      }
      case kLiteral:
        if (!read_field(bits, &at, end, 64, &value)) return false;
        code.mask = value;
        break;
    }
    codes->push_back(code);
  }
  return true;
}

Code change_code(uint64_t mask, bool force_literal) {
  if (force_literal || __builtin_popcountll(mask) > kMaxSparse || mask == 0) return Code{kLiteral, 1, mask};
  return Code{kSparse, 1, mask};
}

Code run_code(uint32_t cycles) {
  return Code{cycles <= 16 ? kShortRun : kLongRun, cycles, 0};
}

PageHeader page_header(const Page& page) {
  PageHeader h;
  h.bank = page[0] & 0x3F;
  h.port = (page[0] >> 6) & 1;
  h.epoch = uint8_t(page[0] >> 8);
  h.sequence = uint16_t(page[0] >> 16);
  h.first_cycle = page[1] | (uint64_t(page[2] & 0xFFFF) << 32);
  h.start = (page[2] >> 16) & 1;
  h.gap = (page[2] >> 17) & 1;
  h.used = page[3] & 0x1FFF;
  h.flush = (page[3] >> 13) & 1;
  h.mask_pass = (page[3] >> 14) & 1;
  h.mask = page[4] | (uint64_t(page[5]) << 32);
  h.reserved_zero = !(page[0] & 0x80) && !(page[2] >> 18) && !(page[3] >> 15) && h.used <= kBodyBits;
  return h;
}

std::vector<bool> page_body_bits(const Page& page) {
  int used = page[3] & 0x1FFF;
  if (used > kBodyBits) used = kBodyBits;
  std::vector<bool> bits(used);
  for (int k = 0; k < used; ++k) bits[k] = (page[kHeaderWords + k / 32] >> (k % 32)) & 1;
  return bits;
}

int page_body_words(int used_bits) { return (used_bits + 31) / 32; }

}  // namespace wtu
