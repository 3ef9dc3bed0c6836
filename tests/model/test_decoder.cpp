#include <algorithm>

#include "harness.hpp"
#include "support.hpp"

using support::Activity;
using support::Expected;
using support::Script;

namespace {

struct Stream {
  support::Events events;
  std::vector<wtu::Page> pages;
  std::vector<std::vector<uint32_t>> packets;  // numbered 0, 1, ... in page order
};

Stream make_stream(int port, uint8_t epoch, uint64_t seed, uint32_t first_number = 0) {
  Stream stream;
  Script script(Activity::sparse, 4, seed, 5000);
  script.frames(1500).gap(300).frames(600).flush();
  stream.events = script.events;
  stream.pages = support::code_model(port, epoch, stream.events);
  for (size_t i = 0; i < stream.pages.size(); ++i)
    stream.packets.push_back(wtu::page_packet(first_number + uint32_t(i), stream.pages[i]));
  return stream;
}

std::vector<uint32_t> join(const std::vector<std::vector<uint32_t>>& packets, size_t begin = 0,
                           size_t end = size_t(-1)) {
  std::vector<uint32_t> words;
  for (size_t i = begin; i < std::min(end, packets.size()); ++i)
    words.insert(words.end(), packets[i].begin(), packets[i].end());
  return words;
}

void append(std::vector<uint32_t>& words, const std::vector<uint32_t>& more) {
  words.insert(words.end(), more.begin(), more.end());
}

// A packet whose words after the header hold no sync byte, so a resync cannot lock onto a
// false header inside it; picked from the middle of the stream
size_t clean_packet(const Stream& stream) {
  for (size_t i = stream.packets.size() / 2; i < stream.packets.size(); ++i) {
    bool clean = true;
    for (size_t k = 1; k < stream.packets[i].size(); ++k) clean &= (stream.packets[i][k] >> 24) != 0xA5;
    if (clean) return i;
  }
  throw std::runtime_error("no packet without a false sync word");
}

std::vector<wtu::Segment> full(const Stream& stream) { return support::expected_segments(stream.events); }

// The trace stops where the bank of a missing page loses coverage
std::vector<wtu::Segment> without(const Stream& stream, size_t missing) {
  return support::cut(full(stream), ref::read_header(stream.pages[missing]).first_cycle);
}

}  // namespace

TEST(decoder_clean_stream_stats) {
  const Stream stream = make_stream(0, 0, 1);
  wtu::Decoder decoder;
  support::feed(decoder, join(stream.packets));
  CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  const auto stats = decoder.stats();
  CHECK_EQ(stats.packets, uint64_t(stream.pages.size()));
  CHECK_EQ(stats.pages, uint64_t(stream.pages.size()));
  CHECK_EQ(stats.duplicates, 0u);
  CHECK_EQ(stats.truncated, 0u);
  CHECK_EQ(stats.crc_errors, 0u);
  CHECK_EQ(stats.events, 0u);
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(stream.pages.size() - 1));
  CHECK(decoder.trace(1).empty());
}

TEST(decoder_any_chunking) {
  const Stream stream = make_stream(1, 3, 2);
  const auto words = join(stream.packets);
  for (size_t chunk : {size_t(1), size_t(3), size_t(7), size_t(256), size_t(0)}) {
    wtu::Decoder decoder;
    support::feed(decoder, words, chunk);
    CHECK_MSG(support::check_trace(decoder.trace(1), {{3, full(stream)}}), "chunk " << chunk);
  }
}

TEST(decoder_truncated_then_good) {
  const Stream stream = make_stream(0, 0, 3);
  const size_t bad = clean_packet(stream);
  for (size_t keep : {size_t(1), size_t(2), size_t(6), stream.packets[bad].size() - 1}) {
    // The bad packet loses its tail and the next packets follow at once
    std::vector<uint32_t> words = join(stream.packets, 0, bad);
    append(words, std::vector<uint32_t>(stream.packets[bad].begin(), stream.packets[bad].begin() + keep));
    append(words, join(stream.packets, bad + 1));
    wtu::Decoder decoder;
    support::feed(decoder, words, 5);
    CHECK_MSG(support::check_trace(decoder.trace(0), {{0, without(stream, bad)}}), "kept " << keep << " words");
    auto stats = decoder.stats();
    CHECK_MSG(stats.truncated + stats.crc_errors >= 1, "kept " << keep << " words");
    CHECK_EQ(stats.pages, uint64_t(stream.pages.size() - 1));
    CHECK_EQ(decoder.last_in_order_packet(), uint32_t(bad - 1));

    // The board resends from the oldest packet not acknowledged
    support::feed(decoder, join(stream.packets, bad), 11);
    CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
    stats = decoder.stats();
    CHECK_EQ(stats.duplicates, uint64_t(stream.pages.size() - 1 - bad));
    CHECK_EQ(decoder.last_in_order_packet(), uint32_t(stream.pages.size() - 1));
  }
}

