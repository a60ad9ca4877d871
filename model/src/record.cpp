// ============================================================================
// record.cpp
// Result record and stored block builders
// ============================================================================

#include <algorithm>

#include "verify_model.h"

namespace verify_model {

namespace {

void put_word(Bytes& out, uint64_t word) {
  for (int i = 0; i < 8; ++i) out.push_back(uint8_t(word >> (8 * i)));
}

}  // namespace

Bytes stored_block(const uint8_t* source, size_t length) {
  Bytes block;
  block.reserve(length + 5);
  uint16_t n = uint16_t(length);
  block.push_back(0x01);
  block.push_back(uint8_t(n));
  block.push_back(uint8_t(n >> 8));
  block.push_back(uint8_t(~n));
  block.push_back(uint8_t(~n >> 8));
  block.insert(block.end(), source, source + length);
  return block;
}

// The trailer is computed by result assembly over the payload as it leaves
// staging, never taken from an attempt.
Bytes zlib_stored_block(const uint8_t* source, size_t length) {
  Bytes block = {kZlibCmf, kZlibFlg};
  Bytes stored = stored_block(source, length);
  block.insert(block.end(), stored.begin(), stored.end());
  uint32_t sum = adler32_word_unit(source, length);
  for (int shift = 24; shift >= 0; shift -= 8) block.push_back(uint8_t(sum >> shift));
  return block;
}

Bytes record(uint32_t job_id, const uint8_t* source, size_t length, const Stream& stream,
             const Decode& decode, const Outcome& outcome) {
  Bytes payload;
  unsigned cycles = 0;
  if (outcome.type == kRecordDeflate || outcome.type == kRecordZlib) {
    payload = stream.bytes;
    cycles = decode.decode_cycles;
  } else if (outcome.type == kRecordStored) {
    payload = stored_block(source, length);
  } else if (outcome.type == kRecordZlibStored) {
    payload = zlib_stored_block(source, length);
  }

  // Header
  Bytes out;
  uint64_t w0 = uint64_t(outcome.type) | uint64_t(outcome.code) << 8 |
                uint64_t(outcome.flags) << 16 | uint64_t(outcome.engine & 0xF) << 24 |
                uint64_t(outcome.entry & 0xF) << 28 | uint64_t(payload.size() & 0xFFFF) << 32 |
                uint64_t(length & 0xFFFF) << 48;
  uint64_t w1 = uint64_t(job_id) | uint64_t(stream.crc32) << 32;
  uint64_t w2 = uint64_t(outcome.first_code) | uint64_t(outcome.second_code) << 8 |
                uint64_t(cycles & 0x1FFF) << 16;
  put_word(out, w0);
  put_word(out, w1);
  put_word(out, w2);
  put_word(out, 0);

  // Payload padded to a word
  out.insert(out.end(), payload.begin(), payload.end());
  while (out.size() % 8) out.push_back(0);
  return out;
}

// ----------------------------------------------------------------------------
// Attempts, retry and stored fallback
// ----------------------------------------------------------------------------

namespace {

void apply_fault(Stream& stream, const AttemptFault& fault) {
  if (stream.expanded || stream.format != Format::Zlib || !fault.trailer_xor) return;
  stream.adler32 ^= fault.trailer_xor;
  size_t at = stream.bytes.size() - size_t(kZlibTrailerBytes);
  for (int k = 0; k < kZlibTrailerBytes; ++k) stream.bytes[at + size_t(k)] = uint8_t(stream.adler32 >> (24 - 8 * k));
}

// The stream as the decoder reads it, with the armed bit inverted
Decode decode_attempt(const Stream& stream, size_t length, Format format, const AttemptFault& fault) {
  Bytes bytes = stream.bytes;
  if (fault.flip_bit >= 0 && size_t(fault.flip_bit / 8) < bytes.size())
    bytes[size_t(fault.flip_bit / 8)] ^= uint8_t(1u << (fault.flip_bit % 8));
  return decode(bytes.data(), bytes.size(), length, format);
}

}  // namespace

uint8_t failing_code(const Decode& decode, const uint8_t* source, size_t length, bool mismatch) {
  if (decode.code != kCodeOk && decode.code != kCodeAdler) return decode.code;
  bool same = decode.output.size() == length && std::equal(decode.output.begin(), decode.output.end(), source);
  if (!same || mismatch) return kCodeMismatch;
  return decode.code;
}

JobRun run_job(uint32_t job_id, const uint8_t* source, size_t length, Format format, int min_match,
               int first_engine, int retry_engine, const AttemptFault& first, const AttemptFault& retry) {
  JobRun run;
  Outcome& o = run.outcome;
  o.engine = uint8_t(first_engine);

  // First attempt
  Engine first_unit;
  run.first = first_unit.compress(source, length, min_match, format);
  apply_fault(run.first, first);
  if (run.first.expanded) {
    o.type = stored_record_type(format);
    o.flags = 0x02;
    run.record = record(job_id, source, length, run.first, Decode(), o);
    return run;
  }
  run.first_decode = decode_attempt(run.first, length, format, first);
  o.first_code = failing_code(run.first_decode, source, length, first.mismatch);
  if (o.first_code == kCodeOk) {
    o.type = stream_record_type(format);
    run.record = record(job_id, source, length, run.first, run.first_decode, o);
    return run;
  }

  // Retry on another engine, whose table holds other contents
  run.retried = true;
  o.flags = 0x01;
  Engine retry_unit(0x5EED0000u + uint64_t(retry_engine));
  run.retry = retry_unit.compress(source, length, min_match, format);
  apply_fault(run.retry, retry);
  if (run.retry.expanded) {
    o.type = stored_record_type(format);
    o.flags |= 0x02;
    run.record = record(job_id, source, length, run.first, Decode(), o);
    return run;
  }
  run.retry_decode = decode_attempt(run.retry, length, format, retry);
  o.second_code = failing_code(run.retry_decode, source, length, retry.mismatch);
  if (o.second_code == kCodeOk) {
    o.type = stream_record_type(format);
    o.engine = uint8_t(retry_engine);
    run.record = record(job_id, source, length, run.retry, run.retry_decode, o);
    return run;
  }

  // Stored fallback, with the first attempt's CRC-32 in the header
  o.type = stored_record_type(format);
  o.flags |= 0x04;
  run.record = record(job_id, source, length, run.first, Decode(), o);
  return run;
}

}  // namespace verify_model
