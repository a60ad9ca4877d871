// ============================================================================
// decoder_jobs.h
// Decoder unit jobs from case files and the engine model
// ============================================================================
#pragma once

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "verify_model.h"

namespace decoder_tb {

struct Job {
  std::string name;
  unsigned length = 0;
  int expected = -1;          // code given with the case, -1 when the model alone decides
  bool has_output = false;    // intended output given with the case
  verify_model::Bytes output;
  verify_model::Bytes stream;
  bool back = false;          // granted as soon as ready allows
  bool stall = false;         // the symbol loop must wait on the group credit
  unsigned chain = 0;         // copy cycles of two 4-byte matches in a row
  unsigned pairs = 0;         // pairs in one group
  bool pace = false;          // counted in the short-job set that must keep pace
  bool alone = false;         // out_last after the last bytes, in a cycle of its own
  bool with = false;          // out_last with the last bytes
  verify_model::Format format = verify_model::Format::Raw;
  verify_model::Decode model;
};

inline bool from_hex(const std::string& hex, verify_model::Bytes& out) {
  out.clear();
  if (hex == "-") return true;
  if (hex.size() % 2) return false;
  for (size_t i = 0; i < hex.size(); i += 2) {
    char* end = nullptr;
    std::string pair = hex.substr(i, 2);
    unsigned long value = std::strtoul(pair.c_str(), &end, 16);
    if (*end) return false;
    out.push_back(uint8_t(value));
  }
  return true;
}

inline void read_flags(const std::string& text, Job& job) {
  if (text == "-") return;
  std::istringstream list(text);
  std::string flag;
  while (std::getline(list, flag, ',')) {
    if (flag == "back") job.back = true;
    else if (flag == "stall") job.stall = true;
    else if (flag.rfind("chain=", 0) == 0) job.chain = unsigned(std::atoi(flag.c_str() + 6));
    else if (flag == "pace") job.pace = true;
    else if (flag == "alone") job.alone = true;
    else if (flag == "with") job.with = true;
    else if (flag == "zlib") job.format = verify_model::Format::Zlib;
    else if (flag.rfind("pairs=", 0) == 0) job.pairs = unsigned(std::atoi(flag.c_str() + 6));
    else {
      std::printf("FAIL unknown case flag %s\n", flag.c_str());
      std::exit(1);
    }
  }
}

// Engine stream of one corpus block, or false when it expands; the mix
// class draws its class from the seed and index
inline bool engine_job(const std::string& cls, unsigned seed, unsigned index, size_t length,
                       const std::string& name, Job& job,
                       verify_model::Format format = verify_model::Format::Raw) {
  verify_model::Bytes source;
  if (cls == "text") {
    source = verify_model::corpus_block(verify_model::CorpusClass::Text, seed, index, length);
  } else if (cls == "repetitive") {
    source = verify_model::corpus_block(verify_model::CorpusClass::Repetitive, seed, index, length);
  } else if (cls == "mix") {
    verify_model::CorpusClass drawn;
    source = verify_model::corpus_mix_block(seed, index, &drawn, length);
  } else {
    std::printf("FAIL corpus class %s is not decoded\n", cls.c_str());
    std::exit(1);
  }
  verify_model::Stream stream = verify_model::compress(source.data(), source.size(), 3, format);
  if (stream.expanded) return false;
  job = Job();
  job.name = name;
  job.format = format;
  job.stream = stream.bytes;
  job.length = unsigned(source.size());
  job.expected = 0;
  job.has_output = true;
  job.output = source;
  return true;
}

inline void load_cases(const std::string& path, unsigned seed, std::vector<Job>& jobs) {
  std::ifstream file(path);
  if (!file) {
    std::printf("FAIL cannot read %s\n", path.c_str());
    std::exit(1);
  }
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string first;
    fields >> first;
    if (first == "corpus") {
      std::string cls, flags;
      unsigned length = 0, count = 0;
      if (!(fields >> cls >> length >> count >> flags)) {
        std::printf("FAIL unparsed corpus line: %s\n", line.c_str());
        std::exit(1);
      }
      for (unsigned k = 0, index = 0; k < count; index++) {
        Job job, flagged;
        read_flags(flags, flagged);
        std::string name = "corpus_" + cls + "_" + std::to_string(length) + "_" + std::to_string(k) +
                           (flagged.format == verify_model::Format::Zlib ? "_zlib" : "");
        if (index > 16 * count) {
          std::printf("FAIL corpus %s at %u bytes expands on nearly every block\n", cls.c_str(), length);
          std::exit(1);
        }
        if (!engine_job(cls, seed, 1000 + index, length, name, job, flagged.format)) continue;
        read_flags(flags, job);
        jobs.push_back(job);
        k++;
      }
      continue;
    }
    Job job;
    job.name = first;
    std::string flags, stream, output;
    if (!(fields >> job.length >> job.expected >> flags >> stream >> output) ||
        !from_hex(stream, job.stream) || (output != "*" && !from_hex(output, job.output))) {
      std::printf("FAIL unparsed case line: %.200s\n", line.c_str());
      std::exit(1);
    }
    job.has_output = output != "*";
    read_flags(flags, job);
    jobs.push_back(job);
  }
}

// Engine streams of random length, text and repetitive; formats raw, zlib,
// or drawn per job (mix)
inline void add_engine_jobs(unsigned count, unsigned seed, std::vector<Job>& jobs,
                            const std::string& formats = "raw") {
  std::mt19937 rng(seed);
  std::mt19937 draw(seed * 31 + 7);
  for (unsigned i = 0; i < count; i++) {
    std::string cls = i % 3 == 2 ? "repetitive" : "text";
    size_t length = i % 4 == 0 ? 4096 : 1 + rng() % 4096;
    bool zlib = formats == "zlib" || (formats == "mix" && draw() % 2);
    Job job;
    std::string name = std::string(zlib ? "engine_zlib_" : "engine_") + std::to_string(i);
    if (engine_job(cls, seed, i, length, name, job,
                   zlib ? verify_model::Format::Zlib : verify_model::Format::Raw))
      jobs.push_back(job);
  }
}

// Longest run of copy cycles that fill all 8 bytes
inline unsigned full_cycle_run(const std::vector<uint8_t>& per_cycle) {
  unsigned best = 0, run = 0;
  for (uint8_t bytes : per_cycle) {
    run = bytes == 8 ? run + 1 : 0;
    if (run > best) best = run;
  }
  return best;
}

}  // namespace decoder_tb
