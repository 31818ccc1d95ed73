// ============================================================================
// wred.h — WRED average and drop test, bit for bit
// ============================================================================
#pragma once

#include <cstdint>

#include "lfsr.h"

namespace router {

struct WredProfile {
  uint32_t min_th = 0xFFFFFF, max_th = 0xFFFFFF, slope = 0;
};

struct WredQueue {
  uint32_t average = 0;   // bytes, 24.8 fixed point
  uint32_t empty_since = 0;
};

// average update at an arrival; depth is the queue depth before it
inline void wred_update_average(WredQueue& queue, uint32_t depth, uint32_t time, uint32_t weight, uint32_t idle_shift)
{
  if (depth == 0 && queue.average != 0) {
    uint32_t idle  = time - queue.empty_since;
    uint32_t shift = idle >> idle_shift;
    if (shift > 31) shift = 31;
    queue.average >>= shift;
  }
  // an arrival dropped at an empty queue leaves it empty: decay restarts here
  if (depth == 0) queue.empty_since = time;
  int64_t difference = ((int64_t)depth << 8) - (int64_t)queue.average;
  queue.average = (uint32_t)((int64_t)queue.average + (difference >> weight));
}

// true when the packet is dropped; draws from the LFSR only between thresholds
inline bool wred_drop(const WredQueue& queue, const WredProfile& profile, uint32_t& lfsr)
{
  uint32_t a = queue.average >> 8;
  if (a < profile.min_th) return false;
  if (a >= profile.max_th) return true;
  uint64_t p = ((uint64_t)(a - profile.min_th) * profile.slope) >> 8;
  if (p > 0xFFFF) p = 0xFFFF;
  uint32_t r = lfsr_draw(lfsr);
  return r < p;
}

}  // namespace router
