// Spur search engine top level

module ssa_top (
    // front end
    input  logic        lvds_clk,
    input  logic        lvds_frame,
    input  logic [3:0]  lvds_data,

    // SRAM
    inout  wire  [35:0] sram_dq,
    output logic [3:0]  sram_bw_n,
    output logic [19:0] sram_addr,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld,
    output logic        sram_oe_n,
    output logic        sram_clk,

    // Ethernet PHY
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_reset_n,
    input  logic        phy_int_n,

    // board
    input  logic        clk_osc25,
    input  logic        board_reset_n,
    output logic [3:0]  led
);

    import ssa_pkg::*;

    // clocks and board reset
    logic clk_core;
    logic clk_eth_tx;
    logic plls_locked;
    logic rst_core;
    logic rst_eth_tx;

    ssa_clocks u_clocks (
        .clk_osc25, .board_reset_n, .clk_core, .clk_eth_tx, .plls_locked, .rst_core, .rst_eth_tx
    );

    // LVDS receive cells
    logic            clk_sample;
    logic [4:0][3:0] lane_bits;
    logic [4:0]      delay_load_n;
    logic [4:0]      delay_move;
    logic [4:0]      delay_direction;
    logic [4:0]      delay_limit;
    logic            eclk_stop;
    logic            divider_reset;
    logic            rst_sample_local;
    logic            rst_sample;

    ssa_lvds_rx u_lvds_rx (
        .lvds_clk, .lvds_frame, .lvds_data,
        .eclk_stop, .divider_reset, .rst_sample,
        .delay_load_n, .delay_move, .delay_direction, .delay_limit,
        .clk_sample, .lane_bits
    );

    // receiver, clock monitor and sample reset sequencer
    logic        sample_strobe;
    logic [23:0] sample_phase;
    logic        sample_error;
    logic        sample_locked;
    logic [47:0] sample_index;
    logic        rst_core_half;
    logic        fault;
    logic [7:0]  fault_epoch;
    bus_request_t  bus_request;
    bus_response_t bus_response;
    bus_request_t  staged_request;
    bus_response_t staged_response;
    logic          bridge_select;
    bus_response_t bridge_response;
    logic          rx_core_select;
    bus_response_t rx_core_response;

    logic input_clock_good;
    logic plls_locked_core;

    // The transmit PLL's lock is asynchronous to clk_core.
    ssa_sync lock_sync (.clk(clk_core), .rst(rst_core), .in(plls_locked), .out(plls_locked_core));

    ssa_rx u_receiver (
        .clk_core, .rst_core,
        .clk_sample, .lane_bits, .delay_load_n, .delay_move, .delay_direction, .delay_limit,
        .eclk_stop, .divider_reset, .rst_sample(rst_sample_local),
        .sample_strobe, .sample_phase, .sample_error, .sample_locked, .sample_index,
        .clock_good(input_clock_good), .rst_core_half, .fault, .fault_epoch,
        .request(staged_request),
        .bridge_select, .bridge_response, .core_select(rx_core_select), .core_response(rx_core_response)
    );

    // Drive the sample reset through a global buffer, because it reaches
    // about 5,400 flip-flops across the front region.
    DCCA sample_reset_buffer (.CLKI(rst_sample_local), .CE(1'b1), .CLKO(rst_sample));

    // zoom channels with their mailboxes and frame rings
    logic [7:0]       mailbox_ready;
    logic [7:0]       mailbox_send;
    retune_t          mailbox_data [8];
    retune_t          channel_settings [8];
    logic [10:0]      frames_per_average [8];
    logic [7:0]       current_tuning [8];
    logic [7:0]       channel_settling;
    logic [7:0]       ring_ready;
    frame_tag_t       ring_tag [8];
    logic [7:0]       ring_read_enable;
    logic [11:0]      ring_read_address [8];
    logic signed [17:0] ring_read_i [8];
    logic signed [17:0] ring_read_q [8];
    logic [7:0]       ring_release;
    logic [7:0]       ring_overrun;

    for (genvar c = 0; c < 8; c++) begin : g_channel
        logic               retune_valid;
        retune_t            retune;
        logic               out_valid;
        logic signed [17:0] out_i;
        logic signed [17:0] out_q;
        logic               out_saturated;
        logic               out_error;
        logic [47:0]        out_index;
        logic [7:0]         out_tuning;
        logic               out_overlap;
        logic               settling;
        logic               overrun;
        logic               settling_core;

        ssa_retune_mailbox u_mailbox (
            .clk_core, .rst_core_half,
            .send(mailbox_send[c]), .send_data(mailbox_data[c]), .ready(mailbox_ready[c]),
            .clk_sample, .rst_sample, .retune_valid, .retune
        );

        ssa_channel #(.CHANNEL(c)) u_channel (
            .clk_sample, .rst_sample,
            .sample_strobe, .sample_phase($signed(sample_phase)), .sample_error,
            .sample_locked, .sample_index, .retune_valid, .retune,
            .out_valid, .out_i, .out_q, .out_saturated, .out_error, .out_index,
            .out_tuning, .out_overlap, .settling
        );

        ssa_frame_ring #(.CHANNEL(c)) u_ring (
            .clk_sample, .rst_sample,
            .in_valid(out_valid), .in_i(out_i), .in_q(out_q), .in_saturated(out_saturated),
            .in_error(out_error), .in_index(out_index), .in_tuning(out_tuning),
            .in_overlap(out_overlap), .overrun,
            .clk_core, .rst_core_half,
            .ring_ready(ring_ready[c]), .ring_tag(ring_tag[c]),
            .read_enable(ring_read_enable[c]), .read_address(ring_read_address[c]),
            .read_i(ring_read_i[c]), .read_q(ring_read_q[c]),
            .release_frame(ring_release[c])
        );

        ssa_pulse_sync u_overrun_sync (
            .clk_source(clk_sample), .rst_source(rst_sample), .pulse_in(overrun),
            .clk_dest(clk_core), .rst_dest(rst_core_half), .pulse_out(ring_overrun[c])
        );

        ssa_sync u_settling_sync (
            .clk(clk_core), .rst(rst_core_half), .in(settling), .out(settling_core)
        );
        assign channel_settling[c] = settling_core;
    end

    // FFT engine
    logic       bin_valid;
    logic       bin_ready;
    logic [11:0] bin_index;
    power_t     bin_power;
    logic       bin_first;
    logic       bin_last;
    core_tag_t  bin_tag;
    logic       fft_busy;

    ssa_fft_engine u_fft (
        .clk(clk_core), .rst(rst_core),
        .ring_ready, .ring_tag, .ring_read_enable, .ring_read_address,
        .ring_read_i, .ring_read_q, .ring_release,
        .current_tuning, .epoch(fault_epoch), .abort(fault),
        .bin_valid, .bin_ready, .bin_index, .bin_power, .bin_first, .bin_last, .bin_tag,
        .busy(fft_busy)
    );

    // averaging and SRAM
    logic          avg_select;
    bus_response_t avg_response;
    logic          tap_valid;
    logic [11:0]   tap_bin;
    power_t        tap_sum;
    logic          tap_first;
    logic          tap_last;
    core_tag_t     tap_tag;
    logic          average_done;
    logic          average_void;
    logic [2:0]    average_channel;
    logic          test_start;
    logic          test_running;
    logic          frame_discarded;
    logic          test_read;
    logic          test_write;
    logic [19:0]   test_address;
    logic [35:0]   test_write_data;
    logic [3:0]    test_bw_n;
    logic          test_read_valid;
    logic [35:0]   sram_read_data;

    ssa_avg u_avg (
        .clk(clk_core), .rst(rst_core),
        .bin_valid, .bin_ready, .bin_index, .bin_power, .bin_first, .bin_last, .bin_tag,
        .abort(fault), .void_all(fault),
        .frames_per_average, .channel_settings,
        .tap_valid, .tap_bin, .tap_sum, .tap_first, .tap_last, .tap_tag,
        .average_done, .average_void, .average_channel,
        .bus_select(avg_select), .bus_request(staged_request), .bus_response(avg_response),
        .engine_header_address({bus_request.address[6:4], bus_request.address[2:0]}),
        .test_start, .test_running, .frame_discarded,
        .test_read, .test_write, .test_address, .test_write_data, .test_bw_n, .test_read_valid, .sram_read_data,
        .sram_dq, .sram_bw_n, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk
    );

    // discrimination and scheduler
    logic          sched_select;
    bus_response_t sched_response;
    logic [7:0]    retune_request;
    retune_t       retune_settings [8];
    logic [10:0]   retune_averages [8];
    logic [7:0]    retune_accepted;
    logic [7:0]    restart;
    logic [7:0]    candidate_start;
    logic [7:0]    channel_active;
    logic          stop_request;
    logic [3:0]    repeats [8];
    logic [15:0]   threshold [8];
    logic [5:0]    window [8];
    logic [3:0]    guard [8];
    logic [11:0]   search_low [8];
    logic [11:0]   search_high [8];
    logic [31:0]   candidate_offset [8];
    logic [2:0]    candidate_decimation [8];
    logic [9:0]    candidate_index [8];
    logic [9:0]    spur_room;
    logic          record_valid;
    logic          record_ready;
    logic [2:0]    record_channel;
    logic [7:0]    record_tuning;
    logic [31:0]   record_offset;
    logic [2:0]    record_decimation;
    logic [11:0]   record_bin;
    power_t        record_peak;
    power_t        record_floor;
    logic [7:0]    record_average;
    logic [47:0]   record_first_index;
    logic [9:0]    record_candidate;
    logic          judged_valid;
    logic [2:0]    judged_channel;
    logic          judged_complete;
    logic          judged_found;
    logic [15:0]   abandoned;
    // averages judged and peaks tracked are not mapped to registers yet
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]    judged_averages [8];
    logic [7:0]    channel_overloaded;
    logic [7:0]    channel_waiting;
    logic [6:0]    tracked [8];
    /* verilator lint_on UNUSEDSIGNAL */
    logic          search_running;
    logic [7:0]    channel_busy;

    ssa_disc u_disc (
        .clk(clk_core), .rst(rst_core),
        .tap_valid, .tap_bin, .tap_sum, .tap_first, .tap_last, .tap_tag,
        .average_done, .average_void, .average_channel,
        .epoch(fault_epoch), .current_tuning,
        .candidate_start, .channel_active, .stop_request, .repeats, .threshold, .window, .guard,
        .search_low, .search_high, .candidate_offset, .candidate_decimation, .candidate_index,
        .spur_room, .record_valid, .record_ready, .record_channel, .record_tuning,
        .record_offset, .record_decimation, .record_bin, .record_peak, .record_floor,
        .record_average, .record_first_index, .record_candidate,
        .judged_valid, .judged_channel, .judged_complete, .judged_found,
        .averages(judged_averages), .overloaded(channel_overloaded), .waiting(channel_waiting),
        .tracked, .abandoned
    );

    ssa_sched u_sched (
        .clk(clk_core), .rst(rst_core),
        .bus_select(sched_select), .bus_request(staged_request), .bus_response(sched_response),
        .retune_request, .retune_settings, .retune_averages, .retune_accepted, .restart,
        .candidate_start, .channel_active, .repeats, .threshold, .window, .guard,
        .search_low, .search_high, .candidate_offset, .candidate_decimation, .candidate_index,
        .judged_valid, .judged_channel, .judged_complete, .judged_found,
        .overloaded(channel_overloaded), .abandoned,
        .spur_room, .record_valid, .record_ready, .record_channel, .record_tuning,
        .record_offset, .record_decimation, .record_bin, .record_peak, .record_floor,
        .record_average, .record_first_index, .record_candidate,
        .stop_request, .search_running, .channel_busy
    );

    // SRAM test, a slave of its own so it can be polled during the march
    logic          test_select;
    bus_response_t test_response;

    ssa_sram_test u_sram_test (
        .clk(clk_core), .rst(rst_core),
        .bus_select(test_select), .bus_request(staged_request), .bus_response(test_response),
        .search_running, .test_start, .test_running, .frame_discarded,
        .test_read, .test_write, .test_address, .test_write_data, .test_bw_n, .test_read_valid,
        .read_data(sram_read_data)
    );

    // registers and bus decoder
    logic [31:0] eth_status;
    logic [31:0] phy_status;
    logic [31:0] phy_identifier;
    logic        mdio_command_valid;
    logic [31:0] mdio_command;
    logic [31:0] mdio_result;
    logic [47:0] mac_address;
    logic [31:0] ip_address;
    logic        sample_running;
    logic        receiver_locked_core;

    ssa_sync u_locked_sync (
        .clk(clk_core), .rst(rst_core), .in(sample_locked), .out(receiver_locked_core)
    );
    assign sample_running = !rst_core_half;

    ssa_control u_control (
        .clk(clk_core), .rst(rst_core), .rst_core_half,
        .request(staged_request), .response(staged_response), .engine_channel(bus_request.address[7:5]),
        .avg_select, .avg_response, .sched_select, .sched_response,
        .bridge_select, .bridge_response, .rx_core_select, .rx_core_response,
        .test_select, .test_response, .test_running,
        .retune_request, .retune_settings, .retune_averages, .retune_accepted, .restart,
        .search_running, .channel_busy, .candidate_index, .channel_waiting, .channel_overloaded,
        .mailbox_ready, .mailbox_send, .mailbox_data,
        .channel_settings, .frames_per_average, .current_tuning, .channel_settling,
        .plls_locked(plls_locked_core), .receiver_locked(receiver_locked_core), .clock_good(input_clock_good),
        .sample_running, .epoch(fault_epoch), .fault,
        .ring_overrun, .fft_busy, .eth_status, .mac_address, .ip_address,
        .phy_status, .phy_identifier, .mdio_command_valid, .mdio_command, .mdio_result
    );

    // Register the bus both ways between the engine at the right edge and
    // the decoder. The stage is placed in the back region.
    ssa_bus_stage u_bus_stage (
        .clk(clk_core), .rst(rst_core),
        .master_request(bus_request), .master_response(bus_response),
        .slave_request(staged_request), .slave_response(staged_response)
    );

    // Ethernet and command processor

    ssa_eth u_eth (
        .clk_core, .rst_core, .clk_eth_tx, .rst_eth_tx,
        .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
        .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n,
        .bus_request, .bus_response, .mac_address, .ip_address, .eth_status,
        .phy_status, .phy_identifier, .mdio_command_valid, .mdio_command, .mdio_result
    );

    // status LEDs, a fault stretched to about one second
    logic [26:0] fault_stretch;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) fault_stretch <= '0;
        else if (fault) fault_stretch <= 27'd90_000_000;
        else if (fault_stretch != 0) fault_stretch <= fault_stretch - 27'd1;
    end

    assign led = {fault_stretch != 0, search_running, receiver_locked_core, plls_locked};

endmodule
