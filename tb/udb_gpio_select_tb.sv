// GPIO test select testbench

`timescale 1ns/1ps

module udb_gpio_select_tb;

    localparam real PERIOD_NS = 7.5;
    localparam int CYCLES = 64;
    localparam bit [4:0] ADDRESS_INPUT_ENABLE = 5'd18;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        cfg_valid = 1'b0;
    logic        cfg_write = 1'b0;
    logic        cfg_last = 1'b0;
    logic [4:0]  cfg_addr = 5'd0;
    logic [7:0]  cfg_wdata = 8'h00;
    logic [31:0] pad_in = 32'h0;
    logic        cfg_rvalid;
    logic [7:0]  cfg_rdata;
    logic [31:0] sync_in;
    logic [31:0] out;
    logic [31:0] out_enable;

    bit          forcing = 1'b0;
    bit          func_apart = 1'b0;
    bit          test_apart = 1'b0;
    bit          armed = 1'b0;
    int          errors = 0;

    // Pins and first stages of the 32 selects
    logic [31:0] pin_func;
    logic [31:0] pin_test;
    logic [31:0] pin_select;
    logic [31:0] first_stage;

    udb_gpio dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .test_mode  (test_mode),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_last   (cfg_last),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid),
        .cfg_rdata  (cfg_rdata),
        .pad_in     (pad_in),
        .sync_in    (sync_in),
        .lines      (48'h0),
        .out        (out),
        .out_enable (out_enable)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // Force the pins of each select, each either to its pad or to the complement
    // In Verilator a forced input pin of a cell stays apart from the net that
    // drives it, so the function and test inputs can differ although both sit
    // on pad_in.
    for (genvar g = 0; g < 32; g++) begin : g_pin
        initial begin
            wait (forcing);
            force dut.g_sync[g].u_test_select.u_func_nand.A = pad_in[g] ^ func_apart;
            force dut.g_sync[g].u_test_select.u_test_nand.A = pad_in[g] ^ test_apart;
        end

        assign pin_func[g] = dut.g_sync[g].u_test_select.u_func_nand.A;
        assign pin_test[g] = dut.g_sync[g].u_test_select.u_test_nand.A;
        assign pin_select[g] = dut.g_sync[g].u_test_select.u_test_nand.B;
        assign first_stage[g] = dut.g_sync[g].u_sync.first_stage;

        // The first stage takes the test input while test_mode is high and the function input while it is low
        assert property (@(posedge clk) disable iff (!armed)
            first_stage[g] == $past(test_mode ? pin_test[g] : pin_func[g]))
        else begin
            $error("[gpio_select] first stage %0d took the wrong pin of its select", g);
        end
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $error("[gpio_select] %s", message);
        end
    endtask

    // Write one word over the configuration bus, high byte first
    task automatic config_write(input bit [4:0] address, input bit [31:0] word);
        for (int beat = 0; beat < 4; beat++) begin
            @(negedge clk);
            cfg_valid = 1'b1;
            cfg_write = 1'b1;
            cfg_last = (beat == 3);
            cfg_addr = address;
            cfg_wdata = word[31 - 8 * beat -: 8];
        end
        @(negedge clk);
        cfg_valid = 1'b0;
        cfg_write = 1'b0;
        cfg_last = 1'b0;
    endtask

    // Drive random pad levels and compare each first stage with the pin that
    // its mode selects
    task automatic run_case(input bit mode, input bit func_pin_apart, input bit test_pin_apart, input string label);
        logic [31:0] expected;

        $display("[gpio_select] %s", label);
        @(negedge clk);
        test_mode = mode;
        func_apart = func_pin_apart;
        test_apart = test_pin_apart;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > 1) begin
                check(first_stage === expected,
                    $sformatf("first stages %h, expected %h (%s, cycle %0d)", first_stage, expected, label, cycle));
            end
            pad_in = $urandom();
            #(0.1);
            check(pin_select === {32{mode}}, $sformatf("select pins %h with test_mode %b", pin_select, mode));
            check(pin_func === (pad_in ^ {32{func_pin_apart}}) && pin_test === (pad_in ^ {32{test_pin_apart}}),
                $sformatf("select inputs, function %h and test %h, with the pads at %h (%s)", pin_func, pin_test, pad_in, label));
            expected = mode ? pin_test : pin_func;
            armed = (cycle > 0);
        end
        @(negedge clk);
        armed = 1'b0;
    endtask

    initial begin
        $display("[gpio_select] reset, every input group enabled");
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        config_write(ADDRESS_INPUT_ENABLE, 32'h0000_00FF);
        repeat (3) @(negedge clk);

        run_case(1'b0, 1'b0, 1'b0, "function mode, both pins on the pad");
        run_case(1'b1, 1'b0, 1'b0, "test mode, both pins on the pad");

        forcing = 1'b1;
        run_case(1'b0, 1'b1, 1'b0, "function mode, function input apart from the pad");
        run_case(1'b0, 1'b0, 1'b1, "function mode, test input apart from the pad");
        run_case(1'b1, 1'b1, 1'b0, "test mode, function input apart from the pad");
        run_case(1'b1, 1'b0, 1'b1, "test mode, test input apart from the pad");
        run_case(1'b0, 1'b0, 1'b1, "function mode again, test input apart from the pad");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
