/* Bit-exact model of the armidale-vcat receiver, called by the top-level testbench */
#ifndef VCAT_MODEL_H
#define VCAT_MODEL_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* Times are femtoseconds of simulation time. Clock ids: 0 osc_clk, 1 member_l_clk,
 * 2 member_r_clk, 3 usb_clk. */
int      vm_open(const char *scenario_path);
int      vm_frame_columns(int h);
int64_t  vm_half_period_fs(int h, int clock_id);
int      vm_clock_running(int h, int clock_id, int64_t now_fs);
int      vm_reset_n(int h, int64_t now_fs);

/* One call per edge of the side's forwarded clock, in time order. Bit i is lane i of the side. */
int      vm_member_bits(int h, int side, int64_t now_fs);

/* Host script. req and resp are the 8-byte request and response of the host bridge. */
int      vm_host_request(int h, int64_t now_fs, uint8_t req[8]);
void     vm_host_response(int h, int64_t now_fs, const uint8_t resp[8]);

/* A reverse overhead word with a good CRC, side 0 overhead_l and 1 overhead_r */
void     vm_reverse_word(int h, int side, uint64_t word, int64_t now_fs);

/* One column of an enabled client: kind 0 idle, 1 data, 2 marker. For a data column bytes[i]
 * is the byte of client lane i, and a short one has fewer lanes than the client. For a marker column bytes[i] is the low 8 bits of lane i's
 * marker symbol (0x80 | f << 6 | client << 4 | lane), and fault is its f bit. */
void     vm_client_column(int h, int client, int kind, int lanes, const uint8_t *bytes, int fault,
                          int64_t now_fs);

/* One marker slot of a locked output lane whose slot count is known: the 9-bit symbol, and the
 * data symbols the lane carried since its previous marker slot */
void     vm_lane_slot(int h, int lane, unsigned symbol, int64_t data_symbols, int64_t now_fs);

int      vm_done(int h, int64_t now_fs);
int      vm_report(int h);

/* A burst read's whole response: the header, then for status 0x00 its data. header_fs is the time
 * of the header's first byte. */
void     vm_host_burst(int h, int64_t now_fs, int64_t header_fs, const uint8_t *resp, int64_t bytes);

/* Words in each trace channel's ring in the build under test */
void     vm_trace_ring(int h, int64_t words);

/* Additions: end time, failed checks without printing, release of a handle */
int64_t  vm_end_fs(int h);
int      vm_failures(int h);
void     vm_close(int h);

/* Testbench hooks: domains to hold in reset (bit d, 0 bridge to 5 sdram), the next deskew upset
 * (-1 or member << 24 | address << 8 | bit), the timing gate of the request just handed out (-1
 * or domain << 8 | bridge cycles after that domain's reset release), and reset edges seen. */
int      vm_hold_domains(int h, int64_t now_fs);
/* 1 while the SDRAM controller's command port is to be held not ready */
int      vm_sdram_stall(int h, int64_t now_fs);
int64_t  vm_upset(int h, int64_t now_fs);
int      vm_request_gate(int h);
void     vm_reset_edge(int h, int domain, int level, int64_t now_fs);

/* Long runs: a sample of the receiver's counters (kinds in model.h, MeasureKind), and the words by
 * which an arm that has just cleared the trace positions moves them on (0 for none) */
void     vm_measure(int h, int kind, int index, int64_t value, int64_t now_fs);
int      vm_trace_preset(int h, int64_t now_fs);

/* The first frame of a live period of a group in the demapper, with its Cn */
void     vm_live_frame(int h, int group, int cn, int64_t now_fs);

#ifdef __cplusplus
}
#endif

#endif
