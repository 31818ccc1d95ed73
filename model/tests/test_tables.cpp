// ============================================================================
// test_tables.cpp — interval compiler and hitless update tests
// ============================================================================
#include <algorithm>
#include <random>
#include <set>

#include "../src/lpm.h"
#include "../src/range_table.h"
#include "test_main.h"

using namespace router;

namespace {

std::mt19937_64 random_source(2026);

u128 random_key(int key_bits)
{
  u128 value = ((u128)random_source() << 64) | random_source();
  return value & key_mask(key_bits);
}

Route make_route(u128 key, int length, int nh, int key_bits)
{
  Route route;
  route.key    = key;
  route.length = length;
  route.key    = prefix_first(route, key_bits);
  route.result = (uint16_t)(RESULT_VALID | (nh & 0xFFF));
  return route;
}

// every prefix edge and its neighbours, both ends of the space, and random keys
std::vector<u128> probe_addresses(const std::vector<Route>& routes, int key_bits, int extra)
{
  std::vector<u128> probes = {0, 1, key_mask(key_bits), key_mask(key_bits) - 1};
  u128 mask = key_mask(key_bits);
  for (const Route& route : routes) {
    u128 first = prefix_first(route, key_bits);
    u128 last  = prefix_last(route, key_bits);
    for (u128 edge : {first, last}) {
      probes.push_back(edge);
      probes.push_back((edge - 1) & mask);
      probes.push_back((edge + 1) & mask);
    }
  }
  for (int i = 0; i < extra; ++i) probes.push_back(random_key(key_bits));
  return probes;
}

PrefixTrie build_trie(const std::vector<Route>& routes, int key_bits)
{
  PrefixTrie trie(key_bits);
  for (const Route& route : routes) trie.insert(route);
  return trie;
}

// count of probes where the walk on the stored words disagrees with the trie
int walk_mismatches(const TableStore& store, const RangeFormat& format, const PrefixTrie& trie,
                    const std::vector<u128>& probes, bool report)
{
  int bad = 0;
  for (u128 address : probes) {
    WalkResult walk = range_walk(store, format, address);
    uint16_t expected = trie.lookup(address);
    if (walk.result != expected) {
      if (report && bad < 3)
        std::printf("  %s: walk %04x, trie %04x\n", format_address(address, format.key_bits).c_str(),
                    walk.result, expected);
      ++bad;
    }
  }
  return bad;
}

bool check_full_table(const RangeFormat& format, const std::vector<Route>& routes, const char* name)
{
  RangeImage image;
  std::vector<TableWrite> writes;
  std::string error;
  if (!compile_range(format, routes, &image, &writes, &error)) {
    std::printf("  %s: %s\n", name, error.c_str());
    return false;
  }
  TableStore store;
  apply_writes(store, writes);
  PrefixTrie trie = build_trie(routes, format.key_bits);
  std::vector<u128> probes = probe_addresses(routes, format.key_bits, 50000);
  int bad = walk_mismatches(store, format, trie, probes, true);
  if (bad) std::printf("  %s: %d of %zu probes wrong\n", name, bad, probes.size());
  return bad == 0;
}

std::vector<Route> typical_v4(int count, int seed)
{
  std::mt19937 random(seed);
  static const int lengths[] = {8, 12, 16, 16, 19, 20, 22, 22, 23, 24, 24, 24, 24, 24, 24, 28, 30, 32, 32};
  std::vector<Route> routes = {make_route(0, 0, 1, 32)};
  std::set<std::pair<uint32_t, int>> seen;
  while ((int)routes.size() < count) {
    int length = lengths[random() % (sizeof lengths / sizeof lengths[0])];
    uint32_t key = random();
    // cluster half of the routes under a few aggregates so that they nest
    if (random() & 1) key = (0x0A000000u | (key & 0x00FFFFFFu)) ^ ((random() % 4) << 22);
    Route route = make_route(key, length, (int)(random() % 4096), 32);
    if (!seen.insert({(uint32_t)route.key, length}).second) continue;
    if (random() % 50 == 0) route.result = 0;
    routes.push_back(route);
  }
  return routes;
}

std::vector<Route> typical_v6(int count, int seed)
{
  std::mt19937 random(seed);
  static const int lengths[] = {16, 29, 32, 32, 36, 40, 44, 48, 48, 48, 48, 56, 64, 64, 64, 128};
  std::vector<Route> routes;
  std::set<std::pair<u128, int>> seen;
  while ((int)routes.size() < count) {
    int length = lengths[random() % (sizeof lengths / sizeof lengths[0])];
    u128 key = random_key(128);
    if (random() & 1) key = ((u128)0x20010DB8u << 96) | (key & (((u128)1 << 90) - 1));
    Route route = make_route(key, length, (int)(random() % 4096), 128);
    if (!seen.insert({route.key, length}).second) continue;
    routes.push_back(route);
  }
  return routes;
}

}  // namespace

