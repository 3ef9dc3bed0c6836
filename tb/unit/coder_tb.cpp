#include <algorithm>
#include <array>
#include <bitset>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <initializer_list>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vcoder_tb.h"
#include "wtu/model.hpp"

namespace {

constexpr int kPort = 1;
constexpr int kResetCycles = 8;
constexpr int kLongResetCycles = 40;    // long enough for an apply to arrive inside it
constexpr int kStuckCycles = 200000;    // longest stand-in flush delay is 9000
constexpr int kBusyLimit = 400000;      // register cycles an apply may stay busy
// Admission acts on the synchronised selection one cycle after it changes,
// which puts the selection at admission 2 to 3 core cycles after the apply
// as in the specification's apply timeline. A due mask pass must then go
// first at the next frame boundary.
constexpr int kSelectionDelay = 1;

enum VisitKind { kVisitFrame = 0, kVisitGap = 1, kVisitFlush = 2, kVisitMask = 3, kVisitNone = 4 };
const char* kind_name(int kind) {
  static const char* names[] = {"frame", "gap", "flush", "mask", "none"};
  return names[kind >= 0 && kind < 5 ? kind : 4];
}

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

// MASK SELECTION
// 00 means no mask, 01 copy 1 active, 11 copy 0 active
int active_copy(int selection) { return selection == 1 ? 1 : 0; }
int staging_copy(int selection) { return 1 - active_copy(selection); }
int next_selection(int selection) { return selection == 1 ? 3 : 1; }

// STIMULUS
struct Event {
  enum Kind { kFrame, kGap, kFlush, kReset, kAllReset } kind;
  wtu::Frame frame;
  uint64_t cycle;
};

enum Scenario {
  kAnyTime,       // apply at a random moment
  kMidFrame,      // selection arrives while a frame is read
  kFlushDue,      // a flush waits behind the frame being read
  kGapDue,        // the next frame carries the gap flag
  kFlushPass,     // selection arrives during a flush pass
  kGapPass,       // selection arrives during a gap pass
  kIdle,          // no frame being read
  kResetPending,  // core reset shortly after the apply
  kInReset,       // apply during a core reset
  kScenarios,
  kNoScenario = kScenarios
};
const char* scenario_name(int scenario) {
  static const char* names[] = {"any time", "mid frame", "flush due", "gap due", "flush pass",
                                "gap pass", "idle", "reset pending", "in reset", "none"};
  return names[scenario];
}
constexpr int kAllScenarios = (1 << kScenarios) - 1;
constexpr int scenarios(std::initializer_list<Scenario> list) {
  int bits = 0;
  for (Scenario s : list) bits |= 1 << s;
  return bits;
}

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
  const char* lead;          // events ahead of the first frame: G, X, R, A (all-domain reset)
  int applies = 0;           // scenarios allowed for mask applies, 0 for none
  int apply_wait_max = 400;  // register cycles between applies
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
      if (*c == 'A') queue_.push_back(Event{Event::kAllReset, {}, 0});
    }
  }

  bool done() const { return queue_.empty() && frames_ >= phase_.frames; }

  const Event* peek() {
    fill();
    return queue_.empty() ? nullptr : &queue_.front();
  }

  // A steered frame takes its words when it is taken, so that the model
  // has coded the frame before it.
  Event pop() {
    fill();
    Event event = queue_.front();
    queue_.pop_front();
    if (event.kind == Event::kFrame && steer_) event.frame = steer_(event.frame.cycle);
    return event;
  }

  // Puts a gap ahead of the next frame, when only frames are queued
  bool inject_gap() {
    fill();
    if (queue_.empty()) return false;
    for (const Event& event : queue_)
      if (event.kind != Event::kFrame) return false;
    uint64_t skip = 1 + prng_.next() % 5000;
    for (Event& event : queue_) event.frame.cycle = (event.frame.cycle + skip) & wtu::kCycleMask;
    cycle_ = (cycle_ + skip) & wtu::kCycleMask;
    stimulus_.skip(skip);
    queue_.push_front(Event{Event::kGap, {}, queue_.front().frame.cycle});
    return true;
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
    Event event{Event::kFrame, {}, 0};
    if (steer_) event.frame.cycle = cycle_;
    else event.frame = phase_.mixed ? mixed_.next(cycle_) : stimulus_.next();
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

// Events given to the model when admission starts them
struct ModelEvent {
  enum Kind { kFrame, kGap, kFlush } kind;
  wtu::Frame frame;
  uint64_t cycle;
};

// What a visit's bundle must do, per lane
struct VisitTag {
  int kind;
  int k;
  int selection;
  bool must_close;  // mask pass: codes or a pending run before the pass
};

struct StagingWrite {
  int port, copy, word;
  uint32_t data;
};

enum RegisterState { kRegisterIdle, kRegisterWriting, kRegisterArmed, kRegisterBusy };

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
  bool scenario_step();
  void finish_scenario();
  void abandon_scenario();
  void start_frame();
  void start_reset(bool all, int cycles);
  void pulse_flush();
  void fire();
  void present(bool valid);
  void check_commit(bool valid, bool ready);
  void observe();
  void start_sequence(int kind, int selection);
  void check_acknowledge(bool first_after_reset);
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

  // Register side
  void register_edge();
  void register_side(int acknowledge);
  void prepare_writes();
  wtu::Masks masks_of(int selection) const;
  wtu::Masks choose_masks();
  bool register_settled() const { return register_state_ == kRegisterIdle && !fire_ && scenario_ == kNoScenario; }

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
  uint64_t due_flushes_ = 0;  // flushes requested with the next frame already committed
  int reset_left_ = 0;
  int all_reset_left_ = 0;
  bool early_flush_done_ = false;
  bool hold_frames_ = false;
  bool no_wait_once_ = false;

  // Model, fed in the order that admission starts frames and passes
  std::deque<ModelEvent> pending_;
  bool flush_outstanding_ = false;  // requested, its pass not yet seen
  uint64_t flush_pulse_cycle_ = 0;

  // Visit stream
  bool in_reset_ = false, previous_in_reset_ = false;
  int selection_now_ = 0;           // synchronised selection in the current cycle
  std::deque<int> selection_history_;
  int adopted_ = 0;                 // the port's copy as the stream shows it
  bool sequence_active_ = false;
  int sequence_kind_ = kVisitNone;
  int sequence_k_ = 0;
  int last_sequence_kind_ = kVisitNone;
  bool at_boundary_ = false;
  int committed_ = kVisitNone;
  bool gap_started_ = false;        // gap pass seen for the frame being presented
  bool mask_running_ = false;
  std::array<bool, 64> must_close_{};
  std::array<std::deque<VisitTag>, 2> tags_;
  int acknowledge_previous_ = 0;
  int acknowledge_expected_ = 0;
  int acknowledge_window_ = 0;
  uint64_t selection_change_cycle_ = 0;
  bool change_at_boundary_ = false;
  bool pair0_busy_ = false;

  // Register side
  bool reg_clk_ = false;
  double reg_phase_ = 0, reg_ratio_ = 0.95;
  int selection_ = 0;
  RegisterState register_state_ = kRegisterIdle;
  int register_wait_ = 0;
  uint64_t busy_cycles_ = 0;
  bool fire_ = false;
  std::deque<StagingWrite> writes_;
  bool arm_after_writes_ = false;
  std::array<std::array<uint64_t, 64>, 2> shadow_{};  // the port's two mask copies as written
  wtu::Masks staged_{};

  // Scenario
  int scenario_ = kNoScenario;
  int scenario_step_ = 0;
  int scenario_count_ = 0;
  int fire_at_reset_left_ = -1;
  bool flush_seen_ = false, gap_seen_ = false, mask_done_seen_ = false;

  // Stager and expectations
  std::array<BankPages, 64> banks_;
  std::array<std::deque<wtu::Page>, 64> expected_;
  std::deque<uint64_t> expected_flush_;

  // Figures
  uint64_t pages_checked_ = 0, stall_cycles_ = 0, flushes_ = 0, gaps_ = 0, resets_ = 0, frames_ = 0;
  uint64_t crossings_ = 0, refused_in_reset_ = 0, one_over_ = 0;
  uint64_t applies_ = 0, mask_passes_ = 0, mask_closes_ = 0, mask_rewrites_ = 0, mask_untouched_ = 0;
  uint64_t mask_stall_cycles_ = 0, mask_before_flush_ = 0, mask_before_gap_ = 0, mask_after_flush_ = 0;
  uint64_t mask_after_gap_ = 0, idle_passes_ = 0, resets_pending_apply_ = 0, adopted_in_reset_ = 0;
  uint64_t all_resets_ = 0, other_port_writes_ = 0, unmasked_signals_ = 0, staging_writes_ = 0;
  uint64_t writes_in_reset_ = 0, frames_without_mask_ = 0, masked_pages_ = 0;
  std::array<uint64_t, kScenarios> scenario_runs_{};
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
  pending_.clear();
  flush_outstanding_ = false;
  early_flush_done_ = false;
  for (auto& queue : tags_) queue.clear();
  sequence_active_ = false;
  at_boundary_ = false;
  committed_ = kVisitNone;
  gap_started_ = false;
  mask_running_ = false;
  acknowledge_window_ = 0;
  last_sequence_kind_ = kVisitNone;
  abandon_scenario();
  // The frame being presented is abandoned; its successor comes first after the reset.
  presenting_ = false;
}

