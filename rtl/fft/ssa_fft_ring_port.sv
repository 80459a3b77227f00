// FFT side of one ring read port

module ssa_fft_ring_port (
    input  logic                       clk,
    input  logic                       rst,
    // verilator lint_off SYMRSVDWORD
    input  logic                       abort,
    // verilator lint_on SYMRSVDWORD

    input  logic                       read_enable,
    input  logic [11:0]                read_address,
    input  logic                       release_frame,

    // Keep the register names, so that the region script finds them under
    // this instance. Synthesis would otherwise name some after ring nets.
    (* keep *) output logic signed [17:0] sample_i,
    (* keep *) output logic signed [17:0] sample_q,

    (* keep *) output logic            ring_read_enable,
    (* keep *) output logic [11:0]     ring_read_address,
    output logic                       ring_release,
    input  logic signed [17:0]         ring_read_i,
    input  logic signed [17:0]         ring_read_q
);

    // strobe, address and release towards the ring
    (* keep *) logic release_held;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ring_read_enable <= 1'b0;
            release_held <= 1'b0;
        end else begin
            ring_read_enable <= read_enable && !abort;
            release_held <= release_frame && !abort;
        end
    end

    // Load the address only with this port's strobe. The eight copies would
    // otherwise be merged into one register by synthesis.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) ring_read_address <= '0;
        else if (read_enable) ring_read_address <= read_address;
    end

    // The held release is dropped in an abort cycle too, so that the ring
    // never sees a release after the abort that cut its frame.
    assign ring_release = release_held && !abort;

    // track the strobe to its data
    logic [1:0] due;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) due <= '0;
        else due <= {due[0], ring_read_enable};
    end

    // Keep the data at zero unless it is due, so that the engine can merge
    // the eight ports with an OR instead of a multiplexer.
    always_ff @(posedge clk) begin
        if (due[1]) begin
            sample_i <= ring_read_i;
            sample_q <= ring_read_q;
        end else begin
            sample_i <= '0;
            sample_q <= '0;
        end
    end

endmodule
