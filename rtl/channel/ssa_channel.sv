// Zoom channel

module ssa_channel #(
    // verilator lint_off UNUSEDPARAM
    // The channel number is carried for the frame ring and is not used inside.
    parameter int CHANNEL = 0
    // verilator lint_on UNUSEDPARAM
) (
    input  logic               clk_sample,
    input  logic               rst_sample,
    input  logic               sample_strobe,
    input  logic signed [23:0] sample_phase,
    input  logic               sample_error,
    input  logic               sample_locked,
    input  logic [47:0]        sample_index,
    input  logic               retune_valid,
    input  ssa_pkg::retune_t   retune,
    output logic               out_valid,
    output logic signed [17:0] out_i,
    output logic signed [17:0] out_q,
    output logic               out_saturated,
    output logic               out_error,
    output logic [47:0]        out_index,
    output logic [7:0]         out_tuning,
    output logic               out_overlap,
    output logic               settling
);

    localparam int TAG_BITS = 49;
    localparam int SETTLE = ssa_pkg::SETTLE_SAMPLES;

    // register the ports
    logic               strobe_in;
    logic               locked_in;
    logic signed [23:0] phase_in;
    logic               error_in;
    logic [47:0]        index_in;
    ssa_pkg::retune_t   settings_in;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            strobe_in <= 1'b0;
            locked_in <= 1'b0;
        end else begin
            strobe_in <= sample_strobe;
            locked_in <= sample_locked;
        end
    end

    always_ff @(posedge clk_sample) begin
        phase_in    <= sample_phase;
        error_in    <= sample_error;
        index_in    <= sample_index;
        settings_in <= retune;
    end

    // register the retune once per group of sinks
    // Each copy of the clear drives at most about 64 sinks. The copies sit in
    // blocks marked keep, because synthesis would otherwise merge them into one.
    localparam int CLEARS = 6;

    logic [CLEARS-1:0] clear_copy;

    for (genvar n = 0; n < CLEARS; n++) begin : g_clear
        (* keep *)
        always_ff @(posedge clk_sample or posedge rst_sample) begin
            if (rst_sample) clear_copy[n] <= 1'b0;
            else clear_copy[n] <= retune_valid;
        end
    end

    logic clear;
    logic clear_settings;
    logic clear_mixer;
    logic clear_cic;
    logic clear_fir;
    logic clear_band;

    assign {clear_band, clear_fir, clear_cic, clear_mixer, clear_settings, clear} = clear_copy;

    // latch the settings at a retune
    // A retune restarts every stage behind the sample register, and a sample
    // taken in the same cycle becomes the first sample of the new tuning.
    logic             active;
    ssa_pkg::retune_t settings;
    logic [11:0]      cic_mask;
    logic [11:0]      output_mask;

    // The reserved decimation code 7 runs as code 6.
    logic [2:0] code;

    assign code = settings_in.decimation == 3'd7 ? 3'd6 : settings_in.decimation;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            settings <= '0;
        end else if (clear_settings) begin
            settings <= settings_in;
            if (settings_in.decimation == 3'd7) settings.decimation <= 3'd6;
        end
    end

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            active      <= 1'b0;
            cic_mask    <= '0;
            output_mask <= '0;
        end else if (clear) begin
            active      <= 1'b1;
            cic_mask    <= 12'((16 << code) - 1);
            output_mask <= 12'((64 << code) - 1);
        end
    end

    // take a locked sample
    logic               take;
    logic               taken;
    logic signed [23:0] taken_phase;
    logic               taken_error;
    logic [47:0]        taken_index;

    assign take = strobe_in & locked_in & (active | clear);

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) taken <= 1'b0;
        else taken <= take;
    end

    always_ff @(posedge clk_sample) begin
        if (take) begin
            taken_phase <= phase_in;
            taken_error <= error_in;
            taken_index <= index_in;
        end
    end

    // count samples and collect the error flag of each output period
    logic [11:0]         count;
    logic                cic_last;
    logic                output_last;
    logic                error_seen;
    logic [TAG_BITS-1:0] tag;

    assign cic_last    = (count & cic_mask) == cic_mask;
    assign output_last = (count & output_mask) == output_mask;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            count      <= '0;
            error_seen <= 1'b0;
        end else if (clear) begin
            count      <= '0;
            error_seen <= 1'b0;
        end else if (taken) begin
            count      <= count + 12'd1;
            error_seen <= ~output_last & (error_seen | taken_error);
        end
    end

    // Load the tag a cycle after the period's last sample, so that the count
    // compare drives one register rather than the 49 enables of the tag. The
    // index still holds that sample, because samples are two cycles apart,
    // and the tag is read no earlier than the mixer's output.
    logic tag_load;
    logic tag_error;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) tag_load <= 1'b0;
        else            tag_load <= taken & output_last;
    end

    always_ff @(posedge clk_sample) begin
        tag_error <= error_seen | taken_error;
        if (tag_load) tag <= {taken_index, tag_error};
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk_sample) begin
        if (!rst_sample && taken && take) $error("ssa_channel: samples taken in consecutive cycles");
    end
