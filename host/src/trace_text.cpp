// ============================================================================
// trace_text.cpp
// Trace records as text
// ============================================================================

#include "trace_text.h"

#include <cstdio>

namespace talavera_host {

namespace {

uint32_t Little32(const uint8_t* data) {
  return uint32_t(data[0]) | uint32_t(data[1]) << 8 | uint32_t(data[2]) << 16 | uint32_t(data[3]) << 24;
}

uint16_t Little16(const uint8_t* data) { return uint16_t(data[0] | data[1] << 8); }

}  // namespace

bool DescribeTraceRecord(const uint8_t* record, std::string* line) {
  uint64_t cycle = 0;
  for (int i = 5; i >= 0; --i) cycle = cycle << 8 | record[i];
  const uint8_t event = record[6];
  const uint8_t byte7 = record[7];
  const uint32_t word8 = Little32(record + 8);
  const uint32_t word12 = Little32(record + 12);
  char text[200];

  switch (event) {
    case 0x01:
      snprintf(text, sizeof(text), "%12llu GRANT           entry %u engine %u job %08x slot %u",
               (unsigned long long)cycle, byte7 & 0xF, byte7 >> 4, word8, Little16(record + 14));
      break;
    case 0x02:
      snprintf(text, sizeof(text),
               "%12llu COMPLETION      entry %u engine %u job %08x code %02x%s%s",
               (unsigned long long)cycle, byte7 & 0xF, byte7 >> 4, word8, record[12],
               record[13] & 0x10 ? " stored" : "", record[13] & 0x20 ? " expanded" : "");
      break;
    case 0x03:
      snprintf(text, sizeof(text), "%12llu RETRY           entry %u engine %u job %08x code %02x retry engine %u",
               (unsigned long long)cycle, byte7 & 0xF, byte7 >> 4, word8, record[12], record[13] & 0xF);
      break;
    case 0x0F:
      snprintf(text, sizeof(text), "%12llu RECORDS_DROPPED first dropped cycle, %u events%s",
               (unsigned long long)cycle, Little16(record + 14), record[13] & 1 ? ", region full" : "");
      break;
    case 0x10:
      snprintf(text, sizeof(text), "%12llu WINDOW_START    run %u%s res_ready %u BUILD_ID %08x",
               (unsigned long long)cycle, byte7, record[8] & 1 ? " core in reset" : " core running",
               (record[8] >> 1) & 1, word12);
      break;
    case 0x11:
      snprintf(text, sizeof(text), "%12llu JOB             job %08x length %u %s", (unsigned long long)cycle,
               word8, Little16(record + 12) & 0x1FFF, record[13] & 0x80 ? "zlib" : "raw");
      break;
    case 0x12:
      snprintf(text, sizeof(text), "%12llu REGISTER        %s core byte address %02x data %08x",
               (unsigned long long)cycle, byte7 & 1 ? "write" : "read", record[8], word12);
      break;
    case 0x13:
      snprintf(text, sizeof(text), "%12llu RESULT_PORT     res_ready %08x record ends %08x",
               (unsigned long long)cycle, word8, word12);
      break;
    case 0x14:
      snprintf(text, sizeof(text), "%12llu CORE_RESET      %s", (unsigned long long)cycle,
               byte7 & 1 ? "asserted" : "released");
      break;
    default:
      snprintf(text, sizeof(text), "%12llu unknown event %02x", (unsigned long long)cycle, event);
      *line = text;
      return false;
  }
  *line = text;
  return true;
}

}  // namespace talavera_host
