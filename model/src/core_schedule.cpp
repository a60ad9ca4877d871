// ============================================================================
// core_schedule.cpp
// Cycle-level scheduling model of the verify core
// ============================================================================

#include "core_schedule.h"

#include <algorithm>
#include <deque>
#include <limits>
#include <stdexcept>

#include "verify_model.h"

namespace verify_model {

namespace {

constexpr uint64_t kNever = std::numeric_limits<uint64_t>::max();

struct EngineState {
  int running = -1;
  unsigned taken = 0;
  int queued = -1;
  uint64_t loaded_at = kNever;
  int halves = 0;
  bool started_once = false;
};

struct JobState {
  int engine = -1;
  int entry = -1;
  uint64_t start = 0;
  uint64_t done = 0;
};

struct InFlight {
  int entry;
  uint64_t start;      // start_valid
  uint64_t verdict;
};

struct Event {
  uint64_t cycle;
  int job;
  bool verdict;  // decoder verdict, otherwise engine done
};

unsigned record_words(const ScheduleJob& job, const ScheduleConfig& config) {
  unsigned stored = job.length + (job.zlib ? unsigned(kZlibStoredExtra) : 5u);
  unsigned payload = job.expanded ? stored : job.stream_bytes;
  return (config.record_header + payload + 7) / 8;
}

// Stream words written by an engine up to and including byte k of its job
unsigned words_written(const ScheduleJob& job, unsigned k) {
  unsigned words = (job.stream_bytes + 7) / 8;
  return unsigned(uint64_t(k + 1) * words / job.length);
}

}  // namespace

ScheduleResult run_schedule(const std::vector<ScheduleJob>& jobs, const ScheduleConfig& config) {
  ScheduleResult result;
  std::vector<EngineState> engines(kEngines);
  std::vector<JobState> state(jobs.size());
  std::vector<bool> entry_used(kEntries, false);
  std::deque<Event> events;
  std::deque<int> ready;
  std::deque<std::pair<int, uint64_t>> results;

  size_t next_job = 0;
  uint64_t port_free = 0;
  std::deque<InFlight> decoding;
  uint64_t decoder_ready = 0;     // first cycle of ready after the last start
  uint64_t busy_start = kNever;
  uint64_t busy_end = 0;
  int sending = -1;
  unsigned send_left = 0;
  unsigned trailer_wait = 0;
  int releasing = -1;
  uint64_t release_cycle = 0;
  size_t finished = 0;
  uint64_t started_engines = 0;
  double entries_sum = 0;
  double halves_sum = 0;
  result.window_start = kNever;
  result.window_end = kNever;
  result.start_cycles.assign(jobs.size(), 0);
  result.verdict_cycles.assign(jobs.size(), 0);
  result.done_cycles.assign(jobs.size(), 0);
  result.record_cycles.assign(jobs.size(), 0);
  result.release_cycles.assign(jobs.size(), 0);

  for (uint64_t t = 0; finished < jobs.size(); ++t) {
    if (t > 64 * (uint64_t(jobs.size()) + 16) * kJobBytesMax)
      throw std::runtime_error("schedule makes no progress");
    bool in_window = t >= result.window_start && t < result.window_end;

    // Stream words written by each engine in this cycle
    bool writes[kEngines] = {};
    for (int e = 0; e < kEngines; ++e) {
      const EngineState& es = engines[e];
      if (es.running < 0) continue;
      const ScheduleJob& job = jobs[size_t(es.running)];
      unsigned before = es.taken ? words_written(job, es.taken - 1) : 0;
      writes[e] = words_written(job, es.taken) > before;
    }

    // Result port. record_done is registered, so the entry and half are free
    // record_done cycles after the last word, and the next record is offered
    // in the cycle after that.
    auto release = [&]() {
      const JobState& js = state[size_t(releasing)];
      entry_used[size_t(js.entry)] = false;
      --engines[size_t(js.engine)].halves;
      result.latency_max = std::max(result.latency_max, t - js.start);
      result.release_cycles[size_t(releasing)] = t;
      ++finished;
      releasing = -1;
    };
    if (releasing >= 0) {
      if (t >= release_cycle) release();
    } else if (sending < 0 && !results.empty() && results.front().second <= t) {
      sending = results.front().first;
      send_left = record_words(jobs[size_t(sending)], config);
      results.pop_front();

      // The final word of a zlib stored record waits for the trailer, which
      // comes ADLER_WORD_LATENCY cycles after the last staging word at most.
      // The bound is taken, since reader 1 is not modelled word by word.
      const ScheduleJob& head = jobs[size_t(sending)];
      trailer_wait = head.zlib && head.expanded ? unsigned(kAdlerWordLatency) : 0;
    }
    if (sending >= 0) {
      const JobState& js = state[size_t(sending)];
      bool blocked;
      if (jobs[size_t(sending)].expanded) {
        blocked = false;
        for (const InFlight& f : decoding)
          blocked |= t >= f.start && t <= f.verdict && f.entry % 4 == js.entry % 4;
      } else
        blocked = writes[js.engine];
      if (send_left == 1 && trailer_wait) {
        --trailer_wait;
        blocked = true;
      }
      if (blocked) {
        if (in_window) ++result.result_blocked;
      } else {
        if (in_window) ++result.result_words;
        ++result.result_words_all;
        if (result.record_cycles[size_t(sending)] == 0) result.record_cycles[size_t(sending)] = t;
        if (--send_left == 0) {
          releasing = sending;
          release_cycle = t + config.record_done;
          sending = -1;
          if (release_cycle == t) release();
        }
      }
    }

    // Done events and verdicts
    std::sort(events.begin(), events.end(), [](const Event& a, const Event& b) {
      return a.cycle != b.cycle ? a.cycle < b.cycle : a.job < b.job;
    });
    while (!events.empty() && events.front().cycle == t) {
      Event ev = events.front();
      events.pop_front();
      if (!ev.verdict) result.done_cycles[size_t(ev.job)] = t;
      if (ev.verdict || jobs[size_t(ev.job)].expanded) {
        results.push_back({ev.job, t + 1 + config.record_offer});
      } else {
        state[size_t(ev.job)].done = t;
        ready.push_back(ev.job);
      }
    }
    result.ready_max = std::max(result.ready_max, unsigned(ready.size()));

    // Arbiter, oldest done event first. The grant is registered, so
    // start_valid comes in the next cycle. Ready rises in the cycle after the
    // job's end cycle, and the next ready cycle is set at the decision, which
    // also keeps a decision out of the start_valid cycle.
    while (!decoding.empty() && decoding.front().verdict < t) decoding.pop_front();
    if (t >= decoder_ready && !ready.empty()) {
      int job = ready.front();
      ready.pop_front();
      const ScheduleJob& sj = jobs[size_t(job)];
      if (sj.end_cycle < unsigned(kF))
        throw std::invalid_argument("decoded job without its decoder end cycle");
      uint64_t start = t + 1;
      uint64_t verdict = start + sj.end_cycle + kCopyToOutput +
                         (sj.zlib ? kZlibVerdictLatency : kCompareLatency);
      decoding.push_back({state[size_t(job)].entry, start, verdict});
      decoder_ready = start + sj.end_cycle + 1;
      busy_start = start;
      busy_end = start + sj.end_cycle + 2;
      result.start_cycles[size_t(job)] = start;
      result.verdict_cycles[size_t(job)] = verdict;
      events.push_back({verdict, job, true});
      result.grant_wait_max = std::max(result.grant_wait_max, t - state[size_t(job)].done);
    }
    if (in_window && t >= busy_start && t < busy_end) ++result.decoder_busy;

    // Engine starts, the oldest loaded job takes an entry first
    std::vector<int> waiting;
    for (int e = 0; e < kEngines; ++e)
      if (engines[e].running < 0 && engines[e].queued >= 0 && engines[e].loaded_at < t)
        waiting.push_back(e);
    std::sort(waiting.begin(), waiting.end(), [&](int a, int b) {
      return engines[a].loaded_at != engines[b].loaded_at ? engines[a].loaded_at < engines[b].loaded_at
                                                          : a < b;
    });
    for (int e : waiting) {
      EngineState& es = engines[e];
      int entry = -1;
      for (int i = 0; i < kEntries && entry < 0; ++i)
        if (!entry_used[i]) entry = i;
      bool half = es.halves < 2;
      if (entry < 0 || !half) {
        ++result.stalls;
        if (in_window) {
          ++result.window_stalls;
          if (entry < 0) ++result.window_stall_entry;
          if (!half) ++result.window_stall_half;
        }
        continue;
      }
      entry_used[size_t(entry)] = true;
      ++es.halves;
      es.running = es.queued;
      es.taken = 0;
      es.queued = -1;
      es.loaded_at = kNever;
      state[size_t(es.running)] = {e, entry, t, 0};
      if (!es.started_once) {
        es.started_once = true;
        if (++started_engines == kEngines) {
          result.window_start = t;
          in_window = t < result.window_end;
        }
      }
    }

    // Engines take one byte
    for (int e = 0; e < kEngines; ++e) {
      EngineState& es = engines[e];
      if (es.running < 0) {
        if (in_window && es.queued < 0) ++result.window_idle;
        continue;
      }
      ++result.source_bytes;
      if (in_window) ++result.window_bytes;
      if (++es.taken == jobs[size_t(es.running)].length) {
        events.push_back({t + config.engine_flush, es.running, false});
        es.running = -1;
      }
    }

    // Dispatcher, one job at a time into an engine with no job waiting
    if (t >= port_free && next_job < jobs.size()) {
      int pick = -1;
      unsigned best = ~0u;
      for (int e = 0; e < kEngines; ++e) {
        const EngineState& es = engines[e];
        if (es.queued >= 0) continue;
        unsigned left = es.running < 0 ? 0 : jobs[size_t(es.running)].length - es.taken;
        if (left < best) {
          best = left;
          pick = e;
        }
      }
      if (pick >= 0) {
        unsigned beats = (jobs[next_job].length + config.job_port_bytes - 1) / config.job_port_bytes;
        engines[size_t(pick)].queued = int(next_job);
        engines[size_t(pick)].loaded_at = t + beats;
        port_free = t + beats + 1;
        if (++next_job == jobs.size()) result.window_end = t + beats;
      }
    }

    // Occupancy
    if (in_window) {
      unsigned used = unsigned(std::count(entry_used.begin(), entry_used.end(), true));
      entries_sum += used;
      result.entries_max = std::max(result.entries_max, used);
      for (const EngineState& es : engines) {
        halves_sum += es.halves;
        result.halves_max = std::max(result.halves_max, unsigned(es.halves));
      }
    }
    result.cycles = t + 1;
  }

  uint64_t window = result.window_end > result.window_start ? result.window_end - result.window_start : 0;
  if (window) {
    entries_sum /= double(window);
    halves_sum /= double(window) * kEngines;
  }
  result.entries_mean = entries_sum;
  result.halves_mean = halves_sum;
  return result;
}

}  // namespace verify_model
