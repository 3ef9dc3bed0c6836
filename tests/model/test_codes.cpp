#include "harness.hpp"
#include "support.hpp"

using support::same_words;
using support::Words;

// Expected body words below are worked out by hand from the code table: a field is
// appended LSB first and stream bit k lands in body word k / 32, bit k % 32.

namespace {

wtu::Frame frame(uint64_t cycle, const Words& words) {
  wtu::Frame result;
  result.cycle = cycle;
  for (int bank = 0; bank < 64; ++bank) result.bank[bank] = words[bank];
  return result;
}

wtu::Frame frame(uint64_t cycle, uint64_t value) { return frame(cycle, same_words(value)); }

std::vector<wtu::Page> bank_pages(const std::vector<wtu::Page>& pages, int bank) {
  std::vector<wtu::Page> result;
  for (const auto& page : pages)
    if (int(page[0] & 63) == bank) result.push_back(page);
  return result;
}

// Checks a closed page word for word against a header and body given by hand
void check_page(const wtu::Page& page, uint32_t word0, uint32_t word1, uint32_t word2, uint32_t word3,
                const std::vector<uint32_t>& body) {
  CHECK_EQ(page[0], word0);
  CHECK_EQ(page[1], word1);
  CHECK_EQ(page[2], word2);
  CHECK_EQ(page[3], word3);
  CHECK_EQ(page[4], 0u);
  CHECK_EQ(page[5], 0u);
  for (size_t i = 0; i < body.size(); ++i) CHECK_MSG(page[6 + i] == body[i], "body word " << i << " = 0x" << std::hex << page[6 + i] << ", expected 0x" << body[i]);
  for (size_t i = 6 + body.size(); i < 256; ++i) CHECK_MSG(page[i] == 0, "word " << i << " past the body is 0x" << std::hex << page[i]);
}

std::vector<bool> bits_of(uint64_t value, int width) {
  std::vector<bool> bits;
  for (int i = 0; i < width; ++i) bits.push_back((value >> i) & 1u);
  return bits;
}

std::vector<bool> concat(std::initializer_list<std::vector<bool>> parts) {
  std::vector<bool> bits;
  for (const auto& part : parts) bits.insert(bits.end(), part.begin(), part.end());
  return bits;
}

}  // namespace

// FORCED LITERAL

TEST(codes_forced_literal_zero_word) {
  wtu::Coder coder(0, 0);
  coder.frame(frame(0x10, 0));
  CHECK(coder.take_pages().empty());
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    const auto own = bank_pages(pages, bank);
    REQUIRE(own.size() == 1);
    // LITERAL type 3 then 64 zero mask bits, 66 bits, closed by the flush
    check_page(own[0], uint32_t(bank), 0x10, 0x10000, 66 | 0x2000, {0x3, 0x0, 0x0});
    CHECK(coder.code_stream(bank) == concat({bits_of(3, 2), bits_of(0, 64)}));
  }
  CHECK_EQ(coder.coded_bits(), uint64_t(64 * 66));
}

TEST(codes_forced_literal_when_sparse) {
  // One changed signal against the zero prior word still codes a LITERAL first
  Words words;
  for (int bank = 0; bank < 64; ++bank) words[bank] = 1ull << bank;
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, words));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    const uint64_t stream = (1ull << bank) << 2 | 3;  // low 64 bits of the 66-bit code
    const uint32_t top = uint32_t((1ull << bank) >> 62);
    check_page(bank_pages(pages, bank)[0], uint32_t(bank), 0, 0x10000, 66 | 0x2000,
               {uint32_t(stream), uint32_t(stream >> 32), top});
  }
}

TEST(codes_literal_fields_and_header) {
  // Port 1, epoch 0x5A, a 48-bit first cycle and a mask that reaches body word 2
  const uint64_t mask = 0xC123456789ABCDEFull;
  Words words;
  for (int bank = 0; bank < 64; ++bank) words[bank] = mask ^ uint64_t(bank) << 8;
  wtu::Coder coder(1, 0x5A);
  coder.frame(frame(0xABCD12345678ull, words));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    // (mask << 2 | 3) split into words, bank number lands in body word 0 bits 10..15
    const uint32_t low = 0x26AF37BFu ^ uint32_t(bank) << 10;
    check_page(bank_pages(pages, bank)[0], 0x5A40u | uint32_t(bank), 0x12345678, 0x1ABCD, 66 | 0x2000,
               {low, 0x048D159E, 0x3});
  }
}

TEST(codes_literal_all_ones_zero_fill) {
  // Bits 66..95 of the last body word must be zero
  wtu::Coder coder(0, 0);
  coder.frame(frame(5, ~0ull));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank)
    check_page(bank_pages(pages, bank)[0], uint32_t(bank), 5, 0x10000, 66 | 0x2000,
               {0xFFFFFFFF, 0xFFFFFFFF, 0x3});
}

