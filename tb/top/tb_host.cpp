#include <svdpi.h>

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "wtu/files.hpp"
#include "wtu/model.hpp"

namespace {

// SENT FRAMES
enum class FrameState { kSending, kComplete, kAbandoned };

struct SentFrame {
  wtu::Frame frame;
  uint64_t start_ps = 0, end_ps = 0;
  bool corrupt = false;
  FrameState state = FrameState::kSending;
};

struct Window { uint64_t from_ps, to_ps; };

struct Port {
  std::unique_ptr<wtu::Stimulus> stimulus;
  std::vector<wtu::Frame> file_frames;
  size_t file_next = 0;
  bool from_file = false;
  int64_t budget = 0;                     // frames still to start, -1 unlimited
  std::array<uint64_t, 66> beats{};
  std::vector<SentFrame> sent;
  std::map<uint64_t, size_t> by_cycle;
  std::vector<Window> risk;
  int expected_segments = -1;
  int expected_epochs = -1;
};

std::array<Port, 2> ports;

// SOURCE RUNS
// A run is opened by the switch to the pattern source that a probe sees at port admission,
// with the configuration that the host wrote before the select, and closed by the switch
// back. The source frames taken between, seen at admission too, must run from the base
// one cycle at a time. Decoded cycles of a run's epochs within its range are compared with
// the model's source words, and every cycle of a run with no core reset in it is required.
struct SourceRun {
  wtu::SourceConfig config;
  int epoch_first = 0, epoch_last = 0;   // epoch counters at the switches
  bool open = true;
  bool reset_inside = false;              // a core reset ended during the run
  uint64_t frames = 0;                    // source frames taken
  uint64_t last = 0;                      // last cycle taken, valid with frames
  uint64_t from_ps = 0, to_ps = 0;
};

struct SourcePort {
  wtu::SourceConfig written;              // the host's writes, taken at the next switch
  bool configured = false;
  std::vector<SourceRun> runs;
  int order_errors = 0;
};

std::array<SourcePort, 2> source_ports;
int core_epochs_seen();

// UPSTREAM PACKETS
struct ReceivedPage {
  uint32_t number;
  size_t position;                        // upstream word index of the packet header
  std::vector<uint32_t> payload;          // page words 0..5 and the used body words
  wtu::PageHeader header;
};

struct RegisterAnswer { uint32_t address, data; };

struct Upstream {
  std::vector<uint32_t> words;
  size_t position = 0;
  wtu::Decoder decoder;
  std::vector<ReceivedPage> pages;
  std::deque<RegisterAnswer> answers;
  std::array<std::vector<uint64_t>, 2> flush_done;
  std::array<std::array<int, 3>, 2> link_events{};   // [port][event]
  std::array<std::vector<int>, 2> down_causes;
  std::array<std::vector<uint64_t>, 2> down_cycles;
  uint64_t packets = 0, truncated = 0, other = 0;
} upstream;

// TEST AND ERROR PACKETS
// A TEST packet whose sequence number is not above the last one begins a burst. A packet
// that fails its CRC counts as bad in the burst in progress. ERROR packets are kept with
// the command-format version and the rejected word. Neither reaches the page checks or ACK.
struct TestBurst {
  uint64_t good = 0, bad = 0, missing = 0;
  uint32_t first = 0, last = 0;
  size_t first_position = 0, last_position = 0;   // upstream word index of the headers
};

struct ErrorPacket {
  uint32_t version, word;
  size_t position;
};

std::vector<TestBurst> test_bursts;
std::vector<ErrorPacket> error_packets;

bool allow_duplicates = false;
bool allow_truncated = false;

// Register answers taken from behind a packet cut short, by upstream word index
std::set<size_t> early_answers;

// A paused host leaves the words in its driver's buffer, so nothing is parsed or acknowledged
bool host_paused = false;
std::vector<uint32_t> paused_words;

// MASKS
// The testbench's own account of each port's staging copies, from the words it wrote, and
// of the selection, which steps once per apply that it expects to be accepted. The register
// file's selection, seen through a probe, picks the copy in force.
struct MaskPort {
  std::array<std::array<uint32_t, 128>, 2> copy{};
  std::array<std::array<bool, 128>, 2> copy_written{};
  int intended = 0;          // selection after the applies expected accepted: 0 is 00, 1 is 01, 2 is 11
  int pending = 0;           // applies expected accepted and not yet seen at the register file
  int selection = 0;         // at the register file
  wtu::Masks in_force{};     // of the register file's selection
  int switches = 0;
  std::vector<wtu::Masks> history;   // in force after each switch
};

std::array<MaskPort, 2> mask_ports;

int selection_bits(int state) { return state == 0 ? 0 : state == 1 ? 1 : 3; }
int selection_after(int state) { return state == 1 ? 2 : 1; }
int active_copy(int state) { return state == 1 ? 1 : 0; }
int staging_copy(int state) { return state == 1 ? 0 : 1; }

// PASS RECORD
// Builds with probes record the first visit of every pass (kind, port, visit cycle) in
// order, and every end of a core reset. The model then replays exactly these passes.
enum PassKind { kPassGap = 1, kPassFlush = 2, kPassMask = 3 };

struct PassRecord {
  int epoch;                 // core resets ended before the pass, 1 after power-up
  int kind;
  uint64_t cycle;            // visit cycle: post-gap cycle, or last coded cycle + 1
  uint64_t time_ps;
  wtu::Masks masks;          // mask pass: the masks it brings into force
};

bool passes_recorded = false;
int core_epochs = 0;

int core_epochs_seen() { return core_epochs; }
std::array<std::vector<PassRecord>, 2> pass_records;
std::map<int, std::array<wtu::Masks, 2>> epoch_masks;   // masks in force as each epoch starts

// FRAME RECORD
// Builds with probes also record every frame whose last pair admission issued, by epoch
// counter. A core reset drops the frame being read, which the skid buffer presents again
// in the new epoch, and a frame sent whole can still be lost in the reset's gap, so the
// model codes exactly these frames rather than every frame sent.
bool frames_recorded = false;
std::array<std::map<int, std::vector<uint64_t>>, 2> frame_records;

// Without a pass record, mask passes are placed from the pages (see infer_mask_passes), by
// the 8-bit epoch of their pages
std::array<std::map<int, std::vector<PassRecord>>, 2> inferred_masks;

// Mask in force over the cycles of one epoch of one port
struct MaskTimeline {
  wtu::Masks initial{};
  std::vector<std::pair<uint64_t, wtu::Masks>> changes;   // from this cycle on

