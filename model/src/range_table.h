// ============================================================================
// range_table.h — sorted-interval route images and their compiler
// ============================================================================
#pragma once

#include <string>
#include <vector>

#include "prefix.h"
#include "tables.h"

namespace router {

struct RangeFormat {
  int key_bits;
  int levels;
  int leaf_table;
  int node_table;
  int default_table;

  int words() const { return 1 << levels; }
  int entries() const { return 8 << levels; }
  int entry_bits() const { return key_bits + 13; }
};

extern const RangeFormat RANGE_V4;
extern const RangeFormat RANGE_V6;

// start of an elementary interval and its route result
struct Segment {
  u128     start;
  uint16_t result;
};

struct RangeImage {
  RangeFormat           format;
  std::vector<u128>     key;
  std::vector<uint16_t> result;
  std::vector<u128>     separator;   // heap numbered, index 0 unused
  uint16_t              default_result = 0;
};

// Intervals of a prefix list; the first segment always starts at 0.
bool route_segments(const std::vector<Route>& routes, int key_bits, std::vector<Segment>* segments,
                    std::string* error);

bool compile_range(const RangeFormat& format, const std::vector<Route>& routes, RangeImage* image,
                   std::vector<TableWrite>* writes, std::string* error);

// Write sequence from the current image to one for the new routes. Every image
// in between answers each address with its old or its new route.
bool update_range(RangeImage& image, const std::vector<Route>& routes,
                  std::vector<TableWrite>* writes, std::string* error);

Words    leaf_word(const RangeImage& image, int word);
Words    node_word(const RangeFormat& format, u128 key);
int      node_of_word(const RangeFormat& format, int word);
uint16_t image_lookup(const RangeImage& image, u128 address);

// lookup walk exactly as the hardware does it, on the stored table words
struct WalkResult {
  uint16_t result    = 0;
  bool     ecc_error = false;
};
WalkResult range_walk(const TableStore& store, const RangeFormat& format, u128 address);

}  // namespace router