// MASKS
wtu::Masks Harness::masks_of(int selection) const {
  wtu::Masks masks{};
  if (selection != 0) masks = shadow_[active_copy(selection)];
  return masks;
}

wtu::Masks Harness::choose_masks() {
  wtu::Masks masks{};
  int pattern = int(prng_.next() % 16);
  for (int b = 0; b < 64; ++b) {
    if (pattern == 0) masks[b] = 0;
    else if (pattern == 1) masks[b] = ~uint64_t(0);
    else if (pattern == 2) masks[b] = wtu::noisy_mask(b);
    else {
      switch (prng_.next() % 10) {
        case 0: case 1: case 2: masks[b] = 0; break;
        case 3: case 4: masks[b] = wtu::noisy_mask(b); break;
        case 5: masks[b] = wtu::noisy_mask(b) | uint64_t(1) << (prng_.next() % 64); break;
        case 6: masks[b] = prng_.next(); break;
        case 7: masks[b] = ~uint64_t(0); break;
        default: masks[b] = masks_of(selection_)[b]; break;
      }
    }
  }
  return masks;
}

// The 128 words of the next mask in random order into the staging copy,
// some after a word of other data into the same place, mixed with writes
// for the other port.
void Harness::prepare_writes() {
  staged_ = choose_masks();
  arm_after_writes_ = true;
  int copy = staging_copy(selection_);
  std::vector<int> order(128);
  for (int w = 0; w < 128; ++w) order[w] = w;
  for (int i = 127; i > 0; --i) std::swap(order[i], order[prng_.next() % (i + 1)]);
  writes_.clear();
  for (int w : order) {
    if (chance(0.1)) writes_.push_back({kPort, copy, w, uint32_t(prng_.next())});
    if (chance(0.1)) writes_.push_back({1 - kPort, int(prng_.next() % 2), int(prng_.next() % 128), uint32_t(prng_.next())});
    writes_.push_back({kPort, copy, w, uint32_t(staged_[w / 2] >> (32 * (w % 2)))});
  }
}

