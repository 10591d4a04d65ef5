// Bitplane-count decoder: unary residual window and residual mapping.
module lane_count_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        advance,

    // token from the sequencer
    output logic        in_room,
    output logic [2:0]  groups_held,    // groups in stages 2 and 1 and the input buffer before a header
    input  logic        in_valid,
    input  logic        in_header,
    input  logic        in_restart,
    input  logic        in_zero,
    input  logic        in_skip,
    input  logic        in_first,
    input  logic        in_word_last,
    input  logic        in_last_packet,
    input  logic        in_last_column,
    input  logic [3:0]  in_predictor,
    input  logic [3:0]  in_theta,
    input  logic [3:0]  in_trunc,

    // next count sub-packet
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

    // new count to the count store
    output logic        store_push,
    output logic [3:0]  store_count,
    output logic        store_first,
    output logic        store_word_last,
    output logic        store_last_column,

    // token to the magnitude unpacker
    output logic        data_restart,
    output logic        out_valid,
    output logic        out_header,
    output logic        out_restart,
    output logic        out_last_packet,
    output logic        out_last_column,
    output logic [3:0]  out_planes,     // N - T
    output logic [3:0]  out_count       // N
);

    // INPUT BUFFER

    // Two entries let the sequencer issue on a registered room flag instead of take,
    // which settles late.
    logic        hold;      // the group in stage 1 stays
    logic        take;      // stage 1 loads the next token
    logic [19:0] in_token;
    logic [19:0] buffer [2];
    logic [1:0]  buffered;
    logic        write_slot;
    logic        read_slot;
    logic        push;
    logic        pop;
    logic        next_valid;
    logic [19:0] next_token;

    assign in_token = {in_header, in_restart, in_zero, in_skip, in_first, in_word_last,
                       in_last_packet, in_last_column, in_predictor, in_theta, in_trunc};
    assign next_valid = (buffered != 2'd0) | in_valid;
    assign next_token = (buffered != 2'd0) ? buffer[read_slot] : in_token;
    assign push = in_valid & ((buffered != 2'd0) | !take);
    assign pop = take & (buffered != 2'd0);
    assign in_room = buffered != 2'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffered <= 2'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            buffered <= buffered + {1'b0, push} - {1'b0, pop};
            if (push)
                write_slot <= !write_slot;
            if (pop)
                read_slot <= !read_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            buffer[write_slot] <= in_token;
    end

    // STAGE 1 REGISTERS

    logic       valid_1;
    logic       need_1;     // a codeword is due
    logic       header_1;
    logic       restart_1;
    logic       zero_1;
    logic       first_1;
    logic       word_last_1;
    logic       last_packet_1;
    logic       last_column_1;
    logic [3:0] predictor_1;
    logic [3:0] theta_1;
    logic [3:0] trunc_1;
    logic       next_header;
    logic       next_restart;
    logic       next_zero;
    logic       next_skip;

    assign next_header = next_token[19];
    assign next_restart = next_token[18];
    assign next_zero = next_token[17];
    assign next_skip = next_token[16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            need_1 <= 1'b0;
        end else if (take) begin
            valid_1 <= next_valid;
            need_1 <= next_valid & !next_header & !next_zero & !next_skip;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            header_1 <= next_header;
            restart_1 <= next_restart;
            zero_1 <= next_zero;
            {first_1, word_last_1, last_packet_1, last_column_1} <= next_token[15:12];
            {predictor_1, theta_1, trunc_1} <= next_token[11:0];
        end
    end

    // WINDOW FETCH

    logic [127:0] window;
    logic [7:0]   window_bits;
    logic         restart;
    logic         accept;
    logic         loaded_all_next;
    logic [3:0]   room;
    logic         early_accept;
    logic [1:0]   early_index;
    logic [1:0]   early_landed;

    // The window moves on to the next packet as its header enters stage 1, which is
    // the cycle in which the packet's last group leaves.
    assign restart = take & next_valid & next_header & next_restart;

    logic [3:0]   held_slack;
    logic [1:0]   inflight_after;

    lane_word_fetch #(
        .PREFETCH_WORDS  (2),
        .CYCLES_PER_WORD (2),
        .RESTART_DELAY   (0)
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
        .stop            (1'b0),
        .drop_inflight   (1'b0),
        .stopped         (),
        .distance        (),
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
        .inflight_now    ()
    );

    // EARLY WORDS

    logic [63:0] early [2];
    logic [63:0] early_next [2];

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

    // CODEWORD DETECT

    // The longest legal codeword is 30 bits, so the detect looks at 32 and a codeword
    // with no zero among them is taken whole as a malformed one.
    logic [31:0] top;
    logic [31:0] ones_above;    // every bit above position i is a one
    logic [31:0] first_zero;
    logic        all_ones;
    logic [5:0]  lead;
    logic        ready;
    logic        step;

    assign top = window[127:96];

    assign ones_above[31] = 1'b1;

    for (genvar i = 0; i < 31; i++) begin : g_ones
        assign ones_above[i] = &top[31:i + 1];
    end

    assign first_zero = ones_above & ~top;
    assign all_ones = ones_above[0] & top[0];

    always_comb begin
        lead = 6'd32;
        for (int i = 0; i < 32; i++) begin
            if (first_zero[i])
                lead = 6'(31 - i);
        end
    end

    assign hold = need_1 & !ready;
    assign take = advance & !hold;
    assign step = advance & need_1 & ready;

    // LANDING QUEUE

    // Every word lands in a queue of two and enters the window from there, once the
    // window holds 64 bits or fewer. The refill shifter then starts from registers, and
    // with the window and the queue together taking 256 bits, three words can be in
    // flight, which refills 30-bit codewords at one a cycle over the three-cycle read.
    logic [63:0] queue [2];
    logic [1:0]  queue_count;
    logic [1:0]  queue_after;
    logic        queue_pop;

    assign queue_pop = (window_bits <= 8'd64) & (queue_count != 2'd0);
    assign queue_after = restart ? 2'd0 : queue_count + {1'b0, accept} - {1'b0, queue_pop};

    always_ff @(posedge clk) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else
            queue_count <= queue_after;
    end

    always_ff @(posedge clk) begin
        if (queue_pop)
            queue[0] <= (accept && queue_count == 2'd1) ? land_word : queue[1];
        else if (accept && queue_count == 2'd0)
            queue[0] <= land_word;
        if (accept && queue_count - {1'b0, queue_pop} == 2'd1)
            queue[1] <= land_word;
    end

    // WINDOW UPDATE

    // The refill word goes in at the registered fill level before the codeword is
    // shifted out. The window is zero past its fill level, so the refill is a plain OR.
    logic [127:0] refill;
    logic [127:0] merged;
    logic [127:0] shifted;
    logic [7:0]   filled_bits;
    logic [7:0]   used_bits;
    logic [7:0]   bits_after;

    // REFILL SELECT
    // The shifter takes each 16 bits' select from a copy of its own, loaded from the same values as
    // window_bits and queue_count. window_bits[0] alone drove 76 loads here. The shifter is written
    // out stage by stage, so that the copies share it rather than build one each.
    logic [7:0][6:0] refill_offset;
    logic [7:0]      refill_enable;
    logic [127:0]    refill_shift [8];

    for (genvar part = 0; part < 8; part++) begin : g_refill
        (* keep *) always_ff @(posedge clk) begin
            if (!rst_n) begin
                refill_offset[part] <= 7'd0;
                refill_enable[part] <= 1'b0;
            end else begin
                refill_offset[part] <= bits_after[6:0];
                refill_enable[part] <= (bits_after <= 8'd64) & (queue_after != 2'd0);
            end
        end
    end

    assign refill_shift[0] = {queue[0], 64'd0};

    for (genvar stage = 0; stage < 7; stage++) begin : g_refill_stage
        for (genvar position = 0; position < 128; position++) begin : g_position
            logic shifted_in;

            if (position + (1 << stage) < 128)
                assign shifted_in = refill_shift[stage][position + (1 << stage)];
            else
                assign shifted_in = 1'b0;

            assign refill_shift[stage + 1][position] = refill_offset[position / 16][stage] ? shifted_in
                                                                                          : refill_shift[stage][position];
        end
    end

    for (genvar position = 0; position < 128; position++) begin : g_refill_bit
        assign refill[position] = refill_enable[position / 16] & refill_shift[7][position];
    end

    assign merged = window | refill;
    assign filled_bits = window_bits + (queue_pop ? 8'd64 : 8'd0);

    always_comb begin
        shifted = step ? 128'd0 : merged;
        for (int i = 0; i < 32; i++) begin
            if (step & first_zero[i])
                shifted = shifted | (merged << (32 - i));
        end
        if (step & all_ones)
            shifted = shifted | (merged << 32);
    end

    always_comb begin
        used_bits = 8'd0;
        if (step)
            used_bits = all_ones ? 8'd32 : {2'd0, lead} + 8'd1;
    end

    // ready and room are registered because step fans out to the whole shift select
    // and room starts the arbitration. Room counts the queue with the window.
    logic [8:0] held_after;
    logic [3:0] held_words;

    // Words held or coming, a word lasting 2.1 cycles at 30 bits a group
    assign held_words = {1'b0, held_after[8:6]} + {2'd0, inflight_after};

    assign bits_after = restart ? {early_landed, 6'd0} : filled_bits - used_bits;
    assign held_after = {1'b0, bits_after} + {1'b0, queue_after, 6'd0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_bits <= 8'd0;
            ready <= 1'b1;
            room <= 4'b0111;
            held_slack <= 4'd0;
        end else begin
            window_bits <= bits_after;
            ready <= (bits_after >= 8'd32) | (loaded_all_next & (queue_after == 2'd0));
            room <= {1'b0, held_after <= 9'd64, held_after <= 9'd128, held_after <= 9'd192};
            case (held_words)
                4'd0:    held_slack <= 4'd4;
                4'd1:    held_slack <= 4'd6;
                4'd2:    held_slack <= 4'd8;
                4'd3:    held_slack <= 4'd10;
                4'd4:    held_slack <= 4'd12;
                4'd5:    held_slack <= 4'd14;
                default: held_slack <= 4'd15;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (restart)
            window <= {early_landed != 2'd0 ? early_next[0] : 64'd0,
                       early_landed == 2'd2 ? early_next[1] : 64'd0};
        else
            window <= shifted;
    end

    // STAGE 2 REGISTERS

    logic       valid_2;
    logic       header_2;
    logic       restart_2;
    logic       zero_2;
    logic       first_2;
    logic       word_last_2;
    logic       last_packet_2;
    logic       last_column_2;
    logic [5:0] phi_2;
    logic [3:0] predictor_2;
    logic [3:0] theta_2;
    logic [3:0] trunc_2;

    always_ff @(posedge clk) begin
        if (!rst_n)
            valid_2 <= 1'b0;
        else if (advance)
            valid_2 <= valid_1 & !hold;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            header_2 <= header_1;
            restart_2 <= restart_1;
            zero_2 <= zero_1;
            first_2 <= first_1;
            word_last_2 <= word_last_1;
            last_packet_2 <= last_packet_1;
            last_column_2 <= last_column_1;
            phi_2 <= need_1 ? lead : 6'd0;
            predictor_2 <= predictor_1;
            theta_2 <= theta_1;
            trunc_2 <= trunc_1;
        end
    end

    // RESIDUAL MAPPING

    // N and planes = N - T are mapped side by side to keep each off the other's path.
    // The clamps hold N at 15 for a malformed code.
    logic       mirrored;
    logic [5:0] planes_up;
    logic [5:0] planes_down;
    logic [5:0] planes_raw;
    logic [5:0] planes_limit;
    logic [3:0] planes;
    logic [5:0] count_up;
    logic [5:0] count_down;
    logic [5:0] count_beyond;
    logic [5:0] count_raw;
    logic [3:0] count;

    assign mirrored = phi_2 <= {1'b0, theta_2, 1'b0};
    assign planes_up = {2'b00, theta_2} + {1'b0, phi_2[5:1]};
    assign planes_down = {2'b00, theta_2} - {1'b0, phi_2[5:1]} - 6'd1;
    assign planes_limit = {2'b00, ~trunc_2};
    assign count_up = {2'b00, predictor_2} + {1'b0, phi_2[5:1]};
    assign count_down = {2'b00, predictor_2} - {1'b0, phi_2[5:1]} - 6'd1;
    assign count_beyond = {2'b00, trunc_2} + phi_2;

    always_comb begin
        if (!mirrored) begin
            planes_raw = phi_2;
            count_raw = count_beyond;
        end else if (phi_2[0]) begin
            planes_raw = planes_down;
            count_raw = count_down;
        end else begin
            planes_raw = planes_up;
            count_raw = count_up;
        end
    end

    assign planes = (planes_raw > planes_limit) ? ~trunc_2 : planes_raw[3:0];
    assign count = (count_raw > 6'd15) ? 4'd15 : count_raw[3:0];

    // NEW COUNT

    assign store_push = advance & valid_2 & !header_2 & !zero_2;
    assign store_count = count;
    assign store_first = first_2;
    assign store_word_last = word_last_2;
    assign store_last_column = last_column_2;

    // STAGE 3 REGISTERS

    assign data_restart = advance & valid_2 & header_2 & restart_2;

    always_ff @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= valid_2;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            out_header <= header_2;
            out_restart <= restart_2;
            out_last_packet <= last_packet_2;
            out_last_column <= last_column_2;
            out_planes <= planes;
            out_count <= count;
        end
    end

    // GROUPS IN FLIGHT

    // The groups of the data reader's running packet that are still here: those in stage 2, stage 1
    // and the input buffer, oldest first, up to the first header. Groups behind a header belong to
    // another packet, so they never count towards the running packet's bound.
    logic       buffer_first_header;
    logic       buffer_second_header;
    logic [2:0] groups_before;

    assign buffer_first_header = buffer[read_slot][19];
    assign buffer_second_header = buffer[!read_slot][19];

    always_comb begin
        groups_before = 3'd0;
        if (!(valid_2 & header_2)) begin
            groups_before = {2'd0, valid_2};
            if (!(valid_1 & header_1)) begin
                groups_before = groups_before + {2'd0, valid_1};
                if (buffered != 2'd0 && !buffer_first_header) begin
                    groups_before = groups_before + 3'd1;
                    if (buffered == 2'd2 && !buffer_second_header)
                        groups_before = groups_before + 3'd1;
                end
            end
        end
    end

    assign groups_held = groups_before;

endmodule
