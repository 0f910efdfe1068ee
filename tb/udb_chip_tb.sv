// Chip testbench

`timescale 1ns/1ps

module udb_chip_tb;

    // register map
    localparam bit [15:0] ADDRESS_BLOCK = 16'h1000;
    localparam bit [15:0] ADDRESS_ALL_BLOCKS = 16'h1E00;
    localparam bit [15:0] ADDRESS_CHIP_ID = 16'h2000;
    localparam bit [15:0] ADDRESS_RUN = 16'h2001;
    localparam bit [15:0] ADDRESS_IRQ_ENABLE = 16'h2002;
    localparam bit [15:0] ADDRESS_IRQ_STATUS = 16'h2003;
    localparam bit [15:0] ADDRESS_MBIST_CONTROL = 16'h2004;
    localparam bit [15:0] ADDRESS_MBIST_STATUS = 16'h2005;
    localparam bit [15:0] ADDRESS_NUM_BLOCKS = 16'h2006;
    localparam bit [15:0] ADDRESS_BANK_ACTIVITY = 16'h2007;
    localparam bit [15:0] ADDRESS_CLOCK_STATUS = 16'h2008;
    localparam bit [15:0] ADDRESS_LINE = 16'h2100;
    localparam bit [15:0] ADDRESS_GPIO = 16'h2200;
    localparam bit [15:0] ADDRESS_GPIO_INPUTS = 16'h2210;
    localparam bit [15:0] ADDRESS_GPIO_OUTPUTS = 16'h2211;
    localparam bit [15:0] ADDRESS_GPIO_INPUT_ENABLE = 16'h2212;
    localparam bit [15:0] ADDRESS_STREAM = 16'h2300;
    localparam bit [15:0] ADDRESS_STREAM_START = 16'h23F0;
    localparam bit [15:0] ADDRESS_STREAM_STOP = 16'h23F1;
    localparam bit [15:0] ADDRESS_SCRATCH = 16'h2105;

    localparam bit [31:0] CHIP_ID = 32'h10DB_6001;

    // block words
    localparam int WORD_DYN = 0;
    localparam int WORD_PAL0_INPUT = 8;
    localparam int WORD_PAL0_TERM = 11;
    localparam int WORD_PAL0_OR = 19;
    localparam int WORD_PAL1_INPUT = 20;
    localparam int WORD_PAL1_TERM = 23;
    localparam int WORD_PAL1_OR = 31;
    localparam int WORD_MCFG = 32;
    localparam int WORD_DCFG = 33;
    localparam int WORD_DREG = 34;
    localparam int WORD_STATUS = 35;

    // stream words
    localparam int STREAM_CONFIG = 0;
    localparam int STREAM_LENGTH = 1;
    localparam int STREAM_STATUS = 2;
    localparam int STREAM_COUNT = 3;
    localparam int STREAM_POSITION = 4;

    // instructions used by the streaming runs
    localparam bit [15:0] INSTRUCTION_HOLD = 16'h0000;
    localparam bit [15:0] INSTRUCTION_ADD_PUSH = 16'h8814;
    localparam bit [15:0] INSTRUCTION_COPY_F0 = 16'h8010;

    // PAL select values
    localparam int SELECT_MACROCELL = 48;
    localparam int SELECT_STATUS = 56;
    localparam int SELECT_ZERO = 60;

    localparam real SPI_LEAD_NS = 25.0;
    localparam real TCK_HALF_NS = 50.0;

    // TAP states
    localparam int TAP_RESET = 0;
    localparam int TAP_IDLE = 1;
    localparam int TAP_SELECT_DR = 2;
    localparam int TAP_CAPTURE_DR = 3;
    localparam int TAP_SHIFT_DR = 4;
    localparam int TAP_EXIT1_DR = 5;
    localparam int TAP_PAUSE_DR = 6;
    localparam int TAP_EXIT2_DR = 7;
    localparam int TAP_UPDATE_DR = 8;
    localparam int TAP_SELECT_IR = 9;
    localparam int TAP_CAPTURE_IR = 10;
    localparam int TAP_SHIFT_IR = 11;
    localparam int TAP_EXIT1_IR = 12;
    localparam int TAP_PAUSE_IR = 13;
    localparam int TAP_EXIT2_IR = 14;
    localparam int TAP_UPDATE_IR = 15;

    localparam bit [3:0] INSTRUCTION_EXTEST = 4'b0000;
    localparam bit [3:0] INSTRUCTION_SAMPLE = 4'b0001;
    localparam bit [3:0] INSTRUCTION_IDCODE = 4'b0010;
    localparam bit [3:0] INSTRUCTION_MBIST_START = 4'b1000;
    localparam bit [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
    localparam bit [3:0] INSTRUCTION_BYPASS = 4'b1111;

    localparam int BOUNDARY_LENGTH = 106;

    // pad drivers
    logic clk = 1'b0;
    logic rst_n_drive = 1'b1;
    logic spi_sck_drive = 1'b0;
    logic spi_cs_n_drive = 1'b1;
    logic spi_mosi_drive = 1'b0;
    logic jtag_tck_drive = 1'b0;
    logic jtag_tms_drive = 1'b1;
    logic jtag_tdi_drive = 1'b0;
    logic jtag_trst_n_drive = 1'b1;
    logic test_mode_drive = 1'b0;
    logic scan_en_drive = 1'b0;
    logic [31:0] gpio_drive = 32'h0;
    logic [31:0] gpio_drive_enable = 32'h0;
    logic peer_cs_n = 1'b1;

    wire clk_pad = clk;
    wire rst_n_pad = rst_n_drive;
    wire spi_sck_pad = spi_sck_drive;
    wire spi_cs_n_pad = spi_cs_n_drive;
    wire spi_mosi_pad = spi_mosi_drive;
    wire jtag_tck_pad = jtag_tck_drive;
    wire jtag_tms_pad = jtag_tms_drive;
    wire jtag_tdi_pad = jtag_tdi_drive;
    wire jtag_trst_n_pad = jtag_trst_n_drive;
    wire test_mode_pad = test_mode_drive;
    wire scan_en_pad = scan_en_drive;
    wire spi_miso;
    wire jtag_tdo;
    wire irq;
    wire [31:0] gpio;
    logic [31:0] peer_received;

    // GPIO drivers with weak pull-downs
    for (genvar g = 0; g < 32; g++) begin : g_gpio_driver
        assign gpio[g] = gpio_drive_enable[g] ? gpio_drive[g] : 1'bz;
        pulldown (gpio[g]);
    end

    // A pulled net with no driver reads z in some simulators and 0 in others
    wire pull_probe;
    pulldown (pull_probe);

    // Compare nets with z in continuous assignments, where every simulator keeps the z
    wire pull_reads_z = (pull_probe === 1'bz);
    wire miso_floating = (spi_miso === 1'bz);
    wire tdo_floating = (jtag_tdo === 1'bz);
    wire [31:0] gpio_reads_z;
    for (genvar g = 0; g < 32; g++) begin : g_gpio_probe
        assign gpio_reads_z[g] = (gpio[g] === 1'bz);
    end

    // Chip under test
    // A netlist has no parameters, so the block count is overridden only in
    // a build that defines CHIP_NUM_BLOCKS (5 to 7).
    udb_chip
`ifdef CHIP_NUM_BLOCKS
        #(.NUM_BLOCKS(`CHIP_NUM_BLOCKS))
`endif
        dut (
        .clk         (clk_pad),
        .rst_n       (rst_n_pad),
        .spi_sck     (spi_sck_pad),
        .spi_cs_n    (spi_cs_n_pad),
        .spi_mosi    (spi_mosi_pad),
        .spi_miso    (spi_miso),
        .jtag_tck    (jtag_tck_pad),
        .jtag_tms    (jtag_tms_pad),
        .jtag_tdi    (jtag_tdi_pad),
        .jtag_tdo    (jtag_tdo),
        .jtag_trst_n (jtag_trst_n_pad),
        .irq         (irq),
        .test_mode   (test_mode_pad),
        .scan_en     (scan_en_pad),
        .gpio        (gpio)
    );

    udb_spi_peer u_peer (
        .sck      (spi_sck_pad),
        .cs_n     (peer_cs_n),
        .mosi     (spi_mosi_pad),
        .miso     (spi_miso),
        .received (peer_received)
    );

    // run state
    real period_ns = 7.5;
    real spi_half_ns = 20.0;
    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    int num_blocks = 0;
    longint cycle = 0;
    bit checks_armed = 0;
    bit extest_active = 0;
    int spi_gap_ns = 60;
    bit clock_running = 1;
    longint spi_edge_cycle = 0;
    bit spi_sample_floating = 0;
    longint spi_address_cycle = 0;
    int tap_state = TAP_RESET;
    bit spi_frame_request = 0;
    bit [7:0] spi_frame_command;
    bit [15:0] spi_frame_address;
    bit [31:0] spi_frame_words [$];
    int spi_frame_read_count;
    bit [31:0] spi_frame_result [$];
    bit [31:0] random_state = 32'h1DB6_2417;

    udb_fabric_model fabric;
    udb_engine_model engine;

    // streaming setup per block
    int pattern_base [16];
    int pattern_length [16];
    int capture_base [16];
    int capture_length [16];
    bit [15:0] block_instruction [16];

    // GPIO traces for the random run
    bit recording = 0;
    bit drive_random_inputs = 0;
    bit [31:0] input_trace [$];
    bit [31:0] output_trace [$];
    longint trace_first_cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.5;
        // keep spi_sck at or below the clk frequency divided by 5.33
        if (period_ns * 5.34 / 2.0 > spi_half_ns)
            spi_half_ns = period_ns * 5.34 / 2.0;
        forever begin
            #(period_ns / 2.0);
            clk = clock_running ? ~clk : 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Record GPIO pins and drive random inputs mid-cycle
    always @(negedge clk) begin
        if (recording) begin
            output_trace.push_back(gpio);
        end
        if (drive_random_inputs)
            gpio_drive[7:0] = random_word();
        if (recording)
            input_trace.push_back(gpio_drive & gpio_drive_enable);
    end

    // MISO and TDO must float while not selected or shifting
    always @(negedge clk) begin
        if (checks_armed && spi_cs_n_drive && peer_cs_n && !extest_active && !miso_floating)
            check(0, "spi_miso driven while spi_cs_n is high");
        if (checks_armed && (tap_state == TAP_RESET || tap_state == TAP_IDLE) && !tdo_floating)
            check(0, "jtag_tdo driven in Test-Logic-Reset or Run-Test/Idle");
    end

    function automatic void check(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
        end
    endfunction

    function automatic void check_equal(string what, bit [31:0] got, bit [31:0] expected);
        if (got !== expected) begin
            errors++;
            $display("ERROR %0.1f ns (cycle %0d): %s read 0x%08h, expected 0x%08h", $realtime, cycle, what, got, expected);
        end
    endfunction

    // Return 1 when nothing but the pull-down holds the pin
    function automatic bit floating(int g);
        if (pull_reads_z)
            return gpio_reads_z[g];
        return gpio[g] === 1'b0;
    endfunction

    function automatic bit [31:0] random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit [15:0] block_address(int b, int word);
        return ADDRESS_BLOCK + 16'(64 * b + word);
    endfunction

    function automatic bit [15:0] stream_address(int s, int word);
        return ADDRESS_STREAM + 16'(8 * s + word);
    endfunction

    function automatic bit [31:0] all_ones(int count);
        return (count >= 32) ? 32'hFFFF_FFFF : ((32'h1 << count) - 1);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // SPI host

    task automatic spi_bit(input bit value, output logic sample);
        spi_mosi_drive = value;
        #(spi_half_ns);
        sample = spi_miso;
        spi_sample_floating = miso_floating;
        spi_sck_drive = 1'b1;
        spi_edge_cycle = cycle;
        #(spi_half_ns);
        spi_sck_drive = 1'b0;
    endtask

    task automatic spi_header(input bit [7:0] command, input bit [15:0] address);
        logic sample;
        spi_cs_n_drive = 1'b0;
        if (SPI_LEAD_NS > spi_half_ns)
            #(SPI_LEAD_NS - spi_half_ns);
        for (int i = 7; i >= 0; i--) begin
            spi_bit(command[i], sample);
            check(!spi_sample_floating && sample === 1'b0, "spi_miso not 0 during the command");
        end
        for (int i = 15; i >= 0; i--) begin
            spi_bit(address[i], sample);
            check(!spi_sample_floating && sample === 1'b0, "spi_miso not 0 during the address");
        end
        spi_address_cycle = cycle;
    endtask

    // Raise spi_cs_n with the last falling edge, 20 ns after the last rising edge
    task automatic spi_close();
        spi_cs_n_drive = 1'b1;
        spi_mosi_drive = 1'b0;
        #(spi_gap_ns);
    endtask

    task automatic spi_send_word(input bit [31:0] value);
        logic sample;
        for (int i = 31; i >= 0; i--)
            spi_bit(value[i], sample);
    endtask

    // One process runs every frame, so each call site stays small
    task automatic spi_transfer(input bit [7:0] command, input bit [15:0] address,
                                input bit [31:0] words [$], input int read_count);
        spi_frame_command = command;
        spi_frame_address = address;
        spi_frame_words = words;
        spi_frame_read_count = read_count;
        spi_frame_request = 1'b1;
        wait (!spi_frame_request);
    endtask

    initial begin
        forever begin
            logic sample;
            bit [31:0] value;
            wait (spi_frame_request);
            spi_header(spi_frame_command, spi_frame_address);
            foreach (spi_frame_words[k])
                spi_send_word(spi_frame_words[k]);
            spi_frame_result.delete();
            if (spi_frame_read_count > 0) begin
                for (int i = 7; i >= 0; i--) begin
                    spi_bit(1'b0, sample);
                    check(!spi_sample_floating && sample === 1'b0, "spi_miso not 0 during the dummy byte");
                end
                for (int k = 0; k < spi_frame_read_count; k++) begin
                    for (int i = 31; i >= 0; i--) begin
                        spi_bit(1'b0, sample);
                        check(!spi_sample_floating, "spi_miso not driven during read data");
                        value[i] = (sample === 1'b1);
                    end
                    spi_frame_result.push_back(value);
                end
            end
            spi_close();
            spi_frame_request = 1'b0;
        end
    end

    task automatic spi_write(input bit [15:0] address, input bit [31:0] words [$]);
        spi_transfer(8'h02, address, words, 0);
    endtask

    task automatic spi_write_word(input bit [15:0] address, input bit [31:0] value);
        bit [31:0] words [$];
        words.push_back(value);
        spi_transfer(8'h02, address, words, 0);
    endtask

    task automatic spi_read(input bit [15:0] address, input int count, output bit [31:0] words [$]);
        bit [31:0] none [$];
        spi_transfer(8'h03, address, none, count);
        words = spi_frame_result;
    endtask

    task automatic spi_read_word(input bit [15:0] address, output bit [31:0] value);
        bit [31:0] words [$];
        spi_read(address, 1, words);
        value = words[0];
    endtask

    task automatic expect_word(input string what, input bit [15:0] address, input bit [31:0] expected);
        bit [31:0] value;
        spi_read_word(address, value);
        check_equal($sformatf("%s (0x%04h)", what, address), value, expected);
    endtask

    // JTAG host

    function automatic int tap_next(int state, bit tms);
        case (state)
            TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
            TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
            TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
            TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
            TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
            TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
            TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
            TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
            TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
            TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
            TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
            TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
            TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
            default: return tms ? TAP_SELECT_DR : TAP_IDLE;
        endcase
    endfunction

    // Sample TDO before the rising edge, where it must float outside the shift states
    task automatic jtag_cycle(input bit tms, input bit tdi, output logic tdo);
        jtag_tms_drive = tms;
        jtag_tdi_drive = tdi;
        #(TCK_HALF_NS);
        tdo = jtag_tdo;
        if (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)
            check(!tdo_floating, "jtag_tdo not driven in a shift state");
        else
            check(tdo_floating, $sformatf("jtag_tdo driven outside Shift-IR and Shift-DR (state %0d)", tap_state));
        jtag_tck_drive = 1'b1;
        tap_state = tap_next(tap_state, tms);
        #(TCK_HALF_NS);
        jtag_tck_drive = 1'b0;
    endtask

    task automatic jtag_reset_pulse(input real length_ns);
        jtag_trst_n_drive = 1'b0;
        #(length_ns);
        jtag_trst_n_drive = 1'b1;
        tap_state = TAP_RESET;
    endtask

    task automatic jtag_idle_from_reset();
        logic tdo;
        jtag_cycle(1'b0, 1'b0, tdo);
    endtask

    task automatic jtag_logic_reset();
        logic tdo;
        repeat (5)
            jtag_cycle(1'b1, 1'b0, tdo);
        check(tap_state == TAP_RESET, "bench TAP tracker out of step");
    endtask

    task automatic jtag_shift_ir(input bit [3:0] instruction, output bit [3:0] captured);
        logic tdo;
        jtag_cycle(1'b1, 1'b0, tdo);
        jtag_cycle(1'b1, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) begin
            jtag_cycle(i == 3, instruction[i], tdo);
            captured[i] = (tdo === 1'b1);
        end
        jtag_cycle(1'b1, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
    endtask

    task automatic jtag_shift_dr(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
        logic tdo;
        data_out = 0;
        jtag_cycle(1'b1, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
        for (int i = 0; i < length; i++) begin
            jtag_cycle(i == length - 1, data_in[i], tdo);
            data_out[i] = (tdo === 1'b1);
        end
        jtag_cycle(1'b1, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
    endtask

    task automatic jtag_load(input bit [3:0] instruction);
        bit [3:0] captured;
        jtag_shift_ir(instruction, captured);
        check_equal("instruction register capture", captured, 4'b0001);
    endtask

    task automatic jtag_check_idcode(input string when);
        bit [127:0] data_out;
        jtag_shift_dr(32, 128'h0, data_out);
        check_equal($sformatf("IDCODE %s", when), data_out[31:0], CHIP_ID);
    endtask

    // Return the shift position of a boundary cell counted from the TDI end
    function automatic int boundary_bit(int position);
        return BOUNDARY_LENGTH - 1 - position;
    endfunction

    // Resets

    task automatic pulse_reset(input real length_ns);
        rst_n_drive = 1'b0;
        #(length_ns);
        rst_n_drive = 1'b1;
    endtask

    task automatic chip_reset(input real length_ns);
        gpio_drive_enable = 32'h0;
        pulse_reset(length_ns);
        wait_cycles(4);
        #(1.0);
        fabric.clear();
    endtask

    // Model-backed configuration writes

    task automatic block_write(input int b, input int word, input bit [31:0] value);
        spi_write_word(block_address(b, word), value);
        fabric.blocks[b].write_word(word, value);
    endtask

    task automatic block_write_burst(input int b, input int first_word, input bit [31:0] values [$]);
        spi_write(block_address(b, first_word), values);
        foreach (values[k])
            fabric.blocks[b].write_word(first_word + k, values[k]);
    endtask

    task automatic broadcast_burst(input int first_word, input bit [31:0] values [$]);
        spi_write(ADDRESS_ALL_BLOCKS + 16'(first_word), values);
        for (int b = 0; b < num_blocks; b++)
            foreach (values[k])
                fabric.blocks[b].write_word(first_word + k, values[k]);
    endtask

    task automatic write_lines();
        bit [31:0] words [$];
        for (int w = 0; w < 6; w++) begin
            bit [31:0] value;
            for (int j = 0; j < 8; j++)
                value[4 * j +: 4] = fabric.line_select[8 * w + j];
            words.push_back(value);
        end
        spi_write(ADDRESS_LINE, words);
    endtask

    task automatic write_gpio();
        bit [31:0] words [$];
        for (int w = 0; w < 16; w++) begin
            bit [31:0] value;
            value = 0;
            for (int j = 0; j < 4; j++)
                value[8 * j +: 6] = (w < 8) ? fabric.gpio_out_select[4 * w + j] : fabric.gpio_enable_config[4 * (w - 8) + j];
            words.push_back(value);
        end
        spi_write(ADDRESS_GPIO, words);
        spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, {24'h0, fabric.gpio_input_enable});
    endtask

    // Put each source on a line of its own; fails when no assignment is found
    function automatic bit route_sources(input int sources [$], output int line_of [$]);
        int owner [48];
        int order [$];
        for (int attempt = 0; attempt < 200; attempt++) begin
            bit placed;
            placed = 1;
            foreach (owner[l])
                owner[l] = -1;
            line_of.delete();
            foreach (sources[i])
                line_of.push_back(-1);
            order.delete();
            foreach (sources[i])
                order.push_back(i);
            for (int i = order.size() - 1; i > 0; i--) begin
                int j;
                int swap;
                j = random_range(0, i);
                swap = order[i];
                order[i] = order[j];
                order[j] = swap;
            end
            foreach (order[k]) begin
                int i;
                int found;
                i = order[k];
                found = -1;
                for (int select = 0; select < 16 && found < 0; select++)
                    for (int l = 0; l < 48 && found < 0; l++)
                        if (owner[l] < 0 && fabric.line_source(l, select) == sources[i]) begin
                            found = l;
                            fabric.line_select[l] = 4'(select);
                        end
                if (found < 0) begin
                    placed = 0;
                    break;
                end
                owner[found] = i;
                line_of[i] = found;
            end
            if (placed)
                return 1;
        end
        return 0;
    endfunction

    // Streaming setup: pattern stream into F0, capture stream out of F1

    function automatic bit [31:0] gate_input_word();
        return {8'(SELECT_ZERO), 8'(SELECT_ZERO), 8'(SELECT_MACROCELL), 8'(SELECT_STATUS)};
    endfunction

    // Run DYN1 once F0 has been full, so the first read never underruns
    task automatic configure_gated_blocks();
        bit [31:0] words [$];
        for (int w = 0; w < 36; w++) begin
            bit [31:0] value;
            case (w)
                WORD_PAL0_INPUT: value = gate_input_word();
                WORD_PAL0_INPUT + 1, WORD_PAL0_INPUT + 2: value = {4{8'(SELECT_ZERO)}};
                WORD_PAL0_TERM: value = 32'h0000_0001;
                WORD_PAL0_TERM + 1: value = 32'h0000_0002;
                WORD_PAL0_OR: value = 32'h0000_0003;
                WORD_PAL1_INPUT, WORD_PAL1_INPUT + 1, WORD_PAL1_INPUT + 2: value = {4{8'(SELECT_ZERO)}};
                WORD_MCFG: value = 32'h0770_0000;
                WORD_DCFG: value = 32'h0000_0720;
                default: value = 0;
            endcase
            if (w < 35)
                words.push_back(value);
        end
        broadcast_burst(0, words);
    endtask

    task automatic write_memory_words(input int base, input bit [31:0] values [$]);
        spi_write(16'(base), values);
        foreach (values[k])
            engine.write_memory(base + k, values[k]);
    endtask

    task automatic configure_stream(input int s, input bit [31:0] config_word, input int length);
        bit [31:0] words [$];
        words.push_back(config_word);
        words.push_back(32'(length));
        spi_write(stream_address(s, STREAM_CONFIG), words);
        engine.configure(s, config_word, 32'(length));
    endtask

    // Set up block b with its pattern and capture streams, both circular
    task automatic configure_streaming_block(input int b);
        bit [31:0] pattern [$];
        for (int k = 0; k < pattern_length[b]; k++)
            pattern.push_back(random_word());
        write_memory_words(pattern_base[b], pattern);
        block_write(b, WORD_DYN + 1, {16'h0, block_instruction[b]});
        block_write(b, WORD_DREG, {8'h00, 8'(8'h11 * (b + 1) + random_range(0, 15)), 8'h00, 8'h00});
        configure_stream(2 * b, 32'h1000 | 32'(pattern_base[b]), pattern_length[b]);
        configure_stream(2 * b + 1, 32'h1800 | 32'(capture_base[b]), capture_length[b]);
    endtask

    function automatic bit [31:0] stream_mask(bit [15:0] blocks);
        bit [31:0] mask;
        mask = 0;
        for (int b = 0; b < num_blocks; b++)
            if (blocks[b])
                mask[2 * b +: 2] = 2'b11;
        return mask;
    endfunction

    task automatic default_streaming_layout(input int length);
        for (int b = 0; b < num_blocks; b++) begin
            pattern_base[b] = 64 * b;
            pattern_length[b] = length;
            capture_base[b] = 16'h400 + 64 * b;
            capture_length[b] = 16;
            block_instruction[b] = INSTRUCTION_ADD_PUSH;
        end
    endtask

    // Wait until every stream of the mask reports quiescent
    task automatic wait_quiescent(input bit [31:0] streams, input string when);
        bit [31:0] value;
        for (int s = 0; s < 2 * num_blocks; s++) begin
            if (streams[s]) begin
                int tries;
                tries = 0;
                do begin
                    spi_read_word(stream_address(s, STREAM_STATUS), value);
                    tries++;
                end while (!value[3] && tries < 20);
                check(value[3], $sformatf("stream %0d never quiescent %s (status 0x%02h)", s, when, value));
            end
        end
    endtask

    // Pause the blocks, check counts, flags and captured memory against the model
    task automatic finish_streaming(input bit [15:0] blocks, output int flag_total);
        bit [31:0] value;
        bit [31:0] words [$];
        int pattern_count;
        int capture_count;
        flag_total = 0;
        spi_write_word(ADDRESS_RUN, 0);
        wait_quiescent(stream_mask(blocks), "after RUN was cleared");
        for (int b = 0; b < num_blocks; b++) begin
            if (blocks[b]) begin
                spi_read_word(stream_address(2 * b, STREAM_STATUS), value);
                check(value[0] && value[4] && !value[2], $sformatf("pattern stream %0d not active and paused (status 0x%02h)", 2 * b, value));
                spi_read_word(stream_address(2 * b + 1, STREAM_STATUS), value);
                check(value[0] && value[4] && !value[2], $sformatf("capture stream %0d not active and paused (status 0x%02h)", 2 * b + 1, value));
                spi_read_word(stream_address(2 * b, STREAM_COUNT), value);
                pattern_count = value[15:0];
                spi_read_word(stream_address(2 * b + 1, STREAM_COUNT), value);
                capture_count = value[15:0];
                check(capture_count > 0, $sformatf("block %0d captured nothing", b));
                check(pattern_count >= capture_count && pattern_count - capture_count <= 7,
                      $sformatf("block %0d moved %0d pattern and %0d capture words", b, pattern_count, capture_count));
                spi_read_word(block_address(b, WORD_STATUS), value);
                flag_total += value[16] + value[17] + value[18] + value[19];
                check(value[19:16] == 0, $sformatf("block %0d FIFO flags 0x%0h (underrun or overrun)", b, value[19:16]));
                engine.expect_capture(2 * b + 1, 2 * b, capture_count, fabric.blocks[b], block_instruction[b]);
            end
        end
        spi_write_word(ADDRESS_STREAM_STOP, stream_mask(blocks));
        for (int b = 0; b < num_blocks; b++) begin
            if (blocks[b]) begin
                int mismatches;
                int compared;
                mismatches = 0;
                spi_read(16'(capture_base[b]), capture_length[b], words);
                compared = 0;
                foreach (words[k]) begin
                    int address;
                    address = (capture_base[b] + k) % 2048;
                    if (engine.known[address]) begin
                        compared++;
                        if (words[k] !== engine.memory[address]) begin
                            if (mismatches < 4)
                                check_equal($sformatf("captured word at 0x%03h (block %0d)", address, b), words[k], engine.memory[address]);
                            else
                                errors++;
                            mismatches++;
                        end
                    end
                end
                $display("[streams] block %0d: %0d captured words compared, %0d differ", b, compared, mismatches);
            end
        end
        spi_read_word(ADDRESS_IRQ_STATUS, value);
        check((value & stream_mask(blocks) << 16) == 0, $sformatf("stream error bits set in IRQ_STATUS 0x%08h", value));
    endtask

    // Measure words moved per stream over a steady window
    task automatic measure_rate(input bit [15:0] blocks, input int window, output real bytes_per_cycle);
        bit [31:0] value;
        longint first_cycle [32];
        int first_count [32];
        bytes_per_cycle = 0.0;
        for (int s = 0; s < 2 * num_blocks; s++) begin
            if (blocks[s / 2]) begin
                spi_read_word(stream_address(s, STREAM_COUNT), value);
                first_cycle[s] = spi_address_cycle;
                first_count[s] = value[15:0];
            end
        end
        wait_cycles(window);
        for (int s = 0; s < 2 * num_blocks; s++) begin
            if (blocks[s / 2]) begin
                int moved;
                real rate;
                spi_read_word(stream_address(s, STREAM_COUNT), value);
                moved = (value[15:0] - first_count[s]) & 16'hFFFF;
                rate = 4.0 * moved / real'(spi_address_cycle - first_cycle[s]);
                check(rate <= 1.01, $sformatf("stream %0d moved %0.3f bytes per cycle, above one word every four cycles", s, rate));
                check(rate >= 0.99, $sformatf("stream %0d moved only %0.3f bytes per cycle", s, rate));
                bytes_per_cycle += rate;
            end
        end
    endtask

    task automatic run_streaming(input bit [15:0] blocks, input string label, input bit print_figures);
        real bytes_per_cycle;
        int flag_total;
        int block_count;
        block_count = $countones(blocks);
        for (int b = 0; b < num_blocks; b++)
            if (blocks[b])
                configure_streaming_block(b);
        spi_write_word(ADDRESS_RUN, 32'(blocks));
        wait_cycles(40);
        $display("[%s] starting %0d streams in one write", label, 2 * block_count);
        spi_write_word(ADDRESS_STREAM_START, stream_mask(blocks));
        wait_cycles(1500);
        $display("FIGURE steady_from_ns %0.0f", $realtime);
        measure_rate(blocks, 4000, bytes_per_cycle);
        $display("FIGURE steady_to_ns %0.0f", $realtime);
        check(bytes_per_cycle >= 0.99 * 2 * block_count,
              $sformatf("%0.3f bytes per cycle, expected %0d", bytes_per_cycle, 2 * block_count));
        finish_streaming(blocks, flag_total);
        if (print_figures) begin
            $display("FIGURE stream_bytes_per_cycle %0.3f", bytes_per_cycle);
            $display("FIGURE stream_blocks %0d", block_count);
            $display("FIGURE stream_underruns %0d", flag_total);
        end else
            $display("[%s] %0.3f bytes per cycle over %0d blocks, %0d FIFO flags", label, bytes_per_cycle, block_count, flag_total);
    endtask

    // Start-up: power-on reset, then the first frame is a write

    // Assert both resets with a falling edge, since a level that is low from time 0 triggers no asynchronous reset
    task automatic power_on();
        bit [31:0] value;
        #(1.0);
        rst_n_drive = 1'b0;
        jtag_trst_n_drive = 1'b0;
        #(100.0);
        rst_n_drive = 1'b1;
        jtag_trst_n_drive = 1'b1;
        tap_state = TAP_RESET;
        wait_cycles(4);
        #(1.0);
        checks_armed = 1;
        spi_write_word(ADDRESS_SCRATCH, 32'h5A5A_A5A5);
        expect_word("scratch register after the first frame", ADDRESS_SCRATCH, 32'h5A5A_A5A5);
        spi_read_word(ADDRESS_NUM_BLOCKS, value);
        num_blocks = value[3:0];
        check(num_blocks >= 5 && num_blocks <= 7, $sformatf("NUM_BLOCKS reads %0d", num_blocks));
`ifdef CHIP_NUM_BLOCKS
        check(num_blocks == `CHIP_NUM_BLOCKS, $sformatf("NUM_BLOCKS reads %0d in a build of %0d blocks", num_blocks, `CHIP_NUM_BLOCKS));
