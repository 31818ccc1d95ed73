// ============================================================================
// test_primitives.cpp — SECDED, CRC, LFSR and checksum tests
// ============================================================================
#include <random>

#include "../src/checksum.h"
#include "../src/crc.h"
#include "../src/lfsr.h"
#include "../src/secded.h"
#include "test_main.h"

using namespace router;

MODEL_TEST(secded_positions_and_vector)
{
  static const int expected[] = {3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17};
  for (int i = 0; i < 12; ++i)
    EXPECT(secded_position(i) == expected[i], "d[%d] at %d", i, secded_position(i));
  EXPECT(secded_check_bits(11) == 5 && secded_check_bits(26) == 6 && secded_check_bits(360) == 10,
         "check bit counts");

  // d[0] alone sits at position 3, so it sets c[0], c[1] and the parity
  EXPECT(secded_encode64(1, 11) == 0x9801, "k=11 d=1 gives %llx", (unsigned long long)secded_encode64(1, 11));
  return true;
}

static bool round_trip(int data_bits, int samples, bool all_doubles)
{
  std::mt19937_64 random(data_bits);
  int total = data_bits + secded_check_bits(data_bits);
  for (int s = 0; s < samples; ++s) {
    Words data = words_for_bits(data_bits);
    for (int i = 0; i < data_bits; ++i) bit_set(data, i, (int)(random() & 1));
    Words code = secded_encode(data, data_bits);

    SecdedDecoded clean = secded_decode(code, data_bits);
    EXPECT(clean.data == data && !clean.corrected && !clean.uncorrectable, "k=%d clean word", data_bits);

    for (int a = 0; a < total; ++a) {
      Words one = code;
      bit_set(one, a, !bit_get(one, a));
      SecdedDecoded single = secded_decode(one, data_bits);
      EXPECT(single.corrected && !single.uncorrectable && single.data == data,
             "k=%d single error at bit %d not corrected", data_bits, a);

      int step = all_doubles ? 1 : 7;
      for (int b = a + 1; b < total; b += step) {
        Words two = one;
        bit_set(two, b, !bit_get(two, b));
        SecdedDecoded twice = secded_decode(two, data_bits);
        EXPECT(twice.uncorrectable && !twice.corrected, "k=%d double error at %d,%d missed", data_bits, a, b);
      }
    }
  }
  return true;
}

MODEL_TEST(secded_every_single_and_double_error)
{
  for (int k : {11, 14, 25, 26, 38, 64})
    if (!round_trip(k, 3, true)) return false;
  return round_trip(360, 1, true);
}

MODEL_TEST(crc_check_values)
{
  const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  EXPECT(crc32(digits, 9) == 0xCBF43926u, "crc32 check value %08x", crc32(digits, 9));
  EXPECT(crc8(digits, 9) == 0xF4, "crc8 check value %02x", crc8(digits, 9));

  // residue of a frame followed by its own CRC, least significant byte first
  uint8_t frame[13] = {0x42, 1, 2, 3, 4, 5, 6, 7, 8};
  uint32_t value = crc32(frame, 9);
  for (int i = 0; i < 4; ++i) frame[9 + i] = (uint8_t)(value >> (8 * i));
  EXPECT((crc32(frame, 13) ^ 0xFFFFFFFFu) == 0xDEBB20E3u, "crc32 residue");
  return true;
}

MODEL_TEST(lfsr_first_draws)
{
  // values from an independent bit-list evaluation of the polynomial
  uint32_t state = LFSR_SEED_RESET;
  const uint32_t expected[] = {0x8DE6, 0xF1F5, 0xA837, 0x5F1C};
  for (uint32_t value : expected) {
    uint32_t draw = lfsr_draw(state);
    EXPECT(draw == value, "draw %04x, expected %04x", draw, value);
  }
  EXPECT(state == 0xA8375F1Cu, "state after four draws %08x", state);

  // no short cycle within the first million steps
  state = LFSR_SEED_RESET;
  for (int i = 0; i < 1000000; ++i) {
    state = lfsr_step(state);
    EXPECT(state != LFSR_SEED_RESET && state != 0, "short cycle at step %d", i);
  }
  return true;
}

MODEL_TEST(checksum_patch_matches_recomputation)
{
  std::mt19937 random(7);
  for (int n = 0; n < 200000; ++n) {
    uint8_t header[20];
    for (uint8_t& byte : header) byte = (uint8_t)random();
    header[0] = 0x45;
    header[8] = (uint8_t)(2 + random() % 254);
    if (n < 256) {
      // force the folding corner cases
      for (int i = 0; i < 20; ++i) header[i] = i == 0 ? 0x45 : (i == 8 ? 2 + n % 254 : 0xFF * (n & 1));
    }
    uint16_t checksum = ipv4_header_checksum(header, 20);
    header[10] = (uint8_t)(checksum >> 8);
    header[11] = (uint8_t)checksum;
    EXPECT(ipv4_checksum_ok(header, 20), "fresh header fails its own check");

    uint16_t old_field = (uint16_t)(header[8] << 8 | header[9]);
    header[8]--;
    uint16_t new_field = (uint16_t)(header[8] << 8 | header[9]);
    uint16_t patched   = checksum_patch(checksum, old_field, new_field);
    uint16_t full      = ipv4_header_checksum(header, 20);
    EXPECT(patched == full, "patch %04x, recomputed %04x", patched, full);
  }
  return true;
}
