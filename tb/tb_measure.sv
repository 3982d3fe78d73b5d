// Rate and fill measurement for the long runs, and the trace ring preset
`timescale 1fs / 1fs

module tb_measure;

  import "DPI-C" function void tb_measure(input int kind, input int index, input longint value,
                                          input longint now_fs);
  import "DPI-C" function int tb_hook_preset(input longint now_fs);

  // kinds, as in vcat_model.h
  localparam int LANE_BYTES = 0, FRAME_BYTES = 1, CORE_CYCLES = 2, READS = 3, FILL = 4, FILL_LOW = 5,
                 FILL_HIGH = 6, LATENCY_LOW = 7, LATENCY_HIGH = 8, SDRAM_CYCLES = 9, SDRAM_DATA = 10,
                 SDRAM_WRITES = 11, SDRAM_READS = 12, SDRAM_BUSY = 13, TRACE_WRAPPED = 14;

  localparam longint SAMPLE_FS = 1_000_000_000;

  // core cycles and reader reads
  longint core_cycles = 0;
  longint reads[4] = '{0, 0, 0, 0};
  int     latency_low[4], latency_high[4];

  always @(posedge armidale_tb.dut.core_clock) begin
    core_cycles <= core_cycles + 1;
    for (int g = 0; g < 4; g++)
      if (armidale_tb.dut.core.group_read_enable[g]) reads[g] <= reads[g] + 1;
  end

  // frame bytes into each deskew buffer, and lane bytes from each receiver
  longint frame_bytes[16] = '{16{0}};
  longint lane_bytes[16] = '{16{0}};

  genvar m, g;
  generate
    for (m = 0; m < 16; m = m + 1) begin : member
      always @(posedge armidale_tb.dut.core_clock)
        if (armidale_tb.dut.core.member[m].write_enable) frame_bytes[m] <= frame_bytes[m] + 1;
      always @(posedge armidale_tb.dut.lane_clock[m / 8])
        if (armidale_tb.dut.member_byte_valid[m]) lane_bytes[m] <= lane_bytes[m] + 1;
    end

    // GROUP_LATENCY as the reader holds it, while the reader runs
    for (g = 0; g < 4; g = g + 1) begin : group
      always @(posedge armidale_tb.dut.core_clock)
        if (armidale_tb.dut.core.group[g].reader.running) begin
          if (int'(armidale_tb.dut.core.group[g].reader.latency) < latency_low[g])
            latency_low[g] <= int'(armidale_tb.dut.core.group[g].reader.latency);
          if (int'(armidale_tb.dut.core.group[g].reader.latency) > latency_high[g])
            latency_high[g] <= int'(armidale_tb.dut.core.group[g].reader.latency);
        end
    end
  endgenerate

  // client FIFO fill as the transmitter sees it, in entries
  int fill_low[4], fill_high[4];

  always @(posedge armidale_tb.dut.tx_clock)
    for (int c = 0; c < 4; c++) begin
      if (int'(armidale_tb.dut.client_read_fill[10*c+:10]) < fill_low[c])
        fill_low[c] <= int'(armidale_tb.dut.client_read_fill[10*c+:10]);
      if (int'(armidale_tb.dut.client_read_fill[10*c+:10]) > fill_high[c])
        fill_high[c] <= int'(armidale_tb.dut.client_read_fill[10*c+:10]);
    end

  // SDRAM cycles in which the controller has work: a command queued or a
  // refresh due, or a word on the bus or on its way. The controller's state
  // is delayed by the three registers between its command decision and the
  // pins, so both count in the cycles of the bus.
  localparam int PIN_DELAY = 3;

  longint                 sdram_cycles = 0, sdram_busy = 0;
  logic   [PIN_DELAY-1:0] work = '0;

  always @(posedge armidale_tb.dut.sdram_clock) begin
    sdram_cycles <= sdram_cycles + 1;
    work <= {work[PIN_DELAY-2:0],
             armidale_tb.dut.controller.head_valid | armidale_tb.dut.controller.refresh_due};
    if (work[PIN_DELAY-1] || armidale_tb.sdram.read_in_flight || armidale_tb.sdram.data_beat_at_edge
        || armidale_tb.sdram.read_beat_at_edge)
      sdram_busy <= sdram_busy + 1;
  end

  // samples
  initial begin
    for (int k = 0; k < 4; k++) begin
      fill_low[k] = 1 << 20;
      fill_high[k] = -1;
      latency_low[k] = 1 << 20;
      latency_high[k] = -1;
    end
    forever begin
      #(SAMPLE_FS);
      for (int i = 0; i < 16; i++) begin
        tb_measure(LANE_BYTES, i, lane_bytes[i], $time);
        tb_measure(FRAME_BYTES, i, frame_bytes[i], $time);
      end
      tb_measure(CORE_CYCLES, 0, core_cycles, $time);
      for (int k = 0; k < 4; k++) begin
        tb_measure(READS, k, reads[k], $time);
        tb_measure(FILL, k, longint'(armidale_tb.dut.client_read_fill[10*k+:10]), $time);
        tb_measure(FILL_LOW, k, longint'(fill_low[k]), $time);
        tb_measure(FILL_HIGH, k, longint'(fill_high[k]), $time);
        tb_measure(LATENCY_LOW, k, longint'(latency_low[k]), $time);
        tb_measure(LATENCY_HIGH, k, longint'(latency_high[k]), $time);
        fill_low[k] = 1 << 20;
        fill_high[k] = -1;
        latency_low[k] = 1 << 20;
        latency_high[k] = -1;
      end
      tb_measure(SDRAM_CYCLES, 0, sdram_cycles, $time);
      tb_measure(SDRAM_DATA, 0, armidale_tb.sdram.data_cycles, $time);
      tb_measure(SDRAM_WRITES, 0, armidale_tb.sdram.write_beats, $time);
      tb_measure(SDRAM_READS, 0, armidale_tb.sdram.read_beats, $time);
      for (int c = 0; c < 4; c++)
        tb_measure(TRACE_WRAPPED, c, longint'(armidale_tb.dut.trace.writer.channel_wrapped[c]), $time);
      // SDRAM_BUSY goes last, since it completes the sample
      tb_measure(SDRAM_BUSY, 0, sdram_busy, $time);
    end
  end

  // A preset moves every channel's ring position to the same word right after
  // an arm clears it, so a capture reaches the end of the full-size ring in
  // microseconds.
  bit preset_due = 1'b0;
  int preset;

  always @(posedge armidale_tb.dut.sdram_clock)
    if (armidale_tb.dut.trace.writer.capture_clear) preset_due <= 1'b1;

  always @(negedge armidale_tb.dut.sdram_clock)
    if (preset_due) begin
      preset_due = 1'b0;
      preset = tb_hook_preset($time);
      // The sums wrap at the ring's width, whatever the build's TRACE_ROW_BITS.
      /* verilator lint_off WIDTH */
      if (preset > 0)
        for (int c = 0; c < 4; c++) begin
          armidale_tb.dut.trace.writer.entered[c] = armidale_tb.dut.trace.writer.entered[c] + preset;
          armidale_tb.dut.trace.writer.written[c] = armidale_tb.dut.trace.writer.written[c] + preset / 8;
        end
      /* verilator lint_on WIDTH */
    end

endmodule
