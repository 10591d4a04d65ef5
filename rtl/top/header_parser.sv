// Unit and header parser between the ingress FIFO and the lane dispatcher.
module header_parser (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         ingress_running,
    input  logic         take_enable,

    input  logic         beat_valid,
    input  logic [144:0] beat,
    output logic         beat_take,
    input  logic         packet_open,       // last beat taken had no tlast

    output logic         config_valid,
    output logic [127:0] config_data,
    output logic         activate,
    output logic [3:0]   query_slot,        // one-hot
    output logic         query_first,
    output logic [3:0]   query_column,
    input  logic         query_accept,
    input  logic [5:0]   query_base,

    output logic         item_valid,
    output logic [1:0]   item_kind,
    output logic         item_last,
    output logic [127:0] item_data,
    output logic [5:0]   item_column_index,
    input  logic         item_taken,
    input  logic         column_zero,       // the column header in the item register is a zero column

    output logic         unit_rejected,
    output logic         column_aborted
);

    localparam logic [3:0] TYPE_COLUMN = 4'd1;
    localparam logic [3:0] TYPE_CONFIG = 4'd2;
    localparam logic [3:0] TYPE_PACKET = 4'd3;

    localparam logic [1:0] KIND_PAYLOAD = 2'd0;
    localparam logic [1:0] KIND_COLUMN  = 2'd1;
    localparam logic [1:0] KIND_PACKET  = 2'd2;
    localparam logic [1:0] KIND_ABORT   = 2'd3;

    typedef enum logic [2:0] {
        UNIT,
        PACKET,
        BODY,
        DROP,
        ABORT,
        SKIP_PACKET,
        SKIP_BODY
    } parser_state_t;

    // PREDECODE STAGE
    // Packet lengths and band ranges are added up here, a cycle ahead of the
    // checks that use them.
    logic         parse_valid;
    logic [127:0] parse_data;
    logic         parse_last;
    logic         parse_keep_full;
    logic         parse_column;       // unit types, decoded ahead
    logic         parse_config;
    logic         parse_packet;
    logic [3:0]   parse_slot;         // column header: one-hot slot
    logic         parse_first;        // column header: column 0
    logic         parse_count_ok;     // column header: 1 to 8 packets
    logic         parse_bands_ok;     // packet header: bands inside 0 to 23
    logic         parse_bands_end;    // packet header: ends at band 24
    logic [9:0]   parse_words;        // packet body words with padding
    logic         parse_consume;
    logic         parse_load;
    logic         parse_clock;

    logic [5:0]   band_end;
    logic [9:0]   sub_packet_words;
    logic [3:0]   packet_count;

    assign band_end = {1'b0, beat[121:117]} + {1'b0, beat[116:112]};
    assign sub_packet_words = {2'b00, beat[111:104]} + {2'b00, beat[103:96]}
                            + {2'b00, beat[95:88]} + {2'b00, beat[87:80]};
    assign packet_count = beat[116:113];

    assign parse_load = beat_valid & take_enable & (!parse_valid | parse_consume);
    assign beat_take = parse_load;

    clock_gate u_parse_gate (
        .clk         (clk),
        .enable      (parse_load),
        .test_enable (scan_en),
        .gated_clk   (parse_clock)
    );

    always_ff @(posedge parse_clock) begin
        parse_data      <= beat[127:0];
        parse_last      <= beat[144];
        parse_keep_full <= &beat[143:128];
        parse_column    <= beat[127:124] == TYPE_COLUMN;
        parse_config    <= beat[127:124] == TYPE_CONFIG;
        parse_packet    <= beat[127:124] == TYPE_PACKET;
        parse_slot      <= 4'b0001 << beat[123:122];
        parse_first     <= beat[121:118] == 4'd0;
        parse_count_ok  <= (packet_count != 4'd0) & (packet_count <= 4'd8);
        parse_bands_ok  <= (beat[116:112] != 5'd0) & (band_end <= 6'd24);
        parse_bands_end <= band_end == 6'd24;
        parse_words     <= sub_packet_words + {9'd0, sub_packet_words[0]};
    end

    always_ff @(posedge clk) begin
        if (!reset_n || !ingress_running) begin
            parse_valid <= 1'b0;
        end else begin
            parse_valid <= parse_load | (parse_valid & !parse_consume);
        end
    end

    // FIELDS
    logic [4:0] first_band;
    logic [3:0] column;

    assign first_band = parse_data[121:117];
    assign column = parse_data[121:118];
    assign query_slot = parse_slot;
    assign query_column = column;
    assign query_first = parse_first;

    // COLUMN STATE
    parser_state_t state;
    parser_state_t step_state;
    parser_state_t state_next;
    logic [3:0]    packets_left;      // packets after the current header
    logic [4:0]    next_band;
    logic [8:0]    words_left;        // of the 256-word column limit
    logic [8:0]    body_left;         // body beats of the current packet
    logic          drop_after_abort;

    logic last_packet;
    logic body_empty;
    logic column_accept;
    logic header_framed;
    logic header_ok;
    logic skip_header_ok;
    logic payload_ok;
    logic payload_column_last;

    assign last_packet = packets_left == 4'd1;
    assign body_empty = parse_words == 10'd0;

    assign column_accept = query_accept & parse_count_ok;

    // A header that fails the word limit alone still gives the lengths to skip by.
    assign header_framed = parse_packet
                         & (first_band == next_band)
                         & parse_bands_ok
                         & (!last_packet | parse_bands_end)
                         & parse_keep_full
                         & (!parse_last | (last_packet & body_empty));
    assign header_ok = header_framed & (parse_words <= {1'b0, words_left});

    // A skipped column has no further use for its data, but its lengths are trusted only
    // while its packet headers keep their type and band order.
    assign skip_header_ok = parse_packet
                          & (first_band == next_band)
                          & parse_bands_ok
                          & (!last_packet | parse_bands_end);

    assign payload_column_last = (body_left == 9'd1) & (packets_left == 4'd0);
    assign payload_ok = parse_keep_full & (!parse_last | payload_column_last);

    // ITEM CHOICE
    logic       item_space;
    logic       needs_space;
    logic       wants_item;
    logic       emit;
    logic [1:0] emit_kind;
    logic       emit_last;
    logic       abort_now;

    assign item_space = !item_valid | item_taken;

    // A zero column is known once the dispatcher has checked its header, and
    // its packets are skipped from then on, also while the header still waits
    // for a lane credit.
    always_comb begin
        step_state = state;
        if (state == PACKET && column_zero) begin
            step_state = SKIP_PACKET;
        end
    end

    // Every column header waits for item space, even one that will be
    // rejected, to keep the column checks out of the consume path.
    always_comb begin
        needs_space = 1'b0;
        wants_item = 1'b0;
        emit_kind = KIND_PAYLOAD;
        emit_last = 1'b0;
        abort_now = 1'b0;
        case (step_state)
            UNIT: begin
                needs_space = parse_column;
                wants_item = parse_column & column_accept;
                emit_kind = KIND_COLUMN;
            end
            PACKET: begin
                needs_space = 1'b1;
                wants_item = 1'b1;
                emit_kind = header_ok ? KIND_PACKET : KIND_ABORT;
                emit_last = !header_ok | (last_packet & body_empty);
                abort_now = !header_ok;
            end
            BODY: begin
                needs_space = 1'b1;
                wants_item = 1'b1;
                emit_kind = payload_ok ? KIND_PAYLOAD : KIND_ABORT;
                emit_last = !payload_ok | payload_column_last;
                abort_now = !payload_ok;
            end
            ABORT: begin
                emit_kind = KIND_ABORT;
                emit_last = 1'b1;
            end
            default: ;
        endcase
    end

    // An abort that no beat carries (a cut column or a header that arrived
    // with tlast) leaves from the ABORT state without taking a beat. It is
    // not sent when its column header turns out to be a zero column.
    // The next unit waits until a zero column header has left, so that an
    // activation cannot overtake it.
    logic abort_pending;
    logic zero_waiting;
    logic parse_active;

    assign abort_pending = state == ABORT;
    assign zero_waiting = (state == UNIT) & column_zero;
    assign parse_active = parse_valid & ingress_running & !abort_pending & !zero_waiting;
    assign parse_consume = parse_active & (!needs_space | item_space);
    assign emit = (parse_consume & wants_item) | (abort_pending & item_space & !column_zero);

    // CONFIGURATION AND ACTIVATION
    logic unit_header;

    assign unit_header = parse_active & (state == UNIT);
    assign config_valid = unit_header & parse_config;
    assign config_data = parse_data;
    // Activation may repeat while a column header stalls, which is harmless
    // because the first one clears the pending flag.
    assign activate = unit_header & parse_column;

    // NEXT STATE
    logic column_header_bad;
    logic column_skippable;

    // A column header that passes its checks but carries tlast or a partial
    // tkeep is sent and then aborted, so that the dispatcher marks it stale.
    assign column_header_bad = parse_last | !parse_keep_full;

    // A column rejected for its slot or column has framed lengths, so only its own beats
    // are skipped and the units after it in the packet still count.
    assign column_skippable = parse_count_ok & parse_keep_full;

    always_comb begin
        state_next = step_state;
        case (step_state)
            UNIT: begin
                if (parse_consume && parse_column && column_accept && column_header_bad) begin
                    state_next = ABORT;
                end else if (parse_consume && parse_column && column_accept) begin
                    state_next = PACKET;
                end else if (parse_consume && parse_column && column_skippable && !parse_last) begin
                    state_next = SKIP_PACKET;
                end else if (parse_consume && !parse_config && !parse_last) begin
                    state_next = DROP;
                end
            end
            PACKET: begin
                if (parse_consume) begin
                    if (abort_now && parse_last) begin
                        state_next = UNIT;
                    end else if (abort_now && !header_framed) begin
                        state_next = DROP;
                    end else if (abort_now) begin
                        // only the word limit failed, and its body is never empty
                        state_next = SKIP_BODY;
                    end else if (!body_empty) begin
                        state_next = BODY;
                    end else if (last_packet) begin
                        state_next = UNIT;
                    end
                end
            end
            BODY: begin
                if (parse_consume) begin
                    if (abort_now && parse_last) begin
                        state_next = UNIT;
                    end else if (abort_now) begin
                        state_next = DROP;
                    end else if (body_left == 9'd1 && packets_left == 4'd0) begin
                        state_next = UNIT;
                    end else if (body_left == 9'd1) begin
                        state_next = PACKET;
                    end
                end
            end
            DROP: begin
                if (parse_consume && parse_last) begin
                    state_next = UNIT;
                end
            end
            ABORT: begin
                if (column_zero && drop_after_abort) begin
                    state_next = SKIP_PACKET;
                end else if (column_zero) begin
                    state_next = UNIT;
                end else if (item_space && drop_after_abort) begin
                    state_next = DROP;
                end else if (item_space) begin
                    state_next = UNIT;
                end
            end
            SKIP_PACKET: begin
                if (parse_consume) begin
                    if (parse_last || (skip_header_ok && body_empty && last_packet)) begin
                        state_next = UNIT;
                    end else if (!skip_header_ok) begin
                        state_next = DROP;
                    end else if (!body_empty) begin
                        state_next = SKIP_BODY;
                    end
                end
            end
            SKIP_BODY: begin
                if (parse_consume) begin
                    if (parse_last || (body_left == 9'd1 && packets_left == 4'd0)) begin
                        state_next = UNIT;
                    end else if (body_left == 9'd1) begin
                        state_next = SKIP_PACKET;
                    end
                end
            end
            default: begin
                state_next = UNIT;
            end
        endcase
        if (!ingress_running) begin
            case (state_next)
                PACKET, BODY: state_next = ABORT;
                DROP, SKIP_PACKET, SKIP_BODY: state_next = UNIT;
                default: ;
            endcase
        end
    end

    logic [4:0] packet_band_end;
    logic       packet_step;
    logic       body_step;

    // The predecode stage keeps only the range checks, so the end band is
    // added again here for the next packet.
    assign packet_band_end = first_band + parse_data[116:112];
    assign packet_step = parse_consume & ((state == PACKET) | (state == SKIP_PACKET));
    assign body_step = parse_consume & ((state == BODY) | (state == SKIP_BODY));

    // After a core reset the FIFO still holds the sender's stream, which may be inside a
    // packet, so the parser starts with a drop to tlast when packet_open is set.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            if (packet_open) begin
                state <= DROP;
            end else begin
                state <= UNIT;
            end
            packets_left     <= '0;
            next_band        <= '0;
            words_left       <= '0;
            body_left        <= '0;
            drop_after_abort <= 1'b0;
        end else begin
            state <= state_next;
            if (parse_consume && state == UNIT) begin
                packets_left     <= parse_data[116:113];
                next_band        <= '0;
                words_left       <= 9'd256;
                drop_after_abort <= !parse_last;
            end
            if (packet_step) begin
                packets_left <= packets_left - 4'd1;
                next_band    <= packet_band_end;
                words_left   <= words_left - parse_words[8:0];
                body_left    <= parse_words[9:1];
            end
            if (body_step) begin
                body_left <= body_left - 9'd1;
            end
            if (!ingress_running) begin
                drop_after_abort <= 1'b0;
            end
        end
    end

    // ITEM REGISTER
    logic item_clock;

    clock_gate u_item_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (item_clock)
    );

    always_ff @(posedge item_clock) begin
        item_data         <= parse_data;
        item_kind         <= emit_kind;
        item_last         <= emit_last;
        item_column_index <= query_base + {2'b00, column};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            item_valid <= 1'b0;
        end else begin
            item_valid <= emit | (item_valid & !item_taken);
        end
    end

    // EVENTS
    logic column_reject;
    logic unit_reject;
    logic skip_broken;

    assign column_reject = parse_column & !column_accept;
    assign unit_reject = !parse_column & !parse_config;

    // A column abort is counted when its abort beat leaves, because only
    // then is it known that the column is not a zero column. A skip that
    // meets a broken packet header counts as an abort too.
    assign unit_rejected = unit_header & parse_consume & (column_reject | unit_reject);
    assign skip_broken = parse_consume & (step_state == SKIP_PACKET) & !skip_header_ok;
    assign column_aborted = (emit & (emit_kind == KIND_ABORT)) | skip_broken;

endmodule
