// Transfer engine configuration port

module udb_engine_config #(
    parameter int REGISTER_BITS = 13
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // configuration bus
    input  logic           cfg_valid,
    input  logic           cfg_write,
    input  logic           cfg_last,
    input  logic [11:0]    cfg_addr,
    input  logic [7:0]     cfg_wdata,
    output logic           cfg_rvalid,
    output logic [7:0]     cfg_rdata,
    output logic           cfg_busy,

    // stream registers
    output logic           register_write,
    output logic           start_write,
    output logic           stop_write,
    output logic           status_write,
    output logic [7:0]     register_offset,
    output logic [REGISTER_BITS-1:0] register_data,
    input  logic [15:0]    register_read_data,

    // memory port
    output logic           memory_request,
    output logic           memory_write,
    output logic [10:0]    memory_address,
    output logic [31:0]    memory_data,
    output logic           memory_urgent,
    input  logic           memory_grant,
    input  logic [8*32-1:0] bank_read_data
);

    logic        beat_valid;
    logic        beat_write;
    logic        beat_last;
    logic [11:0] beat_address;
    logic [7:0]  beat_data;
    logic [23:0] collected;
    logic        busy;
    logic        control_write;
    logic [2:0]  memory_return;
    logic [3:0]  memory_wait;
    logic [31:0] read_word;
    logic [31:0] bank_word;
    logic [15:0] word_low;
    logic [7:0]  read_byte;
    logic [1:0]  beats_left;

    logic        beat_clock;
    logic        collect_clock;
    logic        word_clock;
    logic        beat_count_clock;

    logic [31:0] write_data;
    logic        commit;
    logic        register_read;
    logic        memory_start;
    logic        load_register;
    logic        load_memory;
    logic        read_end;

    // Beat register
    // The bus starts no access while cfg_busy is high, so the beat and the
    // collected bytes also serve as the access registers until it ends.
    udb_clock_gate u_beat_gate (
        .clk_in      (clk),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .clk_out     (beat_clock)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= cfg_valid;
        end
    end

    always_ff @(posedge beat_clock or negedge rst_n) begin
        if (!rst_n) begin
            beat_write <= 1'b0;
            beat_last <= 1'b0;
            beat_address <= '0;
            beat_data <= '0;
        end else begin
            beat_write <= cfg_write;
            beat_last <= cfg_last;
            beat_address <= cfg_addr;
            beat_data <= cfg_wdata;
        end
    end

    // Collect the first three bytes
    udb_clock_gate u_collect_gate (
        .clk_in      (clk),
        .enable      (beat_valid & beat_write & ~beat_last),
        .test_enable (scan_en),
        .clk_out     (collect_clock)
    );

    always_ff @(posedge collect_clock) begin
        collected <= {collected[15:0], beat_data};
    end

    // Decode the access
    assign commit = beat_valid & beat_write & beat_last;
    assign write_data = {collected, beat_data};
    assign register_data = write_data[REGISTER_BITS-1:0];
    assign register_write = commit & beat_address[11];
    assign register_offset = beat_address[7:0];
    assign register_read = beat_valid & ~beat_write & beat_address[11];
    assign memory_start = beat_valid & ~beat_address[11] & (beat_last | ~beat_write);
    assign memory_write = beat_write;
    assign memory_address = beat_address[10:0];
    assign memory_data = write_data;

    // Wait for the bank
    // An access waits at most 16 cycles: after 15 the bank serves it first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_request <= 1'b0;
            memory_wait <= '0;
            memory_return <= '0;
            control_write <= 1'b0;
            start_write <= 1'b0;
            stop_write <= 1'b0;
            status_write <= 1'b0;
        end else begin
            if (memory_start) begin
                memory_request <= 1'b1;
            end else if (memory_grant) begin
                memory_request <= 1'b0;
            end

            if (memory_request & ~memory_grant & ~memory_urgent) begin
                memory_wait <= memory_wait + 4'd1;
            end else if (~memory_request | memory_grant) begin
                memory_wait <= '0;
            end

            memory_return <= {memory_return[1:0], memory_grant & ~memory_write};
            control_write <= register_write;
            start_write <= register_write & (beat_address[7:0] == 8'hF0);
            stop_write <= register_write & (beat_address[7:0] == 8'hF1);
            status_write <= register_write & (beat_address[2:0] == 3'd2);
        end
    end

    assign memory_urgent = (memory_wait == 4'd15);

    // Read word and its four beats
    assign load_register = register_read;
    assign load_memory = memory_return[2];

    udb_select #(
        .WIDTH  (32),
        .INPUTS (8)
    ) u_bank_select (
        .data   (bank_read_data),
        .select (beat_address[2:0]),
        .out    (bank_word)
    );

    udb_select #(
        .WIDTH  (16),
        .INPUTS (2)
    ) u_word_select (
        .data   ({bank_word[15:0], register_read_data}),
        .select (load_memory),
        .out    (word_low)
    );

    udb_clock_gate u_word_gate (
        .clk_in      (clk),
        .enable      (load_register | load_memory),
        .test_enable (scan_en),
        .clk_out     (word_clock)
    );

    always_ff @(posedge word_clock) begin
        read_word <= {bank_word[31:16] & {16{load_memory}}, word_low};
    end

    udb_clock_gate u_beat_count_gate (
        .clk_in      (clk),
        .enable      (load_register | load_memory | cfg_rvalid),
        .test_enable (scan_en),
        .clk_out     (beat_count_clock)
    );

    always_ff @(posedge beat_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rvalid <= 1'b0;
            beats_left <= '0;
        end else if (load_register | load_memory) begin
            cfg_rvalid <= 1'b1;
            beats_left <= 2'd3;
        end else begin
            cfg_rvalid <= (beats_left != 2'd0);
            beats_left <= beats_left - 2'd1;
        end
    end

    // Send byte 3 first
    udb_select #(
        .WIDTH  (8),
        .INPUTS (4)
    ) u_byte_select (
        .data   (read_word),
        .select (beats_left),
        .out    (read_byte)
    );

    assign cfg_rdata = read_byte & {8{cfg_rvalid}};
    assign read_end = cfg_rvalid & (beats_left == 2'd0);

    // Busy from the first beat to the end of the access
    // A register write ends one cycle after its commit, when starts, stops
    // and status clears have acted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            if (cfg_valid) begin
                busy <= 1'b1;
            end else if (control_write | read_end | (memory_grant & memory_write)) begin
                busy <= 1'b0;
            end
        end
    end

    assign cfg_busy = cfg_valid | busy;

endmodule
