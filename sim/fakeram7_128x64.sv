// Behavioural model of the 128x64 macro: a write replaces the word, a read returns the old one.
module fakeram7_128x64 (
    output reg [63:0] rd_out,
    input      [6:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] mem [0:127];

    // rd_out keeps its value in every cycle with ce_in low
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
