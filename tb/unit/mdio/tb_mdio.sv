// MDIO master harness

module tb_mdio #(
    parameter int RESET_CYCLES = 500,
    parameter int WAIT_CYCLES = 300,
    parameter int DIVIDER = 40
) (
    input  logic        clk,
    input  logic        rst,

    output logic        phy_reset_n,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_drive,
    input  logic        mdio_line,

    output logic        link_up,
    output logic        phy_answered,
    output logic        setup_done,

    output logic [31:0] phy_status,
    output logic [31:0] phy_identifier,
    input  logic        command_valid,
    input  logic [31:0] command,
    output logic [31:0] result,

    output logic [31:0] reset_cycles,
    output logic [31:0] wait_cycles,
    output logic [31:0] divider
);

    assign reset_cycles = 32'(RESET_CYCLES);
    assign wait_cycles = 32'(WAIT_CYCLES);
    assign divider = 32'(DIVIDER);

    ssa_eth_mdio #(
        .RESET_CYCLES (RESET_CYCLES),
        .WAIT_CYCLES  (WAIT_CYCLES),
        .DIVIDER      (DIVIDER)
    ) mdio (
        .clk            (clk),
        .rst            (rst),
        .phy_reset_n    (phy_reset_n),
        .mdc            (mdc),
        .mdio_out       (mdio_out),
        .mdio_drive     (mdio_drive),
        .mdio_in        (mdio_line),
        .link_up        (link_up),
        .phy_answered   (phy_answered),
        .setup_done     (setup_done),
        .phy_status     (phy_status),
        .phy_identifier (phy_identifier),
        .command_valid  (command_valid),
        .command        (command),
        .result         (result)
    );

endmodule