  const wtu::Masks& at(uint64_t cycle) const {
    const wtu::Masks* masks = &initial;
    for (const auto& change : changes)
      if (change.first <= cycle)
        masks = &change.second;
    return *masks;
  }
};

// Epoch counter of an 8-bit epoch number seen in the pages, the newest that matches
int epoch_counter(uint8_t epoch) {
  for (int counter = core_epochs; counter > 0; counter--)
    if (uint8_t(counter) == epoch)
      return counter;
  return -1;
}

std::vector<PassRecord> epoch_passes(int p, uint8_t epoch) {
  std::vector<PassRecord> passes;
  const int counter = epoch_counter(epoch);
  for (const auto& record : pass_records[p])
    if (record.epoch == counter)
      passes.push_back(record);
  return passes;
}

MaskTimeline mask_timeline(int p, uint8_t epoch) {
  MaskTimeline timeline;
  if (!passes_recorded) {
    auto found = inferred_masks[p].find(epoch);
    if (found != inferred_masks[p].end())
      for (const auto& record : found->second)
        timeline.changes.push_back({record.cycle, record.masks});
    return timeline;
  }
  const int counter = epoch_counter(epoch);
  auto found = epoch_masks.find(counter);
  if (found != epoch_masks.end())
    timeline.initial = found->second[p];
  for (const auto& record : epoch_passes(p, epoch))
    if (record.kind == kPassMask)
      timeline.changes.push_back({record.cycle, record.masks});
  return timeline;
}

bool header_plausible(uint32_t header) {
  const uint32_t type = (header >> 20) & 0xF;
  const uint32_t count = header & 0xFFFF;
  if ((header >> 24) != wtu::kPacketSync || ((header >> 16) & 0xF) != 0)
    return false;
  if (type == wtu::kPacketPage)
    return count >= wtu::kHeaderWords && count <= wtu::kPageWords;
  if (type == wtu::kPacketRegister || type == wtu::kPacketError)
    return count == 2;
  if (type == wtu::kPacketLinkEvent || type == wtu::kPacketFlushDone)
    return count == 3;
  if (type == wtu::kPacketTest)
    return count == 4;
  return false;
}

void take_test(uint32_t sequence, const uint32_t* payload, size_t position, bool crc_good) {
  if (test_bursts.empty() || sequence <= test_bursts.back().last) {
    test_bursts.emplace_back();
    test_bursts.back().first = sequence;
    test_bursts.back().first_position = position;
    if (sequence != 0)
      test_bursts.back().missing += sequence;
  } else if (sequence > test_bursts.back().last + 1) {
    test_bursts.back().missing += sequence - test_bursts.back().last - 1;
  }
  TestBurst& burst = test_bursts.back();
  burst.last = sequence;
  burst.last_position = position;
  bool good = crc_good;
  for (int word = 0; word < 4 && good; word++)
    good = payload[word] == wtu::test_word(sequence, word);
  if (good)
    burst.good++;
  else
    burst.bad++;
}

void take_packet(const uint32_t* packet, size_t count) {
  const int type = (packet[0] >> 20) & 0xF;
  const uint32_t* payload = packet + 2;
  upstream.packets++;
  if (type == wtu::kPacketPage) {
    ReceivedPage page;
    page.number = packet[1];
    page.position = size_t(packet - upstream.words.data());
    page.payload.assign(payload, payload + count);
    wtu::Page raw{};
    std::copy(payload, payload + std::min<size_t>(count, 256), raw.begin());
    page.header = wtu::page_header(raw);
    upstream.pages.push_back(std::move(page));
  } else if (type == wtu::kPacketRegister) {
    if (!early_answers.count(size_t(packet - upstream.words.data())))
      upstream.answers.push_back({payload[0] & 0xFFFF, payload[1]});
  } else if (type == wtu::kPacketLinkEvent) {
    const int port = payload[0] & 1;
    const int event = (payload[0] >> 8) & 0xFF;
    const int cause = (payload[0] >> 16) & 0xFF;
    if (event == wtu::kLinkDown || event == wtu::kLinkUp)
      upstream.link_events[port][event]++;
    if (event == wtu::kLinkDown) {
      upstream.down_causes[port].push_back(cause);
      upstream.down_cycles[port].push_back(uint64_t(payload[1]) | (uint64_t(payload[2] & 0xFFFF) << 32));
    }
  } else if (type == wtu::kPacketFlushDone) {
    const int port = payload[0] & 1;
    upstream.flush_done[port].push_back(uint64_t(payload[1]) | (uint64_t(payload[2] & 0xFFFF) << 32));
  } else if (type == wtu::kPacketTest) {
    take_test(packet[1], payload, size_t(packet - upstream.words.data()), true);
  } else if (type == wtu::kPacketError) {
    error_packets.push_back({payload[0], payload[1], size_t(packet - upstream.words.data())});
  } else {
    upstream.other++;
  }
}

void parse_upstream() {
  auto& words = upstream.words;
  while (upstream.position < words.size()) {
    const uint32_t header = words[upstream.position];
    if (!header_plausible(header)) {
      upstream.position++;
      continue;
    }
    const size_t count = header & 0xFFFF;
    if (words.size() - upstream.position < count + 3)
      return;
    const uint32_t crc = wtu::crc32_words(&words[upstream.position], count + 2);
    if (crc != words[upstream.position + count + 2]) {
      if (((header >> 20) & 0xF) == wtu::kPacketTest)
        take_test(words[upstream.position + 1], &words[upstream.position + 2], upstream.position, false);
      upstream.truncated++;
      upstream.position++;
      continue;
    }
    take_packet(&words[upstream.position], count);
    upstream.position += count + 3;
  }
}

const char* state_name(FrameState state) {
  switch (state) {
    case FrameState::kSending: return "sending";
    case FrameState::kComplete: return "complete";
    default: return "abandoned";
  }
}

bool at_risk(const Port& port, const SentFrame& sent) {
  for (const Window& window : port.risk)
    if (sent.end_ps >= window.from_ps && sent.start_ps <= window.to_ps)
      return true;
  return false;
}

bool source_taken(const SourceRun& run, uint64_t cycle) {
  return run.frames != 0 && cycle >= run.config.base && cycle <= run.last;
}

// Source run of a port that a cycle decoded in an epoch belongs to: the latest run of that
// epoch that took the cycle. The host writes each base above every cycle that it holds for
// the port in the epoch, so a cable cycle of the epoch is never one that a run took, and a
// cycle that no run took is looked up among the emulator's frames.
const SourceRun* source_run_at(int p, int counter, uint64_t cycle) {
  const SourceRun* found = nullptr;
  for (const auto& run : source_ports[p].runs) {
    const int last_epoch = run.open ? core_epochs_seen() : run.epoch_last;
    if (counter >= run.epoch_first && counter <= last_epoch && source_taken(run, cycle))
      found = &run;
  }
  return found;
}

wtu::Frame source_frame(const SourceRun& run, uint64_t cycle) {
  wtu::Frame frame{};
  frame.cycle = cycle;
  for (int bank = 0; bank < 64; bank++)
    frame.bank[bank] = wtu::source_word(run.config, cycle, bank);
  return frame;
}

// The frame that admission took for a cycle of an epoch: a source frame, or one that the
// emulator sent whole with a good CRC. False if there is none.
bool frame_taken(int p, int counter, uint64_t cycle, wtu::Frame* frame) {
  if (const SourceRun* run = source_run_at(p, counter, cycle)) {
    *frame = source_frame(*run, cycle);
    return true;
  }
  const Port& port = ports[p];
  auto found = port.by_cycle.find(cycle);
  if (found == port.by_cycle.end() || port.sent[found->second].state != FrameState::kComplete ||
      port.sent[found->second].corrupt)
    return false;
  *frame = port.sent[found->second].frame;
  return true;
}

// CHECKS
struct Checker {
  int errors = 0;
  std::string label;