TEST(decoder_garbage_between_packets) {
  // Words with no sync byte between packets are passed over
  const Stream stream = make_stream(0, 0, 4);
  std::vector<uint32_t> words;
  for (size_t i = 0; i < stream.packets.size(); ++i) {
    if (i % 5 == 2)
      for (uint32_t k = 0; k < i % 4; ++k) words.push_back(0x12345678u + k);
    append(words, stream.packets[i]);
  }
  wtu::Decoder decoder;
  support::feed(decoder, words, 17);
  CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  CHECK_EQ(decoder.stats().pages, uint64_t(stream.pages.size()));
}

TEST(decoder_crc_error) {
  const Stream stream = make_stream(0, 0, 5);
  const size_t bad = clean_packet(stream);
  for (size_t word : {size_t(1), size_t(2), size_t(6), stream.packets[bad].size() - 1}) {
    std::vector<std::vector<uint32_t>> packets = stream.packets;
    packets[bad][word] ^= 1u;
    wtu::Decoder decoder;
    support::feed(decoder, join(packets), 0);
    CHECK_MSG(support::check_trace(decoder.trace(0), {{0, without(stream, bad)}}), "word " << word);
    const auto stats = decoder.stats();
    CHECK_MSG(stats.crc_errors + stats.truncated >= 1, "word " << word);
    CHECK_EQ(stats.pages, uint64_t(stream.pages.size() - 1));
    CHECK_EQ(decoder.last_in_order_packet(), uint32_t(bad - 1));

    support::feed(decoder, join(stream.packets, bad), 0);
    CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  }
}

TEST(decoder_duplicates_after_resend) {
  const Stream stream = make_stream(1, 7, 6);
  const size_t resend = stream.packets.size() / 3;
  wtu::Decoder decoder;
  support::feed(decoder, join(stream.packets), 0);
  support::feed(decoder, join(stream.packets, resend), 0);
  CHECK(support::check_trace(decoder.trace(1), {{7, full(stream)}}));
  CHECK_EQ(decoder.stats().duplicates, uint64_t(stream.packets.size() - resend));
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(stream.packets.size() - 1));
  // Pages counts either the accepted pages or every page packet
  const uint64_t pages = decoder.stats().pages;
  CHECK(pages == stream.pages.size() || pages == 2 * stream.pages.size() - resend);
}

TEST(decoder_banks_interleaved) {
  // Every bank's pages stay in sequence order but the banks are mixed differently. Packet
  // numbers follow the order of sending.
  const Stream stream = make_stream(0, 0, 7);
  const auto banks = support::by_bank(stream.pages);

  std::vector<wtu::Page> reversed_round_robin;
  for (size_t round = 0;; ++round) {
    bool any = false;
    for (int bank = 63; bank >= 0; --bank)
      if (round < banks[bank].size()) {
        reversed_round_robin.push_back(banks[bank][round]);
        any = true;
      }
    if (!any) break;
  }
  std::vector<wtu::Page> bank_after_bank;
  for (int bank = 63; bank >= 0; --bank) bank_after_bank.insert(bank_after_bank.end(), banks[bank].begin(), banks[bank].end());

  for (const auto* order : {&reversed_round_robin, &bank_after_bank}) {
    wtu::Decoder decoder;
    support::feed(decoder, support::packets(*order, 0), 0);
    CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
    CHECK_EQ(decoder.stats().pages, uint64_t(order->size()));
  }

  // Half-way through bank after bank, banks 63..32 are complete and no cycle is covered by all
  wtu::Decoder partial;
  support::feed(partial, support::packets(std::vector<wtu::Page>(bank_after_bank.begin(), bank_after_bank.begin() + bank_after_bank.size() / 2), 0), 0);
  const auto trace = partial.trace(0);
  size_t cycles = 0;
  for (const auto& epoch : trace)
    for (const auto& segment : epoch.segments) cycles += segment.words.size();
  CHECK_EQ(cycles, size_t(0));
}

