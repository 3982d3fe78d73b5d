// Testbench hooks into the design: held domain resets, SDRAM stalls, planted memory upsets and the tx lane ownership check
`timescale 1fs / 1fs

module tb_hooks;

  import "DPI-C" function int tb_hook_hold(input longint now_fs);
  import "DPI-C" function int tb_hook_stall(input longint now_fs);
  import "DPI-C" function longint tb_hook_upset(input longint now_fs);
  import "DPI-C" function void tb_hook_reset(input int domain, input int level, input longint now_fs);
  import "DPI-C" function void tb_fail(input string message, input longint now_fs);
  import "DPI-C" function void tb_hook_led(input int value, input longint now_fs);

  localparam int BRIDGE = 0, CORE = 1, LANE_L = 2, LANE_R = 3, TX = 4, SDRAM = 5;

  // Domain resets are held through the same cause as DOMAIN_RESET, and the
  // bridge through its power-on cause, so the host never sees the hold.
  int held = 0, hold = 0;

  // A stall holds the controller's command port not ready, as a memory that
  // cannot keep up would. Refresh goes on inside the controller.
  int stalled = 0, stall = 0;

  initial begin
    #1;
    forever begin
      hold = tb_hook_hold($time);
      if (hold != held) begin
`ifdef TB_NETLIST
        if (hold != 0) tb_fail("a held reset forces RTL nets, which the netlist does not have", $time);
`else
        if (hold[BRIDGE]) force armidale_tb.dut.resets.bridge.reset_in = 1'b1;
        else release armidale_tb.dut.resets.bridge.reset_in;
        if (hold[CORE]) force armidale_tb.dut.resets.core.reset_in = 1'b1;
        else release armidale_tb.dut.resets.core.reset_in;
        if (hold[LANE_L]) force armidale_tb.dut.resets.lane_left.reset_in = 1'b1;
        else release armidale_tb.dut.resets.lane_left.reset_in;
        if (hold[LANE_R]) force armidale_tb.dut.resets.lane_right.reset_in = 1'b1;
        else release armidale_tb.dut.resets.lane_right.reset_in;
        if (hold[TX]) force armidale_tb.dut.resets.tx_request_sync.data_in = 1'b1;
        else release armidale_tb.dut.resets.tx_request_sync.data_in;
        if (hold[SDRAM]) force armidale_tb.dut.resets.sdram.reset_in = 1'b1;
        else release armidale_tb.dut.resets.sdram.reset_in;
`endif
        held = hold;
      end

      stall = tb_hook_stall($time);
      if (stall != stalled) begin
`ifdef TB_NETLIST
        if (stall != 0) tb_fail("an SDRAM stall forces an RTL net, which the netlist does not have", $time);
`else
        if (stall != 0) force armidale_tb.dut.controller.command_ready = 1'b0;
        else release armidale_tb.dut.controller.command_ready;
