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
};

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

  // Both ports send edge activity, as the emulators would
  wtu::Uploader uploader(1);
  tb_emulator_generator(0, 3, 1 << 17, 11, 0x100, frames);
  tb_emulator_generator(1, 1, 1 << 14, 12, 0x700000000ll, frames);
  uint64_t now = 0;
  for (long long index = 0; index < frames; index++)
    for (int port = 0; port < 2; port++) {
      wtu::StreamEvent event{wtu::StreamEvent::kFrame, {}, 0};
      event.frame.cycle = tb_emulator_frame_begin(port, now, 0, 0);
      std::array<uint64_t, 66> beats;
      for (int beat = 0; beat < 66; beat++)
        beats[beat] = tb_emulator_frame_beat(port, beat);
      if (!wtu::parse_frame_beats(beats, &event.frame)) {
        std::printf("selftest: frame beats do not parse\n");
        return 1;
      }
      now += 250000;
      tb_emulator_frame_end(port, now, 0);

      // A core reset loses the open pages, and both ports retrain into the new
      // epoch. The first frame after power-up follows no committed frame, so
      // no gap comes before it.
      if (plant == "reset" && index == frames / 2 && port == 0)
        uploader.event(0, {wtu::StreamEvent::kReset, {}, 0});
      if (plant == "reset" && index == frames / 2)
        uploader.event(port, {wtu::StreamEvent::kGap, {}, event.frame.cycle});
      if (port == 0 && index == frames / 2) {
        if (plant == "word-changed")
          event.frame.bank[17] ^= 1ull << 40;
        if (plant == "extra-gap")
          uploader.event(port, {wtu::StreamEvent::kGap, {}, event.frame.cycle});
        if (plant == "frame-lost")
          continue;
      }
      if (port == 0 && index == frames / 2 + 1 && plant == "frame-lost")
        uploader.event(port, {wtu::StreamEvent::kGap, {}, event.frame.cycle});
      uploader.event(port, event);
    }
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
  for (const auto& packet : stream)
    for (uint32_t word : packet)
      usb_bridge_upstream("selftest", word);

  if (plant == "reset") {
    for (int port = 0; port < 2; port++) {
      tb_check_risk(port, 0, now / 2);
      tb_check_expect(port, -1, 2);
    }
  } else {
    tb_check_expect(0, 1, 1);
    tb_check_expect(1, 1, 1);
  }
  const int errors = tb_check_run(plant.c_str(), 1, "");
  std::printf("selftest %s: %zu pages, %d errors\n", plant.c_str(), pages, errors);
  const bool expected = plant == "none" || plant == "reset" ? errors == 0 : errors > 0;
  std::printf("selftest %s: %s\n", plant.c_str(), expected ? "as expected" : "NOT as expected");
  return expected ? 0 : 1;
}
