// SDR SDRAM, 8M x 32, with the timing checks of the assumed device figures
`timescale 1fs / 1fs

module sdram_model #(
    // cycles at 100 MHz
    parameter int CAS_LATENCY      = 3,
    parameter int T_RCD            = 2,
    parameter int T_RP             = 2,
    parameter int T_RAS            = 5,
    parameter int T_RC             = 7,
    parameter int T_RFC            = 7,
    parameter int T_WR             = 2,
    parameter int T_MRD            = 2,
    parameter int T_RRD            = 2,
    parameter int REFRESH_INTERVAL = 780,
    parameter int POWER_UP_WAIT    = 20000,
    parameter int BURST_LENGTH     = 8,
    // picoseconds
    parameter int T_AC             = 6000,
    parameter int T_OH             = 2500,
    parameter int T_IS             = 2000,
    parameter int T_IH             = 1000,
    parameter int T_HZ             = 6000,
    // clock out and read data back, between the FPGA's pins and the device
    parameter int BOARD_DELAY      = 0
) (
    input  wire        sdram_clk,
    input  wire        sdram_cke,
    input  wire        sdram_cs_n,
    input  wire        sdram_ras_n,
    input  wire        sdram_cas_n,
    input  wire        sdram_we_n,
    input  wire [1:0]  sdram_ba,
    input  wire [11:0] sdram_a,
    input  wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

  localparam longint PS = 1000;
  localparam longint NEVER = -(longint'(1) << 40);

  // {ras_n, cas_n, we_n} with cs_n low
  localparam bit [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                       REFRESH = 3'b001, MODE = 3'b000, TERMINATE = 3'b110, NOP = 3'b111;

  // Storage, and the value of a word never written
  bit [31:0] memory[int unsigned];

  function automatic bit [31:0] stored(input int unsigned address);
    if (memory.exists(address)) return memory[address];
    return address ^ 32'hA5A5_0000;
  endfunction

  // Errors stop the run through the testbench's assertion handling.
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("sdram model: %s at %0.3f us", message, $realtime / 1.0e9);
  endtask

  // Cycle count and power-up
  longint cycle = 0;
  longint idle_since = 0;
  bit     clock_enabled = 1'b0;
  bit     powered = 1'b0;
  bit     precharged_all = 1'b0;
  int     init_refreshes = 0;
  bit     mode_set = 1'b0;
  bit     initialised = 1'b0;
  longint refresh_base = 0;
  longint refreshes_owed_base = 0;
  longint refreshes_done = 0;

  // Banks
  bit     bank_open[4];
  int     open_row[4];
  longint activated_at[4];
  longint precharged_at[4];
  longint write_end[4];
  longint read_at[4];
  longint any_activate = NEVER;
  longint refreshed_at = NEVER;
  longint mode_at = NEVER;

  // Burst in progress
  bit     burst_write = 1'b0;
  longint burst_start = NEVER;
  int unsigned burst_base = 0;
  int     burst_column = 0;

  // Read beats due, by cycle
  bit [31:0] due_word[longint];

`ifdef TB_MIX_BURST
  // Planted fault for the lap check of burst reads: the first read of a burst written in the
  // last 2 us returns its last word as it was before that write.
  bit [31:0] overwritten[int unsigned];
  longint    written_at[int unsigned];
  bit        mixed = 1'b0;
