// Reset synchroniser: asserts at once, releases after two clock edges.
// In test mode the asynchronous reset passes straight through, so scan
// controls every flop reset from the pad.
module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n_out = test_mode ? arst_n : stage2_q;

endmodule
