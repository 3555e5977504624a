// SPE input register with underrun detection.
module txf_spe_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [383:0] spe_data,
    input  logic         spe_valid,
    input  logic         spe_ready,
    output logic [383:0] spe_word,
    output logic         spe_fill,         // slot to be sent as all ones
    output logic         underrun
);

    // WORD REGISTER
    // The port pins go straight into registers. The all-ones fill of a slot without a valid word is
    // applied in the inserter, so spe_valid drives two gates here instead of 384.
    logic spe_clk;

    txf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (spe_ready),
        .test_enable (scan_en),
        .gated_clk   (spe_clk)
    );

    always_ff @(posedge spe_clk) begin
        spe_word <= spe_data;
        spe_fill <= !spe_valid;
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
