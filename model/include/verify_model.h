// ============================================================================
// verify_model.h
// Bit-exact reference model of the verify core
// ============================================================================
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace verify_model {

constexpr int kEngines = 6;
constexpr int kEntries = 16;
constexpr int kJobBytesMax = 4096;

// Decoder timing in core cycles, start_valid in cycle 0
constexpr int kF = 21;                // start_valid to the first copy cycle
constexpr int kB = 6;                 // copy cycle to the compare of its bytes
constexpr int kDecoderLatency = 25;   // start_valid to the first out_valid
constexpr int kCompareLatency = 2;    // out_valid to its compare
constexpr int kLac = 27;              // grant to the first compare
constexpr int kGroupCredit = 16;
constexpr int kLoopStart = 12;        // symbol loop takes word 0
constexpr int kLoopToCopy = 9;        // loop cycle to the first copy cycle of its group
constexpr int kCopyToOutput = kDecoderLatency - kF;
static_assert(kLac == kF + kB && kLac == kDecoderLatency + kCompareLatency, "L_AC");
static_assert(kF == kLoopStart + kLoopToCopy, "F");

using Bytes = std::vector<uint8_t>;

// Decoder and verify codes
enum Code : uint8_t {
  kCodeOk = 0x00,
  kCodeBtypeStored = 0x01,
  kCodeBtypeDynamic = 0x02,
  kCodeBtypeReserved = 0x03,
  kCodeNotFinal = 0x04,
  kCodeBadLengthCode = 0x05,
  kCodeBadDistanceCode = 0x06,
  kCodeDistanceTooFar = 0x07,
  kCodeOutputLong = 0x08,
  kCodeOutputShort = 0x09,
  kCodeTruncated = 0x0A,
  kCodeTrailingData = 0x0B,
  kCodeMismatch = 0x10,
  kCodeParity = 0x20,
  kCodeCrc = 0x21,
};

// Compressor engine
struct Stream {
  Bytes bytes;            // Deflate stream padded to a byte, its first n bytes when expanded
  uint32_t crc32 = 0;
  bool expanded = false;
  unsigned literals = 0;
  unsigned matches = 0;
};
Stream compress(const uint8_t* source, size_t length, int min_match);
uint32_t crc32(const uint8_t* data, size_t length);

constexpr int kMatchMax = 258;
constexpr int kHashEntries = 2048;

// Engine with a head table kept from job to job, as in hardware
class Engine {
 public:
  explicit Engine(uint64_t fill_seed = 0);
  Stream compress(const uint8_t* source, size_t length, int min_match);

 private:
  uint16_t head_[kHashEntries];
};

// Decoder, functional and cycle schedule
struct DecodeGroup {
  unsigned entry_offset = 0;      // offset of the first symbol in its word
  unsigned items = 0;             // end item included
  unsigned pairs = 0;
  unsigned loop_cycle = 0;        // symbol loop takes the word
  unsigned last_copy_cycle = 0;   // copy stage takes the last item
};

struct Decode {
  uint8_t code = 0;       // decoder code, 0 when accepted
  Bytes output;           // bytes produced up to the end or the error
  unsigned groups = 0;
  unsigned decode_cycles = 0;     // first to last out_valid, both included
  std::vector<uint8_t> bytes_per_cycle;  // copy-stage bytes in each decode cycle
  unsigned symbols = 0;           // symbols resolved, end-of-block included
  unsigned pairs = 0;
  unsigned credit_stall_cycles = 0;  // symbol loop held by the group credit

  // Cycles from start_valid
  unsigned end_cycle = 0;         // copy stage takes the end item
  unsigned out_last_cycle = 0;
  unsigned verdict_cycle = 0;
  unsigned occupancy = 0;         // start_valid to the earliest next start_valid
  std::vector<DecodeGroup> group_timing;
};
Decode decode(const uint8_t* stream, size_t stream_bytes, size_t job_length);

// Hand-built decoder inputs, at least one for every code of table 6.1
struct DecoderCase {
  const char* name;
  Bytes stream;
  size_t length;          // job length n
  uint8_t code;           // expected decoder code
};
std::vector<DecoderCase> decoder_cases();

// Result records
Bytes stored_block(const uint8_t* source, size_t length);
struct Outcome {
  uint8_t type = 1;       // 1 deflate, 2 stored, 3 error
  uint8_t code = 0;
  uint8_t flags = 0;
  uint8_t engine = 0;
  uint8_t entry = 0;
  uint8_t first_code = 0;
  uint8_t second_code = 0;
};
// Whole record as it leaves the result port, header and padded payload
Bytes record(uint32_t job_id, const uint8_t* source, size_t length,
             const Stream& stream, const Decode& decode, const Outcome& outcome);

// Corpus
enum class CorpusClass { Text, Repetitive, Random };
Bytes corpus_block(CorpusClass cls, uint64_t seed, uint64_t index, size_t length = 4096);
const char* corpus_class_name(CorpusClass cls);
// Mix block: the class is drawn from the seed and index, one third each
Bytes corpus_mix_block(uint64_t seed, uint64_t index, CorpusClass* cls, size_t length = 4096);

}  // namespace verify_model
