// ============================================================================
// test_model.cpp — policer, WRED, queue and scheduler model tests
// ============================================================================
#include <vector>

#include "../src/checksum.h"
#include "../src/policer.h"
#include "../src/range_table.h"
#include "../src/router_model.h"
#include "../src/wred.h"
#include "test_main.h"

using namespace router;

// ---------------------------------------------------------------------------
// Policer
// ---------------------------------------------------------------------------
MODEL_TEST(policer_hand_cases)
{
  PolicerConfig config;
  config.cir = 64;    // one byte per tick
  config.pir = 128;
  config.cbs = 100;
  config.pbs = 200;
  PolicerState state;
  state.profile = 1;

  // 100 ticks fill both buckets to their bursts: tc = 6,400, tp = 12,800
  EXPECT(police(config, state, 100 << 10, 50) == GREEN, "first packet not green");
  EXPECT(state.tc == 3200 && state.tp == 9600 && state.ts == 100, "after green tc %u tp %u", state.tc, state.tp);
  EXPECT(police(config, state, (100 << 10) + 1023, 60) == YELLOW, "second packet not yellow");
  EXPECT(state.tc == 3200 && state.tp == 5760, "after yellow tc %u tp %u", state.tc, state.tp);
  EXPECT(police(config, state, 101 << 10, 100) == RED, "third packet not red");
  // one tick refills 64 and 128, red takes nothing
  EXPECT(state.tc == 3264 && state.tp == 5888 && state.ts == 101, "after red tc %u tp %u", state.tc, state.tp);

  // ts wraps at 2^20 ticks: from 0xFFFF0 to 0x100005 is 21 ticks
  state = PolicerState();
  state.profile = 1;
  state.ts      = 0xFFFF0;
  EXPECT(police(config, state, 0x100005u << 10, 0) == GREEN, "zero-length packet not green");
  EXPECT(state.tc == 21 * 64 && state.tp == 21 * 128 && state.ts == 0x00005, "wrap: tc %u tp %u ts %x",
         state.tc, state.tp, state.ts);

  // dt is clamped to 2^18 - 1 ticks
  PolicerConfig slow;
  slow.cir = 1;
  slow.pir = 1;
  slow.cbs = 65535;
  slow.pbs = 65535;
  state = PolicerState();
  state.profile = 1;
  police(slow, state, 0x50000u << 10, 0);
  EXPECT(state.tc == 0x3FFFF && state.tp == 0x3FFFF, "clamp: tc %x", state.tc);

  // profile 0 is not policed and keeps its word
  PolicerState idle;
  idle.tc = 5;
  EXPECT(police(config, idle, 12345678, 1600) == GREEN && idle.tc == 5 && idle.ts == 0, "profile 0 changed");
  return true;
}

// ---------------------------------------------------------------------------
// WRED
// ---------------------------------------------------------------------------
MODEL_TEST(wred_hand_cases)
{
  WredQueue queue;
  wred_update_average(queue, 1000, 0, 2, 10);
  EXPECT(queue.average == 64000, "average %u, expected 64,000", queue.average);

  // a = 250 lies between 100 and 1,000, so p = 150 * slope / 256
  WredProfile profile;
  profile.min_th = 100;
  profile.max_th = 1000;
  profile.slope  = 256;
  uint32_t lfsr = LFSR_SEED_RESET;
  EXPECT(!wred_drop(queue, profile, lfsr), "p = 150 against r = 0x8DE6 dropped");
  profile.slope = 0xFFFF;   // p = 38,399 > 0x8DE6
  EXPECT(wred_drop(queue, profile, lfsr) == (0xF1F5 < 38399), "second draw decision");
  uint32_t before = lfsr;
  profile.min_th = 300;
  EXPECT(!wred_drop(queue, profile, lfsr) && lfsr == before, "below min_th drew a number");
  profile.min_th = 100;
  profile.max_th = 250;
  EXPECT(wred_drop(queue, profile, lfsr) && lfsr == before, "at max_th not a forced drop");

  // idle decay: three shifts after 3 x 2^10 cycles, then the weighted step
  queue.empty_since = 1000;
  wred_update_average(queue, 0, 1000 + 3 * 1024, 2, 10);
  EXPECT(queue.average == 6000, "decayed average %u, expected 6,000", queue.average);

  // the step toward zero floors: 7 + floor(-7 / 4) = 5
  queue.average     = 7;
  queue.empty_since = 0;
  wred_update_average(queue, 0, 0, 2, 10);
  EXPECT(queue.average == 5, "floored average %u", queue.average);

  // a dropped arrival at an empty queue restarts the idle time, so a second
  // arrival 1,023 cycles later sees no further halving
  queue.average     = 64000;
  queue.empty_since = 0;
  wred_update_average(queue, 0, 2048, 15, 10);
  uint32_t after_first = queue.average;
  wred_update_average(queue, 0, 2048 + 1023, 15, 10);
  EXPECT(queue.empty_since == 2048 + 1023, "idle start %u not restarted", queue.empty_since);
  EXPECT(queue.average >= after_first - (after_first >> 15) - 1,
         "average %u halved again after %u", queue.average, after_first);
  return true;
}

