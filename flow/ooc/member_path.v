// Member path wrappers for out-of-context timing only
//
// member_path is one member from its lane FIFO to its deskew buffer, and
// member_array is all 16 members, eight on each lane clock. Each has its
// domain resets built as in reset_plan, so that paths from them are timed.
module member_path #(
    parameter FRAME_COLUMNS = 256,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire                     lane_clock,
    input  wire                     lane_reset_cause,
    input  wire                     member_byte_valid,
    input  wire [7:0]               member_byte,

    input  wire                     core_clock,
    input  wire                     core_reset_cause,
    input  wire                     lane_lost,
    output wire                     realign,

    output wire                     in_frame,
    output wire [EXTENDED_BITS-1:0] write_position,
    output wire [EXTENDED_BITS-1:0] start_position,
    input  wire                     read_enable,
    input  wire [EXTENDED_BITS-1:0] read_position,
    output wire [7:0]               read_data,
    output wire                     read_parity_error,
    input  wire [EXTENDED_BITS-1:0] group_lead_position,
    input  wire                     peak_enable,
    input  wire                     peak_clear,
    output wire [31:0]              parity_errors,
    output wire [EXTENDED_BITS-2:0] peak_delay,
    output wire [7:0]               psi,
    output wire [31:0]              fas_errors,
    output wire [31:0]              mfas_errors,
    output wire [31:0]              oof_events
);

    wire lane_reset;
    wire core_reset;

    domain_reset lane (
        .clock    (lane_clock),
        .reset_in (lane_reset_cause),
        .reset_out(lane_reset)
    );

    domain_reset core (
        .clock    (core_clock),
        .reset_in (core_reset_cause),
        .reset_out(core_reset)
    );

    member_slice #(.FRAME_COLUMNS(FRAME_COLUMNS)) slice (
        .lane_clock         (lane_clock),
        .lane_reset         (lane_reset),
        .member_byte_valid  (member_byte_valid),
        .member_byte        (member_byte),
        .core_clock         (core_clock),
        .core_reset         (core_reset),
        .lane_lost          (lane_lost),
        .realign            (realign),
        .in_frame           (in_frame),
        .write_position     (write_position),
        .start_position     (start_position),
        .read_enable        (read_enable),
        .read_position      (read_position),
        .read_data          (read_data),
        .read_parity_error  (read_parity_error),
        .group_lead_position(group_lead_position),
        .peak_enable        (peak_enable),
        .peak_clear         (peak_clear),
        .parity_errors      (parity_errors),
        .peak_delay         (peak_delay),
        .psi                (psi),
        .fas_errors         (fas_errors),
        .mfas_errors        (mfas_errors),
        .oof_events         (oof_events)
    );

endmodule

// The group reader's position and the counters are shared or folded here
// to keep the port count down, which leaves every member path intact.
module member_array #(
    parameter FRAME_COLUMNS = 256,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire [1:0]               lane_clock,
    input  wire [1:0]               lane_reset_cause,
    input  wire [15:0]              member_byte_valid,
    input  wire [127:0]             member_byte,

    input  wire                     core_clock,
    input  wire                     core_reset_cause,
    input  wire [1:0]               lane_lost,
    output wire [15:0]              realign,

    output wire [15:0]              in_frame,
    output wire [16*EXTENDED_BITS-1:0] write_position,
    output wire [16*EXTENDED_BITS-1:0] start_position,
    input  wire [15:0]              read_enable,
    input  wire [EXTENDED_BITS-1:0] read_position,
    output wire [127:0]             read_data,
    output wire [15:0]              read_parity_error,
    input  wire [EXTENDED_BITS-1:0] group_lead_position,
    input  wire [15:0]              peak_enable,
    input  wire [15:0]              peak_clear,
    output wire [16*(EXTENDED_BITS-1)-1:0] peak_delay,
    output wire [127:0]             psi,
    output wire [15:0]              counter_parity
);

    wire [1:0] lane_reset;
    wire       core_reset;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : side
            domain_reset lane (
                .clock    (lane_clock[i]),
                .reset_in (lane_reset_cause[i]),
                .reset_out(lane_reset[i])
            );
        end
    endgenerate

    domain_reset core (
        .clock    (core_clock),
        .reset_in (core_reset_cause),
        .reset_out(core_reset)
    );

    generate
        for (i = 0; i < 16; i = i + 1) begin : member
            wire [31:0] parity_errors;
            wire [31:0] fas_errors;
            wire [31:0] mfas_errors;
            wire [31:0] oof_events;

            member_slice #(.FRAME_COLUMNS(FRAME_COLUMNS)) slice (
                .lane_clock         (lane_clock[i / 8]),
                .lane_reset         (lane_reset[i / 8]),
                .member_byte_valid  (member_byte_valid[i]),
                .member_byte        (member_byte[8*i +: 8]),
                .core_clock         (core_clock),
                .core_reset         (core_reset),
                .lane_lost          (lane_lost[i / 8]),
                .realign            (realign[i]),
                .in_frame           (in_frame[i]),
                .write_position     (write_position[EXTENDED_BITS*i +: EXTENDED_BITS]),
                .start_position     (start_position[EXTENDED_BITS*i +: EXTENDED_BITS]),
                .read_enable        (read_enable[i]),
                .read_position      (read_position),
                .read_data          (read_data[8*i +: 8]),
                .read_parity_error  (read_parity_error[i]),
                .group_lead_position(group_lead_position),
                .peak_enable        (peak_enable[i]),
                .peak_clear         (peak_clear[i]),
                .parity_errors      (parity_errors),
                .peak_delay         (peak_delay[(EXTENDED_BITS-1)*i +: (EXTENDED_BITS-1)]),
                .psi                (psi[8*i +: 8]),
                .fas_errors         (fas_errors),
                .mfas_errors        (mfas_errors),
                .oof_events         (oof_events)
            );

            assign counter_parity[i] = ^{parity_errors, fas_errors, mfas_errors, oof_events};
        end
    endgenerate

