// Transfer engine block port

module udb_block_link #(
    parameter bit DUE_CLASS = 1'b0
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // the block's two streams
    input  logic [1:0]     request,
    input  logic [1:0]     request_write,
    input  logic [21:0]    request_address,
    input  logic [63:0]    head_data,
    input  logic [3:0]     rank,
    input  logic [1:0]     due,
    output logic [1:0]     offer,
    input  logic [1:0]     granted,
    input  logic [1:0]     send_ready,
    output logic [1:0]     send,
    output logic [31:0]    return_data,

    // memory access of the block
    output logic           access_write,
    output logic [7:0]     access_row,
    output logic [31:0]    access_data,
    input  logic [8*32-1:0] bank_read_data,

    // pattern link
    output logic           link_valid,
    output logic           link_fifo,
    output logic [31:0]    link_data
);

    logic        access_turn;
    logic        granted_second;
    logic        offered;
    logic        offered_before;
    logic        access_clock;
    logic        lost;
    logic        preferred_second;
    logic        pick_second;
    logic        rule_second;
    logic        ranked;
    logic [1:0]  read;
    logic [2:0]  return_bank [2];
    logic        send_turn;
    logic        choose_second;
    logic        sending;
    logic        link_clock;
    logic        data_clock;
    logic [31:0] send_data;

    // Offer one request of the two streams to the banks
    // The block holds at most one access per cycle, so it needs one set of
    // access and return wires. A read goes ahead of a write, because a
    // capture stream has its landing words and credits to wait on. Otherwise
    // the stream that was not granted last is offered.
    // A request that lost its bank in the last cycle lets the other stream
    // go first. Streams that start together walk the banks in step, and a
    // read held at a busy bank would otherwise keep the write behind it from
    // a free bank until every stream is starved.
    assign read = request & ~request_write;
    assign preferred_second = request[1] & (~request[0] | (read[1] & ~read[0]) | (access_turn & ~(read[0] & ~read[1])));
    assign lost = offered & ~|granted;
    // Offer the stream of the lower rank first, since the other holds more
    // words and can wait.
    assign rule_second = preferred_second ^ (&request & lost & (granted_second == preferred_second));
    // With the due class, a due stream goes ahead of one of the same rank
    // that is not due.
    if (DUE_CLASS) begin : g_due
        logic [2:0] order_first;
        logic [2:0] order_second;

        assign order_first = {rank[1:0], ~due[0]};
        assign order_second = {rank[3:2], ~due[1]};
        assign ranked = &request & (order_second != order_first);
        assign pick_second = ranked ? (order_second < order_first) : rule_second;
    end else begin : g_rank
        assign ranked = &request & (rank[3:2] != rank[1:0]);
        assign pick_second = ranked ? (rank[3:2] < rank[1:0]) : rule_second;
    end
    assign offer = request & {pick_second, ~pick_second};

    // Clock the access registers from a request until its read has returned
    udb_clock_gate u_access_gate (
        .clk_in      (clk),
        .enable      (|request | offered | offered_before),
        .test_enable (scan_en),
        .clk_out     (access_clock)
    );

    // Pass the turn after a grant
    // The turn moves in the cycle after the grant, in which the granted
    // stream asks for nothing, so the late grant does not reach it.
    always_ff @(posedge access_clock or negedge rst_n) begin
        if (!rst_n) begin
            access_turn <= 1'b0;
            granted_second <= 1'b0;
            offered <= 1'b0;
            offered_before <= 1'b0;
        end else begin
            granted_second <= pick_second;
            offered <= |request;
            offered_before <= offered;
            if (|granted) begin
                access_turn <= ~granted[1];
            end
        end
    end

    // Access fields in the cycle after the grant
    udb_select #(
        .WIDTH  (41),
        .INPUTS (2)
    ) u_access_select (
        .data   ({request_write[1], request_address[21:14], head_data[63:32], request_write[0], request_address[10:3], head_data[31:0]}),
        .select (granted_second),
        .out    ({access_write, access_row, access_data})
    );

    // Bank of each read, two cycles on to its return
    always_ff @(posedge access_clock) begin
        return_bank[0] <= granted_second ? request_address[13:11] : request_address[2:0];
        return_bank[1] <= return_bank[0];
    end

    udb_select #(
        .WIDTH  (32),
        .INPUTS (8)
    ) u_return_select (
        .data   (bank_read_data),
        .select (return_bank[1]),
        .out    (return_data)
    );

    // Alternate between the two FIFOs when both are ready
    assign choose_second = send_ready[1] & (~send_ready[0] | send_turn);
    assign sending = |send_ready;
    assign send[0] = sending & ~choose_second;
    assign send[1] = sending & choose_second;

    udb_clock_gate u_link_gate (
        .clk_in      (clk),
        .enable      (sending | link_valid),
        .test_enable (scan_en),
        .clk_out     (link_clock)
    );

    udb_clock_gate u_data_gate (
        .clk_in      (clk),
        .enable      (sending),
        .test_enable (scan_en),
        .clk_out     (data_clock)
    );

    always_ff @(posedge link_clock or negedge rst_n) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            link_fifo <= 1'b0;
            send_turn <= 1'b0;
        end else begin
            link_valid <= sending;
            if (sending) begin
                link_fifo <= choose_second;
                send_turn <= ~choose_second;
            end
        end
    end

    udb_select #(
        .WIDTH  (32),
        .INPUTS (2)
    ) u_send_select (
        .data   (head_data),
        .select (choose_second),
        .out    (send_data)
    );

    always_ff @(posedge data_clock) begin
        link_data <= send_data;
    end

endmodule
