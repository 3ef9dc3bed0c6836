#include "harness.hpp"
#include "support.hpp"

using support::Activity;
using support::Script;

namespace {

std::vector<ref::Page> bank_pages(const std::vector<wtu::Page>& pages, int bank) {
  return support::by_bank(pages)[bank];
}

// Ten changed signals always code a LITERAL (66 bits) and count k + 1 signals a SPARSE
constexpr uint64_t kLiteralMask = 0x3FF;
uint64_t sparse_mask(int count) { return ((1ull << count) - 1) << 20; }

void literals(Script& script, int count) {
  for (int i = 0; i < count; ++i) script.change(kLiteralMask);
}

// A group of a LONG_RUN(17) and a SPARSE of 8 positions: 18 + 53 = 71 bits
void long_run_sparse8(Script& script) {
  script.idle(17);
  script.change(sparse_mask(8));
}

struct Both {
  std::vector<wtu::Page> model;
  bool same;
};

Both code_and_compare(const support::Events& events) {
  const auto coded = support::code_both(0, 0, events);
  const bool same = support::check_same_pages(coded.model, coded.reference);
  return {coded.model, same && support::check_pages_match_stimulus(coded.model, events)};
}

}  // namespace

// HEADERS AND SEQUENCE

TEST(page_sequence_start_and_first_cycle) {
  // Bank 0 codes a LITERAL every cycle, so 120 fit a page (120 * 66 + 66 + 18 > 8000)
  Script script(Activity::idle, 0, 1, 1000);
  script.frames(1);
  for (int i = 0; i < 499; ++i) {
    support::Words words = script.last();
    words[0] ^= kLiteralMask << (i % 50);
    script.words(words);
  }
  script.flush();
  const auto both = code_and_compare(script.events);
  const auto pages = bank_pages(both.model, 0);
  REQUIRE(pages.size() == 5);
  for (int i = 0; i < 5; ++i) {
    const ref::Header header = ref::read_header(pages[i]);
    CHECK_EQ(header.sequence, uint16_t(i));
    CHECK_EQ(header.start, i == 0);
    CHECK_EQ(header.gap, false);
    CHECK_EQ(header.first_cycle, uint64_t(1000 + 120 * i));
    CHECK_EQ(header.used, i < 4 ? 120 * 66 : 20 * 66);
    CHECK_EQ(header.flush, i == 4);
  }

  // An idle bank has one page holding its LITERAL and LONG_RUN(499)
  const auto idle = bank_pages(both.model, 1);
  REQUIRE(idle.size() == 1);
  CHECK_EQ(ref::read_header(idle[0]).used, 66 + 18);
  CHECK_EQ(ref::read_header(idle[0]).sequence, uint16_t(0));
  CHECK(both.same);
}

TEST(page_header_after_flush) {
  // After a flush the next page starts at the last cycle + 1 with the next sequence number.
  // About 55 bits a cycle never fill a page here, so each bank has exactly two pages.
  Script script(Activity::sparse, 3, 2, 0xFFFFFFF0ull);
  script.frames(40).flush().frames(30).flush();
  const auto both = code_and_compare(script.events);
  CHECK(both.same);
  for (int bank = 0; bank < 64; ++bank) {
    const auto pages = bank_pages(both.model, bank);
    REQUIRE(pages.size() == 2);
    const ref::Header first = ref::read_header(pages[0]);
    const ref::Header next = ref::read_header(pages[1]);
    CHECK(first.start && first.flush && !first.gap);
    CHECK_EQ(first.first_cycle, 0xFFFFFFF0ull);
    CHECK(!next.start && next.flush && !next.gap);
    CHECK_EQ(next.sequence, uint16_t(1));
    // The first cycle 0x1_0000_0018 crosses 2^32
    CHECK_EQ(pages[1][1], 0x00000018u);
    CHECK_EQ(pages[1][2], 0x1u);
  }
}

TEST(page_header_port_epoch_fields) {
  Script script(Activity::sparse, 2, 3, 0x7FFF00000000ull);
  script.frames(300).flush();
  wtu::Coder model(1, 0xFE);
  ref::Coder reference(1, 0xFE);
  const auto coded = support::code_both(1, 0xFE, script.events, &model, &reference);
  CHECK(support::check_same_pages(coded.model, coded.reference));
  CHECK(support::check_same_streams(model, reference));
  for (const auto& page : coded.model) {
    const ref::Header header = ref::read_header(page);
    CHECK_EQ(header.port, 1);
    CHECK_EQ(header.epoch, 0xFE);
    CHECK_EQ(page[0] & 0x80, 0u);
    CHECK_EQ(page[2] >> 18, 0u);
    CHECK_EQ(page[3] >> 14, 0u);
    CHECK(header.first_cycle >= 0x7FFF00000000ull);
  }
}