TEST(decoder_bank_pages_out_of_order) {
  const Stream stream = make_stream(0, 0, 8);
  std::vector<wtu::Page> shuffled = stream.pages;
  ref::Random random(99);
  for (size_t i = shuffled.size() - 1; i > 0; --i) std::swap(shuffled[i], shuffled[random.below(i + 1)]);
  wtu::Decoder decoder;
  support::feed(decoder, support::packets(shuffled, 0), 0);
  CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  CHECK_EQ(decoder.stats().duplicates, 0u);

  // Fully reversed order
  std::vector<wtu::Page> reversed(stream.pages.rbegin(), stream.pages.rend());
  wtu::Decoder backwards;
  support::feed(backwards, support::packets(reversed, 0), 0);
  CHECK(support::check_trace(backwards.trace(0), {{0, full(stream)}}));
}

TEST(decoder_epoch_change_restarts_port) {
  const Stream old_epoch = make_stream(0, 7, 9);
  const Stream new_epoch = make_stream(0, 8, 10, uint32_t(old_epoch.packets.size()));
  wtu::Decoder decoder;
  support::feed(decoder, join(old_epoch.packets), 0);
  support::feed(decoder, join(new_epoch.packets), 0);
  CHECK(support::check_trace(decoder.trace(0), {{7, full(old_epoch)}, {8, full(new_epoch)}}));
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(old_epoch.packets.size() + new_epoch.packets.size() - 1));
  CHECK_EQ(decoder.stats().duplicates, 0u);
}

TEST(decoder_epoch_change_after_lost_pages) {
  // A core reset loses the pages not yet written to the ring, here the last flush of epoch 7
  Stream old_epoch = make_stream(0, 7, 11);
  const size_t kept = old_epoch.packets.size() - 64;
  uint64_t limit = ~0ull;
  for (size_t i = kept; i < old_epoch.pages.size(); ++i)
    limit = std::min(limit, ref::read_header(old_epoch.pages[i]).first_cycle);
  const Stream new_epoch = make_stream(0, 8, 12, uint32_t(kept));
  wtu::Decoder decoder;
  support::feed(decoder, join(old_epoch.packets, 0, kept), 0);
  support::feed(decoder, join(new_epoch.packets), 0);
  CHECK(support::check_trace(decoder.trace(0), {{7, support::cut(full(old_epoch), limit)}, {8, full(new_epoch)}}));
}

TEST(decoder_epoch_wrap_order) {
  // The epoch counter wraps, so 255 is older than 0
  const Stream old_epoch = make_stream(1, 255, 13);
  const Stream new_epoch = make_stream(1, 0, 14, uint32_t(old_epoch.packets.size()));
  wtu::Decoder decoder;
  support::feed(decoder, join(old_epoch.packets), 0);
  support::feed(decoder, join(new_epoch.packets), 0);
  CHECK(support::check_trace(decoder.trace(1), {{255, full(old_epoch)}, {0, full(new_epoch)}}));
}

TEST(decoder_resend_across_epoch_change) {
  // Epoch 7 pages are resent after epoch 8 pages arrived (a bridge reset after a core
  // reset). They are duplicates and restart nothing.
  const Stream old_epoch = make_stream(0, 7, 15);
  const Stream new_epoch = make_stream(0, 8, 16, uint32_t(old_epoch.packets.size()));
  const size_t half = new_epoch.packets.size() / 2;
  const size_t resend = old_epoch.packets.size() - 10;
  wtu::Decoder decoder;
  support::feed(decoder, join(old_epoch.packets), 0);
  support::feed(decoder, join(new_epoch.packets, 0, half), 0);
  support::feed(decoder, join(old_epoch.packets, resend), 0);
  support::feed(decoder, join(new_epoch.packets), 0);
  CHECK(support::check_trace(decoder.trace(0), {{7, full(old_epoch)}, {8, full(new_epoch)}}));
  CHECK_EQ(decoder.stats().duplicates, uint64_t(10 + half));
}

