#include <cstdlib>
#include <fstream>
#include <iostream>
#include <memory>
#include <string>
#include <vector>

#include "wtu/files.hpp"
#include "wtu/model.hpp"

namespace {

void usage() {
  std::cerr << "usage: wtu-code [--epoch N] [--no-final-flush] [--pages FILE] [--streams FILE]\n"
               "                -o PACKETS FRAMES0 [FRAMES1]\n"
               "FRAMES0 feeds port 0 and FRAMES1 port 1; frames of the two ports are interleaved one\n"
               "for one. --pages dumps every page, --streams every bank's code bits.\n";
  std::exit(2);
}

void dump_page(std::ostream& out, uint32_t number, const wtu::Page& page) {
  wtu::PageHeader h = wtu::page_header(page);
  out << "page " << number << " port " << h.port << " bank " << h.bank << " epoch " << int(h.epoch)
      << " sequence " << h.sequence << " first " << wtu::hex(h.first_cycle, 12) << " used " << h.used
      << (h.start ? " START" : "") << (h.gap ? " GAP" : "") << (h.flush ? " FLUSH" : "")
      << (h.mask_pass ? " MASK" : "") << " mask " << wtu::hex(h.mask, 16) << '\n';
  int words = wtu::kHeaderWords + wtu::page_body_words(h.used);
  for (int w = 0; w < words; ++w) out << (w % 8 ? " " : "  ") << wtu::hex(page[w], 8) << (w % 8 == 7 || w == words - 1 ? "\n" : "");
}

}  // namespace

int main(int argc, char** argv) {
  int epoch = 0;
  bool final_flush = true;
  std::string output, pages_path, streams_path;
  std::vector<std::string> inputs;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    if (option == "--epoch") epoch = std::atoi(value().c_str());
    else if (option == "--no-final-flush") final_flush = false;
    else if (option == "--pages") pages_path = value();
    else if (option == "--streams") streams_path = value();
    else if (option == "-o") output = value();
    else if (!option.empty() && option[0] == '-') usage();
    else inputs.push_back(option);
  }
  if (output.empty() || inputs.empty() || inputs.size() > 2) usage();

  try {
    std::vector<std::unique_ptr<std::ifstream>> files;
    std::vector<std::unique_ptr<wtu::FrameReader>> readers;
    for (const std::string& path : inputs) {
      files.push_back(std::make_unique<std::ifstream>(path));
      if (!*files.back()) throw std::runtime_error("cannot open " + path);
      readers.push_back(std::make_unique<wtu::FrameReader>(*files.back()));
    }

    wtu::Uploader uploader{uint8_t(epoch)};
    uploader.set_recording(!streams_path.empty());
    std::ofstream pages_file;
    if (!pages_path.empty()) pages_file.open(pages_path);
    std::vector<uint32_t> words;
    uint32_t number = 0;
    auto collect = [&]() {
      for (const auto& packet : uploader.packets()) {
        if (pages_file.is_open() && ((packet[0] >> 20) & 0xF) == wtu::kPacketPage) {
          wtu::Page page{};
          std::copy(packet.begin() + 2, packet.end() - 1, page.begin());
          dump_page(pages_file, number++, page);
        }
        words.insert(words.end(), packet.begin(), packet.end());
      }
      uploader.clear_packets();
    };

    // One frame of each port in turn; other events go with the frame that follows them.
    std::vector<bool> done(readers.size(), false);
    while (true) {
      bool any = false;
      for (size_t port = 0; port < readers.size(); ++port) {
        wtu::StreamEvent event;
        while (!done[port]) {
          if (!readers[port]->next(&event)) {
            done[port] = true;
            break;
          }
          uploader.event(int(port), event);
          any = true;
          if (event.kind == wtu::StreamEvent::kFrame) break;
        }
      }
      collect();
      if (!any) break;
    }
    if (final_flush) uploader.finish();
    collect();
    wtu::write_words(output, words);

    if (!streams_path.empty()) {
      std::ofstream streams(streams_path);
      for (size_t port = 0; port < readers.size(); ++port)
        for (int bank = 0; bank < wtu::kBanks; ++bank) {
          std::string bits;
          for (bool bit : uploader.coder(int(port)).code_stream(bank)) bits += bit ? '1' : '0';
          streams << port << ' ' << bank << ' ' << bits << '\n';
        }
    }
    std::cerr << "wtu-code: " << uploader.pages_sent() << " pages, " << words.size() << " words, "
              << uploader.coded_bits() << " code bits\n";
  } catch (const std::exception& error) {
    std::cerr << "wtu-code: " << error.what() << "\n";
    return 1;
  }
  return 0;
}