// REGISTER CLOCK
// reg_clk runs a little slower than half the core clock and drifts, and
// changes at most once per core cycle, between the core edges.
void Harness::register_edge() {
  if (now_ % 1000 == 0) reg_ratio_ = 0.90 + double(prng_.next() % 100) / 1000;
  reg_phase_ += reg_ratio_;
  if (reg_phase_ < 1.0) return;
  reg_phase_ -= 1.0;
  reg_clk_ = !reg_clk_;
  if (!reg_clk_) {
    top_->reg_clk = 0;
    top_->eval();
    return;
  }
  int acknowledge = top_->register_acknowledge;
  bool written = top_->mask_write_enable;
  top_->reg_clk = 1;
  top_->eval();
  if (written) {
    if (top_->mask_write_port == kPort) {
      int word = top_->mask_write_word;
      uint64_t& entry = shadow_[top_->mask_write_copy][word / 2];
      int shift = 32 * (word % 2);
      entry = (entry & ~(uint64_t(0xFFFFFFFFu) << shift)) | uint64_t(top_->mask_write_data) << shift;
      ++staging_writes_;
      if (in_reset_) ++writes_in_reset_;
    } else {
      ++other_port_writes_;
    }
  }
  register_side(acknowledge);
  top_->eval();
}

// The register file's part: staging writes only while no apply is busy,
// and an apply steps the selection one bit.
void Harness::register_side(int acknowledge) {
  top_->mask_write_enable = 0;
  bool busy = acknowledge != selection_;
  switch (register_state_) {
    case kRegisterBusy:
      if (!busy) {
        register_state_ = kRegisterIdle;
        register_wait_ = int(random(0, phase_->apply_wait_max));
      } else if (++busy_cycles_ > kBusyLimit) {
        fail("apply to selection %d not acknowledged in %d register cycles", selection_, kBusyLimit);
        std::printf("FAIL: apply stuck\n");
        std::exit(1);
      }
      break;
    case kRegisterIdle:
      if (busy) fail("register side idle with acknowledge %d against selection %d", acknowledge, selection_);
      if (register_wait_ > 0) {
        --register_wait_;
        // Other data into the staging copy, which the port never reads
        if (chance(0.05)) {
          top_->mask_write_enable = 1;
          top_->mask_write_port = kPort;
          top_->mask_write_copy = staging_copy(selection_);
          top_->mask_write_word = uint8_t(prng_.next() % 128);
          top_->mask_write_data = uint32_t(prng_.next());
        }
      } else if (phase_->applies != 0) {
        prepare_writes();
        register_state_ = kRegisterWriting;
      }
      break;
    case kRegisterWriting:
      if (writes_.empty()) {
        register_state_ = arm_after_writes_ ? kRegisterArmed : kRegisterIdle;
      } else if (chance(0.7)) {
        StagingWrite write = writes_.front();
        writes_.pop_front();
        top_->mask_write_enable = 1;
        top_->mask_write_port = write.port;
        top_->mask_write_copy = write.copy;
        top_->mask_write_word = write.word;
        top_->mask_write_data = write.data;
      }
      break;
    case kRegisterArmed:
      if (fire_) {
        for (int b = 0; b < 64; ++b)
          if (shadow_[staging_copy(selection_)][b] != staged_[b]) fail("staging copy bank %d not as staged", b);
        fire_ = false;
        selection_ = next_selection(selection_);
        register_state_ = kRegisterBusy;
        busy_cycles_ = 0;
        ++applies_;
      }
      break;
  }
  top_->register_selection = selection_;
}

void Harness::fire() { fire_ = true; }

// SOURCE
void Harness::start_frame() {
  Event event = source_->pop();
  frame_ = event.frame;
  pending_.push_back(ModelEvent{ModelEvent::kFrame, frame_, 0});
  ++frames_;
  presenting_ = true;
  gap_started_ = false;
  pair_ = 0;
}

// The next frame is presented through the reset and in its first cycle after
void Harness::start_reset(bool all, int cycles) {
  if (selection_ != adopted_ || fire_) ++resets_pending_apply_;
  core_reset();
  top_->core_reset = 1;
  if (all) {
    // The register side's selection goes back to 00 with the all-domain reset
    ++all_resets_;
    all_reset_left_ = cycles - 2;
    top_->core_fifo_reset = 1;
    selection_ = 0;
    top_->register_selection = 0;
    register_state_ = kRegisterIdle;
    register_wait_ = 0;
    fire_ = false;
    scenario_ = kNoScenario;
    writes_.clear();
    hold_frames_ = false;
  }
  top_->epoch = epoch_;
  reset_standin();
  reset_left_ = cycles - 1;
  frame_gap_ = false;
  top_->flush_frames_due = 0;
  const Event* event = source_->peek();
  if (event && event->kind == Event::kFrame && !hold_frames_) start_frame();
  present(presenting_);
}