TEST(decoder_events_ignored_for_traces) {
  const Stream stream = make_stream(0, 0, 17);
  std::vector<uint32_t> words;
  uint64_t events = 0;
  for (size_t i = 0; i < stream.packets.size(); ++i) {
    if (i % 7 == 0) {
      append(words, wtu::event_packet(3, {0 | 1u << 8 | 3u << 16, uint32_t(i), 0x1234u}));
      ++events;
    }
    if (i % 11 == 5) {
      append(words, wtu::event_packet(4, {1, 0xABCDu, 0}));
      ++events;
    }
    if (i % 13 == 1) append(words, wtu::event_packet(2, {0x003, 0x0102u}));
    append(words, stream.packets[i]);
  }
  wtu::Decoder decoder;
  support::feed(decoder, words, 9);
  CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  CHECK(decoder.trace(1).empty());
  const auto stats = decoder.stats();
  CHECK_EQ(stats.events, events);
  CHECK_EQ(stats.pages, uint64_t(stream.pages.size()));
  CHECK_EQ(stats.crc_errors + stats.truncated, 0u);
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(stream.packets.size() - 1));
}

TEST(decoder_last_in_order_packet) {
  const Stream stream = make_stream(0, 0, 18);
  REQUIRE(stream.packets.size() > 20);
  wtu::Decoder decoder;
  support::feed(decoder, join(stream.packets, 0, 10), 0);
  CHECK_EQ(decoder.last_in_order_packet(), 9u);
  // Packet 10 is lost on the way
  support::feed(decoder, join(stream.packets, 11, 13), 0);
  CHECK_EQ(decoder.last_in_order_packet(), 9u);
  // Resend from 10
  support::feed(decoder, join(stream.packets, 10, 11), 0);
  const uint32_t after = decoder.last_in_order_packet();
  CHECK(after == 10u || after == 12u);
  support::feed(decoder, join(stream.packets, 11), 0);
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(stream.packets.size() - 1));
  CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  CHECK_EQ(decoder.stats().duplicates, 2u);
}

TEST(decoder_two_ports_and_gap_segments) {
  const Stream port0 = make_stream(0, 1, 19);
  const Stream port1 = make_stream(1, 1, 20);
  std::vector<wtu::Page> merged;
  for (size_t i = 0; i < std::max(port0.pages.size(), port1.pages.size()); ++i) {
    if (i < port1.pages.size()) merged.push_back(port1.pages[i]);
    if (i < port0.pages.size()) merged.push_back(port0.pages[i]);
  }
  wtu::Decoder decoder;
  support::feed(decoder, support::packets(merged, 0), 64);
  CHECK(support::check_trace(decoder.trace(0), {{1, full(port0)}}));
  CHECK(support::check_trace(decoder.trace(1), {{1, full(port1)}}));
  // One gap in each stream gives two segments, the second after a gap
  const auto trace = decoder.trace(0);
  REQUIRE(trace.size() == 1 && trace[0].segments.size() == 2);
  CHECK(!trace[0].segments[0].after_gap);
  CHECK(trace[0].segments[1].after_gap);
  CHECK_EQ(trace[0].segments[1].first_cycle, uint64_t(5000 + 1500 + 300));
}

TEST(decoder_sequence_wrap_synthetic) {
  // Bank 0 has one page per cycle for 65541 cycles, so its sequence wraps after page 65535.
  // The other banks cover the same cycles in one page each. Pages 65535..65537 of bank 0
  // arrive as 65536, 65537, 65535.
  constexpr uint64_t kCycles = 65541;
  std::vector<wtu::Page> pages;
  for (int bank = 1; bank < 64; ++bank) {
    ref::Header header;
    header.bank = bank;
    header.start = true;
    header.flush = true;
    ref::Bits body = ref::literal_code(uint64_t(bank) * 0x0101010101010101ull);
    ref::put_run(body, 65536);
    ref::put_run(body, 4);
    pages.push_back(ref::make_page(header, body));
  }
  std::vector<wtu::Page> bank0;
  uint64_t word = 0x5555;
  std::vector<uint64_t> words;
  for (uint64_t cycle = 0; cycle < kCycles; ++cycle) {
    ref::Header header;
    header.sequence = uint16_t(cycle);
    header.first_cycle = cycle;
    header.start = cycle == 0;
    header.flush = true;
    const uint64_t mask = cycle == 0 ? word : 1ull << (cycle % 64);
    word = cycle == 0 ? word : word ^ mask;
    words.push_back(word);
    bank0.push_back(ref::make_page(header, cycle == 0 ? ref::literal_code(mask) : ref::change_code(mask)));
  }
  std::rotate(bank0.begin() + 65535, bank0.begin() + 65536, bank0.begin() + 65538);
  pages.insert(pages.end(), bank0.begin(), bank0.end());

  wtu::Segment segment;
  segment.first_cycle = 0;
  segment.after_gap = false;
  for (uint64_t cycle = 0; cycle < kCycles; ++cycle) {
    std::array<uint64_t, 64> all;
    for (int bank = 0; bank < 64; ++bank) all[bank] = bank ? uint64_t(bank) * 0x0101010101010101ull : words[cycle];
    segment.words.push_back(all);
  }
  wtu::Decoder decoder;
  support::feed(decoder, support::packets(pages, 0), 0);
  CHECK(support::check_trace(decoder.trace(0), {{0, {segment}}}));
  CHECK_EQ(decoder.stats().duplicates, 0u);
  CHECK_EQ(decoder.stats().pages, uint64_t(pages.size()));
}

