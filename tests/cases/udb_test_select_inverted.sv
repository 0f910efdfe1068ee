// Test data select with its select turned over, a bad case for the GPIO select bench

module udb_test_select (
    input  logic data_func,
    input  logic data_test,
    input  logic select_test,
    output logic data_out
);

    logic select_func;
    logic func_low;
    logic test_low;

    sg13g2_inv_1 u_select_inverter (
        .A (select_test),
        .Y (select_func)
    );

    sg13g2_nand2_1 u_func_nand (
        .A (data_func),
        .B (select_test),
        .Y (func_low)
    );

    sg13g2_nand2_1 u_test_nand (
        .A (data_test),
        .B (select_func),
        .Y (test_low)
    );

    sg13g2_nand2_2 u_output_nand (
        .A (func_low),
        .B (test_low),
        .Y (data_out)
    );

endmodule
