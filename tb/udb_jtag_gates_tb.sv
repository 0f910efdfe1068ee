// Gate-level JTAG bench of the chip
//
// Plays a plan of pin-level steps on the chip's pins alone: pin levels,
// free-running clocks, TAP state moves and IR and DR scans with the bits
// they must return. scripts/jtag_gates.py writes the plan from the chip's
// BSDL description (doc/udb_chip.bsd): the TAP pins, the opcodes, the
// IDCODE, the register lengths and the place of every boundary cell come
// from there, so the bench needs no rebuild for another description.
//
// A plan line is a command and its words:
//   say TEXT                     name the steps that follow in the log
//   tap TCK TMS TDI TDO TRST     the TAP's pins
//   tck_half NS                  half the TCK period
//   pin NAME 0|1|z               drive a pin, or let it go (GPIO only)
//   clock NAME HALF_NS           toggle an input pin; 0 stops it and
//                                leaves it low
//   wait NS                      let time pass
//   trst                         pulse the TAP reset pin
//   tms BITS                     TCK cycles with these TMS bits, left first
//   ir BITS EXPECT [update]      IR scan from Run-Test/Idle, back to it or
//                                stopping in Update-IR
//   dr BITS EXPECT [pause]       DR scan from Run-Test/Idle or an Update
//                                state, back to Idle or stopping in Pause-DR
//   update                       from Pause-DR to Update-DR
//   poll BITS EXPECT TRIES       DR scans until the bits match
//   expect NAME 0|1|z            the level on a pin now
//   inject BANK WORD             invert one word of a bank's memory model
// BITS and EXPECT are strings whose rightmost character is shifted first,
// as BSDL writes them; x in EXPECT is a bit that is not compared. A
// compared bit that differs is reported with its number, which in a
// boundary scan is the cell number. A scan that stops in an Update state
// leaves TCK low after the falling edge in it, where IEEE 1149.1 has the
// update take effect, so the commands that follow see the pins there.

