// Scheduler and discrimination unit together

module tb_sched_top (
    input  logic clk,
    input  logic rst,

    input  logic bus_select,
    input  ssa_pkg::bus_request_t bus_request,
    output ssa_pkg::bus_response_t bus_response,

    output logic [7:0]  retune_request,
    output ssa_pkg::retune_t retune_settings [8],
    output logic [10:0] retune_averages [8],
    input  logic [7:0]  retune_accepted,
    input  logic [7:0]  restart,

    input  logic tap_valid,
    input  logic [11:0] tap_bin,
    input  ssa_pkg::power_t tap_sum,
    input  logic tap_first,
    input  logic tap_last,
    input  ssa_pkg::core_tag_t tap_tag,
    input  logic average_done,
    input  logic average_void,
    input  logic [2:0] average_channel,
    input  logic [7:0] epoch,
    input  logic [7:0] current_tuning [8],

    output logic [7:0] candidate_start,
    output logic [7:0] channel_active,
    output logic [7:0] channel_busy,
    output logic [7:0] waiting,
    output logic [7:0] overloaded,
    output logic       search_running,
    output logic       judged_valid,
    output logic [2:0] judged_channel,
    output logic       judged_complete
);

    import ssa_pkg::*;

    logic [3:0]  repeats [8];
    logic [15:0] threshold [8];
    logic [5:0]  window [8];
    logic [3:0]  guard [8];
    logic [11:0] search_low [8];
    logic [11:0] search_high [8];
    logic [31:0] candidate_offset [8];
    logic [2:0]  candidate_decimation [8];
    logic [9:0]  candidate_index [8];
    logic        judged_found;
    logic        stop_request;
    logic [7:0]  averages [8];
    logic [6:0]  tracked [8];
    logic [9:0]  spur_room;
    logic        record_valid;
    logic        record_ready;
    logic [2:0]  record_channel;
    logic [7:0]  record_tuning;
    logic [31:0] record_offset;
    logic [2:0]  record_decimation;
    logic [11:0] record_bin;
    power_t      record_peak;
    power_t      record_floor;
    logic [7:0]  record_average;
    logic [47:0] record_first_index;
    logic [9:0]  record_candidate;
    logic [15:0] abandoned;

    ssa_sched sched (.*);
    ssa_disc disc (.*);

endmodule
