// Read arbiter: precinct-buffer macro pins, bank arbitration and read-data registers.
module lane_read_arbiter (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // readers: 0 significance, 1 count, 2 data, 3 sign
    input  logic [3:0]    request,
    input  logic [3:0][7:0] request_address,
    input  logic [3:0]    request_half,
    output logic [3:0]    grant,
    output logic [3:0]    land,
    output logic [3:0][63:0] land_word,

    // buffer writer
    input  logic          buffer_write,
    input  logic          write_half,
    input  logic          fill_open,
    input  logic [6:0]    buffer_row,

    // macros: 0 and 1 are the even and odd banks of half 0, 2 and 3 those of half 1
    output logic [3:0]    ram_ce,
    output logic [3:0]    ram_we,
    output logic [3:0][6:0] ram_addr,
    input  logic [3:0][63:0] ram_rdata
);

    // BANK ARBITRATION

    // Each bank parity serves one reader per cycle, round-robin. A request into the half
    // that the writer holds open is left waiting, so a read never meets a write.
    logic [1:0][3:0] bank_request;
    logic [1:0][3:0] bank_grant;
    logic [1:0][1:0] pointer;
    logic [1:0][1:0] granted_reader;
    logic [1:0]      granted;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int reader = 0; reader < 4; reader++) begin
                bank_request[bank][reader] = request[reader]
                    & (request_address[reader][0] == bank[0])
                    & !(fill_open & (request_half[reader] == write_half));
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_grant[bank] = 4'd0;
            granted_reader[bank] = 2'd0;
            granted[bank] = 1'b0;
            for (int offset = 3; offset >= 0; offset--) begin
                if (bank_request[bank][pointer[bank] + 2'(offset)]) begin
                    granted_reader[bank] = pointer[bank] + 2'(offset);
                    granted[bank] = 1'b1;
                end
            end
            if (granted[bank])
                bank_grant[bank][granted_reader[bank]] = 1'b1;
        end
    end

    assign grant = bank_grant[0] | bank_grant[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (granted[bank])
                    pointer[bank] <= granted_reader[bank] + 2'd1;
            end
        end
    end

    // MACRO PINS

    logic [1:0]      granted_half;
    logic [1:0][6:0] granted_row;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            granted_half[bank] = request_half[granted_reader[bank]];
            granted_row[bank] = request_address[granted_reader[bank]][7:1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 4'd0;
            ram_we <= 4'd0;
        end else begin
            for (int macro = 0; macro < 4; macro++) begin
                ram_ce[macro] <= (buffer_write & (write_half == macro[1]))
                    | (granted[macro % 2] & (granted_half[macro % 2] == macro[1]));
                ram_we[macro] <= buffer_write & (write_half == macro[1]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int macro = 0; macro < 4; macro++) begin
            if (buffer_write && write_half == macro[1])
                ram_addr[macro] <= buffer_row;
            else if (granted[macro % 2] && granted_half[macro % 2] == macro[1])
                ram_addr[macro] <= granted_row[macro % 2];
        end
    end

    // READ PIPELINE

    // Cycle 0 drives the pins, cycle 1 takes the macro output through the bank select into
    // the read-data register, cycle 2 hands it to the reader window.
    logic [1:0]      pins_valid;
    logic [1:0][1:0] pins_reader;
    logic [1:0]      pins_half;
    logic [1:0]      output_valid;
    logic [1:0][1:0] output_reader;
    logic [1:0]      output_half;
    logic [1:0]      data_valid;
    logic [1:0][1:0] data_reader;
    logic [1:0][63:0] read_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pins_valid <= 2'd0;
            output_valid <= 2'd0;
            data_valid <= 2'd0;
        end else begin
            pins_valid <= granted;
            output_valid <= pins_valid;
            data_valid <= output_valid;
        end
    end

    always_ff @(posedge clk) begin
        pins_reader <= granted_reader;
        pins_half <= granted_half;
        output_reader <= pins_reader;
        output_half <= pins_half;
        data_reader <= output_reader;
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_read_data
        logic data_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (output_valid[bank]),
            .test_enable (scan_en),
            .gated_clk   (data_clock)
        );

        always_ff @(posedge data_clock) begin
            read_data[bank] <= output_half[bank] ? ram_rdata[2 + bank] : ram_rdata[bank];
        end
    end

    // LANDING

    always_comb begin
        for (int reader = 0; reader < 4; reader++) begin
            land[reader] = (data_valid[0] & (data_reader[0] == 2'(reader)))
                | (data_valid[1] & (data_reader[1] == 2'(reader)));
            land_word[reader] = (data_valid[1] & (data_reader[1] == 2'(reader))) ? read_data[1] : read_data[0];
        end
    end

endmodule
