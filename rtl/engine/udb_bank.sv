// Memory bank wrapper

module udb_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        access,
    input  logic        write,
    input  logic [7:0]  row,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        enabled,
    input  logic        mbist_active,
    input  logic        mbist_men,
    input  logic        mbist_wen,
    input  logic        mbist_ren,
    input  logic [7:0]  mbist_addr,
    input  logic [31:0] mbist_data
);

    logic        memory_enable;
    logic [31:0] data_out;
    logic        read_done;
    logic        bank_clock;
    logic        read_clock;

    // Memory enable
    // The access is granted one cycle ahead, and write, row and write_data
    // arrive in the access cycle from the arbiter's registered selection.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
        end else begin
            memory_enable <= access;
        end
    end

    // Bank clock
    // This gate is the only cell between the engine clock and A_CLK, so the
    // clock tree can take the bank clock early to meet the macro's input hold.
    udb_clock_gate u_bank_gate (
        .clk_in      (clk),
        .enable      (memory_enable | mbist_active),
        .test_enable (scan_en),
        .clk_out     (bank_clock)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (bank_clock),
        .A_MEN       (memory_enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (row),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (bank_clock),
        .A_BIST_EN   (mbist_active),
        .A_BIST_MEN  (mbist_men),
        .A_BIST_WEN  (mbist_wen),
        .A_BIST_REN  (mbist_ren),
        .A_BIST_ADDR (mbist_addr),
        .A_BIST_DIN  (mbist_data),
        .A_BIST_BM   ({32{1'b1}})
    );

    // Read register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else if (mbist_active) begin
            read_done <= mbist_men & mbist_ren;
        end else begin
            read_done <= memory_enable & ~write;
        end
    end

    udb_clock_gate u_read_gate (
        .clk_in      (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .clk_out     (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_data <= data_out;
    end

    assign enabled = memory_enable;

endmodule
