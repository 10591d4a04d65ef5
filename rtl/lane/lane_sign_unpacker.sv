// Sign unpacker: one sign bit for each nonzero magnitude of the group.
module lane_sign_unpacker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,
    output logic        hold,

    // token from the magnitude unpacker
    input  logic        restart,        // a header enters stage 5
    input  logic        in_valid,
    input  logic [3:0]  in_nonzero,
    input  logic        in_signed,

    // next sign sub-packet
    input  logic        load_pending,
    input  logic [7:0]  pending_address,
    input  logic [7:0]  pending_words,
    input  logic        pending_half,
    output logic        pending_full,
    input  logic        cancel,
    input  logic        cancel_half,
    input  logic [2:0]  header_distance,
    input  logic        header_issue,

    // arbiter
    output logic        request,
    output logic [3:0]  request_slack,
    output logic        request_early,
    output logic [7:0]  request_address,
    output logic        request_half,
    input  logic        grant,
    input  logic        land,
    input  logic [63:0] land_word,

    output logic [3:0]  signs
);

    logic       need;
    logic       ready;
    logic [2:0] take_count;
    logic [3:0] ahead;
    logic [1:0] position [4];   // sign bit of coefficient i among those ahead

    assign need = in_valid & in_signed;
    assign hold = need & !ready;

    // SIGN POSITIONS

    assign position[0] = 2'd0;
    assign position[1] = {1'b0, in_nonzero[0]};
    assign position[2] = {1'b0, in_nonzero[0]} + {1'b0, in_nonzero[1]};
    assign position[3] = {1'b0, in_nonzero[0]} + {1'b0, in_nonzero[1]} + {1'b0, in_nonzero[2]};
    assign take_count = (advance & in_valid) ? ({1'b0, position[3]} + {2'b00, in_nonzero[3]}) : 3'd0;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            signs[i] = in_nonzero[i] & ahead[position[i]];
        end
    end

    lane_bit_reader #(
        .TAKE_BITS     (4),
        .RESTART_DELAY (4)
    ) u_reader (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .load_pending    (load_pending),
        .pending_address (pending_address),
        .pending_words   (pending_words),
        .pending_half    (pending_half),
        .pending_full    (pending_full),
        .restart         (restart),
        .header_distance (header_distance),
        .header_issue    (header_issue),
        .cancel          (cancel),
        .cancel_half     (cancel_half),
        .take_count      (take_count),
        .ahead           (ahead),
        .ready           (ready),
        .request         (request),
        .request_slack   (request_slack),
        .request_early   (request_early),
        .request_address (request_address),
        .request_half    (request_half),
        .grant           (grant),
        .land            (land),
        .land_word       (land_word)
    );

endmodule