// SPARSE

TEST(codes_sparse_one_position) {
  // SPARSE type 2, count-1 = 0, position 37 = 0x4A2 over 11 bits, placed at body bit 66
  wtu::Coder coder(0, 0);
  coder.frame(frame(100, 0));
  coder.frame(frame(101, 1ull << 37));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    check_page(bank_pages(pages, bank)[0], uint32_t(bank), 100, 0x10000, 77 | 0x2000, {0x3, 0x0, 0x1288});
    CHECK(coder.code_stream(bank) ==
          concat({bits_of(3, 2), bits_of(0, 64), bits_of(2, 2), bits_of(0, 3), bits_of(37, 6)}));
  }
  CHECK_EQ(coder.coded_bits(), uint64_t(64 * 77));
}

TEST(codes_sparse_eight_positions_ascending) {
  // Positions 63, 0, 17, 5, 42, 8, 31, 50 are listed as 0 5 8 17 31 42 50 63 with count-1 = 7
  uint64_t mask = 0;
  for (int position : {63, 0, 17, 5, 42, 8, 31, 50}) mask |= 1ull << position;
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  coder.frame(frame(1, mask));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    check_page(bank_pages(pages, bank)[0], uint32_t(bank), 0, 0x10000, 119 | 0x2000,
               {0x3, 0x0, 0xA240A078, 0x007F954F});
    auto expected = concat({bits_of(3, 2), bits_of(0, 64), bits_of(2, 2), bits_of(7, 3)});
    for (int position : {0, 5, 8, 17, 31, 42, 50, 63}) {
      const auto field = bits_of(position, 6);
      expected.insert(expected.end(), field.begin(), field.end());
    }
    CHECK(coder.code_stream(bank) == expected);
  }
}

TEST(codes_k_boundary_eight_sparse_nine_literal) {
  const uint64_t eight = 0xFF00000000000000ull;
  const uint64_t nine = 0x00000000000001FFull;
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  coder.frame(frame(1, eight));
  coder.frame(frame(2, eight ^ nine));
  const auto& stream = coder.code_stream(0);
  auto expected = concat({bits_of(3, 2), bits_of(0, 64), bits_of(2, 2), bits_of(7, 3)});
  for (int position = 56; position < 64; ++position) {
    const auto field = bits_of(position, 6);
    expected.insert(expected.end(), field.begin(), field.end());
  }
  const auto literal = concat({bits_of(3, 2), bits_of(nine, 64)});
  expected.insert(expected.end(), literal.begin(), literal.end());
  CHECK_EQ(stream.size(), expected.size());
  CHECK(stream == expected);
}

// RUNS

TEST(codes_run_16_short) {
  // 16 idle cycles: SHORT_RUN n = 15 (6 bits), then SPARSE position 1 (11 bits)
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  for (int cycle = 1; cycle <= 16; ++cycle) coder.frame(frame(cycle, 0));
  CHECK_EQ(coder.code_stream(0).size(), size_t(66));
  coder.frame(frame(17, 2));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank)
    check_page(bank_pages(pages, bank)[0], uint32_t(bank), 0, 0x10000, 83 | 0x2000, {0x3, 0x0, 0x22F0});
  CHECK(coder.code_stream(7) ==
        concat({bits_of(3, 2), bits_of(0, 64), bits_of(0, 2), bits_of(15, 4), bits_of(2, 2), bits_of(0, 3),
                bits_of(1, 6)}));
}

TEST(codes_run_17_long) {
  // 17 idle cycles: LONG_RUN n = 16 (18 bits), then SPARSE position 1
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  for (int cycle = 1; cycle <= 17; ++cycle) coder.frame(frame(cycle, 0));
  coder.frame(frame(18, 2));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank)
    check_page(bank_pages(pages, bank)[0], uint32_t(bank), 0, 0x10000, 95 | 0x2000, {0x3, 0x0, 0x02200104});
}

TEST(codes_run_1_short_and_flush_run) {
  // One idle cycle before a change is SHORT_RUN n = 0, and a run pending at a flush is emitted
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  coder.frame(frame(1, 0));
  coder.frame(frame(2, 1));
  coder.frame(frame(3, 1));
  coder.frame(frame(4, 1));
  coder.frame(frame(5, 1));
  coder.flush();
  // literal 66, SHORT_RUN(1) 6 bits 0, SPARSE pos 0 = 2 over 11 bits, SHORT_RUN(3) = 2 << 2
  const auto expected = concat({bits_of(3, 2), bits_of(0, 64), bits_of(0, 6), bits_of(2, 11), bits_of(8, 6)});
  CHECK(coder.code_stream(0) == expected);
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  // body bits 64..: 00 | 000000 | 01000000000 | 000100, so bits 73 and 86 are set
  check_page(bank_pages(pages, 0)[0], 0, 0, 0x10000, 89 | 0x2000, {0x3, 0x0, (1u << 9) | (1u << 22)});
}

