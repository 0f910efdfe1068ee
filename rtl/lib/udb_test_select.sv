// Test data select wrapper

module udb_test_select (
    input  logic data_func,
    input  logic data_test,
    input  logic select_test,
    output logic data_out
);

    sg13g2_mux2_1 u_cell (
        .A0 (data_func),
        .A1 (data_test),
        .S  (select_test),
        .X  (data_out)
    );

endmodule
