// Four-state run of the receiver top level from power-on
`timescale 1ns / 1fs
module tb_four_state;

    parameter FRAME_COLUMNS = 64;
    parameter real RESET_TIME = 500.0;
    parameter real RUN_TIME = 40000.0;

    // Every output is sampled this long after each edge of its domain clock,
    // so that the sample never races the edge that changes it.
    localparam real SAMPLE_DELAY = 0.1;

    // The right forwarded clock runs 60 ppm fast of the left one.
    localparam real OSC_HALF     = 5.0;
    localparam real USB_HALF     = 1000.0 / 120.0;
    localparam real LEFT_HALF    = 1000.0 / 360.0;
    localparam real RIGHT_HALF   = LEFT_HALF / 1.00006;
    localparam integer FRAME_BYTES = 4 * FRAME_COLUMNS;

    reg        osc_clk      = 1'b0;
    reg        reset_n      = 1'b0;
    reg        member_l_clk = 1'b0;
    reg        member_r_clk = 1'b0;
    reg [7:0]  member_l     = 8'h00;
    reg [7:0]  member_r     = 8'h00;
    reg        usb_clk      = 1'b0;
    reg        usb_rxf_n    = 1'b1;
    reg        usb_txe_n    = 1'b1;

    wire       overhead_l;
    wire       overhead_r;
    wire [7:0] lane_l;
    wire       lane_l_clk;
    wire [7:0] lane_r;
    wire       lane_r_clk;
    wire [7:0] usb_data;
    wire       usb_rd_n;
    wire       usb_wr_n;
    wire       usb_oe_n;
    wire       usb_siwu_n;
    wire       sdram_clk;
    wire       sdram_cke;
    wire [31:0] sdram_dq;
    wire [3:0] sdram_dqm;
    wire       sdram_cs_n;
    wire       sdram_ras_n;
    wire       sdram_cas_n;
    wire       sdram_we_n;
    wire [1:0] sdram_ba;
    wire [11:0] sdram_a;
    wire [3:0] status_led;

    armidale_top #(
        .FRAME_COLUMNS (FRAME_COLUMNS)
    ) dut (
        .osc_clk      (osc_clk),
        .reset_n      (reset_n),
        .member_l     (member_l),
        .member_l_clk (member_l_clk),
        .member_r     (member_r),
        .member_r_clk (member_r_clk),
        .overhead_l   (overhead_l),
        .overhead_r   (overhead_r),
        .lane_l       (lane_l),
        .lane_l_clk   (lane_l_clk),
        .lane_r       (lane_r),
        .lane_r_clk   (lane_r_clk),
        .usb_clk      (usb_clk),
        .usb_data     (usb_data),
        .usb_rxf_n    (usb_rxf_n),
        .usb_txe_n    (usb_txe_n),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .usb_siwu_n   (usb_siwu_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_dq     (sdram_dq),
        .sdram_dqm    (sdram_dqm),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .status_led   (status_led)
    );

    // Board clocks and reset
    always #(OSC_HALF) osc_clk = ~osc_clk;
    always #(USB_HALF) usb_clk = ~usb_clk;

    initial begin
        #(RESET_TIME);
        reset_n = 1'b1;
    end

    // Left members send framed bytes, each member a few bytes behind the one
    // before it. Only FAS and MFAS are filled in, and there is no fill byte
    // between frames.
    function [7:0] frame_byte(input integer position, input [7:0] multiframe);
        begin
            if (position < 3)
                frame_byte = 8'hf6;
            else if (position < 6)
                frame_byte = 8'h28;
            else if (position == 6)
                frame_byte = multiframe;
            else
                frame_byte = 8'h00;
        end
    endfunction

    integer    left_position [0:7];
    reg [7:0]  left_multiframe [0:7];
    reg [7:0]  left_byte [0:7];
    integer    left_bit;
    integer    m;

    initial begin
        for (m = 0; m < 8; m = m + 1) begin
            left_position[m]   = (17 * m) % FRAME_BYTES;
            left_multiframe[m] = 8'h00;
            left_byte[m]       = frame_byte(left_position[m], 8'h00);
        end
        left_bit = 7;

        // Data changes halfway between clock edges, MSB first.
        #(LEFT_HALF / 2.0);
        forever begin
            for (m = 0; m < 8; m = m + 1)
                member_l[m] = left_byte[m][left_bit];

            if (left_bit == 0) begin
                left_bit = 7;
                for (m = 0; m < 8; m = m + 1) begin
                    if (left_position[m] == FRAME_BYTES - 1) begin
                        left_position[m]   = 0;
                        left_multiframe[m] = left_multiframe[m] + 8'd1;
                    end else begin
                        left_position[m] = left_position[m] + 1;
                    end
                    left_byte[m] = frame_byte(left_position[m], left_multiframe[m]);
                end
            end else begin
                left_bit = left_bit - 1;
            end

            #(LEFT_HALF / 2.0);
            member_l_clk = ~member_l_clk;
            #(LEFT_HALF / 2.0);
        end
    end

    // Right members send idle zeros.
    initial begin
        #(RIGHT_HALF / 3.0);
        forever begin
            #(RIGHT_HALF);
            member_r_clk = ~member_r_clk;
        end
    end

    // Unknown counting
    integer checks   = 0;
    integer unknowns = 0;

    task check_known(input [8*16-1:0] name, input [31:0] value, input integer width);
        integer i;
        reg bad;
        begin
            bad = 1'b0;
            for (i = 0; i < width; i = i + 1)
                if (value[i] !== 1'b0 && value[i] !== 1'b1)
                    bad = 1'b1;
            report(name, bad, value, width);
        end
    endtask

    // Released inout pins may float, but never be unknown.
    task check_driven(input [8*16-1:0] name, input [31:0] value, input integer width);
        integer i;
        reg bad;
        begin
            bad = 1'b0;
            for (i = 0; i < width; i = i + 1)
                if (value[i] === 1'bx)
                    bad = 1'b1;
            report(name, bad, value, width);
        end
    endtask

    task report(input [8*16-1:0] name, input bad, input [31:0] value, input integer width);
        integer i;
        reg [8*32-1:0] text;
        begin
            checks = checks + 1;
            if (bad) begin
                unknowns = unknowns + 1;
                if (unknowns <= 20) begin
                    text = "";
                    for (i = width - 1; i >= 0; i = i - 1)
                        text = {text[8*31-1:0], value[i] === 1'b0 ? "0" : value[i] === 1'b1 ? "1" :
                                                value[i] === 1'bz ? "z" : "x"};
                    $display("tb_four_state: %.3f ns: %0s is %0s", $realtime, name, text);
                end
            end
        end
    endtask

    // Domains, checked from the first clock edge after their reset ends
    reg bridge_on = 1'b0;
    reg sdram_on  = 1'b0;
    reg core_on   = 1'b0;
    reg tx_on     = 1'b0;
    reg right_on  = 1'b0;

    integer bridge_checks = 0;
    integer sdram_checks  = 0;
    integer core_checks   = 0;
    integer tx_checks     = 0;
    integer right_checks  = 0;

    always @(usb_clk) begin
        #(SAMPLE_DELAY);
        if (dut.bridge_reset === 1'b0)
            bridge_on = 1'b1;
        if (bridge_on) begin
            bridge_checks = bridge_checks + 1;
            check_known("usb_rd_n", usb_rd_n, 1);
            check_known("usb_wr_n", usb_wr_n, 1);
            check_known("usb_oe_n", usb_oe_n, 1);
            check_known("usb_siwu_n", usb_siwu_n, 1);
            check_known("status_led", status_led, 4);
            check_driven("usb_data", usb_data, 8);
        end
    end

    always @(dut.sdram_clock) begin
        #(SAMPLE_DELAY);
        if (dut.sdram_reset === 1'b0)
            sdram_on = 1'b1;
        if (sdram_on) begin
            sdram_checks = sdram_checks + 1;
            check_known("sdram_clk", sdram_clk, 1);
            check_known("sdram_cke", sdram_cke, 1);
            check_known("sdram_cs_n", sdram_cs_n, 1);
            check_known("sdram_ras_n", sdram_ras_n, 1);
            check_known("sdram_cas_n", sdram_cas_n, 1);
            check_known("sdram_we_n", sdram_we_n, 1);
            check_known("sdram_dqm", sdram_dqm, 4);
            check_known("sdram_ba", sdram_ba, 2);
            check_known("sdram_a", sdram_a, 12);
            check_driven("sdram_dq", sdram_dq, 32);
        end
    end

    always @(dut.core_clock) begin
        #(SAMPLE_DELAY);
        if (dut.core_reset === 1'b0)
            core_on = 1'b1;
        if (core_on) begin
            core_checks = core_checks + 1;
            check_known("overhead_l", overhead_l, 1);
            check_known("overhead_r", overhead_r, 1);
        end
    end

    // The lanes are double data rate, so they are sampled on both edges of
    // the edge clock as well as on the divided clock.
    always @(dut.tx_clock or dut.tx_edge_clock) begin
        #(SAMPLE_DELAY);
        if (dut.tx_reset === 1'b0)
            tx_on = 1'b1;
        if (tx_on) begin
            tx_checks = tx_checks + 1;
            check_known("lane_l", lane_l, 8);
            check_known("lane_l_clk", lane_l_clk, 1);
        end
    end

    always @(dut.tx_right_clock or dut.tx_right_edge_clock) begin
        #(SAMPLE_DELAY);
        if (dut.right_elastic.tx_right_reset === 1'b0)
            right_on = 1'b1;
        if (right_on) begin
            right_checks = right_checks + 1;
            check_known("lane_r", lane_r, 8);
            check_known("lane_r_clk", lane_r_clk, 1);
        end
    end

    // An unprovisioned member sleeps, and the bench has no host to write
    // MEMBER_CONFIG, so the left members are provisioned by force from power
    // on. Their framers, buffers and decoders and group 0 then run.
    initial force dut.core.provisioned = 16'h00ff;

    // Reset releases
    realtime bridge_release = 0.0;
    realtime core_release   = 0.0;
    realtime sdram_release  = 0.0;
    realtime tx_release     = 0.0;
    realtime right_release  = 0.0;
    realtime left_release   = 0.0;
    realtime lane_r_release = 0.0;

    always @(negedge dut.bridge_reset)    if (bridge_release == 0.0) bridge_release = $realtime;
    always @(negedge dut.core_reset)      if (core_release == 0.0)   core_release = $realtime;
    always @(negedge dut.sdram_reset)     if (sdram_release == 0.0)  sdram_release = $realtime;
    always @(negedge dut.tx_reset)        if (tx_release == 0.0)     tx_release = $realtime;
    always @(negedge dut.right_elastic.tx_right_reset)  if (right_release == 0.0)  right_release = $realtime;
    always @(negedge dut.lane_reset[0])   if (left_release == 0.0)   left_release = $realtime;
    always @(negedge dut.lane_reset[1])   if (lane_r_release == 0.0) lane_r_release = $realtime;

    // Result
    reg failed;

    initial begin
        #(RUN_TIME);
        $display("tb_four_state: reset released (us): bridge %.2f, core %.2f, sdram %.2f, tx %.2f, tx_r %.2f, lane_l %.2f, lane_r %.2f",
                 bridge_release / 1000.0, core_release / 1000.0, sdram_release / 1000.0, tx_release / 1000.0,
                 right_release / 1000.0, left_release / 1000.0, lane_r_release / 1000.0);
        $display("tb_four_state: samples per domain: bridge %0d, sdram %0d, core %0d, tx %0d, tx_r %0d",
                 bridge_checks, sdram_checks, core_checks, tx_checks, right_checks);
        $display("tb_four_state: left lanes locked %b, members in frame %b, lane resets %b",
                 dut.lane_locked[7:0], dut.core.in_frame, dut.lane_reset);

        // A domain that never left reset was not checked at all.
        failed = unknowns != 0;
        if (bridge_checks == 0 || sdram_checks == 0 || core_checks == 0 || tx_checks == 0 || right_checks == 0) begin
            $display("tb_four_state: a domain was still in reset at the end of the run");
            failed = 1'b1;
        end
        if (dut.lane_reset !== 2'b00) begin
            $display("tb_four_state: a lane domain was still in reset at the end of the run");
            failed = 1'b1;
        end

        if (failed) begin
            $display("FAIL four-state: %0d unknown of %0d samples in %.1f us", unknowns, checks, $realtime / 1000.0);
            $fatal(1, "four-state run failed");
        end
        $display("PASS four-state: 0 unknown of %0d samples in %.1f us", checks, $realtime / 1000.0);
        $finish;
    end

endmodule
