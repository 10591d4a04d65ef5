// Word fetch control of one bitstream reader.
module lane_word_fetch #(
    parameter int PREFETCH_WORDS = 2,
    parameter int INFLIGHT_BITS = 2,
    parameter bit EARLY_IN_QUEUE = 0,   // early words share the reader's credits
    parameter int CYCLES_PER_WORD = 1,  // cycles that one word lasts at the reader's fastest
    parameter int RESTART_DELAY = 0,    // cycles from the header's issue to the reader's restart
    localparam int EARLY_BITS = PREFETCH_WORDS > 3 ? 3 : 2
) (
    input  logic       clk,
    input  logic       rst_n,

    // next sub-packet, held until the restart unless both come in one cycle
    input  logic       load_pending,
    input  logic [7:0] pending_address,
    input  logic [7:0] pending_words,
    input  logic       pending_half,
    output logic       pending_full,
    input  logic       restart,
    input  logic       cancel,          // end of the column on cancel_half
    input  logic       cancel_half,

    // window
    input  logic [2**INFLIGHT_BITS-1:0] room,   // room[i]: the reader can take i + 1 more words
    input  logic       land,
    input  logic [3:0] held_slack,      // slack of the running sub-packet's next word
    input  logic [2:0] header_distance, // groups before the sequencer's next header, at most 7
    input  logic       header_issue,    // the sequencer issues the pending packet's header
    input  logic       stop,            // the words held cover every group left in the packet
    input  logic       drop_inflight,   // running words in flight are dropped as they land
    output logic       stopped,         // no running word is left to request
    output logic [2:0] distance,        // groups before the pending packet's header, at most 7
    output logic       accept,
    output logic       loaded_all_next, // no word of the sub-packet is left to come

    // words of the next sub-packet, fetched ahead of its restart
    output logic       early_accept,
    output logic [EARLY_BITS-1:0] early_index,
    output logic [EARLY_BITS-1:0] early_landed,    // words in the early buffer after this cycle

    // arbiter
    output logic       request,
    output logic [3:0] request_slack,
    output logic       request_early,
    output logic [7:0] request_address,
    output logic       request_half,
    input  logic       grant,
    output logic [INFLIGHT_BITS-1:0] inflight_after,
    output logic [INFLIGHT_BITS-1:0] inflight_now
);

    logic [7:0] slot_words;
    logic       slot_half;
    logic [7:0] start_address;
    logic [7:0] start_words;
    logic       start_half;
    logic [7:0] address;
    logic [7:0] words_left;
    logic       half;
    logic [INFLIGHT_BITS-1:0] inflight;
    logic       land_kept;
    logic [INFLIGHT_BITS-1:0] inflight_next;
    logic [7:0] words_left_next;
    logic       more_words;

    // PENDING SLOT

    always_ff @(posedge clk) begin
        if (!rst_n)
            pending_full <= 1'b0;
        else
            pending_full <= (pending_full | load_pending) & !restart;
    end

    always_ff @(posedge clk) begin
        if (load_pending) begin
            slot_words <= pending_words;
            slot_half <= pending_half;
        end
    end

    // EARLY WORDS

    // Once every word of the running sub-packet has been requested, the first words of the
    // pending one are fetched into the reader's early buffer, so that the reader starts
    // the next packet with a full window. At the restart their count moves to the window.
    logic [EARLY_BITS-1:0] early_left;         // early words still to request
    logic [EARLY_BITS-1:0] early_issued;
    logic [EARLY_BITS-1:0] early_inflight;
    logic [EARLY_BITS-1:0] early_count;        // early words landed
    logic [7:0] early_address;
    logic       early_request;
    logic       early_grant;
    logic       land_early;
    logic [EARLY_BITS-1:0] early_inflight_next;
    logic [EARLY_BITS-1:0] early_issued_next;

    // A reader with an early buffer of its own asks for early words whenever it has no running
    // word to ask for, so whole padding words at the end of a sub-packet never hold them back. In
    // the shared queue they land behind every running word, so they wait for the last request.
    logic running_request;

    if (EARLY_IN_QUEUE) begin : g_early_after
        assign running_request = more_words;
        assign early_request = !more_words & pending_full & (early_left != '0);
    end else begin : g_early_beside
        assign running_request = more_words & room[inflight];
        assign early_request = !running_request & pending_full & (early_left != '0);
    end
    assign early_grant = grant & early_request;
    assign early_inflight_next = early_inflight + EARLY_BITS'(early_grant) - EARLY_BITS'(land_early);
    assign early_issued_next = early_issued + EARLY_BITS'(early_grant);
    assign early_accept = land_early;
    assign early_index = early_count;
    assign early_landed = early_count + EARLY_BITS'(land_early);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            early_left <= '0;
            early_issued <= '0;
            early_inflight <= '0;
            early_count <= '0;
        end else if (restart) begin
            early_left <= '0;
            early_issued <= '0;
            early_inflight <= '0;
            early_count <= '0;
        end else if (load_pending) begin
            early_left <= (pending_words < 8'(PREFETCH_WORDS)) ? EARLY_BITS'(pending_words) : EARLY_BITS'(PREFETCH_WORDS);
            early_issued <= '0;
            early_inflight <= '0;
            early_count <= '0;
        end else begin
            early_left <= early_left - EARLY_BITS'(early_grant);
            early_issued <= early_issued_next;
            early_inflight <= early_inflight_next;
            early_count <= early_landed;
        end
    end

    always_ff @(posedge clk) begin
        if (load_pending)
            early_address <= pending_address;
        else if (early_grant)
            early_address <= early_address + 8'd1;
    end

    assign start_address = pending_full ? early_address + {7'd0, early_grant} : pending_address;
    assign start_words = pending_full ? slot_words - 8'(early_issued_next) : pending_words;
    assign start_half = pending_full ? slot_half : pending_half;

    // OUTSTANDING WORDS

    // Words land in the order of their grants, and each grant leaves a tag that says whether the
    // word is a running one, an early one or one to drop. A restart drops the running words in
    // flight and turns the early ones into running words, which land in the window as ordinary
    // refills. A word that lands in the restart cycle itself is taken by its old tag, and the
    // restart empties the window over a running one.
    localparam int TAGS = 4;
    localparam logic [1:0] TAG_NONE = 2'd0;
    localparam logic [1:0] TAG_RUNNING = 2'd1;
    localparam logic [1:0] TAG_EARLY = 2'd2;
    localparam logic [1:0] TAG_DROP = 2'd3;

    logic       current_grant;
    logic [1:0] tag [TAGS];
    logic [2:0] tag_count;
    logic [2:0] tag_kept;
    logic [1:0] tag_granted;
    logic [1:0] landing_tag;

    function automatic logic [1:0] retag(logic [1:0] value, logic restart_now, logic drop_now);
        if (restart_now)
            return value == TAG_RUNNING ? TAG_DROP : value == TAG_EARLY ? TAG_RUNNING : value;
        else if (drop_now && value == TAG_RUNNING)
            return TAG_DROP;
        else
            return value;
    endfunction

    assign current_grant = grant & !early_request;
    assign tag_granted = early_grant ? TAG_EARLY : TAG_RUNNING;
    assign landing_tag = tag[0];
    assign tag_kept = tag_count - {2'd0, land};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_count <= 3'd0;
        end else begin
            tag_count <= tag_kept + {2'd0, grant};
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < TAGS - 1; index++)
            tag[index] <= retag(land ? tag[index + 1] : tag[index], restart, drop_inflight);
        tag[TAGS - 1] <= land ? TAG_NONE : retag(tag[TAGS - 1], restart, drop_inflight);
        if (grant)
            tag[2'(tag_kept)] <= retag(tag_granted, restart, drop_inflight);
    end

    assign land_kept = land & (landing_tag == TAG_RUNNING);
    assign land_early = land & (landing_tag == TAG_EARLY);
    assign accept = land_kept;
    assign inflight_next = inflight + INFLIGHT_BITS'(current_grant) - INFLIGHT_BITS'(land_kept);

    assign inflight_now = inflight;
    assign inflight_after = restart ? (pending_full ? INFLIGHT_BITS'(early_inflight_next) : '0)
                          : drop_inflight ? '0 : inflight_next;

    always_ff @(posedge clk) begin
        if (!rst_n)
            inflight <= '0;
        else
            inflight <= inflight_after;
    end

    // SLACK

    // A request carries the cycles that its word has to spare, from -8 to 7 and offset by 8, so
    // that the arbiter can serve the reader that runs dry first. A word granted now is used four
    // cycles later at the earliest, so a running word's slack is what the reader holds at its
    // fastest, less four. An early word waits for the next header, the reader's restart delay and
    // the early words already asked for. Its slack is registered off the arbiter's path, and the
    // header distance behind it is two cycles old by then, so two more cycles come off. Slack only
    // orders the requests, so an estimate that is off costs cycles, never data.
    function automatic logic [3:0] slack_of(int cycles);
        return cycles < -8 ? 4'd0 : cycles > 7 ? 4'd15 : 4'(cycles + 8);
    endfunction

    // Once the pending packet's header has left, the header distance counts towards the packet
    // after it, so the early words of the pending one take a distance of zero until the restart.
    // In the cycle after a restart the distance can still describe the gap before the restarted
    // packet, so it reads 7 then.
    logic header_left;
    logic restarted;
    logic [2:0] early_distance;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_left <= 1'b0;
            restarted <= 1'b0;
        end else begin
            header_left <= !restart & (header_left | (header_issue & pending_full));
            restarted <= restart;
        end
    end

    assign early_distance = restarted ? 3'd7 : header_left ? 3'd0 : header_distance;
    assign distance = early_distance;

    logic [3:0] early_slack;
    logic [EARLY_BITS-1:0] early_base;
    logic [3:0] slack_held;
    logic [3:0] slack_granted;

    assign early_base = (restart | load_pending) ? '0 : early_issued;
    assign slack_held = slack_of(int'(early_distance) + RESTART_DELAY + int'(early_base) * CYCLES_PER_WORD - 6);
    assign slack_granted = slack_of(int'(early_distance) + RESTART_DELAY + (int'(early_base) + 1) * CYCLES_PER_WORD - 6);

    always_ff @(posedge clk) begin
        if (!rst_n)
            early_slack <= 4'd15;
        else
            early_slack <= (early_grant && !restart && !load_pending) ? slack_granted : slack_held;
    end

    // ADDRESS AND LENGTH

    // A grant needs a word left, so it never decides loaded_all_next.
    always_comb begin
        if (restart)
            words_left_next = start_words;
        else if ((cancel && half == cancel_half) || stop)
            words_left_next = 8'd0;
        else
            words_left_next = words_left - {7'd0, current_grant};
    end

    assign loaded_all_next = restart ? (start_words == 8'd0) & (!pending_full | early_inflight_next == '0)
                                     : !more_words & (inflight == INFLIGHT_BITS'(land_kept));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            words_left <= 8'd0;
            more_words <= 1'b0;
        end else begin
            words_left <= words_left_next;
            more_words <= words_left_next != 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            address <= start_address;
            half <= start_half;
        end else if (current_grant) begin
            address <= address + 8'd1;
        end
    end

    // A reader whose early words land in its queue counts them against the same room.
    if (EARLY_IN_QUEUE) begin : g_shared_room
        assign request = (more_words | early_request) & room[inflight + INFLIGHT_BITS'(early_inflight)];
    end else begin : g_own_room
        assign request = running_request | early_request;
    end
    assign request_address = early_request ? early_address : address;
    assign request_early = early_request;
    assign stopped = !more_words;
    assign request_slack = early_request ? early_slack : held_slack;
    assign request_half = early_request ? slot_half : half;

endmodule
