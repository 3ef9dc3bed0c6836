#include <svdpi.h>
#include <zlib.h>

#include <cstdint>
#include <cstring>
#include <vector>

namespace {

std::vector<uint32_t> words;
size_t position = 0;
int pages = 0;
int registers = 0;
int events = 0;
int errors = 0;
int tests = 0;
int bad = 0;
uLong running_crc = 0;

uint32_t word_crc(const uint32_t* data, size_t count) {
  uLong crc = crc32(0L, Z_NULL, 0);
  for (size_t i = 0; i < count; ++i) {
    unsigned char bytes[4];
    for (int b = 0; b < 4; ++b) bytes[b] = static_cast<unsigned char>(data[i] >> (8 * b));
    crc = crc32(crc, bytes, 4);
  }
  return static_cast<uint32_t>(crc);
}

bool count_ok(unsigned type, unsigned count) {
  switch (type) {
    case 1: return count >= 6 && count <= 256;
    case 2: return count == 2;
    case 3:
    case 4: return count == 3;
    case 5: return count == 4;
    case 6: return count == 2;
    default: return false;
  }
}

void parse() {
  for (;;) {
    if (position >= words.size()) break;
    uint32_t header = words[position];
    unsigned type = (header >> 20) & 0xF;
    unsigned count = header & 0xFFFF;
    if ((header >> 24) != 0xA5 || ((header >> 16) & 0xF) != 0 || !count_ok(type, count)) {
      ++position;
      continue;
    }
    if (words.size() - position < count + 3) break;
    if (word_crc(&words[position], count + 2) != words[position + count + 2]) {
      ++bad;
      ++position;
      continue;
    }
    if (type == 1) ++pages;
    else if (type == 2) ++registers;
    else if (type == 5) ++tests;
    else if (type == 6) ++errors;
    else ++events;
    position += count + 3;
  }
  if (position > 4096) {
    words.erase(words.begin(), words.begin() + static_cast<long>(position));
    position = 0;
  }
}

}  // namespace

extern "C" void usb_bridge_upstream(const char* name, unsigned int word) {
  if (std::strcmp(name, "usb_bridge") != 0) return;
  words.push_back(word);
  parse();
}

extern "C" void bridge_tb_dpi_counts(int* page_count, int* register_count, int* event_count,
                                     int* error_count, int* test_count, int* bad_count) {
  *page_count = pages;
  *register_count = registers;
  *event_count = events;
  *error_count = errors;
  *test_count = tests;
  *bad_count = bad;
}

extern "C" unsigned int bridge_tb_zlib_crc(unsigned int word, int first) {
  if (first) running_crc = crc32(0L, Z_NULL, 0);
  unsigned char bytes[4];
  for (int b = 0; b < 4; ++b) bytes[b] = static_cast<unsigned char>(word >> (8 * b));
  running_crc = crc32(running_crc, bytes, 4);
  return static_cast<unsigned int>(running_crc);
}
