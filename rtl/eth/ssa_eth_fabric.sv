// Ethernet logic behind the I/O cells

module ssa_eth_fabric #(
    parameter int BUS_TIMEOUT = 1024,
    parameter int PHY_RESET_CYCLES = 900_000,
    parameter int PHY_WAIT_CYCLES = 450_000,
    parameter int WATCHDOG_TIMEOUT = 32,
    parameter int WATCHDOG_GOOD_EDGES = 64
) (
    input  logic                   clk_core,
    input  logic                   rst_core,
    input  logic                   clk_eth_tx,
    input  logic                   rst_eth_tx,
    input  logic                   clk_eth_rx,

    // input DDR samples, rising then falling edge
    input  logic [3:0]             rxd_rise,
    input  logic                   rx_ctl_rise,
    input  logic [3:0]             rxd_fall,
    input  logic                   rx_ctl_fall,

    // output DDR data and its reset
    output logic [3:0]             txd_rise,
    output logic                   tx_ctl_rise,
    output logic [3:0]             txd_fall,
    output logic                   tx_ctl_fall,
    output logic                   rst_tx,

    output logic                   phy_mdc,
    output logic                   mdio_out,
    output logic                   mdio_drive,
    input  logic                   mdio_in,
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

    // Watch the receive clock and derive its resets
    logic engine_busy;
    logic clock_present;
    logic rx_reset_request;
    logic rst_rx_core_half;
    logic rx_drain;
    logic rst_rx_board;
    logic rst_rx;

    ssa_eth_watchdog #(
        .TIMEOUT_CYCLES (WATCHDOG_TIMEOUT),
        .GOOD_EDGES     (WATCHDOG_GOOD_EDGES)
    ) watchdog (
        .clk_core         (clk_core),
        .rst_core         (rst_core),
        .clk_eth_rx       (clk_eth_rx),
        .engine_busy      (engine_busy),
        .phy_in_reset     (!phy_reset_n),
        .clock_present    (clock_present),
        .rx_reset_request (rx_reset_request),
        .core_half_reset  (rst_rx_core_half),
        .drain            (rx_drain)
    );

    ssa_reset_sync rx_board_reset (
        .clk(clk_eth_rx), .rst_in(rst_core), .rst_out(rst_rx_board)
    );

    ssa_reset_sync rx_reset (
        .clk(clk_eth_rx), .rst_in(rx_reset_request), .rst_out(rst_rx)
    );

    // Reset each transmit side on either reset
    logic rst_tx_core_half;

    ssa_reset_sync tx_reset (
        .clk(clk_eth_tx), .rst_in(rst_eth_tx || rst_core), .rst_out(rst_tx)
    );

    ssa_reset_sync tx_core_reset (
        .clk(clk_core), .rst_in(rst_eth_tx || rst_core), .rst_out(rst_tx_core_half)
    );

    // Receive frames
    logic [47:0] mac_address_rx;
    logic        rx_fifo_open_write;
    logic [12:0] rx_fifo_free;
    logic        rx_fifo_write;
    logic [8:0]  rx_fifo_write_data;
    logic        rx_fifo_commit;
    logic        rx_fifo_rollback;
    logic        rx_good;
    logic        rx_fcs_error;
    logic        rx_dropped;

    ssa_eth_setting_sync #(.WIDTH(48)) mac_to_rx (
        .clk_source (clk_core),
        .rst_source (rst_core),
        .value      (mac_address),
        .clk_dest   (clk_eth_rx),
        .rst_dest   (rst_rx_board),
        .value_dest (mac_address_rx)
    );

    ssa_eth_rx_mac rx_mac (
        .clk             (clk_eth_rx),
        .rst             (rst_rx),
        .rx_data         ({rxd_fall, rxd_rise}),
        .rx_valid        (rx_ctl_rise),
        .rx_error        (rx_ctl_rise ^ rx_ctl_fall),
        .mac_address     (mac_address_rx),
        .fifo_open       (rx_fifo_open_write),
        .fifo_room       (rx_fifo_free > 13'd3),
        .fifo_write      (rx_fifo_write),
        .fifo_data       (rx_fifo_write_data),
        .fifo_commit     (rx_fifo_commit),
        .fifo_rollback   (rx_fifo_rollback),
        .frame_good      (rx_good),
        .frame_fcs_error (rx_fcs_error),
        .frame_dropped   (rx_dropped)
    );

    // Cross received frames to clk_core
    logic       rx_open;
    logic       rx_valid;
    logic [8:0] rx_data;
    logic       rx_ready;
    logic       rx_rewind;
    logic       rx_release;

    // Hold 4,096 bytes, because the engine frees a frame only after its
    // reply, and two largest frames or a burst behind a stalled command must
    // wait together.
    ssa_eth_fifo #(.ADDRESS_BITS(12)) rx_fifo (
        .clk_write      (clk_eth_rx),
        .rst_write      (rst_rx),
        .write_open     (rx_fifo_open_write),
        .write          (rx_fifo_write),
        .write_data     (rx_fifo_write_data),
        .write_commit   (rx_fifo_commit),
        .write_rollback (rx_fifo_rollback),
        .write_free     (rx_fifo_free),
        .clk_read       (clk_core),
        .rst_read       (rst_rx_core_half),
        .read_open      (rx_open),
        .read_valid     (rx_valid),
        .read_data      (rx_data),
        .read_ready     (rx_ready),
        .read_rewind    (rx_rewind),
        .read_release   (rx_release),
        .read_drain     (rx_drain)
    );

    // Process commands
    logic        tx_open;
    logic [11:0] tx_free;
    logic        tx_write;
    logic [8:0]  tx_write_data;
    logic        tx_commit;
    logic        tx_rollback;
    logic        session_open;
    logic        request_dropped;

    ssa_eth_engine #(.BUS_TIMEOUT(BUS_TIMEOUT)) engine (
        .clk             (clk_core),
        .rst             (rst_core),
        .rx_open         (rx_open),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_ready        (rx_ready),
        .rx_rewind       (rx_rewind),
        .rx_release      (rx_release),
        .rx_drain        (rx_drain),
        .busy            (engine_busy),
        .tx_open         (tx_open),
        .tx_free         (tx_free),
        .tx_write        (tx_write),
        .tx_data         (tx_write_data),
        .tx_commit       (tx_commit),
        .tx_rollback     (tx_rollback),
        .bus_request     (bus_request),
        .bus_response    (bus_response),
        .mac_address     (mac_address),
        .ip_address      (ip_address),
        .session_open    (session_open),
        .request_dropped (request_dropped)
    );

    // Cross replies to clk_eth_tx and send them
    logic       tx_valid;
    logic [8:0] tx_data;
    logic       tx_ready;
    logic       tx_release;
    logic [7:0] tx_byte;
    logic       tx_enable;
    logic       tx_error;

    ssa_eth_fifo #(.ADDRESS_BITS(11)) tx_fifo (
        .clk_write      (clk_core),
        .rst_write      (rst_tx_core_half),
        .write_open     (tx_open),
        .write          (tx_write),
        .write_data     (tx_write_data),
        .write_commit   (tx_commit),
        .write_rollback (tx_rollback),
        .write_free     (tx_free),
        .clk_read       (clk_eth_tx),
        .rst_read       (rst_tx),
        /* verilator lint_off PINCONNECTEMPTY */
        // the MAC sees whole frames only, so it needs no open flag
        .read_open      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_valid     (tx_valid),
        .read_data      (tx_data),
        .read_ready     (tx_ready),
        .read_rewind    (1'b0),
        .read_release   (tx_release),
        .read_drain     (1'b0)
    );

    ssa_eth_tx_mac tx_mac (
        .clk          (clk_eth_tx),
        .rst          (rst_tx),
        .fifo_valid   (tx_valid),
        .fifo_data    (tx_data),
        .fifo_ready   (tx_ready),
        .fifo_release (tx_release),
        .tx_data      (tx_byte),
        .tx_enable    (tx_enable),
        .tx_error     (tx_error)
    );

    assign txd_rise = tx_byte[3:0];
    assign txd_fall = tx_byte[7:4];
    assign tx_ctl_rise = tx_enable;
    assign tx_ctl_fall = tx_enable ^ tx_error;

    // Reset and set up the PHY
    logic link_up;
    logic phy_answered;
    logic phy_ready;
    logic phy_interrupt;

    ssa_eth_mdio #(
        .RESET_CYCLES (PHY_RESET_CYCLES),
        .WAIT_CYCLES  (PHY_WAIT_CYCLES)
    ) mdio (
        .clk            (clk_core),
        .rst            (rst_core),
        .phy_reset_n    (phy_reset_n),
        .mdc            (phy_mdc),
        .mdio_out       (mdio_out),
        .mdio_drive     (mdio_drive),
        .mdio_in        (mdio_in),
        .link_up        (link_up),
        .phy_answered   (phy_answered),
        .setup_done     (phy_ready),
        .phy_status     (phy_status),
        .phy_identifier (phy_identifier),
        .command_valid  (mdio_command_valid),
        .command        (mdio_command),
        .result         (mdio_result)
    );

    ssa_sync #(.RESET_VALUE(1'b1)) sync_interrupt (
        .clk(clk_core), .rst(rst_core), .in(phy_int_n), .out(phy_interrupt)
    );

    // Count frames of the receive side
    logic good_core;
    logic fcs_error_core;
    logic dropped_core;

    ssa_pulse_sync good_to_core (
        .clk_source(clk_eth_rx), .rst_source(rst_rx_board), .pulse_in(rx_good),
        .clk_dest(clk_core), .rst_dest(rst_core), .pulse_out(good_core)
    );

    ssa_pulse_sync fcs_error_to_core (
        .clk_source(clk_eth_rx), .rst_source(rst_rx_board), .pulse_in(rx_fcs_error),
        .clk_dest(clk_core), .rst_dest(rst_core), .pulse_out(fcs_error_core)
    );

    ssa_pulse_sync dropped_to_core (
        .clk_source(clk_eth_rx), .rst_source(rst_rx_board), .pulse_in(rx_dropped),
        .clk_dest(clk_core), .rst_dest(rst_core), .pulse_out(dropped_core)
    );

    logic [7:0] good_frames;
    logic [7:0] fcs_errors;
    logic [7:0] dropped_requests;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            good_frames      <= '0;
            fcs_errors       <= '0;
            dropped_requests <= '0;
            eth_status       <= '0;
        end else begin
            good_frames      <= good_frames + 8'(good_core);
            fcs_errors       <= fcs_errors + 8'(fcs_error_core);
            dropped_requests <= dropped_requests + 8'(dropped_core) + 8'(request_dropped);
            eth_status       <= {dropped_requests, fcs_errors, good_frames,
                                 session_open, tx_open, rx_open, phy_answered, phy_ready,
                                 clock_present, !phy_interrupt, link_up};
        end
    end

endmodule
