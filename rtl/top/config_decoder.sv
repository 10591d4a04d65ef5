// Configuration decoder with shadow and active tables for four stream slots.
module config_decoder (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         config_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] config_data,      // type and reserved bits unused
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         config_rejected,

    input  logic         activate,
    input  logic [3:0]   query_slot,       // one-hot
    input  logic [3:0]   query_column,
    input  logic         query_first,      // column 0 of the slot
    output logic         query_accept,     // slot enabled and column inside it
    output logic [5:0]   query_base,

    output logic         moved,
    output logic [3:0]   moved_slot,       // one-hot

    input  logic [1:0]   read_slot,
    output logic [95:0]  read_truncation
);

    localparam int SLOTS = 4;
    localparam int SLOT_COLUMNS = 15;

    // CONFIGURATION UNIT
    logic [1:0]  write_slot;
    logic        write_enable_flag;
    logic [3:0]  write_columns;
    logic        geometry_ok;
    logic        accept;

    assign write_slot = config_data[123:122];
    assign write_enable_flag = config_data[121];
    assign write_columns = config_data[120:117];
    assign geometry_ok = (write_columns != 4'd0)
                       & (config_data[116:115] == 2'd1)
                       & (config_data[114:112] == 3'd5)
                       & (config_data[111:108] == 4'd3);
    assign accept = !write_enable_flag | geometry_ok;
    assign config_rejected = config_valid & !accept;

    // TABLES
    logic [SLOTS-1:0] pending;
    logic [SLOTS-1:0] shadow_enable;
    logic [3:0]       shadow_columns [SLOTS];
    logic [SLOTS-1:0] active_enable;
    logic [3:0]       active_columns [SLOTS];
    logic [95:0]      active_truncation [SLOTS];

    logic             activating;
    logic [3:0]       shadow_share;    // zero while disabled
    logic [3:0]       active_share;

    assign activating = activate & query_first & |(pending & query_slot);

    // The column check is made against both tables of every slot at once,
    // which keeps the compare ahead of the slot select. The shadow applies
    // to a column 0 header of a pending slot, and a stalled header sees the
    // same result after its activation.
    logic [SLOTS-1:0] active_fits;
    logic [SLOTS-1:0] shadow_fits;
    logic [SLOTS-1:0] slot_fits;

    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            active_fits[slot] = active_enable[slot] & (query_column < active_columns[slot]);
            shadow_fits[slot] = shadow_enable[slot] & (query_column < shadow_columns[slot]);
            slot_fits[slot] = (pending[slot] & query_first) ? shadow_fits[slot] : active_fits[slot];
        end
    end

    assign query_accept = |(slot_fits & query_slot);

    // COLUMN BASES
    // Every slot owns 15 global indices from a fixed base, so a geometry
    // change of one slot moves no column of another.
    always_comb begin
        query_base = '0;
        shadow_share = '0;
        active_share = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (query_slot[slot]) begin
                query_base = 6'(SLOT_COLUMNS * slot);
                shadow_share = shadow_enable[slot] ? shadow_columns[slot] : 4'd0;
                active_share = active_enable[slot] ? active_columns[slot] : 4'd0;
            end
        end
    end

    assign moved = activating & (shadow_share != active_share);
    assign moved_slot = query_slot;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic        shadow_write;
        logic        active_write;
        logic        shadow_clock;
        logic        active_clock;
        logic [95:0] shadow_word;
        logic [95:0] active_word;

        assign shadow_write = config_valid & accept & (write_slot == 2'(slot));
        assign active_write = activating & query_slot[slot];

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                pending[slot]        <= 1'b0;
                shadow_enable[slot]  <= 1'b0;
                shadow_columns[slot] <= '0;
                active_enable[slot]  <= 1'b0;
                active_columns[slot] <= '0;
            end else begin
                if (shadow_write) begin
                    pending[slot]        <= 1'b1;
                    shadow_enable[slot]  <= write_enable_flag;
                    shadow_columns[slot] <= write_columns;
                end else if (active_write) begin
                    pending[slot] <= 1'b0;
                end
                if (active_write) begin
                    active_enable[slot]  <= shadow_enable[slot];
                    active_columns[slot] <= shadow_columns[slot];
                end
            end
        end

        clock_gate u_shadow_gate (
            .clk         (clk),
            .enable      (shadow_write),
            .test_enable (scan_en),
            .gated_clk   (shadow_clock)
        );

        always_ff @(posedge shadow_clock) begin
            shadow_word <= config_data[95:0];
        end

        clock_gate u_active_gate (
            .clk         (clk),
            .enable      (active_write),
            .test_enable (scan_en),
            .gated_clk   (active_clock)
        );

        always_ff @(posedge active_clock) begin
            active_word <= shadow_word;
        end

        assign active_truncation[slot] = active_word;
    end

    assign read_truncation = active_truncation[read_slot];

endmodule
