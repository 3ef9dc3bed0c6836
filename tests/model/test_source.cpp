#include <algorithm>

#include "harness.hpp"
#include "support.hpp"
#include "wtu/c_api.h"

namespace {

constexpr uint64_t kCycleWrap = uint64_t(1) << 48;
const uint32_t kSeeds[] = {0, 1, 0x9E3779B9u, 0xFFFFFFFFu, 0x12345678u, 0x80000001u};

wtu::SourceConfig config(uint32_t seed, int profile, int count, uint64_t base = 0) {
  wtu::SourceConfig result;
  result.seed = seed;
  result.profile = profile;
  result.count = count;
  result.base = base;
  return result;
}

// Cycles near both ends of the counter and a few inside it
std::vector<uint64_t> sample_cycles(ref::Random& random) {
  std::vector<uint64_t> cycles = {0, 1, 2, 3, 4, 5, kCycleWrap - 2, kCycleWrap - 1, uint64_t(1) << 47,
                                  (uint64_t(1) << 47) - 1, 0xFFFFFFFFull, 0x100000000ull};
  for (int i = 0; i < 8; ++i) cycles.push_back(random.next() & (kCycleWrap - 1));
  return cycles;
}

// The 8 octets of a generator word whose offset and 3-bit fields are given
uint64_t generator_of(int offset, const int fields[8]) {
  uint64_t value = uint64_t(offset);
  for (int octet = 0; octet < 8; ++octet) value |= uint64_t(fields[octet]) << (3 * octet + 3);
  return value;
}

}  // namespace

TEST(source_worked_values) {
  // Worked values for S = 1 of the specification's pattern source section
  CHECK_EQ(wtu::source_key(1), 0x000000019E3779B8ull);
  CHECK_EQ(wtu::source_background(1, 5), 0x050505049B327CBDull);
  CHECK_EQ(wtu::source_generator(1, 0, 0), 0xD0313009EAAAAF96ull);
  CHECK_EQ(wtu::source_generator(1, 2, 5), 0x217EF1AF47B9BA29ull);
  CHECK_EQ(wtu::source_select(0x217EF1AF47B9BA29ull, 3), 0x0000000008200100ull);
  CHECK_EQ(wtu::source_word(config(1, 1, 3), 3, 5), 0x0505050493127DBDull);
  CHECK_EQ(wtu::source_word(config(1, 1, 3), 2, 5), 0x050505049B327CBDull);

  CHECK_EQ(ref::source_key(1), 0x000000019E3779B8ull);
  CHECK_EQ(ref::source_background(1, 5), 0x050505049B327CBDull);
  CHECK_EQ(ref::source_generator(1, 0, 0), 0xD0313009EAAAAF96ull);
  CHECK_EQ(ref::source_generator(1, 2, 5), 0x217EF1AF47B9BA29ull);
  CHECK_EQ(ref::source_select(0x217EF1AF47B9BA29ull, 3), 0x0000000008200100ull);
  CHECK_EQ(ref::source_word(1, 1, 3, 3, 5), 0x0505050493127DBDull);
}

TEST(source_key_and_background) {
  ref::Random random(31);
  std::vector<uint32_t> seeds(std::begin(kSeeds), std::end(kSeeds));
  for (int i = 0; i < 20; ++i) seeds.push_back(uint32_t(random.next()));
  for (uint32_t seed : seeds) {
    const uint64_t key = wtu::source_key(seed);
    CHECK_EQ(key >> 32, uint64_t(seed));
    CHECK_EQ(key & 0xFFFFFFFFu, uint64_t(seed ^ 0x9E3779B9u));
    CHECK_EQ(key, ref::source_key(seed));
    for (int bank = 0; bank < 64; ++bank) {
      const uint64_t background = wtu::source_background(seed, bank);
      CHECK_EQ(background, ref::source_background(seed, bank));

      // Every octet of the key XORed with the bank number
      for (int octet = 0; octet < 8; ++octet) CHECK_EQ(int((background ^ key) >> (8 * octet)) & 0xFF, bank);
    }
  }
}

TEST(source_generator_matches_reference) {
  ref::Random random(32);
  std::vector<uint32_t> seeds(std::begin(kSeeds), std::end(kSeeds));
  for (int i = 0; i < 10; ++i) seeds.push_back(uint32_t(random.next()));
  for (uint32_t seed : seeds) {
    for (uint64_t cycle : sample_cycles(random)) {
      for (int bank = 0; bank < 64; ++bank) {
        CHECK_EQ(wtu::source_generator(seed, cycle, bank), ref::source_generator(seed, cycle, bank));
        CHECK_EQ(wtu_source_generator(seed, cycle, bank), ref::source_generator(seed, cycle, bank));
      }
    }
  }

  // Only c[47:0] enters the generator
  for (uint64_t cycle : {uint64_t(0), uint64_t(7), kCycleWrap - 1})
    for (int bank : {0, 37, 63})
      CHECK_EQ(wtu::source_generator(5, cycle + kCycleWrap, bank), ref::source_generator(5, cycle, bank));
}

