#include <array>
#include <bitset>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vcoder_tb.h"
#include "wtu/model.hpp"

namespace {

constexpr int kPort = 1;
constexpr int kResetCycles = 8;
constexpr int kStuckCycles = 200000;  // longest stand-in flush delay is 9000

// PORT FIELDS
uint64_t field(uint64_t value, int lsb, int width) {
  return (value >> lsb) & (width == 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1);
}

template <std::size_t N>
uint64_t field(const VlWide<N>& value, int lsb, int width) {
  uint64_t out = 0;
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    out |= uint64_t((value[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return out;
}

// STIMULUS
struct Event {
  enum Kind { kFrame, kGap, kFlush, kReset } kind;
  wtu::Frame frame;
  uint64_t cycle;
};

struct Phase {
  const char* name;
  bool mixed;                // own class mix instead of the model's generator
  bool steered;              // group sizes chosen from the model's fill (mixed must be set)
  wtu::Activity activity;
  double rate;               // percent
  int frames;
  uint64_t first_cycle;
  double gap_chance, flush_chance, reset_chance;  // per frame
  double valid_chance;       // skid presents a pair in a given cycle
  int idle_max;              // idle cycles between frames
  int release_min, release_max;  // stand-in flush delay in cycles
  const char* lead;          // events ahead of the first frame: G, X, R
};

// Class mix around the sparse and literal limits, one draw per bank
class MixedSource {
 public:
  explicit MixedSource(uint64_t seed) : prng_(seed) {}
  wtu::Frame next(uint64_t cycle) {
    wtu::Frame frame;
    frame.cycle = cycle;
    for (int b = 0; b < 64; ++b) {
      uint64_t choice = prng_.next() % 100;
      uint64_t mask = 0;
      int count = 0;
      if (choice < 45) count = 0;
      else if (choice < 60) count = 1;
      else if (choice < 70) count = 2 + int(prng_.next() % 6);
      else if (choice < 78) count = 8;
      else if (choice < 85) count = 9;
      else if (choice < 90) count = 64;
      else if (choice < 95) mask = prng_.next();
      else mask = (prng_.next() & 1) | (uint64_t(prng_.next() & 1) << 63);
      while (__builtin_popcountll(mask) < count) mask |= uint64_t(1) << (prng_.next() % 64);
      word_[b] ^= mask;
      frame.bank[b] = word_[b];
    }
    return frame;
  }

 private:
  wtu::Prng prng_;
  std::array<uint64_t, 64> word_{};
};

class EventSource {
 public:
  using Steer = std::function<wtu::Frame(uint64_t cycle)>;
  EventSource(const Phase& phase, uint64_t seed, Steer steer = nullptr)
      : phase_(phase), prng_(seed ^ 0x5EED), mixed_(seed), stimulus_(phase.activity, wtu::rate_fraction(phase.rate), seed,
                                                                   phase.first_cycle),
        cycle_(phase.first_cycle & wtu::kCycleMask), steer_(std::move(steer)) {
    for (const char* c = phase.lead; *c; ++c) {
      if (*c == 'G') queue_.push_back(gap_event());
      if (*c == 'X') queue_.push_back(Event{Event::kFlush, {}, 0});
      if (*c == 'R') queue_.push_back(Event{Event::kReset, {}, 0});
    }
  }

  bool done() const { return queue_.empty() && frames_ >= phase_.frames; }

  const Event* peek() {
    fill();
    return queue_.empty() ? nullptr : &queue_.front();
  }

  Event pop() {
    fill();
    Event event = queue_.front();
    queue_.pop_front();
    return event;
  }

 private:
  bool chance(double p) { return double(prng_.next() % 1000000) < p * 1e6; }

  Event gap_event() {
    uint64_t skip = 1 + prng_.next() % 5000;
    if (prng_.next() % 4 == 0) skip = uint64_t(1) << (prng_.next() % 40);
    cycle_ = (cycle_ + skip) & wtu::kCycleMask;
    stimulus_.skip(skip);
    return Event{Event::kGap, {}, cycle_};
  }

  void fill() {
    if (!queue_.empty() || frames_ >= phase_.frames) return;
    if (frames_ > 0) {
      if (chance(phase_.flush_chance)) queue_.push_back(Event{Event::kFlush, {}, 0});
      if (chance(phase_.reset_chance)) queue_.push_back(Event{Event::kReset, {}, 0});
      if (chance(phase_.gap_chance)) queue_.push_back(gap_event());
    }
    Event event{Event::kFrame, steer_ ? steer_(cycle_) : phase_.mixed ? mixed_.next(cycle_) : stimulus_.next(), 0};
    event.frame.cycle &= wtu::kCycleMask;
    cycle_ = (event.frame.cycle + 1) & wtu::kCycleMask;
    queue_.push_back(event);
    ++frames_;
  }

  Phase phase_;
  wtu::Prng prng_;
  MixedSource mixed_;
  wtu::Stimulus stimulus_;
  uint64_t cycle_;
  Steer steer_;
  int frames_ = 0;
  std::deque<Event> queue_;
};

// PAGE STAGER STAND-IN
enum HalfState { kFree, kOpen, kQueued };

struct HalfPage {
  wtu::Page words{};
  std::bitset<256> written;
  int crossings = 0;
  HalfState state = kFree;
  uint64_t release_at = 0;
};

struct BankPages {
  std::array<HalfPage, 2> half;
  int open_half = 0;
};

// HARNESS
class Harness {
 public:
  Harness(uint64_t seed, bool quick) : seed_(seed), quick_(quick), prng_(seed), top_(new Vcoder_tb) {
    top_->epoch = epoch_;
    reset_standin();
    model_ = std::make_unique<wtu::Coder>(kPort, epoch_);
  }

  int run();

 private:
  void tick();
  void drive();
  void start_frame();
  void start_reset();
  void pulse_flush();
  void present(bool valid);
  void collect();
  void bundle(int lane);
  void release();
  void fail(const char* format, ...);
  void reset_standin();
  void take_model_pages();
  void core_reset();
  void check_page(int bank, const HalfPage& page);
  void run_phase(const Phase& phase, uint64_t seed);
  wtu::Frame steer_frame(uint64_t cycle);
  void drain();
  bool chance(double p) { return double(prng_.next() % 1000000) < p * 1e6; }
  uint64_t random(uint64_t low, uint64_t high) { return low + prng_.next() % (high - low + 1); }

  uint64_t seed_;
  bool quick_;
  wtu::Prng prng_;
  std::unique_ptr<Vcoder_tb> top_;
  std::unique_ptr<wtu::Coder> model_;
  uint8_t epoch_ = 0x5C;
  uint64_t now_ = 0;
  uint64_t last_progress_ = 0;
  int errors_ = 0;

  // Source
  EventSource* source_ = nullptr;
  const Phase* phase_ = nullptr;
  bool presenting_ = false;
  wtu::Frame frame_{};
  bool frame_gap_ = false;
  int pair_ = 0;
  int wait_ = 0;
  bool flush_pulse_ = false;
  uint64_t due_flushes_ = 0;  // flushes requested with the next frame already committed
  int reset_left_ = 0;
  bool early_flush_done_ = false;

  // Stager and expectations
  std::array<BankPages, 64> banks_;
  std::array<std::deque<wtu::Page>, 64> expected_;
  std::deque<uint64_t> expected_flush_;

  // Figures
  uint64_t pages_checked_ = 0, stall_cycles_ = 0, flushes_ = 0, gaps_ = 0, resets_ = 0, frames_ = 0;
  uint64_t crossings_ = 0, refused_in_reset_ = 0, one_over_ = 0;
  std::array<uint64_t, 64> steer_word_{};
  wtu::CoderStats totals_{};
  void add_stats();
};

void Harness::fail(const char* format, ...) {
  ++errors_;
  if (errors_ > 20) return;
  va_list args;
  va_start(args, format);
  std::fprintf(stderr, "coder_tb: cycle %llu: ", (unsigned long long)now_);
  std::vfprintf(stderr, format, args);
  std::fputc('\n', stderr);
  va_end(args);
}

void Harness::reset_standin() {
  for (auto& bank : banks_) {
    bank = BankPages{};
    bank.half[0].state = kOpen;
  }
  top_->stager_half_free = ~uint64_t(0);
}

void Harness::add_stats() {
  const wtu::CoderStats& s = model_->stats();
  totals_.frames += s.frames;
  totals_.pages_closed += s.pages_closed;
  totals_.fill_closes += s.fill_closes;
  totals_.gap_closes += s.gap_closes;
  totals_.flush_closes += s.flush_closes;
  totals_.header_rewrites += s.header_rewrites;
  totals_.tight_fits += s.tight_fits;
  totals_.short_runs += s.short_runs;
  totals_.long_runs += s.long_runs;
  totals_.run_max += s.run_max;
  totals_.sparse += s.sparse;
  totals_.literals += s.literals;
}

void Harness::take_model_pages() {
  for (const wtu::Page& page : model_->take_pages()) expected_[page[0] & 63].push_back(page);
}

// A core reset loses the open pages and the queued ones with the stager.
void Harness::core_reset() {
  add_stats();
  ++resets_;
  ++epoch_;
  model_ = std::make_unique<wtu::Coder>(kPort, epoch_);
  for (auto& queue : expected_) queue.clear();
  expected_flush_.clear();
  early_flush_done_ = false;
  // The frame being presented is abandoned; its successor comes first after the reset.
  presenting_ = false;
}

// SOURCE
void Harness::start_frame() {
  Event event = source_->pop();
  frame_ = event.frame;
  model_->frame(frame_);
  take_model_pages();
  ++frames_;
  presenting_ = true;
  pair_ = 0;
}

// The next frame is presented through the reset and in its first cycle after
void Harness::start_reset() {
  core_reset();
  top_->core_reset = 1;
  top_->epoch = epoch_;
  reset_standin();
  reset_left_ = kResetCycles - 1;
  frame_gap_ = false;
  top_->flush_frames_due = 0;
  const Event* event = source_->peek();
  if (event && event->kind == Event::kFrame) start_frame();
  present(presenting_);
}

void Harness::pulse_flush() {
  model_->flush();
  take_model_pages();
  expected_flush_.push_back(model_->last_cycle());
  top_->flush_request = 1;
  ++flushes_;
}

void Harness::present(bool valid) {
  top_->pair_valid = valid && presenting_;
  if (!presenting_) return;
  top_->pair_index = pair_;
  top_->frame_cycle = frame_.cycle;
  top_->frame_gap = frame_gap_;
  for (int i = 0; i < 4; ++i) {
    uint64_t word = frame_.bank[2 * pair_ + i / 2];
    top_->pair_data[i] = uint32_t(i % 2 ? word >> 32 : word);
  }
}

void Harness::drive() {
  top_->flush_request = 0;
  top_->core_reset = reset_left_ > 0;
  if (reset_left_ > 0) {
    reset_standin();
    --reset_left_;
    present(true);
    return;
  }

  // Flushes and resets may also arrive while a frame is being read
  if (presenting_) {
    const Event* event = source_->peek();
    if (pair_ > 0 && !early_flush_done_ && event && event->kind == Event::kFlush && chance(0.05)) {
      source_->pop();
      pulse_flush();
      top_->flush_frames_due = 1;  // the frame being read was committed before the request
      early_flush_done_ = true;
    } else if (event && event->kind == Event::kReset && chance(0.05)) {
      source_->pop();
      start_reset();
      return;
    }
    present(chance(phase_->valid_chance));
    return;
  }

  top_->pair_valid = 0;
  if (wait_ > 0) {
    --wait_;
    return;
  }

  // Passes and resets ahead of the next frame. A frame never shares the
  // cycle of a flush request, so the pass comes first.
  while (const Event* event = source_->peek()) {
    if (event->kind == Event::kFrame) {
      start_frame();
      present(chance(phase_->valid_chance));
      return;
    }
    Event e = source_->pop();
    if (e.kind == Event::kGap) {
      model_->gap(e.cycle);
      take_model_pages();
      frame_gap_ = true;
      ++gaps_;
    } else if (e.kind == Event::kFlush) {
      // Sometimes the next frame was committed before the request: the skid
      // buffer then shows a frame due, and the pass must wait for it.
      const Event* next = source_->peek();
      if (next && next->kind == Event::kFrame && chance(0.3)) {
        start_frame();
        pulse_flush();
        top_->flush_frames_due = 1;
        early_flush_done_ = true;
        ++due_flushes_;
        present(chance(phase_->valid_chance));
        return;
      }
      pulse_flush();
      wait_ = int(random(0, 3));
      return;
    } else {
      start_reset();
      return;
    }
  }
}

void Harness::tick() {
  top_->core_clk = 0;
  top_->eval();
  drive();
  top_->eval();
  bool valid = top_->pair_valid, ready = top_->pair_ready, in_reset = top_->core_reset;
  if (in_reset && valid && ready) fail("pair taken during reset");
  if (in_reset && valid) ++refused_in_reset_;
  if (!in_reset && valid && !ready) ++stall_cycles_;

  top_->core_clk = 1;
  top_->eval();
  ++now_;

  if (!in_reset && valid && ready) last_progress_ = now_;
  if (now_ - last_progress_ > kStuckCycles && (presenting_ || !source_->done())) {
    fail("no pair taken for %d cycles", kStuckCycles);
    std::printf("FAIL: admission stuck\n");
    std::exit(1);
  }

  if (!in_reset && valid && ready) {
    if (++pair_ == 32) {
      presenting_ = false;
      frame_gap_ = false;
      early_flush_done_ = false;
      top_->flush_frames_due = 0;  // the skid's count reaches the mark a cycle after the last take
      wait_ = int(random(0, phase_->idle_max));
    }
  }
  if (!in_reset) collect();
  release();

  uint64_t free = 0;
  for (int b = 0; b < 64; ++b)
    if (banks_[b].half[banks_[b].open_half ^ 1].state == kFree) free |= uint64_t(1) << b;
  top_->stager_half_free = free;
}

// BUNDLES
void Harness::collect() {
  for (int lane = 0; lane < 2; ++lane)
    if (field(top_->bundle_valid, lane, 1)) bundle(lane);

  if (top_->flush_done) {
    if (expected_flush_.empty()) {
      fail("flush_done without a flush");
    } else {
      if (top_->flush_cycle != expected_flush_.front())
        fail("flush_done cycle %llx, model %llx", (unsigned long long)top_->flush_cycle,
             (unsigned long long)expected_flush_.front());
      expected_flush_.pop_front();
    }
    for (int lane = 0; lane < 2; ++lane)
      if (!field(top_->bundle_valid, lane, 1) || field(top_->bundle_k, 5 * lane, 5) != 31)
        fail("flush_done ahead of the pass's last bundle (lane %d valid %d k %d)", lane,
             int(field(top_->bundle_valid, lane, 1)), int(field(top_->bundle_k, 5 * lane, 5)));
  }
}

void Harness::bundle(int lane) {
  int k = int(field(top_->bundle_k, 5 * lane, 5));
  int bank = 2 * k + lane;
  BankPages& pages = banks_[bank];

  auto write = [&](uint64_t address, uint32_t data, const char* what) {
    int half = int(address >> 8), word = int(address & 255);
    HalfPage& page = pages.half[half];
    if (half != pages.open_half || page.state != kOpen)
      fail("bank %d: %s word %d written to half %d (open %d, state %d)", bank, what, word, half, pages.open_half,
           page.state);
    if (word < 4 && std::strcmp(what, "header") != 0) fail("bank %d: %s word %d lands in the header", bank, what, word);
    page.words[word] = data;
    page.written.set(word);
  };

  // Old words and close
  int old_count = int(field(top_->bundle_old_count, 2 * lane, 2));
  for (int i = 0; i < old_count; ++i)
    write(field(top_->bundle_old_address, 9 * (2 * lane + i), 9),
          uint32_t(field(top_->bundle_old_data, 32 * (2 * lane + i), 32)), "old");
  if (field(top_->bundle_close, lane, 1)) {
    int half = int(field(top_->bundle_close_half, lane, 1));
    if (half != pages.open_half) fail("bank %d: closes half %d, open %d", bank, half, pages.open_half);
    write(uint64_t(half) << 8 | 3, uint32_t(field(top_->bundle_close_word, 32 * lane, 32)), "header");
    pages.half[half].state = kQueued;
    pages.half[half].release_at = now_ + random(phase_->release_min, phase_->release_max);
  }

  // Open
  if (field(top_->bundle_open, lane, 1)) {
    int half = int(field(top_->bundle_open_half, lane, 1));
    if (field(top_->bundle_close, lane, 1)) {
      HalfPage& page = pages.half[half];
      if (page.state != kFree) fail("bank %d: opens half %d which is not free (state %d)", bank, half, page.state);
      page = HalfPage{};
      page.state = kOpen;
      pages.open_half = half;
    } else if (half != pages.open_half) {
      fail("bank %d: header written to half %d, open %d", bank, half, pages.open_half);
    }
    for (int i = 0; i < 3; ++i)
      write(uint64_t(half) << 8 | i, uint32_t(field(top_->bundle_open_word, 32 * (3 * lane + i), 32)), "header");
  }

  // New words
  int new_count = int(field(top_->bundle_new_count, 2 * lane, 2));
  for (int i = 0; i < new_count; ++i)
    write(field(top_->bundle_new_address, 9 * (3 * lane + i), 9),
          uint32_t(field(top_->bundle_new_data, 32 * (3 * lane + i), 32)), "new");

  if (field(top_->half_full_crossed, lane, 1)) {
    ++pages.half[pages.open_half].crossings;
    ++crossings_;
  }
}

// FLUSH STAND-IN
void Harness::check_page(int bank, const HalfPage& page) {
  if (expected_[bank].empty()) {
    fail("bank %d: page seq %u closed, model has none", bank, page.words[0] >> 16);
    return;
  }
  wtu::Page model = expected_[bank].front();
  expected_[bank].pop_front();
  int used = int(page.words[3] & 0x1FFF);
  int last = 4 + wtu::page_body_words(used);
  for (int w = 0; w < last; ++w)
    if (!page.written[w]) fail("bank %d seq %u: word %d never written", bank, page.words[0] >> 16, w);
  int differ = 0;
  for (int w = 0; w < 256; ++w) {
    if (page.words[w] != model[w]) {
      if (differ++ < 4)
        fail("bank %d seq %u: word %d is %08x, model %08x", bank, model[0] >> 16, w, page.words[w], model[w]);
    }
  }
  // A pass close may take the page past half full with its closing run, and
  // then reports no crossing because the page closes in the same visit.
  int half = wtu::kBodyBits / 2;
  bool crossings_ok = used < half ? page.crossings == 0
                      : used >= half + wtu::kReserveBits ? page.crossings == 1
                      : page.crossings <= 1;
  if (!crossings_ok)
    fail("bank %d seq %u: %d half-full crossings with %d bits used", bank, model[0] >> 16, page.crossings, used);
  ++pages_checked_;
}

void Harness::release() {
  for (int b = 0; b < 64; ++b) {
    for (auto& page : banks_[b].half) {
      if (page.state == kQueued && page.release_at <= now_) {
        check_page(b, page);
        page.state = kFree;
      }
    }
  }
}

// PHASES
// Picks each bank's next group so that pages end exactly at the reserve
// limit or one bit past it, where the fit test decides.
wtu::Frame Harness::steer_frame(uint64_t cycle) {
  wtu::Frame frame;
  frame.cycle = cycle;
  auto sparse = [&](int count) {
    uint64_t mask = 0;
    while (__builtin_popcountll(mask) < count) mask |= uint64_t(1) << (prng_.next() % 64);
    return mask;
  };
  for (int b = 0; b < 64; ++b) {
    uint32_t run = model_->pending_run(b);
    int run_bits = run == 0 ? 0 : run <= 16 ? 6 : 18;
    int room = wtu::kBodyBits - wtu::kReserveBits - model_->used_bits(b) - run_bits;
    uint64_t mask;
    if (prng_.next() % 8 == 0) {
      mask = 0;
    } else if (room > 120) {
      mask = prng_.next() % 2 ? sparse(1 + int(prng_.next() % 8)) : ~sparse(3);
    } else if (room == 66 || room == 65) {
      mask = ~sparse(2);
      one_over_ += room == 65;
    } else if (room >= 10 && room <= 53 && (room % 6 == 5 || room % 6 == 4)) {
      mask = sparse((room + 1 - 5) / 6);
      one_over_ += room % 6 == 4;
    } else {
      mask = sparse(1);
    }
    steer_word_[b] ^= mask;
    frame.bank[b] = steer_word_[b];
  }
  return frame;
}

void Harness::run_phase(const Phase& phase, uint64_t seed) {
  EventSource::Steer steer;
  if (phase.steered) steer = [this](uint64_t cycle) { return steer_frame(cycle); };
  EventSource source(phase, seed, steer);
  source_ = &source;
  phase_ = &phase;
  uint64_t start = now_, pages = pages_checked_;
  while (!source.done() || presenting_ || reset_left_ > 0 || wait_ > 0) tick();
  std::printf("phase %-10s %8llu cycles %6llu pages\n", phase.name, (unsigned long long)(now_ - start),
              (unsigned long long)(pages_checked_ - pages));
}

// Final flush, then every queued page out and nothing left in the model
void Harness::drain() {
  static const Phase flush_phase{"drain", false, false, wtu::Activity::Idle, 0, 0, 0, 0, 0, 0, 1.0, 0, 1, 50, "X"};
  EventSource source(flush_phase, 1);
  source_ = &source;
  phase_ = &flush_phase;
  while (!source.done() || wait_ > 0) tick();
  auto queued = [&] {
    for (auto& bank : banks_)
      for (auto& page : bank.half)
        if (page.state == kQueued) return true;
    return false;
  };
  for (int i = 0; i < 200 || ((queued() || top_->flush_busy) && i < 50000); ++i) tick();
  for (int b = 0; b < 64; ++b) {
    for (auto& page : banks_[b].half)
      if (page.state == kQueued)
        fail("bank %d: page seq %u still queued at the end, release at %llu", b, page.words[0] >> 16,
             (unsigned long long)page.release_at);
    if (!expected_[b].empty()) {
      const wtu::Page& page = expected_[b].front();
      fail("bank %d: model closed %zu pages the design did not, first seq %u used %u flush %u first cycle %llx",
           b, expected_[b].size(), page[0] >> 16, page[3] & 0x1FFF, (page[3] >> 13) & 1,
           (unsigned long long)(page[1] | uint64_t(page[2] & 0xFFFF) << 32));
    }
  }
  if (!expected_flush_.empty()) fail("%zu flush passes never reported done", expected_flush_.size());
}

int Harness::run() {
  top_->core_reset = 1;
  top_->core_clk = 0;
  top_->eval();
  static const Phase idle_start{"start", false, false, wtu::Activity::Idle, 0, 0, 0, 0, 0, 0, 1.0, 0, 1, 1, ""};
  phase_ = &idle_start;
  EventSource none(idle_start, 1);
  source_ = &none;
  reset_left_ = kResetCycles;
  for (int i = 0; i < kResetCycles + 2; ++i) tick();

  int scale = quick_ ? 4 : 1;
  // name, mixed, activity, rate, frames, first cycle, gap, flush, reset, valid, idle, release min/max, lead
  const Phase phases[] = {
      {"lead", true, false, wtu::Activity::Sparse, 0, 200 / scale, 0x1234, 0.05, 0.05, 0, 0.9, 3, 1, 40, "XGG"},
      {"sparse", false, false, wtu::Activity::Sparse, 1.0, 3000 / scale, 0xFFFFFFF00ull, 0.01, 0.01, 0, 0.8, 4, 1, 200, "G"},
      {"mixed", true, false, wtu::Activity::Sparse, 0, 3000 / scale, 0x10000, 0.005, 0.005, 0.002, 0.95, 2, 1, 100, "XG"},
      {"toggle", false, false, wtu::Activity::Toggle, 100, 3000 / scale, 0xFFFFFFFFF000ull, 0.002, 0.002, 0, 1.0, 0, 100, 6000,
       "G"},
      {"edge", false, false, wtu::Activity::Edge, 5.0, 3000 / scale, 77, 0.005, 0.005, 0.001, 0.9, 3, 1, 300, "R"},
      {"stall", true, false, wtu::Activity::Sparse, 0, 2000 / scale, 0x42, 0.01, 0.01, 0, 1.0, 0, 2000, 9000, "G"},
      {"reset", true, false, wtu::Activity::Sparse, 0, 1500 / scale, 0x99, 0.01, 0.01, 0.01, 0.9, 2, 1, 2000, "R"},
      {"idle", false, false, wtu::Activity::Idle, 0, quick_ ? 5000 : 70000, 0x1000000000000ull - 30000, 0, 0, 0, 1.0, 0, 1, 10,
       "G"},
      {"sparse-low", false, false, wtu::Activity::Sparse, 0.02, 4000 / scale, 0x7, 0.002, 0.002, 0, 0.95, 1, 1, 50, "G"},
      {"boundary", true, true, wtu::Activity::Sparse, 0, 3000 / scale, 0x5A5A, 0.002, 0.002, 0, 0.95, 1, 1, 300, "G"},
  };
  uint64_t phase_seed = seed_;
  for (const Phase& phase : phases) {
    run_phase(phase, phase_seed);
    phase_seed = phase_seed * 6364136223846793005ull + 1442695040888963407ull;
  }
  drain();
  add_stats();

  std::printf("flushes with the next frame due %llu\n", (unsigned long long)due_flushes_);
  std::printf("pages %llu, frames %llu, gaps %llu, flushes %llu, resets %llu, stall cycles %llu, "
              "refused in reset %llu, half-full crossings %llu, one bit over %llu\n",
              (unsigned long long)pages_checked_, (unsigned long long)frames_, (unsigned long long)gaps_,
              (unsigned long long)flushes_, (unsigned long long)resets_, (unsigned long long)stall_cycles_,
              (unsigned long long)refused_in_reset_, (unsigned long long)crossings_,
              (unsigned long long)one_over_);
  std::printf("model: fill closes %llu, gap closes %llu, flush closes %llu, header rewrites %llu, tight fits %llu, "
              "short runs %llu, long runs %llu, run max %llu, sparse %llu, literals %llu\n",
              (unsigned long long)totals_.fill_closes, (unsigned long long)totals_.gap_closes,
              (unsigned long long)totals_.flush_closes, (unsigned long long)totals_.header_rewrites,
              (unsigned long long)totals_.tight_fits, (unsigned long long)totals_.short_runs,
              (unsigned long long)totals_.long_runs, (unsigned long long)totals_.run_max,
              (unsigned long long)totals_.sparse, (unsigned long long)totals_.literals);

  // Every case the run is meant to cover must have happened
  struct { const char* name; uint64_t count; } coverage[] = {
      {"fill closes", totals_.fill_closes}, {"gap closes", totals_.gap_closes},
      {"flush closes", totals_.flush_closes}, {"header rewrites", totals_.header_rewrites},
      {"tight fits", totals_.tight_fits}, {"one bit over", one_over_}, {"short runs", totals_.short_runs},
      {"long runs", totals_.long_runs}, {"run max", quick_ ? 1 : totals_.run_max},
      {"sparse", totals_.sparse}, {"literals", totals_.literals}, {"admission stalls", stall_cycles_},
      {"resets", resets_}, {"half-full crossings", crossings_}, {"pages", pages_checked_},
      {"flushes with a frame due", due_flushes_}};
  for (const auto& item : coverage)
    if (item.count == 0) fail("coverage: no %s", item.name);

  if (errors_ > 0 || Verilated::gotError()) {
    std::printf("FAIL: %d errors\n", errors_);
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  bool quick = false;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (!std::strcmp(argv[i], "--quick")) quick = true;
  }
  Harness harness(seed, quick);
  int status = harness.run();
  return status;
}
