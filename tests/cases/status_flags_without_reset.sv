// Status flags whose reset was left out, which leaves stat_flags unknown after reset.
module status_flags (
    input  logic       clk,
    input  logic       reset_n,
    input  logic [3:0] events,
    input  logic       stat_clear,
    output logic [3:0] stat_flags
);

    logic [3:0] event_register;
    logic       clear_register;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            event_register <= '0;
            clear_register <= 1'b0;
        end else begin
            event_register <= events;
            clear_register <= stat_clear;
        end
        stat_flags <= event_register | (stat_flags & ~{4{clear_register}});
    end

endmodule
