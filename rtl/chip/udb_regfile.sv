// Register file and configuration bus

module udb_regfile #(
    parameter int NUM_BLOCKS = 6
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    request_toggle,
    input  logic                    request_write,
    input  logic [15:0]             request_address,
    input  logic [31:0]             request_data,
    output logic                    acknowledge_toggle,
    output logic [31:0]             read_word,
    output logic [NUM_BLOCKS-1:0]   config_access,
    output logic [NUM_BLOCKS-1:0]   block_valid,
    output logic                    engine_valid,
    output logic                    control_valid,
    output logic                    channel_valid,
    output logic                    gpio_valid,
    output logic                    cfg_write,
    output logic                    cfg_last,
    output logic [11:0]             cfg_addr,
    output logic [7:0]              cfg_wdata,
    input  logic [NUM_BLOCKS-1:0]   block_rvalid,
    input  logic [8*NUM_BLOCKS-1:0] block_rdata,
    input  logic                    engine_rvalid,
    input  logic [7:0]              engine_rdata,
    input  logic                    engine_busy,
    input  logic                    control_rvalid,
    input  logic [7:0]              control_rdata,
    input  logic                    channel_rvalid,
    input  logic [7:0]              channel_rdata,
    input  logic                    gpio_rvalid,
    input  logic [7:0]              gpio_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        OPEN,
        BEAT,
        WAIT,
        FINISH
    } state_t;

    localparam int STREAMS = 2 * NUM_BLOCKS;

    logic        request_sync;
    logic        taken_toggle;
    logic        pending;
    logic        regfile_clock;
    state_t      state;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_data;
    logic [1:0]  count;
    logic [NUM_BLOCKS-1:0] target_blocks;
    logic        target_engine;
    logic        target_control;
    logic        target_channel;
    logic        target_gpio;
    logic        is_memory;
    logic        is_block;
    logic        is_broadcast;
    logic        is_control;
    logic        is_channel;
    logic        is_gpio;
    logic        is_stream;
    logic [NUM_BLOCKS-1:0] decoded_blocks;
    logic [11:0] unit_address;
    logic        any_target;
    logic        rvalid_any;
    logic [7:0]  rdata_any;
    logic        returned_valid;
    logic [7:0]  returned_data;
    logic [7:0]  write_byte;

    // Request crossing from the SPI clock
    udb_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    assign pending = request_sync != taken_toggle;

    udb_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (pending || state != IDLE),
        .test_enable (scan_en),
        .clk_out     (regfile_clock)
    );

    // Take the request into own registers
    always_ff @(posedge regfile_clock) begin
        if (state == IDLE && pending) begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
        end
    end

    // Address decode
    assign is_memory = access_address[15:11] == 5'h00;
    assign is_block = access_address[15:10] == 6'h04 && access_address[9:6] < 4'(NUM_BLOCKS);
    assign is_broadcast = access_address[15:6] == 10'h078 && access_write;
    assign is_control = access_address[15:4] == 12'h200;
    assign is_channel = access_address[15:3] == 13'h0420 && access_address[2:0] < 3'd6;
    assign is_gpio = access_address[15:5] == 11'h110 && access_address[4:0] < 5'h13;
    assign is_stream = access_address[15:8] == 8'h23
        && ((access_address[7:3] < 5'(STREAMS) && access_address[2:0] < 3'd5) || access_address[7:1] == 7'h78);

    always_comb begin
        for (int b = 0; b < NUM_BLOCKS; b++) begin
            decoded_blocks[b] = is_broadcast || (is_block && access_address[9:6] == 4'(b));
        end
    end

    always_comb begin
        if (is_memory) begin
            unit_address = {1'b0, access_address[10:0]};
        end else if (is_stream) begin
            unit_address = {4'h8, access_address[7:0]};
        end else begin
            unit_address = {6'h00, access_address[5:0]};
        end
    end

    assign any_target = is_memory | is_block | is_broadcast | is_control | is_channel | is_gpio | is_stream;

    // Write bytes go most significant first
    always_comb begin
        case (count)
            2'd0: write_byte = access_data[31:24];
            2'd1: write_byte = access_data[23:16];
            2'd2: write_byte = access_data[15:8];
            default: write_byte = access_data[7:0];
        endcase
    end

    // Read return
    always_comb begin
        rvalid_any = |block_rvalid | engine_rvalid | control_rvalid | channel_rvalid | gpio_rvalid;
        rdata_any = engine_rdata | control_rdata | channel_rdata | gpio_rdata;
        for (int b = 0; b < NUM_BLOCKS; b++) begin
            rdata_any = rdata_any | block_rdata[8 * b +: 8];
        end
    end

    // Access sequence
    always_ff @(posedge regfile_clock or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            taken_toggle <= 1'b0;
            acknowledge_toggle <= 1'b0;
            count <= 2'd0;
            target_blocks <= '0;
            target_engine <= 1'b0;
            target_control <= 1'b0;
            target_channel <= 1'b0;
            target_gpio <= 1'b0;
            config_access <= '0;
            block_valid <= '0;
            engine_valid <= 1'b0;
            control_valid <= 1'b0;
            channel_valid <= 1'b0;
            gpio_valid <= 1'b0;
            cfg_write <= 1'b0;
            cfg_last <= 1'b0;
            cfg_addr <= 12'h000;
            cfg_wdata <= 8'h00;
            returned_valid <= 1'b0;
            returned_data <= 8'h00;
            read_word <= 32'h0;
        end else begin
            returned_valid <= rvalid_any;
            returned_data <= rdata_any;
            block_valid <= '0;
            engine_valid <= 1'b0;
            control_valid <= 1'b0;
            channel_valid <= 1'b0;
            gpio_valid <= 1'b0;
            cfg_last <= 1'b0;
            case (state)
                IDLE: begin
                    if (pending) begin
                        taken_toggle <= request_sync;
                        state <= DECODE;
                    end
                end

                // Open the root gates of the addressed blocks three cycles ahead of the first beat
                DECODE: begin
                    target_blocks <= decoded_blocks;
                    target_engine <= is_memory | is_stream;
                    target_control <= is_control;
                    target_channel <= is_channel;
                    target_gpio <= is_gpio;
                    config_access <= decoded_blocks;
                    cfg_addr <= unit_address;
                    cfg_write <= access_write;
                    count <= 2'd0;
                    if (decoded_blocks != '0) begin
                        state <= OPEN;
                    end else if (any_target) begin
                        state <= BEAT;
                    end else begin
                        read_word <= 32'h0;
                        state <= FINISH;
                    end
                end

                OPEN: begin
                    count <= count + 2'd1;
                    if (count == 2'd1) begin
                        count <= 2'd0;
                        state <= BEAT;
                    end
                end

                // Write bytes 3 to 0, or one read beat
                BEAT: begin
                    block_valid <= target_blocks;
                    engine_valid <= target_engine;
                    control_valid <= target_control;
                    channel_valid <= target_channel;
                    gpio_valid <= target_gpio;
                    cfg_wdata <= write_byte;
                    cfg_last <= access_write && count == 2'd3;
                    count <= count + 2'd1;
                    if (!access_write || count == 2'd3) begin
                        count <= 2'd0;
                        state <= WAIT;
                    end
                end

                // Collect four read bytes, or let a write settle. The engine
                // holds busy from its first beat until a memory write is done.
                WAIT: begin
                    if (!access_write) begin
                        if (returned_valid) begin
                            read_word <= {read_word[23:0], returned_data};
                            count <= count + 2'd1;
                            if (count == 2'd3) begin
                                state <= FINISH;
                            end
                        end
                    end else if (count != 2'd3) begin
                        count <= count + 2'd1;
                    end else if (!(target_engine && engine_busy)) begin
                        state <= FINISH;
                    end
                end

                default: begin
                    config_access <= '0;
                    acknowledge_toggle <= taken_toggle;
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
