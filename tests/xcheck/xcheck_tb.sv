`timescale 1ns/1ps

module xcheck_tb;

    localparam real TX_PERIOD = 9.645;
    localparam real OHP_PERIOD = 16.0;
    localparam int RESET_TX_CYCLES = 32;
    localparam int RESET_OHP_CYCLES = 16;
    localparam int RUN_CYCLES = 400;
    localparam logic [31:0] ID_VALUE = 32'h0768_0100;

    logic         tx_clk = 1'b0;
    logic         ohp_clk = 1'b0;
    logic         tx_rst_n = 1'b0;
    logic         ohp_rst_n = 1'b0;
    logic [383:0] spe_data = '0;
    logic         spe_valid = 1'b1;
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
    logic         ohp_rd_ready = 1'b1;
    logic [15:0]  scan_out;

    ipoh_txf dut (
        .tx_clk       (tx_clk),
        .tx_rst_n     (tx_rst_n),
        .ohp_clk      (ohp_clk),
        .ohp_rst_n    (ohp_rst_n),
        .spe_data     (spe_data),
        .spe_valid    (spe_valid),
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
        .ohp_rd_ready (ohp_rd_ready),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'h0000),
        .scan_out     (scan_out)
    );

    always #(TX_PERIOD / 2) tx_clk = !tx_clk;
    always #(OHP_PERIOD / 2) ohp_clk = !ohp_clk;

    // SAMPLING
    // Outputs are sampled on the falling edge of their clock, from the release of both resets on.
    logic checking = 1'b0;
    int   samples = 0;
    int   errors = 0;
    int   answers = 0;

    task automatic judge(input string name, input logic [383:0] value, input bit must_be_zero);
        samples++;
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 10) begin
                $display("XCHECK %t %s is unknown", $realtime, name);
            end
        end else if (must_be_zero && value != '0) begin
            errors++;
            if (errors <= 10) begin
                $display("XCHECK %t %s is not 0 while the timer is idle", $realtime, name);
            end
        end
    endtask

    always @(negedge tx_clk) begin
        if (checking) begin
            judge("spe_ready", 384'(spe_ready), 1'b1);
            judge("spe_fp", 384'(spe_fp), 1'b1);
            judge("line_fp", 384'(line_fp), 1'b1);
            judge("line_data", line_data, 1'b1);
            judge("scan_out", 384'(scan_out), 1'b0);
        end
    end

    always @(negedge ohp_clk) begin
        if (checking) begin
            judge("ohp_in_ready", 384'(ohp_in_ready), 1'b0);
            judge("ohp_rd_valid", 384'(ohp_rd_valid), 1'b0);
            judge("ohp_rd_data", 384'(ohp_rd_data), !ohp_rd_valid && answers == 0);
        end
    end

    always @(posedge ohp_clk) begin
        if (checking && ohp_rd_valid === 1'b1 && ohp_rd_ready) begin
            answers++;
            $display("XCHECK %t read answer %h", $realtime, ohp_rd_data);
            if (ohp_rd_data !== ID_VALUE) begin
                errors++;
            end
        end
    end

    // RESETS AND ONE REGISTER READ
    initial begin
        int tx_cycles;
        int ohp_cycles;
        $timeformat(-9, 1, " ns", 0);
        tx_cycles = 0;
        ohp_cycles = 0;
        fork
            repeat (RESET_TX_CYCLES) @(posedge tx_clk) tx_cycles++;
            repeat (RESET_OHP_CYCLES) @(posedge ohp_clk) ohp_cycles++;
        join
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
        ohp_rst_n = 1'b1;
        $display("XCHECK resets released at %t after %0d tx_clk and %0d ohp_clk cycles", $realtime,
                 tx_cycles, ohp_cycles);
        checking = 1'b1;

        repeat (20) @(posedge ohp_clk);
        #1;
        ohp_in_data = {4'd3, 20'h0, 8'd0, 32'h0};
        ohp_in_last = 1'b1;
        ohp_in_valid = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
            @(posedge ohp_clk);
            if (ohp_in_ready === 1'b1) begin
                break;
            end
        end
        #1;
        ohp_in_valid = 1'b0;
        ohp_in_data = '0;
        ohp_in_last = 1'b0;

        repeat (RUN_CYCLES) @(posedge tx_clk);
        $display("XCHECK %0d output samples, %0d errors, %0d read answers", samples, errors, answers);
        if (errors == 0 && answers == 1) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
