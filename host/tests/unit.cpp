// ============================================================================
// unit.cpp
// Test registry and report of the host unit tests
// ============================================================================

#include "unit.h"

#include <cstdio>
#include <cstring>
#include <exception>
#include <vector>

namespace unit {

namespace {

struct Test {
  const char* name;
  TestBody body;
};

std::vector<Test>& Tests() {
  static std::vector<Test> tests;
  return tests;
}

const char* running = "";
unsigned checks = 0;
unsigned failures = 0;

}  // namespace

Registration::Registration(const char* name, TestBody body) { Tests().push_back({name, body}); }

bool Check(bool passed, const char* expression, const char* file, int line,
           const std::string& detail) {
  ++checks;
  if (!passed) {
    ++failures;
    std::printf("  %s: %s:%d: %s%s%s\n", running, file, line, expression, detail.empty() ? "" : ", ",
                detail.c_str());
  }
  return passed;
}

std::string Describe(const std::string& value) { return "\"" + value + "\""; }
std::string Describe(const char* value) { return Describe(std::string(value ? value : "(null)")); }
std::string Describe(bool value) { return value ? "true" : "false"; }

}  // namespace unit

// ----------------------------------------------------------------------------
// Run every test, or those named on the command line
// ----------------------------------------------------------------------------
int main(int argc, char** argv) {
  unsigned run = 0;
  unsigned failed = 0;
  unsigned total_checks = 0;

  for (const unit::Test& test : unit::Tests()) {
    bool chosen = argc == 1;
    for (int index = 1; index < argc; ++index) chosen = chosen || std::strcmp(argv[index], test.name) == 0;
    if (!chosen) continue;

    unit::running = test.name;
    unit::checks = 0;
    unit::failures = 0;
    std::string problem;
    try {
      test.body();
    } catch (const std::exception& error) {
      problem = std::string("exception ") + error.what();
    } catch (...) {
      problem = "unknown exception";
    }

    // A test that made no check cannot fail, so it fails here
    if (problem.empty() && unit::checks == 0) problem = "no check made";

    ++run;
    total_checks += unit::checks;
    if (!problem.empty() || unit::failures != 0) {
      ++failed;
      std::printf("FAIL %s: %u of %u checks failed%s%s\n", test.name, unit::failures, unit::checks,
                  problem.empty() ? "" : ", ", problem.c_str());
    } else {
      std::printf("PASS %s: %u checks\n", test.name, unit::checks);
    }
  }

  if (run == 0 || (argc > 1 && run != static_cast<unsigned>(argc - 1))) {
    std::printf("host-unit: FAILED, %u tests run of %d named\n", run, argc - 1);
    return 1;
  }
  std::printf("host-unit: %s, %u tests, %u checks, %u tests failed\n", failed ? "FAILED" : "passed", run,
              total_checks, failed);
  return failed ? 1 : 0;
}
