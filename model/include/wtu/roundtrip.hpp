#pragma once

#include <cstdint>
#include <string>

#include "wtu/model.hpp"

namespace wtu {

// Stimulus -> coder -> packets -> decoder -> compare, for both ports at once.
struct RoundTripOptions {
  Activity activity = Activity::Sparse;
  uint32_t fraction = 0;
  uint64_t seed = 1;
  uint64_t cycles = 1000;
  uint64_t first_cycle = 0;
  int gaps = 0, flushes = 0, resets = 0;  // events at random frame indices
  int masks = 0;                          // mask passes: noisy, none or random masks
  bool start_masked = false;              // noisy signals masked from the start
  bool faults = false;                    // reorder, truncate and resend, junk words
  bool final_flush = true;
  long corrupt_page = -1;                 // flip one body bit of this page packet and redo its CRC
};

struct RoundTripResult {
  bool ok = false;
  std::string message;
  uint64_t frames = 0, pages = 0, packet_words = 0, coded_bits = 0, compared_cycles = 0;
  CoderStats coder[2];
  Decoder::Stats decoder{};
};

RoundTripResult round_trip(const RoundTripOptions& options);

}  // namespace wtu
