// Four-state check that no control output of kano_ed is unknown after any reset, with beats out by phase.
`timescale 1ns/1ps

module reset_tb;

    parameter int SCAN_CHAINS = 29;
    parameter int PHASE_CYCLES = 400;       // core_clk cycles of traffic after each reset

    localparam real CORE_PERIOD = 0.943;
    localparam real RX_PERIOD = 1.28;
    localparam int  MAX_BEATS = 8192;
    localparam int  RESET_CYCLES = 8;

    logic                   core_clk = 1'b0;
    logic                   rx_clk = 1'b0;
    logic                   core_rst_n = 1'b0;
    logic                   rx_rst_n = 1'b0;
    logic [127:0]           rx_axis_tdata = '0;
    logic [15:0]            rx_axis_tkeep = '1;
    logic                   rx_axis_tlast = 1'b0;
    logic                   rx_axis_tvalid = 1'b0;
    wire                    rx_axis_tready;
    wire  [511:0]           coef_data;
    wire  [23:0]            coef_user;
    wire                    coef_valid;
    logic                   coef_ready = 1'b1;
    wire  [3:0]             stat_flags;
    logic                   stat_clear = 1'b0;
    wire  [SCAN_CHAINS-1:0] scan_out;

    kano_ed dut (
        .rx_clk         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .rx_axis_tdata  (rx_axis_tdata),
        .rx_axis_tkeep  (rx_axis_tkeep),
        .rx_axis_tlast  (rx_axis_tlast),
        .rx_axis_tvalid (rx_axis_tvalid),
        .rx_axis_tready (rx_axis_tready),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .coef_data      (coef_data),
        .coef_user      (coef_user),
        .coef_valid     (coef_valid),
        .coef_ready     (coef_ready),
        .stat_flags     (stat_flags),
        .stat_clear     (stat_clear),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        ({SCAN_CHAINS{1'b0}}),
        .scan_out       (scan_out)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

    // CHECKS
    // From the end of the first reset on, every control output is sampled at the falling edge of
    // its clock, in and out of later resets.
    string phase = "power-up reset";
    bit    checking = 1'b0;
    int    samples = 0;               // output samples, one per output and edge
    int    unknown = 0;
    int    phase_unknown = 0;
    int    beats_in = 0;
    int    beats_out = 0;
    int    beats_before = 0;          // beats out up to the end of the previous phase

    task automatic report(input string name, input string value);
        unknown++;
        phase_unknown++;
        if (unknown <= 8) begin
            $display("%0.3f ns, %s: %s is %s", $realtime, phase, name, value);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            samples += 3;
            if ($isunknown(coef_valid)) report("coef_valid", $sformatf("%b", coef_valid));
            if ($isunknown(coef_user)) report("coef_user", $sformatf("%h", coef_user));
            if ($isunknown(stat_flags)) report("stat_flags", $sformatf("%b", stat_flags));
        end
    end

    always @(negedge rx_clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(rx_axis_tready)) report("rx_axis_tready", $sformatf("%b", rx_axis_tready));
        end
    end

    // TRAFFIC
    // The smoke case's beats are offered again and again, so that configurations, columns and
    // coefficients are in flight at every reset.
    logic [143:0] beats [MAX_BEATS + 1];
    int           beat_count;
    string        ingress;

    initial begin
        if (!$value$plusargs("ingress=%s", ingress)) begin
            $display("reset_tb: FAIL, no +ingress= file");
            $finish;
        end
        beats[0] = '0;
        $readmemh(ingress, beats);
        beat_count = int'(beats[0]);
        if (beat_count == 0 || beat_count > MAX_BEATS) begin
            $display("reset_tb: FAIL, %s holds %0d beats", ingress, beat_count);
            $finish;
        end

        wait (rx_rst_n);
        forever begin
            for (int index = 1; index <= beat_count; index++) begin
                @(negedge rx_clk);
                rx_axis_tdata = beats[index][127:0];
                rx_axis_tlast = beats[index][128];
                rx_axis_tkeep = beats[index][143:140] == 4'd3 ? 16'h00ff : 16'hffff;
                rx_axis_tvalid = 1'b1;
                do @(posedge rx_clk); while (!rx_axis_tready);
            end
        end
    end

    always @(posedge rx_clk) begin
        if (rx_axis_tvalid === 1'b1 && rx_axis_tready === 1'b1) beats_in++;
    end

    always @(posedge core_clk) begin
        if (coef_valid === 1'b1 && coef_ready === 1'b1) beats_out++;
    end

    always @(negedge core_clk) begin
        coef_ready <= $urandom_range(3) != 0;
        stat_clear <= $urandom_range(63) == 0;
    end

    // RESETS
    // A phase's beats run from the end of the previous phase's traffic, so that beats during the
    // reset itself are counted too. The count is read a quarter period after the last edge, which
    // keeps it clear of the beat counter on that edge.
    task automatic run_phase(input string name);
        phase_unknown = 0;
        repeat (PHASE_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        $display("%s: %0d unknown samples, %0d beats out", name, phase_unknown, beats_out - beats_before);
        beats_before = beats_out;
    endtask

    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        checking = 1'b1;
        run_phase(phase);

        phase = "rx_rst_n alone";
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge rx_clk);
        #(RX_PERIOD / 4);
        rx_rst_n = 1'b1;
        run_phase(phase);

        phase = "core_rst_n alone";
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b1;
        run_phase(phase);

        phase = "both resets";
        @(negedge core_clk);
        rx_rst_n = 1'b0;
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        run_phase(phase);

        // Without traffic through the whole design the check would prove little.
        $display("reset_tb: %s, %0d of %0d samples unknown, %0d beats in, %0d beats out",
                 unknown || beats_out == 0 ? "FAIL" : "PASS", unknown, samples, beats_in, beats_out);
        $finish;
    end

endmodule
