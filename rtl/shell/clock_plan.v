// PLLs, edge clocks and their dividers
//
// The left PLL makes the 200 MHz transmit edge clock, both SDRAM clocks and
// the core clock, and the left transmit domain is its edge clock divided by
// CLKDIVF. The right transmit bank gets its edge clock and its divided clock
// from a second PLL on the same oscillator, because a PLL reaches only the
// edge clocks of its own side and the right side's second CLKDIVF cannot be
// used alongside the receive divider. Each receive side divides its own
// forwarded clock. A short sequence on the core clock restarts each transmit
// edge clock with its DDR cells in reset, so their word phase is set.
module clock_plan (
    input  wire       osc_clk,
    input  wire       member_l_clk,
    input  wire       member_r_clk,

    output wire [1:0] lane_edge_clock,
    output wire [1:0] lane_clock,
    output wire       core_clock,
    output wire       tx_edge_clock,
    output wire       tx_clock,
    output wire       tx_right_edge_clock,
    output wire       tx_right_clock,
    output wire       sdram_clock,
    output wire       sdram_capture_clock,

    output wire       pll_locked,
    output wire       tx_ddr_reset,
    output wire       tx_right_ddr_reset,
    output reg        tx_edge_ready
);

    // Left PLL: VCO 600 MHz from 100 MHz
    // The BEL pins the PLL to the left so that nextpnr picks the left edge
    // clock bridge and gives bank 6 its ECLK1, leaving ECLK0 and CLKDIV0 to
    // the bank 7 receiver.
    wire transmit_fast;

    /* verilator lint_off PINCONNECTEMPTY */
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "100" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* FREQUENCY_PIN_CLKOS3 = "50" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (2),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (3),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (6),
        .CLKOS_CPHASE  (1),
        .CLKOS_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (6),
        .CLKOS2_CPHASE (2),
        .CLKOS2_FPHASE (4),
        .CLKOS3_ENABLE ("ENABLED"),
        .CLKOS3_DIV    (12),
        .CLKOS3_CPHASE (1),
        .CLKOS3_FPHASE (0)
    ) pll_left (
        .CLKI         (osc_clk),
        .CLKFB        (transmit_fast),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (transmit_fast),
        .CLKOS        (sdram_clock),
        .CLKOS2       (sdram_capture_clock),
        .CLKOS3       (core_clock),
        .LOCK         (pll_locked),
        .INTLOCK      (),
        .CLKINTFB     (),
        .REFCLK       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Right PLL
    wire right_fast;
    wire right_locked;

    /* verilator lint_off PINCONNECTEMPTY */
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "100" *)
    (* FREQUENCY_PIN_CLKOP = "200" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (2),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (3),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (6),
        .CLKOS_CPHASE  (1),
        .CLKOS_FPHASE  (0)
    ) pll_right (
        .CLKI         (osc_clk),
        .CLKFB        (right_fast),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (right_fast),
        .CLKOS        (tx_right_clock),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (right_locked),
        .INTLOCK      (),
        .CLKINTFB     (),
        .REFCLK       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Transmit edge clock restart
    reg       edge_stop;
    reg [4:0] restart_count;
    wire      both_locked = pll_locked & right_locked;

    always @(posedge core_clock or negedge both_locked) begin
        if (!both_locked) begin
            restart_count <= 5'd0;
            edge_stop     <= 1'b1;
            tx_edge_ready <= 1'b0;
        end else if (!tx_edge_ready) begin
            restart_count <= restart_count + 5'd1;
            edge_stop     <= restart_count < 5'd24;
            tx_edge_ready <= restart_count == 5'd31;
        end
    end

    reg ddr_reset;

    always @(posedge core_clock or negedge both_locked) begin
        if (!both_locked)
            ddr_reset <= 1'b1;
        else if (restart_count == 5'd16)
            ddr_reset <= 1'b0;
    end

    assign tx_ddr_reset       = ddr_reset;
    assign tx_right_ddr_reset = ddr_reset;

    // Left transmit side, bank 6
    wire bridged_fast;

    ECLKBRIDGECS transmit_bridge (
        .CLK0   (transmit_fast),
        .CLK1   (transmit_fast),
        .SEL    (1'b0),
        .ECSOUT (bridged_fast)
    );

    ECLKSYNCB transmit_sync (
        .ECLKI (bridged_fast),
        .STOP  (edge_stop),
        .ECLKO (tx_edge_clock)
    );

    CLKDIVF #(.DIV("2.0")) transmit_divider (
        .CLKI    (tx_edge_clock),
        .RST     (ddr_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_clock)
    );

    // Right transmit side, bank 3
    ECLKSYNCB transmit_right_sync (
        .ECLKI (right_fast),
        .STOP  (edge_stop),
        .ECLKO (tx_right_edge_clock)
    );

    // Receive sides, banks 7 and 2
    wire [1:0] forwarded_clock = {member_r_clk, member_l_clk};

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : receive
            ECLKSYNCB sync (
                .ECLKI (forwarded_clock[side]),
                .STOP  (1'b0),
                .ECLKO (lane_edge_clock[side])
            );

            CLKDIVF #(.DIV("2.0")) divider (
                .CLKI    (lane_edge_clock[side]),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .CDIVX   (lane_clock[side])
            );
        end
    endgenerate

endmodule
