#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <string>

#include "wtu/model.hpp"

namespace {

void usage() {
  std::cerr << "usage: wtu-command-check [--pairs N] [--seed N] [--plant]\n"
               "Runs random format 2 commands through the parser model with words dropped and format 1\n"
               "words inserted, until every kind of misaligned pair has been judged at least N times\n"
               "(default 2^24). --plant ignores check bit 15, a fault that the run must catch.\n";
  std::exit(2);
}

// Word origins. A stale word carries the format 1 sync 0x5A and op 1 or 2 in [23:20]; the
// second kind also holds 1 or 2 in [15:12], which format 2 reads as a valid op.
enum Origin { kCommandWord, kDataWord, kStale, kStaleOp, kOrigins };

struct Word {
  uint32_t value;
  Origin origin;
  uint64_t command;  // index of the command that the word belongs to
};

struct Tally {
  uint64_t pairs = 0, check = 0, executed = 0;
};

// BINOMIAL TAILS
double log_pmf(uint64_t n, double p, uint64_t k) {
  return std::lgamma(double(n) + 1) - std::lgamma(double(k) + 1) - std::lgamma(double(n - k) + 1) +
         double(k) * std::log(p) + double(n - k) * std::log1p(-p);
}

double cdf(uint64_t n, double p, uint64_t k) {  // P(X <= k)
  double sum = 0;
  for (uint64_t i = 0; i <= k; ++i) sum += std::exp(log_pmf(n, p, i));
  return std::min(sum, 1.0);
}

// Counts outside [low, high] have probability at most alpha / 2 on each side.
void acceptance(uint64_t n, double p, double alpha, uint64_t* low, uint64_t* high) {
  double sum = 0;
  bool have_low = false;
  for (uint64_t k = 0;; ++k) {
    sum += std::exp(log_pmf(n, p, k));
    if (!have_low && sum > alpha / 2) {
      *low = k;
      have_low = true;
    }
    if (sum >= 1 - alpha / 2 || k == n) {
      *high = k;
      return;
    }
  }
}

// Clopper-Pearson interval of the rate, found by bisection on the binomial tails
void confidence(uint64_t n, uint64_t k, double level, double* low, double* high) {
  const double tail = (1 - level) / 2;
  auto solve = [&](auto too_low) {
    double a = 1e-12, b = 1.0 - 1e-12;
    for (int step = 0; step < 200; ++step) {
      double middle = std::sqrt(a * b);
      (too_low(middle) ? a : b) = middle;
    }
    return std::sqrt(a * b);
  };
  *low = k == 0 ? 0 : solve([&](double p) { return 1 - cdf(n, p, k - 1) < tail; });
  *high = k == n ? 1 : solve([&](double p) { return cdf(n, p, k) > tail; });
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t target = uint64_t(1) << 24, seed = 1;
  bool plant = false;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--plant") {
      plant = true;
      continue;
    }
    if (i + 1 >= argc) usage();
    uint64_t value = std::strtoull(argv[++i], nullptr, 0);
    if (option == "--pairs") target = value;
    else if (option == "--seed") seed = value;
    else usage();
  }
  if (target == 0) usage();

  // STREAM
  // Every 4 to 7 words, a word of the stream is dropped (a first word or a data word alike)
  // or one of the two kinds of stale word goes in ahead of it, each with a third of the chances.
  wtu::Prng prng(seed);
  wtu::CommandParser parser;
  Word held{};
  Tally tally[kOrigins][2];  // [origin of the first word][command first word: aligned or not]
  uint64_t aligned = 0, aligned_executed = 0, disagreements = 0, commands = 0, words = 0;
  uint64_t until_event = 4 + prng.next() % 4;
  const uint32_t check_mask = plant ? 0x7FFF : 0xFFFF;

  auto feed = [&](const Word& word) {
    ++words;
    bool had = parser.holding();
    wtu::CommandEntry entry;
    bool produced = parser.push(word.value, &entry);
    if (!had) {
      held = word;
      return;
    }

    const uint32_t first = held.value;
    const uint32_t op = (first >> 12) & 0xF;
    const bool check = ((wtu::command_check(first, word.value) ^ (first >> 16)) & check_mask) == 0;
    const bool executed = check && (op == wtu::kOpWrite || op == wtu::kOpRead);
    if (!plant && (!produced || executed != !entry.error)) ++disagreements;
    if (held.origin == kCommandWord && word.origin == kDataWord && held.command == word.command) {
      ++aligned;
      aligned_executed += executed;
    } else {
      Tally& row = tally[held.origin][held.origin == kCommandWord];
      ++row.pairs;
      row.check += check;
      row.executed += executed;
    }
    if (entry.error) held = word;
  };

  auto enough = [&]() {
    return tally[kDataWord][0].pairs >= target && tally[kCommandWord][1].pairs >= target &&
           tally[kStale][0].pairs >= target && tally[kStaleOp][0].pairs >= target;
  };
  while (!enough()) {
    uint64_t draw = prng.next();
    const int op = 1 + int(draw & 1);
    const uint16_t address = uint16_t((draw >> 1) & 0xFFF);
    const auto command = wtu::command_words(op, address, uint32_t(draw >> 32));
    for (int k = 0; k < 2; ++k) {
      Word word{command[k], k == 0 ? kCommandWord : kDataWord, commands};
      if (--until_event == 0) {
        until_event = 4 + prng.next() % 4;
        const uint64_t event = prng.next();
        const uint64_t kind = event % 3;
        if (kind == 0) continue;
        const bool op_valid = kind == 2;
        uint32_t stale = 0x5A000000u | uint32_t(1 + ((event >> 32) & 1)) << 20 | uint32_t((event >> 40) & 0xFFFF);
        if (op_valid) stale = (stale & 0xFFFF0FFFu) | uint32_t(1 + ((event >> 33) & 1)) << 12;
        feed(Word{stale, op_valid ? kStaleOp : kStale, commands});
      }
      feed(word);
    }
    ++commands;
  }

  // TABLE
  const double check_rate = std::ldexp(1.0, -16);
  struct Row {
    const char* name;
    const Tally& tally;
    double check, executed;
  };
  const Row rows[] = {
      {"data word (its first word lost)", tally[kDataWord][0], check_rate, check_rate * 2 / 16},
      {"first word (its data word lost)", tally[kCommandWord][1], check_rate, check_rate},
      {"stale format 1 word", tally[kStale][0], check_rate, check_rate * 2 / 16},
      {"stale format 1 word, [15:12] 1 or 2", tally[kStaleOp][0], check_rate, check_rate},
  };
  std::printf("Misaligned command pairs, seed %llu, %llu commands, %llu words%s.\n\n",
              static_cast<unsigned long long>(seed), static_cast<unsigned long long>(commands),
              static_cast<unsigned long long>(words), plant ? ", check bit 15 ignored (planted)" : "");
  std::printf("| first word of the pair | judged | pairs | passed | rate | 95 %% interval | expected | "
              "99.9 %% acceptance | result |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|\n");
  bool ok = true;
  for (const Row& row : rows) {
    for (int judged = 0; judged < 2; ++judged) {
      const uint64_t n = row.tally.pairs, k = judged ? row.tally.executed : row.tally.check;
      const double expected = judged ? row.executed : row.check;
      uint64_t low = 0, high = 0;
      acceptance(n, expected, 0.001, &low, &high);
      double rate_low, rate_high;
      confidence(n, k, 0.95, &rate_low, &rate_high);
      const bool inside = k >= low && k <= high;
      ok = ok && inside;
      std::printf("| %s | %s | %llu | %llu | %.3e | %.3e to %.3e | %.3e | %.3e to %.3e | %s |\n", row.name,
                  judged ? "check and op" : "check", static_cast<unsigned long long>(n),
                  static_cast<unsigned long long>(k), double(k) / double(n), rate_low, rate_high, expected,
                  double(low) / double(n), double(high) / double(n), inside ? "inside" : "outside");
    }
  }
  std::printf("\nAligned pairs %llu, executed %llu.\n", static_cast<unsigned long long>(aligned),
              static_cast<unsigned long long>(aligned_executed));
  if (aligned_executed != aligned) {
    std::printf("FAIL: an aligned command was not executed\n");
    ok = false;
  }
  if (disagreements) {
    std::printf("FAIL: the parser model disagreed with the check %llu times\n",
                static_cast<unsigned long long>(disagreements));
    ok = false;
  }
  std::printf("%s\n", ok ? "command check: pass" : "command check: FAIL");
  return ok ? 0 : 1;
}
