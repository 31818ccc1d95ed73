// ============================================================================
// router_model_dpi.cpp — C wrapper around one model instance
// ============================================================================
#include "router_model_dpi.h"

#include <memory>
#include <string>
#include <vector>

#include "../src/range_table.h"
#include "../src/router_model.h"

using namespace router;

namespace {

struct Session {
  std::unique_ptr<RouterModel> model;
  RangeImage                   v4, v6;
  bool                         loaded = false;
  std::vector<TableWrite>      writes;
  std::string                  message;
};

Session& session()
{
  static Session instance;
  if (!instance.model) instance.model.reset(new RouterModel(ACCESS));
  return instance;
}

RouterModel& model() { return *session().model; }

int result(bool match)
{
  session().message = match ? std::string() : model().message();
  return match ? 1 : 0;
}

int compile_file(const char* path, bool update)
{
  Session& s = session();
  std::vector<Route> v4, v6;
  std::string error;
  s.writes.clear();
  std::vector<TableWrite> entries;
  bool ok = read_route_file(path, &v4, &v6, &error, &entries);
  if (ok && (!update || !s.loaded)) {
    ok = compile_range(RANGE_V4, v4, &s.v4, &s.writes, &error) && compile_range(RANGE_V6, v6, &s.v6, &s.writes, &error);
    s.loaded = ok;
  } else if (ok) {
    ok = update_range(s.v4, v4, &s.writes, &error) && update_range(s.v6, v6, &s.writes, &error);
  }
  if (!ok) {
    s.message = error;
    s.writes.clear();
    return -1;
  }
  // next hops and labels go first, so that no route points at an empty entry
  s.writes.insert(s.writes.begin(), entries.begin(), entries.end());
  return (int)s.writes.size();
}

}  // namespace

int rm_init(int variant)
{
  Session& s = session();
  s.model.reset(new RouterModel(variant ? TRANSIT : ACCESS));
  s.loaded = false;
  s.writes.clear();
  s.message.clear();
  return 0;
}

int rm_core_reset(void)
{
  model().core_reset();
  return 0;
}

void rm_reg_write(long long cycle, int address, int data)
{
  model().reg_write((uint64_t)cycle, (uint32_t)address, (uint32_t)data);
}

int rm_reg_read(long long cycle, int address, int* expected)
{
  uint32_t value = 0;
  bool known = model().reg_read((uint64_t)cycle, (uint32_t)address, &value);
  *expected = (int)value;
  return known ? 1 : 0;
}

void rm_table_write(long long cycle, int table, int index, const int* words)
{
  Words data(words, words + TBL_WORDS);
  model().table_write((uint64_t)cycle, table, index, data);
}

void rm_mark_bad(int table, int index) { model().mark_bad(table, index); }

int rm_compile(const char* route_file) { return compile_file(route_file, false); }

int rm_update(const char* route_file) { return compile_file(route_file, true); }

int rm_write_get(int n, int* table, int* index, int* words)
{
  const std::vector<TableWrite>& writes = session().writes;
  if (n < 0 || n >= (int)writes.size()) return 0;
  *table = writes[n].table;
  *index = writes[n].index;
  for (int k = 0; k < TBL_WORDS; ++k) words[k] = k < (int)writes[n].data.size() ? (int)writes[n].data[k] : 0;
  return 1;
}

void rm_uplink_frame(int port, int proto, int length, const char* bytes)
{
  model().uplink_frame(port, proto, reinterpret_cast<const uint8_t*>(bytes), length);
}

int rm_visible(long long cycle, int port, int length)
{
  return result(model().visible((uint64_t)cycle, port, length));
}

int rm_grant(long long cycle, int port, int seq, int* expected_port, int* expected_seq)
{
  uint32_t value = 0;
  bool match = model().grant((uint64_t)cycle, port, (uint32_t)seq, expected_port, &value);
  *expected_seq = (int)value;
  return result(match);
}

int rm_decision(long long cycle, const int* seen, int* expected)
{
  Decision in, out;
  in.action = seen[0]; in.reason = seen[1]; in.queue = seen[2]; in.color = seen[3]; in.nh = seen[4];
  in.proto  = seen[5]; in.push   = seen[6]; in.length = seen[7]; in.seq = (uint32_t)seen[8];
  bool match = model().decision((uint64_t)cycle, in, &out);
  int values[9] = {out.action, out.reason, out.queue, out.color, out.nh, out.proto, out.push, out.length, (int)out.seq};
  for (int i = 0; i < 9; ++i) expected[i] = values[i];
  return result(match);
}

int rm_enqueue(long long cycle, int queue, int result_seen, int seq, int* expected_queue, int* expected_result)
{
  return result(model().enqueue((uint64_t)cycle, queue, result_seen, (uint32_t)seq, expected_queue, expected_result));
}

int rm_eligible(long long cycle, int queue) { return result(model().eligible((uint64_t)cycle, queue)); }

int rm_schedule(long long cycle, int port, int queue, int* expected_queue)
{
  return result(model().schedule((uint64_t)cycle, port, queue, expected_queue));
}

int rm_dequeue_done(long long cycle, int queue, int bytes, int* expected_bytes)
{
  return result(model().dequeue_done((uint64_t)cycle, queue, bytes, expected_bytes));
}

int rm_page_free(long long cycle, int count) { return result(model().page_free((uint64_t)cycle, count)); }

int rm_flush(long long cycle, int queue) { return result(model().flush((uint64_t)cycle, queue)); }

void rm_frame_start(long long cycle, int port, int charged)
{
  model().frame_start((uint64_t)cycle, port, charged != 0);
}

void rm_credit(long long cycle, int port, int beam, int freed) { model().credit((uint64_t)cycle, port, beam, freed); }

void rm_port_up(long long cycle, int port) { model().port_up((uint64_t)cycle, port); }

void rm_port_down(long long cycle, int port) { model().port_down((uint64_t)cycle, port); }

int rm_output_frame(int port, int* beam, int* proto, int* length, int* crc, char* bytes)
{
  OutputFrame frame;
  if (!model().next_output(port, &frame)) return 0;
  *beam   = frame.beam;
  *proto  = frame.proto;
  *length = (int)frame.bytes.size();
  *crc    = (int)frame.crc;
  for (size_t i = 0; i < frame.bytes.size() && i < 1604; ++i) bytes[i] = (char)frame.bytes[i];
  return 1;
}

const char* rm_message(void) { return session().message.c_str(); }
