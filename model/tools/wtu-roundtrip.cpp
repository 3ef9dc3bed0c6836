#include <cstdlib>
#include <iostream>
#include <string>

#include "wtu/roundtrip.hpp"

namespace {

void usage() {
  std::cerr << "usage: wtu-roundtrip --class idle|sparse|toggle|edge|hot|noisy [--rate PERCENT] [--seed N]\n"
               "                     [--cycles N] [--first-cycle N] [--gaps N] [--flushes N] [--resets N]\n"
               "                     [--masks N] [--masked] [--faults] [--no-final-flush] [--corrupt-page INDEX]\n"
               "--masks places mask passes (noisy, none or random masks), --masked masks the noisy\n"
               "signals from the start.\n";
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  wtu::RoundTripOptions options;
  bool have_class = false;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    auto number = [&]() { return std::strtoull(value().c_str(), nullptr, 0); };
    if (option == "--class") {
      if (!wtu::parse_activity(value(), &options.activity)) usage();
      have_class = true;
    } else if (option == "--rate") options.fraction = wtu::rate_fraction(std::atof(value().c_str()));
    else if (option == "--seed") options.seed = number();
    else if (option == "--cycles") options.cycles = number();
    else if (option == "--first-cycle") options.first_cycle = number();
    else if (option == "--gaps") options.gaps = int(number());
    else if (option == "--flushes") options.flushes = int(number());
    else if (option == "--resets") options.resets = int(number());
    else if (option == "--masks") options.masks = int(number());
    else if (option == "--masked") options.start_masked = true;
    else if (option == "--faults") options.faults = true;
    else if (option == "--no-final-flush") options.final_flush = false;
    else if (option == "--corrupt-page") options.corrupt_page = long(number());
    else usage();
  }
  if (!have_class) usage();

  wtu::RoundTripResult result = wtu::round_trip(options);
  const auto& d = result.decoder;
  std::cout << "roundtrip " << wtu::activity_name(options.activity) << " rate "
            << wtu::rate_percent(options.fraction) << "% seed " << options.seed << ": frames " << result.frames
            << " pages " << result.pages << " words " << result.packet_words << " compared " << result.compared_cycles
            << " tight_fits " << result.coder[0].tight_fits + result.coder[1].tight_fits
            << " run_max " << result.coder[0].run_max + result.coder[1].run_max
            << " mask_closes " << result.coder[0].mask_closes + result.coder[1].mask_closes
            << " mask_rewrites " << result.coder[0].mask_rewrites + result.coder[1].mask_rewrites
            << " duplicates " << d.duplicates << " truncated " << d.truncated << " crc_errors " << d.crc_errors
            << " -> " << (result.ok ? "PASS" : "FAIL " + result.message) << "\n";
  return result.ok ? 0 : 1;
}
