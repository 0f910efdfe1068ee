// Clock and reset control

module udb_clock_reset #(
    parameter int NUM_BLOCKS = 6
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  scan_en,
    input  logic                  spi_sck,
    input  logic                  jtag_tck,
    input  logic                  jtag_trst_n,
    input  logic [NUM_BLOCKS-1:0] run,
    input  logic [NUM_BLOCKS-1:0] block_quiescent,
    input  logic [NUM_BLOCKS-1:0] config_access,
    output logic                  rst_n_sync,
    output logic                  rst_n_async,
    output logic                  gates_open,
    output logic                  trst_n,
    output logic                  sck,
    output logic                  tck,
    output logic                  tck_inverted,
    output logic [NUM_BLOCKS-1:0] block_clock,
    output logic [NUM_BLOCKS-1:0] block_clock_open
);

    // Chip reset
    udb_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_sync)
    );

    // Open every clk gate while the reset is applied
    // A simulator applies an asynchronous reset only on an edge of the reset
    // or of the clock, and the synchronized reset can be low from the start
    // without an edge. The clock edges through the open gates then clear
    // every register, whatever state it started in.
    assign gates_open = scan_en | ~rst_n_sync;

    // Pad reset of the sck and tck registers
    // Neither clock runs during the reset, and the pad reset always has an
    // edge. These registers are clocked again only after the SPI hold-off or
    // a TAP update, long after the release.
    assign rst_n_async = rst_n | test_mode;

    // TAP reset acts without tck on assertion and release
    assign trst_n = jtag_trst_n | test_mode;

    // Test clock muxes of the SPI and TAP domains
    udb_clock_mux u_sck_mux (
        .clk_func    (spi_sck),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (sck)
    );

    udb_clock_mux u_tck_mux (
        .clk_func    (jtag_tck),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (tck)
    );

    // Falling tck edge of the TAP's update stages
    // The inversion stands ahead of the mux, so that in scan test these
    // registers take the rising edge of clk like the rest of their chains.
    udb_clock_mux u_tck_inverted_mux (
        .clk_func    (~jtag_tck),
        .clk_test    (clk),
        .select_test (test_mode),
        .clk_out     (tck_inverted)
    );

    // Root gates of the blocks
    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_block
        logic [2:0] request_history;

        // Open one cycle after the request rises, close three cycles after it falls
        always_ff @(posedge clk or negedge rst_n_sync) begin
            if (!rst_n_sync) begin
                request_history <= 3'b000;
            end else begin
                request_history <= {request_history[1:0], run[b] | ~block_quiescent[b] | config_access[b]};
            end
        end

        assign block_clock_open[b] = |request_history;

        udb_clock_gate u_root_gate (
            .clk_in      (clk),
            .enable      (block_clock_open[b]),
            .test_enable (gates_open),
            .clk_out     (block_clock[b])
        );
    end

endmodule
