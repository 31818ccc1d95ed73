// ============================================================================
// range_table.cpp — interval compiler, hitless update and table walk
// ============================================================================
#include "range_table.h"

#include <algorithm>
#include <map>

namespace router {

const RangeFormat RANGE_V4 = {32, 11, TID_V4_LEAF, TID_V4_NODE, TID_V4_DEFAULT};
const RangeFormat RANGE_V6 = {128, 9, TID_V6_LEAF, TID_V6_NODE, TID_V6_DEFAULT};

// ---------------------------------------------------------------------------
// Prefixes to intervals
// ---------------------------------------------------------------------------
bool route_segments(const std::vector<Route>& routes, int key_bits, std::vector<Segment>* segments,
                    std::string* error)
{
  // later duplicates replace earlier ones
  std::map<std::pair<u128, int>, uint16_t> unique;
  for (const Route& route : routes) {
    if (route.length < 0 || route.length > key_bits) {
      *error = "prefix length out of range";
      return false;
    }
    unique[{prefix_first(route, key_bits), route.length}] = route.result;
  }

  struct Open {
    u128     last;
    uint16_t result;
  };
  std::vector<Open> stack;
  segments->assign(1, Segment{0, 0});

  auto emit = [&](u128 start, uint16_t result) {
    if (segments->back().start == start) {
      segments->back().result = result;
      if (segments->size() > 1 && (*segments)[segments->size() - 2].result == result) segments->pop_back();
    } else if (segments->back().result != result) {
      segments->push_back(Segment{start, result});
    }
  };
  auto close_top = [&]() {
    u128 last = stack.back().last;
    stack.pop_back();
    if (last != key_mask(key_bits)) emit(last + 1, stack.empty() ? 0 : stack.back().result);
  };

  // (first, length) order puts every prefix after the ones that contain it
  for (const auto& item : unique) {
    Route route;
    route.key    = item.first.first;
    route.length = item.first.second;
    u128 first = route.key;
    u128 last  = prefix_last(route, key_bits);
    while (!stack.empty() && stack.back().last < first) close_top();
    emit(first, item.second);
    stack.push_back(Open{last, item.second});
  }
  while (!stack.empty()) close_top();
  return true;
}

// ---------------------------------------------------------------------------
// Word encodings
// ---------------------------------------------------------------------------
Words leaf_word(const RangeImage& image, int word)
{
  const RangeFormat& f = image.format;
  Words data = words_for_bits(8 * f.entry_bits());
  for (int i = 0; i < 8; ++i) {
    int e   = 8 * word + i;
    int low = i * f.entry_bits();
    field_set(data, low, f.key_bits, image.key[e]);
    field_set(data, low + f.key_bits, 13, image.result[e]);
  }
  return data;
}

Words node_word(const RangeFormat& format, u128 key)
{
  Words data = words_for_bits(format.key_bits);
  field_set(data, 0, format.key_bits, key);
  return data;
}

// node whose separator is the first key of this leaf word (word > 0)
int node_of_word(const RangeFormat& format, int word)
{
  int low = 0;
  while (((word >> low) & 1) == 0) ++low;
  int depth = format.levels - 1 - low;
  int m     = (word - (1 << low)) >> (low + 1);
  return (1 << depth) + m;
}

uint16_t image_lookup(const RangeImage& image, u128 address)
{
  auto it = std::upper_bound(image.key.begin(), image.key.end(), address);
  if (it == image.key.begin()) return image.default_result;
  return image.result[(it - image.key.begin()) - 1];
}

static void set_separators(RangeImage& image)
{
  const RangeFormat& f = image.format;
  image.separator.assign(f.words(), 0);
  for (int w = 1; w < f.words(); ++w) image.separator[node_of_word(f, w)] = image.key[8 * w];
}

// ---------------------------------------------------------------------------
// Full image
// ---------------------------------------------------------------------------
bool compile_range(const RangeFormat& format, const std::vector<Route>& routes, RangeImage* image,
                   std::vector<TableWrite>* writes, std::string* error)
{
  std::vector<Segment> segments;
  if (!route_segments(routes, format.key_bits, &segments, error)) return false;
  int used = (int)segments.size() - 1;
  if (used > format.entries()) {
    *error = "route list needs " + std::to_string(used) + " intervals, table holds " +
             std::to_string(format.entries());
    return false;
  }

  image->format         = format;
  image->default_result = segments[0].result;
  // Entries are spread evenly and each gap repeats the entry before it, so
  // that a later insert finds a spare entry close by.
  image->key.assign(format.entries(), key_mask(format.key_bits));
  image->result.assign(format.entries(), segments[0].result);
  for (int e = 0; e < used; ++e) {
    int first = (int)((int64_t)e * format.entries() / used);
    int last  = (int)((int64_t)(e + 1) * format.entries() / used);
    for (int slot = first; slot < last; ++slot) {
      image->key[slot]    = segments[e + 1].start;
      image->result[slot] = segments[e + 1].result;
    }
  }
  set_separators(*image);

  if (writes) {
    for (int w = 0; w < format.words(); ++w) writes->push_back({format.leaf_table, w, leaf_word(*image, w)});
    for (int n = 1; n < format.words(); ++n)
      writes->push_back({format.node_table, n, node_word(format, image->separator[n])});
    writes->push_back({format.default_table, 0, Words{image->default_result}});
  }
  return true;
}

// ---------------------------------------------------------------------------
// Hitless update
// ---------------------------------------------------------------------------
namespace {

class Updater {
public:
  Updater(RangeImage& image, std::vector<TableWrite>* writes) : image_(image), writes_(writes) {}

