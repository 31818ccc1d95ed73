// ============================================================================
// router_model_dpi.h — C interface of the reference model for DPI
// ============================================================================
//
// One model instance per simulation. Every event function returns 1 when the
// value seen on the RTL equals the model's own choice and 0 otherwise, fills
// the expected value, and leaves the reason text for rm_message().
//
// | Function          | Arguments (SV types)                                        | Returns                      |
// |-------------------|-------------------------------------------------------------|------------------------------|
// | rm_init           | int variant (0 access, 1 transit)                           | 0                            |
// | rm_core_reset     | none                                                        | 0                            |
// | rm_reg_write      | longint cycle, int address, int data                        | none                         |
// | rm_reg_read       | longint cycle, int address, output int expected             | 1 if the model knows the reg |
// | rm_table_write    | longint cycle, int table, int index, input int words[36]    | none                         |
// | rm_mark_bad       | int table, int index                                        | none                         |
// | rm_compile        | string route_file                                           | writes made, -1 on error     |
// | rm_update         | string route_file                                           | writes made, -1 on error     |
// | rm_write_get      | int n, output int table, output int index, output int words[36] | 1 if n is in range       |
// | rm_uplink_frame   | int port, int proto, int length, input byte bytes[1600]     | none                         |
// | rm_visible        | longint cycle, int port, int length                         | match                        |
// | rm_grant          | longint cycle, int port, int seq, output int port, output int seq | match                  |
// | rm_decision       | longint cycle, input int seen[9], output int expected[9]    | match                        |
// | rm_enqueue        | longint cycle, int queue, int result, int seq, output int queue, output int result | match |
// | rm_eligible       | longint cycle, int queue                                    | match                        |
// | rm_schedule       | longint cycle, int port, int queue, output int queue        | match                        |
// | rm_dequeue_done   | longint cycle, int queue, int bytes, output int bytes       | match                        |
// | rm_page_free      | longint cycle, int count                                    | match                        |
// | rm_flush          | longint cycle, int queue                                    | match                        |
// | rm_frame_start    | longint cycle, int port, int charged                        | none                         |
// | rm_credit         | longint cycle, int port, int beam, int freed                | none                         |
// | rm_port_up        | longint cycle, int port                                     | none                         |
// | rm_port_down      | longint cycle, int port                                     | none                         |
// | rm_output_frame   | int port, output int beam, proto, length, crc, output byte bytes[1604] | 1 if a frame was due |
// | rm_message        | none                                                        | string, last mismatch        |
//
// Decision fields in seen[] and expected[] are, in order: action, reason,
// queue, color, nh, proto, push, length, seq.

#ifndef ROUTER_MODEL_DPI_H
#define ROUTER_MODEL_DPI_H

#ifdef __cplusplus
extern "C" {
#endif

int         rm_init(int variant);
int         rm_core_reset(void);
void        rm_reg_write(long long cycle, int address, int data);
int         rm_reg_read(long long cycle, int address, int* expected);
void        rm_table_write(long long cycle, int table, int index, const int* words);
void        rm_mark_bad(int table, int index);
int         rm_compile(const char* route_file);
int         rm_update(const char* route_file);
int         rm_write_get(int n, int* table, int* index, int* words);
void        rm_uplink_frame(int port, int proto, int length, const char* bytes);
int         rm_visible(long long cycle, int port, int length);
int         rm_grant(long long cycle, int port, int seq, int* expected_port, int* expected_seq);
int         rm_decision(long long cycle, const int* seen, int* expected);
int         rm_enqueue(long long cycle, int queue, int result, int seq, int* expected_queue, int* expected_result);
int         rm_eligible(long long cycle, int queue);
int         rm_schedule(long long cycle, int port, int queue, int* expected_queue);
int         rm_dequeue_done(long long cycle, int queue, int bytes, int* expected_bytes);
int         rm_page_free(long long cycle, int count);
int         rm_flush(long long cycle, int queue);
void        rm_frame_start(long long cycle, int port, int charged);
void        rm_credit(long long cycle, int port, int beam, int freed);
void        rm_port_up(long long cycle, int port);
void        rm_port_down(long long cycle, int port);
int         rm_output_frame(int port, int* beam, int* proto, int* length, int* crc, char* bytes);
const char* rm_message(void);

#ifdef __cplusplus
}
#endif

#endif
