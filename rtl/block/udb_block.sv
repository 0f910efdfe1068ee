// Universal digital block

module udb_block (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,
    input  logic        cfg_run,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic        cfg_last,
    input  logic [5:0]  cfg_addr,
    input  logic [7:0]  cfg_wdata,
    output logic        cfg_rvalid,
    output logic [7:0]  cfg_rdata,
    input  logic [47:0] chn_in,
    output logic [11:0] chn_out,
    input  logic        xfr_dn_valid,
    input  logic        xfr_dn_fifo,
    input  logic [31:0] xfr_dn_data,
    output logic [1:0]  xfr_dn_credit,
    output logic        xfr_up_valid,
    output logic        xfr_up_fifo,
    output logic [31:0] xfr_up_data,
    output logic [1:0]  xfr_up_pending,
    input  logic [1:0]  xfr_up_credit,
    output logic [1:0]  xfr_up_capture,
    input  logic        lsb_carry_in,
    output logic        msb_carry_out,
    input  logic        lsb_shift_in,
    output logic        msb_shift_out,
    input  logic        msb_shift_in,
    output logic        lsb_shift_out,
    input  logic        lsb_zero_in,
    output logic        msb_zero_out,
    input  logic        lsb_eq0_in,
    input  logic        lsb_lt0_in,
    output logic        msb_eq0_out,
    output logic        msb_lt0_out,
    input  logic        lsb_eq1_in,
    input  logic        lsb_lt1_in,
    output logic        msb_eq1_out,
    output logic        msb_lt1_out
);

    localparam int WORD_DYN = 0;
    localparam int WORD_PAL0 = 8;
    localparam int WORD_PAL1 = 20;
    localparam int WORD_MCFG = 32;
    localparam int WORD_DCFG = 33;
    localparam int WORD_DREG = 34;
    localparam int WORD_STATUS = 35;

    // The flow stitches both scan chains, so scan_in stays unread here
    assign scan_out = 2'b00;

    // Configuration port
    logic [35:0]       word_write;
    logic [31:0]       write_data;
    logic [35:0][31:0] read_words;

    udb_block_config u_config (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_last   (cfg_last),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid),
        .cfg_rdata  (cfg_rdata),
        .word_write (word_write),
        .write_data (write_data),
        .read_words (read_words)
    );

    // Macrocell and datapath configuration words
    logic [31:0] macrocell_config;
    logic [31:0] datapath_config;

    udb_config_word #(
        .STORED_BITS (32'h0777_00FF)
    ) u_macrocell_config (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (word_write[WORD_MCFG]),
        .write_data (write_data),
        .value      (macrocell_config)
    );

    udb_config_word #(
        .STORED_BITS (32'h00FF_FF7F)
    ) u_datapath_config (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (word_write[WORD_DCFG]),
        .write_data (write_data),
        .value      (datapath_config)
    );

    // Gate the run registers by the run bit
    logic run_clock;

    udb_clock_gate u_run_gate (
        .clk_in      (clk),
        .enable      (cfg_run),
        .test_enable (scan_en),
        .clk_out     (run_clock)
    );

    // PAL arrays
    logic [7:0] macrocells;
    logic [3:0] status_outputs;

    for (genvar array = 0; array < 2; array++) begin : pal_arrays
        localparam int FIRST_WORD = (array == 0) ? WORD_PAL0 : WORD_PAL1;

        logic [11:0][31:0] words;

        udb_pal u_pal (
            .clk              (clk),
            .run_clock        (run_clock),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .word_write       (word_write[FIRST_WORD +: 12]),
            .write_data       (write_data),
            .chn_in           (chn_in),
            .block_macrocells (macrocells),
            .block_status     (status_outputs),
            .polarity         (macrocell_config[4 * array +: 4]),
            .macrocells       (macrocells[4 * array +: 4]),
            .words            (words)
        );

        assign read_words[FIRST_WORD +: 12] = words;
    end

    assign chn_out = {status_outputs, macrocells};

    // Dynamic configuration RAM
    logic [15:0] instruction_next;

    udb_dynamic_ram u_dynamic_ram (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .word_write       (word_write[WORD_DYN +: 8]),
        .write_data       (write_data),
        .macrocells       (macrocells),
        .address_select0  (macrocell_config[18:16]),
        .address_select1  (macrocell_config[22:20]),
        .address_select2  (macrocell_config[26:24]),
        .instruction_next (instruction_next),
        .words            (read_words[WORD_DYN +: 8])
    );

    // Datapath
    logic [1:0]       fifo_read;
    logic             fifo_push;
    logic [7:0]       result;
    logic [31:0]      registers;
    logic [5:0]       flags;
    logic [1:0][7:0]  fifo_heads;
    logic [1:0]       fifo_empty;
    logic [1:0]       fifo_full;

    udb_datapath u_datapath (
        .clk              (clk),
        .run_clock        (run_clock),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_run          (cfg_run),
        .instruction_next (instruction_next),
        .carry_chain      (datapath_config[0]),
        .shift_left_chain (datapath_config[1]),
        .shift_right_chain(datapath_config[6]),
        .zero_chain       (datapath_config[2]),
        .compare_chain    (datapath_config[3]),
        .status_selects   (datapath_config[23:8]),
        .register_write   (word_write[WORD_DREG]),
        .write_data       (write_data),
        .fifo0_head       (fifo_heads[0]),
        .fifo1_head       (fifo_heads[1]),
        .fifo_levels      ({fifo_full[1], fifo_empty[1], fifo_full[0], fifo_empty[0]}),
        .fifo_read        (fifo_read),
        .fifo_push        (fifo_push),
        .result           (result),
        .registers        (registers),
        .flags            (flags),
        .status_outputs   (status_outputs),
        .lsb_carry_in     (lsb_carry_in),
        .msb_carry_out    (msb_carry_out),
        .lsb_shift_in     (lsb_shift_in),
        .msb_shift_out    (msb_shift_out),
        .msb_shift_in     (msb_shift_in),
        .lsb_shift_out    (lsb_shift_out),
        .lsb_zero_in      (lsb_zero_in),
        .msb_zero_out     (msb_zero_out),
        .lsb_eq0_in       (lsb_eq0_in),
        .lsb_lt0_in       (lsb_lt0_in),
        .msb_eq0_out      (msb_eq0_out),
        .msb_lt0_out      (msb_lt0_out),
        .lsb_eq1_in       (lsb_eq1_in),
        .lsb_lt1_in       (lsb_lt1_in),
        .msb_eq1_out      (msb_eq1_out),
        .msb_lt1_out      (msb_lt1_out)
    );

    // FIFOs and their landing registers
    logic [1:0][2:0]  byte_counts;
    logic [1:0][1:0]  landing_words;
    logic [1:0]       underruns;
    logic [1:0]       overruns;
    logic [1:0]       send_ready;
    logic [1:0][31:0] send_words;
    logic [1:0]       take;

    for (genvar fifo = 0; fifo < 2; fifo++) begin : fifos
        udb_fifo u_fifo (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .capture        (datapath_config[4 + fifo]),
            .read_request   (fifo_read[fifo]),
            .push_request   (fifo_push),
            .push_data      (result),
            .arrival        (xfr_dn_valid & (xfr_dn_fifo == 1'(fifo))),
            .arrival_data   (xfr_dn_data),
            .up_credit      (xfr_up_credit[fifo]),
            .take           (take[fifo]),
            .clear_underrun (word_write[WORD_STATUS] & write_data[16 + 2 * fifo]),
            .clear_overrun  (word_write[WORD_STATUS] & write_data[17 + 2 * fifo]),
            .head           (fifo_heads[fifo]),
            .byte_count     (byte_counts[fifo]),
            .landing_words  (landing_words[fifo]),
            .underrun       (underruns[fifo]),
            .overrun        (overruns[fifo]),
            .down_credit    (xfr_dn_credit[fifo]),
            .pending        (xfr_up_pending[fifo]),
            .send_ready     (send_ready[fifo]),
            .send_word      (send_words[fifo])
        );

        assign fifo_empty[fifo] = byte_counts[fifo] == 3'd0;
        assign fifo_full[fifo] = byte_counts[fifo] == 3'd4;
    end

    // Capture link
    udb_up_link u_up_link (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .send_ready   (send_ready),
        .send_words   (send_words),
        .take         (take),
        .xfr_up_valid (xfr_up_valid),
        .xfr_up_fifo  (xfr_up_fifo),
        .xfr_up_data  (xfr_up_data)
    );

    // FIFO directions, for the engine's credits
    assign xfr_up_capture = datapath_config[5:4];

    // Read-back words
    assign read_words[WORD_MCFG] = macrocell_config;
    assign read_words[WORD_DCFG] = datapath_config;
    assign read_words[WORD_DREG] = registers;
    assign read_words[WORD_STATUS] = {1'b0, landing_words[1], landing_words[0], byte_counts[1], 1'b0, byte_counts[0], overruns[1], underruns[1], overruns[0], underruns[0], 2'b00, flags, macrocells};

endmodule
