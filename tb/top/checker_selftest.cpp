#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "wtu/model.hpp"

extern "C" {
void tb_emulator_generator(int port, int activity, int fraction, long long seed, long long first_cycle,
                           long long frames);
unsigned long long tb_emulator_frame_begin(int port, unsigned long long now_ps, int corrupt,
                                           unsigned long long jump);
unsigned long long tb_emulator_frame_beat(int port, int beat);
void tb_emulator_frame_end(int port, unsigned long long now_ps, int abandoned);
void usb_bridge_upstream(const char* name, unsigned int word);
void tb_check_expect(int port, int segments, int epochs);
void tb_check_risk(int port, unsigned long long from_ps, unsigned long long to_ps);
int tb_check_run(const char* label, int flushed, const char* dump_prefix);
void tb_mask_write(int port, int word, unsigned int data);
void tb_mask_apply(int port);
int tb_mask_selection(int port, int bits);
void tb_pass_record_on();
void tb_frame_record_on();
void tb_frame_taken(int port, unsigned long long cycle);
void tb_core_reset_end();
void tb_pass_start(int port, int kind, unsigned long long cycle, unsigned long long time_ps);
unsigned long long tb_emulator_next_cycle(int port);
void tb_source_config(int port, unsigned int seed, int profile, int count, unsigned long long base);
int tb_source_switch(int port, int to_source, unsigned long long time_ps);
void tb_source_frame(int port, unsigned long long cycle);
int tb_host_test_bursts();
long long tb_host_test_burst(int burst, int field);
int tb_host_errors();
int tb_host_error(int index, unsigned int* version, unsigned int* word);
}

namespace {

const char* const kPlants[] = {
    "none",           // clean stream, no error expected
    "reset",          // clean stream with a core reset, no error expected
    "page-bit",       // one body bit flipped in a page, packet CRC recomputed
    "page-dropped",   // one page packet left out
    "word-changed",   // the board codes a word other than the one sent
    "extra-gap",      // a gap pass the cable never caused
    "frame-lost",     // one frame missing, with a gap as the board would mark it
    "duplicate",      // one page packet sent twice
    "no-flush-done",  // the FLUSH_DONE packets left out
    "bad-crc",        // one packet with a bad CRC
    "mask",           // clean stream with mask passes on port 0, from a pass record
    "mask-reset",     // the same with a core reset, whose epoch opens with the mask in force
    "mask-unmasked",  // the board leaves unmasked a signal that the host masked
    "mask-late",      // the board's mask pass comes one frame after the recorded one
    "mask-bit",       // an unmasked bit coded wrong while a mask is in force
    "mask-placed",    // clean stream with mask passes on port 0 and no pass record, as the
                      // netlist build has, so the passes are placed from the pages
    "mask-placed-unmasked",  // the same, the board leaving unmasked a signal the host masked
    "mask-placed-missing",   // the same, the board never running the last apply's pass
    "source",         // clean stream with a source run on port 0 between two cable runs
    "source-word",    // the same, the board coding one source word other than the model's
    "source-lost",    // the same, one source frame taken and never coded, with a gap
    "source-cable",   // the same, the board coding a cable frame in the source run's place
    "test-bad",       // a TEST packet whose payload is not the walking pattern
    "mask-reset-lost",       // clean stream as mask-reset, a frame sent whole just before the
                             // reset lost in its gap and absent from the frame record
    "frame-unrecorded",      // mask-reset with one frame coded by the board and absent from
                             // the frame record
};

// Every stream carries a burst of TEST packets and an ERROR packet among its other packets
constexpr int kTestPackets = 10;
constexpr uint32_t kRejectedWord = 0x5A100002u;

// Port 0's masks: random signals, with bank 0 wholly masked and bank 63 not at all
wtu::Masks random_masks(uint64_t seed) {
  wtu::Prng prng(seed);
  wtu::Masks masks{};
  for (int bank = 0; bank < 64; bank++)
    masks[bank] = prng.next() & prng.next();
  masks[0] = ~uint64_t(0);
  masks[63] = 0;
  return masks;
}

void fix_crc(std::vector<uint32_t>& packet) {
  packet.back() = wtu::crc32_words(packet.data(), packet.size() - 1);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: %s <plant> <frames>\n", argv[0]);
    return 2;
  }
  const std::string plant = argv[1];
  const long long frames = std::atoll(argv[2]);
  bool known = false;
  for (const char* name : kPlants)
    known |= plant == name;
  if (!known) {
    std::fprintf(stderr, "unknown plant %s\n", plant.c_str());
    return 2;
  }

