// ============================================================================
// main.cpp
// talavera-host, the lab host program
// ============================================================================

#include <signal.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <condition_variable>
#include <cstring>
#include <deque>
#include <fstream>
#include <iterator>
#include <map>
#include <mutex>
#include <set>
#include <string>
#include <thread>
#include <vector>

#include "frame.h"
#include "link.h"
#include "records.h"
#include "session.h"
#include "trace_text.h"
#include "transport.h"

using namespace talavera_host;

namespace {

const char kUsage[] = R"(usage: talavera-host COMMAND [options]

Commands:
  status                 identification, status, counters, SYS_RUN and TRACE_WRITE
  run                    send jobs at line rate and check every record
  drain                  take and acknowledge every result byte the board holds
  fault NAME|clear       arm one fault of the core, or clear every armed fault
  trace FILE             read the trace region into FILE
  decode FILE            print the records of a trace file
  replay LOG TRACE       run the replay program on a run log and a trace file
  capacity               make, send and check the jobs of a run with no board, against the line rate
  bridge                 forward frames between a testbench (--sim) and an interface
                         (--interface), simulating in steps of --step US

Transport (one of):
  --interface IF         raw packet socket on network interface IF (needs CAP_NET_RAW)
  --sim PATH             chip testbench listening on socket PATH (+host_socket=PATH)

Link options:
  --board-mac MAC        board address (default 02:54:56:00:00:01)
  --job-timeout US       job resend timeout in microseconds (default 1000)
  --register-timeout US  register and trace request timeout in microseconds (default 1000)
  --attempts N           frames sent for one request before it fails (default 8)
  --ack-delay US         time an ACK waits for a job chunk to carry the offset (default 40)
  --connect-wait S       seconds to wait for the testbench socket (default 60)
  --verbose              print every frame received

run and capacity options:
  --jobs FILE...         one job per file, 1 to 4096 bytes each (ends at the next option)
  --class NAME           corpus class: text, repetitive, random or mix
  --count N              corpus jobs (default 24)
  --seed N               corpus seed (default 7)
  --length N|MIN-MAX     corpus job length, or a seeded draw in the range (default 4096)
  --format F             raw, zlib or mixed (default raw)
  --first-id N           identifier of the first job (default 0x100)
  --no-restart           no RUN_RESTART at the start
  --fault NAME@N         arm fault NAME after N jobs, with its outcome checked on one job
  --core-reset@N         core reset alone after N jobs (also --core-reset N)
  --reset-rounds N       register round trips the core reset is held (default 2)
  --log FILE             run log (default talavera-run.log)
  --trace FILE           read the trace into FILE after the run
  --wait US              longest wait for a credit or a record, in microseconds (default 20000)
  --threads N            threads that model the jobs ahead of the link (default: one fewer than the cores)
  --expect-link-events N fail unless N LINK_EVENT frames arrive after the first job
  --allow-absent         report registers and frames the image lacks without failing

trace options:
  --register-window      read through TRACE_ADDRESS and TRACE_DATA, one word a round trip
  --cross-check          read the words again through the register window and compare
  --decode               print the records after reading them

replay options:
  --program PATH         replay program (default replay)

bridge options:
  --step US              simulated time of one step when no frame is waiting (default 2)

Faults: COMPARE_PARITY RETRY_PARITY STORED_PARITY EVEN_CORRUPTION STREAM_FLIP MISMATCH ADLER
Every command ends with a verdict line and exits 0 only when every check passed.
)";

// ----------------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------------

// Every core but one, which the link and the record checks keep busy
unsigned DefaultThreads() {
  const unsigned cores = std::thread::hardware_concurrency();
  return cores > 2 ? cores - 1 : 1;
}

struct Options {
  std::string command;
  std::vector<std::string> arguments;

  std::string interface;
  std::string sim_path;
  MacAddress board_address = kBoardResetAddress;
  double job_timeout_us = 1000;
  double register_timeout_us = 1000;
  unsigned attempts = 8;
  double ack_delay_us = 40;
  double connect_wait = 60;
  bool verbose = false;

  std::vector<std::string> job_files;
  std::string corpus_class;
  unsigned count = 24;
  uint64_t seed = 7;
  unsigned length_low = 4096;
  unsigned length_high = 4096;
  std::string format = "raw";
  uint32_t first_id = 0x100;
  bool no_restart = false;
  std::vector<std::pair<std::string, unsigned>> faults;
  std::vector<unsigned> core_resets;
  unsigned reset_rounds = 2;
  std::string log_path = "talavera-run.log";
  std::string trace_path;
  double wait_us = 20000;
  unsigned threads = DefaultThreads();
  unsigned expect_link_events = 0;
  bool allow_absent = false;

  bool register_window = false;
  bool cross_check = false;
  bool decode = false;
  std::string replay_program = "replay";
  double step_us = 2;
};

class UsageError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

uint64_t ParseNumber(const std::string& text, const char* what) {
  char* end = nullptr;
  errno = 0;
  const unsigned long long value = strtoull(text.c_str(), &end, 0);
  if (text.empty() || *end != '\0' || errno != 0 || text[0] == '-')
    throw UsageError(std::string(what) + ": '" + text + "' is not a number");
  return value;
}

double ParseReal(const std::string& text, const char* what) {
  char* end = nullptr;
  const double value = strtod(text.c_str(), &end);
  if (text.empty() || *end != '\0' || !(value > 0))
    throw UsageError(std::string(what) + ": '" + text + "' is not a positive number");
  return value;
}

MacAddress ParseMac(const std::string& text) {
  MacAddress address{};
  unsigned parts[6];
  char extra;
  if (sscanf(text.c_str(), "%x:%x:%x:%x:%x:%x%c", &parts[0], &parts[1], &parts[2], &parts[3], &parts[4],
             &parts[5], &extra) != 6)
    throw UsageError("--board-mac: '" + text + "' is not an address like 02:54:56:00:00:01");
  for (int i = 0; i < 6; ++i) {
    if (parts[i] > 0xFF) throw UsageError("--board-mac: '" + text + "' has a part above ff");
    address[size_t(i)] = uint8_t(parts[i]);
  }
  return address;
}

Options ParseOptions(int argc, char** argv) {
  Options options;
  std::vector<std::string> words(argv + 1, argv + argc);
  size_t i = 0;
  auto value = [&](const std::string& name, std::string* inline_value) -> std::string {
    if (!inline_value->empty()) return *inline_value;
    if (i + 1 >= words.size()) throw UsageError(name + " needs a value");
    return words[++i];
  };

  for (; i < words.size(); ++i) {
    std::string word = words[i];
    std::string inline_value;
    if (word.rfind("--", 0) == 0 && word.find('=') != std::string::npos) {
      inline_value = word.substr(word.find('=') + 1);
      word = word.substr(0, word.find('='));
    }
    if (word == "--help" || word == "-h") {
      fputs(kUsage, stdout);
      exit(0);
    } else if (word == "--interface") {
      options.interface = value(word, &inline_value);
    } else if (word == "--sim") {
      options.sim_path = value(word, &inline_value);
    } else if (word == "--board-mac") {
      options.board_address = ParseMac(value(word, &inline_value));
    } else if (word == "--job-timeout") {
      options.job_timeout_us = ParseReal(value(word, &inline_value), "--job-timeout");
    } else if (word == "--register-timeout") {
      options.register_timeout_us = ParseReal(value(word, &inline_value), "--register-timeout");
    } else if (word == "--attempts") {
      options.attempts = unsigned(ParseNumber(value(word, &inline_value), "--attempts"));
      if (options.attempts == 0) throw UsageError("--attempts must be at least 1");
    } else if (word == "--ack-delay") {
      const std::string text = value(word, &inline_value);
      options.ack_delay_us = text == "0" ? 0 : ParseReal(text, "--ack-delay");
    } else if (word == "--connect-wait") {
      options.connect_wait = ParseReal(value(word, &inline_value), "--connect-wait");
    } else if (word == "--verbose") {
      options.verbose = true;
    } else if (word == "--jobs") {
      if (!inline_value.empty()) options.job_files.push_back(inline_value);
      while (i + 1 < words.size() && words[i + 1].rfind("--", 0) != 0) options.job_files.push_back(words[++i]);
      if (options.job_files.empty()) throw UsageError("--jobs needs at least one file");
    } else if (word == "--class") {
      options.corpus_class = value(word, &inline_value);
    } else if (word == "--count") {
      options.count = unsigned(ParseNumber(value(word, &inline_value), "--count"));
    } else if (word == "--seed") {
      options.seed = ParseNumber(value(word, &inline_value), "--seed");
    } else if (word == "--length") {
      const std::string text = value(word, &inline_value);
      const size_t dash = text.find('-');
      options.length_low = unsigned(ParseNumber(text.substr(0, dash), "--length"));
      options.length_high = dash == std::string::npos ? options.length_low
                                                       : unsigned(ParseNumber(text.substr(dash + 1), "--length"));
      if (options.length_low == 0 || options.length_high > kJobBytesMax || options.length_low > options.length_high)
        throw UsageError("--length: jobs are 1 to 4096 bytes, given " + text);
    } else if (word == "--format") {
      options.format = value(word, &inline_value);
      if (options.format != "raw" && options.format != "zlib" && options.format != "mixed")
        throw UsageError("--format: raw, zlib or mixed, not " + options.format);
    } else if (word == "--first-id") {
      options.first_id = uint32_t(ParseNumber(value(word, &inline_value), "--first-id"));
    } else if (word == "--no-restart") {
      options.no_restart = true;
    } else if (word == "--fault") {
      const std::string text = value(word, &inline_value);
      const size_t at = text.find('@');
      if (at == std::string::npos) throw UsageError("--fault: NAME@N, not " + text);
      options.faults.emplace_back(text.substr(0, at), unsigned(ParseNumber(text.substr(at + 1), "--fault")));
    } else if (word.rfind("--core-reset@", 0) == 0) {
      options.core_resets.push_back(unsigned(ParseNumber(word.substr(13), "--core-reset")));
    } else if (word == "--core-reset") {
      options.core_resets.push_back(unsigned(ParseNumber(value(word, &inline_value), "--core-reset")));
    } else if (word == "--reset-rounds") {
      options.reset_rounds = unsigned(ParseNumber(value(word, &inline_value), "--reset-rounds"));
      if (options.reset_rounds == 0) throw UsageError("--reset-rounds must be at least 1");
    } else if (word == "--log") {
      options.log_path = value(word, &inline_value);
    } else if (word == "--trace") {
      options.trace_path = value(word, &inline_value);
    } else if (word == "--wait") {
      options.wait_us = ParseReal(value(word, &inline_value), "--wait");
    } else if (word == "--threads") {
      options.threads = unsigned(ParseNumber(value(word, &inline_value), "--threads"));
      if (options.threads == 0) throw UsageError("--threads must be at least 1");
    } else if (word == "--expect-link-events") {
      options.expect_link_events = unsigned(ParseNumber(value(word, &inline_value), "--expect-link-events"));
    } else if (word == "--allow-absent") {
      options.allow_absent = true;
    } else if (word == "--register-window") {
      options.register_window = true;
    } else if (word == "--cross-check") {
      options.cross_check = true;
    } else if (word == "--decode") {
      options.decode = true;
    } else if (word == "--step") {
      options.step_us = ParseReal(value(word, &inline_value), "--step");
    } else if (word == "--program") {
      options.replay_program = value(word, &inline_value);
    } else if (word.rfind("-", 0) == 0) {
      throw UsageError("unknown option " + word + " (see --help)");
    } else if (options.command.empty()) {
      options.command = word;
    } else {
      options.arguments.push_back(word);
    }
  }
  if (options.command.empty()) throw UsageError("no command given (see --help)");
  return options;
}