`endif

  // Bus use, read by the testbench's rate measurement. A cycle with a data
  // word counts once, whichever way the word goes.
  longint data_cycles = 0;
  longint write_beats = 0;
  longint read_beats = 0;
  bit     read_in_flight = 1'b0;
  bit     read_beat_at_edge = 1'b0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b]     = 1'b0;
      activated_at[b]  = NEVER;
      precharged_at[b] = NEVER;
      write_end[b]     = NEVER;
      read_at[b]       = NEVER;
    end
  end

  // Read data drive
  logic [31:0] drive_value = 32'h0;
  logic        drive_enable = 1'b0;

  assign sdram_dq = drive_enable ? drive_value : 32'bz;

  // Input timing. A change of cs_n or dqm to high is left out, since it can
  // only turn a command into a deselect or mask a byte, which is what an
  // asynchronous reset of the sdram domain does to the pins.
  longint last_edge = NEVER;
  longint last_change = NEVER;
  longint last_data_change = NEVER;
  bit     data_beat_at_edge = 1'b0;

  always @(sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or negedge sdram_cs_n
           or negedge sdram_dqm[0] or negedge sdram_dqm[1] or negedge sdram_dqm[2] or negedge sdram_dqm[3]) begin
    last_change = $time;
    if (clock_enabled && $time - last_edge < T_IH * PS)
      fail($sformatf("command, address or mask changed %0d ps after the clock edge (hold %0d ps)",
                     ($time - last_edge) / PS, T_IH));
  end

  always @(sdram_dq) begin
    if (!drive_enable) begin
      last_data_change = $time;
      if (data_beat_at_edge && $time - last_edge < T_IH * PS)
        fail($sformatf("write data changed %0d ps after the clock edge (hold %0d ps)", ($time - last_edge) / PS, T_IH));
    end
  end

  // The bus is compared with our own word while we drive, since two drivers
  // show as a word other than ours.
  always @(sdram_clk) begin
    #(100 * PS);
    if (drive_enable && sdram_dq !== drive_value) fail("sdram_dq driven by the FPGA while the SDRAM drives it");
  end

  // The value is taken now and driven after the delay.
  task automatic drive_at(input longint delay, input bit enable, input bit [31:0] value);
    fork
      begin
        #(delay);
        drive_enable = enable;
        drive_value = value;
      end
    join_none
  endtask

  function automatic int unsigned word_address(input int bank, input int row, input int column);
    return (unsigned'(bank) << 21) | (unsigned'(row) << 9) | unsigned'(column);
  endfunction

  function automatic bit since(input longint then, input int cycles);
    return then == NEVER || cycle - then >= cycles;
  endfunction

  // Command decode on each rising edge
  always @(posedge sdram_clk) begin
    bit [2:0] command;
    int bank;
    longint beat;
    cycle++;
    last_edge = $time;
    command = sdram_cs_n ? NOP : {sdram_ras_n, sdram_cas_n, sdram_we_n};
    bank = sdram_ba;

    if (!sdram_cke) begin
      clock_enabled = 1'b0;
      powered = 1'b0;
      initialised = 1'b0;
      data_beat_at_edge = 1'b0;
    end else begin
      if (!clock_enabled) begin
        clock_enabled = 1'b1;
        idle_since = cycle;
      end

      if ($time - last_change < T_IS * PS && command != NOP)
        fail($sformatf("command or address changed %0d ps before the clock edge (setup %0d ps)",
                       ($time - last_change) / PS, T_IS));

      // write beats of the burst in progress
      beat = cycle - burst_start;
      data_beat_at_edge = burst_write && beat >= 0 && beat < BURST_LENGTH;
      if (data_beat_at_edge) begin
        int unsigned address;
        bit [31:0] word;
        if ($time - last_data_change < T_IS * PS)
          fail($sformatf("write data changed %0d ps before the clock edge (setup %0d ps)",
                         ($time - last_data_change) / PS, T_IS));
        address = burst_base | ((burst_column + int'(beat)) % BURST_LENGTH);
        word = stored(address);
        for (int i = 0; i < 4; i++)
          if (!sdram_dqm[i]) word[8*i+:8] = sdram_dq[8*i+:8];
`ifdef TB_MIX_BURST
        overwritten[address] = stored(address);
