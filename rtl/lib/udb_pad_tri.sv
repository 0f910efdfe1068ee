// Three-state output pad wrapper

module udb_pad_tri (
    inout  wire  pad,
    input  logic core,
    input  logic core_enable
);

    sg13g2_IOPadTriOut30mA u_cell (
        .pad    (pad),
        .c2p    (core),
        .c2p_en (core_enable)
    );

endmodule
