#include <cstdlib>
#include <fstream>
#include <iostream>
#include <string>

#include "wtu/files.hpp"
#include "wtu/model.hpp"

namespace {

void usage() {
  std::cerr << "usage: wtu-decode [--chunk N] [-o TRACE] PACKETS\n";
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  std::string input, output;
  size_t chunk = 0;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    if (option == "--chunk") chunk = std::strtoull(value().c_str(), nullptr, 0);
    else if (option == "-o") output = value();
    else if (!option.empty() && option[0] == '-') usage();
    else if (input.empty()) input = option;
    else usage();
  }
  if (input.empty()) usage();

  try {
    std::vector<uint32_t> words = wtu::read_words(input);
    wtu::Decoder decoder;
    if (chunk == 0) chunk = words.size() ? words.size() : 1;
    for (size_t at = 0; at < words.size(); at += chunk)
      decoder.feed(words.data() + at, std::min(chunk, words.size() - at));

    std::ofstream file;
    if (!output.empty()) {
      file.open(output);
      if (!file) throw std::runtime_error("cannot write " + output);
    }
    std::ostream& out = output.empty() ? std::cout : file;
    for (int port = 0; port < wtu::kPorts; ++port) wtu::write_trace(out, port, decoder.trace(port));
    out.flush();
    if (!out) throw std::runtime_error("write failed");

    wtu::Decoder::Stats s = decoder.stats();
    std::cerr << "wtu-decode: packets " << s.packets << " pages " << s.pages << " duplicates " << s.duplicates
              << " truncated " << s.truncated << " crc_errors " << s.crc_errors << " events " << s.events
              << " held " << decoder.held_pages() << " ack " << decoder.last_in_order_packet() << " tests "
              << s.test_packets << " test_bad " << s.test_bad << " test_missing " << s.test_missing << " errors "
              << s.error_packets << "\n";
    if (s.decode_errors || s.bad_pages) {
      std::cerr << "wtu-decode: " << s.decode_errors << " decode errors, " << s.bad_pages << " bad pages\n";
      return 1;
    }
  } catch (const std::exception& error) {
    std::cerr << "wtu-decode: " << error.what() << "\n";
    return 1;
  }
  return 0;
}
