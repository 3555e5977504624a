// Template memory of twenty-four 512x32 dual-port macros, four to a 64-bit slice.
module txf_template_mem (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         read,
    input  logic [5:0]   write,            // bit s for slice s
    input  logic [9:0]   address,
    input  logic [383:0] write_data,       // slice s in bits [383-64s -: 64]
    output logic [383:0] read_data
);

    // SLICES
    // Address bit 9 picks the 512-word bank. Writes go through port 0 and reads through port 1.
    for (genvar s = 0; s < 6; s++) begin : g_slice
        logic [9:0]  address_q;
        logic [1:0]  write_select_n_q;
        logic [1:0]  read_select_n_q;
        logic        read_done_q;
        logic        read_bank_q;
        logic [63:0] data_q;
        logic [63:0] bank_out [2];
        logic [63:0] capture_q;
        logic        write_clk;
        logic        capture_clk;

        always_ff @(posedge clk) begin
            address_q           <= address;
            write_select_n_q[0] <= !(write[s] && !address[9]);
            write_select_n_q[1] <= !(write[s] && address[9]);
            read_select_n_q[0]  <= !(read && !address[9]);
            read_select_n_q[1]  <= !(read && address[9]);
            read_done_q         <= !(&read_select_n_q);
            read_bank_q         <= address_q[9];
        end

        txf_clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write[s]),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
            data_q <= write_data[383-64*s -: 64];
        end

        for (genvar b = 0; b < 2; b++) begin : g_bank
            for (genvar h = 0; h < 2; h++) begin : g_half
                logic [31:0] unused_port_out;

                sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
                    .clk0   (clk),
                    .csb0   (write_select_n_q[b]),
                    .web0   (1'b0),
                    .wmask0 (4'hf),
                    .addr0  (address_q[8:0]),
                    .din0   (data_q[63-32*h -: 32]),
                    .dout0  (unused_port_out),
                    .clk1   (clk),
                    .csb1   (read_select_n_q[b]),
                    .addr1  (address_q[8:0]),
                    .dout1  (bank_out[b][63-32*h -: 32])
                );
            end
        end

        // The macro output is valid from 3 ns after the falling edge until just after the next rising edge.
        txf_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_done_q),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            capture_q <= read_bank_q ? bank_out[1] : bank_out[0];
        end

        assign read_data[383-64*s -: 64] = capture_q;
    end

endmodule