// ---------------------------------------------------------------------------
// Full-size images against the trie
// ---------------------------------------------------------------------------
MODEL_TEST(compiler_v4_host_routes_top13_bits)
{
  std::vector<Route> routes;
  for (uint32_t i = 0; i < 8192; ++i)
    routes.push_back(make_route((u128)((i << 19) | (uint32_t)(random_source() & 0x7FFFF)), 32, (int)(i % 4096), 32));
  return check_full_table(RANGE_V4, routes, "8,192 /32 routes");
}

MODEL_TEST(compiler_v4_nested_chain)
{
  for (int k : {1, 2, 7, 13, 20}) {
    std::vector<Route> routes;
    for (int j = 1; j <= k; ++j) routes.push_back(make_route((u128)1 << (32 - j), j, j, 32));
    for (uint32_t i = 0; i < 4096; ++i)
      routes.push_back(make_route((u128)i << (32 - k - 12), k + 12, (int)(100 + i % 3000), 32));
    if (!check_full_table(RANGE_V4, routes, "nested chain")) {
      std::printf("  k = %d\n", k);
      return false;
    }
  }
  return true;
}

MODEL_TEST(compiler_v6_host_routes)
{
  std::vector<Route> routes;
  for (int i = 0; i < 2048; ++i) routes.push_back(make_route(random_key(128), 128, i, 128));
  return check_full_table(RANGE_V6, routes, "2,048 /128 routes");
}

MODEL_TEST(compiler_typical_tables)
{
  for (int seed : {1, 2, 3})
    if (!check_full_table(RANGE_V4, typical_v4(8192, seed), "typical IPv4")) return false;
  for (int seed : {4, 5})
    if (!check_full_table(RANGE_V6, typical_v6(2048, seed), "typical IPv6")) return false;
  return check_full_table(RANGE_V4, {}, "empty IPv4") && check_full_table(RANGE_V6, {}, "empty IPv6");
}

MODEL_TEST(compiler_rejects_oversize_list)
{
  // 8,193 isolated host routes need 16,386 interval starts
  std::vector<Route> routes;
  for (uint32_t i = 0; i < 8193; ++i) routes.push_back(make_route((u128)(i * 4u + 2), 32, 1, 32));
  RangeImage image;
  std::string error;
  EXPECT(!compile_range(RANGE_V4, routes, &image, nullptr, &error), "oversize list accepted");
  EXPECT(error.find("16386") != std::string::npos, "unexpected message: %s", error.c_str());
  return true;
}

MODEL_TEST(walk_checker_catches_bad_image)
{
  std::vector<Route> routes = typical_v4(2000, 9);
  RangeImage image;
  std::vector<TableWrite> writes;
  std::string error;
  EXPECT(compile_range(RANGE_V4, routes, &image, &writes, &error), "%s", error.c_str());
  TableStore store;
  apply_writes(store, writes);
  PrefixTrie trie = build_trie(routes, 32);
  std::vector<u128> probes = probe_addresses(routes, 32, 1000);

  // a leaf word copied from further up, then a separator that points too far
  Words leaf = store.read(TID_V4_LEAF, 100);
  store.write(TID_V4_LEAF, 100, store.read(TID_V4_LEAF, 140));
  EXPECT(walk_mismatches(store, RANGE_V4, trie, probes, false) > 0, "misplaced leaf word not seen");
  store.write(TID_V4_LEAF, 100, leaf);
  EXPECT(walk_mismatches(store, RANGE_V4, trie, probes, false) == 0, "restored image wrong");
  int node = node_of_word(RANGE_V4, 100);
  store.write(TID_V4_NODE, node, node_word(RANGE_V4, image.key[8 * 140]));
  EXPECT(walk_mismatches(store, RANGE_V4, trie, probes, false) > 0, "bad separator not seen");
  return true;
}

