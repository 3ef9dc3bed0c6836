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
