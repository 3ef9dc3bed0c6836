#include "harness.hpp"
#include "support.hpp"

using support::Activity;
using support::Script;

namespace {

wtu::Frame frame(uint64_t cycle, uint64_t value) {
  wtu::Frame result;
  result.cycle = cycle;
  result.bank.fill(value);
  return result;
}

std::vector<ref::Page> bank_pages(const std::vector<wtu::Page>& pages, int bank) {
  return support::by_bank(pages)[bank];
}

void check_header(const ref::Page& page, uint16_t sequence, uint64_t first, bool start, bool gap, int used,
                  bool flush) {
  const ref::Header header = ref::read_header(page);
  CHECK_EQ(header.sequence, sequence);
  CHECK_EQ(header.first_cycle, first);
  CHECK_EQ(header.start, start);
  CHECK_EQ(header.gap, gap);
  CHECK_EQ(header.used, used);
  CHECK_EQ(header.flush, flush);
}

// Zero word at cycle 0, idle cycles 1..4
void zero_then_idle(wtu::Coder& coder) {
  for (uint64_t cycle = 0; cycle <= 4; ++cycle) coder.frame(frame(cycle, 0));
}

}  // namespace

// GAP PASS

TEST(gap_closes_page_with_codes_and_run) {
  wtu::Coder coder(0, 0);
  zero_then_idle(coder);
  coder.gap(50);
  const auto closed = coder.take_pages();
  REQUIRE(closed.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    const auto pages = bank_pages(closed, bank);
    REQUIRE(pages.size() == 1);
    // LITERAL(0) then SHORT_RUN n = 3 (bits 68 and 69), closed plain by the gap
    check_header(pages[0], 0, 0, true, false, 72, false);
    CHECK_EQ(pages[0][8], 0x30u);
  }

  // The post-gap frame equals the last word before the gap, so it is idle, not a LITERAL
  coder.frame(frame(50, 0));
  coder.frame(frame(51, 1ull << 9));
  coder.flush();
  const auto after = coder.take_pages();
  REQUIRE(after.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    const auto pages = bank_pages(after, bank);
    REQUIRE(pages.size() == 1);
    CHECK_EQ(pages[0][0], uint32_t(bank) | 1u << 16);
    CHECK_EQ(pages[0][1], 50u);
    CHECK_EQ(pages[0][2], 0x20000u);
    CHECK_EQ(pages[0][3], 17u | 0x2000u);
    // SHORT_RUN(1) is six zero bits, then SPARSE position 9 = (2 | 9 << 5) << 6
    CHECK_EQ(pages[0][6], 0x4880u);
    CHECK_EQ(pages[0][7], 0u);
  }
}

TEST(gap_prior_word_kept) {
  // The post-gap frame is coded against the last word before the gap
  const uint64_t before = 0x0123456789ABCDEFull;
  wtu::Coder coder(1, 9);
  coder.frame(frame(10, before));
  coder.gap(1000);
  coder.frame(frame(1000, before ^ (1ull << 63)));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 128);
  for (int bank = 0; bank < 64; ++bank) {
    const auto own = bank_pages(pages, bank);
    REQUIRE(own.size() == 2);
    check_header(own[0], 0, 10, true, false, 66, false);
    check_header(own[1], 1, 1000, false, true, 11, true);
    // SPARSE position 63: 2 | 0 << 2 | 63 << 5
    CHECK_EQ(own[1][6], 2u | 63u << 5);
  }
}

TEST(gap_run_only_page) {
  // A page with no codes but a pending run is closed by the gap after the run is emitted
  wtu::Coder coder(0, 0);
  zero_then_idle(coder);
  coder.flush();
  CHECK_EQ(coder.take_pages().size(), size_t(64));
  for (uint64_t cycle = 5; cycle <= 7; ++cycle) coder.frame(frame(cycle, 0));
  coder.gap(50);
  const auto closed = coder.take_pages();
  REQUIRE(closed.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    const auto pages = bank_pages(closed, bank);
    REQUIRE(pages.size() == 1);
    check_header(pages[0], 1, 5, false, false, 6, false);
    CHECK_EQ(pages[0][6], 8u);  // SHORT_RUN n = 2
  }
  coder.frame(frame(50, 0));
  coder.flush();
  const auto after = coder.take_pages();
  REQUIRE(after.size() == 64);
  check_header(bank_pages(after, 33)[0], 2, 50, false, true, 6, true);
  CHECK_EQ(bank_pages(after, 33)[0][6], 0u);
}

TEST(gap_empty_page_rewritten) {
  // After a flush the open pages are empty with no run, so a gap closes nothing
  wtu::Coder coder(0, 0);
  zero_then_idle(coder);
  coder.flush();
  CHECK_EQ(coder.take_pages().size(), size_t(64));
  coder.gap(50);
  CHECK(coder.take_pages().empty());
  coder.frame(frame(50, 0));
  coder.frame(frame(51, 1ull << 9));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank) {
    check_header(bank_pages(pages, bank)[0], 1, 50, false, true, 17, true);
    CHECK_EQ(bank_pages(pages, bank)[0][6], 0x4880u);
  }
}

