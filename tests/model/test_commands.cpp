#include <cstring>
#include <set>

#include "harness.hpp"
#include "support.hpp"
#include "wtu/c_api.h"

namespace {

struct Command {
  int op;
  uint32_t address, data;
};

std::vector<uint32_t> words_of(const Command& command) {
  return {ref::command_word0(command.op, command.address, command.data), command.data};
}

std::vector<Command> random_commands(ref::Random& random, int count) {
  std::vector<Command> commands;
  for (int i = 0; i < count; ++i)
    commands.push_back({1 + int(random.below(2)), uint32_t(random.below(0x1000)), uint32_t(random.next())});
  return commands;
}

// Entries of the model's parser, word by word, with push() giving an entry exactly when it says so
std::vector<wtu::CommandEntry> push_all(wtu::CommandParser& parser, const std::vector<uint32_t>& words) {
  std::vector<wtu::CommandEntry> entries;
  for (uint32_t word : words) {
    wtu::CommandEntry entry{};
    if (parser.push(word, &entry)) entries.push_back(entry);
  }
  return entries;
}

bool same_entries(const std::vector<wtu::CommandEntry>& got, const std::vector<ref::CommandEntry>& expected) {
  if (got.size() != expected.size()) {
    CHECK_EQ(got.size(), expected.size());
    return false;
  }
  for (size_t i = 0; i < got.size(); ++i) {
    const auto& entry = got[i];
    const auto& want = expected[i];
    bool good = entry.error == want.error && entry.first_word == want.first;
    if (!want.error) {
      good = good && entry.op == int((want.first >> 12) & 15) && entry.address == (want.first & 0xFFF) &&
             entry.data == want.second;
    }
    if (!good) {
      CHECK_MSG(good, "entry " << i << ": error " << entry.error << " first word 0x" << std::hex << entry.first_word
                                << ", expected error " << want.error << " first word 0x" << want.first);
      return false;
    }
  }
  return true;
}

std::vector<ref::CommandEntry> commands_only(const std::vector<Command>& commands) {
  std::vector<ref::CommandEntry> entries;
  for (const auto& command : commands) {
    const auto words = words_of(command);
    entries.push_back({false, words[0], words[1]});
  }
  return entries;
}

void append(std::vector<uint32_t>& words, const std::vector<uint32_t>& more) {
  words.insert(words.end(), more.begin(), more.end());
}

}  // namespace

TEST(command_check_value) {
  const char* text = "123456789";
  const auto* bytes = reinterpret_cast<const uint8_t*>(text);
  CHECK_EQ(wtu::crc16_ccitt(bytes, 9), 0x29B1);
  CHECK_EQ(ref::crc16(bytes, 9), 0x29B1);

  // No final XOR, and the register carries over between calls
  CHECK_EQ(wtu::crc16_ccitt(bytes, 0), 0xFFFF);
  for (size_t split = 0; split <= 9; ++split)
    CHECK_EQ(wtu::crc16_ccitt(bytes + split, 9 - split, wtu::crc16_ccitt(bytes, split)), 0x29B1);

  ref::Random random(41);
  for (int trial = 0; trial < 200; ++trial) {
    std::vector<uint8_t> data(random.below(40));
    for (auto& byte : data) byte = uint8_t(random.next() >> 56);
    CHECK_EQ(wtu::crc16_ccitt(data.data(), data.size()), ref::crc16(data.data(), data.size()));
  }
}

TEST(command_interface_examples) {
  // Example commands of the interface specification
  const std::vector<uint32_t> read_id = {0x3B182000u, 0};
  const std::vector<uint32_t> read_version = {0x91492001u, 0};
  const std::vector<uint32_t> write_scratch = {0x08C41009u, 0x12345678u};
  CHECK(wtu::command_words(wtu::kOpRead, 0x000, 0) == read_id);
  CHECK(wtu::command_words(wtu::kOpRead, 0x001, 0) == read_version);
  CHECK(wtu::command_words(wtu::kOpWrite, 0x009, 0x12345678u) == write_scratch);
  CHECK_EQ(ref::command_word0(2, 0x000, 0), 0x3B182000u);
  CHECK_EQ(ref::command_word0(2, 0x001, 0), 0x91492001u);
  CHECK_EQ(ref::command_word0(1, 0x009, 0x12345678u), 0x08C41009u);
  CHECK_EQ(wtu_command_word0(2, 0x001, 0), 0x91492001u);
  for (const auto& words : {read_id, read_version, write_scratch}) {
    CHECK(wtu::command_valid(words[0], words[1]));
    CHECK_EQ(wtu_command_valid(words[0], words[1]), 1);
  }
}

