// Pad models for the equivalence reference

// Each model gives the function of the kit's pad cell from its Liberty view.
// The reference is read with these models in place of the pad cells, because
// it takes three-state drivers of the top's ports only as z assignments,
// never as cells.

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut30mA (
    input  wire c2p,
    input  wire c2p_en,
    output wire pad
);
    assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadInOut16mA (
    input  wire c2p,
    input  wire c2p_en,
    output wire p2c,
    inout  wire pad
);
    assign pad = c2p_en ? c2p : 1'bz;
    assign p2c = pad;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