`endif
        memory[address] = word;
      end

      if (command != NOP) begin
        // A precharge of all banks after a power-up wait starts the sequence
        // again. That is how a reset of the controller appears at the pins.
        if (command == PRECHARGE && sdram_a[10] && cycle - idle_since >= POWER_UP_WAIT) begin
          powered = 1'b1;
          precharged_all = 1'b0;
          init_refreshes = 0;
          mode_set = 1'b0;
          initialised = 1'b0;
        end
        if (!powered)
          fail($sformatf("command %b %0d cycles after the clock started, before the power-up wait of %0d",
                         command, cycle - idle_since, POWER_UP_WAIT));
        if (initialised && (cycle - refresh_base) / REFRESH_INTERVAL - refreshes_done >= 2)
          fail($sformatf("%0d refreshes owed", (cycle - refresh_base) / REFRESH_INTERVAL - refreshes_done));
        if (!since(refreshed_at, T_RFC))
          fail($sformatf("command %b %0d cycles after a refresh (tRFC %0d)", command, cycle - refreshed_at, T_RFC));
        if (!since(mode_at, T_MRD))
          fail($sformatf("command %b %0d cycles after the mode register set (tMRD %0d)", command, cycle - mode_at, T_MRD));
        idle_since = cycle;
      end

      case (command)
        ACTIVE: begin
          if (!initialised) fail("activate before two refreshes and a mode register set");
          if (bank_open[bank]) fail($sformatf("activate of bank %0d with row %0d open", bank, open_row[bank]));
          if (!since(precharged_at[bank], T_RP))
            fail($sformatf("activate of bank %0d %0d cycles after its precharge (tRP %0d)", bank,
                           cycle - precharged_at[bank], T_RP));
          if (!since(activated_at[bank], T_RC))
            fail($sformatf("activate of bank %0d %0d cycles after the last (tRC %0d)", bank,
                           cycle - activated_at[bank], T_RC));
          if (!since(any_activate, T_RRD))
            fail($sformatf("activate %0d cycles after one in another bank (tRRD %0d)", cycle - any_activate, T_RRD));
          bank_open[bank] = 1'b1;
          open_row[bank] = sdram_a;
          activated_at[bank] = cycle;
          any_activate = cycle;
        end

        READ, WRITE: begin
          bit write;
          string kind;
          write = command == WRITE;
          kind = write ? "write" : "read";
          if (!bank_open[bank]) fail($sformatf("%s to bank %0d with no row open", kind, bank));
          else if (!since(activated_at[bank], T_RCD))
            fail($sformatf("%s %0d cycles after the activate of bank %0d (tRCD %0d)", kind,
                           cycle - activated_at[bank], bank, T_RCD));
          if (burst_start != NEVER && cycle - burst_start < BURST_LENGTH)
            fail($sformatf("%s cuts the burst before it short", kind));
          burst_write = write;
          burst_start = cycle;
          burst_column = sdram_a[8:0] % BURST_LENGTH;
          burst_base = word_address(bank, open_row[bank], sdram_a[8:0] - burst_column);
          if (write) begin
            write_end[bank] = cycle + BURST_LENGTH - 1;
            data_beat_at_edge = 1'b1;
            begin
              int unsigned address;
              bit [31:0] word;
              address = burst_base | burst_column;
              word = stored(address);
              if ($time - last_data_change < T_IS * PS)
                fail($sformatf("write data changed %0d ps before the clock edge (setup %0d ps)",
                               ($time - last_data_change) / PS, T_IS));
              for (int i = 0; i < 4; i++)
                if (!sdram_dqm[i]) word[8*i+:8] = sdram_dq[8*i+:8];
`ifdef TB_MIX_BURST
              overwritten[address] = stored(address);
              written_at[burst_base] = cycle;
`endif
              memory[address] = word;
            end
          end else begin
            read_at[bank] = cycle;
            for (int i = 0; i < BURST_LENGTH; i++)
              due_word[cycle + CAS_LATENCY + i] = stored(burst_base | ((burst_column + i) % BURST_LENGTH));
`ifdef TB_MIX_BURST
            if (!mixed && written_at.exists(burst_base) && cycle - written_at[burst_base] < 200
                && overwritten.exists(burst_base | 7)) begin
              mixed = 1'b1;
              due_word[cycle + CAS_LATENCY + (BURST_LENGTH - 1 - burst_column) % BURST_LENGTH] =
                  overwritten[burst_base | 7];
              $display("sdram model: TB_MIX_BURST returns word 7 of burst %06h from before its write %0d cycles ago",
                       burst_base, cycle - written_at[burst_base]);
            end
