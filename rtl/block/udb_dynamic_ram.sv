// Dynamic configuration RAM

module udb_dynamic_ram (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [7:0]       word_write,
    input  logic [31:0]      write_data,
    input  logic [7:0]       macrocells,
    input  logic [2:0]       address_select0,
    input  logic [2:0]       address_select1,
    input  logic [2:0]       address_select2,
    output logic [15:0]      instruction_next,
    output logic [7:0][31:0] words
);

    // Store the eight instruction words
    for (genvar word = 0; word < 8; word++) begin : config_words
        udb_config_word #(
            .STORED_BITS (32'h0000_FFFF)
        ) u_word (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write      (word_write[word]),
            .write_data (write_data),
            .value      (words[word])
        );
    end

    // Select the word that three macrocells address
    logic [2:0] address;

    assign address = {macrocells[address_select2], macrocells[address_select1], macrocells[address_select0]};
    assign instruction_next = words[address][15:0];

endmodule
