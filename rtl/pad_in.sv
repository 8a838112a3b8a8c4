// Input pad

module pad_in (
    input  wire pad,
    output wire p2c
);

    // Leave the supply pins open for the layout to connect
    sg13g2_IOPadIn u_cell (
        .pad(pad),
        .p2c(p2c)
    );

endmodule
