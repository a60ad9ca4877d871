// ============================================================================
// top_model.cpp
// Job sources and result record checks for the chip bench
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <map>
#include <vector>

#include "verify_model.h"

using verify_model::Bytes;

namespace {

// ----------------------------------------------------------------------------
// Jobs
// ----------------------------------------------------------------------------

enum Expect : int {
  kExpectModel = 0,       // deflate or stored record, as the model gives it
  kExpectOptional = 1,    // as the model, or no record (job held in the core at a reset)
  kExpectParity = 2,      // error record with code PARITY
  kExpectRetry = 3,       // stream of a retry after a forced first-attempt mismatch
};

struct Job {
  verify_model::Format format = verify_model::Format::Raw;
  Bytes source;
  verify_model::Stream stream;
  verify_model::Decode decode;
  int expect = kExpectModel;
  int records = 0;
  int engine = -1;
  int entry = -1;
};

std::map<uint32_t, Job> jobs;
Bytes pending;
uint64_t stream_offset = 0;
int failures = 0;
int records_checked = 0;
int plant_record = -1;
int plant_lost = -1;
int records_arrived = 0;
int records_of_type[6] = {};

constexpr int kMinMatch = 3;
constexpr size_t kHeaderBytes = 32;

void fail(uint32_t id, const char* what, long detail = -1) {
  failures++;
  if (detail >= 0)
    printf("RECORD CHECK FAILED: job %08x: %s (%ld)\n", id, what, detail);
  else
    printf("RECORD CHECK FAILED: job %08x: %s\n", id, what);
}

uint64_t word(const Bytes& bytes, size_t index) {
  uint64_t value = 0;
  for (int i = 7; i >= 0; --i) value = value << 8 | bytes[index * 8 + size_t(i)];
  return value;
}

// ----------------------------------------------------------------------------
// One whole record from the result stream
// ----------------------------------------------------------------------------

void check_record(Bytes record) {
  // A planted lost record is dropped as if it never reached the host
  if (records_arrived++ == plant_lost) return;
  int number = records_checked++;
  // A 40-byte record, a raw stored one of one byte, has its last byte flipped
  if (number == plant_record) record[record.size() > 40 ? 40 : record.size() - 1] ^= 0x01;

  uint64_t w0 = word(record, 0);
  uint32_t id = uint32_t(word(record, 1));
  if (record[0] >= 1 && record[0] <= 5) records_of_type[record[0]]++;
  auto it = jobs.find(id);
  if (it == jobs.end()) {
    fail(id, "record for a job that was never sent");
    return;
  }
  Job& job = it->second;
  if (++job.records > 1) {
    fail(id, "second record for the job");
    return;
  }

  // Engine and entry come from the design; their range is checked here and
  // their agreement with the trace in the trace test.
  verify_model::Outcome outcome;
  outcome.engine = uint8_t(w0 >> 24 & 0xF);
  outcome.entry = uint8_t(w0 >> 28 & 0xF);
  if (outcome.engine >= verify_model::kEngines) fail(id, "engine field out of range", outcome.engine);
  job.engine = outcome.engine;
  job.entry = outcome.entry;

  if (job.expect == kExpectParity) {
    outcome.type = 3;
    outcome.code = verify_model::kCodeParity;
    outcome.flags = job.stream.expanded ? 0x02 : 0x00;
  } else if (job.expect == kExpectRetry && !job.stream.expanded) {
    outcome.type = verify_model::stream_record_type(job.format);
    outcome.flags = 0x01;
    outcome.first_code = verify_model::kCodeMismatch;
  } else if (job.stream.expanded) {
    outcome.type = verify_model::stored_record_type(job.format);
    outcome.flags = 0x02;
  } else {
    outcome.type = verify_model::stream_record_type(job.format);
  }
  Bytes expected = verify_model::record(id, job.source.data(), job.source.size(), job.stream,
                                        job.decode, outcome);
  if (expected.size() != record.size()) {
    fail(id, "record bytes differ from the model's count", long(record.size()));
    return;
  }
  for (size_t i = 0; i < record.size(); ++i)
    if (expected[i] != record[i]) {
      printf("RECORD CHECK FAILED: job %08x: byte %zu is %02x, model %02x (type %u, stream offset %llu)\n",
             id, i, record[i], expected[i], unsigned(record[0]),
             (unsigned long long)(stream_offset - record.size() + i));
      failures++;
      return;
    }
}

}  // namespace