// ----------------------------------------------------------------------------
// Common steps
// ----------------------------------------------------------------------------

std::string Hex(uint64_t value, int digits) {
  char text[32];
  snprintf(text, sizeof(text), "%0*" PRIx64, digits, value);
  return text;
}

std::string HexBytes(const uint8_t* data, size_t size) {
  static const char kDigits[] = "0123456789abcdef";
  std::string text(size * 2, '0');
  for (size_t i = 0; i < size; ++i) {
    text[2 * i] = kDigits[data[i] >> 4];
    text[2 * i + 1] = kDigits[data[i] & 0xF];
  }
  return text;
}

uint32_t LittleEndian32(const uint8_t* data) {
  return uint32_t(data[0]) | uint32_t(data[1]) << 8 | uint32_t(data[2]) << 16 | uint32_t(data[3]) << 24;
}

Time Microseconds(double value) { return Time(value * double(kPicosecondsPerMicrosecond)); }

std::unique_ptr<Session> OpenSession(const Options& options) {
  if (options.interface.empty() == options.sim_path.empty())
    throw UsageError("give exactly one transport, --interface IF or --sim PATH");
  std::unique_ptr<Transport> transport = options.sim_path.empty()
                                             ? OpenRawTransport(options.interface)
                                             : OpenSimTransport(options.sim_path, options.connect_wait);
  LinkConfig config;
  config.host_address = transport->HostAddress();
  config.board_address = options.board_address;
  config.job_timeout = Microseconds(options.job_timeout_us);
  config.register_timeout = Microseconds(options.register_timeout_us);
  config.ack_delay = Microseconds(options.ack_delay_us);
  // A stored response from an earlier program must not answer the first request
  config.first_register_sequence = uint16_t(getpid() * 7919u + uint32_t(transport->Now() >> 20));
  if (!options.sim_path.empty()) config.first_register_sequence = 1;
  printf("transport  %s\n", transport->Description().c_str());
  return std::make_unique<Session>(std::move(transport), config, options.attempts, options.verbose);
}

// Checks of one command and the features the image lacks
struct Verdict {
  int failures = 0;
  std::vector<std::string> absent;

  void Fail(const std::string& message) {
    failures++;
    printf("CHECK FAILED: %s\n", message.c_str());
  }
  void Absent(const std::string& what, const std::string& why) {
    absent.push_back(what);
    printf("ABSENT: %s (%s)\n", what.c_str(), why.c_str());
  }
  std::string AbsentText() const {
    if (absent.empty()) return "";
    std::string text = "; absent:";
    for (const std::string& what : absent) text += " " + what;
    return text;
  }
  // Exit status; absent features fail unless allowed
  int Finish(const char* command, const std::string& summary, bool allow_absent) {
    const bool passed = failures == 0 && (absent.empty() || allow_absent);
    printf("%s %s: %s%s%s\n", command, passed ? "PASSED" : "FAILED", summary.c_str(),
           failures ? (", " + std::to_string(failures) + " checks failed").c_str() : "", AbsentText().c_str());
    return passed ? 0 : 1;
  }
};

// A register the image may lack: BAD_ADDRESS or no answer marks it absent
bool ReadOptional(Session& session, uint16_t address, uint32_t* value, Verdict* verdict) {
  const Access access = session.Read(address);
  if (access.ok()) {
    *value = access.data;
    return true;
  }
  if (access.answered && access.status == RegisterStatus::kBadAddress)
    verdict->Absent(RegisterName(address), "answers BAD_ADDRESS");
  else
    verdict->Fail("read of " + RegisterName(address) + ": " + access.Describe());
  return false;
}

// RING_ACK as read, unless the link has already taken bytes past it, which
// it acknowledged and the board freed and never sends again
uint32_t ExpectedOffset(LinkHost& link, uint32_t ring_ack) {
  const uint32_t own = link.expected_offset();
  if (link.counters().result_bytes != 0 && uint32_t(own - ring_ack) < 0x80000000u) return own;
  return ring_ack;
}

struct Identity {
  uint32_t sys_id = 0;
  uint32_t core_id = 0;
  bool core_in_reset = false;
  bool build_known = false;
  uint64_t build_id = 0;
};

// The board keeps its sequence numbers, ring offsets and stored register
// response from earlier processes until the chip reset, so every command
// reads SYS_ID first and takes its link state as read, behind its own or not
Identity OpenBoard(Session& session, const Options& options, Verdict* verdict) {
  Identity identity;
  const Time limit = session.Now() + Microseconds(options.wait_us);
  Access access;
  do {
    access = session.Read(reg::kSysId);
  } while (!access.answered && session.Now() < limit);
  if (!access.ok()) throw TransportError("no answer from the board to SYS_ID: " + access.Describe());
  identity.sys_id = access.data;
  if (identity.sys_id != reg::kSysIdValue)
    verdict->Fail("SYS_ID is " + Hex(identity.sys_id, 8) + ", expected " + Hex(reg::kSysIdValue, 8));

  const uint32_t sequence = session.MustRead(reg::kJobSequence, "JOB_SEQUENCE");
  const uint32_t ring_ack = session.MustRead(reg::kRingAck, "RING_ACK");
  session.link().Restart(uint16_t(sequence), uint16_t(sequence >> 16), ExpectedOffset(session.link(), ring_ack));

  access = session.Read(reg::kCoreId);
  if (access.answered && access.status == RegisterStatus::kDomainReset) {
    identity.core_in_reset = true;
    printf("CORE_ID answers DOMAIN_RESET, the core is held in reset\n");
  } else if (!access.ok()) {
    verdict->Fail("read of CORE_ID: " + access.Describe());
  } else if (access.data != reg::kCoreIdValue) {
    verdict->Fail("CORE_ID is " + Hex(access.data, 8) + ", expected " + Hex(reg::kCoreIdValue, 8));
  }
  identity.core_id = access.data;

  uint32_t low = 0, high = 0;
  if (ReadOptional(session, reg::kBuildIdLow, &low, verdict) &&
      ReadOptional(session, reg::kBuildIdHigh, &high, verdict)) {
    identity.build_known = true;
    identity.build_id = uint64_t(high) << 32 | low;
  }
  return identity;
}

std::string DescribeSysStatus(uint32_t value) {
  std::string text;
  text += value & 1 ? " LINK" : " link-down";
  if (value & 2) text += " RX_CLOCK_LOST";
  if (value & 4) text += " CORE_IN_RESET";
  text += value & 8 ? " RX_RUNNING" : " rx-in-reset";
  return text;
}

// ----------------------------------------------------------------------------
// status
// ----------------------------------------------------------------------------

