// GPIO registers

module udb_gpio (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic        cfg_last,
    input  logic [4:0]  cfg_addr,
    input  logic [7:0]  cfg_wdata,
    output logic        cfg_rvalid,
    output logic [7:0]  cfg_rdata,
    input  logic [31:0] pad_in,
    output logic [31:0] sync_in,
    input  logic [47:0] lines,
    output logic [31:0] out,
    output logic [31:0] out_enable
);

    logic        write_enable;
    logic [31:0] write_word;
    logic [31:0] read_word;
    logic [5:0]  out_select [32];
    logic [5:0]  enable_setting [32];
    logic        input_enable_clock;
    logic [7:0]  input_enable;
    logic [7:0]  input_clock;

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

    // Input enable of each group of four pads
    udb_clock_gate u_input_enable_gate (
        .clk_in      (clk),
        .enable      (write_enable && cfg_addr == 5'd18),
        .test_enable (scan_en),
        .clk_out     (input_enable_clock)
    );

    always_ff @(posedge input_enable_clock or negedge rst_n) begin
        if (!rst_n) begin
            input_enable <= 8'h00;
        end else begin
            input_enable <= write_word[7:0];
        end
    end

    // Gates of the input synchronizers, one for each group
    for (genvar w = 0; w < 8; w++) begin : g_input
        udb_clock_gate u_input_gate (
            .clk_in      (clk),
            .enable      (input_enable[w]),
            .test_enable (scan_en),
            .clk_out     (input_clock[w])
        );
    end

    // Input synchronizers
    // The first stage takes its pin through a select that test_mode turns to
    // a second copy of the pin. The shift ECO puts the delay cells for scan
    // hold on that copy alone, so the direct path keeps its 1.5 ns bound.
    for (genvar g = 0; g < 32; g++) begin : g_sync
        logic first_stage_in;

        udb_test_select u_test_select (
            .data_func   (pad_in[g]),
            .data_test   (pad_in[g]),
            .select_test (test_mode),
            .data_out    (first_stage_in)
        );

        udb_sync2 u_sync (
            .clk   (input_clock[g / 4]),
            .rst_n (rst_n),
            .d     (first_stage_in),
            .q     (sync_in[g])
        );
    end

    // Groups of four pads, one select word and one enable word each
    for (genvar w = 0; w < 8; w++) begin : g_group
        logic       select_clock;
        logic       enable_clock;
        logic       group_clock;
        logic [3:0] out_next;
        logic [3:0] enable_next;
        logic [3:0] out_current;
        logic [3:0] enable_current;

        // Write-opened gates of the two words
        udb_clock_gate u_select_gate (
            .clk_in      (clk),
            .enable      (write_enable && cfg_addr == 5'(w)),
            .test_enable (scan_en),
            .clk_out     (select_clock)
        );

        udb_clock_gate u_enable_gate (
            .clk_in      (clk),
            .enable      (write_enable && cfg_addr == 5'(8 + w)),
            .test_enable (scan_en),
            .clk_out     (enable_clock)
        );

        for (genvar j = 0; j < 4; j++) begin : g_setting
            logic [5:0] select_register;
            logic [5:0] enable_register;

            always_ff @(posedge select_clock or negedge rst_n) begin
                if (!rst_n) begin
                    select_register <= 6'd0;
                end else begin
                    select_register <= write_word[8 * j +: 6];
                end
            end

            always_ff @(posedge enable_clock or negedge rst_n) begin
                if (!rst_n) begin
                    enable_register <= 6'd0;
                end else begin
                    enable_register <= write_word[8 * j +: 6];
                end
            end

            assign out_select[4 * w + j] = select_register;
            assign enable_setting[4 * w + j] = enable_register;
        end

        // Next values of the output and output-enable registers
        for (genvar j = 0; j < 4; j++) begin : g_next
            logic [5:0] line_select;
            logic [3:0] enable_line;
            logic [1:0] mode;

            assign line_select = out_select[4 * w + j];
            assign enable_line = enable_setting[4 * w + j][3:0];
            assign mode = enable_setting[4 * w + j][5:4];

            assign out_next[j] = (line_select < 6'd48) ? lines[line_select] : 1'b0;

            always_comb begin
                case (mode)
                    2'd0: enable_next[j] = 1'b0;
                    2'd1: enable_next[j] = 1'b1;
                    2'd2: enable_next[j] = lines[6'(enable_line)];
                    default: enable_next[j] = lines[6'(enable_line) + 6'd16];
                endcase
            end
        end

        // Clock the group's registers only in cycles where one of them changes
        udb_clock_gate u_group_gate (
            .clk_in      (clk),
            .enable      ((out_next != out_current) || (enable_next != enable_current)),
            .test_enable (scan_en),
            .clk_out     (group_clock)
        );

        // Output and output-enable registers beside the pads
        for (genvar j = 0; j < 4; j++) begin : g_pad
            logic out_register;
            logic enable_register;

            always_ff @(posedge group_clock or negedge rst_n) begin
                if (!rst_n) begin
                    out_register <= 1'b0;
                    enable_register <= 1'b0;
                end else begin
                    out_register <= out_next[j];
                    enable_register <= enable_next[j];
                end
            end

            assign out_current[j] = out_register;
            assign enable_current[j] = enable_register;
            assign out[4 * w + j] = out_register;
            assign out_enable[4 * w + j] = enable_register;
        end
    end

    // Read
    always_comb begin
        read_word = 32'h0;
        if (cfg_addr < 5'd8) begin
            for (int j = 0; j < 4; j++) begin
                read_word[8 * j +: 6] = out_select[4 * cfg_addr[2:0] + j];
            end
        end else if (cfg_addr < 5'd16) begin
            for (int j = 0; j < 4; j++) begin
                read_word[8 * j +: 6] = enable_setting[4 * cfg_addr[2:0] + j];
            end
        end else if (cfg_addr == 5'd16) begin
            read_word = sync_in;
        end else if (cfg_addr == 5'd17) begin
            read_word = out;
        end else if (cfg_addr == 5'd18) begin
            read_word = {24'h0, input_enable};
        end
    end

endmodule
