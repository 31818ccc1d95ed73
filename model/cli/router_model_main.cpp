// ============================================================================
// router_model_main.cpp — command-line driver for traces and table images
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "../src/range_table.h"
#include "../src/router_model.h"

using namespace router;

namespace {

void usage()
{
  std::fprintf(stderr,
               "usage: router_model compile <routes>\n"
               "       router_model update <old routes> <new routes>\n"
               "       router_model trace <trace file>\n");
}

void print_writes(const std::vector<TableWrite>& writes)
{
  for (const TableWrite& write : writes) {
    std::printf("%02x %5d", write.table, write.index);
    for (uint32_t word : write.data) std::printf(" %08x", word);
    std::printf("\n");
  }
}

bool compile_routes(const std::string& path, RangeImage* v4, RangeImage* v6, std::vector<TableWrite>* writes)
{
  std::vector<Route> routes4, routes6;
  std::string error;
  if (!read_route_file(path, &routes4, &routes6, &error, writes) || !compile_range(RANGE_V4, routes4, v4, writes, &error) ||
      !compile_range(RANGE_V6, routes6, v6, writes, &error)) {
    std::fprintf(stderr, "error: %s\n", error.c_str());
    return false;
  }
  return true;
}

bool update_routes(const std::string& path, RangeImage* v4, RangeImage* v6, std::vector<TableWrite>* writes)
{
  std::vector<Route> routes4, routes6;
  std::string error;
  if (!read_route_file(path, &routes4, &routes6, &error, writes) || !update_range(*v4, routes4, writes, &error) ||
      !update_range(*v6, routes6, writes, &error)) {
    std::fprintf(stderr, "error: %s\n", error.c_str());
    return false;
  }
  return true;
}

long long number(const std::string& text) { return std::strtoll(text.c_str(), nullptr, 0); }

// ---------------------------------------------------------------------------
// Trace replay
// ---------------------------------------------------------------------------
int run_trace(const std::string& path)
{
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "error: cannot open %s\n", path.c_str());
    return 2;
  }
  RouterModel model(ACCESS);
  RangeImage v4, v6;
  int mismatches = 0, line_number = 0;
  std::string line;

  while (std::getline(file, line)) {
    ++line_number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    std::stringstream stream(line);
    std::vector<std::string> f;
    for (std::string token; stream >> token;) f.push_back(token);
    if (f.empty()) continue;
    const std::string& op = f[0];
    auto has = [&](size_t n) { return f.size() > n; };
    auto arg = [&](size_t n) { return has(n) ? number(f[n]) : -1; };
    bool match = true, checked = false;
    std::string shown;
    char buffer[256];

    if (op == "variant" && has(1)) {
      model = RouterModel(f[1] == "transit" ? TRANSIT : ACCESS);
    } else if ((op == "routes" || op == "update") && has(1)) {
      std::vector<TableWrite> writes;
      bool ok = op == "routes" ? compile_routes(f[1], &v4, &v6, &writes) : update_routes(f[1], &v4, &v6, &writes);
      if (!ok) return 2;
      for (const TableWrite& write : writes) model.table_write(0, write.table, write.index, write.data);
      std::snprintf(buffer, sizeof buffer, "%zu table writes", writes.size());
      shown = buffer;
    } else if (op == "reg" && has(3)) {
      model.reg_write((uint64_t)arg(1), (uint32_t)arg(2), (uint32_t)arg(3));
    } else if (op == "read" && has(2)) {
      uint32_t expected = 0;
      bool known = model.reg_read((uint64_t)arg(1), (uint32_t)arg(2), &expected);
      std::snprintf(buffer, sizeof buffer, known ? "%08x" : "not modelled", expected);
      shown = buffer;
      if (known && has(3)) { checked = true; match = (uint32_t)arg(3) == expected; }
    } else if (op == "table" && has(4)) {
      Words data;
      for (size_t n = 4; n < f.size(); ++n) data.push_back((uint32_t)number(f[n]));
      model.table_write((uint64_t)arg(1), (int)arg(2), (int)arg(3), data);
    } else if (op == "frame" && has(3)) {
      std::string hex;
      for (size_t n = 3; n < f.size(); ++n) hex += f[n];
      std::vector<uint8_t> bytes;
      for (size_t i = 0; i + 1 < hex.size(); i += 2) bytes.push_back((uint8_t)std::strtoul(hex.substr(i, 2).c_str(), nullptr, 16));
      model.uplink_frame((int)arg(1), (int)arg(2), bytes.data(), (int)bytes.size());
    } else if (op == "visible" && has(3)) {
      checked = true;
      match = model.visible((uint64_t)arg(1), (int)arg(2), (int)arg(3));
    } else if (op == "grant" && has(1)) {
      int port;
      uint32_t seq;
      bool same = model.grant((uint64_t)arg(1), (int)arg(2), (uint32_t)arg(3), &port, &seq);
      std::snprintf(buffer, sizeof buffer, "port %d seq %u", port, seq);
      shown = buffer;
      if (has(3)) { checked = true; match = same; }
    } else if (op == "decision" && has(1)) {
      Decision seen, d;
      if (has(10)) {
        seen.action = (int)arg(2); seen.reason = (int)arg(3); seen.queue = (int)arg(4); seen.color = (int)arg(5);
        seen.nh = (int)arg(6); seen.proto = (int)arg(7); seen.push = (int)arg(8); seen.length = (int)arg(9);
        seen.seq = (uint32_t)arg(10);
      }
      bool same = model.decision((uint64_t)arg(1), seen, &d);
      std::snprintf(buffer, sizeof buffer, "seq %u action %d reason %d queue %02x color %d nh %d proto %d push %d length %d",
                    d.seq, d.action, d.reason, d.queue, d.color, d.nh, d.proto, d.push, d.length);
      shown = buffer;
      if (has(10)) { checked = true; match = same; }
    } else if (op == "enqueue" && has(1)) {
      int queue, result;
      uint32_t seq = has(4) ? (uint32_t)arg(4) : 0;
      bool same = model.enqueue((uint64_t)arg(1), (int)arg(2), (int)arg(3), seq, &queue, &result);
      std::snprintf(buffer, sizeof buffer, "queue %02x result %d", queue, result);
      shown = buffer;
      if (has(4)) { checked = true; match = same; }
    } else if (op == "eligible" && has(2)) {
      checked = true;
      match = model.eligible((uint64_t)arg(1), (int)arg(2));
    } else if (op == "schedule" && has(2)) {
      int queue;
      bool same = model.schedule((uint64_t)arg(1), (int)arg(2), (int)arg(3), &queue);
      std::snprintf(buffer, sizeof buffer, "queue %02x", queue);
      shown = buffer;
      if (has(3)) { checked = true; match = same; }
    } else if (op == "done" && has(2)) {
      int bytes;
      bool same = model.dequeue_done((uint64_t)arg(1), (int)arg(2), (int)arg(3), &bytes);
      std::snprintf(buffer, sizeof buffer, "record %d bytes", bytes);
      shown = buffer;
      if (has(3)) { checked = true; match = same; }
    } else if (op == "free" && has(2)) {
      checked = true;
      match = model.page_free((uint64_t)arg(1), (int)arg(2));
    } else if (op == "flush" && has(2)) {
      model.flush((uint64_t)arg(1), (int)arg(2));
    } else if (op == "credit" && has(4)) {
      model.credit((uint64_t)arg(1), (int)arg(2), (int)arg(3), (int)arg(4));
    } else if ((op == "up" || op == "down") && has(2)) {
      if (op == "up") model.port_up((uint64_t)arg(1), (int)arg(2));
      else model.port_down((uint64_t)arg(1), (int)arg(2));
    } else if (op == "output" && has(1)) {
      OutputFrame frame;
      if (model.next_output((int)arg(1), &frame)) {
        std::snprintf(buffer, sizeof buffer, "seq %u beam %d proto %d length %zu crc %08x bytes ", frame.seq, frame.beam,
                      frame.proto, frame.bytes.size(), frame.crc);
        shown = buffer;
        for (size_t i = 0; i < frame.bytes.size() && i < 32; ++i) {
          std::snprintf(buffer, sizeof buffer, "%02x", frame.bytes[i]);
          shown += buffer;
        }
      } else {
        shown = "no frame due";
      }
    } else {
      std::fprintf(stderr, "%s:%d: cannot parse: %s\n", path.c_str(), line_number, line.c_str());
      return 2;
    }

    std::printf("%5d %-9s %s", line_number, op.c_str(), shown.c_str());
    if (checked && !match) {
      ++mismatches;
      std::printf("  MISMATCH: %s", model.message().c_str());
    }
    std::printf("\n");
  }
  std::printf("%d mismatches\n", mismatches);
  return mismatches ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
  if (argc < 3) {
    usage();
    return 2;
  }
  std::string command = argv[1];
  RangeImage v4, v6;
  std::vector<TableWrite> writes;
  if (command == "compile") {
    if (!compile_routes(argv[2], &v4, &v6, &writes)) return 1;
    print_writes(writes);
    return 0;
  }
  if (command == "update" && argc >= 4) {
    if (!compile_routes(argv[2], &v4, &v6, &writes)) return 1;
    writes.clear();
    if (!update_routes(argv[3], &v4, &v6, &writes)) return 1;
    print_writes(writes);
    return 0;
  }
  if (command == "trace") return run_trace(argv[2]);
  usage();
  return 2;
}
