// Top-level testbench of armidale_top
`timescale 1fs / 1fs

module armidale_tb #(
    parameter int FRAME_COLUMNS  = 64,
    parameter int TRACE_ROW_BITS = 2
);

  import "DPI-C" function longint tb_half_period(input int clock);
  import "DPI-C" function int tb_clock_running(input int clock, input longint now_fs);
  import "DPI-C" function int tb_reset_n(input longint now_fs);
  import "DPI-C" function int tb_done(input longint now_fs);
  import "DPI-C" function int tb_member_bits(input int side, input longint now_fs);
  import "DPI-C" function void tb_lane_bits(input int side, input int bits, input longint now_fs);
  import "DPI-C" function void tb_overhead_edge(input int side, input int level, input longint now_fs);

  localparam int OSC = 0, MEMBER_L = 1, MEMBER_R = 2, USB = 3;

  // The pins change at the clock edges in simulation, so the SDRAM's read
  // data is delayed by the pad and board delays of the SDRAM I/O budget.
  localparam int SDRAM_BOARD_DELAY = 5540;

  logic       osc_clk = 1'b0;
  logic       reset_n = 1'b1;
  logic [7:0] member_l = 8'h00, member_r = 8'h00;
  logic       member_l_clk = 1'b0, member_r_clk = 1'b0;
  wire        overhead_l, overhead_r;
  wire  [7:0] lane_l, lane_r;
  wire        lane_l_clk, lane_r_clk;
  logic       usb_clk = 1'b0;
  wire  [7:0] usb_data;
  wire        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [31:0] sdram_dq;
  wire  [3:0] sdram_dqm;
  wire  [1:0] sdram_ba;
  wire [11:0] sdram_a;
  wire  [3:0] status_led;

`ifdef TB_NETLIST
  // The synthesized netlist has its parameters built in.
  armidale_top dut (
`else
  armidale_top #(
      .FRAME_COLUMNS (FRAME_COLUMNS),
      .TRACE_ROW_BITS(TRACE_ROW_BITS)
  ) dut (
`endif
      .osc_clk     (osc_clk),
      .reset_n     (reset_n),
      .member_l    (member_l),
      .member_l_clk(member_l_clk),
      .member_r    (member_r),
      .member_r_clk(member_r_clk),
      .overhead_l  (overhead_l),
      .overhead_r  (overhead_r),
      .lane_l      (lane_l),
      .lane_l_clk  (lane_l_clk),
      .lane_r      (lane_r),
      .lane_r_clk  (lane_r_clk),
      .usb_clk     (usb_clk),
      .usb_data    (usb_data),
      .usb_rxf_n   (usb_rxf_n),
      .usb_txe_n   (usb_txe_n),
      .usb_rd_n    (usb_rd_n),
      .usb_wr_n    (usb_wr_n),
      .usb_oe_n    (usb_oe_n),
      .usb_siwu_n  (usb_siwu_n),
      .sdram_clk   (sdram_clk),
      .sdram_cke   (sdram_cke),
      .sdram_dq    (sdram_dq),
      .sdram_dqm   (sdram_dqm),
      .sdram_cs_n  (sdram_cs_n),
      .sdram_ras_n (sdram_ras_n),
      .sdram_cas_n (sdram_cas_n),
      .sdram_we_n  (sdram_we_n),
      .sdram_ba    (sdram_ba),
      .sdram_a     (sdram_a),
      .status_led  (status_led)
  );

  usb_fifo_chip bridge_chip (
      .usb_clk   (usb_clk),
      .usb_rd_n  (usb_rd_n),
      .usb_wr_n  (usb_wr_n),
      .usb_oe_n  (usb_oe_n),
      .usb_siwu_n(usb_siwu_n),
      .usb_rxf_n (usb_rxf_n),
      .usb_txe_n (usb_txe_n),
      .usb_data  (usb_data)
  );

  tb_hooks hooks ();

