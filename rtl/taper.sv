// Slow-time taper

module taper #(
    parameter int SWEEPS = 8
) (
    input  logic                  clk,
    input  logic                  dp_rst_n,
    input  logic                  scan_en,

    input  logic                  in_valid,
    input  logic                  in_sample,
    input  logic                  in_sweep,
    input  logic                  in_pass,
    input  logic [SWEEPS*32-1:0]  in_x,
    input  logic [8*16-1:0]       cfg_taper,

    output logic                  out_valid,
    output logic                  out_sample,
    output logic                  out_sweep,
    output logic                  out_pass,
    output logic [31:0]           out_newest,
    output logic [SWEEPS*36-1:0]  out_t
);

    // Lane j takes in_x[16j +: 16] to out_t[18j +: 18] with coefficient j / 2
    localparam int LANES = 2 * SWEEPS;

    // Delay the sideband
    logic [2:0] valid_q;
    logic [2:0] sample_q;
    logic [2:0] sweep_q;
    logic [2:0] pass_q;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid_q  <= '0;
            sample_q <= '0;
            sweep_q  <= '0;
            pass_q   <= '0;
        end else begin
            valid_q  <= {valid_q[1:0], in_valid};
            sample_q <= {sample_q[1:0], in_sample};
            sweep_q  <= {sweep_q[1:0], in_sweep};
            pass_q   <= {pass_q[1:0], in_pass};
        end
    end

    assign out_valid  = valid_q[2];
    assign out_sample = sample_q[2];
    assign out_sweep  = sweep_q[2];
    assign out_pass   = pass_q[2];

    // Gate the stage clocks
    logic [2:0] stage_enable;
    logic [2:0] stage_clk;

    assign stage_enable = {valid_q[1:0], in_valid};

    for (genvar stage = 0; stage < 3; stage++) begin : g_gate
        clock_gate u_gate (
            .clk        (clk),
            .enable     (stage_enable[stage]),
            .test_enable(scan_en),
            .gclk       (stage_clk[stage])
        );
    end

    // Copy the coefficients at the sweep marker
    logic                 load;
    logic                 coefficient_clk;
    logic [SWEEPS*16-1:0] coefficient;
    logic [SWEEPS*16-1:0] weight;

    assign load = in_valid & in_sweep;

    clock_gate u_coefficient_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gclk       (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
        coefficient <= cfg_taper[SWEEPS*16-1:0];
    end

    // Let the marker entry itself use the new set
    assign weight = load ? cfg_taper[SWEEPS*16-1:0] : coefficient;

    // Delay the newest sample
    logic [31:0] newest_1;
    logic [31:0] newest_2;

    always_ff @(posedge stage_clk[0]) begin
        newest_1 <= in_x[32*(SWEEPS-1) +: 32];
    end

    always_ff @(posedge stage_clk[1]) begin
        newest_2 <= newest_1;
    end

    always_ff @(posedge stage_clk[2]) begin
        out_newest <= newest_2;
    end

    // Multiply and round each lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic signed [15:0] sample;
        logic        [15:0] factor;
        logic signed [23:0] upper_product;
        logic signed [23:0] lower_product;
        logic signed [23:0] upper_q;
        logic signed [15:0] lower_q;
        logic signed [23:0] product;
        logic signed [18:0] product_q;
        logic signed [18:0] rounded;

        assign sample = in_x[16*lane +: 16];
        assign factor = weight[16*(lane/2) +: 16];

        // Multiply by each coefficient byte
        assign upper_product = sample * $signed({1'b0, factor[15:8]});
        assign lower_product = sample * $signed({1'b0, factor[7:0]});

        // Drop the low byte, which never reaches the rounding bit
        always_ff @(posedge stage_clk[0]) begin
            upper_q <= upper_product;
            lower_q <= lower_product[23:8];
        end

        // Sum to x * w >>> 8 and keep the bits from 2^13 up
        assign product = upper_q + 24'(lower_q);

        always_ff @(posedge stage_clk[1]) begin
            product_q <= product[23:5];
        end

        // Round half up at 2^14
        assign rounded = product_q + 19'sd1;

        always_ff @(posedge stage_clk[2]) begin
            out_t[18*lane +: 18] <= rounded[18:1];
        end
    end

endmodule