void Harness::pulse_flush() {
  pending_.push_back(ModelEvent{ModelEvent::kFlush, {}, 0});
  flush_outstanding_ = true;
  flush_pulse_cycle_ = now_;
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

// APPLY SCENARIOS
// Each apply is timed against the stream by one scenario. Returns true
// when the scenario has driven the cycle itself.
bool Harness::scenario_step() {
  if (scenario_ == kNoScenario) {
    if (register_state_ != kRegisterArmed || fire_) return false;
    do scenario_ = int(prng_.next() % kScenarios);
    while (!(phase_->applies >> scenario_ & 1));
    scenario_step_ = 0;
    flush_seen_ = gap_seen_ = mask_done_seen_ = false;
    switch (scenario_) {
      case kAnyTime: scenario_count_ = int(random(0, 300)); break;
      case kMidFrame: scenario_count_ = int(random(1, 28)); break;
      case kIdle: scenario_count_ = int(random(10, 60)); break;
      case kResetPending: scenario_count_ = int(random(0, 60)); break;
      default: scenario_count_ = int(random(0, 12)); break;
    }
  }
  bool ending = source_->done() && !presenting_;
  switch (scenario_) {
    case kAnyTime:
      if (--scenario_count_ <= 0) {
        fire();
        finish_scenario();
      }
      break;
    case kMidFrame:
      if ((presenting_ && pair_ >= scenario_count_) || ending) {
        fire();
        finish_scenario();
      }
      break;
    case kFlushDue:
      if (presenting_ && pair_ >= 1 && pair_ <= 16 && !early_flush_done_ && !flush_outstanding_) {
        pulse_flush();
        top_->flush_frames_due = 1;  // the frame being read was committed before the request
        early_flush_done_ = true;
        fire();
        finish_scenario();
        present(chance(phase_->valid_chance));
        return true;
      }
      if (ending) {
        fire();
        finish_scenario();
      }
      break;
    case kGapDue:
      if ((presenting_ && pair_ >= 1 && pair_ <= 16 && source_->inject_gap()) || ending) {
        no_wait_once_ = presenting_;
        fire();
        finish_scenario();
      }
      break;
    case kFlushPass:
      if (scenario_step_ == 0) {
        if (!presenting_ && !flush_outstanding_) {
          pulse_flush();
          wait_ = std::max(wait_, 2);
          scenario_step_ = 1;
          return true;
        }
      } else if (flush_seen_ && --scenario_count_ <= 0) {
        fire();
        finish_scenario();
      }
      break;
    case kGapPass:
      if (scenario_step_ == 0) {
        if (!presenting_ && source_->inject_gap()) {
          scenario_step_ = 1;
        } else if (ending) {
          fire();
          finish_scenario();
        }
      } else if ((gap_seen_ && --scenario_count_ <= 0) || (ending && !frame_gap_)) {
        fire();
        finish_scenario();
      }
      break;
    case kIdle:
      // Frames wait until the pass is over
      hold_frames_ = true;
      if (scenario_step_ == 0) {
        if (!presenting_ && --scenario_count_ <= 0) {
          fire();
          scenario_step_ = 1;
          scenario_count_ = int(random(0, 40));
          pair0_busy_ = false;
        }
      } else if (mask_done_seen_ && --scenario_count_ <= 0) {
        hold_frames_ = false;
        finish_scenario();
      }
      break;
    case kResetPending:
      if (scenario_step_ == 0) {
        fire();
        scenario_step_ = 1;
      } else if (--scenario_count_ <= 0) {
        finish_scenario();
        start_reset(false, kResetCycles);
        return true;
      }
      break;
    case kInReset:
      // Some applies come just after the reset instead, and their pass runs
      // before the first frame, when no header is written yet
      if (scenario_step_ == 0) {
        if (chance(0.7)) {
          finish_scenario();
          start_reset(false, kLongResetCycles);
          fire_at_reset_left_ = kLongResetCycles - 2;
        } else {
          hold_frames_ = true;
          start_reset(false, kResetCycles);
          scenario_step_ = 1;
        }
        return true;
      }
      if (scenario_step_ == 1) {
        fire();
        scenario_step_ = 2;
        scenario_count_ = 400;
        pair0_busy_ = false;
      } else if (mask_done_seen_ || --scenario_count_ <= 0) {
        hold_frames_ = false;
        finish_scenario();
      }
      break;
  }
  return false;
}

void Harness::finish_scenario() {
  ++scenario_runs_[scenario_];
  scenario_ = kNoScenario;
}

// A core reset drops the pass that a scenario waits for
void Harness::abandon_scenario() {
  bool waiting = (scenario_ == kFlushPass || scenario_ == kGapPass || scenario_ == kIdle || scenario_ == kInReset) &&
                 scenario_step_ >= 1;
  if (!waiting) return;
  if (scenario_ == kFlushPass || scenario_ == kGapPass || (scenario_ == kInReset && scenario_step_ == 1)) fire();
  hold_frames_ = false;
  finish_scenario();
}

void Harness::drive() {
  top_->flush_request = 0;
  top_->core_reset = reset_left_ > 0;
  top_->core_fifo_reset = all_reset_left_ > 0;
  if (reset_left_ > 0) {
    reset_standin();
    if (reset_left_ == fire_at_reset_left_) {
      fire();
      fire_at_reset_left_ = -1;
    }
    --reset_left_;
    if (all_reset_left_ > 0) --all_reset_left_;
    present(true);
    return;
  }

  if (!presenting_) top_->pair_valid = 0;
  if (scenario_step()) return;

  // Flushes and resets may also arrive while a frame is being read
  if (presenting_) {
    const Event* event = source_->peek();
    if (pair_ > 0 && !early_flush_done_ && !flush_outstanding_ && event && event->kind == Event::kFlush &&
        chance(0.05)) {
      source_->pop();
      pulse_flush();
      top_->flush_frames_due = 1;  // the frame being read was committed before the request
      early_flush_done_ = true;
    } else if (event && event->kind == Event::kReset && chance(0.05)) {
      source_->pop();
      start_reset(false, kResetCycles);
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
      if (hold_frames_) return;
      start_frame();
      present(chance(phase_->valid_chance));
      return;
    }
    if (event->kind == Event::kFlush && flush_outstanding_) return;  // one request per pass
    Event e = source_->pop();
    if (e.kind == Event::kGap) {
      pending_.push_back(ModelEvent{ModelEvent::kGap, {}, e.cycle});
      frame_gap_ = true;
      ++gaps_;
    } else if (e.kind == Event::kFlush) {
      // Sometimes the next frame was committed before the request: the skid
      // buffer then shows a frame due, and the pass must wait for it.
      const Event* next = source_->peek();
      if (next && next->kind == Event::kFrame && !hold_frames_ && chance(0.3)) {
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
      start_reset(e.kind == Event::kAllReset, kResetCycles);
      return;
    }
  }
}

// ORDER AT A BOUNDARY
// Once the port is between frames and passes, the first of these to hold
// decides what runs next: a due mask pass, a flush with no frame due, a
// frame with the gap flag, a frame taken.
void Harness::check_commit(bool valid, bool ready) {
  if (in_reset_ || previous_in_reset_ || !at_boundary_ || committed_ != kVisitNone) return;
  int seen = selection_history_.size() > size_t(kSelectionDelay)
                 ? selection_history_[selection_history_.size() - 1 - kSelectionDelay]
                 : selection_now_;
  if (seen != adopted_) committed_ = kVisitMask;
  else if (flush_outstanding_ && now_ > flush_pulse_cycle_ && !top_->flush_frames_due) committed_ = kVisitFlush;
  else if (valid && top_->frame_gap && !gap_started_) committed_ = kVisitGap;
  else if (valid && ready) committed_ = kVisitFrame;
}

void Harness::tick() {
  top_->core_clk = 0;
  top_->eval();
  selection_now_ = top_->mask_selection;
  selection_history_.push_back(selection_now_);
  if (selection_history_.size() > 4) selection_history_.pop_front();
  drive();
  top_->eval();
  bool valid = top_->pair_valid, ready = top_->pair_ready, in_reset = top_->core_reset;
  in_reset_ = in_reset;
  if (in_reset && valid && ready) fail("pair taken during reset");
  if (in_reset && valid) ++refused_in_reset_;
  if (!in_reset && valid && !ready) ++stall_cycles_;
  check_commit(valid, ready);
  if (selection_now_ != adopted_ && selection_change_cycle_ == 0 && !in_reset && !previous_in_reset_) {
    selection_change_cycle_ = now_;
    change_at_boundary_ = at_boundary_ && (committed_ == kVisitNone || committed_ == kVisitMask);
  }
  if (top_->observed_pair0_free != 3) pair0_busy_ = true;

  register_edge();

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
      wait_ = no_wait_once_ ? 0 : int(random(0, phase_->idle_max));
      no_wait_once_ = false;
    }
  }
  bool first_after_reset = !in_reset && previous_in_reset_;
  if (!in_reset) {
    observe();
    collect();
  }
  check_acknowledge(first_after_reset);
  previous_in_reset_ = in_reset;
  release();

  uint64_t free = 0;
  for (int b = 0; b < 64; ++b)
    if (banks_[b].half[banks_[b].open_half ^ 1].state == kFree) free |= uint64_t(1) << b;
  top_->stager_half_free = free;
}

