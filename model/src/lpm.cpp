// ============================================================================
// lpm.cpp — binary trie insert and longest match
// ============================================================================
#include "lpm.h"

namespace router {

PrefixTrie::PrefixTrie(int key_bits) : key_bits_(key_bits), nodes_(1) {}

void PrefixTrie::insert(const Route& route)
{
  int node = 0;
  for (int depth = 0; depth < route.length; ++depth) {
    int bit = (int)((route.key >> (key_bits_ - 1 - depth)) & 1);
    if (nodes_[node].child[bit] < 0) {
      nodes_[node].child[bit] = (int)nodes_.size();
      nodes_.emplace_back();
    }
    node = nodes_[node].child[bit];
  }
  nodes_[node].has_route = true;
  nodes_[node].result    = route.result;
}

uint16_t PrefixTrie::lookup(u128 address) const
{
  int      node = 0;
  uint16_t best = 0;
  for (int depth = 0;; ++depth) {
    if (nodes_[node].has_route) best = nodes_[node].result;
    if (depth == key_bits_) break;
    int bit  = (int)((address >> (key_bits_ - 1 - depth)) & 1);
    int next = nodes_[node].child[bit];
    if (next < 0) break;
    node = next;
  }
  return best;
}

}  // namespace router
