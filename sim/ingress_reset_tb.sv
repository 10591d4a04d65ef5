// Core and rx resets at random phases against running ingress traffic, on the reset control and the FIFO alone.
`timescale 1ns/1ps

module ingress_reset_tb;

    parameter int RESETS = 400;
    parameter int PHASES = 80;
    parameter int RX_RESETS = 40;
    parameter int OVERLAPS = 40;
    parameter int SHORT_RX_RESETS = 40;

    localparam real CORE_PERIOD = 0.943;
    localparam real RX_PERIOD = 1.28;
    localparam real MIN_WIDTH = 1.9;          // two core_clk cycles of 944 ps, as the half period rounds
    localparam real CLEARANCE = 0.02;         // reset pins change at least this far from a rising clock edge
    localparam int  READY_LIMIT = 64;         // rx_clk edges from a release to tready
    localparam int  RX_RISE_FIRST = 4;        // rx_clk edges from the rx release to tready
    localparam int  RX_RISE_LAST = 6;
    localparam int  TAKE_LAST = 3;            // last core_clk edge of a core reset that may take a beat
    localparam int  TAKE_FIRST = 5;           // first core_clk edge after the core release that may take one
    localparam int  TAKE_ENABLED = 6;         // core_clk edge after the core release with take_enable high
    localparam int  FULL_BEATS = 6;           // beats held when tready falls with no read in progress
    localparam real QUIET_NS = 6.0;           // time without a read after which the read pointer has crossed
    localparam real SHORT_OFFSET = 0.01;      // rx_rst_n after a core_clk edge in the short resets
    localparam int  STOPPED_EDGES = 20;       // rx_clk edges with core_clk stopped after the rx release

    logic         core_clk = 1'b0;
    logic         rx_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic [127:0] rx_axis_tdata = '0;
    logic [15:0]  rx_axis_tkeep = '1;
    logic         rx_axis_tlast = 1'b0;
    logic         rx_axis_tvalid = 1'b0;
    logic         take_random = 1'b1;
    logic         core_stopped = 1'b0;
    wire          rx_axis_tready;
    wire          beat_valid;
    wire  [144:0] beat;
    wire          beat_take;
    wire          packet_open;

    wire          rx_reset_n;
    wire          read_reset_n;
    wire          read_released;
    wire          take_enable;
    wire          core_reset_n;
    wire          output_reset_n;
    wire  [5:0]   lane_reset_n;
    wire          merger_reset_n;

    reset_control #(
        .NUM_LANES (6)
    ) u_reset_control (
        .rx_clk         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .rx_reset_n     (rx_reset_n),
        .read_reset_n   (read_reset_n),
        .read_released  (read_released),
        .take_enable    (take_enable),
        .core_reset_n   (core_reset_n),
        .output_reset_n (output_reset_n),
        .lane_reset_n   (lane_reset_n),
        .merger_reset_n (merger_reset_n)
    );

    ingress_fifo u_ingress_fifo (
        .scan_en        (1'b0),
        .rx_clk         (rx_clk),
        .rx_reset_n     (rx_reset_n),
        .read_released  (read_released),
        .rx_axis_tdata  (rx_axis_tdata),
        .rx_axis_tkeep  (rx_axis_tkeep),
        .rx_axis_tlast  (rx_axis_tlast),
        .rx_axis_tvalid (rx_axis_tvalid),
        .rx_axis_tready (rx_axis_tready),
        .core_clk       (core_clk),
        .read_reset_n   (read_reset_n),
        .beat_take      (beat_take),
        .beat_valid     (beat_valid),
        .beat           (beat),
        .packet_open    (packet_open)
    );

    // The parser takes a beat only with take_enable, and here at random otherwise.
    assign beat_take = beat_valid & take_enable & take_random;

    always #(CORE_PERIOD / 2) core_clk = core_stopped ? 1'b0 : ~core_clk;
    always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("%0.3f ns: %s", $realtime, message);
        end
    endtask

    // TREADY TIMING
    // The sender registers tready, so it may change only on a rising rx_clk edge.
    realtime last_rx_edge = 0.0;
    bit      checking = 1'b0;
    int      early_changes = 0;

    realtime last_core_edge = 0.0;

    always @(posedge rx_clk) begin
        last_rx_edge = $realtime;
    end

    always @(posedge core_clk) begin
        last_core_edge = $realtime;
    end

    // A reset pin that changes on a clock edge is taken on that edge or the next, and the
    // edge counts below would then be off by one, so every change keeps clear of the edges.
    task automatic clear_of_edges();
        while ($realtime - last_core_edge < CLEARANCE || last_core_edge + 2 * 0.472 - $realtime < CLEARANCE
               || $realtime - last_rx_edge < CLEARANCE || last_rx_edge + RX_PERIOD - $realtime < CLEARANCE) begin
            #(0.011);
        end
    endtask

    task automatic set_core_reset(input logic value);
        clear_of_edges();
        core_rst_n = value;
    endtask

    task automatic set_rx_reset(input logic value);
        clear_of_edges();
        rx_rst_n = value;
    endtask

    always @(rx_axis_tready) begin
        if (checking && rx_rst_n && !test_mode && $realtime != last_rx_edge) begin
            early_changes++;
            fail($sformatf("rx_axis_tready changed to %b %0.3f ns after an rx_clk edge",
                           rx_axis_tready, $realtime - last_rx_edge));
        end
    end

    // READ SIDE RESET
    // Every rx reset must reach the read side on a core_clk edge before the next beat is
    // accepted. The edge sees read_reset_n from before its own updates.
    bit read_reset_owed = 1'b0;

    always @(negedge rx_rst_n) begin
        read_reset_owed = 1'b1;
    end

    always @(posedge core_clk) begin
        if (!read_reset_n) begin
            read_reset_owed = 1'b0;
        end
    end

    // SENDER
    // Beats carry a running number and a random tlast, and tvalid holds until the transfer.
    // After each release tvalid stays high, so the first transfer comes on the first edge
    // with tready.
    int unsigned next_id = 0;
    bit          sending = 1'b1;
    int          eager_edges = 0;

    always @(posedge rx_clk) begin
        if (rx_axis_tvalid && rx_axis_tready) begin
            if (read_reset_owed && !test_mode) begin
                fail("beat accepted before the read side has taken the last rx reset");
            end
            accept(rx_axis_tdata[31:0], rx_axis_tlast);
        end
        if (!rx_axis_tvalid || rx_axis_tready) begin
            #(0.1);
            rx_axis_tvalid = sending && rx_rst_n && (eager_edges > 0 || $urandom_range(9) != 0);
            rx_axis_tdata = {96'd0, next_id};
            rx_axis_tlast = $urandom_range(3) == 0;
            next_id++;
        end
        if (eager_edges > 0) eager_edges--;
    end

    // SCOREBOARD
    // Every accepted beat comes out once and in order. Only an rx reset discards beats.
    int unsigned expected [$];
    int unsigned first_after_reset [$];   // first beat accepted after each release
    bit          await_first = 1'b0;
    int          beats_in = 0;
    int          beats_out = 0;
    int          beats_discarded = 0;
    int          firsts_seen = 0;

    task automatic accept(input int unsigned id, input bit tlast);
        beats_in++;
        expected.push_back(id);
        if (await_first) begin
            first_after_reset.push_back(id);
            await_first = 1'b0;
        end
    endtask

    // The read side takes an rx reset two or three core_clk edges late, so the beats left in
    // the FIFO may still come out until the first beat from after the reset.
    int unsigned left_over [$];
    bit          open_expected = 1'b0;     // packet_open as the beats taken give it
    realtime     last_take = 0.0;
    int          core_fall_edges = 0;      // core_clk edges since core_rst_n fell
    int          core_rise_edges = 1000;   // core_clk edges since core_rst_n rose
    int          late_takes = 0;
    int          early_takes = 0;
    int          takes_in_reset = 0;
    int          stale_reads = 0;      // reads before the read side took an rx reset

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            core_fall_edges = 0;
            core_rise_edges++;
        end else begin
            core_fall_edges++;
            core_rise_edges = 0;
        end

        if (checking && packet_open !== open_expected) begin
            fail($sformatf("packet_open is %b, the beats taken give %b", packet_open, open_expected));
        end
        if (checking && !test_mode && core_rise_edges == TAKE_ENABLED && take_enable !== 1'b1) begin
            fail($sformatf("take_enable is not high on core_clk edge %0d after the core release", TAKE_ENABLED - 1));
        end

        if (!read_reset_n) begin
            open_expected = 1'b0;
        end else if (beat_valid && beat_take) begin
            open_expected = !beat[144];
        end

        if (beat_valid && beat_take) begin
            beats_out++;
            last_take = $realtime;
            if (!core_rst_n && !test_mode) begin
                takes_in_reset++;
                if (core_fall_edges > TAKE_LAST) begin
                    late_takes++;
                    fail($sformatf("beat taken on core_clk edge %0d of a core reset", core_fall_edges));
                end
            end else if (!test_mode && core_rise_edges < TAKE_FIRST) begin
                early_takes++;
                fail($sformatf("beat taken on core_clk edge %0d after the core release", core_rise_edges));
            end
            if (left_over.size() != 0 && beat[31:0] == left_over[0]) begin
                void'(left_over.pop_front());
                beats_discarded--;
            end else if (read_reset_owed || !read_reset_n) begin
                stale_reads++;
            end else if (expected.size() == 0) begin
                fail($sformatf("beat %0d read, none expected", beat[31:0]));
            end else if (beat[31:0] != expected[0]) begin
                fail($sformatf("beat %0d read, %0d expected", beat[31:0], expected[0]));
                void'(expected.pop_front());
            end else begin
                if (first_after_reset.size() != 0 && beat[31:0] == first_after_reset[0]) begin
                    void'(first_after_reset.pop_front());
                    firsts_seen++;
                end
                void'(expected.pop_front());
                left_over.delete();
            end
        end
    end

    always @(negedge core_clk) begin
        take_random = $urandom_range(4) != 0;
    end

    // FLOW CONTROL
    // Without a recent read the synchronized read pointer is current, and tready may fall
    // only when the FIFO holds FULL_BEATS beats or more, whatever the core reset does.
    bit tready_before = 1'b0;
    int full_falls = 0;

    always @(posedge rx_clk) begin
        #(0.05);
        if (checking && rx_rst_n && !test_mode && tready_before && !rx_axis_tready) begin
            if ($realtime - last_take > QUIET_NS) begin
                full_falls++;
                if (expected.size() < FULL_BEATS) begin
                    fail($sformatf("rx_axis_tready fell with %0d beats in the FIFO (core_rst_n %b)",
                                   expected.size(), core_rst_n));
                end
            end
        end
        if (checking && !rx_rst_n && !test_mode && rx_axis_tready !== 1'b0) begin
            fail("rx_axis_tready is high while rx_rst_n is asserted");
        end
        tready_before = rx_axis_tready;
    end

    // CORE RESET
    // tready is left to flow control, and the beats keep their order through the reset.
    int short_pulses = 0;
    int close_pairs = 0;
    int phase_pulses = 0;

    task automatic core_reset(input real width);
        set_core_reset(1'b0);
        #(width);
        set_core_reset(1'b1);
        await_first = 1'b1;
        eager_edges = 4;
    endtask

    // RX RESET
    // tready is low at once and rises on the fourth to sixth rx_clk edge after the release.
    // The FIFO is emptied and the sender starts a new packet.
    int rx_rise_min = 1000;
    int rx_rise_max = 0;

    task automatic rx_reset_assert();
        set_rx_reset(1'b0);
        beats_discarded += expected.size();
        left_over = expected;
        expected.delete();
        #(0.05);
        if (rx_axis_tready !== 1'b0) fail("tready is not low at once when rx_rst_n is asserted");
    endtask

    task automatic rx_reset_release(input bit measure);
        int edges;
        set_rx_reset(1'b1);
        await_first = 1'b1;
        eager_edges = 12;
        if (!measure) return;
        edges = 0;
        do begin
            @(posedge rx_clk);
            edges++;
            #(0.05);
        end while (!rx_axis_tready && edges < READY_LIMIT);
        if (!rx_axis_tready) fail($sformatf("tready did not rise within %0d rx_clk edges of the rx release", READY_LIMIT));
        else if (edges < RX_RISE_FIRST || edges > RX_RISE_LAST)
            fail($sformatf("tready rose on rx_clk edge %0d after the rx release", edges));
        if (edges < rx_rise_min) rx_rise_min = edges;
        if (edges > rx_rise_max) rx_rise_max = edges;
    endtask

    task automatic rx_reset(input int cycles);
        @(posedge rx_clk);
        #(0.2);
        rx_reset_assert();
        repeat (cycles) @(posedge rx_clk);
        #(0.2);
        rx_reset_release(1'b1);
    endtask

    // SHORT RX RESETS
    // Resets of the minimum two rx_clk cycles that fall just after a core_clk edge, where the
    // read side takes them latest, at phases across the rx_clk period.
    task automatic short_rx_reset(input int phase);
        @(posedge rx_clk);
        #(RX_PERIOD * phase / SHORT_RX_RESETS);
        @(posedge core_clk);
        #(SHORT_OFFSET);
        rx_rst_n = 1'b0;
        beats_discarded += expected.size();
        left_over = expected;
        expected.delete();
        #(2 * RX_PERIOD);
        rx_rst_n = 1'b1;
        await_first = 1'b1;
        eager_edges = 12;
    endtask

    // STOPPED CORE CLOCK
    // An rx reset while core_clk stands still, as before the core PLL locks at power-up. The
    // read side starts from arbitrary values, tready must stay low until core_clk runs, and
    // the beats accepted afterwards must come out in order.
    int stopped_rise = 0;

    task automatic stopped_core_rx_reset();
        int edges;
        @(negedge core_clk);
        core_stopped = 1'b1;
        core_rst_n = 1'b0;
        #(CORE_PERIOD);
        u_ingress_fifo.read_pointer = 4'd5;
        u_ingress_fifo.read_gray = 4'd7;
        u_ingress_fifo.read_select = 8'b0010_0000;
        u_ingress_fifo.beat_valid = 1'b1;
        u_ingress_fifo.packet_open = 1'b1;
        u_reset_control.read_running = 1'b1;
        u_reset_control.u_read_reset.first_stage = 1'b1;
        u_reset_control.u_read_reset.data_out = 1'b1;
        open_expected = 1'b1;

        @(posedge rx_clk);
        #(0.2);
        rx_rst_n = 1'b0;
        beats_discarded += expected.size();
        left_over = expected;
        expected.delete();
        repeat (4) @(posedge rx_clk);
        #(0.2);
        rx_rst_n = 1'b1;
        await_first = 1'b1;
        eager_edges = 12;
        repeat (STOPPED_EDGES) begin
            @(posedge rx_clk);
            #(0.05);
            if (rx_axis_tready !== 1'b0) fail("rx_axis_tready is high while core_clk is stopped");
        end

        core_stopped = 1'b0;
        edges = 0;
        do begin
            @(posedge rx_clk);
            edges++;
            #(0.05);
        end while (!rx_axis_tready && edges < READY_LIMIT);
        if (!rx_axis_tready) fail($sformatf("tready did not rise within %0d rx_clk edges of core_clk starting", READY_LIMIT));
        stopped_rise = edges;
        #(10.0);
        set_core_reset(1'b1);
        await_first = 1'b1;
        eager_edges = 4;
    endtask

    // OVERLAPPING RESETS
    // Both orders of assertion and both orders of release, at random distances.
    task automatic overlap(input int order);
        real gap;
        gap = MIN_WIDTH + real'($urandom_range(6000)) / 1000.0;
        case (order)
            0: begin            // core, rx, rx released, core released
                set_core_reset(1'b0);
                #(gap);
                rx_reset_assert();
                #(2 * RX_PERIOD + real'($urandom_range(3000)) / 1000.0);
                rx_reset_release(1'b1);
                #(real'($urandom_range(4000)) / 1000.0);
                set_core_reset(1'b1);
            end
            1: begin            // core, rx, core released, rx released
                set_core_reset(1'b0);
                #(gap);
                rx_reset_assert();
                #(2 * RX_PERIOD);
                set_core_reset(1'b1);
                #(real'($urandom_range(4000)) / 1000.0);
                rx_reset_release(1'b1);
            end
            2: begin            // rx, core, rx released, core released
                rx_reset_assert();
                #(real'($urandom_range(2000)) / 1000.0);
                set_core_reset(1'b0);
                #(2 * RX_PERIOD + real'($urandom_range(2000)) / 1000.0);
                rx_reset_release(1'b1);
                #(real'($urandom_range(4000)) / 1000.0);
                set_core_reset(1'b1);
            end
            default: begin      // rx, core, core released, rx released
                rx_reset_assert();
                #(real'($urandom_range(2000)) / 1000.0);
                set_core_reset(1'b0);
                #(MIN_WIDTH + real'($urandom_range(2000)) / 1000.0);
                set_core_reset(1'b1);
                #(2 * RX_PERIOD);
                rx_reset_release(1'b1);
            end
        endcase
        await_first = 1'b1;
        eager_edges = 12;
    endtask

    // TEST MODE
    // Rising during a core reset it changes nothing at the FIFO in this zero-delay simulation.
    // Rising during an rx reset of five core_clk cycles or more, it releases both sides at
    // zero and tready rises on the second rx_clk edge.
    int test_mode_entries = 0;

    task automatic enter_test_mode(input bit in_rx_reset);
        if (in_rx_reset) begin
            @(posedge rx_clk);
            #(0.2);
            rx_reset_assert();
            #(5 * CORE_PERIOD + real'($urandom_range(2000)) / 1000.0);
        end else begin
            set_core_reset(1'b0);
            #(real'($urandom_range(3000)) / 1000.0);
        end
        test_mode = 1'b1;
        read_reset_owed = 1'b0;
        test_mode_entries++;
        if (in_rx_reset) begin
            await_first = 1'b1;
            eager_edges = 12;
            @(posedge rx_clk);
            @(posedge rx_clk);
            #(0.05);
            if (rx_axis_tready !== 1'b1) fail("tready is not high on the second rx_clk edge after test_mode rose in an rx reset");
        end
        #(60.0);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        #(20.0);
        test_mode = 1'b0;
        #(40.0);
    endtask

    // SEQUENCE
    // Every third random reset is of the minimum width, two core_clk cycles. Every fifth follows
    // the release of the one before by up to 4 ns. The phase sweep puts minimum-width resets at
    // PHASES steps across the rx_clk period.
    initial begin
        repeat (10) @(posedge core_clk);
        #(0.3);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        checking = 1'b1;
        #(40.0);

        for (int index = 0; index < RESETS; index++) begin
            if (index % 5 == 4) begin
                close_pairs++;
                #(real'($urandom_range(4000)) / 1000.0);
            end else begin
                #(20.0 + real'($urandom_range(40000)) / 1000.0);
            end
            if (index % 3 == 0) begin
                short_pulses++;
                core_reset(MIN_WIDTH);
            end else begin
                core_reset(MIN_WIDTH + real'($urandom_range(60000)) / 1000.0);
            end
        end

        for (int index = 0; index < PHASES; index++) begin
            @(posedge rx_clk);
            #(RX_PERIOD * index / PHASES);
            phase_pulses++;
            core_reset(MIN_WIDTH);
            #(10.0 + real'($urandom_range(20000)) / 1000.0);
        end

        for (int index = 0; index < RX_RESETS; index++) begin
            #(20.0 + real'($urandom_range(40000)) / 1000.0);
            rx_reset(index % 2 == 0 ? 2 : 2 + $urandom_range(10));
        end

        for (int index = 0; index < OVERLAPS; index++) begin
            #(20.0 + real'($urandom_range(40000)) / 1000.0);
            overlap(index % 4);
        end

        for (int index = 0; index < SHORT_RX_RESETS; index++) begin
            #(20.0 + real'($urandom_range(40000)) / 1000.0);
            short_rx_reset(index);
        end

        #(40.0);
        stopped_core_rx_reset();

        #(40.0);
        enter_test_mode(1'b0);
        enter_test_mode(1'b1);

        #(100.0);
        sending = 1'b0;
        #(100.0);
        if ($isunknown(rx_axis_tready)) fail("rx_axis_tready is unknown");
        if (expected.size() != 0) fail($sformatf("%0d accepted beats never came out", expected.size()));
        if (first_after_reset.size() != 0) fail($sformatf("%0d first beats after a release never came out", first_after_reset.size()));
        if (beats_out == 0) fail("no beat came out");
        if (full_falls == 0) fail("tready never fell on a full FIFO");

        $display("ingress_reset_tb: %s, %0d core resets (%0d of two cycles, %0d close pairs, %0d in a phase sweep), %0d rx resets (%0d of two cycles just after a core_clk edge, one with core_clk stopped), %0d overlaps, %0d test mode entries, %0d beats in, %0d out, %0d discarded by rx resets",
                 errors == 0 ? "PASS" : "FAIL", RESETS + PHASES, short_pulses, close_pairs, phase_pulses, RX_RESETS + SHORT_RX_RESETS + 1,
                 SHORT_RX_RESETS, OVERLAPS, test_mode_entries, beats_in, beats_out, beats_discarded);
        $display("%0d beats taken in the first %0d core_clk edges of a core reset, %0d later, %0d before edge %0d of a release, %0d first beats after a release came out, %0d reads before the read side took an rx reset",
                 takes_in_reset, TAKE_LAST, late_takes, early_takes, TAKE_FIRST, firsts_seen, stale_reads);
        $display("tready rose on rx_clk edge %0d to %0d after the release of rx_rst_n and on edge %0d after core_clk started, fell %0d times on a full FIFO, %0d changes off an edge, %0d errors",
                 rx_rise_min, rx_rise_max, stopped_rise, full_falls, early_changes, errors);
        $finish;
    end

endmodule
