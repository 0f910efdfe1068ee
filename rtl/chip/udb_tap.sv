// JTAG TAP controller

module udb_tap (
    input  logic       tck,
    input  logic       tck_inverted,
    input  logic       trst_n,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    output logic       tdo_enable,
    output logic       capture_dr,
    output logic       shift_dr,
    output logic       update_dr,
    output logic       boundary_select,
    output logic       extest,
    input  logic       boundary_tdo,
    output logic       mbist_start_toggle,
    input  logic [7:0] mbist_fail,
    input  logic       mbist_done,
    input  logic       mbist_busy
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } state_t;

    localparam logic [3:0] EXTEST = 4'b0000;
    localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
    localparam logic [3:0] IDCODE = 4'b0010;
    localparam logic [3:0] MBIST_START = 4'b1000;
    localparam logic [3:0] MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE = 32'h10DB6001;

    state_t      state;
    state_t      next_state;
    logic [3:0]  instruction;
    logic [3:0]  instruction_shift;
    logic        instruction_clock;
    logic        instruction_update_clock;
    logic        data_clock;
    logic        bypass;
    logic [31:0] idcode_shift;
    logic [9:0]  status_shift;
    logic        start_shift;
    logic        busy_sync;
    logic        done_sync;
    logic        shift_ir;
    logic        data_tdo;

    // State register
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    assign capture_dr = state == CAPTURE_DR;
    assign shift_dr = state == SHIFT_DR;
    assign update_dr = state == UPDATE_DR;
    assign shift_ir = state == SHIFT_IR;

    // Instruction register
    udb_clock_gate u_instruction_gate (
        .clk_in      (tck),
        .enable      (state == CAPTURE_IR || shift_ir),
        .test_enable (scan_en),
        .clk_out     (instruction_clock)
    );

    always_ff @(posedge instruction_clock or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= 4'b0001;
        end else begin
            case (state)
                CAPTURE_IR: instruction_shift <= 4'b0001;
                SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
            endcase
        end
    end

    // Instruction update on the falling tck edge, the rising edge of
    // tck_inverted
    udb_clock_gate u_instruction_update_gate (
        .clk_in      (tck_inverted),
        .enable      (state == TEST_LOGIC_RESET || state == UPDATE_IR),
        .test_enable (scan_en),
        .clk_out     (instruction_update_clock)
    );

    always_ff @(posedge instruction_update_clock or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IDCODE;
                UPDATE_IR: instruction <= instruction_shift;
            endcase
        end
    end

    assign extest = instruction == EXTEST;
    assign boundary_select = instruction == EXTEST || instruction == SAMPLE_PRELOAD;

    // MBIST status, crossing from clk. The fail bits are held while done is
    // set, so they are taken only with the synchronized done.
    udb_sync2 u_busy_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_busy),
        .q     (busy_sync)
    );

    udb_sync2 u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    // Data registers other than the boundary scan
    udb_clock_gate u_data_gate (
        .clk_in      (tck),
        .enable      (capture_dr | shift_dr),
        .test_enable (scan_en),
        .clk_out     (data_clock)
    );

    always_ff @(posedge data_clock) begin
        if (capture_dr) begin
            bypass <= 1'b0;
            idcode_shift <= IDCODE_VALUE;
            status_shift <= {busy_sync, done_sync, done_sync ? mbist_fail : 8'h00};
            start_shift <= 1'b0;
        end else if (shift_dr) begin
            bypass <= tdi;
            idcode_shift <= {tdi, idcode_shift[31:1]};
            status_shift <= {tdi, status_shift[9:1]};
            start_shift <= tdi;
        end
    end

    // The start toggle crosses to clk, so it is cleared with the chip reset
    // and its synchronizer, never by trst_n. It changes on the falling tck
    // edge in Update-DR.
    always_ff @(posedge tck_inverted or negedge rst_n) begin
        if (!rst_n) begin
            mbist_start_toggle <= 1'b0;
        end else if (update_dr && instruction == MBIST_START && start_shift) begin
            mbist_start_toggle <= ~mbist_start_toggle;
        end
    end

    always_comb begin
        case (instruction)
            EXTEST: data_tdo = boundary_tdo;
            SAMPLE_PRELOAD: data_tdo = boundary_tdo;
            IDCODE: data_tdo = idcode_shift[0];
            MBIST_START: data_tdo = start_shift;
            MBIST_STATUS: data_tdo = status_shift[0];
            default: data_tdo = bypass;
        endcase
    end

    // TDO changes on the falling edge and drives only while shifting
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
            tdo_enable <= 1'b0;
        end else begin
            tdo <= shift_ir ? instruction_shift[0] : data_tdo;
            tdo_enable <= shift_ir | shift_dr;
        end
    end

endmodule