`endif
        stalled = stall;
      end
      #10_000_000;
    end
  end

  // reset releases, for accesses timed to them
  always @(posedge armidale_tb.dut.bridge_reset or negedge armidale_tb.dut.bridge_reset)
    tb_hook_reset(BRIDGE, {31'd0, armidale_tb.dut.bridge_reset}, $time);
  always @(posedge armidale_tb.dut.core_reset or negedge armidale_tb.dut.core_reset)
    tb_hook_reset(CORE, {31'd0, armidale_tb.dut.core_reset}, $time);
  always @(posedge armidale_tb.dut.lane_reset[0] or negedge armidale_tb.dut.lane_reset[0])
    tb_hook_reset(LANE_L, {31'd0, armidale_tb.dut.lane_reset[0]}, $time);
  always @(posedge armidale_tb.dut.lane_reset[1] or negedge armidale_tb.dut.lane_reset[1])
    tb_hook_reset(LANE_R, {31'd0, armidale_tb.dut.lane_reset[1]}, $time);
  always @(posedge armidale_tb.dut.tx_reset or negedge armidale_tb.dut.tx_reset)
    tb_hook_reset(TX, {31'd0, armidale_tb.dut.tx_reset}, $time);
  always @(posedge armidale_tb.dut.sdram_reset or negedge armidale_tb.dut.sdram_reset)
    tb_hook_reset(SDRAM, {31'd0, armidale_tb.dut.sdram_reset}, $time);

  // No transfer on the bridge port while the bridge is in reset
  always @(posedge armidale_tb.usb_clk)
    if (armidale_tb.dut.bridge_reset && (!armidale_tb.usb_rd_n || !armidale_tb.usb_wr_n))
      tb_fail("bridge strobe while the bridge is in reset", $time);

  // The reverse overhead is held low while core is in reset, sampled from 1 us
  // into the reset, which leaves the output registers time to follow it. The
  // output lanes send idle while tx is in reset, which the output decoder
  // checks in strict mode.
  longint core_reset_since = -1;
  bit     overhead_reported = 0;

  always @(posedge armidale_tb.dut.core_reset or negedge armidale_tb.dut.core_reset)
    core_reset_since = armidale_tb.dut.core_reset ? $time : -1;

  initial begin
    forever begin
      #100_000_000;
      if (core_reset_since >= 0 && $time - core_reset_since > 1_000_000_000 && !overhead_reported
          && (armidale_tb.overhead_l || armidale_tb.overhead_r)) begin
        tb_fail("reverse overhead not held low while core is in reset", $time);
        overhead_reported = 1;
      end
    end
  end

`ifndef TB_NETLIST
  // Lane ownership in tx. The ranges are the scheduler's range stage, where a
  // client's range counts from its first status after a tx reset. No
  // lane may lie in two such ranges, and in a marker slot every lane of a
  // range must carry its client's marker. The symbols of a slot come from
  // the ranges two cycles older, so those are checked against them.
  bit [3:0]  lanes_kept [3];
  bit [19:0] lanes_start [3];
  bit [19:0] lanes_end [3];
  bit        shared_reported = 0, marker_reported = 0;

  function automatic bit [15:0] held_lanes(input bit kept, input bit [4:0] first, input bit [4:0] stop);
    for (int l = 0; l < 16; l++) held_lanes[l] = kept && l >= first && l < stop;
  endfunction

  always @(posedge armidale_tb.dut.tx_clock) begin
    bit [15:0] mask [4];
    bit [8:0]  symbol;
    int        first;

    lanes_kept[0]  = armidale_tb.dut.transmit.scheduler.range_held;
    lanes_start[0] = armidale_tb.dut.transmit.scheduler.range_start;
    lanes_end[0]   = armidale_tb.dut.transmit.scheduler.range_end;

    if (!armidale_tb.dut.transmit.scheduler.local_reset) begin
      for (int c = 0; c < 4; c++)
        mask[c] = held_lanes(lanes_kept[0][c], lanes_start[0][5*c+:5], lanes_end[0][5*c+:5]);
      for (int c = 0; c < 4; c++)
        for (int d = c + 1; d < 4; d++)
          if ((mask[c] & mask[d]) != 0 && !shared_reported) begin
            tb_fail($sformatf("clients %0d and %0d both hold lanes 0x%04x in tx", c, d, mask[c] & mask[d]), $time);
            shared_reported = 1;
          end

      if (armidale_tb.dut.transmit.scheduler.shift_done && armidale_tb.dut.transmit.scheduler.slot_is_marker)
        for (int c = 0; c < 4; c++) begin
          first = int'(lanes_start[2][5*c+:5]);
          mask[c] = held_lanes(lanes_kept[2][c], lanes_start[2][5*c+:5], lanes_end[2][5*c+:5]);
          for (int l = 0; l < 16; l++) begin
            symbol = armidale_tb.dut.transmit.scheduler.symbol_next[9*l+:9];
            if (mask[c][l] && (symbol[8:7] != 2'b11 || symbol[5:4] != c[1:0] || symbol[3:0] != 4'(l - first))
                && !marker_reported) begin
              tb_fail($sformatf("lane %0d of client %0d sends 0x%03x in a marker slot", l, c, symbol), $time);
              marker_reported = 1;
            end
          end
        end
    end

    lanes_kept[2]  = lanes_kept[1];
    lanes_start[2] = lanes_start[1];
    lanes_end[2]   = lanes_end[1];
    lanes_kept[1]  = lanes_kept[0];
    lanes_start[1] = lanes_start[0];
    lanes_end[1]   = lanes_end[0];
  end
