// Magnitude unpacker: data sub-packet window and bitplanes to four magnitudes.
module lane_magnitude_unpacker #(
    parameter int WINDOW_NIBBLES = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,
    output logic        hold,

    // token from the count decoder
    input  logic        restart,        // a header enters stage 3
    input  logic        in_valid,
    input  logic        in_header,
    input  logic        in_restart,
    input  logic        in_last_packet,
    input  logic        in_last_column,
    input  logic [3:0]  in_planes,
    input  logic [3:0]  in_count,

    // next data sub-packet
    input  logic        load_pending,
    input  logic [7:0]  pending_address,
    input  logic [7:0]  pending_words,
    input  logic        pending_half,
    output logic        pending_full,
    input  logic        cancel,
    input  logic        cancel_half,

    // arbiter
    output logic        request,
    output logic [7:0]  request_address,
    output logic        request_half,
    input  logic        grant,
    input  logic        land,
    input  logic [63:0] land_word,

    // token to the sign unpacker
    output logic        sign_restart,
    output logic        out_valid,
    output logic        out_header,
    output logic        out_last_packet,
    output logic        out_last_column,
    output logic [59:0] out_magnitudes,
    output logic [3:0]  out_nonzero,
    output logic        out_signed          // some magnitude is nonzero
);

    localparam int WIDTH = 4 * WINDOW_NIBBLES;

    // WINDOW FETCH

    logic [WIDTH-1:0] window;
    logic [6:0]       window_nibbles;
    logic             accept;
    logic             loaded_all_next;
    logic [3:0]       room;
    logic             early_accept;
    logic [1:0]       early_index;
    logic [1:0]       early_landed;

    lane_word_fetch #(
        .PREFETCH_WORDS (2)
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
        .room            (room),
        .land            (land),
        .accept          (accept),
        .loaded_all_next (loaded_all_next),
        .early_accept    (early_accept),
        .early_index     (early_index),
        .early_landed    (early_landed),
        .request         (request),
        .request_address (request_address),
        .request_half    (request_half),
        .grant           (grant)
    );

    // EARLY WORDS

    // The window is zero past its fill level, so words that have not landed by the
    // restart are cleared on the way in.
    logic [63:0]  early [2];
    logic [63:0]  early_next [2];
    logic [127:0] early_window;

    always_comb begin
        early_next[0] = early[0];
        early_next[1] = early[1];
        if (early_accept)
            early_next[early_index[0]] = land_word;
    end

    for (genvar word = 0; word < 2; word++) begin : g_early
        logic early_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (early_accept & (early_index[0] == 1'(word))),
            .test_enable (scan_en),
            .gated_clk   (early_clock)
        );

        logic [63:0] held;

        always_ff @(posedge early_clock) begin
            held <= land_word;
        end

        assign early[word] = held;
    end

    assign early_window = {early_landed != 2'd0 ? early_next[0] : 64'd0,
                           early_landed == 2'd2 ? early_next[1] : 64'd0};

    // STEP

    // A group takes 4 x planes bits. Every group waits for a whole word in the window,
    // which covers the largest group and lets the stall start from a register.
    logic need;
    logic step;
    logic ready;

    assign need = in_valid & (in_planes != 4'd0);
    assign hold = in_valid & !in_header & !ready;
    assign step = advance & need;

    logic [WIDTH-1:0] refill;
    logic [WIDTH-1:0] merged;
    logic [WIDTH-1:0] shifted;
    logic [6:0]       filled_nibbles;

    assign refill = accept ? ({land_word, {(WIDTH - 64){1'b0}}} >> {window_nibbles, 2'b00}) : '0;
    assign merged = window | refill;
    assign filled_nibbles = window_nibbles + (accept ? 7'd16 : 7'd0);

    always_comb begin
        shifted = step ? '0 : merged;
        for (int k = 1; k < 16; k++) begin
            if (step && in_planes == 4'(k))
                shifted = shifted | (merged << (4 * k));
        end
    end

    // At most three words are in flight, the most that the fetch counter holds.
    logic [6:0] nibbles_after;
    logic [3:0] room_after;

    always_comb begin
        room_after = 4'd0;
        for (int i = 0; i < 3; i++) begin
            if (WINDOW_NIBBLES >= 16 * (i + 1))
                room_after[i] = nibbles_after <= 7'(WINDOW_NIBBLES - 16 * (i + 1));
        end
    end

    assign nibbles_after = restart ? {1'b0, early_landed, 4'd0} : filled_nibbles - (step ? {3'd0, in_planes} : 7'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_nibbles <= 7'd0;
            ready <= 1'b1;
            room <= 4'b0111;
        end else begin
            window_nibbles <= nibbles_after;
            ready <= (nibbles_after >= 7'd16) | loaded_all_next;
            room <= room_after;
        end
    end

    always_ff @(posedge clk) begin
        if (restart)
            window <= {early_window, {(WIDTH - 128){1'b0}}};
        else
            window <= shifted;
    end

    // PLANES OF EACH COEFFICIENT

    // Bitplane j of the group holds bit 14 - j of each coefficient's planes field.
    logic [14:0] plane_mask;
    logic [14:0] planes_of [4];

    always_comb begin
        for (int j = 0; j < 15; j++) begin
            plane_mask[14 - j] = 4'(j) < in_planes;
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 15; j++) begin
                planes_of[i][14 - j] = window[WIDTH - 1 - 4 * j - i];
            end
        end
    end

    // STAGE 4 REGISTERS

    logic        valid_4;
    logic        header_4;
    logic        restart_4;
    logic        last_packet_4;
    logic        last_column_4;
    logic [14:0] bits_4 [4];
    logic [3:0]  shift_4;

    always_ff @(posedge clk) begin
        if (!rst_n)
            valid_4 <= 1'b0;
        else if (advance)
            valid_4 <= in_valid;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            header_4 <= in_header;
            restart_4 <= in_restart;
            last_packet_4 <= in_last_packet;
            last_column_4 <= in_last_column;
            shift_4 <= ~in_count;
            for (int i = 0; i < 4; i++) begin
                bits_4[i] <= planes_of[i] & plane_mask;
            end
        end
    end

    // STAGE 5 REGISTERS

    assign sign_restart = advance & valid_4 & header_4 & restart_4;

    always_ff @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= valid_4;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            out_header <= header_4;
            out_last_packet <= last_packet_4;
            out_last_column <= last_column_4;
            for (int i = 0; i < 4; i++) begin
                out_magnitudes[15 * i +: 15] <= bits_4[i] >> shift_4;
                out_nonzero[i] <= bits_4[i] != 15'd0;
            end
            out_signed <= valid_4 & ((bits_4[0] | bits_4[1] | bits_4[2] | bits_4[3]) != 15'd0);
        end
    end

endmodule
