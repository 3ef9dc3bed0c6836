#include "harness.hpp"
#include "support.hpp"

using support::Activity;
using support::Script;

using support::round_trip;

TEST(round_trip_idle) {
  // Long idle stretches emit run-max codes, with gaps and flushes in between
  Script script(Activity::idle, 0, 11, 3);
  script.frames(70000).gap(10).frames(100).flush().frames(65540).gap(1ull << 33).frames(17).flush();
  round_trip(0, 0, script.events);
}

TEST(round_trip_sparse_rates) {
  // Toggle probability 2^-9, 2^-6, 2^-4 and 2^-3 per signal and cycle
  for (int rate : {9, 6, 4, 3}) {
    Script script(Activity::sparse, rate, 20 + rate, 1000);
    script.frames(2500).gap(1234).frames(1500).flush().frames(700).gap(5).frames(300).flush();
    round_trip(rate & 1, uint8_t(rate), script.events);
  }
}

TEST(round_trip_sparse_mostly_idle) {
  // At 2^-14 per signal most banks code long runs between single changes
  Script script(Activity::sparse, 14, 31, 0);
  script.frames(30000).flush().frames(20000).gap(1).frames(20000).flush();
  round_trip(1, 200, script.events);
}

TEST(round_trip_toggle) {
  Script script(Activity::toggle, 0, 12, 0xFFFFFFFF00ull);
  script.frames(400).gap(99).frames(300).flush().frames(5).flush();
  round_trip(1, 1, script.events);
}

TEST(round_trip_edge) {
  Script script(Activity::edge, 0, 13, 77);
  script.frames(5000).gap(1000).frames(2000).flush().frames(1000).gap(3).frames(10).flush();
  round_trip(0, 4, script.events);
}

TEST(round_trip_gap_after_flush_and_double_gap) {
  // A gap right after a flush rewrites the empty pages, and a second gap rewrites them again
  Script script(Activity::sparse, 5, 14, 40);
  script.frames(900).flush().gap(9).frames(600).gap(4).gap(6).frames(700).flush().gap(1).flush().frames(3).flush();
  round_trip(1, 33, script.events);
}

TEST(round_trip_two_ports_interleaved) {
  Script sparse(Activity::sparse, 4, 41, 0);
  sparse.frames(1200).gap(50).frames(800).flush();
  Script toggle(Activity::toggle, 0, 42, 1ull << 47);
  toggle.frames(500).flush().frames(100).gap(7).frames(100).flush();
  const auto first = support::code_model(0, 5, sparse.events);
  const auto second = support::code_model(1, 6, toggle.events);
  CHECK(support::check_pages_match_stimulus(first, sparse.events));
  CHECK(support::check_pages_match_stimulus(second, toggle.events));

  std::vector<wtu::Page> merged;
  for (size_t i = 0; i < std::max(first.size(), second.size()); ++i) {
    if (i < first.size()) merged.push_back(first[i]);
    if (i < second.size()) merged.push_back(second[i]);
  }
  wtu::Decoder decoder;
  support::feed(decoder, support::packets(merged, 0), 0);
  CHECK(support::check_trace(decoder.trace(0), {{5, support::expected_segments(sparse.events)}}));
  CHECK(support::check_trace(decoder.trace(1), {{6, support::expected_segments(toggle.events)}}));
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(merged.size() - 1));
}

TEST(round_trip_gap_without_lost_cycles) {
  // A link loss can lose no frame at all, so the post-gap cycle follows on directly
  Script script(Activity::sparse, 4, 15, 0);
  script.frames(700).gap(0).frames(300).flush().gap(0).frames(200).flush();
  round_trip(0, 0, script.events);
}

TEST(round_trip_gap_backwards) {
  // An emulator restarted behind a retrained link sends lower cycle numbers after the gap
  Script script(Activity::sparse, 4, 16, 100000);
  script.frames(700).gap_to(10).frames(400).flush().gap_to(5).frames(100).flush();
  round_trip(1, 0, script.events);
}
