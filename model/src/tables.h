// ============================================================================
// tables.h — table ids, sizes, entry layouts and table store
// ============================================================================
#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "bits.h"

namespace router {

enum TableId : int {
  TID_V4_LEAF    = 0x01,
  TID_V4_NODE    = 0x02,
  TID_V4_DEFAULT = 0x03,
  TID_V6_LEAF    = 0x11,
  TID_V6_NODE    = 0x12,
  TID_V6_DEFAULT = 0x13,
  TID_LABEL_A    = 0x21,
  TID_NEXTHOP    = 0x22,
  TID_LABEL_B    = 0x31,
  TID_POL_CFG    = 0x41,
  TID_POL_STATE  = 0x42,
};

struct TableShape {
  int table;
  int depth;
  int data_bits;
};

// depth and width of every table; POL_STATE depth depends on the variant
bool table_shape(int table, int variant, TableShape* shape);

struct TableWrite {
  int   table = 0;
  int   index = 0;
  Words data;
};

// Host-visible contents of every table, as data words without check bits.
// Words marked bad stand for an uncorrectable error until rewritten.
class TableStore {
public:
  explicit TableStore(int variant = 0);
  void         reset();
  bool         write(int table, int index, const Words& data);
  const Words& read(int table, int index) const;
  bool         bad(int table, int index) const;
  void         mark_bad(int table, int index);

private:
  int                                  variant_;
  std::map<int, std::vector<Words>>    rows_;
  std::set<std::pair<int, int>>        bad_;
  Words                                empty_;
};

void apply_writes(TableStore& store, const std::vector<TableWrite>& writes);

// LABEL_A {action[13], valid[12], nh[11:0]}
inline Words label_a_word(bool pop, bool valid, int nh)
{
  return Words{(uint32_t)((pop ? 1u << 13 : 0) | (valid ? 1u << 12 : 0) | (nh & 0xFFF))};
}

// NEXTHOP {valid[24], beam[23:20], label[19:0]}
inline Words nexthop_word(bool valid, int beam, uint32_t label)
{
  return Words{(uint32_t)((valid ? 1u << 24 : 0) | ((beam & 15u) << 20) | (label & 0xFFFFF))};
}

// LABEL_B {valid[37], action[36:35], beam[34:31], policer[30:20], label[19:0]}
inline Words label_b_word(bool valid, int action, int beam, int policer, uint32_t label)
{
  Words data(2, 0);
  field_set(data, 0, 20, label & 0xFFFFF);
  field_set(data, 20, 11, (unsigned)policer & 0x7FF);
  field_set(data, 31, 4, (unsigned)beam & 15);
  field_set(data, 35, 2, (unsigned)action & 3);
  field_set(data, 37, 1, valid ? 1 : 0);
  return data;
}

}  // namespace router
