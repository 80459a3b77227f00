`timescale 1ns/1ps
// Sample path records of channel 0

module sample_streams;

    // The RTL as the synthesis front end writes it and the flattened
    // netlist share these net names. A name that synthesis drops stops
    // the compile of the netlist run, so the check cannot pass unseen.
    wire        clk_sample = tb_smoke.dut.clk_sample;
    wire        strobe = tb_smoke.dut.sample_strobe;
    wire [23:0] phase = tb_smoke.dut.sample_phase;
    wire        error = tb_smoke.dut.sample_error;
    wire        locked = tb_smoke.dut.sample_locked;
    wire [47:0] index = tb_smoke.dut.sample_index;

    wire        cic_valid = tb_smoke.dut.\g_channel[0].u_channel.cic_valid ;
    wire        cic_q = tb_smoke.dut.\g_channel[0].u_channel.cic_q ;
    wire [31:0] cic_data = tb_smoke.dut.\g_channel[0].u_channel.cic_data ;
    wire [48:0] cic_tag = tb_smoke.dut.\g_channel[0].u_channel.cic_tag ;

    wire        fir_valid = tb_smoke.dut.\g_channel[0].u_channel.fir_valid ;
    wire        fir_q = tb_smoke.dut.\g_channel[0].u_channel.fir_q ;
    wire [31:0] fir_data = tb_smoke.dut.\g_channel[0].u_channel.fir_data ;
    wire [48:0] fir_tag = tb_smoke.dut.\g_channel[0].u_channel.fir_tag ;

    wire        band_q = tb_smoke.dut.\g_channel[0].u_channel.band_q ;
    wire [31:0] band_data = tb_smoke.dut.\g_channel[0].u_channel.band_data ;
    wire [48:0] band_tag = tb_smoke.dut.\g_channel[0].u_channel.band_tag ;
    wire [17:0] limited = tb_smoke.dut.\g_channel[0].u_channel.limited ;
    wire        clipped = tb_smoke.dut.\g_channel[0].u_channel.clipped ;

    wire        settling = tb_smoke.dut.\g_channel[0].settling ;
    wire [17:0] out_i = tb_smoke.dut.\g_channel[0].out_i ;
    wire [17:0] out_q = tb_smoke.dut.\g_channel[0].out_q ;
    wire [47:0] out_index = tb_smoke.dut.\g_channel[0].out_index ;

    wire        ring_write = tb_smoke.dut.\g_channel[0].u_ring.write_enable ;
    wire [12:0] ring_position = tb_smoke.dut.\g_channel[0].u_ring.write_position ;
    wire [17:0] ring_i = tb_smoke.dut.\g_channel[0].u_ring.in_i ;
    wire [17:0] ring_q = tb_smoke.dut.\g_channel[0].u_ring.in_q ;

    integer file = 0;
    integer samples = 0;
    integer band_pairs = 0;
    integer outputs = 0;
    integer ring_writes = 0;
    reg [8*256-1:0] path;
    reg started = 1'b0;
    reg tracing = 1'b0;
    reg settling_previous = 1'b0;
    reg [48:0] band_tag_previous;
    reg [47:0] out_index_previous;

    initial if ($value$plusargs("streams=%s", path)) file = $fopen(path, "w");

    // Sample in the middle of each clk_sample cycle, when every register
    // output has settled. Records start with the first sample strobe, after
    // the sample reset. The netlist keeps no valid net of the half-band, so
    // its output registers and the gain stage behind them are traced in
    // every cycle from the first retune on.
    always @(negedge clk_sample) if (file != 0) begin
        if (strobe === 1'b1) started = 1'b1;

        if (started && strobe === 1'b1) begin
            $fwrite(file, "rx %0t %h %h %b %b\n", $time, index, phase, error, locked);
            samples = samples + 1;
        end

        if (started && cic_valid === 1'b1)
            $fwrite(file, "cic %0t %b %h %h\n", $time, cic_q, cic_data, cic_tag);

        if (started && fir_valid === 1'b1)
            $fwrite(file, "fir %0t %b %h %h\n", $time, fir_q, fir_data, fir_tag);

        if (started && settling !== settling_previous) begin
            $fwrite(file, "settling %0t %b\n", $time, settling);
            if (settling === 1'b1) tracing = 1'b1;
        end
        settling_previous = settling;

        if (tracing) begin
            $fwrite(file, "band %0t %b %h %h %h %b\n", $time, band_q, band_data, band_tag, limited, clipped);
            if (band_tag !== band_tag_previous) band_pairs = band_pairs + 1;
        end
        band_tag_previous = band_tag;

        if (started && out_index !== out_index_previous) begin
            $fwrite(file, "out %0t %h %h %h\n", $time, out_index, out_i, out_q);
            outputs = outputs + 1;
        end
        out_index_previous = out_index;

        if (started && ring_write === 1'b1) begin
            $fwrite(file, "ring %0t %h %h %h\n", $time, ring_position, ring_i, ring_q);
            ring_writes = ring_writes + 1;
        end
    end

    task close;
        if (file != 0) $fclose(file);
    endtask

endmodule
