// Core ground pad wrapper

module udb_pad_vss;

    // Keep the cell, which has no signal pin to hold it in the netlist
    (* keep *)
    sg13g2_IOPadVss u_cell ();

endmodule
