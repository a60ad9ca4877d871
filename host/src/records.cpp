// ============================================================================
// records.cpp
// Result records checked against the model and zlib
// ============================================================================

#include "records.h"

#include <zlib.h>

#include <algorithm>
#include <cstdio>

namespace talavera_host {

namespace {

uint64_t Word(const uint8_t* bytes, size_t index) {
  uint64_t value = 0;
  for (int i = 7; i >= 0; --i) value = value << 8 | bytes[index * 8 + size_t(i)];
  return value;
}

std::string Hex(unsigned value, int digits) {
  char text[16];
  snprintf(text, sizeof(text), "%0*x", digits, value);
  return text;
}

const char* kFieldNames[4] = {"header word 0", "header word 1", "header word 2", "header word 3"};

// zlib's own inflater on a payload, independent of the model's decoder;
// empty when it gives exactly the job's bytes
std::string InflateProblem(const uint8_t* payload, size_t size, bool zlib, const Bytes& source) {
  z_stream stream{};
  if (inflateInit2(&stream, zlib ? 15 : -15) != Z_OK) return "zlib inflateInit2 failed";
  Bytes output(source.size() + 1);
  stream.next_in = const_cast<uint8_t*>(payload);
  stream.avail_in = unsigned(size);
  stream.next_out = output.data();
  stream.avail_out = unsigned(output.size());
  const int status = inflate(&stream, Z_FINISH);
  const size_t produced = output.size() - stream.avail_out;
  const unsigned left = stream.avail_in;
  const std::string message = stream.msg ? stream.msg : "status " + std::to_string(status);
  inflateEnd(&stream);

  if (status != Z_STREAM_END) return "zlib inflate ended with " + message;
  if (left != 0) return std::to_string(left) + " payload bytes after the end of the stream";
  if (produced != source.size() || !std::equal(source.begin(), source.end(), output.begin()))
    return "zlib inflates to " + std::to_string(produced) + " bytes that differ from the job";
  return "";
}

}  // namespace

size_t RecordBytes(const uint8_t* header) {
  const size_t payload = size_t(Word(header, 0) >> 32 & 0xFFFF);
  return kRecordHeaderBytes + (payload + 7) / 8 * 8;
}

// ----------------------------------------------------------------------------
// Jobs
// ----------------------------------------------------------------------------

ModelJob ModelOf(uint32_t identifier, verify_model::Format format, Bytes source) {
  ModelJob job;
  job.identifier = identifier;
  job.format = format;
  job.source = std::move(source);
  job.stream = verify_model::compress(job.source.data(), job.source.size(), kMinMatch, format);
  if (!job.stream.expanded)
    job.decode = verify_model::decode(job.stream.bytes.data(), job.stream.bytes.size(),
                                      job.source.size(), format);

  const bool zlib = format == verify_model::Format::Zlib;
  if (!job.stream.expanded)
    job.stream_problem = InflateProblem(job.stream.bytes.data(), job.stream.bytes.size(), zlib, job.source);
  const Bytes stored = zlib ? verify_model::zlib_stored_block(job.source.data(), job.source.size())
                            : verify_model::stored_block(job.source.data(), job.source.size());
  job.stored_problem = InflateProblem(stored.data(), stored.size(), zlib, job.source);
  job.inflated = true;
  return job;
}

bool RecordChecker::AddJob(ModelJob job) {
  const uint32_t identifier = job.identifier;
  if (jobs_.count(identifier) || finished_.count(identifier)) return false;
  jobs_[identifier] = std::move(job);
  return true;
}

int RecordChecker::Missing(int limit, std::vector<std::string>* lines) const {
  int missing = 0;
  for (const auto& [identifier, job] : jobs_)
    if (job.records == 0) {
      if (missing < limit)
        lines->push_back("RECORD MISSING: job " + Hex(identifier, 8) + " of " +
                         std::to_string(job.source.size()) + " bytes");
      missing++;
    }
  return missing;
}

verify_model::Outcome RecordChecker::PlainOutcome(const ModelJob& job) {
  verify_model::Outcome outcome;
  if (job.stream.expanded) {
    outcome.type = verify_model::stored_record_type(job.format);
    outcome.flags = 0x02;
  } else {
    outcome.type = verify_model::stream_record_type(job.format);
  }
  return outcome;
}

// ----------------------------------------------------------------------------
// Stream
// ----------------------------------------------------------------------------

void RecordChecker::Take(uint32_t offset, const Bytes& bytes, std::vector<CompletedRecord>* completed) {
  if (pending_.empty()) pending_offset_ = offset;
  size_t at = 0;
  while (at < bytes.size()) {
    const size_t need = pending_.size() < kRecordHeaderBytes ? kRecordHeaderBytes
                                                             : RecordBytes(pending_.data());
    const size_t take = std::min(need - pending_.size(), bytes.size() - at);
    pending_.insert(pending_.end(), bytes.begin() + long(at), bytes.begin() + long(at + take));
    at += take;
    if (pending_.size() < kRecordHeaderBytes || pending_.size() < RecordBytes(pending_.data())) continue;
    CompletedRecord record;
    record.offset = pending_offset_;
    record.bytes = std::move(pending_);
    record.passed = Check(record.offset, record.bytes);
    pending_offset_ += uint32_t(record.bytes.size());
    pending_.clear();
    if (completed) completed->push_back(std::move(record));
  }
}

void RecordChecker::Fail(uint32_t identifier, uint32_t offset, const std::string& what) {
  failed_++;
  printf("RECORD CHECK FAILED: job %08x, stream offset %08x: %s\n", identifier, offset, what.c_str());
}

bool RecordChecker::Check(uint32_t offset, const Bytes& record) {
  records_++;
  const uint64_t word0 = Word(record.data(), 0);
  const uint32_t identifier = uint32_t(Word(record.data(), 1));
  if (finished_.count(identifier)) {
    Fail(identifier, offset, "second record for the job");
    return false;
  }
  auto found = jobs_.find(identifier);
  if (found == jobs_.end()) {
    Fail(identifier, offset, "record for a job that the run never sent");
    return false;
  }

  // The job's model is dropped once this record is checked
  ModelJob job = std::move(found->second);
  jobs_.erase(found);
  finished_.insert(identifier);
  job.records++;

  // Engine and entry come from the design, within their range
  verify_model::Outcome outcome = job.fault ? job.fault_outcome : PlainOutcome(job);
  outcome.engine = uint8_t(word0 >> 24 & 0xF);
  outcome.entry = uint8_t(word0 >> 28 & 0xF);
  if (outcome.engine >= verify_model::kEngines) {
    Fail(identifier, offset, "engine " + std::to_string(outcome.engine) + " out of range");
    return false;
  }
  const Bytes expected = verify_model::record(identifier, job.source.data(), job.source.size(),
                                              job.stream, job.decode, outcome);
  const size_t common = std::min(expected.size(), record.size());
  for (size_t i = 0; i < common; ++i)
    if (expected[i] != record[i]) {
      char text[160];
      snprintf(text, sizeof(text), "byte %zu (%s) is %02x, model %02x; record type %02x, model type %02x%s", i,
               i < kRecordHeaderBytes ? kFieldNames[i / 8] : "payload", record[i], expected[i],
               record[0], expected[0], job.fault ? ", fault outcome" : "");
      Fail(identifier, offset, text);
      return false;
    }
  if (expected.size() != record.size()) {
    Fail(identifier, offset, "record of " + std::to_string(record.size()) + " bytes, model " +
                                 std::to_string(expected.size()));
    return false;
  }
  if (job.fault) faults_seen_++;
  return Inflate(job, record, offset);
}

// zlib's own inflater on every stream and stored record. The record has
// equaled the model's byte for byte, so its payload is the model's stream or
// stored block, whose verdict was made with the job where it is known.
bool RecordChecker::Inflate(const ModelJob& job, const Bytes& record, uint32_t offset) {
  const uint8_t type = record[0];
  const bool zlib_type = type == verify_model::kRecordZlib || type == verify_model::kRecordZlibStored;
  const bool raw_type = type == verify_model::kRecordDeflate || type == verify_model::kRecordStored;
  if (!zlib_type && !raw_type) return true;
  const bool stream_type = type == verify_model::kRecordZlib || type == verify_model::kRecordDeflate;
  const size_t payload = size_t(Word(record.data(), 0) >> 32 & 0xFFFF);

  std::string problem;
  if (job.inflated && (!stream_type || !job.stream.expanded))
    problem = stream_type ? job.stream_problem : job.stored_problem;
  else
    problem = InflateProblem(record.data() + kRecordHeaderBytes, payload, zlib_type, job.source);
  if (!problem.empty()) {
    Fail(job.identifier, offset, problem);
    return false;
  }
  (zlib_type ? zlib_inflated_ : raw_inflated_)++;
  return true;
}

}  // namespace talavera_host
