`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 4096;
    localparam int MARGIN = 256;            // pattern bits beyond the longest chain
    localparam real PERIOD = 40.0;          // 25 MHz shift clock

    logic                tx_clk = 1'b0;
    logic                ohp_clk = 1'b0;
    logic                tx_rst_n = 1'b1;
    logic                ohp_rst_n = 1'b1;
    logic                test_mode = 1'b1;
    logic                scan_en = 1'b1;
    logic [CHAINS-1:0]   scan_in = '0;
    wire  [CHAINS-1:0]   scan_out;
    wire  [383:0]        line_data;
    wire                 line_fp;
    wire                 spe_ready;
    wire                 spe_fp;
    wire                 ohp_in_ready;
    wire  [31:0]         ohp_rd_data;
    wire                 ohp_rd_valid;

    ipoh_txf dut (
        .tx_clk       (tx_clk),
        .tx_rst_n     (tx_rst_n),
        .ohp_clk      (ohp_clk),
        .ohp_rst_n    (ohp_rst_n),
        .spe_data     (384'd0),
        .spe_valid    (1'b0),
        .spe_ready    (spe_ready),
        .spe_fp       (spe_fp),
        .line_data    (line_data),
        .line_fp      (line_fp),
        .ohp_in_data  (64'd0),
        .ohp_in_last  (1'b0),
        .ohp_in_valid (1'b0),
        .ohp_in_ready (ohp_in_ready),
        .ohp_rd_data  (ohp_rd_data),
        .ohp_rd_valid (ohp_rd_valid),
        .ohp_rd_ready (1'b0),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // PATTERNS
    logic [MAX_CYCLES-1:0] stimulus [CHAINS];
    logic [MAX_CYCLES-1:0] response [CHAINS];
    int                    reported [CHAINS];
    int                    cycles;
    int                    longest;
    int                    total;
    int                    failed;

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    // Number of cycles after which the response follows the stimulus exactly, or -1
    function automatic int measured_length(input int chain);
        int aligned;
        for (int delay = 0; delay <= cycles - MARGIN / 2; delay++) begin
            aligned = 1;
            for (int cycle = delay; cycle < cycles; cycle++) begin
                if (response[chain][cycle] !== stimulus[chain][cycle - delay]) begin
                    aligned = 0;
                end
            end
            if (aligned == 1) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        logic [31:0] state;
        int          mismatches;
        int          unknown;
        int          length;
        logic        strobe;

        // CHAIN LENGTHS
        longest = 0;
        total = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
                $display("chain %0d: no reported length given", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            reported[chain] = length;
            longest = (reported[chain] > longest) ? reported[chain] : longest;
            total += reported[chain];
        end
        cycles = longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $display("longest chain %0d exceeds the pattern store of %0d cycles", longest, MAX_CYCLES);
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
            stimulus[chain] = '0;
            response[chain] = 'x;
            for (int cycle = 0; cycle < cycles; cycle++) begin
                state = xorshift(state);
                stimulus[chain][cycle] = state[31];
            end
        end

        // SHIFT
        // Both clocks fall, scan_in changes, scan_out is strobed, and both clocks rise. A chain of n
        // flops then returns the bit shifted in at cycle k in the strobe of cycle k+n, and a straight
        // wire in the strobe of cycle k.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            tx_clk = 1'b0;
            ohp_clk = 1'b0;
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stimulus[chain][cycle];
            end
            #(PERIOD / 8);
            for (int chain = 0; chain < CHAINS; chain++) begin
                response[chain][cycle] = scan_out[chain];
            end
            #(PERIOD / 8);
            tx_clk = 1'b1;
            ohp_clk = 1'b1;
            #(PERIOD / 2);
        end

        // CHECK
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches = 0;
            unknown = 0;
            for (int cycle = reported[chain]; cycle < cycles; cycle++) begin
                strobe = response[chain][cycle];
                if (strobe !== 1'b0 && strobe !== 1'b1) begin
                    unknown++;
                end else if (strobe !== stimulus[chain][cycle - reported[chain]]) begin
                    mismatches++;
                end
            end
            if (mismatches == 0 && unknown == 0) begin
                $display("chain %2d: length %0d, report %0d, %0d bits compared, PASS",
                         chain, reported[chain], reported[chain], cycles - reported[chain]);
            end else begin
                length = measured_length(chain);
                failed++;
                if (length < 0) begin
                    $display("chain %2d: no length fits, report %0d, %0d mismatches and %0d unknown bits, FAIL",
                             chain, reported[chain], mismatches, unknown);
                end else begin
                    $display("chain %2d: length %0d, report %0d, %0d mismatches and %0d unknown bits, FAIL",
                             chain, length, reported[chain], mismatches, unknown);
                end
            end
        end

        if (failed == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
