// ============================================================================
// regmap.h — register addresses and reset values used by the model
// ============================================================================
#pragma once

#include <cstdint>

namespace router {

// unit select, address[31:16]
constexpr uint32_t UNIT_SHELL    = 0x0000;
constexpr uint32_t UNIT_UPLINK   = 0x0010;
constexpr uint32_t UNIT_DOWNLINK = 0x0020;
constexpr uint32_t UNIT_INGRESS  = 0x0030;
constexpr uint32_t UNIT_LOOKUP   = 0x0040;
constexpr uint32_t UNIT_POLICER  = 0x0050;
constexpr uint32_t UNIT_QM       = 0x0060;
constexpr uint32_t UNIT_SRAM     = 0x0070;

constexpr uint32_t REG_UNKNOWN = 0xDEADBEEF;
constexpr uint32_t ROUTER_ID   = 0x50520001;

// shell
constexpr uint32_t SHELL_ID      = 0x0000;
constexpr uint32_t SHELL_VARIANT = 0x0004;

// table window, same offsets in every unit that owns tables
constexpr uint32_t TBL_SEL    = 0x0000;
constexpr uint32_t TBL_INDEX  = 0x0004;
constexpr uint32_t TBL_CMD    = 0x0008;
constexpr uint32_t TBL_STATUS = 0x000C;
constexpr uint32_t TBL_DATA   = 0x0100;
constexpr int      TBL_WORDS  = 36;

// ingress
constexpr uint32_t ING_DSCP_MAP    = 0x0200;   // 8 words, dscp 8k+i in bits [4i+2:4i] of word k
constexpr uint32_t ING_TC_MAP      = 0x0220;   // tc i in bits [4i+2:4i]
constexpr uint32_t ING_PUNT_STATUS = 0x0230;
constexpr uint32_t ING_PUNT_DATA   = 0x0234;
constexpr uint32_t ING_PUNT_RATE   = 0x0238;
constexpr uint32_t ING_PUNT_BURST  = 0x023C;
constexpr uint32_t ING_INJ_META0   = 0x0240;   // queue[30:24], proto[17:16], push[12], length[10:0]
constexpr uint32_t ING_INJ_META1   = 0x0244;   // nh[11:0]
constexpr uint32_t ING_INJ_DATA    = 0x0248;
constexpr uint32_t ING_INJ_GO      = 0x024C;

constexpr uint32_t PUNT_RATE_RESET  = 64;
constexpr uint32_t PUNT_BURST_RESET = 16;
constexpr int      PUNT_FIFO_WORDS  = 1024;
constexpr int      INJ_DATA_WORDS   = 512;

// queue manager
constexpr uint32_t QM_FREE_RESERVE = 0x0208;
constexpr uint32_t QM_IDLE_SHIFT   = 0x020C;
constexpr uint32_t QM_WEIGHTS      = 0x0210;   // class c in bits [4c+3:4c]
constexpr uint32_t QM_LFSR_SEED    = 0x0214;
constexpr uint32_t QM_WRED         = 0x0300;   // + 16 * (2 * class + colour): +0 min_th, +4 max_th, +8 slope
constexpr int      TID_QCOUNT      = 0x61;     // table window, index = {queue, result}, DATA[0] and [1]
constexpr int      TID_QLIMIT      = 0x62;     // table window, index = queue, DATA[0] bits 23:0
constexpr int      TID_QSTATE      = 0x63;
constexpr int      TID_LINK        = 0x64;     // DATA[0] bits 13:0
constexpr int      TID_HEAD        = 0x65;
constexpr int      TID_TAIL        = 0x66;     // DATA[0] to [2], 88 bits
constexpr int      QM_TBL_WORDS    = 4;
constexpr uint32_t QM_QUEUES       = 128;
constexpr uint32_t QM_COUNTERS     = 1024;
constexpr uint32_t QM_PAGES        = 16384;

constexpr uint32_t QM_LIMIT_RESET        = 0x100000;
constexpr uint32_t QM_THRESHOLD_RESET    = 0xFFFFFF;
constexpr uint32_t QM_WEIGHTS_RESET      = 0x99999999;
constexpr uint32_t QM_IDLE_SHIFT_RESET   = 10;
constexpr uint32_t QM_FREE_RESERVE_RESET = 64;

// downlink port
constexpr uint32_t DL_QUANTUM = 0x0220;        // + 4 * class

}  // namespace router
