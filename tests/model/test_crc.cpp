#include <cstring>

#include "harness.hpp"
#include "support.hpp"

// Expected CRC values come from Python's zlib.crc32 on the same bytes.

TEST(crc_check_value) {
  const char* text = "123456789";
  CHECK_EQ(wtu::crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43926u);
  CHECK_EQ(ref::crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43926u);
}

TEST(crc_empty_and_seed_chaining) {
  const uint8_t bytes[] = {0x31, 0x32, 0x33, 0x34, 0x35, 0x36, 0x37, 0x38, 0x39};
  CHECK_EQ(wtu::crc32(bytes, 0), 0u);
  CHECK_EQ(wtu::crc32(bytes, 0, 0x12345678u), 0x12345678u);
  for (size_t split = 0; split <= 9; ++split)
    CHECK_EQ(wtu::crc32(bytes + split, 9 - split, wtu::crc32(bytes, split)), 0xCBF43926u);
}

TEST(crc_random_buffers_match_reference) {
  ref::Random random(77);
  for (int trial = 0; trial < 200; ++trial) {
    std::vector<uint8_t> bytes(random.below(600));
    for (auto& byte : bytes) byte = uint8_t(random.next() >> 56);
    const uint32_t seed = trial % 3 ? uint32_t(random.next()) : 0;
    CHECK_EQ(wtu::crc32(bytes.data(), bytes.size(), seed), ref::crc32(bytes.data(), bytes.size(), seed));
  }
}

TEST(crc_frame_check_beat) {
  // Header with sync 0xD2, flags 0 and cycle 0x123456789ABC, bank b is 0x01..01 * b XOR a pattern
  std::vector<uint64_t> beats;
  beats.push_back(0xD2ull << 56 | 0x123456789ABCull);
  for (uint64_t bank = 0; bank < 64; ++bank) beats.push_back((0x0101010101010101ull * bank) ^ 0xF0E1D2C3B4A59687ull);
  std::vector<uint8_t> bytes;
  for (uint64_t beat : beats)
    for (int k = 0; k < 8; ++k) bytes.push_back(uint8_t(beat >> (8 * k)));
  const uint32_t crc = wtu::crc32(bytes.data(), bytes.size());
  CHECK_EQ(crc, 0x21A1E20Bu);
  const uint64_t check = uint64_t(0x3CA55AC3u) << 32 | crc;
  CHECK_EQ(check, 0x3CA55AC321A1E20Bull);
}

TEST(packet_event_words) {
  const auto packet = wtu::event_packet(4, {1, 0x9ABCDEF0u, 0x1234});
  const std::vector<uint32_t> expected = {0xA5400003u, 0, 1, 0x9ABCDEF0u, 0x1234, 0x731767D3u};
  CHECK(packet == expected);
}

TEST(packet_page_words) {
  // Bank 5 page holding the forced literal of a zero word: P = 6 + 3, packet number 42
  wtu::Page page{};
  page[0] = 5;
  page[1] = 0x10;
  page[2] = 0x10000;
  page[3] = 66 | 0x2000;
  page[6] = 3;
  const auto packet = wtu::page_packet(42, page);
  const std::vector<uint32_t> expected = {0xA5100009u, 42, 5, 0x10, 0x10000, 66 | 0x2000, 0, 0, 3, 0, 0, 0xD19598F6u};
  CHECK(packet == expected);
}

TEST(packet_page_trim_lengths) {
  // P = 6 + ceil(used / 32), whatever lies past the used body words
  for (int used : {1, 31, 32, 33, 66, 96, 97, 7967, 7968, 7969, 7982, 8000}) {
    wtu::Page page;
    for (int word = 0; word < 256; ++word) page[word] = 0x01010101u * uint32_t(word);
    page[0] = 0x00070041u;
    page[2] = 0;
    page[3] = uint32_t(used);
    const auto packet = wtu::page_packet(0xDEADBEEFu, page);
    const size_t payload = 6 + size_t(used + 31) / 32;
    REQUIRE(packet.size() == payload + 3);
    CHECK_EQ(packet[0], 0xA5100000u | uint32_t(payload));
    CHECK_EQ(packet[1], 0xDEADBEEFu);
    for (size_t i = 0; i < payload; ++i) CHECK_EQ(packet[2 + i], page[i]);
    CHECK_EQ(packet.back(), ref::crc32_words(packet.data(), packet.size() - 1));
  }
}
