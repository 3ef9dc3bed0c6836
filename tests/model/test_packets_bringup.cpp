#include <algorithm>

#include "harness.hpp"
#include "support.hpp"
#include "wtu/c_api.h"

using support::Activity;
using support::Script;

namespace {

using Packet = std::vector<uint32_t>;

struct Pages {
  support::Events events;
  std::vector<Packet> packets;  // numbered 0, 1, ... in close order
};

Pages make_pages(uint64_t seed) {
  Pages pages;
  Script script(Activity::sparse, 3, seed, 2000);
  script.frames(900).gap(40).frames(300).flush();
  pages.events = script.events;
  const auto coded = support::code_model(0, 0, pages.events);
  for (size_t i = 0; i < coded.size(); ++i) pages.packets.push_back(wtu::page_packet(uint32_t(i), coded[i]));
  return pages;
}

std::vector<uint32_t> join(const std::vector<Packet>& packets) {
  std::vector<uint32_t> words;
  for (const auto& packet : packets) words.insert(words.end(), packet.begin(), packet.end());
  return words;
}

// Packets of the list placed after the page packets at the given indices, in order
std::vector<Packet> interleave(const std::vector<Packet>& pages, const std::vector<Packet>& others, size_t every) {
  std::vector<Packet> result;
  size_t next = 0;
  for (size_t i = 0; i < pages.size(); ++i) {
    if (i % every == 0 && next < others.size()) result.push_back(others[next++]);
    result.push_back(pages[i]);
  }
  while (next < others.size()) result.push_back(others[next++]);
  return result;
}

// Page decoding and ACK of the pages alone, against a decoder of the mixed stream
void check_pages_undisturbed(const Pages& pages, const wtu::Decoder& decoder) {
  CHECK(support::check_trace(decoder.trace(0), {{0, support::expected_segments(pages.events)}}));
  CHECK(decoder.trace(1).empty());
  CHECK_EQ(decoder.last_in_order_packet(), uint32_t(pages.packets.size() - 1));
  const auto stats = decoder.stats();
  CHECK_EQ(stats.pages, uint64_t(pages.packets.size()));
  CHECK_EQ(stats.duplicates, 0u);
  CHECK_EQ(stats.bad_pages, 0u);
  CHECK_EQ(stats.decode_errors, 0u);
  CHECK_EQ(decoder.held_pages(), size_t(0));
}

Packet with_good_crc(Packet packet) {
  packet.back() = ref::crc32_words(packet.data(), packet.size() - 1);
  return packet;
}

}  // namespace

TEST(test_packet_layout) {
  for (uint32_t sequence : {0u, 1u, 2u, 7u, 8u, 9u, 31u, 1000u, 0x7FFFFFFFu, 0xFFFFFFFEu, 0xFFFFFFFFu}) {
    const Packet packet = wtu::test_packet(sequence);
    REQUIRE(packet.size() == 7);
    CHECK_EQ(packet[0], 0xA5500004u);
    CHECK_EQ(packet[1], sequence);
    for (int word = 0; word < 4; ++word) CHECK_EQ(packet[2 + word], ref::test_word(sequence, word));
    CHECK_EQ(packet[6], ref::crc32_words(packet.data(), 6));
    CHECK(packet == ref::test_packet(sequence));
  }

  // Packet 1 of the interface specification
  const Packet one = wtu::test_packet(1);
  CHECK_EQ(one[2], 0x00000010u);
  CHECK_EQ(one[3], 0xFFFFFFDFu);
  CHECK_EQ(one[4], 0x00000040u);
  CHECK_EQ(one[5], 0xFFFFFF7Fu);
}

