// ============================================================================
// wire.cpp
// Frame bytes of table 10.1 built and read by hand
// ============================================================================

#include "wire.h"

namespace wire {

namespace {

void Put16(Bytes* bytes, uint16_t value) {
  bytes->push_back(static_cast<uint8_t>(value >> 8));
  bytes->push_back(static_cast<uint8_t>(value));
}

void Put32(Bytes* bytes, uint32_t value) {
  Put16(bytes, static_cast<uint16_t>(value >> 16));
  Put16(bytes, static_cast<uint16_t>(value));
}

uint16_t Get16(const Bytes& bytes, size_t at) { return static_cast<uint16_t>(bytes[at] << 8 | bytes[at + 1]); }

uint32_t Get32(const Bytes& bytes, size_t at) {
  return static_cast<uint32_t>(Get16(bytes, at)) << 16 | Get16(bytes, at + 2);
}

}  // namespace

Bytes Build(const Fields& fields, size_t padded_to, uint8_t padding) {
  Bytes bytes(fields.destination.begin(), fields.destination.end());
  bytes.insert(bytes.end(), fields.source.begin(), fields.source.end());
  Put16(&bytes, fields.ether_type);
  bytes.push_back(fields.type);
  bytes.push_back(fields.flags);
  Put16(&bytes, fields.bytes2);
  Put32(&bytes, fields.bytes4);
  Put16(&bytes, fields.bytes8);
  Put16(&bytes, fields.bytes10);
  Put32(&bytes, fields.bytes12);
  bytes.insert(bytes.end(), fields.payload.begin(), fields.payload.end());
  if (bytes.size() < padded_to) bytes.resize(padded_to, padding);
  return bytes;
}

bool Parse(const Bytes& bytes, Fields* fields) {
  if (bytes.size() < kHeaderBytes) return false;
  for (size_t index = 0; index < 6; ++index) {
    fields->destination[index] = bytes[index];
    fields->source[index] = bytes[6 + index];
  }
  fields->ether_type = Get16(bytes, 12);
  fields->type = bytes[14];
  fields->flags = bytes[15];
  fields->bytes2 = Get16(bytes, 16);
  fields->bytes4 = Get32(bytes, 18);
  fields->bytes8 = Get16(bytes, 22);
  fields->bytes10 = Get16(bytes, 24);
  fields->bytes12 = Get32(bytes, 26);
  fields->size = bytes.size();
  fields->payload.clear();
  if (CarriesPayload(fields->type)) {
    if (bytes.size() < kHeaderBytes + fields->bytes10) return false;
    fields->payload.assign(bytes.begin() + kHeaderBytes, bytes.begin() + kHeaderBytes + fields->bytes10);
  }
  return true;
}

}  // namespace wire
