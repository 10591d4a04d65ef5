// Output merger that moves the head of every lane buffer into one bus beat.
module merger #(
    parameter int NUM_LANES = 8
) (
    input  logic                       clk,
    input  logic                       reset_n,
    input  logic                       scan_en,

    input  logic [NUM_LANES-1:0]       out_valid,
    input  logic [NUM_LANES-1:0][63:0] out_data,
    input  logic [NUM_LANES-1:0]       out_last,
    input  logic [NUM_LANES-1:0]       out_header,
    output logic [NUM_LANES-1:0]       out_credit,

    input  logic                       room,
    output logic                       push,
    output logic [64*NUM_LANES-1:0]    push_data,
    output logic [3*NUM_LANES-1:0]     push_user
);

    logic [NUM_LANES-1:0]       head_valid;
    logic [NUM_LANES-1:0][65:0] head;

    assign push = room & (|head_valid);

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_buffer
        merge_buffer u_buffer (
            .clk        (clk),
            .reset_n    (reset_n),
            .scan_en    (scan_en),
            .out_valid  (out_valid[lane]),
            .out_data   (out_data[lane]),
            .out_last   (out_last[lane]),
            .out_header (out_header[lane]),
            .out_credit (out_credit[lane]),
            .pop        (push & head_valid[lane]),
            .head_valid (head_valid[lane]),
            .head       (head[lane])
        );
    end

    // BUS BEAT
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_slice
        assign push_data[64*lane +: 64] = head[lane][63:0];
        assign push_user[3*lane]        = head_valid[lane];
        assign push_user[3*lane + 1]    = head_valid[lane] & head[lane][64];
        assign push_user[3*lane + 2]    = head_valid[lane] & head[lane][65];
    end

endmodule
