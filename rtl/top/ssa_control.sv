// Core control registers and bus decoder

module ssa_control #(
    parameter logic [31:0] VERSION = 32'h0002_0000
) (
    input  logic                       clk,
    input  logic                       rst,

    // bus master side
    input  ssa_pkg::bus_request_t      request,
    output ssa_pkg::bus_response_t     response,

    // slaves
    output logic                       avg_select,
    input  ssa_pkg::bus_response_t     avg_response,
    output logic                       rx_select,
    input  ssa_pkg::bus_response_t     rx_response,
    output logic                       sched_select,
    input  ssa_pkg::bus_response_t     sched_response,

    // scheduler retunes and channel status
    input  logic [7:0]                 retune_request,
    input  ssa_pkg::retune_t           retune_settings [8],
    input  logic [10:0]                retune_averages [8],
    output logic [7:0]                 retune_accepted,
    output logic [7:0]                 restart,
    input  logic                       search_running,
    input  logic [7:0]                 channel_busy,
    input  logic [9:0]                 candidate_index [8],
    input  logic [7:0]                 channel_waiting,
    input  logic [7:0]                 channel_overloaded,

    // channel retunes
    input  logic [7:0]                 mailbox_ready,
    output logic [7:0]                 mailbox_send,
    output ssa_pkg::retune_t           mailbox_data [8],
    output ssa_pkg::retune_t           channel_settings [8],
    output logic [10:0]                frames_per_average [8],
    output logic [7:0]                 current_tuning [8],
    input  logic [7:0]                 channel_settling,

    // status
    input  logic                       plls_locked,
    input  logic                       receiver_locked,
    input  logic                       clock_good,
    input  logic                       sample_running,
    input  logic [7:0]                 epoch,
    input  logic                       fault,
    input  logic [7:0]                 ring_overrun,
    input  logic                       fft_busy,
    input  logic [31:0]                eth_status,
    output logic [47:0]                mac_address,
    output logic [31:0]                ip_address
);

    // decode one access at a time
    typedef enum logic [1:0] {IDLE, LOCAL, SLAVE, DONE} bus_state_t;
    bus_state_t state;
    logic       is_avg;
    logic       is_rx;
    logic       is_sched;
    logic       is_local;
    logic       access;

    assign access = request.read || request.write;
    assign is_avg = request.address[23:8] == 16'h0002 || request.address[23:16] == 8'h10;
    assign is_rx = request.address[23:12] == 12'h004;
    assign is_local = request.address[23:9] == 15'h0000;
    assign is_sched = request.address[23:8] == 16'h0008 || request.address[23:12] == 12'h001
                   || request.address[23:12] == 12'h002;

    // registers
    logic [31:0] staged_offset [8];
    logic [8:0]  staged_mode [8];
    logic [10:0] staged_averages [8];
    logic [7:0]  tuning_count [8];
    logic        tuned [8];
    logic [7:0]  pending;
    logic [7:0]  manual;
    logic [7:0]  restarting;
    logic [31:0] overruns;

    logic [31:0] local_data;
    logic        local_error;

    always_comb begin
        local_data = '0;
        local_error = 1'b0;
        if (request.address[8]) begin
            // channel registers
            case (request.address[4:0])
                5'd1: local_data = staged_offset[request.address[7:5]];
                5'd2: local_data = 32'(staged_mode[request.address[7:5]]);
                5'd3: local_data = 32'(staged_averages[request.address[7:5]]);
                5'd4: local_data = {20'd0, channel_busy[request.address[7:5]],
                                    channel_overloaded[request.address[7:5]],
                                    channel_waiting[request.address[7:5]],
                                    channel_settling[request.address[7:5]],
                                    current_tuning[request.address[7:5]]};
                5'd5: local_data = channel_settings[request.address[7:5]].offset;
                5'd6: local_data = {23'd0, channel_settings[request.address[7:5]].overlap,
                                    channel_settings[request.address[7:5]].gain, 1'b0,
                                    channel_settings[request.address[7:5]].decimation};
                5'd7: local_data = manual[request.address[7:5]] ? 32'h3FF
                                 : 32'(candidate_index[request.address[7:5]]);
                // A RETUNE while the search runs is refused, because the
                // scheduler owns the channels then.
                5'd0: begin
                    local_data = '0;
                    local_error = request.write && request.write_data[0] && search_running;
                end
                default: local_error = 1'b1;
            endcase
        end else begin
            case (request.address[7:0])
                8'h00: local_data = 32'h5353_4131;
                8'h01: local_data = VERSION;
                8'h02: local_data = {26'd0, fft_busy, search_running, sample_running, clock_good, receiver_locked, plls_locked};
                8'h03: local_data = {24'd0, epoch};
                8'h05: local_data = overruns;
                8'h06: local_data = eth_status;
                8'h08: local_data = {16'd0, mac_address[47:32]};
                8'h09: local_data = mac_address[31:0];
                8'h0A: local_data = ip_address;
                default: local_error = 1'b1;
            endcase
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            response <= '0;
            mac_address <= 48'h02_00_5E_53_53_41;
            ip_address <= 32'hC0A8_0A02;
            for (int c = 0; c < 8; c++) begin
                staged_offset[c] <= '0;
                staged_mode[c] <= 9'h100;
                staged_averages[c] <= 11'd16;
            end
        end else begin
            response.ready <= 1'b0;
            case (state)
                IDLE: if (access) state <= is_local ? LOCAL : SLAVE;
                LOCAL: begin
                    response.ready <= 1'b1;
                    response.error <= local_error;
                    response.read_data <= {4'd0, local_data};
                    if (request.write && !local_error) begin
                        if (request.address[8]) begin
                            case (request.address[4:0])
                                5'd1: staged_offset[request.address[7:5]] <= request.write_data;
                                5'd2: staged_mode[request.address[7:5]] <= {request.write_data[8], request.write_data[7:4], 1'b0, request.write_data[2:0]};
                                5'd3: staged_averages[request.address[7:5]] <= request.write_data[10:0];
                                default: ;
                            endcase
                        end else begin
                            case (request.address[7:0])
                                8'h08: mac_address[47:32] <= request.write_data[15:0];
                                8'h09: mac_address[31:0] <= request.write_data;
                                8'h0A: ip_address <= request.write_data;
                                default: ;
                            endcase
                        end
                    end
                    state <= DONE;
                end
                SLAVE: begin
                    if (!(is_avg || is_rx || is_sched)) begin
                        response.ready <= 1'b1;
                        response.error <= 1'b1;
                        response.read_data <= '0;
                        state <= DONE;
                    end else if (is_avg && avg_response.ready) begin
                        response <= avg_response;
                        state <= DONE;
                    end else if (is_rx && rx_response.ready) begin
                        response <= rx_response;
                        state <= DONE;
                    end else if (is_sched && sched_response.ready) begin
                        response <= sched_response;
                        state <= DONE;
                    end
                end
                DONE: state <= IDLE;
            endcase

            // A master that gives up drops read and write. Leave without a
            // response, because a ready now would end its next access.
            if (state == SLAVE && !access) begin
                response.ready <= 1'b0;
                state <= IDLE;
            end
        end
    end

    assign avg_select = state == SLAVE && is_avg;
    assign rx_select = state == SLAVE && is_rx;
    assign sched_select = state == SLAVE && is_sched;

    // manual retune and restart after a fault
    logic retune_write;
    assign retune_write = state == LOCAL && request.write && request.address[8]
                        && request.address[4:0] == 5'd0 && request.write_data[0] && !search_running;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending <= '0;
            mailbox_send <= '0;
            retune_accepted <= '0;
            restart <= '0;
            restarting <= '0;
            manual <= '1;
            for (int c = 0; c < 8; c++) begin
                tuning_count[c] <= '0;
                tuned[c] <= 1'b0;
                channel_settings[c] <= '0;
                frames_per_average[c] <= 11'd1;
                current_tuning[c] <= '0;
                mailbox_data[c] <= '0;
            end
        end else begin
            mailbox_send <= '0;
            retune_accepted <= '0;
            // announce a restart once its new tuning number is in place
            restart <= restarting;
            restarting <= '0;
            for (int c = 0; c < 8; c++) begin
                // The scheduler still requests in the cycle of the accept.
                if (retune_request[c] && !retune_accepted[c] && !fault) begin
                    channel_settings[c] <= '{
                        tuning: tuning_count[c] + 8'd1,
                        offset: retune_settings[c].offset,
                        decimation: retune_settings[c].decimation,
                        gain: retune_settings[c].gain,
                        overlap: retune_settings[c].overlap
                    };
                    frames_per_average[c] <= retune_averages[c] == 0 ? 11'd1 : retune_averages[c];
                    tuning_count[c] <= tuning_count[c] + 8'd1;
                    current_tuning[c] <= tuning_count[c] + 8'd1;
                    tuned[c] <= 1'b1;
                    pending[c] <= 1'b1;
                    manual[c] <= 1'b0;
                    retune_accepted[c] <= 1'b1;
                end else if (retune_write && request.address[7:5] == 3'(c)) begin
                    channel_settings[c] <= '{
                        tuning: tuning_count[c] + 8'd1,
                        offset: staged_offset[c],
                        decimation: staged_mode[c][2:0],
                        gain: staged_mode[c][7:4],
                        overlap: staged_mode[c][8]
                    };
                    frames_per_average[c] <= staged_averages[c] == 0 ? 11'd1 : staged_averages[c];
                    tuning_count[c] <= tuning_count[c] + 8'd1;
                    current_tuning[c] <= tuning_count[c] + 8'd1;
                    tuned[c] <= 1'b1;
                    pending[c] <= 1'b1;
                    manual[c] <= 1'b1;
                end else if (fault && tuned[c]) begin
                    // restart the candidate with a new tuning number
                    channel_settings[c].tuning <= tuning_count[c] + 8'd1;
                    tuning_count[c] <= tuning_count[c] + 8'd1;
                    current_tuning[c] <= tuning_count[c] + 8'd1;
                    pending[c] <= 1'b1;
                    restarting[c] <= 1'b1;
                end else if (pending[c] && mailbox_ready[c] && !mailbox_send[c]) begin
                    mailbox_send[c] <= 1'b1;
                    mailbox_data[c] <= channel_settings[c];
                    pending[c] <= 1'b0;
                end
            end
        end
    end

    // fault counters
    logic [3:0] overrun_pulse_count;
    always_comb begin
        overrun_pulse_count = '0;
        for (int c = 0; c < 8; c++) overrun_pulse_count = overrun_pulse_count + 4'(ring_overrun[c]);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            overruns <= '0;
        end else begin
            overruns <= overruns + 32'(overrun_pulse_count);
        end
    end

endmodule