  // A mask plant runs with a pass record, as the RTL build has, the others without
  const bool masked = plant.rfind("mask", 0) == 0;
  const bool recorded = (masked && plant.rfind("mask-placed", 0) != 0) || plant == "frame-unrecorded";
  const bool sourced = plant.rfind("source", 0) == 0;
  const bool reset = plant == "reset" || plant.rfind("mask-reset", 0) == 0 || plant == "frame-unrecorded";
  // The RTL build sees the end of the power-up reset, whose epoch a source run records
  if (recorded) {
    tb_pass_record_on();
    tb_frame_record_on();
  }
  if (recorded || sourced)
    tb_core_reset_end();

  // Both ports send edge activity, as the emulators would
  wtu::Uploader uploader(1);
  tb_emulator_generator(0, 3, 1 << 17, 11, 0x100, frames);
  tb_emulator_generator(1, 1, 1 << 14, 12, 0x700000000ll, frames);
  uint64_t now = 0;
  int selection = 0;
  const wtu::Masks first_masks = random_masks(31), second_masks = random_masks(32);

  auto record = [&](int port, int kind, uint64_t cycle) {
    if (recorded)
      tb_pass_start(port, kind, cycle, now);
  };
  // The host writes the staging words and applies, the register file switches, and the
  // board runs the pass at the next frame boundary with the masks it was given
  auto apply = [&](const wtu::Masks& host, const wtu::Masks& board, bool pass_now) {
    for (int word = 0; word < 128; word++)
      tb_mask_write(0, word, uint32_t(host[word / 2] >> (32 * (word & 1))));
    tb_mask_apply(0);
    selection = selection == 1 ? 2 : 1;
    if (tb_mask_selection(0, selection == 1 ? 1 : 3) != 0)
      std::printf("selftest: the host's selection did not step\n");
    record(0, 3, uploader.coder(0).last_cycle() + 1);
    wtu::StreamEvent event{};
    event.kind = wtu::StreamEvent::kMask;
    event.mask = board;
    if (pass_now)
      uploader.event(0, event);
    return event;
  };
  wtu::StreamEvent late_pass{};
  bool late_due = false;
  uint64_t jump = 0;

  // A source run on port 0 a third of the way in: a gap at the base, 40 source frames, and
  // the cable again with the emulator's cycles above the source's behind another gap
  auto gap_at = [&](int port, uint64_t cycle) {
    wtu::StreamEvent gap{};
    gap.kind = wtu::StreamEvent::kGap;
    gap.cycle = cycle;
    uploader.event(port, gap);
  };
  auto source_run = [&]() {
    wtu::SourceConfig config;
    config.seed = 5;
    config.profile = wtu::kSourceSparse;
    config.count = 3;
    config.base = (uploader.coder(0).last_cycle() + 0x1000) & ~uint64_t(0xFFF);
    tb_source_config(0, config.seed, config.profile, config.count, config.base);
    tb_source_switch(0, 1, now);
    gap_at(0, config.base);
    wtu::PatternSource source(config);
    wtu::Stimulus cable(wtu::Activity(3), 1 << 17, 11, config.base);
    for (int k = 0; k < 40; k++) {
      wtu::StreamEvent event{};
      event.kind = wtu::StreamEvent::kFrame;
      event.frame = source.next();
      tb_source_frame(0, event.frame.cycle);
      now += 500000;
      if (k == 20 && plant == "source-word")
        event.frame.bank[9] ^= 1ull << 5;
      if (k == 25 && plant == "source-lost")
        continue;
      if (k == 26 && plant == "source-lost")
        gap_at(0, event.frame.cycle);
      if (k == 30 && plant == "source-cable")
        event.frame.bank = cable.next().bank;
      uploader.event(0, event);
    }
    tb_source_switch(0, 0, now);
    jump = source.next_cycle() + 0x100 - tb_emulator_next_cycle(0);
  };