  int  count() const { return (int)image_.key.size(); }
  u128 key(int e) const { return image_.key[e]; }

  int last_with_key(u128 value) const
  {
    auto it = std::upper_bound(image_.key.begin(), image_.key.end(), value);
    int e = (int)(it - image_.key.begin()) - 1;
    return (e >= 0 && image_.key[e] == value) ? e : -1;
  }

  bool has_key(u128 value) const { return last_with_key(value) >= 0; }

  uint16_t current(u128 address) const { return image_lookup(image_, address); }

  uint16_t before(int e) const { return e == 0 ? image_.default_result : image_.result[e - 1]; }

  // An entry whose removal leaves every answer unchanged. The entries that
  // bound the interval being changed are kept even when redundant.
  bool spare(int e) const
  {
    if (e + 1 < count() && image_.key[e] == image_.key[e + 1]) return true;
    if (image_.key[e] == keep_low_ || image_.key[e] == keep_high_) return false;
    return image_.result[e] == before(e);
  }

  void keep(u128 low, u128 high)
  {
    keep_low_  = low;
    keep_high_ = high;
  }

  void set_entry(int e, u128 value, uint16_t result)
  {
    int word = e / 8;
    if (word != dirty_word_) {
      flush();
      dirty_word_  = word;
      dirty_first_ = image_.key[8 * word];
      dirty_data_  = leaf_word(image_, word);
    }
    image_.key[e]    = value;
    image_.result[e] = result;
  }

  void set_default(uint16_t result)
  {
    flush();
    image_.default_result = result;
    writes_->push_back({image_.format.default_table, 0, Words{result}});
  }

  // A separator that rises is written before its leaf word, one that falls
  // after it, so a walk in between always ends on a word that holds its answer.
  void flush()
  {
    if (dirty_word_ < 0) return;
    const RangeFormat& f = image_.format;
    int  word  = dirty_word_;
    u128 first = image_.key[8 * word];
    Words data = leaf_word(image_, word);
    dirty_word_ = -1;
    if (data == dirty_data_) return;

    TableWrite leaf = {f.leaf_table, word, data};
    if (word == 0 || first == dirty_first_) {
      writes_->push_back(leaf);
      return;
    }
    int node = node_of_word(f, word);
    image_.separator[node] = first;
    TableWrite separator = {f.node_table, node, node_word(f, first)};
    if (first > dirty_first_) {
      writes_->push_back(separator);
      writes_->push_back(leaf);
    } else {
      writes_->push_back(leaf);
      writes_->push_back(separator);
    }
  }

