// ============================================================================
// records.h
// Result records checked against the model and zlib
// ============================================================================
#pragma once

#include <cstdint>
#include <map>
#include <unordered_set>
#include <string>
#include <vector>

#include "verify_model.h"

namespace talavera_host {

using verify_model::Bytes;

constexpr size_t kRecordHeaderBytes = 32;
constexpr int kMinMatch = 3;

// Job with the model's stream and decode, as the chip bench builds them
struct ModelJob {
  uint32_t identifier = 0;
  verify_model::Format format = verify_model::Format::Raw;
  Bytes source;
  verify_model::Stream stream;
  verify_model::Decode decode;
  bool fault = false;  // the record must show fault_outcome
  verify_model::Outcome fault_outcome;
  int records = 0;

  // zlib's verdict on the model's stream and stored payloads, empty when
  // they inflate to the job, made with the job so that a record equal to the
  // model's needs no inflate of its own
  bool inflated = false;
  std::string stream_problem;
  std::string stored_problem;
};

// Record as it first became whole in the result stream
struct CompletedRecord {
  uint32_t offset = 0;
  Bytes bytes;
  bool passed = false;
};

// Bytes of a record from its first 32
size_t RecordBytes(const uint8_t* header);

// The model's stream and decode of a job
ModelJob ModelOf(uint32_t identifier, verify_model::Format format, Bytes source);

class RecordChecker {
 public:
  // A job sent to the board; false if the identifier was used before
  bool AddJob(ModelJob job);

  // Stream bytes from the given offset; whole records are checked
  void Take(uint32_t offset, const Bytes& bytes, std::vector<CompletedRecord>* completed);

  // The outcome the model gives when no fault is armed
  static verify_model::Outcome PlainOutcome(const ModelJob& job);

  int records() const { return records_; }
  int failed() const { return failed_; }
  int zlib_inflated() const { return zlib_inflated_; }
  int raw_inflated() const { return raw_inflated_; }
  int faults_seen() const { return faults_seen_; }
  size_t partial_bytes() const { return pending_.size(); }

  // Jobs still owing a record, listed up to limit
  int Missing(int limit, std::vector<std::string>* lines) const;

  // Jobs whose record has arrived
  bool HasRecord(uint32_t identifier) const { return finished_.count(identifier) != 0; }

  // Jobs sent and still owing their record
  size_t outstanding() const { return jobs_.size(); }

 private:
  bool Check(uint32_t offset, const Bytes& record);
  bool Inflate(const ModelJob& job, const Bytes& record, uint32_t offset);
  void Fail(uint32_t identifier, uint32_t offset, const std::string& what);

  // A job leaves jobs_ when its record has been checked, so a long run holds
  // only the jobs in flight
  std::map<uint32_t, ModelJob> jobs_;
  std::unordered_set<uint32_t> finished_;
  Bytes pending_;
  uint32_t pending_offset_ = 0;
  int records_ = 0;
  int failed_ = 0;
  int zlib_inflated_ = 0;
  int raw_inflated_ = 0;
  int faults_seen_ = 0;
};

}  // namespace talavera_host