// ---------------------------------------------------------------------------
// Hitless updates, checked after every single write
// ---------------------------------------------------------------------------
namespace {

struct UpdateStats {
  int writes = 0;
  int images = 0;
};

// Applies the sequence one write at a time. Every image must answer each probe
// with its old or its new route, and the last one with the new route.
bool check_update_sequence(const RangeFormat& format, TableStore& store, RangeImage& image,
                           const std::vector<Route>& old_routes, const std::vector<Route>& new_routes,
                           UpdateStats* stats, bool expect_failure = false)
{
  PrefixTrie before = build_trie(old_routes, format.key_bits);
  PrefixTrie after  = build_trie(new_routes, format.key_bits);
  std::vector<Route> all = old_routes;
  all.insert(all.end(), new_routes.begin(), new_routes.end());
  std::vector<u128> probes = probe_addresses(all, format.key_bits, 300);

  std::vector<TableWrite> writes;
  std::string error;
  if (expect_failure) {
    RangeImage fresh;
    compile_range(format, new_routes, &fresh, &writes, &error);
  } else if (!update_range(image, new_routes, &writes, &error)) {
    std::printf("  update failed: %s\n", error.c_str());
    return false;
  }

  int violations = 0;
  for (size_t n = 0; n < writes.size(); ++n) {
    store.write(writes[n].table, writes[n].index, writes[n].data);
    for (u128 address : probes) {
      uint16_t seen = range_walk(store, format, address).result;
      if (seen == before.lookup(address) || seen == after.lookup(address)) continue;
      if (!expect_failure && violations < 3)
        std::printf("  write %zu (table %02x index %d): %s gives %04x, old %04x, new %04x\n", n,
                    writes[n].table, writes[n].index, format_address(address, format.key_bits).c_str(),
                    seen, before.lookup(address), after.lookup(address));
      ++violations;
    }
  }
  if (expect_failure) return violations > 0;

  int wrong = walk_mismatches(store, format, after, probes, true);
  if (stats) {
    stats->writes += (int)writes.size();
    stats->images += (int)writes.size();
  }
  return violations == 0 && wrong == 0;
}

std::vector<Route> mutate(const std::vector<Route>& routes, int key_bits, int changes, std::mt19937& random)
{
  std::vector<Route> out = routes;
  for (int c = 0; c < changes && !out.empty(); ++c) {
    switch (random() % 3) {
    case 0:
      out.erase(out.begin() + random() % out.size());
      break;
    case 1:
      out[random() % out.size()].result = (uint16_t)(RESULT_VALID | (random() % 4096));
      break;
    default: {
      // new prefix inside or beside an existing one
      const Route& base = out[random() % out.size()];
      int length = std::min(key_bits, base.length + (int)(random() % 9));
      u128 key = base.key | (random_key(key_bits) & key_mask(key_bits - base.length));
      if (random() % 4 == 0) { key = random_key(key_bits); length = 1 + random() % key_bits; }
      out.push_back(make_route(key, length, (int)(random() % 4096), key_bits));
    }
    }
  }
  return out;
}

bool update_rounds(const RangeFormat& format, std::vector<Route> routes, int rounds, int changes, int seed,
                   UpdateStats* stats)
{
  std::mt19937 random(seed);
  RangeImage image;
  std::vector<TableWrite> writes;
  std::string error;
  EXPECT(compile_range(format, routes, &image, &writes, &error), "%s", error.c_str());
  TableStore store;
  apply_writes(store, writes);
  for (int r = 0; r < rounds; ++r) {
    std::vector<Route> next = mutate(routes, format.key_bits, changes, random);
    if (!check_update_sequence(format, store, image, routes, next, stats)) {
      std::printf("  round %d of seed %d\n", r, seed);
      return false;
    }
    routes = next;
  }
  return true;
}

}  // namespace

MODEL_TEST(hitless_update_v4_every_image)
{
  UpdateStats stats;
  for (int seed = 1; seed <= 2; ++seed)
    if (!update_rounds(RANGE_V4, typical_v4(300, seed), 5, 40, seed, &stats)) return false;
  std::printf("  %d writes, every intermediate image checked\n", stats.writes);
  return true;
}

MODEL_TEST(hitless_update_v6_every_image)
{
  UpdateStats stats;
  for (int seed = 1; seed <= 2; ++seed)
    if (!update_rounds(RANGE_V6, typical_v6(200, seed), 4, 30, 100 + seed, &stats)) return false;
  std::printf("  %d writes, every intermediate image checked\n", stats.writes);
  return true;
}

MODEL_TEST(hitless_update_nearly_full_small_table)
{
  // 16 leaf words of 8 entries, so that shifts cross many words and spares are rare
  RangeFormat small = RANGE_V4;
  small.levels = 4;
  UpdateStats stats;
  for (int seed = 1; seed <= 6; ++seed) {
    std::mt19937 random(seed);
    std::vector<Route> routes;
    for (int i = 0; i < 45; ++i) routes.push_back(make_route(random(), 8 + random() % 25, (int)(random() % 4096), 32));
    if (!update_rounds(small, routes, 8, 12, 50 + seed, &stats)) return false;
  }
  std::printf("  %d writes, every intermediate image checked\n", stats.writes);
  return true;
}

