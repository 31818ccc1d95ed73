// ============================================================================
// checksum.h — IPv4 header checksum and incremental patch
// ============================================================================
#pragma once

#include <cstddef>
#include <cstdint>

namespace router {

uint16_t ones_sum(const uint8_t* bytes, size_t count);
uint16_t ipv4_header_checksum(const uint8_t* header, size_t header_bytes);
bool     ipv4_checksum_ok(const uint8_t* header, size_t header_bytes);
uint16_t checksum_patch(uint16_t checksum, uint16_t old_field, uint16_t new_field);

}  // namespace router