// ---------------------------------------------------------------------------
// Model helpers
// ---------------------------------------------------------------------------
namespace {

uint32_t address(int unit, uint32_t offset) { return (uint32_t)unit << 16 | offset; }

void host_table_write(RouterModel& model, uint64_t cycle, int unit, int table, int index, const Words& data)
{
  model.reg_write(cycle, address(unit, TBL_SEL), (uint32_t)table);
  model.reg_write(cycle, address(unit, TBL_INDEX), (uint32_t)index);
  for (size_t k = 0; k < data.size(); ++k) model.reg_write(cycle, address(unit, TBL_DATA + 4 * (uint32_t)k), data[k]);
  model.reg_write(cycle, address(unit, TBL_CMD), 1);
}

void inject(RouterModel& model, uint64_t cycle, int queue, int length)
{
  model.reg_write(cycle, address(UNIT_INGRESS, ING_INJ_META0), (uint32_t)(queue << 24 | PROTO_MPLS << 16 | length));
  for (int i = 0; i < length; i += 4) model.reg_write(cycle, address(UNIT_INGRESS, ING_INJ_DATA), 0x00010140u);
  model.reg_write(cycle, address(UNIT_INGRESS, ING_INJ_GO), 1);
}

// count 1,000-byte records of one queue, injected, admitted and eligible
void load_queue(RouterModel& model, int queue, int count)
{
  int expected_queue, result;
  for (int n = 0; n < count; ++n) {
    inject(model, 1, queue, 1000);
    model.enqueue(2, queue, 0, HOST_SEQ, &expected_queue, &result);
    model.eligible(3, queue);
  }
}

std::vector<uint8_t> ipv4_packet(uint32_t destination, int ttl, int length, int tos = 0, int ihl = 5)
{
  std::vector<uint8_t> bytes(length, 0);
  bytes[0] = (uint8_t)(0x40 | ihl);
  bytes[1] = (uint8_t)tos;
  bytes[2] = (uint8_t)(length >> 8);
  bytes[3] = (uint8_t)length;
  bytes[8] = (uint8_t)ttl;
  bytes[9] = 17;
  for (int i = 0; i < 4; ++i) bytes[16 + i] = (uint8_t)(destination >> (24 - 8 * i));
  uint16_t checksum = ipv4_header_checksum(bytes.data(), 4 * ihl);
  bytes[10] = (uint8_t)(checksum >> 8);
  bytes[11] = (uint8_t)checksum;
  return bytes;
}

std::vector<uint8_t> ipv6_packet(u128 destination, int hop_limit, int length)
{
  std::vector<uint8_t> bytes(length, 0);
  bytes[0] = 0x60;
  bytes[4] = (uint8_t)((length - 40) >> 8);
  bytes[5] = (uint8_t)(length - 40);
  bytes[6] = 17;
  bytes[7] = (uint8_t)hop_limit;
  for (int i = 0; i < 16; ++i) bytes[24 + i] = (uint8_t)(destination >> (120 - 8 * i));
  return bytes;
}

std::vector<uint8_t> mpls_packet(uint32_t label, int tc, int s, int ttl, const std::vector<uint8_t>& inner)
{
  std::vector<uint8_t> bytes = {(uint8_t)(label >> 12), (uint8_t)(label >> 4),
                                (uint8_t)((label & 15) << 4 | tc << 1 | s), (uint8_t)ttl};
  bytes.insert(bytes.end(), inner.begin(), inner.end());
  return bytes;
}

// one frame through merge and ingress; the model makes every choice
Decision run_packet(RouterModel& model, uint64_t& cycle, int port, int proto, const std::vector<uint8_t>& bytes)
{
  model.uplink_frame(port, proto, bytes.data(), (int)bytes.size());
  model.visible(cycle, port, (int)bytes.size());
  int expected_port;
  uint32_t expected_seq;
  model.grant(cycle + 1, port, 0, &expected_port, &expected_seq);
  Decision seen, expected;
  model.decision(cycle + 40, seen, &expected);
  cycle += 64;
  return expected;
}

void access_tables(RouterModel& model)
{
  std::vector<Route> v4 = {
    {(u128)0x0A000000, 8, RESULT_VALID | 5},
    {(u128)0x0A010000, 16, RESULT_VALID | 6},
    {(u128)0x0A010200, 24, 0},
  };
  std::vector<Route> v6 = {{(u128)0x20010DB8u << 96, 32, RESULT_VALID | 7}};
  RangeImage image;
  std::vector<TableWrite> writes;
  std::string error;
  compile_range(RANGE_V4, v4, &image, &writes, &error);
  compile_range(RANGE_V6, v6, &image, &writes, &error);
  writes.push_back({TID_NEXTHOP, 5, nexthop_word(true, 3, 0x12345)});
  writes.push_back({TID_NEXTHOP, 6, nexthop_word(true, 9, 0x00777)});
  writes.push_back({TID_NEXTHOP, 7, nexthop_word(false, 1, 0)});
  writes.push_back({TID_LABEL_A, 100, label_a_word(false, true, 6)});
  writes.push_back({TID_LABEL_A, 101, label_a_word(true, true, 5)});
  for (const TableWrite& write : writes) {
    int unit = write.table >= TID_POL_CFG ? UNIT_POLICER : UNIT_LOOKUP;
    host_table_write(model, 0, unit, write.table, write.index, write.data);
  }
}

}  // namespace

