// ============================================================================
// secded.cpp — extended Hamming encode and decode
// ============================================================================
#include "secded.h"

#include <cstddef>

namespace router {

int secded_hamming_bits(int data_bits)
{
  int r = 1;
  while ((1 << r) < data_bits + r + 1) ++r;
  return r;
}

int secded_check_bits(int data_bits) { return secded_hamming_bits(data_bits) + 1; }

int secded_position(int data_index)
{
  int position = 0;
  int seen     = -1;
  while (seen < data_index) {
    ++position;
    if ((position & (position - 1)) != 0) ++seen;
  }
  return position;
}

static void hamming_checks(const Words& bits, int data_bits, int r, std::vector<int>& checks)
{
  checks.assign(r, 0);
  int position = 0;
  for (int i = 0; i < data_bits; ++i) {
    do { ++position; } while ((position & (position - 1)) == 0);
    if (!bit_get(bits, i)) continue;
    for (int j = 0; j < r; ++j)
      if ((position >> j) & 1) checks[j] ^= 1;
  }
}

Words secded_encode(const Words& data, int data_bits)
{
  int r     = secded_hamming_bits(data_bits);
  int total = data_bits + r + 1;
  Words code = words_for_bits(total);
  std::vector<int> checks;
  hamming_checks(data, data_bits, r, checks);

  int parity = 0;
  for (int i = 0; i < data_bits; ++i) {
    int bit = bit_get(data, i);
    bit_set(code, i, bit);
    parity ^= bit;
  }
  for (int j = 0; j < r; ++j) {
    bit_set(code, data_bits + j, checks[j]);
    parity ^= checks[j];
  }
  bit_set(code, data_bits + r, parity);
  return code;
}

SecdedDecoded secded_decode(const Words& code, int data_bits)
{
  int r     = secded_hamming_bits(data_bits);
  int total = data_bits + r + 1;
  SecdedDecoded out;
  out.data = words_for_bits(data_bits);
  for (int i = 0; i < data_bits; ++i) bit_set(out.data, i, bit_get(code, i));

  std::vector<int> checks;
  hamming_checks(out.data, data_bits, r, checks);
  int syndrome = 0;
  for (int j = 0; j < r; ++j)
    if (checks[j] ^ bit_get(code, data_bits + j)) syndrome |= 1 << j;
  int overall = 0;
  for (int i = 0; i < total; ++i) overall ^= bit_get(code, i);

  if (!overall) {
    out.uncorrectable = syndrome != 0;
    return out;
  }
  if (syndrome > data_bits + r) {
    out.uncorrectable = true;
    return out;
  }
  out.corrected = true;
  if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) {
    for (int i = 0; i < data_bits; ++i)
      if (secded_position(i) == syndrome) {
        bit_set(out.data, i, !bit_get(out.data, i));
        break;
      }
  }
  return out;
}

uint64_t secded_encode64(uint64_t data, int data_bits)
{
  Words w = {(uint32_t)data, (uint32_t)(data >> 32)};
  Words code = secded_encode(w, data_bits);
  uint64_t value = 0;
  for (std::size_t i = 0; i < code.size() && i < 2; ++i) value |= (uint64_t)code[i] << (32 * i);
  return value;
}

}  // namespace router
