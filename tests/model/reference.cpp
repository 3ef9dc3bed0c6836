#include "reference.hpp"

#include <stdexcept>
#include <string>

namespace ref {

// CRC AND STIMULUS RANDOM

uint32_t crc32(const uint8_t* data, size_t n, uint32_t seed) {
  uint32_t crc = ~seed;
  for (size_t i = 0; i < n; ++i) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

uint32_t crc32_words(const uint32_t* words, size_t n) {
  std::vector<uint8_t> bytes;
  for (size_t i = 0; i < n; ++i)
    for (int k = 0; k < 4; ++k) bytes.push_back(uint8_t(words[i] >> (8 * k)));
  return crc32(bytes.data(), bytes.size());
}

uint64_t Random::next() {
  state ^= state >> 12;
  state ^= state << 25;
  state ^= state >> 27;
  return state * 0x2545F4914F6CDD1Dull;
}

// CODE WRITERS

void put_field(Bits& bits, uint64_t value, int width) {
  for (int i = 0; i < width; ++i) bits.push_back((value >> i) & 1u);
}

void put_run(Bits& bits, uint32_t cycles) {
  if (cycles < 1 || cycles > 65536) throw std::logic_error("run length out of range");
  if (cycles <= 16) {
    put_field(bits, kShortRun, 2);
    put_field(bits, cycles - 1, 4);
  } else {
    put_field(bits, kLongRun, 2);
    put_field(bits, cycles - 1, 16);
  }
}

void put_sparse(Bits& bits, uint64_t mask) {
  const int count = __builtin_popcountll(mask);
  if (count < 1 || count > kMaxSparse) throw std::logic_error("sparse count out of range");
  put_field(bits, kSparse, 2);
  put_field(bits, count - 1, 3);
  for (int position = 0; position < 64; ++position)
    if ((mask >> position) & 1u) put_field(bits, position, 6);
}

void put_literal(Bits& bits, uint64_t mask) {
  put_field(bits, kLiteral, 2);
  put_field(bits, mask, 64);
}

void put_change(Bits& bits, uint64_t mask) {
  if (__builtin_popcountll(mask) <= kMaxSparse)
    put_sparse(bits, mask);
  else
    put_literal(bits, mask);
}

Bits run_code(uint32_t cycles) {
  Bits bits;
  put_run(bits, cycles);
  return bits;
}

Bits change_code(uint64_t mask) {
  Bits bits;
  put_change(bits, mask);
  return bits;
}

Bits literal_code(uint64_t mask) {
  Bits bits;
  put_literal(bits, mask);
  return bits;
}

uint64_t field_value(const Bits& bits, size_t offset, int width) {
  if (offset + width > bits.size()) throw std::runtime_error("code runs past the used bits");
  uint64_t value = 0;
  for (int i = 0; i < width; ++i) value |= uint64_t(bits[offset + i]) << i;
  return value;
}

// CODER

Coder::Coder(int port, uint8_t epoch) : port_(port), epoch_(epoch) {}

void Coder::open(int bank, uint64_t first_cycle, bool gap) {
  Bank& state = banks_[bank];
  state.first_cycle_known = true;
  state.first_cycle = first_cycle;
  state.gap = gap;
  state.body.clear();
}

void Coder::close(int bank, bool flush) {
  Bank& state = banks_[bank];
  Header header;
  header.bank = bank;
  header.port = port_;
  header.epoch = epoch_;
  header.sequence = state.sequence;
  header.first_cycle = state.first_cycle;
  header.start = state.first_page;
  header.gap = state.gap;
  header.used = int(state.body.size());
  header.flush = flush;
  closed_.push_back(make_page(header, state.body));
  state.sequence = uint16_t(state.sequence + 1);
  state.first_page = false;
  state.first_cycle_known = false;
  state.body.clear();
}

void Coder::place(int bank, const Bits& group, uint64_t first_cycle) {
  Bank& state = banks_[bank];
  if (!state.first_cycle_known) {
    open(bank, first_cycle, state.gap);
  } else if (state.body.size() + group.size() + kReserveBits > size_t(kBodyBits)) {
    close(bank, false);
    open(bank, first_cycle, false);
  }
  state.body.insert(state.body.end(), group.begin(), group.end());
  state.stream.insert(state.stream.end(), group.begin(), group.end());
}

void Coder::emit_run(int bank) {
  Bank& state = banks_[bank];
  if (state.run == 0) return;
  Bits code = run_code(state.run);
  state.body.insert(state.body.end(), code.begin(), code.end());
  state.stream.insert(state.stream.end(), code.begin(), code.end());
  state.run = 0;
}

void Coder::frame(const Frame& frame) {
  for (int bank = 0; bank < kBanks; ++bank) {
    Bank& state = banks_[bank];
    const uint64_t mask = frame.bank[bank] ^ state.prior;
    state.prior = frame.bank[bank];
    if (!state.started) {
      state.started = true;
      place(bank, literal_code(mask), frame.cycle);
    } else if (mask == 0) {
      if (++state.run == 65536) {
        place(bank, run_code(65536), frame.cycle - 65535);
        state.run = 0;
      }
    } else {
      Bits group;
      if (state.run) put_run(group, state.run);
      put_change(group, mask);
      place(bank, group, frame.cycle - state.run);
      state.run = 0;
    }
  }
  coded_ = true;
  last_cycle_ = frame.cycle;
}

void Coder::gap(uint64_t next_cycle) {
  for (int bank = 0; bank < kBanks; ++bank) {
    Bank& state = banks_[bank];
    if (!state.body.empty() || state.run) {
      emit_run(bank);
      close(bank, false);
      open(bank, next_cycle, true);
    } else {
      open(bank, next_cycle, true);
    }
  }
}

void Coder::flush() {
  for (int bank = 0; bank < kBanks; ++bank) {
    Bank& state = banks_[bank];
    if (state.body.empty() && !state.run) continue;
    emit_run(bank);
    close(bank, true);
    open(bank, last_cycle_ + 1, false);
  }
}

std::vector<Page> Coder::take_pages() {
  std::vector<Page> pages;
  pages.swap(closed_);
  return pages;
}

uint64_t Coder::coded_bits() const {
  uint64_t total = 0;
  for (const Bank& state : banks_) total += state.stream.size();
  return total;
}

// PAGE READER

Header read_header(const Page& page) {
  Header header;
  header.bank = page[0] & 63;
  header.port = (page[0] >> 6) & 1;
  header.epoch = (page[0] >> 8) & 255;
  header.sequence = uint16_t(page[0] >> 16);
  header.first_cycle = page[1] | (uint64_t(page[2] & 0xFFFF) << 32);
  header.start = (page[2] >> 16) & 1;
  header.gap = (page[2] >> 17) & 1;
  header.used = page[3] & 0x1FFF;
  header.flush = (page[3] >> 13) & 1;
  return header;
}

Bits body_bits(const Page& page) {
  const Header header = read_header(page);
  Bits bits;
  for (int k = 0; k < header.used; ++k) bits.push_back((page[kHeaderWords + k / 32] >> (k % 32)) & 1u);
  return bits;
}

std::vector<Code> read_codes(const Page& page) {
  if (page[0] & 0x80) throw std::runtime_error("word 0 bit 7 set");
  if (page[2] >> 18) throw std::runtime_error("word 2 reserved bits set");
  if (page[3] >> 15) throw std::runtime_error("word 3 reserved bits set");
  const Header header = read_header(page);
  if (header.used > kBodyBits) throw std::runtime_error("used bits past the body");
  const Bits bits = body_bits(page);
  std::vector<Code> codes;
  size_t at = 0;
  while (at < bits.size()) {
    const size_t begin = at;
    Code code{int(field_value(bits, at, 2)), 0, 0, 0};
    at += 2;
    if (code.type == kShortRun) {
      code.cycles = uint32_t(field_value(bits, at, 4)) + 1;
      at += 4;
    } else if (code.type == kLongRun) {
      code.cycles = uint32_t(field_value(bits, at, 16)) + 1;
      at += 16;
    } else if (code.type == kSparse) {
      const int count = int(field_value(bits, at, 3)) + 1;
      at += 3;
      int last = -1;
      for (int i = 0; i < count; ++i) {
        const int position = int(field_value(bits, at, 6));
        at += 6;
        if (position <= last) throw std::runtime_error("sparse positions not ascending");
        last = position;
        code.mask |= 1ull << position;
      }
    } else {
      code.mask = field_value(bits, at, 64);
      at += 64;
    }
    code.bits = int(at - begin);
    codes.push_back(code);
  }

  // Padding past the used bits
  const int words = (header.used + 31) / 32;
  if (header.used % 32 && (page[kHeaderWords + words - 1] >> (header.used % 32)))
    throw std::runtime_error("nonzero bits past the used bits in the last body word");
  return codes;
}

Page make_page(const Header& header, const Bits& body) {
  Page page{};
  page[0] = uint32_t(header.bank & 63) | uint32_t(header.port & 1) << 6 | uint32_t(header.epoch & 255) << 8 |
            uint32_t(header.sequence) << 16;
  page[1] = uint32_t(header.first_cycle);
  page[2] = uint32_t(header.first_cycle >> 32) & 0xFFFF;
  page[2] |= uint32_t(header.start) << 16 | uint32_t(header.gap) << 17;
  page[3] = uint32_t(body.size()) | uint32_t(header.flush) << 13;
  if (body.size() > size_t(kBodyBits)) throw std::logic_error("body too long");
  for (size_t k = 0; k < body.size(); ++k)
    if (body[k]) page[kHeaderWords + k / 32] |= 1u << (k % 32);
  return page;
}

std::vector<BankWord> decode_bank(const std::vector<Page>& pages) {
  std::vector<BankWord> words;
  uint64_t prior = 0;
  for (const Page& page : pages) {
    uint64_t cycle = read_header(page).first_cycle;
    for (const Code& code : read_codes(page)) {
      if (code.type == kShortRun || code.type == kLongRun) {
        for (uint32_t i = 0; i < code.cycles; ++i) words.push_back({cycle++, prior});
      } else {
        prior ^= code.mask;
        words.push_back({cycle++, prior});
      }
    }
  }
  return words;
}

// PACKETS

std::vector<uint32_t> packet(int type, uint32_t number, const std::vector<uint32_t>& payload) {
  std::vector<uint32_t> words;
  words.push_back(0xA5000000u | uint32_t(type & 15) << 20 | uint32_t(payload.size() & 0xFFFF));
  words.push_back(number);
  words.insert(words.end(), payload.begin(), payload.end());
  words.push_back(crc32_words(words.data(), words.size()));
  return words;
}

std::vector<uint32_t> page_packet(uint32_t number, const Page& page) {
  const int used = read_header(page).used;
  std::vector<uint32_t> payload(page.begin(), page.begin() + kHeaderWords + (used + 31) / 32);
  return packet(kTypePage, number, payload);
}

uint32_t test_word(uint32_t sequence, int word) {
  const int line = int((uint64_t(sequence) * 4 + uint64_t(word)) % 32);
  const uint32_t walking = uint32_t(1) << line;
  return word % 2 ? ~walking : walking;
}

std::vector<uint32_t> test_packet(uint32_t sequence) {
  std::vector<uint32_t> payload;
  for (int word = 0; word < 4; ++word) payload.push_back(test_word(sequence, word));
  return packet(kTypeTest, sequence, payload);
}

std::vector<uint32_t> error_packet(uint32_t rejected) { return packet(kTypeError, 0, {2, rejected}); }

// COMMAND FORMAT 2

// Bit-serial register, message bits entering at the top
uint16_t crc16(const uint8_t* data, size_t n) {
  uint32_t crc = 0xFFFF;
  for (size_t i = 0; i < n; ++i) {
    for (int bit = 7; bit >= 0; --bit) {
      const uint32_t feedback = ((crc >> 15) ^ (data[i] >> bit)) & 1u;
      crc = (crc << 1) & 0xFFFF;
      if (feedback) crc ^= 0x1021;
    }
  }
  return uint16_t(crc);
}

uint16_t command_check(uint32_t word0, uint32_t word1) {
  const uint8_t bytes[6] = {uint8_t(word0 >> 8), uint8_t(word0), uint8_t(word1 >> 24),
                            uint8_t(word1 >> 16), uint8_t(word1 >> 8), uint8_t(word1)};
  return crc16(bytes, 6);
}

uint32_t command_word0(int op, uint32_t address, uint32_t data) {
  const uint32_t low = uint32_t(op & 15) << 12 | (address & 0xFFF);
  return uint32_t(command_check(low, data)) << 16 | low;
}

bool command_valid(uint32_t word0, uint32_t word1) {
  const uint32_t op = (word0 >> 12) & 15;
  return (word0 >> 16) == command_check(word0, word1) && (op == 1 || op == 2);
}

Parsed parse_commands(const std::vector<uint32_t>& words) {
  Parsed parsed;
  for (uint32_t word : words) {
    if (!parsed.holding) {
      parsed.holding = true;
      parsed.held = word;
      continue;
    }
    if (command_valid(parsed.held, word)) {
      parsed.entries.push_back({false, parsed.held, word});
      parsed.holding = false;
    } else {
      parsed.entries.push_back({true, parsed.held, word});
      parsed.held = word;
    }
  }
  return parsed;
}

// PATTERN SOURCE

uint64_t rotl64(uint64_t value, int shift) {
  shift &= 63;
  return shift ? value << shift | value >> (64 - shift) : value;
}

uint64_t source_key(uint32_t seed) { return uint64_t(seed) << 32 | (seed ^ 0x9E3779B9u); }

uint64_t source_background(uint32_t seed, int bank) {
  uint64_t octets = 0;
  for (int octet = 0; octet < 8; ++octet) octets |= uint64_t(bank & 63) << (8 * octet);
  return source_key(seed) ^ octets;
}

uint64_t source_generator(uint32_t seed, uint64_t cycle, int bank) {
  const uint64_t key = source_key(seed);
  uint64_t value = ((cycle & 0xFFFFFFFFFFFFull) << 16 | uint64_t(bank & 63)) ^ key;
  for (int round = 0; round < 3; ++round) {
    value += rotl64(value, 32) ^ key;
    value ^= rotl64(value, 13) ^ rotl64(value, 41);
  }
  return value;
}

uint64_t source_select(uint64_t generator, int count) {
  const int offset = int(generator & 7);
  uint64_t bits = 0;
  for (int octet = 0; octet < 8; ++octet) {
    if ((octet - offset + 8) % 8 >= count) continue;
    const int position = int(generator >> (3 * octet + 3)) & 7;
    bits |= uint64_t(1) << (8 * octet + position);
  }
  return bits;
}

uint64_t source_word(uint32_t seed, int profile, int count, uint64_t cycle, int bank) {
  cycle &= 0xFFFFFFFFFFFFull;
  const uint64_t background = source_background(seed, bank);
  const bool odd = cycle & 1;
  if (count > 8) count = 8;
  switch (profile) {
    case 1:
      if (!odd || count == 0) return background;
      return background ^ source_select(source_generator(seed, cycle - 1, bank), count);
    case 2:
      return odd ? background ^ 0x8000000000000001ull : background;
    case 3:
      return odd ? ~background : background;
    case 4:
      return source_generator(seed, cycle, bank);
    default:
      return background;
  }
}

}  // namespace ref
