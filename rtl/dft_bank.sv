// DFT filter bank for six or seven sweeps

module dft_bank #(
    parameter int SWEEPS = 7
) (
    input  logic                  clk,
    input  logic                  dp_rst_n,
    input  logic                  scan_en,

    input  logic                  in_valid,
    input  logic                  in_sample,
    input  logic                  in_sweep,
    input  logic                  in_pass,
    input  logic [31:0]           in_newest,
    input  logic [SWEEPS*36-1:0]  in_t,

    output logic                  out_valid,
    output logic                  out_sample,
    output logic                  out_sweep,
    output logic                  out_pass,
    output logic [31:0]           out_newest,
    output logic [SWEEPS*36-1:0]  out_bins
);

    // Samples n and N - n meet conjugate twiddles in every bin, and bins k and
    // N - k differ only in the sign of their sine parts, so only the pairs
    // 1 to HALF are multiplied
    localparam int HALF = (SWEEPS - 1) / 2;
    localparam int MIDDLE = SWEEPS / 2;
    localparam bit EVEN = SWEEPS % 2 == 0;

    // Widths reached by the extreme inputs. Six sweeps round to at most
    // 122,292, so their clamp never acts.
    localparam int BASE_BITS = EVEN ? 19 : 18;
    localparam int PART_BITS = EVEN ? 37 : 38;
    localparam int BIN_BITS = PART_BITS - 18;
    localparam int ROUND_BITS = BIN_BITS - 1;

    // Wq(m) typed in from round(2^17 cos(2 pi m / N)) and round(-2^17 sin(2 pi m / N))
    // in double precision, which keeps Wq(N - m) = conj(Wq(m)) exactly
    function automatic int twiddle_re(input int m);
        if (SWEEPS == 6) begin
            case (m)
                1:       return 65536;
                2:       return -65536;
                3:       return -131072;
                4:       return -65536;
                5:       return 65536;
                default: return 131072;
            endcase
        end
        case (m)
            1:       return 81722;
            2:       return -29166;
            3:       return -118092;
            4:       return -118092;
            5:       return -29166;
            6:       return 81722;
            default: return 131072;
        endcase
    endfunction

    function automatic int twiddle_im(input int m);
        if (SWEEPS == 6) begin
            case (m)
                1:       return -113512;
                2:       return -113512;
                4:       return 113512;
                5:       return 113512;
                default: return 0;
            endcase
        end
        case (m)
            1:       return -102476;
            2:       return -127786;
            3:       return -56870;
            4:       return 56870;
            5:       return 127786;
            6:       return 102476;
            default: return 0;
        endcase
    endfunction

    function automatic int twiddle(input int m, input bit sine);
        return sine ? twiddle_im(m) : twiddle_re(m);
    endfunction

    function automatic int fold(input int m);
        return m <= HALF ? m : SWEEPS - m;
    endfunction

    function automatic int trailing_zeros(input int factor);
        int count;
        count = 0;
        if (factor != 0) begin
            while (((factor >>> count) & 1) == 0) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int odd_magnitude(input int factor);
        return (factor < 0 ? -factor : factor) >>> trailing_zeros(factor);
    endfunction

    // First folded twiddle with the same odd magnitude, whose product is shared
    function automatic int first_alike(input int j, input bit sine);
        for (int i = 1; i < j; i++) begin
            if (odd_magnitude(twiddle(i, sine)) == odd_magnitude(twiddle(j, sine))) begin
                return i;
            end
        end
        return j;
    endfunction

    // Trailing zeros that every term of a cosine or sine part of bin k carries
    function automatic int part_shift(input int k, input bit sine);
        int shift;
        int zeros;
        shift = sine ? PART_BITS : 17;
        for (int n = 1; n <= HALF; n++) begin
            zeros = trailing_zeros(twiddle(n * k % SWEEPS, sine));
            if (zeros < shift) begin
                shift = zeros;
            end
        end
        return shift;
    endfunction

    // Signed width of factor times a value from low to high
    function automatic int product_bits(input int factor, input longint low, input longint high);
        longint most;
        longint least;
        int width;
        most = longint'(factor) * (factor < 0 ? low : high);
        least = longint'(factor) * (factor < 0 ? high : low);
        width = 1;
        while (most >= (longint'(1) <<< (width - 1)) || least < -(longint'(1) <<< (width - 1))) begin
            width++;
        end
        return width;
    endfunction

    function automatic logic signed [17:0] sat18(input logic signed [ROUND_BITS-1:0] value);
        if (value > 131071) begin
            return 18'sd131071;
        end
        if (value < -131072) begin
            return -18'sd131072;
        end
        return value[17:0];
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
    logic signed [17:0] t_re [SWEEPS];
    logic signed [17:0] t_im [SWEEPS];

    for (genvar n = 0; n < SWEEPS; n++) begin : g_input
        assign t_re[n] = in_t[36*n+18 +: 18];
        assign t_im[n] = in_t[36*n +: 18];
    end

    // A sum and a difference of the same two values share bit 0, so each
    // difference keeps only its bits from 1 up and borrows bit 0 from its sum

    // Add and subtract sample pairs in stage 1
    logic signed [18:0] pair_sum_re [1:HALF];
    logic signed [18:0] pair_sum_im [1:HALF];
    logic signed [17:0] pair_diff_re_q [1:HALF];
    logic signed [17:0] pair_diff_im_q [1:HALF];
    logic signed [18:0] pair_diff_re [1:HALF];
    logic signed [18:0] pair_diff_im [1:HALF];

    always_ff @(posedge stage_clk[0]) begin
        for (int n = 1; n <= HALF; n++) begin
            pair_sum_re[n]    <= 19'(t_re[n]) + 19'(t_re[SWEEPS-n]);
            pair_sum_im[n]    <= 19'(t_im[n]) + 19'(t_im[SWEEPS-n]);
            pair_diff_re_q[n] <= 18'((19'(t_re[n]) - 19'(t_re[SWEEPS-n])) >>> 1);
            pair_diff_im_q[n] <= 18'((19'(t_im[n]) - 19'(t_im[SWEEPS-n])) >>> 1);
        end
    end

    always_comb begin
        for (int n = 1; n <= HALF; n++) begin
            pair_diff_re[n] = {pair_diff_re_q[n], pair_sum_re[n][0]};
            pair_diff_im[n] = {pair_diff_im_q[n], pair_sum_im[n][0]};
        end
    end

    // Sample 0, with the middle sample of an even N added for even bins and
    // subtracted for odd bins
    logic signed [BASE_BITS-1:0] base_even_re;
    logic signed [BASE_BITS-1:0] base_even_im;
    logic signed [BASE_BITS-1:0] base_odd_re;
    logic signed [BASE_BITS-1:0] base_odd_im;
    logic signed [BASE_BITS-1:0] base2_even_re;
    logic signed [BASE_BITS-1:0] base2_even_im;
    logic signed [BASE_BITS-1:0] base2_odd_re;
    logic signed [BASE_BITS-1:0] base2_odd_im;

    if (EVEN) begin : g_middle_sample
        logic signed [BASE_BITS-2:0] base_odd_re_q;
        logic signed [BASE_BITS-2:0] base_odd_im_q;
        logic signed [BASE_BITS-2:0] base2_odd_re_q;
        logic signed [BASE_BITS-2:0] base2_odd_im_q;

        always_ff @(posedge stage_clk[0]) begin
            base_even_re  <= BASE_BITS'(t_re[0]) + BASE_BITS'(t_re[MIDDLE]);
            base_even_im  <= BASE_BITS'(t_im[0]) + BASE_BITS'(t_im[MIDDLE]);
            base_odd_re_q <= (BASE_BITS-1)'((BASE_BITS'(t_re[0]) - BASE_BITS'(t_re[MIDDLE])) >>> 1);
            base_odd_im_q <= (BASE_BITS-1)'((BASE_BITS'(t_im[0]) - BASE_BITS'(t_im[MIDDLE])) >>> 1);
        end

        always_ff @(posedge stage_clk[1]) begin
            base2_even_re  <= base_even_re;
            base2_even_im  <= base_even_im;
            base2_odd_re_q <= base_odd_re_q;
            base2_odd_im_q <= base_odd_im_q;
        end

        assign base_odd_re  = {base_odd_re_q, base_even_re[0]};
        assign base_odd_im  = {base_odd_im_q, base_even_im[0]};
        assign base2_odd_re = {base2_odd_re_q, base2_even_re[0]};
        assign base2_odd_im = {base2_odd_im_q, base2_even_im[0]};
    end else begin : g_first_sample
        always_ff @(posedge stage_clk[0]) begin
            base_even_re <= t_re[0];
            base_even_im <= t_im[0];
        end

        always_ff @(posedge stage_clk[1]) begin
            base2_even_re <= base_even_re;
            base2_even_im <= base_even_im;
        end

        assign base_odd_re  = base_even_re;
        assign base_odd_im  = base_even_im;
        assign base2_odd_re = base2_even_re;
        assign base2_odd_im = base2_even_im;
    end

    // Bin 0 is (s + 4) >>> 3 of the plain sum s of the samples and never clamps,
    // so stage 2 keeps s from bit 2 up
    logic signed [20:0] dc_re;
    logic signed [20:0] dc_im;
    logic signed [18:0] dc2_re;
    logic signed [18:0] dc2_im;
    logic signed [18:0] dc_round_re;
    logic signed [18:0] dc_round_im;
    logic signed [17:0] dc3_re;
    logic signed [17:0] dc3_im;
    logic signed [17:0] dc4_re;
    logic signed [17:0] dc4_im;
    logic signed [17:0] dc5_re;
    logic signed [17:0] dc5_im;

    always_comb begin
        dc_re = 21'(base_even_re);
        dc_im = 21'(base_even_im);
        for (int n = 1; n <= HALF; n++) begin
            dc_re = dc_re + 21'(pair_sum_re[n]);
            dc_im = dc_im + 21'(pair_sum_im[n]);
        end
    end

    always_ff @(posedge stage_clk[1]) begin
        dc2_re <= dc_re[20:2];
        dc2_im <= dc_im[20:2];
    end

    assign dc_round_re = dc2_re + 19'sd1;
    assign dc_round_im = dc2_im + 19'sd1;

    always_ff @(posedge stage_clk[2]) begin
        dc3_re <= dc_round_re[18:1];
        dc3_im <= dc_round_im[18:1];
    end

    always_ff @(posedge stage_clk[3]) begin
        dc4_re <= dc3_re;
        dc4_im <= dc3_im;
    end

    always_ff @(posedge stage_clk[4]) begin
        dc5_re <= dc4_re;
        dc5_im <= dc4_im;
    end

    always_ff @(posedge stage_clk[5]) begin
        out_bins[18 +: 18] <= dc5_re;
        out_bins[0 +: 18]  <= dc5_im;
    end

    // Sum bin N / 2 of an even N the same way, with sample n taken (-1)^n times
    if (EVEN) begin : g_middle_bin
        logic signed [20:0] middle_re;
        logic signed [20:0] middle_im;
        logic signed [18:0] middle2_re;
        logic signed [18:0] middle2_im;
        logic signed [18:0] middle_round_re;
        logic signed [18:0] middle_round_im;
        logic signed [17:0] middle3_re;
        logic signed [17:0] middle3_im;
        logic signed [17:0] middle4_re;
        logic signed [17:0] middle4_im;
        logic signed [17:0] middle5_re;
        logic signed [17:0] middle5_im;

        always_comb begin
            middle_re = 21'(MIDDLE % 2 == 0 ? base_even_re : base_odd_re);
            middle_im = 21'(MIDDLE % 2 == 0 ? base_even_im : base_odd_im);
            for (int n = 1; n <= HALF; n++) begin
                if (n % 2 == 0) begin
                    middle_re = middle_re + 21'(pair_sum_re[n]);
                    middle_im = middle_im + 21'(pair_sum_im[n]);
                end else begin
                    middle_re = middle_re - 21'(pair_sum_re[n]);
                    middle_im = middle_im - 21'(pair_sum_im[n]);
                end
            end
        end

        always_ff @(posedge stage_clk[1]) begin
            middle2_re <= middle_re[20:2];
            middle2_im <= middle_im[20:2];
        end

        assign middle_round_re = middle2_re + 19'sd1;
        assign middle_round_im = middle2_im + 19'sd1;

        always_ff @(posedge stage_clk[2]) begin
            middle3_re <= middle_round_re[18:1];
            middle3_im <= middle_round_im[18:1];
        end

        always_ff @(posedge stage_clk[3]) begin
            middle4_re <= middle3_re;
            middle4_im <= middle3_im;
        end

        always_ff @(posedge stage_clk[4]) begin
            middle5_re <= middle4_re;
            middle5_im <= middle4_im;
        end

        always_ff @(posedge stage_clk[5]) begin
            out_bins[36*MIDDLE+18 +: 18] <= middle5_re;
            out_bins[36*MIDDLE +: 18]    <= middle5_im;
        end
    end

    // Stage 2: each pair times the odd magnitude of each folded twiddle. Twiddles
    // whose odd magnitudes agree share one product, and bit 0 of every product
    // is bit 0 of its pair, since the factors are odd.
    logic signed [PART_BITS-1:0] cos_unit_re [1:HALF][1:HALF];
    logic signed [PART_BITS-1:0] cos_unit_im [1:HALF][1:HALF];
    logic signed [PART_BITS-1:0] sin_unit_re [1:HALF][1:HALF];
    logic signed [PART_BITS-1:0] sin_unit_im [1:HALF][1:HALF];

    for (genvar n = 1; n <= HALF; n++) begin : g_sample_pair
        logic parity_re;
        logic parity_im;

        always_ff @(posedge stage_clk[1]) begin
            parity_re <= pair_sum_re[n][0];
            parity_im <= pair_sum_im[n][0];
        end

        for (genvar j = 1; j <= HALF; j++) begin : g_twiddle
            localparam int COS_FACTOR = odd_magnitude(twiddle_re(j));
            localparam int SIN_FACTOR = odd_magnitude(twiddle_im(j));
            localparam int COS_BITS = product_bits(COS_FACTOR, -262144, 262142);
            localparam int SIN_BITS = product_bits(SIN_FACTOR, -262143, 262143);

            if (first_alike(j, 1'b0) == j) begin : g_cos
                logic signed [COS_BITS-1:0] product_re;
                logic signed [COS_BITS-1:0] product_im;
                logic signed [COS_BITS-2:0] product_re_q;
                logic signed [COS_BITS-2:0] product_im_q;

                assign product_re = COS_BITS'(pair_sum_re[n] * COS_FACTOR);
                assign product_im = COS_BITS'(pair_sum_im[n] * COS_FACTOR);

                always_ff @(posedge stage_clk[1]) begin
                    product_re_q <= product_re[COS_BITS-1:1];
                    product_im_q <= product_im[COS_BITS-1:1];
                end

                for (genvar user = j; user <= HALF; user++) begin : g_user
                    if (first_alike(user, 1'b0) == j) begin : g_alike
                        assign cos_unit_re[n][user] = PART_BITS'($signed({product_re_q, parity_re}));
                        assign cos_unit_im[n][user] = PART_BITS'($signed({product_im_q, parity_im}));
                    end
                end
            end

            if (first_alike(j, 1'b1) == j) begin : g_sin
                logic signed [SIN_BITS-1:0] product_re;
                logic signed [SIN_BITS-1:0] product_im;
                logic signed [SIN_BITS-2:0] product_re_q;
                logic signed [SIN_BITS-2:0] product_im_q;

                assign product_re = SIN_BITS'(pair_diff_re[n] * SIN_FACTOR);
                assign product_im = SIN_BITS'(pair_diff_im[n] * SIN_FACTOR);

                always_ff @(posedge stage_clk[1]) begin
                    product_re_q <= product_re[SIN_BITS-1:1];
                    product_im_q <= product_im[SIN_BITS-1:1];
                end

                for (genvar user = j; user <= HALF; user++) begin : g_user
                    if (first_alike(user, 1'b1) == j) begin : g_alike
                        assign sin_unit_re[n][user] = PART_BITS'($signed({product_re_q, parity_re}));
                        assign sin_unit_im[n][user] = PART_BITS'($signed({product_im_q, parity_im}));
                    end
                end
            end
        end
    end

    // Build bins k and N - k
    for (genvar k = 1; k <= HALF; k++) begin : g_bin_pair
        localparam int COS_PART_SHIFT = part_shift(k, 1'b0);
        localparam int SIN_PART_SHIFT = part_shift(k, 1'b1);

        // Scale and sign the products for this bin
        logic signed [PART_BITS-1:0] cos_term_re [1:HALF];
        logic signed [PART_BITS-1:0] cos_term_im [1:HALF];
        logic signed [PART_BITS-1:0] sin_term_re [1:HALF];
        logic signed [PART_BITS-1:0] sin_term_im [1:HALF];

        for (genvar n = 1; n <= HALF; n++) begin : g_term
            localparam int M = n * k % SWEEPS;
            localparam int J = fold(M);
            localparam int COS_SHIFT = trailing_zeros(twiddle_re(J));
            localparam int SIN_SHIFT = trailing_zeros(twiddle_im(J));
            localparam bit COS_NEGATIVE = twiddle_re(M) < 0;
            localparam bit SIN_NEGATIVE = twiddle_im(M) < 0;

            logic signed [PART_BITS-1:0] cos_re;
            logic signed [PART_BITS-1:0] cos_im;
            logic signed [PART_BITS-1:0] sin_re;
            logic signed [PART_BITS-1:0] sin_im;

            assign cos_re = cos_unit_re[n][J] <<< COS_SHIFT;
            assign cos_im = cos_unit_im[n][J] <<< COS_SHIFT;
            assign sin_re = sin_unit_re[n][J] <<< SIN_SHIFT;
            assign sin_im = sin_unit_im[n][J] <<< SIN_SHIFT;

            // Re takes -Wq_im * t_im and im takes Wq_im * t_re
            assign cos_term_re[n] = COS_NEGATIVE ? -cos_re : cos_re;
            assign cos_term_im[n] = COS_NEGATIVE ? -cos_im : cos_im;
            assign sin_term_re[n] = SIN_NEGATIVE ? sin_im : -sin_im;
            assign sin_term_im[n] = SIN_NEGATIVE ? -sin_re : sin_re;
        end

        // Sum the cosine and sine parts in stage 3, registered without their
        // trailing zeros
        logic signed [PART_BITS-1:0]                cos_part_re;
        logic signed [PART_BITS-1:0]                cos_part_im;
        logic signed [PART_BITS-1:0]                sin_part_re;
        logic signed [PART_BITS-1:0]                sin_part_im;
        logic signed [PART_BITS-COS_PART_SHIFT-1:0] cos_part_re_q;
        logic signed [PART_BITS-COS_PART_SHIFT-1:0] cos_part_im_q;
        logic signed [PART_BITS-SIN_PART_SHIFT-1:0] sin_part_re_q;
        logic signed [PART_BITS-SIN_PART_SHIFT-1:0] sin_part_im_q;

        always_comb begin
            cos_part_re = PART_BITS'(k % 2 == 0 ? base2_even_re : base2_odd_re) <<< 17;
            cos_part_im = PART_BITS'(k % 2 == 0 ? base2_even_im : base2_odd_im) <<< 17;
            sin_part_re = '0;
            sin_part_im = '0;
            for (int n = 1; n <= HALF; n++) begin
                cos_part_re = cos_part_re + cos_term_re[n];
                cos_part_im = cos_part_im + cos_term_im[n];
                sin_part_re = sin_part_re + sin_term_re[n];
                sin_part_im = sin_part_im + sin_term_im[n];
            end
        end

        always_ff @(posedge stage_clk[2]) begin
            cos_part_re_q <= cos_part_re[PART_BITS-1:COS_PART_SHIFT];
            cos_part_im_q <= cos_part_im[PART_BITS-1:COS_PART_SHIFT];
            sin_part_re_q <= sin_part_re[PART_BITS-1:SIN_PART_SHIFT];
            sin_part_im_q <= sin_part_im[PART_BITS-1:SIN_PART_SHIFT];
        end

        // Add the sine parts for bin k and subtract them for bin N - k in stage 4,
        // keeping the bits from 2^19 up
        logic signed [PART_BITS:0]  cos_re;
        logic signed [PART_BITS:0]  cos_im;
        logic signed [PART_BITS:0]  sin_re;
        logic signed [PART_BITS:0]  sin_im;
        logic signed [PART_BITS:0]  lower_re;
        logic signed [PART_BITS:0]  lower_im;
        logic signed [PART_BITS:0]  upper_re;
        logic signed [PART_BITS:0]  upper_im;
        logic signed [BIN_BITS-1:0] lower_re_q;
        logic signed [BIN_BITS-1:0] lower_im_q;
        logic signed [BIN_BITS-1:0] upper_re_q;
        logic signed [BIN_BITS-1:0] upper_im_q;

        assign cos_re = (PART_BITS+1)'(cos_part_re_q) <<< COS_PART_SHIFT;
        assign cos_im = (PART_BITS+1)'(cos_part_im_q) <<< COS_PART_SHIFT;
        assign sin_re = (PART_BITS+1)'(sin_part_re_q) <<< SIN_PART_SHIFT;
        assign sin_im = (PART_BITS+1)'(sin_part_im_q) <<< SIN_PART_SHIFT;

        assign lower_re = cos_re + sin_re;
        assign lower_im = cos_im + sin_im;
        assign upper_re = cos_re - sin_re;
        assign upper_im = cos_im - sin_im;

        always_ff @(posedge stage_clk[3]) begin
            lower_re_q <= lower_re[PART_BITS:19];
            lower_im_q <= lower_im[PART_BITS:19];
            upper_re_q <= upper_re[PART_BITS:19];
            upper_im_q <= upper_im[PART_BITS:19];
        end

        // Round half up at 2^20 in stage 5
        logic signed [BIN_BITS-1:0]   lower_re_round;
        logic signed [BIN_BITS-1:0]   lower_im_round;
        logic signed [BIN_BITS-1:0]   upper_re_round;
        logic signed [BIN_BITS-1:0]   upper_im_round;
        logic signed [ROUND_BITS-1:0] lower_re_half;
        logic signed [ROUND_BITS-1:0] lower_im_half;
        logic signed [ROUND_BITS-1:0] upper_re_half;
        logic signed [ROUND_BITS-1:0] upper_im_half;

        assign lower_re_round = lower_re_q + BIN_BITS'(1);
        assign lower_im_round = lower_im_q + BIN_BITS'(1);
        assign upper_re_round = upper_re_q + BIN_BITS'(1);
        assign upper_im_round = upper_im_q + BIN_BITS'(1);

        always_ff @(posedge stage_clk[4]) begin
            lower_re_half <= lower_re_round[BIN_BITS-1:1];
            lower_im_half <= lower_im_round[BIN_BITS-1:1];
            upper_re_half <= upper_re_round[BIN_BITS-1:1];
            upper_im_half <= upper_im_round[BIN_BITS-1:1];
        end

        // Clamp in stage 6
        always_ff @(posedge stage_clk[5]) begin
            out_bins[36*k+18 +: 18]          <= sat18(lower_re_half);
            out_bins[36*k +: 18]             <= sat18(lower_im_half);
            out_bins[36*(SWEEPS-k)+18 +: 18] <= sat18(upper_re_half);
            out_bins[36*(SWEEPS-k) +: 18]    <= sat18(upper_im_half);
        end
    end

endmodule
