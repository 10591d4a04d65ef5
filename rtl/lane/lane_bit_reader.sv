// Two-word bitstream window for readers that take a few bits per group.
module lane_bit_reader #(
    parameter int TAKE_BITS = 4,
    parameter int TAKE_CYCLES = 1,      // fewest cycles from one take to the next
    parameter int RESTART_DELAY = 0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // next sub-packet
    input  logic                 load_pending,
    input  logic [7:0]           pending_address,
    input  logic [7:0]           pending_words,
    input  logic                 pending_half,
    output logic                 pending_full,
    input  logic                 restart,
    input  logic [2:0]           header_distance,
    input  logic                 header_issue,
    input  logic                 cancel,
    input  logic                 cancel_half,

    // bits taken by the group
    input  logic [2:0]           take_count,
    output logic [TAKE_BITS-1:0] ahead,         // ahead[i] is the i-th next bit
    output logic                 ready,

    // arbiter
    output logic                 request,
    output logic [3:0]           request_slack,
    output logic                 request_early,
    output logic [7:0]           request_address,
    output logic                 request_half,
    input  logic                 grant,
    input  logic                 land,
    input  logic [63:0]          land_word
);

    logic [63:0] current;
    logic [6:0]  current_bits;
    logic [63:0] following;
    logic        following_valid;
    logic        accept;
    logic        loaded_all_next;
    logic        early_accept;
    logic [1:0]  early_landed;
    logic [63:0] early;

    // A running word is asked for only once the following word has moved up, so the reader
    // then holds the current word alone.
    logic [3:0] held_slack;
    logic [8:0] held_cycles;

    assign held_cycles = 9'(current_bits / 7'(TAKE_BITS)) * 9'(TAKE_CYCLES);
    assign held_slack = held_cycles > 9'd11 ? 4'd15 : 4'(held_cycles + 9'd4);

    lane_word_fetch #(
        .PREFETCH_WORDS  (1),
        .CYCLES_PER_WORD (64 / TAKE_BITS * TAKE_CYCLES),
        .RESTART_DELAY   (RESTART_DELAY)
    ) u_fetch (
        .clk             (clk),
        .rst_n           (rst_n),
        .load_pending    (load_pending),
        .pending_address (pending_address),
        .pending_words   (pending_words),
        .pending_half    (pending_half),
        .pending_full    (pending_full),
        .restart         (restart),
        .cancel          (cancel),
        .cancel_half     (cancel_half),
        .room            ({3'b000, !following_valid}),
        .land            (land),
        .held_slack      (held_slack),
        .header_distance (header_distance),
        .header_issue    (header_issue),
        .stop            (1'b0),
        .drop_inflight   (1'b0),
        .stopped         (),
        .distance        (),
        .accept          (accept),
        .loaded_all_next (loaded_all_next),
        .early_accept    (early_accept),
        .early_index     (),
        .early_landed    (early_landed),
        .request         (request),
        .request_slack   (request_slack),
        .request_early   (request_early),
        .request_address (request_address),
        .request_half    (request_half),
        .grant           (grant),
        .inflight_after  (),
        .inflight_now    ()
    );

    // BITS AHEAD

    always_comb begin
        for (int i = 0; i < TAKE_BITS; i++) begin
            if (7'(i) < current_bits)
                ahead[i] = current[63 - i];
            else
                ahead[i] = following_valid & following[6'(63 - i) + current_bits[5:0]];
        end
    end

    // STEP

    logic        crossing;
    logic [2:0]  over;
    logic [63:0] current_next;
    logic [6:0]  current_bits_next;

    assign crossing = {4'd0, take_count} > current_bits;
    assign over = take_count - current_bits[2:0];

    always_comb begin
        if (!crossing) begin
            current_next = current << take_count;
            current_bits_next = current_bits - {4'd0, take_count};
        end else begin
            current_next = following << over;
            current_bits_next = following_valid ? 7'd64 - {4'd0, over} : 7'd0;
        end
    end

    // UPDATE

    // Every word lands in the following register. A step that runs past the current
    // word continues there, which also covers the first word of a sub-packet.
    logic [6:0] bits_after;
    logic       following_after;

    always_comb begin
        if (restart) begin
            bits_after = (early_landed != 2'd0) ? 7'd64 : 7'd0;
            following_after = 1'b0;
        end else begin
            bits_after = current_bits_next;
            following_after = accept | (following_valid & !crossing);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_bits <= 7'd0;
            following_valid <= 1'b0;
            ready <= 1'b1;
        end else begin
            current_bits <= bits_after;
            following_valid <= following_after;
            ready <= (bits_after >= 7'(TAKE_BITS)) | following_after | loaded_all_next;
        end
    end

    always_ff @(posedge clk) begin
        if (restart)
            current <= early_accept ? land_word : early;
        else
            current <= current_next;
    end

    // EARLY WORD

    // The first word of the next sub-packet waits here until the restart.
    logic        early_clock;

    clock_gate u_early_gate (
        .clk         (clk),
        .enable      (early_accept),
        .test_enable (scan_en),
        .gated_clk   (early_clock)
    );

    always_ff @(posedge early_clock) begin
        early <= land_word;
    end

    // The following word loads once per 64 bits and is clock gated.
    logic following_clock;

    clock_gate u_following_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (following_clock)
    );

    always_ff @(posedge following_clock) begin
        following <= land_word;
    end

endmodule
