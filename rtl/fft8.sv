// Eight-point FFT

module fft8 (
    input  logic          clk,
    input  logic          dp_rst_n,
    input  logic          scan_en,

    input  logic          in_valid,
    input  logic          in_sample,
    input  logic          in_sweep,
    input  logic          in_pass,
    input  logic [31:0]   in_newest,
    input  logic [287:0]  in_t,

    output logic          out_valid,
    output logic          out_sample,
    output logic          out_sweep,
    output logic          out_pass,
    output logic [31:0]   out_newest,
    output logic [287:0]  out_bins
);

    // round(2^17 cos(pi / 4)), the magnitude of both parts of W8^1 and W8^3
    localparam logic signed [17:0] ROOT_HALF = 18'sd92682;

    function automatic logic signed [17:0] sat18(input logic signed [19:0] value);
        if (value > 20'sd131071) begin
            return 18'sd131071;
        end
        if (value < -20'sd131072) begin
            return -18'sd131072;
        end
        return value[17:0];
    endfunction

    // The sum of two 18-bit values stays in range after halving, so u needs
    // no clamp
    function automatic logic signed [17:0] halve(input logic signed [18:0] value);
        logic signed [18:0] rounded;
        rounded = value + 19'sd1;
        return rounded[18:1];
    endfunction

    // A difference of 262,143 rounds to 131,072 and must clamp
    function automatic logic signed [17:0] halve_clamp(input logic signed [18:0] value);
        logic signed [19:0] rounded;
        rounded = 20'(value) + 20'sd1;
        return sat18(rounded >>> 1);
    endfunction

    function automatic logic signed [17:0] scale_root_half(input logic signed [19:0] value);
        logic signed [37:0] product;
        product = value * ROOT_HALF + 38'sd131072;
        return sat18(product[37:18]);
    endfunction

    // Delay the sideband
    logic [5:0] valid_q;
    logic [5:0] sample_q;
    logic [5:0] sweep_q;
    logic [5:0] pass_q;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid_q  <= '0;
            sample_q <= '0;
            sweep_q  <= '0;
            pass_q   <= '0;
        end else begin
            valid_q  <= {valid_q[4:0], in_valid};
            sample_q <= {sample_q[4:0], in_sample};
            sweep_q  <= {sweep_q[4:0], in_sweep};
            pass_q   <= {pass_q[4:0], in_pass};
        end
    end

    assign out_valid  = valid_q[5];
    assign out_sample = sample_q[5];
    assign out_sweep  = sweep_q[5];
    assign out_pass   = pass_q[5];

    // Gate the stage clocks
    logic [5:0] stage_enable;
    logic [5:0] stage_clk;

    assign stage_enable = {valid_q[4:0], in_valid};

    for (genvar stage = 0; stage < 6; stage++) begin : g_gate
        clock_gate u_gate (
            .clk        (clk),
            .enable     (stage_enable[stage]),
            .test_enable(scan_en),
            .gclk       (stage_clk[stage])
        );
    end

    // Delay the newest sample
    logic [31:0] newest_1;
    logic [31:0] newest_2;
    logic [31:0] newest_3;
    logic [31:0] newest_4;
    logic [31:0] newest_5;

    always_ff @(posedge stage_clk[0]) newest_1 <= in_newest;
    always_ff @(posedge stage_clk[1]) newest_2 <= newest_1;
    always_ff @(posedge stage_clk[2]) newest_3 <= newest_2;
    always_ff @(posedge stage_clk[3]) newest_4 <= newest_3;
    always_ff @(posedge stage_clk[4]) newest_5 <= newest_4;
    always_ff @(posedge stage_clk[5]) out_newest <= newest_5;

    // Unpack the samples
    logic signed [17:0] t_re [8];
    logic signed [17:0] t_im [8];

    for (genvar n = 0; n < 8; n++) begin : g_input
        assign t_re[n] = in_t[36*n+18 +: 18];
        assign t_im[n] = in_t[36*n +: 18];
    end

    // A sum and a difference of the same two values share bit 0, so each
    // difference below keeps only bits 18:1 and borrows bit 0 from its sum

    // Add stage 1 pairs (k, k + 4)
    logic signed [18:0] sum1_re [4];
    logic signed [18:0] sum1_im [4];
    logic signed [17:0] diff1_re [2];
    logic signed [17:0] diff1_im [2];
    logic signed [19:0] fold1_re [2];
    logic signed [18:0] fold1_im [2];

    always_ff @(posedge stage_clk[0]) begin
        for (int k = 0; k < 4; k++) begin
            sum1_re[k] <= 19'(t_re[k]) + 19'(t_re[k+4]);
            sum1_im[k] <= 19'(t_im[k]) + 19'(t_im[k+4]);
        end

        // Rotate pair 0 by 1 and pair 2 by -j
        diff1_re[0] <= 18'((19'(t_re[0]) - 19'(t_re[4])) >>> 1);
        diff1_im[0] <= 18'((19'(t_im[0]) - 19'(t_im[4])) >>> 1);
        diff1_re[1] <= 18'((19'(t_im[2]) - 19'(t_im[6])) >>> 1);
        diff1_im[1] <= 18'((19'(t_re[6]) - 19'(t_re[2])) >>> 1);

        // Fold pairs 1 and 3 so that one real product per part remains
        fold1_re[0] <= 20'(t_re[1]) - 20'(t_re[5]) + 20'(t_im[1]) - 20'(t_im[5]);
        fold1_im[0] <= 19'((20'(t_im[1]) - 20'(t_im[5]) - 20'(t_re[1]) + 20'(t_re[5])) >>> 1);
        fold1_re[1] <= 20'(t_im[3]) - 20'(t_im[7]) - 20'(t_re[3]) + 20'(t_re[7]);
        fold1_im[1] <= 19'((20'(t_re[7]) - 20'(t_re[3]) + 20'(t_im[7]) - 20'(t_im[3])) >>> 1);
    end

    // Scale stage 1
    logic signed [17:0] u1_re [8];
    logic signed [17:0] u1_im [8];

    always_ff @(posedge stage_clk[1]) begin
        for (int k = 0; k < 4; k++) begin
            u1_re[k] <= halve(sum1_re[k]);
            u1_im[k] <= halve(sum1_im[k]);
        end

        u1_re[4] <= halve_clamp({diff1_re[0], sum1_re[0][0]});
        u1_im[4] <= halve_clamp({diff1_im[0], sum1_im[0][0]});
        u1_re[6] <= halve_clamp({diff1_re[1], sum1_im[2][0]});
        u1_im[6] <= halve_clamp({diff1_im[1], sum1_re[2][0]});

        u1_re[5] <= scale_root_half(fold1_re[0]);
        u1_im[5] <= scale_root_half({fold1_im[0], fold1_re[0][0]});
        u1_re[7] <= scale_root_half(fold1_re[1]);
        u1_im[7] <= scale_root_half({fold1_im[1], fold1_re[1][0]});
    end

    // Add stage 2 pairs (b + k, b + k + 2), rotating k = 1 by -j
    logic signed [18:0] sum2_re [4];
    logic signed [18:0] sum2_im [4];
    logic signed [17:0] diff2_re [4];
    logic signed [17:0] diff2_im [4];

    always_ff @(posedge stage_clk[2]) begin
        for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 2; k++) begin
                sum2_re[2*b+k] <= 19'(u1_re[4*b+k]) + 19'(u1_re[4*b+k+2]);
                sum2_im[2*b+k] <= 19'(u1_im[4*b+k]) + 19'(u1_im[4*b+k+2]);
            end

            diff2_re[2*b]   <= 18'((19'(u1_re[4*b]) - 19'(u1_re[4*b+2])) >>> 1);
            diff2_im[2*b]   <= 18'((19'(u1_im[4*b]) - 19'(u1_im[4*b+2])) >>> 1);
            diff2_re[2*b+1] <= 18'((19'(u1_im[4*b+1]) - 19'(u1_im[4*b+3])) >>> 1);
            diff2_im[2*b+1] <= 18'((19'(u1_re[4*b+3]) - 19'(u1_re[4*b+1])) >>> 1);
        end
    end

    // Scale stage 2
    logic signed [17:0] u2_re [8];
    logic signed [17:0] u2_im [8];

    always_ff @(posedge stage_clk[3]) begin
        for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 2; k++) begin
                u2_re[4*b+k] <= halve(sum2_re[2*b+k]);
                u2_im[4*b+k] <= halve(sum2_im[2*b+k]);
            end

            u2_re[4*b+2] <= halve_clamp({diff2_re[2*b], sum2_re[2*b][0]});
            u2_im[4*b+2] <= halve_clamp({diff2_im[2*b], sum2_im[2*b][0]});
            u2_re[4*b+3] <= halve_clamp({diff2_re[2*b+1], sum2_im[2*b+1][0]});
            u2_im[4*b+3] <= halve_clamp({diff2_im[2*b+1], sum2_re[2*b+1][0]});
        end
    end

    // Add stage 3 pairs (b, b + 1)
    logic signed [18:0] sum3_re [4];
    logic signed [18:0] sum3_im [4];
    logic signed [17:0] diff3_re [4];
    logic signed [17:0] diff3_im [4];

    always_ff @(posedge stage_clk[4]) begin
        for (int p = 0; p < 4; p++) begin
            sum3_re[p]  <= 19'(u2_re[2*p]) + 19'(u2_re[2*p+1]);
            sum3_im[p]  <= 19'(u2_im[2*p]) + 19'(u2_im[2*p+1]);
            diff3_re[p] <= 18'((19'(u2_re[2*p]) - 19'(u2_re[2*p+1])) >>> 1);
            diff3_im[p] <= 18'((19'(u2_im[2*p]) - 19'(u2_im[2*p+1])) >>> 1);
        end
    end

    // Scale stage 3 into natural order, X[k] = u3[bitrev3(k)]
    localparam int BITREV [8] = '{0, 4, 2, 6, 1, 5, 3, 7};

    always_ff @(posedge stage_clk[5]) begin
        for (int p = 0; p < 4; p++) begin
            out_bins[36*BITREV[2*p]+18 +: 18]   <= halve(sum3_re[p]);
            out_bins[36*BITREV[2*p] +: 18]      <= halve(sum3_im[p]);
            out_bins[36*BITREV[2*p+1]+18 +: 18] <= halve_clamp({diff3_re[p], sum3_re[p][0]});
            out_bins[36*BITREV[2*p+1] +: 18]    <= halve_clamp({diff3_im[p], sum3_im[p][0]});
        end
    end

endmodule
