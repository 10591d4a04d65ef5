// Lane dispatcher with the global column map, stale bits and lane credits.
module lane_dispatcher #(
    parameter int NUM_LANES = 8
) (
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 scan_en,

    input  logic                 item_valid,
    input  logic [1:0]           item_kind,
    input  logic                 item_last,
    input  logic [127:0]         item_data,
    input  logic [5:0]           item_column_index,
    output logic                 item_taken,

    input  logic                 moved,
    input  logic [3:0]           moved_slot,       // one-hot
    output logic [1:0]           truncation_slot,
    input  logic [95:0]          truncation,

    output logic [NUM_LANES-1:0] lane_valid,
    output logic [127:0]         lane_data,
    output logic [1:0]           lane_kind,
    output logic                 lane_last,
    input  logic [NUM_LANES-1:0] lane_credit,

    output logic                 column_zero,      // the waiting column header is a zero column
    output logic                 stale_column
);

    localparam int COLUMNS = 60;
    localparam int SLOT_COLUMNS = 15;
    localparam logic [3:0] CREDITS = 4'd8;

    localparam logic [1:0] KIND_COLUMN = 2'd1;
    localparam logic [1:0] KIND_PACKET = 2'd2;
    localparam logic [1:0] KIND_ABORT  = 2'd3;

    // COLUMN MAP
    // A column header spends two cycles here before it is sent. The first
    // reads its stale bit and last line with the registered index, and the
    // second compares the line. The 60-entry read and the compare do not fit
    // in one cycle together.
    logic [COLUMNS-1:0]   stale;
    logic [11:0]          last_line [COLUMNS];
    logic                 mapped;
    logic                 checked;
    logic [NUM_LANES-1:0] lane_select;     // one-hot
    logic [3:0]           local_column;
    logic                 stale_read;
    logic [11:0]          line_read;
    logic                 zero;
    logic [5:0]           column_index;
    logic [1:0]           column_slot;
    logic                 slice_start;
    logic                 remapped;        // current column moved while in flight
    logic                 map;
    logic                 check;

    assign map = item_valid & (item_kind == KIND_COLUMN) & !mapped;
    assign check = mapped & !checked;

    // GEOMETRY CHANGE
    // A geometry change reaches the stale bits a cycle after the activation,
    // so the column map also checks the change that is still on its way.
    logic       move_pending;
    logic [3:0] move_slot;
    logic       map_moved;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            move_pending <= 1'b0;
        end else begin
            move_pending <= moved;
        end
        move_slot <= moved_slot;
    end

    assign map_moved = move_pending & move_slot[item_data[123:122]];

    // CREDIT CHECK
    logic [NUM_LANES-1:0] credit_register;
    logic [NUM_LANES-1:0] has_credit;
    logic                 credit_ok;

    assign credit_ok = |(has_credit & lane_select);

    // SEND
    // The parser skips the rest of a zero column itself, so every item that
    // reaches this point is sent.
    logic header_send;
    logic beat_send;
    logic send;
    logic column_done;

    assign header_send = item_valid & (item_kind == KIND_COLUMN) & checked & credit_ok;
    assign beat_send = item_valid & (item_kind != KIND_COLUMN) & credit_ok;
    assign send = header_send | beat_send;
    assign item_taken = send;
    assign column_done = beat_send & item_last;

    // A geometry change that arrives behind the current column still marks
    // its index stale, so the completion of that column must not clear it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            mapped   <= 1'b0;
            checked  <= 1'b0;
            remapped <= 1'b0;
        end else begin
            if (map) begin
                remapped <= 1'b0;
            end else if (move_pending && move_slot[column_slot]) begin
                remapped <= 1'b1;
            end
            if (map) begin
                mapped <= 1'b1;
            end else if (header_send) begin
                mapped <= 1'b0;
            end
            if (check) begin
                checked <= 1'b1;
            end else if (header_send) begin
                checked <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (map) begin
            lane_select  <= NUM_LANES'(1) << (item_column_index % 6'(NUM_LANES));
            local_column <= 4'(item_column_index / 6'(NUM_LANES));
            stale_read   <= stale[item_column_index] | map_moved;
            line_read    <= last_line[item_column_index];
            column_index <= item_column_index;
            column_slot  <= item_data[123:122];
            slice_start  <= item_data[117];
        end
    end

    // LINE CHECK
    // A predicted column must follow the last line sent on its index.
    logic [11:0] line;
    logic [11:0] line_before;
    logic        line_break;

    assign line = item_data[111:100];
    assign line_before = line - 12'd1;
    assign line_break = line_read != line_before;

    always_ff @(posedge clk) begin
        if (check) begin
            zero <= (stale_read | line_break) & !slice_start;
        end
    end

    // The parser skips the rest of a zero column as soon as this is known,
    // without waiting for a credit for the header.
    assign column_zero = checked & zero;
    assign stale_column = header_send & zero;

    // Every column header that is sent writes its line, also one that is sent
    // as zeros or aborted later. The gates stay open during reset so that the
    // table clears.
    for (genvar index = 0; index < COLUMNS; index++) begin : g_line
        logic        line_write;
        logic        line_clock;
        logic [11:0] entry;

        assign line_write = (header_send & (column_index == 6'(index))) | !reset_n;

        clock_gate u_line_gate (
            .clk         (clk),
            .enable      (line_write),
            .test_enable (scan_en),
            .gated_clk   (line_clock)
        );

        always_ff @(posedge line_clock) begin
            if (!reset_n) begin
                entry <= '0;
            end else begin
                entry <= line;
            end
        end

        assign last_line[index] = entry;
    end

    // STALE BITS
    logic [COLUMNS-1:0] stale_set;
    logic [COLUMNS-1:0] stale_clear;

    always_comb begin
        for (int index = 0; index < COLUMNS; index++) begin
            stale_set[index] = (move_pending & move_slot[index / SLOT_COLUMNS])
                             | (stale_column & (column_index == 6'(index)))
                             | (column_done & (item_kind == KIND_ABORT) & (column_index == 6'(index)));
            stale_clear[index] = column_done & (item_kind != KIND_ABORT) & slice_start & !remapped
                               & (column_index == 6'(index));
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stale <= '1;
        end else begin
            stale <= stale_set | (stale & ~stale_clear);
        end
    end

    // CREDIT COUNTERS
    // Both outcomes of a send are counted ahead, so the late send only
    // selects between them.
    for (genvar index = 0; index < NUM_LANES; index++) begin : g_credit
        logic [3:0] count;
        logic [3:0] count_kept;
        logic [3:0] count_used;
        logic       lane_sent;

        assign lane_sent = send & lane_select[index];
        assign count_kept = count + {3'b000, credit_register[index]};
        assign count_used = count_kept - 4'd1;

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                count                  <= CREDITS;
                has_credit[index]      <= 1'b1;
                credit_register[index] <= 1'b0;
                lane_valid[index]      <= 1'b0;
            end else begin
                count                  <= lane_sent ? count_used : count_kept;
                has_credit[index]      <= lane_sent ? (count_used != 4'd0) : (count_kept != 4'd0);
                credit_register[index] <= lane_credit[index];
                lane_valid[index]      <= lane_sent;
            end
        end
    end

    // DISPATCH BUS REGISTER
    logic [127:0] column_header;
    logic [127:0] packet_header;
    logic [127:0] bus_data;
    logic         bus_clock;

    assign truncation_slot = item_data[123:122];

    assign column_header = {
        4'd0,
        item_data[116:113],     // packet_count
        local_column,
        zero,
        slice_start,
        item_data[111:100],     // line
        item_data[121:118],     // column
        item_data[123:122],     // slot
        truncation
    };

    assign packet_header = {
        86'd0,
        item_data[87:80],       // sign_words
        item_data[95:88],       // data_words
        item_data[103:96],      // count_words
        item_data[111:104],     // sig_words
        item_data[116:112],     // band_count
        item_data[121:117]      // first_band
    };

    always_comb begin
        case (item_kind)
            KIND_COLUMN: bus_data = column_header;
            KIND_PACKET: bus_data = packet_header;
            default:     bus_data = item_data;
        endcase
    end

    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (bus_clock)
    );

    always_ff @(posedge bus_clock) begin
        lane_data <= bus_data;
        lane_kind <= item_kind;
        lane_last <= header_send ? zero : item_last;
    end

endmodule
