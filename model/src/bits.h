// ============================================================================
// bits.h — bit-field access on little-endian 32-bit word vectors
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

namespace router {

using u128  = unsigned __int128;
using Words = std::vector<uint32_t>;

inline int bit_get(const Words& words, int index)
{
  return (words[index >> 5] >> (index & 31)) & 1;
}

inline void bit_set(Words& words, int index, int value)
{
  uint32_t mask = 1u << (index & 31);
  if (value) words[index >> 5] |= mask;
  else       words[index >> 5] &= ~mask;
}

inline uint32_t word_at(const Words& words, int low)
{
  int index = low >> 5, shift = low & 31;
  uint32_t value = index < (int)words.size() ? words[index] >> shift : 0;
  if (shift && index + 1 < (int)words.size()) value |= words[index + 1] << (32 - shift);
  return value;
}

inline u128 field_get(const Words& words, int low, int width)
{
  u128 value = 0;
  for (int i = 0; i < width; i += 32) value |= (u128)word_at(words, low + i) << i;
  if (width < 128) value &= ((u128)1 << width) - 1;
  return value;
}

inline void field_set(Words& words, int low, int width, u128 value)
{
  for (int i = 0; i < width; ++i) bit_set(words, low + i, (int)((value >> i) & 1));
}

inline Words words_for_bits(int bits) { return Words((bits + 31) / 32, 0); }

}  // namespace router
