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

    // Every stage from the rotation on takes the real part in its first cycle
    // and the imaginary part in the next. Entries are at least two cycles
    // apart, so each stage is free again when the next entry arrives.

    // Bins until the detector result

    logic bins_valid_14;
    logic bins_valid_15;
    logic bins_valid_16;
    logic bins_valid_17;
    logic bins_valid_18;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            bins_valid_14 <= 1'b0;
            bins_valid_15 <= 1'b0;
            bins_valid_16 <= 1'b0;
            bins_valid_17 <= 1'b0;
            bins_valid_18 <= 1'b0;
        end else begin
            bins_valid_14 <= bins_valid;
            bins_valid_15 <= bins_valid_14;
            bins_valid_16 <= bins_valid_15;
            bins_valid_17 <= bins_valid_16;
            bins_valid_18 <= bins_valid_17;
        end
    end

    // Hold the bins until the rotation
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
    // The imaginary part is x_im W_re + x_re W_im, the real part's form with
    // the inputs swapped and the second product added. The first result
    // moves on to the adder stage a cycle later, so it reads the real parts
    // in cycle 18 and the imaginary parts in cycle 19.
    logic               rotation_clk;
    logic               adder_input_clk;
    logic               rotating_imaginary;
    logic signed [18:0] rotated_new [SWEEPS];
    logic signed [18:0] rotated [SWEEPS];

    assign rotating_imaginary = bins_valid_17;

    clock_gate u_rotation_gate (
        .clk        (clk),
        .enable     (bins_valid_16 | bins_valid_17),
        .test_enable(scan_en),
        .gclk       (rotation_clk)
    );

    clock_gate u_adder_input_gate (
        .clk        (clk),
        .enable     (bins_valid_17 | bins_valid_18),
        .test_enable(scan_en),
        .gclk       (adder_input_clk)
    );

    for (genvar k = 0; k < SWEEPS; k++) begin : g_rotate
        localparam logic signed [18:0] W_RE = TWIDDLE_RE[TWIDDLE_BASE+k];
        localparam logic signed [18:0] W_IM = TWIDDLE_IM[TWIDDLE_BASE+k];

        logic signed [17:0] x_re;
        logic signed [17:0] x_im;
        logic signed [35:0] product;

        assign x_re = bins_16[36*k+18+:18];
        assign x_im = bins_16[36*k+:18];

        // Add the inputs before the product where both parts of the twiddle
        // are equal in size
        if (W_RE != 0 && W_IM == W_RE) begin : g_diagonal
            logic signed [18:0] combined;

            assign combined = 19'(x_re) + (rotating_imaginary ? 19'(x_im) : -19'(x_im));
            assign product = combined * W_RE + HALF_LSB;
        end else if (W_RE != 0 && W_IM == -W_RE) begin : g_antidiagonal
            logic signed [18:0] combined;

            assign combined = (rotating_imaginary ? -19'(x_re) : 19'(x_re)) + 19'(x_im);
            assign product = combined * W_RE + HALF_LSB;
        end else begin : g_general
            logic signed [17:0] first;
            logic signed [17:0] second;
            logic signed [35:0] second_product;

            assign first = rotating_imaginary ? x_im : x_re;
            assign second = rotating_imaginary ? x_re : x_im;
            assign second_product = second * W_IM;
            assign product = first * W_RE + (rotating_imaginary ? second_product : -second_product) + HALF_LSB;
        end

        always_ff @(posedge rotation_clk) begin
            rotated_new[k] <= 19'(product >>> 17);
        end

        always_ff @(posedge adder_input_clk) begin
            rotated[k] <= rotated_new[k];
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

    // Take the entry and the rises for the imaginary part
    logic              side_19_clk;
    logic [SWEEPS-1:0] rise_19;
    logic              flag_19;
    logic              sample_19;
    logic              sweep_19;
    logic [31:0]       newest_19;

    clock_gate u_side_19_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gclk       (side_19_clk)
    );

    always_ff @(posedge side_19_clk) begin
        rise_19 <= in_rise;
        flag_19 <= in_flag;
        sample_19 <= in_sample;
        sweep_19 <= in_sweep;
        newest_19 <= in_newest;
    end

    // Add the bins that did not rise
    logic               total_clk;
    logic [SWEEPS-1:0]  risen;
    logic signed [21:0] kept_sum;
    logic signed [21:0] total;

    assign risen = valid_19 ? rise_19 : in_rise;

    always_comb begin
        kept_sum = '0;
        for (int k = 0; k < SWEEPS; k++) begin
            if (!risen[k]) begin
                kept_sum = kept_sum + 22'(rotated[k]);
            end
        end
    end

    clock_gate u_total_gate (
        .clk        (clk),
        .enable     (in_valid | valid_19),
        .test_enable(scan_en),
        .gclk       (total_clk)
    );

    always_ff @(posedge total_clk) begin
        total <= kept_sum;
    end

    // Multiply by each byte of the gain
    // Drop the low byte of the lower product here. It can't carry into the
    // sum with the upper product, which has no bits below bit 8.
    logic               partial_clk;
    logic signed [29:0] low_product;
    logic signed [29:0] partial_high;
    logic signed [21:0] partial_low;

    assign low_product = total * signed'({1'b0, gain[7:0]});

    clock_gate u_partial_gate (
        .clk        (clk),
        .enable     (valid_19 | valid_20),
        .test_enable(scan_en),
        .gclk       (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_high <= total * signed'({1'b0, gain[15:8]});
        partial_low <= 22'(low_product >>> 8);
    end

    // Round and saturate
    // Each half of the output word takes the rebuilt part when the cell is
    // flagged, else the newest sample or zero.
    logic               upper_clk;
    logic               lower_clk;
    logic signed [30:0] gained;
    logic signed [23:0] rounded;
    logic signed [15:0] scaled;
    logic               flag_21;
    logic               present_21;
    logic               sweep_21;
    logic [15:0]        upper_21;
    logic [15:0]        lower_21;
    logic [15:0]        lower_22;

    assign gained = 31'(partial_high) + 31'(partial_low) + GAIN_HALF_LSB;
    assign rounded = 24'(gained >>> 6);
    assign scaled = saturate(rounded);

    clock_gate u_upper_gate (
        .clk        (clk),
        .enable     (valid_20),
        .test_enable(scan_en),
        .gclk       (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
        if (flag_19) begin
            upper_21 <= scaled;
        end else begin
            upper_21 <= sample_19 ? newest_19[31:16] : '0;
        end
        lower_21 <= sample_19 ? newest_19[15:0] : '0;
        flag_21 <= flag_19;
        present_21 <= flag_19 | sample_19;
        sweep_21 <= sweep_19;
    end

    clock_gate u_lower_gate (
        .clk        (clk),
        .enable     (valid_21),
        .test_enable(scan_en),
        .gclk       (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
        lower_22 <= flag_21 ? scaled : lower_21;
    end

    // Carry the upper half along
    // The next entry replaces upper_21 at the end of cycle 22, while lower_22
    // holds until the end of cycle 23.
    logic        side_23_clk;
    logic [15:0] upper_23;
    logic        flag_23;
    logic        present_23;
    logic        sweep_23;

    clock_gate u_side_23_gate (
        .clk        (clk),
        .enable     (valid_22),
        .test_enable(scan_en),
        .gclk       (side_23_clk)
    );

    always_ff @(posedge side_23_clk) begin
        upper_23 <= upper_21;
        flag_23 <= flag_21;
        present_23 <= present_21;
        sweep_23 <= sweep_21;
    end

    // Write the output
    logic output_clk;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (valid_23),
        .test_enable(scan_en),
        .gclk       (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_entry <= {sweep_23, present_23, upper_23, lower_22};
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