// ----------------------------------------------------------------------------
// Bench calls
// ----------------------------------------------------------------------------

extern "C" {

void tb_stream_byte(int value);

// Class 0 text, 1 repetitive, 2 random
int tb_job_create(int id, int cls, int seed, int index, int length) {
  Job job;
  job.source = verify_model::corpus_block(verify_model::CorpusClass(cls), uint64_t(seed),
                                          uint64_t(index), size_t(length));
  job.stream = verify_model::compress(job.source.data(), job.source.size(), kMinMatch);
  if (!job.stream.expanded)
    job.decode = verify_model::decode(job.stream.bytes.data(), job.stream.bytes.size(),
                                      job.source.size());
  jobs[uint32_t(id)] = job;
  return job.stream.expanded ? 1 : 0;
}

// The job framed as zlib from now on
void tb_job_zlib(int id) {
  Job& job = jobs.at(uint32_t(id));
  job.format = verify_model::Format::Zlib;
  job.stream = verify_model::compress(job.source.data(), job.source.size(), kMinMatch, job.format);
  job.decode = verify_model::Decode();
  if (!job.stream.expanded)
    job.decode = verify_model::decode(job.stream.bytes.data(), job.stream.bytes.size(),
                                      job.source.size(), job.format);
}

int tb_job_byte(int id, int index) { return jobs.at(uint32_t(id)).source.at(size_t(index)); }

void tb_job_expect(int id, int expect) { jobs.at(uint32_t(id)).expect = expect; }

int tb_job_records(int id) { return jobs.at(uint32_t(id)).records; }

int tb_job_owed(int id) {
  const Job& job = jobs.at(uint32_t(id));
  return job.expect != kExpectOptional && job.records == 0;
}

// Bytes of the job's record as the model gives it
int tb_job_record_bytes(int id) {
  const Job& job = jobs.at(uint32_t(id));
  size_t stored = job.source.size() + (job.format == verify_model::Format::Zlib ? 11 : 5);
  size_t payload = job.stream.expanded ? stored : job.stream.bytes.size();
  if (job.expect == kExpectParity) payload = 0;
  return int(kHeaderBytes + (payload + 7) / 8 * 8);
}

// The model's record of a job into the stream, with one bit flipped when asked
void tb_feed_model_record(int id, int flip_byte) {
  const Job& job = jobs.at(uint32_t(id));
  verify_model::Outcome outcome;
  outcome.type = job.stream.expanded ? verify_model::stored_record_type(job.format)
                                     : verify_model::stream_record_type(job.format);
  outcome.flags = job.stream.expanded ? 0x02 : 0x00;
  Bytes record = verify_model::record(uint32_t(id), job.source.data(), job.source.size(),
                                      job.stream, job.decode, outcome);
  if (flip_byte >= 0) record.at(size_t(flip_byte)) ^= 0x10;
  for (uint8_t value : record) tb_stream_byte(value);
}

// A full reset starts the result stream again
void tb_stream_reset() {
  pending.clear();
  stream_offset = 0;
}

int tb_job_engine(int id) { return jobs.at(uint32_t(id)).engine; }

int tb_job_entry(int id) { return jobs.at(uint32_t(id)).entry; }

void tb_plant_record(int number) { plant_record = number; }

void tb_plant_lost(int number) { plant_lost = number; }

// Bytes of the result stream in order; whole records are checked as they close
void tb_stream_byte(int value) {
  pending.push_back(uint8_t(value));
  stream_offset++;
  if (pending.size() < kHeaderBytes) return;
  size_t payload = size_t(word(pending, 0) >> 32 & 0xFFFF);
  size_t total = kHeaderBytes + (payload + 7) / 8 * 8;
  if (pending.size() == total) {
    check_record(pending);
    pending.clear();
  }
}

int tb_record_failures() { return failures; }

int tb_records_checked() { return records_checked; }

int tb_records_of_type(int type) { return type >= 1 && type <= 5 ? records_of_type[type] : 0; }

// Jobs that still owe a record, and bytes of a record not yet closed
int tb_records_missing() {
  int missing = 0;
  for (auto& [id, job] : jobs)
    if (job.expect != kExpectOptional && job.records == 0) {
      if (missing < 8) printf("RECORD MISSING: job %08x of %zu bytes\n", id, job.source.size());
      missing++;
    }
  return missing;
}

int tb_stream_partial() { return int(pending.size()); }

}  // extern "C"
