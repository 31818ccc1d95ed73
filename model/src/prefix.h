// ============================================================================
// prefix.h — route prefixes, address parsing and printing
// ============================================================================
#pragma once

#include <string>
#include <vector>

#include "bits.h"

namespace router {

struct Route {
  u128     key    = 0;   // prefix bits, right aligned in key_bits
  int      length = 0;
  uint16_t result = 0;   // {valid, nh[11:0]}
};

constexpr uint16_t RESULT_VALID = 0x1000;

inline u128 key_mask(int key_bits)
{
  return key_bits >= 128 ? ~(u128)0 : (((u128)1 << key_bits) - 1);
}

inline u128 prefix_first(const Route& route, int key_bits)
{
  if (route.length == 0) return 0;
  u128 mask = key_mask(key_bits) & ~(key_mask(key_bits - route.length));
  if (route.length == key_bits) mask = key_mask(key_bits);
  return route.key & mask;
}

inline u128 prefix_last(const Route& route, int key_bits)
{
  if (route.length == 0) return key_mask(key_bits);
  if (route.length == key_bits) return route.key;
  return prefix_first(route, key_bits) | key_mask(key_bits - route.length);
}

bool        parse_address(const std::string& text, int key_bits, u128* value);
std::string format_address(u128 value, int key_bits);
bool        parse_route_line(const std::string& line, int* key_bits, Route* route, std::string* error);

struct TableWrite;

// Route files may also hold label and next-hop entries:
//   nexthop <index> <beam> <label>
//   label <in label> swap|pop <nh>                              (access)
//   label <in label> swap|pop <beam> <policer> <out label>      (transit)
bool        read_route_file(const std::string& path, std::vector<Route>* v4, std::vector<Route>* v6,
                            std::string* error, std::vector<TableWrite>* entries = nullptr);

}  // namespace router
