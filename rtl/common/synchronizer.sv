// Two-stage synchronizer for a level or a Gray-coded bus.
module synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             clear_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] first_stage;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            first_stage <= '0;
            data_out    <= '0;
        end else begin
            first_stage <= data_in;
            data_out    <= first_stage;
        end
    end

endmodule
