// ============================================================================
// router_model.h — packet-level reference model of the router core
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "policer.h"
#include "regmap.h"
#include "tables.h"
#include "wred.h"

namespace router {

enum Variant { ACCESS = 0, TRANSIT = 1 };

enum Action { DEC_FORWARD = 0, DEC_PUNT = 1, DEC_DROP = 2 };

enum Reason {
  RSN_NONE = 0, RSN_OPTIONS = 1, RSN_EXPIRED = 2, RSN_ROUTE_MISS = 3, RSN_LABEL_MISS = 4,
  RSN_LABEL_RESERVED = 5, RSN_LABEL_RANGE = 6, RSN_MALFORMED = 7, RSN_TABLE_ERROR = 8,
  RSN_POLICED = 9, RSN_PUNT_LIMIT = 10,
};

enum Proto { PROTO_IPV4 = 0, PROTO_IPV6 = 1, PROTO_MPLS = 2 };

enum EnqueueResult { ENQ_ADMIT = 0, ENQ_DOWN = 1, ENQ_FREE = 2, ENQ_LIMIT = 3, ENQ_WRED = 4 };

constexpr uint32_t HOST_SEQ = 0xFFFFFFFFu;
constexpr int      PAGE_BYTES    = 64 * 9;
constexpr int      PAGES         = 16384;
constexpr int      QUEUES        = 128;

struct Decision {
  int      action = 0;
  int      reason = 0;
  int      queue  = 0;
  int      color  = 0;
  int      nh     = 0;
  int      proto  = 0;
  int      push   = 0;
  int      length = 0;
  uint32_t seq    = 0;
};

// a packet as the queue manager stores it
struct Stored {
  std::vector<uint8_t> bytes;
  int      queue  = 0;
  int      color  = 0;
  int      nh     = 0;
  int      proto  = 0;
  int      push   = 0;
  bool     host   = false;
  uint32_t seq    = 0;
  int      record_bytes = 0;
};

struct OutputFrame {
  int                  beam  = 0;   // beam within the port
  int                  proto = 0;
  std::vector<uint8_t> bytes;       // packet as sent, pushed label included
  uint32_t             crc   = 0;   // CRC-32 over the SOF byte and the packet
  uint32_t             seq   = 0;
};

class RouterModel {
public:
  explicit RouterModel(int variant);
  void reset();
  void core_reset();   // core_rst alone: table RAM contents are kept

  // host accesses, with the addresses and data words written over SPI
  void reg_write(uint64_t cycle, uint32_t address, uint32_t data);
  bool reg_read(uint64_t cycle, uint32_t address, uint32_t* expected);
  void table_write(uint64_t cycle, int table, int index, const Words& data);
  void mark_bad(int table, int index) { store_.mark_bad(table, index); }
  const TableStore& store() const { return store_; }

  // stimulus: a frame sent on an uplink that its receiver will accept
  void uplink_frame(int port, int proto, const uint8_t* bytes, int length);

  // Observation events. Each returns true when the seen value matches the
  // model's own choice, and the model always goes on with its own choice.
  bool visible(uint64_t cycle, int port, int length);
  bool grant(uint64_t cycle, int port, uint32_t seq, int* expected_port, uint32_t* expected_seq);
  bool decision(uint64_t cycle, const Decision& seen, Decision* expected);
  bool enqueue(uint64_t cycle, int queue, int result, uint32_t seq, int* expected_queue, int* expected_result);
  bool eligible(uint64_t cycle, int queue);
  bool schedule(uint64_t cycle, int port, int queue, int* expected_queue);
  bool dequeue_done(uint64_t cycle, int queue, int bytes, int* expected_bytes);
  bool page_free(uint64_t cycle, int count);
  bool flush(uint64_t cycle, int queue);
  void frame_start(uint64_t cycle, int port, bool charged);
  void credit(uint64_t cycle, int port, int beam, int freed);
  void port_up(uint64_t cycle, int port);
  void port_down(uint64_t cycle, int port);

  bool next_output(int port, OutputFrame* frame);

