// Ethernet MAC and command processor

module ssa_eth #(
    parameter int PHY_RESET_CYCLES = 900_000,
    parameter int PHY_WAIT_CYCLES = 450_000,
    parameter int WATCHDOG_TIMEOUT = 32,
    parameter int WATCHDOG_GOOD_EDGES = 64,
    parameter int BUS_TIMEOUT = 1024
) (
    input  logic                   clk_core,
    input  logic                   rst_core,
    input  logic                   clk_eth_tx,
    input  logic                   rst_eth_tx,

    output logic                   rgmii_txc,
    output logic                   rgmii_tx_ctl,
    output logic [3:0]             rgmii_txd,
    input  logic                   rgmii_rxc,
    input  logic                   rgmii_rx_ctl,
    input  logic [3:0]             rgmii_rxd,
    output logic                   phy_mdc,
    inout  wire                    phy_mdio,
    output logic                   phy_reset_n,
    input  logic                   phy_int_n,

    output ssa_pkg::bus_request_t  bus_request,
    input  ssa_pkg::bus_response_t bus_response,

    input  logic [47:0]            mac_address,
    input  logic [31:0]            ip_address,
    output logic [31:0]            eth_status,
    output logic [31:0]            phy_status,
    output logic [31:0]            phy_identifier,
    input  logic                   mdio_command_valid,
    input  logic [31:0]            mdio_command,
    output logic [31:0]            mdio_result
);

    // Put the receive clock on the primary network
    logic clk_eth_rx;

    DCCA rx_clock_buffer (
        .CLKI(rgmii_rxc), .CE(1'b1), .CLKO(clk_eth_rx)
    );

    // Delay and capture the receive pins
    logic [4:0] rx_pins;
    logic [4:0] rx_delayed;
    logic [4:0] rx_rise;
    logic [4:0] rx_fall;

    assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar i = 0; i < 5; i++) begin : gen_rx
        DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE(0)) delay (
            .A(rx_pins[i]), .Z(rx_delayed[i])
        );

        IDDRX1F capture (
            .D(rx_delayed[i]), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i])
        );
    end

    // Launch the transmit pins and forward the clock edge-aligned
    logic [4:0] tx_rise;
    logic [4:0] tx_fall;
    logic [4:0] tx_pins;
    logic       rst_tx;

    assign {rgmii_tx_ctl, rgmii_txd} = tx_pins;

    for (genvar i = 0; i < 5; i++) begin : gen_tx
        ODDRX1F launch (
            .D0(tx_rise[i]), .D1(tx_fall[i]), .SCLK(clk_eth_tx), .RST(rst_tx), .Q(tx_pins[i])
        );
    end

    ODDRX1F launch_clock (
        .D0(1'b1), .D1(1'b0), .SCLK(clk_eth_tx), .RST(rst_tx), .Q(rgmii_txc)
    );

    // Drive the management data pin
    logic mdio_out;
    logic mdio_drive;
    logic mdio_in;

    BB mdio_pad (
        .I(mdio_out), .T(!mdio_drive), .O(mdio_in), .B(phy_mdio)
    );

    ssa_eth_fabric #(
        .PHY_RESET_CYCLES    (PHY_RESET_CYCLES),
        .PHY_WAIT_CYCLES     (PHY_WAIT_CYCLES),
        .WATCHDOG_TIMEOUT    (WATCHDOG_TIMEOUT),
        .WATCHDOG_GOOD_EDGES (WATCHDOG_GOOD_EDGES),
        .BUS_TIMEOUT         (BUS_TIMEOUT)
    ) fabric (
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .clk_eth_tx         (clk_eth_tx),
        .rst_eth_tx         (rst_eth_tx),
        .clk_eth_rx         (clk_eth_rx),
        .rxd_rise           (rx_rise[3:0]),
        .rx_ctl_rise        (rx_rise[4]),
        .rxd_fall           (rx_fall[3:0]),
        .rx_ctl_fall        (rx_fall[4]),
        .txd_rise           (tx_rise[3:0]),
        .tx_ctl_rise        (tx_rise[4]),
        .txd_fall           (tx_fall[3:0]),
        .tx_ctl_fall        (tx_fall[4]),
        .rst_tx             (rst_tx),
        .phy_mdc            (phy_mdc),
        .mdio_out           (mdio_out),
        .mdio_drive         (mdio_drive),
        .mdio_in            (mdio_in),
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
