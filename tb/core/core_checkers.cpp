// ============================================================================
// core_checkers.cpp
// Record scoreboard and decoder schedule checker
// ============================================================================
#include "core_checkers.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>

namespace core_tb {

namespace {

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* fmt, ...) {
  char buffer[512];
  va_list args;
  va_start(args, fmt);
  vsnprintf(buffer, sizeof buffer, fmt, args);
  va_end(args);
  return buffer;
}

uint32_t read32(const Bytes& b, size_t offset) {
  uint32_t v = 0;
  for (int i = 3; i >= 0; i--) v = (v << 8) | b[offset + i];
  return v;
}

int popcount8(uint8_t v) { return __builtin_popcount(v); }

}  // namespace

// ----------------------------------------------------------------------------
// Jobs
// ----------------------------------------------------------------------------

Job make_job(uint32_t id, Bytes source, Format format) {
  Job job;
  job.id = id;
  job.format = format;
  job.source = std::move(source);
  job.stream = verify_model::compress(job.source.data(), job.source.size(), kMinMatch, format);
  if (job.stream.expanded) {
    job.outcome.type = verify_model::stored_record_type(format);
    job.outcome.flags = 1u << 1;
  } else {
    job.decode = verify_model::decode(job.stream.bytes.data(), job.stream.bytes.size(),
                                      job.source.size(), format);
    job.outcome.type = verify_model::stream_record_type(format);
    if (job.decode.code != 0 || job.decode.output != job.source) {
      fprintf(stderr, "model: job %08x of %zu bytes does not decode to its source (code %02x)\n",
              id, job.source.size(), job.decode.code);
      exit(2);
    }
  }
  return job;
}

Bytes expected_record(const Job& job) {
  return verify_model::record(job.id, job.source.data(), job.source.size(), job.stream,
                              job.decode, job.outcome);
}

std::string field_name(size_t offset) {
  if (offset >= kHeaderBytes) return format("payload byte %zu", offset - kHeaderBytes);
  static const struct { size_t begin, end; const char* name; } fields[] = {
      {0, 1, "record type"},        {1, 2, "code"},
      {2, 3, "flags"},              {3, 4, "engine and entry"},
      {4, 6, "payload bytes"},      {6, 8, "job length"},
      {8, 12, "job identifier"},    {12, 16, "CRC-32"},
      {16, 17, "first code"},       {17, 18, "second code"},
      {18, 24, "decode cycles and zero"}, {24, 32, "zero word 3"},
  };
  for (auto& f : fields)
    if (offset >= f.begin && offset < f.end) return format("header %s (byte %zu)", f.name, offset);
  return "header";
}

// ----------------------------------------------------------------------------
// Failure log
// ----------------------------------------------------------------------------

void Log::fail(uint64_t cycle, uint32_t job_id, const std::string& text) {
  failures_.push_back({cycle, job_id, text});
}

void Log::print(const char* tag, size_t limit) const {
  size_t shown = 0;
  for (auto& f : failures_) {
    if (shown++ == limit) {
      printf("%s: %zu more failures not shown\n", tag, failures_.size() - limit);
      break;
    }
    printf("%s: FAIL cycle %llu job %08x: %s\n", tag, (unsigned long long)f.cycle, f.job_id,
           f.text.c_str());
  }
}

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------

void Scoreboard::expect(const Job& job) {
  jobs_[job.id] = job;
  done_[job.id] = false;
  if (job.abort_allowed) abort_allowed_[job.id] = true;
}

// A retry seen on the trace taps under random fault injection
void Scoreboard::expect_retry(uint64_t cycle, uint32_t job_id, uint8_t first_code) {
  auto it = jobs_.find(job_id);
  if (it == jobs_.end()) {
    log_.fail(cycle, job_id, "retry traced for a job that was never sent");
    return;
  }
  verify_model::Outcome& o = it->second.outcome;
  if (o.flags & 1u) {
    log_.fail(cycle, job_id, "second retry traced");
    return;
  }
  o.flags |= 1u;
  o.first_code = first_code;
}

bool Scoreboard::all_done(const std::vector<uint32_t>& ids) const {
  for (uint32_t id : ids) {
    auto it = done_.find(id);
    if (it == done_.end() || !it->second) return false;
  }
  return true;
}