`endif

  // status_led, compared with the aligned bits of the reverse overhead
  initial begin
    forever begin
      @(armidale_tb.status_led);
      tb_hook_led({28'd0, armidale_tb.status_led}, $time);
    end
  end

  // Upsets flip one stored bit of a deskew buffer word. The deskew address
  // is {block, word} with the block in bits 13:11. Bit code 9 arms a parity
  // burst instead, over the next writes of a run of addresses, and bit code 10
  // a burst on the payload columns of the run only.
  localparam int BURST = 9, PAYLOAD_BURST = 10;
  longint upset = -1;
  int     upset_member, upset_block, upset_word, upset_bit;
  event   upset_now;
  int     burst_serial [16];
  int     burst_address [16];
  int     burst_count [16];
  bit     burst_payload [16];

  initial begin
    #2;
    for (int m = 0; m < 16; m++) burst_serial[m] = 0;
    forever begin
      upset = tb_hook_upset($time);
      if (upset >= 0) begin
        upset_member = int'(upset >> 24) & 15;
        upset_block  = int'(upset >> 19) & 7;
        upset_word   = int'(upset >> 8) & 2047;
        upset_bit    = int'(upset) & 15;
        if (upset_bit == BURST || upset_bit == PAYLOAD_BURST) begin
          burst_payload[upset_member] = upset_bit == PAYLOAD_BURST;
          burst_address[upset_member] = int'(upset >> 8) & 16383;
          burst_count[upset_member]   = int'(upset >> 32);
          burst_serial[upset_member]  = burst_serial[upset_member] + 1;
        end else
          ->upset_now;
      end
      #10_000_000;
    end
  end

`ifdef TB_NETLIST
  always @(upset_now) tb_fail("an upset writes an RTL memory, which the netlist does not have", $time);
  always @(burst_serial[0]) if (burst_serial[0] != 0)
    tb_fail("a parity burst writes an RTL memory, which the netlist does not have", $time);
`else
  genvar m, b;
  generate
    for (m = 0; m < 16; m = m + 1) begin : member
      for (b = 0; b < 8; b = b + 1) begin : block
        always @(upset_now)
          if (upset_member == m && upset_block == b)
            armidale_tb.dut.core.member[m].deskew.block[b].ram.storage[upset_word][upset_bit] =
                !armidale_tb.dut.core.member[m].deskew.block[b].ram.storage[upset_word][upset_bit];

        // parity burst: mark the words, then flip the parity bit of each one
        // in the write clock cycle after it is written
        bit [2047:0] marked = '0;
        int          seen = 0;
        bit          flip = 0;
        int          flip_word;

        always @(posedge armidale_tb.dut.core.member[m].deskew.block[b].ram.write_clock) begin
          if (flip) begin
            armidale_tb.dut.core.member[m].deskew.block[b].ram.storage[flip_word][8] =
                !armidale_tb.dut.core.member[m].deskew.block[b].ram.storage[flip_word][8];
            flip = 0;
          end
          if (seen != burst_serial[m]) begin
            seen = burst_serial[m];
            for (int k = 0; k < burst_count[m]; k++)
              if ((((burst_address[m] + k) >> 11) & 7) == b &&
                  !(burst_payload[m] && ((burst_address[m] + k) & (4 * armidale_tb.FRAME_COLUMNS - 1)) % armidale_tb.FRAME_COLUMNS < 16))
                marked[(burst_address[m] + k) & 2047] = 1'b1;
          end
          if (armidale_tb.dut.core.member[m].deskew.block[b].ram.write_enable &&
              marked[armidale_tb.dut.core.member[m].deskew.block[b].ram.write_address]) begin
            marked[armidale_tb.dut.core.member[m].deskew.block[b].ram.write_address] = 1'b0;
            flip = 1;
            flip_word = int'(armidale_tb.dut.core.member[m].deskew.block[b].ram.write_address);
          end
        end
      end
    end
  endgenerate
`endif

  // First frame of each live period of a group, as the demapper's rate
  // window takes it
`ifndef TB_NETLIST
  import "DPI-C" function void tb_hook_live(input int group, input int cn, input longint now_fs);

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : live
      bit waiting = 1'b1;

      always @(posedge armidale_tb.dut.core_clock)
        if (!armidale_tb.dut.core.group[g].demapper.window.group_live)
          waiting <= 1'b1;
        else if (waiting && armidale_tb.dut.core.group[g].demapper.window.frame_start) begin
          waiting <= 1'b0;
          tb_hook_live(g, int'(armidale_tb.dut.core.group[g].demapper.window.frame_cn), $time);
        end
    end
  endgenerate
`endif

endmodule