TEST(test_words_walk) {
  // Over eight packets the 32 payload words put the walking bit on lines 0 to 31 in turn,
  // a one in even words and a zero in odd ones
  for (uint32_t sequence = 0; sequence < 8; ++sequence) {
    for (int word = 0; word < 4; ++word) {
      const int line = int(4 * sequence) + word;
      const uint32_t walking = uint32_t(1) << line;
      const uint32_t expected = word % 2 ? ~walking : walking;
      CHECK_EQ(wtu::test_word(sequence, word), expected);
      CHECK_EQ(wtu_test_word(sequence, word), expected);
      CHECK_EQ(ref::test_word(sequence, word), expected);
    }
  }

  // The pattern repeats every eight sequence numbers, through the 32-bit wrap
  ref::Random random(51);
  for (int trial = 0; trial < 2000; ++trial) {
    const uint32_t sequence = trial < 16 ? 0xFFFFFFFFu - uint32_t(trial) : uint32_t(random.next());
    for (int word = 0; word < 4; ++word) {
      CHECK_EQ(wtu::test_word(sequence, word), wtu::test_word(sequence % 8, word));
      CHECK_EQ(wtu::test_word(sequence, word), ref::test_word(sequence, word));
    }
  }

  // Every line is 0 and 1 within one packet, and takes the walking bit once in eight
  uint32_t walked = 0;
  for (uint32_t sequence = 0; sequence < 8; ++sequence) {
    uint32_t any = 0, all = ~0u;
    for (int word = 0; word < 4; ++word) {
      any |= wtu::test_word(sequence, word);
      all &= wtu::test_word(sequence, word);
    }
    CHECK_EQ(any, 0xFFFFFFFFu);
    CHECK_EQ(all, 0u);
    for (int word = 0; word < 4; ++word) {
      const uint32_t value = wtu::test_word(sequence, word);
      const uint32_t bit = word % 2 ? ~value : value;
      CHECK_EQ(__builtin_popcount(bit), 1);
      CHECK_EQ(walked & bit, 0u);
      walked |= bit;
    }
  }
  CHECK_EQ(walked, 0xFFFFFFFFu);
}

TEST(error_packet_layout) {
  CHECK_EQ(wtu::kVersion, 0x00000202u);
  CHECK_EQ(wtu::kCommandFormatVersion, 2);
  for (uint32_t rejected : {0u, 0x5A100009u, 0x12345678u, 0xFFFFFFFFu}) {
    const Packet packet = wtu::error_packet(rejected);
    REQUIRE(packet.size() == 5);
    CHECK_EQ(packet[0], 0xA5600002u);
    CHECK_EQ(packet[1], 0u);
    CHECK_EQ(packet[2], (wtu::kVersion >> 8) & 0xFF);
    CHECK_EQ(packet[2], 2u);
    CHECK_EQ(packet[3], rejected);
    CHECK_EQ(packet[4], ref::crc32_words(packet.data(), 4));
    CHECK(packet == ref::error_packet(rejected));
  }
}

TEST(decoder_test_burst_counts) {
  const Pages pages = make_pages(61);
  std::vector<Packet> tests;
  for (uint32_t sequence = 0; sequence < 100; ++sequence) tests.push_back(wtu::test_packet(sequence));
  const auto words = join(interleave(pages.packets, tests, 2));
  for (size_t chunk : {size_t(0), size_t(1), size_t(5)}) {
    wtu::Decoder decoder;
    support::feed(decoder, words, chunk);
    check_pages_undisturbed(pages, decoder);
    const auto stats = decoder.stats();
    CHECK_EQ(stats.test_packets, 100u);
    CHECK_EQ(stats.test_bad, 0u);
    CHECK_EQ(stats.test_missing, 0u);
    CHECK_EQ(stats.packets, uint64_t(pages.packets.size() + 100));
    CHECK_EQ(stats.crc_errors, 0u);
    CHECK_EQ(stats.error_packets, 0u);
    CHECK(decoder.events().empty());
    REQUIRE(decoder.test_bursts().size() == 1);
    const auto& burst = decoder.test_bursts()[0];
    CHECK_EQ(burst.good, 100u);
    CHECK_EQ(burst.bad, 0u);
    CHECK_EQ(burst.missing, 0u);
    CHECK_EQ(burst.first, 0u);
    CHECK_EQ(burst.last, 99u);
    CHECK(burst.gaps.empty());
  }
}

