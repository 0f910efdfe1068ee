// Transfer engine stream

module udb_stream (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // register access
    input  logic           config_write,
    input  logic           length_write,
    input  logic           start,
    input  logic           stop,
    input  logic [12:0]    write_data,
    input  logic           clear_done,
    input  logic           clear_error,
    output logic [12:0]    config_value,
    output logic [11:0]    length_value,
    output logic [4:0]     status_value,
    output logic [15:0]    count_value,
    output logic [10:0]    position_value,
    output logic           done,
    output logic           error,
    output logic           clock_open,
    output logic           idle,

    // block control
    input  logic           run,
    input  logic           link_enable,

    // memory
    output logic           request,
    output logic           request_write,
    output logic [10:0]    request_address,
    output logic [31:0]    request_data,
    input  logic           grant,
    input  logic [8*32-1:0] bank_read_data,

    // pattern link
    output logic           send_ready,
    output logic [31:0]    send_data,
    input  logic           send,
    input  logic           send_in_flight,
    input  logic           down_credit,

    // capture link
    input  logic           up_valid,
    input  logic [31:0]    up_data,
    input  logic           up_pending,
    output logic           up_credit
);

    localparam int DEPTH = 4;

    logic        config_clock;
    logic        length_clock;
    logic        check_clock;
    logic        start_allowed;
    logic        circular_next;
    logic [11:0] length_next;
    logic        stream_clock;

    logic        active;
    logic        run_capture;
    logic        run_circular;
    logic [10:0] run_base;
    logic [10:0] run_last;

    logic [10:0] next_offset;
    logic [10:0] next_address;
    logic [11:0] remaining;
    logic [10:0] position;
    logic [15:0] count;

    logic [31:0] entry_data [DEPTH];
    logic [10:0] entry_address [DEPTH];
    logic [DEPTH-1:0] counted;
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic [2:0]  filled;
    logic [2:0]  reserved;
    logic        buffer_capture;

    logic        granted;
    logic        primed;
    logic        ready_to_start;
    logic [1:0]  pipe_valid;
    logic [2:0]  pipe_bank [2];

    logic [1:0]  down_credits;
    logic [1:0]  outstanding;

    logic        start_ok;
    logic        read_request;
    logic        write_request;
    logic        read_grant;
    logic        write_grant;
    logic        accept;
    logic        give;
    logic        fill;
    logic        pop;
    logic        move;
    logic        moved;
    logic        finish;
    logic        discard;
    logic        in_flight;
    logic        paused;
    logic        quiescent;
    logic [31:0] fill_data;
    logic [2:0]  filled_next;
    logic [3:0]  committed;

    // Configuration registers
    udb_clock_gate u_config_gate (
        .clk_in      (clk),
        .enable      (config_write),
        .test_enable (scan_en),
        .clk_out     (config_clock)
    );

    udb_clock_gate u_length_gate (
        .clk_in      (clk),
        .enable      (length_write),
        .test_enable (scan_en),
        .clk_out     (length_clock)
    );

    always_ff @(posedge config_clock or negedge rst_n) begin
        if (!rst_n) begin
            config_value <= '0;
        end else begin
            config_value <= write_data[12:0];
        end
    end

    always_ff @(posedge length_clock or negedge rst_n) begin
        if (!rst_n) begin
            length_value <= '0;
        end else begin
            length_value <= write_data[11:0];
        end
    end

    // Check the length when either register is written
    // The check is kept in a register, so the start path carries no compare.
    assign circular_next = config_write ? write_data[12] : config_value[12];
    assign length_next = length_write ? write_data[11:0] : length_value;

    udb_clock_gate u_check_gate (
        .clk_in      (clk),
        .enable      (config_write | length_write),
        .test_enable (scan_en),
        .clk_out     (check_clock)
    );

    always_ff @(posedge check_clock or negedge rst_n) begin
        if (!rst_n) begin
            start_allowed <= 1'b0;
        end else begin
            start_allowed <= (length_next != 12'd0) && (length_next <= 12'd2048) && !(circular_next && (length_next < 12'd8));
        end
    end

    assign start_ok = start & start_allowed;

    // Memory requests
    // A grant takes effect in the next cycle, in which the stream asks for
    // nothing, so the arbiter feeds no stream state in its own cycle.
    assign read_request = active & ~run_capture & run & ~buffer_capture & (run_circular | (remaining != 12'd0)) & (reserved != 3'd4);
    assign write_request = buffer_capture & (filled != 3'd0);
    assign request = (read_request | write_request) & ~granted;
    assign request_write = write_request;
    assign request_address = write_request ? entry_address[read_pointer] : next_address;
    assign request_data = entry_data[read_pointer];
    assign read_grant = granted & ~write_request;
    assign write_grant = granted & write_request;

    // Pattern words to the block
    // The first word of a run waits for a full buffer, or for the whole of a
    // shorter stream, so the block sees no gap while the other reads queue.
    assign ready_to_start = (filled == 3'd4) | (~run_circular & (remaining == 12'd0) & ~granted & ~|pipe_valid);
    assign send_ready = active & ~run_capture & link_enable & ~buffer_capture & (filled != 3'd0) & (down_credits != 2'd0) & (primed | ready_to_start);
    assign send_data = entry_data[read_pointer];

    // Capture words and credits
    assign accept = up_valid & active & run_capture & (run_circular | (remaining != 12'd0));
    assign committed = {2'b00, outstanding} + {1'b0, filled};
    assign give = active & run_capture & link_enable & (outstanding != 2'd2) & (committed < 4'd4) & (run_circular | (remaining > {10'd0, outstanding}));

    // Buffer bookkeeping
    assign discard = (start_ok | stop) & ~run_capture & ~buffer_capture;
    assign fill = (pipe_valid[1] & ~discard) | accept;
    assign fill_data = accept ? up_data : bank_read_data[32*pipe_bank[1] +: 32];
    assign pop = send | write_grant;
    assign filled_next = discard ? 3'd0 : filled + {2'b00, fill} - {2'b00, pop};
    assign move = send | (write_grant & counted[read_pointer]);
    assign finish = move & (position == run_last) & ~run_circular;

    // Quiescence
    assign in_flight = granted | moved | (|pipe_valid) | send_in_flight | write_request | up_credit | ((outstanding != 2'd0) & up_pending) | up_valid;
    assign idle = ~in_flight;
    assign paused = active & ~run;
    assign quiescent = ~active | (paused & idle);
    assign clock_open = (active & run) | in_flight | start | stop | clear_done | clear_error | down_credit;

    udb_clock_gate u_stream_gate (
        .clk_in      (clk),
        .enable      (clock_open),
        .test_enable (scan_en),
        .clk_out     (stream_clock)
    );

    // Buffer entries
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        entry_clock;
        logic [31:0] data;
        logic [10:0] address;

        udb_clock_gate u_entry_gate (
            .clk_in      (clk),
            .enable      (fill & (write_pointer == 2'(index))),
            .test_enable (scan_en),
            .clk_out     (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= fill_data;
            address <= next_address;
        end

        assign entry_data[index] = data;
        assign entry_address[index] = address;
    end

    // Stream state
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            primed <= 1'b0;
            run_capture <= 1'b0;
            run_circular <= 1'b0;
            run_base <= '0;
            run_last <= '0;
        end else begin
            if (start_ok) begin
                active <= 1'b1;
                run_capture <= config_value[11];
                run_circular <= config_value[12];
                run_base <= config_value[10:0];
                run_last <= 11'(length_value - 12'd1);
            end else if (stop | finish) begin
                active <= 1'b0;
            end

            if (start_ok) begin
                primed <= 1'b0;
            end else if (send) begin
                primed <= 1'b1;
            end

            if (finish) begin
                done <= 1'b1;
            end else if (clear_done) begin
                done <= 1'b0;
            end

            if (start & ~start_allowed) begin
                error <= 1'b1;
            end else if (clear_error) begin
                error <= 1'b0;
            end
        end
    end

    // Next word address
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            next_offset <= '0;
            next_address <= '0;
            remaining <= '0;
        end else if (start_ok) begin
            next_offset <= '0;
            next_address <= config_value[10:0];
            remaining <= length_value;
        end else if (read_grant | accept) begin
            if (next_offset == run_last) begin
                next_offset <= '0;
                next_address <= run_base;
            end else begin
                next_offset <= next_offset + 11'd1;
                next_address <= next_address + 11'd1;
            end
            if (!run_circular) begin
                remaining <= remaining - 12'd1;
            end
        end
    end

    // Words moved
    // The count follows one cycle after the move, off the link decision path.
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            moved <= 1'b0;
            count <= '0;
        end else if (start_ok) begin
            position <= '0;
            moved <= 1'b0;
            count <= '0;
        end else begin
            if (move) begin
                position <= (position == run_last) ? 11'd0 : position + 11'd1;
            end
            moved <= move;
            if (moved) begin
                count <= count + 16'd1;
            end
        end
    end

    // Buffer pointers
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            filled <= '0;
            reserved <= '0;
            buffer_capture <= 1'b0;
            counted <= '0;
        end else begin
            filled <= filled_next;
            if (discard) begin
                read_pointer <= '0;
                write_pointer <= '0;
                reserved <= '0;
            end else begin
                read_pointer <= read_pointer + {1'b0, pop};
                write_pointer <= write_pointer + {1'b0, fill};
                reserved <= reserved + {2'b00, read_grant} - {2'b00, send};
            end

            if (accept) begin
                buffer_capture <= 1'b1;
            end else if (filled_next == 3'd0) begin
                buffer_capture <= 1'b0;
            end

            if (start_ok) begin
                counted <= '0;
            end else if (accept) begin
                counted[write_pointer] <= 1'b1;
            end
        end
    end

    // Read return pipeline
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            granted <= 1'b0;
            pipe_valid <= '0;
        end else if (discard) begin
            granted <= 1'b0;
            pipe_valid <= '0;
        end else begin
            granted <= grant;
            pipe_valid <= {pipe_valid[0], read_grant};
        end
    end

    always_ff @(posedge stream_clock) begin
        pipe_bank[0] <= next_address[2:0];
        pipe_bank[1] <= pipe_bank[0];
    end

    // Link credits
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            down_credits <= 2'd2;
            outstanding <= '0;
            up_credit <= 1'b0;
        end else begin
            down_credits <= down_credits + {1'b0, down_credit} - {1'b0, send};
            outstanding <= outstanding + {1'b0, give} - {1'b0, up_valid};
            up_credit <= give;
        end
    end

    // Status words
    assign status_value = {paused, quiescent, error, done, active};
    assign count_value = count;
    assign position_value = position;

endmodule
