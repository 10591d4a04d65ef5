// Core resets at random phases against running ingress traffic, on the reset control and the FIFO alone.
`timescale 1ns/1ps

module ingress_reset_tb;

    parameter int RESETS = 400;
    parameter int RX_RESETS = 40;

    localparam real CORE_PERIOD = 0.943;
    localparam real RX_PERIOD = 1.28;
    localparam int  READY_LIMIT = 64;         // rx_clk edges from a release to tready

    logic         core_clk = 1'b0;
    logic         rx_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic [127:0] rx_axis_tdata = '0;
    logic [15:0]  rx_axis_tkeep = '1;
    logic         rx_axis_tlast = 1'b0;
    logic         rx_axis_tvalid = 1'b0;
    wire          rx_axis_tready;
    wire          beat_valid;
    wire  [144:0] beat;

    wire          write_reset_n;
    wire          rx_reset_n;
    wire          read_reset_n;
    wire          read_released;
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
        .test_mode      (1'b0),
        .write_reset_n  (write_reset_n),
        .rx_reset_n     (rx_reset_n),
        .read_reset_n   (read_reset_n),
        .read_released  (read_released),
        .core_reset_n   (core_reset_n),
        .output_reset_n (output_reset_n),
        .lane_reset_n   (lane_reset_n),
        .merger_reset_n (merger_reset_n)
    );

    ingress_fifo u_ingress_fifo (
        .scan_en        (1'b0),
        .rx_clk         (rx_clk),
        .write_reset_n  (write_reset_n),
        .rx_reset_n     (rx_reset_n),
        .read_released  (read_released),
        .rx_axis_tdata  (rx_axis_tdata),
        .rx_axis_tkeep  (rx_axis_tkeep),
        .rx_axis_tlast  (rx_axis_tlast),
        .rx_axis_tvalid (rx_axis_tvalid),
        .rx_axis_tready (rx_axis_tready),
        .core_clk       (core_clk),
        .read_reset_n   (read_reset_n),
        .beat_take      (1'b1),
        .beat_valid     (beat_valid),
        .beat           (beat)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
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

    always @(posedge rx_clk) begin
        last_rx_edge = $realtime;
    end

    always @(rx_axis_tready) begin
        if (checking && rx_rst_n && $realtime != last_rx_edge) begin
            early_changes++;
            fail($sformatf("rx_axis_tready changed to %b %0.3f ns after an rx_clk edge",
                           rx_axis_tready, $realtime - last_rx_edge));
        end
    end

    // SENDER
    // Beats carry a running number and a random tlast, and tvalid holds until the transfer.
    int unsigned next_id = 0;
    bit          sending = 1'b1;

    always @(posedge rx_clk) begin
        if (rx_axis_tvalid && rx_axis_tready) begin
            accept(rx_axis_tdata[31:0], rx_axis_tlast);
        end
        if (!rx_axis_tvalid || rx_axis_tready) begin
            #(0.1);
            rx_axis_tvalid = sending && rx_rst_n && $urandom_range(9) != 0;
            rx_axis_tdata = {96'd0, next_id};
            rx_axis_tlast = $urandom_range(3) == 0;
            next_id++;
        end
    end

    // SCOREBOARD
    // After core_rst_n falls, beats stay in the old stream until tready is seen low, and are
    // discarded with the FIFO. If the last of them had no tlast, the beats after the reset
    // are dropped up to and including the next tlast.
    int unsigned expected [$];
    bit          before_reset = 1'b0;   // core_rst_n has fallen and tready not yet been low
    bit          dropping = 1'b0;
    bit          last_tlast = 1'b1;     // tlast of the last beat accepted
    int          beats_in = 0;
    int          beats_out = 0;
    int          beats_discarded = 0;
    int          beats_dropped = 0;

    task automatic accept(input int unsigned id, input bit tlast);
        beats_in++;
        if (before_reset) begin
            beats_discarded++;
        end else if (dropping) begin
            beats_dropped++;
            if (tlast) dropping = 1'b0;
        end else begin
            expected.push_back(id);
        end
        last_tlast = tlast;
    endtask

    always @(posedge rx_clk) begin
        if (before_reset && !rx_axis_tready) begin
            before_reset = 1'b0;
            dropping = !last_tlast;
        end
    end

    // The read side takes an rx reset two or three core_clk edges late, so the beats left in
    // the FIFO may still come out until the first beat from after the reset.
    int unsigned left_over [$];

    always @(posedge core_clk) begin
        if (beat_valid && core_rst_n) begin
            beats_out++;
            if (left_over.size() != 0 && beat[31:0] == left_over[0]) begin
                void'(left_over.pop_front());
                beats_discarded--;
            end else if (expected.size() == 0) begin
                fail($sformatf("beat %0d read, none expected", beat[31:0]));
            end else if (beat[31:0] != expected[0]) begin
                fail($sformatf("beat %0d read, %0d expected", beat[31:0], expected[0]));
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
                left_over.delete();
            end
        end
    end

    // RESET RESPONSE
    // Rising rx_clk edges from core_rst_n falling to tready low, and from its release to tready high
    int fall_min = 1000;
    int fall_max = 0;
    int rise_min = 1000;
    int rise_max = 0;

    task automatic core_reset(input real width, input bit wait_ready);
        int edges;
        bit seen_low;
        beats_discarded += expected.size();
        expected.delete();
        left_over.delete();
        before_reset = 1'b1;
        core_rst_n = 1'b0;

        edges = 0;
        seen_low = 1'b0;
        fork
            begin
                #(width);
                core_rst_n = 1'b1;
            end
            begin
                while (!seen_low && edges < READY_LIMIT) begin
                    @(posedge rx_clk);
                    if (rx_axis_tready) edges++;
                    else seen_low = 1'b1;
                end
            end
        join
        if (!seen_low) fail("tready never fell after a core reset");
        if (edges < fall_min) fall_min = edges;
        if (edges > fall_max) fall_max = edges;

        if (!wait_ready) return;

        edges = 0;
        while (!rx_axis_tready && edges < READY_LIMIT) begin
            @(posedge rx_clk);
            edges++;
        end
        if (!rx_axis_tready) fail($sformatf("tready did not rise within %0d rx_clk edges of the release", READY_LIMIT));
        if (edges < rise_min) rise_min = edges;
        if (edges > rise_max) rise_max = edges;
    endtask

    // An rx reset drops tready at once and empties the FIFO, and the sender starts a new
    // packet, so nothing is dropped after it.
    int rx_rise_min = 1000;
    int rx_rise_max = 0;

    task automatic rx_reset(input int cycles);
        int edges;
        @(posedge rx_clk);
        #(0.2);
        rx_rst_n = 1'b0;
        beats_discarded += expected.size();
        left_over = expected;
        expected.delete();
        dropping = 1'b0;
        last_tlast = 1'b1;
        #(0.05);
        if (rx_axis_tready !== 1'b0) fail("tready is not low at once when rx_rst_n is asserted");
        repeat (cycles) @(posedge rx_clk);
        #(0.2);
        rx_rst_n = 1'b1;

        edges = 0;
        while (!rx_axis_tready && edges < READY_LIMIT) begin
            @(posedge rx_clk);
            edges++;
        end
        if (!rx_axis_tready) fail($sformatf("tready did not rise within %0d rx_clk edges of the rx release", READY_LIMIT));
        if (edges < rx_rise_min) rx_rise_min = edges;
        if (edges > rx_rise_max) rx_rise_max = edges;
    endtask

    // SEQUENCE
    // Every third reset is of the minimum width, two core_clk cycles. Every fifth follows the
    // release of the one before by up to 4 ns, while that one's handshake still runs.
    int short_pulses = 0;
    int close_pairs = 0;

    initial begin
        repeat (10) @(posedge core_clk);
        #(0.3);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        checking = 1'b1;

        for (int index = 0; index < RESETS; index++) begin
            if (index % 5 == 4) begin
                close_pairs++;
                #(real'($urandom_range(4000)) / 1000.0);
            end else begin
                #(20.0 + real'($urandom_range(40000)) / 1000.0);
            end
            if (index % 3 == 0) begin
                short_pulses++;
                core_reset(2 * CORE_PERIOD, index % 5 != 3);
            end else begin
                core_reset(2 * CORE_PERIOD + real'($urandom_range(20000)) / 1000.0, index % 5 != 3);
            end
        end

        for (int index = 0; index < RX_RESETS; index++) begin
            #(20.0 + real'($urandom_range(40000)) / 1000.0);
            rx_reset(index % 2 == 0 ? 2 : 2 + $urandom_range(10));
        end

        #(100.0);
        sending = 1'b0;
        #(100.0);
        if ($isunknown(rx_axis_tready)) fail("rx_axis_tready is unknown");
        if (expected.size() != 0) fail($sformatf("%0d accepted beats never came out", expected.size()));
        if (beats_out == 0) fail("no beat came out");

        $display("ingress_reset_tb: %s, %0d core resets (%0d of two cycles, %0d during a handshake), %0d rx resets, %0d beats in, %0d out, %0d discarded, %0d dropped",
                 errors == 0 ? "PASS" : "FAIL", RESETS, short_pulses, close_pairs, RX_RESETS, beats_in, beats_out, beats_discarded, beats_dropped);
        $display("tready fell on rx_clk edge %0d to %0d after core_rst_n fell and rose on edge %0d to %0d after its release, %0d changes off an edge, %0d errors",
                 fall_min + 1, fall_max + 1, rise_min, rise_max, early_changes, errors);
        $display("tready rose on rx_clk edge %0d to %0d after the release of rx_rst_n", rx_rise_min, rx_rise_max);
        $finish;
    end

endmodule
