// Buffer writer: dispatch beats into the fill half and the descriptor queue.
module lane_buffer_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // input FIFO head, {last, kind, data}
    input  logic         head_valid,
    input  logic [130:0] head_beat,
    output logic         pop,

    // descriptor queue
    output logic         write_column,
    output logic         write_abort,
    output logic         write_done,
    output logic [3:0]   write_packets,
    output logic         write_packet,
    output logic         write_half,
    output logic [2:0]   write_index,
    output logic [119:0] write_fields,
    output logic [6:0]   write_base,

    // precinct buffer
    output logic         buffer_write,
    output logic [6:0]   buffer_row,
    output logic [127:0] buffer_data,
    output logic         fill_open,

    // half hand-over
    input  logic         column_taken,
    input  logic         taken_half,
    input  logic         release_half,
    output logic [1:0]   column_filled
);

    localparam logic [1:0] KIND_PAYLOAD = 2'd0;
    localparam logic [1:0] KIND_COLUMN = 2'd1;
    localparam logic [1:0] KIND_PACKET = 2'd2;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    logic       fill_half;
    logic [1:0] held;
    logic       release_pointer;
    logic [7:0] word_address;
    logic [3:0] packet_count;
    logic [1:0] kind;
    logic       last;

    assign kind = head_beat[129:128];
    assign last = head_beat[130];

    // BEAT DECODE

    // A column header waits until its half has been decoded and released. An abort or
    // a last beat with no column open is dropped, because it would hand over a half
    // that was never taken.
    assign pop = head_valid & ((kind != KIND_COLUMN) | !held[fill_half]);
    assign write_column = pop & (kind == KIND_COLUMN);
    assign write_packet = pop & (kind == KIND_PACKET);
    assign write_abort = pop & (kind == KIND_ABORT) & fill_open;
    assign write_done = pop & last & (fill_open | (kind == KIND_COLUMN));
    assign buffer_write = pop & (kind == KIND_PAYLOAD);

    assign write_half = fill_half;
    assign write_index = packet_count[2:0];
    assign write_packets = packet_count + {3'd0, kind == KIND_PACKET};
    assign write_fields = head_beat[119:0];
    assign write_base = word_address[7:1];
    assign buffer_row = word_address[7:1];

    // FILL POSITION

    // The fill position is reset as well as cleared at each column header. Without the reset, the
    // synthesized clear of packet_count, (q | c) & !(q & s), keeps a power-up unknown in four-state
    // simulation, and the unknown reaches the coefficient valid through the descriptor queue.
    always_ff @(posedge clk) begin
        if (!rst_n || write_column) begin
            word_address <= 8'd0;
            packet_count <= 4'd0;
        end else begin
            if (buffer_write)
                word_address <= word_address + 8'd2;
            if (write_packet)
                packet_count <= packet_count + 4'd1;
        end
    end

    // HALF STATE

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_half <= 1'b0;
            fill_open <= 1'b0;
            held <= 2'b00;
            release_pointer <= 1'b0;
            column_filled <= 2'b00;
        end else begin
            if (write_done) begin
                fill_half <= !fill_half;
                fill_open <= 1'b0;
            end else if (write_column) begin
                fill_open <= 1'b1;
            end
            if (write_column)
                held[fill_half] <= 1'b1;
            if (release_half) begin
                held[release_pointer] <= 1'b0;
                release_pointer <= !release_pointer;
            end
            if (write_done)
                column_filled[fill_half] <= 1'b1;
            if (column_taken)
                column_filled[taken_half] <= 1'b0;
        end
    end

    // WRITE DATA

    logic data_clock;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (buffer_write),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
        buffer_data <= head_beat[127:0];
    end

endmodule
