// ============================================================================
// test_main.cpp — runs every registered model test
// ============================================================================
#include "test_main.h"

#include <chrono>
#include <cstring>

std::vector<TestCase>& test_registry()
{
  static std::vector<TestCase> tests;
  return tests;
}

int main(int argc, char** argv)
{
  const char* filter = argc > 1 ? argv[1] : nullptr;
  int passed = 0, failed = 0;
  for (const TestCase& test : test_registry()) {
    if (filter && !std::strstr(test.name, filter)) continue;
    auto start  = std::chrono::steady_clock::now();
    bool ok     = false;
    try {
      ok = test.body();
    } catch (const std::exception& e) {
      std::printf("  exception: %s\n", e.what());
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("%-44s %s  %6.2f s\n", test.name, ok ? "PASS" : "FAIL", seconds);
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (passed + failed == 0) {
    std::printf("no test matched\n");
    return 1;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
