module bit_reader_bench #(
    parameter int          TAKE_BITS = 4,
    parameter int unsigned SEED = 32'h1
) (
    input  logic clk,
    output logic finished
);

    localparam int PACKETS = 400;
    localparam int MAX_WORDS = 6;
    localparam int START_BUDGET = 4;      // one cycle to request the early word, three to land it
    localparam int MIN_STARTS = 100;
    localparam int CYCLE_LIMIT = 400000;
    localparam int MAX_REPORTS = 8;

    // READER

    logic                 rst_n = 1'b0;
    logic                 scan_en = 1'b0;
    logic                 load_pending = 1'b0;
    logic [7:0]           pending_address = 8'd0;
    logic [7:0]           pending_words = 8'd0;
    logic                 pending_half = 1'b0;
    logic                 pending_full;
    logic                 restart = 1'b0;
    logic                 cancel = 1'b0;
    logic                 cancel_half = 1'b0;
    logic [2:0]           take_count = 3'd0;
    logic [TAKE_BITS-1:0] ahead;
    logic                 ready;
    logic                 request;
    logic [3:0]           request_slack;
    logic                 request_early;
    logic [2:0]           header_distance = 3'd7;
    logic                 header_issue = 1'b0;
    logic [7:0]           request_address;
    logic                 request_half;
    logic                 grant;
    logic                 land = 1'b0;
    logic [63:0]          land_word = 64'd0;

    lane_bit_reader #(
        .TAKE_BITS (TAKE_BITS)
    ) u_dut (.*);

    // STREAM

    logic [63:0] memory [256];
    int          addresses [PACKETS];
    int          words [PACKETS];
    int          bits [PACKETS];
    int          padded = 0;
    int unsigned seed = SEED;

    function automatic int unsigned random_next();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % limit);
    endfunction

    function automatic bit stream_bit(input int packet, input int position);
        return memory[(addresses[packet] + position / 64) % 256][63 - position % 64];
    endfunction

    function automatic int last_address(input int packet);
        return (addresses[packet] + words[packet] - 1) % 256;
    endfunction

    // A quarter of the sub-packets have at least one word past their bits.
    task automatic make_stream();
        int address;

        for (int word = 0; word < 256; word++)
            memory[word] = {random_next(), random_next()};
        address = random_below(256);
        for (int packet = 0; packet < PACKETS; packet++) begin
            words[packet] = 1 + random_below(MAX_WORDS);
            if (random_below(4) == 0) begin
                bits[packet] = random_below((words[packet] - 1) * 64 + 1);
                padded++;
            end else begin
                bits[packet] = (words[packet] - 1) * 64 + 1 + random_below(64);
            end
            addresses[packet] = address;
            address = (address + words[packet]) % 256;
        end
    endtask

    // Bits of one step, as the sign reader takes one per nonzero coefficient
    function automatic int step_bits();
        if (TAKE_BITS == 1)
            return random_below(2);
        return $countones(random_below(1 << TAKE_BITS));
    endfunction

    // ARBITER

    // Every request is granted at once, and its word lands three cycles later.
    logic       flight_valid [4];
    logic [7:0] flight_address [4];

    assign grant = request;

    // STATE

    int cycle = 0;
    int current = -1;
    int position = 0;
    int loaded = -1;
    int load_cycle [PACKETS];
    int load_at = 4;
    int restart_cycle = -100;
    int finish_cycle = 0;
    int gap = 0;
    int watch = 0;
    int last_request [PACKETS];
    bit start_due = 1'b0;

    int restarts = 0;
    int starts = 0;
    int start_waits = 0;
    int late_waits = 0;
    int bits_checked = 0;
    int bit_errors = 0;
    int holds = 0;
    int other_errors = 0;
    int reports = 0;

    // CYCLE

    // Inputs change on the falling edge to keep clear of the reader's gated clocks.
    // Everything the reader shows in a cycle is stable by then.
    always @(negedge clk) begin
        int  take;
        int  reach;
        bit  eligible;

        if (rst_n && !finished) begin
            cycle++;

            // land
            for (int stage = 3; stage > 0; stage--) begin
                flight_valid[stage] = flight_valid[stage - 1];
                flight_address[stage] = flight_address[stage - 1];
            end
            land = flight_valid[3];
            land_word = memory[flight_address[3]];
            flight_valid[0] = grant;
            flight_address[0] = request_address;

            // last word of each sub-packet requested
            if (grant && watch < PACKETS && watch <= loaded && request_address == 8'(last_address(watch))) begin
                last_request[watch] = cycle;
                watch++;
            end

            // bits ahead
            if (current >= 0 && ready) begin
                reach = words[current] * 64 - position;
                for (int i = 0; i < TAKE_BITS && i < reach; i++) begin
                    bits_checked++;
                    if (ahead[i] !== stream_bit(current, position + i)) begin
                        bit_errors++;
                        if (reports < MAX_REPORTS)
                            $display("TAKE_BITS %0d: packet %0d bit %0d reads %b, stream has %b (cycle %0d)",
                                     TAKE_BITS, current, position + i, ahead[i], stream_bit(current, position + i), cycle);
                        reports++;
                    end
                end
            end

            // ready after the restart
            if (start_due) begin
                start_due = 1'b0;
                if (!ready) begin
                    start_waits++;
                    if (reports < MAX_REPORTS)
                        $display("TAKE_BITS %0d: not ready after the restart of packet %0d (cycle %0d)",
                                 TAKE_BITS, current, cycle);
                    reports++;
                end
            end

            // load the next sub-packet
            load_pending = 1'b0;
            if (loaded == current && loaded + 1 < PACKETS && cycle >= load_at) begin
                loaded++;
                load_pending = 1'b1;
                pending_address = 8'(addresses[loaded]);
                pending_words = 8'(words[loaded]);
                load_cycle[loaded] = cycle;
            end

            // group step, none in the header cycle
            take = 0;
            if (current >= 0 && cycle > restart_cycle + 1 && position < bits[current]) begin
                take = step_bits();
                if (take > bits[current] - position)
                    take = bits[current] - position;
                if (random_below(8) == 0) begin
                    take = 0;
                end else if (take > 0 && !ready) begin
                    take = 0;
                    holds++;
                    if (cycle == restart_cycle + 2)
                        late_waits++;
                end
                position += take;
                if (position == bits[current])
                    finish_cycle = cycle;
            end
            take_count = 3'(take);

            // restart once the packet is done and the next one is loaded
            restart = 1'b0;
            if ((current < 0 || (position == bits[current] && cycle > restart_cycle + 1))
                && loaded == current + 1 && load_cycle[loaded] < cycle
                && cycle >= finish_cycle + gap) begin
                eligible = load_cycle[loaded] <= cycle - START_BUDGET;
                if (current >= 0)
                    eligible &= last_request[current] > 0 && last_request[current] <= cycle - START_BUDGET;
                if (eligible) begin
                    starts++;
                    start_due = 1'b1;
                end
                if (watch <= current)
                    watch = current + 1;

                restart = 1'b1;
                restarts++;
                current++;
                position = 0;
                restart_cycle = cycle;
                finish_cycle = cycle + 1;
                gap = (random_below(4) == 0) ? 0 : random_below(8);
                load_at = cycle + 1 + ((random_below(8) == 0) ? random_below(40) : random_below(3));
            end

            // end of the run
            if (current == PACKETS - 1 && position == bits[current] && cycle > restart_cycle + 8)
                finished = 1'b1;
            if (cycle == CYCLE_LIMIT) begin
                $display("TAKE_BITS %0d: time-out in packet %0d at bit %0d of %0d", TAKE_BITS, current,
                         position, bits[current]);
                other_errors++;
                finished = 1'b1;
            end
        end
    end

    // RUN

    initial begin
        finished = 1'b0;
        for (int stage = 0; stage < 4; stage++) begin
            flight_valid[stage] = 1'b0;
            flight_address[stage] = 8'd0;
        end
        for (int packet = 0; packet < PACKETS; packet++)
            last_request[packet] = 0;
        make_stream();

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        wait (finished);
        if (starts < MIN_STARTS) begin
            $display("TAKE_BITS %0d: only %0d restarts met the start condition", TAKE_BITS, starts);
            other_errors++;
        end
        $display("reader TAKE_BITS %0d packets %0d padded %0d restarts %0d starts %0d start_waits %0d first_group_waits %0d holds %0d bits_checked %0d bit_errors %0d cycles %0d",
                 TAKE_BITS, current + 1, padded, restarts, starts, start_waits, late_waits, holds,
                 bits_checked, bit_errors, cycle);
    end

endmodule

module bit_reader_tb;

    logic clk = 1'b0;
    logic sign_finished;
    logic significance_finished;

    always #5 clk = !clk;

    bit_reader_bench #(
        .TAKE_BITS (4),
        .SEED      (32'h5a17_c0de)
    ) u_sign (
        .clk      (clk),
        .finished (sign_finished)
    );

    bit_reader_bench #(
        .TAKE_BITS (1),
        .SEED      (32'h0bad_f00d)
    ) u_significance (
        .clk      (clk),
        .finished (significance_finished)
    );

    // VERDICT

    initial begin
        int  starts;
        int  start_waits;
        int  bit_errors;
        int  other_errors;
        bit  passed;

        wait (sign_finished && significance_finished);
        repeat (2) @(posedge clk);

        starts = u_sign.starts + u_significance.starts;
        start_waits = u_sign.start_waits + u_significance.start_waits;
        bit_errors = u_sign.bit_errors + u_significance.bit_errors;
        other_errors = u_sign.other_errors + u_significance.other_errors;
        passed = start_waits == 0 && bit_errors == 0 && other_errors == 0;
        $display("BIT READER %s packets %0d starts %0d start_waits %0d bits_checked %0d bit_errors %0d other_errors %0d",
                 passed ? "PASS" : "FAIL", u_sign.current + u_significance.current + 2, starts, start_waits,
                 u_sign.bits_checked + u_significance.bits_checked, bit_errors, other_errors);
        if (!passed)
            $fatal(1, "bit reader test failed");
        $finish;
    end

endmodule