MODEL_TEST(hitless_update_special_cases)
{
  std::mt19937 random(77);
  std::vector<Route> table = typical_v4(150, 77);
  std::vector<Route> with_default = table;
  with_default.push_back(make_route(0, 0, 4000, 32));
  std::vector<Route> low_edge = {make_route(0, 8, 5, 32), make_route(0, 32, 6, 32), make_route(~0u, 32, 7, 32)};

  struct Case { const char* name; std::vector<Route> from, to; };
  std::vector<Case> cases = {
    {"empty to table", {}, table},
    {"table to empty", table, {}},
    {"default route change", table, with_default},
    {"address zero and top", {}, low_edge},
    {"edges to table", low_edge, table},
  };
  for (const Case& c : cases) {
    RangeImage image;
    std::vector<TableWrite> writes;
    std::string error;
    EXPECT(compile_range(RANGE_V4, c.from, &image, &writes, &error), "%s", error.c_str());
    TableStore store;
    apply_writes(store, writes);
    if (!check_update_sequence(RANGE_V4, store, image, c.from, c.to, nullptr)) {
      std::printf("  case %s\n", c.name);
      return false;
    }
  }
  return true;
}

MODEL_TEST(hitless_checker_catches_plain_rewrite)
{
  // rewriting the new image word by word in index order is not hitless
  RangeFormat small = RANGE_V4;
  small.levels = 7;
  std::vector<Route> from = typical_v4(300, 31);
  std::mt19937 random(31);
  std::vector<Route> to = mutate(from, 32, 60, random);
  RangeImage image;
  std::vector<TableWrite> writes;
  std::string error;
  EXPECT(compile_range(small, from, &image, &writes, &error), "%s", error.c_str());
  TableStore store;
  apply_writes(store, writes);
  EXPECT(check_update_sequence(small, store, image, from, to, nullptr, true),
         "plain rewrite passed the image-by-image check");
  return true;
}

MODEL_TEST(hitless_update_full_size_sampled)
{
  // 8,192 isolated host routes, each moved up by one address: the table is
  // full before and after, and the sweep must free an entry before each insert
  std::vector<Route> from, to;
  for (uint32_t i = 0; i < 8192; ++i) {
    from.push_back(make_route((u128)(i << 19), 32, (int)(i % 4096), 32));
    to.push_back(make_route((u128)((i << 19) | 1), 32, (int)(i % 4096), 32));
  }
  RangeImage image;
  std::vector<TableWrite> writes;
  std::string error;
  EXPECT(compile_range(RANGE_V4, from, &image, &writes, &error), "%s", error.c_str());
  TableStore store;
  apply_writes(store, writes);
  writes.clear();
  EXPECT(update_range(image, to, &writes, &error), "%s", error.c_str());

  PrefixTrie before = build_trie(from, 32), after = build_trie(to, 32);
  std::vector<Route> all = from;
  all.insert(all.end(), to.begin(), to.end());
  std::vector<u128> probes = probe_addresses(all, 32, 1000);
  std::mt19937 random(3);
  for (size_t n = 0; n < writes.size(); ++n) {
    store.write(writes[n].table, writes[n].index, writes[n].data);
    for (int k = 0; k < 200; ++k) {
      u128 address = probes[random() % probes.size()];
      uint16_t seen = range_walk(store, RANGE_V4, address).result;
      EXPECT(seen == before.lookup(address) || seen == after.lookup(address), "write %zu: %s gives %04x", n,
             format_address(address, 32).c_str(), seen);
    }
  }
  EXPECT(walk_mismatches(store, RANGE_V4, after, probes, true) == 0, "final image wrong");
  std::printf("  %zu writes, 200 sampled probes per image\n", writes.size());
  return true;
}

MODEL_TEST(route_file_entries)
{
  std::vector<Route> v4, v6;
  std::vector<TableWrite> entries;
  std::string error;
  EXPECT(read_route_file("tests/cases/model/tables_mixed.txt", &v4, &v6, &error, &entries), "%s", error.c_str());
  EXPECT(v4.size() == 1 && v6.empty() && entries.size() == 5, "%zu routes, %zu entries", v4.size(), entries.size());
  EXPECT(entries[0].table == TID_NEXTHOP && entries[0].index == 5 && entries[0].data[0] == 0x01312345u, "nexthop word");
  EXPECT(entries[1].data[0] == 0x01FFFFFFu, "nexthop limits %08x", entries[1].data[0]);
  EXPECT(entries[2].table == TID_LABEL_A && entries[2].data[0] == 0x1005u, "swap label word %x", entries[2].data[0]);
  EXPECT(entries[3].index == 8191 && entries[3].data[0] == 0x3FFFu, "pop label word %x", entries[3].data[0]);
  // valid, action 1, beam 15, policer 2,047, label 0xABCDE
  u128 expected = ((u128)1 << 37) | ((u128)1 << 35) | ((u128)15 << 31) | ((u128)2047 << 20) | 0xABCDE;
  EXPECT(entries[4].table == TID_LABEL_B && field_get(entries[4].data, 0, 38) == expected, "transit label word");

  std::vector<Route> none4, none6;
  EXPECT(!read_route_file("tests/cases/model/trace_access_basic.txt", &none4, &none6, &error), "trace read as routes");
  return true;
}
