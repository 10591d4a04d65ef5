// Ingress register and asynchronous FIFO from rx_clk to core_clk.
module ingress_fifo (
    input  logic         scan_en,

    input  logic         rx_clk,
    input  logic         rx_reset_n,
    input  logic         read_released,
    input  logic [127:0] rx_axis_tdata,
    input  logic [15:0]  rx_axis_tkeep,
    input  logic         rx_axis_tlast,
    input  logic         rx_axis_tvalid,
    output logic         rx_axis_tready,

    input  logic         core_clk,
    input  logic         read_reset_n,
    input  logic         beat_take,
    output logic         beat_valid,
    output logic [144:0] beat,             // {tlast, tkeep, tdata}
    output logic         packet_open       // last beat taken had no tlast
);

    localparam int DEPTH = 8;
    localparam int BEAT_BITS = 145;

    function automatic logic [3:0] to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] to_binary(input logic [3:0] gray);
        logic [3:0] value;
        value[3] = gray[3];
        for (int bit_index = 2; bit_index >= 0; bit_index--) begin
            value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
        end
        return value;
    endfunction

    // INGRESS REGISTER
    // The pins go straight into flops. The sampled tvalid needs no reset
    // because offered_ready qualifies it.
    logic [BEAT_BITS-1:0] ingress_beat;
    logic                 ingress_valid;
    logic                 offered_ready;   // tready in the cycle that was sampled

    always_ff @(posedge rx_clk) begin
        ingress_beat  <= {rx_axis_tlast, rx_axis_tkeep, rx_axis_tdata};
        ingress_valid <= rx_axis_tvalid;
    end

    // WRITE POINTER AND READY
    logic [3:0] write_pointer;
    logic [3:0] write_pointer_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_synced;
    logic [3:0] occupancy;
    logic [4:0] committed;
    logic       room_register;
    logic       ready;
    logic       write_beat;

    assign write_beat = ingress_valid & offered_ready;
    assign write_pointer_next = write_pointer + {3'b000, write_beat};
    assign occupancy = write_pointer - to_binary(read_gray_synced);
    assign ready = room_register & read_released;

    // Entries in use two edges from now, counting the beat in the ingress
    // register and a beat that may have been taken in the cycle that ends.
    // The read pointer is late, so the count is never too low.
    assign committed = {1'b0, occupancy} + {4'b0000, write_beat} + {4'b0000, ready};

    always_ff @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            offered_ready <= 1'b0;
            room_register <= 1'b0;
            write_pointer <= '0;
            write_gray    <= '0;
        end else begin
            offered_ready <= ready;
            room_register <= committed < 5'd8;
            write_pointer <= write_pointer_next;
            write_gray    <= to_gray(write_pointer_next);
        end
    end

    // Only rx_rst_n, the sender's own reset, drops tready between rx_clk edges.
    assign rx_axis_tready = ready & rx_reset_n;

    // STORAGE
    logic [BEAT_BITS-1:0] storage [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic                 entry_load;
        logic                 entry_clock;
        logic [BEAT_BITS-1:0] word;

        assign entry_load = write_beat & (write_pointer[2:0] == 3'(entry));

        clock_gate u_clock_gate (
            .clk         (rx_clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= ingress_beat;
        end

        assign storage[entry] = word;
    end

    // READ POINTER
    logic [3:0]       read_pointer;
    logic [3:0]       read_pointer_next;
    logic [3:0]       read_gray;
    logic [DEPTH-1:0] read_select;       // one-hot copy of read_pointer[2:0]
    logic [3:0]       write_gray_synced;
    logic             filled;
    logic             beat_load;

    // A word is read only once the synchronized write pointer has passed it.
    assign filled = read_gray != write_gray_synced;
    assign beat_load = filled & (!beat_valid | beat_take);
    assign read_pointer_next = read_pointer + 4'd1;

    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
            read_select  <= DEPTH'(1);
            beat_valid   <= 1'b0;
        end else begin
            if (beat_load) begin
                read_pointer <= read_pointer_next;
                read_gray    <= to_gray(read_pointer_next);
                read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            beat_valid <= beat_load | (beat_valid & !beat_take);
        end
    end

    // PACKET POSITION
    // Kept through a core reset, which leaves the FIFO running, so that the parser can find
    // the next packet start after it.
    always_ff @(posedge core_clk) begin
        if (!read_reset_n) begin
            packet_open <= 1'b0;
        end else if (beat_valid && beat_take) begin
            packet_open <= !beat[144];
        end
    end

    // POINTER CROSSINGS
    synchronizer #(
        .WIDTH (4)
    ) u_read_gray_sync (
        .clk      (rx_clk),
        .clear_n  (rx_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    synchronizer #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk      (core_clk),
        .clear_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // OUTPUT REGISTER
    logic [BEAT_BITS-1:0] read_word;
    logic                 beat_clock;

    clock_gate u_beat_gate (
        .clk         (core_clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always_comb begin
        read_word = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            read_word = read_word | (storage[entry] & {BEAT_BITS{read_select[entry]}});
        end
    end

    always_ff @(posedge beat_clock) begin
        beat <= read_word;
    end

endmodule
