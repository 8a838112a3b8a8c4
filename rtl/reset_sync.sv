// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Take the reset straight from the pin in test mode, so scan controls it
    reset_bypass u_bypass (
        .test_mode  (test_mode),
        .rst_n_pin  (rst_n),
        .rst_n_local(stage2),
        .rst_n_out  (rst_n_sync)
    );

endmodule