`ifdef TB_MEASURE
  tb_measure measure ();
`endif

`ifdef TB_RATE_TRACE
  tb_rate_trace rate_trace ();
`endif

  sdram_model #(
      .BOARD_DELAY(SDRAM_BOARD_DELAY)
  ) sdram (
      .sdram_clk  (sdram_clk),
      .sdram_cke  (sdram_cke),
      .sdram_cs_n (sdram_cs_n),
      .sdram_ras_n(sdram_ras_n),
      .sdram_cas_n(sdram_cas_n),
      .sdram_we_n (sdram_we_n),
      .sdram_ba   (sdram_ba),
      .sdram_a    (sdram_a),
      .sdram_dqm  (sdram_dqm),
      .sdram_dq   (sdram_dq)
  );

  // oscillator and bridge clock
  longint osc_half, usb_half;

  initial begin
    osc_half = tb_half_period(OSC);
    forever begin
      #(osc_half);
      if (tb_clock_running(OSC, $time) != 0) osc_clk = !osc_clk;
    end
  end

  initial begin
    usb_half = tb_half_period(USB);
    forever begin
      #(usb_half);
      if (tb_clock_running(USB, $time) != 0) usb_clk = !usb_clk;
    end
  end

  // member lanes, changed a quarter period after each forwarded clock edge
  longint member_l_half, member_r_half;
  int     member_l_bits, member_r_bits;

  initial begin
    member_l_half = tb_half_period(MEMBER_L);
    forever begin
      if (tb_clock_running(MEMBER_L, $time) != 0) begin
        member_l_clk  = !member_l_clk;
        member_l_bits = tb_member_bits(0, $time);
        #(member_l_half / 2);
        member_l = member_l_bits[7:0];
        #(member_l_half - member_l_half / 2);
      end else begin
        #(member_l_half);
      end
    end
  end

  initial begin
    member_r_half = tb_half_period(MEMBER_R);
    forever begin
      if (tb_clock_running(MEMBER_R, $time) != 0) begin
        member_r_clk  = !member_r_clk;
        member_r_bits = tb_member_bits(1, $time);
        #(member_r_half / 2);
        member_r = member_r_bits[7:0];
        #(member_r_half - member_r_half / 2);
      end else begin
        #(member_r_half);
      end
    end
  end

  // Hold reset_n high for the first femtosecond, so the asynchronous resets
  // see an edge even when registers start random.
  initial begin
    #1;
    forever begin
      reset_n = tb_reset_n($time) != 0;
      #10_000_000;
    end
  end

  // end of scenario
  initial begin
    forever begin
      #1_000_000_000;
      if (tb_done($time) != 0) $finish;
    end
  end

  // Output lanes are sampled half a bit after each forwarded clock edge,
  // half a bit being measured from the last two edges.
  longint lane_l_edge = 0, lane_r_edge = 0, lane_l_wait, lane_r_wait;

  always @(lane_l_clk) begin
    lane_l_wait = ($time - lane_l_edge) / 2;
    if (lane_l_wait > 2_000_000 || lane_l_wait < 500_000) lane_l_wait = 1_250_000;
    lane_l_edge = $time;
    #(lane_l_wait);
    tb_lane_bits(0, {24'd0, lane_l}, $time);
  end

  always @(lane_r_clk) begin
    lane_r_wait = ($time - lane_r_edge) / 2;
    if (lane_r_wait > 2_000_000 || lane_r_wait < 500_000) lane_r_wait = 1_250_000;
    lane_r_edge = $time;
    #(lane_r_wait);
    tb_lane_bits(1, {24'd0, lane_r}, $time);
  end

  // reverse overhead
  always @(overhead_l) tb_overhead_edge(0, {31'd0, overhead_l}, $time);
  always @(overhead_r) tb_overhead_edge(1, {31'd0, overhead_r}, $time);

endmodule