TEST(command_words_match_reference) {
  ref::Random random(42);
  for (int trial = 0; trial < 5000; ++trial) {
    const int op = 1 + int(random.below(2));
    const uint32_t address = uint32_t(random.below(0x1000));
    const uint32_t data = trial % 7 ? uint32_t(random.next()) : uint32_t(trial % 3 ? 0 : ~0u);
    const uint32_t word0 = ref::command_word0(op, address, data);
    const auto words = wtu::command_words(op, uint16_t(address), data);
    REQUIRE(words.size() == 2);
    CHECK_EQ(words[0], word0);
    CHECK_EQ(words[1], data);
    CHECK_EQ(wtu_command_word0(op, address, data), word0);
    CHECK_EQ(uint32_t(wtu::command_check(word0, data)), word0 >> 16);
    CHECK_EQ(wtu_command_check(word0, data), word0 >> 16);
    CHECK(wtu::command_valid(word0, data));

    // The check is over word 0 [15:0] only
    const uint32_t other = (uint32_t(random.next()) & 0xFFFF0000u) | (word0 & 0xFFFF);
    CHECK_EQ(wtu::command_check(other, data), wtu::command_check(word0, data));
  }

  // The address keeps its 12 bits and leaves the op alone
  const auto wide = wtu::command_words(wtu::kOpWrite, 0xF123, 5);
  CHECK_EQ(wide[0], ref::command_word0(1, 0x123, 5));
}

TEST(command_single_bit_errors) {
  // Every bit of both words, on each example and on random commands
  ref::Random random(43);
  std::vector<Command> commands = {{2, 0x000, 0}, {2, 0x001, 0}, {1, 0x009, 0x12345678u}, {1, 0xFFF, ~0u}};
  for (const auto& command : random_commands(random, 60)) commands.push_back(command);
  for (const auto& command : commands) {
    const auto words = words_of(command);
    REQUIRE(wtu::command_valid(words[0], words[1]));
    for (int bit = 0; bit < 64; ++bit) {
      auto bad = words;
      bad[bit / 32] ^= uint32_t(1) << (bit % 32);
      CHECK_MSG(!wtu::command_valid(bad[0], bad[1]), "bit " << bit << " of command 0x" << std::hex << words[0]);
      CHECK(!ref::command_valid(bad[0], bad[1]));
      CHECK_EQ(wtu_command_valid(bad[0], bad[1]), 0);

      // Through the parser: one ERROR entry with the word held first, the second word held
      wtu::CommandParser parser;
      const auto entries = push_all(parser, bad);
      REQUIRE(entries.size() == 1);
      CHECK(entries[0].error);
      CHECK_EQ(entries[0].first_word, bad[0]);
      CHECK(parser.holding());
      CHECK_EQ(parser.held(), bad[1]);
    }
  }
}

TEST(command_double_bit_errors) {
  // The 64-bit pair is far shorter than the CRC's period, so every two-bit error is caught.
  // The words are the model's own, so this checks the strength of its check alone.
  ref::Random random(44);
  for (const auto& command : random_commands(random, 12)) {
    const auto words = wtu::command_words(command.op, uint16_t(command.address), command.data);
    REQUIRE(wtu::command_valid(words[0], words[1]));
    for (int first = 0; first < 64; ++first) {
      for (int second = first + 1; second < 64; ++second) {
        auto bad = words;
        bad[first / 32] ^= uint32_t(1) << (first % 32);
        bad[second / 32] ^= uint32_t(1) << (second % 32);
        CHECK_MSG(!wtu::command_valid(bad[0], bad[1]), "bits " << first << " and " << second);
      }
    }
  }
}