void Scoreboard::place_first(uint64_t cycle, uint32_t job_id, int engine, int entry) {
  if (!jobs_.count(job_id)) {
    log_.fail(cycle, job_id, format("engine %d started a job that was never sent", engine));
    return;
  }
  if (placement_.count(job_id)) {
    log_.fail(cycle, job_id, format("second entry grant (engine %d, entry %d)", engine, entry));
    return;
  }
  auto owner = entry_owner_.find(entry);
  if (owner != entry_owner_.end())
    log_.fail(cycle, job_id,
              format("entry %d granted while job %08x still holds it", entry, owner->second));
  entry_owner_[entry] = job_id;
  Placement& p = placement_[job_id];
  p.first_engine = engine;
  p.entry = entry;
  p.grant_cycle = cycle;
}

void Scoreboard::place_retry(uint64_t cycle, int entry, int engine) {
  auto owner = entry_owner_.find(entry);
  if (owner == entry_owner_.end()) {
    log_.fail(cycle, 0, format("retry loaded on engine %d for free entry %d", engine, entry));
    return;
  }
  Placement& p = placement_[owner->second];
  if (p.retry_engine >= 0)
    log_.fail(cycle, owner->second, format("second retry, on engine %d", engine));
  if (engine == p.first_engine)
    log_.fail(cycle, owner->second, format("retry on the engine that failed (%d)", engine));
  p.retry_engine = engine;
}

void Scoreboard::beat(uint64_t cycle, uint64_t data, bool last, bool abort) {
  for (int i = 0; i < 8; i++) current_.push_back(uint8_t(data >> (8 * i)));
  current_cycles_.push_back(cycle);
  if (abort && !last) log_.fail(cycle, 0, "res_abort without res_last");
  if (!last) return;

  Bytes record;
  record.swap(current_);
  std::vector<uint64_t> cycles;
  cycles.swap(current_cycles_);

  if (record.size() < size_t(kHeaderBytes)) {
    log_.fail(cycle, record.size() >= 12 ? read32(record, 8) : 0,
              format("record of %zu bytes, shorter than its header", record.size()));
    return;
  }
  uint32_t id = read32(record, 8);
  if (abort) {
    aborted_++;
    if (!abort_allowed_[id]) log_.fail(cycle, id, "record ended with res_abort");
    if (!is_stored_type(record[0]))
      log_.fail(cycle, id, format("void record of type %02x, not stored", record[0]));
    if (void_pending_) log_.fail(cycle, id, "second void record before an error record");
    void_job_ = id;
    void_pending_ = true;
    return;
  }

  // The job's error record follows its void record at once
  if (void_pending_) {
    if (id != void_job_)
      log_.fail(cycle, id, format("record follows the void record of job %08x", void_job_));
    else if (record[0] != 3)
      log_.fail(cycle, id, format("record of type %02x follows the job's void record", record[0]));
    void_pending_ = false;
  }
  by_type_[record[0] & 7]++;
  check_record(cycle, record, cycles);
}

void Scoreboard::check_record(uint64_t cycle, const Bytes& record,
                              const std::vector<uint64_t>& cycles) {
  uint32_t id = read32(record, 8);
  received_++;
  auto it = jobs_.find(id);
  if (it == jobs_.end()) {
    log_.fail(cycle, id, "record for a job that was never sent");
    return;
  }
  if (done_[id]) {
    log_.fail(cycle, id, "second record for the job");
    return;
  }
  done_[id] = true;

  const Job& job = it->second;
  if (dump_) {
    fprintf(dump_, "%08x %s ", id, is_zlib(job) ? "zlib" : "raw");
    for (uint8_t b : job.source) fprintf(dump_, "%02x", b);
    fputc(' ', dump_);
    for (uint8_t b : record) fprintf(dump_, "%02x", b);
    fputc('\n', dump_);
  }
  auto placed = placement_.find(id);
  if (placed == placement_.end()) {
    log_.fail(cycle, id, "record for a job that no engine started");
    return;
  }
  const Placement& p = placed->second;
  entry_owner_.erase(p.entry);

  // The engine field names the attempt whose stream is returned, and the first
  // attempt (whose CRC-32 is returned) for stored and error records
  verify_model::Outcome outcome = job.outcome;
  bool retried_stream = is_stream_type(outcome.type) && (outcome.flags & 1u);
  if (retried_stream && p.retry_engine < 0) {
    log_.fail(cycle, id, "retried record, but no retry was loaded on an engine");
    return;
  }
  outcome.engine = uint8_t(retried_stream ? p.retry_engine : p.first_engine);
  outcome.entry = uint8_t(p.entry);
  Bytes expected = verify_model::record(id, job.source.data(), job.source.size(), job.stream,
                                        job.decode, outcome);
  // Planted fault: the expected CRC-32 of one job is wrong, so this record must fail
  if (planted_set_ && planted_ == id) expected[12] ^= 0x01;

  size_t common = std::min(expected.size(), record.size());
  for (size_t i = 0; i < common; i++) {
    if (expected[i] != record[i]) {
      log_.fail(cycles[i / 8], id,
                format("record word %zu, %s: got %02x, expected %02x (record of %zu bytes)",
                       i / 8, field_name(i).c_str(), record[i], expected[i], record.size()));
      return;
    }
  }
  if (expected.size() != record.size()) {
    log_.fail(cycle, id, format("record of %zu bytes, expected %zu", record.size(),
                                expected.size()));
    return;
  }
  payload_bytes_ += record.size();
}

