// Core supply pad

module pad_vdd;

    // Keep the cell, which has no signal pins. The layout connects its supplies.
    (* keep *)
    sg13g2_IOPadVdd u_cell ();

endmodule
