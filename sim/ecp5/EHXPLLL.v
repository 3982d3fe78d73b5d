// EHXPLLL simulation model: ideal outputs from a 100 MHz reference
`timescale 1ns / 1ps
module EHXPLLL #(
    // Settings of the real cell that do not change the ideal outputs
    /* verilator lint_off UNUSEDPARAM */
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    // The model times every output from parameters, so the reference input,
    // the feedback and the phase controls are not looked at.
    /* verilator lint_off UNUSEDSIGNAL */
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output reg INTLOCK,
    output CLKINTFB,
    output REFCLK
);

    localparam real REFERENCE_PERIOD = 10.0;
    localparam real LOCK_TIME        = 1000.0;

    // feedback divider seen from the VCO
    /* verilator lint_off WIDTHEXPAND */
    localparam integer FEEDBACK_OUTPUT_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV :
                                             (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                             (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
    /* verilator lint_on WIDTHEXPAND */
    localparam real VCO_PERIOD = REFERENCE_PERIOD * CLKI_DIV / (CLKFB_DIV * FEEDBACK_OUTPUT_DIV);

    // phases relative to CLKOP, in VCO periods
    localparam real BASE_PHASE  = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
    localparam real OS_DELAY    = (CLKOS_CPHASE + CLKOS_FPHASE / 8.0 - BASE_PHASE) * VCO_PERIOD;
    localparam real OS2_DELAY   = (CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 - BASE_PHASE) * VCO_PERIOD;
    localparam real OS3_DELAY   = (CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 - BASE_PHASE) * VCO_PERIOD;

    localparam real OP_HALF  = VCO_PERIOD * CLKOP_DIV / 2.0;
    localparam real OS_HALF  = VCO_PERIOD * CLKOS_DIV / 2.0;
    localparam real OS2_HALF = VCO_PERIOD * CLKOS2_DIV / 2.0;
    localparam real OS3_HALF = VCO_PERIOD * CLKOS3_DIV / 2.0;

    assign CLKINTFB = 1'b0;
    assign REFCLK   = CLKI;

    initial begin
        CLKOP   = 1'b0;
        CLKOS   = 1'b0;
        CLKOS2  = 1'b0;
        CLKOS3  = 1'b0;
        LOCK    = 1'b0;
        INTLOCK = 1'b0;
    end

    initial begin
        #(LOCK_TIME);
        LOCK    = 1'b1;
        INTLOCK = 1'b1;
    end

    // Every output starts high one reference period after time zero, so
    // outputs of equal phase rise together.
    initial begin
        if (CLKOP_ENABLE == "ENABLED") begin
            #(REFERENCE_PERIOD);
            forever begin
                CLKOP = 1'b1;
                #(OP_HALF);
                CLKOP = 1'b0;
                #(OP_HALF);
            end
        end
    end

    initial begin
        if (CLKOS_ENABLE == "ENABLED") begin
            #(REFERENCE_PERIOD + OS_DELAY);
            forever begin
                CLKOS = 1'b1;
                #(OS_HALF);
                CLKOS = 1'b0;
                #(OS_HALF);
            end
        end
    end

    initial begin
        if (CLKOS2_ENABLE == "ENABLED") begin
            #(REFERENCE_PERIOD + OS2_DELAY);
            forever begin
                CLKOS2 = 1'b1;
                #(OS2_HALF);
                CLKOS2 = 1'b0;
                #(OS2_HALF);
            end
        end
    end

    initial begin
        if (CLKOS3_ENABLE == "ENABLED") begin
            #(REFERENCE_PERIOD + OS3_DELAY);
            forever begin
                CLKOS3 = 1'b1;
                #(OS3_HALF);
                CLKOS3 = 1'b0;
                #(OS3_HALF);
            end
        end
    end

endmodule