TEST(codes_run_65536_emission) {
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  for (uint64_t cycle = 1; cycle <= 65535; ++cycle) coder.frame(frame(cycle, 0));
  // 65535 idle cycles are still pending
  CHECK_EQ(coder.code_stream(0).size(), size_t(66));
  coder.frame(frame(65536, 0));
  // The 65536th idle cycle emits LONG_RUN n = 65535 at once
  CHECK_EQ(coder.code_stream(0).size(), size_t(66 + 18));
  CHECK(coder.take_pages().empty());

  // Next cycle idle, then a change: SHORT_RUN(1) and SPARSE position 0
  coder.frame(frame(65537, 0));
  CHECK_EQ(coder.code_stream(0).size(), size_t(66 + 18));
  coder.frame(frame(65538, 1));
  coder.flush();
  CHECK(coder.code_stream(0) == concat({bits_of(3, 2), bits_of(0, 64), bits_of(1, 2), bits_of(0xFFFF, 16),
                                        bits_of(0, 6), bits_of(2, 11)}));
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  check_page(bank_pages(pages, 63)[0], 63, 0, 0x10000, 101 | 0x2000, {0x3, 0x0, 0x080FFFF4});
}

TEST(codes_run_65536_then_change) {
  // A change right after the run-max code has no run in front of it
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  for (uint64_t cycle = 1; cycle <= 65536; ++cycle) coder.frame(frame(cycle, 0));
  coder.frame(frame(65537, 1));
  CHECK(coder.code_stream(0) ==
        concat({bits_of(3, 2), bits_of(0, 64), bits_of(1, 2), bits_of(0xFFFF, 16), bits_of(2, 11)}));
}

TEST(codes_run_65535_then_change) {
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  for (uint64_t cycle = 1; cycle <= 65535; ++cycle) coder.frame(frame(cycle, 0));
  coder.frame(frame(65536, 1));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  // LONG_RUN n = 65534 then SPARSE position 0
  check_page(bank_pages(pages, 0)[0], 0, 0, 0x10000, 95 | 0x2000, {0x3, 0x0, 0x002FFFE4});
}

TEST(codes_run_65535_at_flush) {
  // The longest pending run, 65535 cycles, is emitted by a flush as LONG_RUN n = 65534
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  for (uint64_t cycle = 1; cycle <= 65535; ++cycle) coder.frame(frame(cycle, 0));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  check_page(bank_pages(pages, 1)[0], 1, 0, 0x10000, 84 | 0x2000, {0x3, 0x0, 0x3FFF9u << 2});
}

TEST(codes_run_twice_65536_and_flush) {
  // Two run-max codes back to back, then 5 pending idle cycles closed by a flush
  wtu::Coder coder(0, 0);
  coder.frame(frame(0, 0));
  for (uint64_t cycle = 1; cycle <= 2 * 65536 + 5; ++cycle) coder.frame(frame(cycle, 0));
  coder.flush();
  CHECK(coder.code_stream(0) == concat({bits_of(3, 2), bits_of(0, 64), bits_of(1, 2), bits_of(0xFFFF, 16),
                                        bits_of(1, 2), bits_of(0xFFFF, 16), bits_of(0, 2), bits_of(4, 4)}));
}

TEST(codes_banks_independent) {
  // Each bank codes its own change class in the same frame
  Words first{};
  Words second{};
  for (int bank = 0; bank < 64; ++bank) {
    first[bank] = 0x1111111111111111ull * uint64_t(bank & 15);
    uint64_t mask = 0;
    for (int k = 0; k < bank % 11; ++k) mask |= 1ull << (k * 5 + bank % 5);
    second[bank] = first[bank] ^ mask;
  }
  wtu::Coder coder(0, 0);
  ref::Coder reference(0, 0);
  coder.frame(frame(0, first));
  coder.frame(frame(1, second));
  reference.frame({0, first});
  reference.frame({1, second});
  for (int bank = 0; bank < 64; ++bank) {
    const uint64_t mask = first[bank] ^ second[bank];
    auto expected = concat({bits_of(3, 2), bits_of(first[bank], 64)});
    std::vector<bool> change;
    if (mask == 0) {
    } else if (__builtin_popcountll(mask) <= 8) {
      change = concat({bits_of(2, 2), bits_of(__builtin_popcountll(mask) - 1, 3)});
      for (int position = 0; position < 64; ++position)
        if ((mask >> position) & 1) {
          const auto field = bits_of(position, 6);
          change.insert(change.end(), field.begin(), field.end());
        }
    } else {
      change = concat({bits_of(3, 2), bits_of(mask, 64)});
    }
    expected.insert(expected.end(), change.begin(), change.end());
    CHECK_MSG(coder.code_stream(bank) == expected, "bank " << bank);
    CHECK_MSG(reference.code_stream(bank) == expected, "reference bank " << bank);
  }
}
