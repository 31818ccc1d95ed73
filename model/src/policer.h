// ============================================================================
// policer.h — two-rate three-colour marker, bit for bit
// ============================================================================
#pragma once

#include <cstdint>

namespace router {

enum Color { GREEN = 0, YELLOW = 1, RED = 2 };

struct PolicerConfig {
  uint32_t cir = 0, pir = 0, cbs = 0, pbs = 0;
};

struct PolicerState {
  uint32_t profile = 0;
  uint32_t ts = 0;   // 20 bits, ticks of 1,024 cycles
  uint32_t tp = 0;   // 22 bits, 1/64 byte
  uint32_t tc = 0;
};

inline int police(const PolicerConfig& config, PolicerState& state, uint32_t time, uint32_t length)
{
  if (state.profile == 0) return GREEN;
  uint32_t now  = time >> 10;
  uint64_t dt   = (now - state.ts) & 0xFFFFF;
  if (dt > 0x3FFFF) dt = 0x3FFFF;
  uint64_t tc   = state.tc + (uint64_t)config.cir * dt;
  uint64_t tp   = state.tp + (uint64_t)config.pir * dt;
  uint64_t cmax = (uint64_t)config.cbs * 64, pmax = (uint64_t)config.pbs * 64;
  if (tc > cmax) tc = cmax;
  if (tp > pmax) tp = pmax;
  uint64_t need = (uint64_t)length * 64;

  int color;
  if (tp < need) {
    color = RED;
  } else if (tc < need) {
    color = YELLOW;
    tp -= need;
  } else {
    color = GREEN;
    tp -= need;
    tc -= need;
  }
  state.ts = now & 0xFFFFF;
  state.tp = (uint32_t)tp & 0x3FFFFF;
  state.tc = (uint32_t)tc & 0x3FFFFF;
  return color;
}

}  // namespace router
