// Rate loop trace of one client: reader, window status, divider, fill and NCO
`timescale 1fs / 1fs

module tb_rate_trace #(
    parameter int CLIENT = 0
);

  localparam longint SAMPLE_FS = 1_000_000_000;

  int     file = 0;
  string  path;

  // counts in the core domain
  longint reads = 0, entries = 0, frames = 0, core_cycles = 0;
  longint held_cycles = 0, paced_cycles = 0;

  always @(posedge armidale_tb.dut.core_clock) begin
    core_cycles <= core_cycles + 1;
    if (armidale_tb.dut.core.group[CLIENT].reader.read_enable) reads <= reads + 1;
    if (armidale_tb.dut.core.group[CLIENT].demapper.fifo_write_enable) entries <= entries + 1;
    if (armidale_tb.dut.core.group[CLIENT].demapper.frame_begin) frames <= frames + 1;
    if (armidale_tb.dut.core.group[CLIENT].reader.hold_valid
        && !armidale_tb.dut.core.group[CLIENT].reader.hold_reached)
      held_cycles <= held_cycles + 1;
    if (armidale_tb.dut.core.group[CLIENT].reader.pace == 4'd15) paced_cycles <= paced_cycles + 1;
  end

  // counts and extremes in the tx domain
  longint columns = 0;
  int     fill_low = 1 << 20, fill_high = -1;
  longint increment_low = 1 << 30, increment_high = -1;

  always @(posedge armidale_tb.dut.tx_clock) begin
    if (armidale_tb.dut.transmit.client[CLIENT].transmitter.send) columns <= columns + 1;
    if (int'(armidale_tb.dut.transmit.client[CLIENT].transmitter.fifo_read_fill) < fill_low)
      fill_low <= int'(armidale_tb.dut.transmit.client[CLIENT].transmitter.fifo_read_fill);
    if (int'(armidale_tb.dut.transmit.client[CLIENT].transmitter.fifo_read_fill) > fill_high)
      fill_high <= int'(armidale_tb.dut.transmit.client[CLIENT].transmitter.fifo_read_fill);
    if (longint'(armidale_tb.dut.transmit.client[CLIENT].transmitter.nco_increment) < increment_low)
      increment_low <= longint'(armidale_tb.dut.transmit.client[CLIENT].transmitter.nco_increment);
    if (longint'(armidale_tb.dut.transmit.client[CLIENT].transmitter.nco_increment) > increment_high)
      increment_high <= longint'(armidale_tb.dut.transmit.client[CLIENT].transmitter.nco_increment);
  end

  // Window events: a new window at the demapper, its landing in tx, and a
  // new rate out of the divider
  logic [35:0] core_window = '0, tx_window = '0;
  logic [24:0] divided = '0;

  always @(posedge armidale_tb.dut.core_clock)
    if (file != 0) begin
      if ({armidale_tb.dut.core.group[CLIENT].demapper.window_cn_sum,
           armidale_tb.dut.core.group[CLIENT].demapper.window_cycles} != core_window) begin
        core_window = {armidale_tb.dut.core.group[CLIENT].demapper.window_cn_sum,
                       armidale_tb.dut.core.group[CLIENT].demapper.window_cycles};
        $fwrite(file, "W %0d %0d %0d %0d\n", $time / 1000, core_window[35:18], core_window[17:0],
                frames);
      end
    end

  // every frame start at the demapper, with the cycles that the hold and
  // the pacing kept the reader still
  always @(posedge armidale_tb.dut.core_clock)
    if (file != 0 && armidale_tb.dut.core.group[CLIENT].demapper.frame_begin)
      $fwrite(file, "F %0d %0d %0d %0d %0d\n", $time / 1000, frames, core_cycles, held_cycles, reads);

  always @(posedge armidale_tb.dut.tx_clock)
    if (file != 0) begin
      if ({armidale_tb.dut.transmit.client[CLIENT].transmitter.cn_sum,
           armidale_tb.dut.transmit.client[CLIENT].transmitter.cycles} != tx_window) begin
        tx_window = {armidale_tb.dut.transmit.client[CLIENT].transmitter.cn_sum,
                     armidale_tb.dut.transmit.client[CLIENT].transmitter.cycles};
        $fwrite(file, "L %0d %0d %0d\n", $time / 1000, tx_window[35:18], tx_window[17:0]);
      end
      if (armidale_tb.dut.transmit.client[CLIENT].transmitter.rate != divided) begin
        divided = armidale_tb.dut.transmit.client[CLIENT].transmitter.rate;
        $fwrite(file, "R %0d %0d %0d\n", $time / 1000, divided,
                armidale_tb.dut.transmit.client[CLIENT].transmitter.target);
      end
    end

  // One line a microsecond: totals, reader hold, window, rate, fill and increment
  initial begin
    if ($value$plusargs("rate_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "tb_rate_trace: cannot open %s", path);
      $fwrite(file, "# S time_us reads entries frames core_cycles held_cycles paced_cycles columns");
      $fwrite(file, " hold_valid hold_distance round_min latency rate target increment");
      $fwrite(file, " increment_low increment_high fill fill_low fill_high\n");
      forever begin
        #(SAMPLE_FS);
        $fwrite(file, "S %0d %0d %0d %0d %0d %0d %0d %0d", $time / SAMPLE_FS, reads, entries, frames,
                core_cycles, held_cycles, paced_cycles, columns);
        $fwrite(file, " %0d %0d %0d %0d",
                armidale_tb.dut.core.group[CLIENT].reader.hold_valid,
                $signed(armidale_tb.dut.core.group[CLIENT].reader.hold_distance),
                $signed(armidale_tb.dut.core.group[CLIENT].reader.round_min),
                armidale_tb.dut.core.group[CLIENT].reader.latency);
        $fwrite(file, " %0d %0d %0d %0d %0d %0d %0d %0d\n",
                armidale_tb.dut.transmit.client[CLIENT].transmitter.rate,
                armidale_tb.dut.transmit.client[CLIENT].transmitter.target,
                armidale_tb.dut.transmit.client[CLIENT].transmitter.nco_increment,
                increment_low, increment_high,
                armidale_tb.dut.transmit.client[CLIENT].transmitter.fifo_read_fill, fill_low,
                fill_high);
        fill_low = 1 << 20;
        fill_high = -1;
        increment_low = 1 << 30;
        increment_high = -1;
      end
    end
  end

  final if (file != 0) $fclose(file);

endmodule
