// Nulling stage

module nuller #(
    parameter int SWEEPS = 8
) (
    input  logic                   clk,
    input  logic                   dp_rst_n,
    input  logic                   scan_en,
    input  logic                   bins_valid,
    input  logic [SWEEPS*36-1:0]   in_bins,
    input  logic                   in_valid,
    input  logic                   in_sample,
    input  logic                   in_sweep,
    input  logic                   in_pass,
    input  logic                   in_flag,
    input  logic [31:0]            in_newest,
    input  logic [SWEEPS-1:0]      in_rise,
    input  logic [15:0]            cfg_gain,
    output logic                   out_valid,
    output logic [33:0]            out_entry,
    output logic                   ev_flagged
);

    // Twiddles round(2^17 cos(2 pi k / N)), round(-2^17 sin(2 pi k / N)) for
    // N = 6, 7 and 8 in turn, typed in from the formula
    localparam logic signed [18:0] TWIDDLE_RE [21] = '{
        19'sd131072, 19'sd65536, -19'sd65536, -19'sd131072, -19'sd65536, 19'sd65536,
        19'sd131072, 19'sd81722, -19'sd29166, -19'sd118092, -19'sd118092, -19'sd29166, 19'sd81722,
        19'sd131072, 19'sd92682, 19'sd0, -19'sd92682, -19'sd131072, -19'sd92682, 19'sd0, 19'sd92682
    };
    localparam logic signed [18:0] TWIDDLE_IM [21] = '{
        19'sd0, -19'sd113512, -19'sd113512, 19'sd0, 19'sd113512, 19'sd113512,
        19'sd0, -19'sd102476, -19'sd127786, -19'sd56870, 19'sd56870, 19'sd127786, 19'sd102476,
        19'sd0, -19'sd92682, -19'sd131072, -19'sd92682, 19'sd0, 19'sd92682, 19'sd131072, 19'sd92682
    };
    localparam int TWIDDLE_BASE = (SWEEPS == 6) ? 0 : (SWEEPS == 7) ? 6 : 13;
    localparam logic signed [35:0] HALF_LSB = 36'sd65536;
    localparam logic signed [30:0] GAIN_HALF_LSB = 31'sd32;

    // Clamp to 16 bits
    function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
        if (value > 24'sd32767) begin
            return 16'sh7FFF;
        end
        if (value < -24'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // Read some stage registers in their second cycle instead of copying
    // them again. Entries arrive at most every other cycle, so a register
    // holds its entry for two cycles.

    // Bins until the detector result

    logic bins_valid_14;
    logic bins_valid_15;
    logic bins_valid_16;
    logic bins_valid_17;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            bins_valid_14 <= 1'b0;
            bins_valid_15 <= 1'b0;
            bins_valid_16 <= 1'b0;
            bins_valid_17 <= 1'b0;
        end else begin
            bins_valid_14 <= bins_valid;
            bins_valid_15 <= bins_valid_14;
            bins_valid_16 <= bins_valid_15;
            bins_valid_17 <= bins_valid_16;
        end
    end

    // Hold the bins until the detector result
    logic                  bins_14_clk;
    logic                  bins_16_clk;
    logic [SWEEPS*36-1:0]  bins_14;
    logic [SWEEPS*36-1:0]  bins_16;

    clock_gate u_bins_14_gate (
        .clk        (clk),
        .enable     (bins_valid),
        .test_enable(scan_en),
        .gclk       (bins_14_clk)
    );

    always_ff @(posedge bins_14_clk) begin
        bins_14 <= in_bins;
    end

    clock_gate u_bins_16_gate (
        .clk        (clk),
        .enable     (bins_valid_15),
        .test_enable(scan_en),
        .gclk       (bins_16_clk)
    );

    always_ff @(posedge bins_16_clk) begin
        bins_16 <= bins_14;
    end

    // Rotate each bin by its twiddle
    logic               rotated_clk;
    logic signed [18:0] rotated_re [SWEEPS];
    logic signed [18:0] rotated_im [SWEEPS];

    clock_gate u_rotated_gate (
        .clk        (clk),
        .enable     (bins_valid_17),
        .test_enable(scan_en),
        .gclk       (rotated_clk)
    );

    for (genvar k = 0; k < SWEEPS; k++) begin : g_rotate
        localparam logic signed [18:0] W_RE = TWIDDLE_RE[TWIDDLE_BASE+k];
        localparam logic signed [18:0] W_IM = TWIDDLE_IM[TWIDDLE_BASE+k];

        logic signed [17:0] x_re;
        logic signed [17:0] x_im;
        logic signed [35:0] product_re;
        logic signed [35:0] product_im;

        assign x_re = bins_16[36*k+18+:18];
        assign x_im = bins_16[36*k+:18];
        assign product_re = x_re * W_RE - x_im * W_IM + HALF_LSB;
        assign product_im = x_re * W_IM + x_im * W_RE + HALF_LSB;

        always_ff @(posedge rotated_clk) begin
            rotated_re[k] <= 19'(product_re >>> 17);
            rotated_im[k] <= 19'(product_im >>> 17);
        end
    end

    // Rebuild

    logic valid_19;
    logic valid_20;
    logic valid_21;
    logic valid_22;
    logic valid_23;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid_19 <= 1'b0;
            valid_20 <= 1'b0;
            valid_21 <= 1'b0;
            valid_22 <= 1'b0;
            valid_23 <= 1'b0;
        end else begin
            valid_19 <= in_valid;
            valid_20 <= valid_19;
            valid_21 <= valid_20;
            valid_22 <= valid_21;
            valid_23 <= valid_22;
        end
    end

    // Copy the gain at the sweep start
    logic        gain_clk;
    logic [15:0] gain;

    clock_gate u_gain_gate (
        .clk        (clk),
        .enable     (in_valid & in_sweep),
        .test_enable(scan_en),
        .gclk       (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
        gain <= cfg_gain;
    end

    // Mask the risen bins and add each half
    logic               half_clk;
    logic signed [20:0] kept_re [8];
    logic signed [20:0] kept_im [8];
    logic signed [20:0] lower_re;
    logic signed [20:0] lower_im;
    logic signed [20:0] upper_re;
    logic signed [20:0] upper_im;
    logic               flag_19;
    logic               sample_19;
    logic               sweep_19;
    logic [31:0]        newest_19;

    for (genvar k = 0; k < 8; k++) begin : g_keep
        if (k < SWEEPS) begin : g_bin
            assign kept_re[k] = in_rise[k] ? '0 : 21'(rotated_re[k]);
            assign kept_im[k] = in_rise[k] ? '0 : 21'(rotated_im[k]);
        end else begin : g_pad
            assign kept_re[k] = '0;
            assign kept_im[k] = '0;
        end
    end

    clock_gate u_half_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gclk       (half_clk)
    );

    always_ff @(posedge half_clk) begin
        lower_re <= (kept_re[0] + kept_re[1]) + (kept_re[2] + kept_re[3]);
        lower_im <= (kept_im[0] + kept_im[1]) + (kept_im[2] + kept_im[3]);
        upper_re <= (kept_re[4] + kept_re[5]) + (kept_re[6] + kept_re[7]);
        upper_im <= (kept_im[4] + kept_im[5]) + (kept_im[6] + kept_im[7]);
        flag_19 <= in_flag;
        sample_19 <= in_sample;
        sweep_19 <= in_sweep;
        newest_19 <= in_newest;
    end

    // Add the halves
    logic               total_clk;
    logic signed [21:0] total_re;
    logic signed [21:0] total_im;

    clock_gate u_total_gate (
        .clk        (clk),
        .enable     (valid_19),
        .test_enable(scan_en),
        .gclk       (total_clk)
    );

    always_ff @(posedge total_clk) begin
        total_re <= 22'(lower_re) + 22'(upper_re);
        total_im <= 22'(lower_im) + 22'(upper_im);
    end

    // Multiply by each byte of the gain
    // Drop the low byte of the lower product here. It can't carry into the
    // sum with the upper product, which has no bits below bit 8.
    logic               partial_clk;
    logic signed [29:0] partial_high_re;
    logic signed [29:0] partial_high_im;
    logic signed [29:0] low_re;
    logic signed [29:0] low_im;
    logic signed [21:0] partial_low_re;
    logic signed [21:0] partial_low_im;
    logic               flag_21;
    logic               sample_21;
    logic               sweep_21;
    logic [31:0]        newest_21;

    clock_gate u_partial_gate (
        .clk        (clk),
        .enable     (valid_20),
        .test_enable(scan_en),
        .gclk       (partial_clk)
    );

    assign low_re = total_re * signed'({1'b0, gain[7:0]});
    assign low_im = total_im * signed'({1'b0, gain[7:0]});

    always_ff @(posedge partial_clk) begin
        partial_high_re <= total_re * signed'({1'b0, gain[15:8]});
        partial_high_im <= total_im * signed'({1'b0, gain[15:8]});
        partial_low_re <= 22'(low_re >>> 8);
        partial_low_im <= 22'(low_im >>> 8);
        flag_21 <= flag_19;
        sample_21 <= sample_19;
        sweep_21 <= sweep_19;
        newest_21 <= newest_19;
    end

    // Round and saturate
    logic               scaled_clk;
    logic signed [30:0] gained_re;
    logic signed [30:0] gained_im;
    logic signed [23:0] rounded_re;
    logic signed [23:0] rounded_im;
    logic signed [15:0] scaled_re;
    logic signed [15:0] scaled_im;

    always_comb begin
        gained_re = 31'(partial_high_re) + 31'(partial_low_re) + GAIN_HALF_LSB;
        gained_im = 31'(partial_high_im) + 31'(partial_low_im) + GAIN_HALF_LSB;
        rounded_re = 24'(gained_re >>> 6);
        rounded_im = 24'(gained_im >>> 6);
    end

    clock_gate u_scaled_gate (
        .clk        (clk),
        .enable     (valid_21),
        .test_enable(scan_en),
        .gclk       (scaled_clk)
    );

    always_ff @(posedge scaled_clk) begin
        scaled_re <= saturate(rounded_re);
        scaled_im <= saturate(rounded_im);
    end

    // Carry the entry along
    logic        side_23_clk;
    logic        flag_23;
    logic        sample_23;
    logic        sweep_23;
    logic [31:0] newest_23;

    clock_gate u_side_23_gate (
        .clk        (clk),
        .enable     (valid_22),
        .test_enable(scan_en),
        .gclk       (side_23_clk)
    );

    always_ff @(posedge side_23_clk) begin
        flag_23 <= flag_21;
        sample_23 <= sample_21;
        sweep_23 <= sweep_21;
        newest_23 <= newest_21;
    end

    // Select the output
    logic output_clk;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (valid_23),
        .test_enable(scan_en),
        .gclk       (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (flag_23) begin
            out_entry <= {sweep_23, 1'b1, scaled_re, scaled_im};
        end else if (sample_23) begin
            out_entry <= {sweep_23, 1'b1, newest_23};
        end else begin
            out_entry <= {sweep_23, 1'b0, 32'h0};
        end
    end

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_valid <= 1'b0;
            ev_flagged <= 1'b0;
        end else begin
            out_valid <= valid_23;
            ev_flagged <= valid_23 & flag_23;
        end
    end

endmodule
