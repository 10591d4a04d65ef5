// Descriptor queue: the column header and up to eight packet headers of each half.
module lane_descriptor_queue (
    input  logic         clk,
    input  logic         scan_en,

    // writes from the buffer writer
    input  logic         write_column,
    input  logic         write_abort,
    input  logic         write_done,
    input  logic [3:0]   write_packets,
    input  logic         write_packet,
    input  logic         write_half,
    input  logic [2:0]   write_index,
    input  logic [119:0] write_fields,
    input  logic [6:0]   write_base,

    // column read port
    input  logic         column_half,
    output logic [1:0]   column_slot,
    output logic [3:0]   column_number,
    output logic [11:0]  column_line,
    output logic         column_slice_start,
    output logic         column_zero,
    output logic [3:0]   column_local,
    output logic [3:0]   column_packets,

    // truncation points of a half
    input  logic         trunc_half,
    output logic [95:0]  trunc_points,

    // packet read port
    input  logic         packet_half,
    input  logic [2:0]   packet_index,
    output logic [4:0]   packet_first_band,
    output logic [4:0]   packet_band_count,
    output logic [3:0][7:0] packet_words,
    output logic [6:0]   packet_base
);

    // COLUMN ENTRIES

    logic [119:0] column_entry [2];
    logic         aborted [2];
    logic [3:0]   packets [2];

    for (genvar h = 0; h < 2; h++) begin : g_column
        logic column_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_column && write_half == h[0]),
            .test_enable (scan_en),
            .gated_clk   (column_clock)
        );

        logic [119:0] stored;

        always_ff @(posedge column_clock) begin
            stored <= write_fields;
        end

        assign column_entry[h] = stored;

        always_ff @(posedge clk) begin
            if (write_half == h[0]) begin
                if (write_column)
                    aborted[h] <= 1'b0;
                else if (write_abort)
                    aborted[h] <= 1'b1;
                if (write_done)
                    packets[h] <= write_packets;
            end
        end
    end

    // The lane emits a column as zeros when the dispatcher says so, when it was aborted,
    // or when no packet arrived for it.
    assign column_slot = column_entry[column_half][97:96];
    assign column_number = column_entry[column_half][101:98];
    assign column_line = column_entry[column_half][113:102];
    assign column_slice_start = column_entry[column_half][114];
    assign column_zero = column_entry[column_half][115] | aborted[column_half] | (packets[column_half] == 4'd0);
    assign column_local = column_entry[column_half][119:116];
    assign column_packets = packets[column_half];
    assign trunc_points = column_entry[trunc_half][95:0];

    // PACKET ENTRIES

    logic [48:0] packet_entry [16];
    logic [48:0] packet_read;

    for (genvar e = 0; e < 16; e++) begin : g_packet
        logic packet_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_packet && {write_half, write_index} == 4'(e)),
            .test_enable (scan_en),
            .gated_clk   (packet_clock)
        );

        logic [48:0] stored;

        always_ff @(posedge packet_clock) begin
            stored <= {write_base, write_fields[41:0]};
        end

        assign packet_entry[e] = stored;
    end

    assign packet_read = packet_entry[{packet_half, packet_index}];
    assign packet_first_band = packet_read[4:0];
    assign packet_band_count = packet_read[9:5];
    assign packet_words[0] = packet_read[17:10];
    assign packet_words[1] = packet_read[25:18];
    assign packet_words[2] = packet_read[33:26];
    assign packet_words[3] = packet_read[41:34];
    assign packet_base = packet_read[48:42];

endmodule
