// ============================================================================
// decoder_bench.cpp
// Self-checking decoder unit bench against the model
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "Vdecoder_bench.h"
#include "decoder_run.h"
#include "verilated.h"

using namespace decoder_tb;

int main(int argc, char** argv) {
  std::string cases;
  Options o;
  unsigned engine_jobs = 0;
  unsigned repeat = 1;
  std::string formats = "raw";       // engine jobs: raw, zlib or mix
  std::string model_cases = "raw";   // the model's own cases: raw, zlib or both
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--cases" && i + 1 < argc) cases = argv[++i];
    else if (arg == "--engine" && i + 1 < argc) engine_jobs = unsigned(std::atoi(argv[++i]));
    else if (arg == "--seed" && i + 1 < argc) o.seed = unsigned(std::atoi(argv[++i]));
    else if (arg == "--repeat" && i + 1 < argc) repeat = unsigned(std::atoi(argv[++i]));
    else if (arg == "--grant" && i + 1 < argc) o.grant = argv[++i];
    else if (arg == "--formats" && i + 1 < argc) formats = argv[++i];
    else if (arg == "--model-cases" && i + 1 < argc) model_cases = argv[++i];
    else if (arg.rfind("+verilator", 0) == 0) continue;
    else {
      std::printf("FAIL unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  if (o.grant != "back" && o.grant != "random" && o.grant != "mixed") {
    std::printf("FAIL --grant takes back, random or mixed\n");
    return 2;
  }
  if ((formats != "raw" && formats != "zlib" && formats != "mix") ||
      (model_cases != "raw" && model_cases != "zlib" && model_cases != "both")) {
    std::printf("FAIL --formats takes raw, zlib or mix, --model-cases raw, zlib or both\n");
    return 2;
  }

  // Jobs: case file, the model's own cases, engine streams
  std::vector<Job> jobs;
  if (!cases.empty()) load_cases(cases, o.seed, jobs);
  std::vector<verify_model::DecoderCase> own;
  if (model_cases != "zlib") own = verify_model::decoder_cases();
  if (model_cases != "raw")
    for (const auto& c : verify_model::zlib_decoder_cases()) own.push_back(c);
  for (const auto& c : own) {
    Job job;
    job.name = std::string("model_") + c.name;
    job.stream = c.stream;
    job.length = unsigned(c.length);
    job.expected = c.code;
    job.format = c.format;
    jobs.push_back(job);
  }
  add_engine_jobs(engine_jobs, o.seed, jobs, formats);
  std::vector<Job> all;
  for (unsigned r = 0; r < repeat; r++) all.insert(all.end(), jobs.begin(), jobs.end());
  jobs.swap(all);

  Result result;
  prepare(jobs, result);
  Verilated::commandArgs(argc, argv);
  Vdecoder_bench top;
  run(top, jobs, o, result);
  top.final();
#if VM_COVERAGE
  // Each instance's points are written apart, so a port connection is judged
  // on its own instance and not on a sum over all instances of the module
  Verilated::threadContextp()->coveragep()->forcePerInstance(true);
  Verilated::threadContextp()->coveragep()->write();
#endif

  print(result);
  std::printf("decoder bench: %zu jobs (%llu accepted, %llu granted at the first ready cycle, %llu "
              "while the previous job was in the back end), %llu cycles, %.3f bytes per decode "
              "cycle, %.3f bytes per occupied cycle, grants %s, %zu failures\n",
              jobs.size(), (unsigned long long)result.accepted, (unsigned long long)result.at_once,
              (unsigned long long)result.overlapped, (unsigned long long)result.cycles,
              result.decode_cycles ? double(result.decoded_bytes) / double(result.decode_cycles) : 0.0,
              result.occupancy_cycles ? double(result.decoded_bytes) / double(result.occupancy_cycles) : 0.0,
              o.grant.c_str(), result.failures.size());
  std::printf("decoder bench: symbol loop held by the group credit in %llu accepted jobs, %llu "
              "cycles in all\n", (unsigned long long)result.stalled_jobs,
              (unsigned long long)result.stall_cycles);
  if (result.pace_jobs)
    std::printf("decoder bench: %llu short jobs at the shortest keep-pace length, %.3f bytes per "
                "occupied cycle\n", (unsigned long long)result.pace_jobs,
                double(result.pace_bytes) / double(result.pace_cycles));
  if (result.zlib_jobs) {
    std::printf("decoder bench: %llu zlib verdicts, codes", (unsigned long long)result.zlib_jobs);
    for (int code = 0; code < 256; code++)
      if (result.zlib_codes[code])
        std::printf(" %02x:%llu", code, (unsigned long long)result.zlib_codes[code]);
    std::printf(", %llu grants at once to the other format\n", (unsigned long long)result.format_changes);
  }
  std::printf(result.failures.empty() ? "decoder bench: PASSED\n" : "decoder bench: FAILED\n");
  return result.failures.empty() ? 0 : 1;
}