TEST(command_invalid_ops_refused) {
  ref::Random random(45);
  for (int op = 0; op < 16; ++op) {
    for (int trial = 0; trial < 50; ++trial) {
      const uint32_t address = uint32_t(random.below(0x1000));
      const uint32_t data = uint32_t(random.next());
      const uint32_t word0 = ref::command_word0(op, address, data);
      const bool valid = op == 1 || op == 2;
      CHECK_EQ(wtu::command_check(word0, data), uint16_t(word0 >> 16));
      CHECK_EQ(wtu::command_valid(word0, data), valid);
      wtu::CommandParser parser;
      const auto entries = push_all(parser, {word0, data});
      REQUIRE(entries.size() == 1);
      CHECK_EQ(entries[0].error, !valid);
      CHECK_EQ(entries[0].first_word, word0);
      CHECK_EQ(parser.holding(), !valid);
    }
  }
}

TEST(command_check_one_to_one) {
  // For a fixed word 0 and upper half of word 1, the lower half maps one to one onto the check
  ref::Random random(46);
  for (int trial = 0; trial < 4; ++trial) {
    const uint32_t word0 = uint32_t(random.next());
    const uint32_t upper = uint32_t(random.next()) & 0xFFFF0000u;
    std::set<uint16_t> checks;
    for (uint32_t lower = 0; lower < 0x10000; ++lower) {
      const uint16_t check = wtu::command_check(word0, upper | lower);
      if (lower % 257 == 0) CHECK_EQ(check, ref::command_check(word0, upper | lower));
      checks.insert(check);
    }
    CHECK_EQ(checks.size(), size_t(0x10000));
  }
}

TEST(parser_clean_stream) {
  ref::Random random(47);
  const auto commands = random_commands(random, 300);
  std::vector<uint32_t> words;
  for (const auto& command : commands) append(words, words_of(command));
  wtu::CommandParser parser;
  CHECK(same_entries(push_all(parser, words), commands_only(commands)));
  CHECK(!parser.holding());
  CHECK(same_entries(wtu::parse_commands(words), commands_only(commands)));
}

TEST(parser_lost_first_word) {
  // Word 0 of A lost: A's data word is rejected alone, then B and C are taken whole
  const Command a{1, 0x009, 0x0000A5A5u}, b{2, 0x001, 0}, c{1, 0x002, 0x3};
  const auto wa = words_of(a), wb = words_of(b), wc = words_of(c);
  REQUIRE(!ref::command_valid(wa[1], wb[0]));
  const std::vector<uint32_t> words = {wa[1], wb[0], wb[1], wc[0], wc[1]};
  const std::vector<ref::CommandEntry> expected = {{true, wa[1], wb[0]}, {false, wb[0], wb[1]}, {false, wc[0], wc[1]}};
  CHECK(same_entries(wtu::parse_commands(words), expected));
  CHECK(same_entries(wtu::parse_commands(words), ref::parse_commands(words).entries));
}

TEST(parser_lost_data_word) {
  const Command a{1, 0x009, 0x11223344u}, b{2, 0x000, 0}, c{1, 0x00E, 8};
  const auto wa = words_of(a), wb = words_of(b), wc = words_of(c);
  REQUIRE(!ref::command_valid(wa[0], wb[0]));
  const std::vector<uint32_t> words = {wa[0], wb[0], wb[1], wc[0], wc[1]};
  const std::vector<ref::CommandEntry> expected = {{true, wa[0], wb[0]}, {false, wb[0], wb[1]}, {false, wc[0], wc[1]}};
  wtu::CommandParser parser;
  CHECK(same_entries(push_all(parser, words), expected));
  CHECK(!parser.holding());
}

TEST(parser_junk_words) {
  // Each junk word is rejected alone, in order, and the command after them is taken whole
  const std::vector<uint32_t> junk = {0xFFFFFFFFu, 0x00000000u, 0xDEADBEEFu, 0x12341234u};
  const Command a{2, 0x003, 0}, b{1, 0x009, 42};
  const auto wa = words_of(a), wb = words_of(b);
  std::vector<uint32_t> words = junk;
  append(words, wa);
  append(words, wb);
  std::vector<ref::CommandEntry> expected;
  for (size_t i = 0; i < junk.size(); ++i)
    expected.push_back({true, junk[i], i + 1 < junk.size() ? junk[i + 1] : wa[0]});
  expected.push_back({false, wa[0], wa[1]});
  expected.push_back({false, wb[0], wb[1]});
  for (size_t i = 0; i + 1 < words.size() && i < junk.size(); ++i) REQUIRE(!ref::command_valid(words[i], words[i + 1]));
  CHECK(same_entries(wtu::parse_commands(words), expected));
}

