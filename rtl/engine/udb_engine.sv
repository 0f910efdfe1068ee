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

    // Stream signals
    logic [STREAMS-1:0]    config_write;
    logic [STREAMS-1:0]    length_write;
    logic [STREAMS-1:0]    status_write;
    logic [STREAMS-1:0]    start_write;
    logic [STREAMS-1:0]    stop_write;
    logic [STREAMS-1:0]    status_pulse;
    logic [STREAMS-1:0]    start;
    logic [STREAMS-1:0]    stop;
    logic [1:0]            status_clear;
    logic                  control_clock;
    logic [13*STREAMS-1:0] config_value;
    logic [12*STREAMS-1:0] length_value;
    logic [5*STREAMS-1:0]  status_value;
    logic [16*STREAMS-1:0] count_value;
    logic [11*STREAMS-1:0] position_value;
    logic [STREAMS-1:0]    stream_idle;
    logic [STREAMS-1:0]    request;
    logic [STREAMS-1:0]    request_write;
    logic [11*STREAMS-1:0] request_address;
    logic [32*STREAMS-1:0] request_data;
    logic [8*STREAMS-1:0]  request_row;
    logic [STREAMS-1:0]    grant;
    logic [STREAMS-1:0]    send_ready;
    logic [32*STREAMS-1:0] send_data;
    logic [STREAMS-1:0]    send;
    logic [STREAMS-1:0]    send_in_flight;
    logic [STREAMS-1:0]    up_valid;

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
    logic [7:0]            register_offset;
    logic [31:0]           write_data;
    logic [31:0]           register_read_data;
    logic                  memory_request;
    logic                  memory_write;
    logic [10:0]           memory_address;
    logic [31:0]           memory_data;
    logic                  memory_urgent;

    logic [NUM_BLOCKS-1:0] run_delayed;
    logic [NUM_BLOCKS-1:0] link_enable;

    // Configuration port
    udb_engine_config u_config (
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
        .register_offset    (register_offset),
        .write_data         (write_data),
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
    for (genvar s = 0; s < STREAMS; s++) begin : g_decode
        logic selected;

        assign selected = register_write & (register_offset[7:3] == 5'(s));
        assign config_write[s] = selected & (register_offset[2:0] == 3'd0);
        assign length_write[s] = selected & (register_offset[2:0] == 3'd1);
        assign status_write[s] = selected & (register_offset[2:0] == 3'd2);
        assign start_write[s] = register_write & (register_offset == 8'hF0) & write_data[s];
        assign stop_write[s] = register_write & (register_offset == 8'hF1) & write_data[s];
    end

    // Register the control writes
    // Starts, stops and status clears act one cycle after the commit, which
    // keeps the register decode off the stream state paths.
    udb_clock_gate u_control_gate (
        .clk_in      (clk),
        .enable      (register_write | (|status_pulse) | (|start) | (|stop)),
        .test_enable (scan_en),
        .clk_out     (control_clock)
    );

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            status_pulse <= '0;
            start <= '0;
            stop <= '0;
            status_clear <= '0;
        end else begin
            status_pulse <= status_write;
            start <= start_write;
            stop <= stop_write;
            status_clear <= write_data[2:1];
        end
    end

    // Select the stream register to read
    always_comb begin
        register_read_data = '0;
        for (int s = 0; s < STREAMS; s++) begin
            if (register_offset[7:3] == 5'(s)) begin
                case (register_offset[2:0])
                    3'd0: register_read_data = {19'd0, config_value[13*s +: 13]};
                    3'd1: register_read_data = {20'd0, length_value[12*s +: 12]};
                    3'd2: register_read_data = {27'd0, status_value[5*s +: 5]};
                    3'd3: register_read_data = {16'd0, count_value[16*s +: 16]};
                    3'd4: register_read_data = {21'd0, position_value[11*s +: 11]};
                    default: register_read_data = '0;
                endcase
            end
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
        assign request_row[8*s +: 8] = request_address[11*s + 3 +: 8];

        udb_stream u_stream (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .config_write    (config_write[s]),
            .length_write    (length_write[s]),
            .start           (start[s]),
            .stop            (stop[s]),
            .write_data      (write_data[12:0]),
            .clear_done      (clear_done[s] | (status_pulse[s] & status_clear[0])),
            .clear_error     (clear_error[s] | (status_pulse[s] & status_clear[1])),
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
            .request         (request[s]),
            .request_write   (request_write[s]),
            .request_address (request_address[11*s +: 11]),
            .request_data    (request_data[32*s +: 32]),
            .grant           (grant[s]),
            .bank_read_data  (bank_read_data),
            .send_ready      (send_ready[s]),
            .send_data       (send_data[32*s +: 32]),
            .send            (send[s]),
            .send_in_flight  (send_in_flight[s]),
            .down_credit     (xfr_dn_credit[s]),
            .up_valid        (up_valid[s]),
            .up_data         (xfr_up_data[32*BLOCK +: 32]),
            .up_pending      (xfr_up_pending[s]),
            .up_credit       (xfr_up_credit[s])
        );
    end

    // Pattern links
    for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_link
        logic        valid;
        logic        fifo;
        logic [31:0] data;
        logic        turn;
        logic        choose_second;
        logic        sending;
        logic        link_clock;
        logic        data_clock;

        // Alternate between the two FIFOs when both are ready
        assign choose_second = send_ready[2*b+1] & (~send_ready[2*b] | turn);
        assign sending = send_ready[2*b] | send_ready[2*b+1];
        assign send[2*b] = sending & ~choose_second;
        assign send[2*b+1] = sending & choose_second;

        udb_clock_gate u_link_gate (
            .clk_in      (clk),
            .enable      (sending | valid),
            .test_enable (scan_en),
            .clk_out     (link_clock)
        );

        udb_clock_gate u_data_gate (
            .clk_in      (clk),
            .enable      (sending),
            .test_enable (scan_en),
            .clk_out     (data_clock)
        );

        always_ff @(posedge link_clock or negedge rst_n) begin
            if (!rst_n) begin
                valid <= 1'b0;
                fifo <= 1'b0;
                turn <= 1'b0;
            end else begin
                valid <= sending;
                if (sending) begin
                    fifo <= choose_second;
                    turn <= ~choose_second;
                end
            end
        end

        always_ff @(posedge data_clock) begin
            data <= choose_second ? send_data[32*(2*b+1) +: 32] : send_data[32*(2*b) +: 32];
        end

        assign xfr_dn_valid[b] = valid;
        assign xfr_dn_fifo[b] = fifo;
        assign xfr_dn_data[32*b +: 32] = data;

        assign block_quiescent[b] = stream_idle[2*b] & stream_idle[2*b+1];
    end

    // Bank arbiters and banks
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
        for (genvar s = 0; s < STREAMS; s++) begin : g_request
            assign bank_request[k][s] = request[s] & (request_address[11*s +: 3] == 3'(k));
        end

        udb_bank_arbiter #(
            .REQUESTERS (STREAMS)
        ) u_arbiter (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .hold          (mbist_active),
            .request       (bank_request[k]),
            .request_row   (request_row),
            .request_write (request_write),
            .request_data  (request_data),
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
