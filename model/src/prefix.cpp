// ============================================================================
// prefix.cpp — dotted-quad and IPv6 text forms of prefixes
// ============================================================================
#include "prefix.h"

#include "tables.h"

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

namespace router {

static bool parse_v4(const std::string& text, u128* value)
{
  unsigned a, b, c, d;
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u%c", &a, &b, &c, &d, &tail) != 4) return false;
  if (a > 255 || b > 255 || c > 255 || d > 255) return false;
  *value = (u128)((a << 24) | (b << 16) | (c << 8) | d);
  return true;
}

static bool parse_v6(const std::string& text, u128* value)
{
  std::vector<std::string> head, tail;
  size_t gap = text.find("::");
  auto split = [](const std::string& part, std::vector<std::string>& out) {
    if (part.empty()) return;
    std::stringstream stream(part);
    std::string group;
    while (std::getline(stream, group, ':')) out.push_back(group);
  };
  if (gap == std::string::npos) {
    split(text, head);
    if (head.size() != 8) return false;
  } else {
    split(text.substr(0, gap), head);
    split(text.substr(gap + 2), tail);
    if (head.size() + tail.size() > 7) return false;
  }
  std::vector<std::string> groups = head;
  for (size_t i = head.size() + tail.size(); i < 8; ++i) groups.push_back("0");
  groups.insert(groups.end(), tail.begin(), tail.end());
  u128 result = 0;
  for (const std::string& group : groups) {
    if (group.empty() || group.size() > 4) return false;
    char* end = nullptr;
    unsigned long part = std::strtoul(group.c_str(), &end, 16);
    if (*end != '\0') return false;
    result = (result << 16) | (u128)part;
  }
  *value = result;
  return true;
}

bool parse_address(const std::string& text, int key_bits, u128* value)
{
  return key_bits == 32 ? parse_v4(text, value) : parse_v6(text, value);
}

std::string format_address(u128 value, int key_bits)
{
  char buffer[64];
  if (key_bits == 32) {
    uint32_t v = (uint32_t)value;
    std::snprintf(buffer, sizeof buffer, "%u.%u.%u.%u", v >> 24, (v >> 16) & 255, (v >> 8) & 255, v & 255);
    return buffer;
  }
  std::string text;
  for (int g = 7; g >= 0; --g) {
    std::snprintf(buffer, sizeof buffer, "%x", (unsigned)((value >> (16 * g)) & 0xFFFF));
    text += buffer;
    if (g) text += ':';
  }
  return text;
}

// "<address>/<length> <next hop>" or "<address>/<length> none"
bool parse_route_line(const std::string& line, int* key_bits, Route* route, std::string* error)
{
  std::stringstream stream(line);
  std::string prefix, target;
  stream >> prefix >> target;
  size_t slash = prefix.find('/');
  if (slash == std::string::npos || target.empty()) {
    *error = "expected <prefix>/<length> <next hop>: " + line;
    return false;
  }
  std::string address = prefix.substr(0, slash);
  *key_bits = address.find(':') != std::string::npos ? 128 : 32;
  if (!parse_address(address, *key_bits, &route->key)) {
    *error = "bad address: " + address;
    return false;
  }
  char* end = nullptr;
  long length = std::strtol(prefix.c_str() + slash + 1, &end, 10);
  if (*end != '\0' || length < 0 || length > *key_bits) {
    *error = "bad prefix length: " + prefix;
    return false;
  }
  route->length = (int)length;
  route->key    = prefix_first(*route, *key_bits);
  if (target == "none") {
    route->result = 0;
  } else {
    long nh = std::strtol(target.c_str(), &end, 0);
    if (*end != '\0' || nh < 0 || nh > 4095) {
      *error = "bad next hop: " + target;
      return false;
    }
    route->result = (uint16_t)(RESULT_VALID | nh);
  }
  return true;
}

static bool parse_entry_line(const std::string& line, TableWrite* write, std::string* error)
{
  std::stringstream stream(line);
  std::vector<std::string> f;
  for (std::string token; stream >> token;) f.push_back(token);
  std::vector<long> v;
  for (size_t i = 1; i < f.size(); ++i) {
    if (f[i] == "swap" || f[i] == "pop") continue;
    char* end = nullptr;
    v.push_back(std::strtol(f[i].c_str(), &end, 0));
    if (*end != '\0' || v.back() < 0) {
      *error = "bad number " + f[i];
      return false;
    }
  }
  bool pop = f.size() > 2 && f[2] == "pop";
  if (f[0] == "nexthop" && v.size() == 3 && v[0] < 4096 && v[1] < 16 && v[2] < (1 << 20)) {
    *write = {TID_NEXTHOP, (int)v[0], nexthop_word(true, (int)v[1], (uint32_t)v[2])};
    return true;
  }
  if (f[0] == "label" && f.size() > 2 && (f[2] == "swap" || f[2] == "pop")) {
    if (v.size() == 2 && v[0] >= 16 && v[0] < 8192 && v[1] < 4096) {
      *write = {TID_LABEL_A, (int)v[0], label_a_word(pop, true, (int)v[1])};
      return true;
    }
    if (v.size() == 4 && v[0] >= 16 && v[0] < 32768 && v[1] < 16 && v[2] < 2048 && v[3] < (1 << 20)) {
      *write = {TID_LABEL_B, (int)v[0], label_b_word(true, pop ? 1 : 0, (int)v[1], (int)v[2], (uint32_t)v[3])};
      return true;
    }
  }
  *error = "bad table entry: " + line;
  return false;
}

bool read_route_file(const std::string& path, std::vector<Route>* v4, std::vector<Route>* v6,
                     std::string* error, std::vector<TableWrite>* entries)
{
  std::ifstream file(path);
  if (!file) {
    *error = "cannot open " + path;
    return false;
  }
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
    size_t first = line.find_first_not_of(" \t");
    if (line.compare(first, 7, "nexthop") == 0 || line.compare(first, 5, "label") == 0) {
      TableWrite write;
      if (!parse_entry_line(line, &write, error)) {
        *error = path + ":" + std::to_string(number) + ": " + *error;
        return false;
      }
      if (entries) entries->push_back(write);
      continue;
    }
    Route route;
    int key_bits = 0;
    if (!parse_route_line(line, &key_bits, &route, error)) {
      *error = path + ":" + std::to_string(number) + ": " + *error;
      return false;
    }
    (key_bits == 32 ? v4 : v6)->push_back(route);
  }
  return true;
}

}  // namespace router
