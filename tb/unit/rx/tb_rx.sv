`timescale 1ns/1ps
// Receive unit testbench

module tb_rx;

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

    // Pulse the board reset at power-up, because a two-state simulator sees
    // no edge on a reset that is high from time zero
    logic power_on = 1'b0;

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

    // the sample bridge below 0x800, the core registers from it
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
    int          access_cycles;

    task automatic access(input logic [23:0] address, input bit write, input logic [31:0] data);
        request.address = address;
        request.write_data = data;
        request.write = write;
        request.read = !write;
        select = 1'b1;
        access_cycles = 0;
        do begin
            @(negedge clk_core);
            access_cycles++;
        end while (!response.ready && access_cycles < 4000);
        read_data = response.read_data;
        read_error = response.error || !response.ready;
        select = 1'b0;
        request = '0;
        @(negedge clk_core);
    endtask

    task automatic read_register(input logic [23:0] address);
        @(negedge clk_core);
        access(address, 1'b0, '0);
    endtask

    task automatic write_register(input logic [23:0] address, input logic [31:0] data);
        @(negedge clk_core);
        access(address, 1'b1, data);
    endtask

    // Sample checker. The word number of a sample is its index plus an
    // offset found at the first locked sample after each sample reset.
    longint offset = 0;
    bit     mapped = 1'b0;
    bit     expect_index_zero = 1'b0;
    bit     reset_seen = 1'b0;
    longint last_index = -1;
    longint checked_samples = 0;
    longint flagged_samples = 0;
    int     sample_faults = 0;
    int     index_faults = 0;
    logic [23:0] last_good;
    bit     was_locked = 1'b0;

    // Words at a wrong rate fail their checks while lock still holds, so
    // they are not compared with the words sent.
    bit     rate_wrong = 1'b0;

    always @(posedge rst_sample) begin
        mapped = 1'b0;
        expect_index_zero = 1'b1;
        reset_seen = 1'b1;
    end

    always @(negedge clk_sample) begin
        if (!rst_sample && sample_strobe && reset_seen) begin
            if (expect_index_zero) begin
                if (sample_index != 0) begin
                    index_faults++;
                    $display("[%0.3f us] first index after reset is %0d", $realtime / 1000.0, sample_index);
                end
                expect_index_zero = 1'b0;
            end else if (longint'(sample_index) != last_index + 1) begin
                index_faults++;
            end
            last_index = longint'(sample_index);

            if (sample_locked && !mapped) begin
                for (longint number = front_end.words_sent(); number > front_end.words_sent() - 400 && number >= 0; number--) begin
                    if (!mapped && front_end.phase_of(number) == sample_phase && !sample_error) begin
                        offset = number - longint'(sample_index);
                        mapped = 1'b1;
                        $display("[%0.3f us] word %0d mapped to index %0d, %0.1f ns after its last bit was sent",
                                 $realtime / 1000.0, number, sample_index,
                                 real'(front_end.bit_count - (number + 1) * 8) * front_end.bit_ns);
                    end
                end
                if (!mapped) sample_faults++;
                last_good = sample_phase;
            end else if (sample_locked && !rate_wrong) begin
                longint number;
                bit bad;
                number = longint'(sample_index) + offset;
                bad = front_end.corrupt.exists(number);
                checked_samples++;
                if (bad) flagged_samples++;
                if (sample_error != bad || sample_phase != (bad ? last_good : front_end.phase_of(number))) begin
                    sample_faults++;
                    if (sample_faults < 10)
                        $display("[%0.3f us] sample %0d: phase %h error %b, expected %h error %b", $realtime / 1000.0,
                                 sample_index, sample_phase, sample_error, front_end.phase_of(number), bad);
                end
                if (!sample_error) last_good = sample_phase;
            end
            was_locked = sample_locked;
        end
    end

    // Bit-exact receiver model, fed with the words that the RTL judges from
    // the first slot of every tracking period
    import "DPI-C" function void model_reset();
    import "DPI-C" function void model_push(input int word, output int phase, output bit error, output bit locked,
                                            output longint index);
    import "DPI-C" function int model_make_word(input int phase, input int tag);

    localparam logic [2:0] TRACKING = 3'd5;

    logic [31:0] pending_word;
    bit     pending_track = 1'b0;
    bit     pending_valid = 1'b0;
    bit     model_active = 1'b0;
    longint model_base = 0;
    longint model_compared = 0;
    int     model_mismatches = 0;

    always @(negedge clk_sample) begin
        if (rst_sample) begin
            pending_valid = 1'b0;
            model_active = 1'b0;
        end else begin
            if (sample_strobe && pending_valid) begin
                if (pending_track) begin
                    int     model_phase;
                    bit     model_error;
                    bit     model_locked;
                    longint model_index;
                    if (!model_active) begin
                        model_reset();
                        model_active = 1'b1;
                        model_base = longint'(sample_index);
                    end
                    model_push(int'(pending_word), model_phase, model_error, model_locked, model_index);
                    model_compared++;
                    if (sample_phase != model_phase[23:0] || sample_error != model_error
                        || sample_locked != model_locked || longint'(sample_index) != model_index + model_base) begin
                        model_mismatches++;
                        if (model_mismatches < 10)
                            $display("[%0.3f us] model: phase %h error %b locked %b index %0d, RTL %h %b %b %0d",
                                     $realtime / 1000.0, model_phase[23:0], model_error, model_locked,
                                     model_index + model_base, sample_phase, sample_error, sample_locked, sample_index);
                    end
                end else begin
                    model_active = 1'b0;
                    if (sample_locked || !sample_error) model_mismatches++;
                end
            end
            if (dut.receiver.tick) begin
                pending_word = dut.receiver.raw_word;
                pending_track = dut.receiver.state == TRACKING;
                pending_valid = 1'b1;
            end
        end
    end

    // Fault pulses
    int     fault_count = 0;
    real    last_fault_time = 0.0;

    always @(posedge clk_core) begin
        if (fault) begin
            fault_count++;
            last_fault_time = $realtime;
        end
    end

    // Releases of the sample reset
    int     sample_releases = 0;
    real    last_release_time = 0.0;

    always @(negedge rst_sample) begin
        sample_releases++;
        last_release_time = $realtime;
    end

    // Compare LOCKS with the locks declared since each sample reset
    int   locks_declared = 0;
    int   lock_count_faults = 0;
    logic locked_before = 1'b0;

    always @(negedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            locks_declared = 0;
            locked_before = 1'b0;
        end else begin
            if (sample_locked && !locked_before) locks_declared++;
            locked_before = sample_locked;
            if (int'(dut.receiver.lock_count) != locks_declared) lock_count_faults++;
        end
    end

    // Helpers
    task automatic wait_locked(input real limit_us, output real took_us);
        real start;
        start = $realtime;
        while (!(sample_locked && mapped) && $realtime - start < limit_us * 1000.0) @(negedge clk_core);
        took_us = ($realtime - start) / 1000.0;
    endtask

    task automatic wait_fault(input int count_before, input real limit_us);
        real start;
        start = $realtime;
        while (fault_count == count_before && $realtime - start < limit_us * 1000.0) @(negedge clk_core);
    endtask

    task automatic run_for(input real microseconds);
        #(microseconds * 1000.0);
    endtask

    // Recovery limits from the moment the clock is right again. Allow five
    // windows and 3 cycles of synchronizer lag up to clock_good, then the 33
    // cycles of the clock steps and 2 clk_sample cycles of reset synchronizer.
    localparam real CORE_NS = 1000.0 / 90.0;
    localparam real GOOD_LIMIT_US = (5.0 * 225.0 + 3.0) * CORE_NS / 1000.0;
    localparam real RELEASE_LIMIT_US = GOOD_LIMIT_US + (33.0 * CORE_NS + 20.0) / 1000.0;

    task automatic read_losses(output int clock_losses, output int lock_losses);
        read_register(24'h000802);
        clock_losses = read_error ? -1 : int'(read_data[15:0]);
        lock_losses = read_error ? -1 : int'(read_data[31:16]);
    endtask

    // Watch that the sample reset stays asserted
    task automatic watch_reset_held(input real microseconds, output bit held);
        real start;
        int  releases_before;
        start = $realtime;
        releases_before = sample_releases;
        held = 1'b1;
        while ($realtime - start < microseconds * 1000.0) begin
            @(negedge clk_core);
            if (!rst_sample) held = 1'b0;
        end
        if (sample_releases != releases_before) held = 1'b0;
    endtask

    // Time clock_good and the next release of the sample reset
    task automatic time_recovery(input string name, input real from, output real release_us);
        int  releases_before;
        real good_us;
        releases_before = sample_releases;
        good_us = -1.0;
        release_us = -1.0;
        while (sample_releases == releases_before && $realtime - from < 20000.0) begin
            @(negedge clk_core);
            if (good_us < 0.0 && dut.monitor.clock_good) good_us = ($realtime - from) / 1000.0;
        end
        if (sample_releases != releases_before) release_us = (last_release_time - from) / 1000.0;
        $display("           clock_good %0.2f us and sample reset released %0.2f us after the clock is right",
                 good_us, release_us);
        check(good_us >= 0.0 && good_us <= GOOD_LIMIT_US && release_us >= 0.0 && release_us <= RELEASE_LIMIT_US,
              $sformatf("%s: clock_good within %0.2f us and release within %0.2f us of the clock being right", name,
                        GOOD_LIMIT_US, RELEASE_LIMIT_US));
    endtask

    // Wait for the relock, then check that the case raised exactly one loss,
    // counted as a clock loss even where the receiver lost its lock first
    task automatic check_one_loss(input string name, input int faults_before, input int epoch_before,
                                  input int clocks_before, input int locks_before);
        real took;
        int  clocks_after;
        int  locks_after;
        wait_locked(400.0, took);
        read_losses(clocks_after, locks_after);
        check(fault_count == faults_before + 1 && fault_epoch == 8'(epoch_before + 1) && clocks_before >= 0
              && clocks_after == clocks_before + 1 && locks_after == locks_before,
              $sformatf("%s: one loss (epoch %0d to %0d, clock losses %0d to %0d, lock losses %0d to %0d)", name,
                        epoch_before, fault_epoch, clocks_before, clocks_after, locks_before, locks_after));
        check(sample_locked && mapped && index_faults == 0, $sformatf("%s: relock (%0.1f us)", name, took));
    endtask

    // Stop lvds_clk inside one window, then restart it, slow for a while if asked
    task automatic stop_inside_window(input real stop_us, input real slow_mhz, input real slow_us,
                                      input string name);
        real start;
        real right;
        real detect_us;
        real release_us;
        int  faults_before;
        int  epoch_before;
        int  clocks_before;
        int  locks_before;
        int  timer_at_stop;
        int  timer_at_restart;
        bit  silent;
        bit  held;

        $display("[%0.3f us] %s: clock stopped for %0.2f us", $realtime / 1000.0, name, stop_us);
        read_losses(clocks_before, locks_before);
        faults_before = fault_count;
        epoch_before = fault_epoch;

        // Stop early in a window, so that the stop ends before the next boundary
        wait (dut.monitor.window_timer == 8'd40);
        @(negedge clk_core);
        timer_at_stop = dut.monitor.window_timer;
        front_end.running = 1'b0;
        start = $realtime;
        run_for(stop_us);
        silent = dut.monitor.clock_silent;
        timer_at_restart = dut.monitor.window_timer;
        if (slow_us > 0.0) front_end.bit_ns = 250.0 / slow_mhz;
        front_end.running = 1'b1;
        right = $realtime;

        check(timer_at_restart > timer_at_stop,
              $sformatf("%s: no window boundary inside the stop (window cycle %0d to %0d)", name, timer_at_stop,
                        timer_at_restart));
        detect_us = fault_count > faults_before ? (last_fault_time - start) / 1000.0 : -1.0;
        check(fault_count == faults_before + 1 && silent && detect_us <= 1.5,
              $sformatf("%s: stop detected by the silence timer %0.2f us after it began", name, detect_us));

        // hold the slow rate
        if (slow_us > 0.0) begin
            $display("[%0.3f us] %s: clk_sample back at %0.1f MHz for %0.1f us", $realtime / 1000.0, name, slow_mhz,
                     slow_us);
            watch_reset_held(slow_us, held);
            check(held && fault_count == faults_before + 1,
                  $sformatf("%s: sample reset held while the clock is slow, no second loss", name));
            front_end.bit_ns = 2.5;
            right = $realtime;
        end

        time_recovery(name, right, release_us);
        if (slow_us <= 0.0)
            check(release_us >= 10.0,
                  $sformatf("%s: sample reset held for four windows after the restart (%0.2f us)", name, release_us));
        check_one_loss(name, faults_before, epoch_before, clocks_before, locks_before);
    endtask

    // Hold lvds_clk far below its rate while locked, then restore it. The drop
    // comes early in a window and the given number of clk_sample cycles after
    // an edge of the monitor's toggle, so that the toggle gap decides which
    // check sees the loss first.
    task automatic hold_slow_clock(input real sample_mhz, input real hold_us, input int phase, input string name);
        real start;
        real detect_us;
        real release_us;
        int  faults_before;
        int  epoch_before;
        int  clocks_before;
        int  locks_before;
        bit  clock_first;
        bit  held;

        $display("[%0.3f us] %s: clk_sample at %0.1f MHz for %0.1f us", $realtime / 1000.0, name, sample_mhz, hold_us);
        read_losses(clocks_before, locks_before);
        faults_before = fault_count;
        epoch_before = fault_epoch;

        // Drop the rate at the chosen toggle phase
        wait (dut.monitor.window_timer == 8'd20);
        @(dut.monitor.toggle);
        repeat (phase) @(posedge clk_sample);
        rate_wrong = 1'b1;
        front_end.bit_ns = 250.0 / sample_mhz;
        start = $realtime;

        wait_fault(faults_before, 5.06);
        detect_us = fault_count > faults_before ? (last_fault_time - start) / 1000.0 : -1.0;
        clock_first = dut.monitor.clock_lost;
        check(fault_count == faults_before + 1 && detect_us <= 5.06,
              $sformatf("%s: loss detected %0.2f us after the drop (clock_lost %0b)", name, detect_us, clock_first));

        watch_reset_held(hold_us - ($realtime - start) / 1000.0, held);
        check(held, $sformatf("%s: sample reset asserted for the rest of the hold", name));

        front_end.bit_ns = 2.5;
        rate_wrong = 1'b0;
        time_recovery(name, $realtime, release_us);
        check_one_loss(name, faults_before, epoch_before, clocks_before, locks_before);
    endtask

    // First failing tap of a lane: half a bit less its skew, in 25 ps taps
    function automatic int expected_edge(input int lane);
        return int'($floor((1.25 - skew[lane]) / 0.025 + 1.0e-6)) + 1;
    endfunction

    function automatic int signed_slip(input logic [2:0] code);
        return code[2] ? int'(code) - 8 : int'(code);
    endfunction

    // Lane skews in ns, and lanes sent late in bits
    real skew [5] = '{0.100, -0.200, 0.250, -0.120, -0.060};
    int  extra_bits [5] = '{0, 0, 1, 0, 0};

    // Second bridge whose sample side never runs, for the timeout path
    bus_request_t  lone_request = '0;
    logic          lone_select = 1'b0;
    bus_response_t lone_response;
    logic          lone_clock = 1'b0;

    ssa_sample_bridge lone_bridge (
        .clk_core, .rst_core, .rst_core_half(1'b0),
        .request(lone_request), .select(lone_select), .response(lone_response),
        .clk_sample(lone_clock), .rst_sample(1'b0),
        .register_request(), .register_write(), .register_address(), .register_write_data(),
        .register_ready(1'b0), .register_error(1'b0), .register_read_data('0)
    );

    initial begin
        real took;
        real start;
        int  faults_before;
        int  epoch_before;
        longint target;

        $display("[%0.3f us] start: front end at 400 Mb/s, lane skews 100, -200, 250, -120, -60 ps, lane 2 one bit late",
                 $realtime / 1000.0);
        for (int lane = 0; lane < 5; lane++) begin
            front_end.set_skew(lane, skew[lane]);
            front_end.bit_offset[lane] = extra_bits[lane];
        end
        begin
            int mismatches;
            mismatches = 0;
            for (longint number = 0; number < 4096; number++)
                if (front_end.word_of(number) != 32'(model_make_word(int'({{8{front_end.phase_of(number)[23]}},
                                                                          front_end.phase_of(number)}), int'(number % 16))))
                    mismatches++;
            check(mismatches == 0, "front end words equal the model's make_word for 4096 words");
        end

        front_end.bit_ns = 2.5;
        front_end.running = 1'b1;

        // lock after start-up
        wait_locked(400.0, took);
        check(sample_locked && mapped, $sformatf("lock after start-up (%0.1f us)", took));
        check(fault_count == 0 && fault_epoch == 0, "no fault at start-up");

        // check the lane delays and slips
        for (int lane = 0; lane < 5; lane++) begin
            int edge_expected;
            int edge_found;
            int tap_found;
            edge_expected = expected_edge(lane);
            read_register(24'h000004 + 24'(lane));
            tap_found = int'(read_data[6:0]);
            edge_found = int'(read_data[14:8]);
            $display("           lane %0d: scan edge at tap %0d (expected %0d), set to tap %0d", lane, edge_found,
                     edge_expected, tap_found);
            check(!read_error && edge_found >= edge_expected - 2 && edge_found <= edge_expected + 2,
                  $sformatf("lane %0d eye edge within 2 taps of the skew", lane));
            check(tap_found == (edge_found >= 50 ? edge_found - 50 : edge_found + 50),
                  $sformatf("lane %0d centred half a bit from its edge", lane));
        end
        read_register(24'h000000);
        check(!read_error && read_data[0] && read_data[3:1] == 3'd5 && read_data[4],
              "STATUS reads locked, tracking, eye scan done");
        read_register(24'h000003);
        begin
            int frame_extra;
            int expected;
            int found;
            frame_extra = int'(expected_edge(4) < 50);
            for (int lane = 0; lane < 4; lane++) begin
                expected = -extra_bits[lane] - int'(expected_edge(lane) < 50) + frame_extra;
                found = signed_slip(read_data[5 + 3 * lane +: 3]);
                $display("           lane %0d: slip %0d bits (expected %0d)", lane, found, expected);
                check(found == expected, $sformatf("lane %0d bit slip", lane));
            end
        end

        // let clean samples run
        run_for(20.0);
        check(sample_faults == 0 && index_faults == 0 && checked_samples > 900,
              $sformatf("%0d locked samples match the words sent, index continuous", checked_samples));

        // capture raw words
        write_register(24'h000010, 32'd1);
        check(!read_error, "capture armed");
        run_for(22.0);
        read_register(24'h000010);
        check(!read_error && read_data[1] && read_data[26:16] == 11'd1024, "capture done with 1024 words");
        begin
            bit capture_ok;
            longint first_word;
            capture_ok = 1'b1;
            first_word = -1;
            for (int address = 0; address < 1024; address += 73) begin
                read_register(24'h000400 + 24'(address));
                if (first_word < 0) begin
                    for (longint number = front_end.words_sent(); number > front_end.words_sent() - 4000; number--)
                        if (front_end.word_of(number) == read_data[31:0]) first_word = number;
                    if (first_word < 0) capture_ok = 1'b0;
                end else if (read_data[31:0] != front_end.word_of(first_word + address)) begin
                    capture_ok = 1'b0;
                end
            end
            check(capture_ok, "captured words are consecutive words as sent");
        end

        // flag single bad words
        target = front_end.words_sent() + 50;
        front_end.corrupt[target] = 1'b1;
        front_end.corrupt[target + 200] = 1'b1;
        flagged_samples = 0;
        run_for(10.0);
        check(flagged_samples == 2 && sample_faults == 0 && sample_locked,
              "two single bad words substituted and flagged, lock held");
        read_register(24'h000002);
        check(!read_error && read_data[31:0] == 32'd2, "bad word count reads 2");

        // lose lock on a burst of bad words
        faults_before = fault_count;
        epoch_before = fault_epoch;
        target = front_end.words_sent() + 50;
        for (int i = 0; i < 4; i++) front_end.corrupt[target + i] = 1'b1;
        wait_fault(faults_before, 20.0);
        check(fault_count == faults_before + 1 && fault_epoch == 8'(epoch_before + 1),
              "burst of 4 bad words loses lock, fault raised");
        wait_locked(400.0, took);
        check(sample_locked && mapped && index_faults == 0, $sformatf("relock with the index from zero (%0.1f us)", took));

        // reset the sample domain in mid-traffic, then access at its end
        faults_before = fault_count;
        write_register(24'h000803, 32'd1);
        check(!read_error, "resync requested through the core register");
        wait (rst_sample);
        @(negedge clk_core);
        read_register(24'h000000);
        check(read_error, "access during the sample reset ends with an error");
        @(negedge rst_sample);
        @(negedge clk_core);
        access(24'h000001, 1'b0, '0);
        check(access_cycles < 300, $sformatf("access in the first core cycle after the sample reset ends completes (%0d cycles, error %0b)",
                                             access_cycles, read_error));
        wait (!rst_core_half);
        @(negedge clk_core);
        access(24'h000001, 1'b0, '0);
        check(!read_error && read_data[31:0] == 32'd0,
              $sformatf("access in the first cycle after the crossing reopens reads reset counts (%0d cycles)", access_cycles));
        check(fault_count == faults_before + 1, "resync raised one fault");
        wait_locked(400.0, took);
        check(sample_locked && mapped && index_faults == 0, $sformatf("relock after the resync (%0.1f us)", took));

        // Stop the clock just after a window boundary, so that the silence
        // timer sees it first, and start an access at the same time
        faults_before = fault_count;
        run_for(5.0);
        wait (dut.monitor.window_timer == 8'd1);
        @(negedge clk_core);
        front_end.running = 1'b0;
        start = $realtime;
        access(24'h000000, 1'b0, '0);
        check(read_error, $sformatf("access while clk_sample is stopped ends with an error after %0d cycles", access_cycles));
        wait_fault(faults_before, 20.0);
        took = (last_fault_time - start) / 1000.0;
        $display("           clock stop detected after %0.2f us (silence %0b)", took, dut.monitor.clock_silent);
        check(fault_count == faults_before + 1 && took < 1.5 && dut.monitor.clock_silent,
              "clock stop detected by the silence timer within 1.5 us");

        // restart at 93 MHz
        run_for(5.0);
        front_end.bit_ns = 1000.0 / 372.0;
        front_end.running = 1'b1;
        start = $realtime;
        begin
            real first_bad;
            bit recovered;
            first_bad = -1.0;
            recovered = 1'b0;
            while ($realtime - start < 30000.0) begin
                @(negedge clk_core);
                if (first_bad < 0.0 && dut.monitor.window_count >= 12'd225 && dut.monitor.window_count <= 12'd240)
                    first_bad = ($realtime - start) / 1000.0;
                if (dut.monitor.clock_good || !rst_core_half) recovered = 1'b1;
            end
            $display("           93 MHz window count %0d, first judged %0.2f us after the restart", dut.monitor.window_count,
                     first_bad);
            check(first_bad >= 0.0 && first_bad < 5.0 && !recovered, "restart at 93 MHz detected within 5 us, no recovery");
        end

        // return to 100 MHz and recover without host action
        faults_before = fault_count;
        front_end.bit_ns = 2.5;
        start = $realtime;
        wait_locked(400.0, took);
        check(sample_locked && mapped && index_faults == 0 && fault_count == faults_before,
              $sformatf("recovery at 100 MHz without host action, index from zero (%0.1f us)", took));

        // step to 85 MHz while locked
        run_for(5.0);
        faults_before = fault_count;
        front_end.bit_ns = 1000.0 / 340.0;
        start = $realtime;
        wait_fault(faults_before, 20.0);
        took = (last_fault_time - start) / 1000.0;
        $display("           step to 85 MHz detected after %0.2f us", took);
        check(fault_count == faults_before + 1 && took < 5.0, "step to 85 MHz detected within 5 us");
        run_for(10.0);
        front_end.bit_ns = 2.5;
        wait_locked(400.0, took);
        check(sample_locked && mapped && index_faults == 0, $sformatf("recovery after the step (%0.1f us)", took));

        // Step to 96 MHz (a window count of 240, 4% slow) half-way through a
        // window: the window of the step counts about 245 and can pass, so
        // the loss may wait for the next whole window, 3.75 us after the step.
        run_for(5.0);
        wait (dut.monitor.window_timer == 8'd112);
        @(negedge clk_core);
        faults_before = fault_count;
        front_end.bit_ns = 1000.0 / 384.0;
        start = $realtime;
        wait_fault(faults_before, 20.0);
        took = (last_fault_time - start) / 1000.0;
        $display("           step to 96 MHz half-way through a window detected after %0.2f us", took);
        check(fault_count == faults_before + 1 && took < 5.0, "step to 96 MHz half-way through a window detected within 5 us");
        run_for(10.0);
        front_end.bit_ns = 2.5;
        wait_locked(400.0, took);
        check(sample_locked && mapped && index_faults == 0, $sformatf("recovery after the 96 MHz step (%0.1f us)", took));

        // lose the clock briefly and at low rates, one loss each
        stop_inside_window(1.25, 0.0, 0.0, "stop of 1.25 us");
        stop_inside_window(1.5, 90.0, 10.0, "stop of 1.5 us, back 10% slow");

        // Drop to a tenth just after a toggle edge, where the silence timer
        // fires before the receiver loses lock. At 15 MHz the receiver loses
        // lock in about 0.9 us, before any silence, so that drop comes
        // half-way between toggle edges.
        hold_slow_clock(10.0, 12.5, 0, "clock at a tenth");
        hold_slow_clock(15.0, 12.5, 8, "toggle every 1.07 us");

        // time out an access that gets no answer
        @(negedge clk_core);
        lone_request.address = 24'h000000;
        lone_request.read = 1'b1;
        lone_select = 1'b1;
        access_cycles = 0;
        do begin
            @(negedge clk_core);
            access_cycles++;
        end while (!lone_response.ready && access_cycles < 4000);
        lone_select = 1'b0;
        lone_request = '0;
        check(lone_response.ready && lone_response.error && access_cycles <= 260,
              $sformatf("access with no answer ends with an error after %0d cycles", access_cycles));

        check(sample_faults == 0, $sformatf("%0d locked samples checked, %0d mismatches", checked_samples, sample_faults));
        check(index_faults == 0, "sample index continuous and zero after every sample reset");
        check(lock_count_faults == 0,
              $sformatf("LOCKS counts only the locks declared (%0d cycles differ)", lock_count_faults));
        check(model_compared > 3000 && model_mismatches == 0,
              $sformatf("%0d tracked samples equal the receiver model, %0d differ", model_compared, model_mismatches));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "receive unit testbench failed");
        $finish;
    end

    // Give up rather than hang
    initial begin
        #3ms;
        $display("[%0.3f us] FAIL: testbench timed out", $realtime / 1000.0);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "timeout");
    end

endmodule
