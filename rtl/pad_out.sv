// Output pad, 30 mA

module pad_out (
    input  wire c2p,
    output wire pad
);

    // Leave the supply pins open for the layout to connect
    sg13g2_IOPadOut30mA u_cell (
        .pad(pad),
        .c2p(c2p)
    );

endmodule
