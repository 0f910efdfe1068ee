// Datapath ALU

module udb_alu (
    input  logic [7:0] operand_a,
    input  logic [7:0] operand_b,
    input  logic [3:0] logic_select,
    input  logic [2:0] arithmetic_select,
    input  logic       carry_fixed,
    input  logic       carry_chained,
    input  logic       carry_in,
    input  logic       shift_left,
    input  logic       shift_right,
    output logic [7:0] sum_if_low,
    output logic [7:0] sum_if_high,
    output logic       zero_if_low,
    output logic       zero_if_high,
    output logic       carry_out
);

    // The logic and arithmetic extenders ahead of the adder follow "Design Notes
    // of Microprocessor μ311.1", section 2.2.7, with xor in place of not.

    // Logic extender: A, A and B, A or B, A xor B
    logic [7:0] adder_x;

    assign adder_x = ({8{logic_select[0]}} & operand_a) | ({8{logic_select[1]}} & operand_a & operand_b) | ({8{logic_select[2]}} & (operand_a | operand_b)) | ({8{logic_select[3]}} & (operand_a ^ operand_b));

    // Arithmetic extender: B, not B, all ones, else 0
    logic [7:0] adder_y;

    assign adder_y = ({8{arithmetic_select[0]}} & operand_b) | ({8{arithmetic_select[1]}} & ~operand_b) | {8{arithmetic_select[2]}};

    // Bit generate and propagate
    logic [3:0][7:0] group_generate;
    logic [3:0][7:0] group_propagate;

    assign group_generate[0] = adder_x & adder_y;
    assign group_propagate[0] = adder_x ^ adder_y;

    // Combine groups in three prefix levels
    for (genvar level = 0; level < 3; level++) begin : prefix
        localparam int SPAN = 1 << level;

        for (genvar position = 0; position < 8; position++) begin : node
            if (position >= SPAN) begin : combine
                assign group_generate[level + 1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position - SPAN]);
                assign group_propagate[level + 1][position] = group_propagate[level][position] & group_propagate[level][position - SPAN];
            end else begin : keep
                assign group_generate[level + 1][position] = group_generate[level][position];
                assign group_propagate[level + 1][position] = group_propagate[level][position];
            end
        end
    end

    // Fold the fixed carry in ahead of the chain input
    logic [8:0] early_generate;
    logic [8:0] early_propagate;

    assign early_generate[0] = carry_fixed;
    assign early_propagate[0] = carry_chained;
    assign early_generate[8:1] = group_generate[3] | (group_propagate[3] & {8{carry_fixed}});
    assign early_propagate[8:1] = group_propagate[3] & {8{carry_chained}};

    // Form the sum for either carry_in, so that carry_in passes one gate only
    assign sum_if_low = group_propagate[0] ^ early_generate[7:0];
    assign sum_if_high = group_propagate[0] ^ (early_generate[7:0] | early_propagate[7:0]);
    assign carry_out = early_generate[8] | (early_propagate[8] & carry_in);

    // Detect a zero result without waiting for the carries. A sum is zero in
    // bits i and up exactly when each bit's half sum equals the carry that the
    // bit below would pass on if the sum were zero there (x or y of that bit).
    logic [7:0] half_sum;
    logic [7:0] carry_if_zero;
    logic [7:0] bit_matches;

    assign half_sum = group_propagate[0];
    assign carry_if_zero = adder_x | adder_y;
    assign bit_matches[7:1] = ~(half_sum[7:1] ^ carry_if_zero[6:0]);

    // Bit 0 and bit 1 depend on the carry into the byte
    logic carry_low;
    logic carry_high;
    logic carry_one_low;
    logic carry_one_high;

    assign carry_low = carry_fixed;
    assign carry_high = carry_fixed | carry_chained;
    assign carry_one_low = group_generate[0][0] | (half_sum[0] & carry_low);
    assign carry_one_high = group_generate[0][0] | (half_sum[0] & carry_high);

    // Pick the bits that the shifter keeps
    logic middle_zero;
    logic top_zero;

    assign middle_zero = &bit_matches[6:2];
    assign top_zero = bit_matches[7] | shift_left;

    always_comb begin
        if (shift_right) begin
            zero_if_low = middle_zero & bit_matches[7] & ~(half_sum[1] ^ carry_one_low);
            zero_if_high = middle_zero & bit_matches[7] & ~(half_sum[1] ^ carry_one_high);
        end else begin
            zero_if_low = middle_zero & top_zero & bit_matches[1] & ~(half_sum[0] ^ carry_low);
            zero_if_high = middle_zero & top_zero & bit_matches[1] & ~(half_sum[0] ^ carry_high);
        end
    end

endmodule
