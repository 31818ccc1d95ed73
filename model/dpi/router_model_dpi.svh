// ============================================================================
// router_model_dpi.svh — DPI imports of the reference model
// ============================================================================

import "DPI-C" function int    rm_init(int variant);
import "DPI-C" function int    rm_core_reset();
import "DPI-C" function void   rm_reg_write(longint cycle, int address, int data);
import "DPI-C" function int    rm_reg_read(longint cycle, int address, output int expected);
import "DPI-C" function void   rm_table_write(longint cycle, int table_id, int index, input int words[36]);
import "DPI-C" function void   rm_mark_bad(int table_id, int index);
import "DPI-C" function int    rm_compile(string route_file);
import "DPI-C" function int    rm_update(string route_file);
import "DPI-C" function int    rm_write_get(int n, output int table_id, output int index, output int words[36]);
import "DPI-C" function void   rm_uplink_frame(int port, int proto, int length, input byte bytes[1600]);
import "DPI-C" function int    rm_visible(longint cycle, int port, int length);
import "DPI-C" function int    rm_grant(longint cycle, int port, int seq, output int expected_port,
                                        output int expected_seq);
import "DPI-C" function int    rm_decision(longint cycle, input int seen[9], output int expected[9]);
import "DPI-C" function int    rm_enqueue(longint cycle, int queue_id, int result, int seq,
                                          output int expected_queue, output int expected_result);
import "DPI-C" function int    rm_eligible(longint cycle, int queue_id);
import "DPI-C" function int    rm_schedule(longint cycle, int port, int queue_id, output int expected_queue);
import "DPI-C" function int    rm_dequeue_done(longint cycle, int queue_id, int bytes, output int expected_bytes);
import "DPI-C" function int    rm_page_free(longint cycle, int count);
import "DPI-C" function int    rm_flush(longint cycle, int queue_id);
import "DPI-C" function void   rm_frame_start(longint cycle, int port, int charged);
import "DPI-C" function void   rm_credit(longint cycle, int port, int beam, int freed);
import "DPI-C" function void   rm_port_up(longint cycle, int port);
import "DPI-C" function void   rm_port_down(longint cycle, int port);
import "DPI-C" function int    rm_output_frame(int port, output int beam, output int proto, output int length,
                                               output int crc, output byte bytes[1604]);
import "DPI-C" function string rm_message();