TEST(decoder_test_bad_and_missing) {
  // Of a burst of 30: packet 5 with a wrong payload under a good CRC, 9 and 10 lost,
  // 14 dropped for its CRC, 22 with words 1 and 3 swapped
  const Pages pages = make_pages(62);
  std::vector<Packet> tests;
  for (uint32_t sequence = 0; sequence < 30; ++sequence) {
    Packet packet = wtu::test_packet(sequence);
    if (sequence == 9 || sequence == 10) continue;
    if (sequence == 5) {
      packet[4] ^= 0x100;
      packet = with_good_crc(packet);
    }
    if (sequence == 14) packet.back() ^= 1;
    if (sequence == 22) {
      std::swap(packet[3], packet[5]);
      packet = with_good_crc(packet);
    }
    tests.push_back(packet);
  }
  wtu::Decoder decoder;
  support::feed(decoder, join(interleave(pages.packets, tests, 1)), 13);
  check_pages_undisturbed(pages, decoder);
  const auto stats = decoder.stats();
  CHECK_EQ(stats.test_packets, 27u);
  CHECK_EQ(stats.test_bad, 2u);
  CHECK_EQ(stats.test_missing, 3u);
  CHECK_EQ(stats.crc_errors, 1u);
  REQUIRE(decoder.test_bursts().size() == 1);
  const auto& burst = decoder.test_bursts()[0];
  CHECK_EQ(burst.good, 25u);
  CHECK_EQ(burst.bad, 2u);
  CHECK_EQ(burst.missing, 3u);
  CHECK_EQ(burst.first, 0u);
  CHECK_EQ(burst.last, 29u);
  const std::vector<std::pair<uint32_t, uint32_t>> gaps = {{9, 2}, {14, 1}};
  CHECK(burst.gaps == gaps);

  // Every TEST packet of a wrong sequence number is bad
  wtu::Decoder shifted;
  std::vector<uint32_t> words;
  for (uint32_t sequence = 0; sequence < 8; ++sequence) {
    Packet packet = wtu::test_packet(sequence + 1);
    packet[1] = sequence;
    packet = with_good_crc(packet);
    words.insert(words.end(), packet.begin(), packet.end());
  }
  support::feed(shifted, words);
  CHECK_EQ(shifted.stats().test_packets, 8u);
  CHECK_EQ(shifted.stats().test_bad, 8u);
}

TEST(decoder_test_new_bursts) {
  // Bursts 0-4 and 0-2, then one that lost 0 and 1 and sends 2-6
  std::vector<Packet> tests;
  for (uint32_t sequence = 0; sequence < 5; ++sequence) tests.push_back(wtu::test_packet(sequence));
  for (uint32_t sequence = 0; sequence < 3; ++sequence) tests.push_back(wtu::test_packet(sequence));
  for (uint32_t sequence = 2; sequence < 7; ++sequence) tests.push_back(wtu::test_packet(sequence));
  const Pages pages = make_pages(63);
  wtu::Decoder decoder;
  support::feed(decoder, join(interleave(pages.packets, tests, 3)));
  check_pages_undisturbed(pages, decoder);
  const auto& bursts = decoder.test_bursts();
  REQUIRE(bursts.size() == 3);
  CHECK_EQ(bursts[0].good, 5u);
  CHECK_EQ(bursts[0].last, 4u);
  CHECK_EQ(bursts[1].good, 3u);
  CHECK_EQ(bursts[1].missing, 0u);
  CHECK_EQ(bursts[1].last, 2u);
  CHECK_EQ(bursts[2].good, 5u);
  CHECK_EQ(bursts[2].missing, 2u);
  CHECK_EQ(bursts[2].last, 6u);
  const std::vector<std::pair<uint32_t, uint32_t>> gaps = {{0, 2}};
  CHECK(bursts[2].gaps == gaps);
  CHECK_EQ(decoder.stats().test_missing, 2u);
  CHECK_EQ(decoder.stats().test_packets, 13u);

  // C interface: good, bad, missing, first and last of each burst
  void* handle = wtu_decoder_new();
  for (uint32_t word : join(tests)) wtu_decoder_feed(handle, word);
  REQUIRE(wtu_decoder_test_bursts(handle) == 3);
  for (int burst = 0; burst < 3; ++burst) {
    CHECK_EQ(wtu_decoder_test_burst(handle, burst, 0), bursts[burst].good);
    CHECK_EQ(wtu_decoder_test_burst(handle, burst, 1), bursts[burst].bad);
    CHECK_EQ(wtu_decoder_test_burst(handle, burst, 2), bursts[burst].missing);
    CHECK_EQ(wtu_decoder_test_burst(handle, burst, 3), uint64_t(bursts[burst].first));
    CHECK_EQ(wtu_decoder_test_burst(handle, burst, 4), uint64_t(bursts[burst].last));
  }
  CHECK_EQ(wtu_decoder_stat(handle, 11), 13u);
  CHECK_EQ(wtu_decoder_stat(handle, 13), 2u);
  wtu_decoder_free(handle);
}

