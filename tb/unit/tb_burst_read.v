// Burst reads through usb_bridge, register_master and trace_readback, with a
// reset of the sdram domain in the middle of one
`timescale 1ns / 1ps
module tb_burst_read;

    reg bridge_clock = 1'b0;
    reg sdram_clock = 1'b0;
    reg bridge_reset = 1'b1;
    reg sdram_reset = 1'b1;
    reg power_on_reset = 1'b1;
    reg controller_ready = 1'b0;

    always #8.333 bridge_clock = ~bridge_clock;
    always #5.0   sdram_clock = ~sdram_clock;

    // USB FIFO chip: request bytes out, response bytes in, with stalls
    reg  [7:0] to_device [0:255];
    integer    to_send = 0;
    integer    sent = 0;
    reg  [7:0] received [0:70000];
    integer    received_count = 0;
    reg        stall = 1'b0;
    integer    seed = 7;

    wire [7:0] usb_data_out;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] usb_data_release;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       usb_rd_n, usb_wr_n, usb_oe_n;
    wire       usb_rxf_n = (sent >= to_send);
    wire       usb_txe_n = stall;
    wire [7:0] usb_data_in = to_device[sent];

    always @(posedge bridge_clock) begin
        if (!usb_rd_n && !usb_rxf_n)
            sent <= sent + 1;
        if (!usb_wr_n && !usb_txe_n) begin
            received[received_count] <= usb_data_out;
            received_count <= received_count + 1;
        end
        stall <= ($random(seed) % 5) == 0;
    end

    // Bridge and register master
    wire        request_valid;
    wire [7:0]  request_opcode;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        response_valid;
    wire [7:0]  response_status;
    wire [31:0] response_data;
    wire [23:0] response_words;
    wire [31:0] stream_data;
    wire        stream_valid, stream_read, stream_ready, stream_cut;
    wire        readback_strobe, readback_done;
    wire [31:0] readback_command;

    /* verilator lint_off PINCONNECTEMPTY */
    usb_bridge bridge (
        .bridge_clock    (bridge_clock),
        .bridge_reset    (bridge_reset),
        .usb_data_in     (usb_data_in),
        .usb_data_out    (usb_data_out),
        .usb_data_release(usb_data_release),
        .usb_rxf_n       (usb_rxf_n),
        .usb_txe_n       (usb_txe_n),
        .usb_rd_n        (usb_rd_n),
        .usb_wr_n        (usb_wr_n),
        .usb_oe_n        (usb_oe_n),
        .request_valid   (request_valid),
        .request_opcode  (request_opcode),
        .request_tag     (),
        .request_address (request_address),
        .request_data    (request_data),
        .response_valid  (response_valid),
        .response_status (response_status),
        .response_data   (response_data),
        .response_words  (response_words),
        .stream_data     (stream_data),
        .stream_valid    (stream_valid),
        .stream_read     (stream_read),
        .stream_ready    (stream_ready),
        .stream_cut      (stream_cut)
    );

    register_master master (
        .bridge_clock      (bridge_clock),
        .bridge_reset      (bridge_reset),
        .power_on_reset    (power_on_reset),
        .request_valid     (request_valid),
        .request_opcode    (request_opcode),
        .request_address   (request_address),
        .request_data      (request_data),
        .response_valid    (response_valid),
        .response_status   (response_status),
        .response_data     (response_data),
        .response_words    (response_words),
        .stream_ready      (stream_ready),
        .stream_cut        (stream_cut),
        .host_domain_reset (),
        .domain_clock      ({5{sdram_clock}}),
        .domain_reset      ({5{sdram_reset}}),
        .local_strobe      (),
        .local_write       (),
        .local_address     (),
        .local_write_data  (),
        .local_done        (5'd0),
        .local_read_data   (160'd0),
        .local_error       (5'd0),
        .controller_ready  (controller_ready),
        .readback_strobe   (readback_strobe),
        .readback_command  (readback_command),
        .readback_done     (readback_done)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Controller stand-in: a read burst returns each word's address XOR
    // 0xA5A50000, 6 cycles after it is taken.
    wire        command_valid;
    wire [22:0] command_address;
    reg         command_ready = 1'b0;
    reg  [15:0] returning = 16'd0;
    reg  [22:0] return_address [0:15];
    reg         read_data_valid = 1'b0;
    reg  [31:0] read_data = 32'd0;
    integer     r;

    always @(posedge sdram_clock) begin
        command_ready <= ($random(seed) % 3) != 0;
        returning     <= {returning[14:0], 1'b0};
        for (r = 15; r > 0; r = r - 1)
            return_address[r] <= return_address[r - 1];
        read_data_valid <= returning[15];
        read_data       <= {9'd0, return_address[15]} ^ 32'hA5A50000;
        if (command_valid && command_ready && returning[7:0] == 8'd0) begin
            returning[7:0] <= 8'hff;
            for (r = 0; r < 8; r = r + 1)
                return_address[r] <= command_address + 7 - r;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    trace_readback readback (
        .sdram_clock      (sdram_clock),
        .sdram_reset      (sdram_reset),
        .local_strobe     (readback_strobe),
        .local_write_data (readback_command),
        .local_done       (readback_done),
        .command_valid    (command_valid),
        .command_ready    (command_ready && returning[7:0] == 8'd0),
        .command_address  (command_address),
        .read_data_valid  (read_data_valid),
        .read_data        (read_data),
        .bridge_clock     (bridge_clock),
        .bridge_reset     (bridge_reset),
        .stream_read      (stream_read),
        .stream_data      (stream_data),
        .stream_valid     (stream_valid)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Requests and their checks
    integer failures = 0;
    integer expected_bytes;
    integer k, wrong, zeros;
    reg [31:0] word;

    task request(input [7:0] opcode, input [15:0] field, input [31:0] data);
        begin
            {to_device[sent], to_device[sent + 1], to_device[sent + 2], to_device[sent + 3]} =
                {opcode, 8'h5a, field};
            {to_device[sent + 4], to_device[sent + 5], to_device[sent + 6], to_device[sent + 7]} = data;
            received_count = 0;
            to_send = sent + 8;
        end
    endtask

    task answer(input integer bytes, input [7:0] status);
        begin
            while (received_count < bytes) @(posedge bridge_clock);
            repeat (200) @(posedge bridge_clock);
            if (received_count != bytes || received[0] != status || received[1] != 8'h5a) begin
                $display("FAIL tb_burst_read: %0d bytes with status %02x, expected %0d with %02x", received_count,
                         received[0], bytes, status);
                failures = failures + 1;
            end
        end
    endtask

    task check_words(input [31:0] start, input integer words, output integer bad, output integer empty);
        begin
            bad = 0;
            empty = 0;
            for (k = 0; k < words; k = k + 1) begin
                word = {received[8 + 4*k], received[9 + 4*k], received[10 + 4*k], received[11 + 4*k]};
                if (word == 32'd0)
                    empty = empty + 1;
                else if (word != ((start + k) ^ 32'hA5A50000))
                    bad = bad + 1;
            end
        end
    endtask

    initial begin
        #3_000_000;
        $display("FAIL tb_burst_read: timed out");
        $finish;
    end

    initial begin
        #100;
        power_on_reset = 1'b0;
        #200;
        bridge_reset = 1'b0;
        sdram_reset = 1'b0;
        #3000;

        // before the controller is ready
        request(8'h42, 16'd1, 32'h0000_0000);
        answer(8, 8'h01);
        controller_ready = 1'b1;
        #200;

        // two blocks from the start of bank 1
        request(8'h42, 16'd2, 32'h0020_0000);
        answer(8 + 2048, 8'h00);
        check_words(32'h0020_0000, 512, wrong, zeros);
        if (wrong != 0 || zeros != 0 || {received[4], received[5], received[6], received[7]} != 32'h0020_0000) begin
            $display("FAIL tb_burst_read: %0d wrong and %0d zero words in a good burst read", wrong, zeros);
            failures = failures + 1;
        end

        // bad lengths and addresses
        request(8'h42, 16'd0, 32'h0000_0000);
        answer(8, 8'h02);
        request(8'h42, 16'h8001, 32'h0000_0000);
        answer(8, 8'h02);
        request(8'h42, 16'd1, 32'h0000_0080);
        answer(8, 8'h02);
        request(8'h42, 16'd2, 32'h007F_FF00);
        answer(8, 8'h02);
        request(8'h42, 16'd1, 32'h007F_FF00);
        answer(8 + 1024, 8'h00);

        // the sdram domain reset while 32 blocks go out
        request(8'h42, 16'd32, 32'h0040_0000);
        while (received_count < 3000) @(posedge bridge_clock);
        sdram_reset = 1'b1;
        controller_ready = 1'b0;
        #400;
        sdram_reset = 1'b0;
        answer(8 + 32 * 1024, 8'h00);
        check_words(32'h0040_0000, 32 * 256, wrong, zeros);
        $display("tb_burst_read: cut read, %0d words wrong, %0d words zero", wrong, zeros);
        if (wrong != 0 || zeros == 0) begin
            $display("FAIL tb_burst_read: the cut response is not good words followed by zeros");
            failures = failures + 1;
        end
        request(8'h52, 16'h0006, 32'd0);
        answer(8, 8'h00);
        if ({received[4], received[5], received[6], received[7]} != 32'd1) begin
            $display("FAIL tb_burst_read: READBACK_CUTS reads %0d", {received[4], received[5], received[6], received[7]});
            failures = failures + 1;
        end

        // and a whole one again once the controller is back
        controller_ready = 1'b1;
        #200;
        request(8'h42, 16'd4, 32'h0060_0100);
        answer(8 + 4096, 8'h00);
        check_words(32'h0060_0100, 1024, wrong, zeros);
        if (wrong != 0 || zeros != 0) begin
            $display("FAIL tb_burst_read: %0d wrong and %0d zero words after the reset", wrong, zeros);
            failures = failures + 1;
        end

        if (failures == 0)
            $display("PASS tb_burst_read: statuses, data, a cut read and the read after it are right");
        $finish;
    end

endmodule
