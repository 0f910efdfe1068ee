// Second SPI target on the shared bus

module udb_spi_peer #(
    parameter logic [31:0] REPLY = 32'hA5C3_0F96
) (
    input  logic sck,
    input  logic cs_n,
    input  logic mosi,
    inout  wire  miso,
    output logic [31:0] received
);

    logic [4:0] index;
    logic data_out;

    // Present the reply MSB first, changing on the falling edge
    always @(negedge cs_n)
        index = 5'd31;

    always @(negedge sck)
        if (!cs_n)
            index = index - 5'd1;

    always @(posedge sck)
        if (!cs_n)
            received <= {received[30:0], mosi};

    assign data_out = REPLY[index];
    assign miso = cs_n ? 1'bz : data_out;

endmodule