TEST(source_select_octets) {
  // Offsets and fields built directly, so the expected bits do not depend on the reference
  ref::Random random(33);
  for (int trial = 0; trial < 200; ++trial) {
    int fields[8];
    for (int& field : fields) field = int(random.below(8));
    for (int offset = 0; offset < 8; ++offset) {
      const uint64_t generator = generator_of(offset, fields) | (random.next() << 27);
      for (int count = 1; count <= 8; ++count) {
        uint64_t expected = 0;
        for (int step = 0; step < count; ++step) {
          const int octet = (offset + step) % 8;
          expected |= uint64_t(1) << (8 * octet + fields[octet]);
        }
        CHECK_EQ(wtu::source_select(generator, count), expected);
        CHECK_EQ(ref::source_select(generator, count), expected);
      }
    }
  }

  // Random generator words: N bits, each alone in its octet
  for (int trial = 0; trial < 20000; ++trial) {
    const uint64_t generator = random.next();
    const int count = 1 + int(random.below(8));
    const uint64_t bits = wtu::source_select(generator, count);
    CHECK_EQ(bits, ref::source_select(generator, count));
    CHECK_EQ(__builtin_popcountll(bits), count);
    for (int octet = 0; octet < 8; ++octet) CHECK(__builtin_popcountll((bits >> (8 * octet)) & 0xFF) <= 1);
  }
}

TEST(source_profiles_match_reference) {
  // Every profile value 0-7 and every count value 0-15 as written to SOURCE_CONTROL
  ref::Random random(34);
  for (uint32_t seed : {0u, 1u, 0xC0FFEE11u}) {
    const auto cycles = sample_cycles(random);
    for (int profile = 0; profile < 8; ++profile) {
      for (int count = 0; count < 16; ++count) {
        for (uint64_t cycle : cycles) {
          for (int bank = 0; bank < 64; ++bank) {
            const uint64_t expected = ref::source_word(seed, profile, count, cycle, bank);
            CHECK_EQ(wtu::source_word(config(seed, profile, count), cycle, bank), expected);
            CHECK_EQ(wtu_source_word(seed, profile, count, cycle, bank), expected);
          }
        }
      }
    }
  }
}

TEST(source_edge_values) {
  // Profiles 5-7 act as idle, count 0 gives idle words, counts 9-15 act as 8
  ref::Random random(35);
  const uint32_t seed = 0x5EED0001u;
  for (int step = 0; step < 64; ++step) {
    const uint64_t cycle = (random.next() & (kCycleWrap - 1)) | (step & 1);
    for (int bank = 0; bank < 64; ++bank) {
      const uint64_t background = wtu::source_background(seed, bank);
      for (int profile = 5; profile < 8; ++profile)
        for (int count = 0; count < 16; ++count)
          CHECK_EQ(wtu::source_word(config(seed, profile, count), cycle, bank), background);
      for (int profile : {0, 1})
        CHECK_EQ(wtu::source_word(config(seed, profile, 0), cycle, bank), background);
      const uint64_t eight = wtu::source_word(config(seed, 1, 8), cycle, bank);
      for (int count = 9; count < 16; ++count) CHECK_EQ(wtu::source_word(config(seed, 1, count), cycle, bank), eight);
      if (cycle & 1) CHECK_EQ(__builtin_popcountll(eight ^ background), 8);
    }
  }
}

TEST(source_change_counts) {
  // Changes of every bank in every cycle, from the words of cycles c - 1 and c
  const uint32_t seed = 0xA1B2C3D4u;
  const uint64_t first = 1000;
  const int cycles = 200;
  for (int profile = 0; profile < 8; ++profile) {
    for (int count = 0; count < 16; ++count) {
      if (profile != 1 && count != 3) continue;
      uint64_t literal_changes = 0;
      int literal_fewest = 64;
      for (uint64_t cycle = first; cycle < first + cycles; ++cycle) {
        for (int bank = 0; bank < 64; ++bank) {
          const wtu::SourceConfig source = config(seed, profile, count);
          const uint64_t change = wtu::source_word(source, cycle, bank) ^ wtu::source_word(source, cycle - 1, bank);
          const int changes = __builtin_popcountll(change);
          switch (profile) {
            case 1:
              CHECK_EQ(changes, count > 8 ? 8 : count);
              break;
            case 2:
              CHECK_EQ(change, 0x8000000000000001ull);
              break;
            case 3:
              CHECK_EQ(change, ~0ull);
              break;
            case 4:
              literal_changes += changes;
              literal_fewest = std::min(literal_fewest, changes);
              break;
            default:
              CHECK_EQ(changes, 0);
          }
        }
      }

      // About 32, and never few enough for a SPARSE code. Consecutive generator words are
      // not independent, and their mean distance lies between 30 and 32 for every seed that
      // we tried, so the bound is set wider than a binomial would need.
      if (profile == 4) {
        const double mean = double(literal_changes) / (64.0 * cycles);
        CHECK_MSG(mean > 30.0 && mean < 34.0, "random literal mean changes " << mean);
        CHECK(literal_fewest > 8);
      }
    }
  }
}

