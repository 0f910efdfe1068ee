// Byte FIFO with landing registers

module udb_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        capture,
    input  logic        read_request,
    input  logic        push_request,
    input  logic [7:0]  push_data,
    input  logic        arrival,
    input  logic [31:0] arrival_data,
    input  logic        up_credit,
    input  logic        take,
    input  logic        clear_underrun,
    input  logic        clear_overrun,
    output logic [7:0]  head,
    output logic [2:0]  byte_count,
    output logic [1:0]  landing_words,
    output logic        underrun,
    output logic        overrun,
    output logic        down_credit,
    output logic        pending,
    output logic        send_ready,
    output logic [31:0] send_word
);

    logic [3:0][7:0]  stored_bytes;
    logic [1:0][31:0] landing;
    logic [31:0]      oldest_word;
    logic             write_slot;
    logic             read_slot;
    logic [2:0]       up_credits;
    logic             holds_bytes;

    // Qualify the requests by direction
    logic read;
    logic push;
    logic landing_has_word;
    logic landing_has_room;

    assign read = read_request & ~capture;
    assign push = push_request & capture;
    assign landing_has_word = landing_words != 2'd0;
    assign landing_has_room = landing_words != 2'd2;

    // Pattern direction: refill when the last byte goes or the FIFO is empty
    logic pattern_move;
    logic underrun_event;

    assign pattern_move = ~capture & landing_has_word & ((byte_count == 3'd0) | (read & (byte_count == 3'd1)));
    assign underrun_event = read & (byte_count == 3'd0);

    // Capture direction: four bytes go to a free landing register in the cycle they are complete
    logic        capture_move;
    logic        push_store;
    logic        overrun_event;
    logic [31:0] capture_word;

    assign capture_move = capture & landing_has_room & ((byte_count == 3'd4) | (push & (byte_count == 3'd3)));
    assign overrun_event = push & (byte_count == 3'd4) & ~landing_has_room;
    assign push_store = push & ~overrun_event & ~((byte_count == 3'd3) & landing_has_room);
    assign capture_word = (byte_count == 3'd4) ? stored_bytes : {push_data, stored_bytes[3:1]};

    // Landing queue
    logic landing_push;
    logic landing_pop;

    assign landing_push = (arrival & ~capture) | capture_move;
    assign landing_pop = pattern_move | take;
    assign oldest_word = landing[read_slot];
    assign send_word = oldest_word;
    assign send_ready = capture & landing_has_word & (up_credits != 3'd0);

    // Gate each landing register by its own write
    for (genvar slot = 0; slot < 2; slot++) begin : landing_slots
        logic        slot_clock;
        logic [31:0] slot_word;

        udb_clock_gate u_gate (
            .clk_in      (clk),
            .enable      (landing_push & (write_slot == 1'(slot))),
            .test_enable (scan_en),
            .clk_out     (slot_clock)
        );

        always_ff @(posedge slot_clock or negedge rst_n) begin
            if (!rst_n) begin
                slot_word <= '0;
            end else begin
                slot_word <= capture ? capture_word : arrival_data;
            end
        end

        assign landing[slot] = slot_word;
    end

    // Shift the bytes down on a pattern read and on a push, which enters at the top
    logic pattern_shift;
    logic bytes_clock;

    assign pattern_shift = read & (byte_count != 3'd0);

    udb_clock_gate u_bytes_gate (
        .clk_in      (clk),
        .enable      (pattern_move | pattern_shift | push_store),
        .test_enable (scan_en),
        .clk_out     (bytes_clock)
    );

    always_ff @(posedge bytes_clock or negedge rst_n) begin
        if (!rst_n) begin
            stored_bytes <= '0;
        end else if (pattern_move) begin
            stored_bytes <= oldest_word;
        end else begin
            stored_bytes[2:0] <= stored_bytes[3:1];
            stored_bytes[3] <= capture ? push_data : 8'h00;
        end
    end

    // Give the oldest byte, or 0 when empty or capturing. holds_bytes is a flop
    // copy of byte_count != 0, so that the head reaches the ALU one gate sooner.
    assign head = (~capture & holds_bytes) ? stored_bytes[0] : 8'h00;

    // Next byte count
    logic [2:0] byte_count_next;

    always_comb begin
        byte_count_next = byte_count;
        if (pattern_move) begin
            byte_count_next = 3'd4;
        end else if (pattern_shift) begin
            byte_count_next = byte_count - 3'd1;
        end else if (capture_move) begin
            byte_count_next = push_store ? 3'd1 : 3'd0;
        end else if (push_store) begin
            byte_count_next = byte_count + 3'd1;
        end
    end

    // Next landing occupancy
    logic [1:0] landing_words_next;

    always_comb begin
        landing_words_next = landing_words;
        if (landing_push & ~landing_pop) begin
            landing_words_next = landing_words + 2'd1;
        end else if (landing_pop & ~landing_push) begin
            landing_words_next = landing_words - 2'd1;
        end
    end

    // Open the control gate for any link or datapath event
    logic control_enable;
    logic control_clock;

    assign control_enable = read | push | arrival | landing_push | landing_pop | up_credit | down_credit | clear_underrun | clear_overrun | (~capture & (up_credits != 3'd0));

    udb_clock_gate u_control_gate (
        .clk_in      (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .clk_out     (control_clock)
    );

    // Update the control registers. A sticky flag takes a new event over a
    // clear in the same cycle, so that no event is lost. Capture credits are
    // held only in the capture direction, as in the engine, and a pattern word
    // that arrives in the capture direction is dropped with its credit
    // returned.
    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            byte_count <= '0;
            holds_bytes <= 1'b0;
            landing_words <= '0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            up_credits <= '0;
            down_credit <= 1'b0;
            pending <= 1'b0;
            underrun <= 1'b0;
            overrun <= 1'b0;
        end else begin
            byte_count <= byte_count_next;
            holds_bytes <= byte_count_next != 3'd0;
            landing_words <= landing_words_next;
            write_slot <= write_slot ^ landing_push;
            read_slot <= read_slot ^ landing_pop;
            up_credits <= capture ? up_credits + 3'(up_credit) - 3'(take) : 3'd0;
            down_credit <= pattern_move | (arrival & capture);
            pending <= capture & (landing_words_next != 2'd0);
            underrun <= underrun_event | (underrun & ~clear_underrun);
            overrun <= overrun_event | (overrun & ~clear_overrun);
        end
    end

endmodule
