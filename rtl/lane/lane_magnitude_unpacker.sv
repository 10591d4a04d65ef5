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
    input  logic [2:0]  header_distance,
    input  logic        header_issue,
    input  logic [2:0]  groups_ahead,   // running packet's groups in the count decoder

    // arbiter
    output logic        request,
    output logic [3:0]  request_slack,
    output logic        request_early,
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
    logic [7:0]       room;
    logic             early_accept;
    logic [2:0]       early_index;
    logic [2:0]       early_landed;

    logic [3:0]       held_slack;
    logic [2:0]       inflight_after;
    logic [2:0]       inflight_now;
    logic             stop;
    logic             drop_inflight;
    logic             stopped;
    logic [2:0]       distance;

    lane_word_fetch #(
        .PREFETCH_WORDS  (4),
        .INFLIGHT_BITS   (3),
        .EARLY_IN_QUEUE  (1),
        .CYCLES_PER_WORD (1),
        .RESTART_DELAY   (2)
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
        .held_slack      (held_slack),
        .header_distance (header_distance),
        .header_issue    (header_issue),
        .stop            (stop),
        .drop_inflight   (drop_inflight),
        .stopped         (stopped),
        .distance        (distance),
        .accept          (accept),
        .loaded_all_next (loaded_all_next),
        .early_accept    (early_accept),
        .early_index     (early_index),
        .early_landed    (early_landed),
        .request         (request),
        .request_slack   (request_slack),
        .request_early   (request_early),
        .request_address (request_address),
        .request_half    (request_half),
        .grant           (grant),
        .inflight_after  (inflight_after),
        .inflight_now    (inflight_now)
    );

    // LANDING QUEUE

    // Every word lands in one of four entries. Two order lists name the entries of the running
    // sub-packet's words and of the next one's early words, so that either list can shrink at its
    // tail without moving data. Words in flight and queued words together hold at most QUEUE_WORDS
    // credits, so the window reserves no room for a word in flight. A word of the running
    // sub-packet that lands with the queue empty goes straight to the window. At the restart the
    // first early word enters the emptied window and the early list becomes the running one.
    localparam int QUEUE_WORDS = 4;

    logic [63:0]            queue [QUEUE_WORDS];
    logic [2:0]             queue_count;
    logic [2:0]             queue_after;
    logic [2:0]             early_queued;
    logic [2:0]             running_queued;
    logic [QUEUE_WORDS-1:0] running_order [QUEUE_WORDS];
    logic [QUEUE_WORDS-1:0] early_order [QUEUE_WORDS];
    logic [QUEUE_WORDS-1:0] used;
    logic [QUEUE_WORDS-1:0] write_select;
    logic                   current_queued;
    logic                   take;              // the window takes a running word this cycle
    logic                   take_landing;      // the word taken is the one landing
    logic                   accept_kept;       // a running word lands and is not dropped
    logic                   restart_landing;   // the first early word lands in the restart cycle
    logic                   restart_word;      // the window starts with an early word
    logic                   queue_write;
    logic                   queue_read;
    logic [63:0]            head_word;
    logic [63:0]            early_word;
    logic [63:0]            taken_word;

    assign early_queued = early_index;
    assign running_queued = queue_count - early_queued;
    assign current_queued = queue_count != early_queued;
    assign take_landing = queue_count == 3'd0;
    assign take = (window_nibbles <= 7'(WINDOW_NIBBLES - 16)) & (current_queued | accept);
    assign restart_landing = early_accept & (early_queued == 3'd0);
    assign restart_word = early_landed != 3'd0;
    assign queue_write = restart ? early_accept & !restart_landing
                                 : (accept_kept | early_accept) & !(take & take_landing);
    assign queue_read = !restart & take & !take_landing;

    // Early words in the queue after this cycle
    logic [2:0] early_after;

    assign early_after = restart ? 3'd0 : early_landed;

    // SURPLUS WORDS

    // A group takes at most 15 nibbles. Once the window, the queue and the words in flight hold
    // that much for every group that can still come in the running packet, the fetch stops, and
    // the running words beyond it are dropped. Whole padding words at the end of a sub-packet then
    // leave their credits to the next packet's early words. The groups still to come are those
    // before the pending packet's header, which the distance bounds when it reads below 7, and
    // the count decoder's groups ahead of its first header. The group in stage 3 takes its own
    // bitplanes, which are known.
    logic       bounded;
    logic [3:0] groups_left;
    logic [8:0] need_nibbles;
    logic [8:0] held_nibbles;
    logic [8:0] shortfall;
    logic [3:0] keep;
    logic       can_trim;
    logic [2:0] trim;
    logic [2:0] kept_queued;

    assign bounded = distance != 3'd7;
    assign groups_left = {1'b0, distance} + {1'b0, groups_ahead};
    assign need_nibbles = 9'(groups_left) * 9'd15 + ((in_valid & !in_header) ? {5'd0, in_planes} : 9'd0);
    assign held_nibbles = 9'(window_nibbles) + {2'd0, running_queued, 4'd0} + {2'd0, inflight_now, 4'd0};
    assign stop = bounded & (held_nibbles >= need_nibbles);

    assign shortfall = need_nibbles - 9'(window_nibbles);
    always_comb begin
        if (need_nibbles <= 9'(window_nibbles))
            keep = 4'd0;
        else if (shortfall > 9'd112)
            keep = 4'd8;
        else
            keep = 4'((shortfall + 9'd15) >> 4);
    end

    // The words to keep are registered, which keeps the drop off the arbiter's slack paths. A step
    // or a take since then has only lowered what the window still needs beyond its own bits, and
    // after a restart nothing is dropped until a fresh bound is in. Running words are used in the
    // order they were granted, so once the queued words cover the bound, the queued words beyond
    // it, the word landing and the words in flight are all surplus and dropped, in any cycle. A
    // word that the window takes straight from the landing is kept, and so is a queued word that
    // it takes.
    logic [3:0] keep_held;
    logic       bounded_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            keep_held <= 4'd8;
            bounded_held <= 1'b0;
        end else begin
            keep_held <= keep;
            bounded_held <= bounded & !restart;
        end
    end

    assign can_trim = bounded & bounded_held & stopped & ({1'b0, running_queued} >= keep_held);
    assign kept_queued = (keep_held == 4'd0) ? {2'd0, queue_read} : 3'(keep_held);
    assign trim = can_trim ? running_queued - kept_queued : 3'd0;
    assign drop_inflight = can_trim & (inflight_now != 3'd0);
    assign accept_kept = accept & !(can_trim & !(take & take_landing));

    // ORDER LISTS

    logic [2:0] running_kept;

    assign running_kept = running_queued - {2'd0, queue_read} - trim;

    always_comb begin
        used = '0;
        for (int index = 0; index < QUEUE_WORDS; index++) begin
            if (3'(index) < running_queued)
                used = used | running_order[index];
            if (3'(index) < early_queued)
                used = used | early_order[index];
        end
        write_select = '0;
        for (int entry = QUEUE_WORDS - 1; entry >= 0; entry--) begin
            if (!used[entry])
                write_select = QUEUE_WORDS'(1) << entry;
        end
    end

    always_comb begin
        if (!restart)
            queue_after = queue_count + {2'd0, queue_write} - {2'd0, queue_read} - trim;
        else if (restart_word)
            queue_after = early_landed - 3'd1;
        else
            queue_after = 3'd0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            queue_count <= 3'd0;
        else
            queue_count <= queue_after;
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            for (int index = 0; index < QUEUE_WORDS - 1; index++)
                running_order[index] <= early_order[index + 1];
            if (queue_write)
                running_order[2'(early_queued - 3'd1)] <= write_select;
        end else begin
            if (queue_read) begin
                for (int index = 0; index < QUEUE_WORDS - 1; index++)
                    running_order[index] <= running_order[index + 1];
            end
            if (queue_write && accept_kept)
                running_order[2'(running_kept)] <= write_select;
            if (queue_write && early_accept)
                early_order[2'(early_queued)] <= write_select;
        end
    end

    for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_queue
        logic entry_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (queue_write & write_select[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        logic [63:0] held;

        always_ff @(posedge entry_clock) begin
            held <= land_word;
        end

        assign queue[entry] = held;
    end

    always_comb begin
        head_word = '0;
        early_word = '0;
        for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
            if (running_order[0][entry])
                head_word = head_word | queue[entry];
            if (early_order[0][entry])
                early_word = early_word | queue[entry];
        end
    end

    assign taken_word = take_landing ? land_word : head_word;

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

    assign refill = take ? ({taken_word, {(WIDTH - 64){1'b0}}} >> {window_nibbles, 2'b00}) : '0;
    assign merged = window | refill;
    assign filled_nibbles = window_nibbles + (take ? 7'd16 : 7'd0);

    always_comb begin
        shifted = step ? '0 : merged;
        for (int k = 1; k < 16; k++) begin
            if (step && in_planes == 4'(k))
                shifted = shifted | (merged << (4 * k));
        end
    end

    logic [6:0] nibbles_after;

    assign nibbles_after = restart ? {2'd0, restart_word, 4'd0} : filled_nibbles - (step ? {3'd0, in_planes} : 7'd0);

    // Words of the running sub-packet held or coming, for the arbiter
    logic [4:0] held_words;

    assign held_words = {2'd0, nibbles_after[6:4]} + {2'd0, queue_after - early_after} + {2'd0, inflight_after};

    // ready and room are registered, because step fans out to the whole shift select and room
    // starts the arbitration.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_nibbles <= 7'd0;
            ready <= 1'b1;
            room <= 8'b0000_1111;
            held_slack <= 4'd0;
        end else begin
            held_slack <= held_words > 5'd11 ? 4'd15 : 4'(held_words + 5'd4);
            window_nibbles <= nibbles_after;
            ready <= (nibbles_after >= 7'd16) | (loaded_all_next & (queue_after == early_after));
            for (int i = 0; i < 8; i++)
                room[i] <= {1'b0, queue_after} + 4'(i + 1) <= 4'(QUEUE_WORDS);
        end
    end

    always_ff @(posedge clk) begin
        if (restart)
            window <= restart_word ? {restart_landing ? land_word : early_word, {(WIDTH - 64){1'b0}}} : '0;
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
