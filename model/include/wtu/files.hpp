#pragma once

#include <cstdint>
#include <istream>
#include <ostream>
#include <string>
#include <vector>

#include "wtu/model.hpp"

namespace wtu {

// FRAME FILES
// Lines: "F <cycle> <64 words>", "G <cycle>" (gap before that cycle), "X" (flush pass),
// "M <64 words>" (mask pass with these bank masks), and as a model extension "R" (core reset,
// next epoch, masks kept). Blank lines and "#" lines are skipped.
class FrameReader {
 public:
  explicit FrameReader(std::istream& in) : in_(in) {}
  bool next(StreamEvent* event);  // false at end of input; throws std::runtime_error on a bad line
  uint64_t line() const { return line_; }

 private:
  std::istream& in_;
  uint64_t line_ = 0;
};

void write_frame(std::ostream& out, const Frame& frame);
void write_event(std::ostream& out, const StreamEvent& event);
void write_masks(std::ostream& out, const std::string& prefix, const Masks& masks);  // prefix, 64 words

// TRACE FILES
// Lines: "<port> <cycle> <64 words>" per cycle, "# gap" between segments, "# epoch <n>"
// ahead of each epoch's segments, and "# mask <port> <64 words>" ahead of the first cycle
// line of the port whose masks differ from the last such line (all 0 before the first).
// Masked bits of a word are 0 and mean untraced.
void write_trace(std::ostream& out, int port, const std::vector<PortTrace>& traces);

// PACKET STREAMS (little-endian 32-bit words)
std::vector<uint32_t> read_words(const std::string& path);
void write_words(const std::string& path, const std::vector<uint32_t>& words);

std::string hex(uint64_t value, int digits);

}  // namespace wtu