// ---------------------------------------------------------------------------
// Ingress
// ---------------------------------------------------------------------------
MODEL_TEST(ingress_access_decisions)
{
  RouterModel model(ACCESS);
  access_tables(model);
  model.reg_write(0, address(UNIT_INGRESS, ING_DSCP_MAP + 4 * 5), 6u << 24);   // EF, class 6 mod 4
  uint64_t cycle = 1000;

  Decision d = run_packet(model, cycle, 0, PROTO_IPV4, ipv4_packet(0x0A020304, 64, 60, 46 << 2));
  EXPECT(d.action == DEC_FORWARD && d.queue == (3 << 3 | 2) && d.nh == 5 && d.push == 1 && d.length == 60,
         "IPv4 /8 forward: action %d queue %x nh %d", d.action, d.queue, d.nh);
  d = run_packet(model, cycle, 1, PROTO_IPV4, ipv4_packet(0x0A01FF00, 64, 60));
  EXPECT(d.action == DEC_FORWARD && d.queue == (9 << 3) && d.nh == 6, "IPv4 /16 forward: queue %x", d.queue);
  d = run_packet(model, cycle, 1, PROTO_IPV4, ipv4_packet(0x0A010280, 64, 60));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_ROUTE_MISS, "explicit no-route /24: %d %d", d.action, d.reason);
  d = run_packet(model, cycle, 1, PROTO_IPV4, ipv4_packet(0x0B000000, 64, 60));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_ROUTE_MISS, "miss");
  d = run_packet(model, cycle, 2, PROTO_IPV4, ipv4_packet(0x0A020304, 1, 60));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_EXPIRED, "TTL 1");
  d = run_packet(model, cycle, 2, PROTO_IPV4, ipv4_packet(0x0A020304, 64, 60, 0, 6));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_OPTIONS, "IHL 6: %d %d", d.action, d.reason);
  std::vector<uint8_t> bad = ipv4_packet(0x0A020304, 64, 60);
  bad[11] ^= 1;
  d = run_packet(model, cycle, 2, PROTO_IPV4, bad);
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_MALFORMED, "bad checksum");
  d = run_packet(model, cycle, 2, 3, bad);
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_MALFORMED, "proto 3");

  d = run_packet(model, cycle, 3, PROTO_IPV6, ipv6_packet(((u128)0x20010DB8u << 96) | 1, 9, 80));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_ROUTE_MISS, "IPv6 invalid next hop: %d %d", d.action, d.reason);
  d = run_packet(model, cycle, 3, PROTO_IPV6, ipv6_packet(1, 9, 80));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_ROUTE_MISS, "IPv6 miss");

  d = run_packet(model, cycle, 0, PROTO_MPLS, mpls_packet(100, 3, 1, 9, std::vector<uint8_t>(40, 0)));
  EXPECT(d.action == DEC_FORWARD && d.queue == (9 << 3) && d.push == 0 && d.proto == PROTO_MPLS, "label swap");
  d = run_packet(model, cycle, 0, PROTO_MPLS, mpls_packet(101, 0, 1, 9, ipv4_packet(0x01020304, 20, 40)));
  EXPECT(d.action == DEC_FORWARD && d.proto == PROTO_IPV4 && d.length == 40 && d.queue == (3 << 3), "pop to IPv4");
  d = run_packet(model, cycle, 0, PROTO_MPLS, mpls_packet(101, 0, 1, 9, ipv4_packet(0x01020304, 1, 40)));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_EXPIRED, "pop to expired IPv4");
  d = run_packet(model, cycle, 0, PROTO_MPLS, mpls_packet(15, 0, 1, 9, {}));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_LABEL_RESERVED, "label 15");
  d = run_packet(model, cycle, 0, PROTO_MPLS, mpls_packet(8192, 0, 1, 9, {}));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_LABEL_RANGE, "label 8,192");
  d = run_packet(model, cycle, 0, PROTO_MPLS, mpls_packet(102, 0, 1, 9, {}));
  EXPECT(d.action == DEC_PUNT && d.reason == RSN_LABEL_MISS, "label 102");

  // an uncorrectable next-hop word drops the packet without a punt
  model.mark_bad(TID_NEXTHOP, 6);
  d = run_packet(model, cycle, 1, PROTO_IPV4, ipv4_packet(0x0A01FF00, 64, 60));
  EXPECT(d.action == DEC_DROP && d.reason == RSN_TABLE_ERROR, "table error: %d %d", d.action, d.reason);
  host_table_write(model, cycle, UNIT_LOOKUP, TID_NEXTHOP, 6, nexthop_word(true, 9, 0x00777));
  d = run_packet(model, cycle, 1, PROTO_IPV4, ipv4_packet(0x0A01FF00, 64, 60));
  EXPECT(d.action == DEC_FORWARD, "rewritten word still bad");

  // punt record of the first punt: header, then the packet
  uint32_t word = 0;
  model.reg_read(cycle, address(UNIT_INGRESS, ING_PUNT_DATA), &word);
  EXPECT(word == (RSN_ROUTE_MISS << 28 | 1u << 26 | 60u), "punt header %08x", word);
  model.reg_read(cycle, address(UNIT_INGRESS, ING_PUNT_DATA), &word);
  EXPECT(word == 0x4500003Cu, "punt data %08x", word);

  // the model's own decision is kept when the seen one differs
  Decision seen, expected;
  std::vector<uint8_t> packet = ipv4_packet(0x0A020304, 64, 60);
  model.uplink_frame(0, PROTO_IPV4, packet.data(), 60);
  model.visible(cycle, 0, 60);
  int port;
  uint32_t seq;
  model.grant(cycle + 1, 0, 0, &port, &seq);
  seen.seq = seq;
  EXPECT(!model.decision(cycle + 40, seen, &expected), "a wrong decision was accepted");
  return true;
}

