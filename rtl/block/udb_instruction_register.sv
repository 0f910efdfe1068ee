// Instruction register

module udb_instruction_register (
    input  logic        run_clock,
    input  logic        rst_n,
    input  logic [15:0] instruction_next,
    output logic [3:0]  logic_select,
    output logic [2:0]  arithmetic_select,
    output logic        arithmetic,
    output logic        carry_set,
    output logic [3:0]  source_a_select,
    output logic [3:0]  source_b_select,
    output logic        shift_left,
    output logic        shift_right,
    output logic [1:0]  a0_destination,
    output logic [1:0]  a1_destination,
    output logic        d0_destination,
    output logic        d1_destination,
    output logic        push,
    output logic [1:0]  fifo_named
);

    localparam logic [2:0] OPERATION_PASS = 3'd0;
    localparam logic [2:0] OPERATION_AND = 3'd1;
    localparam logic [2:0] OPERATION_OR = 3'd2;
    localparam logic [2:0] OPERATION_XOR = 3'd3;
    localparam logic [2:0] OPERATION_ADD = 3'd4;
    localparam logic [2:0] OPERATION_SUBTRACT = 3'd5;
    localparam logic [2:0] OPERATION_INCREMENT = 3'd6;
    localparam logic [2:0] OPERATION_DECREMENT = 3'd7;
    localparam logic [1:0] SOURCE_F0 = 2'd2;
    localparam logic [1:0] SOURCE_F1 = 2'd3;

    // Instruction word fields
    logic [2:0] operation;
    logic [1:0] source_a;
    logic [1:0] source_b;
    logic [1:0] shift;
    logic [1:0] a0_select;
    logic [1:0] a1_select;

    assign operation = instruction_next[2:0];
    assign source_a = instruction_next[4:3];
    assign source_b = instruction_next[6:5];
    assign shift = instruction_next[8:7];
    assign a0_select = instruction_next[10:9];
    assign a1_select = instruction_next[12:11];

    // Hold the word decoded, so that no decoder sits on the chain paths
    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            logic_select <= 4'b0001;
            arithmetic_select <= '0;
            arithmetic <= 1'b0;
            carry_set <= 1'b0;
            source_a_select <= 4'b0001;
            source_b_select <= 4'b0001;
            shift_left <= 1'b0;
            shift_right <= 1'b0;
            a0_destination <= '0;
            a1_destination <= '0;
            d0_destination <= 1'b0;
            d1_destination <= 1'b0;
            push <= 1'b0;
            fifo_named <= '0;
        end else begin
            logic_select[0] <= (operation == OPERATION_PASS) | operation[2];
            logic_select[1] <= operation == OPERATION_AND;
            logic_select[2] <= operation == OPERATION_OR;
            logic_select[3] <= operation == OPERATION_XOR;
            arithmetic_select[0] <= operation == OPERATION_ADD;
            arithmetic_select[1] <= operation == OPERATION_SUBTRACT;
            arithmetic_select[2] <= operation == OPERATION_DECREMENT;
            arithmetic <= operation[2];
            carry_set <= (operation == OPERATION_SUBTRACT) | (operation == OPERATION_INCREMENT);
            source_a_select <= 4'b0001 << source_a;
            source_b_select <= 4'b0001 << source_b;
            shift_left <= shift == 2'd1;
            shift_right <= shift == 2'd2;
            a0_destination <= a0_select;
            a1_destination <= a1_select;
            d0_destination <= instruction_next[13];
            d1_destination <= instruction_next[14];
            push <= instruction_next[15];
            fifo_named[0] <= (source_a == SOURCE_F0) | (a0_select == SOURCE_F0) | (a1_select == SOURCE_F0);
            fifo_named[1] <= (source_a == SOURCE_F1) | (a0_select == SOURCE_F1) | (a1_select == SOURCE_F1);
        end
    end

endmodule
