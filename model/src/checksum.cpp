// ============================================================================
// checksum.cpp — one's-complement sums and RFC 1624 patch
// ============================================================================
#include "checksum.h"

namespace router {

uint16_t ones_sum(const uint8_t* bytes, size_t count)
{
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < count; i += 2) sum += (uint32_t)(bytes[i] << 8 | bytes[i + 1]);
  if (count & 1) sum += (uint32_t)bytes[count - 1] << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return (uint16_t)sum;
}

// checksum field (bytes 10 and 11) taken as zero
uint16_t ipv4_header_checksum(const uint8_t* header, size_t header_bytes)
{
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < header_bytes; i += 2) {
    if (i == 10) continue;
    sum += (uint32_t)(header[i] << 8 | header[i + 1]);
  }
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return (uint16_t)~sum;
}

bool ipv4_checksum_ok(const uint8_t* header, size_t header_bytes)
{
  return ones_sum(header, header_bytes) == 0xFFFF;
}

// RFC 1624 equation 3
uint16_t checksum_patch(uint16_t checksum, uint16_t old_field, uint16_t new_field)
{
  uint32_t sum = (uint32_t)(uint16_t)~checksum + (uint32_t)(uint16_t)~old_field + new_field;
  sum = (sum & 0xFFFF) + (sum >> 16);
  sum = (sum & 0xFFFF) + (sum >> 16);
  return (uint16_t)~sum;
}

}  // namespace router
