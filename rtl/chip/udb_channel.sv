// Routing channel

module udb_channel #(
    parameter int NUM_BLOCKS = 6
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     cfg_valid,
    input  logic                     cfg_write,
    input  logic                     cfg_last,
    input  logic [2:0]               cfg_addr,
    input  logic [7:0]               cfg_wdata,
    output logic                     cfg_rvalid,
    output logic [7:0]               cfg_rdata,
    input  logic [12*NUM_BLOCKS-1:0] block_sources,
    input  logic [31:0]              gpio_sources,
    output logic [47:0]              lines
);

    localparam int SOURCES = 12 * NUM_BLOCKS + 32;

    logic        write_enable;
    logic [31:0] write_word;
    logic [31:0] read_word;
    logic [SOURCES-1:0] sources;
    logic [31:0] select_word [6];

    udb_config_port u_port (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_last     (cfg_last),
        .cfg_wdata    (cfg_wdata),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rdata    (cfg_rdata),
        .write_enable (write_enable),
        .write_word   (write_word),
        .read_word    (read_word)
    );

    // Select words, each behind its own write-opened gate
    for (genvar w = 0; w < 6; w++) begin : g_word
        logic        word_clock;
        logic [31:0] word;

        udb_clock_gate u_gate (
            .clk_in      (clk),
            .enable      (write_enable && cfg_addr == 3'(w)),
            .test_enable (scan_en),
            .clk_out     (word_clock)
        );

        always_ff @(posedge word_clock or negedge rst_n) begin
            if (!rst_n) begin
                word <= 32'h0;
            end else begin
                word <= write_word;
            end
        end

        assign select_word[w] = word;
    end

    assign read_word = (cfg_addr < 3'd6) ? select_word[cfg_addr] : 32'h0;

    // Source list: block outputs, then synchronized GPIO inputs
    assign sources = {gpio_sources, block_sources};

    // Line l with select v carries source (l + 48 v) mod S
    for (genvar l = 0; l < 48; l++) begin : g_line
        logic [15:0] candidates;
        logic [3:0]  select;

        for (genvar v = 0; v < 16; v++) begin : g_candidate
            assign candidates[v] = sources[(l + 48 * v) % SOURCES];
        end

        assign select = select_word[l / 8][4 * (l % 8) +: 4];
        assign lines[l] = candidates[select];
    end

endmodule
