#pragma once

#include <cstdint>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

namespace harness {

struct Test {
  const char* name;
  void (*body)();
  bool planted;  // must fail, proves that the checks can fail
};

std::vector<Test>& tests();

struct Register {
  Register(const char* name, void (*body)(), bool planted) { tests().push_back({name, body, planted}); }
};

// Thrown by REQUIRE to leave the current test
struct Abort {};

void fail(const char* file, int line, const std::string& message);

template <typename T>
std::string show(const T& value) {
  std::ostringstream text;
  if constexpr (std::is_integral_v<T> && !std::is_same_v<T, bool>) {
    text << std::dec << +value << " (0x" << std::hex << +value << ")";
  } else {
    text << value;
  }
  return text.str();
}

}  // namespace harness

#define HARNESS_JOIN2(a, b) a##b
#define HARNESS_JOIN(a, b) HARNESS_JOIN2(a, b)

#define TEST(name)                                                             \
  static void name();                                                          \
  static harness::Register HARNESS_JOIN(register_, name)(#name, name, false); \
  static void name()

#define PLANTED_TEST(name)                                                    \
  static void name();                                                         \
  static harness::Register HARNESS_JOIN(register_, name)(#name, name, true); \
  static void name()

#define CHECK(condition)                                              \
  do {                                                                \
    if (!(condition)) harness::fail(__FILE__, __LINE__, #condition); \
  } while (0)

#define CHECK_MSG(condition, message)                                  \
  do {                                                                 \
    if (!(condition)) {                                                \
      std::ostringstream harness_text;                                 \
      harness_text << #condition << ": " << message;                   \
      harness::fail(__FILE__, __LINE__, harness_text.str());           \
    }                                                                  \
  } while (0)

#define CHECK_EQ(got, expected)                                                          \
  do {                                                                                   \
    const auto harness_got = (got);                                                      \
    const auto harness_expected = (expected);                                            \
    if (!(harness_got == harness_expected))                                              \
      harness::fail(__FILE__, __LINE__,                                                  \
                    std::string(#got) + " = " + harness::show(harness_got) + ", expected " + \
                        harness::show(harness_expected));                                \
  } while (0)

#define REQUIRE(condition)                                              \
  do {                                                                  \
    if (!(condition)) {                                                 \
      harness::fail(__FILE__, __LINE__, "required: " #condition);       \
      throw harness::Abort{};                                           \
    }                                                                   \
  } while (0)
