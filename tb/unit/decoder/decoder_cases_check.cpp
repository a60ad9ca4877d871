// ============================================================================
// decoder_cases_check.cpp
// Directed decoder streams checked through the model
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <map>
#include <string>

#include "decoder_jobs.h"

using decoder_tb::Job;

namespace {

unsigned failures = 0;

void fail(const Job& job, const std::string& what) {
  if (failures < 40) std::printf("FAIL job %s: %s\n", job.name.c_str(), what.c_str());
  failures++;
}

}  // namespace

int main(int argc, char** argv) {
  std::string cases;
  unsigned seed = 1;
  bool zlib = false;   // the zlib case file, with its own coverage
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--cases" && i + 1 < argc) cases = argv[++i];
    else if (arg == "--zlib") zlib = true;
    else if (arg == "--seed" && i + 1 < argc) seed = unsigned(std::atoi(argv[++i]));
    else {
      std::printf("FAIL unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  std::vector<Job> jobs;
  decoder_tb::load_cases(cases, seed, jobs);
  if (jobs.empty()) {
    std::printf("FAIL no jobs in %s\n", cases.c_str());
    return 1;
  }

  std::map<int, unsigned> by_code;
  unsigned stalled = 0, chained = 0, back = 0, last_alone = 0, last_with_bytes = 0;
  std::map<int, unsigned> zlib_codes;
  std::map<unsigned, unsigned> trailer_offsets;   // accepted zlib jobs by trailer start mod 8
  unsigned eight_alone = 0, eight_with = 0;        // accepted zlib jobs of a multiple of 8 bytes
  unsigned zlib_after_raw = 0, raw_after_zlib = 0;
  for (size_t k = 0; k < jobs.size(); k++) {
    Job& job = jobs[k];
    job.model = verify_model::decode(job.stream.data(), job.stream.size(), job.length, job.format);
    const auto& model = job.model;
    bool is_zlib = job.format == verify_model::Format::Zlib;
    by_code[model.code]++;
    if (is_zlib) zlib_codes[model.code]++;
    if (k > 0 && job.back && is_zlib != (jobs[k - 1].format == verify_model::Format::Zlib))
      (is_zlib ? zlib_after_raw : raw_after_zlib)++;
    if (is_zlib && model.code == 0) trailer_offsets[unsigned(job.stream.size() - 4) % 8]++;
    back += job.back;

    // Code and output as written
    if (job.expected >= 0 && model.code != job.expected)
      fail(job, "model code " + std::to_string(model.code) + ", the case was written for " +
                    std::to_string(job.expected));
    if (job.has_output && model.output != job.output) {
      size_t at = 0;
      while (at < model.output.size() && at < job.output.size() && model.output[at] == job.output[at])
        at++;
      fail(job, "model output differs from the written output at byte " + std::to_string(at) +
                    " (" + std::to_string(model.output.size()) + " bytes, written " +
                    std::to_string(job.output.size()) + ")");
    }

    // out_last with the last bytes or alone after them
    if (model.code == 0) {
      bool with_bytes = model.end_cycle + verify_model::kCopyToOutput ==
                        unsigned(verify_model::kDecoderLatency) + model.decode_cycles - 1;
      (with_bytes ? last_with_bytes : last_alone)++;
      if (is_zlib && job.length % 8 == 0) (with_bytes ? eight_with : eight_alone)++;
      if (job.alone && with_bytes) fail(job, "the model takes the end item with the last bytes");
      if (job.with && !with_bytes) fail(job, "the model takes the end item after the last bytes");
    }

    // Schedule properties the case was written for
    if (job.stall) {
      if (model.credit_stall_cycles == 0)
        fail(job, "the symbol loop never waits on the group credit in the model");
      else
        stalled++;
      std::printf("case %s: symbol loop waits %u cycles on the group credit\n", job.name.c_str(),
                  model.credit_stall_cycles);
    }
    if (job.pairs) {
      unsigned most = 0;
      for (const auto& group : model.group_timing) most = std::max(most, group.pairs);
      if (most != job.pairs)
        fail(job, "most pairs in one group " + std::to_string(most) + ", written for " +
                      std::to_string(job.pairs));
    }
    if (job.chain) {
      unsigned run = decoder_tb::full_cycle_run(model.bytes_per_cycle);
      if (run < job.chain)
        fail(job, "longest run of two-match copy cycles " + std::to_string(run) + ", need " +
                      std::to_string(job.chain));
      else
        chained++;
    }
  }

  // Every code of table 6.1 is reached, or for the zlib file every zlib code
  // and the Deflate codes a zlib trailer can meet
  if (!zlib) {
    for (int code = 0; code <= verify_model::kCodeTrailingData; code++)
      if (!by_code.count(code)) {
        failures++;
        std::printf("FAIL no case ends with code %02x\n", code);
      }
  } else {
    for (int code : {0x00, 0x02, 0x05, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F})
      if (!zlib_codes.count(code)) {
        failures++;
        std::printf("FAIL no zlib case ends with code %02x\n", code);
      }
    for (unsigned offset = 0; offset < 8; offset++)
      if (!trailer_offsets.count(offset)) {
        failures++;
        std::printf("FAIL no accepted zlib case has its trailer at byte %u of a word\n", offset);
      }
    if (!eight_alone || !eight_with || !zlib_after_raw || !raw_after_zlib) {
      failures++;
      std::printf("FAIL zlib jobs of a multiple of 8 bytes with out_last alone %u, with the last bytes "
                  "%u; zlib granted at once after raw %u, raw after zlib %u; each is needed\n",
                  eight_alone, eight_with, zlib_after_raw, raw_after_zlib);
    }
    std::printf("decoder cases: zlib codes");
    for (auto& [code, count] : zlib_codes) std::printf(" %02x:%u", code, count);
    std::printf(", trailer offsets");
    for (auto& [offset, count] : trailer_offsets) std::printf(" %u:%u", offset, count);
    std::printf(", multiples of 8 alone %u and with the last bytes %u, at once zlib after raw %u and "
                "raw after zlib %u\n", eight_alone, eight_with, zlib_after_raw, raw_after_zlib);
  }

  if (!last_alone || !last_with_bytes) {
    failures++;
    std::printf("FAIL accepted jobs with out_last alone %u, with the last bytes %u; both are needed\n",
                last_alone, last_with_bytes);
  }

  std::printf("decoder cases: %zu jobs, codes", jobs.size());
  for (auto& [code, count] : by_code) std::printf(" %02x:%u", code, count);
  std::printf(", %u credit stalls, %u chains, %u granted at once, out_last alone on %u accepted "
              "jobs and with the last bytes on %u, %u failures\n", stalled, chained, back, last_alone,
              last_with_bytes, failures);
  std::printf(failures ? "decoder cases: FAILED\n" : "decoder cases: PASSED\n");
  return failures ? 1 : 0;
}
