// ============================================================================
// lfsr.h — WRED random source, 32-bit Fibonacci LFSR
// ============================================================================
#pragma once

#include <cstdint>

namespace router {

constexpr uint32_t LFSR_SEED_RESET = 0xACE12345u;

inline uint32_t lfsr_step(uint32_t state)
{
  uint32_t feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1u;
  return (state << 1) | feedback;
}

// one draw is sixteen steps
inline uint32_t lfsr_draw(uint32_t& state)
{
  for (int i = 0; i < 16; ++i) state = lfsr_step(state);
  return state & 0xFFFFu;
}

}  // namespace router
