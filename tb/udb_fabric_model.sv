// Array reference model: blocks, chain, channel and GPIO

class udb_fabric_model;

    int num_blocks;
    udb_block_model blocks [];

    bit [3:0] line_select [48];
    bit [5:0] gpio_out_select [32];
    bit [5:0] gpio_enable_config [32];
    bit [7:0] gpio_input_enable;

    bit [31:0] gpio_sync_first;
    bit [31:0] gpio_sync;
    bit [31:0] gpio_out;
    bit [31:0] gpio_enable;

    // chain values of the last evaluation
    bit [5:0] next_flags [];

    function new(int count);
        num_blocks = count;
        blocks = new [count];
        next_flags = new [count];
        foreach (blocks[b])
            blocks[b] = new();
        clear();
    endfunction

    function void clear();
        foreach (blocks[b])
            blocks[b].clear();
        foreach (line_select[l])
            line_select[l] = 0;
        foreach (gpio_out_select[g]) begin
            gpio_out_select[g] = 0;
            gpio_enable_config[g] = 0;
        end
        gpio_input_enable = 0;
        gpio_sync_first = 0;
        gpio_sync = 0;
        gpio_out = 0;
        gpio_enable = 0;
    endfunction

    function udb_fabric_model clone();
        udb_fabric_model copy = new this;
        copy.blocks = new [num_blocks];
        copy.next_flags = new [num_blocks];
        foreach (blocks[b])
            copy.blocks[b] = blocks[b].clone();
        return copy;
    endfunction

    function int source_count();
        return 12 * num_blocks + 32;
    endfunction

    // Return the source that select value picks on a line
    function int line_source(int line, int select);
        return (line + 48 * select) % source_count();
    endfunction

    function bit source_value(int source);
        bit [11:0] outputs;
        if (source < 12 * num_blocks) begin
            outputs = blocks[source / 12].channel_out();
            return outputs[source % 12];
        end
        return gpio_sync[source - 12 * num_blocks];
    endfunction

    function bit [47:0] lines();
        bit [47:0] value;
        for (int l = 0; l < 48; l++)
            value[l] = source_value(line_source(l, line_select[l]));
        return value;
    endfunction

    function void write_line_word(int word, bit [31:0] value);
        for (int j = 0; j < 8; j++)
            line_select[8 * word + j] = value[4 * j +: 4];
    endfunction

    function void write_gpio_word(int word, bit [31:0] value);
        if (word == 18) begin
            gpio_input_enable = value[7:0];
            return;
        end
        for (int j = 0; j < 4; j++) begin
            if (word < 8)
                gpio_out_select[4 * word + j] = value[8 * j +: 6];
            else
                gpio_enable_config[4 * (word - 8) + j] = value[8 * j +: 6];
        end
    endfunction

    function int group_bottom(int b);
        return (b < 4) ? 0 : 4;
    endfunction

    function int group_top(int b);
        return (b < 4) ? ((num_blocks < 4) ? num_blocks - 1 : 3) : num_blocks - 1;
    endfunction

    // Evaluate the datapaths of every block and their chains for one cycle
    function void evaluate_chain();
        bit carry [];
        bit zero [];
        bit eq0 [];
        bit lt0 [];
        bit eq1 [];
        bit lt1 [];
        carry = new [num_blocks];
        zero = new [num_blocks];
        eq0 = new [num_blocks];
        lt0 = new [num_blocks];
        eq1 = new [num_blocks];
        lt1 = new [num_blocks];

        // carry upwards
        for (int b = 0; b < num_blocks; b++) begin
            bit carry_in;
            carry_in = 1'b0;
            if (b != group_bottom(b))
                carry_in = carry[b - 1];
            blocks[b].evaluate_alu(carry_in);
            carry[b] = blocks[b].carry_out;
        end

        // shifter with both neighbors
        for (int b = 0; b < num_blocks; b++) begin
            bit left_in;
            bit right_in;
            left_in = 1'b0;
            right_in = 1'b0;
            if (b != group_bottom(b))
                left_in = blocks[b - 1].msb_shift_out();
            if (b != group_top(b))
                right_in = blocks[b + 1].lsb_shift_out();
            blocks[b].evaluate_shift(left_in, right_in);
        end

        // zero and compare upwards
        for (int b = 0; b < num_blocks; b++) begin
            bit [4:0] chain_in;
            chain_in = 0;
            if (b != group_bottom(b))
                chain_in = {zero[b - 1], eq0[b - 1], lt0[b - 1], eq1[b - 1], lt1[b - 1]};
            zero[b] = blocks[b].msb_zero_out(chain_in[4]);
            eq0[b] = blocks[b].msb_eq_out(0, chain_in[3]);
            lt0[b] = blocks[b].msb_lt_out(0, chain_in[2]);
            eq1[b] = blocks[b].msb_eq_out(1, chain_in[1]);
            lt1[b] = blocks[b].msb_lt_out(1, chain_in[0]);
            next_flags[b] = {carry[b], zero[b], lt1[b], eq1[b], lt0[b], eq0[b]};
        end
    endfunction

    // Advance one clk cycle with the given run bits and GPIO pin values
    function void step(bit [15:0] run, bit [31:0] pins);
        bit [47:0] present_lines;
        bit [31:0] pad_values;

        // An enabled output pad is read back by its own input synchronizer
        pad_values = (pins & ~gpio_enable) | (gpio_out & gpio_enable);
        present_lines = lines();
        evaluate_chain();
        for (int b = 0; b < num_blocks; b++)
            if (run[b])
                blocks[b].commit(present_lines, next_flags[b]);
        for (int g = 0; g < 32; g++) begin
            bit [5:0] config_value;
            config_value = gpio_enable_config[g];
            gpio_out[g] = (gpio_out_select[g] < 48) ? present_lines[gpio_out_select[g]] : 1'b0;
            case (config_value[5:4])
                0: gpio_enable[g] = 0;
                1: gpio_enable[g] = 1;
                2: gpio_enable[g] = present_lines[config_value[3:0]];
                3: gpio_enable[g] = present_lines[config_value[3:0] + 16];
            endcase
        end
        // Synchronizers of disabled groups hold their values
        for (int g = 0; g < 32; g++) begin
            if (gpio_input_enable[g / 4]) begin
                gpio_sync[g] = gpio_sync_first[g];
                gpio_sync_first[g] = pad_values[g];
            end
        end
    endfunction

    // Pin values seen from outside: driven bits and their enables
    function bit [31:0] pin_values();
        return gpio_out & gpio_enable;
    endfunction

endclass
