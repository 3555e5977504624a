// Two-flop synchronizer for a bus of independently changing bits.
module txf_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage_first;
    logic [WIDTH-1:0] stage_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_first <= '0;
            stage_second <= '0;
        end else begin
            stage_first <= d;
            stage_second <= stage_first;
        end
    end

    assign q = stage_second;

endmodule
