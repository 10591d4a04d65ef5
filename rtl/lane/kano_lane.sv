// Kano-ED lane: decodes one precinct column at a time into coefficient beats.
module kano_lane (
    input  logic         core_clk,
    input  logic         rst_n,

    // dispatch bus
    input  logic         in_valid,
    input  logic [127:0] in_data,
    input  logic [1:0]   in_kind,
    input  logic         in_last,
    output logic         in_credit,

    // merger slice
    output logic         out_valid,
    output logic [63:0]  out_data,
    output logic         out_last,
    output logic         out_header,
    input  logic         out_credit,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // INPUT REGISTERS

    logic         reset_n;
    logic         beat_valid;
    logic [130:0] beat;
    logic         credit_return;
    logic         beat_clock;

    // rst_n is registered like every other input, so the lane enters and leaves reset
    // one cycle after its pin.
    always_ff @(posedge core_clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            beat_valid <= in_valid;
            credit_return <= out_credit;
        end
    end

    // The dispatch bus is shared by all lanes. The beat register loads only this lane's
    // beats, to save power.
    clock_gate u_beat_gate (
        .clk         (core_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat <= {in_last, in_kind, in_data};
    end

    // INPUT FIFO

    logic         head_valid;
    logic [130:0] head_beat;
    logic         pop;

    lane_input_fifo u_input_fifo (
        .clk        (core_clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .push       (beat_valid),
        .push_beat  (beat),
        .pop        (pop),
        .head_valid (head_valid),
        .head_beat  (head_beat)
    );

    always_ff @(posedge core_clk) begin
        if (!reset_n)
            in_credit <= 1'b0;
        else
            in_credit <= pop;
    end

    // BUFFER WRITER AND DESCRIPTORS

    logic         write_column;
    logic         write_abort;
    logic         write_done;
    logic [3:0]   write_packets;
    logic         write_packet;
    logic         write_half;
    logic [2:0]   write_index;
    logic [119:0] write_fields;
    logic [6:0]   write_base;
    logic         buffer_write;
    logic [6:0]   buffer_row;
    logic [127:0] buffer_data;
    logic         fill_open;
    logic         column_taken;
    logic         taken_half;
    logic         release_half;
    logic         column_done;
    logic         cancel;
    logic         cancel_half;
    logic [1:0]   column_filled;

    lane_buffer_writer u_writer (
        .clk           (core_clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid),
        .head_beat     (head_beat),
        .pop           (pop),
        .write_column  (write_column),
        .write_abort   (write_abort),
        .write_done    (write_done),
        .write_packets (write_packets),
        .write_packet  (write_packet),
        .write_half    (write_half),
        .write_index   (write_index),
        .write_fields  (write_fields),
        .write_base    (write_base),
        .buffer_write  (buffer_write),
        .buffer_row    (buffer_row),
        .buffer_data   (buffer_data),
        .fill_open     (fill_open),
        .column_taken  (column_taken),
        .taken_half    (taken_half),
        .release_half  (release_half),
        .column_filled (column_filled)
    );

    logic            column_half;
    logic [1:0]      column_slot;
    logic [3:0]      column_number;
    logic [11:0]     column_line;
    logic            column_slice_start;
    logic            column_zero;
    logic [3:0]      column_local;
    logic [3:0]      column_packets;
    logic            trunc_half;
    logic [95:0]     trunc_points;
    logic            packet_half;
    logic [2:0]      packet_index;
    logic [4:0]      packet_first_band;
    logic [4:0]      packet_band_count;
    logic [3:0][7:0] packet_words;
    logic [6:0]      packet_base;

    lane_descriptor_queue u_descriptors (
        .clk                (core_clk),
        .scan_en            (scan_en),
        .write_column       (write_column),
        .write_abort        (write_abort),
        .write_done         (write_done),
        .write_packets      (write_packets),
        .write_packet       (write_packet),
        .write_half         (write_half),
        .write_index        (write_index),
        .write_fields       (write_fields),
        .write_base         (write_base),
        .column_half        (column_half),
        .column_slot        (column_slot),
        .column_number      (column_number),
        .column_line        (column_line),
        .column_slice_start (column_slice_start),
        .column_zero        (column_zero),
        .column_local       (column_local),
        .column_packets     (column_packets),
        .trunc_half         (trunc_half),
        .trunc_points       (trunc_points),
        .packet_half        (packet_half),
        .packet_index       (packet_index),
        .packet_first_band  (packet_first_band),
        .packet_band_count  (packet_band_count),
        .packet_words       (packet_words),
        .packet_base        (packet_base)
    );

    // PRECINCT BUFFER

    logic [3:0]       request;
    logic [3:0][3:0]  request_slack;
    logic [3:0]       request_early;
    logic [3:0][7:0]  request_address;
    logic [3:0]       request_half;
    logic [3:0]       grant;
    logic [3:0]       land;
    logic [3:0][63:0] land_word;
    logic [3:0]       bank_ce;
    logic [3:0]       bank_we;
    logic [3:0][6:0]  bank_addr;
    logic [3:0][63:0] bank_rdata;

    lane_read_arbiter u_arbiter (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .request         (request),
        .request_slack   (request_slack),
        .request_early   (request_early),
        .request_address (request_address),
        .request_half    (request_half),
        .grant           (grant),
        .land            (land),
        .land_word       (land_word),
        .buffer_write    (buffer_write),
        .write_half      (write_half),
        .fill_open       (fill_open),
        .buffer_row      (buffer_row),
        .column_done     (column_done),
        .cancel          (cancel),
        .cancel_half     (cancel_half),
        .release_half    (release_half),
        .ram_ce          (bank_ce),
        .ram_we          (bank_we),
        .ram_addr        (bank_addr),
        .ram_rdata       (bank_rdata)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_128x64 u_ram (
            .clk   (core_clk),
            .ce    (bank_ce[bank]),
            .we    (bank_we[bank]),
            .addr  (bank_addr[bank]),
            .wdata (buffer_data[64 * (bank % 2) +: 64]),
            .rdata (bank_rdata[bank])
        );
    end

    // PIPELINE CONTROL

    // Every stage from the count decoder's output onwards moves together. The count
    // decoder alone may hold its group and pass a bubble instead.
    logic advance;
    logic data_hold;
    logic sign_hold;
    logic output_hold;

    assign advance = !(data_hold | sign_hold | output_hold);

    // SEQUENCER

    logic            token_room;
    logic [2:0]      header_distance;
    logic            header_issue;
    logic [2:0]      groups_held;
    logic [2:0]      load_pending;
    logic            pending_half;
    logic [2:0][7:0] pending_address;
    logic [2:0][7:0] pending_words;
    logic [2:0]      pending_full;
    logic            column_start;
    logic [3:0]      start_local;
    logic            start_predict;
    logic            group_begin;
    logic            consume;
    logic            word_first;
    logic [3:0]      previous_count;
    logic            previous_ready;
    logic            header_push;
    logic [29:0]     header_fields;
    logic            header_room;
    logic            token_valid;
    logic            token_header;
    logic            token_restart;
    logic            token_zero;
    logic            token_skip;
    logic            token_first;
    logic            token_word_last;
    logic            token_last_packet;
    logic            token_last_column;
    logic [3:0]      token_predictor;
    logic [3:0]      token_theta;
    logic [3:0]      token_trunc;

    lane_sequencer u_sequencer (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .token_room         (token_room),
        .column_filled      (column_filled),
        .column_taken       (column_taken),
        .taken_half         (taken_half),
        .column_half        (column_half),
        .column_slot        (column_slot),
        .column_number      (column_number),
        .column_line        (column_line),
        .column_slice_start (column_slice_start),
        .column_zero        (column_zero),
        .column_local       (column_local),
        .column_packets     (column_packets),
        .trunc_half         (trunc_half),
        .trunc_points       (trunc_points),
        .packet_half        (packet_half),
        .packet_index       (packet_index),
        .packet_first_band  (packet_first_band),
        .packet_band_count  (packet_band_count),
        .packet_words       (packet_words),
        .packet_base        (packet_base),
        .load_pending       (load_pending),
        .pending_half       (pending_half),
        .pending_address    (pending_address),
        .pending_words      (pending_words),
        .pending_full       (pending_full),
        .cancel             (cancel),
        .cancel_half        (cancel_half),
        .header_distance    (header_distance),
        .header_issue       (header_issue),
        .request            (request[0]),
        .request_slack      (request_slack[0]),
        .request_early      (request_early[0]),
        .request_address    (request_address[0]),
        .request_half       (request_half[0]),
        .grant              (grant[0]),
        .land               (land[0]),
        .land_word          (land_word[0]),
        .column_start       (column_start),
        .start_local        (start_local),
        .start_predict      (start_predict),
        .group_begin        (group_begin),
        .consume            (consume),
        .word_first         (word_first),
        .previous_count     (previous_count),
        .previous_ready     (previous_ready),
        .header_push        (header_push),
        .header_fields      (header_fields),
        .header_room        (header_room),
        .token_valid        (token_valid),
        .token_header       (token_header),
        .token_restart      (token_restart),
        .token_zero         (token_zero),
        .token_skip         (token_skip),
        .token_first        (token_first),
        .token_word_last    (token_word_last),
        .token_last_packet  (token_last_packet),
        .token_last_column  (token_last_column),
        .token_predictor    (token_predictor),
        .token_theta        (token_theta),
        .token_trunc        (token_trunc)
    );

    // COUNT DECODER

    logic       store_push;
    logic [3:0] store_count;
    logic       store_first;
    logic       store_word_last;
    logic       store_last_column;
    logic       data_restart;
    logic       count_valid;
    logic       count_header;
    logic       count_header_restart;
    logic       count_last_packet;
    logic       count_last_column;
    logic [3:0] count_planes;
    logic [3:0] count_value;

    lane_count_decoder u_count_decoder (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .in_room         (token_room),
        .groups_held     (groups_held),
        .in_valid        (token_valid),
        .in_header       (token_header),
        .in_restart      (token_restart),
        .in_zero         (token_zero),
        .in_skip         (token_skip),
        .in_first        (token_first),
        .in_word_last    (token_word_last),
        .in_last_packet  (token_last_packet),
        .in_last_column  (token_last_column),
        .in_predictor    (token_predictor),
        .in_theta        (token_theta),
        .in_trunc        (token_trunc),
        .load_pending    (load_pending[0]),
        .pending_address (pending_address[0]),
        .pending_words   (pending_words[0]),
        .pending_half    (pending_half),
        .pending_full    (pending_full[0]),
        .cancel          (cancel),
        .cancel_half     (cancel_half),
        .header_distance (header_distance),
        .header_issue    (header_issue),
        .request         (request[1]),
        .request_slack   (request_slack[1]),
        .request_early   (request_early[1]),
        .request_address (request_address[1]),
        .request_half    (request_half[1]),
        .grant           (grant[1]),
        .land            (land[1]),
        .land_word       (land_word[1]),
        .store_push      (store_push),
        .store_count     (store_count),
        .store_first       (store_first),
        .store_word_last   (store_word_last),
        .store_last_column (store_last_column),
        .data_restart    (data_restart),
        .out_valid       (count_valid),
        .out_header      (count_header),
        .out_restart     (count_header_restart),
        .out_last_packet (count_last_packet),
        .out_last_column (count_last_column),
        .out_planes      (count_planes),
        .out_count       (count_value)
    );

    // COUNT STORE

    logic         store_ce;
    logic         store_we;
    logic [7:0]   store_addr;
    logic [127:0] store_wdata;
    logic [127:0] store_rdata;

    lane_count_store u_count_store (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .column_start   (column_start),
        .column_local   (start_local),
        .column_predict (start_predict),
        .group_begin    (group_begin),
        .consume        (consume),
        .word_first     (word_first),
        .previous_count (previous_count),
        .previous_ready (previous_ready),
        .push             (store_push),
        .push_count       (store_count),
        .push_first       (store_first),
        .push_word_last   (store_word_last),
        .push_last_column (store_last_column),
        .ram_ce         (store_ce),
        .ram_we         (store_we),
        .ram_addr       (store_addr),
        .ram_wdata      (store_wdata),
        .ram_rdata      (store_rdata)
    );

    sram_256x128 u_store_ram (
        .clk   (core_clk),
        .ce    (store_ce),
        .we    (store_we),
        .addr  (store_addr),
        .wdata (store_wdata),
        .rdata (store_rdata)
    );

    // MAGNITUDE UNPACKER

    logic        sign_restart;
    logic        magnitude_valid;
    logic        magnitude_header;
    logic        magnitude_last_packet;
    logic        magnitude_last_column;
    logic [59:0] magnitudes;
    logic [3:0]  nonzero;
    logic        magnitude_signed;

    lane_magnitude_unpacker u_magnitude_unpacker (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .hold            (data_hold),
        .restart         (data_restart),
        .in_valid        (count_valid),
        .in_header       (count_header),
        .in_restart      (count_header_restart),
        .in_last_packet  (count_last_packet),
        .in_last_column  (count_last_column),
        .in_planes       (count_planes),
        .in_count        (count_value),
        .load_pending    (load_pending[1]),
        .pending_address (pending_address[1]),
        .pending_words   (pending_words[1]),
        .pending_half    (pending_half),
        .pending_full    (pending_full[1]),
        .cancel          (cancel),
        .cancel_half     (cancel_half),
        .header_distance (header_distance),
        .header_issue    (header_issue),
        .groups_ahead    (groups_held),
        .request         (request[2]),
        .request_slack   (request_slack[2]),
        .request_early   (request_early[2]),
        .request_address (request_address[2]),
        .request_half    (request_half[2]),
        .grant           (grant[2]),
        .land            (land[2]),
        .land_word       (land_word[2]),
        .sign_restart    (sign_restart),
        .out_valid       (magnitude_valid),
        .out_header      (magnitude_header),
        .out_last_packet (magnitude_last_packet),
        .out_last_column (magnitude_last_column),
        .out_magnitudes  (magnitudes),
        .out_nonzero     (nonzero),
        .out_signed      (magnitude_signed)
    );

    // SIGN UNPACKER

    logic [3:0] signs;

    lane_sign_unpacker u_sign_unpacker (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .hold            (sign_hold),
        .restart         (sign_restart),
        .in_valid        (magnitude_valid),
        .in_nonzero      (nonzero),
        .in_signed       (magnitude_signed),
        .load_pending    (load_pending[2]),
        .pending_address (pending_address[2]),
        .pending_words   (pending_words[2]),
        .pending_half    (pending_half),
        .pending_full    (pending_full[2]),
        .cancel          (cancel),
        .cancel_half     (cancel_half),
        .header_distance (header_distance),
        .header_issue    (header_issue),
        .request         (request[3]),
        .request_slack   (request_slack[3]),
        .request_early   (request_early[3]),
        .request_address (request_address[3]),
        .request_half    (request_half[3]),
        .grant           (grant[3]),
        .land            (land[3]),
        .land_word       (land_word[3]),
        .signs           (signs)
    );

    // OUTPUT STAGE

    lane_output_stage u_output_stage (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .advance        (advance),
        .hold           (output_hold),
        .header_push    (header_push),
        .header_fields  (header_fields),
        .header_room    (header_room),
        .in_valid       (magnitude_valid),
        .in_header      (magnitude_header),
        .in_last_packet (magnitude_last_packet),
        .in_last_column (magnitude_last_column),
        .in_magnitudes  (magnitudes),
        .in_signs       (signs),
        .credit_return  (credit_return),
        .column_done    (column_done),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_last       (out_last),
        .out_header     (out_header)
    );

    // SCAN

    // The scan script stitches the chains after placement and rewires these outputs.
    assign scan_out = 4'd0;

endmodule