`timescale 1ns/1ps

module udb_jtag_gates_tb;
    localparam int PINS = 46;
    localparam int GPIO = 14;
    // Pins that the chip drives and the bench never does
    localparam bit [PINS-1:0] OUTPUTS = (46'b1 << 5) | (46'b1 << 9) | (46'b1 << 11);
    // Pins the bench may let go
    localparam bit [PINS-1:0] RELEASABLE = {32'hFFFF_FFFF, 14'b0};

    // TAP states of IEEE 1149.1
    localparam int TLR = 0, IDLE = 1, SELECT_DR = 2, CAPTURE_DR = 3, SHIFT_DR = 4, EXIT1_DR = 5, PAUSE_DR = 6,
        EXIT2_DR = 7, UPDATE_DR = 8, SELECT_IR = 9, CAPTURE_IR = 10, SHIFT_IR = 11, EXIT1_IR = 12, PAUSE_IR = 13,
        EXIT2_IR = 14, UPDATE_IR = 15;

    string pin_names [PINS];
    logic [PINS-1:0] drive_value = '0;
    logic [PINS-1:0] drive_enable = ~OUTPUTS;
    // One input pin at a time runs as a clock
    int clock_pin = -1;
    real clock_half_ns = 0.0;
    bit clock_running = 1'b0;

    // The nets of the pins: inputs straight from the bench, outputs from
    // the chip, GPIOs from both
    wire spi_miso;
    wire jtag_tdo;
    wire irq;
    wire [31:0] gpio;
    for (genvar g = 0; g < 32; g++) begin : g_gpio
        assign gpio[g] = drive_enable[GPIO + g] ? drive_value[GPIO + g] : 1'bz;
    end

    // Levels of every pin, compared in continuous assignments, where every
    // simulator keeps z
    wire [PINS-1:0] pin_one;
    wire [PINS-1:0] pin_zero;
    wire [PINS-1:0] pin_z;
    for (genvar p = 0; p < PINS; p++) begin : g_level
        if (p >= GPIO) begin : g_gpio_level
            assign pin_one[p] = gpio[p - GPIO] === 1'b1;
            assign pin_zero[p] = gpio[p - GPIO] === 1'b0;
            assign pin_z[p] = gpio[p - GPIO] === 1'bz;
        end else if (p == 5) begin : g_miso_level
            assign pin_one[p] = spi_miso === 1'b1;
            assign pin_zero[p] = spi_miso === 1'b0;
            assign pin_z[p] = spi_miso === 1'bz;
        end else if (p == 9) begin : g_tdo_level
            assign pin_one[p] = jtag_tdo === 1'b1;
            assign pin_zero[p] = jtag_tdo === 1'b0;
            assign pin_z[p] = jtag_tdo === 1'bz;
        end else if (p == 11) begin : g_irq_level
            assign pin_one[p] = irq === 1'b1;
            assign pin_zero[p] = irq === 1'b0;
            assign pin_z[p] = irq === 1'bz;
        end else begin : g_input_level
            assign pin_one[p] = drive_value[p];
            assign pin_zero[p] = !drive_value[p];
            assign pin_z[p] = 1'b0;
        end
    end

    udb_chip dut (
        .clk         (drive_value[0]),
        .rst_n       (drive_value[1]),
        .spi_sck     (drive_value[2]),
        .spi_cs_n    (drive_value[3]),
        .spi_mosi    (drive_value[4]),
        .spi_miso    (spi_miso),
        .jtag_tck    (drive_value[6]),
        .jtag_tms    (drive_value[7]),
        .jtag_tdi    (drive_value[8]),
        .jtag_tdo    (jtag_tdo),
        .jtag_trst_n (drive_value[10]),
        .irq         (irq),
        .test_mode   (drive_value[12]),
        .scan_en     (drive_value[13]),
        .gpio        (gpio)
    );

    int errors = 0;
    int scans = 0;
    int commands = 0;
    string label = "";
    int state = TLR;
    real tck_half_ns = 50.0;
    int tck = -1;
    int tms = -1;
    int tdi = -1;
    int tdo = -1;
    int trst = -1;

    function automatic int tap_next(int from, bit mode);
        case (from)
            TLR: return mode ? TLR : IDLE;
            IDLE: return mode ? SELECT_DR : IDLE;
            SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: return mode ? SELECT_DR : IDLE;
            SELECT_IR: return mode ? TLR : CAPTURE_IR;
            CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
            default: return mode ? SELECT_DR : IDLE;
        endcase
    endfunction

    function automatic void error(string text);
        errors++;
        if (errors <= 200)
            $display("ERROR %0.1f ns [%s]: %s", $realtime, label, text);
    endfunction

    function automatic int pin_index(string name);
        for (int p = 0; p < PINS; p++)
            if (pin_names[p] == name)
                return p;
        $display("ERROR plan: no pin %s", name);
        $finish;
        return -1;
    endfunction

    function automatic string level(int p);
        if (pin_z[p])
            return "z";
        if (pin_one[p])
            return "1";
        if (pin_zero[p])
            return "0";
        return "x";
    endfunction

    // One TCK cycle: TMS and TDI after the falling edge, TDO read before the
    // rising edge, where it must float outside Shift-IR and Shift-DR
    task automatic cycle(input bit mode, input bit data, output string out);
        drive_value[tms] = mode;
        drive_value[tdi] = data;
        #(tck_half_ns);
        out = level(tdo);
        if (state == SHIFT_DR || state == SHIFT_IR) begin
            if (out == "z" || out == "x")
                error($sformatf("TDO reads %s in a shift state", out));
        end else if (out != "z") begin
            error($sformatf("TDO is driven (%s) in TAP state %0d", out, state));
        end
        drive_value[tck] = 1'b1;
        state = tap_next(state, mode);
        #(tck_half_ns);
        drive_value[tck] = 1'b0;
    endtask

    task automatic move(input bit mode);
        string out;
        cycle(mode, 1'b0, out);
    endtask

    // Shift a register from its shift state: bits left to right are the
    // last to the first shifted; the last bit leaves with TMS high
    task automatic shift(input string bits, output string out);
        string got;
        int length = bits.len();
        out = "";
        for (int i = 0; i < length; i++) begin
            bit data = bits[length - 1 - i] == "1";
            cycle(i == length - 1, data, got);
            out = {got, out};
        end
    endtask

    function automatic int compare(string what, string got, string expected, bit report);
        int wrong = 0;
        int length = expected.len();
        if (got.len() != length) begin
            if (report)
                error($sformatf("%s: %0d bits read, %0d expected", what, got.len(), length));
            return 1;
        end
        for (int i = 0; i < length; i++) begin
            byte want = expected[length - 1 - i];
            byte seen = got[length - 1 - i];
            if (want == "x" || want == "X")
                continue;
            if (seen != want) begin
                wrong++;
                if (report)
                    error($sformatf("%s bit %0d read %c, expected %c", what, i, seen, want));
            end
        end
        return wrong;
    endfunction

    task automatic ir_scan(input string bits, input string expected, input bit stop);
        string out;
        if (state != IDLE)
            error($sformatf("IR scan from state %0d, not Run-Test/Idle", state));
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        shift(bits, out);
        move(1'b1);
        if (!stop)
            move(1'b0);
        void'(compare("IR", out, expected, 1'b1));
        scans++;
    endtask

    task automatic dr_scan(input string bits, output string out);
        if (state != IDLE && state != UPDATE_DR && state != UPDATE_IR)
            error($sformatf("DR scan from state %0d, not Run-Test/Idle or an Update state", state));
        move(1'b1);
        move(1'b0);
        move(1'b0);
        shift(bits, out);
        scans++;
    endtask

    task automatic dr_end(input bit pause);
        if (pause) begin
            move(1'b0);
        end else begin
            move(1'b1);
            move(1'b0);
        end
    endtask

    always begin
        wait (clock_half_ns > 0.0);
        clock_running = 1'b1;
        while (clock_half_ns > 0.0) begin
            drive_value[clock_pin] = ~drive_value[clock_pin];
            #(clock_half_ns);
        end
        clock_running = 1'b0;
    end

    // Fault injection into the memory models: a task inject(bank, word)
    // that scripts/jtag_gates.py writes from the netlist's bank instances
    `include "jtag_gates_inject.svh"

    initial begin
        string plan_file;
        string line;
        string command;
        string word1;
        string word2;
        string word3;
        string word4;
        string word5;
        string out;
        int handle;
        int count;
        int number;
        int tries;
        bit matched;
        int p;
        real value;

        pin_names = '{"clk", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "jtag_tck", "jtag_tms", "jtag_tdi",
                      "jtag_tdo", "jtag_trst_n", "irq", "test_mode", "scan_en",
                      "", "", "", "", "", "", "", "", "", "", "", "", "", "", "", "",
                      "", "", "", "", "", "", "", "", "", "", "", "", "", "", "", ""};
        for (int g = 0; g < 32; g++)
            pin_names[GPIO + g] = $sformatf("gpio[%0d]", g);
        drive_enable = ~OUTPUTS & ~RELEASABLE;

        if (!$value$plusargs("plan=%s", plan_file)) begin
            $display("ERROR no +plan file");
            $finish;
        end
        handle = $fopen(plan_file, "r");
        if (handle == 0) begin
            $display("ERROR cannot open %s", plan_file);
            $finish;
        end
        while (!$feof(handle)) begin
            line = "";
            void'($fgets(line, handle));
            // Pad the line, so that every word is read: a short line would
            // end the scan early in some simulators
            count = $sscanf({line, " - - - - - -"}, "%s %s %s %s %s %s", command, word1, word2, word3, word4, word5);
            if (count <= 0 || command == "-")
                continue;
            commands++;
            if (command == "say") begin
                label = line.substr(4, line.len() - 2);
                $display("%0.1f ns: %s", $realtime, label);
            end else if (command == "tap") begin
                tck = pin_index(word1);
                tms = pin_index(word2);
                tdi = pin_index(word3);
                tdo = pin_index(word4);
                trst = pin_index(word5);
            end else if (command == "tck_half") begin
                tck_half_ns = word1.atoreal();
            end else if (command == "pin") begin
                p = pin_index(word1);
                if (OUTPUTS[p]) begin
                    $display("ERROR plan: %s is an output", word1);
                    $finish;
                end
                if (word2 == "z") begin
                    if (!RELEASABLE[p]) begin
                        $display("ERROR plan: %s must be driven", word1);
                        $finish;
                    end
                    drive_enable[p] = 1'b0;
                end else begin
                    drive_value[p] = word2 == "1";
                    drive_enable[p] = 1'b1;
                end
            end else if (command == "clock") begin
                p = pin_index(word1);
                value = word2.atoreal();
                if (value > 0.0) begin
                    if (clock_running && clock_pin != p) begin
                        $display("ERROR plan: a clock runs on %s already", pin_names[clock_pin]);
                        $finish;
                    end
                    clock_pin = p;
                    clock_half_ns = value;
                    #0;
                end else begin
                    clock_half_ns = 0.0;
                    wait (!clock_running);
                    drive_value[p] = 1'b0;
                end
            end else if (command == "wait") begin
                value = word1.atoreal();
                #(value);
            end else if (command == "trst") begin
                drive_value[trst] = 1'b0;
                #(tck_half_ns);
                drive_value[trst] = 1'b1;
                #(tck_half_ns);
                state = TLR;
            end else if (command == "tms") begin
                for (int i = 0; i < word1.len(); i++)
                    move(word1[i] == "1");
            end else if (command == "ir") begin
                ir_scan(word1, word2, word3 == "update");
            end else if (command == "dr") begin
                dr_scan(word1, out);
                void'(compare("DR", out, word2, 1'b1));
                dr_end(word3 == "pause");
            end else if (command == "update") begin
                if (state != PAUSE_DR)
                    error($sformatf("update from state %0d, not Pause-DR", state));
                move(1'b1);
                move(1'b1);
            end else if (command == "poll") begin
                tries = word3.atoi();
                matched = 1'b0;
                for (int t = 0; t < tries && !matched; t++) begin
                    dr_scan(word1, out);
                    dr_end(1'b0);
                    matched = compare("poll", out, word2, 1'b0) == 0;
                end
                if (!matched)
                    error($sformatf("poll: %0d scans without %s, last %s", tries, word2, out));
            end else if (command == "expect") begin
                // Let the continuous assignments follow the last drive
                #(0.001);
                p = pin_index(word1);
                if (level(p) != word2)
                    error($sformatf("%s is %s, expected %s", word1, level(p), word2));
            end else if (command == "inject") begin
                number = word1.atoi();
                inject(number, word2.atoi());
            end else begin
                $display("ERROR plan: unknown command %s", command);
                $finish;
            end
        end
        $fclose(handle);
        $display("BENCH commands %0d scans %0d errors %0d", commands, scans, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end
endmodule
