#include "harness.hpp"

#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>
#include <iostream>

namespace harness {

std::vector<Test>& tests() {
  static std::vector<Test> all;
  return all;
}

static int failures_in_test = 0;

void fail(const char* file, int line, const std::string& message) {
  // Long runs of one broken comparison say nothing new after the first few lines
  if (failures_in_test < 8) std::cout << "  " << file << ":" << line << ": " << message << "\n";
  if (failures_in_test == 8) std::cout << "  (further failures of this test not shown)\n";
  ++failures_in_test;
}

}  // namespace harness

int main(int argc, char** argv) {
  bool planted = false;
  std::vector<std::string> only;
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--planted") == 0) {
      planted = true;
    } else if (std::strcmp(argv[i], "--list") == 0) {
      for (const auto& test : harness::tests()) std::cout << test.name << (test.planted ? " (planted)" : "") << "\n";
      return 0;
    } else {
      only.push_back(argv[i]);
    }
  }

  // Planted tests contain a known fault and run only with --planted, where every one must fail
  int passed = 0, failed = 0;
  for (const auto& test : harness::tests()) {
    if (test.planted != planted) continue;
    if (!only.empty()) {
      bool selected = false;
      for (const auto& name : only) selected |= name == test.name;
      if (!selected) continue;
    }
    harness::failures_in_test = 0;
    const auto start = std::chrono::steady_clock::now();
    std::cout << "RUN  " << test.name << std::endl;
    try {
      test.body();
    } catch (const harness::Abort&) {
    } catch (const std::exception& error) {
      harness::fail("(exception)", 0, error.what());
    } catch (...) {
      harness::fail("(exception)", 0, "unknown exception");
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    char time[32];
    std::snprintf(time, sizeof time, "%.2f s", seconds);
    if (harness::failures_in_test == 0) {
      ++passed;
      std::cout << "PASS " << test.name << " (" << time << ")" << std::endl;
    } else {
      ++failed;
      std::cout << "FAIL " << test.name << " (" << time << ")" << std::endl;
    }
  }
  if (passed + failed == 0) {
    std::cout << "no test selected\n";
    failed = 1;
  }
  std::cout << passed << " passed, " << failed << " failed" << std::endl;
  return failed == 0 ? 0 : 1;
}