int CommandStatus(const Options& options) {
  auto session = OpenSession(options);
  Verdict verdict;
  const Identity identity = OpenBoard(*session, options, &verdict);
  printf("SYS_ID           %08x\n", identity.sys_id);
  if (identity.core_in_reset)
    printf("CORE_ID          DOMAIN_RESET, core held in reset\n");
  else
    printf("CORE_ID          %08x\n", identity.core_id);
  if (identity.build_known) printf("BUILD_ID         %016" PRIx64 "\n", identity.build_id);

  const uint32_t status = session->MustRead(reg::kSysStatus, "SYS_STATUS");
  printf("SYS_STATUS       %08x %s\n", status, DescribeSysStatus(status).c_str());
  const uint32_t control = session->MustRead(reg::kSysControl, "SYS_CONTROL");
  printf("SYS_CONTROL      %08x%s%s\n", control, control & reg::kCoreReset ? " CORE_RESET" : "",
         control & reg::kRunRestart ? " RUN_RESTART" : "");
  uint32_t run = 0;
  if (ReadOptional(*session, reg::kSysRun, &run, &verdict)) printf("SYS_RUN          %u\n", run & 0xFF);
  const uint32_t trace_write = session->MustRead(reg::kTraceWrite, "TRACE_WRITE");
  printf("TRACE_WRITE      %08x word %u%s\n", trace_write, trace_write & kTraceWordMask,
         trace_write & reg::kRegionFull ? " REGION_FULL" : "");
  const uint32_t sequence = session->MustRead(reg::kJobSequence, "JOB_SEQUENCE");
  printf("JOB_SEQUENCE     %08x last accepted %u, credit limit %u\n", sequence, sequence & 0xFFFF, sequence >> 16);

  const uint16_t counters[] = {reg::kRingWrite,        reg::kRingAck,       reg::kRingSend,
                               reg::kReplayTimeout,    reg::kDroppedFrames, reg::kDuplicateChunks,
                               reg::kDroppedChunks,    reg::kRxClockLosses, reg::kCoreStatus,
                               reg::kJobsIn,           reg::kRecordsOut,    reg::kRetries,
                               reg::kStored,           reg::kErrors,        reg::kEngineStalls,
                               reg::kDecoderBusy,      reg::kFaultArm};
  for (uint16_t address : counters) {
    const Access access = session->Read(address);
    const bool held = identity.core_in_reset && access.answered && access.status == RegisterStatus::kDomainReset;
    if (access.ok())
      printf("%-16s %08x %u\n", RegisterName(address).c_str(), access.data, access.data);
    else if (held)
      printf("%-16s DOMAIN_RESET\n", RegisterName(address).c_str());
    else
      verdict.Fail("read of " + RegisterName(address) + ": " + access.Describe());
  }
  const LinkCounters& link = session->link().counters();
  const std::string summary = "SYS_ID " + Hex(identity.sys_id, 8) + ", CORE_ID " + Hex(identity.core_id, 8) +
                              ", " + std::to_string(link.requests) + " requests, " +
                              std::to_string(link.request_resends) + " resent";
  session->Close();
  return verdict.Finish("STATUS", summary, options.allow_absent);
}

// ----------------------------------------------------------------------------
// Faults
// ----------------------------------------------------------------------------

enum class Needs { kDecoded, kExpanded, kZlibDecoded, kAny };

struct FaultSpec {
  const char* name;
  uint32_t bit;
  Needs needs;
};

const FaultSpec kFaults[] = {
    {"COMPARE_PARITY", 1u << 0, Needs::kDecoded},  {"RETRY_PARITY", 1u << 1, Needs::kDecoded},
    {"STORED_PARITY", 1u << 2, Needs::kExpanded},  {"EVEN_CORRUPTION", 1u << 3, Needs::kAny},
    {"STREAM_FLIP", 1u << 4, Needs::kDecoded},     {"MISMATCH", 1u << 5, Needs::kDecoded},
    {"ADLER", 1u << 6, Needs::kZlibDecoded},
};
constexpr uint32_t kMismatchBit = 1u << 5;

const FaultSpec* FindFault(const std::string& name) {
  for (const FaultSpec& fault : kFaults)
    if (name == fault.name) return &fault;
  return nullptr;
}

bool Suits(const FaultSpec& fault, const ModelJob& job) {
  switch (fault.needs) {
    case Needs::kDecoded: return !job.stream.expanded;
    case Needs::kExpanded: return job.stream.expanded;
    case Needs::kZlibDecoded: return !job.stream.expanded && job.format == verify_model::Format::Zlib;
    case Needs::kAny: return true;
  }
  return false;
}

// Decoder code of the job's stream with one bit flipped, 0 if it passes
uint8_t FlippedStreamCode(const ModelJob& job, uint32_t word, uint32_t bit) {
  Bytes stream = job.stream.bytes;
  const size_t byte = size_t(word) * 8 + bit / 8;
  if (byte >= stream.size()) return 0;
  stream[byte] ^= uint8_t(1u << (bit % 8));
  const verify_model::Decode decode =
      verify_model::decode(stream.data(), stream.size(), job.source.size(), job.format);
  return verify_model::failing_code(decode, job.source.data(), job.source.size());
}

// Registers to write and the record that Interfaces table 2.3 gives
struct FaultPlan {
  uint32_t arm = 0;
  uint32_t stream = 0;
  uint32_t engine = 0;
  verify_model::Outcome outcome;
};

bool PlanFault(const FaultSpec& fault, const ModelJob& job, FaultPlan* plan) {
  using namespace verify_model;
  const uint8_t retried = 0x01, expanded = 0x02;
  plan->arm = fault.bit;
  Outcome& outcome = plan->outcome;
  const std::string name = fault.name;
  if (name == "COMPARE_PARITY") {
    outcome.type = kRecordError;
    outcome.code = kCodeParity;
  } else if (name == "RETRY_PARITY") {
    // The retry feed exists only after a failed first attempt
    plan->arm |= kMismatchBit;
    outcome.type = kRecordError;
    outcome.code = kCodeParity;
    outcome.flags = retried;
    outcome.first_code = kCodeMismatch;
  } else if (name == "STORED_PARITY") {
    outcome.type = kRecordError;
    outcome.code = kCodeParity;
    outcome.flags = expanded;
  } else if (name == "EVEN_CORRUPTION") {
    outcome.type = kRecordError;
    outcome.code = kCodeCrc;
    outcome.flags = job.stream.expanded ? expanded : retried;
    outcome.first_code = job.stream.expanded ? 0 : kCodeMismatch;
  } else if (name == "STREAM_FLIP") {
    // The first bit from word 2 bit 13 on whose flip fails the stream
    uint8_t code = 0;
    const uint32_t bits = uint32_t(job.stream.bytes.size() * 8);
    for (uint32_t index = 2 * 64 + 13; index < bits + 2 * 64 + 13 && code == 0; ++index) {
      const uint32_t position = index % bits;
      code = FlippedStreamCode(job, position / 64, position % 64);
      if (code != 0 && position / 64 < 512) plan->stream = (position / 64) | (position % 64) << 16;
      else code = 0;
    }
    if (code == 0) return false;
    outcome.type = stream_record_type(job.format);
    outcome.flags = retried;
    outcome.first_code = code;
  } else if (name == "MISMATCH") {
    outcome.type = stream_record_type(job.format);
    outcome.flags = retried;
    outcome.first_code = kCodeMismatch;
  } else if (name == "ADLER") {
    // A lone job on an idle core starts on engine 0
    plan->engine = 0;
    outcome.type = stream_record_type(job.format);
    outcome.flags = retried;
    outcome.first_code = kCodeAdler;
  }
  return true;
}

int CommandFault(const Options& options) {
  if (options.arguments.size() != 1) throw UsageError("fault needs one NAME, or clear");
  const std::string name = options.arguments[0];
  const FaultSpec* fault = FindFault(name);
  if (!fault && name != "clear") throw UsageError("unknown fault " + name + " (see --help)");
  auto session = OpenSession(options);
  Verdict verdict;
  OpenBoard(*session, options, &verdict);
  const uint32_t value = fault ? fault->bit : reg::kFaultDisarm;
  session->MustWrite(reg::kFaultArm, value, "FAULT_ARM");
  const uint32_t armed = session->MustRead(reg::kFaultArm, "FAULT_ARM");
  if (fault && !(armed & fault->bit)) verdict.Fail(name + " does not read armed, FAULT_ARM " + Hex(armed, 8));
  if (!fault && armed != 0) verdict.Fail("FAULT_ARM reads " + Hex(armed, 8) + " after clear");
  session->Close();
  return verdict.Finish("FAULT", name + ", FAULT_ARM " + Hex(armed, 8), options.allow_absent);
}

// ----------------------------------------------------------------------------
// Trace
// ----------------------------------------------------------------------------

// The trace writer holds up to 15 records for its age limit of 4096 clk_sys
// cycles (32.8 us), so TRACE_WRITE is read only this long after the last
// record and the last core register access
constexpr double kTraceQuietUs = 100;

