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

    // Read some stage registers in their second cycle instead of copying
    // them again. Entries arrive at most every other cycle, so a register
    // holds its entry for two cycles.

    // Newest-sample test

    logic       raw_valid_5;
    logic       raw_valid_6;
    logic [9:0] newest_delay;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            raw_valid_5 <= 1'b0;
            raw_valid_6 <= 1'b0;
        end else begin
            raw_valid_5 <= raw_valid;
            raw_valid_6 <= raw_valid_5;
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

    // Take the raw magnitudes
    logic        raw_magnitude_clk;
    logic [15:0] raw_magnitude [SWEEPS];

    clock_gate u_raw_magnitude_gate (
        .clk        (clk),
        .enable     (raw_valid),
        .test_enable(scan_en),
        .gclk       (raw_magnitude_clk)
    );

    always_ff @(posedge raw_magnitude_clk) begin
        for (int n = 0; n < SWEEPS; n++) begin
            raw_magnitude[n] <= sample_magnitude(raw_x[32*n+:32]);
        end
    end

    // Sum the older sweeps
    logic        raw_sum_clk;
    logic [18:0] older_sum;
    logic [18:0] raw_sum;
    logic [15:0] raw_newest;

    always_comb begin
        older_sum = '0;
        for (int n = 0; n < SWEEPS - 1; n++) begin
            older_sum = older_sum + 19'(raw_magnitude[n]);
        end
    end

    clock_gate u_raw_sum_gate (
        .clk        (clk),
        .enable     (raw_valid_5),
        .test_enable(scan_en),
        .gclk       (raw_sum_clk)
    );

    always_ff @(posedge raw_sum_clk) begin
        raw_sum <= older_sum;
        raw_newest <= raw_magnitude[SWEEPS-1];
    end

    // Scale both sides
    // Compare (N-1) m[N-1] with T times the sum over 16, rounded down. The
    // left side is an integer, so this equals the test on 16 (N-1) m[N-1].
    // Read the threshold copy in cycle 6 at the latest, because the next
    // sweep start can replace it at the end of that cycle.
    logic        raw_scale_clk;
    logic [26:0] raw_product;
    logic [22:0] raw_limit;
    logic [18:0] raw_scaled;

    assign raw_product = 27'(raw_threshold) * 27'(raw_sum);

    clock_gate u_raw_scale_gate (
        .clk        (clk),
        .enable     (raw_valid_6),
        .test_enable(scan_en),
        .gclk       (raw_scale_clk)
    );

    always_ff @(posedge raw_scale_clk) begin
        raw_limit <= 23'(raw_product >> 4);
        raw_scaled <= 19'(OLDER_SWEEPS) * 19'(raw_newest);
    end

    // Delay the test result to the flag stage
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            newest_delay <= '0;
        end else begin
            newest_delay <= {newest_delay[8:0], 23'(raw_scaled) > raw_limit};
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

    // Take the bin magnitudes
    logic        magnitude_clk;
    logic [17:0] magnitude [SWEEPS];
    logic        sample_14;
    logic        sweep_14;
    logic        pass_14;
    logic [31:0] newest_14;

    clock_gate u_magnitude_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gclk       (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        for (int k = 0; k < SWEEPS; k++) begin
            magnitude[k] <= bin_magnitude(in_bins[36*k+:36]);
        end
        sample_14 <= in_sample;
        sweep_14 <= in_sweep;
        pass_14 <= in_pass;
        newest_14 <= in_newest;
    end

    // Keep the last eight magnitudes of the sweep
    logic        history_clk;
    logic [17:0] history [SWEEPS][SUM_CELLS];
    logic [20:0] running_sum [SWEEPS];

    clock_gate u_history_gate (
        .clk        (clk),
        .enable     (valid_14),
        .test_enable(scan_en),
        .gclk       (history_clk)
    );

    always_ff @(posedge history_clk) begin
        for (int k = 0; k < SWEEPS; k++) begin
            if (sweep_14) begin
                for (int age = 1; age < SUM_CELLS; age++) begin
                    history[k][age] <= '0;
                end
                history[k][0] <= sample_14 ? magnitude[k] : '0;
                running_sum[k] <= sample_14 ? 21'(magnitude[k]) : '0;
            end else begin
                for (int age = 1; age < SUM_CELLS; age++) begin
                    history[k][age] <= history[k][age-1];
                end
                history[k][0] <= magnitude[k];
                running_sum[k] <= running_sum[k] + 21'(magnitude[k]) - 21'(history[k][SUM_CELLS-1]);
            end
        end
    end

    // Scale the running sums
    // Keep T S / 128 rounded down, which against the integer M gives the
    // same result as 128 M against T S.
    logic        limit_clk;
    logic [28:0] product [SWEEPS];
    logic [21:0] limit [SWEEPS];

    always_comb begin
        for (int k = 0; k < SWEEPS; k++) begin
            product[k] = 29'(bin_threshold) * 29'(running_sum[k]);
        end
    end

    clock_gate u_limit_gate (
        .clk        (clk),
        .enable     (valid_14),
        .test_enable(scan_en),
        .gclk       (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
        for (int k = 0; k < SWEEPS; k++) begin
            limit[k] <= sweep_14 ? '0 : 22'(product[k] >> 7);
        end
    end

    // Compare the bins and count the rises
    logic              vote_clk;
    logic [SWEEPS-1:0] rise;
    logic [3:0]        rise_count;
    logic [SWEEPS-1:0] rise_16;
    logic              vote_16;
    logic              sample_16;
    logic              sweep_16;
    logic              pass_16;
    logic [31:0]       newest_16;

    always_comb begin
        rise_count = '0;
        for (int k = 0; k < SWEEPS; k++) begin
            rise[k] = 22'(magnitude[k]) > limit[k];
            rise_count = rise_count + 4'(rise[k]);
        end
    end

    clock_gate u_vote_gate (
        .clk        (clk),
        .enable     (valid_15),
        .test_enable(scan_en),
        .gclk       (vote_clk)
    );

    always_ff @(posedge vote_clk) begin
        rise_16 <= rise;
        vote_16 <= rise_count > VOTES;
        sample_16 <= sample_14;
        sweep_16 <= sweep_14;
        pass_16 <= pass_14;
        newest_16 <= newest_14;
    end

    // Flag the cell
    logic output_clk;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (valid_17),
        .test_enable(scan_en),
        .gclk       (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_rise <= rise_16;
        out_flag <= sample_16 & ~pass_16 & vote_16 & newest_delay[9];
        out_sample <= sample_16;
        out_sweep <= sweep_16;
        out_pass <= pass_16;
        out_newest <= newest_16;
    end

endmodule