TEST(decoder_bridge_reset_resend) {
  // A bridge reset cuts packet k; the drain restarts at the oldest packet not acknowledged
  // (k - 3 here), so k - 3 .. k - 1 come twice and k arrives whole only once
  const Stream stream = make_stream(1, 2, 21);
  const size_t bad = clean_packet(stream);
  for (size_t keep : {size_t(1), size_t(5), stream.packets[bad].size() / 2}) {
    std::vector<uint32_t> words = join(stream.packets, 0, bad);
    append(words, std::vector<uint32_t>(stream.packets[bad].begin(), stream.packets[bad].begin() + keep));
    append(words, join(stream.packets, bad - 3));
    wtu::Decoder decoder;
    support::feed(decoder, words, 13);
    CHECK_MSG(support::check_trace(decoder.trace(1), {{2, full(stream)}}), "kept " << keep << " words");
    CHECK_EQ(decoder.stats().duplicates, 3u);
    CHECK_EQ(decoder.last_in_order_packet(), uint32_t(stream.packets.size() - 1));
  }
}

TEST(decoder_duplicates_while_held) {
  // Duplicates of pages that wait for an earlier page of their bank are dropped too
  const Stream stream = make_stream(0, 0, 22);
  std::vector<wtu::Page> order(stream.pages.rbegin(), stream.pages.rend());
  std::vector<wtu::Page> with_copies;
  uint64_t copies = 0;
  for (size_t i = 0; i < order.size(); ++i) {
    with_copies.push_back(order[i]);
    if (i % 3 == 0) {
      with_copies.push_back(order[i]);
      ++copies;
    }
  }
  wtu::Decoder decoder;
  support::feed(decoder, support::packets(with_copies, 0), 0);
  CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  CHECK_EQ(decoder.stats().duplicates, copies);
}

TEST(decoder_truncated_last_then_resent) {
  // The last packet of a burst is cut and nothing follows until it is resent
  const Stream stream = make_stream(0, 0, 23);
  const size_t last = stream.packets.size() - 1;
  std::vector<uint32_t> words = join(stream.packets, 0, last);
  append(words, std::vector<uint32_t>(stream.packets[last].begin(), stream.packets[last].begin() + 3));
  wtu::Decoder decoder;
  support::feed(decoder, words, 0);
  CHECK(support::check_trace(decoder.trace(0), {{0, without(stream, last)}}));
  support::feed(decoder, join(stream.packets, last), 0);
  CHECK(support::check_trace(decoder.trace(0), {{0, full(stream)}}));
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(last));
}

TEST(decoder_sequence_wrap_coder) {
  // A flush after every frame gives every bank 65540 pages, through the sequence wrap
  constexpr uint64_t kCycles = 65540;
  wtu::Coder coder(0, 0);
  wtu::Decoder decoder;
  wtu::Frame frame{};
  wtu::Segment segment;
  segment.first_cycle = 0;
  segment.after_gap = false;
  uint32_t number = 0;
  for (uint64_t cycle = 0; cycle < kCycles; ++cycle) {
    frame.cycle = cycle;
    frame.bank[cycle % 64] ^= 1ull << (cycle % 61);
    coder.frame(frame);
    coder.flush();
    segment.words.push_back(frame.bank);
    const auto pages = coder.take_pages();
    const auto words = support::packets(pages, number);
    number += uint32_t(pages.size());
    decoder.feed(words.data(), words.size());
  }
  CHECK_EQ(number, uint32_t(64 * kCycles));
  CHECK(support::check_trace(decoder.trace(0), {{0, {segment}}}));
  CHECK_EQ(decoder.stats().duplicates, 0u);
  CHECK_EQ(decoder.last_in_order_packet(), number - 1);
}
