`timescale 1ns/1ps
// Four-state run of ssa_top from power-up

module tb_four_state;

    // Board reset falls 1 ns after power-up and is held for 1 us. Starting
    // it high gives the asynchronous resets an edge, which a value set at
    // time zero would not.
    reg clk_osc25 = 1'b0;
    reg board_reset_n = 1'b1;
    reg phy_int_n = 1'b1;
    wire [3:0] led;

    always #20.0 clk_osc25 = ~clk_osc25;

    // front end, with the clock edge 15 ps into each bit as in the smoke test
    wire       lvds_clk;
    wire       lvds_frame;
    wire [3:0] lvds_data;

    lvds_source #(.CLOCK_DELAY(0.015)) front_end (.lvds_clk, .lvds_frame, .lvds_data);

    // SRAM
    wire [35:0] sram_dq;
    wire [3:0]  sram_bw_n;
    wire [19:0] sram_addr;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_adv_ld;
    wire        sram_oe_n;
    wire        sram_clk;

    sram_standin sram (
        .sram_clk, .sram_addr, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n
    );

    // Ethernet PHY and host
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    wire       phy_mdc;
    wire       phy_reset_n;
    tri1       phy_mdio;

    rgmii_host host (
        .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
    );

    ssa_top dut (
        .lvds_clk, .lvds_frame, .lvds_data,
        .sram_dq, .sram_bw_n, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk,
        .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
        .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n,
        .clk_osc25, .board_reset_n, .led
    );

    // early release of the PHY reset, as in the smoke test
    preload preload ();

    // Checks start this many clk_osc25 cycles after board_reset_n rises
    integer check_after = 0;
    integer run_us = 200;
    reg checking = 1'b0;

    // watched signals, each with its first and last unknown time
    localparam integer WATCHED = 38;
    reg [8*32-1:0] names [0:WATCHED-1];
    real first_unknown [0:WATCHED-1];
    real last_unknown [0:WATCHED-1];
    real first_checked [0:WATCHED-1];
    integer unknown_samples [0:WATCHED-1];
    integer in_window [0:WATCHED-1];
    integer i;

    initial begin
        names[0] = "sram_ce_n";
        names[1] = "sram_we_n";
        names[2] = "sram_oe_n";
        names[3] = "sram_adv_ld";
        names[4] = "sram_bw_n";
        names[5] = "sram_clk";
        names[6] = "rgmii_tx_ctl";
        names[7] = "rgmii_txc";
        names[8] = "phy_mdc";
        names[9] = "phy_reset_n";
        names[10] = "led";
        names[11] = "sram_dq driven by the FPGA";
        names[12] = "sram_dq contention";
        names[13] = "sram_addr with sram_ce_n low";
        names[14] = "rgmii_txd with rgmii_tx_ctl";
        names[15] = "phy_mdio";
        names[16] = "dut.fault";
        names[17] = "dut.rst_sample";
        names[18] = "dut.bin_valid";
        names[19] = "dut.rst_core";
        names[20] = "dut.rst_eth_tx";
        names[21] = "dut.plls_locked";
        names[22] = "dut.rst_core_half";
        names[23] = "dut.sample_strobe";
        names[24] = "dut.sample_locked";
        names[25] = "dut.tap_valid";
        names[26] = "dut.average_done";
        names[27] = "dut.average_void";
        names[28] = "dut.bin_ready";
        names[29] = "dut.ring_ready";
        names[30] = "dut.mailbox_send";
        names[31] = "dut.search_running";
        names[32] = "dut.candidate_start";
        names[33] = "dut.retune_request";
        names[34] = "dut.retune_accepted";
        names[35] = "dut.mailbox_ready";
        names[36] = "dut.channel_settling";
        names[37] = "dut.channel_busy";
        for (i = 0; i < WATCHED; i = i + 1) begin
            first_unknown[i] = -1.0;
            last_unknown[i] = -1.0;
            first_checked[i] = -1.0;
            unknown_samples[i] = 0;
            in_window[i] = 0;
        end
    end

    // forced unknown on one output, to show that the check fails
    initial begin
        if ($test$plusargs("force_unknown")) begin
            #150_000.0;
            $display("%t four-state: forcing sram_we_n to x", $realtime);
            force sram_we_n = 1'bx;
            #100.0;
            release sram_we_n;
        end
    end

    task note(input integer index, input unknown);
        begin
            if (unknown) begin
                if (first_unknown[index] < 0.0) first_unknown[index] = $realtime;
                last_unknown[index] = $realtime;
                unknown_samples[index] = unknown_samples[index] + 1;
                if (checking && in_window[index] == 0) first_checked[index] = $realtime;
                if (checking) in_window[index] = in_window[index] + 1;
            end
        end
    endtask

    function has_x(input [35:0] value, input integer width);
        integer b;
        begin
            has_x = 1'b0;
            for (b = 0; b < width; b = b + 1) if (value[b] === 1'bx) has_x = 1'b1;
        end
    endfunction

    // Sample every 250 ps, so that a value held for any part of a clock
    // phase is seen but a glitch inside one time step is not.
    reg sram_driving;

    always begin
        #0.25;
        sram_driving = sram.driving && sram_oe_n === 1'b0;
        note(0, ^sram_ce_n === 1'bx);
        note(1, ^sram_we_n === 1'bx);
        note(2, ^sram_oe_n === 1'bx);
        note(3, ^sram_adv_ld === 1'bx);
        note(4, ^sram_bw_n === 1'bx);
        note(5, ^sram_clk === 1'bx);
        note(6, ^rgmii_tx_ctl === 1'bx);
        note(7, ^rgmii_txc === 1'bx);
        note(8, ^phy_mdc === 1'bx);
        note(9, ^phy_reset_n === 1'bx);
        note(10, ^led === 1'bx);
        note(11, !sram_driving && has_x(sram_dq, 36));
        note(12, sram_driving && has_x(sram_dq, 36));
        note(13, sram_ce_n !== 1'b1 && ^sram_addr === 1'bx);
        note(14, rgmii_tx_ctl !== 1'b0 && ^rgmii_txd === 1'bx);
        note(15, phy_mdio === 1'bx);
        note(16, ^dut.fault === 1'bx);
        note(17, ^dut.rst_sample === 1'bx);
        note(18, ^dut.bin_valid === 1'bx);
        note(19, ^dut.rst_core === 1'bx);
        note(20, ^dut.rst_eth_tx === 1'bx);
        note(21, ^dut.plls_locked === 1'bx);
        note(22, ^dut.rst_core_half === 1'bx);
        note(23, ^dut.sample_strobe === 1'bx);
        note(24, ^dut.sample_locked === 1'bx);
        note(25, ^dut.tap_valid === 1'bx);
        note(26, ^dut.average_done === 1'bx);
        note(27, ^dut.average_void === 1'bx);
        note(28, ^dut.bin_ready === 1'bx);
        note(29, ^dut.ring_ready === 1'bx);
        note(30, ^dut.mailbox_send === 1'bx);
        note(31, ^dut.search_running === 1'bx);
        note(32, ^dut.candidate_start === 1'bx);
        note(33, ^dut.retune_request === 1'bx);
        note(34, ^dut.retune_accepted === 1'bx);
        note(35, ^dut.mailbox_ready === 1'bx);
        note(36, ^dut.channel_settling === 1'bx);
        note(37, ^dut.channel_busy === 1'bx);
    end

    integer passed = 0;
    integer failed = 0;
    integer entry;
    reg [31:0] session;
    reg [31:0] search_control;
    reg [31:0] candidate_offset;
    reg [31:0] candidate_mode;
    reg [31:0] final_status;

    task verdict(input [8*56-1:0] name, input ok);
        begin
            if (ok === 1'b1) passed = passed + 1;
            else failed = failed + 1;
            $display("four-state %0s: %0s", name, ok === 1'b1 ? "pass" : "FAIL");
        end
    endtask

    // Count channel outputs and ring writes, to show that the search has
    // reached the frame rings
    wire [7:0] out_valid = {dut.\g_channel[7].out_valid , dut.\g_channel[6].out_valid ,
                            dut.\g_channel[5].out_valid , dut.\g_channel[4].out_valid ,
                            dut.\g_channel[3].out_valid , dut.\g_channel[2].out_valid ,
                            dut.\g_channel[1].out_valid , dut.\g_channel[0].out_valid };
    wire [7:0] ring_write = {dut.\g_channel[7].u_ring.write_enable , dut.\g_channel[6].u_ring.write_enable ,
                             dut.\g_channel[5].u_ring.write_enable , dut.\g_channel[4].u_ring.write_enable ,
                             dut.\g_channel[3].u_ring.write_enable , dut.\g_channel[2].u_ring.write_enable ,
                             dut.\g_channel[1].u_ring.write_enable , dut.\g_channel[0].u_ring.write_enable };
    reg [7:0] delivered = 8'h00;
    integer channel_outputs = 0;
    integer ring_writes = 0;
    integer c;

    always @(posedge dut.clk_sample) begin
        for (c = 0; c < 8; c = c + 1) begin
            if (out_valid[c] === 1'b1) begin
                delivered[c] = 1'b1;
                channel_outputs = channel_outputs + 1;
            end
            if (ring_write[c] === 1'b1) ring_writes = ring_writes + 1;
        end
    end

    // progress
    initial forever begin
        #10_000.0;
        $display("%t four-state: running, led %b, channel settling %b, %0d channel outputs, %0d ring writes",
                 $realtime, led, dut.channel_settling, channel_outputs, ring_writes);
        $fflush;
    end

    initial begin
        if ($value$plusargs("check_after=%d", check_after)) ;
        if ($value$plusargs("run_us=%d", run_us)) ;

        // release the board reset, then open the check window
        #1.0;
        board_reset_n = 1'b0;
        #999.0;
        board_reset_n = 1'b1;
        $display("%t four-state: board reset released, checks start %0d clk_osc25 cycles later",
                 $realtime, check_after);
        repeat (check_after) @(posedge clk_osc25);
        checking = 1'b1;
        $display("%t four-state: checking", $realtime);

        // Exchange a few frames so that the transmit path is busy
        wait (led[0] === 1'b1);
        #1000.0;
        preload.apply;
        fork : wait_for_phy
            begin
                wait (phy_reset_n === 1'b1);
                disable wait_for_phy;
            end
            begin
                #1000.0;
                disable wait_for_phy;
            end
        join
        #4000.0;
        host.request("OPEN", 32'd0, 32'd1, 16'h0001, 16'd1, 32'd0, 1, {96'd0, 32'h0BADCAFE});
        session = host.reply_session;
        host.request("READ ID", session, 32'd2, 16'h0002, 16'd1, 32'h000000, 0, 128'd0);
        host.request("READ STATUS", session, 32'd3, 16'h0002, 16'd1, 32'h000002, 0, 128'd0);
        $display("%t four-state: STATUS %h, led %b", $realtime, host.reply_data, led);

        // Fill the candidate list, one entry for each channel
        host.request("CANDIDATE COUNT", session, 32'd4, 16'h0003, 16'd1, 32'h00080B, 1, {96'd0, 32'd8});
        for (entry = 0; entry < 8; entry = entry + 1) begin
            candidate_offset = 32'h0041_8937 * (entry + 1);
            candidate_mode = (entry % 4) << 4;
            host.request("CANDIDATE", session, 32'd5 + entry, 16'h0003, 16'd4, 32'h00080C, 4,
                         {entry, candidate_offset, candidate_mode, 32'd1});
        end

        // start the search and read it back
        host.request("SEARCH START", session, 32'd13, 16'h0003, 16'd1, 32'h000800, 1, {96'd0, 32'd1});
        $display("%t four-state: search started", $realtime);
        host.request("SEARCH CONTROL", session, 32'd14, 16'h0002, 16'd1, 32'h000800, 0, 128'd0);
        search_control = host.reply_data;
        host.request("PROGRESS", session, 32'd15, 16'h0002, 16'd1, 32'h000810, 0, 128'd0);
        $display("%t four-state: SEARCH_CONTROL %h, PROGRESS %0d, led %b", $realtime, search_control,
                 host.reply_data, led);

        if ($realtime < run_us * 1000.0) #(run_us * 1000.0 - $realtime);
        $display("%t four-state: end of run, led %b, channel settling %b, %0d channel outputs, %0d ring writes",
                 $realtime, led, dut.channel_settling, channel_outputs, ring_writes);
        host.request("STATUS", session, 32'd16, 16'h0002, 16'd1, 32'h000002, 0, 128'd0);
        final_status = host.reply_data;
        host.request("PROGRESS", session, 32'd17, 16'h0002, 16'd1, 32'h000810, 0, 128'd0);
        $display("%t four-state: STATUS %h, PROGRESS %0d", $realtime, final_status, host.reply_data);

        // one line per watched signal
        for (i = 0; i < WATCHED; i = i + 1) begin
            if (in_window[i] == 0) begin
                passed = passed + 1;
                if (first_unknown[i] < 0.0)
                    $display("four-state %0s: pass, never unknown", names[i]);
                else
                    $display("four-state %0s: pass, unknown only before the checks, from %0.2f to %0.2f ns",
                             names[i], first_unknown[i], last_unknown[i]);
            end else begin
                failed = failed + 1;
                $display("four-state %0s: FAIL, unknown in %0d samples after the checks start, first at %0.2f ns, last at %0.2f ns",
                         names[i], in_window[i], first_checked[i], last_unknown[i]);
            end
        end

        // the search itself, counted with the signals
        verdict("host exchanges", host.failed == 0 && host.passed > 0);
        verdict("search running (SEARCH_CONTROL, STATUS bit 4, led[2])",
                search_control[0] === 1'b1 && final_status[4] === 1'b1 && led[2] === 1'b1);
        verdict("every channel delivers outputs", delivered === 8'hFF && dut.channel_settling === 8'h00);
        verdict("channel outputs reach the frame rings", ring_writes > 0);
        $display("four-state: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
