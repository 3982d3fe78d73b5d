// Command sequences for the SDRAM model, one good and several broken, chosen with +case=NAME
`timescale 1fs / 1fs

module tb_sdram_model;

  localparam longint NS = 1_000_000;
  localparam int WAIT = 50;
  localparam int INTERVAL = 100;

  logic        clk = 1'b0;
  logic        cke = 1'b1;
  logic        cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = 2'd0;
  logic [11:0] a = 12'd0;
  logic [3:0]  dqm = 4'h0;
  logic [31:0] dq_out = 32'd0;
  logic        dq_drive = 1'b0;
  wire  [31:0] dq;

  assign dq = dq_drive ? dq_out : 32'bz;

  sdram_model #(
      .POWER_UP_WAIT   (WAIT),
      .REFRESH_INTERVAL(INTERVAL)
  ) memory (
      .sdram_clk  (clk),
      .sdram_cke  (cke),
      .sdram_cs_n (cs_n),
      .sdram_ras_n(ras_n),
      .sdram_cas_n(cas_n),
      .sdram_we_n (we_n),
      .sdram_ba   (ba),
      .sdram_a    (a),
      .sdram_dqm  (dqm),
      .sdram_dq   (dq)
  );

  always #(5 * NS) clk = !clk;

  // Every step starts and ends just after a falling edge, so the pins change
  // half a cycle before the rising edge that takes them.
  task automatic issue(input logic [2:0] command, input logic [1:0] bank, input logic [11:0] address);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, command};
    ba = bank;
    a  = address;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b1111;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic power_up;
    idle(WAIT + 2);
    issue(3'b010, 2'd0, 12'h400);
    idle(2);
    issue(3'b001, 2'd0, 12'h000);
    idle(7);
    issue(3'b001, 2'd0, 12'h000);
    idle(7);
    issue(3'b000, 2'd0, 12'h033);
    idle(2);
  endtask

  // Activate of bank 1, row 5, and a write of 8 words from column 0 the given
  // number of cycles later
  task automatic write_burst(input int after_activate);
    issue(3'b011, 2'd1, 12'd5);
    idle(after_activate - 1);
    {cs_n, ras_n, cas_n, we_n} = 4'b0100;
    ba = 2'd1;
    a = 12'd0;
    dq_drive = 1'b1;
    for (int i = 0; i < 8; i++) begin
      dq_out = 32'h1000 + i;
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b1111;
    end
    dq_drive = 1'b0;
  endtask

  string name;
  logic [31:0] seen[8];

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "good";
    $display("tb_sdram_model: case %s", name);
    @(negedge clk);
    case (name)
      "good": begin
        power_up();
        write_burst(2);
        idle(3);
        issue(3'b101, 2'd1, 12'd0);
        @(posedge clk);
        @(posedge clk);
        for (int i = 0; i < 8; i++) begin
          @(posedge clk);
          #(1 * NS);
          seen[i] = dq;
        end
        @(negedge clk);
        issue(3'b010, 2'd0, 12'h400);
        idle(2);
        issue(3'b001, 2'd0, 12'h000);
        idle(20);
        for (int i = 0; i < 8; i++)
          if (seen[i] !== 32'h1000 + i) $error("tb_sdram_model: read word %0d is %08x", i, seen[i]);
      end
      "early_command": begin
        idle(WAIT / 2);
        issue(3'b010, 2'd0, 12'h400);
      end
      "activate_before_mode": begin
        idle(WAIT + 2);
        issue(3'b010, 2'd0, 12'h400);
        idle(2);
        issue(3'b011, 2'd0, 12'd1);
      end
      "read_closed_row": begin
        power_up();
        issue(3'b101, 2'd2, 12'd0);
      end
      "write_tRCD": begin
        power_up();
        write_burst(1);
      end
      "precharge_tRAS": begin
        power_up();
        issue(3'b011, 2'd3, 12'd7);
        issue(3'b010, 2'd3, 12'h000);
      end
      "precharge_tWR": begin
        power_up();
        write_burst(2);
        issue(3'b010, 2'd1, 12'h000);
      end
      "write_while_precharging": begin
        power_up();
        issue(3'b011, 2'd1, 12'd5);
        idle(5);
        issue(3'b010, 2'd1, 12'h000);
        issue(3'b100, 2'd1, 12'h000);
      end
      "refresh_missed": begin
        power_up();
        idle(3 * INTERVAL);
        issue(3'b011, 2'd0, 12'd1);
      end
      "mode_value": begin
        idle(WAIT + 2);
        issue(3'b010, 2'd0, 12'h400);
        idle(2);
        issue(3'b000, 2'd0, 12'h021);
      end
      "write_over_read": begin
        power_up();
        write_burst(2);
        idle(3);
        issue(3'b101, 2'd1, 12'd0);
        idle(7);
        {cs_n, ras_n, cas_n, we_n} = 4'b0100;
        dq_drive = 1'b1;
        dq_out = 32'h2000;
        idle(2);
      end
      "address_hold": begin
        power_up();
        @(posedge clk);
        #(0.5 * NS);
        a = 12'h123;
      end
      default: $fatal(1, "tb_sdram_model: no case %s", name);
    endcase
    idle(4);
    if (memory.errors == 0) $display("PASS tb_sdram_model: case %s ran without a model error", name);
    $finish;
  end

endmodule
