// Count store control: prefetch of previous-line counts and write-back of new ones.
module lane_count_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // column start and group reads from the sequencer
    input  logic         column_start,
    input  logic [3:0]   column_local,
    input  logic         column_predict,
    input  logic         group_begin,       // first group of a decoded column
    input  logic         consume,
    input  logic         word_first,
    output logic [3:0]   previous_count,
    output logic         previous_ready,

    // new counts from the count decoder
    input  logic         push,
    input  logic [3:0]   push_count,
    input  logic         push_first,
    input  logic         push_word_last,
    input  logic         push_last_column,

    // macro pins
    output logic         ram_ce,
    output logic         ram_we,
    output logic [7:0]   ram_addr,
    output logic [127:0] ram_wdata,
    input  logic [127:0] ram_rdata
);

    // COLUMN BASE

    logic [7:0] column_base;
    logic [7:0] write_base;

    assign column_base = {column_local, 4'd0} + {1'b0, column_local, 3'd0};

    always_ff @(posedge clk) begin
        if (column_start)
            write_base <= column_base;
    end

    // WRITE-BACK

    // Counts enter at the top and a word is complete after 32 groups. The macro writes
    // it in the next cycle, straight from this register.
    logic         write_issue;
    logic [7:0]   write_address;
    logic [127:0] new_counts;

    assign write_issue = push & push_word_last;

    always_ff @(posedge clk) begin
        if (push)
            new_counts <= {push_count, new_counts[127:4]};
    end

    always_ff @(posedge clk) begin
        if (push && push_first)
            write_address <= write_base;
        else if (write_issue)
            write_address <= write_address + 8'd1;
    end

    assign ram_wdata = new_counts;

    // OPEN COLUMNS

    // A column's first read must follow the last write-back of the column before it.
    logic [1:0] open_columns;

    always_ff @(posedge clk) begin
        if (!rst_n)
            open_columns <= 2'd0;
        else
            open_columns <= open_columns + {1'b0, group_begin} - {1'b0, write_issue & push_last_column};
    end

    // PREFETCH

    logic [7:0] read_address;
    logic [4:0] reads_left;
    logic       first_read;
    logic       read_issue;
    logic       read_pins;
    logic       read_output;
    logic       next_valid;

    assign read_issue = !write_issue & (reads_left != 5'd0) & !next_valid & !read_pins & !read_output
        & (!first_read | (open_columns == 2'd0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reads_left <= 5'd0;
            first_read <= 1'b0;
        end else if (column_start) begin
            reads_left <= column_predict ? 5'd24 : 5'd0;
            first_read <= column_predict;
        end else if (read_issue) begin
            reads_left <= reads_left - 5'd1;
            first_read <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (column_start)
            read_address <= column_base;
        else if (read_issue)
            read_address <= read_address + 8'd1;
    end

    // MACRO PINS

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
            read_pins <= 1'b0;
            read_output <= 1'b0;
        end else begin
            ram_ce <= write_issue | read_issue;
            ram_we <= write_issue;
            read_pins <= read_issue;
            read_output <= read_pins;
        end
    end

    always_ff @(posedge clk) begin
        if (write_issue)
            ram_addr <= write_address;
        else if (read_issue)
            ram_addr <= read_address;
    end

    // PREVIOUS COUNTS

    logic [127:0] next_counts;
    logic [127:0] current_counts;
    logic         next_clock;

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (read_output),
        .test_enable (scan_en),
        .gated_clk   (next_clock)
    );

    always_ff @(posedge next_clock) begin
        next_counts <= ram_rdata;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            next_valid <= 1'b0;
        else if (read_output)
            next_valid <= 1'b1;
        else if (consume && word_first)
            next_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (consume)
            current_counts <= (word_first ? next_counts : current_counts) >> 4;
    end

    assign previous_count = word_first ? next_counts[3:0] : current_counts[3:0];
    assign previous_ready = !word_first | next_valid;

endmodule
