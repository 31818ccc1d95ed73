// ============================================================================
// secded.h — extended Hamming code for any data width
// ============================================================================
#pragma once

#include "bits.h"

namespace router {

struct SecdedDecoded {
  Words data;
  bool  corrected     = false;
  bool  uncorrectable = false;
};

int  secded_hamming_bits(int data_bits);
int  secded_check_bits(int data_bits);
int  secded_position(int data_index);

Words         secded_encode(const Words& data, int data_bits);
SecdedDecoded secded_decode(const Words& code, int data_bits);

uint64_t secded_encode64(uint64_t data, int data_bits);

}  // namespace router
