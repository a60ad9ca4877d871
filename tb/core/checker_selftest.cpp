// ============================================================================
// checker_selftest.cpp
// Checkers against a model stand-in, clean and with planted faults
// ============================================================================
#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>

#include "core_checkers.h"
#include "core_stimulus.h"

using namespace core_tb;

namespace {

enum class Fault {
  None,
  PayloadBit,
  HeaderCrc,
  DecodeCyclesField,
  WrongEngine,
  DroppedRecord,
  DuplicateRecord,
  UnknownRecord,
  AbortedRecord,
  LateFirstOutput,
  ExtraDecodeCycle,
  SplitCopyCycle,
  CorruptOutputByte,
  LateVerdict,
  EarlyReady,
  MissingCompare,
  GrantWhileBusy,
  EntryReuse,
  RetryFirstEngine,
  AbortNotAllowed,
  VoidNotStored,
  VoidNotFollowed,
  ZlibVerdictEarly,
  ZlibRecordType,
  ZlibTrailerByte,
  ZlibStoredTrailer,
  LateResolve,
  ResolveCode,
  AttemptVerdictCode,
};

struct FaultCase {
  Fault fault;
  const char* name;
  const char* expect;   // text of the first failure, empty when any failure will do
};

const FaultCase kCases[] = {
    {Fault::PayloadBit, "payload bit flipped", "payload byte"},
    {Fault::HeaderCrc, "header CRC-32 bit flipped", "header CRC-32"},
    {Fault::DecodeCyclesField, "decode cycles field off by one", "decode cycles"},
    {Fault::WrongEngine, "engine field names another engine", "engine and entry"},
    {Fault::DroppedRecord, "record dropped", ""},
    {Fault::DuplicateRecord, "record sent twice", "second record"},
    {Fault::UnknownRecord, "record for an unknown job", "never sent"},
    {Fault::AbortedRecord, "record ended with res_abort", "res_abort"},
    {Fault::LateFirstOutput, "first out_valid one cycle late", "L_AC: first compare cycle 28"},
    {Fault::ExtraDecodeCycle, "idle cycle inside the decode", "out_valid with no job"},
    {Fault::SplitCopyCycle, "copy cycle split in two", "out_valid with no job"},
    {Fault::CorruptOutputByte, "decoder output byte corrupted", "matches no job"},
    {Fault::LateVerdict, "verdict one cycle late", "verdict 3 cycles after out_last"},
    {Fault::EarlyReady, "ready rises one cycle early", "out_last 5 cycles after the end cycle"},
    {Fault::MissingCompare, "first compare result missing", "no compare_valid"},
    {Fault::GrantWhileBusy, "grant while ready is low", "ready is low"},
    {Fault::EntryReuse, "entry granted twice while held", "still holds it"},
    {Fault::RetryFirstEngine, "retried record names the failed engine", "engine and entry"},
    {Fault::AbortNotAllowed, "void record where none may be", "res_abort"},
    {Fault::VoidNotStored, "void record that is not stored", "not stored"},
    {Fault::VoidNotFollowed, "other record after a void record", "follows the void record"},
    {Fault::ZlibVerdictEarly, "zlib verdict at COMPARE_LATENCY", "expected 11 for a zlib job"},
    {Fault::ZlibRecordType, "zlib stream record typed as Deflate", "record type"},
    {Fault::ZlibTrailerByte, "zlib record trailer byte flipped", "payload byte"},
    {Fault::ZlibStoredTrailer, "zlib stored record with a raw stored payload", "payload"},
    {Fault::LateResolve, "tracker resolve one cycle late", "resolve 4 cycles after the decoder verdict"},
    {Fault::ResolveCode, "directed attempt resolved to ADLER", "tracker resolved code 0f, expected 00"},
    {Fault::AttemptVerdictCode, "directed attempt with a decoder code", "first attempt: decoder code 0f, model 00"},
};

// Faults aimed at job 3, whose attempt is checked as a directed one
bool directed_fault(Fault fault) {
  return fault == Fault::LateResolve || fault == Fault::ResolveCode || fault == Fault::AttemptVerdictCode;
}

bool zlib_fault(Fault fault) {
  return fault == Fault::ZlibVerdictEarly || fault == Fault::ZlibRecordType ||
         fault == Fault::ZlibTrailerByte || fault == Fault::ZlibStoredTrailer;
}

// Core stand-in: jobs go to engines and entries in turn, are decoded one after
// another on the model's schedule and leave as the model's records.
struct StandIn {
  Log log;
  Scoreboard scoreboard{log};
  DecoderChecker decoder{log, scoreboard};
  uint64_t cycle = 0;
  Bytes deferred_other;

