// Receive unit without its I/O cells

module ssa_rx (
    input  logic                   clk_core,
    input  logic                   rst_core,

    // from and to ssa_lvds_rx
    input  logic                   clk_sample,
    input  logic [4:0][3:0]        lane_bits,
    output logic [4:0]             delay_load_n,
    output logic [4:0]             delay_move,
    output logic [4:0]             delay_direction,
    input  logic [4:0]             delay_limit,
    output logic                   eclk_stop,
    output logic                   divider_reset,
    output logic                   rst_sample,

    // sample stream, clk_sample
    output logic                   sample_strobe,
    output logic [23:0]            sample_phase,
    output logic                   sample_error,
    output logic                   sample_locked,
    output logic [47:0]            sample_index,

    // fault handling, clk_core
    output logic                   clock_good,
    output logic                   rst_core_half,
    output logic                   fault,
    output logic [7:0]             fault_epoch,

    // register bus, clk_core
    input  ssa_pkg::bus_request_t  request,
    input  logic                   bridge_select,
    output ssa_pkg::bus_response_t bridge_response,
    input  logic                   core_select,
    output ssa_pkg::bus_response_t core_response
);

    logic        monitor_hold;
    logic        clock_lost;
    logic        clock_silent;
    logic        window_judged;
    logic [11:0] window_count;
    logic [2:0]  good_windows;
    logic        resync_request;
    logic [15:0] clock_faults;
    logic [15:0] lock_faults;
    logic [2:0]  sequence_state;

    logic        register_request;
    logic        register_write;
    logic [11:0] register_address;
    logic [31:0] register_write_data;
    logic        register_ready;
    logic        register_error;
    logic [31:0] register_read_data;

    ssa_clock_monitor monitor (
        .clk_core, .rst_core, .clk_sample,
        .hold(monitor_hold),
        .clock_lost, .clock_good, .clock_silent, .window_judged, .window_count, .good_windows
    );

    ssa_sample_sequencer sequencer (
        .clk_core, .rst_core, .clk_sample,
        .clock_lost, .clock_good, .window_judged, .sample_locked, .resync_request,
        .monitor_hold, .eclk_stop, .divider_reset, .rst_sample, .rst_core_half,
        .fault, .fault_epoch, .clock_faults, .lock_faults, .sequence_state
    );

    ssa_receiver receiver (
        .clk_sample, .rst_sample,
        .lane_bits, .delay_load_n, .delay_move, .delay_direction, .delay_limit,
        .sample_strobe, .sample_phase, .sample_error, .sample_locked, .sample_index,
        .register_request, .register_write, .register_address, .register_write_data,
        .register_ready, .register_error, .register_read_data
    );

    ssa_sample_bridge bridge (
        .clk_core, .rst_core, .rst_core_half,
        .request, .select(bridge_select), .response(bridge_response),
        .clk_sample, .rst_sample,
        .register_request, .register_write, .register_address, .register_write_data,
        .register_ready, .register_error, .register_read_data
    );

    ssa_rx_registers registers (
        .clk_core, .rst_core,
        .request, .select(core_select), .response(core_response),
        .clock_status({4'd0, window_count, 9'd0, good_windows, 1'b0, clock_silent, clock_good, clock_lost}),
        .sequencer_status({8'd0, fault_epoch, 8'd0, 2'd0, rst_core_half, eclk_stop, divider_reset, sequence_state}),
        .fault_counts({lock_faults, clock_faults}),
        .resync_request
    );

endmodule