TEST(source_sparse_placement) {
  // Odd cycles carry the pick of G({c[47:1], 0}, b) on the background, even cycles the
  // background alone
  ref::Random random(36);
  for (int trial = 0; trial < 300; ++trial) {
    const uint32_t seed = uint32_t(random.next());
    const uint64_t even = random.next() & (kCycleWrap - 2);
    const int count = 1 + int(random.below(8));
    const int bank = int(random.below(64));
    const wtu::SourceConfig source = config(seed, 1, count);
    const uint64_t background = wtu::source_background(seed, bank);
    CHECK_EQ(wtu::source_word(source, even, bank), background);
    const uint64_t generator = wtu::source_generator(seed, even, bank);
    const uint64_t change = wtu::source_word(source, even + 1, bank) ^ background;
    CHECK_EQ(change, wtu::source_select(generator, count));
    CHECK_EQ(change, ref::source_select(ref::source_generator(seed, even, bank), count));

    // One bit in each chosen octet, at the position its field gives
    const int offset = int(generator & 7);
    for (int octet = 0; octet < 8; ++octet) {
      const uint64_t part = (change >> (8 * octet)) & 0xFF;
      if ((octet - offset + 8) % 8 < count)
        CHECK_EQ(part, uint64_t(1) << ((generator >> (3 * octet + 3)) & 7));
      else
        CHECK_EQ(part, 0u);
    }
  }
}

TEST(source_random_literal_is_generator) {
  ref::Random random(37);
  for (int trial = 0; trial < 2000; ++trial) {
    const uint32_t seed = uint32_t(random.next());
    const uint64_t cycle = random.next() & (kCycleWrap - 1);
    const int bank = int(random.below(64));
    CHECK_EQ(wtu::source_word(config(seed, 4, int(random.below(16))), cycle, bank),
             wtu::source_generator(seed, cycle, bank));
  }
}

TEST(source_stream_order) {
  // Frames from the base on, every bank of every frame as the reference gives it
  struct Case {
    uint32_t seed;
    int profile, count;
    uint64_t base;
  };
  const Case cases[] = {{1, 1, 3, 0}, {0xDEADBEEFu, 1, 8, 12345}, {7, 2, 0, 77}, {9, 3, 0, 1000001},
                        {11, 4, 0, 0xABCDEF012345ull}, {13, 6, 5, 3}, {15, 1, 12, 1ull << 40}};
  for (const Case& item : cases) {
    wtu::PatternSource source(config(item.seed, item.profile, item.count, item.base));
    CHECK_EQ(source.next_cycle(), item.base);
    for (uint64_t step = 0; step < 100; ++step) {
      const wtu::Frame frame = source.next();
      const uint64_t cycle = item.base + step;
      CHECK_EQ(frame.cycle, cycle);
      CHECK_EQ(source.next_cycle(), cycle + 1);
      for (int bank = 0; bank < 64; ++bank)
        CHECK_EQ(frame.bank[bank], ref::source_word(item.seed, item.profile, item.count, cycle, bank));
    }
  }
}

TEST(source_cycle_wrap) {
  // The 48-bit cycle counter runs from 2^48 - 1 to 0
  for (int profile = 0; profile < 5; ++profile) {
    const uint64_t base = kCycleWrap - 3;
    wtu::PatternSource source(config(0x600DF00Du, profile, 5, base));
    uint64_t prior[64] = {};
    for (uint64_t step = 0; step < 6; ++step) {
      const wtu::Frame frame = source.next();
      const uint64_t cycle = (base + step) & (kCycleWrap - 1);
      CHECK_EQ(frame.cycle, cycle);
      CHECK_EQ(source.next_cycle(), (cycle + 1) & (kCycleWrap - 1));
      for (int bank = 0; bank < 64; ++bank) {
        CHECK_EQ(frame.bank[bank], ref::source_word(0x600DF00Du, profile, 5, cycle, bank));
        if (step > 0 && profile == 1) CHECK_EQ(__builtin_popcountll(frame.bank[bank] ^ prior[bank]), 5);
        prior[bank] = frame.bank[bank];
      }
    }
  }
}

TEST(source_c_api) {
  const uint32_t seed = 0x0BADCAFEu;
  for (int bank = 0; bank < 64; ++bank) CHECK_EQ(wtu_source_background(seed, bank), ref::source_background(seed, bank));

  // Handle: the first frame made current is the base
  for (int profile : {1, 4}) {
    const uint64_t base = kCycleWrap - 2;
    void* source = wtu_source_new(seed, profile, 4, base);
    REQUIRE(source != nullptr);
    for (uint64_t step = 0; step < 5; ++step) {
      wtu_source_next(source);
      const uint64_t cycle = (base + step) & (kCycleWrap - 1);
      CHECK_EQ(wtu_source_cycle(source), cycle);
      for (int bank = 0; bank < 64; ++bank)
        CHECK_EQ(wtu_source_bank(source, bank), ref::source_word(seed, profile, 4, cycle, bank));
    }
    wtu_source_free(source);
  }
}
