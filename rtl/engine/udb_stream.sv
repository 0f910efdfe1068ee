// Transfer engine stream

module udb_stream #(
    parameter int DEPTH = 4,
    parameter bit DUE_CLASS = 1'b0
) (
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
    input  logic           fifo_capture,

    // memory
    output logic           request,
    output logic           request_write,
    output logic [1:0]     rank,
    output logic           urgent,
    output logic           due,
    output logic [10:0]    request_address,
    input  logic           grant,
    output logic           granted,
    input  logic [31:0]    return_data,

    // buffer head, for the pattern link and for memory writes
    output logic [31:0]    head_data,

    // pattern link
    output logic           send_ready,
    input  logic           send,
    input  logic           send_in_flight,
    input  logic           down_credit,

    // capture link
    input  logic           up_valid,
    input  logic [31:0]    up_data,
    input  logic           up_pending,
    output logic           up_credit
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic        config_clock;
    logic        length_clock;
    logic        stream_clock;
    logic        run_clock;
    logic        lap_clock;
    logic        address_clock;
    logic        position_clock;
    logic        count_clock;
    logic        load_address;
    logic        take_base;
    logic [11:0] position_next;
    logic        start_allowed;

    logic        active;
    logic        run_capture;
    logic        run_circular;
    logic [10:0] run_base;
    logic [11:0] run_length;

    logic [10:0] address;
    logic [10:0] lap_count;
    logic [11:0] lap_next;
    logic        exhausted;
    logic [10:0] position;
    logic [15:0] count;

    logic [31:0] entry_data [DEPTH];
    logic [32*DEPTH-1:0] entry_fields;
    logic [DEPTH-1:0] counted;
    logic [DEPTH-1:0] lap_end;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] next_pointer;
    logic [POINTER_BITS-1:0] write_next;
    logic [COUNT_BITS-1:0] filled;
    logic [COUNT_BITS-1:0] reserved;
    logic [3:0]  slack;
    logic        buffer_capture;

    logic        primed;
    logic        ready_to_start;
    logic [1:0]  pipe_valid;

    logic [1:0]  down_credits;
    logic [1:0]  outstanding;

    logic        start_ok;
    logic        lap_done;
    logic        more_words;
    logic        read_request;
    logic        write_request;
    logic        read_grant;
    logic        write_grant;
    logic        take;
    logic        accept;
    logic        keep;
    logic        held;
    logic        single;
    logic [POINTER_BITS-1:0] claim_pointer;
    logic [COUNT_BITS-1:0] filled_claimed;
    logic        capture_direction;
    logic        pattern_link;
    logic        capture_link;
    logic        give;
    logic        admit;
    logic        fill;
    logic        pop;
    logic        move;
    logic        moved;
    logic        at_last;
    logic        finish;
    logic        discard;
    logic        old_words;
    logic        old_pending;
    logic        rebase;
    logic        in_flight;
    logic        paused;
    logic        quiescent;
    logic [31:0] fill_data;
    logic [COUNT_BITS-1:0] filled_next;
    logic [COUNT_BITS:0] committed;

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

    // Check the length at the start
    // A pattern start is refused while a capture word or credit of the FIFO is
    // kept, because the buffer cannot hold both kinds of word.
    assign start_allowed = (length_value != 12'd0) & (~length_value[11] | (length_value[10:0] == 11'd0)) & ~(config_value[12] & (length_value[11:3] == 9'd0))
                         & (config_value[11] | ~(held | (outstanding != 2'd0)));
    assign start_ok = start & start_allowed;

    // Last word of the lap
    assign lap_next = {1'b0, lap_count} + 12'd1;
    assign lap_done = (lap_next == run_length);
    assign more_words = run_circular | ~exhausted;

    // Memory requests
    // A grant takes effect in the next cycle, in which the stream asks for
    // nothing, so the arbiter feeds no stream state in its own cycle.
    assign read_request = active & ~run_capture & run & ~buffer_capture & more_words & (reserved < COUNT_BITS'(DEPTH));
    assign write_request = buffer_capture & (filled != '0);
    assign request = (read_request | write_request) & ~granted;
    assign request_write = write_request;
    assign request_address = address;
    assign read_grant = granted & ~write_request;
    assign write_grant = granted & write_request;

    // Buffer head, for the link and for memory writes
    for (genvar index = 0; index < DEPTH; index++) begin : g_field
        assign entry_fields[32*index +: 32] = entry_data[index];
    end

    udb_select #(
        .WIDTH  (32),
        .INPUTS (DEPTH)
    ) u_head_select (
        .data   (entry_fields),
        .select (read_pointer),
        .out    (head_data)
    );

    // Pattern words to the block
    // The first word of a run waits for a full buffer, or for the whole of a
    // shorter stream, so the block sees no gap while the other reads queue.
    assign ready_to_start = (filled >= COUNT_BITS'(DEPTH)) | (~more_words & ~granted & ~|pipe_valid);
    assign pattern_link = link_enable & ~capture_direction;
    assign send_ready = active & ~run_capture & pattern_link & ~buffer_capture & (filled != '0) & (down_credits != 2'd0) & (primed | ready_to_start);

    // Capture words and credits
    // Every word that the block sends is taken. A word on a credit of a
    // stopped run is written by that run, after its last word, and one that
    // arrives with a start goes to the new run. A word that a one-shot run
    // cannot take, once it has length words, is kept for the next capture
    // start, which claims it as its first word. The choice is made ahead of
    // the late link word.
    assign take = start_ok ? config_value[11] : (run_capture & more_words);
    assign accept = up_valid & take;
    assign keep = up_valid & ~take;
    assign claim_pointer = (write_pointer == '0) ? POINTER_BITS'(DEPTH - 1) : write_pointer - 1'b1;
    assign single = (length_value == 12'd1);
    assign capture_link = link_enable & capture_direction;
    assign committed = (COUNT_BITS+1)'(outstanding) + (COUNT_BITS+1)'(filled);
    assign give = active & run_capture & capture_link & ~start & ~outstanding[1] & (committed < (COUNT_BITS+1)'(DEPTH)) & (run_circular | (~exhausted & (~outstanding[0] | ~lap_done)));

    // Buffer bookkeeping
    assign discard = (start_ok | stop) & ~run_capture & ~buffer_capture;
    assign admit = (pipe_valid[1] & ~discard) | accept;
    assign fill = (pipe_valid[1] & ~discard) | up_valid;

    udb_select #(
        .WIDTH  (32),
        .INPUTS (2)
    ) u_fill_select (
        .data   ({up_data, return_data}),
        .select (run_capture),
        .out    (fill_data)
    );

    assign pop = send | write_grant;
    // The late link word and pop only choose among counts formed ahead of them
    assign filled_claimed = filled + COUNT_BITS'(start_ok & held);
    always_comb begin
        if (discard) begin
            filled_next = '0;
        end else if (admit & ~pop) begin
            filled_next = filled_claimed + 1'b1;
        end else if (pop & ~admit) begin
            filled_next = filled_claimed - 1'b1;
        end else begin
            filled_next = filled_claimed;
        end
    end
    assign position_next = {1'b0, position} + 12'd1;
    assign at_last = (position_next == run_length);
    assign move = send | (write_grant & counted[read_pointer]);
    assign finish = move & at_last & ~run_circular;

    // Write address after a capture word
    // Words taken before a restart are not counted. After the last of them
    // the address returns to the base of the new run.
    assign next_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    assign write_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    assign old_words = (filled > COUNT_BITS'(1)) & ~counted[next_pointer];
    assign rebase = lap_end[read_pointer] | (~counted[read_pointer] & ~old_words);
    assign old_pending = buffer_capture & ~((filled == COUNT_BITS'(1)) & write_grant);

    // Quiescence
    assign in_flight = granted | moved | (|pipe_valid) | send_in_flight | write_request | up_credit | ((outstanding != 2'd0) & up_pending) | up_valid;
    assign idle = ~in_flight;
    assign paused = active & ~run;
    assign quiescent = ~active | (paused & idle);
    assign clock_open = (active & run) | in_flight | start | stop | clear_done | clear_error | down_credit
                      | (fifo_capture ^ capture_direction) | ((outstanding != 2'd0) & ~capture_direction);

    // Stream gate, ahead of the entry, run, lap, address, position and count
    // gates. Each of their enables implies clock_open, so an idle stream
    // stops its whole subtree here.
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

        udb_clock_gate u_entry_gate (
            .clk_in      (stream_clock),
            .enable      (fill & (write_pointer == POINTER_BITS'(index))),
            .test_enable (scan_en),
            .clk_out     (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= fill_data;
        end

        assign entry_data[index] = data;
    end

    // Stream state
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            primed <= 1'b0;
        end else begin
            if (start_ok) begin
                active <= 1'b1;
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

    // Run settings, taken at the start
    udb_clock_gate u_run_gate (
        .clk_in      (stream_clock),
        .enable      (start_ok),
        .test_enable (scan_en),
        .clk_out     (run_clock)
    );

    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            run_capture <= 1'b0;
            run_circular <= 1'b0;
            run_base <= '0;
            run_length <= '0;
        end else begin
            run_capture <= config_value[11];
            run_circular <= config_value[12];
            run_base <= config_value[10:0];
            run_length <= length_value;
        end
    end

    // Words issued in the lap
    udb_clock_gate u_lap_gate (
        .clk_in      (stream_clock),
        .enable      (start_ok | read_grant | accept),
        .test_enable (scan_en),
        .clk_out     (lap_clock)
    );

    always_ff @(posedge lap_clock or negedge rst_n) begin
        if (!rst_n) begin
            lap_count <= '0;
            exhausted <= 1'b0;
        end else begin
            if (start_ok) begin
                lap_count <= {10'd0, (held | accept) & ~single};
                exhausted <= (held | accept) & single;
            end else begin
                lap_count <= lap_done ? 11'd0 : lap_next[10:0];
                exhausted <= exhausted | lap_done;
            end
        end
    end

    // Memory address
    // A pattern stream holds the address of its next read, a capture stream
    // that of the word at the head of its buffer.
    assign load_address = start_ok & ~old_pending;
    assign take_base = read_grant ? lap_done : rebase;

    udb_clock_gate u_address_gate (
        .clk_in      (stream_clock),
        .enable      (load_address | granted),
        .test_enable (scan_en),
        .clk_out     (address_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
        if (!rst_n) begin
            address <= '0;
        end else if (load_address) begin
            address <= config_value[10:0];
        end else begin
            address <= take_base ? run_base : address + 11'd1;
        end
    end

    // Words moved
    // The count follows one cycle after the move, off the link decision path.
    udb_clock_gate u_position_gate (
        .clk_in      (stream_clock),
        .enable      (start_ok | move),
        .test_enable (scan_en),
        .clk_out     (position_clock)
    );

    always_ff @(posedge position_clock or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else begin
            position <= (start_ok | at_last) ? 11'd0 : position_next[10:0];
        end
    end

    udb_clock_gate u_count_gate (
        .clk_in      (stream_clock),
        .enable      (start_ok | moved),
        .test_enable (scan_en),
        .clk_out     (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= start_ok ? 16'd0 : count + 16'd1;
        end
    end

    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            moved <= 1'b0;
        end else begin
            moved <= move & ~start_ok;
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
            lap_end <= '0;
            held <= 1'b0;
        end else begin
            filled <= filled_next;
            if (discard) begin
                read_pointer <= '0;
                write_pointer <= '0;
                reserved <= '0;
            end else begin
                read_pointer <= pop ? next_pointer : read_pointer;
                write_pointer <= fill ? write_next : write_pointer;
                reserved <= reserved + COUNT_BITS'(read_grant) - COUNT_BITS'(send);
            end

            if (accept | (start_ok & held)) begin
                buffer_capture <= 1'b1;
            end else if (filled_next == '0) begin
                buffer_capture <= 1'b0;
            end

            if (start_ok) begin
                counted <= '0;
                if (held) begin
                    counted[claim_pointer] <= 1'b1;
                end
            end
            if (accept) begin
                counted[write_pointer] <= 1'b1;
            end

            if (start_ok & held) begin
                lap_end[claim_pointer] <= single;
            end
            if (accept) begin
                lap_end[write_pointer] <= start_ok ? single : lap_done;
            end

            held <= ~start_ok & (held | keep);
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

    // Bank priority
    // A pattern stream ranks by the words that it holds for its block, in
    // the buffer, in flight and in the landing registers, and a capture
    // stream ranks 2 once its buffer is full. A block offers its stream of
    // lower rank, and a bank serves a stream below rank 3 first. The rank is
    // registered, so it is a cycle old at the arbiters and stays off the
    // arbitration path.
    assign slack = 4'(reserved) + 4'(2'd2 - down_credits);

    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            rank <= 2'd3;
        end else if (run_capture) begin
            rank <= (filled >= COUNT_BITS'(DEPTH)) ? 2'd2 : 2'd3;
        end else begin
            rank <= (slack >= 4'd3) ? 2'd3 : slack[1:0];
        end
    end

    assign urgent = (rank != 2'd3);

    // Due class
    // With the class, a pattern stream that holds three words for its block
    // and a capture stream with one free buffer word are due: they rank 3,
    // and a block and a bank serve them ahead of the other streams of rank
    // 3. It is registered as the rank is.
    if (DUE_CLASS) begin : g_due
        always_ff @(posedge stream_clock or negedge rst_n) begin
            if (!rst_n) begin
                due <= 1'b0;
            end else if (run_capture) begin
                due <= (filled == COUNT_BITS'(DEPTH - 1));
            end else begin
                due <= (slack == 4'd3);
            end
        end
    end else begin : g_no_due
        assign due = 1'b0;
    end

    // Link credits
    // The FIFO's direction is registered here, because it comes over the long
    // link wires and would otherwise start a path through the send decision.
    // The block drops its capture credits while the FIFO is in the pattern
    // direction, and the stream does so one cycle later, when a credit that
    // it gave in the meantime has been dropped too.
    always_ff @(posedge stream_clock or negedge rst_n) begin
        if (!rst_n) begin
            capture_direction <= 1'b0;
            down_credits <= 2'd2;
            outstanding <= '0;
            up_credit <= 1'b0;
        end else begin
            capture_direction <= fifo_capture;
            down_credits <= down_credits + {1'b0, down_credit} - {1'b0, send};
            outstanding <= capture_direction ? outstanding + {1'b0, give} - {1'b0, up_valid} : 2'd0;
            up_credit <= give;
        end
    end

    // Status words
    assign status_value = {paused, quiescent, error, done, active};
    assign count_value = count;
    assign position_value = position;

endmodule
