// Control registers

module udb_control #(
    parameter int NUM_BLOCKS = 6
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    cfg_valid,
    input  logic                    cfg_write,
    input  logic                    cfg_last,
    input  logic [3:0]              cfg_addr,
    input  logic [7:0]              cfg_wdata,
    output logic                    cfg_rvalid,
    output logic [7:0]              cfg_rdata,
    output logic [NUM_BLOCKS-1:0]   run,
    input  logic [2*NUM_BLOCKS-1:0] stream_done,
    input  logic [2*NUM_BLOCKS-1:0] stream_error,
    output logic [2*NUM_BLOCKS-1:0] clear_done,
    output logic [2*NUM_BLOCKS-1:0] clear_error,
    input  logic [2*NUM_BLOCKS-1:0] stream_clock_open,
    input  logic [NUM_BLOCKS-1:0]   block_clock_open,
    input  logic [7:0]              bank_active,
    output logic                    mbist_start,
    input  logic [7:0]              mbist_fail,
    input  logic                    mbist_done,
    input  logic                    mbist_busy,
    output logic                    irq
);

    localparam int STREAMS = 2 * NUM_BLOCKS;
    localparam logic [31:0] CHIP_ID = 32'h10DB6001;

    logic        write_enable;
    logic [31:0] write_word;
    logic [31:0] read_word;
    logic        run_clock;
    logic        irq_enable_clock;
    logic        activity_clock;
    logic [31:0] irq_enable;
    logic [7:0]  bank_activity;
    logic        clear_activity;

    udb_config_port u_port (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_last     (cfg_last),
        .cfg_wdata    (cfg_wdata),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rdata    (cfg_rdata),
        .write_enable (write_enable),
        .write_word   (write_word),
        .read_word    (read_word)
    );

    // RUN
    udb_clock_gate u_run_gate (
        .clk_in      (clk),
        .enable      (write_enable && cfg_addr == 4'h1),
        .test_enable (scan_en),
        .clk_out     (run_clock)
    );

    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            run <= '0;
        end else begin
            run <= write_word[NUM_BLOCKS-1:0];
        end
    end

    // IRQ_ENABLE
    udb_clock_gate u_irq_enable_gate (
        .clk_in      (clk),
        .enable      (write_enable && cfg_addr == 4'h2),
        .test_enable (scan_en),
        .clk_out     (irq_enable_clock)
    );

    always_ff @(posedge irq_enable_clock or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 32'h0;
        end else begin
            irq_enable <= write_word;
        end
    end

    // IRQ_STATUS clears
    assign clear_done = (write_enable && cfg_addr == 4'h3) ? write_word[STREAMS-1:0] : '0;
    assign clear_error = (write_enable && cfg_addr == 4'h3) ? write_word[16 +: STREAMS] : '0;

    // MBIST_CONTROL
    assign mbist_start = write_enable && cfg_addr == 4'h4 && write_word[0];

    // BANK_ACTIVITY, where a bank enable in the clearing cycle wins
    assign clear_activity = write_enable && cfg_addr == 4'h7;

    udb_clock_gate u_activity_gate (
        .clk_in      (clk),
        .enable      (clear_activity || bank_active != 8'h00),
        .test_enable (scan_en),
        .clk_out     (activity_clock)
    );

    always_ff @(posedge activity_clock or negedge rst_n) begin
        if (!rst_n) begin
            bank_activity <= 8'h00;
        end else if (clear_activity) begin
            bank_activity <= (bank_activity & ~write_word[7:0]) | bank_active;
        end else begin
            bank_activity <= bank_activity | bank_active;
        end
    end

    // Interrupt output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |{stream_done & irq_enable[STREAMS-1:0], stream_error & irq_enable[16 +: STREAMS]};
        end
    end

    // Read
    always_comb begin
        read_word = 32'h0;
        case (cfg_addr)
            4'h0: read_word = CHIP_ID;
            4'h1: read_word[NUM_BLOCKS-1:0] = run;
            4'h2: read_word = irq_enable;
            4'h3: begin
                read_word[STREAMS-1:0] = stream_done;
                read_word[16 +: STREAMS] = stream_error;
            end
            4'h5: read_word[9:0] = {mbist_busy, mbist_done, mbist_fail};
            4'h6: read_word[3:0] = 4'(NUM_BLOCKS);
            4'h7: read_word[7:0] = bank_activity;
            4'h8: begin
                read_word[NUM_BLOCKS-1:0] = block_clock_open;
                read_word[16 +: STREAMS] = stream_clock_open;
            end
            default: read_word = 32'h0;
        endcase
    end

endmodule