`endif
        if (num_blocks < 5 || num_blocks > 7)
            num_blocks = 6;
        spi_write_word(ADDRESS_SCRATCH, 32'h0);
        fabric = new(num_blocks);
        engine = new(2 * num_blocks);
        $display("[start] %0d blocks, clk period %0.3f ns", num_blocks, period_ns);
    endtask

    // Runs

    task automatic test_workload();
        default_streaming_layout(8);
        configure_gated_blocks();
        run_streaming(16'(all_ones(num_blocks)), "workload", 1);

        // Meet on one bank at lengths 9 to 11, or 8 to 15 with +one_bank_all,
        // with an SPI read in every other round
        for (int length = 8; length <= 15; length++)
            if ($test$plusargs("one_bank_all") || (length >= 9 && length <= 11))
                one_bank_round(length - 8, length, length % 2 == 1);

        // Meet on bank 4, past the banks of those rounds, with short loops
        short_loop_round(4, 9, 11);

        // With +one_bank_all, meet with each copy starting at its block's
        // first byte: on bank 5 with gpio[0] high before the streams start,
        // and on bank 0 with gpio[0] rising 20 to 30 cycles after the start,
        // when most copies start in one cycle
        if ($test$plusargs("one_bank_all")) begin
            first_byte_round(5, 9, 10, 3000, -1);
            for (int t = 20; t <= 30; t += 2)
                first_byte_round(0, 9, 10, 2500, t);
        end
    endtask

    // Copy F0 into F1 in every block while gpio[0] is high
    task automatic configure_gpio_copy();
        bit [31:0] words [$];
        bit [31:0] value;
        int line;
        int select;
        line = -1;
        for (int v = 0; v < 16 && line < 0; v++)
            for (int l = 0; l < 48 && line < 0; l++)
                if (fabric.line_source(l, v) == 12 * num_blocks) begin
                    line = l;
                    select = v;
                end
        value = 32'(select) << (4 * (line % 8));
        spi_write_word(ADDRESS_LINE + 16'(line / 8), value);
        fabric.write_line_word(line / 8, value);
        spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, 32'h1);
        fabric.gpio_input_enable = 8'h1;
        gpio_drive[0] = 1'b0;
        gpio_drive_enable[0] = 1'b1;
        words = '{32'(INSTRUCTION_COPY_F0)};
        broadcast_burst(WORD_DYN + 1, words);
        words = '{32'(line)};
        broadcast_burst(WORD_PAL0_INPUT, words);
        words = '{32'h0000_0001};
        broadcast_burst(WORD_PAL0_TERM, words);
        broadcast_burst(WORD_PAL0_OR, words);
        words = '{32'h0770_0000, 32'h0000_0020};
        broadcast_burst(WORD_MCFG, words);
    endtask

    // Share one random pattern loop at base among the even streams, and give
    // block b's capture stream a loop at capture_base + stride * b
    task automatic configure_loops(input int base, input int capture_base, input int stride,
                                   input int pattern_length, input int capture_length, output bit [31:0] pattern [$]);
        pattern = {};
        for (int k = 0; k < pattern_length; k++)
            pattern.push_back(random_word());
        write_memory_words(base, pattern);
        for (int b = 0; b < num_blocks; b++) begin
            configure_stream(2 * b, 32'h1000 | 32'(base), pattern_length);
            configure_stream(2 * b + 1, 32'h1800 | 32'(capture_base + stride * b), capture_length);
        end
    endtask

    // Read block b's FIFO flags, which must be clear after the copy
    task automatic check_block_flags(input int b, input string after, inout int flagged_count);
        bit [31:0] value;
        spi_read_word(block_address(b, WORD_STATUS), value);
        check(value[19:16] == 0, $sformatf("block %0d FIFO flags 0x%0h after %s", b, value[19:16], after));
        if (value[19:16] != 0)
            flagged_count++;
    endtask

    // Read block b's capture loop at capture_base and compare it with the expected words
    task automatic check_loop_words(input int b, input int capture_base, input bit [31:0] expected [$], inout int mismatches);
        bit [31:0] words [$];
        spi_read(16'(capture_base), expected.size(), words);
        foreach (words[k])
            if (words[k] !== expected[k]) begin
                if (mismatches < 4)
                    check_equal($sformatf("captured word %0d of block %0d", k, b), words[k], expected[k]);
                else
                    errors++;
                mismatches++;
            end
    endtask

    // Every stream on one bank
    // Every block copies F0 into F1 while gpio[0] is high. The pattern streams
    // share one base and every capture stream starts on its bank, so all of
    // them meet there when the copy starts after the FIFOs have filled.
    task automatic one_bank_round(input int round, input int length, input bit spi_access);
        int base;
        int bank;
        string flagged;
        int flagged_count;
        bit [31:0] pattern [$];
        bit [31:0] words [$];
        bit [31:0] value;
        longint copy_cycle;

        base = 16 * round + round % 8;
        bank = base % 8;
        chip_reset(20.0);

        // Run DYN1, a copy of F0 into F1, while gpio[0] is high
        configure_gpio_copy();

        // Share one pattern and start every capture on its bank
        configure_loops(base, 256 + bank, 128, length, 64, pattern);
        spi_write_word(ADDRESS_RUN, all_ones(num_blocks));
        $display("[one_bank] length %0d on bank %0d%s: starting %0d streams in one write",
                 length, bank, spi_access ? " with an SPI read" : "", 2 * num_blocks);
        spi_write_word(ADDRESS_STREAM_START, all_ones(2 * num_blocks));

        // Fill for 600 cycles, then copy for 800
        // The read's memory access follows its address by a few cycles, so
        // the frame starts 126 cycles ahead of the copy to meet its first
        // requests.
        fork
            begin
                wait_cycles(600);
                @(negedge clk);
                gpio_drive[0] = 1'b1;
                copy_cycle = cycle;
                repeat (800) @(negedge clk);
                gpio_drive[0] = 1'b0;
            end
            if (spi_access) begin
                wait_cycles(600 - 126);
                spi_read_word(16'(base), value);
                check_equal($sformatf("pattern word at 0x%03h read during the copy", base), value, pattern[0]);
                $display("[one_bank] SPI read address complete %0d cycles after the copy started", spi_address_cycle - copy_cycle);
            end
        join
        wait_cycles(64);

        // Check the flags, the count and the last four captured words
        flagged = "";
        flagged_count = 0;
        for (int b = 0; b < num_blocks; b++) begin
            int capture_base;
            int mismatches;
            capture_base = 256 + 128 * b + bank;
            spi_read_word(block_address(b, WORD_STATUS), value);
            if (value[19:16] != 0) begin
                flagged = (flagged_count == 0) ? $sformatf("%0d", b) : $sformatf("%s, %0d", flagged, b);
                flagged_count++;
            end
            check(value[19:16] == 0, $sformatf("block %0d FIFO flags 0x%0h after the copy at length %0d", b, value[19:16], length));
            spi_read_word(stream_address(2 * b + 1, STREAM_COUNT), value);
            check_equal($sformatf("capture count of block %0d", b), value, 32'd200);
            engine.expect_capture(2 * b + 1, 2 * b, 200, fabric.blocks[b], INSTRUCTION_COPY_F0);
            spi_read(16'(capture_base + 4), 4, words);
            mismatches = 0;
            foreach (words[k])
                if (words[k] !== engine.memory[capture_base + 4 + k])
                    mismatches++;
            check(mismatches == 0, $sformatf("block %0d: %0d of the last 4 captured words differ from the pattern", b, mismatches));
        end
        if (flagged_count == 0)
            $display("[one_bank] length %0d: no FIFO flag in %0d blocks", length, num_blocks);
        else
            $display("[one_bank] length %0d: FIFO flags in %0d of %0d blocks: %s", length, flagged_count, num_blocks, flagged);
    endtask

    // Short pattern and capture loops on one bank
    // Every block copies F0 into F1 while gpio[0] is high, as in the one-bank
    // rounds, but the capture loops are as short as the pattern loops. Both
    // return to their first bank twice in a lap, and the bank must serve the
    // streams that run short there ahead of the others.
    task automatic short_loop_round(input int bank, input int pattern_length, input int capture_length);
        int base;
        int flagged_count;
        int mismatches;
        bit [31:0] pattern [$];
        bit [31:0] value;

        base = 16'h180 + bank;
        chip_reset(20.0);

        configure_gpio_copy();

        // Share one pattern and put every capture loop on its bank
        configure_loops(base, 16'h200 + bank, 16, pattern_length, capture_length, pattern);
        spi_write_word(ADDRESS_RUN, all_ones(num_blocks));
        $display("[short_loop] pattern loop %0d beside capture loop %0d on bank %0d: starting %0d streams in one write",
                 pattern_length, capture_length, bank, 2 * num_blocks);
        spi_write_word(ADDRESS_STREAM_START, all_ones(2 * num_blocks));

        // Fill for 600 cycles, then copy 200 words
        wait_cycles(600);
        @(negedge clk);
        gpio_drive[0] = 1'b1;
        repeat (800) @(negedge clk);
        gpio_drive[0] = 1'b0;
        wait_cycles(64);

        // Check the flags, the count and the whole capture loop
        flagged_count = 0;
        mismatches = 0;
        for (int b = 0; b < num_blocks; b++) begin
            int capture_base;
            bit [31:0] expected [$];
            capture_base = 16'h200 + 16 * b + bank;
            check_block_flags(b, $sformatf("the copy with loops of %0d and %0d words", pattern_length, capture_length), flagged_count);
            spi_read_word(stream_address(2 * b + 1, STREAM_COUNT), value);
            check_equal($sformatf("capture count of block %0d", b), value, 32'd200);
            engine.expect_capture(2 * b + 1, 2 * b, 200, fabric.blocks[b], INSTRUCTION_COPY_F0);
            for (int k = 0; k < capture_length; k++)
                expected.push_back(engine.memory[capture_base + k]);
            check_loop_words(b, capture_base, expected, mismatches);
        end
        $display("[short_loop] FIFO flags in %0d of %0d blocks, %0d captured words differ", flagged_count, num_blocks, mismatches);
        spi_write_word(ADDRESS_STREAM_STOP, all_ones(2 * num_blocks));
        spi_write_word(ADDRESS_RUN, 32'h0);
        gpio_drive_enable[0] = 1'b0;
    endtask

    // Short loops on one bank, each copy starting at its first byte
    // Every block copies F0 into F1 from the cycle after its F0 first holds a
    // byte, while gpio[0] is high. Macrocell 0 holds gpio[0] and (F0 not
    // empty or macrocell 0), with F0 empty on status output 0, and selects
    // DYN1. With trigger_cycles below 0, gpio[0] rises before the streams
    // start, so the copies start a few cycles apart as the streams' first
    // words land. Otherwise it rises trigger_cycles after the STREAM_START
    // frame ends, when the FIFOs have filled, and the copies start together.
    // The capture loops lie 128 words apart, on the bank of the pattern loop.
    task automatic first_byte_round(input int bank, input int pattern_length, input int capture_length,
                                    input int copy_cycles, input int trigger_cycles);
        int base;
        int flagged_count;
        int mismatches;
        int line;
        bit [31:0] pattern [$];
        bit [31:0] words [$];
        bit [31:0] value;

        base = 16'h040 + bank;
        chip_reset(20.0);
        configure_gpio_copy();

        // Keep the channel line of gpio[0] on input 0, and add status output 0 and macrocell 0
        spi_read_word(block_address(0, WORD_PAL0_INPUT), value);
        line = value[5:0];
        words = '{32'(line) | (32'd56 << 8) | (32'd48 << 16)};
        broadcast_burst(WORD_PAL0_INPUT, words);
        words = '{32'h0002_0001, 32'h0000_0005};
        broadcast_burst(WORD_PAL0_TERM, words);
        words = '{32'h0000_0003};
        broadcast_burst(WORD_PAL0_OR, words);
        words = '{32'h0000_0620};
        broadcast_burst(WORD_DCFG, words);

        configure_loops(base, 16'h100 + bank, 128, pattern_length, capture_length, pattern);

        spi_write_word(ADDRESS_RUN, all_ones(num_blocks));
        wait_cycles(4);
        $display("[first_byte] pattern loop %0d beside capture loop %0d on bank %0d, gpio[0] %s: starting %0d streams in one write",
                 pattern_length, capture_length, bank,
                 trigger_cycles < 0 ? "high first" : $sformatf("high %0d cycles after the write", trigger_cycles), 2 * num_blocks);
        if (trigger_cycles < 0) begin
            @(negedge clk);
            gpio_drive[0] = 1'b1;
        end
        spi_write_word(ADDRESS_STREAM_START, all_ones(2 * num_blocks));
        if (trigger_cycles >= 0) begin
            wait_cycles(trigger_cycles);
            @(negedge clk);
            gpio_drive[0] = 1'b1;
        end
        wait_cycles(copy_cycles);
        @(negedge clk);
        gpio_drive[0] = 1'b0;
        wait_cycles(64);

        // Check the flags, and the capture loop against the words that the count puts there last
        flagged_count = 0;
        mismatches = 0;
        for (int b = 0; b < num_blocks; b++) begin
            int capture_base;
            int count;
            bit [31:0] expected [$];
            capture_base = 16'h100 + 128 * b + bank;
            check_block_flags(b, $sformatf("the copy from its first byte with loops of %0d and %0d words", pattern_length, capture_length),
                              flagged_count);
            spi_read_word(stream_address(2 * b + 1, STREAM_COUNT), value);
            count = value;
            check(count >= copy_cycles / 4 - 25 && count <= copy_cycles / 4 + 2, $sformatf("capture count of block %0d is %0d after %0d cycles", b, count, copy_cycles));
            for (int j = 0; j < capture_length; j++)
                expected.push_back(pattern[(count - 1 - (count - 1 - j) % capture_length) % pattern_length]);
            check_loop_words(b, capture_base, expected, mismatches);
        end
        $display("[first_byte] FIFO flags in %0d of %0d blocks, %0d captured words differ", flagged_count, num_blocks, mismatches);
        spi_write_word(ADDRESS_STREAM_STOP, all_ones(2 * num_blocks));
        spi_write_word(ADDRESS_RUN, 32'h0);
        gpio_drive_enable[0] = 1'b0;
    endtask

    task automatic test_two_blocks();
        default_streaming_layout(8);
        configure_gated_blocks();
        run_streaming(16'h0003, "two_blocks", 0);
        check_overrun();
        check_capture_pair();
        check_pattern_f1();
        check_pattern_on_capture();
        check_direction_race();
        check_capture_direction_race();
    endtask

    // Both FIFOs capture with no stream until both landing registers are full
    task automatic check_overrun();
        bit [31:0] words [$];
        bit [31:0] value;
        $display("[two_blocks] overrun of both capture FIFOs");
        chip_reset(20.0);

        // Show F0 empty, F0 full, F1 empty and F1 full on macrocells 0 to 3 of every block, and run DYN0
        words = '{32'h3B3A_3938, 32'h0, 32'h0, 32'h1, 32'h2, 32'h4, 32'h8};
        spi_write(ADDRESS_ALL_BLOCKS + 16'(WORD_PAL0_INPUT), words);
        spi_write_word(ADDRESS_ALL_BLOCKS + 16'(WORD_PAL0_OR), 32'h0804_0201);
        words = '{32'h0777_0000, 32'h0098_7630};
        spi_write(ADDRESS_ALL_BLOCKS + 16'(WORD_MCFG), words);
        spi_write_word(ADDRESS_RUN, all_ones(num_blocks));
        for (int b = 0; b < num_blocks; b++) begin
            spi_read_word(block_address(b, WORD_STATUS), value);
            check_equal($sformatf("block %0d empty and full status of empty FIFOs", b), value[3:0], 4'h5);
        end
        spi_write_word(ADDRESS_ALL_BLOCKS + 16'(WORD_DYN), 32'h0000_8206);
        spi_write_word(ADDRESS_RUN, 32'h0);
        for (int b = 0; b < num_blocks; b++) begin
            spi_read_word(block_address(b, WORD_STATUS), value);
            check_equal($sformatf("block %0d FIFO fields of STATUS after the overrun", b), value & 32'h7FFF_0000, 32'h544A_0000);
            check_equal($sformatf("block %0d empty and full status of full FIFOs", b), value[3:0], 4'hA);
        end
        spi_write_word(block_address(0, WORD_STATUS), 32'h000A_0000);
        spi_read_word(block_address(0, WORD_STATUS), value);
        check_equal("FIFO fields of STATUS after clearing the overruns", value & 32'h7FFF_0000, 32'h5440_0000);
    endtask

    // Capture streams from both FIFOs of one block share its link
    task automatic check_capture_pair();
        bit [31:0] first [$];
        bit [31:0] second [$];
        $display("[two_blocks] capture streams from both FIFOs of block 0");
        chip_reset(20.0);
        spi_write_word(block_address(0, WORD_DYN), 32'h0000_8206);
        spi_write_word(block_address(0, WORD_DCFG), 32'h0000_0030);
        configure_stream(0, 32'h0800 | 32'h600, 16);
        configure_stream(1, 32'h0800 | 32'h644, 16);
        spi_write_word(ADDRESS_STREAM_START, 32'h3);
        spi_write_word(ADDRESS_RUN, 32'h1);
        wait_cycles(100);
        spi_write_word(ADDRESS_RUN, 32'h0);
        expect_word("STREAM_STATUS of the F0 capture", stream_address(0, STREAM_STATUS), 32'h0A);
        expect_word("STREAM_STATUS of the F1 capture", stream_address(1, STREAM_STATUS), 32'h0A);
        spi_read(16'h600, 8, first);
        spi_read(16'h644, 8, second);

        // Every push went to both FIFOs, and A0 counts up by one per push
        foreach (first[k]) begin
            bit [31:0] expected;
            for (int j = 0; j < 4; j++)
                expected[8 * j +: 8] = first[0][7:0] + 8'(4 * k + j);
            check_equal($sformatf("F0 captured word %0d", k), first[k], expected);
            check_equal($sformatf("F1 captured word %0d", k), second[k], expected);
        end
    endtask

    // F1 in the pattern direction feeds a running sum, while F0 holds credits of a capture stream
    task automatic check_pattern_f1();
        bit [31:0] words [$];
        bit [31:0] value;
        bit [7:0] sum;
        $display("[two_blocks] pattern words through F1");
        chip_reset(20.0);
        words.delete();
        sum = 0;
        for (int k = 0; k < 8; k++) begin
            words.push_back(random_word());
            for (int j = 0; j < 4; j++)
                sum += words[k][8 * j +: 8];
        end
        write_memory_words(16'h680, words);
        words = '{random_word(), random_word(), random_word(), random_word()};
        write_memory_words(16'h6C0, words);

        // Add F1 into A0 once F1 has been full
        words = '{gate_input_word(), 32'h0, 32'h0, 32'h0000_0001, 32'h0000_0002};
        spi_write(block_address(0, WORD_PAL0_INPUT), words);
        spi_write_word(block_address(0, WORD_PAL0_OR), 32'h0000_0003);
        words = '{32'h0770_0000, 32'h0000_0900, 32'h0};
        spi_write(block_address(0, WORD_MCFG), words);
        spi_write_word(block_address(0, WORD_DYN + 1), 32'h0000_025C);

        // Give F0 capture credits that it must never use in the pattern direction
        configure_stream(0, 32'h0800 | 32'h6E0, 8);
        spi_write_word(ADDRESS_RUN, 32'h1);
        spi_write_word(ADDRESS_STREAM_START, 32'h1);
        wait_cycles(40);
        expect_word("STREAM_COUNT of a capture stream on a pattern FIFO", stream_address(0, STREAM_COUNT), 32'h0);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1);

        configure_stream(0, 32'h6C0, 4);
        configure_stream(1, 32'h680, 8);
        spi_write_word(ADDRESS_STREAM_START, 32'h3);
        wait_cycles(300);
        spi_write_word(ADDRESS_RUN, 32'h0);
        expect_word("STREAM_STATUS of the F1 pattern", stream_address(1, STREAM_STATUS), 32'h0A);
        spi_read_word(stream_address(0, STREAM_STATUS), value);
        check_equal("STREAM_STATUS of the F0 pattern", value & 32'h7, 32'h1);
        spi_read(block_address(0, WORD_DREG), 2, words);
        check_equal("A0 after summing the F1 pattern", words[0], {24'h0, sum});
        check_equal("FIFO fields of STATUS after the F1 pattern", words[1] & 32'h7FFF_0000, 32'h1044_0000);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1);
    endtask

    // A pattern stream on a capture FIFO moves nothing, and the FIFO keeps its credits
    task automatic check_pattern_on_capture();
        bit [31:0] words [$];
        bit [31:0] value;
        $display("[two_blocks] pattern stream on a capture FIFO");
        chip_reset(20.0);
        words = '{random_word(), random_word(), random_word(), random_word(), random_word()};
        write_memory_words(16'h700, words);
        block_write(0, WORD_DYN, 32'h0);
        block_write(0, WORD_DCFG, 32'h0000_0010);
        spi_write_word(ADDRESS_RUN, 32'h1);
        configure_stream(0, 32'h700, 5);
        spi_write_word(ADDRESS_STREAM_START, 32'h1);
        wait_cycles(300);
        expect_word("STREAM_COUNT of a pattern stream on a capture FIFO", stream_address(0, STREAM_COUNT), 32'h0);
        expect_word("STREAM_POSITION of a pattern stream on a capture FIFO", stream_address(0, STREAM_POSITION), 32'h0);
        spi_read_word(block_address(0, WORD_STATUS), value);
        check_equal("F0 fields of STATUS after a pattern stream on a capture FIFO", value & 32'h1870_0000, 32'h0);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1);

        // Back in the pattern direction, three words fill the FIFO and both landing registers
        block_write(0, WORD_DCFG, 32'h0);
        configure_stream(0, 32'h700, 3);
        spi_write_word(ADDRESS_STREAM_START, 32'h1);
        wait_cycles(300);
        expect_word("STREAM_STATUS of a pattern stream after the direction was set", stream_address(0, STREAM_STATUS), 32'h0A);
        expect_word("STREAM_COUNT of a pattern stream after the direction was set", stream_address(0, STREAM_COUNT), 32'h3);
        spi_read_word(block_address(0, WORD_STATUS), value);
        check_equal("F0 fields of STATUS after three pattern words", value & 32'h1870_0000, 32'h1040_0000);
        spi_write_word(ADDRESS_IRQ_STATUS, 32'h1);
        spi_write_word(ADDRESS_RUN, 32'h0);
    endtask

    // A direction change while pattern words are on the link
    // Block 0 reads F0 in every cycle while gpio[0] is high, so a circular
    // pattern stream sends it a word every four cycles. DCFG then sets F0 to
    // capture, with the write's last bit moved over eight cycles against the
    // words, so that a word arrives in the capture direction in some of the
    // rounds. The block drops such a word and returns its credit, so once
    // the FIFO is set back to pattern and read empty, a one-shot stream of
    // three words still moves all three: one into the FIFO and one into each
    // landing register.
    task automatic check_direction_race();
        bit [31:0] words [$];
        $display("[two_blocks] F0 set to capture while pattern words arrive");
        for (int k = 0; k < 8; k++) begin
            chip_reset(20.0);
            words = '{random_word(), random_word(), random_word(), random_word(),
                      random_word(), random_word(), random_word(), random_word()};
            write_memory_words(16'h700, words);
            configure_push_gate(0, 32'h0);
            block_write(0, WORD_DYN + 1, 32'h0000_0400);
            configure_stream(0, 32'h1000 | 32'h700, 8);
            spi_write_word(ADDRESS_STREAM_START, 32'h1);
            wait_cycles(40);
            @(negedge clk);
            gpio_drive[0] = 1'b1;
            wait_cycles(20 + k);
            block_write(0, WORD_DCFG, 32'h0000_0010);
            wait_cycles(20);
            gpio_drive[0] = 1'b0;
            spi_write_word(ADDRESS_STREAM_STOP, 32'h1);
            wait_cycles(20);

            // Back in the pattern direction, read out the words that the block holds
            block_write(0, WORD_DCFG, 32'h0);
            push_bytes(40);
            block_write(0, WORD_STATUS, 32'h000F_0000);
            configure_stream(0, 32'h700, 3);
            spi_write_word(ADDRESS_STREAM_START, 32'h1);
            wait_cycles(300);
            expect_word($sformatf("STREAM_STATUS of a three-word pattern stream after the direction race (round %0d)", k),
                        stream_address(0, STREAM_STATUS), 32'h0A);
            expect_word($sformatf("STREAM_COUNT of a three-word pattern stream after the direction race (round %0d)", k),
                        stream_address(0, STREAM_COUNT), 32'h3);
            spi_write_word(ADDRESS_STREAM_STOP, 32'h1);
            spi_write_word(ADDRESS_IRQ_STATUS, 32'h1);
        end
        gpio_drive_enable = 0;
        spi_write_word(ADDRESS_RUN, 32'h0);
    endtask

    // A direction change while capture credits are given and taken
    // Block 0 pushes a byte into F1 in every cycle while gpio[0] is high, and
    // a circular capture stream gives it a credit for each word. DCFG then
    // sets F1 to pattern, with the write's last bit moved over eight cycles
    // against the words. Block and stream drop their capture credits in the
    // pattern direction, the stream one cycle later, so that a credit given
    // in between is dropped too. Once F1 captures again, a one-shot capture
    // of three words gets credits for all three.
    task automatic check_capture_direction_race();
        $display("[two_blocks] F1 set to pattern while capture words leave");
        for (int k = 0; k < 8; k++) begin
            chip_reset(20.0);
            configure_push_gate(0, 32'h0000_0020);
            block_write(0, WORD_DREG, 32'h0);
            start_capture(1, 16'h740, 8, 1);
            wait_cycles(20);
            @(negedge clk);
            gpio_drive[0] = 1'b1;
            wait_cycles(20 + k);
            block_write(0, WORD_DCFG, 32'h0);
            wait_cycles(20);
            gpio_drive[0] = 1'b0;
            spi_write_word(ADDRESS_STREAM_STOP, 32'h2);
            wait_cycles(20);
            block_write(0, WORD_DCFG, 32'h0000_0020);
            start_capture(1, 16'h750, 3, 0);
            push_bytes(16);
            wait_cycles(60);
            expect_word($sformatf("STREAM_STATUS of a three-word capture after the direction race (round %0d)", k),
                        stream_address(1, STREAM_STATUS), 32'h0A);
            expect_word($sformatf("STREAM_COUNT of a three-word capture after the direction race (round %0d)", k),
                        stream_address(1, STREAM_COUNT), 32'h3);
            spi_write_word(ADDRESS_STREAM_STOP, 32'h2);
            spi_write_word(ADDRESS_IRQ_STATUS, 32'h2);
        end
        gpio_drive_enable = 0;
        spi_write_word(ADDRESS_RUN, 32'h0);
    endtask

    task automatic test_idle();
        bit [31:0] value;
        bit [31:0] words [$];
        int first_count;
        int flag_total;
        int paused_count;
        int first_word;

        default_streaming_layout(8);
        configure_gated_blocks();
        configure_streaming_block(0);
        for (int b = 1; b < num_blocks; b++) begin
            configure_stream(2 * b, 32'h1000 | 32'(pattern_base[b]), pattern_length[b]);
            configure_stream(2 * b + 1, 32'h1800 | 32'(capture_base[b]), capture_length[b]);
        end
        spi_write_word(ADDRESS_BANK_ACTIVITY, 32'hFF);
        $display("[idle] configured, every block disabled");
        $display("FIGURE steady_from_ns %0.0f", $realtime);
        wait_cycles(4000);
        $display("FIGURE steady_to_ns %0.0f", $realtime);
        expect_word("BANK_ACTIVITY while idle", ADDRESS_BANK_ACTIVITY, 32'h0);
        expect_word("CLOCK_STATUS while idle", ADDRESS_CLOCK_STATUS, 32'h0);
        for (int s = 0; s < 2 * num_blocks; s++)
            expect_word($sformatf("STREAM_STATUS %0d while idle", s), stream_address(s, STREAM_STATUS), 32'h8);

        // Pause a circular stream with RUN and resume it
        $display("[idle] pausing a circular stream through RUN");
        spi_write_word(ADDRESS_RUN, 32'h1);
        wait_cycles(40);
        spi_write_word(ADDRESS_STREAM_START, 32'h3);
        wait_cycles(1500);
        spi_read_word(ADDRESS_CLOCK_STATUS, value);
        check(value[0] && value[16] && value[17], $sformatf("CLOCK_STATUS 0x%08h while block 0 streams", value));
        spi_write_word(ADDRESS_RUN, 32'h0);
        wait_quiescent(32'h3, "while paused");
        for (int s = 0; s < 2; s++) begin
            spi_read_word(stream_address(s, STREAM_STATUS), value);
            check_equal($sformatf("STREAM_STATUS %0d while paused", s), value & 32'h1F, 32'h19);
        end
        spi_read_word(ADDRESS_CLOCK_STATUS, value);
        check_equal("CLOCK_STATUS while paused", value, 32'h0);
        spi_read_word(stream_address(1, STREAM_COUNT), value);
        first_count = value[15:0];
        spi_write_word(ADDRESS_BANK_ACTIVITY, 32'hFF);
        wait_cycles(500);
        expect_word("capture count while paused", stream_address(1, STREAM_COUNT), 32'(first_count));
        expect_word("BANK_ACTIVITY while paused", ADDRESS_BANK_ACTIVITY, 32'h0);
        spi_write_word(ADDRESS_RUN, 32'h1);
        wait_cycles(1200);
        spi_read_word(stream_address(1, STREAM_COUNT), value);
        check(value[15:0] > first_count + 200, $sformatf("capture count %0d did not resume from %0d", value[15:0], first_count));
        spi_read_word(stream_address(0, STREAM_STATUS), value);
        check_equal("pattern STREAM_STATUS after resume", value & 32'h17, 32'h01);
        finish_streaming(16'h1, flag_total);

        // Pause a one-shot capture stream with words left
        $display("[idle] pausing a one-shot stream with words left");
        chip_reset(20.0);
        configure_gated_blocks();
        capture_length[0] = 96;
        configure_streaming_block(0);
        configure_stream(1, 32'h0800 | 32'(capture_base[0]), 96);
        spi_write_word(ADDRESS_RUN, 32'h1);
        wait_cycles(40);
        spi_write_word(ADDRESS_STREAM_START, 32'h3);
        spi_write_word(ADDRESS_RUN, 32'h0);
        wait_quiescent(32'h3, "while the one-shot stream is paused");
        spi_read_word(stream_address(1, STREAM_COUNT), value);
        paused_count = value[15:0];
        check(paused_count > 0 && paused_count < 96, $sformatf("one-shot stream paused after %0d words", paused_count));
        spi_read_word(stream_address(1, STREAM_STATUS), value);
        check_equal("one-shot STREAM_STATUS while paused", value & 32'h1F, 32'h19);
        spi_read_word(ADDRESS_CLOCK_STATUS, value);
        check_equal("CLOCK_STATUS while the one-shot stream is paused", value, 32'h0);
        spi_write_word(ADDRESS_RUN, 32'h1);
        wait_cycles(600);
        spi_write_word(ADDRESS_RUN, 32'h0);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1);
        expect_word("one-shot capture STREAM_STATUS at the end", stream_address(1, STREAM_STATUS), 32'h0A);
        expect_word("one-shot capture count", stream_address(1, STREAM_COUNT), 32'd96);
        engine.expect_capture(1, 0, 96, fabric.blocks[0], block_instruction[0]);

        // A word lost or repeated at the pause shifts every later word
        first_word = (paused_count > 12) ? paused_count - 12 : 0;
        if (first_word > 80)
            first_word = 80;
        spi_read(16'(capture_base[0] + first_word), 16, words);
        foreach (words[k])
            check_equal($sformatf("one-shot captured word %0d", first_word + k), words[k], engine.memory[capture_base[0] + first_word + k]);
        spi_read(16'(capture_base[0] + 88), 8, words);
        foreach (words[k])
            check_equal($sformatf("one-shot captured word %0d", 88 + k), words[k], engine.memory[capture_base[0] + 88 + k]);
        expect_word("IRQ_STATUS after the one-shot stream", ADDRESS_IRQ_STATUS, 32'h2);
        spi_write_word(ADDRESS_IRQ_STATUS, 32'h2);
        expect_word("STREAM_STATUS after IRQ_STATUS clear", stream_address(1, STREAM_STATUS), 32'h08);
    endtask

    // Chained arithmetic across neighbors

    function automatic bit [15:0] chain_instruction(int kind);
        case (kind)
            0: return 16'h4004;
            1: return 16'h4005;
            2: return 16'h4006;
            3: return 16'h4007;
            4: return 16'h4084;
            5: return 16'h4105;
            6: return 16'h4003;
            default: return 16'h4001;
        endcase
    endfunction

    // Operands with equal, zero-sum and carry bytes more often than chance
    function automatic bit [31:0] chain_operands(int kind);
        bit [7:0] a0;
        bit [7:0] a1;
        bit [7:0] d0;
        bit [7:0] d1;
        a0 = random_word();
        a1 = random_word();
        d0 = random_word();
        d1 = random_word();
        case (random_range(0, 5))
            0: d0 = a0;
            1: d0 = -a0;
            2: begin
                a0 = 8'hFF;
                d0 = 8'h01;
            end
            3: a0 = (kind == 3) ? 8'h00 : 8'hFF;
            default: ;
        endcase
        return {d1, d0, a1, a0};
    endfunction

    task automatic chain_case(input int spans [$], input string layout);
        int kind [16];
        bit [31:0] dcfg_of [16];
        bit [31:0] operands [16];
        for (int b = 0; b < num_blocks; b++)
            kind[b] = 0;
        for (int k = 0; k < spans.size(); k += 2) begin
            int op;
            op = random_range(0, 7);
            for (int b = spans[k]; b <= spans[k + 1]; b++)
                kind[b] = op;
        end
        for (int b = 0; b < num_blocks; b++) begin
            bit [31:0] dcfg;
            bit lowest;
            bit highest;
            lowest = 1;
            highest = 1;
            for (int k = 0; k < spans.size(); k += 2) begin
                if (b > spans[k] && b <= spans[k + 1])
                    lowest = 0;
                if (b >= spans[k] && b < spans[k + 1])
                    highest = 0;
            end
            dcfg = lowest ? 32'h0 : 32'hF;
            if (!highest)
                dcfg |= 32'h40;
            if (layout == "boundary" && (b == 4 || b == 3))
                dcfg = 32'h4F;
            dcfg_of[b] = dcfg;
            operands[b] = chain_operands(kind[b]);
        end
        chain_run(kind, dcfg_of, operands, layout);
    endtask

    // Run every block once on the DYN word that kind selects and compare with the model
    task automatic chain_run(input int kind [16], input bit [31:0] dcfg_of [16], input bit [31:0] operands [16], input string layout,
                             input bit [31:0] status_selects = 32'h0054_3200);
        bit [31:0] words [$];
        for (int b = 0; b < num_blocks; b++) begin
            words.delete();
            words.push_back({5'h0, 3'd2, 1'b0, 3'd1, 1'b0, 3'd0, 8'h00, 5'h0, 3'(kind[b])});
            words.push_back(dcfg_of[b] | status_selects);
            words.push_back(operands[b]);
            block_write_burst(b, WORD_MCFG, words);
        end
        spi_write_word(ADDRESS_RUN, all_ones(num_blocks));
        for (int settle = 0; settle < 8; settle++)
            fabric.step(16'(all_ones(num_blocks)), 32'h0);
        spi_write_word(ADDRESS_RUN, 0);
        for (int b = 0; b < num_blocks; b++) begin
            spi_read(block_address(b, WORD_DREG), 2, words);
            check_equal($sformatf("%s: block %0d DREG (operation %0d)", layout, b, kind[b]), words[0], fabric.blocks[b].read_word(WORD_DREG));
            check_equal($sformatf("%s: block %0d STATUS (operation %0d)", layout, b, kind[b]), words[1], fabric.blocks[b].read_word(WORD_STATUS));
        end
    endtask

    // Load A0 and A1 from FIFOs that hold no byte, and from capture FIFOs; both give 0
    task automatic chain_fifo_loads();
        bit [31:0] words [$];
        int kind [16];
        bit [31:0] dcfg_of [16];
        bit [31:0] operands [16];

        // A0 from F1 and A1 from F0 with D1 = A0 + D0, or A1 from F1 with D0 = F1 + D1. The second
        // leaves A0 alone, because the next pass starts with two cycles of the old instruction.
        words = '{32'h0000_5604, 32'h0000_383C};
        broadcast_burst(WORD_DYN, words);
        for (int pass = 0; pass < 2; pass++) begin
            $display("[chain] A0 and A1 loaded from FIFOs, pass %0d", pass);
            for (int b = 0; b < num_blocks; b++) begin
                kind[b] = (b + pass) % 2;
                dcfg_of[b] = (pass == 1) ? 32'(random_range(0, 3)) << 4 : 32'h0;
                operands[b] = random_word() | 32'h0101_0101;
            end
            chain_run(kind, dcfg_of, operands, "FIFO loads");
        end
    endtask

    task automatic test_chain();
        bit [31:0] words [$];
        int spans [$];
        chip_reset(20.0);
        for (int k = 0; k < 8; k++)
            words.push_back({16'h0, chain_instruction(k)});
        broadcast_burst(WORD_DYN, words);
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            $display("[chain] 16-bit pairs, pass %0d", repeat_index);
            spans = '{0, 1, 2, 3};
            if (num_blocks >= 6)
                spans = '{0, 1, 2, 3, 4, 5};
            chain_case(spans, "pairs");
            $display("[chain] 24-bit and group boundary, pass %0d", repeat_index);
            spans = '{0, 2};
            chain_case(spans, "boundary");
            $display("[chain] 32-bit, pass %0d", repeat_index);
            spans = '{0, 3, 4, num_blocks - 1};
            chain_case(spans, "word");
            if (repeat_index == 0) begin
                spans = '{1, 3, 4, num_blocks - 1};
                chain_case(spans, "upper");
            end
        end
        chain_mixed();
        chain_compare();
        chain_fifo_loads();
    endtask

    // Hold every register and compare equal bytes of all ones or all zeros, where
    // each bit of A and D alone decides the less-than flags
    task automatic chain_compare();
        bit [31:0] words [$];
        int kind [16];
        bit [31:0] dcfg_of [16];
        bit [31:0] operands [16];
        words.push_back({16'h0, INSTRUCTION_HOLD});
        broadcast_burst(WORD_DYN, words);
        for (int pass = 0; pass < 2; pass++) begin
            $display("[chain] compare flags on equal bytes, pass %0d", pass);
            for (int b = 0; b < num_blocks; b++) begin
                kind[b] = 0;
                dcfg_of[b] = (pass == 1 && b > 0) ? 32'h8 : 32'h0;
                operands[b] = ((b + pass) % 2 == 1) ? 32'hFFFF_FFFF : 32'h0;
            end
            chain_run(kind, dcfg_of, operands, "equal bytes", 32'h0032_1000);
        end
    endtask

    // Blocks 1 to 3 take a carry and a shift bit of 1 from below, with and without their own chains
    task automatic chain_mixed();
        bit [31:0] words [$];
        int kind [16];
        bit [31:0] dcfg_of [16];
        bit [31:0] operands [16];
        bit [15:0] table_words [8];
        table_words = '{16'h4004, 16'h4006, 16'h4105, 16'h4003, 16'h4084, 16'h4106, 16'h4087, 16'h4107};
        foreach (table_words[k])
            words.push_back({16'h0, table_words[k]});
        broadcast_burst(WORD_DYN, words);
        for (int b = 0; b < num_blocks; b++) begin
            kind[b] = 0;
            dcfg_of[b] = 0;
            operands[b] = random_word();
        end

        // Increment and subtract to zero with a carry in, and a logic operation on the carry chain
        $display("[chain] mixed operations on one carry");
        operands[0] = 32'h0081_00FF;
        kind[1] = 1;
        operands[1][7:0] = 8'hFF;
        kind[2] = 2;
        dcfg_of[2] = 32'h1;
        operands[2][23:16] = operands[2][7:0];
        kind[3] = 3;
        dcfg_of[3] = 32'h1;
        chain_run(kind, dcfg_of, operands, "mixed carry");

        // Shift-left chain, and shifts to zero with a carry in
        $display("[chain] mixed shifts on one carry");
        kind[1] = 4;
        dcfg_of[1] = 32'h3;
        operands[1] = {operands[1][31:24], 8'h50, operands[1][15:8], 8'hC0};
        kind[2] = 5;
        dcfg_of[2] = 32'h0;
        operands[2][7:0] = 8'hFF;
        kind[3] = 6;
        dcfg_of[3] = 32'h3;
        operands[3][7:0] = 8'h00;
        chain_run(kind, dcfg_of, operands, "mixed shifts");
    endtask

    // GPIO input to GPIO output through one PAL array

    task automatic configure_gpio_path(input int inputs [8], input int outputs [8], input int b, input bit [7:0] polarity);
        int sources [$];
        int line_of [$];
        bit [31:0] words [$];
        fabric.gpio_input_enable = 8'hFF;
        foreach (inputs[m])
            sources.push_back(12 * num_blocks + inputs[m]);
        for (int m = 0; m < 8; m++)
            sources.push_back(12 * b + m);
        check(route_sources(sources, line_of), "no channel routing for the GPIO path");
        write_lines();
        for (int w = WORD_PAL0_INPUT; w <= WORD_MCFG; w++) begin
            bit [31:0] value;
            value = 0;
            if (w == WORD_PAL0_INPUT || w == WORD_PAL1_INPUT)
                for (int j = 0; j < 4; j++)
                    value[8 * j +: 8] = 8'(line_of[(w == WORD_PAL0_INPUT ? 0 : 4) + j]);
            else if (w == WORD_PAL0_INPUT + 1 || w == WORD_PAL0_INPUT + 2 || w == WORD_PAL1_INPUT + 1 || w == WORD_PAL1_INPUT + 2)
                value = {4{8'(SELECT_ZERO)}};
            else if ((w >= WORD_PAL0_TERM && w < WORD_PAL0_TERM + 4) || (w >= WORD_PAL1_TERM && w < WORD_PAL1_TERM + 4))
                value = 32'h1 << ((w - WORD_PAL0_TERM) % 12);
            else if (w == WORD_PAL0_OR || w == WORD_PAL1_OR)
                value = 32'h0804_0201;
            else if (w == WORD_MCFG)
                value = {24'h0, polarity};
            words.push_back(value);
        end
        block_write_burst(b, WORD_PAL0_INPUT, words);
        for (int m = 0; m < 8; m++) begin
            fabric.gpio_out_select[outputs[m]] = 6'(line_of[8 + m]);
            fabric.gpio_enable_config[outputs[m]] = 6'h10;
        end
    endtask

    // Count rising edges from an input change to the output change
    task automatic measure_gpio_latency(input int from, input int to, input bit invert);
        realtime start;
        logic expected;
        int edges;
        expected = !gpio_drive[from];
        @(posedge clk);
        #(0.2 + (period_ns - 0.4) * (random_word() % 1000) / 1000.0);
        gpio_drive[from] = expected;
        start = $realtime;
        edges = 0;
        do begin
            @(posedge clk);
            edges++;
            #(0.01);
        end while (gpio[to] !== (expected ^ invert) && edges < 12);
        check(gpio[to] === (expected ^ invert), $sformatf("gpio[%0d] never followed gpio[%0d]", to, from));
        check(edges == 4, $sformatf("gpio[%0d] to gpio[%0d] took %0d clock edges, expected 4", from, to, edges));
        check($realtime - 0.01 - start <= 5.0 * period_ns,
              $sformatf("gpio[%0d] to gpio[%0d] took %0.2f ns", from, to, $realtime - 0.01 - start));
    endtask

    // Every channel line into both PAL arrays, at 1 and at 0
    task automatic check_pal_lines();
        bit [31:0] words [$];
        bit [31:0] value;
        $display("[gpio_latency] every channel line into both PAL arrays");
        chip_reset(20.0);

        // Put a GPIO input on every line
        for (int l = 0; l < 48; l++) begin
            int found;
            found = -1;
            for (int select = 15; select >= 0; select--)
                if (fabric.line_source(l, select) >= 12 * num_blocks)
                    found = select;
            check(found >= 0, $sformatf("no GPIO source reaches line %0d", l));
            fabric.line_select[l] = 4'(found);
        end
        write_lines();
        fabric.gpio_input_enable = 8'hFF;
        spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, 32'hFF);

        // Macrocell m is 1 while its three inputs agree
        for (int w = WORD_PAL0_INPUT; w <= WORD_PAL1_OR; w++) begin
            int local_word;
            local_word = (w < WORD_PAL1_INPUT) ? w - WORD_PAL0_INPUT : w - WORD_PAL1_INPUT;
            if (local_word < 3)
                value = pal_line_word(w < WORD_PAL1_INPUT, 0, local_word);
            else if (local_word < 7)
                value = 32'h7 << (3 * (local_word - 3));
            else if (local_word < 11)
                value = 32'h7_0000 << (3 * (local_word - 7));
            else
                value = 32'h8844_2211;
            words.push_back(value);
        end
        spi_write(ADDRESS_ALL_BLOCKS + 16'(WORD_PAL0_INPUT), words);
        spi_write_word(ADDRESS_RUN, all_ones(num_blocks));
        gpio_drive_enable = 32'hFFFF_FFFF;
        for (int offset = 0; offset < 4; offset++) begin
            if (offset > 0) begin
                words.delete();
                for (int w = 0; w < 3; w++)
                    words.push_back(pal_line_word(1, offset, w));
                spi_write(ADDRESS_ALL_BLOCKS + 16'(WORD_PAL0_INPUT), words);
                words.delete();
                for (int w = 0; w < 3; w++)
                    words.push_back(pal_line_word(0, offset, w));
                spi_write(ADDRESS_ALL_BLOCKS + 16'(WORD_PAL1_INPUT), words);
            end

            // Read every block in the first setting, block 0 alone in the others
            for (int level = 0; level < 2; level++) begin
                gpio_drive = level ? 32'hFFFF_FFFF : 32'h0;
                for (int b = 0; b < ((offset == 0) ? num_blocks : 1); b++) begin
                    spi_read_word(block_address(b, WORD_STATUS), value);
                    check_equal($sformatf("block %0d macrocells with lines %0d to %0d in PAL0 and %0d to %0d in PAL1 at %0d",
                                          b, 12 * offset, 12 * offset + 11, 12 * ((offset + 2) % 4), 12 * ((offset + 2) % 4) + 11, level),
                                value[7:0], 8'hFF);
                end
            end
        end

        // Rotate both arrays by one line at a time, so that every input takes every line
        $display("[gpio_latency] every channel line on every PAL input of block 0");
        for (int rotation = 1; rotation < 48; rotation++) begin
            if (rotation % 12 == 0)
                continue;
            words.delete();
            for (int w = 0; w < 3; w++)
                words.push_back(pal_rotated_word(rotation, w));
            spi_write(block_address(0, WORD_PAL0_INPUT), words);
            words.delete();
            for (int w = 0; w < 3; w++)
                words.push_back(pal_rotated_word(rotation + 24, w));
            spi_write(block_address(0, WORD_PAL1_INPUT), words);
            for (int level = 0; level < 2; level++) begin
                gpio_drive = level ? 32'hFFFF_FFFF : 32'h0;
                spi_read_word(block_address(0, WORD_STATUS), value);
                check_equal($sformatf("block 0 macrocells with PAL0 from line %0d and PAL1 from line %0d at %0d",
                                      rotation, (rotation + 24) % 48, level),
                            value[7:0], 8'hFF);
            end
        end
        spi_write_word(ADDRESS_RUN, 32'h0);
        gpio_drive_enable = 0;
    endtask

    // Select lines 12 k to 12 k + 11 in PAL0 (first) or lines 12 (k + 2) up in PAL1
    function automatic bit [31:0] pal_line_word(bit first, int offset, int word);
        bit [31:0] value;
        int base;
        base = first ? 12 * offset : 12 * ((offset + 2) % 4);
        for (int j = 0; j < 4; j++)
            value[8 * j +: 8] = 8'(base + 4 * word + j);
        return value;
    endfunction

    // Select lines from first_line up, wrapping at 48
    function automatic bit [31:0] pal_rotated_word(int first_line, int word);
        bit [31:0] value;
        for (int j = 0; j < 4; j++)
            value[8 * j +: 8] = 8'((first_line + 4 * word + j) % 48);
        return value;
    endfunction

    task automatic test_gpio_latency();
        int inputs [8];
        int outputs [8];
        bit [7:0] polarity;
        bit [31:0] value;
        real worst;
        chip_reset(20.0);
        for (int pass = 0; pass < 4; pass++) begin
            int b;
            b = pass % 2;
            for (int m = 0; m < 8; m++) begin
                inputs[m] = 8 * pass + m;
                outputs[m] = (8 * pass + 16 + m) % 32;
            end
            polarity = random_word();
            $display("[gpio_latency] gpio[%0d:%0d] to gpio[%0d:%0d] through block %0d", inputs[7], inputs[0], outputs[7], outputs[0], b);
            for (int g = 0; g < 32; g++) begin
                fabric.gpio_out_select[g] = 6'h3F;
                fabric.gpio_enable_config[g] = 0;
            end
            configure_gpio_path(inputs, outputs, b, polarity);
            write_gpio();
            gpio_drive_enable = 0;
            for (int m = 0; m < 8; m++)
                gpio_drive_enable[inputs[m]] = 1'b1;
            gpio_drive = random_word();
            spi_write_word(ADDRESS_RUN, 32'(1 << b));
            wait_cycles(10);
            for (int m = 0; m < 8; m++)
                check(gpio[outputs[m]] === (gpio_drive[inputs[m]] ^ polarity[m]), $sformatf("gpio[%0d] steady value", outputs[m]));
            value = 0;
            for (int g = 0; g < 32; g++)
                value[g] = (gpio[g] === 1'b1);
            expect_word("GPIO synchronized inputs", ADDRESS_GPIO_INPUTS, value);
            value = 0;
            for (int m = 0; m < 8; m++)
                value[outputs[m]] = gpio_drive[inputs[m]] ^ polarity[m];
            expect_word("GPIO output registers", ADDRESS_GPIO_OUTPUTS, value);
            for (int trial = 0; trial < 16; trial++)
                measure_gpio_latency(inputs[trial % 8], outputs[trial % 8], polarity[trial % 8]);
            for (int m = 0; m < 8; m++)
                check(!(pull_reads_z && gpio_reads_z[outputs[m]]), $sformatf("gpio[%0d] not driven as an output", outputs[m]));
            spi_write_word(ADDRESS_RUN, 0);
        end

        // Enable modes 2 and 3 from channel lines
        $display("[gpio_latency] output enable from channel lines");
        begin
            int sources [$];
            int line_of [$];
            sources.push_back(12 * num_blocks + 0);
            sources.push_back(12 * num_blocks + 1);
            for (int attempt = 0; attempt < 20; attempt++) begin
                check(route_sources(sources, line_of), "no routing for the enable lines");
                if (line_of[0] < 32)
                    break;
            end
            write_lines();
            for (int g = 0; g < 32; g++) begin
                fabric.gpio_out_select[g] = 6'h3F;
                fabric.gpio_enable_config[g] = 0;
            end
            gpio_drive_enable = 32'h3;
            gpio_drive = 0;
            fabric.gpio_out_select[4] = 6'(line_of[1]);
            fabric.gpio_out_select[5] = 6'(line_of[1]);
            if (line_of[0] < 16)
                fabric.gpio_enable_config[4] = 6'h20 | 6'(line_of[0]);
            else if (line_of[0] >= 16 && line_of[0] < 32)
                fabric.gpio_enable_config[4] = 6'h30 | 6'(line_of[0] - 16);
            else
                fabric.gpio_enable_config[4] = 6'h10;
            fabric.gpio_enable_config[5] = 6'h10;
            fabric.gpio_input_enable = 8'hFF;
            write_gpio();
            for (int trial = 0; trial < 4; trial++) begin
                gpio_drive[0] = trial[0];
                gpio_drive[1] = trial[1];
                wait_cycles(6);
                check(gpio[5] === trial[1], "gpio[5] does not follow its line");
                if (line_of[0] < 32) begin
                    if (trial[0])
                        check(gpio[4] === trial[1], "gpio[4] not driven while its enable line is 1");
                    else
                        check(floating(4), "gpio[4] driven while its enable line is 0");
                end
            end
        end
        gpio_drive_enable = 0;
        check_pal_lines();
        check_output_enables();
    endtask

    // Put GPIO input g on a free line from low to high; returns -1 when none can carry it
    function automatic int gpio_line(int g, int low, int high);
        for (int l = low; l <= high; l++)
            for (int select = 0; select < 16; select++)
                if (fabric.line_source(l, select) == 12 * num_blocks + g) begin
                    fabric.line_select[l] = 4'(select);
                    return l;
                end
        return -1;
    endfunction

    task automatic check_output_enables();
        int low_line;
        int high_line;
        bit [31:0] words [$];
        bit [31:0] bench_pins;
        $display("[gpio_latency] output enable modes 0 and 1 on every pad");
        chip_reset(20.0);

        // Carry gpio[0] on a line below 16 and gpio[31] on a line from 16 to 31
        low_line = gpio_line(0, 0, 15);
        high_line = gpio_line(31, 16, 31);
        check(low_line >= 0 && high_line >= 0, "no lines for the output enable sweep");
        if (low_line < 0 || high_line < 0)
            return;
        write_lines();
        bench_pins = 32'h8000_0001;
        gpio_drive = bench_pins;
        gpio_drive_enable = bench_pins;

        // Pads 0 to 15 output the line of gpio[31], pads 16 to 31 that of gpio[0]
        for (int g = 0; g < 32; g++) begin
            fabric.gpio_out_select[g] = 6'((g < 16) ? high_line : low_line);
            fabric.gpio_enable_config[g] = 0;
        end
        fabric.gpio_input_enable = 8'h81;
        write_gpio();
        wait_cycles(8);
        for (int g = 1; g < 31; g++)
            check(floating(g), $sformatf("gpio[%0d] driven with every enable in mode 0", g));

        // Enable one pad at a time, so that nothing else in its group changes
        for (int g = 0; g < 32; g++) begin
            if (bench_pins[g]) begin
                gpio_drive_enable[g] = 1'b0;
                wait_cycles(4);
            end
            spi_write_word(ADDRESS_GPIO + 16'(8 + g / 4), 32'h10 << (8 * (g % 4)));
            wait_cycles(8);
            check(gpio[g] === 1'b1, $sformatf("gpio[%0d] not driven in enable mode 1", g));
            for (int h = 0; h < 32; h++)
                if (h != g && !gpio_drive_enable[h])
                    check(floating(h), $sformatf("gpio[%0d] driven while only gpio[%0d] is enabled", h, g));
            spi_write_word(ADDRESS_GPIO + 16'(8 + g / 4), 32'h0);
            wait_cycles(8);
            check(floating(g), $sformatf("gpio[%0d] still driven after its enable returned to mode 0", g));
            gpio_drive_enable = bench_pins;
        end

        // Enable pads 1 to 15 from the line of gpio[0] and pads 16 to 30 from that of gpio[31]
        $display("[gpio_latency] output enable modes 2 and 3 on gpio[30:1]");
        words.delete();
        for (int w = 0; w < 8; w++) begin
            bit [31:0] value;
            value = 0;
            for (int j = 0; j < 4; j++) begin
                int g;
                g = 4 * w + j;
                if (g >= 1 && g < 16)
                    fabric.gpio_enable_config[g] = 6'h20 | 6'(low_line);
                else if (g >= 16 && g < 31)
                    fabric.gpio_enable_config[g] = 6'h30 | 6'(high_line - 16);
                value[8 * j +: 6] = fabric.gpio_enable_config[g];
            end
            words.push_back(value);
        end
        spi_write(ADDRESS_GPIO + 16'h8, words);
        for (int phase = 0; phase < 3; phase++) begin
            gpio_drive = {phase != 2, 30'h0, phase != 0};
            wait_cycles(6);
            for (int g = 1; g < 31; g++)
                if (phase == 1)
                    check(gpio[g] === 1'b1, $sformatf("gpio[%0d] not driven while its enable line is 1", g));
                else if ((g < 16) == (phase == 0))
                    check(floating(g), $sformatf("gpio[%0d] driven while its enable line is 0", g));
        end
        gpio_drive_enable = 0;
    endtask

    // SPI register port

    task automatic check_register_sweep();
        bit [31:0] stream_words [32][$];
        int checked_streams [$];
        bit [31:0] words [$];
        bit [31:0] expected [$];
        bit [31:0] value;
        $display("[spi] register write and read-back");
        words.delete();
        for (int w = 0; w < 35; w++)
            words.push_back(random_word());
        spi_write(block_address(0, 0), words);
        expected = words;
        spi_read(block_address(0, 0), 35, words);
        foreach (words[w])
            check_equal($sformatf("block 0 word %0d", w), words[w] & udb_block_model::word_mask(w), expected[w] & udb_block_model::word_mask(w));
        value = random_word();
        spi_write_word(block_address(num_blocks - 1, WORD_DREG), value);
        expect_word("DREG of the last block", block_address(num_blocks - 1, WORD_DREG), value);
        words.delete();
        for (int w = 0; w < 6; w++)
            words.push_back(random_word());
        spi_write(ADDRESS_LINE, words);
        expected = words;
        spi_read(ADDRESS_LINE, 6, words);
        foreach (words[w])
            check_equal($sformatf("line select word %0d", w), words[w], expected[w]);
        words.delete();
        for (int w = 0; w < 16; w++)
            words.push_back(random_word() & ((w < 8) ? 32'h3F3F_3F3F : 32'h0F0F_0F0F));
        spi_write(ADDRESS_GPIO, words);
        expected = words;
        spi_read(ADDRESS_GPIO, 16, words);
        foreach (words[w])
            check_equal($sformatf("GPIO word %0d", w), words[w] & 32'h3F3F_3F3F, expected[w]);
        value = random_word();
        spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, value);
        expect_word("GPIO input enable", ADDRESS_GPIO_INPUT_ENABLE, value & 32'hFF);
        for (int s = 0; s < 2 * num_blocks; s++) begin
            words.delete();
            words.push_back(random_word() & 32'h0000_0FFF);
            words.push_back(random_word() & 32'h0000_0FFF);
            spi_write(stream_address(s, 0), words);
            stream_words[s] = words;
        end
        for (int s = 2; s < 2 * num_blocks - 1; s++) begin
            spi_read(stream_address(s, 0), 2, words);
            check_equal($sformatf("STREAM_CONFIG %0d", s), words[0] & 32'h1FFF, stream_words[s][0]);
            check_equal($sformatf("STREAM_LENGTH %0d", s), words[1] & 32'h0FFF, stream_words[s][1]);
        end
        checked_streams = '{0, 1, 2 * num_blocks - 1};
        foreach (checked_streams[k]) begin
            int s;
            s = checked_streams[k];
            spi_read(stream_address(s, 0), 5, words);
            check_equal($sformatf("STREAM_CONFIG %0d", s), words[0] & 32'h1FFF, stream_words[s][0]);
            check_equal($sformatf("STREAM_LENGTH %0d", s), words[1] & 32'h0FFF, stream_words[s][1]);
            check_equal($sformatf("STREAM_STATUS %0d", s), words[2], 32'h8);
            check_equal($sformatf("STREAM_COUNT %0d", s), words[3], 32'h0);
        end
        value = random_word();
        spi_write_word(ADDRESS_IRQ_ENABLE, value);
        expect_word("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, value);
        spi_write_word(ADDRESS_IRQ_ENABLE, 0);

        // Broadcast block writes
        words.delete();
        for (int w = 0; w < 8; w++)
            words.push_back(random_word() & 32'hFFFF);
        spi_write(ADDRESS_ALL_BLOCKS, words);
        expected = words;
        spi_read(block_address(0, 0), 8, words);
        foreach (words[w])
            check_equal($sformatf("broadcast DYN%0d in block 0", w), words[w], expected[w]);
        for (int b = 1; b < num_blocks; b++)
            expect_word($sformatf("broadcast DYN7 in block %0d", b), block_address(b, 7), expected[7]);
        expect_word("broadcast range", ADDRESS_ALL_BLOCKS, 32'h0);

        // Read every word of every block after one broadcast burst
        $display("[spi] configuration words of every block");
        words.delete();
        for (int w = 0; w < 35; w++)
            words.push_back(random_word() & udb_block_model::word_mask(w));
        spi_write(ADDRESS_ALL_BLOCKS, words);
        expected = words;
        for (int b = 0; b < num_blocks; b++) begin
            spi_read(block_address(b, 0), 35, words);
            foreach (words[w])
                check_equal($sformatf("block %0d word %0d after a broadcast", b, w), words[w] & udb_block_model::word_mask(w), expected[w]);
        end
    endtask

    task automatic check_unlisted();
        bit [15:0] addresses [$];
        $display("[spi] unlisted addresses and read-only registers");
        addresses = '{16'h0800, 16'h1000 + 16'(64 * num_blocks), 16'h1024, 16'h103F,
                      16'h2009, 16'h2106, 16'h2213, 16'h2305, 16'h23F2, 16'hFFFF};
        foreach (addresses[k]) begin
            spi_write_word(addresses[k], 32'hFFFF_FFFF);
            expect_word("unlisted address", addresses[k], 32'h0);
        end
        spi_write_word(ADDRESS_CHIP_ID, 32'h0);
        expect_word("CHIP_ID", ADDRESS_CHIP_ID, CHIP_ID);
        spi_write_word(ADDRESS_NUM_BLOCKS, 32'h0);
        expect_word("NUM_BLOCKS", ADDRESS_NUM_BLOCKS, 32'(num_blocks));
        spi_write_word(ADDRESS_MBIST_CONTROL, 32'h0);
        expect_word("MBIST_CONTROL", ADDRESS_MBIST_CONTROL, 32'h0);
        spi_write_word(ADDRESS_STREAM_START, 32'h0);
        expect_word("STREAM_START", ADDRESS_STREAM_START, 32'h0);
        expect_word("STREAM_STOP", ADDRESS_STREAM_STOP, 32'h0);
        spi_write_word(stream_address(0, STREAM_COUNT), 32'h1234);
        expect_word("STREAM_COUNT after a write", stream_address(0, STREAM_COUNT), 32'h0);
        spi_write_word(stream_address(0, STREAM_POSITION), 32'h1234);
        expect_word("STREAM_POSITION after a write", stream_address(0, STREAM_POSITION), 32'h0);
    endtask

    // Burst of block words with a reset pulse ending at the given bit of the frame
    task automatic burst_with_reset(input int reset_end_bit, input real reset_length, input bit check_recovery);
        bit [31:0] words [$];
        bit [31:0] value;
        for (int w = 0; w < 8; w++)
            words.push_back(32'h0000_0101 * (w + 1));
        fork
            spi_write(block_address(0, 0), words);
            begin
                #(reset_end_bit * 2.0 * spi_half_ns - reset_length);
                pulse_reset(reset_length);
            end
        join
        spi_read(block_address(0, 0), 8, words);
        foreach (words[w])
            check_equal($sformatf("DYN%0d after a reset inside the burst (end at bit %0d)", w, reset_end_bit), words[w], 32'h0);
        if (check_recovery) begin
            words.delete();
            for (int w = 0; w < 8; w++)
                words.push_back(32'h0000_0101 * (w + 1));
            spi_write(block_address(0, 0), words);
            spi_read(block_address(0, 0), 8, words);
            foreach (words[w])
                check_equal($sformatf("DYN%0d in the frame after the reset", w), words[w], 32'h0000_0101 * (w + 1));
        end
    endtask

    // Start a write frame half a cycle after the release, inside the hold-off
    task automatic check_hold_off_frame();
        $display("[spi] frame started inside the reset hold-off");
        spi_write_word(ADDRESS_SCRATCH, 32'h0000_1357);
        rst_n_drive = 1'b0;
        #(20.0);
        @(negedge clk);
        rst_n_drive = 1'b1;

        // Keep spi_cs_n high until the second edge, where the clk domain leaves reset
        wait_cycles(2);
        #(period_ns / 2.0);
        spi_write_word(ADDRESS_SCRATCH, 32'h0BAD_0001);
        expect_word("scratch register after a frame inside the hold-off", ADDRESS_SCRATCH, 32'h0);
        spi_write_word(ADDRESS_SCRATCH, 32'h0000_2468);
        expect_word("scratch register written by the frame after the hold-off", ADDRESS_SCRATCH, 32'h0000_2468);
        spi_write_word(ADDRESS_SCRATCH, 32'h0);
    endtask

    task automatic test_spi();
        bit [31:0] words [$];
        bit [31:0] value;
        logic sample;
        bit [7:0] unknown_commands [6];
        unknown_commands = '{8'h00, 8'h01, 8'h05, 8'h0B, 8'h82, 8'hFF};

        // First frame after a short reset is a write
        $display("[spi] first frame after a 20 ns reset");
        spi_write_word(ADDRESS_SCRATCH, 32'h1234_5678);
        pulse_reset(20.0);
        wait_cycles(4);
        spi_write_word(ADDRESS_SCRATCH, 32'hCAFE_0001);
        expect_word("scratch register written by the first frame after reset", ADDRESS_SCRATCH, 32'hCAFE_0001);
        pulse_reset(20.0);
        wait_cycles(4);
        spi_write_word(ADDRESS_IRQ_ENABLE, 32'h00AB_00CD);
        expect_word("IRQ_ENABLE written by the first frame after reset", ADDRESS_IRQ_ENABLE, 32'h00AB_00CD);
        spi_write_word(ADDRESS_IRQ_ENABLE, 32'h0);
        check_hold_off_frame();

        // One-word frames closed 20 ns after the last edge, with the minimum gap
        $display("[spi] one-word frames");
        spi_gap_ns = 50;
        for (int w = 0; w < 4; w++)
            spi_write_word(block_address(1, w), 32'h0000_1100 + w);
        for (int w = 0; w < 8; w++)
            spi_write_word(block_address(1, w), 32'h0000_2200 + w);
        spi_read(block_address(1, 0), 8, words);
        foreach (words[w])
            check_equal($sformatf("DYN%0d after one-word frames", w), words[w], 32'h0000_2200 + w);
        spi_gap_ns = 60;

        // A one-word start must start its stream exactly once
        $display("[spi] one-word STREAM_START moves one word");
        chip_reset(20.0);
        spi_write_word(16'h0100, 32'h0BAD_F00D);
        spi_write_word(block_address(2, WORD_DCFG), 32'h0000_0020);
        configure_stream(4, 32'h0000_0100, 1);
        spi_write_word(ADDRESS_RUN, 32'h4);
        spi_write_word(ADDRESS_STREAM_START, 32'h10);
        wait_cycles(60);
        expect_word("STREAM_STATUS after a one-word stream", stream_address(4, STREAM_STATUS), 32'h0A);
        expect_word("STREAM_COUNT after a one-word stream", stream_address(4, STREAM_COUNT), 32'h1);
        spi_read_word(block_address(2, WORD_STATUS), value);
        check(value[22:20] == 4 && value[28:27] == 0, $sformatf("block 2 holds more than one word (STATUS 0x%08h)", value));
        expect_word("IRQ_STATUS done bit", ADDRESS_IRQ_STATUS, 32'h10);
        spi_write_word(ADDRESS_IRQ_ENABLE, 32'h10);
        #(10.0);
        check(irq === 1'b1, "irq low with an enabled done bit");
        spi_write_word(stream_address(4, STREAM_STATUS), 32'h2);
        expect_word("IRQ_STATUS after STREAM_STATUS clear", ADDRESS_IRQ_STATUS, 32'h0);
        check(irq === 1'b0, "irq high after the done bit was cleared");
        spi_write_word(ADDRESS_IRQ_ENABLE, 32'h0);
        spi_write_word(ADDRESS_RUN, 32'h0);

        // Reset between frames must not repeat the last write
        $display("[spi] reset between frames");
        for (int k = 0; k < 4; k++) begin
            spi_gap_ns = 0;
            spi_write_word(ADDRESS_SCRATCH, 32'h0F0F_0000 + k);
            spi_gap_ns = 60;
            #(2.0 + 5.0 * k);
            pulse_reset(20.0);
            wait_cycles(4);
            expect_word("scratch register after a reset between frames", ADDRESS_SCRATCH, 32'h0);
        end

        // Reset ending inside a write burst
        $display("[spi] reset ending inside a burst");
        burst_with_reset(100, 20.0, 1);
        burst_with_reset(56, 40.0, 0);
        burst_with_reset(13, 20.0, 1);

        // Frame dropped at spi_cs_n high inside a word
        $display("[spi] frame ending inside a word");
        words = '{32'h11, 32'h22, 32'h33};
        spi_write(block_address(0, 0), words);
        words = '{32'hA1, 32'hA2};
        spi_header(8'h02, block_address(0, 0));
        spi_send_word(32'hA1);
        spi_send_word(32'hA2);
        for (int i = 0; i < 17; i++)
            spi_bit(1'b1, sample);
        spi_close();
        expect_word("DYN0 of a cut frame", block_address(0, 0), 32'hA1);
        expect_word("DYN1 of a cut frame", block_address(0, 1), 32'hA2);
        expect_word("DYN2 after the cut word", block_address(0, 2), 32'h33);

        // Unknown commands are ignored with MISO low
        $display("[spi] unknown commands");
        spi_write_word(ADDRESS_SCRATCH, 32'h0000_AAAA);
        foreach (unknown_commands[k]) begin
            bit [7:0] command;
            command = unknown_commands[k];
            spi_header(command, ADDRESS_SCRATCH);
            for (int i = 0; i < 64; i++) begin
                spi_bit(i[0], sample);
                check(!spi_sample_floating && sample === 1'b0, $sformatf("spi_miso not 0 after command 0x%02h", command));
            end
            spi_close();
        end
        expect_word("scratch register after unknown commands", ADDRESS_SCRATCH, 32'h0000_AAAA);

        // Second target on the bus
        $display("[spi] second target sharing MISO");
        for (int k = 0; k < 2; k++) begin
            bit [31:0] reply;
            bit [31:0] frame;
            frame = 32'h0220_0200 | k;
            peer_cs_n = 1'b0;
            #(spi_half_ns);
            for (int i = 31; i >= 0; i--) begin
                spi_bit(frame[i], sample);
                reply[i] = (sample === 1'b1);
                check(!spi_sample_floating, "spi_miso not driven by the second target");
            end
            peer_cs_n = 1'b1;
            #(60.0);
            check_equal("reply of the second target", reply, 32'hA5C3_0F96);
            check_equal("word seen by the second target", peer_received, frame);
            check(miso_floating, "spi_miso driven after the second target's frame");
        end
        expect_word("scratch register after frames to the second target", ADDRESS_SCRATCH, 32'h0000_AAAA);
        spi_write_word(ADDRESS_SCRATCH, 32'h0);

        // Burst reads and writes in memory
        $display("[spi] memory bursts");
        words.delete();
        for (int k = 0; k < 16; k++)
            words.push_back(random_word());
        write_memory_words(16'h7F0, words);
        spi_read(16'h7F0, 16, words);
        foreach (words[k])
            check_equal($sformatf("memory word 0x%03h", 16'h7F0 + k), words[k], engine.memory[16'h7F0 + k]);
        expect_word("address 0x0800 above the memory", 16'h0800, 32'h0);

        check_unlisted();
        check_register_sweep();
    endtask

    // JTAG TAP and memory BIST

    task automatic read_mbist_status_tap(output bit [9:0] status);
        bit [127:0] data_out;
        jtag_load(INSTRUCTION_MBIST_STATUS);
        jtag_shift_dr(10, 128'h0, data_out);
        status = data_out[9:0];
    endtask

    // Poll MBIST_STATUS from the TAP until done and not busy
    task automatic wait_mbist_done_tap(output bit [9:0] status);
        int polls;
        polls = 0;
        do begin
            read_mbist_status_tap(status);
            polls++;
        end while (!(status[8] && !status[9]) && polls < 40);
    endtask

    // Send two memory words while MBIST runs, which must wait for it and then land
    task automatic memory_writes_during_mbist();
        bit [127:0] data_out;
        bit [31:0] words [$];
        bit [31:0] readback [$];
        bit [9:0] status;

        $display("[jtag] memory writes held behind MBIST");
        words.push_back(random_word() | 32'h1);
        words.push_back(random_word() | 32'h1);
        jtag_load(INSTRUCTION_MBIST_START);
        jtag_shift_dr(1, 128'h1, data_out);
        spi_write(16'h0123, words);
        read_mbist_status_tap(status);
        check(status[9] == 1'b1, $sformatf("MBIST_STATUS 0x%03h no longer busy after the memory frame", status));

        // Poll from the TAP only, because SPI requests must not pile up behind the held writes
        wait_mbist_done_tap(status);
        check_equal("MBIST_STATUS with memory writes held behind it", status, 10'h100);
        spi_read(16'h0123, 2, readback);
        foreach (readback[k])
            check_equal($sformatf("memory word 0x%03h written during MBIST", 16'h0123 + k), readback[k], words[k]);
    endtask

    // Scan into IR or DR from Run-Test/Idle and stop with TCK high in the
    // Update state, ahead of its falling edge
    task automatic jtag_scan_to_update(input bit instruction_scan, input int length, input bit [127:0] data_in);
        logic tdo;
        jtag_cycle(1'b1, 1'b0, tdo);
        if (instruction_scan)
            jtag_cycle(1'b1, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
        jtag_cycle(1'b0, 1'b0, tdo);
        for (int i = 0; i < length; i++)
            jtag_cycle(i == length - 1, data_in[i], tdo);
        jtag_tms_drive = 1'b1;
        #(TCK_HALF_NS);
        jtag_tck_drive = 1'b1;
        tap_state = tap_next(tap_state, 1'b1);
        #(TCK_HALF_NS);
        check(tap_state == TAP_UPDATE_IR || tap_state == TAP_UPDATE_DR, "bench TAP tracker not in an Update state");
    endtask

    // Return the boundary register's contents for the given pad drivers
    function automatic bit [127:0] boundary_drivers(bit [31:0] outputs, bit [31:0] enables, bit miso, bit miso_enable,
                                                     bit irq_value);
        bit [127:0] data = 0;
        for (int g = 0; g < 32; g++) begin
            data[boundary_bit(3 * g + 1)] = outputs[g];
            data[boundary_bit(3 * g + 2)] = enables[g];
        end
        data[boundary_bit(103)] = miso;
        data[boundary_bit(104)] = miso_enable;
        data[boundary_bit(105)] = irq_value;
        return data;
    endfunction

    // Compare every output pin with the given drivers, one error a call
    task automatic check_pad_drivers(input string when, input bit [31:0] outputs, input bit [31:0] enables, input bit miso,
                                     input bit miso_enable, input bit irq_value);
        int wrong = 0;
        string first = "";
        for (int g = 0; g < 32; g++) begin
            if (enables[g] ? gpio[g] !== outputs[g] : !floating(g)) begin
                if (wrong == 0)
                    first = $sformatf("gpio[%0d] reads %b, expected %s", g, gpio[g], enables[g] ? (outputs[g] ? "1" : "0") : "z");
                wrong++;
            end
        end
        if (miso_enable ? spi_miso !== miso : !miso_floating) begin
            if (wrong == 0)
                first = $sformatf("spi_miso reads %b", spi_miso);
            wrong++;
        end
        if (irq !== irq_value) begin
            if (wrong == 0)
                first = $sformatf("irq reads %b", irq);
            wrong++;
        end
        check(wrong == 0, $sformatf("%0d pins not on their drivers %s, first %s", wrong, when, first));
    endtask

    // Check that EXTEST, its update stage and the MBIST start take effect on
    // the falling edge in Update-IR and Update-DR, with TCK stopped low
    task automatic check_update_edges();
        bit [127:0] data_out;
        bit [31:0] outputs;
        bit [31:0] enables;
        bit [31:0] value;
        bit [9:0] status;
        bit irq_before;
        logic tdo;

        $display("[jtag] EXTEST takes over the pads on the falling edge in Update-IR");
        gpio_drive_enable = 32'h0;
        outputs = 32'hB5C3_3CA5;
        enables = 32'hF0FF_0FF0;
        jtag_load(INSTRUCTION_SAMPLE);
        jtag_shift_dr(BOUNDARY_LENGTH, boundary_drivers(outputs, enables, 1'b1, 1'b1, 1'b1), data_out);
        #(10.0);
        irq_before = irq;
        check_pad_drivers("under PRELOAD", 32'h0, 32'h0, 1'b0, 1'b0, irq_before);
        extest_active = 1;
        jtag_scan_to_update(1'b1, 4, {124'h0, INSTRUCTION_EXTEST});
        check_pad_drivers("in Update-IR before the falling edge", 32'h0, 32'h0, 1'b0, 1'b0, irq_before);
        jtag_tck_drive = 1'b0;
        #(10.0);
        check_pad_drivers("10 ns after the falling edge in Update-IR", outputs, enables, 1'b1, 1'b1, 1'b1);
        #(140.0);
        check_pad_drivers("150 ns into the low phase of Update-IR", outputs, enables, 1'b1, 1'b1, 1'b1);
        jtag_cycle(1'b0, 1'b0, tdo);
        check_pad_drivers("in Run-Test/Idle after Update-IR", outputs, enables, 1'b1, 1'b1, 1'b1);

        $display("[jtag] the update stage drives the pads from the falling edge in Update-DR");
        jtag_scan_to_update(1'b0, BOUNDARY_LENGTH, boundary_drivers(~outputs, enables ^ 32'h0000_FFFF, 1'b0, 1'b1, 1'b0));
        check_pad_drivers("in Update-DR before the falling edge", outputs, enables, 1'b1, 1'b1, 1'b1);
        jtag_tck_drive = 1'b0;
        #(10.0);
        check_pad_drivers("10 ns after the falling edge in Update-DR", ~outputs, enables ^ 32'h0000_FFFF, 1'b0, 1'b1, 1'b0);
        #(140.0);
        check_pad_drivers("150 ns into the low phase of Update-DR", ~outputs, enables ^ 32'h0000_FFFF, 1'b0, 1'b1, 1'b0);
        jtag_cycle(1'b0, 1'b0, tdo);

        $display("[jtag] jtag_trst_n releases the pads without a TCK edge");
        jtag_trst_n_drive = 1'b0;
        #(10.0);
        check_pad_drivers("10 ns into a jtag_trst_n pulse in EXTEST", 32'h0, 32'h0, 1'b0, 1'b0, irq_before);
        jtag_reset_pulse(40.0);
        extest_active = 0;
        jtag_idle_from_reset();
        jtag_check_idcode("after jtag_trst_n in EXTEST");

        $display("[jtag] MBIST starts on the falling edge in Update-DR");
        expect_word("MBIST_STATUS over SPI before the start", ADDRESS_MBIST_STATUS, 32'h0);
        jtag_load(INSTRUCTION_MBIST_START);
        jtag_scan_to_update(1'b0, 1, 128'h1);
        jtag_tck_drive = 1'b0;
        spi_read_word(ADDRESS_MBIST_STATUS, value);
        check(value[9] == 1'b1, $sformatf("MBIST_STATUS 0x%03h not busy with TCK stopped low in Update-DR", value));
        jtag_cycle(1'b0, 1'b0, tdo);
        wait_mbist_done_tap(status);
        check_equal("MBIST_STATUS after the start in Update-DR", status, 10'h100);
    endtask

    task automatic test_jtag();
        bit [127:0] data_out;
        bit [127:0] data_in;
        bit [31:0] value;
        bit [31:0] words [$];
        bit [9:0] status;
        bit [3:0] captured;
        logic tdo;
        int polls;

        $display("[jtag] IDCODE right after jtag_trst_n");
        jtag_reset_pulse(20.0);
        jtag_idle_from_reset();
        jtag_check_idcode("in the first cycles after jtag_trst_n");
        jtag_shift_ir(INSTRUCTION_BYPASS, captured);
        check_equal("instruction register capture", captured, 4'b0001);
        jtag_logic_reset();
        jtag_idle_from_reset();
        jtag_check_idcode("after Test-Logic-Reset through TMS");

        $display("[jtag] BYPASS");
        jtag_load(INSTRUCTION_BYPASS);
        data_in = {96'h0, 32'h9E37_79B9};
        jtag_shift_dr(33, data_in, data_out);
        check(data_out[0] == 1'b0, "BYPASS capture is not 0");
        check_equal("BYPASS shift", data_out[32:1], data_in[31:0]);
        jtag_load(4'b0110);
        jtag_shift_dr(9, 128'h1AB, data_out);
        check_equal("unused instruction acting as BYPASS", data_out[8:1], 8'hAB);

        $display("[jtag] SAMPLE/PRELOAD");
        gpio_drive_enable = 32'hFFFF_FFFF;
        gpio_drive = 32'hC3A5_0F96;
        spi_mosi_drive = 1'b1;
        wait_cycles(4);
        jtag_load(INSTRUCTION_SAMPLE);
        data_in = 0;
        for (int g = 0; g < 32; g++) begin
            data_in[boundary_bit(3 * g + 1)] = g[0];
            data_in[boundary_bit(3 * g + 2)] = (g % 3 == 0);
        end
        data_in[boundary_bit(103)] = 1'b1;
        data_in[boundary_bit(104)] = 1'b1;
        data_in[boundary_bit(105)] = 1'b1;
        jtag_shift_dr(BOUNDARY_LENGTH, data_in, data_out);
        for (int g = 0; g < 32; g++)
            check(data_out[boundary_bit(3 * g)] == gpio_drive[g], $sformatf("SAMPLE input cell of gpio[%0d]", g));
        check(data_out[boundary_bit(97)] == 1'b1, "SAMPLE input cell of rst_n");
        check(data_out[boundary_bit(98)] == 1'b0, "SAMPLE input cell of spi_sck");
        check(data_out[boundary_bit(99)] == 1'b1, "SAMPLE input cell of spi_cs_n");
        check(data_out[boundary_bit(100)] == 1'b1, "SAMPLE input cell of spi_mosi");
        check(data_out[boundary_bit(101)] == 1'b0, "SAMPLE input cell of test_mode");
        check(data_out[boundary_bit(102)] == 1'b0, "SAMPLE input cell of scan_en");
        check(data_out[boundary_bit(105)] == irq, "SAMPLE output cell of irq");
        spi_mosi_drive = 1'b0;

        $display("[jtag] EXTEST drives the preloaded values");
        gpio_drive_enable = 32'h0;
        for (int g = 0; g < 32; g++)
            if (g % 3 != 0)
                gpio_drive_enable[g] = 1'b1;
        gpio_drive = 32'h0F0F_5A5A;
        extest_active = 1;
        jtag_load(INSTRUCTION_EXTEST);
        #(10.0);
        for (int g = 0; g < 32; g++)
            if (g % 3 == 0)
                check(gpio[g] === g[0], $sformatf("EXTEST value on gpio[%0d]", g));
        check(spi_miso === 1'b1, "EXTEST value on spi_miso");
        check(irq === 1'b1, "EXTEST value on irq");
        data_in = 0;
        for (int g = 0; g < 32; g++)
            data_in[boundary_bit(3 * g + 1)] = 1'b1;
        data_in[boundary_bit(103)] = 1'b1;
        jtag_shift_dr(BOUNDARY_LENGTH, data_in, data_out);
        for (int g = 0; g < 32; g++)
            if (g % 3 != 0)
                check(data_out[boundary_bit(3 * g)] == gpio_drive[g], $sformatf("EXTEST input cell of gpio[%0d]", g));
        #(10.0);
        for (int g = 0; g < 32; g++)
            check(g % 3 != 0 || floating(g), $sformatf("gpio[%0d] still driven after the enable cell was cleared", g));
        check(miso_floating, "spi_miso driven after its enable cell was cleared");
        jtag_logic_reset();
        extest_active = 0;
        gpio_drive_enable = 32'h0;
        #(10.0);
        for (int g = 0; g < 32; g++)
            check(floating(g), $sformatf("gpio[%0d] driven after leaving EXTEST", g));
        jtag_idle_from_reset();
        jtag_check_idcode("after EXTEST");

        check_update_edges();

        $display("[jtag] memory BIST from the TAP");
        words.delete();
        for (int k = 0; k < 16; k++)
            words.push_back(random_word() | 32'h1);
        spi_write(16'h03F8, words);
        jtag_load(INSTRUCTION_MBIST_START);
        jtag_shift_dr(1, 128'h1, data_out);
        read_mbist_status_tap(status);
        check(status[9] == 1'b1, $sformatf("MBIST_STATUS 0x%03h not busy after the start", status));
        wait_mbist_done_tap(status);
        check_equal("MBIST_STATUS from the TAP", status, 10'h100);
        expect_word("MBIST_STATUS over SPI after the TAP start", ADDRESS_MBIST_STATUS, 32'h100);
        spi_read(16'h03F8, 16, words);
        foreach (words[k])
            check_equal("memory word after MBIST", words[k], 32'h0);
        memory_writes_during_mbist();

        $display("[jtag] memory BIST from SPI");
        words.delete();
        for (int k = 0; k < 16; k++)
            words.push_back(random_word() | 32'h1);
        spi_write(16'h0010, words);
        spi_write_word(ADDRESS_MBIST_CONTROL, 32'h1);
        spi_read_word(ADDRESS_MBIST_STATUS, value);
        check(value[9] == 1'b1, $sformatf("MBIST_STATUS 0x%03h not busy after the SPI start", value));
        polls = 0;
        do begin
            spi_read_word(ADDRESS_MBIST_STATUS, value);
            polls++;
        end while (!(value[8] && !value[9]) && polls < 40);
        check_equal("MBIST_STATUS over SPI", value, 32'h100);
        spi_read(16'h0010, 16, words);
        foreach (words[k])
            check_equal("memory word after the SPI MBIST", words[k], 32'h0);
        read_mbist_status_tap(status);
        check_equal("MBIST_STATUS from the TAP after the SPI start", status, 10'h100);
        jtag_load(INSTRUCTION_IDCODE);
        jtag_check_idcode("after MBIST");
    endtask

    // Resets alone, together, in traffic and across the SPI word crossing

    // Run block 0 on all-ones words, so every decoded field holds 1 at the reset
    task automatic run_all_ones();
        bit [31:0] words [$];
        for (int w = 0; w < 35; w++)
            words.push_back(32'hFFFF_FFFF);
        spi_write(block_address(0, 0), words);
        spi_write_word(ADDRESS_RUN, 32'h1);
    endtask

    // Check that the first running cycle executes the cleared instruction register
    task automatic check_first_running_cycle(input string when);
        spi_write_word(block_address(0, WORD_DYN), 32'h0000_0222);
        spi_write_word(block_address(0, WORD_DREG), 32'h5533_11AA);
        spi_write_word(ADDRESS_RUN, 32'h1);
        spi_write_word(ADDRESS_RUN, 32'h0);
        expect_word({"DREG after A0 or D1 from the first running cycle", when}, block_address(0, WORD_DREG), 32'h5533_11FF);
        spi_write_word(block_address(0, WORD_DYN), 32'h0);
    endtask

    task automatic test_resets();
        bit [31:0] value;
        bit [31:0] words [$];
        bit [127:0] data_out;
        bit [3:0] captured;
        int flag_total;

        $display("[resets] rst_n alone at 20 ns");
        spi_write_word(ADDRESS_SCRATCH, 32'h0000_FFFF);

        run_all_ones();
        spi_write_word(block_address(0, WORD_DREG), 32'h1234_5678);
        spi_write_word(ADDRESS_LINE, 32'h1111_1111);
        spi_write_word(ADDRESS_GPIO, 32'h0101_0101);
        spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, 32'hFF);
        spi_write_word(stream_address(3, STREAM_CONFIG), 32'h0000_0123);
        jtag_idle_from_reset();
        jtag_load(INSTRUCTION_BYPASS);
        @(posedge clk);
        #(period_ns * (random_word() % 100) / 100.0);
        pulse_reset(20.0);
        wait_cycles(4);
        spi_write_word(ADDRESS_SCRATCH, 32'h0000_0055);
        expect_word("scratch register written right after rst_n", ADDRESS_SCRATCH, 32'h55);
        expect_word("DREG after rst_n", block_address(0, WORD_DREG), 32'h0);
        expect_word("line select after rst_n", ADDRESS_LINE, 32'h0);
        expect_word("GPIO select after rst_n", ADDRESS_GPIO, 32'h0);
        expect_word("GPIO input enable after rst_n", ADDRESS_GPIO_INPUT_ENABLE, 32'h0);
        expect_word("STREAM_CONFIG after rst_n", stream_address(3, STREAM_CONFIG), 32'h0);
        expect_word("RUN after rst_n", ADDRESS_RUN, 32'h0);
        spi_read(block_address(0, 0), 36, words);
        foreach (words[w])
            check_equal($sformatf("block 0 word %0d after rst_n", w), words[w], 32'h0);
        jtag_shift_dr(9, 128'h155, data_out);
        check_equal("BYPASS kept through rst_n", data_out[8:0], 9'h0AA);

        $display("[resets] first running cycle after rst_n");
        check_first_running_cycle("");
        words.delete();

        $display("[resets] jtag_trst_n alone at 20 ns");
        jtag_reset_pulse(20.0);
        jtag_idle_from_reset();
        jtag_check_idcode("right after jtag_trst_n");
        expect_word("scratch register kept through jtag_trst_n", ADDRESS_SCRATCH, 32'h55);

        $display("[resets] both resets together");
        jtag_load(INSTRUCTION_BYPASS);
        rst_n_drive = 1'b0;
        jtag_trst_n_drive = 1'b0;
        #(20.0);
        rst_n_drive = 1'b1;
        jtag_trst_n_drive = 1'b1;
        tap_state = TAP_RESET;
        fork
            begin
                wait_cycles(4);
                spi_write_word(ADDRESS_SCRATCH, 32'h0000_00AA);
            end
            begin
                jtag_idle_from_reset();
                jtag_check_idcode("after both resets");
            end
        join
        expect_word("scratch register after both resets", ADDRESS_SCRATCH, 32'hAA);

        // Every register must clear without a clock edge. A release in function
        // mode opens every clock gate for the two synchronizer edges, so leave the
        // reset in test mode, where the gates follow scan_en alone.
        $display("[resets] rst_n with clk stopped, released in test mode");
        words.delete();
        for (int w = 0; w < 16; w++)
            words.push_back(32'h3F3F_3F3F);
        spi_write(ADDRESS_GPIO, words);
        words = '{6{32'hFFFF_FFFF}};
        spi_write(ADDRESS_LINE, words);
        run_all_ones();
        @(negedge clk);
        clock_running = 0;
        #(period_ns);
        pulse_reset(20.0);
        test_mode_drive = 1'b1;
        #(period_ns);
        clock_running = 1;
        wait_cycles(4);
        @(negedge clk);
        test_mode_drive = 1'b0;
        wait_cycles(4);
        #(1.0);
        expect_word("RUN after rst_n with clk stopped", ADDRESS_RUN, 32'h0);
        spi_read(block_address(0, 0), 36, words);
        foreach (words[w])
            check_equal($sformatf("block 0 word %0d after rst_n with clk stopped", w), words[w], 32'h0);
        spi_read(ADDRESS_GPIO, 16, words);
        foreach (words[w])
            check_equal($sformatf("GPIO word %0d after rst_n with clk stopped", w), words[w], 32'h0);
        spi_read(ADDRESS_LINE, 6, words);
        foreach (words[w])
            check_equal($sformatf("line select word %0d after rst_n with clk stopped", w), words[w], 32'h0);
        check_first_running_cycle(" after rst_n with clk stopped");
        words.delete();

        $display("[resets] rst_n in mid-traffic");
        default_streaming_layout(8);
        configure_gated_blocks();
        configure_streaming_block(0);
        begin
            int sources [$];
            int line_of [$];
            sources.push_back(12 * num_blocks);
            check(route_sources(sources, line_of), "no routing for gpio[0]");
            write_lines();
            gpio_drive[0] = 1'b1;
            gpio_drive_enable = 32'h1;
            spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, 32'h1);
            spi_write_word(ADDRESS_GPIO + 16'h0005, 32'h0101_0101 * line_of[0]);
            spi_write_word(ADDRESS_GPIO + 16'h000D, 32'h1010_1010);
        end
        spi_write_word(ADDRESS_RUN, 32'h1);
        spi_write_word(ADDRESS_STREAM_START, 32'h3);
        wait_cycles(300);
        check(gpio[23:20] === 4'hF, "gpio[23:20] not driven high before the reset");
        jtag_load(INSTRUCTION_IDCODE);
        for (int w = 0; w < 8; w++)
            words.push_back(32'h0000_4000 + w);
        fork
            spi_write(block_address(2, 0), words);
            jtag_check_idcode("across an rst_n pulse");
            begin
                #(2500.0);
                rst_n_drive = 1'b0;
                #(5.0);
                for (int g = 20; g < 24; g++)
                    check(floating(g), $sformatf("gpio[%0d] driven during rst_n", g));
                #(15.0);
                rst_n_drive = 1'b1;
            end
        join
        spi_read(stream_address(0, STREAM_CONFIG), 5, words);
        foreach (words[k])
            check_equal($sformatf("stream 0 word %0d after rst_n in traffic", k), words[k], (k == STREAM_STATUS) ? 32'h8 : 32'h0);
        expect_word("STREAM_STATUS 1 after rst_n in traffic", stream_address(1, STREAM_STATUS), 32'h8);
        expect_word("RUN after rst_n in traffic", ADDRESS_RUN, 32'h0);
        expect_word("CLOCK_STATUS after rst_n in traffic", ADDRESS_CLOCK_STATUS, 32'h0);
        spi_read(block_address(2, 0), 8, words);
        foreach (words[w])
            check_equal("block 2 DYN after a reset inside its burst", words[w], 32'h0);
        spi_read(block_address(0, WORD_DREG), 2, words);
        check_equal("block 0 DREG after rst_n in traffic", words[0], 32'h0);
        check_equal("block 0 STATUS after rst_n in traffic", words[1], 32'h0);
        fabric.clear();
        configure_gated_blocks();
        configure_streaming_block(0);
        spi_write_word(ADDRESS_RUN, 32'h1);
        spi_write_word(ADDRESS_STREAM_START, 32'h3);
        wait_cycles(600);
        finish_streaming(16'h1, flag_total);

        $display("[resets] spi_cs_n high as the frame reset");
        spi_gap_ns = 50;
        spi_write_word(ADDRESS_SCRATCH, 32'h0000_0777);
        spi_header(8'h02, ADDRESS_SCRATCH);
        begin
            logic sample;
            for (int i = 0; i < 31; i++)
                spi_bit(1'b1, sample);
        end
        spi_close();
        spi_write_word(ADDRESS_SCRATCH, 32'h0000_0999);
        spi_gap_ns = 60;
        expect_word("scratch register after a frame cut by spi_cs_n", ADDRESS_SCRATCH, 32'h999);
        spi_header(8'h02, ADDRESS_SCRATCH);
        begin
            logic sample;
            for (int i = 0; i < 31; i++)
                spi_bit(1'b1, sample);
        end
        spi_close();
        expect_word("scratch register after a word cut by spi_cs_n", ADDRESS_SCRATCH, 32'h999);

        $display("[resets] rst_n at each cycle of the SPI word crossing");
        for (int k = -6; k <= 24; k++) begin
            spi_gap_ns = 0;
            spi_header(8'h02, ADDRESS_SCRATCH);
            if (k <= 2) begin
                // start the pulse k cycles from the last rising edge, inside the frame
                fork
                    spi_send_word(32'h00C0_0000 + k);
                    begin
                        #(31 * 2.0 * spi_half_ns + spi_half_ns + k * period_ns);
                        pulse_reset(20.0);
                    end
                join
                spi_close();
            end else begin
                spi_send_word(32'h00C0_0000 + k);
                spi_close();
                wait_cycles(k - 3);
                #(period_ns * (random_word() % 100) / 100.0);
                pulse_reset(20.0);
            end
            spi_gap_ns = 60;
            wait_cycles(4);
            expect_word($sformatf("scratch register after rst_n %0d cycles from the last edge", k), ADDRESS_SCRATCH, 32'h0);
            if (k % 8 == 0) begin
                spi_write_word(ADDRESS_SCRATCH, 32'h00D0_0000 + k);
                expect_word("scratch register written after the crossing reset", ADDRESS_SCRATCH, 32'h00D0_0000 + k);
            end
        end
    endtask

    // Random PAL and datapath against the model, observed at the GPIO pins

    function automatic bit [15:0] random_instruction();
        bit [15:0] value;
        value = random_word();
        if (random_range(0, 3) != 0)
            value[15] = 1'b0;
        return value;
    endfunction

    function automatic bit [5:0] random_pal_select(int gpio_lines [$], int output_lines [$]);
        case (random_range(0, 9))
            0, 1, 2, 3: return 6'(gpio_lines[random_range(0, gpio_lines.size() - 1)]);
            4, 5: return 6'(output_lines[random_range(0, output_lines.size() - 1)]);
            6, 7: return 6'(random_range(48, 59));
            default: return 6'(random_range(0, 63));
        endcase
    endfunction

    function automatic bit [11:0] sparse_mask(int one_in);
        bit [11:0] value;
        for (int i = 0; i < 12; i++)
            value[i] = (random_range(0, one_in - 1) == 0);
        return value;
    endfunction

    // Find run start and stop cycles that explain the recorded pins and the final registers
    function automatic bit match_trace(udb_fabric_model start, int lower, longint run_cycle, longint stop_cycle,
                                       bit [31:0] final_words [4], output string report);
        bit [15:0] mask;
        int best_length;
        longint last;
        mask = 16'(3 << lower);
        best_length = -1;
        last = trace_first_cycle + output_trace.size() - 1;
        report = "no start cycle fits the first recorded cycle";
        for (longint t0 = run_cycle + 1; t0 <= run_cycle + 44; t0++) begin
            udb_fabric_model running;
            bit fits;
            longint n;
            running = start.clone();
            fits = 1;
            for (n = trace_first_cycle + 1; n < stop_cycle && fits; n++) begin
                running.step((n >= t0) ? mask : 16'h0, input_trace[n - 1 - trace_first_cycle]);
                if ((running.pin_values() & 32'hFFFF_FF00) != (output_trace[n - trace_first_cycle] & 32'hFFFF_FF00)) begin
                    fits = 0;
                    if (n - trace_first_cycle > best_length) begin
                        bit [31:0] difference;
                        int pin;
                        best_length = n - trace_first_cycle;
                        difference = (running.pin_values() ^ output_trace[n - trace_first_cycle]) & 32'hFFFF_FF00;
                        pin = 8;
                        while (!difference[pin])
                            pin++;
                        report = $sformatf("start %0d: gpio[%0d] (block %0d output %0d) reads %0d at cycle %0d, model %0d, block STATUS 0x%08h DCFG 0x%08h instruction 0x%04h",
                                           t0, pin, lower + (pin - 8) / 12, (pin - 8) % 12, output_trace[n - trace_first_cycle][pin], n,
                                           running.pin_values() >> pin & 1, running.blocks[lower + (pin - 8) / 12].read_word(WORD_STATUS),
                                           running.blocks[lower + (pin - 8) / 12].dcfg, running.blocks[lower + (pin - 8) / 12].instruction);
                    end
                end
            end
            if (!fits)
                continue;
            for (longint t1 = stop_cycle; t1 <= stop_cycle + 44 && fits; t1++) begin
                udb_fabric_model frozen;
                bit stopped_fits;
                running.step(mask, input_trace[t1 - 1 - trace_first_cycle]);
                if ((running.pin_values() & 32'hFFFF_FF00) != (output_trace[t1 - trace_first_cycle] & 32'hFFFF_FF00)) begin
                    fits = 0;
                    report = $sformatf("start %0d: pins 0x%08h at cycle %0d, model 0x%08h before the stop", t0,
                                       output_trace[t1 - trace_first_cycle], t1, running.pin_values());
                    break;
                end
                frozen = running.clone();
                stopped_fits = 1;
                for (longint m = t1 + 1; m <= last && stopped_fits; m++) begin
                    frozen.step(16'h0, input_trace[m - 1 - trace_first_cycle]);
                    if ((frozen.pin_values() & 32'hFFFF_FF00) != (output_trace[m - trace_first_cycle] & 32'hFFFF_FF00))
                        stopped_fits = 0;
                end
                if (!stopped_fits)
                    continue;
                if (frozen.blocks[lower].read_word(WORD_DREG) == final_words[0] &&
                    frozen.blocks[lower].read_word(WORD_STATUS) == final_words[1] &&
                    frozen.blocks[lower + 1].read_word(WORD_DREG) == final_words[2] &&
                    frozen.blocks[lower + 1].read_word(WORD_STATUS) == final_words[3]) begin
                    report = $sformatf("ran from cycle %0d to %0d", t0, t1);
                    return 1;
                end
                report = $sformatf("pins fit from %0d to %0d, registers 0x%08h 0x%08h 0x%08h 0x%08h, model 0x%08h 0x%08h 0x%08h 0x%08h",
                                   t0, t1, final_words[0], final_words[1], final_words[2], final_words[3],
                                   frozen.blocks[lower].read_word(WORD_DREG), frozen.blocks[lower].read_word(WORD_STATUS),
                                   frozen.blocks[lower + 1].read_word(WORD_DREG), frozen.blocks[lower + 1].read_word(WORD_STATUS));
            end
        end
        return 0;
    endfunction

    task automatic random_logic_case(input int iteration);
        int lower;
        int sources [$];
        int line_of [$];
        int gpio_lines [$];
        int output_lines [$];
        bit [31:0] words [$];
        bit [31:0] final_words [4];
        longint run_cycle;
        longint stop_cycle;
        udb_fabric_model start;
        string report;

        chip_reset(20.0);
        lower = random_range(0, num_blocks - 2);
        $display("[random] logic case %0d on blocks %0d and %0d", iteration, lower, lower + 1);

        for (int g = 0; g < 8; g++)
            sources.push_back(12 * num_blocks + g);
        for (int k = 0; k < 24; k++)
            sources.push_back(12 * lower + k);
        for (int l = 0; l < 48; l++)
            fabric.line_select[l] = 4'(random_word());
        check(route_sources(sources, line_of), "no channel routing for the random case");
        for (int k = 0; k < 8; k++)
            gpio_lines.push_back(line_of[k]);
        for (int k = 8; k < 32; k++)
            output_lines.push_back(line_of[k]);
        for (int g = 0; g < 32; g++) begin
            fabric.gpio_out_select[g] = (g < 8) ? 6'h3F : 6'(line_of[g]);
            fabric.gpio_enable_config[g] = (g < 8) ? 6'h00 : 6'h10;
        end
        fabric.gpio_input_enable = {6'h3F, 2'(random_range(1, 3))};

        for (int b = lower; b <= lower + 1; b++) begin
            words.delete();
            for (int w = 0; w < 35; w++) begin
                bit [31:0] value;
                case (w)
                    0, 1, 2, 3, 4, 5, 6, 7: value = random_instruction();
                    WORD_PAL0_INPUT, WORD_PAL0_INPUT + 1, WORD_PAL0_INPUT + 2,
                    WORD_PAL1_INPUT, WORD_PAL1_INPUT + 1, WORD_PAL1_INPUT + 2:
                        for (int j = 0; j < 4; j++)
                            value[8 * j +: 8] = 8'(random_pal_select(gpio_lines, output_lines));
                    WORD_PAL0_OR, WORD_PAL1_OR: value = random_word() & random_word();
                    WORD_MCFG: value = random_word() & 32'h0777_00FF;
                    WORD_DCFG: begin
                        value = random_word() & 32'h00FF_FF7F;
                        if (b == lower && random_range(0, 1) == 0)
                            value[3:0] = 0;
                    end
                    WORD_DREG: value = random_word();
                    default: value = {4'h0, sparse_mask(7), 4'h0, sparse_mask(5)};
                endcase
                words.push_back(value & udb_block_model::word_mask(w));
            end
            block_write_burst(b, 0, words);
        end
        write_lines();
        write_gpio();

        gpio_drive = 0;
        gpio_drive_enable = 32'h0000_00FF;
        wait_cycles(4);
        @(negedge clk);
        #(0.1);
        input_trace.delete();
        output_trace.delete();
        // the first sample is taken at the next falling edge
        trace_first_cycle = cycle + 1;
        start = fabric.clone();
        recording = 1;
        drive_random_inputs = 1;
        spi_write_word(ADDRESS_RUN, 32'(3 << lower));
        run_cycle = spi_edge_cycle;
        wait_cycles(250);
        spi_write_word(ADDRESS_RUN, 32'h0);
        stop_cycle = spi_edge_cycle;
        wait_cycles(60);
        recording = 0;
        drive_random_inputs = 0;
        spi_read(block_address(lower, WORD_DREG), 2, words);
        final_words[0] = words[0];
        final_words[1] = words[1];
        spi_read(block_address(lower + 1, WORD_DREG), 2, words);
        final_words[2] = words[0];
        final_words[3] = words[1];
        if (match_trace(start, lower, run_cycle, stop_cycle, final_words, report))
            $display("[random] logic case %0d matches the model, %s", iteration, report);
        else
            check(0, $sformatf("random logic case %0d differs from the model: %s", iteration, report));
        gpio_drive_enable = 0;
    endtask

    // Random stream layouts with random start cycles
    task automatic random_stream_case();
        bit [15:0] blocks;
        int next_pattern;
        int next_capture;
        int flag_total;
        bit [15:0] operations [8];
        operations = '{16'h8014, 16'h8015, 16'h8016, 16'h8017, 16'h8011, 16'h8012, 16'h8013, 16'h8094};
        chip_reset(20.0);
        configure_gated_blocks();
        blocks = 0;
        while ($countones(blocks) != 2)
            blocks = 16'(random_word()) & 16'(all_ones(num_blocks));
        next_pattern = random_range(0, 15);
        next_capture = 1024 + random_range(0, 15);
        for (int b = 0; b < num_blocks; b++) begin
            if (blocks[b]) begin
                pattern_base[b] = next_pattern;
                pattern_length[b] = random_range(8, 16);
                next_pattern += pattern_length[b] + random_range(0, 20);
                capture_base[b] = next_capture;
                capture_length[b] = random_range(8, 24);
                next_capture += capture_length[b] + random_range(0, 20);
                block_instruction[b] = operations[random_range(0, 7)];
                configure_streaming_block(b);
                $display("[random] block %0d: pattern 0x%03h+%0d, capture 0x%03h+%0d, instruction 0x%04h",
                         b, pattern_base[b], pattern_length[b], capture_base[b], capture_length[b], block_instruction[b]);
            end
        end
        spi_write_word(ADDRESS_RUN, 32'(blocks));
        for (int b = 0; b < num_blocks; b++)
            if (blocks[b])
                spi_write_word(ADDRESS_STREAM_START, 32'h2 << (2 * b));
        for (int b = 0; b < num_blocks; b++) begin
            if (blocks[b]) begin
                wait_cycles(random_range(0, 200));
                spi_write_word(ADDRESS_STREAM_START, 32'h1 << (2 * b));
            end
        end
        wait_cycles(2500);
        finish_streaming(blocks, flag_total);
    endtask

    task automatic test_random();
        random_state ^= 32'(seed) * 32'h9E37_79B9;
        if (random_state == 0)
            random_state = 1;
        for (int iteration = 0; iteration < 3; iteration++)
            random_logic_case(iteration);
        random_stream_case();
    endtask

    // Circular streams of 8 and 9 words on one bank, and start refusals

    task automatic check_refused(input int s, input bit [31:0] config_word, input int length);
        configure_stream(s, config_word, length);
        spi_write_word(ADDRESS_STREAM_START, 32'h1 << s);
        expect_word($sformatf("STREAM_STATUS after a refused start (length %0d)", length), stream_address(s, STREAM_STATUS), 32'h0C);
        expect_word("IRQ_STATUS error bit", ADDRESS_IRQ_STATUS, 32'h1 << (16 + s));
        spi_write_word(ADDRESS_IRQ_ENABLE, 32'h1 << (16 + s));
        #(10.0);
        check(irq === 1'b1, "irq low with an enabled error bit");
        if (length == 0) begin
            spi_write_word(ADDRESS_IRQ_STATUS, 32'h1 << (16 + s));
            expect_word("STREAM_STATUS after IRQ_STATUS clear", stream_address(s, STREAM_STATUS), 32'h08);
        end else begin
            spi_write_word(stream_address(s, STREAM_STATUS), 32'h4);
            expect_word("IRQ_STATUS after STREAM_STATUS clear", ADDRESS_IRQ_STATUS, 32'h0);
        end
        check(irq === 1'b0, "irq high after the error bit was cleared");
        spi_write_word(ADDRESS_IRQ_ENABLE, 32'h0);
    endtask

    // Pause the blocks and compare each position with the count
    task automatic check_positions(input bit [15:0] blocks, input string when);
        bit [31:0] count;
        bit [31:0] position;
        $display("[circular] STREAM_POSITION against STREAM_COUNT %s", when);
        spi_write_word(ADDRESS_RUN, 32'h0);
        wait_quiescent(stream_mask(blocks), $sformatf("before the position check %s", when));
        for (int s = 0; s < 2 * num_blocks; s++) begin
            if (blocks[s / 2]) begin
                int length;
                length = (s % 2 == 0) ? pattern_length[s / 2] : capture_length[s / 2];
                spi_read_word(stream_address(s, STREAM_COUNT), count);
                spi_read_word(stream_address(s, STREAM_POSITION), position);
                check(count[15:0] > length, $sformatf("stream %0d moved only %0d words %s", s, count[15:0], when));
                check(position == count[15:0] % length,
                      $sformatf("STREAM_POSITION %0d of stream %0d after %0d words of a %0d-word lap %s", position, s, count[15:0], length, when));
            end
        end
    endtask

    // Check that running blocks with no active stream enable no bank
    task automatic check_idle_banks();
        $display("[circular] every block running with no stream active");
        spi_write_word(ADDRESS_RUN, 32'(all_ones(num_blocks)));
        spi_write_word(ADDRESS_BANK_ACTIVITY, 32'hFF);
        wait_cycles(100);
        expect_word("BANK_ACTIVITY of running blocks with no stream active", ADDRESS_BANK_ACTIVITY, 32'h0);
        spi_write_word(ADDRESS_RUN, 32'h0);
    endtask

    // Push A0 + 1 into the capture FIFOs of block b in every cycle that gpio[0] is high
    task automatic configure_push_gate(input int b, input bit [31:0] dcfg);
        int sources [$];
        int line_of [$];
        bit [31:0] words [$];
        sources.push_back(12 * num_blocks);
        check(route_sources(sources, line_of), "no routing for the push line");
        write_lines();
        spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, 32'h1);
        gpio_drive[0] = 1'b0;
        gpio_drive_enable[0] = 1'b1;
        block_write(b, WORD_PAL0_INPUT, {{3{8'(SELECT_ZERO)}}, 8'(line_of[0])});
        block_write(b, WORD_PAL0_TERM, 32'h0000_0001);
        block_write(b, WORD_PAL0_OR, 32'h0000_0001);
        words = '{32'h0000_0000, 32'h0000_8206};
        block_write_burst(b, WORD_DYN, words);
        words = '{32'h0770_0000, dcfg, 32'h0};
        block_write_burst(b, WORD_MCFG, words);
        spi_write_word(ADDRESS_RUN, 32'h1 << b);
    endtask

    task automatic push_bytes(input int count);
        @(negedge clk);
        gpio_drive[0] = 1'b1;
        repeat (count) @(negedge clk);
        gpio_drive[0] = 1'b0;
    endtask

    // Word k of a gated push run that starts with A0 = 0
    function automatic bit [31:0] pushed_word(int k);
        bit [31:0] value;
        for (int j = 0; j < 4; j++)
            value[8 * j +: 8] = 8'(4 * k + j + 1);
        return value;
    endfunction

    // Compare count words at base with pushed words first, first + 1, ...
    task automatic expect_pushed_words(input string what, input int base, input int count, input int first);
        bit [31:0] words [$];
        if (count <= 0)
            return;
        spi_read(16'(base), count, words);
        foreach (words[k])
            check_equal($sformatf("%s word %0d", what, k), words[k], pushed_word(first + k));
    endtask

    task automatic start_capture(input int s, input int base, input int length, input bit circular);
        configure_stream(s, (circular ? 32'h1800 : 32'h0800) | 32'(base), length);
        spi_write_word(ADDRESS_STREAM_START, 32'h1 << s);
    endtask

    // A pattern start is refused while the stream keeps capture words or credits
    task automatic check_pattern_refused(input int s, input string when);
        bit [31:0] value;
        configure_stream(s, 32'h6F0, 4);
        spi_write_word(ADDRESS_STREAM_START, 32'h1 << s);
        spi_read_word(stream_address(s, STREAM_STATUS), value);
        check_equal($sformatf("active and error of a pattern start %s", when), value & 32'h5, 32'h4);
        spi_write_word(stream_address(s, STREAM_STATUS), 32'h6);
    endtask

    // STREAM_STOP lands while the last words of a push run are on the link,
    // then a new capture stream on the same FIFO takes the rest
    task automatic capture_stop_case(input int b, input int f, input int pushes, input int offset);
        bit [31:0] value;
        int s;
        int first_count;
        int second_count;
        int rest;
        real lead_ns;
        s = 2 * b + f;
        rest = 16 - pushes % 4;
        block_write(b, WORD_DREG, 32'h0);
        start_capture(s, 16'h600, 512, 1);
        wait_cycles(20);

        // End the pushes offset cycles after the last SPI bit of the stop
        lead_ns = (SPI_LEAD_NS > spi_half_ns) ? SPI_LEAD_NS - spi_half_ns : 0.0;
        fork
            spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
            begin
                #(lead_ns + 111 * spi_half_ns + (offset - pushes) * period_ns);
                push_bytes(pushes);
            end
        join
        wait_cycles(100);
        spi_read_word(stream_address(s, STREAM_COUNT), value);
        first_count = value[15:0];
        start_capture(s, 16'h640, 512, 1);
        wait_cycles(20);
        push_bytes(rest);
        wait_cycles(100);
        spi_read_word(stream_address(s, STREAM_COUNT), value);
        second_count = value[15:0];
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        spi_read_word(block_address(b, WORD_DREG), value);
        check_equal($sformatf("A0 after %0d and %0d pushes", pushes, rest), value[7:0], 8'(pushes + rest));
        $display("[circular] stop %0d cycles before %0d pushes end: %0d words before, %0d after",
                 offset, pushes, first_count, second_count);
        check(first_count + second_count == (pushes + rest) / 4,
              $sformatf("%0d and %0d words captured around STREAM_STOP, %0d pushed", first_count, second_count, (pushes + rest) / 4));
        expect_pushed_words("stopped stream", 16'h600, first_count, 0);
        expect_pushed_words("next stream", 16'h640, second_count, first_count);
    endtask

    // Captures around STREAM_STOP, after a stopped stream and after a mismatched one
    task automatic check_stop_captures();
        bit [31:0] value;
        int pushes [4];
        int offsets [4];
        int b;
        int s;
        $display("[circular] capture words around STREAM_STOP");
        chip_reset(20.0);
        b = 0;
        s = 1;
        configure_push_gate(b, 32'h0000_0020);
        pushes = '{33, 46, 63, 95};
        offsets = '{21, 18, 23, 20};
        foreach (pushes[k])
            capture_stop_case(b, 1, pushes[k], offsets[k]);

        // A one-shot of length 1 after a circular stream stopped with credits given
        $display("[circular] one-shot capture after a stopped circular stream");
        block_write(b, WORD_DREG, 32'h0);
        start_capture(s, 16'h680, 8, 1);
        wait_cycles(20);
        push_bytes(8);
        wait_cycles(60);
        expect_word("STREAM_COUNT of the circular capture", stream_address(s, STREAM_COUNT), 32'd2);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        start_capture(s, 16'h690, 1, 0);
        push_bytes(12);
        wait_cycles(60);
        expect_word("STREAM_STATUS of the one-shot capture", stream_address(s, STREAM_STATUS), 32'h0A);
        expect_word("STREAM_COUNT of the one-shot capture", stream_address(s, STREAM_COUNT), 32'd1);
        expect_pushed_words("one-shot capture", 16'h690, 1, 2);
        check_pattern_refused(s, "while a capture word is kept");
        start_capture(s, 16'h6A0, 8, 1);
        wait_cycles(60);
        expect_word("STREAM_COUNT after the one-shot", stream_address(s, STREAM_COUNT), 32'd2);
        expect_pushed_words("capture after the one-shot", 16'h6A0, 2, 3);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        spi_write_word(stream_address(s, STREAM_STATUS), 32'h2);

        // The stopped stream's credits go with the capture direction
        check_pattern_refused(s, "while the block holds capture credits");
        block_write(b, WORD_DCFG, 32'h0);
        spi_write_word(ADDRESS_RUN, 32'h0);
        configure_stream(s, 32'h6B0, 1);
        spi_write_word(ADDRESS_STREAM_START, 32'h1 << s);
        expect_word("STREAM_STATUS of a pattern start after the FIFO was set to pattern", stream_address(s, STREAM_STATUS), 32'h19);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        spi_write_word(ADDRESS_RUN, 32'h1 << b);

        // A one-shot of length 1 after a capture stream on a pattern FIFO
        $display("[circular] one-shot capture after a capture stream on a pattern FIFO");
        start_capture(s, 16'h6B0, 4, 0);
        push_bytes(8);
        wait_cycles(60);
        expect_word("STREAM_COUNT of a capture stream on a pattern FIFO", stream_address(s, STREAM_COUNT), 32'd0);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        block_write(b, WORD_DCFG, 32'h0000_0020);
        block_write(b, WORD_DREG, 32'h0);
        start_capture(s, 16'h6C0, 1, 0);
        push_bytes(12);
        wait_cycles(60);
        expect_word("STREAM_COUNT of the one-shot capture", stream_address(s, STREAM_COUNT), 32'd1);
        expect_pushed_words("one-shot capture", 16'h6C0, 1, 0);
        start_capture(s, 16'h6D0, 8, 1);
        wait_cycles(60);
        expect_word("STREAM_COUNT after the one-shot", stream_address(s, STREAM_COUNT), 32'd2);
        expect_pushed_words("capture after the one-shot", 16'h6D0, 2, 1);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        gpio_drive_enable = 0;
        spi_write_word(ADDRESS_RUN, 32'h0);
    endtask

    task automatic test_circular();
        bit [31:0] value;
        int flag_total;
        int count;
        int last;
        chip_reset(20.0);
        $display("[circular] lengths 8 and 9 from bank 0");
        default_streaming_layout(8);
        configure_gated_blocks();
        pattern_base[0] = 16'h100;
        pattern_length[0] = 8;
        pattern_base[1] = 16'h108;
        pattern_length[1] = 9;
        capture_base[0] = 16'h500;
        capture_length[0] = 8;
        capture_base[1] = 16'h508;
        capture_length[1] = 9;
        configure_streaming_block(0);
        configure_streaming_block(1);
        spi_write_word(ADDRESS_RUN, 32'h3);
        wait_cycles(40);
        spi_write_word(ADDRESS_STREAM_START, 32'hF);
        wait_cycles(2000);
        spi_read_word(stream_address(0, STREAM_POSITION), value);
        check(value < 8, $sformatf("STREAM_POSITION %0d of an 8-word stream", value));
        spi_read_word(stream_address(2, STREAM_POSITION), value);
        check(value < 9, $sformatf("STREAM_POSITION %0d of a 9-word stream", value));
        check_positions(16'h3, "of blocks 0 and 1");
        finish_streaming(16'h3, flag_total);

        $display("[circular] refused starts");
        check_refused(4, 32'h1000 | 32'h200, 7);
        check_refused(5, 32'h0000 | 32'h200, 0);
        check_refused(6, 32'h0000 | 32'h200, 2049);
        check_refused(7, 32'h1000 | 32'h208, 1);

        $display("[circular] accepted edge lengths, restart and stop");
        configure_stream(4, 32'h1000 | 32'h200, 8);
        configure_stream(6, 32'h0000 | 32'h000, 2048);
        configure_gated_blocks();
        spi_write_word(ADDRESS_RUN, 32'h0);
        spi_write_word(ADDRESS_STREAM_START, 32'h50);
        expect_word("STREAM_STATUS of an 8-word circular start", stream_address(4, STREAM_STATUS), 32'h19);
        expect_word("STREAM_STATUS of a 2048-word start", stream_address(6, STREAM_STATUS), 32'h19);
        expect_word("IRQ_STATUS after accepted starts", ADDRESS_IRQ_STATUS, 32'h0);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h50);
        expect_word("STREAM_STATUS after STREAM_STOP", stream_address(4, STREAM_STATUS), 32'h08);
        expect_word("STREAM_STATUS after STREAM_STOP", stream_address(6, STREAM_STATUS), 32'h08);

        check_idle_banks();

        // Stream the last block alone, as the last requester of every arbiter
        last = num_blocks - 1;
        default_streaming_layout(16);
        configure_streaming_block(last);
        spi_write_word(ADDRESS_RUN, 32'h1 << last);
        spi_write_word(ADDRESS_STREAM_START, 32'h3 << (2 * last));
        wait_cycles(800);
        spi_read_word(stream_address(2 * last + 1, STREAM_COUNT), value);
        count = value[15:0];
        check(count > 150, $sformatf("capture count %0d before the restart", count));
        check_positions(16'h1 << last, $sformatf("of block %0d", last));
        spi_write_word(ADDRESS_RUN, 32'h1 << last);
        spi_write_word(ADDRESS_STREAM_START, 32'h2 << (2 * last));
        spi_read_word(stream_address(2 * last + 1, STREAM_COUNT), value);
        check(value[15:0] < 80, $sformatf("capture count %0d after a restart, before %0d", value[15:0], count));
        spi_write_word(ADDRESS_STREAM_STOP, 32'h3 << (2 * last));
        spi_read_word(stream_address(2 * last, STREAM_STATUS), value);
        check(!value[0], $sformatf("pattern stream active after STREAM_STOP (0x%02h)", value));
        wait_quiescent(32'h3 << (2 * last), "after STREAM_STOP");
        spi_write_word(ADDRESS_RUN, 32'h0);
        check_stop_captures();
        check_claimed_lap_end();
    endtask

    // A claimed word in the entry of an earlier lap end
    // On stream 4, F0 of block 2. A circular capture of 8 words takes words
    // 0 to n - 1, so that word 7 ended a lap in the buffer entry that word
    // n + 1 takes later. A one-shot capture of length 1 takes word n and
    // keeps word n + 1, which the block sent on a credit of the stopped
    // stream. The next circular capture claims word n + 1 as its first word,
    // not as the end of a lap, so word n + 2 follows it at the next address.
    task automatic check_claimed_lap_end();
        bit [31:0] markers [$];
        int b;
        int s;
        int n;
        $display("[circular] a claimed word in the buffer entry of an earlier lap end");
        chip_reset(20.0);
        b = 2;
        s = 4;
        n = 6 + (num_blocks - 1);
        markers = '{32'hC1A1_0000, 32'hC1A1_0001, 32'hC1A1_0002};
        write_memory_words(16'h720, markers);
        configure_push_gate(b, 32'h0000_0010);
        block_write(b, WORD_DREG, 32'h0);
        start_capture(s, 16'h700, 8, 1);
        wait_cycles(20);
        push_bytes(4 * n);
        wait_cycles(60);
        expect_word("STREAM_COUNT of the circular capture", stream_address(s, STREAM_COUNT), 32'(n));
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        start_capture(s, 16'h710, 1, 0);
        push_bytes(12);
        wait_cycles(60);
        expect_word("STREAM_COUNT of the one-shot capture", stream_address(s, STREAM_COUNT), 32'd1);
        expect_pushed_words("one-shot capture", 16'h710, 1, n);
        start_capture(s, 16'h720, 8, 1);
        wait_cycles(60);
        expect_word("STREAM_COUNT of the capture that claims the kept word", stream_address(s, STREAM_COUNT), 32'd2);
        expect_pushed_words("capture that claims the kept word", 16'h720, 2, n + 1);
        expect_word("word after the claimed word and the next", 16'h722, markers[2]);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h1 << s);
        gpio_drive_enable = 0;
        spi_write_word(ADDRESS_RUN, 32'h0);
    endtask

    // Live counters and running rewrites read in one piece

    task automatic test_tearing();
        bit [31:0] value;
        bit [31:0] previous;
        longint previous_cycle;
        int sources [$];
        int line_of [$];
        bit [31:0] words [$];

        chip_reset(20.0);
        $display("[tearing] DREG of a block counting every cycle");
        block_write(0, WORD_DYN, 32'h0000_6A06);
        block_write(0, WORD_DREG, 32'h0);
        spi_write_word(ADDRESS_RUN, 32'h1);
        for (int k = 0; k < 16; k++) begin
            spi_read_word(block_address(0, WORD_DREG), value);
            check(value[7:0] == value[15:8] && value[7:0] == value[23:16] && value[7:0] == value[31:24],
                  $sformatf("DREG 0x%08h mixes cycles", value));
            if (k == 8) begin
                spi_write_word(block_address(0, WORD_DREG), 32'h4040_4040);
            end
            wait_cycles(random_range(0, 7));
        end

        $display("[tearing] STREAM_COUNT of a running stream");
        default_streaming_layout(16);
        configure_gated_blocks();
        configure_streaming_block(1);
        spi_write_word(ADDRESS_RUN, 32'h3);
        spi_write_word(ADDRESS_STREAM_START, 32'hC);
        wait_cycles(500);
        spi_read_word(stream_address(3, STREAM_COUNT), previous);
        previous_cycle = spi_address_cycle;
        for (int k = 0; k < 16; k++) begin
            longint target;
            int offset;
            longint elapsed;
            int moved;
            // aim the sample near the next carry out of the low byte
            offset = 2 * k - 16;
            target = previous_cycle + 4 * (256 - int'(previous[7:0])) + offset;
            while (cycle + 130 < target)
                @(posedge clk);
            spi_read_word(stream_address(3, STREAM_COUNT), value);
            elapsed = spi_address_cycle - previous_cycle;
            moved = (value[15:0] - previous[15:0]) & 16'hFFFF;
            check(value[31:16] == 0, $sformatf("STREAM_COUNT 0x%08h has upper bits", value));
            check(moved <= elapsed / 4 + 2, $sformatf("STREAM_COUNT 0x%04h after 0x%04h, %0d cycles later", value[15:0], previous[15:0], elapsed));
            check(moved >= elapsed / 4 - 12, $sformatf("STREAM_COUNT 0x%04h after 0x%04h, %0d cycles later", value[15:0], previous[15:0], elapsed));
            previous = value;
            previous_cycle = spi_address_cycle;
        end
        spi_write_word(ADDRESS_STREAM_STOP, 32'hC);
        spi_write_word(ADDRESS_RUN, 32'h0);

        $display("[tearing] DYN0 rewritten while it executes");
        chip_reset(20.0);
        sources.push_back(12 * num_blocks);
        check(route_sources(sources, line_of), "no routing for the arm line");
        write_lines();
        spi_write_word(ADDRESS_GPIO_INPUT_ENABLE, 32'h1);
        gpio_drive = 0;
        gpio_drive_enable = 32'h1;
        words = '{{8'(SELECT_ZERO), 8'(SELECT_MACROCELL), 8'(SELECT_STATUS), 8'(line_of[0])},
                  {4{8'(SELECT_ZERO)}}, {4{8'(SELECT_ZERO)}},
                  32'h0002_0001, 32'h0000_0004};
        block_write_burst(2, WORD_PAL0_INPUT, words);
        block_write(2, WORD_PAL0_OR, 32'h0000_0003);
        block_write(2, WORD_MCFG, 32'h0777_0000);
        block_write(2, WORD_DCFG, 32'h0000_0400);
        block_write(2, WORD_DREG, 32'hFF00_0180);
        block_write(2, WORD_DYN, 32'h0000_0084);
        spi_write_word(ADDRESS_RUN, 32'h4);
        wait_cycles(100);
        gpio_drive[0] = 1'b1;
        wait_cycles(10);
        for (int k = 0; k < 16; k++) begin
            wait_cycles(random_range(0, 9));
            spi_write_word(block_address(2, WORD_DYN), (k % 2 == 0) ? 32'h0000_4108 : 32'h0000_0084);
        end
        spi_write_word(block_address(2, WORD_DYN), 32'h0000_4108);
        spi_read_word(block_address(2, WORD_STATUS), value);
        check(value[0] == 1'b0, "a mix of old and new DYN0 bytes executed");
        spi_read_word(block_address(2, WORD_DREG), value);
        check_equal("D1 and A0 after the DYN0 rewrites", value & 32'hFF00_00FF, 32'h0000_0080);
        spi_write_word(block_address(2, WORD_DYN), 32'h0000_0004);
        spi_read_word(block_address(2, WORD_STATUS), value);
        check(value[0] == 1'b1, "mixed-instruction detector did not respond to its own test");
        gpio_drive_enable = 0;
        spi_write_word(ADDRESS_RUN, 32'h0);
    endtask

    // Disable and re-enable a streaming block at every phase of its word period

    // Capture four words from both FIFOs of every block, starting with the first link word after a reset
    task automatic check_one_shot_captures();
        bit [31:0] words [$];
        int streams;
        $display("[disable] one-shot captures from both FIFOs of every block");
        chip_reset(20.0);
        streams = 2 * num_blocks;

        // Increment A0 and push it into both capture FIFOs on every cycle
        spi_write_word(ADDRESS_ALL_BLOCKS + 16'(WORD_DYN), 32'h0000_8206);
        spi_write_word(ADDRESS_ALL_BLOCKS + 16'(WORD_DCFG), 32'h0000_0030);
        for (int s = 0; s < streams; s++)
            configure_stream(s, 32'h0800 | 32'(16'h500 + 4 * s), 4);
        spi_write_word(ADDRESS_STREAM_START, all_ones(streams));
        spi_write_word(ADDRESS_RUN, all_ones(num_blocks));
        wait_cycles(200);
        spi_write_word(ADDRESS_RUN, 32'h0);

        // Every stream is done, and both FIFOs of a block saw the same bytes in order
        expect_word("IRQ_STATUS after one-shot captures from every FIFO", ADDRESS_IRQ_STATUS, all_ones(streams));
        spi_read(16'h500, 4 * streams, words);
        for (int b = 0; b < num_blocks; b++) begin
            for (int k = 0; k < 8; k++) begin
                bit [31:0] expected;
                for (int j = 0; j < 4; j++)
                    expected[8 * j +: 8] = words[8 * b][7:0] + 8'(4 * (k % 4) + j);
                check_equal($sformatf("block %0d F%0d one-shot captured word %0d", b, k / 4, k % 4), words[8 * b + k], expected);
            end
        end
        spi_write_word(ADDRESS_IRQ_STATUS, all_ones(streams));
    endtask

    // Start, stop and start again the finished capture streams of paused
    // blocks. No word is kept and no credit is out, so neither start may
    // write memory, and the second start finds the streams quiescent.
    task automatic check_paused_capture_restart();
        int streams;
        streams = 2 * num_blocks;
        $display("[disable] capture streams started twice in paused blocks");
        spi_write_word(ADDRESS_BANK_ACTIVITY, 32'hFF);
        spi_write_word(ADDRESS_STREAM_START, all_ones(streams));
        spi_write_word(ADDRESS_STREAM_STOP, all_ones(streams));
        spi_write_word(ADDRESS_STREAM_START, all_ones(streams));
        expect_word("BANK_ACTIVITY after capture starts in paused blocks", ADDRESS_BANK_ACTIVITY, 32'h0);
        expect_word("STREAM_STATUS of a capture restarted in a paused block", stream_address(streams - 1, STREAM_STATUS), 32'h19);
        spi_write_word(ADDRESS_STREAM_STOP, all_ones(streams));
    endtask

    task automatic test_disable();
        bit [31:0] value;
        bit [31:0] words [$];
        bit [31:0] expected [$];
        int flag_total;

        chip_reset(20.0);
        default_streaming_layout(16);
        configure_gated_blocks();
        configure_streaming_block(0);
        spi_write_word(ADDRESS_RUN, 32'h1);
        wait_cycles(40);
        spi_write_word(ADDRESS_STREAM_START, 32'h3);
        wait_cycles(400);
        for (int phase = 0; phase < 12; phase++) begin
            $display("[disable] pause at offset %0d", phase);
            @(posedge clk);
            #(phase * period_ns + 0.3);
            spi_write_word(ADDRESS_RUN, 32'h0);
            wait_cycles(random_range(0, 40));
            @(posedge clk);
            #(((phase * 5) % 12) * period_ns + 0.3);
            spi_write_word(ADDRESS_RUN, 32'h1);
            wait_cycles(random_range(60, 200));
        end
        finish_streaming(16'h1, flag_total);

        $display("[disable] configuration writes to disabled blocks");
        for (int b = num_blocks - 1; b < num_blocks; b++) begin
            words.delete();
            for (int w = 0; w < 35; w++)
                words.push_back(random_word() & udb_block_model::word_mask(w));
            spi_write(block_address(b, 0), words);
            expected = words;
            spi_read(block_address(b, 0), 35, words);
            foreach (words[w])
                check_equal($sformatf("block %0d word %0d written while disabled", b, w), words[w] & udb_block_model::word_mask(w), expected[w]);
        end
        spi_write_word(block_address(0, WORD_DREG), 32'h8765_4321);
        expect_word("DREG of a paused block", block_address(0, WORD_DREG), 32'h8765_4321);
        spi_write_word(ADDRESS_ALL_BLOCKS + 16'(WORD_DCFG), 32'h0000_5A00);
        for (int b = 0; b < num_blocks; b++)
            expect_word($sformatf("broadcast DCFG in disabled block %0d", b), block_address(b, WORD_DCFG), 32'h0000_5A00);
        spi_write_word(ADDRESS_STREAM_STOP, 32'h3);
        wait_cycles(100);
        expect_word("CLOCK_STATUS with every block disabled", ADDRESS_CLOCK_STATUS, 32'h0);
        check_one_shot_captures();
        check_paused_capture_restart();
    endtask

    // Watchdog and run selection

    initial begin
        real limit_ns;
        limit_ns = 5.0e6;
        #(limit_ns);
        $display("ERROR watchdog expired after %0.0f ns", limit_ns);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        $display("[start] test %s, seed %0d", test_name, seed);
        power_on();
        case (test_name)
            "workload": test_workload();
            "two_blocks": test_two_blocks();
            "idle": test_idle();
            "chain": test_chain();
            "gpio_latency": test_gpio_latency();
            "spi": test_spi();
            "jtag": test_jtag();
            "resets": test_resets();
            "random": test_random();
            "circular": test_circular();
            "tearing": test_tearing();
            "disable": test_disable();
            default: check(0, $sformatf("unknown test %s", test_name));
        endcase
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