  void idle(unsigned cycles, bool ready) {
    for (unsigned i = 0; i < cycles; i++) {
      DecoderSample s;
      s.ready = ready;
      decoder.sample(cycle++, s);
    }
  }

  void send_record(const Bytes& record, bool abort) {
    for (size_t w = 0; w < record.size(); w += 8) {
      uint64_t data = 0;
      for (int i = 7; i >= 0; i--) data = (data << 8) | record[w + i];
      bool last = w + 8 >= record.size();
      scoreboard.beat(cycle, data, last, abort && last);
      idle(1, true);
    }
  }

  void run(const std::vector<Job>& jobs, Fault fault) {
    for (auto& job : jobs) scoreboard.expect(job);
    idle(4, true);

    for (size_t k = 0; k < jobs.size(); k++) {
      const Job& job = jobs[k];
      int engine = int(k % 6);
      int entry = int(k % 16);
      // zlib faults go to the first zlib stream job, or the first zlib stored job
      bool target = directed_fault(fault) ? k == 3 : k == 0;
      if (zlib_fault(fault)) {
        size_t first = jobs.size();
        for (size_t i = 0; i < jobs.size() && first == jobs.size(); i++)
          if (is_zlib(jobs[i]) && jobs[i].stream.expanded == (fault == Fault::ZlibStoredTrailer)) first = i;
        target = k == first;
      }
      if (!(fault == Fault::EntryReuse && k == 1))
        scoreboard.place_first(cycle, job.id, engine, entry);
      if (target && fault == Fault::EntryReuse) scoreboard.place_first(cycle, jobs[1].id, 1, 0);

      if (!job.stream.expanded) decode(job, target ? fault : Fault::None, job.outcome.first_code);

      // Job 1 is retried on the next engine after a mismatch
      verify_model::Outcome outcome = job.outcome;
      outcome.engine = uint8_t(engine);
      if (k == 1) {
        int retry_engine = (engine + 1) % 6;
        scoreboard.place_retry(cycle, entry, retry_engine);
        if (!job.stream.expanded) decode(job, Fault::None, job.outcome.second_code);
        if (fault != Fault::RetryFirstEngine) outcome.engine = uint8_t(retry_engine);
      }
      // Job 2 ends in a void stored record, which is followed by its error record
      if (k == 2) {
        verify_model::Outcome stored = outcome;
        stored.type = 2;
        Bytes void_record = verify_model::record(job.id, job.source.data(), job.source.size(),
                                                 job.stream, job.decode, stored);
        void_record.resize(48);
        if (fault == Fault::VoidNotStored) void_record[0] = 1;
        send_record(void_record, true);
      }
      outcome.entry = uint8_t(entry);
      if (target && fault == Fault::WrongEngine) outcome.engine = uint8_t((engine + 1) % 6);
      Bytes record = verify_model::record(job.id, job.source.data(), job.source.size(),
                                          job.stream, job.decode, outcome);
      if (target && fault == Fault::PayloadBit) record[record.size() - 9] ^= 0x10;
      if (target && fault == Fault::HeaderCrc) record[13] ^= 0x01;
      if (target && fault == Fault::DecodeCyclesField) record[18] ^= 0x04;
      if (target && fault == Fault::UnknownRecord) record[8] ^= 0x80;
      if (target && fault == Fault::ZlibRecordType) record[0] = 1;
      if (target && fault == Fault::ZlibTrailerByte) {
        size_t payload = record[4] | size_t(record[5]) << 8;
        record[32 + payload - 2] ^= 0x04;
      }
      if (target && fault == Fault::ZlibStoredTrailer) {
        verify_model::Outcome raw = outcome;
        raw.type = verify_model::kRecordStored;
        record = verify_model::record(job.id, job.source.data(), job.source.size(), job.stream,
                                      job.decode, raw);
        record[0] = verify_model::kRecordZlibStored;
      }

      // Planted: job 2's error record is held back behind job 3's record
      if (fault == Fault::VoidNotFollowed && k == 2) {
        deferred_other = record;
        continue;
      }
      if (!(target && fault == Fault::DroppedRecord))
        send_record(record, target && fault == Fault::AbortedRecord);
      if (fault == Fault::VoidNotFollowed && k == 3) send_record(deferred_other, false);
      if (target && fault == Fault::DuplicateRecord) send_record(record, false);
    }
    idle(4, true);
    scoreboard.finish(cycle);
    decoder.finish(cycle);
  }