MODEL_TEST(ingress_punt_limits)
{
  RouterModel model(ACCESS);
  model.reg_write(0, address(UNIT_INGRESS, ING_PUNT_RATE), 0);
  model.reg_write(0, address(UNIT_INGRESS, ING_PUNT_BURST), 2);
  uint64_t cycle = 10;
  // the burst was filled at reset, so two punts pass before the limit
  Decision d = run_packet(model, cycle, 0, PROTO_IPV4, ipv4_packet(1, 64, 40));
  EXPECT(d.action == DEC_PUNT, "first punt");
  d = run_packet(model, cycle, 0, PROTO_IPV4, ipv4_packet(1, 64, 40));
  EXPECT(d.action == DEC_PUNT, "second punt");
  d = run_packet(model, cycle, 0, PROTO_IPV4, ipv4_packet(1, 64, 40));
  EXPECT(d.action == DEC_DROP && d.reason == RSN_PUNT_LIMIT, "third punt not rate limited");
  return true;
}

MODEL_TEST(ingress_policer_colours)
{
  RouterModel model(ACCESS);
  access_tables(model);
  Words config = words_for_bits(64);
  field_set(config, 0, 16, 64);     // cir, 1 byte per tick
  field_set(config, 16, 16, 128);   // pir
  field_set(config, 32, 16, 100);   // cbs
  field_set(config, 48, 16, 200);   // pbs
  host_table_write(model, 0, UNIT_POLICER, TID_POL_CFG, 1, config);
  Words state = words_for_bits(72);
  field_set(state, 64, 8, 1);
  host_table_write(model, 0, UNIT_POLICER, TID_POL_STATE, 5, state);

  // grant at 100 ticks: packets of 50, 60 and 100 bytes go green, yellow, red
  uint64_t cycle = (100 << 10) - 1;
  Decision d = run_packet(model, cycle, 0, PROTO_IPV4, ipv4_packet(0x0A000001, 64, 50));
  EXPECT(d.action == DEC_FORWARD && d.color == GREEN, "green: %d %d", d.action, d.color);
  d = run_packet(model, cycle, 0, PROTO_IPV4, ipv4_packet(0x0A000001, 64, 60));
  EXPECT(d.action == DEC_FORWARD && d.color == YELLOW, "yellow: %d %d", d.action, d.color);
  d = run_packet(model, cycle, 0, PROTO_IPV4, ipv4_packet(0x0A000001, 64, 100));
  EXPECT(d.action == DEC_DROP && d.reason == RSN_POLICED, "red: %d %d", d.action, d.reason);
  const Words& after = model.store().read(TID_POL_STATE, 5);
  EXPECT(field_get(after, 0, 22) == 3200 && field_get(after, 22, 22) == 5760, "state word tc %u tp %u",
         (unsigned)field_get(after, 0, 22), (unsigned)field_get(after, 22, 22));
  return true;
}

