`timescale 1ns/1ps
// Smoke test of ssa_top

module tb_smoke;

    // board
    reg clk_osc25 = 1'b0;
    reg board_reset_n = 1'b0;
    reg phy_int_n = 1'b1;
    wire [3:0] led;

    always #20.0 clk_osc25 = ~clk_osc25;

    // front end, with the clock edge EDGE_PS into each bit
    parameter integer EDGE_PS = 15;

    wire       lvds_clk;
    wire       lvds_frame;
    wire [3:0] lvds_data;

    lvds_source #(.CLOCK_DELAY(EDGE_PS / 1000.0)) front_end (.lvds_clk, .lvds_frame, .lvds_data);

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

    // The engine holds phy_reset_n low for 10 ms after a board reset and
    // receives nothing meanwhile. The preload module of the run sets the
    // flip-flop behind the pin early instead.
    preload preload ();

    // records of the sample path, compared between the runs by the script
    sample_streams streams ();

    localparam [31:0] NONCE = 32'hC0DE5A17;
    localparam [31:0] ID_VALUE = 32'h53534131;

    // Channel 0 at about 50 kHz, decimation 64, gain shift 0, overlap on
    localparam [31:0] OFFSET = 32'h0041_8937;
    localparam [31:0] MODE = 32'h0000_0100;
    localparam [31:0] AVERAGES = 32'd16;

    reg [31:0] session;
    reg [31:0] version;
    reg [8*256-1:0] reply_path;
    reg locked;
    reg released;
    reg seen;
    integer pairs_wanted = 24;
    integer outputs_wanted = 0;
    integer lock_limit_us = 60;

    // trained taps
    integer tap_low = -1;
    integer tap_high = -1;
    integer edge_low = -1;
    integer edge_high = -1;
    integer lane;
    reg [31:0] lane_word;
    reg [8*48-1:0] lane_check;

    // Tap of each lane's DELAYF model. Synthesis and the RTL elaboration
    // both flatten the design, so the cell has the same name in both runs.
    function integer delay_tap(input integer lane_number);
        case (lane_number)
            0: delay_tap = dut.\u_lvds_rx.gen_lane[0].delay .taps;
            1: delay_tap = dut.\u_lvds_rx.gen_lane[1].delay .taps;
            2: delay_tap = dut.\u_lvds_rx.gen_lane[2].delay .taps;
            3: delay_tap = dut.\u_lvds_rx.gen_lane[3].delay .taps;
            default: delay_tap = dut.\u_lvds_rx.gen_lane[4].delay .taps;
        endcase
    endfunction

    // Wait for a condition until an absolute time in ns
    task wait_until(input [8*48-1:0] name, input integer limit_ns, input integer kind);
        begin
            seen = 1'b0;
            fork : waiting
                begin
                    case (kind)
                        0: wait (led[1] === 1'b1);
                        1: wait (streams.band_pairs >= pairs_wanted && streams.outputs >= outputs_wanted);
                    endcase
                    seen = 1'b1;
                    disable waiting;
                end
                begin
                    if ($realtime < limit_ns) #(limit_ns - $realtime);
                    disable waiting;
                end
            join
            host.check(name, seen);
        end
    endtask

    initial begin
        if ($value$plusargs("replies=%s", reply_path)) host.reply_file = $fopen(reply_path, "w");
        if ($value$plusargs("band_pairs=%d", pairs_wanted)) ;
        if ($value$plusargs("outputs=%d", outputs_wanted)) ;
        if ($value$plusargs("lock_limit_us=%d", lock_limit_us)) ;
        if ($value$plusargs("tap_low=%d", tap_low)) ;
        if ($value$plusargs("tap_high=%d", tap_high)) ;
        if ($value$plusargs("edge_low=%d", edge_low)) ;
        if ($value$plusargs("edge_high=%d", edge_high)) ;
        $display("%t smoke: clock edge %0d ps into each bit, expected edge %0d to %0d, tap %0d to %0d",
                 $realtime, EDGE_PS, edge_low, edge_high, tap_low, tap_high);

        // board reset for 1 us, then wait for both PLLs
        $display("%t smoke: board reset asserted", $realtime);
        #1000.0;
        board_reset_n = 1'b1;
        $display("%t smoke: board reset released", $realtime);
        locked = 1'b0;
        fork : wait_for_lock
            begin
                wait (led[0] === 1'b1);
                locked = 1'b1;
                disable wait_for_lock;
            end
            begin
                #20_000.0;
                disable wait_for_lock;
            end
        join
        host.check("PLLs lock (led[0])", locked);
        $display("%t smoke: PLLs locked", $realtime);

        // Release the PHY reset, then give the receive clock watchdog time
        // to count its good edges
        #1000.0;
        preload.apply;
        released = 1'b0;
        fork : wait_for_phy
            begin
                wait (phy_reset_n === 1'b1);
                released = 1'b1;
                disable wait_for_phy;
            end
            begin
                #1000.0;
                disable wait_for_phy;
            end
        join
        host.check("phy_reset_n rises after the preload", released);
        #4000.0;

        // open a session
        host.request("OPEN", 32'd0, 32'd1, 16'h0001, 16'd1, 32'd0, 1, {96'd0, NONCE});
        session = host.reply_session;
        host.check("OPEN opcode", host.reply_opcode === 16'h8001);
        host.check("OPEN sequence", host.reply_sequence === 32'd1);
        host.check("OPEN status", host.reply_status === 32'd0);
        host.check("OPEN session holds the nonce", session[23:0] === NONCE[23:0] && ^session !== 1'bx);
        host.check("OPEN echoes the nonce", host.reply_words >= 2 && host.reply_data === NONCE);
        if (!host.arrived) finish;

        // Stage channel 0 and retune it by hand. The channel starts with
        // the first locked sample, so the retune need not wait for lock.
        host.request("WRITE SETTINGS", session, 32'd2, 16'h0003, 16'd3, 32'h000101, 3, {32'd0, OFFSET, MODE, AVERAGES});
        host.check("WRITE SETTINGS reply", host.reply_opcode === 16'h8003 && host.reply_count === 16'd0 &&
                   host.reply_sequence === 32'd2 && host.reply_status === 32'd0);
        host.request("WRITE RETUNE", session, 32'd3, 16'h0003, 16'd1, 32'h000100, 1, {96'd0, 32'd1});
        host.check("WRITE RETUNE reply", host.reply_opcode === 16'h8003 && host.reply_count === 16'd0 &&
                   host.reply_sequence === 32'd3 && host.reply_status === 32'd0);
        if (!host.arrived) finish;

        // read ID
        host.request("READ ID", session, 32'd4, 16'h0002, 16'd1, 32'h000000, 0, 128'd0);
        host.check("READ ID opcode", host.reply_opcode === 16'h8002);
        host.check("READ ID session and sequence", host.reply_session === session && host.reply_sequence === 32'd4);
        host.check("READ ID count and address", host.reply_count === 16'd1 && host.reply_address === 32'h0);
        host.check("READ ID status", host.reply_status === 32'd0);
        host.check("READ ID data", host.reply_words == 2 && host.reply_data === ID_VALUE);
        if (!host.arrived) finish;

        // read VERSION, whose value is compared between the runs by the script
        host.request("READ VERSION", session, 32'd5, 16'h0002, 16'd1, 32'h000001, 0, 128'd0);
        version = host.reply_data;
        host.check("READ VERSION opcode", host.reply_opcode === 16'h8002);
        host.check("READ VERSION session and sequence", host.reply_session === session && host.reply_sequence === 32'd5);
        host.check("READ VERSION count and address", host.reply_count === 16'd1 && host.reply_address === 32'h1);
        host.check("READ VERSION status", host.reply_status === 32'd0);
        host.check("READ VERSION data known", host.reply_words == 2 && ^version !== 1'bx);
        $display("%t smoke: VERSION %h", $realtime, version);
        if (!host.arrived) finish;

        // receiver lock on the live lanes
        wait_until("receiver locks (led[1])", lock_limit_us * 1000, 0);
        $display("%t smoke: receiver locked, %0d samples recorded", $realtime, streams.samples);
        if (!seen) finish;

        // receiver status, lock counts, alignment and lane taps
        host.request("READ RECEIVER", session, 32'd6, 16'h0002, 16'd9, 32'h004000, 0, 128'd0);
        host.check("READ RECEIVER reply", host.reply_opcode === 16'h8002 && host.reply_count === 16'd9 &&
                   host.reply_status === 32'd0 && host.reply_words == 10);
        host.check("receiver STATUS locked", host.reply_data[0] === 1'b1);

        // check the trained taps of LANE0 to LANE3 and FRAME
        host.check("expected taps given", tap_low >= 0 && tap_high >= tap_low && edge_low >= 0 && edge_high >= edge_low);
        for (lane = 0; lane < 5; lane = lane + 1) begin
            lane_word = host.get32(82 + 4 * lane);
            if (lane < 4) $sformat(lane_check, "LANE%0d", lane);
            else lane_check = "FRAME";
            $display("%t smoke: %0s %h, tap %0d, edge %0d, DELAYF tap %0d", $realtime, lane_check, lane_word,
                     lane_word[6:0], lane_word[14:8], delay_tap(lane));
            host.check({lane_check, " tap in the expected range"},
                       ^lane_word[14:0] !== 1'bx && lane_word[6:0] >= tap_low && lane_word[6:0] <= tap_high);
            host.check({lane_check, " edge in the expected range"},
                       ^lane_word[14:0] !== 1'bx && lane_word[14:8] >= edge_low && lane_word[14:8] <= edge_high);
            host.check({lane_check, " tap equal to its DELAYF tap"},
                       ^lane_word[6:0] !== 1'bx && lane_word[6:0] == delay_tap(lane));
        end

        // channel 0 state and current tuning
        host.request("READ CHANNEL", session, 32'd7, 16'h0002, 16'd4, 32'h000104, 0, 128'd0);
        host.check("READ CHANNEL reply", host.reply_opcode === 16'h8002 && host.reply_count === 16'd4 &&
                   host.reply_status === 32'd0 && host.reply_words == 5);
        host.check("channel 0 tuning 1, settling", host.reply_data[8:0] === 9'h101);
        host.check("channel 0 current offset", host.get32(70) === OFFSET);

        // The half-band delivers an I and Q word every 64 locked samples.
        // Channel outputs start after 64 discarded pairs, 4,096 locked
        // samples after the retune.
        wait_until("channel 0 delivers the window", 240_000, 1);
        $display("%t smoke: %0d receiver samples, %0d half-band pairs, %0d channel outputs, %0d ring writes",
                 $realtime, streams.samples, streams.band_pairs, streams.outputs, streams.ring_writes);
        finish;
    end

    // A request without any reply ends the run, because every later one
    // depends on it and a netlist run spends minutes on each retry.
    task finish;
        begin
            if (host.reply_file != 0) $fclose(host.reply_file);
            streams.close;
            $display("%t smoke: %0d passed, %0d failed", $realtime, host.passed, host.failed);
            $finish;
        end
    endtask

    // overall limit
    initial begin
        #250_000.0;
        host.check("finishes within 250 us", 1'b0);
        finish;
    end

    // progress
    initial forever begin
        #10_000.0;
        $display("%t smoke: running, led %b, %0d samples, %0d half-band pairs, %0d channel outputs",
                 $realtime, led, streams.samples, streams.band_pairs, streams.outputs);
        $fflush;
    end

endmodule