TEST(decoder_test_numbers_not_ack) {
  // TEST sequence numbers run far past the page numbers and start before the first page
  const Pages pages = make_pages(64);
  std::vector<Packet> tests;
  for (uint32_t sequence = 0; sequence < 3 * pages.packets.size() + 50; ++sequence)
    tests.push_back(wtu::test_packet(sequence));
  std::vector<Packet> ahead(tests.begin(), tests.begin() + 40);
  std::vector<Packet> rest(tests.begin() + 40, tests.end());
  std::vector<Packet> stream = ahead;
  for (const auto& packet : interleave(pages.packets, rest, 1)) stream.push_back(packet);

  wtu::Decoder only_tests, empty;
  support::feed(only_tests, join(ahead));
  CHECK_EQ(only_tests.last_in_order_packet(), empty.last_in_order_packet());
  CHECK_EQ(only_tests.stats().pages, 0u);

  wtu::Decoder decoder;
  support::feed(decoder, join(stream), 7);
  check_pages_undisturbed(pages, decoder);
  CHECK_EQ(decoder.stats().test_packets, uint64_t(tests.size()));
  CHECK_EQ(decoder.stats().test_missing, 0u);

  // A TEST packet cut short by a bridge reset is dropped, and the burst after it is new
  std::vector<uint32_t> words = join(ahead);
  const Packet cut = wtu::test_packet(40);
  words.insert(words.end(), cut.begin(), cut.begin() + 4);
  for (uint32_t sequence = 0; sequence < 3; ++sequence) {
    const Packet packet = wtu::test_packet(sequence);
    words.insert(words.end(), packet.begin(), packet.end());
  }
  const auto page_words = join(pages.packets);
  words.insert(words.end(), page_words.begin(), page_words.end());
  wtu::Decoder resumed;
  support::feed(resumed, words);
  check_pages_undisturbed(pages, resumed);
  CHECK_EQ(resumed.stats().test_packets, 43u);
  CHECK_EQ(resumed.stats().test_bad, 0u);
  CHECK_EQ(resumed.test_bursts().size(), size_t(2));
}

