module skid_stage_tb;

    localparam int NUM_LANES = 6;
    localparam int MAX_REPORTS = 12;
    localparam int PHASE_CYCLES = 400;

    // CLOCK AND RESETS

    logic clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reset_n = 1'b0;
    logic output_reset_n = 1'b0;

    always #5 clk = !clk;

    // As in the design, output_reset_n clears as soon as the core reset asserts, reset_n is
    // a register that follows one edge later, and both rise on the same edge.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            output_reset_n <= 1'b0;
        else
            output_reset_n <= 1'b1;
    end

    always @(posedge clk) begin
        reset_n <= core_rst_n;
    end

    // SKID STAGE

    logic                    scan_en = 1'b0;
    logic                    push;
    logic [64*NUM_LANES-1:0] push_data;
    logic [3*NUM_LANES-1:0]  push_user;
    logic                    room;
    logic [511:0]            coef_data;
    logic [23:0]             coef_user;
    logic                    coef_valid;
    logic                    coef_ready = 1'b0;

    skid_stage #(
        .NUM_LANES (NUM_LANES)
    ) u_dut (.*);

    // BEATS

    // Each slice carries the beat number, its own slice number and the reset epoch. The
    // user bits carry the number too, mixed with a constant so that their reset value of
    // zero never passes for a beat.
    int epoch = 0;

    function automatic logic [64*NUM_LANES-1:0] beat_data(input int beat_epoch, input int number);
        logic [64*NUM_LANES-1:0] data;

        for (int slice = 0; slice < NUM_LANES; slice++)
            data[64*slice +: 64] = {8'(8'ha0 + slice), 8'(beat_epoch), 16'(~number), 32'(number)};
        return data;
    endfunction

    function automatic logic [3*NUM_LANES-1:0] beat_user(input int beat_epoch, input int number);
        return (3*NUM_LANES)'(number) ^ (3*NUM_LANES)'(beat_epoch << 11) ^ (3*NUM_LANES)'(18'h2d5a5);
    endfunction

    int unsigned seed = 32'h6b43_a9b5;

    function automatic int random_below(input int limit);
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return int'(seed % limit);
    endfunction

    // SOURCE

    // Like the merger, the source pushes whenever room is high and it has a beat. Its
    // state is reset on every edge at which reset_n is low, so it can still push in the
    // cycle in which reset_n falls, and again in the first cycle after the release.
    logic offer = 1'b0;
    int   source_next = 0;
    bit   source_reset = 1'b1;     // reset_n was low at the last edge
    bit   pushed = 1'b0;           // push at the last edge
    int   gap_percent = 0;
    bit   source_hold = 1'b0;

    assign push = room & offer;
    assign push_data = beat_data(epoch, source_next);
    assign push_user = beat_user(epoch, source_next);

    // The beat number moves on at the falling edge, because the data flops sit behind clock
    // gates and would race a change at the rising edge.
    always @(negedge clk) begin
        if (source_reset)
            source_next = 0;
        else if (pushed)
            source_next++;
    end

    // SINK

    typedef enum int {ALWAYS, ONE_ZERO, ZERO_ONE, RANDOM_HALF, HELD_LOW} ready_mode_t;

    ready_mode_t ready_mode = ALWAYS;
    bit          ready_phase = 1'b0;

    // Stimulus changes on the falling edge, clear of the gated clocks.
    task automatic step_cycle();
        @(negedge clk);
        offer = (reset_n || !source_reset) && !source_hold
                && (gap_percent == 0 || random_below(100) >= gap_percent);
        ready_phase = !ready_phase;
        case (ready_mode)
            ALWAYS:      coef_ready = 1'b1;
            ONE_ZERO:    coef_ready = ready_phase;
            ZERO_ONE:    coef_ready = !ready_phase;
            RANDOM_HALF: coef_ready = random_below(2) == 1;
            default:     coef_ready = 1'b0;
        endcase
    endtask

    // MONITOR

    int  sink_next = 0;
    int  beats = 0;
    int  stored = 0;               // beats inside the stage
    bit  fresh = 1'b1;             // no push since the reset
    bit  hold_due = 1'b0;
    bit  output_reset_seen = 1'b0;
    logic [511:0] held_data;
    logic [23:0]  held_user;

    int order_errors = 0;
    int hold_errors = 0;
    int occupancy_errors = 0;
    int reset_errors = 0;
    int room_errors = 0;
    int unused_errors = 0;
    int rate_errors = 0;
    int case_errors = 0;
    int drain_errors = 0;
    int reports = 0;
    int cycle = 0;

    // per phase
    int phase_cycles;
    int phase_beats;
    int phase_idle;
    int phase_bubbles;
    bit phase_started;
    bit phase_steady;

    function automatic void report(input string text);
        if (reports < MAX_REPORTS)
            $display("cycle %0d: %s", cycle, text);
        reports++;
    endfunction

    always @(negedge output_reset_n) begin
        output_reset_seen = 1'b1;
        #0.1;
        if (coef_valid) begin
            reset_errors++;
            report("coef_valid high after output_reset_n fell");
        end
    end

    always @(negedge clk) begin
        if (coef_valid && !output_reset_n) begin
            reset_errors++;
            report("coef_valid high with output_reset_n low");
        end
    end

    function automatic string difference(input int number);
        logic [64*NUM_LANES-1:0] data;

        data = beat_data(epoch, number);
        for (int slice = 0; slice < NUM_LANES; slice++) begin
            if (coef_data[64*slice +: 64] != data[64*slice +: 64])
                return $sformatf("slice %0d is %h", slice, coef_data[64*slice +: 64]);
        end
        return $sformatf("user bits are %h", coef_user[3*NUM_LANES-1:0]);
    endfunction

    always @(posedge clk) begin
        int number;

        cycle++;

        if (coef_data[511:64*NUM_LANES] != '0 || coef_user[23:3*NUM_LANES] != '0) begin
            unused_errors++;
            report("unused slices are not zero");
        end
        if (coef_valid && !output_reset_n) begin
            reset_errors++;
            report("coef_valid high with output_reset_n low");
        end
        if (push && !room) begin
            room_errors++;
            report("push without room");
        end

        // hold while stalled
        if (hold_due && !output_reset_seen) begin
            if (!coef_valid || coef_data != held_data || coef_user != held_user) begin
                hold_errors++;
                report($sformatf("beat changed under a stall: valid %0d", coef_valid));
            end
        end
        hold_due = coef_valid && !coef_ready;
        held_data = coef_data;
        held_user = coef_user;
        output_reset_seen = !output_reset_n;

        // first beat after a reset
        if (!reset_n) begin
            fresh = 1'b1;
        end else if (fresh) begin
            if (coef_valid) begin
                reset_errors++;
                report("coef_valid before the first push after reset");
            end
            if (push)
                fresh = 1'b0;
        end

        // order
        if (coef_valid && coef_ready) begin
            if (coef_data[64*NUM_LANES-1:0] != beat_data(epoch, sink_next)
                || coef_user[3*NUM_LANES-1:0] != beat_user(epoch, sink_next)) begin
                number = int'(coef_data[31:0]);
                order_errors++;
                report($sformatf("expected beat %0d of epoch %0d, got beat %0d of epoch %0d, %s", sink_next, epoch,
                                 number, coef_data[55:48], difference(number)));
                sink_next = number;
            end
            sink_next++;
            beats++;
        end

        // occupancy
        // A held beat must be on the bus, and room may fall only with two beats held.
        if (reset_n && output_reset_n) begin
            if (stored > 0 && !coef_valid) begin
                occupancy_errors++;
                report($sformatf("%0d beats held with coef_valid low", stored));
            end
            if (!room && stored < 2) begin
                occupancy_errors++;
                report($sformatf("room low with %0d beats held", stored));
            end
        end
        stored = stored + int'(push) - int'(coef_valid && coef_ready);
        if (stored > 2) begin
            occupancy_errors++;
            report($sformatf("%0d beats held", stored));
        end
        if (!reset_n)
            stored = 0;

        // rate
        if (phase_started || (coef_valid && coef_ready)) begin
            phase_started = 1'b1;
            phase_cycles++;
            if (coef_valid && coef_ready)
                phase_beats++;
            if (!push)
                phase_idle++;
            if (coef_ready && !coef_valid)
                phase_bubbles++;
        end

        if (!reset_n)
            sink_next = 0;
        source_reset = !reset_n;
        pushed = push;
    end

    // PHASES

    task automatic start_phase(input ready_mode_t mode, input int gaps);
        ready_mode = mode;
        gap_percent = gaps;
        source_hold = 1'b0;
        phase_cycles = 0;
        phase_beats = 0;
        phase_idle = 0;
        phase_bubbles = 0;
        phase_started = 1'b0;
        phase_steady = gaps == 0;
    endtask

    // Every beat pushed must come out before the stage runs empty.
    task automatic drain();
        source_hold = 1'b1;
        ready_mode = ALWAYS;
        repeat (4)
            step_cycle();
        #1;
        if (coef_valid || !room || source_next != sink_next) begin
            drain_errors++;
            report($sformatf("drain: pushed %0d received %0d valid %0d room %0d",
                             source_next, sink_next, coef_valid, room));
        end
    endtask

    // With a steady source the bus must carry a beat in every cycle in which coef_ready is high.
    real always_rate = 0.0;
    real random_rate = 0.0;

    task automatic run_pattern(input string name, input ready_mode_t mode, input int gaps);
        real rate;

        start_phase(mode, gaps);
        repeat (PHASE_CYCLES)
            step_cycle();
        rate = real'(phase_beats) / real'(phase_cycles);
        $display("pattern %s gaps %0d%%: %0d beats in %0d cycles, %.3f beats per cycle, bubbles %0d, source idle %0d",
                 name, gaps, phase_beats, phase_cycles, rate, phase_bubbles, phase_idle);
        if (phase_steady && mode == ALWAYS)
            always_rate = rate;
        if (phase_steady && mode == RANDOM_HALF)
            random_rate = rate;
        if (phase_steady && phase_bubbles != 0) begin
            rate_errors++;
            report($sformatf("pattern %s: %0d cycles with coef_ready and no beat", name, phase_bubbles));
        end
        if (mode == ALWAYS && phase_steady && (phase_beats != phase_cycles || phase_idle != 0)) begin
            rate_errors++;
            report($sformatf("pattern %s: %0d beats in %0d cycles, source idle %0d", name, phase_beats,
                             phase_cycles, phase_idle));
        end
        drain();
    endtask

    // STALLS

    typedef enum int {EMPTY, FULL, FULL_PUSH} stall_start_t;

    int stall_lengths [3] = '{1, 2, 10};

    // The stall starts in a chosen state of the output register, which is checked just
    // before the edge at which coef_ready is first low. The source pushes from the first
    // cycle of the stall on, except when it starts full without a push.
    task automatic stall(input stall_start_t start, input int length);
        bit reached;

        start_phase(ALWAYS, 0);
        source_hold = start == EMPTY;
        repeat (3)
            step_cycle();

        ready_mode = HELD_LOW;
        source_hold = start == FULL;
        step_cycle();
        #1;
        case (start)
            EMPTY:   reached = !coef_valid && room;
            FULL:    reached = coef_valid && room && !push;
            default: reached = coef_valid && room && push;
        endcase
        if (!reached) begin
            case_errors++;
            report($sformatf("stall %s: valid %0d room %0d push %0d", start.name(), coef_valid, room, push));
        end

        source_hold = 1'b0;
        repeat (length - 1)
            step_cycle();
        ready_mode = ALWAYS;
        repeat (6)
            step_cycle();
        drain();
    endtask

    // RESETS

    // Called after a falling edge, so the reset asserts between edges. reset_n is then low at
    // length edges. The epoch changes with the assertion, so that a beat pushed from then on
    // and kept over the reset is caught by its number.
    task automatic core_reset(input int length);
        #2;
        core_rst_n = 1'b0;
        epoch++;
        repeat (length)
            step_cycle();
        core_rst_n = 1'b1;
    endtask

    // Traffic, then a reset from the chosen state, an access in the first cycle after it,
    // and traffic again. The source may push in the cycle in which reset_n falls.
    task automatic reset_case(input string name, input stall_start_t start, input bit skid_full,
                              input bit first_ready, input bit first_offer, input int length);
        bit reached;

        start_phase(RANDOM_HALF, 30);
        repeat (50)
            step_cycle();

        gap_percent = 0;
        ready_mode = ALWAYS;
        source_hold = start == EMPTY;
        repeat (3)
            step_cycle();
        ready_mode = HELD_LOW;
        if (skid_full) begin
            source_hold = 1'b0;
            step_cycle();
        end
        source_hold = start != FULL_PUSH;
        step_cycle();
        #1;
        case (start)
            EMPTY:   reached = !coef_valid && room;
            FULL:    reached = coef_valid && room != skid_full && !push;
            default: reached = coef_valid && room && push;
        endcase
        if (!reached) begin
            case_errors++;
            report($sformatf("reset %s: valid %0d room %0d push %0d", name, coef_valid, room, push));
        end

        source_hold = 1'b0;
        ready_mode = RANDOM_HALF;
        core_reset(length);

        source_hold = !first_offer;
        ready_mode = first_ready ? ALWAYS : HELD_LOW;
        step_cycle();
        #1;
        if (coef_valid || push != first_offer) begin
            case_errors++;
            report($sformatf("reset %s: first cycle valid %0d push %0d", name, coef_valid, push));
        end

        start_phase(RANDOM_HALF, 30);
        repeat (200)
            step_cycle();
        drain();
    endtask

    // CASES

    initial begin
        bit passed;

        // reset from power-up, and an access in its first cycle
        repeat (3)
            step_cycle();
        core_rst_n = 1'b1;
        start_phase(ALWAYS, 0);
        step_cycle();
        #1;
        if (coef_valid || !push) begin
            case_errors++;
            report($sformatf("power-up: first cycle valid %0d push %0d", coef_valid, push));
        end
        repeat (4)
            step_cycle();
        drain();

        // coef_ready patterns
        run_pattern("always", ALWAYS, 0);
        run_pattern("1010", ONE_ZERO, 0);
        run_pattern("0101", ZERO_ONE, 0);
        run_pattern("random", RANDOM_HALF, 0);
        run_pattern("always", ALWAYS, 30);
        run_pattern("1010", ONE_ZERO, 30);
        run_pattern("0101", ZERO_ONE, 30);
        run_pattern("random", RANDOM_HALF, 30);

        // stalls from each state of the output register
        foreach (stall_lengths[i]) begin
            stall(EMPTY, stall_lengths[i]);
            stall(FULL, stall_lengths[i]);
            stall(FULL_PUSH, stall_lengths[i]);
        end

        // core resets in mid-traffic
        reset_case("empty", EMPTY, 1'b0, 1'b1, 1'b1, 2);
        reset_case("output_full", FULL, 1'b0, 1'b1, 1'b1, 2);
        reset_case("push_at_reset", FULL_PUSH, 1'b0, 1'b1, 1'b1, 3);
        reset_case("skid_full", FULL, 1'b1, 1'b1, 1'b1, 3);
        reset_case("skid_full_ready_low", FULL, 1'b1, 1'b0, 1'b1, 2);
        reset_case("ready_without_push", FULL, 1'b0, 1'b1, 1'b0, 2);

        passed = order_errors == 0 && hold_errors == 0 && occupancy_errors == 0 && reset_errors == 0
                 && room_errors == 0 && unused_errors == 0 && rate_errors == 0 && case_errors == 0
                 && drain_errors == 0 && beats > 0;
        $display("SKID STAGE %s beats %0d order_errors %0d hold_errors %0d occupancy_errors %0d reset_errors %0d room_errors %0d unused_errors %0d rate_errors %0d case_errors %0d drain_errors %0d always_ready %.3f random_ready %.3f",
                 passed ? "PASS" : "FAIL", beats, order_errors, hold_errors, occupancy_errors, reset_errors,
                 room_errors, unused_errors, rate_errors, case_errors, drain_errors, always_rate, random_rate);
        if (!passed)
            $fatal(1, "skid stage test failed");
        $finish;
    end

endmodule
