// Transfer engine

module udb_engine #(
    parameter int NUM_BLOCKS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // configuration bus
    input  logic                      cfg_valid,
    input  logic                      cfg_write,
    input  logic                      cfg_last,
    input  logic [11:0]               cfg_addr,
    input  logic [7:0]                cfg_wdata,
    output logic                      cfg_rvalid,
    output logic [7:0]                cfg_rdata,
    output logic                      cfg_busy,

    // block control
    input  logic [NUM_BLOCKS-1:0]     run,
    output logic [NUM_BLOCKS-1:0]     block_quiescent,

    // stream flags
    output logic [2*NUM_BLOCKS-1:0]   stream_done,
    output logic [2*NUM_BLOCKS-1:0]   stream_error,
    input  logic [2*NUM_BLOCKS-1:0]   clear_done,
    input  logic [2*NUM_BLOCKS-1:0]   clear_error,
    output logic [2*NUM_BLOCKS-1:0]   stream_clock_open,
    output logic [7:0]                bank_active,

    // links
    output logic [NUM_BLOCKS-1:0]     xfr_dn_valid,
    output logic [NUM_BLOCKS-1:0]     xfr_dn_fifo,
    output logic [32*NUM_BLOCKS-1:0]  xfr_dn_data,
    input  logic [2*NUM_BLOCKS-1:0]   xfr_dn_credit,
    input  logic [NUM_BLOCKS-1:0]     xfr_up_valid,
    input  logic [NUM_BLOCKS-1:0]     xfr_up_fifo,
    input  logic [32*NUM_BLOCKS-1:0]  xfr_up_data,
    input  logic [2*NUM_BLOCKS-1:0]   xfr_up_pending,
    output logic [2*NUM_BLOCKS-1:0]   xfr_up_credit,
    input  logic [2*NUM_BLOCKS-1:0]   xfr_up_capture,

    // memory BIST
    input  logic                      mbist_active,
    input  logic                      mbist_men,
    input  logic                      mbist_wen,
    input  logic                      mbist_ren,
    input  logic [7:0]                mbist_addr,
    input  logic [31:0]               mbist_data,
    output logic [8*32-1:0]           bank_read_data
);

    localparam int STREAMS = 2 * NUM_BLOCKS;
    localparam int BANKS = 8;
    localparam int REGISTER_BITS = (STREAMS > 13) ? STREAMS : 13;
    localparam int STREAM_BITS = (STREAMS > 8) ? 4 : (STREAMS > 4) ? 3 : (STREAMS > 2) ? 2 : 1;

    // Each block beyond five adds a word to every stream's buffer, so that
    // streams that meet on one bank wait out the longer round.
    localparam int DEPTH = NUM_BLOCKS - 1;

    // At seven blocks the streams that hold three words of their buffers
    // are also served ahead of the rest (the due class).
    localparam bit DUE_CLASS = NUM_BLOCKS >= 7;

    // Stream signals
    logic [STREAMS-1:0]    config_write;
    logic [STREAMS-1:0]    length_write;
    logic [STREAMS-1:0]    start;
    logic [STREAMS-1:0]    stop;
    logic [STREAMS-1:0]    status_clear;
    logic [13*STREAMS-1:0] config_value;
    logic [12*STREAMS-1:0] length_value;
    logic [5*STREAMS-1:0]  status_value;
    logic [16*STREAMS-1:0] count_value;
    logic [11*STREAMS-1:0] position_value;
    logic [57*STREAMS-1:0] stream_fields;
    logic [56:0]           selected_fields;
    logic                  stream_listed;
    logic [STREAMS-1:0]    stream_idle;
    logic [STREAMS-1:0]    request;
    logic [STREAMS-1:0]    request_write;
    logic [2*STREAMS-1:0]  rank;
    logic [STREAMS-1:0]    urgent;
    logic [STREAMS-1:0]    due;
    logic [11*STREAMS-1:0] request_address;
    logic [32*STREAMS-1:0] head_data;
    logic [STREAMS-1:0]    grant;
    logic [STREAMS-1:0]    granted;
    logic [STREAMS-1:0]    send_ready;
    logic [STREAMS-1:0]    send;
    logic [STREAMS-1:0]    send_in_flight;
    logic [STREAMS-1:0]    up_valid;
    logic [32*NUM_BLOCKS-1:0] return_data;

    // Block access signals
    logic [STREAMS-1:0]       offer;
    logic [NUM_BLOCKS-1:0]    access_write;
    logic [8*NUM_BLOCKS-1:0]  access_row;
    logic [32*NUM_BLOCKS-1:0] access_data;

    // Bank signals
    logic [STREAMS-1:0]    bank_request [BANKS];
    logic [STREAMS-1:0]    bank_grant [BANKS];
    logic [BANKS-1:0]      port_grant;
    logic [BANKS-1:0]      bank_access;
    logic [BANKS-1:0]      bank_write;
    logic [8*BANKS-1:0]    bank_row;
    logic [32*BANKS-1:0]   bank_write_data;

    // Configuration port signals
    logic                  register_write;
    logic                  start_write;
    logic                  stop_write;
    logic                  status_write;
    logic [7:0]            register_offset;
    logic [REGISTER_BITS-1:0] register_data;
    logic [15:0]           register_read_data;
    logic                  memory_request;
    logic                  memory_write;
    logic [10:0]           memory_address;
    logic [31:0]           memory_data;
    logic                  memory_urgent;

    logic [NUM_BLOCKS-1:0] run_delayed;
    logic [NUM_BLOCKS-1:0] link_enable;

    // Configuration port
    udb_engine_config #(
        .REGISTER_BITS (REGISTER_BITS)
    ) u_config (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_last           (cfg_last),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_rvalid         (cfg_rvalid),
        .cfg_rdata          (cfg_rdata),
        .cfg_busy           (cfg_busy),
        .register_write     (register_write),
        .start_write        (start_write),
        .stop_write         (stop_write),
        .status_write       (status_write),
        .register_offset    (register_offset),
        .register_data      (register_data),
        .register_read_data (register_read_data),
        .memory_request     (memory_request),
        .memory_write       (memory_write),
        .memory_address     (memory_address),
        .memory_data        (memory_data),
        .memory_urgent      (memory_urgent),
        .memory_grant       (|port_grant),
        .bank_read_data     (bank_read_data)
    );

    // Decode stream register writes
    // Starts, stops and status clears act one cycle after the commit, from
    // the access registers, which hold until the access ends.
    for (genvar s = 0; s < STREAMS; s++) begin : g_decode
        logic selected;

        assign selected = register_offset[7:3] == 5'(s);
        assign config_write[s] = register_write & selected & (register_offset[2:0] == 3'd0);
        assign length_write[s] = register_write & selected & (register_offset[2:0] == 3'd1);
        assign status_clear[s] = status_write & selected;
        assign start[s] = start_write & register_data[s];
        assign stop[s] = stop_write & register_data[s];
    end

    // Select the stream register to read
    // The stream is chosen first, field by field, then the field.
    udb_select #(
        .WIDTH  (57),
        .INPUTS (STREAMS)
    ) u_stream_select (
        .data   (stream_fields),
        .select (register_offset[3+STREAM_BITS-1:3]),
        .out    (selected_fields)
    );

    assign stream_listed = (register_offset[7:3] < 5'(STREAMS));

    always_comb begin
        case (register_offset[2:0])
            3'd0: register_read_data = {3'd0, selected_fields[56:44]};
            3'd1: register_read_data = {4'd0, selected_fields[43:32]};
            3'd2: register_read_data = {11'd0, selected_fields[31:27]};
            3'd3: register_read_data = selected_fields[26:11];
            3'd4: register_read_data = {5'd0, selected_fields[10:0]};
            default: register_read_data = '0;
        endcase
        if (!stream_listed) begin
            register_read_data = '0;
        end
    end

    // Delay the run bit
    // Link words and credits start two cycles after run rises, when the
    // block's root gate has opened.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_delayed <= '0;
        end else begin
            run_delayed <= run;
        end
    end

    assign link_enable = run & run_delayed;

    // Streams
    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        localparam int BLOCK = s / 2;
        localparam int FIFO = s % 2;

        assign up_valid[s] = xfr_up_valid[BLOCK] & (xfr_up_fifo[BLOCK] == 1'(FIFO));
        assign send_in_flight[s] = xfr_dn_valid[BLOCK] & (xfr_dn_fifo[BLOCK] == 1'(FIFO));
        assign stream_fields[57*s +: 57] = {config_value[13*s +: 13], length_value[12*s +: 12], status_value[5*s +: 5], count_value[16*s +: 16], position_value[11*s +: 11]};

        udb_stream #(
            .DEPTH     (DEPTH),
            .DUE_CLASS (DUE_CLASS)
        ) u_stream (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .config_write    (config_write[s]),
            .length_write    (length_write[s]),
            .start           (start[s]),
            .stop            (stop[s]),
            .write_data      (register_data[12:0]),
            .clear_done      (clear_done[s] | (status_clear[s] & register_data[1])),
            .clear_error     (clear_error[s] | (status_clear[s] & register_data[2])),
            .config_value    (config_value[13*s +: 13]),
            .length_value    (length_value[12*s +: 12]),
            .status_value    (status_value[5*s +: 5]),
            .count_value     (count_value[16*s +: 16]),
            .position_value  (position_value[11*s +: 11]),
            .done            (stream_done[s]),
            .error           (stream_error[s]),
            .clock_open      (stream_clock_open[s]),
            .idle            (stream_idle[s]),
            .run             (run[BLOCK]),
            .link_enable     (link_enable[BLOCK]),
            .fifo_capture    (xfr_up_capture[s]),
            .request         (request[s]),
            .request_write   (request_write[s]),
            .rank            (rank[2*s +: 2]),
            .urgent          (urgent[s]),
            .due             (due[s]),
            .request_address (request_address[11*s +: 11]),
            .grant           (grant[s]),
            .granted         (granted[s]),
            .return_data     (return_data[32*BLOCK +: 32]),
            .head_data       (head_data[32*s +: 32]),
            .send_ready      (send_ready[s]),
            .send            (send[s]),
            .send_in_flight  (send_in_flight[s]),
            .down_credit     (xfr_dn_credit[s]),
            .up_valid        (up_valid[s]),
            .up_data         (xfr_up_data[32*BLOCK +: 32]),
            .up_pending      (xfr_up_pending[s]),
            .up_credit       (xfr_up_credit[s])
        );
    end

    // Block ports
    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_block
        udb_block_link #(
            .DUE_CLASS (DUE_CLASS)
        ) u_link (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .request         (request[2*b +: 2]),
            .request_write   (request_write[2*b +: 2]),
            .request_address (request_address[22*b +: 22]),
            .head_data       (head_data[64*b +: 64]),
            .rank            (rank[4*b +: 4]),
            .due             (due[2*b +: 2]),
            .offer           (offer[2*b +: 2]),
            .granted         (granted[2*b +: 2]),
            .send_ready      (send_ready[2*b +: 2]),
            .send            (send[2*b +: 2]),
            .return_data     (return_data[32*b +: 32]),
            .access_write    (access_write[b]),
            .access_row      (access_row[8*b +: 8]),
            .access_data     (access_data[32*b +: 32]),
            .bank_read_data  (bank_read_data),
            .link_valid      (xfr_dn_valid[b]),
            .link_fifo       (xfr_dn_fifo[b]),
            .link_data       (xfr_dn_data[32*b +: 32])
        );

        assign block_quiescent[b] = stream_idle[2*b] & stream_idle[2*b+1];
    end

    // Bank arbiters and banks
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
        for (genvar s = 0; s < STREAMS; s++) begin : g_request
            assign bank_request[k][s] = offer[s] & (request_address[11*s +: 3] == 3'(k));
        end

        udb_bank_arbiter #(
            .REQUESTERS (NUM_BLOCKS),
            .DUE_CLASS  (DUE_CLASS)
        ) u_arbiter (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .hold          (mbist_active),
            .request       (bank_request[k]),
            .urgent        (urgent),
            .due           (due),
            .request_row   (access_row),
            .request_write (access_write),
            .request_data  (access_data),
            .port_request  (memory_request & (memory_address[2:0] == 3'(k))),
            .port_urgent   (memory_urgent),
            .port_row      (memory_address[10:3]),
            .port_write    (memory_write),
            .port_data     (memory_data),
            .grant         (bank_grant[k]),
            .port_grant    (port_grant[k]),
            .access        (bank_access[k]),
            .write         (bank_write[k]),
            .row           (bank_row[8*k +: 8]),
            .write_data    (bank_write_data[32*k +: 32])
        );

        udb_bank u_bank (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .access       (bank_access[k]),
            .write        (bank_write[k]),
            .row          (bank_row[8*k +: 8]),
            .write_data   (bank_write_data[32*k +: 32]),
            .read_data    (bank_read_data[32*k +: 32]),
            .enabled      (bank_active[k]),
            .mbist_active (mbist_active),
            .mbist_men    (mbist_men),
            .mbist_wen    (mbist_wen),
            .mbist_ren    (mbist_ren),
            .mbist_addr   (mbist_addr),
            .mbist_data   (mbist_data)
        );
    end

    // Combine the grants of each stream
    always_comb begin
        grant = '0;
        for (int k = 0; k < BANKS; k++) begin
            grant = grant | bank_grant[k];
        end
    end

endmodule
