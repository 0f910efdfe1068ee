// Bank arbiter

module udb_bank_arbiter #(
    parameter int REQUESTERS = 12
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       hold,
    input  logic [REQUESTERS-1:0]      request,
    input  logic [8*REQUESTERS-1:0]    request_row,
    input  logic [REQUESTERS-1:0]      request_write,
    input  logic [32*REQUESTERS-1:0]   request_data,
    input  logic                       port_request,
    input  logic                       port_urgent,
    input  logic [7:0]                 port_row,
    input  logic                       port_write,
    input  logic [31:0]                port_data,
    output logic [REQUESTERS-1:0]      grant,
    output logic                       port_grant,
    output logic                       access,
    output logic                       write,
    output logic [7:0]                 row,
    output logic [31:0]                write_data
);

    logic [REQUESTERS-1:0] priority_mask;
    logic [REQUESTERS-1:0] masked;
    logic [REQUESTERS-1:0] first_masked;
    logic [REQUESTERS-1:0] first_any;
    logic [REQUESTERS-1:0] winner;
    logic [REQUESTERS-1:0] above_winner;
    logic                  streams_granted;
    logic                  mask_clock;
    logic [REQUESTERS-1:0] selected;
    logic                  port_selected;
    logic                  select_clock;

    // Pick the first request at or above the pointer, else the first one
    assign masked = request & priority_mask;

    always_comb begin
        for (int index = 0; index < REQUESTERS; index++) begin
            first_masked[index] = masked[index] & ~|(masked & ((REQUESTERS'(1) << index) - 1'b1));
            first_any[index] = request[index] & ~|(request & ((REQUESTERS'(1) << index) - 1'b1));
        end
    end

    assign winner = (|masked) ? first_masked : first_any;

    // Give the memory port the bank when idle or after its wait bound
    assign port_grant = port_request & ~hold & (port_urgent | ~|request);
    assign streams_granted = ~hold & ~port_grant & |request;
    assign grant = streams_granted ? winner : '0;

    // Move the pointer past the winner
    always_comb begin
        for (int index = 0; index < REQUESTERS; index++) begin
            above_winner[index] = |(winner & ((REQUESTERS'(1) << index) - 1'b1));
        end
    end

    udb_clock_gate u_mask_gate (
        .clk_in      (clk),
        .enable      (streams_granted),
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

    assign access = port_grant | streams_granted;

    // Register the winner
    // The fields are selected in the access cycle, from requesters that hold
    // them until their grant takes effect, so the selection is off the
    // arbitration path and delays the bank inputs against the bank clock.
    udb_clock_gate u_select_gate (
        .clk_in      (clk),
        .enable      (access | port_selected | (|selected)),
        .test_enable (scan_en),
        .clk_out     (select_clock)
    );

    always_ff @(posedge select_clock or negedge rst_n) begin
        if (!rst_n) begin
            selected <= '0;
            port_selected <= 1'b0;
        end else begin
            selected <= grant;
            port_selected <= port_grant;
        end
    end

    // Select the access fields
    always_comb begin
        write = port_selected & port_write;
        row = port_selected ? port_row : '0;
        write_data = port_selected ? port_data : '0;
        for (int index = 0; index < REQUESTERS; index++) begin
            if (selected[index]) begin
                write = write | request_write[index];
                row = row | request_row[8*index +: 8];
                write_data = write_data | request_data[32*index +: 32];
            end
        end
    end

endmodule