endmodule

module member_slice #(
    parameter FRAME_COLUMNS = 256,
    // derived, never set
    parameter EXTENDED_BITS = 8 + $clog2(4 * FRAME_COLUMNS)
) (
    input  wire                     lane_clock,
    input  wire                     lane_reset,
    input  wire                     member_byte_valid,
    input  wire [7:0]               member_byte,

    input  wire                     core_clock,
    input  wire                     core_reset,
    input  wire                     lane_lost,
    output wire                     realign,

    output wire                     in_frame,
    output wire [EXTENDED_BITS-1:0] write_position,
    output wire [EXTENDED_BITS-1:0] start_position,
    input  wire                     read_enable,
    input  wire [EXTENDED_BITS-1:0] read_position,
    output wire [7:0]               read_data,
    output wire                     read_parity_error,
    input  wire [EXTENDED_BITS-1:0] group_lead_position,
    input  wire                     peak_enable,
    input  wire                     peak_clear,
    output wire [31:0]              parity_errors,
    output wire [EXTENDED_BITS-2:0] peak_delay,
    output wire [7:0]               psi,
    output wire [31:0]              fas_errors,
    output wire [31:0]              mfas_errors,
    output wire [31:0]              oof_events
);

    wire                     fifo_valid;
    wire                     fifo_read;
    wire [7:0]               fifo_data;
    wire                     write_enable;
    wire [EXTENDED_BITS-1:0] frame_position;
    wire [7:0]               frame_data;
    wire                     framer_in_frame;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(
        .WIDTH     (8),
        .DEPTH_LOG2(4),
        .MEMORY    ("registers")
    ) fifo (
        .write_clock (lane_clock),
        .write_reset (lane_reset),
        .write_enable(member_byte_valid),
        .write_data  (member_byte),
        .write_ready (),
        .write_fill  (),
        .read_clock  (core_clock),
        .read_reset  (core_reset),
        .read_enable (fifo_read),
        .read_data   (fifo_data),
        .read_valid  (fifo_valid),
        .read_fill   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    member_framer #(.FRAME_COLUMNS(FRAME_COLUMNS)) framer (
        .core_clock    (core_clock),
        .core_reset    (core_reset),
        .member_valid  (fifo_valid),
        .member_data   (fifo_data),
        .member_read   (fifo_read),
        .lane_lost     (lane_lost),
        .realign       (realign),
        .write_enable  (write_enable),
        .write_position(frame_position),
        .write_data    (frame_data),
        .in_frame      (framer_in_frame),
        .psi           (psi),
        .fas_errors    (fas_errors),
        .mfas_errors   (mfas_errors),
        .oof_events    (oof_events)
    );

    deskew_buffer #(.FRAME_COLUMNS(FRAME_COLUMNS)) deskew (
        .core_clock         (core_clock),
        .core_reset         (core_reset),
        .frame_write_enable (write_enable),
        .frame_position     (frame_position),
        .frame_data         (frame_data),
        .frame_in_frame     (framer_in_frame),
        .in_frame           (in_frame),
        .write_position     (write_position),
        .start_position     (start_position),
        .read_enable        (read_enable),
        .read_position      (read_position),
        .read_data          (read_data),
        .read_parity_error  (read_parity_error),
        .group_lead_position(group_lead_position),
        .peak_enable        (peak_enable),
        .peak_clear         (peak_clear),
        .parity_errors      (parity_errors),
        .peak_delay         (peak_delay)
    );

endmodule
