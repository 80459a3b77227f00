`timescale 1ns/1ps
// Delay tap tracking testbench

module tb_rx_taps;

    import ssa_pkg::*;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("[%0.3f us] pass: %s", $realtime / 1000.0, what);
        end else begin
            failed++;
            $display("[%0.3f us] FAIL: %s", $realtime / 1000.0, what);
        end
    endtask

    // Clocks and board reset
    logic clk_osc = 1'b0;
    logic clk_core;
    logic pll_lock;
    logic rst_core;
    logic power_on = 1'b0;

    always #20.0 clk_osc = ~clk_osc;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(6), .FEEDBK_PATH("CLKOP")
    ) core_pll (
        .CLKI(clk_osc), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(),
        .CLKINTFB()
    );

    initial begin
        #1 power_on = 1'b1;
        #100 power_on = 1'b0;
    end

    ssa_reset_sync core_reset (.clk(clk_core), .rst_in(power_on || !pll_lock), .rst_out(rst_core));

    // Front end and device under test
    logic            lvds_clk;
    logic            lvds_frame;
    logic [3:0]      lvds_data;
    logic            clk_sample;
    logic [4:0][3:0] lane_bits;
    logic [4:0]      delay_load_n;
    logic [4:0]      delay_move;
    logic [4:0]      delay_direction;
    logic [4:0]      delay_limit;
    logic            eclk_stop;
    logic            divider_reset;
    logic            rst_sample;
    logic            sample_strobe;
    logic [23:0]     sample_phase;
    logic            sample_error;
    logic            sample_locked;
    logic [47:0]     sample_index;
    logic            rst_core_half;
    logic            fault;
    logic [7:0]      fault_epoch;
    bus_request_t    request = '0;
    logic            select = 1'b0;
    bus_response_t   response;
    bus_response_t   bridge_response;
    bus_response_t   core_response;

    assign response = request.address[11] ? core_response : bridge_response;

    tb_front_end front_end (.lvds_clk, .lvds_frame, .lvds_data);

    ssa_lvds_rx pins (
        .lvds_clk, .lvds_frame, .lvds_data,
        .eclk_stop, .divider_reset, .rst_sample,
        .delay_load_n, .delay_move, .delay_direction, .delay_limit,
        .clk_sample, .lane_bits
    );

    ssa_rx dut (
        .clk_core, .rst_core,
        .clk_sample, .lane_bits, .delay_load_n, .delay_move, .delay_direction, .delay_limit,
        .eclk_stop, .divider_reset, .rst_sample,
        .sample_strobe, .sample_phase, .sample_error, .sample_locked, .sample_index,
        .rst_core_half, .fault, .fault_epoch,
        .request, .bridge_select(select && !request.address[11]), .bridge_response,
        .core_select(select && request.address[11]), .core_response
    );

    // Register bus master, driven and sampled on falling edges
    logic [35:0] read_data;
    bit          read_error;

    task automatic access(input logic [23:0] address, input bit write, input logic [31:0] data);
        int cycles;
        @(negedge clk_core);
        request.address = address;
        request.write_data = data;
        request.write = write;
        request.read = !write;
        select = 1'b1;
        cycles = 0;
        do begin
            @(negedge clk_core);
            cycles++;
        end while (!response.ready && cycles < 4000);
        read_data = response.read_data;
        read_error = response.error || !response.ready;
        select = 1'b0;
        request = '0;
        @(negedge clk_core);
    endtask

    // Count each lane's delay as DELAYF does, a step per MOVE pulse in the
    // direction sampled with it, and compare with the receiver's count and
    // the cell model whenever the lane has rested for four cycles.
    localparam int REST_CYCLES = 4;

    int model_tap [5] = '{0, 0, 0, 0, 0};
    int pulses [5] = '{0, 0, 0, 0, 0};
    int unsteady [5] = '{0, 0, 0, 0, 0};
    int reversals [5] = '{0, 0, 0, 0, 0};
    int reversal_faults [5] = '{0, 0, 0, 0, 0};
    int rests [5] = '{0, 0, 0, 0, 0};
    int rest_faults [5] = '{0, 0, 0, 0, 0};

    function automatic int cell_tap(input int lane);
        case (lane)
            0: return pins.gen_lane[0].delay.taps;
            1: return pins.gen_lane[1].delay.taps;
            2: return pins.gen_lane[2].delay.taps;
            3: return pins.gen_lane[3].delay.taps;
            default: return pins.gen_lane[4].delay.taps;
        endcase
    endfunction

    for (genvar lane = 0; lane < 5; lane++) begin : gen_watch
        bit sampled_direction = 1'b0;
        int last_count = 0;
        int last_step = 0;
        int quiet = 0;
        bit reversal_open = 1'b0;

        // step the behavioural line
        always @(posedge delay_move[lane]) begin
            sampled_direction = delay_direction[lane];
            pulses[lane]++;
            if (delay_load_n[lane]) begin
                if (sampled_direction && model_tap[lane] > 0) model_tap[lane]--;
                else if (!sampled_direction && model_tap[lane] < 127) model_tap[lane]++;
            end
        end

        // DIRECTION must hold through the pulse, whichever edge the cell samples
        always @(negedge delay_move[lane]) begin
            if (delay_direction[lane] != sampled_direction) begin
                unsteady[lane]++;
                if (unsteady[lane] <= 3)
                    $display("[%0.3f us] lane %0d: DIRECTION changed during a MOVE pulse", $realtime / 1000.0, lane);
            end
        end

        always @(negedge clk_sample) begin
            int count;
            int step;
            bit same;
            count = int'(dut.receiver.tap[lane]);
            if (rst_sample || !delay_load_n[lane]) begin
                model_tap[lane] = 0;
                last_step = 0;
                quiet = 0;
                reversal_open = 1'b0;
            end else begin
                // note a step of the count, and a reversal when it turns
                if (count != last_count) begin
                    step = ((count - last_count + 128) % 128 == 1) ? 1 : -1;
                    if (last_step != 0 && step != last_step) begin
                        reversals[lane]++;
                        reversal_open = 1'b1;
                    end
                    last_step = step;
                    quiet = 0;
                end else if (delay_move[lane]) begin
                    quiet = 0;
                end else if (quiet <= REST_CYCLES) begin
                    quiet++;
                end

                // compare at rest
                if (quiet == REST_CYCLES) begin
                    same = count == model_tap[lane] && count == cell_tap(lane);
                    rests[lane]++;
                    if (!same) begin
                        rest_faults[lane]++;
                        if (rest_faults[lane] <= 3)
                            $display("[%0.3f us] lane %0d at rest: counted tap %0d, DELAYF %0d, cell model %0d%s",
                                     $realtime / 1000.0, lane, count, model_tap[lane], cell_tap(lane),
                                     reversal_open ? " after a reversal" : "");
                    end
                    if (reversal_open && !same) reversal_faults[lane]++;
                    reversal_open = 1'b0;
                end
            end
            last_count = count;
        end
    end

    // Clear the tallies of every lane
    task automatic clear_tallies();
        for (int lane = 0; lane < 5; lane++) begin
            pulses[lane] = 0;
            unsteady[lane] = 0;
            reversals[lane] = 0;
            reversal_faults[lane] = 0;
            rests[lane] = 0;
            rest_faults[lane] = 0;
        end
    endtask

    // Wait for lock, with a limit in us
    task automatic wait_locked(input real limit_us, output real took_us);
        real start;
        start = $realtime;
        while (!sample_locked && $realtime - start < limit_us * 1000.0) @(negedge clk_core);
        took_us = ($realtime - start) / 1000.0;
    endtask

    // First failing tap of a lane: the clock edge into the bit over 25 ps taps
    function automatic int expected_edge(input real edge_ns);
        return int'($floor(edge_ns / 0.025 + 1.0e-6)) + 1;
    endfunction

    // Train at one clock position and judge every lane
    task automatic train(input string position, input real skew [5]);
        real took;
        int  lane_reversals;
        int  lane_steps;

        $display("[%0.3f us] %s: lane skews %0.3f, %0.3f, %0.3f, %0.3f, %0.3f ns", $realtime / 1000.0, position,
                 skew[0], skew[1], skew[2], skew[3], skew[4]);
        for (int lane = 0; lane < 5; lane++) front_end.set_skew(lane, skew[lane]);
        clear_tallies();

        // train again from tap 0
        access(24'h000011, 1'b1, 32'd1);
        check(!read_error, $sformatf("%s: training restarted through CONTROL", position));
        wait (!sample_locked);
        wait_locked(400.0, took);
        check(sample_locked, $sformatf("%s: lock after training (%0.1f us)", position, took));
        #2000.0;

        // each lane's register against its count, the cell and the expected edge
        for (int lane = 0; lane < 5; lane++) begin
            int edge_ns_taps;
            int tap_read;
            int edge_read;
            edge_ns_taps = expected_edge(1.25 - skew[lane]);
            access(24'h000004 + 24'(lane), 1'b0, '0);
            tap_read = int'(read_data[6:0]);
            edge_read = int'(read_data[14:8]);
            $display("           lane %0d: edge %0d (expected %0d), tap %0d, DELAYF %0d, %0d pulses, %0d reversals, %0d rests",
                     lane, edge_read, edge_ns_taps, tap_read, model_tap[lane], pulses[lane], reversals[lane],
                     rests[lane]);
            check(!read_error && edge_read >= edge_ns_taps - 2 && edge_read <= edge_ns_taps + 2
                  && tap_read == (edge_read >= 50 ? edge_read - 50 : edge_read + 50)
                  && tap_read == model_tap[lane] && tap_read == cell_tap(lane),
                  $sformatf("%s: lane %0d trained half a bit from its edge, register tap equal to the DELAYF tap",
                            position, lane));
        end

        lane_reversals = 0;
        lane_steps = 0;
        for (int lane = 0; lane < 5; lane++) begin
            check(reversals[lane] >= 2, $sformatf("%s: lane %0d stepped up and reversed (%0d reversals)", position,
                                                  lane, reversals[lane]));
            check(reversal_faults[lane] == 0,
                  $sformatf("%s: lane %0d counted tap equals the DELAYF tap after each of %0d reversals", position,
                            lane, reversals[lane]));
            check(rest_faults[lane] == 0 && unsteady[lane] == 0,
                  $sformatf("%s: lane %0d counted tap equal at all %0d rests, DIRECTION held through %0d MOVE pulses",
                            position, lane, rests[lane], pulses[lane]));
            lane_reversals += reversals[lane];
            lane_steps += pulses[lane];
        end
        $display("[%0.3f us] %s: %0d MOVE pulses and %0d reversals over five lanes", $realtime / 1000.0, position,
                 lane_steps, lane_reversals);
    endtask

    initial begin
        real took;
        real centred [5] = '{0.100, -0.200, 0.250, -0.120, -0.060};
        real early [5] = '{1.235, 1.235, 1.235, 1.235, 1.235};

        front_end.bit_ns = 2.5;
        front_end.running = 1'b1;
        wait_locked(400.0, took);
        check(sample_locked, $sformatf("lock after start-up (%0.1f us)", took));

        // Clock near the middle of each bit, edges 41 to 59 taps up, so two
        // lanes are set past their edge and three before it
        train("clock centred", centred);

        // Clock 15 ps into each bit, so the first scan step fails on every lane
        train("clock 15 ps into the bit", early);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "delay tap testbench failed");
        $finish;
    end

    // Give up rather than hang
    initial begin
        #2ms;
        $display("[%0.3f us] FAIL: testbench timed out", $realtime / 1000.0);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "timeout");
    end

endmodule
