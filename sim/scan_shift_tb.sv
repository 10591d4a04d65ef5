// Shifts a pseudo-random pattern through every scan chain of a netlist and measures each chain.
`timescale 1ns/1ps

module scan_shift_tb;

    parameter int CHAINS = 4;
    parameter int LIMIT = 4000;     // shift cycles before an unfinished chain fails
    parameter int CHECKED = 256;    // bits compared at scan_out on every chain

    localparam real PERIOD = 10.0;  // 100 MHz shift clock

    logic              clock = 1'b1;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // DESIGN
`ifdef KANO_ED
    kano_ed dut (
        .rx_clk         (clock),
        .rx_rst_n       (1'b1),
        .rx_axis_tdata  (128'd0),
        .rx_axis_tkeep  (16'd0),
        .rx_axis_tlast  (1'b0),
        .rx_axis_tvalid (1'b0),
        .rx_axis_tready (),
        .core_clk       (clock),
        .core_rst_n     (1'b1),
        .coef_data      (),
        .coef_user      (),
        .coef_valid     (),
        .coef_ready     (1'b0),
        .stat_flags     (),
        .stat_clear     (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    kano_lane dut (
        .core_clk   (clock),
        .rst_n      (1'b1),
        .in_valid   (1'b0),
        .in_data    (128'd0),
        .in_kind    (2'd0),
        .in_last    (1'b0),
        .in_credit  (),
        .out_valid  (),
        .out_data   (),
        .out_last   (),
        .out_header (),
        .out_credit (1'b0),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    always #(PERIOD / 2) clock = ~clock;

    // PATTERN
    // One 32-bit LFSR per chain, seeded by the chain number. The bit changes in one cycle of eight
    // on average, because the simulation time follows the toggles of some 200,000 gates.
    logic [31:0] lfsr [CHAINS];
    logic        sent [CHAINS][LIMIT];

    function automatic logic [31:0] next_state(input logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    // SHIFT AND COMPARE
    // Every flop starts unknown, so a chain's output turns known exactly when the first bit has
    // passed all of its flops. SDFH stores the inverse of its scan input, so the bit then shows
    // inverted when the chain has an odd length.
    int  length [CHAINS];
    int  compared [CHAINS];
    int  faults [CHAINS];
    int  cycle;
    int  finished;
    int  failed;
    logic bit_out;
    logic expected;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
            length[chain] = -1;
            compared[chain] = 0;
            faults[chain] = 0;
        end
        scan_in = 'x;

        for (cycle = 0; cycle < LIMIT; cycle++) begin
            @(negedge clock);

            finished = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit_out = scan_out[chain];
                if (length[chain] < 0 && !$isunknown(bit_out)) begin
                    length[chain] = cycle;
                end
                if (length[chain] >= 0 && compared[chain] < CHECKED) begin
                    expected = (cycle >= length[chain]) ? sent[chain][cycle - length[chain]] ^ length[chain][0] : 1'bx;
                    if (bit_out !== expected) begin
                        if (faults[chain] < 4) begin
                            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, bit_out, expected);
                        end
                        faults[chain]++;
                    end
                    compared[chain]++;
                end
                if (compared[chain] == CHECKED) begin
                    finished++;
                end

                if (cycle == 0 || lfsr[chain][2:0] == 3'd0) begin
                    scan_in[chain] = lfsr[chain][3];
                end
                sent[chain][cycle] = scan_in[chain];
                lfsr[chain] = next_state(lfsr[chain]);
            end
            if (finished == CHAINS) begin
                break;
            end
        end

        // RESULT
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] <= 0) begin
                $display("chain %0d: scan_out %s after %0d cycles", chain,
                         length[chain] < 0 ? "stays unknown" : "is known before any shift", cycle);
                failed++;
            end else if (faults[chain] > 0 || compared[chain] < CHECKED) begin
                $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], faults[chain], compared[chain]);
                failed++;
            end
            $display("length %0d %0d", chain, length[chain]);
        end
        $display("scan_shift_tb: %s after %0d cycles", failed ? "FAIL" : "PASS", cycle);
        $finish;
    end

endmodule
