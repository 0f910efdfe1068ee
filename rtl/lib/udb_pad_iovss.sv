// I/O ground pad wrapper

module udb_pad_iovss;

    // Keep the cell, which has no signal pin to hold it in the netlist
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();

endmodule