  for (long long index = 0; index < frames; index++)
    for (int port = 0; port < 2; port++) {
      wtu::StreamEvent event{};
      event.kind = wtu::StreamEvent::kFrame;
      if (sourced && port == 0 && index == frames / 3)
        source_run();
      event.frame.cycle = tb_emulator_frame_begin(port, now, 0, port == 0 ? jump : 0);
      if (port == 0 && jump) {
        gap_at(0, event.frame.cycle);
        jump = 0;
      }
      std::array<uint64_t, 66> beats;
      for (int beat = 0; beat < 66; beat++)
        beats[beat] = tb_emulator_frame_beat(port, beat);
      if (!wtu::parse_frame_beats(beats, &event.frame)) {
        std::printf("selftest: frame beats do not parse\n");
        return 1;
      }
      now += 250000;
      tb_emulator_frame_end(port, now, 0);

      // Masks on port 0 over its second and third quarters, then none
      if (masked && port == 0 && index == frames / 4) {
        wtu::Masks board = first_masks;
        if (plant == "mask-unmasked" || plant == "mask-placed-unmasked")
          board[5] &= board[5] - 1;
        late_pass = apply(first_masks, board, plant != "mask-late");
        late_due = plant == "mask-late";
      }
      if (masked && port == 0 && index == frames / 2 + 7)
        apply(second_masks, second_masks, true);
      if (masked && port == 0 && index == 3 * frames / 4)
        apply(wtu::Masks{}, wtu::Masks{}, plant != "mask-placed-missing");

      // A core reset loses the open pages, and both ports retrain into the new
      // epoch. The first frame after power-up follows no committed frame, so
      // no gap comes before it.
      if (reset && index == frames / 2 && port == 0) {
        wtu::StreamEvent reset_event{};
        reset_event.kind = wtu::StreamEvent::kReset;
        uploader.event(0, reset_event);
        if (recorded)
          tb_core_reset_end();
      }
      if (reset && index == frames / 2) {
        wtu::StreamEvent gap{};
        gap.kind = wtu::StreamEvent::kGap;
        gap.cycle = event.frame.cycle;
        record(port, 1, gap.cycle);
        uploader.event(port, gap);
      }
      if (port == 0 && index == frames / 2) {
        if (plant == "word-changed")
          event.frame.bank[17] ^= 1ull << 40;
        if (plant == "extra-gap") {
          wtu::StreamEvent gap{};
          gap.kind = wtu::StreamEvent::kGap;
          gap.cycle = event.frame.cycle;
          uploader.event(port, gap);
        }
        if (plant == "frame-lost")
          continue;
      }
      // The frame of port 0 just before the reset is sent whole and lost in its gap
      if (port == 0 && index == frames / 2 - 1 && plant == "mask-reset-lost")
        continue;
      if (recorded && !(port == 0 && index == frames / 3 && plant == "frame-unrecorded"))
        tb_frame_taken(port, event.frame.cycle);
      if (port == 0 && index == frames / 2 + 1 && plant == "frame-lost") {
        wtu::StreamEvent gap{};
        gap.kind = wtu::StreamEvent::kGap;
        gap.cycle = event.frame.cycle;
        uploader.event(port, gap);
      }
      // An unmasked signal of bank 17 coded wrong under the first masks
      if (port == 0 && index == 3 * frames / 8 && plant == "mask-bit")
        event.frame.bank[17] ^= ~first_masks[17] & (first_masks[17] + 1);
      uploader.event(port, event);
      if (port == 0 && late_due) {
        uploader.event(0, late_pass);
        late_due = false;
      }
    }
  for (int port = 0; port < 2; port++)
    record(port, 2, uploader.coder(port).last_cycle() + 1);
  uploader.finish();