// VISITS
// The model takes frames, gaps and flushes in the order in which admission
// starts them, and a mask pass where admission runs it. Whether each start
// was the right one is checked against the order rule above.
void Harness::start_sequence(int kind, int selection) {
  if (committed_ == kVisitNone) fail("a %s sequence starts with nothing due at the boundary", kind_name(kind));
  else if (committed_ == kVisitMask && kind != kVisitMask)
    fail("a %s sequence starts ahead of a due mask pass (selection %d, port copy %d)", kind_name(kind),
         selection_now_, adopted_);
  else if (committed_ != kVisitMask && kind == kVisitMask)
    fail("a mask pass starts ahead of a %s sequence that was due first", kind_name(committed_));
  committed_ = kVisitNone;

  if (kind == kVisitMask) {
    if (selection == adopted_) fail("mask pass with selection %d already in force", selection);
    ++mask_passes_;
    if (!pending_.empty() && pending_.front().kind == ModelEvent::kFlush) ++mask_before_flush_;
    if (!pending_.empty() && pending_.front().kind == ModelEvent::kGap) ++mask_before_gap_;
    if (last_sequence_kind_ == kVisitFlush) ++mask_after_flush_;
    if (last_sequence_kind_ == kVisitGap) ++mask_after_gap_;
    if ((scenario_ == kIdle && scenario_step_ == 1) || (scenario_ == kInReset && scenario_step_ == 2)) {
      ++idle_passes_;
      uint64_t delay = now_ - selection_change_cycle_;
      if (change_at_boundary_ && !pair0_busy_ && delay > 3 + kSelectionDelay)
        fail("idle port starts its mask pass %llu cycles after the selection changed", (unsigned long long)delay);
    }
    wtu::Masks old_masks = masks_of(adopted_), new_masks = masks_of(selection);
    for (int b = 0; b < 64; ++b) {
      must_close_[b] = model_->used_bits(b) > 0 || model_->pending_run(b) > 0;
      unmasked_signals_ += __builtin_popcountll(old_masks[b] & ~new_masks[b]);
    }
    adopted_ = selection;
    mask_running_ = true;
    model_->mask(new_masks);
    take_model_pages();
    for (int b = 0; b < 64; ++b)
      if (model_->signal_mask(b) != new_masks[b]) fail("model bank %d keeps mask %016llx", b,
                                                       (unsigned long long)model_->signal_mask(b));
    selection_change_cycle_ = 0;
    return;
  }

  if (pending_.empty()) {
    fail("admission starts a %s sequence the stream does not hold", kind_name(kind));
    return;
  }
  ModelEvent event = pending_.front();
  static const int kinds[] = {kVisitFrame, kVisitGap, kVisitFlush};
  if (kinds[event.kind] != kind) {
    fail("admission starts a %s sequence where the stream has a %s", kind_name(kind), kind_name(kinds[event.kind]));
    return;
  }
  pending_.pop_front();
  if (event.kind == ModelEvent::kFrame) {
    if (adopted_ == 0 && std::any_of(shadow_[0].begin(), shadow_[0].end(), [](uint64_t m) { return m != 0; }))
      ++frames_without_mask_;
    model_->frame(event.frame);
  } else if (event.kind == ModelEvent::kGap) {
    // Gaps in a row give one pass
    model_->gap(event.cycle);
    while (!pending_.empty() && pending_.front().kind == ModelEvent::kGap) {
      model_->gap(pending_.front().cycle);
      pending_.pop_front();
    }
    gap_started_ = true;
    gap_seen_ = true;
  } else {
    model_->flush();
    expected_flush_.push_back(model_->last_cycle());
    flush_outstanding_ = false;
    flush_seen_ = true;
  }
  take_model_pages();
}

