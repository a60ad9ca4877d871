// ============================================================================
// trace_text.h
// Trace records as text
// ============================================================================
#pragma once

#include <cstddef>
#include <cstdint>
#include <string>

namespace talavera_host {

constexpr size_t kTraceRecordBytes = 16;
constexpr uint8_t kTraceCompletion = 0x02;
constexpr uint8_t kTraceRecordsDropped = 0x0F;

// Record r of a trace as one line; false for an unknown event
bool DescribeTraceRecord(const uint8_t* record, std::string* line);

}  // namespace talavera_host
