// ============================================================================
// router_model.cpp — ingress, queue manager and scheduler decisions
// ============================================================================
#include "router_model.h"

#include <algorithm>
#include <iterator>
#include <cstdio>

#include "checksum.h"
#include "crc.h"
#include "range_table.h"

namespace router {

namespace {

std::string format(const char* pattern, long long a = 0, long long b = 0, long long c = 0, long long d = 0)
{
  char buffer[256];
  std::snprintf(buffer, sizeof buffer, pattern, a, b, c, d);
  return buffer;
}

// a scheduler deficit as its 18-bit register holds it
int32_t deficit_wrap(int32_t value)
{
  value &= 0x3FFFF;
  return (value & 0x20000) ? value - 0x40000 : value;
}

PolicerState unpack_state(const Words& data)
{
  PolicerState state;
  state.tc      = (uint32_t)field_get(data, 0, 22);
  state.tp      = (uint32_t)field_get(data, 22, 22);
  state.ts      = (uint32_t)field_get(data, 44, 20);
  state.profile = (uint32_t)field_get(data, 64, 8);
  return state;
}

Words pack_state(const PolicerState& state)
{
  Words data = words_for_bits(72);
  field_set(data, 0, 22, state.tc);
  field_set(data, 22, 22, state.tp);
  field_set(data, 44, 20, state.ts);
  field_set(data, 64, 8, state.profile);
  return data;
}

PolicerConfig unpack_config(const Words& data)
{
  PolicerConfig config;
  config.cir = (uint32_t)field_get(data, 0, 16);
  config.pir = (uint32_t)field_get(data, 16, 16);
  config.cbs = (uint32_t)field_get(data, 32, 16);
  config.pbs = (uint32_t)field_get(data, 48, 16);
  return config;
}

bool lookup_table(int table) { return table >= TID_V4_LEAF && table <= TID_LABEL_B; }

}  // namespace

// ---------------------------------------------------------------------------
// Reset
// ---------------------------------------------------------------------------
RouterModel::RouterModel(int variant) : variant_(variant), store_(variant) { reset(); }

void RouterModel::reset()
{
  store_.reset();
  message_.clear();
  for (auto& port : ports_) port.clear();
  pipeline_.clear();
  last_grant_ = 3;
  next_seq_   = 0;

  for (uint32_t& value : dscp_map_) value = 0;
  for (uint32_t& value : tc_map_) value = 0;
  punt_rate_   = PUNT_RATE_RESET;
  punt_burst_  = PUNT_BURST_RESET;
  punt_tokens_ = (uint64_t)punt_burst_ << 16;
  punt_time_   = 0;
  punt_fifo_.clear();
  punt_records_.clear();
  inj_meta0_ = inj_meta1_ = 0;
  inj_data_.clear();
  inj_count_ = 0;
  for (Window& window : windows_) window = Window();
  table_log_.clear();

  to_qm_.clear();
  to_qm_host_.clear();
  for (Queue& queue : queues_) queue = Queue();
  for (uint32_t& value : limit_) value = QM_LIMIT_RESET;
  for (auto& by_class : profile_)
    for (WredProfile& profile : by_class) profile = WredProfile();
  weights_       = QM_WEIGHTS_RESET;
  idle_shift_    = QM_IDLE_SHIFT_RESET;
  free_reserve_  = QM_FREE_RESERVE_RESET;
  lfsr_          = LFSR_SEED_RESET;
  free_pages_    = PAGES - QUEUES;
  pages_pending_ = 0;

  for (int p = 0; p < 4; ++p) {
    port_up_[p]           = true;
    port_up_before_[p]    = true;
    port_change_cycle_[p] = 0;
    last_beam_[p]         = 3;
    for (uint32_t& value : quantum_[p]) value = 0;
    output_[p].clear();
    charge_[p].clear();
  }
  for (int& value : eligible_) value = 0;
  for (int b = 0; b < 16; ++b) {
    current_class_[b] = 1;
    for (int32_t& value : deficit_[b]) value = 0;
    sent_[b] = freed_[b] = 0;
  }
}

void RouterModel::core_reset()
{
  TableStore kept = store_;
  reset();
  store_ = kept;
}

bool RouterModel::fail(const std::string& text)
{
  message_ = text;
  return false;
}

// ---------------------------------------------------------------------------
// Host access
// ---------------------------------------------------------------------------
void RouterModel::write_table(uint64_t cycle, int table, int index, const Words& data)
{
  if (lookup_table(table)) {
    table_log_.push_back({cycle, table, index, store_.read(table, index)});
    while (table_log_.size() > 64) table_log_.pop_front();
  }
  store_.write(table, index, data);
}

void RouterModel::table_write(uint64_t cycle, int table, int index, const Words& data)
{
  write_table(cycle, table, index, data);
}

static int window_of(uint32_t unit) { return unit == UNIT_LOOKUP ? 0 : unit == UNIT_POLICER ? 1 : 2; }

void RouterModel::window_write(uint32_t unit, uint32_t offset, uint32_t data, uint64_t cycle)
{
  Window& window = windows_[window_of(unit)];
  int words = unit == UNIT_QM ? QM_TBL_WORDS : TBL_WORDS;
  if (offset == TBL_SEL) window.select = data & 0xFF;
  else if (offset == TBL_INDEX) window.index = data;
  else if (offset >= TBL_DATA && offset < TBL_DATA + 4 * (uint32_t)words) {
    int word = (int)(offset - TBL_DATA) / 4;
    window.data[word] = data;
    if (unit == UNIT_QM) window.unknown &= ~(1u << word);
  } else if (offset == TBL_CMD) {
    if (unit == UNIT_QM) {
      qm_window_command(window, data);
      return;
    }
    bool owned = unit == UNIT_LOOKUP ? lookup_table((int)window.select)
                                     : window.select == TID_POL_CFG || window.select == TID_POL_STATE;
    if (!owned) return;
    if (data == 1) {
      write_table(cycle, (int)window.select, (int)window.index, Words(window.data, window.data + TBL_WORDS));
    } else if (data == 2) {
      const Words& row = store_.read((int)window.select, (int)window.index);
      for (int k = 0; k < TBL_WORDS; ++k) window.data[k] = k < (int)row.size() ? row[k] : 0;
    }
  }
}

// A command for an unknown table, an index out of range or a write to a
// read-only table is ignored. A read clears the words above the table's
// width. Only the limits are kept here, so the words of the other tables
// are marked unknown until the host writes them.
void RouterModel::qm_window_command(Window& window, uint32_t command)
{
  bool write = command == 1;
  bool read  = command == 2;
  uint32_t index = window.index;
  uint32_t loaded = 0, cleared = 0;

  switch (window.select) {
  case TID_QLIMIT:
    if (index >= QM_QUEUES) return;
    if (write) limit_[index] = window.data[0] & 0xFFFFFF;
    if (!read) return;
    window.data[0] = limit_[index];
    cleared = 0xE;
    break;
  case TID_QCOUNT:
    if (index >= QM_COUNTERS || !read) return;
    loaded  = 0x3;
    cleared = 0xC;
    break;
  case TID_QSTATE:
  case TID_HEAD:
    if (index >= QM_QUEUES || !read) return;
    loaded = 0xF;
    break;
  case TID_TAIL:
    if (index >= QM_QUEUES || !read) return;
    loaded  = 0x7;
    cleared = 0x8;
    break;
  case TID_LINK:
    if (index >= QM_PAGES || !read) return;
    loaded  = 0x1;
    cleared = 0xE;
    break;
  default:
    return;
  }

  for (int k = 0; k < QM_TBL_WORDS; ++k)
    if (cleared & (1u << k)) window.data[k] = 0;
  window.unknown = loaded;
}

void RouterModel::reg_write(uint64_t cycle, uint32_t address, uint32_t data)
{
  uint32_t unit   = address >> 16;
  uint32_t offset = address & 0xFFFF;

  if (unit == UNIT_LOOKUP || unit == UNIT_POLICER) {
    window_write(unit, offset, data, cycle);
  } else if (unit == UNIT_INGRESS) {
    if (offset >= ING_DSCP_MAP && offset < ING_DSCP_MAP + 32) {
      for (int i = 0; i < 8; ++i) dscp_map_[(offset - ING_DSCP_MAP) / 4 * 8 + i] = (data >> (4 * i)) & 7;
    } else if (offset == ING_TC_MAP) {
      for (int i = 0; i < 8; ++i) tc_map_[i] = (data >> (4 * i)) & 7;
    } else if (offset == ING_PUNT_RATE) {
      punt_rate_ = data & 0xFFFF;
    } else if (offset == ING_PUNT_BURST) {
      punt_burst_ = data & 0xFF;
    } else if (offset == ING_INJ_META0) {
      inj_meta0_ = data;
      inj_data_.clear();
    } else if (offset == ING_INJ_META1) {
      inj_meta1_ = data;
    } else if (offset == ING_INJ_DATA) {
      if ((int)inj_data_.size() < 4 * INJ_DATA_WORDS)
        for (int i = 3; i >= 0; --i) inj_data_.push_back((uint8_t)(data >> (8 * i)));
    } else if (offset == ING_INJ_GO) {
      // a packet without enough data words is refused and its words kept
      int length = (int)(inj_meta0_ & 0x7FF);
      if (length == 0 || length > 1600 || (int)inj_data_.size() < 4 * ((length + 3) / 4)) return;
      Stored packet;
      packet.queue = (int)((inj_meta0_ >> 24) & 0x7F);
      packet.proto = (int)((inj_meta0_ >> 16) & 3);
      packet.push  = (int)((inj_meta0_ >> 12) & 1);
      packet.nh    = (int)(inj_meta1_ & 0xFFF);
      packet.host  = true;
      packet.seq   = HOST_SEQ;
      packet.bytes.assign(inj_data_.begin(), inj_data_.begin() + length);
      packet.record_bytes = record_bytes(packet.proto, length);
      to_qm_host_.push_back(packet);
      inj_data_.clear();
    }
  } else if (unit == UNIT_QM) {
    if (offset < TBL_DATA + 4 * QM_TBL_WORDS) window_write(unit, offset, data, cycle);
    else if (offset >= QM_WRED && offset < QM_WRED + 16 * 16) {
      int slot = (offset - QM_WRED) / 16;
      WredProfile& profile = profile_[slot / 2][slot % 2];
      switch ((offset - QM_WRED) % 16) {
      case 0: profile.min_th = data & 0xFFFFFF; break;
      case 4: profile.max_th = data & 0xFFFFFF; break;
      case 8: profile.slope  = data & 0xFFFF; break;
      default: break;
      }
    } else if (offset == QM_WEIGHTS) weights_ = data;
    else if (offset == QM_IDLE_SHIFT) idle_shift_ = data & 31;
    else if (offset == QM_FREE_RESERVE) free_reserve_ = data & 0x7FFF;
    else if (offset == QM_LFSR_SEED) lfsr_ = data == 0 ? LFSR_SEED_RESET : data;
  } else if (unit >= UNIT_DOWNLINK && unit < UNIT_DOWNLINK + 4) {
    if (offset >= DL_QUANTUM && offset < DL_QUANTUM + 4 * 8) quantum_[unit - UNIT_DOWNLINK][(offset - DL_QUANTUM) / 4] = data & 0xFFFF;
  }
}

bool RouterModel::reg_read(uint64_t cycle, uint32_t address, uint32_t* expected)
{
  (void)cycle;
  uint32_t unit   = address >> 16;
  uint32_t offset = address & 0xFFFF;

  if (unit == UNIT_SHELL && offset == SHELL_ID) { *expected = ROUTER_ID; return true; }
  if (unit == UNIT_SHELL && offset == SHELL_VARIANT) { *expected = (uint32_t)variant_; return true; }
  if (unit == UNIT_LOOKUP || unit == UNIT_POLICER || unit == UNIT_QM) {
    const Window& window = windows_[window_of(unit)];
    int words = unit == UNIT_QM ? QM_TBL_WORDS : TBL_WORDS;
    if (offset == TBL_SEL) { *expected = window.select; return true; }
    if (offset >= TBL_DATA && offset < TBL_DATA + 4 * (uint32_t)words) {
      int word = (int)(offset - TBL_DATA) / 4;
      if (unit == UNIT_QM && (window.unknown & (1u << word))) return false;
      *expected = window.data[word];
      return true;
    }
  }
  if (unit == UNIT_INGRESS) {
    if (offset >= ING_DSCP_MAP && offset < ING_DSCP_MAP + 32) {
      *expected = 0;
      for (int i = 0; i < 8; ++i) *expected |= dscp_map_[(offset - ING_DSCP_MAP) / 4 * 8 + i] << (4 * i);
      return true;
    }
    if (offset == ING_TC_MAP) {
      *expected = 0;
      for (int i = 0; i < 8; ++i) *expected |= tc_map_[i] << (4 * i);
      return true;
    }
    if (offset == ING_PUNT_RATE) { *expected = punt_rate_; return true; }
    if (offset == ING_PUNT_BURST) { *expected = punt_burst_; return true; }
    if (offset == ING_PUNT_DATA) {
      // a read of an empty FIFO returns zero and pops nothing
      if (punt_fifo_.empty()) { *expected = 0; return true; }
      *expected = punt_fifo_.front();
      punt_fifo_.pop_front();
      if (--punt_records_.front() == 0) punt_records_.pop_front();
      return true;
    }
    return false;
  }
  if (unit == UNIT_QM) {
    if (offset == QM_FREE_RESERVE) { *expected = free_reserve_; return true; }
    if (offset == QM_IDLE_SHIFT) { *expected = idle_shift_; return true; }
    if (offset == QM_WEIGHTS) { *expected = weights_; return true; }
    return false;
  }
  if (unit >= UNIT_DOWNLINK && unit < UNIT_DOWNLINK + 4 && offset >= DL_QUANTUM && offset < DL_QUANTUM + 32) {
    *expected = quantum_[unit - UNIT_DOWNLINK][(offset - DL_QUANTUM) / 4];
    return true;
  }
  return false;
}

// ---------------------------------------------------------------------------
// Merge
// ---------------------------------------------------------------------------
void RouterModel::uplink_frame(int port, int proto, const uint8_t* bytes, int length)
{
  Frame frame;
  frame.port  = port & 3;
  frame.proto = proto & 3;
  frame.bytes.assign(bytes, bytes + length);
  frame.visible_cycle = UINT64_MAX;
  ports_[frame.port].push_back(frame);
}

bool RouterModel::visible(uint64_t cycle, int port, int length)
{
  for (Frame& frame : ports_[port & 3]) {
    if (frame.visible_cycle != UINT64_MAX) continue;
    frame.visible_cycle = cycle;
    if ((int)frame.bytes.size() != length)
      return fail(format("visible: port %lld frame of %lld bytes, seen %lld", port, (long long)frame.bytes.size(), length));
    return true;
  }
  return fail(format("visible: port %lld has no frame outstanding", port));
}

bool RouterModel::grant(uint64_t cycle, int port, uint32_t seq, int* expected_port, uint32_t* expected_seq)
{
  int chosen = -1;
  for (int step = 1; step <= 4 && chosen < 0; ++step) {
    int candidate = (last_grant_ + step) & 3;
    if (!ports_[candidate].empty() && ports_[candidate].front().visible_cycle < cycle) chosen = candidate;
  }
  *expected_port = chosen;
  *expected_seq  = next_seq_;
  if (chosen < 0) return fail(format("grant at %lld: no port has a visible frame", (long long)cycle));

  last_grant_ = chosen;
  Frame frame = ports_[chosen].front();
  ports_[chosen].pop_front();
  frame.time = cycle;
  frame.seq  = next_seq_++;
  pipeline_.push_back(frame);
  if (chosen != port || frame.seq != seq)
    return fail(format("grant at %lld: expected port %lld seq %lld, seen port %lld", (long long)cycle, chosen, frame.seq, port));
  return true;
}

// ---------------------------------------------------------------------------
// Ingress decision
// ---------------------------------------------------------------------------
bool RouterModel::ip_checks(const uint8_t* bytes, int length, int proto, int* reason) const
{
  if (proto == PROTO_IPV4) {
    int ihl = length >= 1 ? (bytes[0] & 15) : 0;
    if (length < 20 || (bytes[0] >> 4) != 4 || ihl < 5 || (bytes[2] << 8 | bytes[3]) != length ||
        ihl * 4 > length || !ipv4_checksum_ok(bytes, ihl * 4)) {
      *reason = RSN_MALFORMED;
      return false;
    }
    if (ihl > 5) { *reason = RSN_OPTIONS; return false; }
    if (bytes[8] <= 1) { *reason = RSN_EXPIRED; return false; }
    return true;
  }
  if (length < 40 || (bytes[0] >> 4) != 6 || (bytes[4] << 8 | bytes[5]) + 40 != length) {
    *reason = RSN_MALFORMED;
    return false;
  }
  if (bytes[6] == 0) { *reason = RSN_OPTIONS; return false; }
  if (bytes[7] <= 1) { *reason = RSN_EXPIRED; return false; }
  return true;
}

int RouterModel::ip_class(const uint8_t* bytes, int proto) const
{
  int dscp = proto == PROTO_IPV4 ? bytes[1] >> 2 : (((bytes[0] & 15) << 4) | (bytes[1] >> 4)) >> 2;
  int value = (int)dscp_map_[dscp];
  return variant_ == ACCESS ? value & 3 : value;
}

void RouterModel::decrement_ip(std::vector<uint8_t>& bytes, int proto) const
{
  if (proto == PROTO_IPV6) {
    bytes[7]--;
    return;
  }
  uint16_t old_field = (uint16_t)(bytes[8] << 8 | bytes[9]);
  bytes[8]--;
  uint16_t new_field = (uint16_t)(bytes[8] << 8 | bytes[9]);
  uint16_t checksum  = checksum_patch((uint16_t)(bytes[10] << 8 | bytes[11]), old_field, new_field);
  bytes[10] = (uint8_t)(checksum >> 8);
  bytes[11] = (uint8_t)checksum;
}

// Everything the ingress decides for one frame, with no state changed.
RouterModel::Outcome RouterModel::evaluate(const Frame& frame) const
{
  Outcome out;
  Decision& d = out.decision;
  const std::vector<uint8_t>& in = frame.bytes;
  int length = (int)in.size();
  d.seq    = frame.seq;
  d.proto  = frame.proto;
  d.length = length;

  auto punt = [&](int reason) {
    d.action = DEC_PUNT;
    d.reason = reason;
    out.punt = true;
    return out;
  };
  auto drop = [&](int reason) {
    d.action = DEC_DROP;
    d.reason = reason;
    return out;
  };

  int  reason = RSN_NONE;
  int  beam = 0, klass = 0, policer = 0, nh = 0, push = 0;
  int  stored_proto = frame.proto;
  std::vector<uint8_t> stored = in;

  if (frame.proto == 3) return punt(RSN_MALFORMED);

  if (frame.proto == PROTO_IPV4 || frame.proto == PROTO_IPV6) {
    if (!ip_checks(in.data(), length, frame.proto, &reason)) return punt(reason);
    if (variant_ == TRANSIT) return punt(RSN_ROUTE_MISS);

    const RangeFormat& format = frame.proto == PROTO_IPV4 ? RANGE_V4 : RANGE_V6;
    int offset = frame.proto == PROTO_IPV4 ? 16 : 24;
    u128 address = 0;
    for (int i = 0; i < format.key_bits / 8; ++i) address = (address << 8) | in[offset + i];
    WalkResult walk = range_walk(store_, format, address);
    if (walk.ecc_error) return drop(RSN_TABLE_ERROR);
    if (!(walk.result & RESULT_VALID)) return punt(RSN_ROUTE_MISS);
    nh = walk.result & 0xFFF;
    const Words& next_hop = store_.read(TID_NEXTHOP, nh);
    if (store_.bad(TID_NEXTHOP, nh)) return drop(RSN_TABLE_ERROR);
    if (!((next_hop[0] >> 24) & 1)) return punt(RSN_ROUTE_MISS);
    beam    = (int)((next_hop[0] >> 20) & 15);
    klass   = ip_class(in.data(), frame.proto);
    policer = nh;
    push    = 1;
    decrement_ip(stored, frame.proto);
  } else {
    if (length < 4) return punt(RSN_MALFORMED);
    uint32_t label = (uint32_t)(in[0] << 12 | in[1] << 4 | in[2] >> 4);
    int tc  = (in[2] >> 1) & 7;
    int s   = in[2] & 1;
    int ttl = in[3];
    int table_size = variant_ == ACCESS ? 8192 : 32768;
    if (label < 16) return punt(RSN_LABEL_RESERVED);
    if ((int)label >= table_size) return punt(RSN_LABEL_RANGE);
    if (ttl <= 1) return punt(RSN_EXPIRED);

    bool pop;
    uint32_t out_label = 0;
    if (variant_ == ACCESS) {
      const Words& entry = store_.read(TID_LABEL_A, (int)label);
      if (store_.bad(TID_LABEL_A, (int)label)) return drop(RSN_TABLE_ERROR);
      if (!((entry[0] >> 12) & 1)) return punt(RSN_LABEL_MISS);
      pop = (entry[0] >> 13) & 1;
      nh  = (int)(entry[0] & 0xFFF);
      const Words& next_hop = store_.read(TID_NEXTHOP, nh);
      if (store_.bad(TID_NEXTHOP, nh)) return drop(RSN_TABLE_ERROR);
      if (!((next_hop[0] >> 24) & 1)) return punt(RSN_LABEL_MISS);
      beam      = (int)((next_hop[0] >> 20) & 15);
      out_label = next_hop[0] & 0xFFFFF;
      policer   = nh;
    } else {
      const Words& entry = store_.read(TID_LABEL_B, (int)label);
      if (store_.bad(TID_LABEL_B, (int)label)) return drop(RSN_TABLE_ERROR);
      int action = (int)field_get(entry, 35, 2);
      if (!field_get(entry, 37, 1) || action > 1) return punt(RSN_LABEL_MISS);
      pop       = action == 1;
      beam      = (int)field_get(entry, 31, 4);
      policer   = (int)field_get(entry, 20, 11);
      out_label = (uint32_t)field_get(entry, 0, 20);
    }
    klass = (int)tc_map_[tc];
    if (variant_ == ACCESS) klass &= 3;

    if (!pop) {
      stored[0] = (uint8_t)(out_label >> 12);
      stored[1] = (uint8_t)(out_label >> 4);
      stored[2] = (uint8_t)((out_label & 15) << 4 | (in[2] & 15));
      stored[3] = (uint8_t)(ttl - 1);
    } else if (s) {
      // bottom of stack: the inner packet is checked as if it had arrived bare
      stored.assign(in.begin() + 4, in.end());
      int inner = length - 4;
      int nibble = inner > 0 ? stored[0] >> 4 : 0;
      if (nibble != 4 && nibble != 6) return punt(RSN_MALFORMED);
      stored_proto = nibble == 4 ? PROTO_IPV4 : PROTO_IPV6;
      if (!ip_checks(stored.data(), inner, stored_proto, &reason)) return punt(reason);
      decrement_ip(stored, stored_proto);
    } else {
      if (length < 8) return punt(RSN_MALFORMED);
      stored.assign(in.begin() + 4, in.end());
      stored[3] = (uint8_t)(ttl - 1);
    }
  }

  // policer
  const Words& state_word = store_.read(TID_POL_STATE, policer);
  if (store_.bad(TID_POL_STATE, policer)) return drop(RSN_TABLE_ERROR);
  PolicerState state = unpack_state(state_word);
  int color = GREEN;
  if (state.profile != 0) {
    if (store_.bad(TID_POL_CFG, (int)state.profile)) return drop(RSN_TABLE_ERROR);
    PolicerConfig config = unpack_config(store_.read(TID_POL_CFG, (int)state.profile));
    color = police(config, state, (uint32_t)frame.time, (uint32_t)length);
    out.policer_write = true;
    out.policer       = policer;
    out.policer_state = pack_state(state);
  }

  d.queue  = (beam << 3) | klass;
  d.color  = color;
  d.nh     = variant_ == ACCESS ? nh : 0;
  d.proto  = stored_proto;
  d.push   = push;
  d.length = (int)stored.size();
  if (color == RED) {
    d.action = DEC_DROP;
    d.reason = RSN_POLICED;
    return out;
  }
  d.action   = DEC_FORWARD;
  d.reason   = RSN_NONE;
  out.stored = stored;
  return out;
}

int RouterModel::record_bytes(int proto, int length) const
{
  if (variant_ == ACCESS) return 4 + length;
  return (proto == PROTO_MPLS ? 2 : 4) + length;
}

void RouterModel::commit(const Outcome& outcome)
{
  if (outcome.policer_write) store_.write(TID_POL_STATE, outcome.policer, outcome.policer_state);
  const Decision& d = outcome.decision;

  if (d.action == DEC_FORWARD) {
    Stored packet;
    packet.bytes  = outcome.stored;
    packet.queue  = d.queue;
    packet.color  = d.color;
    packet.nh     = d.nh;
    packet.proto  = d.proto;
    packet.push   = d.push;
    packet.seq    = d.seq;
    packet.record_bytes = record_bytes(d.proto, d.length);
    to_qm_.push_back(packet);
  }
}

bool RouterModel::decision(uint64_t cycle, const Decision& seen, Decision* expected)
{
  if (pipeline_.empty()) return fail(format("decision at %lld: no packet granted", (long long)cycle));
  Frame frame = pipeline_.front();
  pipeline_.pop_front();

  // A lookup table write between the grant and the decision may or may not
  // have been seen by the walk, so each earlier table state is also tried.
  Outcome outcome = evaluate(frame);
  auto same = [&](const Decision& a) {
    if (a.action != seen.action || a.reason != seen.reason || a.seq != seen.seq) return false;
    if (a.action != DEC_FORWARD) return true;
    return a.queue == seen.queue && a.color == seen.color && a.nh == seen.nh && a.push == seen.push &&
           a.proto == seen.proto && a.length == seen.length;
  };
  if (!same(outcome.decision)) {
    std::vector<TableLog> undone;
    while (!table_log_.empty() && table_log_.back().cycle >= frame.time) {
      TableLog entry = table_log_.back();
      table_log_.pop_back();
      undone.push_back({entry.cycle, entry.table, entry.index, store_.read(entry.table, entry.index)});
      store_.write(entry.table, entry.index, entry.before);
      Outcome earlier = evaluate(frame);
      if (same(earlier.decision)) {
        outcome = earlier;
        break;
      }
    }
    for (auto it = undone.rbegin(); it != undone.rend(); ++it) {
      table_log_.push_back({it->cycle, it->table, it->index, store_.read(it->table, it->index)});
      store_.write(it->table, it->index, it->before);
    }
  }

  // punt path: room in the FIFO first, then a token
  Decision& d = outcome.decision;
  if (outcome.punt) {
    int words = 1 + (int)((frame.bytes.size() + 3) / 4);
    uint64_t elapsed = cycle - punt_time_;
    punt_time_   = cycle;
    punt_tokens_ = std::min<uint64_t>(punt_tokens_ + elapsed * punt_rate_, (uint64_t)punt_burst_ << 16);
    if ((int)punt_fifo_.size() + words > PUNT_FIFO_WORDS || punt_tokens_ < 0x10000) {
      d.action = DEC_DROP;
      d.reason = RSN_PUNT_LIMIT;
    } else {
      punt_tokens_ -= 0x10000;
      punt_fifo_.push_back((uint32_t)d.reason << 28 | (uint32_t)(frame.port & 3) << 26 |
                           (uint32_t)(frame.proto & 3) << 24 | (uint32_t)frame.bytes.size());
      for (size_t i = 0; i < frame.bytes.size(); i += 4) {
        uint32_t word = 0;
        for (size_t j = 0; j < 4; ++j) word = word << 8 | (i + j < frame.bytes.size() ? frame.bytes[i + j] : 0);
        punt_fifo_.push_back(word);
      }
      punt_records_.push_back(words);
    }
  }

  commit(outcome);
  *expected = d;
  if (!same(d))
    return fail(format("decision seq %lld: expected action %lld reason %lld queue %lld", d.seq, d.action, d.reason, d.queue) +
                format(", seen action %lld reason %lld queue %lld", seen.action, seen.reason, seen.queue));
  return true;
}

// ---------------------------------------------------------------------------
// Queue manager
// ---------------------------------------------------------------------------
bool RouterModel::enqueue(uint64_t cycle, int queue, int result, uint32_t seq, int* expected_queue,
                          int* expected_result)
{
  bool host = seq == HOST_SEQ;
  std::deque<Stored>& source = host && !to_qm_host_.empty() ? to_qm_host_ : (to_qm_.empty() ? to_qm_host_ : to_qm_);
  if (source.empty()) return fail(format("enqueue at %lld: no packet on its way to the queue manager", (long long)cycle));
  Stored packet = source.front();
  source.pop_front();

  int q = packet.queue & 127;
  Queue& state = queues_[q];
  int klass = q & 7;
  uint32_t time = (uint32_t)cycle;
  wred_update_average(state.wred, state.depth, time, (weights_ >> (4 * klass)) & 15, idle_shift_);

  int outcome = ENQ_ADMIT;
  if (!admission_port_up(beam_port(q), cycle)) outcome = ENQ_DOWN;
  else if (free_pages_ < free_reserve_ + 5) outcome = ENQ_FREE;
  else if (state.depth + (uint32_t)packet.record_bytes > limit_[q]) outcome = ENQ_LIMIT;
  else if (!packet.host && wred_drop(state.wred, profile_[klass][packet.color & 1], lfsr_)) outcome = ENQ_WRED;

  if (outcome == ENQ_ADMIT) {
    // a new tail page is taken whenever the record reaches the end of one
    int pages = (state.tail_pos + packet.record_bytes) / PAGE_BYTES;
    state.tail_pos = (state.tail_pos + packet.record_bytes) % PAGE_BYTES;
    state.owned += pages;
    free_pages_ -= (uint32_t)pages;
    state.depth += (uint32_t)packet.record_bytes;
    state.records.push_back(packet);
  }

  *expected_queue  = q;
  *expected_result = outcome;
  if (q != queue || outcome != result || packet.seq != seq)
    return fail(format("enqueue seq %lld: expected queue %lld result %lld, seen queue %lld", packet.seq, q, outcome, queue) +
                format(" result %lld seq %lld", result, seq));
  return true;
}

bool RouterModel::dequeue_done(uint64_t cycle, int queue, int bytes, int* expected_bytes)
{
  Queue& state = queues_[queue & 127];
  *expected_bytes = -1;
  if (state.records.empty() || state.scheduled_count == 0)
    return fail(format("dequeue done at %lld: queue %lld has no scheduled record", (long long)cycle, queue));
  Stored packet = state.records.front();
  state.records.pop_front();
  state.eligible_count--;
  state.scheduled_count--;
  *expected_bytes = packet.record_bytes;

  int pages = (state.head_pos + packet.record_bytes) / PAGE_BYTES;
  state.head_pos = (state.head_pos + packet.record_bytes) % PAGE_BYTES;
  state.owned -= pages - state.early_due;
  pages_pending_ += (uint32_t)(pages - state.early_due);
  state.early_due = 0;
  state.depth -= (uint32_t)packet.record_bytes;

  // the next record of the queue may already be scheduled
  if (state.scheduled_count > 0) spend_head_page(state);
  if (state.depth == 0) state.wred.empty_since = (uint32_t)cycle;

  if (bytes != packet.record_bytes)
    return fail(format("dequeue done queue %lld: expected %lld bytes, seen %lld", queue, packet.record_bytes, bytes));
  return true;
}

// A descriptor that reaches the end of the head page spends that page
// before its length is known, so the reader may free it ahead of the
// dequeue done. The test is made when a scheduled record is at the head.
void RouterModel::spend_head_page(Queue& state)
{
  const Stored& packet = state.records.front();
  int descriptor = packet.record_bytes - (int)packet.bytes.size();
  if (state.head_pos + descriptor >= PAGE_BYTES) {
    state.early_due = 1;
    state.owned--;
    pages_pending_++;
  }
}

bool RouterModel::page_free(uint64_t cycle, int count)
{
  if ((uint32_t)count > pages_pending_)
    return fail(format("page free at %lld: %lld pages returned, only %lld due", (long long)cycle, count, pages_pending_));
  pages_pending_ -= (uint32_t)count;
  free_pages_ += (uint32_t)count;
  return true;
}

bool RouterModel::flush(uint64_t cycle, int queue)
{
  // the queue keeps one page as its new tail and returns the rest at once
  Queue& state = queues_[queue & 127];
  if (state.owned > 1) free_pages_ += (uint32_t)(state.owned - 1);
  state.owned = 1;
  state.early_due = 0;
  state.records.clear();
  state.eligible_count = state.scheduled_count = 0;
  state.depth = 0;
  state.tail_pos = state.head_pos = 0;
  state.wred.empty_since = (uint32_t)cycle;
  eligible_[queue & 127] = 0;
  return true;
}

// ---------------------------------------------------------------------------
// Downlink scheduler
// ---------------------------------------------------------------------------
bool RouterModel::eligible(uint64_t cycle, int queue)
{
  Queue& state = queues_[queue & 127];
  if (state.eligible_count >= (int)state.records.size())
    return fail(format("eligible at %lld: queue %lld has no admitted record left", (long long)cycle, queue));
  state.eligible_count++;
  eligible_[queue & 127]++;
  return true;
}

void RouterModel::credit(uint64_t cycle, int port, int beam, int freed)
{
  (void)cycle;
  freed_[((port & 3) << 2) | (beam & 3)] = (uint16_t)freed;
}

// The queue-state pipeline tests port_down two cycles before it reports the
// admission, so a port event of the cycle before obs_enq is not yet seen.
constexpr uint64_t ADMISSION_PORT_LAG = 2;

bool RouterModel::admission_port_up(int port, uint64_t cycle) const
{
  if (cycle < port_change_cycle_[port] + ADMISSION_PORT_LAG) return port_up_before_[port];
  return port_up_[port];
}

void RouterModel::port_up(uint64_t cycle, int port)
{
  port &= 3;
  if (!port_up_[port]) {
    port_up_before_[port]    = false;
    port_change_cycle_[port] = cycle;
  }
  port_up_[port] = true;
}

void RouterModel::port_down(uint64_t cycle, int port)
{
  if (port_up_[port & 3]) {
    port_up_before_[port & 3]    = true;
    port_change_cycle_[port & 3] = cycle;
  }

  // A decision whose start word was not taken before the port went down is
  // never charged, because the scheduler drops its wait for the length.
  while (!charge_[port & 3].empty()) {
    uncharge(port & 3, charge_[port & 3].back());
    charge_[port & 3].pop_back();
  }

  // credit restarts from zero, and credit seen while down still counts
  port_up_[port & 3] = false;
  for (int b = 0; b < 4; ++b) sent_[(port & 3) * 4 + b] = freed_[(port & 3) * 4 + b] = 0;
}

bool RouterModel::schedule(uint64_t cycle, int port, int queue, int* expected_queue)
{
  port &= 3;
  int classes = variant_ == ACCESS ? 4 : 8;
  auto has = [&](int beam, int klass) { return eligible_[(beam << 3) | klass] > 0; };
  auto beam_ready = [&](int beam) {
    if (!port_up_[port]) return false;
    int avail = 8192 - (int)(uint16_t)(sent_[beam] - freed_[beam]);
    if (avail < 2048) return false;
    for (int c = 0; c < classes; ++c)
      if (has(beam, c)) return true;
    return false;
  };

  int beam = -1;
  for (int step = 1; step <= 4 && beam < 0; ++step) {
    int candidate = port * 4 + ((last_beam_[port] + step) & 3);
    if (beam_ready(candidate)) beam = candidate;
  }
  *expected_queue = -1;
  if (beam < 0) return fail(format("schedule at %lld: port %lld has no eligible beam", (long long)cycle, port));
  last_beam_[port] = beam & 3;

  int klass;
  if (has(beam, 0)) {
    klass = 0;
  } else {
    int c = current_class_[beam];
    if (has(beam, c) && deficit_[beam][c] > 0) {
      klass = c;
    } else {
      if (!has(beam, c)) {
        deficit_[beam][c] = 0;
        for (Charge& open : charge_[port])
          if (open.beam == beam && open.klass == c) open.zeroed = true;
      }
      int next = c;
      for (int step = 1; step <= classes - 1; ++step) {
        next = 1 + (c - 1 + step) % (classes - 1);
        if (has(beam, next)) break;
      }
      uint32_t quantum = quantum_[port][next] < 2048 ? 2048 : quantum_[port][next];
      deficit_[beam][next] += (int32_t)quantum;
      current_class_[beam] = next;
      klass = next;
    }
  }

  int q = (beam << 3) | klass;
  *expected_queue = q;
  eligible_[q]--;
  Queue& state = queues_[q];
  const Stored& packet = state.records[state.scheduled_count++];
  if (state.scheduled_count == 1) spend_head_page(state);

  int length = (int)packet.bytes.size() + (packet.push ? 4 : 0);
  charge_[port].push_back({beam, klass, length, false, packet.seq});
  sent_[beam] = (uint16_t)(sent_[beam] + length);
  if (klass != 0) deficit_[beam][klass] = deficit_wrap(deficit_[beam][klass] - length);

  // frame as the downlink sends it, mesh label pushed from the next hop
  OutputFrame frame;
  frame.beam = beam & 3;
  frame.seq  = packet.seq;
  if (packet.push) {
    uint32_t label = store_.read(TID_NEXTHOP, packet.nh)[0] & 0xFFFFF;
    uint32_t word  = label << 12 | (uint32_t)(klass & 7) << 9 | 1u << 8 | 255u;
    for (int i = 3; i >= 0; --i) frame.bytes.push_back((uint8_t)(word >> (8 * i)));
    frame.proto = PROTO_MPLS;
  } else {
    frame.proto = packet.proto;
  }
  frame.bytes.insert(frame.bytes.end(), packet.bytes.begin(), packet.bytes.end());
  uint8_t sof = (uint8_t)(0x40 | frame.beam << 2 | frame.proto);
  frame.crc = crc32_update(0xFFFFFFFFu, &sof, 1);
  frame.crc = crc32_update(frame.crc, frame.bytes.data(), frame.bytes.size()) ^ 0xFFFFFFFFu;
  output_[port].push_back(frame);

  if (q != queue) return fail(format("schedule at %lld port %lld: expected queue %lld, seen %lld", (long long)cycle, port, q, queue));
  return true;
}

// The charge is made at the decision and taken back when the start word
// carries desc_err, so the next decision of the port sees the same deficit
// and sent count as the scheduler, which charges only at the start word.
void RouterModel::frame_start(uint64_t cycle, int port, bool charged)
{
  (void)cycle;
  port &= 3;
  if (charge_[port].empty()) return;
  if (!charged) uncharge(port, charge_[port].front());
  charge_[port].pop_front();
}

// A charge is taken back by adding its length again, because the other open
// decision may have changed the same deficit since. A deficit that a later
// decision zeroed stays zero, as the scheduler then drops the charge.
void RouterModel::uncharge(int port, const Charge& charge)
{
  if (charge.klass != 0 && !charge.zeroed)
    deficit_[charge.beam][charge.klass] = deficit_wrap(deficit_[charge.beam][charge.klass] + charge.length);
  sent_[charge.beam] = (uint16_t)(sent_[charge.beam] - charge.length);

  // the frame of an uncharged record is never sent
  std::deque<OutputFrame>& frames = output_[port];
  for (auto frame = frames.rbegin(); frame != frames.rend(); ++frame)
    if (frame->seq == charge.seq && frame->beam == (charge.beam & 3)) {
      frames.erase(std::next(frame).base());
      break;
    }
}

bool RouterModel::next_output(int port, OutputFrame* frame)
{
  if (output_[port & 3].empty()) return false;
  *frame = output_[port & 3].front();
  output_[port & 3].pop_front();
  return true;
}

}  // namespace router
