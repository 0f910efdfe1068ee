// PAL array

module udb_pal (
    input  logic              clk,
    input  logic              run_clock,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [11:0]       word_write,
    input  logic [31:0]       write_data,
    input  logic [47:0]       chn_in,
    input  logic [7:0]        block_macrocells,
    input  logic [3:0]        block_status,
    input  logic [3:0]        polarity,
    output logic [3:0]        macrocells,
    output logic [11:0][31:0] words
);

    localparam logic [31:0] INPUT_BITS = 32'h3F3F_3F3F;
    localparam logic [31:0] TERM_BITS = 32'h0FFF_0FFF;
    localparam logic [31:0] OR_BITS = 32'hFFFF_FFFF;

    // Store input selects, product terms and OR masks
    for (genvar word = 0; word < 12; word++) begin : config_words
        localparam logic [31:0] STORED_BITS = (word < 3) ? INPUT_BITS : ((word < 11) ? TERM_BITS : OR_BITS);

        udb_config_word #(
            .STORED_BITS (STORED_BITS)
        ) u_word (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write      (word_write[word]),
            .write_data (write_data),
            .value      (words[word])
        );
    end

    // Select the twelve inputs
    logic [63:0] sources;
    logic [11:0] array_inputs;

    assign sources = {4'b0000, block_status, block_macrocells, chn_in};

    for (genvar input_index = 0; input_index < 12; input_index++) begin : input_select
        logic [5:0] source_select;

        assign source_select = words[input_index / 4][8 * (input_index % 4) +: 6];
        assign array_inputs[input_index] = sources[source_select];
    end

    // Form the product terms over true and complement inputs
    logic [7:0] terms;

    for (genvar term = 0; term < 8; term++) begin : product_terms
        logic [11:0] true_mask;
        logic [11:0] complement_mask;

        assign true_mask = words[3 + term][11:0];
        assign complement_mask = words[3 + term][27:16];
        assign terms[term] = &((array_inputs | ~true_mask) & (~array_inputs | ~complement_mask));
    end

    // Register the macrocells
    logic [3:0] macrocells_next;

    for (genvar macrocell = 0; macrocell < 4; macrocell++) begin : sums
        assign macrocells_next[macrocell] = (|(terms & words[11][8 * macrocell +: 8])) ^ polarity[macrocell];
    end

    always_ff @(posedge run_clock or negedge rst_n) begin
        if (!rst_n) begin
            macrocells <= '0;
        end else begin
            macrocells <= macrocells_next;
        end
    end

endmodule
