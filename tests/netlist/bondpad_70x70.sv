// Bond pad stand-in for netlist simulation

// Bond pads carry no logic, and the kit has no model of them
module bondpad_70x70 (
    input wire pad
);
endmodule
