// Clock gate model for proofs

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // Latch open while the clock is low
    logic gate_q;

    always_latch begin
        if (!clk) gate_q = enable | test_enable;
    end

    assign gclk = clk & gate_q;

endmodule
