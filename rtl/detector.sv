// Interference detector

module detector #(
    parameter int SWEEPS = 8
) (
    input  logic                   clk,
    input  logic                   dp_rst_n,
    input  logic                   scan_en,
    input  logic                   raw_valid,
    input  logic                   raw_sweep,
    input  logic [SWEEPS*32-1:0]   raw_x,
    input  logic                   in_valid,
    input  logic                   in_sample,
    input  logic                   in_sweep,
    input  logic                   in_pass,
    input  logic [31:0]            in_newest,
    input  logic [SWEEPS*36-1:0]   in_bins,
    input  logic [7:0]             cfg_threshold,
    output logic                   out_valid,
    output logic                   out_sample,
    output logic                   out_sweep,
    output logic                   out_pass,
    output logic [31:0]            out_newest,
    output logic [SWEEPS-1:0]      out_rise,
    output logic                   out_flag
);

    // Lane j takes sample j in the cycle that an entry arrives and sample
    // j + LANES in the next, and bins 2j and 2j + 1 in the same two cycles.
    // Entries are at least two cycles apart, so each lane is free again when
    // the next entry arrives.
    localparam int LANES = (SWEEPS + 1) / 2;
    localparam int SECOND = SWEEPS - LANES;
    localparam int NEWEST_LANE = SWEEPS - 1 - LANES;
    localparam int SUM_CELLS = 8;
    localparam logic [2:0] OLDER_SWEEPS = 3'(SWEEPS - 1);
    localparam logic [3:0] VOTES = 4'(SWEEPS / 2);

    // Approximate the magnitude of a raw sample
    function automatic logic [15:0] sample_magnitude(input logic [31:0] sample);
        logic [15:0] abs_i;
        logic [15:0] abs_q;
        logic [15:0] larger;
        logic [15:0] smaller;
        abs_i = sample[31] ? 16'(-sample[31:16]) : sample[31:16];
        abs_q = sample[15] ? 16'(-sample[15:0]) : sample[15:0];
        larger = (abs_i > abs_q) ? abs_i : abs_q;
        smaller = (abs_i > abs_q) ? abs_q : abs_i;
        return larger + (smaller >> 1);
    endfunction

    // Approximate the magnitude of a bin
    function automatic logic [17:0] bin_magnitude(input logic [35:0] bin);
        logic [17:0] abs_re;
        logic [17:0] abs_im;
        logic [17:0] larger;
        logic [17:0] smaller;
        abs_re = bin[35] ? 18'(-bin[35:18]) : bin[35:18];
        abs_im = bin[17] ? 18'(-bin[17:0]) : bin[17:0];
        larger = (abs_re > abs_im) ? abs_re : abs_im;
        smaller = (abs_re > abs_im) ? abs_im : abs_re;
        return larger + (smaller >> 1);
    endfunction

    // Newest-sample test

    logic       raw_valid_5;
    logic       raw_valid_6;
    logic       raw_valid_7;
    logic [8:0] newest_delay;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            raw_valid_5 <= 1'b0;
            raw_valid_6 <= 1'b0;
            raw_valid_7 <= 1'b0;
        end else begin
            raw_valid_5 <= raw_valid;
            raw_valid_6 <= raw_valid_5;
            raw_valid_7 <= raw_valid_6;
        end
    end

    // Copy the threshold at the sweep start
    logic       raw_threshold_clk;
    logic [7:0] raw_threshold;

    clock_gate u_raw_threshold_gate (
        .clk        (clk),
        .enable     (raw_valid & raw_sweep),
        .test_enable(scan_en),
        .gclk       (raw_threshold_clk)
    );

    always_ff @(posedge raw_threshold_clk) begin
        raw_threshold <= cfg_threshold;
    end

    // Take the magnitudes of each half in turn
    // The second half is read from raw_x in the cycle after raw_valid. The bank
    // controller loads its window only with a sample entry and entries are at
    // least two cycles apart, so raw_x holds in that cycle.
    logic        raw_magnitude_clk;
    logic [31:0] raw_sample [LANES];
    logic [15:0] raw_magnitude [LANES];

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            raw_sample[j] = raw_x[32*j+:32];
            if (j < SECOND && raw_valid_5) begin
                raw_sample[j] = raw_x[32*(j+LANES)+:32];
            end
        end
    end

    clock_gate u_raw_magnitude_gate (
        .clk        (clk),
        .enable     (raw_valid | raw_valid_5),
        .test_enable(scan_en),
        .gclk       (raw_magnitude_clk)
    );

    always_ff @(posedge raw_magnitude_clk) begin
        for (int j = 0; j < LANES; j++) begin
            raw_magnitude[j] <= sample_magnitude(raw_sample[j]);
        end
    end

    // Sum the older sweeps, the first half in the first cycle
    // The second half puts the partial sum in the place of the newest sample.
    logic        raw_partial_clk;
    logic        raw_sum_clk;
    logic [18:0] raw_term [LANES];
    logic [18:0] lane_sum;
    logic [18:0] raw_partial;
    logic [18:0] raw_sum;
    logic [18:0] raw_scaled;
    logic [7:0]  sum_threshold;

    always_comb begin
        lane_sum = '0;
        for (int j = 0; j < LANES; j++) begin
            raw_term[j] = 19'(raw_magnitude[j]);
            if (raw_valid_6 && j == NEWEST_LANE) begin
                raw_term[j] = raw_partial;
            end else if (raw_valid_6 && j >= SECOND) begin
                raw_term[j] = '0;
            end
            lane_sum = lane_sum + raw_term[j];
        end
    end

    clock_gate u_raw_partial_gate (
        .clk        (clk),
        .enable     (raw_valid_5),
        .test_enable(scan_en),
        .gclk       (raw_partial_clk)
    );

    always_ff @(posedge raw_partial_clk) begin
        raw_partial <= lane_sum;
    end

    // Copy the threshold along with the sum, because the next sweep start
    // can replace the first copy at the end of cycle 6.
    clock_gate u_raw_sum_gate (
        .clk        (clk),
        .enable     (raw_valid_6),
        .test_enable(scan_en),
        .gclk       (raw_sum_clk)
    );

    always_ff @(posedge raw_sum_clk) begin
        raw_sum <= lane_sum;
        raw_scaled <= 19'(OLDER_SWEEPS) * 19'(raw_magnitude[NEWEST_LANE]);
        sum_threshold <= raw_threshold;
    end

    // Scale the sum by the threshold, the low nibble first
    // Compare (N-1) m[N-1] with T times the sum over 16, rounded down. The
    // left side is an integer, so this equals the test on 16 (N-1) m[N-1].
    // The low nibble's share is rounded down on its own, which leaves the
    // sum with the high nibble's share unchanged. The high nibble is taken
    // in cycle 8, where raw_valid_7 is low because the next entry is at
    // least two cycles behind.
    logic        raw_low_clk;
    logic [3:0]  nibble;
    logic [22:0] nibble_product;
    logic [18:0] raw_low;
    logic [22:0] raw_limit;

    assign nibble = raw_valid_7 ? sum_threshold[3:0] : sum_threshold[7:4];
    assign nibble_product = 23'(nibble) * 23'(raw_sum);

    clock_gate u_raw_low_gate (
        .clk        (clk),
        .enable     (raw_valid_7),
        .test_enable(scan_en),
        .gclk       (raw_low_clk)
    );

    always_ff @(posedge raw_low_clk) begin
        raw_low <= 19'(nibble_product >> 4);
    end

    assign raw_limit = nibble_product + 23'(raw_low);

    // Delay the test result to the flag stage
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            newest_delay <= '0;
        end else begin
            newest_delay <= {newest_delay[7:0], 23'(raw_scaled) > raw_limit};
        end
    end

    // Bin test

    logic valid_14;
    logic valid_15;
    logic valid_16;
    logic valid_17;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid_14 <= 1'b0;
            valid_15 <= 1'b0;
            valid_16 <= 1'b0;
            valid_17 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_14 <= in_valid;
            valid_15 <= valid_14;
            valid_16 <= valid_15;
            valid_17 <= valid_16;
            out_valid <= valid_17;
        end
    end

    // Copy the threshold at the sweep start
    logic       bin_threshold_clk;
    logic [7:0] bin_threshold;

    clock_gate u_bin_threshold_gate (
        .clk        (clk),
        .enable     (in_valid & in_sweep),
        .test_enable(scan_en),
        .gclk       (bin_threshold_clk)
    );

    always_ff @(posedge bin_threshold_clk) begin
        bin_threshold <= cfg_threshold;
    end

    // Carry the entry to the second cycle
    logic                 entry_clk;
    logic                 sample_14;
    logic                 sweep_14;
    logic                 pass_14;
    logic [31:0]          newest_14;

    clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        sample_14 <= in_sample;
        sweep_14 <= in_sweep;
        pass_14 <= in_pass;
        newest_14 <= in_newest;
    end

    // Take the magnitudes of the even bins, then of the odd bins
    // The odd bins are read from in_bins in the cycle after in_valid. The FFT
    // loads them, and the DFT bank every bin, at the start of the in_valid
    // cycle, and the next entry is at least two cycles behind, so they hold.
    logic        magnitude_clk;
    logic [35:0] bin [LANES];
    logic [17:0] magnitude [LANES];

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            bin[j] = in_bins[36*(2*j)+:36];
            if (j < SECOND && valid_14) begin
                bin[j] = in_bins[36*(2*j+1)+:36];
            end
        end
    end

    clock_gate u_magnitude_gate (
        .clk        (clk),
        .enable     (in_valid | valid_14),
        .test_enable(scan_en),
        .gclk       (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        for (int j = 0; j < LANES; j++) begin
            magnitude[j] <= bin_magnitude(bin[j]);
        end
    end

    // Mark the history cells that belong to the sweep
    // Update it after the second half, which still reads the old marks.
    logic                 stage_16_clk;
    logic [SUM_CELLS-1:0] filled;

    clock_gate u_stage_16_gate (
        .clk        (clk),
        .enable     (valid_15),
        .test_enable(scan_en),
        .gclk       (stage_16_clk)
    );

    always_ff @(posedge stage_16_clk) begin
        if (sweep_14) begin
            filled <= SUM_CELLS'(sample_14);
        end else begin
            filled <= {filled[SUM_CELLS-2:0], 1'b1};
        end
    end

    // Keep the history and running sum of each bin
    // A paired lane interleaves its two bins in one shift register, so the
    // oldest magnitude of the bin in turn is always at the end, and rotates
    // its two running sums so that the bin in turn is always at the head.
    logic [LANES-1:0] rising;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        localparam int BINS = (j < SECOND) ? 2 : 1;
        localparam int DEPTH = BINS * SUM_CELLS;

        logic        lane_clk;
        logic [17:0] history [DEPTH];
        logic [20:0] running_sum [BINS];
        logic [20:0] next_sum;
        logic [28:0] product;

        if (BINS == 2) begin : g_pair
            clock_gate u_lane_gate (
                .clk        (clk),
                .enable     (valid_14 | valid_15),
                .test_enable(scan_en),
                .gclk       (lane_clk)
            );
        end else begin : g_single
            clock_gate u_lane_gate (
                .clk        (clk),
                .enable     (valid_14),
                .test_enable(scan_en),
                .gclk       (lane_clk)
            );
        end

        // Add the new magnitude and drop the oldest
        always_comb begin
            if (sweep_14) begin
                next_sum = sample_14 ? 21'(magnitude[j]) : '0;
            end else if (filled[SUM_CELLS-1]) begin
                next_sum = running_sum[0] + 21'(magnitude[j]) - 21'(history[DEPTH-1]);
            end else begin
                next_sum = running_sum[0] + 21'(magnitude[j]);
            end
        end

        always_ff @(posedge lane_clk) begin
            history[0] <= magnitude[j];
            for (int age = 1; age < DEPTH; age++) begin
                history[age] <= history[age-1];
            end
            for (int n = 0; n < BINS - 1; n++) begin
                running_sum[n] <= running_sum[n+1];
            end
            running_sum[BINS-1] <= next_sum;
        end

        // Compare the magnitude with the earlier cells
        // A sweep start has no earlier cells, so its test is against zero.
        assign product = 29'(bin_threshold) * 29'(running_sum[0]);
        assign rising[j] = sweep_14 ? (magnitude[j] != '0) : (29'({magnitude[j], 7'b0}) > product);
    end

    // Register the rises of the even bins
    logic             first_clk;
    logic [LANES-1:0] rise_first;

    clock_gate u_first_gate (
        .clk        (clk),
        .enable     (valid_14),
        .test_enable(scan_en),
        .gclk       (first_clk)
    );

    always_ff @(posedge first_clk) begin
        rise_first <= rising;
    end

    // Put the rises back in bin order
    logic [SWEEPS-1:0] rise_bins;

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            rise_bins[2*j] = rise_first[j];
            if (j < SECOND) begin
                rise_bins[2*j+1] = rising[j];
            end
        end
    end

    // Join the rises of both halves and carry the entry along
    logic [SWEEPS-1:0] rise_16;
    logic              sample_16;
    logic              sweep_16;
    logic              pass_16;
    logic [31:0]       newest_16;

    always_ff @(posedge stage_16_clk) begin
        rise_16 <= rise_bins;
        sample_16 <= sample_14;
        sweep_16 <= sweep_14;
        pass_16 <= pass_14;
        newest_16 <= newest_14;
    end

    // Count the rises and flag the cell
    logic       output_clk;
    logic [3:0] rise_count;

    always_comb begin
        rise_count = '0;
        for (int k = 0; k < SWEEPS; k++) begin
            rise_count = rise_count + 4'(rise_16[k]);
        end
    end

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (valid_17),
        .test_enable(scan_en),
        .gclk       (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_rise <= rise_16;
        out_flag <= sample_16 & ~pass_16 & (rise_count > VOTES) & newest_delay[8];
        out_sample <= sample_16;
        out_sweep <= sweep_16;
        out_pass <= pass_16;
        out_newest <= newest_16;
    end

endmodule
