// ============================================================================
// test_main.h — minimal test registry for the model unit tests
// ============================================================================
#pragma once

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

struct TestCase {
  const char*           name;
  std::function<bool()> body;
};

std::vector<TestCase>& test_registry();

struct TestRegistrar {
  TestRegistrar(const char* name, std::function<bool()> body) { test_registry().push_back({name, body}); }
};

#define MODEL_TEST(name)                                   \
  static bool name();                                      \
  static TestRegistrar registrar_##name(#name, name);      \
  static bool name()

#define EXPECT(condition, ...)                             \
  do {                                                     \
    if (!(condition)) {                                    \
      std::printf("  %s:%d: ", __FILE__, __LINE__);        \
      std::printf(__VA_ARGS__);                            \
      std::printf("\n");                                   \
      return false;                                        \
    }                                                      \
  } while (0)
