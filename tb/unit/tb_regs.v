`timescale 1ns/1ps
module tb_regs;
    reg bclk = 0, cclk = 0, creset = 1; always #8.33 bclk = ~bclk; always #10 cclk = ~cclk;
    reg toggle = 0; reg [3:0] number = 0; reg wr = 0; reg [11:0] addr = 0; reg [31:0] wdata = 0;
    wire atoggle, aerr; wire [3:0] anum; wire [31:0] adata;
    wire strobe, lwrite, done, lerr; wire [11:0] laddr; wire [31:0] lwdata, lrdata;
    register_crossing x (.bridge_clock(bclk), .request_toggle(toggle), .request_number(number), .request_write(wr),
        .request_address(addr), .request_write_data(wdata), .acknowledge_toggle(atoggle), .acknowledge_number(anum),
        .acknowledge_read_data(adata), .acknowledge_error(aerr), .local_clock(cclk), .local_reset(creset),
        .local_strobe(strobe), .local_write(lwrite), .local_address(laddr), .local_write_data(lwdata),
        .local_done(done), .local_read_data(lrdata), .local_error(lerr));
    wire [15:0] prov; wire [31:0] grp;
    reg [3:0] scan = 0; always @(posedge cclk) scan <= scan + 1'b1; wire [3:0] cen; wire [19:0] lc; wire [15:0] fl;
    reg [127:0] psi; integer k;
    initial for (k = 0; k < 16; k = k + 1) psi[8*k +: 8] = 8'h10 + k;
    core_registers r (.core_clock(cclk), .core_reset(creset), .local_strobe(strobe), .local_write(lwrite),
        .local_address(laddr), .local_write_data(lwdata), .local_done(done), .local_read_data(lrdata), .local_error(lerr),
        .member_provisioned(prov), .member_group(grp), .client_enable(cen), .client_lane_count(lc),
        .client_first_lane(fl), .member_in_frame(16'h00ff), .member_mst_ok(16'h000f), .member_active(16'h0003), .member_held(32'h0000_0080),
        .member_ctrl(64'h0), .member_sq(64'h0), .member_gid(16'h0), .member_fas_error(16'h0), .member_mfas_error(16'h0),
        .member_vcoh_error(16'h0), .member_jc_error(16'h0), .member_parity_error(16'h0), .member_sleep_next(16'h0),
        .peak_member(scan), .peak_sample(17'd5),
        .member_psi(psi), .member_oof_event(16'h0), .group_aligned(4'b0101), .group_running(4'b0111),
        .group_active_count(20'd3), .group_drop_cause(40'h0000000104), .group_active(64'h3), .group_skew(72'd0),
        .group_cn(56'd100), .group_drop(4'd0), .group_overflow(4'd0), .group_resize(4'd0), .group_latency(72'd0),
        .client_bytes(20'd0), .client_overflow(4'd0));
    integer errors = 0;
    task access(input w, input [11:0] a, input [31:0] d, output [31:0] q, output e);
        begin
            @(posedge bclk); wr <= w; addr <= a; wdata <= d; number <= number + 1; toggle <= ~toggle;
            @(posedge bclk);
            while (atoggle != toggle) @(posedge bclk);
            if (anum !== number) begin $display("ERROR number"); errors = errors + 1; end
            q = adata; e = aerr;
        end
    endtask
    reg [31:0] q; reg e;
    initial begin
        #300 creset = 0; #100;
        access(1, 12'h030, 32'h0000_0102, q, e); if (e) begin $display("ERROR write error"); errors = errors + 1; end
        access(0, 12'h030, 0, q, e); if (q !== 32'h102 || e) begin $display("ERROR config %h", q); errors = errors + 1; end
        if (!prov[3] || grp[7:6] != 2) begin $display("ERROR config outputs"); errors = errors + 1; end
        access(0, 12'h038, 0, q, e); if (q !== 32'h13) begin $display("ERROR psi %h", q); errors = errors + 1; end
        access(0, 12'h031, 0, q, e); if (q !== 32'h4003) begin $display("ERROR status %h", q); errors = errors + 1; end
        access(0, 12'h03A, 0, q, e); if (!e || q !== 0) begin $display("ERROR no error r10"); errors = errors + 1; end
        access(0, 12'h100, 0, q, e); if (q !== 32'h0104_0033) begin $display("ERROR group status %h", q); errors = errors + 1; end
        access(1, 12'h210, 32'h8000_0403, q, e);
        access(0, 12'h210, 0, q, e); if (q !== 32'h8000_0403) begin $display("ERROR client %h", q); errors = errors + 1; end
        // refused: client 0 on lanes of client 1, then client 1's lanes moved while it is enabled
        access(1, 12'h200, 32'h8000_0205, q, e);
        access(0, 12'h200, 0, q, e); if (q !== 0) begin $display("ERROR client 0 %h", q); errors = errors + 1; end
        access(0, 12'h203, 0, q, e); if (q !== 32'h8000_0001 || e) begin $display("ERROR refusals 0 %h", q); errors = errors + 1; end
        access(1, 12'h210, 32'h8000_0503, q, e);
        access(0, 12'h213, 0, q, e); if (q !== 32'h4000_0001 || e) begin $display("ERROR refusals 1 %h", q); errors = errors + 1; end
        if (cen !== 4'b0010 || lc[9:5] !== 5'd4 || fl[7:4] !== 4'd3) begin $display("ERROR client outputs"); errors = errors + 1; end
        access(0, 12'h300, 0, q, e); if (!e) begin $display("ERROR no error 0x300"); errors = errors + 1; end
        access(0, 12'h037, 0, q, e); if (q !== 5) begin $display("ERROR peak %h", q); errors = errors + 1; end
        // local reset alone, then an access in the first cycle after it
        creset = 1; #200; @(posedge cclk) creset = 0;
        access(0, 12'h030, 0, q, e); if (q !== 0 || e) begin $display("ERROR after reset %h", q); errors = errors + 1; end
        access(0, 12'h213, 0, q, e); if (q !== 0 || e) begin $display("ERROR refusals after reset %h", q); errors = errors + 1; end
        $display("%s regs errors=%0d", errors ? "FAIL" : "PASS", errors); $finish;
    end
endmodule
