// ============================================================================
// lpm.h — reference longest-prefix search on a binary trie
// ============================================================================
#pragma once

#include <vector>

#include "prefix.h"

namespace router {

// Plain one-bit trie, kept apart from the interval compiler so that the two
// can be checked against each other.
class PrefixTrie {
public:
  explicit PrefixTrie(int key_bits);
  void     insert(const Route& route);
  uint16_t lookup(u128 address) const;   // 0 when no prefix matches

private:
  struct Node {
    int      child[2] = {-1, -1};
    bool     has_route = false;
    uint16_t result    = 0;
  };
  int               key_bits_;
  std::vector<Node> nodes_;
};

}  // namespace router
