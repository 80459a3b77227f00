// SRAM test sequencer and registers

module ssa_sram_test #(
    parameter int SETTLE = 8
) (
    input  logic clk,
    input  logic rst,

    // register bus
    input  logic bus_select,
    input  ssa_pkg::bus_request_t bus_request,
    output ssa_pkg::bus_response_t bus_response,

    // search state, a start is refused while it runs
    input  logic search_running,

    // averaging unit
    output logic test_start,
    output logic test_running,
    input  logic frame_discarded,

    // SRAM controller's test port
    output logic        test_read,
    output logic        test_write,
    output logic [19:0] test_address,
    output logic [35:0] test_write_data,
    output logic [3:0]  test_bw_n,
    input  logic        test_read_valid,
    input  logic [35:0] read_data
);

    typedef enum logic [1:0] {IDLE, RUNNING, PASSED, FAILED} test_state_t;
    typedef enum logic [3:0] {
        S_OFF, S_SETTLE, S_WALK_WRITE, S_WALK_READ, S_LANE_CLEAR, S_LANE_SET, S_LANE_READ,
        S_ADDRESS_WRITE, S_ADDRESS_READ, S_MARCH, S_FINISH
    } sequence_t;

    localparam int PERIOD = 67;

    // location word of the address step: k, its complement, three times
    function automatic logic [35:0] location_word(input logic [4:0] location);
        logic [5:0] value;
        value = {1'b0, location};
        location_word = {3{~value, value}};
    endfunction

    // march pattern of an address
    function automatic logic [35:0] march_word(input logic [19:0] address, input logic inverse);
        march_word = {address[15:0], address} ^ {36{inverse}};
    endfunction

    test_state_t state;
    sequence_t   phase;
    logic        quick;
    logic [2:0]  step;

    // registers of the results
    logic        have_failure;
    logic [2:0]  fail_step;
    logic [19:0] fail_address;
    logic [35:0] fail_expected;
    logic [35:0] fail_read;
    logic [35:0] data_mask;
    logic [20:0] address_mask;
    logic [31:0] fail_count;
    logic [19:0] progress;
    logic [31:0] discarded;

    // bus slave, decoded from its own copy of the request
    logic        decoding;
    logic [7:0]  host_address;
    logic        host_read;
    logic        host_write;
    logic        host_full;
    logic        host_quick;
    logic        start;
    logic        start_quick;
    logic [31:0] register_value;
    logic        register_mapped;

    always_ff @(posedge clk) begin
        if (!decoding) begin
            host_address <= bus_request.address[7:0];
            host_read    <= bus_request.read;
            host_write   <= bus_request.write;
            host_full    <= bus_request.write_data == 32'd1;
            host_quick   <= bus_request.write_data == 32'd3;
        end
    end

    assign start       = decoding && host_write && !host_read && host_address == 8'h00
                         && (host_full || host_quick) && !search_running && state != RUNNING;
    assign start_quick = host_quick;

    always_comb begin
        register_mapped = host_address[7:4] == 4'h0 && host_address[3:0] <= 4'hB;
        case (host_address[3:0])
            4'h0:    register_value = {25'd0, step, 1'b0, quick, state};
            4'h1:    register_value = have_failure ? {5'd0, fail_step, 4'd0, fail_address} : '0;
            4'h2:    register_value = have_failure ? fail_expected[31:0] : '0;
            4'h3:    register_value = have_failure ? {28'd0, fail_expected[35:32]} : '0;
            4'h4:    register_value = have_failure ? fail_read[31:0] : '0;
            4'h5:    register_value = have_failure ? {28'd0, fail_read[35:32]} : '0;
            4'h6:    register_value = data_mask[31:0];
            4'h7:    register_value = {28'd0, data_mask[35:32]};
            4'h8:    register_value = {11'd0, address_mask};
            4'h9:    register_value = fail_count;
            4'hA:    register_value = {12'd0, progress};
            default: register_value = discarded;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            decoding     <= 1'b0;
            bus_response <= '0;
        end else begin
            bus_response.ready <= 1'b0;
            bus_response.error <= 1'b0;
            if (!decoding) begin
                decoding <= bus_select && (bus_request.read || bus_request.write) && !bus_response.ready;
            end else begin
                decoding               <= 1'b0;
                bus_response.ready     <= 1'b1;
                bus_response.read_data <= '0;
                if (host_read == host_write || !register_mapped) begin
                    bus_response.error <= 1'b1;
                end else if (host_write) begin
                    bus_response.error <= !start;
                end else begin
                    bus_response.read_data <= {4'd0, register_value};
                end
            end
        end
    end

    // sequencer registers
    logic [2:0]  gap;
    logic        waiting;
    logic        issue;
    logic [35:0] walk;
    logic        inverse;
    logic [3:0]  lane;
    logic [4:0]  location;
    logic [19:0] location_address;
    logic [35:0] expected;
    logic [19:0] read_address;
    logic [4:0]  read_location;
    logic [6:0]  slot;
    logic [4:0]  word;
    logic [16:0] period;
    logic [14:0] read_block;
    logic        read_slot;
    logic        write_slot;
    logic [2:0]  finish_count;

    // Steps 1 and 2 leave two idle cycles after every write and wait for
    // each read's data, so every access keeps both turnarounds and the
    // expected word stays in one register.
    assign issue      = gap == '0 && (!waiting || test_read_valid);
    assign read_slot  = slot[6:5] == 2'b00;
    assign write_slot = (slot[6:5] == 2'b01 && slot[4:0] != 5'd0) || slot == 7'd64;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= IDLE;
            phase        <= S_OFF;
            quick        <= 1'b0;
            step         <= '0;
            test_start   <= 1'b0;
            test_running <= 1'b0;
            test_read    <= 1'b0;
            test_write   <= 1'b0;
            test_bw_n    <= '1;
            gap          <= '0;
            waiting      <= 1'b0;
            finish_count <= '0;
        end else begin
            test_start <= 1'b0;
            test_read  <= 1'b0;
            test_write <= 1'b0;
            test_bw_n  <= '1;
            if (gap != '0) gap <= gap - 1'b1;
            if (test_read_valid) waiting <= 1'b0;

            // take a start from the bus
            if (start) begin
                state        <= RUNNING;
                phase        <= S_SETTLE;
                quick        <= start_quick;
                step         <= 3'd1;
                test_start   <= 1'b1;
                test_running <= 1'b1;
                gap          <= 3'(SETTLE - 1);
            end

            case (phase)
                // let the averaging unit's last access leave the bus
                S_SETTLE: if (gap == '0) phase <= S_WALK_WRITE;

                // step 1, walking one then walking zero at address 0
                S_WALK_WRITE: if (issue) begin
                    test_write <= 1'b1;
                    test_bw_n  <= 4'b0000;
                    gap        <= 3'd2;
                    phase      <= S_WALK_READ;
                end

                S_WALK_READ: if (issue) begin
                    test_read <= 1'b1;
                    waiting   <= 1'b1;
                    if (walk[35] && inverse) phase <= S_LANE_CLEAR;
                    else                     phase <= S_WALK_WRITE;
                end

                // step 1, each byte write alone over a cleared word
                S_LANE_CLEAR: if (issue) begin
                    test_write <= 1'b1;
                    test_bw_n  <= 4'b0000;
                    gap        <= 3'd2;
                    phase      <= S_LANE_SET;
                end

                S_LANE_SET: if (issue) begin
                    test_write <= 1'b1;
                    test_bw_n  <= ~lane;
                    gap        <= 3'd2;
                    phase      <= S_LANE_READ;
                end

                S_LANE_READ: if (issue) begin
                    test_read <= 1'b1;
                    waiting   <= 1'b1;
                    phase     <= lane[3] ? S_ADDRESS_WRITE : S_LANE_CLEAR;
                end

                // step 2, write every location, then read them back
                S_ADDRESS_WRITE: if (issue) begin
                    if (step == 3'd1) begin
                        step <= 3'd2;
                    end else begin
                        test_write <= 1'b1;
                        test_bw_n  <= 4'b0000;
                        gap        <= 3'd2;
                        if (location == 5'd20) phase <= S_ADDRESS_READ;
                    end
                end

                S_ADDRESS_READ: if (issue) begin
                    test_read <= 1'b1;
                    waiting   <= 1'b1;
                    if (location == 5'd20) phase <= quick ? S_FINISH : S_MARCH;
                end

                // step 3, one block written, read and inverted per period
                S_MARCH: begin
                    if (step == 3'd2) begin
                        if (!waiting || test_read_valid) step <= 3'd3;
                    end else begin
                        test_read  <= read_slot && period != '0;
                        test_write <= write_slot && !period[16];
                        if (write_slot) test_bw_n <= 4'b0000;
                        if (slot == 7'(PERIOD - 1) && period[16]) phase <= S_FINISH;
                    end
                end

                // wait for the last compare to reach the result registers
                S_FINISH: begin
                    if (!waiting || test_read_valid) finish_count <= finish_count + 1'b1;
                    if (finish_count == 3'd4) begin
                        phase        <= S_OFF;
                        state        <= have_failure ? FAILED : PASSED;
                        test_running <= 1'b0;
                        finish_count <= '0;
                        if (have_failure) step <= fail_step;
                    end
                end

                default: ;
            endcase
        end
    end

    // walking bit, byte lane and address step location
    always_ff @(posedge clk) begin
        if (start) begin
            walk             <= 36'd1;
            inverse          <= 1'b0;
            lane             <= 4'b0001;
            location         <= '0;
            location_address <= '0;
        end

        if (issue) begin
            case (phase)
                S_WALK_WRITE:    test_write_data <= walk ^ {36{inverse}};
                S_LANE_CLEAR:    test_write_data <= '0;
                S_LANE_SET:      test_write_data <= '1;
                S_ADDRESS_WRITE: test_write_data <= location_word(location);
                default: ;
            endcase
        end

        if (issue) begin
            case (phase)
                S_WALK_WRITE, S_LANE_CLEAR, S_LANE_SET: test_address <= '0;
                S_ADDRESS_WRITE, S_ADDRESS_READ:         test_address <= location_address;
                default: ;
            endcase
        end

        if (issue) begin
            case (phase)
                S_WALK_READ: begin
                    expected     <= walk ^ {36{inverse}};
                    read_address <= '0;
                    walk         <= {walk[34:0], walk[35]};
                    if (walk[35]) inverse <= 1'b1;
                end
                S_LANE_READ: begin
                    expected     <= {{9{lane[3]}}, {9{lane[2]}}, {9{lane[1]}}, {9{lane[0]}}};
                    read_address <= '0;
                    lane         <= {lane[2:0], 1'b0};
                end
                S_ADDRESS_READ: begin
                    expected      <= location_word(location);
                    read_address  <= location_address;
                    read_location <= location;
                end
                default: ;
            endcase
        end

        // step through locations 0 to 20, twice
        if (issue && ((phase == S_ADDRESS_WRITE && step == 3'd2) || phase == S_ADDRESS_READ)) begin
            if (location == 5'd20) begin
                location         <= '0;
                location_address <= '0;
            end else begin
                location         <= location + 1'b1;
                location_address <= {location_address[18:0], location == 5'd0};
            end
        end

        // march slots and addresses
        if (phase != S_MARCH || step != 3'd3) begin
            slot       <= '0;
            word       <= '0;
            period     <= '0;
            read_block <= '0;
        end else begin
            slot <= slot == 7'(PERIOD - 1) ? '0 : slot + 1'b1;
            if (read_slot || write_slot) word <= word + 1'b1;
            if (slot == 7'(PERIOD - 1)) begin
                period     <= period + 1'b1;
                read_block <= period[15:1];
            end
            if (read_slot) begin
                test_address <= {read_block, word};
            end else if (write_slot) begin
                test_address    <= {period[15:1], word};
                test_write_data <= march_word({period[15:1], word}, period[0]);
            end
        end
    end

    // Follow the march's reads in their order, a block's words and then
    // their inverse. The last read of step 2 returns after the march has
    // begun, so the count starts with step 3.
    logic [19:0] march_address;
    logic        march_inverse;
    logic        march_check;

    assign march_check = step == 3'd3;

    always_ff @(posedge clk) begin
        if (phase != S_MARCH || !march_check) begin
            march_address <= '0;
            march_inverse <= 1'b0;
        end else if (test_read_valid) begin
            if (march_address[4:0] == 5'd31 && !march_inverse) begin
                march_address[4:0] <= '0;
                march_inverse      <= 1'b1;
            end else begin
                march_address <= march_address + 1'b1;
                if (march_address[4:0] == 5'd31) march_inverse <= 1'b0;
            end
        end
    end

    // compare in three stages: difference, mismatch, counts
    logic        check_valid;
    logic [35:0] difference;
    logic [35:0] check_read;
    logic [19:0] check_address;
    logic [2:0]  check_step;
    logic [4:0]  check_location;
    logic        mismatch;
    logic [2:0]  mismatch_step;
    logic [4:0]  mismatch_location;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            check_valid <= 1'b0;
            mismatch    <= 1'b0;
        end else begin
            check_valid <= test_read_valid;
            mismatch    <= check_valid && difference != '0;
        end
    end

    always_ff @(posedge clk) begin
        difference        <= read_data ^ (march_check ? march_word(march_address, march_inverse) : expected);
        check_read        <= read_data;
        check_address     <= march_check ? march_address : read_address;
        check_step        <= step;
        check_location    <= read_location;
        mismatch_step     <= check_step;
        mismatch_location <= check_location;
    end

    // The first failure is loaded from every compare until a mismatch has
    // been seen, and frozen from the cycle that sees it. The registers read
    // as zero while no failure is recorded.
    always_ff @(posedge clk) begin
        if (!have_failure && !mismatch) begin
            fail_step     <= check_step;
            fail_address  <= check_address;
            fail_expected <= check_read ^ difference;
            fail_read     <= check_read;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            have_failure <= 1'b0;
            data_mask    <= '0;
            address_mask <= '0;
            fail_count   <= '0;
            progress     <= '0;
        end else if (start) begin
            have_failure <= 1'b0;
            data_mask    <= '0;
            address_mask <= '0;
            fail_count   <= '0;
            progress     <= '0;
        end else begin
            if (check_valid) begin
                data_mask <= data_mask | difference;
                progress  <= check_address;
            end
            if (mismatch) begin
                have_failure <= 1'b1;
                if (fail_count != '1) fail_count <= fail_count + 1'b1;
                if (mismatch_step == 3'd2) address_mask[mismatch_location] <= 1'b1;
            end
        end
    end

    // frames dropped by the averaging unit during a test
    always_ff @(posedge clk or posedge rst) begin
        if (rst)                                     discarded <= '0;
        else if (frame_discarded && discarded != '1) discarded <= discarded + 1'b1;
    end

endmodule
