// Chained comparator

module udb_comparator (
    input  logic [7:0] accumulator,
    input  logic [7:0] data,
    input  logic       compare_chain,
    input  logic       equal_in,
    input  logic       less_in,
    output logic       equal_out,
    output logic       less_out
);

    // Compare the own byte ahead of the chain inputs
    logic equal_here;
    logic less_here;

    assign equal_here = accumulator == data;
    assign less_here = accumulator < data;

    assign equal_out = equal_here & (equal_in | ~compare_chain);
    assign less_out = less_here | (equal_here & less_in & compare_chain);

endmodule
