#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <string>

#include "wtu/files.hpp"
#include "wtu/model.hpp"

namespace {

void usage() {
  std::cerr << "usage: wtu-stim --class idle|sparse|toggle|edge|hot|noisy [--rate PERCENT] [--seed N] --cycles N\n"
               "                [--first-cycle HEX] [--gap INDEX[:LOST]]... [--flush INDEX]...\n"
               "                [--reset INDEX]... [--mask INDEX:noisy|none|all|FILE]... [-o FILE]\n"
               "Events are placed before frame INDEX (0-based); INDEX = cycles puts them at the end.\n"
               "A mask FILE holds 64 hexadecimal bank masks, bank 0 first.\n";
  std::exit(2);
}

uint64_t number(const std::string& text) {
  char* end;
  uint64_t value = std::strtoull(text.c_str(), &end, 0);
  if (text.empty() || *end) usage();
  return value;
}

wtu::Masks masks_of(const std::string& spec) {
  wtu::Masks masks{};
  if (spec == "none") return masks;
  if (spec == "noisy" || spec == "all") {
    for (int bank = 0; bank < wtu::kBanks; ++bank) masks[bank] = spec == "all" ? ~uint64_t(0) : wtu::noisy_mask(bank);
    return masks;
  }

  std::ifstream in(spec);
  std::string token;
  int count = 0;
  bool good = bool(in);
  while (good && in >> token) {
    char* end;
    uint64_t value = std::strtoull(token.c_str(), &end, 16);
    good = !*end && token.size() <= 16 && count < wtu::kBanks;
    if (good) masks[count++] = value;
  }
  if (!good || count != wtu::kBanks) {
    std::cerr << "wtu-stim: " << spec << ": expected 64 hexadecimal masks\n";
    std::exit(1);
  }
  return masks;
}

}  // namespace

int main(int argc, char** argv) {
  wtu::Activity activity = wtu::Activity::Idle;
  bool have_class = false, have_cycles = false;
  double rate = 0;
  uint64_t seed = 1, cycles = 0, first_cycle = 0;
  std::string output;
  std::multimap<uint64_t, wtu::StreamEvent> events;
  std::map<uint64_t, uint64_t> lost;

  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (i + 1 >= argc) usage();
    std::string value = argv[++i];
    if (option == "--class") {
      if (!wtu::parse_activity(value, &activity)) usage();
      have_class = true;
    } else if (option == "--rate") {
      rate = std::atof(value.c_str());
    } else if (option == "--seed") {
      seed = number(value);
    } else if (option == "--cycles") {
      cycles = number(value);
      have_cycles = true;
    } else if (option == "--first-cycle") {
      first_cycle = std::strtoull(value.c_str(), nullptr, 16);
    } else if (option == "--gap") {
      size_t colon = value.find(':');
      uint64_t index = number(value.substr(0, colon));
      events.emplace(index, wtu::StreamEvent{wtu::StreamEvent::kGap, {}, 0});
      lost[index] += colon == std::string::npos ? 5 : number(value.substr(colon + 1));
    } else if (option == "--flush") {
      events.emplace(number(value), wtu::StreamEvent{wtu::StreamEvent::kFlush, {}, 0});
    } else if (option == "--reset") {
      events.emplace(number(value), wtu::StreamEvent{wtu::StreamEvent::kReset, {}, 0});
    } else if (option == "--mask") {
      size_t colon = value.find(':');
      if (colon == std::string::npos) usage();
      wtu::StreamEvent event{wtu::StreamEvent::kMask, {}, 0};
      event.mask = masks_of(value.substr(colon + 1));
      events.emplace(number(value.substr(0, colon)), event);
    } else if (option == "-o") {
      output = value;
    } else {
      usage();
    }
  }
  if (!have_class || !have_cycles) usage();

  std::ofstream file;
  if (!output.empty()) {
    file.open(output);
    if (!file) {
      std::cerr << "wtu-stim: cannot write " << output << "\n";
      return 1;
    }
  }
  std::ostream& out = output.empty() ? std::cout : file;

  wtu::Stimulus stimulus(activity, wtu::rate_fraction(rate), seed, first_cycle);
  for (uint64_t index = 0; index <= cycles; ++index) {
    if (lost.count(index)) stimulus.skip(lost[index]);
    auto range = events.equal_range(index);
    for (auto it = range.first; it != range.second; ++it) {
      wtu::StreamEvent event = it->second;
      event.cycle = stimulus.next_cycle();
      wtu::write_event(out, event);
    }
    if (index < cycles) wtu::write_frame(out, stimulus.next());
  }
  out.flush();
  if (!out) {
    std::cerr << "wtu-stim: write failed\n";
    return 1;
  }
  return 0;
}
