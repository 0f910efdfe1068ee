// UDB array chip

module udb_chip #(
    parameter int NUM_BLOCKS = 5
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        jtag_tck,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    output wire        jtag_tdo,
    input  wire        jtag_trst_n,
    output wire        irq,
    input  wire        test_mode,
    input  wire        scan_en,
    inout  wire [31:0] gpio
);

    localparam int STREAMS = 2 * NUM_BLOCKS;

    // Pad core signals
    logic        clk_core;
    logic        rst_n_core;
    logic        spi_sck_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        jtag_tck_core;
    logic        jtag_tms_core;
    logic        jtag_tdi_core;
    logic        jtag_trst_n_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic        spi_miso_pad;
    logic        spi_miso_enable_pad;
    logic        jtag_tdo_core;
    logic        jtag_tdo_enable;
    logic        irq_pad;
    logic [31:0] gpio_in;
    logic [31:0] gpio_out_pad;
    logic [31:0] gpio_enable_pad;

    // Clocks and resets
    logic rst_n_sync;
    logic rst_n_async;
    logic gates_open;
    logic trst_n;
    logic sck;
    logic tck;
    logic tck_inverted;
    logic [NUM_BLOCKS-1:0] block_clock;
    logic [NUM_BLOCKS-1:0] block_clock_open;
    logic [NUM_BLOCKS-1:0] config_access;

    // SPI word crossing
    logic        request_toggle;
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic        acknowledge_toggle;
    logic [31:0] read_word;
    logic        spi_miso_core;
    logic        spi_miso_enable_core;

    // Configuration bus
    logic [NUM_BLOCKS-1:0]   block_valid;
    logic                    engine_valid;
    logic                    control_valid;
    logic                    channel_valid;
    logic                    gpio_valid;
    logic                    cfg_write;
    logic                    cfg_last;
    logic [11:0]             cfg_addr;
    logic [7:0]              cfg_wdata;
    logic [NUM_BLOCKS-1:0]   block_rvalid;
    logic [8*NUM_BLOCKS-1:0] block_rdata;
    logic                    engine_rvalid;
    logic [7:0]              engine_rdata;
    logic                    engine_busy;
    logic                    control_rvalid;
    logic [7:0]              control_rdata;
    logic                    channel_rvalid;
    logic [7:0]              channel_rdata;
    logic                    gpio_rvalid;
    logic [7:0]              gpio_rdata;

    // Control
    logic [NUM_BLOCKS-1:0] run;
    logic [NUM_BLOCKS-1:0] block_quiescent;
    logic [STREAMS-1:0]    stream_done;
    logic [STREAMS-1:0]    stream_error;
    logic [STREAMS-1:0]    clear_done;
    logic [STREAMS-1:0]    clear_error;
    logic [STREAMS-1:0]    stream_clock_open;
    logic [7:0]            bank_active;
    logic                  irq_core;

    // Memory BIST
    logic         mbist_start;
    logic         mbist_start_toggle;
    logic         mbist_active;
    logic         mbist_men;
    logic         mbist_wen;
    logic         mbist_ren;
    logic [7:0]   mbist_addr;
    logic [31:0]  mbist_data;
    logic [255:0] bank_read_data;
    logic [7:0]   mbist_fail;
    logic         mbist_done;
    logic         mbist_busy;

    // Channel and GPIO
    logic [47:0]              lines;
    logic [12*NUM_BLOCKS-1:0] block_sources;
    logic [31:0]              gpio_sync;
    logic [31:0]              gpio_out_core;
    logic [31:0]              gpio_enable_core;

    // TAP to boundary scan
    logic capture_dr;
    logic shift_dr;
    logic update_dr;
    logic boundary_select;
    logic extest;
    logic boundary_tdo;

    // Links
    logic [NUM_BLOCKS-1:0]    xfr_dn_valid;
    logic [NUM_BLOCKS-1:0]    xfr_dn_fifo;
    logic [32*NUM_BLOCKS-1:0] xfr_dn_data;
    logic [2*NUM_BLOCKS-1:0]  xfr_dn_credit;
    logic [NUM_BLOCKS-1:0]    xfr_up_valid;
    logic [NUM_BLOCKS-1:0]    xfr_up_fifo;
    logic [32*NUM_BLOCKS-1:0] xfr_up_data;
    logic [2*NUM_BLOCKS-1:0]  xfr_up_pending;
    logic [2*NUM_BLOCKS-1:0]  xfr_up_credit;
    logic [2*NUM_BLOCKS-1:0]  xfr_up_capture;

    // Chains between neighbors
    logic [NUM_BLOCKS-1:0] msb_carry_out;
    logic [NUM_BLOCKS-1:0] msb_shift_out;
    logic [NUM_BLOCKS-1:0] lsb_shift_out;
    logic [NUM_BLOCKS-1:0] msb_zero_out;
    logic [NUM_BLOCKS-1:0] msb_eq0_out;
    logic [NUM_BLOCKS-1:0] msb_lt0_out;
    logic [NUM_BLOCKS-1:0] msb_eq1_out;
    logic [NUM_BLOCKS-1:0] msb_lt1_out;

    // Scan chain ends, tied low until the flow stitches the chains
    logic [7:0] scan_out_chains;

    assign scan_out_chains = 8'h00;

    // Input pads
    udb_pad_in u_pad_clk (
        .pad  (clk),
        .core (clk_core)
    );

    udb_pad_in u_pad_rst_n (
        .pad  (rst_n),
        .core (rst_n_core)
    );

    udb_pad_in u_pad_spi_sck (
        .pad  (spi_sck),
        .core (spi_sck_core)
    );

    udb_pad_in u_pad_spi_cs_n (
        .pad  (spi_cs_n),
        .core (spi_cs_n_core)
    );

    udb_pad_in u_pad_spi_mosi (
        .pad  (spi_mosi),
        .core (spi_mosi_core)
    );

    udb_pad_in u_pad_jtag_tck (
        .pad  (jtag_tck),
        .core (jtag_tck_core)
    );

    udb_pad_in u_pad_jtag_tms (
        .pad  (jtag_tms),
        .core (jtag_tms_core)
    );

    udb_pad_in u_pad_jtag_tdi (
        .pad  (jtag_tdi),
        .core (jtag_tdi_core)
    );

    udb_pad_in u_pad_jtag_trst_n (
        .pad  (jtag_trst_n),
        .core (jtag_trst_n_core)
    );

    udb_pad_in u_pad_test_mode (
        .pad  (test_mode),
        .core (test_mode_core)
    );

    udb_pad_in u_pad_scan_en (
        .pad  (scan_en),
        .core (scan_en_core)
    );

    // Output pads
    udb_pad_tri u_pad_spi_miso (
        .pad         (spi_miso),
        .core        (spi_miso_pad),
        .core_enable (spi_miso_enable_pad)
    );

    udb_pad_tri u_pad_jtag_tdo (
        .pad         (jtag_tdo),
        .core        (jtag_tdo_core),
        .core_enable (jtag_tdo_enable)
    );

    udb_pad_out u_pad_irq (
        .pad  (irq),
        .core (irq_pad)
    );

    for (genvar g = 0; g < 32; g++) begin : g_gpio_pad
        udb_pad_inout u_pad (
            .pad         (gpio[g]),
            .core_out    (gpio_out_pad[g]),
            .core_enable (gpio_enable_pad[g]),
            .core_in     (gpio_in[g])
        );
    end

    // Supply pads
    for (genvar p = 0; p < 6; p++) begin : g_core_supply
        (* keep *)
        udb_pad_vdd u_pad_vdd ();

        (* keep *)
        udb_pad_vss u_pad_vss ();
    end

    for (genvar p = 0; p < 3; p++) begin : g_io_supply
        (* keep *)
        udb_pad_iovdd u_pad_iovdd ();

        (* keep *)
        udb_pad_iovss u_pad_iovss ();
    end

    // Clocks, resets and block root gates
    udb_clock_reset #(
        .NUM_BLOCKS (NUM_BLOCKS)
    ) u_clock_reset (
        .clk              (clk_core),
        .rst_n            (rst_n_core),
        .test_mode        (test_mode_core),
        .scan_en          (scan_en_core),
        .spi_sck          (spi_sck_core),
        .jtag_tck         (jtag_tck_core),
        .jtag_trst_n      (jtag_trst_n_core),
        .run              (run),
        .block_quiescent  (block_quiescent),
        .config_access    (config_access),
        .rst_n_sync       (rst_n_sync),
        .rst_n_async      (rst_n_async),
        .gates_open       (gates_open),
        .trst_n           (trst_n),
        .sck              (sck),
        .tck              (tck),
        .tck_inverted     (tck_inverted),
        .block_clock      (block_clock),
        .block_clock_open (block_clock_open)
    );

    // SPI port and register file
    udb_spi u_spi (
        .clk                (clk_core),
        .rst_n              (rst_n_sync),
        .rst_n_async        (rst_n_async),
        .test_mode          (test_mode_core),
        .scan_en            (scan_en_core),
        .sck                (sck),
        .cs_n               (spi_cs_n_core),
        .mosi               (spi_mosi_core),
        .miso               (spi_miso_core),
        .miso_enable        (spi_miso_enable_core),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .read_word          (read_word)
    );

    udb_regfile #(
        .NUM_BLOCKS (NUM_BLOCKS)
    ) u_regfile (
        .clk                (clk_core),
        .rst_n              (rst_n_sync),
        .scan_en            (gates_open),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .read_word          (read_word),
        .config_access      (config_access),
        .block_valid        (block_valid),
        .engine_valid       (engine_valid),
        .control_valid      (control_valid),
        .channel_valid      (channel_valid),
        .gpio_valid         (gpio_valid),
        .cfg_write          (cfg_write),
        .cfg_last           (cfg_last),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .block_rvalid       (block_rvalid),
        .block_rdata        (block_rdata),
        .engine_rvalid      (engine_rvalid),
        .engine_rdata       (engine_rdata),
        .engine_busy        (engine_busy),
        .control_rvalid     (control_rvalid),
        .control_rdata      (control_rdata),
        .channel_rvalid     (channel_rvalid),
        .channel_rdata      (channel_rdata),
        .gpio_rvalid        (gpio_rvalid),
        .gpio_rdata         (gpio_rdata)
    );

    // Chip units
    udb_control #(
        .NUM_BLOCKS (NUM_BLOCKS)
    ) u_control (
        .clk               (clk_core),
        .rst_n             (rst_n_sync),
        .scan_en           (gates_open),
        .cfg_valid         (control_valid),
        .cfg_write         (cfg_write),
        .cfg_last          (cfg_last),
        .cfg_addr          (cfg_addr[3:0]),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (control_rvalid),
        .cfg_rdata         (control_rdata),
        .run               (run),
        .stream_done       (stream_done),
        .stream_error      (stream_error),
        .clear_done        (clear_done),
        .clear_error       (clear_error),
        .stream_clock_open (stream_clock_open),
        .block_clock_open  (block_clock_open),
        .bank_active       (bank_active),
        .mbist_start       (mbist_start),
        .mbist_fail        (mbist_fail),
        .mbist_done        (mbist_done),
        .mbist_busy        (mbist_busy),
        .irq               (irq_core)
    );

    udb_channel #(
        .NUM_BLOCKS (NUM_BLOCKS)
    ) u_channel (
        .clk           (clk_core),
        .rst_n         (rst_n_sync),
        .scan_en       (gates_open),
        .cfg_valid     (channel_valid),
        .cfg_write     (cfg_write),
        .cfg_last      (cfg_last),
        .cfg_addr      (cfg_addr[2:0]),
        .cfg_wdata     (cfg_wdata),
        .cfg_rvalid    (channel_rvalid),
        .cfg_rdata     (channel_rdata),
        .block_sources (block_sources),
        .gpio_sources  (gpio_sync),
        .lines         (lines)
    );

    udb_gpio u_gpio (
        .clk        (clk_core),
        .rst_n      (rst_n_sync),
        .scan_en    (gates_open),
        .test_mode  (test_mode_core),
        .cfg_valid  (gpio_valid),
        .cfg_write  (cfg_write),
        .cfg_last   (cfg_last),
        .cfg_addr   (cfg_addr[4:0]),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (gpio_rvalid),
        .cfg_rdata  (gpio_rdata),
        .pad_in     (gpio_in),
        .sync_in    (gpio_sync),
        .lines      (lines),
        .out        (gpio_out_core),
        .out_enable (gpio_enable_core)
    );

    udb_mbist u_mbist (
        .clk              (clk_core),
        .rst_n            (rst_n_sync),
        .scan_en          (gates_open),
        .start            (mbist_start),
        .tap_start_toggle (mbist_start_toggle),
        .mbist_active     (mbist_active),
        .mbist_men        (mbist_men),
        .mbist_wen        (mbist_wen),
        .mbist_ren        (mbist_ren),
        .mbist_addr       (mbist_addr),
        .mbist_data       (mbist_data),
        .bank_read_data   (bank_read_data),
        .fail             (mbist_fail),
        .done             (mbist_done),
        .busy             (mbist_busy)
    );

    // TAP and boundary scan
    udb_tap u_tap (
        .tck                (tck),
        .tck_inverted       (tck_inverted),
        .trst_n             (trst_n),
        .rst_n              (rst_n_async),
        .scan_en            (scan_en_core),
        .tms                (jtag_tms_core),
        .tdi                (jtag_tdi_core),
        .tdo                (jtag_tdo_core),
        .tdo_enable         (jtag_tdo_enable),
        .capture_dr         (capture_dr),
        .shift_dr           (shift_dr),
        .update_dr          (update_dr),
        .boundary_select    (boundary_select),
        .extest             (extest),
        .boundary_tdo       (boundary_tdo),
        .mbist_start_toggle (mbist_start_toggle),
        .mbist_fail         (mbist_fail),
        .mbist_done         (mbist_done),
        .mbist_busy         (mbist_busy)
    );

    udb_boundary_scan u_boundary_scan (
        .tck                  (tck),
        .tck_inverted         (tck_inverted),
        .scan_en              (scan_en_core),
        .test_mode            (test_mode_core),
        .tdi                  (jtag_tdi_core),
        .capture_dr           (capture_dr),
        .shift_dr             (shift_dr),
        .update_dr            (update_dr),
        .boundary_select      (boundary_select),
        .extest               (extest),
        .tdo                  (boundary_tdo),
        .gpio_in              (gpio_in),
        .clk_in               (clk_core),
        .rst_n_in             (rst_n_core),
        .spi_sck_in           (spi_sck_core),
        .spi_cs_n_in          (spi_cs_n_core),
        .spi_mosi_in          (spi_mosi_core),
        .gpio_out_core        (gpio_out_core),
        .gpio_enable_core     (gpio_enable_core),
        .spi_miso_core        (spi_miso_core),
        .spi_miso_enable_core (spi_miso_enable_core),
        .irq_core             (irq_core),
        .scan_out_chains      (scan_out_chains),
        .gpio_out_pad         (gpio_out_pad),
        .gpio_enable_pad      (gpio_enable_pad),
        .spi_miso_pad         (spi_miso_pad),
        .spi_miso_enable_pad  (spi_miso_enable_pad),
        .irq_pad              (irq_pad)
    );

    // Transfer engine and memory
    udb_engine #(
        .NUM_BLOCKS (NUM_BLOCKS)
    ) u_engine (
        .clk               (clk_core),
        .rst_n             (rst_n_sync),
        .scan_en           (gates_open),
        .cfg_valid         (engine_valid),
        .cfg_write         (cfg_write),
        .cfg_last          (cfg_last),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (engine_rvalid),
        .cfg_rdata         (engine_rdata),
        .cfg_busy          (engine_busy),
        .run               (run),
        .block_quiescent   (block_quiescent),
        .stream_done       (stream_done),
        .stream_error      (stream_error),
        .clear_done        (clear_done),
        .clear_error       (clear_error),
        .stream_clock_open (stream_clock_open),
        .bank_active       (bank_active),
        .xfr_dn_valid      (xfr_dn_valid),
        .xfr_dn_fifo       (xfr_dn_fifo),
        .xfr_dn_data       (xfr_dn_data),
        .xfr_dn_credit     (xfr_dn_credit),
        .xfr_up_valid      (xfr_up_valid),
        .xfr_up_fifo       (xfr_up_fifo),
        .xfr_up_data       (xfr_up_data),
        .xfr_up_pending    (xfr_up_pending),
        .xfr_up_credit     (xfr_up_credit),
        .xfr_up_capture    (xfr_up_capture),
        .mbist_active      (mbist_active),
        .mbist_men         (mbist_men),
        .mbist_wen         (mbist_wen),
        .mbist_ren         (mbist_ren),
        .mbist_addr        (mbist_addr),
        .mbist_data        (mbist_data),
        .bank_read_data    (bank_read_data)
    );

    // Blocks, chained in snake order within groups of four
    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_block
        logic lsb_carry_in;
        logic lsb_shift_in;
        logic msb_shift_in;
        logic lsb_zero_in;
        logic lsb_eq0_in;
        logic lsb_lt0_in;
        logic lsb_eq1_in;
        logic lsb_lt1_in;

        if (b % 4 == 0) begin : g_group_start
            assign lsb_carry_in = 1'b0;
            assign lsb_shift_in = 1'b0;
            assign lsb_zero_in = 1'b0;
            assign lsb_eq0_in = 1'b0;
            assign lsb_lt0_in = 1'b0;
            assign lsb_eq1_in = 1'b0;
            assign lsb_lt1_in = 1'b0;
        end else begin : g_from_lower
            assign lsb_carry_in = msb_carry_out[b - 1];
            assign lsb_shift_in = msb_shift_out[b - 1];
            assign lsb_zero_in = msb_zero_out[b - 1];
            assign lsb_eq0_in = msb_eq0_out[b - 1];
            assign lsb_lt0_in = msb_lt0_out[b - 1];
            assign lsb_eq1_in = msb_eq1_out[b - 1];
            assign lsb_lt1_in = msb_lt1_out[b - 1];
        end

        if (b % 4 == 3 || b == NUM_BLOCKS - 1) begin : g_group_end
            assign msb_shift_in = 1'b0;
        end else begin : g_from_upper
            assign msb_shift_in = lsb_shift_out[b + 1];
        end

        udb_block u_block (
            .clk            (block_clock[b]),
            .rst_n          (rst_n_sync),
            .scan_en        (gates_open),
            .scan_in        (2'b00),
            .scan_out       (),
            .cfg_run        (run[b]),
            .cfg_valid      (block_valid[b]),
            .cfg_write      (cfg_write),
            .cfg_last       (cfg_last),
            .cfg_addr       (cfg_addr[5:0]),
            .cfg_wdata      (cfg_wdata),
            .cfg_rvalid     (block_rvalid[b]),
            .cfg_rdata      (block_rdata[8 * b +: 8]),
            .chn_in         (lines),
            .chn_out        (block_sources[12 * b +: 12]),
            .xfr_dn_valid   (xfr_dn_valid[b]),
            .xfr_dn_fifo    (xfr_dn_fifo[b]),
            .xfr_dn_data    (xfr_dn_data[32 * b +: 32]),
            .xfr_dn_credit  (xfr_dn_credit[2 * b +: 2]),
            .xfr_up_valid   (xfr_up_valid[b]),
            .xfr_up_fifo    (xfr_up_fifo[b]),
            .xfr_up_data    (xfr_up_data[32 * b +: 32]),
            .xfr_up_pending (xfr_up_pending[2 * b +: 2]),
            .xfr_up_credit  (xfr_up_credit[2 * b +: 2]),
            .xfr_up_capture (xfr_up_capture[2 * b +: 2]),
            .lsb_carry_in   (lsb_carry_in),
            .msb_carry_out  (msb_carry_out[b]),
            .lsb_shift_in   (lsb_shift_in),
            .msb_shift_out  (msb_shift_out[b]),
            .msb_shift_in   (msb_shift_in),
            .lsb_shift_out  (lsb_shift_out[b]),
            .lsb_zero_in    (lsb_zero_in),
            .msb_zero_out   (msb_zero_out[b]),
            .lsb_eq0_in     (lsb_eq0_in),
            .lsb_lt0_in     (lsb_lt0_in),
            .msb_eq0_out    (msb_eq0_out[b]),
            .msb_lt0_out    (msb_lt0_out[b]),
            .lsb_eq1_in     (lsb_eq1_in),
            .lsb_lt1_in     (lsb_lt1_in),
            .msb_eq1_out    (msb_eq1_out[b]),
            .msb_lt1_out    (msb_lt1_out[b])
        );
    end

endmodule
