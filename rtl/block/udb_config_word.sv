// Configuration word

module udb_config_word #(
    parameter logic [31:0] STORED_BITS = 32'hFFFF_FFFF
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write,
    input  logic [31:0] write_data,
    output logic [31:0] value
);

    logic word_clock;

    // Open the gate only for the commit of a write to this word
    udb_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (write),
        .test_enable (scan_en),
        .clk_out     (word_clock)
    );

    // Keep flops for the defined bits only
    for (genvar position = 0; position < 32; position++) begin : bits
        if (STORED_BITS[position]) begin : stored
            logic stored_bit;

            always_ff @(posedge word_clock or negedge rst_n) begin
                if (!rst_n) begin
                    stored_bit <= 1'b0;
                end else begin
                    stored_bit <= write_data[position];
                end
            end

            assign value[position] = stored_bit;
        end else begin : unused
            assign value[position] = 1'b0;
        end
    end

endmodule
