// Read arbiter: precinct-buffer macro pins, bank arbitration and read-data registers.
module lane_read_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // readers: 0 significance, 1 count, 2 data, 3 sign
    input  logic [3:0]       request,
    input  logic [3:0][3:0]  request_slack,   // cycles that the word has to spare, plus 8
    input  logic [3:0]       request_early,   // the word opens the next sub-packet
    input  logic [3:0][7:0]  request_address,
    input  logic [3:0]       request_half,
    output logic [3:0]       grant,
    output logic [3:0]       land,
    output logic [3:0][63:0] land_word,

    // buffer writer
    input  logic             buffer_write,
    input  logic             write_half,
    input  logic             fill_open,
    input  logic [6:0]       buffer_row,

    // half hand-back
    input  logic             column_done,     // the column's last beat has left the lane
    output logic             cancel,
    output logic             cancel_half,
    output logic             release_half,

    // macros: 0 and 1 are the even and odd banks of half 0, 2 and 3 those of half 1
    output logic [3:0]       ram_ce,
    output logic [3:0]       ram_we,
    output logic [3:0][6:0]  ram_addr,
    input  logic [3:0][63:0] ram_rdata
);

    logic [31:0] address_flat;
    logic [3:0] odd_request;
    logic [3:0] blocked;
    logic [3:0] even_grant;
    logic [3:0] odd_grant;
    logic [1:0] granted;
    logic [1:0] granted_half;
    logic [6:0] granted_row [2];
    logic [1:0] pins_valid;
    logic [1:0] output_valid;
    logic [1:0] output_half;
    logic [1:0] pins_half;
    logic [1:0] output_reader [2];
    logic [63:0] read_data [2];
    logic [3:0] odd_word;

    assign address_flat = request_address;

    // A request into the half that the writer holds open waits, and a read never meets
    // a write. Only a sub-packet length that overruns its data can cause it.
    for (genvar reader = 0; reader < 4; reader++) begin : g_reader
        assign odd_request[reader] = request_address[reader][0];
        assign blocked[reader] = fill_open & (request_half[reader] == write_half);
    end

    assign grant = even_grant | odd_grant;

    // BANK ARBITRATION

    // Each bank serves the request with the least slack, so the reader that would run dry first
    // gets its word. At equal slack a running sub-packet's word goes ahead of an early word of the
    // next one, then the data reader goes first, because it needs up to 60 bits a cycle from one
    // request port, and the others take turns.
    localparam logic [1:0] DATA_READER = 2'd2;

    logic [3:0][4:0] rank;

    for (genvar reader = 0; reader < 4; reader++) begin : g_rank
        assign rank[reader] = {request_slack[reader], request_early[reader]};
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic [3:0] bank_request;
        logic [3:0] first;
        logic [3:0] bank_grant;
        logic [1:0] pointer;
        logic [1:0] chosen;
        logic [1:0] pins_reader;

        assign bank_request = request & ~blocked & (bank == 0 ? ~odd_request : odd_request);

        always_comb begin
            for (int reader = 0; reader < 4; reader++) begin
                first[reader] = bank_request[reader];
                for (int other = 0; other < 4; other++) begin
                    if (bank_request[other] && rank[other] < rank[reader])
                        first[reader] = 1'b0;
                end
            end
        end

        always_comb begin
            chosen = pointer;
            for (int offset = 3; offset >= 0; offset--) begin
                if (first[pointer + 2'(offset)])
                    chosen = pointer + 2'(offset);
            end
            if (first[DATA_READER])
                chosen = DATA_READER;
        end

        assign granted[bank] = bank_request != 4'd0;
        assign bank_grant = granted[bank] ? (4'd1 << chosen) : 4'd0;
        assign granted_half[bank] = request_half[chosen];
        assign granted_row[bank] = address_flat[{chosen, 3'd1} +: 7];

        always_ff @(posedge clk) begin
            if (!rst_n)
                pointer <= 2'd0;
            else if (granted[bank] && chosen != DATA_READER)
                pointer <= chosen + 2'd1;
        end

        // read pipeline: pins, macro output, read-data register
        always_ff @(posedge clk) begin
            pins_reader <= chosen;
            output_reader[bank] <= pins_reader;
        end

        if (bank == 0) begin : g_even
            assign even_grant = bank_grant;
        end else begin : g_odd
            assign odd_grant = bank_grant;
        end
    end

    // MACRO PINS

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
        logic writing;
        logic reading;

        assign writing = buffer_write & (write_half == macro[1]);
        assign reading = granted[macro % 2] & (granted_half[macro % 2] == macro[1]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ram_ce[macro] <= 1'b0;
                ram_we[macro] <= 1'b0;
            end else begin
                ram_ce[macro] <= writing | reading;
                ram_we[macro] <= writing;
            end
        end

        always_ff @(posedge clk) begin
            if (writing)
                ram_addr[macro] <= buffer_row;
            else if (reading)
                ram_addr[macro] <= granted_row[macro % 2];
        end
    end

    // HALF HAND-BACK

    // At the end of a column every reader still owed words on its half stops, and the
    // half goes back to the writer once no read to it is left in the pipeline. Only a
    // sub-packet length that overruns its data leaves words owed.
    logic done_pointer;
    logic draining;
    logic busy;

    assign busy = (granted[0] & (granted_half[0] == done_pointer))
        | (granted[1] & (granted_half[1] == done_pointer))
        | (pins_valid[0] & (pins_half[0] == done_pointer))
        | (pins_valid[1] & (pins_half[1] == done_pointer))
        | (output_valid[0] & (output_half[0] == done_pointer))
        | (output_valid[1] & (output_half[1] == done_pointer));
    assign cancel = column_done;
    assign cancel_half = done_pointer;
    assign release_half = draining & !busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            draining <= 1'b0;
            done_pointer <= 1'b0;
        end else if (column_done) begin
            draining <= 1'b1;
        end else if (release_half) begin
            draining <= 1'b0;
            done_pointer <= !done_pointer;
        end
    end

    // READ PIPELINE

    // Cycle 0 drives the pins, cycle 1 takes the macro output through the bank select into
    // the read-data register, cycle 2 hands it to the reader window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pins_valid <= 2'd0;
            output_valid <= 2'd0;
        end else begin
            pins_valid <= granted;
            output_valid <= pins_valid;
        end
    end

    always_ff @(posedge clk) begin
        pins_half <= granted_half;
        output_half <= pins_half;
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_read_data
        logic data_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (output_valid[bank]),
            .test_enable (scan_en),
            .gated_clk   (data_clock)
        );

        logic [63:0] stored;

        always_ff @(posedge data_clock) begin
            stored <= output_half[bank] ? ram_rdata[2 + bank] : ram_rdata[bank];
        end

        assign read_data[bank] = stored;
    end

    // LANDING

    // The reader of each word is decoded a cycle early to give the windows their
    // landing flag and word select from registers.
    for (genvar reader = 0; reader < 4; reader++) begin : g_land
        logic even_hit;
        logic odd_hit;

        assign even_hit = output_valid[0] & (output_reader[0] == 2'(reader));
        assign odd_hit = output_valid[1] & (output_reader[1] == 2'(reader));

        always_ff @(posedge clk) begin
            if (!rst_n)
                land[reader] <= 1'b0;
            else
                land[reader] <= even_hit | odd_hit;
        end

        always_ff @(posedge clk) begin
            odd_word[reader] <= odd_hit;
        end

        assign land_word[reader] = odd_word[reader] ? read_data[1] : read_data[0];
    end

endmodule