void Harness::observe() {
  if (!top_->observed_visit_valid) {
    if (mask_running_) ++mask_stall_cycles_;
    return;
  }
  int kind = top_->observed_visit_kind, k = top_->observed_visit_k, selection = top_->observed_visit_selection;
  if (k == 0) {
    if (sequence_active_)
      fail("a %s sequence starts while the %s sequence is at pair %d", kind_name(kind), kind_name(sequence_kind_),
           sequence_k_);
    sequence_active_ = true;
    sequence_kind_ = kind;
    at_boundary_ = false;
    start_sequence(kind, selection);
  } else if (!sequence_active_ || kind != sequence_kind_ || k != sequence_k_ + 1) {
    fail("visit %s pair %d follows %s pair %d", kind_name(kind), k, kind_name(sequence_kind_), sequence_k_);
  }
  sequence_k_ = k;
  if (selection != adopted_) fail("%s visit pair %d carries selection %d, %d in force", kind_name(kind), k, selection, adopted_);
  for (int lane = 0; lane < 2; ++lane) tags_[lane].push_back(VisitTag{kind, k, selection, must_close_[2 * k + lane]});
  if (k == 31) {
    sequence_active_ = false;
    at_boundary_ = true;
    last_sequence_kind_ = kind;
    if (kind == kVisitMask) {
      mask_running_ = false;
      mask_done_seen_ = true;
      acknowledge_expected_ = selection;
      acknowledge_window_ = 2;  // with the last visit, or at the next edge
    }
  }
}

