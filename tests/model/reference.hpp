#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace ref {

constexpr int kBanks = 64;
constexpr int kPageWords = 256;
constexpr int kHeaderWords = 6;
constexpr int kBodyBits = 8000;
constexpr int kReserveBits = 18;
constexpr int kMaxSparse = 8;

constexpr int kShortRun = 0, kLongRun = 1, kSparse = 2, kLiteral = 3;
constexpr int kTypePage = 1, kTypeRegister = 2, kTypeLinkEvent = 3, kTypeFlushDone = 4;
constexpr int kTypeTest = 5, kTypeError = 6;

using Page = std::array<uint32_t, kPageWords>;
using Bits = std::vector<bool>;

struct Frame {
  uint64_t cycle;
  std::array<uint64_t, kBanks> bank;
};

// CRC AND STIMULUS RANDOM
uint32_t crc32(const uint8_t* data, size_t n, uint32_t seed = 0);
uint32_t crc32_words(const uint32_t* words, size_t n);

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed ? seed : 1) {}
  uint64_t next();
  uint64_t below(uint64_t limit) { return next() % limit; }
};

// CODE WRITERS
void put_field(Bits& bits, uint64_t value, int width);
void put_run(Bits& bits, uint32_t cycles);
void put_sparse(Bits& bits, uint64_t mask);
void put_literal(Bits& bits, uint64_t mask);
void put_change(Bits& bits, uint64_t mask);
Bits run_code(uint32_t cycles);
Bits change_code(uint64_t mask);
Bits literal_code(uint64_t mask);
uint64_t field_value(const Bits& bits, size_t offset, int width);

// CODER
class Coder {
 public:
  Coder(int port, uint8_t epoch);
  void frame(const Frame& frame);
  void gap(uint64_t next_cycle);
  void flush();
  std::vector<Page> take_pages();
  const Bits& code_stream(int bank) const { return banks_[bank].stream; }
  uint64_t coded_bits() const;

 private:
  struct Bank {
    uint64_t prior = 0;
    bool started = false;
    uint32_t run = 0;
    uint16_t sequence = 0;
    bool first_page = true;
    bool first_cycle_known = false;
    uint64_t first_cycle = 0;
    bool gap = false;
    Bits body;
    Bits stream;
  };
  void place(int bank, const Bits& group, uint64_t first_cycle);
  void emit_run(int bank);
  void close(int bank, bool flush);
  void open(int bank, uint64_t first_cycle, bool gap);

  int port_;
  uint8_t epoch_;
  bool coded_ = false;
  uint64_t last_cycle_ = 0;
  std::array<Bank, kBanks> banks_;
  std::vector<Page> closed_;
};

// PAGE READER
struct Header {
  int bank = 0;
  int port = 0;
  int epoch = 0;
  uint16_t sequence = 0;
  uint64_t first_cycle = 0;
  bool start = false;
  bool gap = false;
  int used = 0;
  bool flush = false;
};

struct Code {
  int type;
  uint32_t cycles;  // runs
  uint64_t mask;    // sparse and literal
  int bits;
};

Header read_header(const Page& page);
Bits body_bits(const Page& page);
// Throws std::runtime_error on a malformed body or reserved bits set
std::vector<Code> read_codes(const Page& page);
Page make_page(const Header& header, const Bits& body);

// Rebuilds one bank's words from its pages, given in sequence order, as (cycle, word)
struct BankWord {
  uint64_t cycle;
  uint64_t word;
};
std::vector<BankWord> decode_bank(const std::vector<Page>& pages);

// PACKETS
std::vector<uint32_t> packet(int type, uint32_t number, const std::vector<uint32_t>& payload);
std::vector<uint32_t> page_packet(uint32_t number, const Page& page);
uint32_t test_word(uint32_t sequence, int word);
std::vector<uint32_t> test_packet(uint32_t sequence);
std::vector<uint32_t> error_packet(uint32_t rejected);

// COMMAND FORMAT 2
uint16_t crc16(const uint8_t* data, size_t n);
uint16_t command_check(uint32_t word0, uint32_t word1);
uint32_t command_word0(int op, uint32_t address, uint32_t data);
bool command_valid(uint32_t word0, uint32_t word1);

// One entry per completed pair: a command (error false) or an ERROR entry with the rejected
// first word. A word left without a partner is returned in held.
struct CommandEntry {
  bool error;
  uint32_t first;
  uint32_t second;
};
struct Parsed {
  std::vector<CommandEntry> entries;
  bool holding = false;
  uint32_t held = 0;
};
Parsed parse_commands(const std::vector<uint32_t>& words);

// PATTERN SOURCE
uint64_t rotl64(uint64_t value, int shift);
uint64_t source_key(uint32_t seed);
uint64_t source_background(uint32_t seed, int bank);
uint64_t source_generator(uint32_t seed, uint64_t cycle, int bank);
uint64_t source_select(uint64_t generator, int count);
// Profile and count as written to SOURCE_CONTROL, cycle taken modulo 2^48
uint64_t source_word(uint32_t seed, int profile, int count, uint64_t cycle, int bank);

}  // namespace ref