// ---------------------------------------------------------------------------
// Queue manager
// ---------------------------------------------------------------------------
MODEL_TEST(qm_admission_and_pages)
{
  RouterModel model(TRANSIT);
  int queue = 5 << 3 | 2, expected_queue, result;
  for (int n = 0; n < 3; ++n) inject(model, 1, queue, 500);   // MPLS records of 502 bytes
  host_table_write(model, 1, UNIT_QM, TID_QLIMIT, queue, Words{1200});
  for (int n = 0; n < 3; ++n)
    model.enqueue(10 + n, queue, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(result == ENQ_LIMIT && model.depth(queue) == 1004, "limit: result %d depth %u", result, model.depth(queue));
  EXPECT(model.free_pages() == PAGES - QUEUES - 1, "free pages %u after 1,004 bytes", model.free_pages());

  // the second record crosses into a new page, so its dequeue frees the first
  int bytes;
  EXPECT(model.eligible(20, queue) && model.eligible(21, queue), "eligible");
  EXPECT(model.schedule(30, 1, queue, &expected_queue), "%s", model.message().c_str());
  EXPECT(model.dequeue_done(31, queue, 502, &bytes), "%s", model.message().c_str());
  EXPECT(!model.page_free(32, 1), "page freed before its last byte was read");
  EXPECT(model.schedule(40, 1, queue, &expected_queue), "%s", model.message().c_str());
  EXPECT(model.dequeue_done(41, queue, 502, &bytes), "%s", model.message().c_str());
  EXPECT(model.page_free(42, 1) && model.free_pages() == PAGES - QUEUES, "free pages %u", model.free_pages());

  // a flush returns every page but the tail page, with no page-free event
  inject(model, 43, queue, 1000);
  model.enqueue(44, queue, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(result == ENQ_ADMIT && model.free_pages() == PAGES - QUEUES - 2, "second fill: %d", result);
  EXPECT(model.flush(50, queue) && model.free_pages() == PAGES - QUEUES, "flush left %u pages", model.free_pages());
  EXPECT(!model.page_free(51, 1), "flushed pages returned twice");

  // port 1 down drops beams 4..7 from two cycles after its event
  inject(model, 60, queue, 100);
  inject(model, 60, queue, 100);
  model.port_down(61, 1);
  model.enqueue(62, queue, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(result == ENQ_ADMIT, "admission one cycle after port down: result %d", result);
  model.enqueue(63, queue, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(result == ENQ_DOWN, "down port result %d", result);
  EXPECT(model.flush(64, queue), "flush");

  // and admits again from two cycles after it comes up
  inject(model, 65, queue, 100);
  inject(model, 65, queue, 100);
  model.port_up(66, 1);
  model.enqueue(67, queue, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(result == ENQ_DOWN, "admission one cycle after port up: result %d", result);
  model.enqueue(68, queue, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(result == ENQ_ADMIT, "up port result %d", result);

  // reserve drops everything
  model.reg_write(69, address(UNIT_QM, QM_FREE_RESERVE), PAGES - QUEUES - 4);
  inject(model, 70, queue, 100);
  model.enqueue(71, queue, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(result == ENQ_FREE, "reserve result %d", result);
  return true;
}

MODEL_TEST(qm_table_window)
{
  RouterModel model(ACCESS);
  uint32_t value = 0;
  auto data = [&](int word, uint32_t* seen) {
    return model.reg_read(1, address(UNIT_QM, TBL_DATA + 4 * (uint32_t)word), seen);
  };

  // a read loads the limit and clears the words above it, a write leaves the words
  host_table_write(model, 1, UNIT_QM, TID_QLIMIT, 7, Words{0x2000, 0x11, 0x22, 0x33});
  EXPECT(data(1, &value) && value == 0x11, "DATA1 0x%08x after a QLIMIT write", value);
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 2);
  EXPECT(data(0, &value) && value == 0x2000, "limit 0x%08x", value);
  for (int k = 1; k < QM_TBL_WORDS; ++k)
    EXPECT(data(k, &value) && value == 0, "DATA%d 0x%08x above the limit", k, value);

  // an index out of range, a read-only table and an unknown command are ignored
  host_table_write(model, 1, UNIT_QM, TID_QLIMIT, 128 + 7, Words{0x5A5A5A});
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 2);
  EXPECT(data(0, &value) && value == 0x5A5A5A, "DATA0 0x%08x after commands out of range", value);
  model.reg_write(1, address(UNIT_QM, TBL_INDEX), 7);
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 2);
  EXPECT(data(0, &value) && value == 0x2000, "limit of queue 7 0x%08x after a write out of range", value);
  model.reg_write(1, address(UNIT_QM, TBL_DATA), 0x3000);
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 5);
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 2);
  EXPECT(data(0, &value) && value == 0x2000, "limit 0x%08x after command 5", value);
  host_table_write(model, 1, UNIT_QM, TID_QSTATE, 7, Words{0x44});
  EXPECT(data(0, &value) && value == 0x44, "DATA0 0x%08x after a write to QSTATE", value);

  // words of tables that the model does not keep are unknown until written
  model.reg_write(1, address(UNIT_QM, TBL_SEL), TID_QCOUNT);
  model.reg_write(1, address(UNIT_QM, TBL_INDEX), 1023);
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 2);
  EXPECT(!data(0, &value) && !data(1, &value), "QCOUNT words predicted");
  EXPECT(data(2, &value) && value == 0 && data(3, &value) && value == 0, "QCOUNT DATA2 or 3 not cleared");
  model.reg_write(1, address(UNIT_QM, TBL_DATA + 4), 9);
  EXPECT(data(1, &value) && value == 9, "DATA1 0x%08x after a host write", value);
  model.reg_write(1, address(UNIT_QM, TBL_SEL), TID_LINK);
  model.reg_write(1, address(UNIT_QM, TBL_INDEX), QM_PAGES);
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 2);
  EXPECT(data(1, &value) && value == 9, "LINK read out of range taken");
  model.reg_write(1, address(UNIT_QM, TBL_INDEX), QM_PAGES - 1);
  model.reg_write(1, address(UNIT_QM, TBL_CMD), 2);
  EXPECT(!data(0, &value) && data(1, &value) && value == 0, "LINK read: DATA1 0x%08x", value);
  return true;
}

