// Reset synchronizer

module udb_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic reset_n;
    logic first_stage;
    logic second_stage;

    // Hold the reset inactive in scan test
    assign reset_n = rst_n | test_mode;

    // Assert at once, release on the second clock edge
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign rst_n_sync = second_stage | test_mode;

endmodule
