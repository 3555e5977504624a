`timescale 1ns/1ps

module compare_tb;

    localparam real TX_PERIOD = 9.645;
    localparam real OHP_PERIOD = 16.0;
    localparam int FRAME_WORDS = 12960;
    localparam int WATCHDOG_CYCLES = 200000;
    localparam logic [63:0] TEMPLATE_SEED = 64'h5450_0000_0000_0000;
    localparam logic [63:0] SPE_SEED = 64'h5350_0000_0000_0000;
    localparam logic [31:0] CONTROL = 32'h0000_0007;   // tx_enable, scramble_enable, page_mode
    localparam logic [31:0] AIS_LINE = 32'h0000_0040;
    localparam int ROW_WORDS = 1440;
    localparam int TOH_WORDS = 48;
    localparam int AIS_WORDS = FRAME_WORDS - 3 * TOH_WORDS;   // all but the section overhead

    logic         tx_clk = 1'b0;
    logic         ohp_clk = 1'b0;
    logic         tx_rst_n = 1'b0;
    logic         ohp_rst_n = 1'b0;
    logic [383:0] spe_data = '0;
    logic         spe_ready;
    logic         spe_fp;
    logic [383:0] line_data;
    logic         line_fp;
    logic [63:0]  ohp_in_data = '0;
    logic         ohp_in_last = 1'b0;
    logic         ohp_in_valid = 1'b0;
    logic         ohp_in_ready;
    logic [31:0]  ohp_rd_data;
    logic         ohp_rd_valid;
    logic [15:0]  scan_out;

    ipoh_txf dut (
        .tx_clk       (tx_clk),
        .tx_rst_n     (tx_rst_n),
        .ohp_clk      (ohp_clk),
        .ohp_rst_n    (ohp_rst_n),
        .spe_data     (spe_data),
        .spe_valid    (1'b1),
        .spe_ready    (spe_ready),
        .spe_fp       (spe_fp),
        .line_data    (line_data),
        .line_fp      (line_fp),
        .ohp_in_data  (ohp_in_data),
        .ohp_in_last  (ohp_in_last),
        .ohp_in_valid (ohp_in_valid),
        .ohp_in_ready (ohp_in_ready),
        .ohp_rd_data  (ohp_rd_data),
        .ohp_rd_valid (ohp_rd_valid),
        .ohp_rd_ready (1'b1),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'h0000),
        .scan_out     (scan_out)
    );

    always #(TX_PERIOD / 2) tx_clk = !tx_clk;
    always #(OHP_PERIOD / 2) ohp_clk = !ohp_clk;

    function automatic logic [63:0] splitmix64(input logic [63:0] x);
        logic [63:0] z;
        z = x + 64'h9E37_79B9_7F4A_7C15;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        return z ^ (z >> 31);
    endfunction

    // SPE WORDS
    // Inputs change on falling edges and outputs are read there, so the netlists see no race at the rising edge.
    int spe_index = 0;
    bit spe_started = 1'b0;

    always @(negedge tx_clk) begin
        if (spe_fp === 1'b1 && !spe_started) begin
            spe_started = 1'b1;
        end
        for (int j = 0; j < 6; j++) begin
            spe_data[383-64*j -: 64] = splitmix64(SPE_SEED + 64'(6 * spe_index + j));
        end
        if (spe_started && spe_ready === 1'b1) begin
            spe_index++;
        end
    end

    // AIS WORDS
    // The keystream is taken off each word, and the words that line AIS forces are counted where they are
    // all ones. In a frame sent with AIS every one of them is.
    bit          ais = 1'b0;
    int          ais_ones = 0;
    logic [6:0]  keystream_state;

    task automatic count_ais_word(input int index, input logic [383:0] data);
        logic [383:0] keystream;
        keystream = '0;
        if (index == TOH_WORDS) begin
            keystream_state = 7'h7f;
        end
        if (index >= TOH_WORDS) begin
            for (int i = 383; i >= 0; i--) begin
                keystream[i] = keystream_state[6];
                keystream_state = {keystream_state[5:0], keystream_state[6] ^ keystream_state[5]};
            end
        end
        if ((index >= 3 * ROW_WORDS || index % ROW_WORDS >= TOH_WORDS) && (data ^ keystream) == '1) begin
            ais_ones++;
        end
    endtask

    // LINE WORDS
    // Every word of each frame is printed, and the frame digest follows the specification's workload.
    int          frames = 3;
    int          frame = -1;
    int          word = 0;
    logic [63:0] digest = '0;

    always @(negedge tx_clk) begin
        if (line_fp === 1'b1) begin
            if (frame >= 0) begin
                $display("DIGEST %0d %016h", frame, digest);
                if (ais) begin
                    $display("COMPARE_TB frame %0d: %0d of %0d AIS words all ones", frame, ais_ones, AIS_WORDS);
                end
            end
            frame++;
            word = 0;
            digest = '0;
            ais_ones = 0;
            if (frame == frames) begin
                $display("COMPARE_TB %0d frames printed", frames);
                $finish;
            end
        end
        if (frame >= 0) begin
            $display("LINE %0d %0d %0d %h", frame, word, line_fp, line_data);
            for (int j = 0; j < 6; j++) begin
                digest = splitmix64(digest ^ line_data[383-64*j -: 64]);
            end
            if (ais) begin
                count_ais_word(word, line_data);
            end
            word++;
        end
    end

    // OVERHEAD PORT
    task automatic send(input logic [63:0] data, input logic last);
        @(negedge ohp_clk);
        ohp_in_data = data;
        ohp_in_last = last;
        ohp_in_valid = 1'b1;
        while (ohp_in_ready !== 1'b1) begin
            @(negedge ohp_clk);
        end
    endtask

    task automatic write_register(input logic [7:0] index, input logic [31:0] value);
        send({4'd2, 20'h0, index, value}, 1'b1);
    endtask

    task automatic write_control(input logic [31:0] value);
        write_register(8'd1, value);
        @(negedge ohp_clk);
        ohp_in_valid = 1'b0;
        $display("COMPARE_TB CONTROL = %08h written in frame %0d word %0d", value, frame, word);
    endtask

    // WORKLOAD
    // Both resets at the specification's minimum length, one template packet per page and row, then the
    // frame settings. With +ais=1 the host sets ais_line in the middle of frame 0 and clears it in the
    // middle of frame 2, far from either frame start, so frames 1 and 2 are sent with line AIS.
    initial begin
        void'($value$plusargs("frames=%d", frames));
        void'($value$plusargs("ais=%d", ais));
        fork
            repeat (32) @(posedge tx_clk);
            repeat (16) @(posedge ohp_clk);
        join
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
        ohp_rst_n = 1'b1;

        for (int page = 0; page < 2; page++) begin
            for (int row = 0; row < 9; row++) begin
                send({4'd1, 3'd0, 1'(page), 4'd0, 4'(row), 16'h0, 32'h0}, 1'b0);
                for (int beat = 0; beat < 288; beat++) begin
                    send(splitmix64(TEMPLATE_SEED + 64'(page * 65536 + row * 1024 + (beat / 6) * 8 + beat % 6)),
                         beat == 287);
                end
            end
        end
        write_register(8'd2, 32'h0);
        write_register(8'd1, CONTROL);
        @(negedge ohp_clk);
        ohp_in_valid = 1'b0;
        $display("COMPARE_TB template and registers written at %0t", $time);

        if (ais) begin
            wait (frame == 0 && word >= FRAME_WORDS / 2);
            write_control(CONTROL | AIS_LINE);
            wait (frame == 2 && word >= FRAME_WORDS / 2);
            write_control(CONTROL);
        end
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge tx_clk);
        $display("COMPARE_TB watchdog after %0d tx_clk cycles, %0d frames seen", WATCHDOG_CYCLES, frame);
        $finish;
    end

endmodule