  // Packets, with the plant applied
  auto packets = uploader.packets();
  std::vector<std::vector<uint32_t>> stream;
  size_t pages = 0;
  for (auto& packet : packets) {
    const int type = (packet[0] >> 20) & 0xF;
    if (type == wtu::kPacketPage) {
      pages++;
      if (pages == 7 && plant == "page-dropped")
        continue;
      if (pages == 9 && plant == "page-bit") {
        packet[8] ^= 1u << 3;
        fix_crc(packet);
      }
      if (pages == 11 && plant == "bad-crc")
        packet[6] ^= 1u;
      if (pages == 5 && plant == "duplicate")
        stream.push_back(packet);
    }
    if (type == wtu::kPacketFlushDone && plant == "no-flush-done")
      continue;
    stream.push_back(packet);
  }
  // TEST and ERROR packets between the fourth and fifth packets
  std::vector<std::vector<uint32_t>> extra;
  for (uint32_t sequence = 0; sequence < kTestPackets; sequence++) {
    extra.push_back(wtu::test_packet(sequence));
    if (sequence == 4 && plant == "test-bad") {
      extra.back()[3] ^= 1u << 9;
      fix_crc(extra.back());
    }
  }
  extra.push_back(wtu::error_packet(kRejectedWord));
  stream.insert(stream.begin() + std::min<size_t>(4, stream.size()), extra.begin(), extra.end());
  for (const auto& packet : stream)
    for (uint32_t word : packet)
      usb_bridge_upstream("selftest", word);

  if (reset) {
    for (int port = 0; port < 2; port++) {
      tb_check_risk(port, 0, now / 2);
      tb_check_expect(port, -1, 2);
    }
  } else {
    tb_check_expect(0, sourced ? (plant == "source-lost" ? 4 : 3) : 1, 1);
    tb_check_expect(1, 1, 1);
  }
  int errors = tb_check_run(plant.c_str(), 1, "");

  // The burst and the ERROR packet as the host parsed them
  unsigned int version = 0, word = 0;
  const int found = tb_host_error(0, &version, &word);
  if (tb_host_test_bursts() != 1 || tb_host_test_burst(0, 0) != kTestPackets || tb_host_test_burst(0, 1) != 0 ||
      tb_host_test_burst(0, 2) != 0 || tb_host_errors() != 1 || !found ||
      version != uint32_t(wtu::kCommandFormatVersion) || word != kRejectedWord) {
    std::printf("ERROR %s: %d TEST bursts, %lld good, %lld bad, %lld missing; %d ERROR packets, version %u, word %x\n",
                plant.c_str(), tb_host_test_bursts(), tb_host_test_burst(0, 0), tb_host_test_burst(0, 1),
                tb_host_test_burst(0, 2), tb_host_errors(), version, word);
    errors++;
  }
  std::printf("selftest %s: %zu pages, %d errors\n", plant.c_str(), pages, errors);
  const bool clean = plant == "none" || plant == "reset" || plant == "mask" || plant == "mask-reset" ||
                     plant == "mask-reset-lost" || plant == "mask-placed" || plant == "source";
  const bool expected = clean ? errors == 0 : errors > 0;
  std::printf("selftest %s: %s\n", plant.c_str(), expected ? "as expected" : "NOT as expected");
  return expected ? 0 : 1;
}