// Words 0 to TRACE_WRITE of the region, as raw bytes, read once the core has
// been quiet since the given time
bool ReadTrace(Session& session, const Options& options, Time quiet_since, Bytes* trace, uint32_t* trace_write_read,
               Verdict* verdict) {
  session.WaitUntil(std::max(quiet_since, session.last_core_access()) + Microseconds(kTraceQuietUs));
  const Time quiet = std::max(quiet_since, session.last_core_access());
  const uint32_t trace_write = session.MustRead(reg::kTraceWrite, "TRACE_WRITE");
  const uint32_t end = trace_write & kTraceWordMask;
  *trace_write_read = trace_write;
  printf("trace: TRACE_WRITE %08x, %u words%s, read %.1f us after the last record and core register access\n",
         trace_write, end, trace_write & reg::kRegionFull ? ", REGION_FULL" : "",
         double(session.Now() - quiet) / double(kPicosecondsPerMicrosecond));
  trace->clear();
  const Time start = session.Now();
  unsigned round_trips = 0;

  auto read_window = [&](Bytes* words) {
    session.MustWrite(reg::kTraceAddress, 0, "TRACE_ADDRESS");
    for (uint32_t word = 0; word < end; ++word) {
      const uint32_t value = session.MustRead(reg::kTraceData, "TRACE_DATA");
      for (int i = 0; i < 4; ++i) words->push_back(uint8_t(value >> (8 * i)));
      round_trips++;
    }
  };

  if (options.register_window) {
    read_window(trace);
  } else {
    for (uint32_t word = 0; word < end; word += kTraceReadWordsMax) {
      const unsigned words = std::min<uint32_t>(kTraceReadWordsMax, end - word);
      Bytes bytes;
      const Access access = session.ReadTrace(word, words, &bytes);
      round_trips++;
      if (!access.answered) {
        verdict->Absent("TRACE_READ", "no TRACE_DATA after " + std::to_string(access.attempts) +
                                          " requests; --register-window reads the trace word by word");
        return false;
      }
      if (bytes.size() != size_t(words) * 4) {
        verdict->Fail("TRACE_DATA for word " + std::to_string(word) + " carries " + std::to_string(bytes.size()) +
                      " bytes, " + std::to_string(words * 4) + " asked");
        return false;
      }
      trace->insert(trace->end(), bytes.begin(), bytes.end());
    }
  }
  const double seconds = double(session.Now() - start) / 1e12;
  printf("trace: %u words in %u round trips, %.3f ms, %.2f MB/s\n", end, round_trips, seconds * 1e3,
         seconds > 0 ? trace->size() / seconds / 1e6 : 0.0);

  // The burst read against the register window, word by word
  if (options.cross_check && !options.register_window) {
    Bytes window;
    read_window(&window);
    for (size_t at = 0; at < trace->size(); at += 4)
      if (!std::equal(trace->begin() + long(at), trace->begin() + long(at + 4), window.begin() + long(at))) {
        verdict->Fail("trace word " + std::to_string(at / 4) + " is " + HexBytes(trace->data() + at, 4) +
                      " in TRACE_DATA, " + HexBytes(window.data() + at, 4) + " through the register window");
        return false;
      }
    printf("trace: %u words equal through the register window\n", end);
  }

  // Nothing reaches the core during the read, so a TRACE_WRITE that moves
  // means the end of the window was still in the trace FIFO
  const uint32_t trace_write_after = session.MustRead(reg::kTraceWrite, "TRACE_WRITE");
  if (trace_write_after != trace_write) {
    verdict->Fail("TRACE_WRITE moved from " + Hex(trace_write, 8) + " to " + Hex(trace_write_after, 8) +
                  " while the trace was read, so the file ends before the last records");
    return false;
  }
  return true;
}

bool WriteFile(const std::string& path, const Bytes& bytes) {
  FILE* file = fopen(path.c_str(), "wb");
  if (!file) return false;
  const bool written = fwrite(bytes.data(), 1, bytes.size(), file) == bytes.size();
  return fclose(file) == 0 && written;
}

// Lines of every record; unknown events and a partial record count as bad
int DecodeTrace(const Bytes& trace, bool print) {
  int bad = 0;
  std::map<uint8_t, int> events;
  for (size_t at = 0; at + kTraceRecordBytes <= trace.size(); at += kTraceRecordBytes) {
    std::string line;
    if (!DescribeTraceRecord(trace.data() + at, &line)) bad++;
    events[trace[at + 6]]++;
    if (print) printf("%8zu %s\n", at / kTraceRecordBytes, line.c_str());
  }
  if (trace.size() % kTraceRecordBytes != 0) {
    printf("trace: %zu bytes after the last whole record\n", trace.size() % kTraceRecordBytes);
    bad++;
  }
  printf("trace: %zu records;", trace.size() / kTraceRecordBytes);
  for (auto [event, count] : events) printf(" %02x:%d", event, count);
  printf("\n");
  return bad;
}

int CommandTrace(const Options& options) {
  if (options.arguments.size() != 1) throw UsageError("trace needs the FILE to write");
  auto session = OpenSession(options);
  Verdict verdict;
  OpenBoard(*session, options, &verdict);
  Bytes trace;
  uint32_t trace_write = 0;
  if (ReadTrace(*session, options, session->Now(), &trace, &trace_write, &verdict)) {
    if (!WriteFile(options.arguments[0], trace)) verdict.Fail("cannot write " + options.arguments[0]);
    if (options.decode) {
      const int bad = DecodeTrace(trace, true);
      if (bad) verdict.Fail(std::to_string(bad) + " trace records not decoded");
    }
  }
  session->Close();
  return verdict.Finish("TRACE", std::to_string(trace_write & kTraceWordMask) + " words to " + options.arguments[0],
                        options.allow_absent);
}