`endif

    // oscillator and mixer
    logic               mixed_valid;
    logic               mixed_q;
    logic signed [23:0] mixed;
    logic               mixed_last;

    ssa_channel_mixer mixer (
        .clk       (clk_sample),
        .rst       (rst_sample),
        .clear     (clear_mixer),
        .offset    (settings.offset),
        .in_valid  (taken),
        .in_phase  (taken_phase),
        .in_mark   (cic_last),
        .out_valid (mixed_valid),
        .out_q     (mixed_q),
        .out_data  (mixed),
        .out_mark  (mixed_last)
    );

    // CIC
    // Keep the valid nets between the stages by name, because synthesis no
    // longer keeps them on its own and the netlist smoke test follows them.
    (* keep *)
    logic                cic_valid;
    logic                cic_q;
    logic signed [31:0]  cic_data;
    logic [TAG_BITS-1:0] cic_tag;

    ssa_channel_cic #(.TAG_BITS(TAG_BITS)) cic (
        .clk        (clk_sample),
        .rst        (rst_sample),
        .clear      (clear_cic),
        .decimation (settings.decimation),
        .in_valid   (mixed_valid),
        .in_q       (mixed_q),
        .in_data    (mixed),
        .in_last    (mixed_last),
        .in_tag     (tag),
        .out_valid  (cic_valid),
        .out_q      (cic_q),
        .out_data   (cic_data),
        .out_tag    (cic_tag)
    );

    // coefficient table shared by both filters
    logic [4:0]         compensation_tap;
    logic signed [17:0] compensation;
    logic [6:0]         halfband_tap;
    logic signed [17:0] halfband;

    ssa_channel_taps coefficients (
        .clk              (clk_sample),
        .compensation_tap (compensation_tap),
        .compensation     (compensation),
        .halfband_tap     (halfband_tap),
        .halfband         (halfband)
    );

    // compensating FIR
    (* keep *)
    logic                fir_valid;
    logic                fir_q;
    logic signed [31:0]  fir_data;
    logic [TAG_BITS-1:0] fir_tag;

    ssa_channel_filter #(
        .DEPTH_BITS (5),
        .PRODUCTS   (24),
        .HALFBAND   (1'b0),
        .TAP_BITS   (5),
        .TAG_BITS   (TAG_BITS)
    ) fir (
        .clk         (clk_sample),
        .rst         (rst_sample),
        .clear       (clear_fir),
        .in_valid    (cic_valid),
        .in_q        (cic_q),
        .in_data     (cic_data),
        .in_tag      (cic_tag),
        .tap         (compensation_tap),
        .coefficient (compensation),
        .out_valid   (fir_valid),
        .out_q       (fir_q),
        .out_data    (fir_data),
        .out_tag     (fir_tag)
    );

    // half-band, 34 odd-offset taps and the centre
    logic                band_valid;
    logic                band_q;
    logic signed [31:0]  band_data;
    logic [TAG_BITS-1:0] band_tag;

    ssa_channel_filter #(
        .DEPTH_BITS (7),
        .PRODUCTS   (35),
        .HALFBAND   (1'b1),
        .TAP_BITS   (7),
        .TAG_BITS   (TAG_BITS)
    ) half_band (
        .clk         (clk_sample),
        .rst         (rst_sample),
        .clear       (clear_band),
        .in_valid    (fir_valid),
        .in_q        (fir_q),
        .in_data     (fir_data),
        .in_tag      (fir_tag),
        .tap         (halfband_tap),
        .coefficient (halfband),
        .out_valid   (band_valid),
        .out_q       (band_q),
        .out_data    (band_data),
        .out_tag     (band_tag)
    );

    // gain shift
    logic               shifted_valid;
    logic               shifted_q;
    logic signed [47:0] shifted;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            shifted_valid <= 1'b0;
            shifted_q     <= 1'b0;
        end else begin
            shifted_valid <= band_valid & ~clear;
            shifted_q     <= band_q;
        end
    end

    always_ff @(posedge clk_sample) begin
        shifted <= 48'(band_data) <<< settings.gain;
    end

    // round and clip to 18 bits
    logic signed [33:0] scaled;
    logic               limited_valid;
    logic               limited_q;
    logic               overflow;
    logic               clipped;
    logic signed [17:0] limited;

    assign scaled   = 34'((shifted + 48'sd8192) >>> 14);
    assign overflow = ~(&scaled[33:17] | ~|scaled[33:17]);

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            limited_valid <= 1'b0;
            limited_q     <= 1'b0;
        end else begin
            limited_valid <= shifted_valid & ~clear;
            limited_q     <= shifted_q;
        end
    end

    always_ff @(posedge clk_sample) begin
        clipped <= overflow;
        limited <= !overflow ? scaled[17:0] : scaled[33] ? -18'sd131072 : 18'sd131071;
    end

    // hold I until Q arrives, then drop the settling outputs or present the pair
    // The tag is read two cycles after the half-band's Q word. It still holds
    // that run's tag, because half-band runs start at least 128 cycles apart.
    logic signed [17:0] held_i;
    logic               held_clipped;
    logic [6:0]         discarded;
    logic               present;

    always_ff @(posedge clk_sample) begin
        if (limited_valid & ~limited_q) begin
            held_i       <= limited;
            held_clipped <= clipped;
        end
    end

    // Decide a cycle ahead whether the next Q word is presented, so that the
    // output registers take their enable from one register. The discard count
    // cannot change in between, because Q words are at least 128 cycles apart.
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) present <= 1'b0;
        else present <= shifted_valid & shifted_q & ~clear & (discarded == 7'(SETTLE));
    end

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            discarded     <= '0;
            settling      <= 1'b0;
            out_valid     <= 1'b0;
            out_i         <= '0;
            out_q         <= '0;
            out_saturated <= 1'b0;
            out_error     <= 1'b0;
            out_index     <= '0;
        end else if (clear) begin
            discarded <= '0;
            settling  <= 1'b1;
            out_valid <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            if (present) begin
                out_valid     <= 1'b1;
                out_i         <= held_i;
                out_q         <= limited;
                out_saturated <= held_clipped | clipped;
                out_error     <= band_tag[0];
                out_index     <= band_tag[TAG_BITS-1:1];
            end else if (limited_valid & limited_q & (discarded != 7'(SETTLE))) begin
                discarded <= discarded + 7'd1;
                if (discarded == 7'(SETTLE - 1)) settling <= 1'b0;
            end
        end
    end

    assign out_tuning  = settings.tuning;
    assign out_overlap = settings.overlap;

endmodule
