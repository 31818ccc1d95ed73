// ============================================================================
// crc.cpp — bitwise CRC-32 (reflected) and CRC-8 (poly 0x07)
// ============================================================================
#include "crc.h"

namespace router {

uint32_t crc32_update(uint32_t state, const uint8_t* bytes, size_t count)
{
  for (size_t i = 0; i < count; ++i) {
    state ^= bytes[i];
    for (int b = 0; b < 8; ++b) state = (state >> 1) ^ ((state & 1) ? 0xEDB88320u : 0u);
  }
  return state;
}

uint32_t crc32(const uint8_t* bytes, size_t count)
{
  return crc32_update(0xFFFFFFFFu, bytes, count) ^ 0xFFFFFFFFu;
}

uint8_t crc8(const uint8_t* bytes, size_t count)
{
  uint8_t state = 0;
  for (size_t i = 0; i < count; ++i) {
    state ^= bytes[i];
    for (int b = 0; b < 8; ++b) state = (uint8_t)((state << 1) ^ ((state & 0x80) ? 0x07 : 0x00));
  }
  return state;
}

}  // namespace router