// ---------------------------------------------------------------------------
// Scheduler
// ---------------------------------------------------------------------------
MODEL_TEST(scheduler_strict_then_weighted)
{
  RouterModel model(ACCESS);
  struct Load { int klass, count, length; };
  const Load loads[] = {{0, 2, 100}, {1, 4, 1000}, {2, 4, 1000}, {3, 2, 1500}};
  int expected_queue, result;
  for (const Load& load : loads)
    for (int n = 0; n < load.count; ++n) {
      inject(model, 1, load.klass, load.length);
      model.enqueue(2, load.klass, 0, HOST_SEQ, &expected_queue, &result);
      EXPECT(result == ENQ_ADMIT && model.eligible(3, load.klass), "setup");
    }
  model.credit(4, 0, 0, 0);

  // worked by hand from the deficit rule, quantum 2,048 for every class
  // the modulator returns every byte at once, so credit never holds a beam back
  const int order[] = {0, 0, 2, 2, 2, 3, 3, 1, 1, 1, 2, 1};
  int freed = 0;
  for (int n = 0; n < 12; ++n) {
    model.schedule(10 + n, 0, order[n], &expected_queue);
    EXPECT(expected_queue == order[n], "decision %d: class %d, expected %d", n, expected_queue, order[n]);
    freed += loads[order[n]].length;
    model.credit(10 + n, 0, 0, freed);
  }
  EXPECT(!model.schedule(30, 0, 0, &expected_queue), "empty beam scheduled");
  return true;
}