  void fail(const std::string& message) {
    errors++;
    if (errors <= 40)
      std::printf("ERROR %s: %s\n", label.c_str(), message.c_str());
  }
};

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
  return text;
}

// Words of one decoded trace against the frames the emulator sent. Unmasked signals must
// equal the frame, masked ones read 0, and the decoded mask must be the one expected in
// force in that cycle, exactly.
void check_trace(Checker& check, int p, const std::vector<wtu::PortTrace>& traces,
                 std::set<uint64_t>& decoded, uint64_t* masked_cycles, uint64_t* source_cycles) {
  const Port& port = ports[p];
  const std::string name = "port " + std::to_string(p);
  int mask_errors = 0;
  for (const auto& trace : traces) {
    const MaskTimeline timeline = mask_timeline(p, trace.epoch);
    const int counter = epoch_counter(trace.epoch);
    bool any = false;
    uint64_t previous = 0;
    for (const auto& segment : trace.segments) {
      // Cycles rise through an epoch, from segment to segment too
      if (!segment.words.empty()) {
        if (any && segment.first_cycle <= previous)
          check.fail(name + " epoch " + std::to_string(trace.epoch) + " segment at cycle " +
                     hex(segment.first_cycle) + " follows cycle " + hex(previous) + ", a repeated or backward cycle");
        any = true;
        previous = segment.first_cycle + segment.words.size() - 1;
      }
      if (segment.masks.size() != segment.words.size()) {
        check.fail(name + " segment at cycle " + hex(segment.first_cycle) + " has " +
                   std::to_string(segment.masks.size()) + " masks for " + std::to_string(segment.words.size()) +
                   " cycles");
        continue;
      }
      for (size_t index = 0; index < segment.words.size(); index++) {
        const uint64_t cycle = segment.first_cycle + index;
        const wtu::Masks& expected = timeline.at(cycle);
        bool masked = false;
        for (int bank = 0; bank < 64; bank++) {
          masked |= expected[bank] != 0;
          if (segment.masks[index][bank] != expected[bank] && ++mask_errors <= 5)
            check.fail(name + " epoch " + std::to_string(trace.epoch) + " cycle " + hex(cycle) + " bank " +
                       std::to_string(bank) + " decoded mask " + hex(segment.masks[index][bank]) + ", in force " +
                       hex(expected[bank]));
        }
        *masked_cycles += masked;
        if (!decoded.insert(cycle).second)
          check.fail(name + " cycle " + hex(cycle) + " decoded twice");
        if (const SourceRun* run = source_run_at(p, counter, cycle)) {
          (*source_cycles)++;
          const wtu::Frame frame = source_frame(*run, cycle);
          for (int bank = 0; bank < 64; bank++) {
            const uint64_t word = segment.words[index][bank];
            if (((word ^ frame.bank[bank]) & ~expected[bank]) != 0 || (word & expected[bank]) != 0) {
              check.fail(name + " cycle " + hex(cycle) + " bank " + std::to_string(bank) + " decoded " + hex(word) +
                         ", the source's word " + hex(frame.bank[bank]) + " mask in force " + hex(expected[bank]));
              break;
            }
          }
          continue;
        }
        auto found = port.by_cycle.find(cycle);
        if (found == port.by_cycle.end()) {
          check.fail(name + " cycle " + hex(cycle) + " decoded but never sent");
          continue;
        }
        const SentFrame& sent = port.sent[found->second];
        if (sent.state != FrameState::kComplete || sent.corrupt)
          check.fail(name + " cycle " + hex(cycle) + " decoded but it was " +
                     (sent.corrupt ? "sent with a bad CRC" : state_name(sent.state)));
        for (int bank = 0; bank < 64; bank++) {
          const uint64_t word = segment.words[index][bank];
          if (((word ^ sent.frame.bank[bank]) & ~expected[bank]) != 0 || (word & expected[bank]) != 0) {
            check.fail(name + " cycle " + hex(cycle) + " bank " + std::to_string(bank) + " decoded " + hex(word) +
                       " sent " + hex(sent.frame.bank[bank]) + " mask in force " + hex(expected[bank]));
            break;
          }
        }
      }
    }
  }
  if (mask_errors > 5)
    check.fail(name + ": " + std::to_string(mask_errors) + " decoded masks differ from the masks in force in all");
}

// Mask passes of a run without a pass record. A page closed with MASK ends at its port's
// pass, and the next page of its bank opens at the pass's visit cycle, so every such page
// names the cycle of one pass. The passes, in cycle order over the port's epochs in the
// order of their first page, take the masks of the switches in order. A pass that closed
// no page leaves no trace, so their count must equal the switches.
void infer_mask_passes(Checker& check) {
  for (int p = 0; p < 2; p++) {
    inferred_masks[p].clear();
    std::map<std::tuple<int, int, int>, uint64_t> first_cycle;   // (epoch, bank, sequence)
    std::vector<int> epochs;
    for (const auto& page : upstream.pages) {
      if (page.header.port != p)
        continue;
      first_cycle[{page.header.epoch, page.header.bank, page.header.sequence}] = page.header.first_cycle;
      if (std::find(epochs.begin(), epochs.end(), int(page.header.epoch)) == epochs.end())
        epochs.push_back(page.header.epoch);
    }
    std::map<int, std::set<uint64_t>> cycles;
    for (const auto& page : upstream.pages) {
      if (page.header.port != p || !page.header.mask_pass)
        continue;
      auto next = first_cycle.find({page.header.epoch, page.header.bank, (page.header.sequence + 1) & 0xFFFF});
      if (next == first_cycle.end()) {
        check.fail("port " + std::to_string(p) + " bank " + std::to_string(page.header.bank) + " page " +
                   std::to_string(page.header.sequence) + " closed by a mask pass has no next page to place the pass");
        continue;
      }
      cycles[page.header.epoch].insert(next->second);
    }
    size_t used = 0;
    const auto& history = mask_ports[p].history;
    for (int epoch : epochs)
      for (uint64_t cycle : cycles[epoch]) {
        PassRecord record{epoch, kPassMask, cycle, 0, {}};
        if (used < history.size())
          record.masks = history[used];
        used++;
        inferred_masks[p][epoch].push_back(record);
      }
    if (used || mask_ports[p].switches)
      std::printf("%s: port %d mask passes placed from the pages: %zu, %d switches\n", check.label.c_str(), p, used,
                  mask_ports[p].switches);
    if (used != size_t(mask_ports[p].switches))
      check.fail("port " + std::to_string(p) + ": " + std::to_string(used) + " mask passes placed from the pages for " +
                 std::to_string(mask_ports[p].switches) + " switches of the selection");
  }
}

