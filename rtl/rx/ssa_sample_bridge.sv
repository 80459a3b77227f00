// Register bridge into the sample domain

module ssa_sample_bridge #(
    parameter int TIMEOUT_CYCLES = 256
) (
    input  logic                   clk_core,
    input  logic                   rst_core,
    /* verilator lint_off SYNCASYNCNET */
    // a clk_core register, so the state machine may also read it as data
    input  logic                   rst_core_half,
    /* verilator lint_on SYNCASYNCNET */

    input  ssa_pkg::bus_request_t  request,
    input  logic                   select,
    output ssa_pkg::bus_response_t response,

    // sample side
    input  logic                   clk_sample,
    input  logic                   rst_sample,
    output logic                   register_request,
    output logic                   register_write,
    output logic [11:0]            register_address,
    output logic [31:0]            register_write_data,
    input  logic                   register_ready,
    input  logic                   register_error,
    input  logic [31:0]            register_read_data
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK,
        RESPOND,
        RELEASE
    } bridge_t;

    bridge_t     state;
    logic [7:0]  timer;
    logic        handshake_request;
    logic        handshake_ack_core;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_data;
    logic        answer_error;
    logic [31:0] answer_data;
    logic        access;

    assign access = select && (request.read || request.write);

    // Raise and drop the request on the core side. The request and acknowledge
    // flops belong to the core half and are reset with it. The state machine
    // is not, so that an access cut by that reset still ends with an error
    // instead of hanging.
    always_ff @(posedge clk_core or posedge rst_core_half) begin
        if (rst_core_half) handshake_request <= 1'b0;
        else if (state == IDLE && access && !handshake_ack_core)
            handshake_request <= 1'b1;
        else if (state == WAIT_ACK && (handshake_ack_core || timer == 8'(TIMEOUT_CYCLES - 1)))
            handshake_request <= 1'b0;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            state <= IDLE;
            timer <= '0;
            held_write <= 1'b0;
            held_address <= '0;
            held_data <= '0;
            response <= '0;
        end else begin
            response.ready <= 1'b0;

            case (state)
                IDLE: begin
                    timer <= '0;
                    if (access) begin
                        response.error <= 1'b0;
                        response.read_data <= '0;
                        if (rst_core_half || handshake_ack_core) begin
                            // refuse while the crossing is closed or not yet drained
                            state <= RESPOND;
                            response.ready <= 1'b1;
                            response.error <= 1'b1;
                        end else begin
                            state <= WAIT_ACK;
                            held_write <= request.write;
                            held_address <= request.address[11:0];
                            held_data <= request.write_data;
                        end
                    end
                end

                WAIT_ACK: begin
                    timer <= timer + 8'd1;
                    if (rst_core_half) begin
                        state <= RESPOND;
                        response.ready <= 1'b1;
                        response.error <= 1'b1;
                    end else if (handshake_ack_core) begin
                        state <= RESPOND;
                        response.ready <= 1'b1;
                        response.error <= answer_error;
                        response.read_data <= {4'd0, answer_data};
                    end else if (timer == 8'(TIMEOUT_CYCLES - 1)) begin
                        state <= RESPOND;
                        response.ready <= 1'b1;
                        response.error <= 1'b1;
                    end
                end

                // let the requester take the response before the next access
                RESPOND: begin
                    state <= RELEASE;
                    timer <= '0;
                end

                // Wait for the acknowledge to fall. A new access waiting here
                // ends with an error after the timeout.
                RELEASE: begin
                    if (!handshake_ack_core || rst_core_half) begin
                        state <= IDLE;
                    end else if (access) begin
                        timer <= timer + 8'd1;
                        if (timer == 8'(TIMEOUT_CYCLES - 1)) begin
                            state <= RESPOND;
                            response.ready <= 1'b1;
                            response.error <= 1'b1;
                            response.read_data <= '0;
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Answer on the sample side. The held request fields and the answer are
    // stable for two destination cycles before the handshake edge that
    // qualifies them.
    logic handshake_request_sample;
    logic handshake_ack;
    logic waiting;

    ssa_sync request_sync (
        .clk(clk_sample), .rst(rst_sample), .in(handshake_request), .out(handshake_request_sample)
    );

    ssa_sync ack_sync (
        .clk(clk_core), .rst(rst_core_half), .in(handshake_ack), .out(handshake_ack_core)
    );

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            handshake_ack <= 1'b0;
            waiting <= 1'b0;
            register_request <= 1'b0;
            answer_error <= 1'b0;
            answer_data <= '0;
        end else begin
            register_request <= 1'b0;
            if (!handshake_request_sample) begin
                handshake_ack <= 1'b0;
            end else if (!handshake_ack && !waiting && !register_request) begin
                register_request <= 1'b1;
                waiting <= 1'b1;
            end else if (waiting && register_ready) begin
                waiting <= 1'b0;
                handshake_ack <= 1'b1;
                answer_error <= register_error;
                answer_data <= register_read_data;
            end
        end
    end

    assign register_write = held_write;
    assign register_address = held_address;
    assign register_write_data = held_data;

endmodule