MODEL_TEST(scheduler_beams_and_credit)
{
  RouterModel model(TRANSIT);
  int expected_queue, result;
  for (int beam : {0, 1})
    for (int n = 0; n < 8; ++n) {
      inject(model, 1, beam << 3, 1000);
      model.enqueue(2, beam << 3, 0, HOST_SEQ, &expected_queue, &result);
      model.eligible(3, beam << 3);
    }

  // beams alternate until each has 7,000 bytes out and 1,192 bytes of room
  for (int n = 0; n < 14; ++n) {
    model.schedule(10 + n, 0, 0, &expected_queue);
    EXPECT(expected_queue == ((n & 1) << 3), "decision %d: queue %d", n, expected_queue);
  }
  EXPECT(!model.schedule(30, 0, 0, &expected_queue), "beam without credit scheduled");
  model.credit(31, 0, 1, 1000);
  EXPECT(model.schedule(32, 0, 8, &expected_queue) && expected_queue == 8, "beam 1 after credit");

  // the sent frame carries the beam within the port and a CRC over the SOF byte
  OutputFrame frame;
  EXPECT(model.next_output(0, &frame) && frame.beam == 0 && frame.proto == PROTO_MPLS && frame.bytes.size() == 1000,
         "output frame");
  return true;
}

// A second decision, for another beam, is taken before the first start
// word. The start words close the two charges in order.
MODEL_TEST(scheduler_two_open_decisions)
{
  RouterModel model(TRANSIT);
  int expected_queue;
  load_queue(model, 2, 2);
  load_queue(model, 9, 2);

  EXPECT(model.schedule(10, 0, 2, &expected_queue) && expected_queue == 2, "first decision %d", expected_queue);
  EXPECT(model.schedule(12, 0, 9, &expected_queue) && expected_queue == 9, "second decision %d", expected_queue);
  EXPECT(model.sent(0) == 1000 && model.sent(1) == 1000, "sent %u %u", model.sent(0), model.sent(1));

  // the first start word carries desc_err and takes back only its own charge
  model.frame_start(14, 0, false);
  EXPECT(model.deficit(0, 2) == 2048 && model.sent(0) == 0, "beam 0: deficit %d sent %u",
         model.deficit(0, 2), model.sent(0));
  EXPECT(model.deficit(1, 1) == 1048 && model.sent(1) == 1000, "beam 1: deficit %d sent %u",
         model.deficit(1, 1), model.sent(1));
  model.frame_start(16, 0, true);
  EXPECT(model.deficit(1, 1) == 1048 && model.sent(1) == 1000, "beam 1 after its start word: deficit %d",
         model.deficit(1, 1));

  OutputFrame frame;
  int frames = 0;
  while (model.next_output(0, &frame)) {
    frames++;
    EXPECT(frame.beam == 1, "frame of beam %d still expected", frame.beam);
  }
  EXPECT(frames == 1, "%d frames expected", frames);
  return true;
}

// A second decision on the beam of the first is taken before the first
// start word when the due charge cannot change it. Here it finds the first
// one's class empty and zeroes its deficit, so a take-back of the first
// charge leaves that deficit at zero.
MODEL_TEST(scheduler_same_beam_open_decisions)
{
  RouterModel model(TRANSIT);
  int expected_queue;
  load_queue(model, 1, 2);
  load_queue(model, 2, 1);

  // class 1 has no deficit at reset, so class 2 takes the first refill
  EXPECT(model.schedule(10, 0, 2, &expected_queue) && expected_queue == 2, "first decision %d", expected_queue);
  EXPECT(model.schedule(12, 0, 1, &expected_queue) && expected_queue == 1, "second decision %d", expected_queue);
  EXPECT(model.deficit(0, 2) == 0 && model.deficit(0, 1) == 1048 && model.sent(0) == 2000,
         "two open: deficits %d %d sent %u", model.deficit(0, 2), model.deficit(0, 1), model.sent(0));

  // the first start word carries desc_err
  model.frame_start(14, 0, false);
  EXPECT(model.deficit(0, 2) == 0 && model.deficit(0, 1) == 1048 && model.sent(0) == 1000,
         "after desc_err: deficits %d %d sent %u", model.deficit(0, 2), model.deficit(0, 1), model.sent(0));
  model.frame_start(16, 0, true);

  // class 0 goes ahead of the open class 1 charge, which is then taken back
  EXPECT(model.schedule(18, 0, 1, &expected_queue) && expected_queue == 1, "third decision %d", expected_queue);
  load_queue(model, 0, 1);
  EXPECT(model.schedule(20, 0, 0, &expected_queue) && expected_queue == 0, "fourth decision %d", expected_queue);
  model.frame_start(22, 0, false);
  EXPECT(model.deficit(0, 1) == 1048 && model.sent(0) == 2000, "class 1 after its take-back: deficit %d sent %u",
         model.deficit(0, 1), model.sent(0));
  return true;
}

