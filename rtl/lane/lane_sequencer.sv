// Sequencer: walks the decoded columns packet by packet and issues one token per cycle.
module lane_sequencer (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            token_room,

    // half hand-over
    input  logic [1:0]      column_filled,
    output logic            column_taken,
    output logic            taken_half,

    // descriptor queue
    output logic            column_half,
    input  logic [1:0]      column_slot,
    input  logic [3:0]      column_number,
    input  logic [11:0]     column_line,
    input  logic            column_slice_start,
    input  logic            column_zero,
    input  logic [3:0]      column_local,
    input  logic [3:0]      column_packets,
    output logic            trunc_half,
    input  logic [95:0]     trunc_points,
    output logic            packet_half,
    output logic [2:0]      packet_index,
    input  logic [4:0]      packet_first_band,
    input  logic [4:0]      packet_band_count,
    input  logic [3:0][7:0] packet_words,
    input  logic [6:0]      packet_base,

    // sub-packet starts of the count, data and sign readers
    output logic [2:0]      load_pending,
    output logic            pending_half,
    output logic [2:0][7:0] pending_address,
    output logic [2:0][7:0] pending_words,
    input  logic [2:0]      pending_full,
    input  logic            cancel,
    input  logic            cancel_half,
    output logic [2:0]      header_distance,  // groups before the next header, at most 7
    output logic            header_issue,     // a header of a packet with sub-packets leaves

    // significance reader to the arbiter
    output logic            request,
    output logic [3:0]      request_slack,
    output logic            request_early,
    output logic [7:0]      request_address,
    output logic            request_half,
    input  logic            grant,
    input  logic            land,
    input  logic [63:0]     land_word,

    // count store
    output logic            column_start,
    output logic [3:0]      start_local,
    output logic            start_predict,
    output logic            group_begin,
    output logic            consume,
    output logic            word_first,
    input  logic [3:0]      previous_count,
    input  logic            previous_ready,

    // header queue
    output logic            header_push,
    output logic [29:0]     header_fields,
    input  logic            header_room,

    // token to the count decoder
    output logic            token_valid,
    output logic            token_header,
    output logic            token_restart,
    output logic            token_zero,
    output logic            token_skip,
    output logic            token_first,
    output logic            token_word_last,
    output logic            token_last_packet,
    output logic            token_last_column,
    output logic [3:0]      token_predictor,
    output logic [3:0]      token_theta,
    output logic [3:0]      token_trunc
);

    // PACKET PREPARATION

    // The next packet's descriptor is loaded as the header of the one before leaves, and
    // its sub-packet start addresses take two adder cycles.
    typedef enum logic [1:0] {
        PREP_WAIT,
        PREP_SUM,
        PREP_SPLIT,
        PREP_FULL
    } prep_state_t;

    prep_state_t     prep_state;
    logic            prep_half;
    logic [2:0]      read_index;
    logic            load_packet;
    logic            emit_header;
    logic [3:0]      packets_total;

    logic            stage_half;
    logic            stage_zero;
    logic            stage_first;
    logic            stage_last;
    logic [1:0]      stage_slot;
    logic [3:0]      stage_column;
    logic [11:0]     stage_line;
    logic            stage_slice_start;
    logic [3:0]      stage_local;
    logic [3:0]      stage_packets;
    logic [4:0]      stage_first_band;
    logic [4:0]      stage_band_count;
    logic [3:0][7:0] stage_words;
    logic [3:0][7:0] stage_address;
    logic [7:0]      data_sign_words;

    assign column_half = prep_half;
    assign packet_half = prep_half;
    assign packet_index = read_index;
    assign column_taken = (prep_state == PREP_WAIT) & column_filled[prep_half];
    assign taken_half = prep_half;
    assign load_packet = (column_taken & !column_zero) | (emit_header & !stage_last);
    assign packets_total = column_taken ? column_packets : stage_packets;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prep_state <= PREP_WAIT;
            prep_half <= 1'b0;
            read_index <= 3'd0;
        end else begin
            case (prep_state)
                PREP_WAIT: begin
                    if (column_taken && column_zero)
                        prep_state <= PREP_FULL;
                    else if (column_taken)
                        prep_state <= PREP_SUM;
                end
                PREP_SUM: prep_state <= PREP_SPLIT;
                PREP_SPLIT: prep_state <= PREP_FULL;
                PREP_FULL: begin
                    if (emit_header && stage_last) begin
                        prep_half <= !prep_half;
                        prep_state <= PREP_WAIT;
                    end else if (emit_header) begin
                        prep_state <= PREP_SUM;
                    end
                end
                default: prep_state <= PREP_WAIT;
            endcase
            if (emit_header && stage_last)
                read_index <= 3'd0;
            else if (load_packet)
                read_index <= read_index + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (column_taken) begin
            stage_half <= prep_half;
            stage_zero <= column_zero;
            stage_slot <= column_slot;
            stage_column <= column_number;
            stage_line <= column_line;
            stage_slice_start <= column_slice_start;
            stage_local <= column_local;
            stage_packets <= column_packets;
            stage_first_band <= 5'd0;
            stage_band_count <= 5'd24;
            stage_first <= 1'b1;
            stage_last <= 1'b1;
        end
        if (load_packet) begin
            stage_first_band <= packet_first_band;
            stage_band_count <= packet_band_count;
            stage_words <= packet_words;
            stage_address[0] <= {packet_base, 1'b0};
            stage_first <= read_index == 3'd0;
            stage_last <= {1'b0, read_index} + 4'd1 == packets_total;
        end
        if (prep_state == PREP_SUM) begin
            stage_address[1] <= stage_address[0] + stage_words[0];
            data_sign_words <= stage_words[1] + stage_words[2];
        end
        if (prep_state == PREP_SPLIT) begin
            stage_address[2] <= stage_address[1] + stage_words[1];
            stage_address[3] <= stage_address[1] + data_sign_words;
        end
    end

    // GROUP POSITION

    logic        in_groups;
    logic        zero_column;
    logic        predict;
    logic [9:0]  group;
    logic [4:0]  bands_left;
    logic        column_ends;       // the packet in progress is the column's last
    logic        skip_held;
    logic [95:0] trunc_shift;       // truncation point of the current band in [3:0]

    logic        sig_start;
    logic        band_end;
    logic        last_packet;
    logic        sig_ready;
    logic [0:0]  sig_bit;
    logic        header_ready;
    logic        group_ready;
    logic        emit_group;
    logic [3:0]  pending_loaded;    // readers that hold the staged packet's sub-packet
    logic        sig_pending_full;
    logic        sig_load;

    assign sig_start = (group[2:0] == 3'd0) | (group[7:0] == 8'd4);
    assign word_first = group[4:0] == 5'd0;
    assign last_packet = band_end & (bands_left == 5'd1);

    always_comb begin
        case (group[7:0])
            8'd3, 8'd7, 8'd15, 8'd31, 8'd63, 8'd127, 8'd191, 8'd255: band_end = 1'b1;
            default: band_end = 1'b0;
        endcase
    end

    // ISSUE

    assign header_ready = !in_groups & (prep_state == PREP_FULL) & header_room & (stage_zero | (pending_loaded == 4'hf));
    assign group_ready = in_groups & (zero_column | ((!sig_start | sig_ready) & (!predict | previous_ready)));
    assign emit_header = header_ready & token_room;
    assign emit_group = group_ready & token_room;

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_groups <= 1'b0;
        else if (emit_header)
            in_groups <= 1'b1;
        else if (emit_group && last_packet)
            in_groups <= 1'b0;
    end

    // Position flags take a reset because the first token's valid path reads them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            zero_column <= 1'b0;
            predict <= 1'b0;
            group <= 10'd0;
            skip_held <= 1'b0;
        end else if (emit_header && stage_first) begin
            zero_column <= stage_zero;
            predict <= !stage_zero & !stage_slice_start;
            group <= 10'd0;
        end else if (emit_group) begin
            group <= group + 10'd1;
            skip_held <= token_skip;
        end
    end

    always_ff @(posedge clk) begin
        if (emit_header) begin
            bands_left <= stage_band_count;
            column_ends <= stage_last;
        end else if (emit_group && band_end) begin
            bands_left <= bands_left - 5'd1;
        end
    end

    // The first header after power-up carries the current point before its first load,
    // so that point takes a reset. A header's planes are 0 for any point, but an unknown
    // one makes the count decoder's plane clamp unknown in four-state simulation.
    always_ff @(posedge clk) begin
        if (!rst_n)
            trunc_shift[3:0] <= 4'd0;
        else if (emit_header && stage_first)
            trunc_shift <= trunc_points;
        else if (emit_group && band_end)
            trunc_shift <= {4'd0, trunc_shift[95:4]};
    end

    assign trunc_half = stage_half;

    // HEADER DISTANCE

    // Groups left before the next header, for the readers' early words. Only the last band,
    // or a four-group band with one more four-group band after it, can end within seven.
    logic [7:0] band_last;
    logic [7:0] band_left;

    always_comb begin
        if (group[7:0] < 8'd4)
            band_last = 8'd3;
        else if (group[7:0] < 8'd8)
            band_last = 8'd7;
        else if (group[7:0] < 8'd16)
            band_last = 8'd15;
        else if (group[7:0] < 8'd32)
            band_last = 8'd31;
        else if (group[7:0] < 8'd64)
            band_last = 8'd63;
        else if (group[7:0] < 8'd128)
            band_last = 8'd127;
        else if (group[7:0] < 8'd192)
            band_last = 8'd191;
        else
            band_last = 8'd255;
    end

    assign band_left = band_last - group[7:0] + 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n)
            header_distance <= 3'd0;
        else if (!in_groups)
            header_distance <= 3'd0;
        else if (bands_left == 5'd1)
            header_distance <= band_left > 8'd7 ? 3'd7 : 3'(band_left);
        else if (bands_left == 5'd2 && group[7:0] < 8'd4)
            header_distance <= band_left + 8'd4 > 8'd7 ? 3'd7 : 3'(band_left + 8'd4);
        else
            header_distance <= 3'd7;
    end

    // TOKEN

    logic [3:0] trunc;
    logic       above;

    assign trunc = trunc_shift[3:0];
    assign above = in_groups & predict & (previous_count > trunc);
    assign token_valid = emit_header | emit_group;
    assign token_header = !in_groups;
    assign token_restart = !stage_zero;
    assign token_zero = zero_column;
    assign token_skip = sig_start ? sig_bit[0] : skip_held;
    assign token_first = group == 10'd0;
    assign token_word_last = group[4:0] == 5'd31;
    assign token_last_packet = in_groups & last_packet;
    assign token_last_column = in_groups & last_packet & column_ends;
    assign token_predictor = above ? previous_count : trunc;
    assign token_theta = above ? previous_count - trunc : 4'd0;
    assign token_trunc = trunc;

    // READER STARTS

    // Each reader takes the next packet's sub-packet as soon as it has started the
    // current one, and fetches its first words while the current packet drains.
    logic staged;

    assign staged = (prep_state == PREP_FULL) & !stage_zero;
    assign load_pending = {3{staged}} & ~pending_loaded[2:0] & ~pending_full;
    assign sig_load = staged & !pending_loaded[3] & !sig_pending_full;
    assign pending_half = stage_half;
    assign pending_address = stage_address[3:1];
    assign pending_words = stage_words[3:1];

    always_ff @(posedge clk) begin
        if (!rst_n)
            pending_loaded <= 4'd0;
        else if (emit_header)
            pending_loaded <= 4'd0;
        else
            pending_loaded <= pending_loaded | {sig_load, load_pending};
    end

    // SIGNIFICANCE READER

    // The reader moves on to the next packet as soon as the packet's last group has
    // gone, one cycle before the header, if that packet is already prepared.
    logic sig_early;
    logic sig_started;
    logic sig_restart;

    assign sig_early = emit_group & last_packet & pending_loaded[3];
    assign sig_restart = sig_early | (emit_header & !stage_zero & !sig_started);

    always_ff @(posedge clk) begin
        if (!rst_n)
            sig_started <= 1'b0;
        else if (sig_early)
            sig_started <= 1'b1;
        else if (emit_header)
            sig_started <= 1'b0;
    end

    // After an early restart the header distance describes the packet before until the cycle after
    // its header, so the reader's next early word takes a distance of 7 until then.
    logic       header_emitted;
    logic [2:0] sig_distance;

    always_ff @(posedge clk) begin
        if (!rst_n)
            header_emitted <= 1'b0;
        else
            header_emitted <= emit_header;
    end

    assign sig_distance = (sig_started | header_emitted) ? 3'd7 : header_distance;

    lane_bit_reader #(
        .TAKE_BITS   (1),
        .TAKE_CYCLES (4)
    ) u_significance (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .load_pending    (sig_load),
        .pending_address (stage_address[0]),
        .pending_words   (stage_words[0]),
        .pending_half    (stage_half),
        .pending_full    (sig_pending_full),
        .restart         (sig_restart),
        .header_distance (sig_distance),
        .header_issue    (1'b0),
        .cancel          (cancel),
        .cancel_half     (cancel_half),
        .take_count      ({2'b00, emit_group & sig_start & !zero_column}),
        .ahead           (sig_bit),
        .ready           (sig_ready),
        .request         (request),
        .request_slack   (request_slack),
        .request_early   (request_early),
        .request_address (request_address),
        .request_half    (request_half),
        .grant           (grant),
        .land            (land),
        .land_word       (land_word)
    );

    // COUNT STORE

    assign column_start = emit_header & stage_first & !stage_zero;
    assign start_local = stage_local;
    assign start_predict = !stage_slice_start;
    assign group_begin = emit_group & (group == 10'd0) & !zero_column;
    assign consume = emit_group & predict;

    // HEADER

    assign header_push = emit_header;
    assign header_issue = emit_header & !stage_zero;
    assign header_fields = {stage_slice_start, stage_zero, stage_band_count, stage_first_band,
                            stage_line, stage_column, stage_slot};

endmodule
