#include "wtu/files.hpp"

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace wtu {

namespace {

bool parse_hex(const std::string& text, uint64_t* value) {
  if (text.empty() || text.size() > 16) return false;
  uint64_t v = 0;
  for (char c : text) {
    int digit;
    if (c >= '0' && c <= '9') digit = c - '0';
    else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
    else return false;
    v = (v << 4) | uint64_t(digit);
  }
  *value = v;
  return true;
}

}  // namespace

std::string hex(uint64_t value, int digits) {
  char text[32];
  std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value));
  return text;
}

bool FrameReader::next(StreamEvent* event) {
  std::string line;
  while (std::getline(in_, line)) {
    ++line_;
    std::istringstream fields(line);
    std::string kind;
    if (!(fields >> kind) || kind[0] == '#') continue;

    auto fail = [&](const char* what) {
      throw std::runtime_error("frame file line " + std::to_string(line_) + ": " + what);
    };
    std::string token, extra;
    if (kind == "F") {
      event->kind = StreamEvent::kFrame;
      if (!(fields >> token) || !parse_hex(token, &event->frame.cycle)) fail("bad cycle");
      event->frame.cycle &= kCycleMask;
      for (auto& word : event->frame.bank)
        if (!(fields >> token) || !parse_hex(token, &word)) fail("expected 64 hex words");
      event->cycle = event->frame.cycle;
    } else if (kind == "G") {
      event->kind = StreamEvent::kGap;
      if (!(fields >> token) || !parse_hex(token, &event->cycle)) fail("bad gap cycle");
      event->cycle &= kCycleMask;
    } else if (kind == "X") {
      event->kind = StreamEvent::kFlush;
    } else if (kind == "R") {
      event->kind = StreamEvent::kReset;
    } else if (kind == "M") {
      event->kind = StreamEvent::kMask;
      for (auto& word : event->mask)
        if (!(fields >> token) || !parse_hex(token, &word)) fail("expected 64 hex mask words");
    } else {
      fail("unknown line kind");
    }
    if (fields >> extra) fail("trailing fields");
    return true;
  }
  return false;
}

void write_frame(std::ostream& out, const Frame& frame) {
  std::string line = "F " + hex(frame.cycle, 12);
  line.reserve(13 + 64 * 17 + 1);
  for (uint64_t word : frame.bank) line += " " + hex(word, 16);
  out << line << '\n';
}

void write_masks(std::ostream& out, const std::string& prefix, const Masks& masks) {
  std::string line = prefix;
  line.reserve(prefix.size() + 64 * 17 + 1);
  for (uint64_t word : masks) line += " " + hex(word, 16);
  out << line << '\n';
}

void write_event(std::ostream& out, const StreamEvent& event) {
  switch (event.kind) {
    case StreamEvent::kFrame: write_frame(out, event.frame); break;
    case StreamEvent::kGap: out << "G " << hex(event.cycle, 12) << '\n'; break;
    case StreamEvent::kFlush: out << "X\n"; break;
    case StreamEvent::kReset: out << "R\n"; break;
    case StreamEvent::kMask: write_masks(out, "M", event.mask); break;
  }
}

void write_trace(std::ostream& out, int port, const std::vector<PortTrace>& traces) {
  Masks masks{};
  for (const PortTrace& trace : traces) {
    out << "# epoch " << int(trace.epoch) << '\n';
    for (size_t s = 0; s < trace.segments.size(); ++s) {
      const Segment& segment = trace.segments[s];
      if (s > 0) out << "# gap\n";
      for (size_t i = 0; i < segment.words.size(); ++i) {
        if (i < segment.masks.size() && segment.masks[i] != masks) {
          masks = segment.masks[i];
          write_masks(out, "# mask " + std::to_string(port), masks);
        }
        std::string line = std::to_string(port) + " " + hex(segment.first_cycle + i, 12);
        for (uint64_t word : segment.words[i]) line += " " + hex(word, 16);
        out << line << '\n';
      }
    }
  }
}

std::vector<uint32_t> read_words(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw std::runtime_error("cannot open " + path);
  std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
  if (bytes.size() % 4) throw std::runtime_error(path + ": length is not a whole number of words");
  std::vector<uint32_t> words(bytes.size() / 4);
  for (size_t i = 0; i < words.size(); ++i)
    words[i] = uint32_t(bytes[4 * i]) | uint32_t(bytes[4 * i + 1]) << 8 | uint32_t(bytes[4 * i + 2]) << 16 |
               uint32_t(bytes[4 * i + 3]) << 24;
  return words;
}

void write_words(const std::string& path, const std::vector<uint32_t>& words) {
  std::vector<char> bytes(words.size() * 4);
  for (size_t i = 0; i < words.size(); ++i)
    for (int b = 0; b < 4; ++b) bytes[4 * i + b] = char(words[i] >> (8 * b));
  std::ofstream out(path, std::ios::binary);
  out.write(bytes.data(), std::streamsize(bytes.size()));
  if (!out) throw std::runtime_error("cannot write " + path);
}

}  // namespace wtu