// Two open decisions of class 0 serve one queue. The second record's
// descriptor reaches the end of the head page, so its page may be freed as
// soon as the first record's dequeue done is in, before the second one's.
MODEL_TEST(scheduler_same_queue_early_page)
{
  RouterModel model(TRANSIT);
  int expected_queue, result, bytes;
  inject(model, 1, 0, 573);   // a record of 575 bytes, so the next one starts at byte 575
  model.enqueue(2, 0, 0, HOST_SEQ, &expected_queue, &result);
  inject(model, 3, 0, 100);
  model.enqueue(4, 0, 0, HOST_SEQ, &expected_queue, &result);
  EXPECT(model.eligible(5, 0) && model.eligible(6, 0), "eligible");

  EXPECT(model.schedule(10, 0, 0, &expected_queue) && expected_queue == 0, "first decision %d", expected_queue);
  EXPECT(model.schedule(12, 0, 0, &expected_queue) && expected_queue == 0, "second decision %d", expected_queue);
  EXPECT(model.dequeue_done(14, 0, 575, &bytes), "%s", model.message().c_str());
  EXPECT(model.page_free(16, 1), "%s", model.message().c_str());
  EXPECT(model.dequeue_done(18, 0, 102, &bytes), "%s", model.message().c_str());
  EXPECT(!model.page_free(20, 1), "page freed twice");
  return true;
}

MODEL_TEST(scheduler_descriptor_error_uncharged)
{
  RouterModel model(TRANSIT);
  int expected_queue;
  load_queue(model, 2, 6);
  load_queue(model, 1, 2);

  // class 2 takes the first refill, and its first record ends with desc_err
  EXPECT(model.schedule(10, 0, 2, &expected_queue), "%s", model.message().c_str());
  EXPECT(model.deficit(0, 2) == 1048 && model.sent(0) == 1000, "charged at the decision: deficit %d sent %u",
         model.deficit(0, 2), model.sent(0));
  model.frame_start(12, 0, false);
  EXPECT(model.deficit(0, 2) == 2048 && model.sent(0) == 0, "after desc_err: deficit %d sent %u",
         model.deficit(0, 2), model.sent(0));
  OutputFrame frame;
  EXPECT(!model.next_output(0, &frame), "frame of the desc_err record still expected");

  // a second start word of the same decision changes nothing
  model.frame_start(13, 0, false);
  EXPECT(model.deficit(0, 2) == 2048 && model.sent(0) == 0, "uncharged twice: deficit %d", model.deficit(0, 2));

  // the refill is kept, so class 2 is served three more times before class 1
  const int order[] = {2, 2, 2, 1};
  for (int n = 0; n < 4; ++n) {
    model.schedule(20 + 4 * n, 0, order[n], &expected_queue);
    EXPECT(expected_queue == order[n], "decision %d: class %d, expected %d", n, expected_queue, order[n]);
    model.frame_start(22 + 4 * n, 0, true);
  }
  EXPECT(model.deficit(0, 2) == -952 && model.deficit(0, 1) == 1048 && model.sent(0) == 4000,
         "deficits %d %d sent %u", model.deficit(0, 2), model.deficit(0, 1), model.sent(0));
  int frames = 0;
  while (model.next_output(0, &frame)) frames++;
  EXPECT(frames == 4, "%d frames expected after four charged decisions", frames);

  // a charged start word closes the decision, so a stray one cannot undo it
  model.frame_start(50, 0, false);
  EXPECT(model.deficit(0, 1) == 1048 && model.sent(0) == 4000, "a closed charge was taken back");

  // strict class: only the sent count is charged and restored
  load_queue(model, 0, 1);
  EXPECT(model.schedule(60, 0, 0, &expected_queue), "%s", model.message().c_str());
  model.frame_start(62, 0, false);
  EXPECT(model.sent(0) == 4000 && model.deficit(0, 0) == 0, "class 0 after desc_err: sent %u", model.sent(0));

  // a port that goes down before the start word charges nothing
  EXPECT(model.schedule(70, 0, 1, &expected_queue), "%s", model.message().c_str());
  EXPECT(model.deficit(0, 1) == 48, "class 1 deficit %d", model.deficit(0, 1));
  model.port_down(72, 0);
  model.frame_start(73, 0, true);
  EXPECT(model.deficit(0, 1) == 1048 && model.sent(0) == 0, "after port down: deficit %d sent %u",
         model.deficit(0, 1), model.sent(0));
  EXPECT(!model.next_output(0, &frame), "frame of the withdrawn decision still expected");
  return true;
}