TEST(parser_format1_commands) {
  // A host of format 1: its first words hold op 0, so every word is rejected; a format 2
  // command after them is executed
  const std::vector<uint32_t> old = {0x5A100009u, 0x12345678u, 0x5A200001u, 0x00000000u,
                                     0x5A100002u, 0x00000003u, 0x5A20000Eu, 0x00000000u};
  const Command next{2, 0x001, 0};
  const auto wn = words_of(next);
  std::vector<uint32_t> words = old;
  append(words, wn);
  std::vector<ref::CommandEntry> expected;
  for (size_t i = 0; i < old.size(); ++i) expected.push_back({true, old[i], i + 1 < old.size() ? old[i + 1] : wn[0]});
  for (size_t i = 0; i < old.size(); ++i) REQUIRE(!ref::command_valid(words[i], words[i + 1]));
  expected.push_back({false, wn[0], wn[1]});
  CHECK(same_entries(wtu::parse_commands(words), expected));
  for (size_t i = 0; i < old.size(); i += 2) CHECK_EQ((old[i] >> 12) & 15, 0u);
}

TEST(parser_bridge_reset) {
  // The held first word is lost at the reset, and the stale data word read after it is
  // rejected alone
  const Command a{1, 0x009, 0x00C0FFEEu}, b{2, 0x00F, 0}, c{1, 0x00E, 3};
  const auto wa = words_of(a), wb = words_of(b), wc = words_of(c);
  wtu::CommandParser parser;
  CHECK(push_all(parser, {wa[0]}).empty());
  CHECK(parser.holding());
  CHECK_EQ(parser.held(), wa[0]);
  parser.reset();
  CHECK(!parser.holding());
  const std::vector<ref::CommandEntry> expected = {{true, wa[1], wb[0]}, {false, wb[0], wb[1]}, {false, wc[0], wc[1]}};
  CHECK(same_entries(push_all(parser, {wa[1], wb[0], wb[1], wc[0], wc[1]}), expected));

  // A reset with nothing held changes nothing
  parser.reset();
  CHECK(same_entries(push_all(parser, wb), {{false, wb[0], wb[1]}}));
}

TEST(parser_random_streams_match_reference) {
  // Commands with lost words, junk words and format 1 commands between them
  ref::Random random(48);
  for (int trial = 0; trial < 200; ++trial) {
    std::vector<uint32_t> words;
    for (const auto& command : random_commands(random, 40)) {
      auto pair = words_of(command);
      switch (random.below(8)) {
        case 0:
          words.push_back(pair[1]);
          break;
        case 1:
          words.push_back(pair[0]);
          break;
        case 2:
          words.push_back(uint32_t(random.next()));
          append(words, pair);
          break;
        case 3:
          append(words, {0x5A000000u | uint32_t(1 + random.below(2)) << 20 | uint32_t(random.below(0x100)),
                         uint32_t(random.next())});
          append(words, pair);
          break;
        default:
          append(words, pair);
      }
    }
    const ref::Parsed expected = ref::parse_commands(words);
    wtu::CommandParser parser;
    const auto entries = push_all(parser, words);
    CHECK(same_entries(entries, expected.entries));
    CHECK_EQ(parser.holding(), expected.holding);
    if (expected.holding) CHECK_EQ(parser.held(), expected.held);
    CHECK(same_entries(wtu::parse_commands(words), expected.entries));

    // Every word gives at most one entry: two words a command, one an ERROR entry
    size_t commands = 0, errors = 0;
    for (const auto& entry : entries) (entry.error ? errors : commands)++;
    CHECK_EQ(2 * commands + errors + (parser.holding() ? 1 : 0), words.size());
  }
}
