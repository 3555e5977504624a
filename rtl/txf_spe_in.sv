// SPE input register with underrun fill.
module txf_spe_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [383:0] spe_data,
    input  logic         spe_valid,
    input  logic         spe_ready,
    output logic [383:0] spe_word,
    output logic         underrun
);

    // WORD REGISTER
    // A slot without a valid word is used up and sent as all ones.
    logic spe_clk;

    txf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (spe_ready),
        .test_enable (scan_en),
        .gated_clk   (spe_clk)
    );

    always_ff @(posedge spe_clk) begin
        spe_word <= spe_data | {384{!spe_valid}};
    end

    // UNDERRUN PULSE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun <= 1'b0;
        end else begin
            underrun <= spe_ready && !spe_valid;
        end
    end

endmodule
