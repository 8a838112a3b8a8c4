// Test-mode reset bypass

module reset_bypass (
    input  logic test_mode,
    input  logic rst_n_pin,
    input  logic rst_n_local,
    output logic rst_n_out
);

    // Select with a kit multiplexer, so that synthesis keeps the pin reset behind
    // the test_mode select instead of folding it into the functional reset
    sg13g2_mux2_2 u_cell (
        .A0(rst_n_local),
        .A1(rst_n_pin),
        .S (test_mode),
        .X (rst_n_out)
    );

endmodule
