module count_decoder_tb;

    localparam int MAX_GROUPS = 2048;
    localparam int MAX_DELAY = 8;
    localparam int BASE_ADDRESS = 37;     // large packets wrap past word 255
    localparam int SHORT_PHI = 7;         // short codewords are 1 to 8 bits
    localparam int LONG_PHI = 16;         // long codewords are 17 bits and more
    localparam int DIRECT_BITS = 32;      // no codeword may wait with this many bits
    localparam int MAX_REPORTS = 12;
    localparam int SWEEP_PACKETS = 2;

    // CLOCK AND RESET

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = !clk;

    // DECODER

    // Ports connect by name, so a scan_en port of a newer decoder is held low too.
    logic        scan_en = 1'b0;
    logic        advance = 1'b1;
    logic        in_room;
    logic        in_valid;
    logic        in_header;
    logic        in_restart;
    logic        in_zero = 1'b0;
    logic        in_skip = 1'b0;
    logic        in_first;
    logic        in_word_last;
    logic        in_last_packet = 1'b1;
    logic        in_last_column = 1'b0;
    logic [3:0]  in_predictor;
    logic [3:0]  in_theta;
    logic [3:0]  in_trunc;
    logic        load_pending = 1'b0;
    logic [7:0]  pending_address = 8'(BASE_ADDRESS);
    logic [7:0]  pending_words = 8'd0;
    logic        pending_half = 1'b0;
    logic        pending_full;
    logic        cancel = 1'b0;
    logic        cancel_half = 1'b0;
    logic        request;
    logic [3:0]  request_slack;
    logic        request_early;
    logic [2:0]  header_distance = 3'd7;
    logic        header_issue = 1'b0;
    logic [2:0]  groups_held;
    logic [7:0]  request_address;
    logic        request_half;
    logic        grant;
    logic        land;
    logic [63:0] land_word;
    logic        store_push;
    logic [3:0]  store_count;
    logic        store_first;
    logic        store_word_last;
    logic        store_last_column;
    logic        data_restart;
    logic        out_valid;
    logic        out_header;
    logic        out_restart;
    logic        out_last_packet;
    logic        out_last_column;
    logic [3:0]  out_planes;
    logic [3:0]  out_count;

    lane_count_decoder u_dut (.*);

    // PACKET UNDER TEST

    logic [63:0] memory [256];
    int          groups;
    int          bit_count;
    int          phis [MAX_GROUPS];
    int          predictors [MAX_GROUPS];
    int          truncs [MAX_GROUPS];
    int          expected [MAX_GROUPS];
    int          offsets [MAX_GROUPS];
    string       packet_name;
    int unsigned seed = 32'h2545_f491;

    function automatic int unsigned random_next();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % limit);
    endfunction

    // Inverse of the residual mapping, without the clamp
    function automatic int count_of(input int predictor, input int trunc, input int phi);
        int theta;
        int delta;

        theta = predictor - trunc;
        if (phi == 0)
            delta = 0;
        else if (phi <= 2 * theta)
            delta = (phi % 2 == 1) ? -(phi + 1) / 2 : phi / 2;
        else
            delta = phi - theta;
        return predictor + delta;
    endfunction

    task automatic start_packet(input string name);
        packet_name = name;
        groups = 0;
        bit_count = 0;
        for (int word = 0; word < 256; word++)
            memory[word] = 64'd0;
    endtask

    task automatic put_bit(input bit value);
        int word;

        if (bit_count == 255 * 64) begin
            $display("COUNT DECODER FAIL packet %s is longer than 255 words", packet_name);
            $fatal(1);
        end
        word = (BASE_ADDRESS + bit_count / 64) % 256;
        memory[word][63 - bit_count % 64] = value;
        bit_count++;
    endtask

    // A legal count is preferred. Long odd codewords rarely find one by chance, so
    // they get a predictor at least (phi + 1) / 2 above the truncation point. Even
    // codewords above 15 bits have none, and the decoder must take them as 15.
    task automatic add_codeword(input int phi);
        int predictor;
        int trunc;
        int count;
        int margin;

        count = 16;
        for (int tries = 0; tries < 64 && count > 15; tries++) begin
            predictor = random_below(16);
            trunc = random_below(predictor + 1);
            count = count_of(predictor, trunc, phi);
        end
        if (count > 15 && phi % 2 == 1) begin
            margin = (phi + 1) / 2;
            predictor = margin + random_below(16 - margin);
            trunc = random_below(predictor - margin + 1);
            count = count_of(predictor, trunc, phi);
        end

        if (groups == MAX_GROUPS) begin
            $display("COUNT DECODER FAIL packet %s has more than %0d codewords", packet_name, MAX_GROUPS);
            $fatal(1);
        end
        phis[groups] = phi;
        predictors[groups] = predictor;
        truncs[groups] = trunc;
        expected[groups] = (count > 15) ? 15 : count;
        offsets[groups] = bit_count % 64;
        groups++;

        for (int i = 0; i < phi; i++)
            put_bit(1'b1);
        put_bit(1'b0);
    endtask

    task automatic add_short();
        add_codeword(random_below(SHORT_PHI + 1));
    endtask

    task automatic add_long();
        add_codeword(LONG_PHI + random_below(30 - LONG_PHI));
    endtask

    // Codewords of up to 16 bits until the next one starts at this bit of a word
    task automatic pad_to(input int offset);
        int distance;
        int length;

        distance = (offset - bit_count % 64 + 64) % 64;
        while (distance > 0) begin
            length = 1 + random_below((distance < LONG_PHI) ? distance : LONG_PHI);
            add_codeword(length - 1);
            distance -= length;
        end
    endtask

    // TOKENS

    // Stimulus changes on the falling edge from what was seen at the rising one, to keep
    // clear of the decoder's gated clocks.
    logic issuing = 1'b0;
    int   token_index;     // 0 is the header
    logic token_taken;

    assign in_valid = issuing & (token_index <= groups) & in_room;
    assign in_header = token_index == 0;
    assign in_restart = in_header;
    assign in_first = token_index == 1;
    assign in_word_last = (token_index != 0) & ((token_index % 32 == 0) | (token_index == groups));
    assign in_predictor = (token_index == 0) ? 4'd0 : 4'(predictors[token_index - 1]);
    assign in_trunc = (token_index == 0) ? 4'd0 : 4'(truncs[token_index - 1]);
    assign in_theta = (token_index == 0) ? 4'd0 : 4'(predictors[token_index - 1] - truncs[token_index - 1]);

    always @(posedge clk) begin
        token_taken <= in_valid;
    end

    always @(negedge clk) begin
        if (!rst_n)
            token_index <= 0;
        else if (token_taken)
            token_index <= token_index + 1;
    end

    // ARBITER AND BUFFER

    // Every request is granted at once, unless the fill level sweep holds the arbiter,
    // and its word lands land_delay cycles later.
    int         land_delay = 4;
    logic       arbiter_busy = 1'b0;
    bit         sweeping = 1'b0;
    logic       granted;
    logic [7:0] granted_address;
    logic       flight_valid [MAX_DELAY + 1];
    logic [7:0] flight_address [MAX_DELAY + 1];

    assign grant = request & !arbiter_busy;
    assign land = flight_valid[land_delay];
    assign land_word = memory[flight_address[land_delay]];

    always @(posedge clk) begin
        granted <= rst_n & grant;
        granted_address <= request_address;
    end

    always @(negedge clk) begin
        for (int stage = MAX_DELAY; stage > 1; stage--) begin
            flight_valid[stage] <= rst_n & flight_valid[stage - 1];
            flight_address[stage] <= flight_address[stage - 1];
        end
        flight_valid[1] <= rst_n & granted;
        flight_address[1] <= granted_address;
    end

    // MONITOR

    int cycle = 0;
    int pushes;
    int first_push;
    int last_push;
    int restarts;
    int stall_cycles [MAX_GROUPS];
    int packet_refill_stalls;
    int packet_direct_stalls;
    int packet_count_errors;
    int packet_alignment_errors;
    int packet_extra_pushes;
    int reports = 0;
    bit waiting;
    int bits_before;
    bit step_before;
    bit advance_before;

    // A cycle without a push after the restart is charged to the codeword that is
    // still due. The codeword left stage 1 in the cycle before its push, which must
    // be a step cycle, or the charge would fall on the wrong cycle. A cycle with
    // advance low and the cycle after it are not charged, because the pipeline holds.
    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!rst_n) begin
            waiting = 1'b0;
            advance_before = 1'b1;
            pushes = 0;
            restarts = 0;
            first_push = 0;
            last_push = 0;
            packet_refill_stalls = 0;
            packet_direct_stalls = 0;
            packet_count_errors = 0;
            packet_alignment_errors = 0;
            packet_extra_pushes = 0;
        end else begin
            if (waiting && advance && advance_before) begin
                if (store_push) begin
                    if (!step_before) begin
                        packet_alignment_errors++;
                        if (reports < MAX_REPORTS)
                            $display("no step before push: packet %s codeword %0d cycle %0d",
                                     packet_name, pushes, cycle);
                        reports++;
                    end
                end else begin
                    stall_cycles[pushes]++;
                    if (bits_before >= DIRECT_BITS) begin
                        packet_direct_stalls++;
                        if (reports < MAX_REPORTS)
                            $display("stall with bits: packet %s codeword %0d length %0d offset %0d window_bits %0d",
                                     packet_name, pushes, phis[pushes] + 1, offsets[pushes], bits_before);
                        reports++;
                    end else begin
                        packet_refill_stalls++;
                    end
                end
            end

            if (data_restart)
                restarts++;

            if (store_push) begin
                if (pushes >= groups) begin
                    packet_extra_pushes++;
                end else begin
                    if (32'(store_count) != expected[pushes]) begin
                        packet_count_errors++;
                        if (reports < MAX_REPORTS)
                            $display("wrong count: packet %s codeword %0d phi %0d p %0d T %0d got %0d expected %0d",
                                     packet_name, pushes, phis[pushes], predictors[pushes], truncs[pushes],
                                     store_count, expected[pushes]);
                        reports++;
                    end
                    if (pushes == 0)
                        first_push = cycle;
                    last_push = cycle;
                end
                pushes++;
            end

            waiting = (waiting | data_restart) & (pushes < groups);
            bits_before = 32'(u_dut.window_bits);
            step_before = u_dut.step;
            advance_before = advance;
        end
    end

    // REFILL SELECT COPIES

    // The copies are compared every cycle, not only at a pop, because a copy that differs
    // at one rare fill level would show up only as a wrong count much later, if at all.
`ifdef REFILL_COPIES
    int copy_errors = 0;
    bit pop_levels [65];
    bit copies_live = 1'b0;

    always @(posedge clk) begin
        if (copies_live) begin
            for (int part = 0; part < 8; part++) begin
                if (u_dut.refill_offset[part] != u_dut.window_bits[6:0]
                    || u_dut.refill_enable[part] != u_dut.queue_pop) begin
                    if (copy_errors < MAX_REPORTS)
                        $display("refill copy: packet %s cycle %0d part %0d refill_offset %0d refill_enable %0d window_bits %0d queue_pop %0d",
                                 packet_name, cycle, part, u_dut.refill_offset[part],
                                 u_dut.refill_enable[part], u_dut.window_bits, u_dut.queue_pop);
                    copy_errors++;
                end
            end
        end
        if (rst_n && u_dut.queue_pop && u_dut.window_bits <= 8'd64)
            pop_levels[u_dut.window_bits] = 1'b1;
        if (!rst_n)
            copies_live = 1'b1;
    end

    // The sweep holds the arbiter until the queue runs dry. When the window drains to a
    // level at which no word has been popped yet, advance is taken low to keep the window
    // there, and the arbiter lets the waiting request through. A window that drains below
    // 32 bits at a level already seen is refilled first.
    bit frozen = 1'b0;
    bit refilling = 1'b0;

    always @(negedge clk) begin
        if (!sweeping || !rst_n) begin
            frozen = 1'b0;
            refilling = 1'b0;
            advance <= 1'b1;
            arbiter_busy <= 1'b0;
        end else if (frozen) begin
            if (u_dut.queue_pop) begin
                frozen = 1'b0;
                advance <= 1'b1;
                arbiter_busy <= 1'b1;
            end
        end else if (refilling) begin
            if (u_dut.window_bits > 8'd64 || !request) begin
                refilling = 1'b0;
                arbiter_busy <= 1'b1;
            end
        end else if (u_dut.queue_count == 2'd0 && u_dut.window_bits <= 8'd64 && request
                     && !pop_levels[u_dut.window_bits]) begin
            frozen = 1'b1;
            advance <= 1'b0;
            arbiter_busy <= 1'b0;
        end else if (u_dut.queue_count == 2'd0 && u_dut.window_bits < 8'd32) begin
            refilling = 1'b1;
            arbiter_busy <= 1'b0;
        end else begin
            arbiter_busy <= 1'b1;
        end
    end
`endif

    // RUN ONE PACKET

    int total_codewords = 0;
    int total_long = 0;
    int total_refill_stalls = 0;
    int total_direct_stalls = 0;
    int total_count_errors = 0;
    int total_rate_errors = 0;
    int total_other_errors = 0;

    task automatic run_packet(input bit rate_check);
        int words;
        int limit;
        int long_count;
        int span;
        int slowest;

        words = (bit_count + 63) / 64;
        for (int group = 0; group < groups; group++)
            stall_cycles[group] = 0;

        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        load_pending = 1'b1;
        pending_words = 8'(words);
        @(negedge clk);
        load_pending = 1'b0;
        issuing = 1'b1;

        limit = 200 + 8 * groups + 8 * words;
        if (sweeping)
            limit = 4 * limit;
        for (int waited = 0; waited < limit && pushes < groups; waited++)
            @(negedge clk);
        repeat (8) @(negedge clk);
        issuing = 1'b0;

        // summary
        long_count = 0;
        slowest = 0;
        for (int group = 0; group < groups; group++) begin
            if (phis[group] >= LONG_PHI)
                long_count++;
            if (stall_cycles[group] + 1 > slowest)
                slowest = stall_cycles[group] + 1;
        end
        span = last_push - first_push + 1;

        $display("packet %0s codewords %0d long %0d words %0d span %0d slowest %0d refill_stalls %0d stalls_with_bits %0d count_errors %0d",
                 packet_name, groups, long_count, words, span, slowest,
                 packet_refill_stalls, packet_direct_stalls, packet_count_errors);

        if (pushes < groups) begin
            $display("time-out: packet %s gave %0d of %0d counts in %0d cycles", packet_name, pushes, groups, limit);
            total_other_errors++;
        end
        if (restarts != 1 || packet_extra_pushes != 0 || packet_alignment_errors != 0) begin
            $display("packet %s: restarts %0d extra pushes %0d pushes without step %0d",
                     packet_name, restarts, packet_extra_pushes, packet_alignment_errors);
            total_other_errors++;
        end
        if (rate_check && span != groups) begin
            $display("rate: packet %s took %0d cycles from first to last count for %0d codewords",
                     packet_name, span, groups);
            total_rate_errors++;
        end

        total_codewords += groups;
        total_long += long_count;
        total_refill_stalls += packet_refill_stalls;
        total_direct_stalls += packet_direct_stalls;
        total_count_errors += packet_count_errors;
    endtask

    // CASES

    initial begin
        string name;
        bit    passed;
        string copies_result;
        int    levels_seen;
        string level_ranges;

        if ($value$plusargs("land_delay=%d", land_delay)) begin
            if (land_delay < 1 || land_delay > MAX_DELAY) begin
                $display("COUNT DECODER FAIL land_delay %0d out of range", land_delay);
                $fatal(1);
            end
        end
        for (int stage = 0; stage <= MAX_DELAY; stage++) begin
            flight_valid[stage] = 1'b0;
            flight_address[stage] = 8'd0;
        end
        granted = 1'b0;
        token_taken = 1'b0;

        // every length, up and down
        start_packet("lengths");
        for (int round = 0; round < 3; round++) begin
            for (int phi = 0; phi < 30; phi++)
                add_codeword(phi);
            for (int phi = 29; phi >= 0; phi--)
                add_codeword(phi);
        end
        run_packet(1'b0);

        // long codewords at every bit of a word
        for (int length = 18; length <= 30; length++) begin
            $sformat(name, "offsets_%0d", length);
            start_packet(name);
            for (int offset = 0; offset < 64; offset++) begin
                pad_to(offset);
                add_codeword(length - 1);
            end
            add_short();
            run_packet(1'b0);
        end

        // runs of 30-bit codewords right after the header
        for (int run = 1; run <= 16; run = (run == 8) ? 16 : run + 1) begin
            $sformat(name, "start_30x%0d", run);
            start_packet(name);
            for (int group = 0; group < run; group++)
                add_codeword(29);
            for (int group = 0; group < 32; group++)
                add_short();
            run_packet(1'b0);
        end

        start_packet("start_long");
        for (int group = 0; group < 12; group++)
            add_codeword(17 + random_below(13));
        for (int group = 0; group < 32; group++)
            add_short();
        run_packet(1'b0);

        // long and short mixed
        start_packet("mix");
        for (int group = 0; group < 800; group++) begin
            if (random_below(4) == 0)
                add_long();
            else
                add_short();
        end
        run_packet(1'b0);

        // Codewords of up to 6 bits never outrun a refill, so every cycle gives a count.
        start_packet("rate");
        for (int group = 0; group < 600; group++)
            add_codeword(random_below(6));
        run_packet(1'b1);

`ifdef REFILL_COPIES
        // every fill level at a pop
        for (int sweep = 0; sweep < SWEEP_PACKETS; sweep++) begin
            $sformat(name, "fill_sweep_%0d", sweep);
            start_packet(name);
            for (int group = 0; group < 900; group++)
                add_codeword(random_below(31));
            sweeping = 1'b1;
            run_packet(1'b0);
            sweeping = 1'b0;
        end

        // A 31-bit codeword that ends level bits before each word boundary makes a drained
        // window stop at that level. Random lengths seldom reach the lowest levels.
        for (int level = 1; level < 32; level++) begin
            $sformat(name, "fill_low_%0d", level);
            start_packet(name);
            for (int word = 0; word < 10; word++) begin
                pad_to(33 - level);
                add_codeword(30);
            end
            add_short();
            sweeping = 1'b1;
            run_packet(1'b0);
            sweeping = 1'b0;
        end
`endif

        // verdict
        passed = total_count_errors == 0 && total_direct_stalls == 0 && total_rate_errors == 0
                 && total_other_errors == 0;
`ifdef REFILL_COPIES
        levels_seen = 0;
        level_ranges = "";
        for (int level = 0; level <= 64; level++) begin
            if (pop_levels[level]) begin
                levels_seen++;
                if (level == 0 || !pop_levels[level - 1])
                    level_ranges = {level_ranges, $sformatf(" %0d", level)};
                else if (level == 64 || !pop_levels[level + 1])
                    level_ranges = {level_ranges, $sformatf("-%0d", level)};
            end
        end
        passed = passed && copy_errors == 0 && levels_seen == 65;
        $sformat(copies_result, " refill_copy_errors %0d pop_levels%s (%0d of 65)", copy_errors, level_ranges, levels_seen);
`else
        copies_result = " refill_copies unchecked";
`endif
        $display("COUNT DECODER %s codewords %0d long %0d stalls_with_bits %0d count_errors %0d rate_errors %0d other_errors %0d refill_stalls %0d land_delay %0d%s",
                 passed ? "PASS" : "FAIL", total_codewords, total_long, total_direct_stalls,
                 total_count_errors, total_rate_errors, total_other_errors, total_refill_stalls, land_delay,
                 copies_result);
        if (!passed)
            $fatal(1, "count decoder test failed");
        $finish;
    end

endmodule
