// ============================================================================
// unit.h
// Assert-and-report harness of the host unit tests
// ============================================================================
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <type_traits>

namespace unit {

using TestBody = void (*)();

struct Registration {
  Registration(const char* name, TestBody body);
};

// Counts one check of the running test and reports it when it fails
bool Check(bool passed, const char* expression, const char* file, int line,
           const std::string& detail = std::string());

std::string Describe(const std::string& value);
std::string Describe(const char* value);
std::string Describe(bool value);

template <typename Value>
std::string Describe(const Value& value) {
  if constexpr (std::is_enum_v<Value>) {
    return Describe(static_cast<uint64_t>(value));
  } else if constexpr (std::is_integral_v<Value>) {
    char text[40];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
  } else {
    return "(value)";
  }
}

template <typename Left, typename Right>
bool CheckEqual(const Left& left, const Right& right, const char* expression, const char* file,
                int line) {
  const bool passed = left == right;
  return Check(passed, expression, file, line,
               passed ? std::string() : Describe(left) + " against " + Describe(right));
}

}  // namespace unit

#define UNIT_JOIN2(a, b) a##b
#define UNIT_JOIN(a, b) UNIT_JOIN2(a, b)

#define TEST(name)                                                             \
  static void name();                                                          \
  static const unit::Registration UNIT_JOIN(registration_, name)(#name, name); \
  static void name()

#define EXPECT(condition) unit::Check((condition), #condition, __FILE__, __LINE__)

#define EXPECT_EQ(left, right) \
  unit::CheckEqual((left), (right), #left " == " #right, __FILE__, __LINE__)