TEST(decoder_error_packets) {
  // ERROR packets among register answers, events and pages, in arrival order
  const Pages pages = make_pages(65);
  const std::vector<uint32_t> rejected = {0x5A100009u, 0x12345678u, 0x5A200001u, 0u, 0xFFFFFFFFu};
  std::vector<Packet> others = {wtu::error_packet(rejected[0]), wtu::register_packet(0x001, wtu::kVersion),
                                wtu::error_packet(rejected[1]), wtu::link_event_packet(1, wtu::kLinkDown, 3, 77),
                                wtu::error_packet(rejected[2]), wtu::error_packet(rejected[3]),
                                wtu::flush_done_packet(0, 0x123456789ABCull), wtu::error_packet(rejected[4])};
  others.insert(others.begin() + 3, wtu::test_packet(0));
  const auto words = join(interleave(pages.packets, others, 2));
  wtu::Decoder decoder;
  support::feed(decoder, words, 11);
  check_pages_undisturbed(pages, decoder);

  const auto stats = decoder.stats();
  CHECK_EQ(stats.error_packets, 5u);
  CHECK_EQ(stats.registers, 1u);
  CHECK_EQ(stats.events, 2u);
  CHECK_EQ(stats.test_packets, 1u);
  CHECK_EQ(stats.crc_errors, 0u);
  const auto& events = decoder.events();
  REQUIRE(events.size() == 8);
  const int types[] = {6, 2, 6, 3, 6, 6, 4, 6};
  size_t error = 0;
  for (size_t i = 0; i < events.size(); ++i) {
    CHECK_EQ(events[i].type, types[i]);
    if (events[i].type != wtu::kPacketError) continue;
    const std::vector<uint32_t> payload = {2, rejected[error++]};
    CHECK(events[i].payload == payload);
  }

  // C interface
  void* handle = wtu_decoder_new();
  for (uint32_t word : words) wtu_decoder_feed(handle, word);
  REQUIRE(wtu_decoder_events(handle) == 8);
  CHECK_EQ(wtu_decoder_event_type(handle, 4), 6);
  CHECK_EQ(wtu_decoder_event_word(handle, 4, 0), 2u);
  CHECK_EQ(wtu_decoder_event_word(handle, 4, 1), rejected[2]);
  CHECK_EQ(wtu_decoder_event_word(handle, 4, 2), 0u);
  CHECK_EQ(wtu_decoder_stat(handle, 14), 5u);
  CHECK_EQ(wtu_decoder_ack(handle), uint32_t(pages.packets.size() - 1));
  wtu_decoder_free(handle);

  // A broken ERROR packet is dropped and does not reach the events
  Packet broken = wtu::error_packet(0xABCDEF01u);
  broken[3] ^= 0x80;
  std::vector<uint32_t> bad_words = join({wtu::error_packet(1), broken, wtu::error_packet(3)});
  wtu::Decoder checked;
  support::feed(checked, bad_words);
  CHECK_EQ(checked.stats().error_packets, 2u);
  CHECK_EQ(checked.stats().crc_errors, 1u);
  REQUIRE(checked.events().size() == 2);
  CHECK_EQ(checked.events()[1].payload[1], 3u);
}

TEST(error_packets_answer_parser_entries) {
  // The rejected words of the parser's ERROR entries come back in command order
  const auto read = wtu::command_words(wtu::kOpRead, 0x00F, 0);
  const auto write = wtu::command_words(wtu::kOpWrite, 0x009, 0x5A5A5A5Au);
  const std::vector<uint32_t> words = {write[1], read[0], read[1], 0x5A200001u, 0, write[0], write[1]};
  std::vector<uint32_t> stream;
  std::vector<uint32_t> expected_rejected;
  for (const auto& entry : wtu::parse_commands(words)) {
    if (!entry.error) continue;
    const auto packet = wtu::error_packet(entry.first_word);
    stream.insert(stream.end(), packet.begin(), packet.end());
    expected_rejected.push_back(entry.first_word);
  }
  const std::vector<uint32_t> rejected = {write[1], 0x5A200001u, 0};
  CHECK(expected_rejected == rejected);
  wtu::Decoder decoder;
  support::feed(decoder, stream);
  REQUIRE(decoder.events().size() == rejected.size());
  for (size_t i = 0; i < rejected.size(); ++i) CHECK_EQ(decoder.events()[i].payload[1], rejected[i]);
}
