// Block configuration port

module udb_block_config (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              cfg_valid,
    input  logic              cfg_write,
    input  logic              cfg_last,
    input  logic [5:0]        cfg_addr,
    input  logic [7:0]        cfg_wdata,
    output logic              cfg_rvalid,
    output logic [7:0]        cfg_rdata,
    output logic [35:0]       word_write,
    output logic [31:0]       write_data,
    input  logic [35:0][31:0] read_words
);

    localparam int WORD_COUNT = 36;

    logic       beat_valid;
    logic       beat_write;
    logic       beat_last;
    logic [5:0] beat_address;
    logic [7:0] beat_data;
    logic       beat_clock;

    // Register each beat on arrival
    udb_clock_gate u_beat_gate (
        .clk_in      (clk),
        .enable      (cfg_valid | beat_valid),
        .test_enable (scan_en),
        .clk_out     (beat_clock)
    );

    always_ff @(posedge beat_clock or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_write <= 1'b0;
            beat_last <= 1'b0;
            beat_address <= '0;
            beat_data <= '0;
        end else begin
            beat_valid <= cfg_valid;
            beat_write <= cfg_write;
            beat_last <= cfg_last;
            beat_address <= cfg_addr;
            beat_data <= cfg_wdata;
        end
    end

    // Collect bytes 3 to 1 of a write
    logic [23:0] collected;
    logic        collect_clock;

    udb_clock_gate u_collect_gate (
        .clk_in      (clk),
        .enable      (beat_valid & beat_write & ~beat_last),
        .test_enable (scan_en),
        .clk_out     (collect_clock)
    );

    always_ff @(posedge collect_clock or negedge rst_n) begin
        if (!rst_n) begin
            collected <= '0;
        end else begin
            collected <= {collected[15:0], beat_data};
        end
    end

    // Commit the whole word in the cycle after the last beat
    logic commit;

    assign commit = beat_valid & beat_write & beat_last;
    assign write_data = {collected, beat_data};

    for (genvar word = 0; word < WORD_COUNT; word++) begin : decode
        assign word_write[word] = commit & (beat_address == 6'(word));
    end

    // Take a copy of the whole word in the cycle after a read beat
    logic        read_start;
    logic [31:0] read_value;

    assign read_start = beat_valid & ~beat_write;

    always_comb begin
        read_value = '0;
        if (beat_address < 6'(WORD_COUNT)) begin
            read_value = read_words[beat_address];
        end
    end

    // Shift bytes 3 to 0 out on four beats
    logic [31:0] read_shift;
    logic [3:0]  read_beats;
    logic        read_clock;

    udb_clock_gate u_read_gate (
        .clk_in      (clk),
        .enable      (read_start | cfg_rvalid),
        .test_enable (scan_en),
        .clk_out     (read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_shift <= '0;
            read_beats <= '0;
        end else if (read_start) begin
            read_shift <= read_value;
            read_beats <= 4'b1111;
        end else begin
            read_shift <= {read_shift[23:0], 8'h00};
            read_beats <= {read_beats[2:0], 1'b0};
        end
    end

    assign cfg_rvalid = read_beats[3];
    assign cfg_rdata = read_shift[31:24];

endmodule