// The acknowledge moves only after a mask pass's last visit, and during a
// core reset it follows the selection, so that at the end of the first
// cycle after the reset it holds what the port adopted.
void Harness::check_acknowledge(bool first_after_reset) {
  int acknowledge = top_->mask_acknowledge;
  if (in_reset_) {
    acknowledge_previous_ = acknowledge;
    return;
  }
  if (first_after_reset) {
    if (adopted_ != selection_now_) ++adopted_in_reset_;
    adopted_ = selection_now_;
    if (acknowledge != adopted_)
      fail("acknowledge %d after the core reset, selection %d", acknowledge, selection_now_);
    model_->mask(masks_of(adopted_));
    at_boundary_ = true;
    selection_change_cycle_ = 0;
    acknowledge_previous_ = acknowledge;
    return;
  }
  if (acknowledge != acknowledge_previous_) {
    if (acknowledge_window_ == 0) fail("acknowledge moves to %d with no mask pass ending", acknowledge);
    else if (acknowledge != acknowledge_expected_)
      fail("acknowledge %d after the mask pass of selection %d", acknowledge, acknowledge_expected_);
    acknowledge_window_ = 0;
  } else if (acknowledge_window_ > 0 && --acknowledge_window_ == 0) {
    fail("acknowledge stays %d after the last visit of the mask pass of selection %d", acknowledge,
         acknowledge_expected_);
  }
  acknowledge_previous_ = acknowledge;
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

  if (tags_[lane].empty()) {
    fail("lane %d: bundle for pair %d with no visit", lane, k);
    return;
  }
  VisitTag tag = tags_[lane].front();
  tags_[lane].pop_front();
  if (tag.k != k) fail("lane %d: bundle for pair %d, visit was pair %d", lane, k, tag.k);

  bool close = field(top_->bundle_close, lane, 1), open = field(top_->bundle_open, lane, 1);
  bool mask_write = field(top_->bundle_mask_write, lane, 1);
  int new_count = int(field(top_->bundle_new_count, 2 * lane, 2));
  uint32_t close_word = uint32_t(field(top_->bundle_close_word, 32 * lane, 32));
  bool header_written = pages.half[pages.open_half].written[0];

  // Mask pass: close what holds codes or a run, rewrite words 4 and 5 of an
  // empty page whose header is written, leave the rest alone
  if (close && ((close_word >> 14) & 1) != (tag.kind == kVisitMask))
    fail("bank %d: %s visit closes with word 3 %08x", bank, kind_name(tag.kind), close_word);
  if (tag.kind == kVisitMask) {
    if (tag.must_close) {
      if (!close || !open || !mask_write) fail("bank %d: mask pass does not close a page with codes or a run", bank);
      else ++mask_closes_;
    } else if (header_written) {
      if (close || open || !mask_write || new_count != 0)
        fail("bank %d: mask pass on an empty page gives close %d open %d mask write %d", bank, close, open, mask_write);
      else ++mask_rewrites_;
    } else {
      if (close || open || mask_write || new_count != 0)
        fail("bank %d: mask pass writes a bank whose header is not written", bank);
      else ++mask_untouched_;
    }
  } else if (mask_write && !open) {
    fail("bank %d: words 4 and 5 rewritten alone by a %s visit", bank, kind_name(tag.kind));
  }
  if (mask_write) {
    uint64_t expected = masks_of(tag.selection)[bank];
    uint64_t mask = field(top_->bundle_open_mask, 64 * lane, 32) | field(top_->bundle_open_mask, 64 * lane + 32, 32) << 32;
    if (mask != expected)
      fail("bank %d: words 4 and 5 carry %016llx, selection %d has %016llx", bank, (unsigned long long)mask,
           tag.selection, (unsigned long long)expected);
  }

  auto write = [&](uint64_t address, uint32_t data, const char* what) {
    int half = int(address >> 8), word = int(address & 255);
    HalfPage& page = pages.half[half];
    if (half != pages.open_half || page.state != kOpen)
      fail("bank %d: %s word %d written to half %d (open %d, state %d)", bank, what, word, half, pages.open_half,
           page.state);
    if (word < wtu::kHeaderWords && std::strcmp(what, "header") != 0)
      fail("bank %d: %s word %d lands in the header", bank, what, word);
    page.words[word] = data;
    page.written.set(word);
  };

  // Old words and close
  int old_count = int(field(top_->bundle_old_count, 2 * lane, 2));
  for (int i = 0; i < old_count; ++i)
    write(field(top_->bundle_old_address, 9 * (2 * lane + i), 9),
          uint32_t(field(top_->bundle_old_data, 32 * (2 * lane + i), 32)), "old");
  if (close) {
    int half = int(field(top_->bundle_close_half, lane, 1));
    if (half != pages.open_half) fail("bank %d: closes half %d, open %d", bank, half, pages.open_half);
    write(uint64_t(half) << 8 | 3, close_word, "header");
    pages.half[half].state = kQueued;
    pages.half[half].release_at = now_ + random(phase_->release_min, phase_->release_max);
  }

  // Open and words 4 and 5
  int open_half = int(field(top_->bundle_open_half, lane, 1));
  if (open) {
    if (close) {
      HalfPage& page = pages.half[open_half];
      if (page.state != kFree) fail("bank %d: opens half %d which is not free (state %d)", bank, open_half, page.state);
      page = HalfPage{};
      page.state = kOpen;
      pages.open_half = open_half;
    } else if (open_half != pages.open_half) {
      fail("bank %d: header written to half %d, open %d", bank, open_half, pages.open_half);
    }
    for (int i = 0; i < 3; ++i)
      write(uint64_t(open_half) << 8 | i, uint32_t(field(top_->bundle_open_word, 32 * (3 * lane + i), 32)), "header");
  }
  if (mask_write) {
    if (open_half != pages.open_half) fail("bank %d: words 4 and 5 written to half %d, open %d", bank, open_half, pages.open_half);
    for (int i = 0; i < 2; ++i)
      write(uint64_t(open_half) << 8 | (4 + i), uint32_t(field(top_->bundle_open_mask, 64 * lane + 32 * i, 32)), "header");
  }

  // New words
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
  int last = wtu::kHeaderWords + wtu::page_body_words(used);
  for (int w = 0; w < last; ++w)
    if (!page.written[w]) fail("bank %d seq %u: word %d never written", bank, page.words[0] >> 16, w);
  int differ = 0;
  for (int w = 0; w < 256; ++w) {
    if (page.words[w] != model[w]) {
      if (differ++ < 4)
        fail("bank %d seq %u: word %d is %08x, model %08x", bank, model[0] >> 16, w, page.words[w], model[w]);
    }
  }
  if (page.words[4] != 0 || page.words[5] != 0) ++masked_pages_;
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
  uint64_t start = now_, pages = pages_checked_, passes = mask_passes_;
  while (!source.done() || presenting_ || reset_left_ > 0 || wait_ > 0 || hold_frames_ ||
         (phase.applies != 0 && !register_settled()) || register_state_ == kRegisterBusy)
    tick();
  std::printf("phase %-10s %8llu cycles %6llu pages %4llu mask passes\n", phase.name,
              (unsigned long long)(now_ - start), (unsigned long long)(pages_checked_ - pages),
              (unsigned long long)(mask_passes_ - passes));
}

// Final flush, then every queued page out and nothing left in the model
void Harness::drain() {
  static const Phase flush_phase{"drain", false, false, wtu::Activity::Idle, 0, 0, 0, 0, 0, 0, 1.0, 0, 1, 50, "X"};
  EventSource source(flush_phase, 1);
  source_ = &source;
  phase_ = &flush_phase;
  while (!source.done() || wait_ > 0 || register_state_ == kRegisterBusy) tick();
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
  if (!pending_.empty()) fail("%zu frames or passes never started", pending_.size());
  if (register_state_ == kRegisterBusy) fail("apply to selection %d never acknowledged", selection_);
}

