#include "harness.hpp"
#include "support.hpp"

// Each of these tests holds one known fault and runs only with --planted, where the runner
// must report every one as failed. They use the same checks as the real tests.

using support::Activity;
using support::Script;

PLANTED_TEST(planted_wrong_check_value) {
  const char* text = "123456789";
  CHECK_EQ(wtu::crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43927u);
}

PLANTED_TEST(planted_wrong_sparse_position) {
  // SPARSE position 37 expected as 36
  wtu::Coder coder(0, 0);
  wtu::Frame frame{};
  coder.frame(frame);
  frame.cycle = 1;
  frame.bank.fill(1ull << 37);
  coder.frame(frame);
  std::vector<bool> expected = ref::literal_code(0);
  ref::put_sparse(expected, 1ull << 36);
  CHECK(coder.code_stream(0) == expected);
}

PLANTED_TEST(planted_corrupted_page_packet) {
  // One body bit flipped with a fixed CRC: the decoder must drop the page, so the full trace
  // cannot come back
  Script script(Activity::sparse, 4, 5, 0);
  script.frames(800).flush();
  auto pages = support::code_model(0, 0, script.events);
  std::vector<uint32_t> words;
  for (size_t i = 0; i < pages.size(); ++i) {
    auto packet = wtu::page_packet(uint32_t(i), pages[i]);
    if (i == pages.size() / 2) {
      packet[8] ^= 0x100;
      packet.back() = ref::crc32_words(packet.data(), packet.size() - 1) ^ 1;
    }
    words.insert(words.end(), packet.begin(), packet.end());
  }
  wtu::Decoder decoder;
  support::feed(decoder, words, 0);
  CHECK(support::check_trace(decoder.trace(0), {{0, support::expected_segments(script.events)}}));
}

PLANTED_TEST(planted_reference_mismatch) {
  // The reference coder gets one frame that the model does not see
  Script script(Activity::sparse, 3, 6, 0);
  script.frames(300).flush();
  auto events = script.events;
  events[150].frame.bank[17] ^= 1;
  wtu::Coder model(0, 0);
  ref::Coder reference(0, 0);
  for (size_t i = 0; i < script.events.size(); ++i) {
    if (script.events[i].kind == support::Event::kFrame) {
      model.frame(support::model_frame(script.events[i].frame));
      reference.frame(events[i].frame);
    } else {
      model.flush();
      reference.flush();
    }
  }
  CHECK(support::check_same_pages(model.take_pages(), reference.take_pages()));
}

PLANTED_TEST(planted_exception) {
  // A test that throws counts as failed
  throw std::runtime_error("planted exception");
}

PLANTED_TEST(planted_command_check_bit) {
  // Read VERSION of the interface specification with check bit 16 flipped
  CHECK_EQ(wtu::command_words(wtu::kOpRead, 0x001, 0)[0], 0x91482001u);
}

PLANTED_TEST(planted_source_octet_from_next_field) {
  // Expected pick with each octet's bit taken one field position higher
  ref::Random random(81);
  for (int trial = 0; trial < 100; ++trial) {
    const uint64_t generator = random.next();
    const int offset = int(generator & 7);
    uint64_t expected = 0;
    for (int step = 0; step < 3; ++step) {
      const int octet = (offset + step) % 8;
      expected |= uint64_t(1) << (8 * octet + int((generator >> (3 * octet + 4)) & 7));
    }
    CHECK_EQ(wtu::source_select(generator, 3), expected);
  }
}

PLANTED_TEST(planted_test_word_next_sequence) {
  // Payload of packet t expected to walk as packet t + 1
  for (uint32_t sequence = 0; sequence < 8; ++sequence)
    for (int word = 0; word < 4; ++word) CHECK_EQ(wtu::test_word(sequence, word), ref::test_word(sequence + 1, word));
}

PLANTED_TEST(planted_parser_two_word_move) {
  // A lost data word expected to cost both words of the failed pair
  const auto a = wtu::command_words(wtu::kOpWrite, 0x009, 0x11223344u);
  const auto b = wtu::command_words(wtu::kOpRead, 0x000, 0);
  const auto c = wtu::command_words(wtu::kOpRead, 0x001, 0);
  const auto entries = wtu::parse_commands({a[0], b[0], b[1], c[0], c[1]});
  REQUIRE(entries.size() == 3);
  CHECK(entries[0].error);
  CHECK(entries[1].error);
  CHECK_EQ(entries[1].first_word, b[1]);
  CHECK(!entries[2].error);
}