  const std::string& message() const { return message_; }
  uint32_t           free_pages() const { return free_pages_; }
  uint32_t           depth(int queue) const { return queues_[queue].depth; }
  int32_t            deficit(int beam, int klass) const { return deficit_[beam & 15][klass & 7]; }
  uint16_t           sent(int beam) const { return sent_[beam & 15]; }

private:
  struct Frame {
    int                  port  = 0;
    int                  proto = 0;
    std::vector<uint8_t> bytes;
    uint64_t             visible_cycle = 0;
    uint64_t             time = 0;
    uint32_t             seq  = 0;
  };

  struct Outcome {
    Decision             decision;
    std::vector<uint8_t> stored;
    int                  policer = -1;
    Words                policer_state;
    bool                 policer_write = false;
    bool                 punt = false;
  };

  struct Queue {
    std::deque<Stored> records;
    int      eligible_count  = 0;   // records at the front that were made eligible
    int      scheduled_count = 0;   // of those, records already scheduled
    uint32_t depth    = 0;
    int      tail_pos = 0;          // byte offsets within the tail and head pages
    int      head_pos = 0;
    int      owned    = 1;          // every queue keeps its tail page
    int      early_due = 0;         // head page spent by the descriptor alone
    WredQueue wred;
  };

  // a port's decisions until the rewrite takes their start words, at most
  // two, the second on the first one's beam only when the first one's charge
  // cannot change it
  struct Charge {
    int      beam    = 0;
    int      klass   = 0;
    int      length  = 0;
    bool     zeroed  = false;       // deficit zeroed by a later decision
    uint32_t seq     = 0;
  };

  struct TableLog {
    uint64_t cycle;
    int      table;
    int      index;
    Words    before;
  };

  Outcome evaluate(const Frame& frame) const;
  bool    ip_checks(const uint8_t* bytes, int length, int proto, int* reason) const;
  int     ip_class(const uint8_t* bytes, int proto) const;
  void    decrement_ip(std::vector<uint8_t>& bytes, int proto) const;
  void    commit(const Outcome& outcome);
  void    write_table(uint64_t cycle, int table, int index, const Words& data);
  void    window_write(uint32_t unit, uint32_t offset, uint32_t data, uint64_t cycle);
  int     record_bytes(int proto, int length) const;
  int     beam_port(int queue) const { return (queue >> 3) >> 2; }
  bool    admission_port_up(int port, uint64_t cycle) const;
  void    uncharge(int port, const Charge& charge);
  void    spend_head_page(Queue& state);
  bool    fail(const std::string& text);

  int         variant_;
  TableStore  store_;
  std::string message_;

  // merge
  std::deque<Frame> ports_[4];
  std::deque<Frame> pipeline_;
  int      last_grant_ = 3;
  uint32_t next_seq_   = 0;

  // ingress registers and punt path
  uint32_t dscp_map_[64];
  uint32_t tc_map_[8];
  uint32_t punt_rate_, punt_burst_;
  uint64_t punt_tokens_, punt_time_;
  std::deque<uint32_t> punt_fifo_;
  std::deque<int>      punt_records_;
  uint32_t inj_meta0_ = 0, inj_meta1_ = 0;
  std::vector<uint8_t> inj_data_;
  uint32_t inj_count_ = 0;

  // table windows of the lookup, policer and queue manager units; a set bit
  // of unknown marks a queue-manager data word that the model does not keep
  struct Window {
    uint32_t select = 0, index = 0;
    uint32_t data[TBL_WORDS] = {};
    uint32_t unknown = 0;
  } windows_[3];
  void qm_window_command(Window& window, uint32_t command);
  std::deque<TableLog> table_log_;

  // queue manager
  std::deque<Stored> to_qm_, to_qm_host_;
  Queue    queues_[128];
  uint32_t limit_[128];
  WredProfile profile_[8][2];
  uint32_t weights_;
  uint32_t idle_shift_, free_reserve_, lfsr_;
  uint32_t free_pages_;
  uint32_t pages_pending_ = 0;

  // downlink schedulers
  bool     port_up_[4];
  bool     port_up_before_[4];      // state before the last change
  uint64_t port_change_cycle_[4];
  int      eligible_[128];
  int      last_beam_[4];
  int      current_class_[16];
  int32_t  deficit_[16][8];
  uint32_t quantum_[4][8];
  uint16_t sent_[16], freed_[16];
  std::deque<Charge> charge_[4];
  std::deque<OutputFrame> output_[4];
};

}  // namespace router
