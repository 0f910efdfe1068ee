// SPI register port

module udb_spi (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_async,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        sck,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    output logic        miso_enable,
    output logic        request_toggle,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge_toggle,
    input  logic [31:0] read_word
);

    localparam logic [1:0] COMMAND = 2'd0;
    localparam logic [1:0] ADDRESS = 2'd1;
    localparam logic [1:0] DUMMY = 2'd2;
    localparam logic [1:0] WORD = 2'd3;

    logic        cs_n_sync;
    logic [1:0]  high_count;
    logic        port_enabled;
    logic        frame_release;
    logic        frame_rst_n;
    logic [1:0]  phase;
    logic [4:0]  bit_count;
    logic [30:0] shift_in;
    logic        command_read;
    logic        command_write;
    logic [15:0] address;
    logic        word_start;
    logic [31:0] next_word;
    logic [15:0] next_address;
    logic        first_read;
    logic        next_read;
    logic        word_written;
    logic        request_issue;
    logic        request_clock;
    logic        acknowledge_sync;
    logic        word_ready;
    logic [30:0] shift_out;
    logic        out_clock;
    logic        shift_enable;
    logic        shift_clock;
    logic        address_end;
    logic        address_clock;

    // Hold-off after reset. The synchronizer runs through reset, so that the
    // samples taken on the two release edges already count.
    udb_sync2 u_cs_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cs_n),
        .q     (cs_n_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_count <= 2'd0;
            port_enabled <= 1'b0;
            frame_release <= 1'b0;
        end else begin
            frame_release <= 1'b0;
            if (!cs_n_sync) begin
                high_count <= 2'd0;
            end else if (high_count == 2'd3) begin
                port_enabled <= 1'b1;
            end else begin
                high_count <= high_count + 2'd1;
                frame_release <= (high_count == 2'd1) & ~port_enabled;
            end
        end
    end

    // Frame reset. It is released only by cs_n falling, because port_enabled
    // rises while cs_n is high. The one-cycle release in the hold-off, while
    // sck is still, gives the frame reset a falling edge after the chip reset,
    // which a simulator needs to clear registers that start in any state.
    assign frame_rst_n = test_mode | (~cs_n & port_enabled) | frame_release;

    // Frame logic
    assign next_word = {shift_in, mosi};

    always_ff @(posedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            phase <= COMMAND;
            bit_count <= 5'd0;
            command_read <= 1'b0;
            command_write <= 1'b0;
            word_start <= 1'b0;
        end else begin
            bit_count <= bit_count + 5'd1;
            word_start <= 1'b0;
            case (phase)
                COMMAND: begin
                    if (bit_count == 5'd7) begin
                        phase <= ADDRESS;
                        bit_count <= 5'd0;
                        command_read <= next_word[7:0] == 8'h03;
                        command_write <= next_word[7:0] == 8'h02;
                    end
                end
                ADDRESS: begin
                    if (bit_count == 5'd15) begin
                        phase <= command_read ? DUMMY : WORD;
                        bit_count <= 5'd0;
                    end
                end
                DUMMY: begin
                    if (bit_count == 5'd7) begin
                        phase <= WORD;
                        bit_count <= 5'd0;
                        word_start <= 1'b1;
                    end
                end
                default: begin
                    word_start <= command_read && bit_count == 5'd31;
                end
            endcase
        end
    end

    // Receive shift register, stopped where MOSI carries nothing
    assign shift_enable = phase == COMMAND || phase == ADDRESS || (phase == WORD && command_write);

    udb_clock_gate u_shift_gate (
        .clk_in      (sck),
        .enable      (shift_enable),
        .test_enable (scan_en),
        .clk_out     (shift_clock)
    );

    always_ff @(posedge shift_clock or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_in <= 31'h0;
        end else begin
            shift_in <= next_word[30:0];
        end
    end

    // Word address, loaded after the address bits and counted once per word
    assign address_end = phase == ADDRESS && bit_count == 5'd15;

    udb_clock_gate u_address_gate (
        .clk_in      (sck),
        .enable      (address_end | next_read | word_written),
        .test_enable (scan_en),
        .clk_out     (address_clock)
    );

    always_ff @(posedge address_clock or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            address <= 16'h0;
        end else if (address_end) begin
            address <= next_word[15:0];
        end else begin
            address <= address + 16'd1;
        end
    end

    // Requests: the first read after the address, each later read as the
    // previous word starts to shift out, and each whole written word
    assign first_read = address_end && command_read;
    assign next_read = phase == WORD && bit_count == 5'd0 && command_read;
    assign word_written = phase == WORD && bit_count == 5'd31 && command_write;
    assign request_issue = first_read | next_read | word_written;

    always_comb begin
        if (first_read) begin
            next_address = next_word[15:0];
        end else if (next_read) begin
            next_address = address + 16'd1;
        end else begin
            next_address = address;
        end
    end

    // The request registers are cleared by the chip reset only, never by cs_n,
    // and hold their word until the next request at least eight sck cycles later.
    udb_clock_gate u_request_gate (
        .clk_in      (sck),
        .enable      (request_issue),
        .test_enable (scan_en),
        .clk_out     (request_clock)
    );

    always_ff @(posedge request_clock or negedge rst_n_async) begin
        if (!rst_n_async) begin
            request_toggle <= 1'b0;
        end else begin
            request_toggle <= ~request_toggle;
        end
    end

    always_ff @(posedge request_clock) begin
        request_write <= word_written;
        request_address <= next_address;
        request_data <= next_word;
    end

    // Acknowledge from the clk side
    udb_sync2 u_acknowledge_sync (
        .clk   (sck),
        .rst_n (rst_n_async),
        .d     (acknowledge_toggle),
        .q     (acknowledge_sync)
    );

    // The first read word must be acknowledged within seven sck periods of
    // the last address bit (280 ns at 25 MHz), against at most 34 clk cycles
    // (255 ns) for a memory read that waits the full 16 cycles for its bank.
    assign word_ready = acknowledge_sync == request_toggle;

    // Read words shift out on the falling edge. The MISO register stays
    // ungated to keep its clock path short, and the rest of the word waits
    // behind a gate. A word whose read has not been acknowledged in time goes
    // out as 0.
    always_ff @(negedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso <= 1'b0;
        end else if (word_start) begin
            miso <= word_ready & read_word[31];
        end else begin
            miso <= shift_out[30];
        end
    end

    udb_clock_gate u_out_gate (
        .clk_in      (sck),
        .enable      (command_read),
        .test_enable (scan_en),
        .clk_out     (out_clock)
    );

    always_ff @(negedge out_clock or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= 31'h0;
        end else if (word_start) begin
            shift_out <= word_ready ? read_word[30:0] : 31'h0;
        end else begin
            shift_out <= {shift_out[29:0], 1'b0};
        end
    end

    assign miso_enable = ~cs_n;

endmodule
