`timescale 1ns/1ps
// PLL with ideal outputs

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The loop divides the output named by FEEDBK_PATH by CLKFB_DIV, so the
    // VCO runs at f(CLKI) / CLKI_DIV x CLKFB_DIV x (that output's divider).
    function integer feedback_divider(input integer unused);
        if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_divider = CLKOS_DIV;
        else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_divider = CLKOS2_DIV;
        else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_divider = CLKOS3_DIV;
        else feedback_divider = CLKOP_DIV;
    endfunction

    real reference_period = 0.0;
    real last_reference = -1.0;
    real vco_period = 0.0;
    integer lock_count = 0;
    reg running = 1'b0;

    // Testbench hook, not a pin. While lock_loss is high LOCK is low, and
    // the lock count starts again when it falls. The outputs keep running.
    reg lock_loss /*verilator public_flat_rw*/ = 1'b0;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
    end

    // measure the reference and derive the VCO period
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            LOCK <= 1'b0;
            lock_count = 0;
            running = 1'b0;
            last_reference = -1.0;
        end else begin
            if (last_reference >= 0.0) begin
                reference_period = $realtime - last_reference;
                vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider(0));
                if (vco_period < 1.25 || vco_period > 2.5) begin
                    $fatal(1, "EHXPLLL %m: VCO at %f MHz is outside 400 to 800 MHz", 1000.0 / vco_period);
                end
                running = 1'b1;
            end
            last_reference = $realtime;
            // LOCK after 64 reference cycles
            if (lock_loss) begin
                LOCK <= 1'b0;
                lock_count = 0;
            end else if (lock_count < 64) lock_count = lock_count + 1;
            else LOCK <= 1'b1;
        end
    end

    // one free-running generator per enabled output
    generate
        if (CLKOP_ENABLE == "ENABLED") begin : gen_clkop
            always begin
                wait (running);
                #(vco_period * CLKOP_DIV / 2.0) CLKOP = ~CLKOP;
            end
        end
        if (CLKOS_ENABLE == "ENABLED") begin : gen_clkos
            always begin
                wait (running);
                #(vco_period * CLKOS_DIV / 2.0) CLKOS = ~CLKOS;
            end
        end
        if (CLKOS2_ENABLE == "ENABLED") begin : gen_clkos2
            always begin
                wait (running);
                #(vco_period * CLKOS2_DIV / 2.0) CLKOS2 = ~CLKOS2;
            end
        end
        if (CLKOS3_ENABLE == "ENABLED") begin : gen_clkos3
            always begin
                wait (running);
                #(vco_period * CLKOS3_DIV / 2.0) CLKOS3 = ~CLKOS3;
            end
        end
    endgenerate

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

endmodule