int CommandDecode(const Options& options) {
  if (options.arguments.size() != 1) throw UsageError("decode needs a trace FILE");
  std::ifstream file(options.arguments[0], std::ios::binary);
  if (!file) throw UsageError("cannot read " + options.arguments[0]);
  const Bytes trace((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
  Verdict verdict;
  const int bad = DecodeTrace(trace, true);
  if (bad) verdict.Fail(std::to_string(bad) + " trace records not decoded");
  if (trace.empty()) verdict.Fail("the trace file is empty");
  return verdict.Finish("DECODE", std::to_string(trace.size() / kTraceRecordBytes) + " records", false);
}

// ----------------------------------------------------------------------------
// drain
// ----------------------------------------------------------------------------

int CommandDrain(const Options& options) {
  auto session = OpenSession(options);
  Verdict verdict;
  // Records cut from the expected offset that the link takes at the start
  uint64_t records = 0;
  Bytes pending;
  session->stream_sink = [&](uint32_t, const Bytes& bytes) {
    pending.insert(pending.end(), bytes.begin(), bytes.end());
    while (pending.size() >= kRecordHeaderBytes && pending.size() >= RecordBytes(pending.data())) {
      const size_t size = RecordBytes(pending.data());
      printf("drain: record type %02x job %s, %zu bytes\n", pending[0], HexBytes(pending.data() + 8, 4).c_str(), size);
      pending.erase(pending.begin(), pending.begin() + long(size));
      records++;
    }
  };
  OpenBoard(*session, options, &verdict);
  uint32_t ring_ack = session->MustRead(reg::kRingAck, "RING_ACK");
  uint32_t ring_write = session->MustRead(reg::kRingWrite, "RING_WRITE");
  printf("drain: RING_ACK %08x, RING_WRITE %08x, %u bytes held\n", ring_ack, ring_write, ring_write - ring_ack);
  // The board's RING_ACK catches up once the last acknowledgement arrives
  const Time limit = session->Now() + Microseconds(options.wait_us);
  for (;;) {
    const uint32_t target = ring_write;
    const auto reached = [&] { return uint32_t(session->link().expected_offset() - target) < 0x80000000u; };
    if (!session->RunUntil(reached, limit)) {
      verdict.Fail("stream stopped at " + Hex(session->link().expected_offset(), 8) + " short of RING_WRITE " +
                   Hex(target, 8));
      break;
    }
    ring_write = session->MustRead(reg::kRingWrite, "RING_WRITE");
    ring_ack = session->MustRead(reg::kRingAck, "RING_ACK");
    if (ring_write == target && ring_ack == target) break;
  }
  if (!pending.empty()) verdict.Fail(std::to_string(pending.size()) + " bytes of a partial record at the end");
  session->Close();
  return verdict.Finish("DRAIN", std::to_string(records) + " records acknowledged, RING_ACK " + Hex(ring_ack, 8),
                        options.allow_absent);
}

// ----------------------------------------------------------------------------
// run
// ----------------------------------------------------------------------------

uint64_t Mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

// Jobs of a run, made one at a time, so a long run never holds them all
class JobSource {
 public:
  explicit JobSource(const Options& options) : options_(options) {
    if (!options.job_files.empty()) {
      if (!options.corpus_class.empty()) throw UsageError("give --jobs or --class, not both");
      for (const std::string& path : options.job_files) {
        std::ifstream file(path, std::ios::binary);
        if (!file) throw UsageError("cannot read job file " + path);
        Bytes bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
        if (bytes.empty() || bytes.size() > kJobBytesMax)
          throw UsageError("job file " + path + " has " + std::to_string(bytes.size()) + " bytes, not 1 to 4096");
        files_.push_back(std::move(bytes));
      }
      count_ = files_.size();
      return;
    }
    if (options.corpus_class.empty()) throw UsageError("run needs --jobs FILE... or --class NAME");
    static const std::map<std::string, int> kClasses = {{"text", 0}, {"repetitive", 1}, {"random", 2}, {"mix", 3}};
    auto found = kClasses.find(options.corpus_class);
    if (found == kClasses.end())
      throw UsageError("--class: text, repetitive, random or mix, not " + options.corpus_class);
    corpus_class_ = found->second;
    count_ = options.count;
  }

  size_t count() const { return count_; }

  // Job i of the plan with the model's view of it
  ModelJob Make(size_t i) const {
    verify_model::Format format = verify_model::Format::Raw;
    if (options_.format == "zlib") format = verify_model::Format::Zlib;
    if (options_.format == "mixed" && (Mix(options_.seed * 31 + i) & 1)) format = verify_model::Format::Zlib;
    const uint32_t identifier = options_.first_id + uint32_t(i);
    if (!files_.empty()) return ModelOf(identifier, format, files_[i]);
    const unsigned span = options_.length_high - options_.length_low + 1;
    const size_t length = options_.length_low + size_t(Mix(options_.seed ^ (uint64_t(i) << 20)) % span);
    const uint64_t index = identifier;
    Bytes bytes = corpus_class_ == 3
                      ? verify_model::corpus_mix_block(options_.seed, index, nullptr, length)
                      : verify_model::corpus_block(verify_model::CorpusClass(corpus_class_), options_.seed, index, length);
    return ModelOf(identifier, format, std::move(bytes));
  }

 private:
  const Options& options_;
  std::vector<Bytes> files_;
  int corpus_class_ = 0;
  size_t count_ = 0;
};

// Jobs of the plan made ahead in worker threads and handed out in order. One
// thread models a 4 KB text job in about 200 us, against the 34.5 us that a
// job takes on the line.
class JobMaker {
 public:
  JobMaker(const JobSource& source, unsigned threads) : source_(source), window_(8 * size_t(threads)) {
    for (unsigned i = 0; i < threads; ++i) workers_.emplace_back([this] { Work(); });
  }

  ~JobMaker() {
    {
      std::lock_guard<std::mutex> lock(mutex_);
      stop_ = true;
    }
    wanted_.notify_all();
    for (std::thread& worker : workers_) worker.join();
  }

  // Job i of the plan; called with i counting up from 0
  ModelJob Get(size_t i) {
    std::unique_lock<std::mutex> lock(mutex_);
    taken_ = i;
    wanted_.notify_all();
    made_.wait(lock, [&] { return done_.count(i) != 0 || !error_.empty(); });
    if (!error_.empty()) throw std::runtime_error("job " + std::to_string(i) + ": " + error_);
    ModelJob job = std::move(done_[i]);
    done_.erase(i);
    return job;
  }

 private:
  void Work() {
    std::unique_lock<std::mutex> lock(mutex_);
    for (;;) {
      wanted_.wait(lock, [&] { return stop_ || (next_ < source_.count() && next_ < taken_ + window_); });
      if (stop_) return;
      const size_t i = next_++;
      lock.unlock();
      ModelJob job;
      std::string error;
      try {
        job = source_.Make(i);
      } catch (const std::exception& exception) {
        error = exception.what();
      }
      lock.lock();
      if (error.empty())
        done_[i] = std::move(job);
      else
        error_ = error;
      made_.notify_all();
    }
  }

  const JobSource& source_;
  const size_t window_;
  std::mutex mutex_;
  std::condition_variable wanted_;
  std::condition_variable made_;
  std::map<size_t, ModelJob> done_;
  size_t next_ = 0;
  size_t taken_ = 0;
  bool stop_ = false;
  std::string error_;
  std::vector<std::thread> workers_;
};

class Run {
 public:
  Run(Session& session, const Options& options, Verdict& verdict)
      : session_(session), options_(options), verdict_(verdict), source_(options), maker_(source_, options.threads) {}

  // A run ended by an error keeps the log written so far
  ~Run() {
    if (log_) fclose(log_);
  }

  int Execute();

 private:
  bool Prepare(Identity* identity);
  bool Restart(std::string* run_text);
  bool Quiesce(const char* why);
  bool WaitIdle(const char* why);
  bool ReachRingWrite();
  bool Take(const FaultSpec* fault, ModelJob* job);
  void CheckCompletions(const Bytes& trace, uint32_t trace_write);
  void Submit(ModelJob job);
  void ArmFault(const std::string& name);
  void CoreReset(size_t index);
  void TakeStream(uint32_t offset, const Bytes& bytes);
  bool WaitCredit();

  Session& session_;
  const Options& options_;
  Verdict& verdict_;
  RecordChecker checker_;
  JobSource source_;
  JobMaker maker_;
  std::deque<ModelJob> ahead_;  // made but not yet sent, in plan order
  size_t made_ = 0;
  FILE* log_ = nullptr;
  size_t sent_ = 0;
  uint32_t start_offset_ = 0;
  uint64_t job_bytes_ = 0;
  uint64_t record_bytes_ = 0;
  uint64_t skipped_bytes_ = 0;
  uint64_t earlier_bytes_ = 0;  // taken before the stream was checked
  std::set<uint32_t> decoded_jobs_;  // jobs with a stream record
  Time first_send_ = 0;
  Time last_accept_ = 0;
  Time first_record_ = 0;
  Time last_record_ = 0;
  uint64_t first_record_bytes_ = 0;
  uint64_t job_frames_before_ = 0;
  uint64_t job_frames_ = 0;  // job chunks sent up to the last acceptance
  uint64_t result_frames_before_ = 0;
  uint64_t result_frames_ = 0;  // RESULT_DATA frames after the first record
  uint64_t accepted_seen_ = 0;
  int faults_armed_ = 0;
  uint64_t link_events_before_ = 0;
};

void Run::TakeStream(uint32_t offset, const Bytes& bytes) {
  // Bytes of records older than the run are acknowledged and not checked
  uint32_t skip = 0;
  const uint32_t before = start_offset_ - offset;
  if (before != 0 && before < 0x80000000u) skip = std::min<uint32_t>(before, uint32_t(bytes.size()));
  skipped_bytes_ += skip;
  if (skip == bytes.size()) return;
  std::vector<CompletedRecord> completed;
  checker_.Take(offset + skip, Bytes(bytes.begin() + skip, bytes.end()), &completed);
  for (const CompletedRecord& record : completed) {
    fprintf(log_, "record %08x %s\n", record.offset, HexBytes(record.bytes.data(), record.bytes.size()).c_str());
    const uint8_t type = record.bytes[0];
    if (record.passed && (type == verify_model::kRecordDeflate || type == verify_model::kRecordZlib))
      decoded_jobs_.insert(LittleEndian32(record.bytes.data() + 8));
    const uint64_t frames = session_.link().counters().result_frames;
    if (record_bytes_ == 0) {
      first_record_ = session_.Now();
      first_record_bytes_ = record.bytes.size();
      result_frames_before_ = frames;
    }
    record_bytes_ += record.bytes.size();
    last_record_ = session_.Now();
    result_frames_ = frames - result_frames_before_;
  }
}

bool Run::Quiesce(const char* why) {
  const Time limit = session_.Now() + Microseconds(options_.wait_us);
  if (session_.RunUntil([&] { return checker_.outstanding() == 0; }, limit)) return true;
  verdict_.Fail(std::string("records missing ") + why + " after " + std::to_string(options_.wait_us) + " us");
  return false;
}

// An earlier process can have stopped in a restart or while it held the
// core in reset, with jobs accepted into the job buffers. Those jobs enter
// the core once it leaves reset and must be done before the restart, or they
// would enter the new window that the log does not hold.
bool Run::Prepare(Identity* identity) {
  const Time limit = session_.Now() + Microseconds(options_.wait_us);
  uint32_t control = session_.MustRead(reg::kSysControl, "SYS_CONTROL");
  while ((control & reg::kRunRestart) && session_.Now() < limit)
    control = session_.MustRead(reg::kSysControl, "SYS_CONTROL");
  if (control & reg::kRunRestart) {
    verdict_.Fail("an earlier RUN_RESTART still reads 1 after " + std::to_string(options_.wait_us) + " us");
    return false;
  }
  if (control & reg::kCoreReset) {
    session_.MustWrite(reg::kSysControl, 0, "SYS_CONTROL");
    printf("run: CORE_RESET was left set by an earlier process, cleared\n");
  }

  // CORE_ID once the core is out of reset
  if (identity->core_in_reset) {
    Access access;
    do {
      access = session_.Read(reg::kCoreId);
    } while (access.answered && access.status == RegisterStatus::kDomainReset && session_.Now() < limit);
    if (!access.ok()) {
      verdict_.Fail("CORE_ID after CORE_RESET was cleared: " + access.Describe());
      return false;
    }
    if (access.data != reg::kCoreIdValue)
      verdict_.Fail("CORE_ID is " + Hex(access.data, 8) + ", expected " + Hex(reg::kCoreIdValue, 8));
    identity->core_id = access.data;
    identity->core_in_reset = false;
  }
  return WaitIdle("before the run starts");
}

// Run restart, which resets the core and starts a trace window
bool Run::Restart(std::string* run_text) {
  session_.MustWrite(reg::kSysControl, reg::kRunRestart, "SYS_CONTROL");
  const Time limit = session_.Now() + Microseconds(options_.wait_us);
  uint32_t control = 0;
  do {
    control = session_.MustRead(reg::kSysControl, "SYS_CONTROL");
  } while ((control & reg::kRunRestart) && session_.Now() < limit);
  if (control & reg::kRunRestart) {
    verdict_.Fail("RUN_RESTART still reads 1 after " + std::to_string(options_.wait_us) + " us");
    return false;
  }
  uint32_t run = 0;
  if (ReadOptional(session_, reg::kSysRun, &run, &verdict_))
    *run_text = std::to_string(run & 0xFF);
  else
    verdict_.Absent("RUN_RESTART", "SYS_RUN is absent, so the restart cannot be confirmed");
  return true;
}

// Core idle (CORE_STATUS bit 8 clear) and every job buffer free, so that no
// job is in the core or waits to enter it
bool Run::WaitIdle(const char* why) {
  const Time limit = session_.Now() + Microseconds(options_.wait_us);
  for (;;) {
    const Access status = session_.Read(reg::kCoreStatus);
    const uint32_t sequence = session_.MustRead(reg::kJobSequence, "JOB_SEQUENCE");
    const unsigned credits = uint16_t((sequence >> 16) - sequence);
    if (status.ok() && !(status.data & reg::kCoreBusy) && credits == session_.config().jobs_ahead) return true;
    if (session_.Now() >= limit) {
      verdict_.Fail(std::string("core not idle with free job buffers ") + why + " after " +
                    std::to_string(options_.wait_us) + " us (CORE_STATUS " + status.Describe() + ", JOB_SEQUENCE " +
                    Hex(sequence, 8) + ")");
      return false;
    }
  }
}

// Every byte the board has committed to the ring, so that a record that no
// job of the run owes is still seen
bool Run::ReachRingWrite() {
  const Time limit = session_.Now() + Microseconds(options_.wait_us);
  for (;;) {
    const uint32_t ring_write = session_.MustRead(reg::kRingWrite, "RING_WRITE");
    const auto reached = [&] { return uint32_t(session_.link().expected_offset() - ring_write) < 0x80000000u; };
    if (!session_.RunUntil(reached, limit)) {
      verdict_.Fail("stream stopped at " + Hex(session_.link().expected_offset(), 8) + " short of RING_WRITE " +
                    Hex(ring_write, 8));
      return false;
    }
    if (session_.MustRead(reg::kRingWrite, "RING_WRITE") == ring_write) return true;
  }
}

bool Run::WaitCredit() {
  const Time limit = session_.Now() + Microseconds(options_.wait_us);
  if (session_.RunUntil([&] { return session_.link().CanSendJob(); }, limit)) return true;
  verdict_.Fail("no credit for job " + std::to_string(sent_ + 1) + " within " + std::to_string(options_.wait_us) +
                " us (last accepted " + std::to_string(session_.link().last_accepted()) + ", credit limit " +
                std::to_string(session_.link().credit_limit()) + ")");
  return false;
}

// The decoder's verdict on every stream record of the run lies in the trace
// as a completion record, unless the window ended early. A completion that is
// missing shows a trace read before the end of the window reached the region.
void Run::CheckCompletions(const Bytes& trace, uint32_t trace_write) {
  std::set<uint32_t> completed;
  bool dropped = false;
  for (size_t at = 0; at + kTraceRecordBytes <= trace.size(); at += kTraceRecordBytes) {
    const uint8_t event = trace[at + 6];
    if (event == kTraceCompletion) completed.insert(LittleEndian32(trace.data() + at + 8));
    dropped = dropped || event == kTraceRecordsDropped;
  }
  if (dropped || (trace_write & reg::kRegionFull)) {
    printf("trace: the window ends before the run, so completions are not checked\n");
    return;
  }
  int missing = 0;
  for (uint32_t identifier : decoded_jobs_)
    if (!completed.count(identifier) && ++missing <= 4)
      printf("trace: no completion record for job %08x\n", identifier);
  if (missing)
    verdict_.Fail(std::to_string(missing) + " stream records without a completion record in the trace");
  else
    printf("trace: a completion record for each of the %zu stream records\n", decoded_jobs_.size());
}

// The next job of the plan, or the first from it on that suits a fault
bool Run::Take(const FaultSpec* fault, ModelJob* job) {
  for (size_t i = 0;; ++i) {
    if (i == ahead_.size()) {
      if (made_ == source_.count()) return false;
      ahead_.push_back(maker_.Get(made_++));
    }
    if (!fault || Suits(*fault, ahead_[i])) {
      *job = std::move(ahead_[i]);
      ahead_.erase(ahead_.begin() + long(i));
      return true;
    }
  }
}

void Run::Submit(ModelJob model) {
  Job job;
  job.identifier = model.identifier;
  job.zlib = model.format == verify_model::Format::Zlib;
  job.bytes = model.source;
  if (sent_ == 0) {
    first_send_ = session_.Now();
    link_events_before_ = session_.counters().link_events;
    job_frames_before_ = session_.link().counters().job_chunks_sent;
  }
  fprintf(log_, "job %08x %s %zu %s\n", job.identifier, job.zlib ? "zlib" : "raw", job.bytes.size(),
          HexBytes(job.bytes.data(), job.bytes.size()).c_str());
  job_bytes_ += job.bytes.size();
  sent_++;
  if (!checker_.AddJob(std::move(model))) throw UsageError("job identifier " + Hex(job.identifier, 8) + " used twice");
  session_.link().SubmitJob(std::move(job));
}

// The fault is armed on an idle core and the next job, the one it hits, is
// sent alone, so that its record is known
void Run::ArmFault(const std::string& name) {
  const FaultSpec* fault = FindFault(name);
  ModelJob job;
  if (!Take(fault, &job)) {
    verdict_.Fail("no job from job " + std::to_string(sent_ + 1) + " on suits fault " + name);
    return;
  }
  FaultPlan plan;
  if (!PlanFault(*fault, job, &plan)) {
    verdict_.Fail("no stream bit of job " + Hex(job.identifier, 8) + " fails its decode for " + name);
    return;
  }
  if (!Quiesce("before a fault") || !WaitIdle("before a fault")) return;

  session_.MustWrite(reg::kFaultArm, reg::kFaultDisarm, "FAULT_ARM");
  session_.MustWrite(reg::kFaultStream, plan.stream, "FAULT_STREAM");
  session_.MustWrite(reg::kFaultEngine, plan.engine, "FAULT_ENGINE");
  session_.MustWrite(reg::kFaultArm, plan.arm, "FAULT_ARM");
  fprintf(log_, "fault %s %08x %08x %08x %zu\n", name.c_str(), plan.arm, plan.stream, plan.engine, sent_);
  job.fault = true;
  job.fault_outcome = plan.outcome;
  faults_armed_++;
  printf("fault: %s armed (FAULT_ARM %08x, FAULT_STREAM %08x, FAULT_ENGINE %u) for job %08x after %zu jobs\n",
         name.c_str(), plan.arm, plan.stream, plan.engine, job.identifier, sent_);

  const uint32_t identifier = job.identifier;
  if (!WaitCredit()) return;
  Submit(std::move(job));
  if (!Quiesce("after a fault")) return;
  const uint32_t armed = session_.MustRead(reg::kFaultArm, "FAULT_ARM");
  if (armed != 0) {
    verdict_.Fail(name + " still armed after its job, FAULT_ARM " + Hex(armed, 8));
    session_.MustWrite(reg::kFaultArm, reg::kFaultDisarm, "FAULT_ARM");
  }
  printf("fault: %s on job %08x, record %s\n", name.c_str(), identifier,
         checker_.HasRecord(identifier) ? "with the fault's outcome checked" : "missing");
}

void Run::CoreReset(size_t index) {
  if (!Quiesce("before a core reset") || !WaitIdle("before a core reset")) return;
  session_.MustWrite(reg::kSysControl, reg::kCoreReset, "SYS_CONTROL");
  for (unsigned round = 0; round < options_.reset_rounds; ++round) {
    const Access access = session_.Read(reg::kCoreId);
    if (!access.answered || access.status != RegisterStatus::kDomainReset)
      verdict_.Fail("CORE_ID in the core reset answered " + access.Describe() + ", expected DOMAIN_RESET");
  }
  session_.MustWrite(reg::kSysControl, 0, "SYS_CONTROL");
  const Time limit = session_.Now() + Microseconds(options_.wait_us);
  Access access;
  do {
    access = session_.Read(reg::kCoreId);
  } while (access.answered && access.status == RegisterStatus::kDomainReset && session_.Now() < limit);
  if (!access.ok() || access.data != reg::kCoreIdValue)
    verdict_.Fail("CORE_ID after the core reset: " + access.Describe());
  fprintf(log_, "reset %zu %u\n", index, options_.reset_rounds + 1);
  printf("reset: core reset alone after %zu jobs, held for %u register round trips\n", index,
         options_.reset_rounds + 1);
}

int Run::Execute() {
  const size_t total = source_.count();
  for (const auto& [name, after] : options_.faults) {
    if (!FindFault(name)) throw UsageError("unknown fault " + name + " (see --help)");
    if (after >= total) throw UsageError("--fault " + name + "@" + std::to_string(after) + ": no job after it");
  }
  for (unsigned after : options_.core_resets)
    if (after > total) throw UsageError("--core-reset@" + std::to_string(after) + " is past the last job");

  log_ = fopen(options_.log_path.c_str(), "w");
  if (!log_) throw UsageError("cannot write the log " + options_.log_path);
  fprintf(log_, "log 1\n");

  Identity identity = OpenBoard(session_, options_, &verdict_);
  if (!Prepare(&identity)) {
    fclose(log_);
    log_ = nullptr;
    return verdict_.Finish("RUN", "no job sent", options_.allow_absent);
  }
  fprintf(log_, "board %08x %08x %s\n", identity.sys_id, identity.core_id,
          identity.build_known ? Hex(identity.build_id, 16).c_str() : "none");
  std::string run_text = "none";
  if (!options_.no_restart && !Restart(&run_text)) {
    fclose(log_);
    log_ = nullptr;
    return verdict_.Finish("RUN", "no job sent", options_.allow_absent);
  }
  fprintf(log_, "run %s\n", run_text.c_str());

  // The link state again
  const uint32_t sequence = session_.MustRead(reg::kJobSequence, "JOB_SEQUENCE");
  const uint32_t ring_ack = session_.MustRead(reg::kRingAck, "RING_ACK");
  start_offset_ = session_.MustRead(reg::kRingWrite, "RING_WRITE");
  const uint32_t expected = ExpectedOffset(session_.link(), ring_ack);
  earlier_bytes_ = session_.link().counters().result_bytes;
  session_.link().Restart(uint16_t(sequence), uint16_t(sequence >> 16), expected);
  session_.stream_sink = [this](uint32_t offset, const Bytes& bytes) { TakeStream(offset, bytes); };
  session_.after_frame = [this] {
    const LinkCounters& counters = session_.link().counters();
    if (counters.jobs_accepted != accepted_seen_) {
      accepted_seen_ = counters.jobs_accepted;
      last_accept_ = session_.Now();
      job_frames_ = counters.job_chunks_sent - job_frames_before_;
    }
  };
  printf("run: %zu jobs from sequence %u, stream from %08x (%u older bytes held)\n", total,
         uint16_t(sequence + 1), start_offset_, start_offset_ - expected);

  // Jobs, with faults and resets between them. A fault sends the job it
  // hits itself, so a second fault after the same count follows that job.
  std::multimap<size_t, std::string> faults;
  for (const auto& [name, after] : options_.faults) faults.emplace(after, name);
  std::multiset<size_t> resets(options_.core_resets.begin(), options_.core_resets.end());
  while (verdict_.failures == 0) {
    const size_t position = sent_;
    auto reset = resets.find(position);
    if (reset != resets.end()) {
      resets.erase(reset);
      CoreReset(position);
      continue;
    }
    auto fault = faults.find(position);
    if (fault != faults.end() && position < total) {
      const std::string name = fault->second;
      faults.erase(fault);
      ArmFault(name);
      for (auto later = faults.find(position); later != faults.end(); later = faults.find(position)) {
        faults.emplace(sent_, later->second);
        faults.erase(later);
      }
      continue;
    }
    if (sent_ >= total || !WaitCredit()) break;
    ModelJob job;
    if (!Take(nullptr, &job)) break;
    Submit(std::move(job));
  }
  // A run ends with every record, an idle core and the stream at RING_WRITE
  if (Quiesce("at the end of the run") && WaitIdle("at the end of the run")) ReachRingWrite();
  const Time end = last_record_ > first_send_ ? last_record_ : session_.Now();

  // Summary
  std::vector<std::string> missing_lines;
  const int missing = checker_.Missing(8, &missing_lines);
  for (const std::string& line : missing_lines) printf("%s\n", line.c_str());
  if (missing) verdict_.Fail(std::to_string(missing) + " jobs without a record");
  if (checker_.partial_bytes()) verdict_.Fail("stream ends inside a record, " + std::to_string(checker_.partial_bytes()) + " bytes");
  if (checker_.faults_seen() != faults_armed_)
    verdict_.Fail(std::to_string(faults_armed_) + " faults armed, " + std::to_string(checker_.faults_seen()) +
                  " fault outcomes seen");
  const uint64_t link_events = session_.counters().link_events - link_events_before_;
  if (link_events < options_.expect_link_events)
    verdict_.Fail(std::to_string(link_events) + " LINK_EVENT frames during the run, " +
                  std::to_string(options_.expect_link_events) + " expected");
  if (faults_armed_) {
    const uint32_t armed = session_.MustRead(reg::kFaultArm, "FAULT_ARM");
    if (armed) verdict_.Fail("FAULT_ARM reads " + Hex(armed, 8) + " at the end of the run");
  }

  const LinkCounters& link = session_.link().counters();
  const SessionCounters& own = session_.counters();
  printf("link: %" PRIu64 " frames sent, %" PRIu64 " received, %" PRIu64 " chunks resent, %" PRIu64
         " job timeouts, %" PRIu64 " link events, %" PRIu64 " gaps sent, %" PRIu64 " repeated result bytes, %" PRIu64
         " acks, %" PRIu64 " request resends, %" PRIu64 " undecodable, %" PRIu64 " foreign\n",
         link.frames_sent, link.frames_received, link.job_chunks_resent, link.job_timeouts, link.link_events,
         link.gaps_sent, link.result_bytes_repeated, link.acks_sent, link.request_resends, own.decode_errors,
         own.foreign_frames);
  const uint16_t board_counters[] = {reg::kDroppedFrames, reg::kDuplicateChunks, reg::kDroppedChunks,
                                     reg::kRxClockLosses, reg::kJobsIn, reg::kRecordsOut, reg::kRetries,
                                     reg::kStored, reg::kErrors};
  printf("board:");
  for (uint16_t address : board_counters) {
    const Access access = session_.Read(address);
    printf(" %s %s", RegisterName(address).c_str(), access.ok() ? std::to_string(access.data).c_str() : "?");
  }
  printf("\n");
  printf("run: ended at last accepted %u and stream offset %08x; %" PRIu64
         " stream bytes of earlier runs acknowledged without a check\n",
         session_.link().last_accepted(), session_.link().expected_offset(), earlier_bytes_ + skipped_bytes_);

  // Trace after the run
  if (!options_.trace_path.empty()) {
    Bytes trace;
    uint32_t trace_write = 0;
    if (ReadTrace(session_, options_, last_record_, &trace, &trace_write, &verdict_)) {
      if (!WriteFile(options_.trace_path, trace)) verdict_.Fail("cannot write " + options_.trace_path);
      fprintf(log_, "trace %s %u %u\n", options_.trace_path.c_str(), 0u, trace_write & kTraceWordMask);
      const int bad = DecodeTrace(trace, false);
      if (bad) verdict_.Fail(std::to_string(bad) + " trace records not decoded");
      CheckCompletions(trace, trace_write);
    }
  }

  const int failed = checker_.failed() + missing;
  fprintf(log_, "end %zu %d %d\n", sent_, checker_.records(), checker_.failed());
  fclose(log_);
  log_ = nullptr;

  // Jobs from the first send to the last acceptance, results from the end of
  // the first record to the end of the last, so the fill of the pipeline
  // counts in neither
  const double job_seconds = double(last_accept_ - first_send_) / 1e12;
  const double result_seconds = double(last_record_ - first_record_) / 1e12;
  const double job_rate = last_accept_ > first_send_ ? job_bytes_ / job_seconds / 1e6 : 0.0;
  const double result_rate =
      last_record_ > first_record_ ? (record_bytes_ - first_record_bytes_) / result_seconds / 1e6 : 0.0;
  const double job_frame_rate = last_accept_ > first_send_ ? job_frames_ / job_seconds : 0.0;
  const double result_frame_rate = last_record_ > first_record_ ? result_frames_ / result_seconds : 0.0;
  char summary[480];
  snprintf(summary, sizeof(summary),
           "%zu jobs, %d records checked (%d zlib and %d raw inflated by zlib), %d failed; "
           "jobs %.4g MB/s in %.0f frames/s, results %.4g MB/s in %.0f frames/s, %.3f ms in all; %" PRIu64
           " link events in the run, %" PRIu64 " chunks resent",
           sent_, checker_.records(), checker_.zlib_inflated(), checker_.raw_inflated(), failed, job_rate,
           job_frame_rate, result_rate, result_frame_rate, double(end - first_send_) / 1e9, link_events,
           link.job_chunks_resent);
  verdict_.failures += checker_.failed();
  return verdict_.Finish("RUN", summary, options_.allow_absent);
}

int CommandRun(const Options& options) {
  auto session = OpenSession(options);
  Verdict verdict;
  Run run(*session, options, verdict);
  const int status = run.Execute();
  session->Close();
  return status;
}

// ----------------------------------------------------------------------------
// capacity
// ----------------------------------------------------------------------------

// Byte times of a frame on the line, with its padding, FCS, preamble and gap
double LineByteTimes(size_t frame_bytes) { return double(std::max(frame_bytes, kMinimumFrameBytes) + 4 + 8 + 12); }

// The host's work for a run with no board: jobs modeled by the job threads,
// their chunks encoded, and the model's record of each job packed into full
// RESULT_DATA frames, decoded and checked with zlib as the board's would be.
// The time spent making the board's records is taken out, and the link state
// machine is left out. A host keeps line rate when the rest takes less time
// than the line needs for the busier direction.
int CommandCapacity(const Options& options) {
  using Clock = std::chrono::steady_clock;
  const JobSource source(options);
  JobMaker maker(source, options.threads);
  RecordChecker checker;
  Verdict verdict;
  const auto start = Clock::now();
  double job_line = 0, result_line = 0;
  uint64_t job_frames = 0, result_frames = 0, job_bytes = 0;
  Bytes stream;
  uint32_t offset = 0;
  auto send_results = [&](bool all) {
    while (stream.size() >= kResultDataBytesMax || (all && !stream.empty())) {
      const size_t bytes = std::min(stream.size(), kResultDataBytesMax);
      Frame frame;
      frame.type = FrameType::kResultData;
      frame.offset = offset;
      frame.payload.assign(stream.begin(), stream.begin() + long(bytes));
      stream.erase(stream.begin(), stream.begin() + long(bytes));
      const std::vector<uint8_t> wire = EncodeFrame(frame);
      Frame received;
      if (DecodeFrame(wire.data(), wire.size(), &received) != FrameError::kNone)
        throw std::runtime_error("RESULT_DATA frame does not decode");
      checker.Take(received.offset, received.payload, nullptr);
      offset += uint32_t(bytes);
      result_frames++;
      result_line += LineByteTimes(wire.size());
    }
  };

  // Time waiting for the job threads, and time standing in for the board
  Clock::duration waiting{}, board{};
  for (size_t i = 0; i < source.count(); ++i) {
    const auto asked = Clock::now();
    ModelJob job = maker.Get(i);
    waiting += Clock::now() - asked;
    const bool zlib = job.format == verify_model::Format::Zlib;
    for (unsigned chunk = 0; chunk < JobChunks(job.source.size()); ++chunk) {
      const std::vector<uint8_t> wire =
          EncodeFrame(MakeJobChunk(uint16_t(i + 1), job.identifier, zlib, job.source, chunk));
      job_frames++;
      job_line += LineByteTimes(wire.size());
    }
    job_bytes += job.source.size();
    const auto made = Clock::now();
    verify_model::Outcome outcome = RecordChecker::PlainOutcome(job);
    outcome.entry = uint8_t(i % 16);
    const Bytes record =
        verify_model::record(job.identifier, job.source.data(), job.source.size(), job.stream, job.decode, outcome);
    stream.insert(stream.end(), record.begin(), record.end());
    board += Clock::now() - made;
    if (!checker.AddJob(std::move(job))) throw UsageError("a job identifier is used twice");
    send_results(false);
  }
  send_results(true);
  const double board_seconds = std::chrono::duration<double>(board).count();
  const double seconds = std::chrono::duration<double>(Clock::now() - start).count() - board_seconds;
  const double busy = seconds - std::chrono::duration<double>(waiting).count();

  if (checker.failed() || checker.records() != int(source.count()) || checker.outstanding() != 0)
    verdict.Fail(std::to_string(checker.records()) + " records checked, " + std::to_string(checker.failed()) +
                 " failed, of " + std::to_string(source.count()) + " jobs");
  const double line_seconds = std::max(job_line, result_line) / 125e6;
  const double jobs = double(source.count());
  printf("capacity: %.0f jobs/s, %.0f job frames/s, %.0f result frames/s, %.1f MB/s of jobs with %u job threads\n",
         jobs / seconds, job_frames / seconds, result_frames / seconds, job_bytes / seconds / 1e6, options.threads);
  printf("line:     %.0f jobs/s, %.0f job frames/s, %.0f result frames/s, %.1f MB/s of jobs\n", jobs / line_seconds,
         job_frames / line_seconds, result_frames / line_seconds, job_bytes / line_seconds / 1e6);
  printf("capacity: the main thread busy %.3f s of %.3f s (%.0f jobs/s alone), the board's records %.3f s apart\n",
         busy, seconds, jobs / busy, board_seconds);
  if (seconds > line_seconds)
    verdict.Fail("the host takes " + std::to_string(seconds) + " s where the line takes " +
                 std::to_string(line_seconds) + " s");
  char summary[200];
  snprintf(summary, sizeof(summary), "%zu jobs made, sent and checked in %.3f s, %.2f times the line's %.3f s",
           source.count(), seconds, seconds / line_seconds, line_seconds);
  return verdict.Finish("CAPACITY", summary, false);
}

// ----------------------------------------------------------------------------
// replay
// ----------------------------------------------------------------------------

int CommandReplay(const Options& options) {
  if (options.arguments.size() != 2) throw UsageError("replay needs a LOG and a TRACE");
  for (const std::string& path : options.arguments)
    if (access(path.c_str(), R_OK) != 0) throw UsageError("cannot read " + path);
  fflush(stdout);
  const pid_t child = fork();
  if (child == 0) {
    execlp(options.replay_program.c_str(), options.replay_program.c_str(), options.arguments[0].c_str(),
           options.arguments[1].c_str(), static_cast<char*>(nullptr));
    printf("REPLAY FAILED: cannot start %s: %s\n", options.replay_program.c_str(), strerror(errno));
    _exit(2);
  }
  int status = 0;
  if (child < 0 || waitpid(child, &status, 0) < 0) {
    printf("REPLAY FAILED: cannot run %s\n", options.replay_program.c_str());
    return 2;
  }
  if (WIFSIGNALED(status)) {
    printf("REPLAY FAILED: %s ended by signal %d\n", options.replay_program.c_str(), WTERMSIG(status));
    return 2;
  }
  return WEXITSTATUS(status);
}

// ----------------------------------------------------------------------------
// bridge
// ----------------------------------------------------------------------------

volatile sig_atomic_t bridge_stop = 0;

void StopBridge(int) { bridge_stop = 1; }

// The testbench stands in for a board on a network interface. It simulates
// only while no frame waits on the interface, one step at a time, so the
// program on the other end sees the board at the testbench's own speed.
int CommandBridge(const Options& options) {
  if (options.sim_path.empty() || options.interface.empty())
    throw UsageError("bridge needs --sim PATH and --interface IF");
  auto bench = OpenSimTransport(options.sim_path, options.connect_wait);
  auto line = OpenRawTransport(options.interface, true);
  printf("bridge: %s to %s, steps of %.3f us\n", bench->Description().c_str(), line->Description().c_str(),
         options.step_us);
  signal(SIGINT, StopBridge);
  signal(SIGTERM, StopBridge);

  const Time step = Microseconds(options.step_us);
  const Time wall_start = line->Now();
  const Time simulated_start = bench->Now();
  uint64_t to_board = 0, to_host = 0;
  std::string ended = "stopped";
  try {
    while (!bridge_stop) {
      std::vector<uint8_t> frame;
      while (line->Receive(0, &frame)) {
        bench->Send(frame);
        to_board++;
      }
      if (bench->Receive(bench->Now() + step, &frame)) {
        line->Send(frame);
        to_host++;
      }
    }
    bench->Close();
  } catch (const TransportError& error) {
    ended = error.what();
  }
  const double wall = double(line->Now() - wall_start) / 1e12;
  const double simulated = double(bench->Now() - simulated_start) / 1e12;
  printf("bridge: %s; %" PRIu64 " frames to the board, %" PRIu64 " to the host, %.3f ms simulated in %.1f s, "
         "%.1f us simulated a second\n",
         ended.c_str(), to_board, to_host, simulated * 1e3, wall, wall > 0 ? simulated * 1e6 / wall : 0.0);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  setvbuf(stdout, nullptr, _IOLBF, 0);
  Options options;
  try {
    options = ParseOptions(argc, argv);
    if (options.command == "status") return CommandStatus(options);
    if (options.command == "run") return CommandRun(options);
    if (options.command == "drain") return CommandDrain(options);
    if (options.command == "fault") return CommandFault(options);
    if (options.command == "trace") return CommandTrace(options);
    if (options.command == "decode") return CommandDecode(options);
    if (options.command == "replay") return CommandReplay(options);
    if (options.command == "capacity") return CommandCapacity(options);
    if (options.command == "bridge") return CommandBridge(options);
    throw UsageError("unknown command " + options.command + " (see --help)");
  } catch (const UsageError& error) {
    fprintf(stderr, "talavera-host: %s\n", error.what());
    return 2;
  } catch (const std::exception& error) {
    const std::string command = options.command.empty() ? "RUN" : options.command;
    std::string upper;
    for (char c : command) upper += char(toupper(c));
    printf("%s FAILED: %s\n", upper.c_str(), error.what());
    return 1;
  }
}
