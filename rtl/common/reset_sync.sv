// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset_sync_n
);

    logic              clear_n;
    logic [STAGES-1:0] stages;

    // test_mode keeps the clear off and the output released, so that scan
    // alone controls every register behind this reset
    assign clear_n = reset_n | test_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stages <= '0;
        end else begin
            stages <= {stages[STAGES-2:0], 1'b1};
        end
    end

    assign reset_sync_n = stages[STAGES-1] | test_mode;

endmodule
