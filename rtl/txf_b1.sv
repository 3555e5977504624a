// B1 parity over every byte of the scrambled frame.
module txf_b1 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,            // start sequence
    input  logic [383:0] line_data,
    input  logic         line_fp,
    output logic [7:0]   b1_computed
);

    // BYTE FOLD
    logic [7:0] fold;

    always_comb begin
        fold = '0;
        for (int k = 0; k < 48; k++) begin
            fold = fold ^ line_data[383-8*k -: 8];
        end
    end

    // ACCUMULATOR
    // The first word of a frame closes the previous frame's parity and starts the next.
    logic [7:0] parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity      <= '0;
            b1_computed <= '0;
        end else if (clear) begin
            parity      <= '0;
            b1_computed <= '0;
        end else if (line_fp) begin
            parity      <= fold;
            b1_computed <= parity;
        end else begin
            parity <= parity ^ fold;
        end
    end

endmodule
