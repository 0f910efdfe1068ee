// Block datapath

module udb_datapath (
    input  logic        clk,
    input  logic        run_clock,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_run,
    input  logic [15:0] instruction_next,
    input  logic        carry_chain,
    input  logic        shift_left_chain,
    input  logic        shift_right_chain,
    input  logic        zero_chain,
    input  logic        compare_chain,
    input  logic [15:0] status_selects,
    input  logic        register_write,
    input  logic [31:0] write_data,
    input  logic [7:0]  fifo0_head,
    input  logic [7:0]  fifo1_head,
    input  logic [3:0]  fifo_levels,
    output logic [1:0]  fifo_read,
    output logic        fifo_push,
    output logic [7:0]  result,
    output logic [31:0] registers,
    output logic [5:0]  flags,
    output logic [3:0]  status_outputs,
    input  logic        lsb_carry_in,
    output logic        msb_carry_out,
    input  logic        lsb_shift_in,
    output logic        msb_shift_out,
    input  logic        msb_shift_in,
    output logic        lsb_shift_out,
    input  logic        lsb_zero_in,
    output logic        msb_zero_out,
    input  logic        lsb_eq0_in,
    input  logic        lsb_lt0_in,
    output logic        msb_eq0_out,
    output logic        msb_lt0_out,
    input  logic        lsb_eq1_in,
    input  logic        lsb_lt1_in,
    output logic        msb_eq1_out,
    output logic        msb_lt1_out
);

    // Instruction register
    logic [3:0] logic_select;
    logic [2:0] arithmetic_select;
    logic       arithmetic;
    logic       carry_set;
    logic [3:0] source_a_select;
    logic [3:0] source_b_select;
    logic       shift_left;
    logic       shift_right;
    logic [1:0] a0_destination;
    logic [1:0] a1_destination;
    logic       d0_destination;
    logic       d1_destination;
    logic       push;
    logic [1:0] fifo_named;

    udb_instruction_register u_instruction (
        .run_clock         (run_clock),
        .rst_n             (rst_n),
        .instruction_next  (instruction_next),
        .logic_select      (logic_select),
        .arithmetic_select (arithmetic_select),
        .arithmetic        (arithmetic),
        .carry_set         (carry_set),
        .source_a_select   (source_a_select),
        .source_b_select   (source_b_select),
        .shift_left        (shift_left),
        .shift_right       (shift_right),
        .a0_destination    (a0_destination),
        .a1_destination    (a1_destination),
        .d0_destination    (d0_destination),
        .d1_destination    (d1_destination),
        .push              (push),
        .fifo_named        (fifo_named)
    );

    logic [3:0][7:0] data_registers;
    logic [7:0]      a0;
    logic [7:0]      a1;
    logic [7:0]      d0;
    logic [7:0]      d1;

    assign a0 = data_registers[0];
    assign a1 = data_registers[1];
    assign d0 = data_registers[2];
    assign d1 = data_registers[3];
    assign registers = data_registers;

    // Read each FIFO once however often the instruction names it
    assign fifo_read = {2{cfg_run}} & fifo_named;
    assign fifo_push = cfg_run & push;

    // Select the operands
    logic [7:0] operand_a;
    logic [7:0] operand_b;

    assign operand_a = ({8{source_a_select[0]}} & a0) | ({8{source_a_select[1]}} & a1) | ({8{source_a_select[2]}} & fifo0_head) | ({8{source_a_select[3]}} & fifo1_head);
    assign operand_b = ({8{source_b_select[0]}} & d0) | ({8{source_b_select[1]}} & d1) | ({8{source_b_select[2]}} & a0) | ({8{source_b_select[3]}} & a1);

    // ALU
    logic [7:0] sum_if_low;
    logic [7:0] sum_if_high;
    logic       zero_if_low;
    logic       zero_if_high;

    udb_alu u_alu (
        .operand_a         (operand_a),
        .operand_b         (operand_b),
        .logic_select      (logic_select),
        .arithmetic_select (arithmetic_select),
        .carry_fixed       (carry_set & ~carry_chain),
        .carry_chained     (arithmetic & carry_chain),
        .carry_in          (lsb_carry_in),
        .shift_left        (shift_left),
        .shift_right       (shift_right),
        .sum_if_low        (sum_if_low),
        .sum_if_high       (sum_if_high),
        .zero_if_low       (zero_if_low),
        .zero_if_high      (zero_if_high),
        .carry_out         (msb_carry_out)
    );

    assign msb_shift_out = lsb_carry_in ? sum_if_high[7] : sum_if_low[7];
    assign lsb_shift_out = lsb_carry_in ? sum_if_high[0] : sum_if_low[0];

    // Shift both sums ahead of carry_in, and add the fill bit from the neighbor
    logic       left_fill;
    logic       right_fill;
    logic       fill;
    logic [7:0] shifted_if_low;
    logic [7:0] shifted_if_high;

    assign left_fill = shift_left_chain & lsb_shift_in;
    assign right_fill = shift_right_chain & msb_shift_in;
    assign fill = (shift_left & left_fill) | (shift_right & right_fill);

    always_comb begin
        if (shift_left) begin
            shifted_if_low = {sum_if_low[6:0], 1'b0};
            shifted_if_high = {sum_if_high[6:0], 1'b0};
        end else if (shift_right) begin
            shifted_if_low = {1'b0, sum_if_low[7:1]};
            shifted_if_high = {1'b0, sum_if_high[7:1]};
        end else begin
            shifted_if_low = sum_if_low;
            shifted_if_high = sum_if_high;
        end
    end

    assign result[0] = (lsb_carry_in ? shifted_if_high[0] : shifted_if_low[0]) | (shift_left & left_fill);
    assign result[6:1] = lsb_carry_in ? shifted_if_high[6:1] : shifted_if_low[6:1];
    assign result[7] = (lsb_carry_in ? shifted_if_high[7] : shifted_if_low[7]) | (shift_right & right_fill);

    // Zero and compare chains
    assign msb_zero_out = (lsb_carry_in ? zero_if_high : zero_if_low) & ~fill & (lsb_zero_in | ~zero_chain);

    udb_comparator u_compare0 (
        .accumulator   (a0),
        .data          (d0),
        .compare_chain (compare_chain),
        .equal_in      (lsb_eq0_in),
        .less_in       (lsb_lt0_in),
        .equal_out     (msb_eq0_out),
        .less_out      (msb_lt0_out)
    );

    udb_comparator u_compare1 (
        .accumulator   (a1),
        .data          (d1),
        .compare_chain (compare_chain),
        .equal_in      (lsb_eq1_in),
        .less_in       (lsb_lt1_in),
        .equal_out     (msb_eq1_out),
        .less_out      (msb_lt1_out)
    );

    // Load the flags on every running cycle
    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            flags <= '0;
        end else begin
            flags <= {msb_carry_out, msb_zero_out, msb_lt1_out, msb_eq1_out, msb_lt0_out, msb_eq0_out};
        end
    end

    // Load the status outputs from their selects
    logic [15:0] status_bits;

    assign status_bits = {6'b000000, fifo_levels, flags};

    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            status_outputs <= '0;
        end else begin
            for (int output_index = 0; output_index < 4; output_index++) begin
                status_outputs[output_index] <= status_bits[status_selects[4 * output_index +: 4]];
            end
        end
    end

    // Settle all but the result first, because the result comes last from the carry chain
    logic [3:0][7:0] register_hold;
    logic [3:0]      register_takes_result;

    always_comb begin
        register_hold = data_registers;
        if (register_write) begin
            register_hold = write_data;
        end else begin
            if (a0_destination == 2'd2) begin
                register_hold[0] = fifo0_head;
            end else if (a0_destination == 2'd3) begin
                register_hold[0] = fifo1_head;
            end
            if (a1_destination == 2'd2) begin
                register_hold[1] = fifo0_head;
            end else if (a1_destination == 2'd3) begin
                register_hold[1] = fifo1_head;
            end
        end
    end

    assign register_takes_result = {4{~register_write}} & {d1_destination, d0_destination, a1_destination == 2'd1, a0_destination == 2'd1};

    // Open the register gate while running and for DREG writes
    logic register_clock;

    udb_clock_gate u_register_gate (
        .clk_in      (clk),
        .enable      (cfg_run | register_write),
        .test_enable (scan_en),
        .clk_out     (register_clock)
    );

    // Let a configuration write win over the instruction
    always_ff @(posedge register_clock or negedge rst_n) begin
        if (!rst_n) begin
            data_registers <= '0;
        end else begin
            for (int index = 0; index < 4; index++) begin
                data_registers[index] <= register_takes_result[index] ? result : register_hold[index];
            end
        end
    end

endmodule
