// Block reference model

class udb_block_model;

    // configuration words
    bit [15:0] dyn [8];
    bit [31:0] pal_input [2][3];
    bit [31:0] pal_term [2][8];
    bit [31:0] pal_or [2];
    bit [31:0] mcfg;
    bit [31:0] dcfg;

    // registers
    bit [7:0] a0;
    bit [7:0] a1;
    bit [7:0] d0;
    bit [7:0] d1;
    bit [15:0] instruction;
    bit [7:0] macrocells;
    bit [5:0] flags;
    bit [3:0] status_out;

    // FIFOs and landing registers, oldest first
    bit [7:0] fifo_data [2][4];
    int fifo_count [2];
    bit [31:0] landing_data [2][2];
    int landing_count [2];
    bit underrun [2];
    bit overrun [2];

    // values of the cycle being evaluated
    bit [7:0] fifo_value [2];
    bit fifo_read [2];
    bit [7:0] operand_a;
    bit [7:0] operand_b;
    bit [7:0] alu;
    bit carry_out;
    bit [7:0] result;

    function new();
        clear();
    endfunction

    function void clear();
        foreach (dyn[i]) dyn[i] = 0;
        foreach (pal_input[a, w]) pal_input[a][w] = 0;
        foreach (pal_term[a, p]) pal_term[a][p] = 0;
        pal_or[0] = 0;
        pal_or[1] = 0;
        mcfg = 0;
        dcfg = 0;
        a0 = 0;
        a1 = 0;
        d0 = 0;
        d1 = 0;
        instruction = 0;
        macrocells = 0;
        flags = 0;
        status_out = 0;
        for (int f = 0; f < 2; f++) begin
            fifo_count[f] = 0;
            landing_count[f] = 0;
            underrun[f] = 0;
            overrun[f] = 0;
        end
    endfunction

    function udb_block_model clone();
        udb_block_model copy = new this;
        return copy;
    endfunction

    // Return the bits of a block word that hold state
    static function bit [31:0] word_mask(int word);
        if (word < 8)
            return 32'h0000_FFFF;
        if (word == 8 || word == 9 || word == 10 || word == 20 || word == 21 || word == 22)
            return 32'h3F3F_3F3F;
        if ((word >= 11 && word <= 18) || (word >= 23 && word <= 30))
            return 32'h0FFF_0FFF;
        if (word == 19 || word == 31)
            return 32'hFFFF_FFFF;
        if (word == 32)
            return 32'h0777_00FF;
        if (word == 33)
            return 32'h00FF_FF7F;
        if (word == 34)
            return 32'hFFFF_FFFF;
        return 0;
    endfunction

    function void write_word(int word, bit [31:0] value);
        bit [31:0] kept;
        kept = value & word_mask(word);
        if (word < 8)
            dyn[word] = kept[15:0];
        else if (word <= 10)
            pal_input[0][word - 8] = kept;
        else if (word <= 18)
            pal_term[0][word - 11] = kept;
        else if (word == 19)
            pal_or[0] = kept;
        else if (word <= 22)
            pal_input[1][word - 20] = kept;
        else if (word <= 30)
            pal_term[1][word - 23] = kept;
        else if (word == 31)
            pal_or[1] = kept;
        else if (word == 32)
            mcfg = kept;
        else if (word == 33)
            dcfg = kept;
        else if (word == 34)
            {d1, d0, a1, a0} = kept;
        else if (word == 35) begin
            for (int f = 0; f < 2; f++) begin
                if (value[16 + 2 * f])
                    underrun[f] = 0;
                if (value[17 + 2 * f])
                    overrun[f] = 0;
            end
        end
    endfunction

    function bit [31:0] status_word();
        bit [31:0] value;
        value = 0;
        value[7:0] = macrocells;
        value[13:8] = flags;
        value[16] = underrun[0];
        value[17] = overrun[0];
        value[18] = underrun[1];
        value[19] = overrun[1];
        value[22:20] = fifo_count[0];
        value[26:24] = fifo_count[1];
        value[28:27] = landing_count[0];
        value[30:29] = landing_count[1];
        return value;
    endfunction

    function bit [31:0] read_word(int word);
        if (word < 8)
            return {16'h0, dyn[word]};
        if (word <= 10)
            return pal_input[0][word - 8];
        if (word <= 18)
            return pal_term[0][word - 11];
        if (word == 19)
            return pal_or[0];
        if (word <= 22)
            return pal_input[1][word - 20];
        if (word <= 30)
            return pal_term[1][word - 23];
        if (word == 31)
            return pal_or[1];
        if (word == 32)
            return mcfg;
        if (word == 33)
            return dcfg;
        if (word == 34)
            return {d1, d0, a1, a0};
        if (word == 35)
            return status_word();
        return 0;
    endfunction

    // Configuration fields
    function bit carry_chain();
        return dcfg[0];
    endfunction

    function bit shift_left_chain();
        return dcfg[1];
    endfunction

    function bit shift_right_chain();
        return dcfg[6];
    endfunction

    function bit zero_chain();
        return dcfg[2];
    endfunction

    function bit compare_chain();
        return dcfg[3];
    endfunction

    function bit capture_direction(int f);
        return dcfg[4 + f];
    endfunction

    function bit [11:0] channel_out();
        return {status_out, macrocells};
    endfunction

    function bit status_bit(int select);
        case (select)
            0, 1, 2, 3, 4, 5: return flags[select];
            6: return fifo_count[0] == 0;
            7: return fifo_count[0] == 4;
            8: return fifo_count[1] == 0;
            9: return fifo_count[1] == 4;
            default: return 0;
        endcase
    endfunction

    // Evaluate operands and ALU with the carry input of this cycle
    function void evaluate_alu(bit lsb_carry_in);
        bit [2:0] func;
        bit [1:0] srca;
        bit [1:0] srcb;
        bit [7:0] x;
        bit [7:0] y;
        bit c;
        bit [8:0] sum;

        func = instruction[2:0];
        srca = instruction[4:3];
        srcb = instruction[6:5];

        for (int f = 0; f < 2; f++) begin
            fifo_read[f] = !capture_direction(f) &&
                           (srca == 2 + f || instruction[10:9] == 2 + f || instruction[12:11] == 2 + f);
            if (!capture_direction(f) && fifo_count[f] > 0)
                fifo_value[f] = fifo_data[f][0];
            else
                fifo_value[f] = 0;
        end

        case (srca)
            0: operand_a = a0;
            1: operand_a = a1;
            2: operand_a = fifo_value[0];
            3: operand_a = fifo_value[1];
        endcase
        case (srcb)
            0: operand_b = d0;
            1: operand_b = d1;
            2: operand_b = a0;
            3: operand_b = a1;
        endcase

        case (func)
            1: x = operand_a & operand_b;
            2: x = operand_a | operand_b;
            3: x = operand_a ^ operand_b;
            default: x = operand_a;
        endcase
        case (func)
            4: y = operand_b;
            5: y = ~operand_b;
            7: y = 8'hFF;
            default: y = 8'h00;
        endcase
        if (func < 4)
            c = 0;
        else if (carry_chain())
            c = lsb_carry_in;
        else
            c = (func == 5 || func == 6);

        sum = x + y + c;
        alu = sum[7:0];
        carry_out = (func >= 4) ? sum[8] : 1'b0;
    endfunction

    function bit msb_shift_out();
        return alu[7];
    endfunction

    function bit lsb_shift_out();
        return alu[0];
    endfunction

    // Apply the shifter with the neighbor bits of this cycle
    function void evaluate_shift(bit lsb_shift_in, bit msb_shift_in);
        case (instruction[8:7])
            1: result = {alu[6:0], shift_left_chain() ? lsb_shift_in : 1'b0};
            2: result = {shift_right_chain() ? msb_shift_in : 1'b0, alu[7:1]};
            default: result = alu;
        endcase
    endfunction

    function bit msb_zero_out(bit lsb_zero_in);
        return (result == 0) && (zero_chain() ? lsb_zero_in : 1'b1);
    endfunction

    function bit msb_eq_out(int comparator, bit lsb_eq_in);
        bit [7:0] left;
        bit [7:0] right;
        left = comparator ? a1 : a0;
        right = comparator ? d1 : d0;
        return (left == right) && (compare_chain() ? lsb_eq_in : 1'b1);
    endfunction

    function bit msb_lt_out(int comparator, bit lsb_lt_in);
        bit [7:0] left;
        bit [7:0] right;
        left = comparator ? a1 : a0;
        right = comparator ? d1 : d0;
        return (left < right) || ((left == right) && (compare_chain() ? lsb_lt_in : 1'b0));
    endfunction

    function bit pal_input_value(int array, int index, bit [47:0] lines);
        bit [5:0] select;
        select = pal_input[array][index / 4][8 * (index % 4) +: 6];
        if (select < 48)
            return lines[select];
        if (select < 56)
            return macrocells[select - 48];
        if (select < 60)
            return status_out[select - 56];
        return 0;
    endfunction

    function bit [7:0] next_macrocells(bit [47:0] lines);
        bit [7:0] value;
        for (int array = 0; array < 2; array++) begin
            bit [11:0] inputs;
            bit [7:0] terms;
            for (int i = 0; i < 12; i++)
                inputs[i] = pal_input_value(array, i, lines);
            for (int p = 0; p < 8; p++) begin
                bit [11:0] true_mask;
                bit [11:0] complement_mask;
                true_mask = pal_term[array][p][11:0];
                complement_mask = pal_term[array][p][27:16];
                terms[p] = &((inputs | ~true_mask) & (~inputs | ~complement_mask));
            end
            for (int j = 0; j < 4; j++)
                value[4 * array + j] = |(terms & pal_or[array][8 * j +: 8]);
        end
        return value ^ mcfg[7:0];
    endfunction

    // Push one byte into a capture FIFO
    function void push_byte(int f, bit [7:0] value);
        if (fifo_count[f] == 4) begin
            overrun[f] = 1;
            return;
        end
        fifo_data[f][fifo_count[f]] = value;
        fifo_count[f]++;
    endfunction

    // Move words between FIFOs and landing registers
    function void settle_fifo(int f);
        if (capture_direction(f)) begin
            if (fifo_count[f] == 4 && landing_count[f] < 2) begin
                landing_data[f][landing_count[f]] = {fifo_data[f][3], fifo_data[f][2], fifo_data[f][1], fifo_data[f][0]};
                landing_count[f]++;
                fifo_count[f] = 0;
            end
        end else begin
            if (fifo_count[f] == 0 && landing_count[f] > 0) begin
                for (int k = 0; k < 4; k++)
                    fifo_data[f][k] = landing_data[f][0][8 * k +: 8];
                fifo_count[f] = 4;
                landing_data[f][0] = landing_data[f][1];
                landing_count[f]--;
            end
        end
    endfunction

    // Load every register at the end of a running cycle
    function void commit(bit [47:0] lines, bit [5:0] next_flags);
        bit [7:0] next_a0;
        bit [7:0] next_a1;
        bit [2:0] address;
        bit [3:0] next_status;
        bit [7:0] next_cells;

        next_cells = next_macrocells(lines);
        for (int k = 0; k < 4; k++)
            next_status[k] = status_bit(dcfg[8 + 4 * k +: 4]);
        address[0] = macrocells[mcfg[18:16]];
        address[1] = macrocells[mcfg[22:20]];
        address[2] = macrocells[mcfg[26:24]];

        case (instruction[10:9])
            0: next_a0 = a0;
            1: next_a0 = result;
            2: next_a0 = fifo_value[0];
            3: next_a0 = fifo_value[1];
        endcase
        case (instruction[12:11])
            0: next_a1 = a1;
            1: next_a1 = result;
            2: next_a1 = fifo_value[0];
            3: next_a1 = fifo_value[1];
        endcase
        a0 = next_a0;
        a1 = next_a1;
        if (instruction[13])
            d0 = result;
        if (instruction[14])
            d1 = result;

        for (int f = 0; f < 2; f++) begin
            if (fifo_read[f]) begin
                if (fifo_count[f] == 0)
                    underrun[f] = 1;
                else begin
                    for (int k = 0; k < 3; k++)
                        fifo_data[f][k] = fifo_data[f][k + 1];
                    fifo_count[f]--;
                end
            end
            if (instruction[15] && capture_direction(f))
                push_byte(f, result);
            settle_fifo(f);
        end

        flags = next_flags;
        status_out = next_status;
        macrocells = next_cells;
        instruction = dyn[address];
    endfunction

endclass
