// I/O supply pad wrapper

module udb_pad_iovdd;

    // Keep the cell, which has no signal pin to hold it in the netlist
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

endmodule
