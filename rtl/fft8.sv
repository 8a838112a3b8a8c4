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

    typedef struct packed {
        logic signed [17:0] re;
        logic signed [17:0] im;
    } complex_t;

    // u = (a + b + 1) >>> 1, which always fits
    function automatic logic signed [17:0] upper(input logic signed [17:0] a, input logic signed [17:0] b);
        logic signed [18:0] sum;
        sum = 19'(a) + 19'(b) + 19'sd1;
        return sum[18:1];
    endfunction

    // l = sat18((a - b + 1) >>> 1). Only a difference of 262,143 reaches
    // 131,072 and needs the clamp.
    function automatic logic signed [17:0] lower(input logic signed [17:0] a, input logic signed [17:0] b);
        logic signed [19:0] difference;
        logic signed [18:0] half;
        difference = 20'(a) - 20'(b) + 20'sd1;
        half = difference[19:1];
        return half > 19'sd131071 ? 18'sd131071 : half[17:0];
    endfunction

    function automatic complex_t butterfly_sum(input complex_t a, input complex_t b);
        return '{re: upper(a.re, b.re), im: upper(a.im, b.im)};
    endfunction

    function automatic complex_t butterfly_difference(input complex_t a, input complex_t b);
        return '{re: lower(a.re, b.re), im: lower(a.im, b.im)};
    endfunction

    // Twiddle -j takes (a.im - b.im, b.re - a.re)
    function automatic complex_t butterfly_difference_j(input complex_t a, input complex_t b);
        return '{re: lower(a.im, b.im), im: lower(b.re, a.re)};
    endfunction

    function automatic logic signed [17:0] scale_root_half(input logic signed [19:0] value);
        logic signed [37:0] product;
        logic signed [19:0] rounded;
        product = value * ROOT_HALF + 38'sd131072;
        rounded = product[37:18];
        if (rounded > 20'sd131071) begin
            return 18'sd131071;
        end
        if (rounded < -20'sd131072) begin
            return -18'sd131072;
        end
        return rounded[17:0];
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

    // Every stage handles half of the entry in one cycle and the other half
    // in the next. This relies on in_valid never being high in two
    // consecutive cycles, which the slot of the bank controller guarantees.
    // Cycle 0 is the one in which in_valid is high.
    //
    //   cycle  stage 1 add   stage 1 scale  stage 2       stage 3
    //   0      pairs 0, 1
    //   1      pairs 2, 3    pairs 0, 1
    //   2                    pairs 2, 3     upper group
    //   3                                   lower group
    //   4                                                 upper group, even bins
    //   5                                                 lower group, odd bins

    // Gate the stage clocks
    logic       pair_enable;
    logic [6:0] stage_enable;
    logic [6:0] stage_clk;

    assign pair_enable = in_valid | valid_q[0];
    assign stage_enable = {pair_enable, valid_q[4:0], in_valid};

    for (genvar stage = 0; stage < 7; stage++) begin : g_gate
        clock_gate u_gate (
            .clk        (clk),
            .enable     (stage_enable[stage]),
            .test_enable(scan_en),
            .gclk       (stage_clk[stage])
        );
    end

    // Delay the newest sample, each register holding it for two cycles
    logic [31:0] newest_1;
    logic [31:0] newest_2;

    always_ff @(posedge stage_clk[0]) newest_1 <= in_newest;
    always_ff @(posedge stage_clk[2]) newest_2 <= newest_1;
    always_ff @(posedge stage_clk[4]) out_newest <= newest_2;

    // Unpack the samples
    complex_t t [8];

    for (genvar n = 0; n < 8; n++) begin : g_input
        assign t[n] = in_t[36*n +: 36];
    end

    // Hold the re parts of pairs 2 and 3 for the second cycle. The taper
    // loads its im parts only at the edge that raises out_valid, so they hold
    // through the cycle of the entry and the next one.
    logic signed [17:0] held_re [4];
    complex_t           held [4];

    always_ff @(posedge stage_clk[0]) begin
        held_re[0] <= t[2].re;
        held_re[1] <= t[6].re;
        held_re[2] <= t[3].re;
        held_re[3] <= t[7].re;
    end

    assign held[0] = '{re: held_re[0], im: t[2].im};
    assign held[1] = '{re: held_re[1], im: t[6].im};
    assign held[2] = '{re: held_re[2], im: t[3].im};
    assign held[3] = '{re: held_re[3], im: t[7].im};

    // Pick pairs 0 and 1, then pairs 2 and 3. Pairs 0 and 2 take the
    // twiddles 1 and -j, pairs 1 and 3 the twiddles W8^1 and W8^3.
    logic     late_pairs;
    complex_t plain_a;
    complex_t plain_b;
    complex_t fold_a;
    complex_t fold_b;

    assign late_pairs = valid_q[0];
    assign plain_a = late_pairs ? held[0] : t[0];
    assign plain_b = late_pairs ? held[1] : t[4];
    assign fold_a = late_pairs ? held[2] : t[1];
    assign fold_b = late_pairs ? held[3] : t[5];

    // Add stage 1 pairs (k, k + 4) into the upper group
    complex_t upper1_early [2];
    complex_t upper1_late [2];

    always_ff @(posedge stage_clk[0]) begin
        upper1_early[0] <= butterfly_sum(plain_a, plain_b);
        upper1_early[1] <= butterfly_sum(fold_a, fold_b);
    end

    always_ff @(posedge stage_clk[1]) begin
        upper1_late[0] <= butterfly_sum(plain_a, plain_b);
        upper1_late[1] <= butterfly_sum(fold_a, fold_b);
    end

    // Rotate pair 0 by 1 and pair 2 by -j
    logic signed [17:0] plain_lower_re;
    logic               late_scale;
    complex_t           plain_lower;

    always_ff @(posedge stage_clk[6]) begin
        plain_lower_re <= late_pairs ? lower(plain_a.im, plain_b.im) : lower(plain_a.re, plain_b.re);
    end

    // Form the im part in the cycle that stores it into lower1_early or
    // lower1_late, from the taper's im parts of pair 0 in the second cycle and
    // the held re parts of pair 2 in the third. Both still hold the entry then.
    assign late_scale = valid_q[1];
    assign plain_lower.re = plain_lower_re;
    assign plain_lower.im = lower(late_scale ? held_re[1] : t[0].im, late_scale ? held_re[0] : t[4].im);

    // Fold pairs 1 and 3 so that one real product per part remains. W8^1
    // takes (dr + di, di - dr) and W8^3 takes (di - dr, -dr - di). Both parts
    // have the same parity, so the second keeps only bits 19:1.
    logic signed [18:0] fold_dr;
    logic signed [18:0] fold_di;
    logic signed [19:0] fold_re;
    logic signed [19:0] fold_im;
    logic signed [19:0] fold_re_q;
    logic signed [18:0] fold_im_q;

    assign fold_dr = 19'(fold_a.re) - 19'(fold_b.re);
    assign fold_di = 19'(fold_a.im) - 19'(fold_b.im);
    assign fold_re = late_pairs ? 20'(fold_di) - 20'(fold_dr) : 20'(fold_di) + 20'(fold_dr);
    assign fold_im = late_pairs ? -20'(fold_di) - 20'(fold_dr) : 20'(fold_di) - 20'(fold_dr);

    always_ff @(posedge stage_clk[6]) begin
        fold_re_q <= fold_re;
        fold_im_q <= fold_im[19:1];
    end

    // Scale the lower group of stage 1, pairs 0 and 1 then pairs 2 and 3
    complex_t lower1 [2];
    complex_t lower1_early [2];
    complex_t lower1_late [2];

    assign lower1[0] = plain_lower;
    assign lower1[1] = '{re: scale_root_half(fold_re_q), im: scale_root_half({fold_im_q, fold_re_q[0]})};

    always_ff @(posedge stage_clk[1]) begin
        lower1_early <= lower1;
    end

    always_ff @(posedge stage_clk[2]) begin
        lower1_late <= lower1;
    end

    // Add stage 2 pairs (k, k + 2) of the upper group, then the lower group,
    // rotating k = 1 by -j
    logic     lower_group2;
    complex_t group2 [4];
    complex_t stage2 [4];
    complex_t stage2_upper [4];
    complex_t stage2_lower [4];

    assign lower_group2 = valid_q[2];
    assign group2[0] = lower_group2 ? lower1_early[0] : upper1_early[0];
    assign group2[1] = lower_group2 ? lower1_early[1] : upper1_early[1];
    assign group2[2] = lower_group2 ? lower1_late[0] : upper1_late[0];
    assign group2[3] = lower_group2 ? lower1_late[1] : upper1_late[1];

    assign stage2[0] = butterfly_sum(group2[0], group2[2]);
    assign stage2[1] = butterfly_sum(group2[1], group2[3]);
    assign stage2[2] = butterfly_difference(group2[0], group2[2]);
    assign stage2[3] = butterfly_difference_j(group2[1], group2[3]);

    always_ff @(posedge stage_clk[2]) begin
        stage2_upper <= stage2;
    end

    always_ff @(posedge stage_clk[3]) begin
        stage2_lower <= stage2;
    end

    // Add stage 3 pairs (k, k + 1) of each group. The upper group gives the
    // even bins and the lower group the odd ones, X[k] = u3[bitrev3(k)].
    logic     lower_group3;
    complex_t group3 [4];
    complex_t stage3 [4];

    assign lower_group3 = valid_q[4];

    for (genvar j = 0; j < 4; j++) begin : g_group3
        assign group3[j] = lower_group3 ? stage2_lower[j] : stage2_upper[j];
    end

    assign stage3[0] = butterfly_sum(group3[0], group3[1]);
    assign stage3[1] = butterfly_difference(group3[0], group3[1]);
    assign stage3[2] = butterfly_sum(group3[2], group3[3]);
    assign stage3[3] = butterfly_difference(group3[2], group3[3]);

    complex_t even_bins [4];
    complex_t odd_bins [4];

    always_ff @(posedge stage_clk[4]) begin
        even_bins <= stage3;
    end

    always_ff @(posedge stage_clk[5]) begin
        odd_bins <= stage3;
    end

    localparam int BIN [4] = '{0, 4, 2, 6};

    for (genvar j = 0; j < 4; j++) begin : g_output
        assign out_bins[36*BIN[j] +: 36] = even_bins[j];
        assign out_bins[36*(BIN[j]+1) +: 36] = odd_bins[j];
    end

endmodule
