// Bank arbiter

module udb_bank_arbiter #(
    parameter int REQUESTERS = 6,
    parameter bit DUE_CLASS = 1'b0
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       hold,
    input  logic [2*REQUESTERS-1:0]    request,
    input  logic [2*REQUESTERS-1:0]    urgent,
    input  logic [2*REQUESTERS-1:0]    due,
    input  logic [8*REQUESTERS-1:0]    request_row,
    input  logic [REQUESTERS-1:0]      request_write,
    input  logic [32*REQUESTERS-1:0]   request_data,
    input  logic                       port_request,
    input  logic                       port_urgent,
    input  logic [7:0]                 port_row,
    input  logic                       port_write,
    input  logic [31:0]                port_data,
    output logic [2*REQUESTERS-1:0]    grant,
    output logic                       port_grant,
    output logic                       access,
    output logic                       write,
    output logic [7:0]                 row,
    output logic [31:0]                write_data
);

    localparam int SOURCES = REQUESTERS + 1;
    localparam int SELECT_BITS = (SOURCES > 8) ? 4 : (SOURCES > 4) ? 3 : (SOURCES > 2) ? 2 : 1;

    logic [2*REQUESTERS-1:0] priority_mask;
    logic [2*REQUESTERS-1:0] pressing_request;
    logic [REQUESTERS-1:0] offered;
    logic [REQUESTERS-1:0] offered_masked;
    logic [REQUESTERS-1:0] pressing;
    logic [REQUESTERS-1:0] pressing_masked;
    logic [REQUESTERS-1:0] offered_winner;
    logic [REQUESTERS-1:0] pressing_winner;
    logic [REQUESTERS-1:0] winner;
    logic [2*REQUESTERS-1:0] above_winner;
    logic                  requests_granted;
    logic                  mask_clock;
    logic                  select_clock;
    logic [SELECT_BITS-1:0] winner_index;
    logic [SELECT_BITS-1:0] selected_index;
    logic [41*SOURCES-1:0]  source_fields;

    function automatic logic [REQUESTERS-1:0] first_one(input logic [REQUESTERS-1:0] vector);
        for (int index = 0; index < REQUESTERS; index++) begin
            first_one[index] = vector[index] & ~|(vector & ((REQUESTERS'(1) << index) - 1'b1));
        end
    endfunction

    // Pick the first request at or above the pointer, else the first one
    // A requester is a block, which asks for at most one of its two streams
    // at a time. The pointer moves by streams, so that after a grant to the
    // first stream of a block the second comes first, as if each stream
    // asked alone.
    assign pressing_request = request & urgent;

    for (genvar index = 0; index < REQUESTERS; index++) begin : g_block
        assign offered[index] = |request[2*index +: 2];
        assign offered_masked[index] = |(request[2*index +: 2] & priority_mask[2*index +: 2]);
        assign pressing[index] = |pressing_request[2*index +: 2];
        assign pressing_masked[index] = |(pressing_request[2*index +: 2] & priority_mask[2*index +: 2]);
    end

    // Serve the urgent streams first
    // Both rounds are picked side by side, so the rank adds only the last
    // select to the arbitration path.
    assign offered_winner = (|offered_masked) ? first_one(offered_masked) : first_one(offered);
    assign pressing_winner = (|pressing_masked) ? first_one(pressing_masked) : first_one(pressing);
    // With the due class, the due streams come next, and the rest last.
    if (DUE_CLASS) begin : g_due
        logic [2*REQUESTERS-1:0] due_request;
        logic [REQUESTERS-1:0]   due_offered;
        logic [REQUESTERS-1:0]   due_masked;
        logic [REQUESTERS-1:0]   due_winner;

        assign due_request = request & due;
        for (genvar index = 0; index < REQUESTERS; index++) begin : g_block
            assign due_offered[index] = |due_request[2*index +: 2];
            assign due_masked[index] = |(due_request[2*index +: 2] & priority_mask[2*index +: 2]);
        end
        assign due_winner = (|due_masked) ? first_one(due_masked) : first_one(due_offered);
        assign winner = (|pressing) ? pressing_winner : (|due_offered) ? due_winner : offered_winner;
    end else begin : g_two_classes
        assign winner = (|pressing) ? pressing_winner : offered_winner;
    end

    // Give the memory port the bank when idle or after its wait bound
    assign port_grant = port_request & ~hold & (port_urgent | ~|request);
    assign requests_granted = ~hold & ~port_grant & |request;

    for (genvar index = 0; index < REQUESTERS; index++) begin : g_grant
        assign grant[2*index +: 2] = request[2*index +: 2] & {2{requests_granted & winner[index]}};
    end

    // Move the pointer past the winning stream
    always_comb begin
        for (int index = 0; index < REQUESTERS; index++) begin
            above_winner[2*index] = |(winner & ((REQUESTERS'(1) << index) - 1'b1));
            above_winner[2*index+1] = above_winner[2*index] | (winner[index] & request[2*index]);
        end
    end

    udb_clock_gate u_mask_gate (
        .clk_in      (clk),
        .enable      (requests_granted),
        .test_enable (scan_en),
        .clk_out     (mask_clock)
    );

    always_ff @(posedge mask_clock or negedge rst_n) begin
        if (!rst_n) begin
            priority_mask <= '1;
        end else begin
            priority_mask <= above_winner;
        end
    end

    assign access = port_grant | requests_granted;

    // Register the winner
    // The fields are selected in the access cycle, from requesters that hold
    // them until their grant takes effect, so the selection is off the
    // arbitration path and delays the bank inputs against the bank clock.
    // Between accesses the selection rests on the memory port, whose fields
    // stay still, so the requesters' traffic does not reach the bank inputs.
    always_comb begin
        winner_index = SELECT_BITS'(REQUESTERS);
        if (requests_granted) begin
            winner_index = '0;
            for (int index = 0; index < REQUESTERS; index++) begin
                winner_index = winner_index | (winner[index] ? SELECT_BITS'(index) : '0);
            end
        end
    end

    udb_clock_gate u_select_gate (
        .clk_in      (clk),
        .enable      (access || selected_index != SELECT_BITS'(REQUESTERS)),
        .test_enable (scan_en),
        .clk_out     (select_clock)
    );

    always_ff @(posedge select_clock or negedge rst_n) begin
        if (!rst_n) begin
            selected_index <= SELECT_BITS'(REQUESTERS);
        end else begin
            selected_index <= winner_index;
        end
    end

    // Select the access fields
    for (genvar index = 0; index < REQUESTERS; index++) begin : g_source
        assign source_fields[41*index +: 41] = {request_write[index], request_row[8*index +: 8], request_data[32*index +: 32]};
    end

    assign source_fields[41*REQUESTERS +: 41] = {port_write, port_row, port_data};

    udb_select #(
        .WIDTH  (41),
        .INPUTS (SOURCES)
    ) u_field_select (
        .data   (source_fields),
        .select (selected_index),
        .out    ({write, row, write_data})
    );

endmodule
