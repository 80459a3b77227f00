// Core control registers and bus decoder

module ssa_control #(
    parameter logic [31:0] VERSION = 32'h0006_0000
) (
    input  logic                       clk,
    input  logic                       rst,
    /* verilator lint_off SYNCASYNCNET */
    // a clk_core register, read here as data
    input  logic                       rst_core_half,
    /* verilator lint_on SYNCASYNCNET */

    // bus master side
    input  ssa_pkg::bus_request_t      request,
    output ssa_pkg::bus_response_t     response,
    input  logic [2:0]                 engine_channel,

    // slaves
    output logic                       avg_select,
    input  ssa_pkg::bus_response_t     avg_response,
    output logic                       sched_select,
    input  ssa_pkg::bus_response_t     sched_response,
    output logic                       bridge_select,
    input  ssa_pkg::bus_response_t     bridge_response,
    output logic                       rx_core_select,
    input  ssa_pkg::bus_response_t     rx_core_response,
    output logic                       test_select,
    input  ssa_pkg::bus_response_t     test_response,
    input  logic                       test_running,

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
    output logic [31:0]                ip_address,

    // PHY management
    input  logic [31:0]                phy_status,
    input  logic [31:0]                phy_identifier,
    output logic                       mdio_command_valid,
    output logic [31:0]                mdio_command,
    input  logic [31:0]                mdio_result
);

    // decode one access at a time
    typedef enum logic [2:0] {IDLE, LOCAL, ANSWER, SLAVE, DONE} bus_state_t;
    localparam int AVG = 0;
    localparam int SCHED = 1;
    localparam int BRIDGE = 2;
    localparam int RX_CORE = 3;
    localparam int TEST = 4;
    localparam int SLAVES = 5;

    bus_state_t    state;
    logic          access;
    logic          is_local;
    logic          search_refused;
    logic [SLAVES-1:0] decoded;
    logic [SLAVES-1:0] target;
    logic [SLAVES-1:0] remembered;
    logic [SLAVES-1:0] slave_ready;
    logic [SLAVES-1:0] mark_clear;
    ssa_pkg::bus_response_t slave_response [SLAVES];

    assign access = request.read || request.write;
    assign is_local = request.address[23:9] == 15'h0000;
    assign decoded[AVG] = request.address[23:8] == 16'h0002 || request.address[23:16] == 8'h10;
    assign decoded[SCHED] = request.address[23:8] == 16'h0008 || request.address[23:12] == 12'h001
                         || request.address[23:12] == 12'h002;
    assign decoded[BRIDGE] = request.address[23:11] == 13'h0008;
    assign decoded[RX_CORE] = request.address[23:11] == 13'h0009;
    assign decoded[TEST] = request.address[23:8] == 16'h0003;

    // A search start (SEARCH_CONTROL = 1) is refused here while the SRAM
    // test owns the SRAM, so the scheduler never sees it.
    assign search_refused = test_running && request.write && request.address == 24'h000800
                            && request.write_data[0];

    assign slave_response[AVG] = avg_response;
    assign slave_response[SCHED] = sched_response;
    assign slave_response[BRIDGE] = bridge_response;
    assign slave_response[RX_CORE] = rx_core_response;
    assign slave_response[TEST] = test_response;
    for (genvar i = 0; i < SLAVES; i++) begin : g_ready
        assign slave_ready[i] = slave_response[i].ready;
    end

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
    logic        answer_error;
    logic [31:0] global_data;
    logic [31:0] mdio_command_held;

    // channel registers as read
    logic [31:0] channel_word [8][8];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            channel_word[0][c] = '0;
            channel_word[1][c] = staged_offset[c];
            channel_word[2][c] = 32'(staged_mode[c]);
            channel_word[3][c] = 32'(staged_averages[c]);
            channel_word[4][c] = {20'd0, channel_busy[c], channel_overloaded[c], channel_waiting[c],
                                  channel_settling[c], current_tuning[c]};
            channel_word[5][c] = channel_settings[c].offset;
            channel_word[6][c] = {23'd0, channel_settings[c].overlap, channel_settings[c].gain, 1'b0,
                                  channel_settings[c].decimation};
            channel_word[7][c] = manual[c] ? 32'h3FF : 32'(candidate_index[c]);
        end
    end

    // Read the channel registers through registered parts of 16 bits or
    // fewer. Each part loads its own copy of the channel bits and of its
    // register select while the decoder is idle, and the keep stops
    // synthesis from merging the copies back into one register with
    // hundreds of loads.
    localparam int PARTS = 9;
    localparam int PART_REGISTER [PARTS] = '{1, 1, 2, 3, 4, 5, 5, 6, 7};
    localparam int PART_LOW [PARTS] = '{0, 16, 0, 0, 0, 0, 16, 0, 0};

    logic [31:0] part_data [PARTS];
    logic [31:0] channel_data;

    for (genvar p = 0; p < PARTS; p++) begin : g_part
        logic [2:0]  channel;
        logic        selected;
        logic [15:0] value;

        (* keep *)
        always_ff @(posedge clk) begin
            if (state == IDLE) begin
                channel <= engine_channel;
                selected <= request.address[8] && request.address[4:0] == 5'(PART_REGISTER[p]);
            end
        end

        always_ff @(posedge clk) begin
            value <= selected ? channel_word[PART_REGISTER[p]][channel][PART_LOW[p] +: 16] : '0;
        end

        assign part_data[p] = 32'(value) << PART_LOW[p];
    end

    // combine the parts
    always_comb begin
        channel_data = '0;
        for (int p = 0; p < PARTS; p++) channel_data = channel_data | part_data[p];
    end

    // Decode the register of a local access while the decoder is idle, so
    // that the error and the write enables in LOCAL come from registers.
    logic [2:0] write_channel;
    logic       hit_retune;
    logic       hit_offset;
    logic       hit_mode;
    logic       hit_averages;
    logic       hit_mac_high;
    logic       hit_mac_low;
    logic       hit_ip;
    logic       hit_mdio;
    logic       hit_unmapped;

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            write_channel <= request.address[7:5];
            hit_retune    <= request.address[8] && request.address[4:0] == 5'd0;
            hit_offset    <= request.address[8] && request.address[4:0] == 5'd1;
            hit_mode      <= request.address[8] && request.address[4:0] == 5'd2;
            hit_averages  <= request.address[8] && request.address[4:0] == 5'd3;
            hit_mac_high  <= !request.address[8] && request.address[7:0] == 8'h08;
            hit_mac_low   <= !request.address[8] && request.address[7:0] == 8'h09;
            hit_ip        <= !request.address[8] && request.address[7:0] == 8'h0A;
            hit_mdio      <= !request.address[8] && request.address[7:0] == 8'h0D;
            if (request.address[8]) begin
                hit_unmapped <= request.address[4:0] > 5'd7;
            end else begin
                case (request.address[7:0])
                    8'h00, 8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E:
                        hit_unmapped <= 1'b0;
                    default: hit_unmapped <= 1'b1;
                endcase
            end
        end
    end

    // A RETUNE while the search runs is refused, because the scheduler owns
    // the channels then, and so is an MDIO command while one runs.
    assign local_error = hit_unmapped || (hit_retune && request.write && request.write_data[0] && search_running)
                         || (hit_mdio && request.write && mdio_result[16]);

    always_comb begin
        local_data = '0;
        if (request.address[8]) begin
            // channel registers, read through the parts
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
                8'h0B: local_data = phy_status;
                8'h0C: local_data = phy_identifier;
                8'h0D: local_data = mdio_command_held;
                8'h0E: local_data = mdio_result;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            target <= '0;
            response <= '0;
            answer_error <= 1'b0;
            global_data <= '0;
            mac_address <= 48'h02_00_5E_53_53_41;
            ip_address <= 32'hC0A8_0A02;
            mdio_command_held <= '0;
            mdio_command_valid <= 1'b0;
            for (int c = 0; c < 8; c++) begin
                staged_offset[c] <= '0;
                staged_mode[c] <= 9'h100;
                staged_averages[c] <= 11'd16;
            end
        end else begin
            response.ready <= 1'b0;
            mdio_command_valid <= 1'b0;

            case (state)
                // refuse a remembered slave at once, without selecting it
                IDLE: begin
                    target <= decoded;
                    if (access && (decoded & remembered) != '0) begin
                        response.ready <= 1'b1;
                        response.error <= 1'b1;
                        response.read_data <= '0;
                        state <= DONE;
                    end else if (search_refused) begin
                        response.ready <= 1'b1;
                        response.error <= 1'b1;
                        response.read_data <= '0;
                        state <= DONE;
                    end else if (access) begin
                        state <= is_local ? LOCAL : SLAVE;
                    end
                end

                // take a write here and answer in the next cycle
                LOCAL: begin
                    answer_error <= local_error;
                    global_data <= local_data;
                    if (request.write) begin
                        if (hit_offset) staged_offset[write_channel] <= request.write_data;
                        if (hit_mode) staged_mode[write_channel] <= {request.write_data[8], request.write_data[7:4], 1'b0, request.write_data[2:0]};
                        if (hit_averages) staged_averages[write_channel] <= request.write_data[10:0];
                        if (hit_mac_high) mac_address[47:32] <= request.write_data[15:0];
                        if (hit_mac_low) mac_address[31:0] <= request.write_data;
                        if (hit_ip) ip_address <= request.write_data;
                        if (hit_mdio && !mdio_result[16]) begin
                            mdio_command_held <= {3'd0, request.write_data[28], 2'd0, request.write_data[25:0]};
                            mdio_command_valid <= 1'b1;
                        end
                    end
                    state <= ANSWER;
                end

                ANSWER: begin
                    response.ready <= 1'b1;
                    response.error <= answer_error;
                    response.read_data <= {4'd0, global_data | channel_data};
                    state <= DONE;
                end

                // A request that falls here was given up by the engine. Leave
                // without a response, because a ready now would reach the
                // engine after it has moved on.
                SLAVE: begin
                    if (!access) begin
                        state <= IDLE;
                    end else if (target == '0) begin
                        response.ready <= 1'b1;
                        response.error <= 1'b1;
                        response.read_data <= '0;
                        state <= DONE;
                    end else begin
                        for (int i = 0; i < SLAVES; i++) begin
                            if (target[i] && slave_ready[i]) begin
                                response <= slave_response[i];
                                state <= DONE;
                            end
                        end
                    end
                end

                // wait for the engine to drop the request it has answered
                DONE: if (!access) state <= IDLE;

                default: state <= IDLE;
            endcase
        end
    end

    // remembered slaves
    assign mark_clear[AVG] = 1'b0;
    assign mark_clear[SCHED] = 1'b0;
    assign mark_clear[BRIDGE] = rst_core_half;
    assign mark_clear[RX_CORE] = 1'b0;
    assign mark_clear[TEST] = 1'b0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            remembered <= '0;
        end else begin
            for (int i = 0; i < SLAVES; i++) begin
                if (mark_clear[i] || remembered[i] && slave_ready[i])
                    remembered[i] <= 1'b0;
                else if (state == SLAVE && !access && target[i] && !slave_ready[i])
                    remembered[i] <= 1'b1;
            end
        end
    end

    assign avg_select = state == SLAVE && target[AVG];
    assign sched_select = state == SLAVE && target[SCHED];
    assign bridge_select = state == SLAVE && target[BRIDGE];
    assign rx_core_select = state == SLAVE && target[RX_CORE];
    assign test_select = state == SLAVE && target[TEST];
    assign mdio_command = mdio_command_held;

`ifndef SYNTHESIS
    // Check one select per request, a select only for a slave that owes no
    // ready, and no ready from a slave that has not been asked. The bridge
    // may still end its access in the cycle after a sample reset cleared
    // its mark.
    logic bridge_released;

    always @(posedge clk) begin
        bridge_released <= remembered[BRIDGE] && rst_core_half;
        if (!rst) begin
            if ($countones({avg_select, sched_select, bridge_select, rx_core_select, test_select}) > 1)
                $error("ssa_control: more than one slave selected");
            if (state == SLAVE && (target & remembered) != '0)
                $error("ssa_control: remembered slave selected");
            for (int i = 0; i < SLAVES; i++) begin
                if (slave_ready[i] && !remembered[i] && !(state == SLAVE && target[i])
                        && !(i == BRIDGE && bridge_released))
                    $error("ssa_control: ready from slave %0d, which has no access", i);
            end
        end
    end
`endif

    // manual retune and restart after a fault
    logic retune_write;
    assign retune_write = state == LOCAL && request.write && hit_retune && request.write_data[0] && !search_running;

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
                end else if (retune_write && write_channel == 3'(c)) begin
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
