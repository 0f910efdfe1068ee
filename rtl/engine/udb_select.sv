// Word select from multiplexer cells

module udb_select #(
    parameter int WIDTH = 32,
    parameter int INPUTS = 4,
    parameter int SELECT_BITS = (INPUTS > 8) ? 4 : (INPUTS > 4) ? 3 : (INPUTS > 2) ? 2 : 1
) (
    input  logic [WIDTH*INPUTS-1:0] data,
    input  logic [SELECT_BITS-1:0]  select,
    output logic [WIDTH-1:0]        out
);

    // Synthesis builds a select from AND-OR gates, which is smaller in area
    // but takes two to three times the cells of the multiplexer cells used
    // here, and the cells count against the chip's planned size. Up to 16
    // inputs are allowed.
    localparam int GROUPS = (INPUTS + 3) / 4;

    logic [WIDTH-1:0] group_out [GROUPS];

    // First level, four inputs to a cell
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int FIRST = 4 * group;
        localparam int COUNT = (INPUTS - FIRST > 4) ? 4 : INPUTS - FIRST;

        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            if (COUNT == 1) begin : g_wire
                assign group_out[group][bit_index] = data[WIDTH*FIRST + bit_index];
            end else if (COUNT == 2) begin : g_two
                sg13g2_mux2_1 u_cell (
                    .A0 (data[WIDTH*FIRST + bit_index]),
                    .A1 (data[WIDTH*(FIRST+1) + bit_index]),
                    .S  (select[0]),
                    .X  (group_out[group][bit_index])
                );
            end else begin : g_four
                // A missing fourth input repeats the third, which is never selected
                sg13g2_mux4_1 u_cell (
                    .A0 (data[WIDTH*FIRST + bit_index]),
                    .A1 (data[WIDTH*(FIRST+1) + bit_index]),
                    .A2 (data[WIDTH*(FIRST+2) + bit_index]),
                    .A3 (data[WIDTH*(FIRST+COUNT-1) + bit_index]),
                    .S0 (select[0]),
                    .S1 (select[1]),
                    .X  (group_out[group][bit_index])
                );
            end
        end
    end

    // Second level, between the groups
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_out
        if (GROUPS == 1) begin : g_wire
            assign out[bit_index] = group_out[0][bit_index];
        end else if (GROUPS == 2) begin : g_two
            sg13g2_mux2_1 u_cell (
                .A0 (group_out[0][bit_index]),
                .A1 (group_out[1][bit_index]),
                .S  (select[2]),
                .X  (out[bit_index])
            );
        end else begin : g_four
            sg13g2_mux4_1 u_cell (
                .A0 (group_out[0][bit_index]),
                .A1 (group_out[1][bit_index]),
                .A2 (group_out[2][bit_index]),
                .A3 (group_out[GROUPS-1][bit_index]),
                .S0 (select[2]),
                .S1 (select[3]),
                .X  (out[bit_index])
            );
        end
    end

endmodule