  // Add an entry at key value without changing any answer. The nearest spare
  // entry is absorbed by shifting the entries in between by one place.
  bool split(u128 value, std::string* error)
  {
    uint16_t result = current(value);
    int p = (int)(std::upper_bound(image_.key.begin(), image_.key.end(), value) - image_.key.begin());
    int spare_after = -1, spare_before = -1;
    for (int e = p; e < count(); ++e)
      if (spare(e)) { spare_after = e; break; }
    for (int e = p - 1; e >= 0; --e)
      if (spare(e)) { spare_before = e; break; }
    if (spare_after < 0 && spare_before < 0) {
      *error = "update needs more than " + std::to_string(count()) + " intervals at once";
      return false;
    }
    bool toward_tail = spare_after >= 0 && (spare_before < 0 || spare_after - p <= p - 1 - spare_before);
    if (toward_tail) {
      for (int e = spare_after; e > p; --e) set_entry(e, image_.key[e - 1], image_.result[e - 1]);
      set_entry(p, value, result);
    } else {
      for (int e = spare_before; e < p - 1; ++e) set_entry(e, image_.key[e + 1], image_.result[e + 1]);
      set_entry(p - 1, value, result);
    }
    return true;
  }

  void set_result(u128 value, uint16_t result)
  {
    for (int e = last_with_key(value); e >= 0 && image_.key[e] == value; --e)
      if (image_.result[e] != result) set_entry(e, value, result);
  }

private:
  RangeImage&              image_;
  std::vector<TableWrite>* writes_;
  int                      dirty_word_  = -1;
  u128                     dirty_first_ = 0;
  Words                    dirty_data_;
  u128                     keep_low_  = 0;
  u128                     keep_high_ = 0;
};

}  // namespace

bool update_range(RangeImage& image, const std::vector<Route>& routes, std::vector<TableWrite>* writes,
                  std::string* error)
{
  const RangeFormat& f = image.format;
  std::vector<Segment> target;
  if (!route_segments(routes, f.key_bits, &target, error)) return false;
  auto wanted = [&](u128 address) {
    auto it = std::upper_bound(target.begin(), target.end(), address,
                               [](u128 a, const Segment& s) { return a < s.start; });
    return (it - 1)->result;
  };

  // every point where the old or the new answer may change
  std::vector<u128> points;
  for (u128 k : image.key)
    if (k != 0) points.push_back(k);
  for (const Segment& s : target)
    if (s.start != 0) points.push_back(s.start);
  std::sort(points.begin(), points.end());
  points.erase(std::unique(points.begin(), points.end()), points.end());

  // Sweep upward: addresses below the sweep already answer the new route,
  // the rest still answer the old one.
  Updater updater(image, writes);
  for (size_t i = 0; i <= points.size(); ++i) {
    u128 here = i == 0 ? 0 : points[i - 1];
    uint16_t result = wanted(here);
    if (updater.current(here) == result) continue;

    updater.keep(here, i < points.size() ? points[i] : here);
    if (i < points.size() && !updater.has_key(points[i]))
      if (!updater.split(points[i], error)) return false;
    if (here == 0 && !updater.has_key(0)) {
      updater.set_default(result);
      continue;
    }
    if (!updater.has_key(here))
      if (!updater.split(here, error)) return false;
    updater.set_result(here, result);
  }
  updater.flush();
  return true;
}

// ---------------------------------------------------------------------------
// Hardware walk
// ---------------------------------------------------------------------------
WalkResult range_walk(const TableStore& store, const RangeFormat& format, u128 address)
{
  WalkResult out;
  int node = 1;
  for (int level = 0; level < format.levels; ++level) {
    const Words& data = store.read(format.node_table, node);
    out.ecc_error |= store.bad(format.node_table, node);
    u128 separator = field_get(data, 0, format.key_bits);
    node = 2 * node + (address >= separator ? 1 : 0);
  }
  int word = node - format.words();

  const Words& leaf = store.read(format.leaf_table, word);
  out.ecc_error |= store.bad(format.leaf_table, word);
  int found = -1;
  for (int i = 0; i < 8; ++i)
    if (field_get(leaf, i * format.entry_bits(), format.key_bits) <= address) found = i;

  if (found >= 0) {
    out.result = (uint16_t)field_get(leaf, found * format.entry_bits() + format.key_bits, 13);
  } else if (word == 0) {
    out.result = (uint16_t)(store.read(format.default_table, 0)[0] & 0x1FFF);
    out.ecc_error |= store.bad(format.default_table, 0);
  } else {
    out.result = (uint16_t)field_get(leaf, format.key_bits, 13);
  }
  return out;
}

}  // namespace router
