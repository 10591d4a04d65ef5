// Word fetch control of one bitstream reader.
module lane_word_fetch (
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
    input  logic [3:0] room,            // room[i]: the window can take i + 1 more words
    input  logic       land,
    output logic       accept,
    output logic       loaded_all_next, // no word of the sub-packet is left to come

    // arbiter
    output logic       request,
    output logic [7:0] request_address,
    output logic       request_half,
    input  logic       grant
);

    logic [7:0] slot_address;
    logic [7:0] slot_words;
    logic       slot_half;
    logic [7:0] start_address;
    logic [7:0] start_words;
    logic       start_half;
    logic [7:0] address;
    logic [7:0] words_left;
    logic       half;
    logic [1:0] inflight;
    logic [1:0] dropping;
    logic       land_dropped;
    logic       land_kept;
    logic [1:0] inflight_next;
    logic [1:0] dropping_next;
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
            slot_address <= pending_address;
            slot_words <= pending_words;
            slot_half <= pending_half;
        end
    end

    assign start_address = pending_full ? slot_address : pending_address;
    assign start_words = pending_full ? slot_words : pending_words;
    assign start_half = pending_full ? slot_half : pending_half;

    // OUTSTANDING WORDS

    // Words requested for an earlier packet can land after a restart. They are counted
    // as dropping and discarded in order. A word that lands in the restart cycle itself
    // is accepted, and the restart empties the window over it.
    assign land_dropped = land & (dropping != 2'd0);
    assign land_kept = land & (dropping == 2'd0);
    assign accept = land_kept;
    assign inflight_next = inflight + {1'b0, grant} - {1'b0, land_kept};
    assign dropping_next = dropping - {1'b0, land_dropped};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inflight <= 2'd0;
            dropping <= 2'd0;
        end else if (restart) begin
            inflight <= 2'd0;
            dropping <= dropping_next + inflight_next;
        end else begin
            inflight <= inflight_next;
            dropping <= dropping_next;
        end
    end

    // ADDRESS AND LENGTH

    // A grant needs a word left, so it never decides loaded_all_next.
    always_comb begin
        if (restart)
            words_left_next = start_words;
        else if (cancel && half == cancel_half)
            words_left_next = 8'd0;
        else
            words_left_next = words_left - {7'd0, grant};
    end

    assign loaded_all_next = restart ? (start_words == 8'd0) : !more_words & (inflight == {1'b0, land_kept});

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
        end else if (grant) begin
            address <= address + 8'd1;
        end
    end

    assign request = more_words & room[inflight];
    assign request_address = address;
    assign request_half = half;

endmodule
