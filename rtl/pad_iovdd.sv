// I/O supply pad

module pad_iovdd;

    // Keep the cell, which has no signal pins. The layout connects its supplies.
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

endmodule
