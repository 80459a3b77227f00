// Ethernet unit harness

module tb_eth #(
    parameter int PHY_RESET_CYCLES = 2000,
    parameter int PHY_WAIT_CYCLES = 1000
) (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        clk_eth_tx,
    input  logic        rst_eth_tx,

    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,

    output logic        phy_mdc,
    output logic        phy_reset_n,
    input  logic        phy_int_n,
    input  logic        mdio_phy_drive,
    input  logic        mdio_phy_value,
    output logic        mdio_level,
    output logic        mdio_master_drive,

    output logic [23:0] bus_address,
    output logic [31:0] bus_write_data,
    output logic        bus_write,
    output logic        bus_read,
    input  logic [35:0] bus_read_data,
    input  logic        bus_ready,
    input  logic        bus_error,
    output logic [31:0] bus_timeout,

    input  logic [47:0] mac_address,
    input  logic [31:0] ip_address,
    output logic [31:0] eth_status,
    output logic [31:0] phy_status,
    output logic [31:0] phy_identifier,
    input  logic        mdio_command_valid,
    input  logic [31:0] mdio_command,
    output logic [31:0] mdio_result
);

    ssa_pkg::bus_request_t  bus_request;
    ssa_pkg::bus_response_t bus_response;
    wire                    phy_mdio;

    // the PHY's driver and the board's pull-up
    assign phy_mdio = mdio_phy_drive ? mdio_phy_value : 1'bz;
    pullup (phy_mdio);
    assign mdio_level = phy_mdio;
    assign mdio_master_drive = eth.mdio_drive;

    assign bus_address = bus_request.address;
    assign bus_write_data = bus_request.write_data;
    assign bus_write = bus_request.write;
    assign bus_read = bus_request.read;
    assign bus_response = '{read_data: bus_read_data, ready: bus_ready, error: bus_error};

    // BUS_TIMEOUT as the RTL sets it
    assign bus_timeout = 32'(eth.BUS_TIMEOUT);

    ssa_eth #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
        .PHY_WAIT_CYCLES  (PHY_WAIT_CYCLES)
    ) eth (
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .clk_eth_tx         (clk_eth_tx),
        .rst_eth_tx         (rst_eth_tx),
        .rgmii_txc          (rgmii_txc),
        .rgmii_tx_ctl       (rgmii_tx_ctl),
        .rgmii_txd          (rgmii_txd),
        .rgmii_rxc          (rgmii_rxc),
        .rgmii_rx_ctl       (rgmii_rx_ctl),
        .rgmii_rxd          (rgmii_rxd),
        .phy_mdc            (phy_mdc),
        .phy_mdio           (phy_mdio),
        .phy_reset_n        (phy_reset_n),
        .phy_int_n          (phy_int_n),
        .bus_request        (bus_request),
        .bus_response       (bus_response),
        .mac_address        (mac_address),
        .ip_address         (ip_address),
        .eth_status         (eth_status),
        .phy_status         (phy_status),
        .phy_identifier     (phy_identifier),
        .mdio_command_valid (mdio_command_valid),
        .mdio_command       (mdio_command),
        .mdio_result        (mdio_result)
    );

endmodule
