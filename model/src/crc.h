// ============================================================================
// crc.h — link CRC-32 and message CRC-8
// ============================================================================
#pragma once

#include <cstddef>
#include <cstdint>

namespace router {

uint32_t crc32_update(uint32_t state, const uint8_t* bytes, size_t count);
uint32_t crc32(const uint8_t* bytes, size_t count);
uint8_t  crc8(const uint8_t* bytes, size_t count);

}  // namespace router
