// Core ground pad

module pad_vss;

    // Keep the cell, which has no signal pins. The layout connects its supplies.
    (* keep *)
    sg13g2_IOPadVss u_cell ();

endmodule
