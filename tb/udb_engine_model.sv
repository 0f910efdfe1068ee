// Transfer engine reference model

class udb_engine_model;

    bit [31:0] memory [2048];
    bit known [2048];

    bit [10:0] base [];
    bit capture [];
    bit circular [];
    int length [];

    function new(int streams);
        base = new [streams];
        capture = new [streams];
        circular = new [streams];
        length = new [streams];
        foreach (known[a])
            known[a] = 0;
    endfunction

    function void write_memory(int address, bit [31:0] value);
        memory[address % 2048] = value;
        known[address % 2048] = 1;
    endfunction

    function void configure(int s, bit [31:0] config_word, bit [31:0] length_word);
        base[s] = config_word[10:0];
        capture[s] = config_word[11];
        circular[s] = config_word[12];
        length[s] = length_word[11:0];
    endfunction

    function bit [31:0] config_word(int s);
        return {19'h0, circular[s], capture[s], base[s]};
    endfunction

    // Return 1 when a start of the stream is refused
    function bit refused(int s);
        return length[s] == 0 || length[s] > 2048 || (circular[s] && length[s] < 8);
    endfunction

    function int word_address(int s, int index);
        return (base[s] + (index % length[s])) % 2048;
    endfunction

    // Return the block's result for one pattern byte
    static function bit [7:0] transform(udb_block_model block, bit [15:0] instruction, bit [7:0] pattern_byte);
        udb_block_model scratch;
        scratch = block.clone();
        scratch.instruction = instruction;
        scratch.fifo_data[0][0] = pattern_byte;
        scratch.fifo_count[0] = 1;
        scratch.evaluate_alu(1'b0);
        scratch.evaluate_shift(1'b0, 1'b0);
        return scratch.result;
    endfunction

    // Fill the memory that a capture stream has written after count words
    function void expect_capture(int capture_stream, int pattern_stream, int count,
                                 udb_block_model block, bit [15:0] instruction);
        int first;
        first = (count > length[capture_stream]) ? count - length[capture_stream] : 0;
        for (int i = first; i < count; i++) begin
            bit [31:0] source;
            bit [31:0] value;
            source = memory[word_address(pattern_stream, i)];
            for (int k = 0; k < 4; k++)
                value[8 * k +: 8] = transform(block, instruction, source[8 * k +: 8]);
            write_memory(word_address(capture_stream, i), value);
        end
    endfunction

endclass
