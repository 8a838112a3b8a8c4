// I/O ground pad

module pad_iovss;

    // Keep the cell, which has no signal pins. The layout connects its supplies.
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();

endmodule
