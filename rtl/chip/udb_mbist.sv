// Memory BIST controller

module udb_mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic         tap_start_toggle,
    output logic         mbist_active,
    output logic         mbist_men,
    output logic         mbist_wen,
    output logic         mbist_ren,
    output logic [7:0]   mbist_addr,
    output logic [31:0]  mbist_data,
    input  logic [255:0] bank_read_data,
    output logic [7:0]   fail,
    output logic         done,
    output logic         busy
);

    // Cycles from a read request to the bank's read register: one to the
    // macro's read edge, one to the wrapper's register
    localparam int READ_DELAY = 2;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    logic                  tap_start_sync;
    logic                  tap_start_seen;
    logic                  tap_start;
    logic                  start_any;
    logic                  start_requested;
    logic                  mbist_clock;
    logic [2:0]            element;
    logic [7:0]            position;
    logic                  second_operation;
    logic                  issuing;
    logic                  descending;
    logic                  has_read;
    logic                  has_write;
    logic                  read_value;
    logic                  write_value;
    logic                  reading;
    logic                  last_address;
    logic                  last_operation;
    logic                  data_value;
    logic                  expected;
    logic [READ_DELAY-1:0] check_valid;
    logic [READ_DELAY-1:0] check_value;
    logic [2:0]            drain;

    // Start from the TAP, crossing from tck
    udb_sync2 u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tap_start_toggle),
        .q     (tap_start_sync)
    );

    assign tap_start = tap_start_sync != tap_start_seen;
    // Register the start, which arrives late from the configuration decode
    assign start_any = (start | tap_start) & ~busy & ~start_requested;

    udb_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (busy | start | tap_start | start_requested),
        .test_enable (scan_en),
        .clk_out     (mbist_clock)
    );

    // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
    assign descending = element >= 3'd3;
    assign has_read = element != 3'd0;
    assign has_write = element != LAST_ELEMENT;
    assign read_value = element == 3'd2 || element == 3'd4;
    assign write_value = element == 3'd1 || element == 3'd3;
    assign reading = has_read && !second_operation;
    assign last_address = descending ? position == 8'h00 : position == 8'hFF;
    assign last_operation = !has_write || second_operation || !has_read;

    always_ff @(posedge mbist_clock or negedge rst_n) begin
        if (!rst_n) begin
            tap_start_seen <= 1'b0;
            start_requested <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 8'h00;
            issuing <= 1'b0;
            element <= 3'd0;
            second_operation <= 1'b0;
            mbist_men <= 1'b0;
            mbist_wen <= 1'b0;
            mbist_ren <= 1'b0;
            mbist_addr <= 8'h00;
            data_value <= 1'b0;
            position <= 8'h00;
            expected <= 1'b0;
            check_valid <= '0;
            check_value <= '0;
            drain <= 3'd0;
        end else begin
            tap_start_seen <= tap_start_sync;
            start_requested <= start_any;
            check_valid <= {check_valid[READ_DELAY-2:0], mbist_ren};
            check_value <= {check_value[READ_DELAY-2:0], expected};

            // Compare every bank with the expected word
            if (check_valid[READ_DELAY-1]) begin
                for (int k = 0; k < 8; k++) begin
                    if (bank_read_data[32 * k +: 32] != {32{check_value[READ_DELAY-1]}}) begin
                        fail[k] <= 1'b1;
                    end
                end
            end

            // Clear the fail bits when the first element ends, not at the
            // start. The TAP takes done through a synchronizer and the fail
            // bits without one, so done must fall long before the bits clear,
            // or a read shows a pass for a run that has not happened. The
            // first element only writes, so nothing is compared before.
            if (start_requested) begin
                busy <= 1'b1;
                done <= 1'b0;
                issuing <= 1'b1;
                element <= 3'd0;
                second_operation <= 1'b0;
                position <= 8'h00;
                mbist_men <= 1'b0;
                mbist_wen <= 1'b0;
                mbist_ren <= 1'b0;
            end else if (issuing) begin
                // Issue one operation per cycle
                mbist_men <= 1'b1;
                mbist_wen <= !reading;
                mbist_ren <= reading;
                mbist_addr <= position;
                data_value <= write_value;
                expected <= read_value;
                second_operation <= !last_operation;
                if (last_operation && last_address) begin
                    if (element == LAST_ELEMENT) begin
                        issuing <= 1'b0;
                        drain <= 3'(READ_DELAY + 1);
                    end else begin
                        element <= element + 3'd1;
                        position <= (element >= 3'd2) ? 8'hFF : 8'h00;
                        if (element == 3'd0) begin
                            fail <= 8'h00;
                        end
                    end
                end else if (last_operation) begin
                    position <= descending ? position - 8'd1 : position + 8'd1;
                end
            end else if (busy) begin
                // Let the last reads reach the compare, then finish
                mbist_men <= 1'b0;
                mbist_wen <= 1'b0;
                mbist_ren <= 1'b0;
                if (drain == 3'd0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end else begin
                    drain <= drain - 3'd1;
                end
            end
        end
    end

    assign mbist_active = busy;
    assign mbist_data = {32{data_value}};

endmodule