// Every received page of one port against the coder model fed with the same frames and
// passes. With a pass record the model takes the recorded passes in their order, each
// before the first frame at or above its visit cycle. Without one it takes a gap at every
// trace segment, a flush after the cycle that each FLUSH_DONE carries and the final flush.
// With a frame record the model codes exactly the frames that admission took in the
// epoch, and every decoded cycle must be one of them. Without one, an epoch with nothing
// decoded (a page missing or broken, or an epoch cut short by a reset) is modelled from
// the first cycle of its START pages with every frame sent whole, so that a broken page is
// still named.
uint64_t first_decoded(const wtu::PortTrace& trace) {
  for (const auto& segment : trace.segments)
    if (!segment.words.empty())
      return segment.first_cycle;
  return UINT64_MAX;
}

void check_pages(Checker& check, int p, const std::vector<wtu::PortTrace>& traces, bool flushed,
                 uint64_t* model_pages, uint64_t* compared) {
  const Port& port = ports[p];
  for (size_t e = 0; e < traces.size(); e++) {
    const auto& trace = traces[e];
    const bool final_epoch = e + 1 == traces.size();
    const uint64_t stop = final_epoch ? UINT64_MAX : first_decoded(traces[e + 1]);
    std::vector<wtu::Segment> segments;
    for (const auto& segment : trace.segments)
      if (!segment.words.empty())
        segments.push_back(segment);
    if (segments.empty()) {
      uint64_t start = UINT64_MAX;
      for (const auto& page : upstream.pages)
        if (page.header.port == p && page.header.epoch == trace.epoch && page.header.start)
          start = std::min(start, page.header.first_cycle);
      if (start == UINT64_MAX && !frames_recorded) {
        std::printf("%s: port %d epoch %d has no START page, its pages are not compared\n", check.label.c_str(),
                    p, trace.epoch);
        continue;
      }
      wtu::Segment first{};
      first.first_cycle = start;
      segments.push_back(first);
    }

    const std::vector<uint64_t>* recorded_frames = nullptr;
    if (frames_recorded) {
      static const std::vector<uint64_t> none;
      auto found = frame_records[p].find(epoch_counter(trace.epoch));
      recorded_frames = found == frame_records[p].end() ? &none : &found->second;
    }

    wtu::Coder coder(p, trace.epoch);
    coder.set_recording(false);
    std::vector<PassRecord> passes;
    if (passes_recorded)
      passes = epoch_passes(p, trace.epoch);
    else if (inferred_masks[p].count(trace.epoch))
      passes = inferred_masks[p].at(trace.epoch);
    size_t next_pass = 0;
    if (passes_recorded)
      coder.mask(mask_timeline(p, trace.epoch).initial);
    auto passes_before = [&](uint64_t cycle) {
      for (; next_pass < passes.size() && passes[next_pass].cycle <= cycle; next_pass++) {
        const PassRecord& pass = passes[next_pass];
        if (pass.kind == kPassGap)
          coder.gap(pass.cycle);
        else if (pass.kind == kPassFlush)
          coder.flush();
        else
          coder.mask(pass.masks);
      }
    };

    // Flush passes requested during the run, each after the cycle its FLUSH_DONE carries
    std::set<uint64_t> mid_flush;
    if (!passes_recorded) {
      mid_flush.insert(upstream.flush_done[p].begin(), upstream.flush_done[p].end());
      if (flushed && !upstream.flush_done[p].empty())
        mid_flush.erase(upstream.flush_done[p].back());
      mid_flush.erase(0);
    }
    auto code_frame = [&](uint64_t cycle, const wtu::Frame& frame) {
      passes_before(cycle);
      coder.frame(frame);
      if (mid_flush.count(cycle))
        coder.flush();
    };

    uint64_t last = 0;
    const int counter = epoch_counter(trace.epoch);
    wtu::Frame frame{};
    if (recorded_frames) {
      // Every frame that admission took in the epoch, and every decoded cycle among them
      std::set<uint64_t> taken(recorded_frames->begin(), recorded_frames->end());
      int unknown = 0, untaken = 0;
      for (uint64_t cycle : *recorded_frames) {
        if (!frame_taken(p, counter, cycle, &frame)) {
          if (++unknown <= 5)
            check.fail("port " + std::to_string(p) + " epoch " + std::to_string(trace.epoch) + " cycle " + hex(cycle) +
                       " taken by admission was never sent whole nor taken from a source run");
          continue;
        }
        code_frame(cycle, frame);
      }
      for (const auto& segment : segments)
        for (size_t index = 0; index < segment.words.size(); index++)
          if (!taken.count(segment.first_cycle + index) && ++untaken <= 5)
            check.fail("port " + std::to_string(p) + " epoch " + std::to_string(trace.epoch) + " cycle " +
                       hex(segment.first_cycle + index) + " decoded but never taken by admission in that epoch");
    }
    for (const auto& segment : segments) {
      if (recorded_frames)
        break;
      // An epoch's first page carries GAP only when a retraining came before its first frame
      if (!passes_recorded && (&segment != &segments.front() || segment.after_gap))
        coder.gap(segment.first_cycle);
      for (size_t index = 0; index < segment.words.size(); index++) {
        if (const SourceRun* run = source_run_at(p, counter, segment.first_cycle + index)) {
          code_frame(segment.first_cycle + index, source_frame(*run, segment.first_cycle + index));
          continue;
        }
        auto found = port.by_cycle.find(segment.first_cycle + index);
        if (found != port.by_cycle.end())
          code_frame(segment.first_cycle + index, port.sent[found->second].frame);
      }
      last = segment.first_cycle + segment.words.size() - 1;
    }
    // Frames coded but not decoded: on to the next epoch's first frame
    if (!recorded_frames && (!final_epoch || segments.back().words.empty()))
      for (uint64_t cycle = last + 1; cycle < stop; cycle++) {
        if (!frame_taken(p, counter, cycle, &frame))
          break;
        code_frame(cycle, frame);
      }
    passes_before(UINT64_MAX);
    if (!passes_recorded && final_epoch && flushed)
      coder.flush();

    std::map<std::pair<int, int>, wtu::Page> model;
    for (const auto& page : coder.take_pages()) {
      const auto header = wtu::page_header(page);
      model[{header.bank, header.sequence}] = page;
    }
    *model_pages += model.size();

    std::set<std::pair<int, int>> seen;
    for (const auto& page : upstream.pages) {
      if (page.header.port != p || page.header.epoch != trace.epoch)
        continue;
      const std::pair<int, int> key{page.header.bank, page.header.sequence};
      seen.insert(key);
      auto found = model.find(key);
      std::string name = "port " + std::to_string(p) + " epoch " + std::to_string(trace.epoch) + " bank " +
                         std::to_string(key.first) + " page " + std::to_string(key.second) + " (packet " +
                         std::to_string(page.number) + ")";
      if (found == model.end()) {
        check.fail(name + " is not a page of the model");
        continue;
      }
      const auto packet = wtu::page_packet(page.number, found->second);
      const std::vector<uint32_t> expected(packet.begin() + 2, packet.end() - 1);
      (*compared)++;
      if (expected.size() != page.payload.size()) {
        check.fail(name + " has " + std::to_string(page.payload.size()) + " words, the model " +
                   std::to_string(expected.size()));
        continue;
      }
      for (size_t word = 0; word < expected.size(); word++)
        if (expected[word] != page.payload[word]) {
          check.fail(name + " word " + std::to_string(word) + " is " + hex(page.payload[word]) + ", the model " +
                     hex(expected[word]));
          break;
        }
    }
    if (final_epoch && flushed)
      for (const auto& entry : model)
        if (!seen.count(entry.first))
          check.fail("port " + std::to_string(p) + " epoch " + std::to_string(trace.epoch) + " bank " +
                     std::to_string(entry.first.first) + " page " + std::to_string(entry.first.second) +
                     " of the model never arrived");
  }
}

}  // namespace

