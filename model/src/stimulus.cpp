#include <cmath>

#include "wtu/model.hpp"

namespace wtu {

Prng::Prng(uint64_t seed) : state_(seed ? seed : kPrngDefaultSeed) {}

uint64_t Prng::next() {
  state_ ^= state_ >> 12;
  state_ ^= state_ << 25;
  state_ ^= state_ >> 27;
  return state_ * 0x2545F4914F6CDD1Dull;
}

uint32_t rate_fraction(double percent) {
  if (!(percent > 0)) return 0;
  if (percent >= 100) return kRateOne;
  return uint32_t(std::lround(percent / 100.0 * kRateOne));
}

double rate_percent(uint32_t fraction) { return 100.0 * fraction / kRateOne; }

uint64_t bernoulli_word(Prng& prng, uint32_t fraction) {
  if (fraction == 0) return 0;
  if (fraction >= kRateOne) return ~uint64_t(0);

  // Combine draws from the lowest set fraction bit upwards: OR for a one, AND for a zero.
  uint64_t mask = 0;
  for (int bit = __builtin_ctz(fraction); bit < kRateBits; ++bit) {
    uint64_t draw = prng.next();
    mask = ((fraction >> bit) & 1) ? (mask | draw) : (mask & draw);
  }
  return mask;
}

const char* activity_name(Activity activity) {
  switch (activity) {
    case Activity::Idle: return "idle";
    case Activity::Sparse: return "sparse";
    case Activity::Toggle: return "toggle";
    case Activity::Edge: return "edge";
    case Activity::Hot: return "hot";
    case Activity::Noisy: return "noisy";
  }
  return "?";
}

// Offsets of 21 and 42 keep the three signals apart, and a step of 5 per bank puts them on
// every position over the 64 banks, bank edges included (bank 0 has 0, bank 17 has 63).
uint64_t noisy_mask(int bank) {
  uint64_t mask = 0;
  for (int k = 0; k < 3; ++k) mask |= uint64_t(1) << ((5 * (bank & 63) + 21 * k) % 64);
  return mask;
}

bool parse_activity(const std::string& name, Activity* activity) {
  for (Activity a : {Activity::Idle, Activity::Sparse, Activity::Toggle, Activity::Edge, Activity::Hot, Activity::Noisy}) {
    if (name == activity_name(a)) {
      *activity = a;
      return true;
    }
  }
  return false;
}

Stimulus::Stimulus(Activity activity, uint32_t fraction, uint64_t seed, uint64_t first_cycle)
    : activity_(activity), fraction_(fraction), prng_(seed), cycle_(first_cycle & kCycleMask) {}

Frame Stimulus::next() {
  Frame frame;
  frame.cycle = cycle_;

  // FIRST FRAME
  if (!started_) {
    for (auto& word : word_) word = prng_.next();
    started_ = true;
    frame.bank = word_;
    cycle_ = (cycle_ + 1) & kCycleMask;
    return frame;
  }

  // CHANGE MASKS
  std::array<uint64_t, 64> mask{};
  switch (activity_) {
    case Activity::Idle:
      break;
    case Activity::Toggle:
      mask.fill(~uint64_t(0));
      break;
    case Activity::Sparse:
      for (auto& m : mask) m = bernoulli_word(prng_, fraction_);
      break;
    case Activity::Edge: {
      uint64_t low = bernoulli_word(prng_, fraction_);
      uint64_t high = bernoulli_word(prng_, fraction_);
      for (int b = 0; b < kBanks; ++b) mask[b] = ((low >> b) & 1) | (((high >> b) & 1) << 63);
      mask[0] |= bernoulli_word(prng_, fraction_);
      mask[63] |= bernoulli_word(prng_, fraction_);
      break;
    }
    case Activity::Hot:
      for (int b = 0; b < kBanks; ++b)
        if ((cycle_ + b) % 4 == 0) mask[b] = uint64_t(1) << (prng_.next() >> 58);
      mask[kBanks - 1] |= bernoulli_word(prng_, fraction_);
      break;
    case Activity::Noisy:
      for (int b = 0; b < kBanks; ++b) mask[b] = bernoulli_word(prng_, fraction_) | noisy_mask(b);
      break;
  }

  for (int b = 0; b < kBanks; ++b) {
    word_[b] ^= mask[b];
    toggles_ += __builtin_popcountll(mask[b]);
  }
  frame.bank = word_;
  cycle_ = (cycle_ + 1) & kCycleMask;
  return frame;
}

void Stimulus::skip(uint64_t cycles) { cycle_ = (cycle_ + cycles) & kCycleMask; }

}  // namespace wtu