TEST(gap_twice_rewrites_header) {
  // The second gap finds the page opened by the first one empty and only moves its first cycle
  wtu::Coder coder(0, 0);
  zero_then_idle(coder);
  coder.gap(50);
  CHECK_EQ(coder.take_pages().size(), size_t(64));
  coder.gap(80);
  CHECK(coder.take_pages().empty());
  coder.frame(frame(80, 0));
  coder.frame(frame(81, 1ull << 9));
  coder.flush();
  const auto pages = coder.take_pages();
  REQUIRE(pages.size() == 64);
  for (int bank = 0; bank < 64; ++bank) check_header(bank_pages(pages, bank)[0], 1, 80, false, true, 17, true);
}

TEST(gap_mid_page_random_compare) {
  // Gaps at many points of partly filled pages, compared with the reference coder
  for (int rate : {1, 3, 6}) {
    Script script(Activity::sparse, rate, 200 + rate, 77);
    ref::Random random(rate);
    for (int block = 0; block < 12; ++block) {
      script.frames(1 + int(random.below(400)));
      if (block % 4 == 3)
        script.flush();
      else
        script.gap(1 + random.below(1000000));
    }
    script.frames(10).flush();
    const auto coded = support::code_both(0, 1, script.events);
    CHECK_MSG(support::check_same_pages(coded.model, coded.reference), "rate " << rate);
    CHECK(support::check_pages_match_stimulus(coded.model, script.events));
  }
}

// FLUSH PASS

TEST(flush_closes_codes_and_runs) {
  // Bank 0 toggles every signal every cycle, bank 1 stays idle after its first LITERAL
  wtu::Coder coder(0, 0);
  wtu::Frame next{};
  for (uint64_t cycle = 0; cycle < 10; ++cycle) {
    next.cycle = cycle;
    coder.frame(next);
    next.bank[0] = ~next.bank[0];
  }
  coder.flush();
  const auto first = coder.take_pages();
  REQUIRE(first.size() == 64);
  check_header(bank_pages(first, 0)[0], 0, 0, true, false, 10 * 66, true);
  check_header(bank_pages(first, 1)[0], 0, 0, true, false, 66 + 6, true);
  CHECK_EQ(bank_pages(first, 1)[0][8], 0x80u);  // SHORT_RUN n = 8 from bit 66

  for (uint64_t cycle = 10; cycle < 13; ++cycle) {
    next.cycle = cycle;
    coder.frame(next);
    next.bank[0] = ~next.bank[0];
  }
  coder.flush();
  const auto second = coder.take_pages();
  REQUIRE(second.size() == 64);
  check_header(bank_pages(second, 0)[0], 1, 10, false, false, 3 * 66, true);
  check_header(bank_pages(second, 1)[0], 1, 10, false, false, 6, true);
  CHECK_EQ(bank_pages(second, 1)[0][6], 2u << 2);  // SHORT_RUN n = 2
  // LITERAL of all ones
  CHECK_EQ(bank_pages(second, 0)[0][6], 0xFFFFFFFFu);
}

TEST(flush_leaves_empty_banks) {
  wtu::Coder coder(0, 0);
  coder.flush();
  CHECK(coder.take_pages().empty());
  coder.frame(frame(0, 5));
  coder.flush();
  CHECK_EQ(coder.take_pages().size(), size_t(64));
  coder.flush();
  CHECK(coder.take_pages().empty());
  coder.gap(20);
  CHECK(coder.take_pages().empty());
  coder.flush();
  CHECK(coder.take_pages().empty());
  CHECK_EQ(coder.coded_bits(), uint64_t(64 * 66));
}

TEST(flush_next_page_first_cycle) {
  // The page after a flush starts at the last coded cycle + 1 even when the next group has a run
  wtu::Coder coder(0, 0);
  zero_then_idle(coder);
  coder.flush();
  const auto first = coder.take_pages();
  REQUIRE(first.size() == 64);
  check_header(bank_pages(first, 5)[0], 0, 0, true, false, 72, true);
  for (uint64_t cycle = 5; cycle <= 8; ++cycle) coder.frame(frame(cycle, 0));
  coder.frame(frame(9, 1ull << 40));
  coder.flush();
  const auto second = coder.take_pages();
  REQUIRE(second.size() == 64);
  check_header(bank_pages(second, 5)[0], 1, 5, false, false, 6 + 11, true);
}

TEST(flush_random_compare) {
  for (int rate : {2, 5, 9}) {
    Script script(Activity::sparse, rate, 300 + rate, 1ull << 40);
    ref::Random random(rate + 50);
    for (int block = 0; block < 20; ++block) script.frames(int(random.below(300))).flush();
    const auto coded = support::code_both(1, 2, script.events);
    CHECK_MSG(support::check_same_pages(coded.model, coded.reference), "rate " << rate);
    CHECK(support::check_pages_match_stimulus(coded.model, script.events));
    for (const auto& page : coded.model) CHECK(ref::read_header(page).used > 0);
  }
}
