#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "harness.hpp"
#include "reference.hpp"
#include "wtu/model.hpp"

namespace support {

using Words = std::array<uint64_t, ref::kBanks>;

struct Event {
  enum Kind { kFrame, kGap, kFlush } kind;
  ref::Frame frame;
  uint64_t next_cycle;  // gap
};
using Events = std::vector<Event>;

enum class Activity { idle, sparse, toggle, edge };

// STIMULUS SCRIPT
class Script {
 public:
  Script(Activity activity, int rate, uint64_t seed, uint64_t first_cycle);
  Script& frames(int count);
  Script& idle(int count);
  Script& change(uint64_t mask);  // one frame, every bank XORed with mask
  Script& words(const Words& words);
  Script& gap(uint64_t skipped);
  Script& gap_to(uint64_t cycle);  // any cycle number, also backwards
  Script& flush();
  uint64_t next_cycle() const { return next_cycle_; }
  const Words& last() const { return last_; }
  Events events;

 private:
  void push(const Words& words);
  Activity activity_;
  int rate_;
  ref::Random random_;
  uint64_t next_cycle_;
  bool started_ = false;
  Words last_{};
};

Words same_words(uint64_t value);
wtu::Frame model_frame(const ref::Frame& frame);

// CODING
struct Coded {
  std::vector<wtu::Page> model;
  std::vector<ref::Page> reference;
};

// Runs the model and the reference coder on the same events, taking pages after every event
Coded code_both(int port, uint8_t epoch, const Events& events, wtu::Coder* model = nullptr,
                ref::Coder* reference = nullptr);
std::vector<wtu::Page> code_model(int port, uint8_t epoch, const Events& events);

std::vector<std::vector<ref::Page>> by_bank(const std::vector<ref::Page>& pages);
bool check_same_pages(const std::vector<wtu::Page>& model, const std::vector<ref::Page>& reference);
bool check_same_streams(const wtu::Coder& model, const ref::Coder& reference);
bool check_pages_match_stimulus(const std::vector<wtu::Page>& pages, const Events& events);
std::string describe(const ref::Page& page);

// DECODER SIDE
struct Expected {
  uint8_t epoch;
  std::vector<wtu::Segment> segments;
};
std::vector<wtu::Segment> expected_segments(const Events& events);
// Cycles at or after limit are cut off (a bank with a missing page stops the trace there)
std::vector<wtu::Segment> cut(const std::vector<wtu::Segment>& segments, uint64_t limit);
bool check_trace(const std::vector<wtu::PortTrace>& got, const std::vector<Expected>& expected);

// Codes the events with the model and the reference coder, checks the pages, then decodes the
// model's page packets and compares the trace with the stimulus
void round_trip(int port, uint8_t epoch, const Events& events);

std::vector<uint32_t> packets(const std::vector<wtu::Page>& pages, uint32_t first_number);
void feed(wtu::Decoder& decoder, const std::vector<uint32_t>& words, size_t chunk = 0);

}  // namespace support
