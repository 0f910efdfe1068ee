// Boundary-scan register and pad override

module udb_boundary_scan (
    input  logic        tck,
    input  logic        tck_inverted,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        tdi,
    input  logic        capture_dr,
    input  logic        shift_dr,
    input  logic        update_dr,
    input  logic        boundary_select,
    input  logic        extest,
    output logic        tdo,
    input  logic [31:0] gpio_in,
    input  logic        clk_in,
    input  logic        rst_n_in,
    input  logic        spi_sck_in,
    input  logic        spi_cs_n_in,
    input  logic        spi_mosi_in,
    input  logic [31:0] gpio_out_core,
    input  logic [31:0] gpio_enable_core,
    input  logic        spi_miso_core,
    input  logic        spi_miso_enable_core,
    input  logic        irq_core,
    input  logic [7:0]  scan_out_chains,
    output logic [31:0] gpio_out_pad,
    output logic [31:0] gpio_enable_pad,
    output logic        spi_miso_pad,
    output logic        spi_miso_enable_pad,
    output logic        irq_pad
);

    localparam int LENGTH = 106;
    localparam int FIRST_INPUT = 96;
    localparam int MISO_OUT = 103;
    localparam int MISO_ENABLE = 104;
    localparam int IRQ_OUT = 105;

    logic [LENGTH-1:0] capture_value;
    logic [LENGTH-1:0] cells;
    logic [31:0]       update_out;
    logic [31:0]       update_enable;
    logic              update_miso;
    logic              update_miso_enable;
    logic              update_irq;
    logic              shift_clock;
    logic              update_clock;
    logic [31:0]       gpio_out_scan;
    logic [31:0]       gpio_enable_scan;

    // Cell order from TDI: input, output and enable of each GPIO, then the
    // other input pads, MISO output and enable, and irq nearest TDO
    for (genvar g = 0; g < 32; g++) begin : g_gpio_cells
        assign capture_value[3 * g] = gpio_in[g];
        assign capture_value[3 * g + 1] = gpio_out_core[g];
        assign capture_value[3 * g + 2] = gpio_enable_core[g];
    end

    assign capture_value[FIRST_INPUT +: 7] = {scan_en, test_mode, spi_mosi_in, spi_cs_n_in, spi_sck_in, rst_n_in, clk_in};
    assign capture_value[MISO_OUT] = spi_miso_core;
    assign capture_value[MISO_ENABLE] = spi_miso_enable_core;
    assign capture_value[IRQ_OUT] = irq_core;

    // Capture and shift stage
    udb_clock_gate u_shift_gate (
        .clk_in      (tck),
        .enable      (boundary_select & (capture_dr | shift_dr)),
        .test_enable (scan_en),
        .clk_out     (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
        if (capture_dr) begin
            cells <= capture_value;
        end else begin
            cells <= {cells[LENGTH-2:0], tdi};
        end
    end

    assign tdo = cells[LENGTH-1];

    // Update stage, only for the cells that drive pads
    // It loads on the falling tck edge in Update-DR, the rising edge of
    // tck_inverted.
    udb_clock_gate u_update_gate (
        .clk_in      (tck_inverted),
        .enable      (boundary_select & update_dr),
        .test_enable (scan_en),
        .clk_out     (update_clock)
    );

    always_ff @(posedge update_clock) begin
        for (int g = 0; g < 32; g++) begin
            update_out[g] <= cells[3 * g + 1];
            update_enable[g] <= cells[3 * g + 2];
        end
        update_miso <= cells[MISO_OUT];
        update_miso_enable <= cells[MISO_ENABLE];
        update_irq <= cells[IRQ_OUT];
    end

    // EXTEST drives the pads from the update stage
    assign gpio_out_scan = extest ? update_out : gpio_out_core;
    assign gpio_enable_scan = extest ? update_enable : gpio_enable_core;
    assign spi_miso_pad = extest ? update_miso : spi_miso_core;
    assign spi_miso_enable_pad = extest ? update_miso_enable : spi_miso_enable_core;
    assign irq_pad = extest ? update_irq : irq_core;

    // Scan test override, nearest the pads so that neither the registers nor
    // the TAP can turn a scan input into an output
    always_comb begin
        gpio_out_pad = gpio_out_scan;
        gpio_enable_pad = gpio_enable_scan;
        if (test_mode) begin
            gpio_enable_pad[7:0] = 8'h00;
            gpio_out_pad[15:8] = scan_out_chains;
            gpio_enable_pad[15:8] = 8'hFF;
        end
    end

endmodule