int Harness::run() {
  top_->core_reset = 1;
  top_->core_fifo_reset = 1;
  top_->core_clk = 0;
  top_->reg_clk = 0;
  top_->eval();
  static const Phase idle_start{"start", false, false, wtu::Activity::Idle, 0, 0, 0, 0, 0, 0, 1.0, 0, 1, 1, ""};
  phase_ = &idle_start;
  EventSource none(idle_start, 1);
  source_ = &none;
  reset_left_ = kResetCycles;
  all_reset_left_ = kResetCycles / 2;
  for (int i = 0; i < kResetCycles + 2; ++i) tick();

  // Other data in both copies: with the selection at 00 no mask is in force
  // whatever the copies hold. Writing the nominally active copy here stands
  // for the RAM's contents at power-up.
  for (int w = 0; w < 256; ++w) writes_.push_back({kPort, w / 128, w % 128, uint32_t(prng_.next() | 1)});
  arm_after_writes_ = false;
  register_state_ = kRegisterWriting;
  while (register_state_ != kRegisterIdle) tick();

  int scale = quick_ ? 4 : 1;
  constexpr int kOrder = scenarios({kMidFrame, kFlushDue, kGapDue, kFlushPass, kGapPass, kIdle});
  constexpr int kLoose = scenarios({kAnyTime, kMidFrame, kIdle});
  constexpr int kResets = scenarios({kResetPending, kInReset, kAnyTime});
  // name, mixed, steered, activity, rate, frames, first cycle, gap, flush, reset, valid, idle, release min/max, lead,
  // applies, register wait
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
      {"mask-noisy", false, false, wtu::Activity::Noisy, 1.0, 4000 / scale, 0x3000, 0.004, 0.004, 0, 0.9, 3, 1, 200, "G",
       kLoose, 200},
      {"mask-order", true, false, wtu::Activity::Sparse, 0, 4000 / scale, 0x88888, 0.004, 0.004, 0, 0.9, 2, 1, 150, "G",
       kOrder, 100},
      {"mask-slow", false, false, wtu::Activity::Noisy, 3.0, 3000 / scale, 0x777777, 0.004, 0.004, 0, 1.0, 0, 2000, 9000,
       "G", scenarios({kAnyTime, kMidFrame, kFlushDue, kGapDue, kIdle}), 100},
      {"mask-reset", true, false, wtu::Activity::Sparse, 0, 3000 / scale, 0x4444, 0.004, 0.004, 0.002, 0.9, 2, 1, 500, "G",
       kResets, 100},
      {"mask-off", false, false, wtu::Activity::Noisy, 1.0, 1500 / scale, 0x55555, 0.004, 0.004, 0, 0.9, 2, 1, 200, "A"},
      {"mask-all", true, false, wtu::Activity::Sparse, 0, 4000 / scale, 0x1F0000, 0.005, 0.005, 0.001, 0.9, 2, 1, 1000, "G",
       kAllScenarios, 200},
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
  std::printf("masks: applies %llu, passes %llu, closes %llu, rewrites %llu, untouched %llu, pass stall cycles %llu, "
              "ahead of a flush %llu, ahead of a gap %llu, after a flush pass %llu, after a gap pass %llu, "
              "idle passes %llu\n",
              (unsigned long long)applies_, (unsigned long long)mask_passes_, (unsigned long long)mask_closes_,
              (unsigned long long)mask_rewrites_, (unsigned long long)mask_untouched_,
              (unsigned long long)mask_stall_cycles_, (unsigned long long)mask_before_flush_,
              (unsigned long long)mask_before_gap_, (unsigned long long)mask_after_flush_,
              (unsigned long long)mask_after_gap_, (unsigned long long)idle_passes_);
  std::printf("masks: resets with an apply pending %llu, adopted in reset %llu, all-domain resets %llu, "
              "staging writes %llu (in reset %llu), other port %llu, unmasked signals %llu, frames with no mask %llu, "
              "pages with a mask %llu\n",
              (unsigned long long)resets_pending_apply_, (unsigned long long)adopted_in_reset_,
              (unsigned long long)all_resets_, (unsigned long long)staging_writes_,
              (unsigned long long)writes_in_reset_, (unsigned long long)other_port_writes_,
              (unsigned long long)unmasked_signals_, (unsigned long long)frames_without_mask_,
              (unsigned long long)masked_pages_);
  std::printf("scenarios:");
  for (int s = 0; s < kScenarios; ++s) std::printf(" %s %llu,", scenario_name(s), (unsigned long long)scenario_runs_[s]);
  std::printf("\n");

  // Every case the run is meant to cover must have happened
  struct { const char* name; uint64_t count; } coverage[] = {
      {"fill closes", totals_.fill_closes}, {"gap closes", totals_.gap_closes},
      {"flush closes", totals_.flush_closes}, {"header rewrites", totals_.header_rewrites},
      {"tight fits", totals_.tight_fits}, {"one bit over", one_over_}, {"short runs", totals_.short_runs},
      {"long runs", totals_.long_runs}, {"run max", quick_ ? 1 : totals_.run_max},
      {"sparse", totals_.sparse}, {"literals", totals_.literals}, {"admission stalls", stall_cycles_},
      {"resets", resets_}, {"half-full crossings", crossings_}, {"pages", pages_checked_},
      {"flushes with a frame due", due_flushes_},
      {"mask passes", mask_passes_}, {"mask closes", mask_closes_}, {"mask rewrites", mask_rewrites_},
      {"mask pass stalls", mask_stall_cycles_}, {"mask pass ahead of a flush", mask_before_flush_},
      {"mask pass ahead of a gap", mask_before_gap_}, {"mask pass after a flush pass", mask_after_flush_},
      {"mask pass after a gap pass", mask_after_gap_}, {"idle mask passes", idle_passes_},
      {"resets with an apply pending", resets_pending_apply_}, {"selections adopted in reset", adopted_in_reset_},
      {"all-domain resets", all_resets_}, {"other port writes", other_port_writes_},
      {"unmasked signals", unmasked_signals_}, {"banks left alone by a mask pass", mask_untouched_}, {"frames with no mask", frames_without_mask_},
      {"pages with a mask", masked_pages_}};
  for (const auto& item : coverage)
    if (item.count == 0) fail("coverage: no %s", item.name);
  for (int s = 0; s < kScenarios; ++s)
    if (scenario_runs_[s] == 0) fail("coverage: no apply %s", scenario_name(s));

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