size_t Scoreboard::reset(uint64_t) {
  size_t lost = 0;
  for (auto it = done_.begin(); it != done_.end();) {
    if (it->second) {
      ++it;
      continue;
    }
    jobs_.erase(it->first);
    placement_.erase(it->first);
    it = done_.erase(it);
    lost++;
  }
  entry_owner_.clear();
  current_.clear();
  current_cycles_.clear();
  void_pending_ = false;
  return lost;
}

void Scoreboard::finish(uint64_t cycle) {
  if (void_pending_) log_.fail(cycle, void_job_, "void record with no error record after it");
  if (!current_.empty())
    log_.fail(cycle, 0, format("%zu words left without res_last", current_.size() / 8));
  for (auto& [id, done] : done_)
    if (!done) log_.fail(cycle, id, "no record received");
}

// ----------------------------------------------------------------------------
// Decoder schedule
// ----------------------------------------------------------------------------

void DecoderChecker::sample(uint64_t cycle, const DecoderSample& s) {
  constexpr unsigned kCopyToOutput = unsigned(verify_model::kCopyToOutput);

  // One compare result for every out_valid, COMPARE_LATENCY cycles later;
  // L_AC ends at the first compare of the job
  bool expected = !compares_.empty() && compares_.front().first == cycle;
  if (s.compare_valid && !expected)
    log_.fail(cycle, 0, format("compare_valid with no decoder out_valid %d cycles earlier",
                               verify_model::kCompareLatency));
  if (expected) {
    size_t serial = compares_.front().second;
    compares_.pop_front();
    if (!s.compare_valid)
      log_.fail(cycle, 0, format("no compare_valid %d cycles after a decoder out_valid",
                                 verify_model::kCompareLatency));
    for (auto& w : windows_) {
      if (w.serial != serial || w.first_compare_seen) continue;
      w.first_compare_seen = true;
      unsigned lac = unsigned(cycle - w.start);
      if (lac != unsigned(verify_model::kLac + planted_latency_))
        log_.fail(cycle, 0, format("L_AC: first compare cycle %u cycles after the grant at %llu, "
                                   "expected %d", lac, (unsigned long long)w.start,
                                   verify_model::kLac + planted_latency_));
    }
  }

  // The tracker resolves each verdict a fixed number of cycles later
  if (s.resolve) {
    if (resolves_.empty()) {
      log_.fail(cycle, 0, "tracker resolve with no decoder verdict waiting");
    } else {
      const Pending& p = resolves_.front();
      if (cycle != p.verdict + kVerdictWait)
        log_.fail(cycle, p.job_id, format("tracker resolve %llu cycles after the decoder verdict, expected %d",
                                          (unsigned long long)(cycle - p.verdict), kVerdictWait));
      else if (p.code_known && s.resolve_code != p.code)
        log_.fail(cycle, p.job_id, format("tracker resolved code %02x, expected %02x", s.resolve_code, p.code));
      resolves_.pop_front();
    }
  }

  // Verdicts in grant order
  if (s.verdict_valid) {
    if (windows_.empty()) {
      log_.fail(cycle, 0, "decoder verdict with no job");
    } else {
      close(cycle, s);
      windows_.pop_front();
    }
  }

  // Grants: ready high, never two cycles in a row, front end free
  if (s.start_valid) {
    if (!s.ready) log_.fail(cycle, 0, "decoder grant while ready is low");
    if (started_last_) log_.fail(cycle, 0, "decoder grants in two cycles in a row");
    if (!windows_.empty() && !windows_.back().ended)
      log_.fail(cycle, 0, "decoder grant while a job occupies the front end");
    if (!windows_.empty() && windows_.back().ended && cycle == windows_.back().end + 2)
      grants_at_once_++;
    Window w;
    w.serial = serial_++;
    w.start = cycle;
    w.job_id = s.grant_job_id;
    w.attempt = grants_[s.grant_job_id]++;
    auto granted = scoreboard_.jobs().find(s.grant_job_id);
    if (!s.grant_traced || granted == scoreboard_.jobs().end())
      log_.fail(cycle, s.grant_job_id, "decoder grant with no traced job, so its format is unknown");
    else
      w.zlib = is_zlib(granted->second);
    w.length = s.start_length;
    w.stream_bytes = s.start_stream_bytes;
    windows_.push_back(w);
  }
  started_last_ = s.start_valid;
  if (!s.ready) busy_cycles_++;

  // The front end is free again in the cycle after the end cycle
  if (!windows_.empty() && !windows_.back().ended && cycle > windows_.back().start && s.ready) {
    windows_.back().ended = true;
    windows_.back().end = cycle - 1;
  }

  // Output bytes and out_last belong to the oldest job without its out_last
  if (!s.out_valid && !s.out_last) return;
  Window* target = nullptr;
  for (auto& w : windows_)
    if (!w.last_seen) {
      target = &w;
      break;
    }
  if (!target) {
    log_.fail(cycle, 0, s.out_valid ? "decoder out_valid with no job" : "decoder out_last with no job");
    return;
  }
  Window& w = *target;
  if (s.out_valid) {
    if (!w.first_seen) {
      w.first_seen = true;
      w.first_out = cycle;
    } else {
      for (uint64_t c = w.last_out + 1; c < cycle; c++) w.per_cycle.push_back(0);
    }
    w.last_out = cycle;
    compares_.push_back({cycle + verify_model::kCompareLatency, w.serial});

    int count = popcount8(s.out_enable);
    uint8_t mask = 0;
    for (int i = 0; i < count; i++) mask |= uint8_t(1u << ((w.next_position + i) % 8));
    if (s.out_position != (w.next_position & 0xFFF) || mask != s.out_enable)
      log_.fail(cycle, 0,
                format("decoder out_position %u enables %02x, expected position %u with "
                       "%d contiguous lanes", s.out_position, s.out_enable, w.next_position,
                       count));
    for (int i = 0; i < count; i++)
      w.output.push_back(uint8_t(s.out_data >> (8 * ((w.next_position + i) % 8))));
    w.next_position += count;
    w.per_cycle.push_back(uint8_t(count));
  }
  if (s.out_last) {
    w.last_seen = true;
    w.out_last = cycle;
    if (!w.ended)
      log_.fail(cycle, 0, format("decoder out_last while the job granted at %llu occupies the "
                                 "front end", (unsigned long long)w.start));
    else if (cycle != w.end + kCopyToOutput)
      log_.fail(cycle, 0, format("decoder out_last %llu cycles after the end cycle, expected %u",
                                 (unsigned long long)(cycle - w.end), kCopyToOutput));
  }
}