  // One job on the model's schedule: ready low through the end cycle, bytes
  // from DECODER_LATENCY on, their compares COMPARE_LATENCY later, then
  // out_last, the verdict and the tracker's resolve with its code
  void decode(const Job& job, Fault fault, uint8_t resolve_code) {
    const verify_model::Decode& m = job.decode;
    std::vector<uint8_t> schedule = m.bytes_per_cycle;
    if (fault == Fault::ExtraDecodeCycle) schedule.insert(schedule.begin() + 1, 0);
    if (fault == Fault::SplitCopyCycle) {
      for (size_t i = 0; i < schedule.size(); i++) {
        if (schedule[i] >= 2) {
          uint8_t half = schedule[i] / 2;
          schedule[i] -= half;
          schedule.insert(schedule.begin() + i + 1, half);
          break;
        }
      }
    }
    unsigned first = verify_model::kDecoderLatency + (fault == Fault::LateFirstOutput);
    unsigned end = m.end_cycle - (fault == Fault::EarlyReady);
    unsigned out_last = m.out_last_cycle;
    unsigned verdict = m.verdict_cycle + (fault == Fault::LateVerdict);
    if (fault == Fault::ZlibVerdictEarly) verdict = out_last + verify_model::kCompareLatency;
    unsigned resolve = verdict + unsigned(kVerdictWait) + (fault == Fault::LateResolve);
    unsigned finish = std::max<unsigned>(resolve, first + unsigned(schedule.size()) +
                                                      verify_model::kCompareLatency);

    std::vector<unsigned> positions;
    unsigned position = 0;
    for (uint8_t count : schedule) {
      positions.push_back(position);
      position += count;
    }
    for (unsigned t = 0; t <= finish; t++) {
      DecoderSample s;
      s.ready = t == 0 ? fault != Fault::GrantWhileBusy : t > end;
      s.start_valid = t == 0;
      s.start_length = unsigned(job.source.size());
      s.start_stream_bytes = unsigned(job.stream.bytes.size());
      s.grant_traced = t == 0;
      s.grant_job_id = job.id;
      if (t >= first && t - first < schedule.size() && schedule[t - first]) {
        size_t i = t - first;
        s.out_valid = true;
        s.out_position = positions[i] & 0xFFF;
        for (unsigned b = 0; b < schedule[i]; b++) {
          unsigned lane = (positions[i] + b) % 8;
          uint8_t byte = job.source[positions[i] + b];
          if (fault == Fault::CorruptOutputByte && positions[i] + b == job.source.size() / 2)
            byte ^= 0x01;
          s.out_enable |= uint8_t(1u << lane);
          s.out_data |= uint64_t(byte) << (8 * lane);
        }
      }
      unsigned back = t - verify_model::kCompareLatency;
      s.compare_valid = t >= first + verify_model::kCompareLatency && back - first < schedule.size() &&
                        schedule[back - first] && !(fault == Fault::MissingCompare && back == first);
      s.out_last = t == out_last;
      s.verdict_valid = t == verdict;
      s.verdict_code = uint8_t(m.code | (fault == Fault::AttemptVerdictCode ? 0x0F : 0));
      s.verdict_cycles = m.decode_cycles + (fault == Fault::ExtraDecodeCycle);
      s.resolve = t == resolve;
      s.resolve_code = uint8_t(resolve_code | (fault == Fault::ResolveCode ? 0x0F : 0));
      decoder.sample(cycle++, s);
    }
  }
};

std::vector<Job> job_set() {
  std::vector<Job> jobs;
  auto add = [&](Bytes b, Format format = Format::Raw) {
    jobs.push_back(make_job(uint32_t(0x51000000u + jobs.size() * 0x10001u), std::move(b), format));
  };
  add(verify_model::corpus_block(verify_model::CorpusClass::Text, 1, 0, 4096));
  add(verify_model::corpus_block(verify_model::CorpusClass::Repetitive, 1, 1, 4096));
  add(verify_model::corpus_block(verify_model::CorpusClass::Random, 1, 2, 4096));
  add(verify_model::corpus_block(verify_model::CorpusClass::Text, 1, 3, 1000));
  add(run_ending_block(1, 300, '#'));
  add(Bytes(4096, 'a'));
  add(verify_model::corpus_block(verify_model::CorpusClass::Repetitive, 1, 4, 77));
  jobs[1].outcome.flags |= 1;
  jobs[1].outcome.first_code = 0x10;
  jobs[2].abort_allowed = true;
  jobs[2].outcome.type = 3;
  jobs[2].outcome.code = 0x20;
  jobs[3].check_attempts = true;
  jobs[3].attempt_decode[0] = jobs[3].decode;
  for (size_t n = 1; n <= 9; n++)
    add(verify_model::corpus_block(verify_model::CorpusClass::Text, 1, 10 + n, n));
  add(verify_model::corpus_block(verify_model::CorpusClass::Text, 1, 30, 3333));

  // zlib: streams, a stored random block and a stored one-byte job
  add(verify_model::corpus_block(verify_model::CorpusClass::Text, 1, 40, 4096), Format::Zlib);
  add(verify_model::corpus_block(verify_model::CorpusClass::Random, 1, 41, 4096), Format::Zlib);
  add(verify_model::corpus_block(verify_model::CorpusClass::Repetitive, 1, 42, 1500), Format::Zlib);
  add(Bytes(1, 'z'), Format::Zlib);
  add(verify_model::corpus_block(verify_model::CorpusClass::Text, 1, 43, 700), Format::Zlib);
  return jobs;
}

}  // namespace

