// DFT filter bank against a mutant of its clock gates

module gate_te_miter (
    input  wire         clk,
    input  wire         dp_rst_n,
    input  wire         scan_in,
    input  wire         in_valid,
    input  wire         in_sample,
    input  wire         in_sweep,
    input  wire         in_pass,
    input  wire [31:0]  in_newest,
    input  wire [215:0] in_t
);

    (* gclk *) reg step;

    // Scan enable held low, or free with the data compared only with out_valid
`ifdef SCAN_FREE
    wire scan_en = scan_in;
    wire compare_always = 1'b0;
`else
    wire scan_en = 1'b0;
    wire compare_always = 1'b1;
`endif

    wire         ref_valid, ref_sample, ref_sweep, ref_pass;
    wire         mut_valid, mut_sample, mut_sweep, mut_pass;
    wire [31:0]  ref_newest, mut_newest;
    wire [215:0] ref_bins, mut_bins;

    dft_bank u_ref (
        .clk(clk), .dp_rst_n(dp_rst_n), .scan_en(scan_en),
        .in_valid(in_valid), .in_sample(in_sample), .in_sweep(in_sweep), .in_pass(in_pass),
        .in_newest(in_newest), .in_t(in_t),
        .out_valid(ref_valid), .out_sample(ref_sample), .out_sweep(ref_sweep), .out_pass(ref_pass),
        .out_newest(ref_newest), .out_bins(ref_bins)
    );

    dft_bank_mutant u_mut (
        .clk(clk), .dp_rst_n(dp_rst_n), .scan_en(scan_en),
        .in_valid(in_valid), .in_sample(in_sample), .in_sweep(in_sweep), .in_pass(in_pass),
        .in_newest(in_newest), .in_t(in_t),
        .out_valid(mut_valid), .out_sample(mut_sample), .out_sweep(mut_sweep), .out_pass(mut_pass),
        .out_newest(mut_newest), .out_bins(mut_bins)
    );

    // Reset first; the clock toggles each step and inputs move only with its rise
    reg started = 1'b0;
    reg settled = 1'b0;
    reg seen = 1'b0;

    always @(*) begin
        if (!started) assume (!dp_rst_n);
    end

    always @(posedge step) begin
        started <= 1'b1;
        settled <= started;
        if (ref_valid) seen <= 1'b1;
        if (started) begin
            assume (clk != $past(clk));
            if (!$rose(clk)) begin
                assume ($stable({dp_rst_n, scan_in}));
                assume ($stable({in_valid, in_sample, in_sweep, in_pass}));
                assume ($stable(in_newest));
                assume ($stable(in_t));
            end
        end
    end

    // Same sideband always; same data with each entry, and between entries once one
    // has left while the scan enable is held low
    always @(posedge step) begin
        if (settled) begin
            assert ({ref_valid, ref_sample, ref_sweep, ref_pass} == {mut_valid, mut_sample, mut_sweep, mut_pass});
            if (ref_valid || (compare_always && seen)) begin
                assert (ref_newest == mut_newest);
                assert (ref_bins == mut_bins);
            end
        end
    end

    // Entries leave, after and between resets
    reg reset_seen = 1'b0;

    always @(posedge step) begin
        if (settled && !dp_rst_n) reset_seen <= 1'b1;
        if (settled) begin
            cover (ref_valid);
            cover (reset_seen && ref_valid && seen);
        end
    end

endmodule