extern "C" {

// EMULATOR STIMULUS
void tb_emulator_generator(int port, int activity, int fraction, long long seed, long long first_cycle,
                           long long frames) {
  Port& target = ports.at(port & 1);
  target.stimulus = std::make_unique<wtu::Stimulus>(wtu::Activity(activity), uint32_t(fraction),
                                                    uint64_t(seed), uint64_t(first_cycle));
  target.from_file = false;
  target.budget = frames;
}

int tb_emulator_file(int port, const char* path, long long frames) {
  Port& target = ports.at(port & 1);
  std::ifstream in(path);
  if (!in) {
    std::printf("ERROR cannot open the frame file %s\n", path);
    return -1;
  }
  try {
    wtu::FrameReader reader(in);
    wtu::StreamEvent event;
    while (reader.next(&event))
      if (event.kind == wtu::StreamEvent::kFrame)
        target.file_frames.push_back(event.frame);
  } catch (const std::exception& error) {
    std::printf("ERROR frame file %s: %s\n", path, error.what());
    return -1;
  }
  target.from_file = true;
  target.file_next = 0;
  target.budget = frames < 0 ? int64_t(target.file_frames.size())
                             : std::min<int64_t>(frames, int64_t(target.file_frames.size()));
  return int(target.file_frames.size());
}

void tb_emulator_budget(int port, long long frames) { ports.at(port & 1).budget = frames; }

int tb_emulator_frames_left(int port) {
  const Port& target = ports.at(port & 1);
  if (!target.stimulus && !target.from_file)
    return 0;
  return target.budget != 0;
}

unsigned long long tb_emulator_frame_begin(int port, unsigned long long now_ps, int corrupt,
                                           unsigned long long jump) {
  Port& target = ports.at(port & 1);
  SentFrame sent;
  if (target.from_file) {
    sent.frame = target.file_frames.at(target.file_next++);
  } else {
    if (jump)
      target.stimulus->skip(jump);
    sent.frame = target.stimulus->next();
  }
  if (target.budget > 0)
    target.budget--;
  target.beats = wtu::frame_beats(sent.frame);
  if (corrupt)
    target.beats[65] ^= 1ull << 7;
  sent.start_ps = now_ps;
  sent.corrupt = corrupt != 0;
  target.by_cycle[sent.frame.cycle] = target.sent.size();
  target.sent.push_back(sent);
  return sent.frame.cycle;
}

unsigned long long tb_emulator_frame_beat(int port, int beat) { return ports.at(port & 1).beats.at(beat); }

void tb_emulator_frame_end(int port, unsigned long long now_ps, int abandoned) {
  Port& target = ports.at(port & 1);
  if (target.sent.empty())
    return;
  SentFrame& sent = target.sent.back();
  sent.end_ps = now_ps;
  sent.state = abandoned ? FrameState::kAbandoned : FrameState::kComplete;
}

// Cycle of the next frame that the emulator will begin
unsigned long long tb_emulator_next_cycle(int port) {
  const Port& target = ports.at(port & 1);
  if (target.stimulus && !target.from_file)
    return target.stimulus->next_cycle();
  return target.sent.empty() ? 0 : (target.sent.back().frame.cycle + 1) & wtu::kCycleMask;
}

// Start of the frame that the emulator sent for a cycle, 0 if it sent none
unsigned long long tb_emulator_start_ps(int port, unsigned long long cycle) {
  const Port& target = ports.at(port & 1);
  auto found = target.by_cycle.find(cycle);
  return found == target.by_cycle.end() ? 0 : target.sent[found->second].start_ps;
}

// Cycle of the last complete frame and the number sent, for the host's end of test
unsigned long long tb_emulator_last_cycle(int port) {
  const Port& target = ports.at(port & 1);
  for (auto it = target.sent.rbegin(); it != target.sent.rend(); ++it)
    if (it->state == FrameState::kComplete && !it->corrupt)
      return it->frame.cycle;
  return 0;
}

long long tb_emulator_complete_frames(int port) {
  long long count = 0;
  for (const auto& sent : ports.at(port & 1).sent)
    count += sent.state == FrameState::kComplete && !sent.corrupt;
  return count;
}

// UPSTREAM
void usb_bridge_upstream(const char* /*name*/, unsigned int word) {
  if (host_paused) {
    paused_words.push_back(word);
    return;
  }
  upstream.words.push_back(word);
  upstream.decoder.feed(&upstream.words.back(), 1);
  parse_upstream();
}

void tb_host_pause(int on) {
  host_paused = on != 0;
  if (host_paused)
    return;
  std::vector<uint32_t> words;
  words.swap(paused_words);
  for (uint32_t word : words)
    usb_bridge_upstream("", word);
}

// Packet number of the first page whose header is at or after an upstream word index, -1 if none
long long tb_host_first_page_from(long long position) {
  for (const auto& page : upstream.pages)
    if (page.position >= size_t(position))
      return page.number;
  return -1;
}

unsigned int tb_host_ack_value() { return upstream.decoder.last_in_order_packet(); }

int tb_host_register(int address, unsigned int* data) {
  for (auto it = upstream.answers.begin(); it != upstream.answers.end(); ++it)
    if (int(it->address) == address) {
      *data = it->data;
      upstream.answers.erase(it);
      return 1;
    }
  // A packet cut short by a reset holds the parser until words of its full length have
  // arrived. A register answer behind it is taken at once if its CRC holds.
  const auto& words = upstream.words;
  for (size_t at = upstream.position + 1; at + 5 <= words.size(); at++) {
    const uint32_t header = words[at];
    if ((header >> 24) != wtu::kPacketSync || ((header >> 20) & 0xF) != wtu::kPacketRegister ||
        (header & 0xFFFFF) != 2 || early_answers.count(at) || int(words[at + 2] & 0xFFFF) != address ||
        wtu::crc32_words(&words[at], 4) != words[at + 4])
      continue;
    early_answers.insert(at);
    *data = words[at + 3];
    return 1;
  }
  return 0;
}

int tb_host_flush_done(int port, unsigned long long* cycle) {
  const auto& done = upstream.flush_done.at(port & 1);
  *cycle = done.empty() ? 0 : done.back();
  return int(done.size());
}

int tb_host_link_events(int port, int event) { return upstream.link_events.at(port & 1).at(event & 3); }

long long tb_host_words() { return (long long)upstream.words.size(); }
long long tb_host_pages() { return (long long)upstream.pages.size(); }

// MASKS
// A staging word the testbench writes and expects to be taken, into the staging copy of the
// selection that its accepted applies lead to
void tb_mask_write(int port, int word, unsigned int data) {
  MaskPort& mask = mask_ports.at(port & 1);
  const int copy = staging_copy(mask.intended);
  mask.copy[copy].at(word & 127) = data;
  mask.copy_written[copy].at(word & 127) = true;
}

void tb_mask_apply(int port) {
  MaskPort& mask = mask_ports.at(port & 1);
  mask.intended = selection_after(mask.intended);
  mask.pending++;
}

// The register file's selection of a port changed (probe). Returns 0 if the step is one
// that an accepted apply explains, else prints why and returns 1.
int tb_mask_selection(int port, int bits) {
  MaskPort& mask = mask_ports.at(port & 1);
  const int next = selection_after(mask.selection);
  if (mask.pending == 0 || bits != selection_bits(next)) {
    std::printf("ERROR port %d mask selection steps from %d%d to %d%d, %d applies expected to be taken\n", port,
                selection_bits(mask.selection) >> 1, selection_bits(mask.selection) & 1, (bits >> 1) & 1, bits & 1,
                mask.pending);
    return 1;
  }
  mask.pending--;
  mask.selection = next;
  mask.switches++;
  const int copy = active_copy(next);
  for (int word = 0; word < 128; word++) {
    if (!mask.copy_written[copy][word]) {
      std::printf("ERROR port %d copy %d word %d becomes active but the testbench never wrote it\n", port, copy, word);
      return 1;
    }
    const uint64_t half = uint64_t(mask.copy[copy][word]) << (32 * (word & 1));
    mask.in_force[word / 2] = (word & 1) ? (mask.in_force[word / 2] & 0xFFFFFFFFull) | half
                                         : (mask.in_force[word / 2] & ~0xFFFFFFFFull) | half;
  }
  mask.history.push_back(mask.in_force);
  return 0;
}

// Bits of the selection that the next accepted apply of a port leads to
int tb_mask_selection_next(int port) { return selection_bits(selection_after(mask_ports.at(port & 1).selection)); }

unsigned long long tb_mask_in_force(int port, int bank) { return mask_ports.at(port & 1).in_force.at(bank & 63); }

unsigned long long tb_noisy_mask(int bank) { return wtu::noisy_mask(bank); }

// PASS RECORD
void tb_pass_record_on() { passes_recorded = true; }

void tb_frame_record_on() { frames_recorded = true; }

// A frame whose last pair admission issued, in the current epoch
void tb_frame_taken(int port, unsigned long long cycle) {
  if (frames_recorded)
    frame_records.at(port & 1)[core_epochs].push_back(cycle & wtu::kCycleMask);
}

// End of a core reset: a new epoch opens with the masks of the register file's selection
void tb_core_reset_end() {
  core_epochs++;
  for (auto& source : source_ports)
    if (!source.runs.empty() && source.runs.back().open)
      source.runs.back().reset_inside = true;
  epoch_masks[core_epochs] = {mask_ports[0].in_force, mask_ports[1].in_force};
}

void tb_pass_start(int port, int kind, unsigned long long cycle, unsigned long long time_ps) {
  PassRecord record{core_epochs, kind, cycle, time_ps, {}};
  if (kind == kPassMask)
    record.masks = mask_ports.at(port & 1).in_force;
  pass_records.at(port & 1).push_back(record);
}

int tb_pass_count(int port, int kind) {
  int count = 0;
  for (const auto& record : pass_records.at(port & 1))
    count += record.kind == kind;
  return count;
}

// Signals masked by one mask pass and unmasked by a later one whose value changed in
// between: the last value coded before the first pass against the first frame after the
// second. Each signal counts once per pair of passes.
long long tb_mask_changed_while_masked(int port) {
  const Port& target = ports.at(port & 1);
  long long count = 0;
  std::vector<std::pair<uint64_t, wtu::Masks>> states;
  for (const auto& record : pass_records.at(port & 1))
    if (record.kind == kPassMask)
      states.push_back({record.cycle, record.masks});
  for (size_t i = 0; i + 1 < states.size(); i++) {
    auto before = target.by_cycle.find(states[i].first - 1);
    auto after = target.by_cycle.lower_bound(states[i + 1].first);
    if (before == target.by_cycle.end() || after == target.by_cycle.end())
      continue;
    for (int bank = 0; bank < 64; bank++) {
      const uint64_t unmasked = states[i].second[bank] & ~states[i + 1].second[bank];
      const uint64_t changed = target.sent[before->second].frame.bank[bank] ^ target.sent[after->second].frame.bank[bank];
      count += __builtin_popcountll(unmasked & changed);
    }
  }
  return count;
}

// SOURCE RUNS
// What the host wrote to the source registers of a port before a select
void tb_source_config(int port, unsigned int seed, int profile, int count, unsigned long long base) {
  SourcePort& source = source_ports.at(port & 1);
  source.written.seed = seed;
  source.written.profile = profile;
  source.written.count = count;
  source.written.base = base & wtu::kCycleMask;
  source.configured = true;
}

// A switch seen at port admission: to the source opens a run, to the cable closes it.
// Returns 0, or 1 after printing why the switch is not one the host asked for.
int tb_source_switch(int port, int to_source, unsigned long long time_ps) {
  SourcePort& source = source_ports.at(port & 1);
  const bool open = !source.runs.empty() && source.runs.back().open;
  if (to_source) {
    if (open || !source.configured) {
      std::printf("ERROR port %d switched to the source %s\n", port,
                  open ? "with a source run open" : "before the host wrote its configuration");
      return 1;
    }
    SourceRun run;
    run.config = source.written;
    run.epoch_first = core_epochs;
    run.from_ps = time_ps;
    source.runs.push_back(run);
    return 0;
  }
  if (!open) {
    std::printf("ERROR port %d switched to the cable with no source run open\n", port);
    return 1;
  }
  source.runs.back().open = false;
  source.runs.back().epoch_last = core_epochs;
  source.runs.back().to_ps = time_ps;
  return 0;
}

// A source frame whose last pair admission took
void tb_source_frame(int port, unsigned long long cycle) {
  SourcePort& source = source_ports.at(port & 1);
  if (source.runs.empty() || !source.runs.back().open) {
    if (++source.order_errors <= 5)
      std::printf("ERROR port %d source frame %s taken with no source run open\n", port, hex(cycle).c_str());
    return;
  }
  SourceRun& run = source.runs.back();
  const uint64_t expected = run.frames ? (run.last + 1) & wtu::kCycleMask : run.config.base;
  if (cycle != expected && ++source.order_errors <= 5)
    std::printf("ERROR port %d source frame %s taken where %s was due\n", port, hex(cycle).c_str(),
                hex(expected).c_str());
  run.frames++;
  run.last = cycle;
}

int tb_source_runs(int port) { return int(source_ports.at(port & 1).runs.size()); }

// Frames taken and last cycle of a port's latest run
long long tb_source_frames(int port) {
  const auto& runs = source_ports.at(port & 1).runs;
  return runs.empty() ? 0 : (long long)runs.back().frames;
}

unsigned long long tb_source_last(int port) {
  const auto& runs = source_ports.at(port & 1).runs;
  return runs.empty() ? 0 : runs.back().last;
}

// TEST BURSTS AND ERROR PACKETS
int tb_host_test_bursts() { return int(test_bursts.size()); }

// Field 0 good, 1 bad, 2 missing, 3 first sequence number, 4 last, 5 upstream word index of
// the first packet, 6 of the last, of burst index (negative counts from the newest)
long long tb_host_test_burst(int burst, int field) {
  const int index = burst < 0 ? int(test_bursts.size()) + burst : burst;
  if (index < 0 || index >= int(test_bursts.size()))
    return -1;
  const TestBurst& entry = test_bursts[index];
  switch (field) {
    case 0: return (long long)entry.good;
    case 1: return (long long)entry.bad;
    case 2: return (long long)entry.missing;
    case 3: return entry.first;
    case 4: return entry.last;
    case 5: return (long long)entry.first_position;
    case 6: return (long long)entry.last_position;
  }
  return -1;
}

int tb_host_errors() { return int(error_packets.size()); }

// Version and rejected word of ERROR packet index; 0 if there is none
int tb_host_error(int index, unsigned int* version, unsigned int* word) {
  if (index < 0 || index >= int(error_packets.size()))
    return 0;
  *version = error_packets[index].version;
  *word = error_packets[index].word;
  return 1;
}

// CHECK SETTINGS
void tb_check_risk(int port, unsigned long long from_ps, unsigned long long to_ps) {
  ports.at(port & 1).risk.push_back({from_ps, to_ps});
}

void tb_check_expect(int port, int segments, int epochs) {
  ports.at(port & 1).expected_segments = segments;
  ports.at(port & 1).expected_epochs = epochs;
}

void tb_check_allow(int duplicates, int truncated) {
  allow_duplicates = duplicates != 0;
  allow_truncated = truncated != 0;
}

// FINAL CHECK
// Returns the number of errors, each printed.
int tb_check_run(const char* label, int flushed, const char* dump_prefix) {
  Checker check;
  check.label = label;
  const auto stats = upstream.decoder.stats();
  if (!passes_recorded)
    infer_mask_passes(check);

  for (int p = 0; p < 2; p++) {
    const Port& port = ports[p];
    const auto traces = upstream.decoder.trace(p);
    std::set<uint64_t> decoded;
    uint64_t masked_cycles = 0, source_cycles = 0;
    check_trace(check, p, traces, decoded, &masked_cycles, &source_cycles);

    // Every frame sent whole outside a fault window must be in the trace
    uint64_t required = 0, missing = 0;
    for (const auto& sent : port.sent) {
      if (sent.state != FrameState::kComplete || sent.corrupt || at_risk(port, sent))
        continue;
      required++;
      if (!decoded.count(sent.frame.cycle)) {
        if (++missing <= 5)
          check.fail("port " + std::to_string(p) + " cycle " + hex(sent.frame.cycle) + " sent whole at " +
                     std::to_string(sent.start_ps / 1000) + " ns is missing from the trace");
      }
    }
    if (missing > 5)
      check.fail("port " + std::to_string(p) + ": " + std::to_string(missing) + " frames missing in all");

    // Every source frame taken in a run without a core reset must be in the trace, and the
    // frames taken must have stepped one cycle at a time from the base
    const SourcePort& source = source_ports[p];
    uint64_t source_required = 0, source_missing = 0;
    for (const auto& run : source.runs) {
      if (run.open)
        check.fail("port " + std::to_string(p) + " source run from " + hex(run.config.base) +
                   " never switched back to the cable");
      if (run.reset_inside || run.frames == 0)
        continue;
      for (uint64_t cycle = run.config.base; cycle <= run.last; cycle++) {
        source_required++;
        if (!decoded.count(cycle) && ++source_missing <= 5)
          check.fail("port " + std::to_string(p) + " source cycle " + hex(cycle) + " taken by admission is missing "
                     "from the trace");
      }
    }
    if (source_missing > 5)
      check.fail("port " + std::to_string(p) + ": " + std::to_string(source_missing) + " source cycles missing in all");
    if (source.order_errors)
      check.fail("port " + std::to_string(p) + ": " + std::to_string(source.order_errors) +
                 " source frames taken out of order");

    int segments = 0;
    for (const auto& trace : traces)
      for (const auto& segment : trace.segments)
        segments += !segment.words.empty();
    if (port.expected_segments >= 0 && segments != port.expected_segments)
      check.fail("port " + std::to_string(p) + " has " + std::to_string(segments) + " trace segments, expected " +
                 std::to_string(port.expected_segments));
    // The epoch is 1 after power-up and steps at the end of every core reset
    if (port.expected_epochs >= 0 && (traces.empty() || traces.back().epoch != port.expected_epochs))
      check.fail("port " + std::to_string(p) + " ends in epoch " +
                 (traces.empty() ? std::string("none") : std::to_string(traces.back().epoch)) + ", expected " +
                 std::to_string(port.expected_epochs));
    if (!port.sent.empty() && decoded.empty())
      check.fail("port " + std::to_string(p) + ": nothing decoded");

    uint64_t model_pages = 0, compared = 0;
    check_pages(check, p, traces, flushed != 0, &model_pages, &compared);

    // Each FLUSH_DONE belongs to a recorded flush pass, in order, and carries the pass's
    // last coded cycle. A pass cut short by a core reset sends none.
    int gap_passes = 0, flush_passes = 0, mask_passes = 0;
    if (passes_recorded) {
      size_t next = 0;
      for (const auto& record : pass_records[p]) {
        gap_passes += record.kind == kPassGap;
        mask_passes += record.kind == kPassMask;
        if (record.kind != kPassFlush)
          continue;
        flush_passes++;
        if (next < upstream.flush_done[p].size() && upstream.flush_done[p][next] == record.cycle - 1)
          next++;
      }
      if (next != upstream.flush_done[p].size())
        check.fail("port " + std::to_string(p) + " FLUSH_DONE " + std::to_string(next) + " carries cycle " +
                   hex(upstream.flush_done[p][next]) + ", which ends no recorded flush pass");
    }

    // The final flush carries the last cycle coded in the final epoch
    uint64_t last = 0;
    for (const auto& trace : traces)
      for (const auto& segment : trace.segments)
        if (!segment.words.empty())
          last = segment.first_cycle + segment.words.size() - 1;
    if (flushed) {
      unsigned long long done_cycle = 0;
      const int done = tb_host_flush_done(p, &done_cycle);
      if (done == 0)
        check.fail("port " + std::to_string(p) + ": no FLUSH_DONE packet");
      else if (done_cycle != last)
        check.fail("port " + std::to_string(p) + ": FLUSH_DONE carries cycle " + hex(done_cycle) +
                   ", the last decoded cycle is " + hex(last));
    }

    std::printf("%s: port %d sent %zu frames, %llu required, %zu decoded in %d segments over %zu epochs, "
                "%llu pages compared with %llu model pages, %llu cycles with a mask in force\n",
                label, p, port.sent.size(), (unsigned long long)required, decoded.size(), segments, traces.size(),
                (unsigned long long)compared, (unsigned long long)model_pages, (unsigned long long)masked_cycles);
    if (!source.runs.empty())
      std::printf("%s: port %d %zu source runs, %llu source cycles required, %llu decoded and compared with the "
                  "model's source words\n",
                  label, p, source.runs.size(), (unsigned long long)source_required,
                  (unsigned long long)source_cycles);
    if (passes_recorded)
      std::printf("%s: port %d passes recorded: %d gap, %d flush, %d mask; %d switches at the register file\n",
                  label, p, gap_passes, flush_passes, mask_passes, mask_ports[p].switches);
    if (mask_ports[p].pending != 0)
      check.fail("port " + std::to_string(p) + ": " + std::to_string(mask_ports[p].pending) +
                 " applies expected to be taken never switched the register file's selection");
  }

  if (!allow_truncated && (upstream.truncated || stats.truncated))
    check.fail(std::to_string(upstream.truncated) + " truncated or bad packets upstream");
  if (!allow_duplicates && stats.duplicates)
    check.fail(std::to_string(stats.duplicates) + " duplicate pages upstream");
  if (stats.bad_pages || stats.decode_errors)
    check.fail("decoder found " + std::to_string(stats.bad_pages) + " bad pages and " +
               std::to_string(stats.decode_errors) + " pages whose codes do not parse");
  std::printf("%s: %zu upstream words, %llu packets, %zu pages, %llu duplicates, %llu truncated, "
              "%llu discontinuities, %zu TEST bursts, %zu ERROR packets\n",
              label, upstream.words.size(), (unsigned long long)upstream.packets, upstream.pages.size(),
              (unsigned long long)stats.duplicates, (unsigned long long)upstream.truncated,
              (unsigned long long)stats.discontinuities, test_bursts.size(), error_packets.size());

  if (dump_prefix && *dump_prefix) {
    wtu::write_words(std::string(dump_prefix) + ".upstream.bin", upstream.words);
    std::ofstream trace(std::string(dump_prefix) + ".trace.txt");
    for (int p = 0; p < 2; p++)
      wtu::write_trace(trace, p, upstream.decoder.trace(p));
  }
  return check.errors;
}

// Down events of one port with the given cause, or with any cause but it when negative
int tb_host_down_events(int port, int cause) {
  int count = 0;
  for (int seen : upstream.down_causes.at(port & 1))
    count += cause >= 0 ? seen == cause : seen != -cause;
  return count;
}

// Cause and cycle of down event index of a port; 0 if there is none
int tb_host_down_event(int port, int index, int* cause, unsigned long long* cycle) {
  const auto& causes = upstream.down_causes.at(port & 1);
  if (index < 0 || index >= int(causes.size()))
    return 0;
  *cause = causes[index];
  *cycle = upstream.down_cycles.at(port & 1)[index];
  return 1;
}

// First and last cycle of trace segment index of a port, counted over its epochs in order
// with empty segments left out; 0 if there is none
int tb_host_segment(int port, int index, unsigned long long* first, unsigned long long* last) {
  int count = 0;
  for (const auto& trace : upstream.decoder.trace(port & 1))
    for (const auto& segment : trace.segments) {
      if (segment.words.empty())
        continue;
      if (count++ == index) {
        *first = segment.first_cycle;
        *last = segment.first_cycle + segment.words.size() - 1;
        return 1;
      }
    }
  return 0;
}

}  // extern "C"