int main(int argc, char** argv) {
  std::string records;   // the clean run's records, for the inflater
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a == "--records" && i + 1 < argc) records = argv[++i];
    else {
      printf("selftest: unknown option %s\n", a.c_str());
      return 2;
    }
  }
  std::vector<Job> jobs = job_set();
  int errors = 0;
  unsigned expanded = 0;
  for (auto& j : jobs) expanded += j.stream.expanded;
  if (expanded == 0 || expanded == jobs.size()) {
    printf("selftest: job set has %u expanded jobs of %zu, needs both kinds\n", expanded,
           jobs.size());
    errors++;
  }

  std::vector<Job> strict = jobs;
  strict[2].abort_allowed = false;

  StandIn clean;
  FILE* record_file = records.empty() ? nullptr : fopen(records.c_str(), "w");
  if (!records.empty() && !record_file) {
    perror(records.c_str());
    return 2;
  }
  if (record_file) clean.scoreboard.dump_records(record_file);
  clean.run(jobs, Fault::None);
  if (record_file) fclose(record_file);
  if (clean.log.clean() && clean.scoreboard.received() == jobs.size()) {
    printf("selftest: clean stand-in passes, %zu records, %llu decodes\n", jobs.size(),
           (unsigned long long)clean.decoder.decoded_jobs());
  } else {
    clean.log.print("selftest clean");
    printf("selftest: FAIL clean stand-in rejected\n");
    errors++;
  }

  for (auto& c : kCases) {
    StandIn run;
    run.run(c.fault == Fault::AbortNotAllowed ? strict : jobs, c.fault);
    if (run.log.clean()) {
      printf("selftest: FAIL planted fault not caught: %s\n", c.name);
      errors++;
    } else {
      auto& f = run.log.failures().front();
      if (f.text.find(c.expect) == std::string::npos) {
        printf("selftest: FAIL %s caught by another check: %s\n", c.name, f.text.c_str());
        errors++;
        continue;
      }
      printf("selftest: caught %-36s cycle %llu: %s\n", c.name, (unsigned long long)f.cycle,
             f.text.c_str());
    }
  }

  printf("selftest: %s\n", errors ? "FAILED" : "passed");
  return errors ? 1 : 0;
}
