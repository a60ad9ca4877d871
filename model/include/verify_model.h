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

// Framing of a job, fixed at dispatch and followed by every attempt
enum class Format : uint8_t { Raw, Zlib };

// zlib framing and its verdict timing
constexpr uint8_t kZlibCmf = 0x78;          // CM 8, CINFO 7
constexpr uint8_t kZlibFlg = 0x01;          // FCHECK 1, FDICT 0, FLEVEL 0
constexpr int kZlibHeaderBytes = 2;
constexpr int kZlibTrailerBytes = 4;
constexpr int kZlibStoredExtra = 11;        // 78 01, stored header, Adler-32
constexpr int kFirstSymbolRaw = 3;
constexpr int kFirstSymbolZlib = 19;
constexpr int kAdlerLastWord = 2;           // out_last to the unit's last word_valid
constexpr int kAdlerWordLatency = 8;        // last word_valid to sum_valid
constexpr int kTrailerCompare = 1;          // sum_valid to verdict_valid
constexpr int kZlibVerdictLatency = kAdlerLastWord + kAdlerWordLatency + kTrailerCompare;
constexpr int kZlibCheckLatency = kZlibVerdictLatency - kCompareLatency;
static_assert(kZlibVerdictLatency == 11 && kZlibCheckLatency == 9, "zlib verdict");
static_assert(kFirstSymbolZlib == kFirstSymbolRaw + 8 * kZlibHeaderBytes, "first symbol");

// out_last to verdict_valid
constexpr int verdict_latency(Format format) {
  return format == Format::Zlib ? kZlibVerdictLatency : kCompareLatency;
}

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
  kCodeZlibCheck = 0x0C,
  kCodeZlibDictionary = 0x0D,
  kCodeZlibHeader = 0x0E,
  kCodeAdler = 0x0F,
  kCodeMismatch = 0x10,
  kCodeParity = 0x20,
  kCodeCrc = 0x21,
};

// Compressor engine. A zlib stream is 78 01, the Deflate stream of a raw
// job and the Adler-32 of the source, most significant byte first.
struct Stream {
  Bytes bytes;            // stream padded to a byte, its first n bytes when expanded
  uint32_t crc32 = 0;
  bool expanded = false;
  unsigned literals = 0;
  unsigned matches = 0;
  Format format = Format::Raw;
  uint32_t adler32 = 0;   // engine slice's sum, zlib jobs only
  size_t done_bytes = 0;  // whole stream bytes, also when expanded
  unsigned end_bits = 0;  // packer bits with the last item: its word's bits before it and the item
};
// Stream words that the packer pushes with the job's last item (0 when expanded)
int end_words(const Stream& stream);
Stream compress(const uint8_t* source, size_t length, int min_match, Format format = Format::Raw);
// The coder's whole stream, never cut at the job length
Stream compress_whole(const uint8_t* source, size_t length, int min_match, Format format);
uint32_t crc32(const uint8_t* data, size_t length);

// Adler-32: RFC 1950 reference, and the two units with one reduction at the end
uint32_t adler32(const uint8_t* data, size_t length);
uint32_t adler32_byte_unit(const uint8_t* data, size_t length);
uint32_t adler32_word_unit(const uint8_t* data, size_t length);

constexpr int kMatchMax = 258;
constexpr int kHashEntries = 2048;

// Engine with a head table kept from job to job, as in hardware
class Engine {
 public:
  explicit Engine(uint64_t fill_seed = 0);
  Stream compress(const uint8_t* source, size_t length, int min_match, Format format = Format::Raw);
  Stream compress_whole(const uint8_t* source, size_t length, int min_match, Format format);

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

  // zlib jobs
  Format format = Format::Raw;
  uint32_t adler32 = 0;           // word unit over the output, when every other check passed
  uint32_t trailer = 0;           // the stream's trailer, most significant byte first
};
Decode decode(const uint8_t* stream, size_t stream_bytes, size_t job_length,
              Format format = Format::Raw);

// Hand-built decoder inputs, at least one for every code of table 6.1. The
// raw cases are those of the raw decoder's bench, and the zlib cases are kept
// apart for that reason.
struct DecoderCase {
  const char* name;
  Bytes stream;
  size_t length;          // job length n
  uint8_t code;           // expected decoder code
  Format format = Format::Raw;
};
std::vector<DecoderCase> decoder_cases();
std::vector<DecoderCase> zlib_decoder_cases();

// Result records
Bytes stored_block(const uint8_t* source, size_t length);
// 78 01, the stored block and the Adler-32 computed over the payload as it leaves
Bytes zlib_stored_block(const uint8_t* source, size_t length);

enum RecordType : uint8_t {
  kRecordDeflate = 1,
  kRecordStored = 2,
  kRecordError = 3,
  kRecordZlib = 4,
  kRecordZlibStored = 5,
};
constexpr uint8_t stream_record_type(Format format) {
  return format == Format::Zlib ? kRecordZlib : kRecordDeflate;
}
constexpr uint8_t stored_record_type(Format format) {
  return format == Format::Zlib ? kRecordZlibStored : kRecordStored;
}

struct Outcome {
  uint8_t type = 1;       // record type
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

// Failing code of a decoded attempt. A decoder code other than ADLER comes
// first. Otherwise an output that differs from the source, or a forced
// compare difference, gives MISMATCH, so ADLER stands only for a trailer that
// disagrees with an output equal to the source.
uint8_t failing_code(const Decode& decode, const uint8_t* source, size_t length, bool mismatch = false);

// A job through the verify path: first attempt, retry on another engine and
// stored fallback. Faults stand for a wrong engine slice sum, a stream bit
// inverted on its way to the decoder or a forced compare difference. No
// Adler-32 passes from one attempt to the next.
struct AttemptFault {
  uint32_t trailer_xor = 0;  // XOR on the Adler-32 that the slice writes
  int flip_bit = -1;         // stream bit inverted before the decoder, -1 for none
  bool mismatch = false;     // the compare finds a difference
};
struct JobRun {
  Outcome outcome;
  Stream first;
  Stream retry;              // empty when there was no retry
  Decode first_decode;
  Decode retry_decode;
  bool retried = false;
  Bytes record;
};
JobRun run_job(uint32_t job_id, const uint8_t* source, size_t length, Format format, int min_match,
               int first_engine, int retry_engine, const AttemptFault& first = AttemptFault(),
               const AttemptFault& retry = AttemptFault());

// Corpus
enum class CorpusClass { Text, Repetitive, Random };
Bytes corpus_block(CorpusClass cls, uint64_t seed, uint64_t index, size_t length = 4096);
const char* corpus_class_name(CorpusClass cls);
// Mix block: the class is drawn from the seed and index, one third each
Bytes corpus_mix_block(uint64_t seed, uint64_t index, CorpusClass* cls, size_t length = 4096);

}  // namespace verify_model
