// Core supply pad wrapper

module udb_pad_vdd;

    // Keep the cell, which has no signal pin to hold it in the netlist
    (* keep *)
    sg13g2_IOPadVdd u_cell ();

endmodule