`endif
          end
        end

        PRECHARGE: begin
          for (int b = 0; b < 4; b++) begin
            if (!(sdram_a[10] || b == bank) || !bank_open[b]) continue;
            if (!since(activated_at[b], T_RAS))
              fail($sformatf("precharge of bank %0d %0d cycles after its activate (tRAS %0d)", b,
                             cycle - activated_at[b], T_RAS));
            if (write_end[b] != NEVER && cycle - write_end[b] < T_WR)
              fail($sformatf("precharge of bank %0d %0d cycles after its last write data (tWR %0d)", b,
                             cycle - write_end[b], T_WR));
            if (read_at[b] != NEVER && cycle - read_at[b] < BURST_LENGTH)
              fail($sformatf("precharge of bank %0d cuts its read burst", b));
            bank_open[b] = 1'b0;
            precharged_at[b] = cycle;
          end
          if (sdram_a[10]) begin
            precharged_all = 1'b1;
            for (int b = 0; b < 4; b++) precharged_at[b] = cycle;
          end
        end

        REFRESH: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_open[b]) fail($sformatf("refresh with bank %0d open", b));
            if (!since(precharged_at[b], T_RP))
              fail($sformatf("refresh %0d cycles after the precharge of bank %0d (tRP %0d)", cycle - precharged_at[b],
                             b, T_RP));
          end
          if (!since(refreshed_at, T_RC))
            fail($sformatf("refresh %0d cycles after the last (tRC %0d)", cycle - refreshed_at, T_RC));
          refreshed_at = cycle;
          if (!initialised) begin
            if (!precharged_all) fail("refresh before the first precharge of all banks");
            init_refreshes++;
          end else begin
            refreshes_done++;
          end
        end

        MODE: begin
          for (int b = 0; b < 4; b++) if (bank_open[b]) fail($sformatf("mode register set with bank %0d open", b));
          if (!precharged_all) fail("mode register set before the first precharge of all banks");
          if (sdram_ba != 2'b00 || sdram_a[11:7] != 5'd0 || sdram_a[6:4] != 3'(CAS_LATENCY) || sdram_a[3] != 1'b0
              || sdram_a[2:0] != 3'b011)
            fail($sformatf("mode register value %03x, expected burst length 8, sequential, CAS latency %0d",
                           sdram_a, CAS_LATENCY));
          mode_set = 1'b1;
          mode_at = cycle;
        end

        TERMINATE: fail("burst terminate, which the controller must not use");

        default: ;
      endcase

      if (!initialised && mode_set && init_refreshes >= 2) begin
        initialised = 1'b1;
        refresh_base = cycle;
        refreshes_done = 0;
      end
    end

    // bus use at this edge
    read_beat_at_edge = due_word.exists(cycle);
    if (data_beat_at_edge || read_beat_at_edge) data_cycles++;
    if (data_beat_at_edge) write_beats++;
    if (read_beat_at_edge) read_beats++;

    // Read data: the word due at the next edge from T_AC after this one, the
    // word due now until T_OH after it, and an inverted word in between. The
    // bus is let go T_HZ after the last word is due.
    if (due_word.exists(cycle + 1)) begin
      if (due_word.exists(cycle)) drive_at((T_OH + BOARD_DELAY) * PS, 1'b1, ~due_word[cycle]);
      else drive_at((T_OH + BOARD_DELAY) * PS, 1'b1, ~due_word[cycle + 1]);
      drive_at((T_AC + BOARD_DELAY) * PS, 1'b1, due_word[cycle + 1]);
    end else if (due_word.exists(cycle)) begin
      drive_at((T_OH + BOARD_DELAY) * PS, 1'b1, ~due_word[cycle]);
      drive_at((T_HZ + BOARD_DELAY) * PS, 1'b0, ~due_word[cycle]);
    end
    if (due_word.exists(cycle - 1)) due_word.delete(cycle - 1);
    read_in_flight = due_word.num() > (due_word.exists(cycle) ? 1 : 0);
  end

endmodule
