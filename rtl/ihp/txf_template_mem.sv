// Template memory of six 1024x64 single-port macros with registered inputs and outputs.
module txf_template_mem (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         read,
    input  logic [5:0]   write,            // bit s for slice s
    input  logic [9:0]   address,
    input  logic [383:0] write_data,       // slice s in bits [383-64s -: 64]
    output logic [383:0] read_data
);

    // INPUT AND CAPTURE REGISTERS
    // The macro pins need about 1 ns of hold at slow, so every input comes straight from a register.
    logic [9:0]  address_q   [6];
    logic [5:0]  enable_q;
    logic [5:0]  write_q;
    logic [5:0]  read_q;
    logic [5:0]  read_done_q;
    logic [63:0] data_in     [6];
    logic [63:0] data_out    [6];

    for (genvar s = 0; s < 6; s++) begin : g_slice
        logic        write_clk;
        logic        capture_clk;
        logic [63:0] write_word;
        logic [63:0] capture_q;

        always_ff @(posedge clk) begin
            address_q[s]   <= address;
            enable_q[s]    <= read || write[s];
            write_q[s]     <= write[s];
            read_q[s]      <= read;
            read_done_q[s] <= read_q[s];
        end

        txf_clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write[s]),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
            write_word <= write_data[383-64*s -: 64];
        end

        assign data_in[s] = write_word;

        // Capture only after a read, so A_DOUT reaches the register with no gate in between.
        txf_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_done_q[s]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            capture_q <= data_out[s];
        end

        assign read_data[383-64*s -: 64] = capture_q;
    end

    // MACROS
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_slice_0 (
        .A_CLK       (clk),
        .A_MEN       (enable_q[0]),
        .A_WEN       (write_q[0]),
        .A_REN       (read_q[0]),
        .A_ADDR      (address_q[0]),
        .A_DIN       (data_in[0]),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out[0]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_slice_1 (
        .A_CLK       (clk),
        .A_MEN       (enable_q[1]),
        .A_WEN       (write_q[1]),
        .A_REN       (read_q[1]),
        .A_ADDR      (address_q[1]),
        .A_DIN       (data_in[1]),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out[1]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_slice_2 (
        .A_CLK       (clk),
        .A_MEN       (enable_q[2]),
        .A_WEN       (write_q[2]),
        .A_REN       (read_q[2]),
        .A_ADDR      (address_q[2]),
        .A_DIN       (data_in[2]),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out[2]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_slice_3 (
        .A_CLK       (clk),
        .A_MEN       (enable_q[3]),
        .A_WEN       (write_q[3]),
        .A_REN       (read_q[3]),
        .A_ADDR      (address_q[3]),
        .A_DIN       (data_in[3]),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out[3]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_slice_4 (
        .A_CLK       (clk),
        .A_MEN       (enable_q[4]),
        .A_WEN       (write_q[4]),
        .A_REN       (read_q[4]),
        .A_ADDR      (address_q[4]),
        .A_DIN       (data_in[4]),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out[4]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_slice_5 (
        .A_CLK       (clk),
        .A_MEN       (enable_q[5]),
        .A_WEN       (write_q[5]),
        .A_REN       (read_q[5]),
        .A_ADDR      (address_q[5]),
        .A_DIN       (data_in[5]),
        .A_DLY       (1'b1),
        .A_DOUT      (data_out[5]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
