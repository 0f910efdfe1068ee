// Capture link sender

module udb_up_link (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [1:0]       send_ready,
    input  logic [1:0][31:0] send_words,
    output logic [1:0]       take,
    output logic             xfr_up_valid,
    output logic             xfr_up_fifo,
    output logic [31:0]      xfr_up_data
);

    // Take turns when both FIFOs have a word and a credit
    logic turn;
    logic send;
    logic pick;

    assign send = |send_ready;
    assign pick = (&send_ready) ? turn : send_ready[1];
    assign take[0] = send & ~pick;
    assign take[1] = send & pick;

    // Load the word, its FIFO and the next turn only when sending
    logic word_clock;

    udb_clock_gate u_word_gate (
        .clk_in      (clk),
        .enable      (send),
        .test_enable (scan_en),
        .clk_out     (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            xfr_up_data <= '0;
            xfr_up_fifo <= 1'b0;
            turn <= 1'b0;
        end else begin
            xfr_up_data <= send_words[pick];
            xfr_up_fifo <= pick;
            turn <= ~pick;
        end
    end

    // Hold the valid pulse open one more cycle so that it falls
    logic valid_clock;

    udb_clock_gate u_valid_gate (
        .clk_in      (clk),
        .enable      (send | xfr_up_valid),
        .test_enable (scan_en),
        .clk_out     (valid_clock)
    );

    always_ff @(posedge valid_clock or negedge rst_n) begin
        if (!rst_n) begin
            xfr_up_valid <= 1'b0;
        end else begin
            xfr_up_valid <= send;
        end
    end

endmodule
