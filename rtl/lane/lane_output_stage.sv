// Output stage: header queue, merger credits and the lane output registers.
module lane_output_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    output logic        hold,

    // header fields from the sequencer
    input  logic        header_push,
    input  logic [29:0] header_fields,
    output logic        header_room,

    // token from the sign unpacker
    input  logic        in_valid,
    input  logic        in_header,
    input  logic        in_last_packet,
    input  logic        in_last_column,
    input  logic [59:0] in_magnitudes,
    input  logic [3:0]  in_signs,

    input  logic        credit_return,
    output logic        column_done,

    output logic        out_valid,
    output logic [63:0] out_data,
    output logic        out_last,
    output logic        out_header
);

    // HEADER QUEUE

    // Two entries cover every header between the sequencer and this stage, because
    // the shortest packet puts five tokens between two headers.
    logic [29:0] header_entry [2];
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  header_count;
    logic        send;
    logic        header_pop;

    assign send = advance & in_valid;
    assign header_pop = send & in_header;
    assign header_room = header_count != 2'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            header_count <= 2'd0;
        end else begin
            if (header_push)
                write_slot <= !write_slot;
            if (header_pop)
                read_slot <= !read_slot;
            header_count <= header_count + {1'b0, header_push} - {1'b0, header_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (header_push)
            header_entry[write_slot] <= header_fields;
    end

    // CREDITS

    logic [2:0] credits;
    logic [2:0] credits_next;
    logic       no_credit;

    // A returning credit is spent in the cycle it arrives, which keeps the merger's
    // credit loop at five registers.
    assign hold = in_valid & no_credit & !credit_return;
    assign credits_next = credits - {2'd0, send} + {2'd0, credit_return};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'd6;
            no_credit <= 1'b0;
        end else begin
            credits <= credits_next;
            no_credit <= credits_next == 3'd0;
        end
    end

    // OUTPUT REGISTERS

    logic [63:0] coefficients;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            coefficients[16 * i +: 16] = {in_signs[i], in_magnitudes[15 * i +: 15]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_header <= 1'b0;
        end else begin
            out_valid <= send;
            out_last <= send & in_last_packet;
            out_header <= send & in_header;
        end
    end

    always_ff @(posedge clk) begin
        if (send)
            out_data <= in_header ? {34'd0, header_entry[read_slot]} : coefficients;
    end

    assign column_done = send & in_last_column;

endmodule