TEST(page_sequence_wrap) {
  // One page per bank per flush, so page 65536 of a bank carries sequence 0 again without START
  wtu::Coder coder(0, 3);
  wtu::Frame frame{};
  for (uint64_t cycle = 0; cycle < 65538; ++cycle) {
    frame.cycle = cycle;
    frame.bank[0] ^= 1;
    coder.frame(frame);
    coder.flush();
    const auto pages = coder.take_pages();
    REQUIRE(pages.size() == 64);
    if (cycle < 65534 && cycle != 0 && cycle != 1) continue;
    for (const auto& page : pages) {
      const ref::Header header = ref::read_header(page);
      CHECK_EQ(header.sequence, uint16_t(cycle));
      CHECK_EQ(header.start, cycle == 0);
      CHECK_EQ(header.first_cycle, cycle);
      CHECK_EQ(header.epoch, 3);
      CHECK(header.flush);
    }
    if (cycle == 65536) CHECK_EQ(ref::read_header(pages[0]).sequence, uint16_t(0));
  }
}

// PAGE BOUNDARIES

TEST(boundary_group_fits_exactly) {
  // 118 LITERALs (7788), LONG_RUN + SPARSE8 (71), SPARSE8 (53), SPARSE2 (17): used 7929.
  // Then SHORT_RUN(3) + SPARSE7 (53): 7929 + 53 + 18 = 8000 fits, used 7982. The next
  // SPARSE1 needs 7982 + 11 + 18 > 8000 and opens page 1.
  Script script(Activity::idle, 0, 4, 500);
  script.frames(1);
  literals(script, 117);
  long_run_sparse8(script);
  script.change(sparse_mask(8)).change(sparse_mask(2));
  script.idle(3).change(sparse_mask(7));
  const uint64_t last_in_page = script.next_cycle() - 1;
  script.change(sparse_mask(1)).flush();

  const auto both = code_and_compare(script.events);
  CHECK(both.same);
  for (int bank : {0, 31, 63}) {
    const auto pages = bank_pages(both.model, bank);
    REQUIRE(pages.size() == 2);
    const ref::Header first = ref::read_header(pages[0]);
    const ref::Header second = ref::read_header(pages[1]);
    CHECK_EQ(first.used, 7982);
    CHECK(!first.flush);
    CHECK_EQ(second.first_cycle, last_in_page + 1);
    CHECK_EQ(second.used, 11);
    CHECK(second.flush);
    CHECK(!second.start);
    // 7982 bits end in body word 249 (bits 7968..7999, page word 255), bits 14..31 zero
    CHECK_EQ(pages[0][255] >> 14, 0u);
  }
}

TEST(boundary_group_one_bit_over) {
  // 118 LITERALs (7788), 2 x (LONG_RUN + SPARSE8) (142): used 7930. SHORT_RUN(3) +
  // SPARSE7 (53) needs 8001 > 8000, so page 0 closes at 7930 and page 1 opens with the
  // group, its first cycle three cycles before the change.
  Script script(Activity::idle, 0, 5, 0);
  script.frames(1);
  literals(script, 117);
  for (int i = 0; i < 2; ++i) long_run_sparse8(script);
  const uint64_t run_start = script.next_cycle();
  script.idle(3).change(sparse_mask(7)).flush();

  const auto both = code_and_compare(script.events);
  CHECK(both.same);
  for (int bank : {0, 40}) {
    const auto pages = bank_pages(both.model, bank);
    REQUIRE(pages.size() == 2);
    const ref::Header first = ref::read_header(pages[0]);
    const ref::Header second = ref::read_header(pages[1]);
    CHECK_EQ(first.used, 7930);
    CHECK(!first.flush);
    CHECK_EQ(second.first_cycle, run_start);
    CHECK_EQ(second.used, 53);
    CHECK_EQ(second.sequence, uint16_t(1));
    // SHORT_RUN n = 2 then SPARSE count-1 = 6 at positions 20..26
    uint64_t body = 0 | 2u << 2;
    body |= uint64_t(2 | 6 << 2) << 6;
    for (int i = 0; i < 7; ++i) body |= uint64_t(20 + i) << (11 + 6 * i);
    CHECK_EQ(pages[1][6], uint32_t(body));
    CHECK_EQ(pages[1][7], uint32_t(body >> 32));
  }
}