const Job* DecoderChecker::identify(const Window& w) const {
  const Job* best = nullptr;
  unsigned best_count = ~0u;
  for (auto& [id, job] : scoreboard_.jobs()) {
    if (job.stream.expanded || job.source.size() != w.length || is_zlib(job) != w.zlib) continue;
    if (job.stream.bytes.size() != w.stream_bytes || job.source != w.output) continue;
    auto count = decodes_.find(id);
    unsigned n = count == decodes_.end() ? 0 : count->second;
    if (n < best_count) {
      best = &job;
      best_count = n;
    }
  }
  return best;
}

void DecoderChecker::close(uint64_t cycle, const DecoderSample& s) {
  // The zlib verdict waits for the Adler-32 of the last word: 11 cycles after
  // out_last, whatever the code
  const Window& w = windows_.front();
  unsigned latency = w.zlib ? 11u : unsigned(verify_model::kCompareLatency);
  zlib_verdicts_ += w.zlib;
  if (!w.last_seen)
    log_.fail(cycle, 0, format("decoder verdict with no out_last for the job granted at %llu",
                               (unsigned long long)w.start));
  else if (cycle != w.out_last + latency)
    log_.fail(cycle, 0, format("decoder verdict %llu cycles after out_last, expected %u for a %s job",
                               (unsigned long long)(cycle - w.out_last), latency,
                               w.zlib ? "zlib" : "raw"));

  check_attempt(cycle, w, s);

  if (s.verdict_code != 0) {
    faulted_decodes_++;
    if (!faults_allowed_)
      log_.fail(cycle, 0, format("decoder code %02x for the job granted at %llu (length %u)",
                                 s.verdict_code, (unsigned long long)w.start, w.length));
    return;
  }
  if (!w.first_seen) {
    log_.fail(cycle, 0, format("decoder accepted the job granted at %llu with no output",
                               (unsigned long long)w.start));
    return;
  }

  const Job* job = identify(w);
  if (!job && faults_allowed_) {
    faulted_decodes_++;
    return;
  }
  if (!job) {
    log_.fail(cycle, 0,
              format("decoder output of the job granted at %llu (length %u, stream %u bytes, "
                     "%zu bytes out) matches no job sent", (unsigned long long)w.start,
                     w.length, w.stream_bytes, w.output.size()));
    return;
  }
  decodes_[job->id]++;
  decoded_jobs_++;

  unsigned cycles = unsigned(w.last_out - w.first_out + 1);
  decode_cycles_ += cycles;
  decoded_bytes_ += w.output.size();
  if (w.ended) occupied_cycles_ += w.end + 2 - w.start;
  if (job->ends_long_match && windows_.size() > 1 && w.ended && windows_[1].start == w.end + 2)
    grants_after_long_match_++;
  const verify_model::Decode& model = job->decode;

  if (cycles != model.decode_cycles)
    log_.fail(cycle, job->id, format("decode cycles %u, model %u", cycles, model.decode_cycles));
  for (size_t i = 0; i < std::min(w.per_cycle.size(), model.bytes_per_cycle.size()); i++) {
    if (w.per_cycle[i] != model.bytes_per_cycle[i]) {
      log_.fail(w.first_out + i, job->id,
                format("decode cycle %zu copied %u bytes, model %u", i, w.per_cycle[i],
                       model.bytes_per_cycle[i]));
      break;
    }
  }
  if (w.ended && w.end - w.start != model.end_cycle)
    log_.fail(cycle, job->id, format("decoder end cycle %llu cycles after the grant, model %u",
                                     (unsigned long long)(w.end - w.start), model.end_cycle));
  if (cycle - w.start != model.verdict_cycle)
    log_.fail(cycle, job->id, format("decoder verdict %llu cycles after the grant, model %u",
                                     (unsigned long long)(cycle - w.start), model.verdict_cycle));
  if (s.verdict_cycles != (cycles & 0x1FFF))
    log_.fail(cycle, job->id, format("verdict_cycles %u, counted %u", s.verdict_cycles, cycles));
}

