// ============================================================================
// tables.cpp — table shapes and the table store
// ============================================================================
#include "tables.h"

namespace router {

bool table_shape(int table, int variant, TableShape* shape)
{
  static const TableShape shapes[] = {
    {TID_V4_LEAF,    2048,  360},
    {TID_V4_NODE,    2048,  32},
    {TID_V4_DEFAULT, 1,     13},
    {TID_V6_LEAF,    512,   1128},
    {TID_V6_NODE,    512,   128},
    {TID_V6_DEFAULT, 1,     13},
    {TID_LABEL_A,    8192,  14},
    {TID_NEXTHOP,    4096,  25},
    {TID_LABEL_B,    32768, 38},
    {TID_POL_CFG,    256,   64},
    {TID_POL_STATE,  4096,  72},
  };
  for (const TableShape& candidate : shapes) {
    if (candidate.table != table) continue;
    *shape = candidate;
    if (table == TID_POL_STATE && variant == 1) shape->depth = 2048;
    return true;
  }
  return false;
}

TableStore::TableStore(int variant) : variant_(variant) { reset(); }

void TableStore::reset()
{
  rows_.clear();
  bad_.clear();
  static const int tables[] = {TID_V4_LEAF, TID_V4_NODE, TID_V4_DEFAULT, TID_V6_LEAF, TID_V6_NODE,
                               TID_V6_DEFAULT, TID_LABEL_A, TID_NEXTHOP, TID_LABEL_B,
                               TID_POL_CFG, TID_POL_STATE};
  for (int table : tables) {
    TableShape shape = {table, 0, 0};
    table_shape(table, variant_, &shape);
    rows_[table].assign(shape.depth, words_for_bits(shape.data_bits));
  }
}

bool TableStore::write(int table, int index, const Words& data)
{
  TableShape shape = {table, 0, 0};
  if (!table_shape(table, variant_, &shape) || index < 0 || index >= shape.depth) return false;
  Words& row = rows_[table][index];
  for (size_t i = 0; i < row.size(); ++i) row[i] = i < data.size() ? data[i] : 0;
  if (shape.data_bits % 32) row.back() &= (1u << (shape.data_bits % 32)) - 1;
  bad_.erase({table, index});
  return true;
}

const Words& TableStore::read(int table, int index) const
{
  auto found = rows_.find(table);
  if (found == rows_.end() || index < 0 || index >= (int)found->second.size()) return empty_;
  return found->second[index];
}

bool TableStore::bad(int table, int index) const { return bad_.count({table, index}) != 0; }

void TableStore::mark_bad(int table, int index) { bad_.insert({table, index}); }

void apply_writes(TableStore& store, const std::vector<TableWrite>& writes)
{
  for (const TableWrite& write : writes) store.write(write.table, write.index, write.data);
}

}  // namespace router