// CABLE-LEVEL CHECKS
// The cable testbench reads the skid buffers directly; each bank pair is checked here.
namespace {
struct PairState {
  std::set<uint64_t> consumed;
  uint64_t current = 0;
  int next_pair = 0;
  bool started = false;
  int gaps = 0;
  int errors = 0;
};
std::array<PairState, 2> pair_states;

void pair_fail(int port, const std::string& message) {
  if (++pair_states[port].errors <= 20)
    std::printf("ERROR port %d: %s\n", port, message.c_str());
}
}  // namespace

extern "C" int tb_cable_pair(int port, unsigned long long cycle, int gap, int index, unsigned long long low,
                             unsigned long long high) {
  Port& target = ports.at(port & 1);
  PairState& state = pair_states.at(port & 1);
  const int before = state.errors;
  if (index != state.next_pair)
    pair_fail(port, "pair " + std::to_string(index) + " where pair " + std::to_string(state.next_pair) + " was due");
  if (index == 0) {
    // The first frame after power-up follows no committed frame, so it carries no gap flag
    if (!state.started && gap)
      pair_fail(port, "first frame " + hex(cycle) + " after power-up has the gap flag");
    if (state.started && cycle != state.current + 1 && !gap)
      pair_fail(port, "cycle " + hex(cycle) + " follows " + hex(state.current) + " without the gap flag");
    if (gap && state.started)
      state.gaps++;
    if (!state.consumed.insert(cycle).second)
      pair_fail(port, "cycle " + hex(cycle) + " read twice");
    state.current = cycle;
    state.started = true;
  }
  state.next_pair = (index + 1) % 32;
  auto found = target.by_cycle.find(cycle);
  if (found == target.by_cycle.end()) {
    pair_fail(port, "cycle " + hex(cycle) + " was never sent");
  } else {
    const SentFrame& sent = target.sent[found->second];
    if (sent.corrupt || sent.state != FrameState::kComplete)
      pair_fail(port, "cycle " + hex(cycle) + " committed but it was " +
                      (sent.corrupt ? "sent with a bad CRC" : state_name(sent.state)));
    if (sent.frame.bank[2 * index] != low || sent.frame.bank[2 * index + 1] != high)
      pair_fail(port, "cycle " + hex(cycle) + " pair " + std::to_string(index) + " reads " + hex(high) + "_" +
                      hex(low) + ", sent " + hex(sent.frame.bank[2 * index + 1]) + "_" +
                      hex(sent.frame.bank[2 * index]));
  }
  return state.errors - before;
}

extern "C" int tb_cable_check(const char* label) {
  int errors = 0;
  for (int p = 0; p < 2; p++) {
    const Port& port = ports[p];
    PairState& state = pair_states[p];
    errors += state.errors;
    uint64_t required = 0, missing = 0;
    for (const auto& sent : port.sent) {
      if (sent.state != FrameState::kComplete || sent.corrupt || at_risk(port, sent))
        continue;
      required++;
      if (!state.consumed.count(sent.frame.cycle) && ++missing <= 5)
        std::printf("ERROR %s: port %d cycle %s sent whole at %llu ns was never read\n", label, p,
                    hex(sent.frame.cycle).c_str(), (unsigned long long)(sent.start_ps / 1000));
    }
    errors += int(missing);
    if (port.expected_segments >= 0 && state.gaps + 1 != port.expected_segments) {
      std::printf("ERROR %s: port %d read %d gap flags, expected %d\n", label, p, state.gaps,
                  port.expected_segments - 1);
      errors++;
    }
    std::printf("%s: port %d sent %zu frames, %llu required, %zu read, %d gap flags\n", label, p, port.sent.size(),
                (unsigned long long)required, state.consumed.size(), state.gaps);
  }
  return errors;
}
