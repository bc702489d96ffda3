// Reset synchronizer

module fde_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage1_q;
    logic stage2_q;

    // Assert at once, release after two clock edges
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Scan controls the reset directly
    assign reset_n_out = test_mode ? reset_n_in : stage2_q;

endmodule
