#include "wtu/model.hpp"

namespace wtu {

namespace {

struct CrcTable {
  uint32_t entry[256];
  CrcTable() {
    for (uint32_t n = 0; n < 256; ++n) {
      uint32_t c = n;
      for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      entry[n] = c;
    }
  }
};

const CrcTable& crc_table() {
  static const CrcTable table;
  return table;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t n, uint32_t seed) {
  const CrcTable& table = crc_table();
  uint32_t c = seed ^ 0xFFFFFFFFu;
  for (size_t i = 0; i < n; ++i) c = table.entry[(c ^ data[i]) & 0xFF] ^ (c >> 8);
  return c ^ 0xFFFFFFFFu;
}

uint32_t crc32_words(const uint32_t* words, size_t n, uint32_t seed) {
  uint32_t crc = seed;
  for (size_t i = 0; i < n; ++i) {
    uint8_t bytes[4];
    for (int b = 0; b < 4; ++b) bytes[b] = uint8_t(words[i] >> (8 * b));
    crc = crc32(bytes, 4, crc);
  }
  return crc;
}

uint32_t crc32_beats(const uint64_t* beats, size_t n, uint32_t seed) {
  uint32_t crc = seed;
  for (size_t i = 0; i < n; ++i) {
    uint8_t bytes[8];
    for (int b = 0; b < 8; ++b) bytes[b] = uint8_t(beats[i] >> (8 * b));
    crc = crc32(bytes, 8, crc);
  }
  return crc;
}

uint64_t header_beat(uint64_t cycle, uint8_t flags) {
  return (kHeaderSync << 56) | (uint64_t(flags) << 48) | (cycle & kCycleMask);
}

std::array<uint64_t, 66> frame_beats(const Frame& frame) {
  std::array<uint64_t, 66> beats{};
  beats[0] = header_beat(frame.cycle);
  for (int b = 0; b < kBanks; ++b) beats[1 + b] = frame.bank[b];
  beats[65] = (uint64_t(kCheckMarker) << 32) | crc32_beats(beats.data(), 65);
  return beats;
}

uint64_t idle_beat() { return kIdleBeat; }

uint64_t training_beat(int k) {
  uint64_t nibble = (kTrainWord >> (4 * (k & 3))) & 0xF;
  return nibble * 0x1111111111111111ull;
}

bool parse_frame_beats(const std::array<uint64_t, 66>& beats, Frame* frame) {
  if ((beats[0] >> 56) != kHeaderSync) return false;
  if ((beats[65] >> 32) != kCheckMarker) return false;
  if (uint32_t(beats[65]) != crc32_beats(beats.data(), 65)) return false;
  frame->cycle = beats[0] & kCycleMask;
  for (int b = 0; b < kBanks; ++b) frame->bank[b] = beats[1 + b];
  return true;
}

}  // namespace wtu
