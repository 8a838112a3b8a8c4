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

    // The multipliers take the I parts in the cycle of the entry and the Q
    // parts in the next one. This relies on in_valid never being high in two
    // consecutive cycles, which the slot of the bank controller guarantees.
    logic second;
    logic multiply_enable;

    assign second = valid_q[0];
    assign multiply_enable = in_valid | second;

    // Gate the stage clocks
    logic [3:1] stage_enable;
    logic [3:1] stage_clk;

    assign stage_enable = {valid_q[1:0], multiply_enable};

    for (genvar stage = 1; stage < 4; stage++) begin : g_gate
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

    // Read the Q parts and the newest sample from in_x in the second cycle.
    // The bank controller loads win_x only at the edge that starts an entry
    // with a sample, so win_x holds through the cycle of any entry and the
    // next one.
    always_ff @(posedge stage_clk[2]) begin
        out_newest <= in_x[32*(SWEEPS-1) +: 32];
    end

    // Multiply and round each sweep, I parts to re and Q parts to im
    for (genvar n = 0; n < SWEEPS; n++) begin : g_sweep
        logic signed [15:0] operand;
        logic        [7:0]  upper_weight;
        logic signed [15:0] operand_q;
        logic signed [23:0] upper_q;
        logic signed [31:0] product;
        logic signed [17:0] re_q;
        logic signed [17:0] im_q;

        assign operand = second ? in_x[32*n +: 16] : in_x[32*n+16 +: 16];

        // Let the marker entry itself use the new set, which the register
        // holds from the second cycle on
        assign upper_weight = load ? cfg_taper[16*n+8 +: 8] : coefficient[16*n+8 +: 8];

        // Multiply by the upper coefficient byte
        always_ff @(posedge stage_clk[1]) begin
            operand_q <= operand;
            upper_q   <= operand * $signed({1'b0, upper_weight});
        end

        // Add the lower byte's product and round half up at 2^13. The
        // coefficient register already holds the entry's set here.
        assign product = operand_q * $signed({1'b0, coefficient[16*n +: 8]}) + (32'(upper_q) <<< 8) + 32'sd8192;

        always_ff @(posedge stage_clk[2]) begin
            re_q <= product[31:14];
        end

        always_ff @(posedge stage_clk[3]) begin
            im_q <= product[31:14];
        end

        assign out_t[36*n +: 36] = {re_q, im_q};
    end

endmodule
