// ============================================================================
// records_test.cpp
// Records cut from the result stream
// ============================================================================

#include <cstdint>
#include <string>
#include <vector>

#include "records.h"
#include "unit.h"
#include "verify_model.h"

using namespace talavera_host;

namespace {

struct Sent {
  uint32_t identifier;
  verify_model::Format format;
  verify_model::CorpusClass corpus;
  size_t size;
};

// Raw and zlib, stream and stored records, payloads of every length mod 8
const Sent kSent[] = {
    {0x100, verify_model::Format::Raw, verify_model::CorpusClass::Text, 1},
    {0x101, verify_model::Format::Zlib, verify_model::CorpusClass::Text, 100},
    {0x102, verify_model::Format::Raw, verify_model::CorpusClass::Random, 1500},
    {0x103, verify_model::Format::Zlib, verify_model::CorpusClass::Text, 4096},
    {0x104, verify_model::Format::Raw, verify_model::CorpusClass::Repetitive, 37},
    {0x105, verify_model::Format::Zlib, verify_model::CorpusClass::Random, 4096},
    {0x106, verify_model::Format::Raw, verify_model::CorpusClass::Text, 4096},
    {0x107, verify_model::Format::Zlib, verify_model::CorpusClass::Random, 9},
};

unsigned PayloadBytes(const Bytes& record) { return record[4] | record[5] << 8; }

size_t Rounded(size_t bytes) { return (bytes + 7) / 8 * 8; }

struct Stream {
  Bytes bytes;
  std::vector<Bytes> records;
  std::vector<size_t> ends;
};

// Checker with every job added, and the stream of their records
Stream Build(RecordChecker* checker) {
  Stream stream;
  for (const Sent& sent : kSent) {
    ModelJob job = ModelOf(sent.identifier, sent.format,
                           verify_model::corpus_block(sent.corpus, 5, sent.identifier, sent.size));
    const Bytes record = verify_model::record(job.identifier, job.source.data(), job.source.size(), job.stream,
                                              job.decode, RecordChecker::PlainOutcome(job));
    EXPECT(checker->AddJob(job));
    stream.bytes.insert(stream.bytes.end(), record.begin(), record.end());
    stream.records.push_back(record);
    stream.ends.push_back(stream.bytes.size());
  }
  return stream;
}

// Feeds the stream in frames of the given sizes, each a multiple of 4 as
// RESULT_DATA frames are, and checks which records are complete after each
void Feed(uint32_t start, const std::vector<size_t>& sizes, const char* what) {
  RecordChecker checker;
  const Stream stream = Build(&checker);

  std::vector<CompletedRecord> completed;
  size_t fed = 0;
  size_t frame = 0;
  while (fed < stream.bytes.size()) {
    const size_t size = std::min(sizes[frame++ % sizes.size()], stream.bytes.size() - fed);
    checker.Take(static_cast<uint32_t>(start + fed), Bytes(stream.bytes.begin() + fed, stream.bytes.begin() + fed + size),
                 &completed);
    fed += size;
    size_t whole = 0;
    while (whole < stream.ends.size() && stream.ends[whole] <= fed) ++whole;
    unit::Check(completed.size() == whole, what, __FILE__, __LINE__,
                std::to_string(completed.size()) + " records complete after " + std::to_string(fed) +
                    " bytes, expected " + std::to_string(whole));
  }

  EXPECT_EQ(completed.size(), stream.records.size());
  for (size_t index = 0; index < completed.size() && index < stream.records.size(); ++index) {
    const uint32_t offset = static_cast<uint32_t>(start + (index == 0 ? 0 : stream.ends[index - 1]));
    unit::Check(completed[index].offset == offset, what, __FILE__, __LINE__,
                "record " + std::to_string(index) + " at " + unit::Describe(completed[index].offset) + ", expected " +
                    unit::Describe(offset));
    unit::Check(completed[index].bytes == stream.records[index], what, __FILE__, __LINE__,
                "record " + std::to_string(index) + " bytes differ");
    unit::Check(completed[index].passed, what, __FILE__, __LINE__, "record " + std::to_string(index) + " failed");
  }
  EXPECT_EQ(checker.records(), static_cast<int>(stream.records.size()));
  EXPECT_EQ(checker.failed(), 0);
  EXPECT_EQ(checker.partial_bytes(), 0u);
  EXPECT_EQ(checker.outstanding(), 0u);
}

}  // namespace

// ----------------------------------------------------------------------------
// Record length from word 0 bits 47:32
// ----------------------------------------------------------------------------
TEST(records_length_rule) {
  for (const unsigned payload : {0u, 1u, 4u, 7u, 8u, 9u, 15u, 16u, 1505u, 4101u, 4107u}) {
    uint8_t header[32] = {};
    header[0] = 0x01;
    header[4] = payload & 0xFF;
    header[5] = payload >> 8;
    header[6] = 0x00;
    header[7] = 0x10;
    unit::Check(RecordBytes(header) == 32 + Rounded(payload), "record bytes", __FILE__, __LINE__,
                std::to_string(payload) + " payload bytes give " + std::to_string(RecordBytes(header)));
  }

  // The model's records follow the same rule
  RecordChecker checker;
  const Stream stream = Build(&checker);
  bool unaligned = false;
  for (const Bytes& record : stream.records) {
    EXPECT_EQ(record.size(), 32 + Rounded(PayloadBytes(record)));
    EXPECT_EQ(RecordBytes(record.data()), record.size());
    unaligned = unaligned || PayloadBytes(record) % 8 != 0;
  }
  EXPECT(unaligned);
}

// ----------------------------------------------------------------------------
// Records across frame boundaries
// ----------------------------------------------------------------------------
TEST(records_cut_across_frames) {
  Feed(0x40, {1484}, "full frames");
  Feed(0x40, {4, 12, 16, 1484, 8, 40, 1000, 20}, "mixed frames");
  Feed(0x40, {4}, "4-byte frames");
}

TEST(records_offset_wrap) {
  Feed(0xFFFFF000, {1484, 4, 28}, "stream across 2^32");
}

TEST(records_changed_byte) {
  RecordChecker checker;
  Stream stream = Build(&checker);
  const size_t changed = 2;
  const size_t position = stream.ends[changed - 1] + 40;
  stream.bytes[position] ^= 0x10;

  std::vector<CompletedRecord> completed;
  for (size_t fed = 0; fed < stream.bytes.size(); fed += 1484) {
    const size_t size = std::min<size_t>(1484, stream.bytes.size() - fed);
    checker.Take(static_cast<uint32_t>(fed), Bytes(stream.bytes.begin() + fed, stream.bytes.begin() + fed + size),
                 &completed);
  }
  EXPECT_EQ(completed.size(), stream.records.size());
  for (size_t index = 0; index < completed.size(); ++index) EXPECT_EQ(completed[index].passed, index != changed);
  EXPECT_EQ(checker.failed(), 1);
}

TEST(records_identifier_once) {
  RecordChecker checker;
  ModelJob job = ModelOf(0x55, verify_model::Format::Raw,
                         verify_model::corpus_block(verify_model::CorpusClass::Text, 5, 0x55, 64));
  EXPECT(checker.AddJob(job));
  EXPECT(!checker.AddJob(job));
}
