#include "wtu/model.hpp"

namespace wtu {

namespace {

uint64_t rotl64(uint64_t value, int shift) { return (value << shift) | (value >> (64 - shift)); }

int effective_count(int count) { return count < 0 ? 0 : count > kMaxSparse ? kMaxSparse : count; }

}  // namespace

uint64_t source_key(uint32_t seed) { return (uint64_t(seed) << 32) | (seed ^ 0x9E3779B9u); }

uint64_t source_background(uint32_t seed, int bank) {
  return source_key(seed) ^ (0x0101010101010101ull * uint64_t(bank & 63));
}

uint64_t source_generator(uint32_t seed, uint64_t cycle, int bank) {
  const uint64_t key = source_key(seed);
  uint64_t v = (((cycle & kCycleMask) << 16) | uint64_t(bank & 63)) ^ key;
  for (int round = 0; round < 3; ++round) {
    v = v + (rotl64(v, 32) ^ key);
    v = v ^ rotl64(v, 13) ^ rotl64(v, 41);
  }
  return v;
}

// Octets o to o + N - 1 (mod 8) are chosen, and octet t takes bit g[3t+5:3t+3] of itself.
uint64_t source_select(uint64_t generator, int count) {
  const int first = int(generator & 7);
  const int chosen = effective_count(count);
  uint64_t bits = 0;
  for (int octet = 0; octet < 8; ++octet) {
    if ((octet - first + 8) % 8 >= chosen) continue;
    bits |= uint64_t(1) << (8 * octet + int((generator >> (3 * octet + 3)) & 7));
  }
  return bits;
}

uint64_t source_word(const SourceConfig& config, uint64_t cycle, int bank) {
  const uint64_t background = source_background(config.seed, bank);
  const bool odd = cycle & 1;
  switch (config.profile) {
    case kSourceSparse:
      return odd ? background ^ source_select(source_generator(config.seed, cycle & ~uint64_t(1), bank), config.count)
                 : background;
    case kSourceBankEdge:
      return background ^ (odd ? 0x8000000000000001ull : 0);
    case kSourceAllToggling:
      return background ^ (odd ? ~uint64_t(0) : 0);
    case kSourceRandomLiteral:
      return source_generator(config.seed, cycle, bank);
  }
  return background;
}

PatternSource::PatternSource(const SourceConfig& config) : config_(config), cycle_(config.base & kCycleMask) {}

Frame PatternSource::next() {
  Frame frame;
  frame.cycle = cycle_;
  for (int bank = 0; bank < kBanks; ++bank) frame.bank[bank] = source_word(config_, cycle_, bank);
  cycle_ = (cycle_ + 1) & kCycleMask;
  return frame;
}

}  // namespace wtu
