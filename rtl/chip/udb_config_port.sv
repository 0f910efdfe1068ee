// Configuration bus port of a chip unit

module udb_config_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic        cfg_last,
    input  logic [7:0]  cfg_wdata,
    output logic        cfg_rvalid,
    output logic [7:0]  cfg_rdata,
    output logic        write_enable,
    output logic [31:0] write_word,
    input  logic [31:0] read_word
);

    logic       port_clock;
    logic [2:0] beats_left;
    logic [31:0] hold;

    // Clock only while beats arrive or leave
    udb_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (cfg_valid | cfg_rvalid),
        .test_enable (scan_en),
        .clk_out     (port_clock)
    );

    // Count the four read beats
    always_ff @(posedge port_clock or negedge rst_n) begin
        if (!rst_n) begin
            beats_left <= 3'd0;
        end else if (cfg_valid && !cfg_write) begin
            beats_left <= 3'd4;
        end else if (beats_left != 3'd0) begin
            beats_left <= beats_left - 3'd1;
        end
    end

    // Collect write bytes, or copy the read word and shift it out
    always_ff @(posedge port_clock) begin
        if (cfg_valid && !cfg_write) begin
            hold <= read_word;
        end else begin
            hold <= {hold[23:0], cfg_wdata};
        end
    end

    assign cfg_rvalid = beats_left != 3'd0;
    assign cfg_rdata = cfg_rvalid ? hold[31:24] : 8'h00;

    // Write the whole word with the last beat
    assign write_enable = cfg_valid & cfg_write & cfg_last;
    assign write_word = {hold[23:0], cfg_wdata};

endmodule