TEST(boundary_run_max_fits_exactly) {
  // 120 LITERALs (7920) and four SPARSE1 (44): used 7964, so the run-max code fits with
  // 7964 + 18 + 18 = 8000. The next change opens page 1.
  Script script(Activity::idle, 0, 6, 0);
  script.frames(1);
  literals(script, 119);
  for (int i = 0; i < 4; ++i) script.change(sparse_mask(1));
  script.idle(65536);
  const uint64_t change = script.next_cycle();
  script.change(sparse_mask(1)).flush();

  const auto both = code_and_compare(script.events);
  CHECK(both.same);
  const auto pages = bank_pages(both.model, 9);
  REQUIRE(pages.size() == 2);
  CHECK_EQ(ref::read_header(pages[0]).used, 7982);
  CHECK_EQ(ref::read_header(pages[1]).first_cycle, change);
  CHECK_EQ(ref::read_header(pages[1]).used, 11);
}

TEST(boundary_run_max_opens_page) {
  // At used 7982 the run-max code does not fit: page 1 starts 65535 cycles before the
  // cycle that completes the run and holds only LONG_RUN(65536)
  Script script(Activity::idle, 0, 7, 0);
  script.frames(1);
  literals(script, 117);
  long_run_sparse8(script);
  script.change(sparse_mask(8)).change(sparse_mask(2));
  script.idle(3).change(sparse_mask(7));
  const uint64_t run_start = script.next_cycle();
  script.idle(65536).flush();

  const auto both = code_and_compare(script.events);
  CHECK(both.same);
  const auto pages = bank_pages(both.model, 62);
  REQUIRE(pages.size() == 2);
  CHECK_EQ(ref::read_header(pages[0]).used, 7982);
  CHECK(!ref::read_header(pages[0]).flush);
  const ref::Header second = ref::read_header(pages[1]);
  CHECK_EQ(second.first_cycle, run_start);
  CHECK_EQ(second.used, 18);
  CHECK(second.flush);
  CHECK_EQ(pages[1][6], 0x3FFFDu);
}

TEST(boundary_closing_run_fills_body) {
  // At used 7982 a pending run of 65535 cycles still fits when a gap or a flush closes the
  // page: LONG_RUN n = 65534 takes bits 7982..7999 and used becomes 8000
  for (bool gap : {true, false}) {
    Script script(Activity::idle, 0, 8, 1ull << 40);
    script.frames(1);
    literals(script, 117);
    long_run_sparse8(script);
    script.change(sparse_mask(8)).change(sparse_mask(2));
    script.idle(3).change(sparse_mask(7));
    script.idle(65535);
    if (gap) script.gap(2).frames(5);
    script.flush();

    const auto both = code_and_compare(script.events);
    CHECK(both.same);
    const auto pages = bank_pages(both.model, 17);
    REQUIRE(pages.size() == (gap ? 2u : 1u));
    const ref::Header header = ref::read_header(pages[0]);
    CHECK_EQ(header.used, 8000);
    CHECK_EQ(header.flush, !gap);
    CHECK_EQ(pages[0][255] >> 14, 0x3FFF9u);
    support::round_trip(0, 0, script.events);
  }
}

TEST(page_cycle_48_bit_top) {
  // Cycles run up to 2^48 - 2 and the flush opens a page at 2^48 - 1
  Script script(Activity::sparse, 3, 9, 0xFFFFFFFFFF00ull);
  script.frames(100).gap(50).frames(105).flush();
  support::round_trip(1, 0x80, script.events);
  wtu::Coder coder(1, 0x80);
  for (const auto& event : script.events) {
    if (event.kind == support::Event::kFrame)
      coder.frame(support::model_frame(event.frame));
    else if (event.kind == support::Event::kGap)
      coder.gap(event.next_cycle);
    else
      coder.flush();
  }
  coder.frame(support::model_frame({0xFFFFFFFFFFFFull, script.last()}));
  coder.flush();
  const auto pages = coder.take_pages();
  const auto last = bank_pages(pages, 0).back();
  CHECK_EQ(last[1], 0xFFFFFFFFu);
  CHECK_EQ(last[2] & 0xFFFF, 0xFFFFu);
  CHECK_EQ(ref::read_header(last).used, 6);
}

TEST(boundary_long_fill_compare) {
  // Many pages of mixed groups, compared with the reference coder page for page
  for (int rate : {1, 2, 3, 4}) {
    Script script(Activity::sparse, rate, 100 + rate, 1);
    script.frames(3000).flush();
    const auto both = code_and_compare(script.events);
    CHECK_MSG(both.same, "rate " << rate);
    for (const auto& page : both.model) {
      const ref::Header header = ref::read_header(page);
      CHECK(header.used <= 7982 || (header.flush && header.used <= 8000));
    }
  }
}
