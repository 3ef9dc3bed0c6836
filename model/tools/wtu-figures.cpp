#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <string>
#include <vector>

#include "wtu/model.hpp"

namespace {

// BUDGET FIGURES
// Probe data is 4096 bits per port per cycle at 2 M cycles/s. The bridge carries about
// 2.2 Gb/s, of which we leave 1 % to register and event packets. The SRAMs have 3.8 Gb/s
// for writes, and every page is written whole (256 words).
constexpr double kCycleRate = 2.0e6;
constexpr double kRawBitsPerPort = 4096;
constexpr double kBridgeRate = 2.2e9;
constexpr double kRegisterAllowance = 0.01;
constexpr double kSramWriteRate = 3.8e9;
constexpr int kPacketOverheadWords = 3;

// Noisy rows: sparse at this rate plus three signals per bank toggling every cycle
constexpr double kNoisyRate = 0.5;

void usage() {
  std::cerr << "usage: wtu-figures [--cycles N] [--seed N]\n";
  std::exit(2);
}

struct Row {
  std::string name;
  double rate;
  double toggles, bits, code_ratio, wire_bits, wire_ratio, overhead, pages, sram_bits;
  std::string verdict;
};

}  // namespace

int main(int argc, char** argv) {
  uint64_t cycles = 200000, seed = 1;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (i + 1 >= argc) usage();
    uint64_t value = std::strtoull(argv[++i], nullptr, 0);
    if (option == "--cycles") cycles = value;
    else if (option == "--seed") seed = value;
    else usage();
  }

  // THRESHOLDS
  // A page closed by fill holds from the first fill at which the largest group is refused
  // up to the body less the reserve. We take the lowest code share over that range, on the
  // bridge (header, used body words and packet words) and in the SRAM (the whole page).
  double bridge_efficiency = 1, sram_efficiency = 1;
  int bridge_worst = 0, sram_worst = 0;
  const int fill_low = wtu::kBodyBits - wtu::kReserveBits - wtu::kMaxGroupBits + 1;
  const int fill_high = wtu::kBodyBits - wtu::kReserveBits;
  for (int used = fill_low; used <= fill_high; ++used) {
    double packet_bits = 32.0 * (wtu::kHeaderWords + wtu::page_body_words(used) + kPacketOverheadWords);
    double bridge = used / packet_bits, sram = used / (32.0 * wtu::kPageWords);
    if (bridge < bridge_efficiency) bridge_efficiency = bridge, bridge_worst = used;
    if (sram < sram_efficiency) sram_efficiency = sram, sram_worst = used;
  }
  double raw_rate = 2 * kRawBitsPerPort * kCycleRate;
  double bridge_payload = kBridgeRate * (1 - kRegisterAllowance);
  double no_stall = raw_rate / (bridge_payload * bridge_efficiency);
  double sram_limit = raw_rate / (kSramWriteRate * sram_efficiency);

  std::vector<Row> rows;
  std::vector<double> rates = {0, 0.1, 0.3, 1, 2, 3, 10, 30, 100};
  struct Point { wtu::Activity activity; double rate; bool masked; };
  std::vector<Point> points = {{wtu::Activity::Idle, 0, false}, {wtu::Activity::Toggle, 100, false}};
  for (wtu::Activity activity : {wtu::Activity::Sparse, wtu::Activity::Edge})
    for (double rate : rates) points.push_back({activity, rate, false});
  points.push_back({wtu::Activity::Noisy, kNoisyRate, false});
  points.push_back({wtu::Activity::Noisy, kNoisyRate, true});

  for (const Point& point : points) {
    wtu::Stimulus stimulus(point.activity, wtu::rate_fraction(point.rate), seed, 0);
    wtu::Coder coder(0, 0);
    coder.set_recording(false);
    if (point.masked) {
      wtu::Masks masks;
      for (int bank = 0; bank < wtu::kBanks; ++bank) masks[bank] = wtu::noisy_mask(bank);
      coder.mask(masks);
    }
    uint64_t packet_words = 0, pages = 0;
    for (uint64_t c = 0; c < cycles; ++c) {
      coder.frame(stimulus.next());
      for (const wtu::Page& page : coder.take_pages()) {
        packet_words += wtu::page_packet(0, page).size();
        ++pages;
      }
    }
    coder.flush();
    for (const wtu::Page& page : coder.take_pages()) {
      packet_words += wtu::page_packet(0, page).size();
      ++pages;
    }

    Row row;
    row.name = std::string(wtu::activity_name(point.activity)) + (point.masked ? " masked" : "");
    row.rate = point.rate;
    row.toggles = double(stimulus.toggles()) / double(cycles - 1);
    row.bits = double(coder.coded_bits()) / double(cycles);
    row.code_ratio = kRawBitsPerPort / row.bits;
    row.wire_bits = 32.0 * double(packet_words) / double(cycles);
    row.wire_ratio = kRawBitsPerPort / row.wire_bits;
    row.overhead = 100.0 * (row.wire_bits - row.bits) / row.wire_bits;
    row.pages = double(pages) / double(cycles);
    row.sram_bits = 32.0 * wtu::kPageWords * double(pages) / double(cycles);
    double bridge_load = 2 * row.wire_bits * kCycleRate;
    double sram_load = 2 * row.sram_bits * kCycleRate;
    if (bridge_load <= bridge_payload)
      row.verdict = "no stall";
    else if (sram_load <= kSramWriteRate)
      row.verdict = "ring absorbs";
    else
      row.verdict = "stalls";
    rows.push_back(row);
  }

  // TABLE
  std::printf("Compression of one port, %llu cycles per row, seed %llu, both ports alike.\n\n",
              static_cast<unsigned long long>(cycles), static_cast<unsigned long long>(seed));
  std::printf("Full pages hold %d to %d code bits (format version %d, %d header words, %d body bits).\n", fill_low,
              fill_high, wtu::kFormatVersion, wtu::kHeaderWords, wtu::kBodyBits);
  std::printf("No-stall threshold %.2f:1 (bridge %.1f Gb/s, %.0f %% for registers, %.1f %% code share at %d bits, "
              "%d packet words).\n",
              no_stall, kBridgeRate / 1e9, 100 * kRegisterAllowance, 100 * bridge_efficiency, bridge_worst,
              wtu::kHeaderWords + wtu::page_body_words(bridge_worst) + kPacketOverheadWords);
  std::printf("SRAM limit %.2f:1 (%.1f Gb/s of writes, %.1f %% code share at %d bits, %d words per page).\n\n",
              sram_limit, kSramWriteRate / 1e9, 100 * sram_efficiency, sram_worst, wtu::kPageWords);
  std::printf("| class | rate %% | toggles/cycle | code bits/cycle | code ratio | wire bits/cycle | wire ratio | "
              "overhead %% | pages/cycle | both ports |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|---|\n");
  auto ratio = [](double value) { return value >= 100 ? 0 : 1; };
  for (const Row& row : rows)
    std::printf("| %s | %g | %.2f | %.2f | %.*f:1 | %.2f | %.*f:1 | %.1f | %.5f | %s |\n", row.name.c_str(), row.rate,
                row.toggles, row.bits, ratio(row.code_ratio), row.code_ratio, row.wire_bits, ratio(row.wire_ratio),
                row.wire_ratio, row.overhead, row.pages, row.verdict.c_str());
  return 0;
}
