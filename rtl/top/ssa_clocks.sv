// Core and Ethernet clocks

module ssa_clocks (
    input  logic clk_osc25,
    input  logic board_reset_n,
    output logic clk_core,
    output logic clk_eth_tx,
    output logic plls_locked,
    output logic rst_core,
    output logic rst_eth_tx
);

    logic core_lock;
    logic eth_lock;
    logic core_feedback;
    logic eth_feedback;

    // unused PLL outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */

    // 25 MHz x 18 / 5 = 90 MHz, VCO 630 MHz
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .CLKOP_DIV(7),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP"),
        .OUTDIVIDER_MUXA("DIVA")
    ) core_pll (
        .CLKI(clk_osc25), .CLKFB(core_feedback),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
    assign core_feedback = clk_core;

    // 25 MHz x 5 = 125 MHz, VCO 625 MHz
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP"),
        .OUTDIVIDER_MUXA("DIVA")
    ) eth_pll (
        .CLKI(clk_osc25), .CLKFB(eth_feedback),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_eth_tx), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(eth_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
    assign eth_feedback = clk_eth_tx;
    /* verilator lint_on PINCONNECTEMPTY */

    // The core reset follows the reset pin and the core PLL only, so that a
    // loss of the transmit PLL's lock resets the transmit domain alone.
    assign plls_locked = core_lock && eth_lock;

    logic rst_core_local;

    ssa_reset_sync core_reset (
        .clk(clk_core), .rst_in(!board_reset_n || !core_lock), .rst_out(rst_core_local)
    );

    // Drive the core reset through a global buffer. It reaches about 4,000
    // flip-flops, which fabric routing cannot fan out at 90 MHz.
    DCCA core_reset_buffer (.CLKI(rst_core_local), .CE(1'b1), .CLKO(rst_core));

    ssa_reset_sync eth_tx_reset (
        .clk(clk_eth_tx), .rst_in(!board_reset_n || !eth_lock), .rst_out(rst_eth_tx)
    );

endmodule
