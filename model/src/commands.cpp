#include "wtu/model.hpp"

namespace wtu {

namespace {

struct Crc16Table {
  uint16_t entry[256];
  Crc16Table() {
    for (uint32_t n = 0; n < 256; ++n) {
      uint32_t c = n << 8;
      for (int k = 0; k < 8; ++k) c = (c & 0x8000) ? (c << 1) ^ 0x1021 : c << 1;
      entry[n] = uint16_t(c);
    }
  }
};

const Crc16Table& crc16_table() {
  static const Crc16Table table;
  return table;
}

}  // namespace

uint16_t crc16_ccitt(const uint8_t* data, size_t n, uint16_t seed) {
  const Crc16Table& table = crc16_table();
  uint16_t c = seed;
  for (size_t i = 0; i < n; ++i) c = uint16_t(c << 8) ^ table.entry[((c >> 8) ^ data[i]) & 0xFF];
  return c;
}

uint16_t command_check(uint32_t word0, uint32_t word1) {
  const uint8_t bytes[6] = {uint8_t(word0 >> 8), uint8_t(word0),       uint8_t(word1 >> 24),
                            uint8_t(word1 >> 16), uint8_t(word1 >> 8), uint8_t(word1)};
  return crc16_ccitt(bytes, 6);
}

bool command_valid(uint32_t word0, uint32_t word1) {
  uint32_t op = (word0 >> 12) & 0xF;
  return (op == kOpWrite || op == kOpRead) && command_check(word0, word1) == (word0 >> 16);
}

std::vector<uint32_t> command_words(int op, uint16_t address, uint32_t data) {
  uint32_t word0 = (uint32_t(op & 0xF) << 12) | (address & 0xFFFu);
  return {(uint32_t(command_check(word0, data)) << 16) | word0, data};
}

// PARSER
bool CommandParser::push(uint32_t word, CommandEntry* entry) {
  if (!holding_) {
    held_ = word;
    holding_ = true;
    return false;
  }

  if (command_valid(held_, word)) {
    *entry = CommandEntry{false, int((held_ >> 12) & 0xF), uint16_t(held_ & 0xFFF), word, held_};
    holding_ = false;
  } else {
    *entry = CommandEntry{true, 0, 0, 0, held_};
    held_ = word;
  }
  return true;
}

std::vector<CommandEntry> parse_commands(const std::vector<uint32_t>& words) {
  CommandParser parser;
  std::vector<CommandEntry> entries;
  CommandEntry entry;
  for (uint32_t word : words)
    if (parser.push(word, &entry)) entries.push_back(entry);
  return entries;
}

}  // namespace wtu