// Directed attempts: the decoder's code and verdict cycle against the model's
// decode of the stream the attempt hands it, and the code the tracker must
// resolve it to
void DecoderChecker::check_attempt(uint64_t cycle, const Window& w, const DecoderSample& s) {
  Pending pending;
  pending.verdict = cycle;
  pending.job_id = w.job_id;
  auto found = scoreboard_.jobs().find(w.job_id);
  if (found != scoreboard_.jobs().end() && found->second.check_attempts) {
    const Job& job = found->second;
    if (w.attempt > 1) {
      log_.fail(cycle, job.id, format("decoder grant %u of a job with two attempts", w.attempt + 1));
    } else {
      const verify_model::Decode& model = job.attempt_decode[w.attempt];
      const char* attempt = w.attempt ? "retry" : "first attempt";
      if (s.verdict_code != model.code)
        log_.fail(cycle, job.id, format("%s: decoder code %02x, model %02x", attempt, s.verdict_code, model.code));
      if (cycle - w.start != model.verdict_cycle)
        log_.fail(cycle, job.id, format("%s: decoder verdict %llu cycles after the grant, model %u", attempt,
                                        (unsigned long long)(cycle - w.start), model.verdict_cycle));
      pending.code_known = true;
      pending.code = job.attempt_code[w.attempt];
      attempts_checked_++;
    }
  }
  resolves_.push_back(pending);
}

void DecoderChecker::finish(uint64_t cycle) {
  for (auto& w : windows_)
    log_.fail(cycle, 0, format("decoder job granted at %llu never finished",
                               (unsigned long long)w.start));
  if (!compares_.empty())
    log_.fail(cycle, 0, format("%zu compare results still due at the end", compares_.size()));
  if (!resolves_.empty())
    log_.fail(cycle, resolves_.front().job_id, format("%zu decoder verdicts never resolved", resolves_.size()));
  // A job whose two attempts both fail in the decoder by design is never
  // decoded without error
  for (auto& [id, job] : scoreboard_.jobs()) {
    const verify_model::Outcome& o = job.outcome;
    if (job.stream.expanded) continue;
    if (is_stored_type(o.type) && (o.flags & 4) && o.first_code != verify_model::kCodeMismatch) continue;
    auto count = decodes_.find(id);
    if (count == decodes_.end() || count->second == 0)
      log_.fail(cycle, id, "job never decoded without error");
  }
}

}  // namespace core_tb
