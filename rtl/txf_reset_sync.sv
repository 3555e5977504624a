// Two-flop reset synchronizer with a scan bypass.
module txf_reset_sync #(
    parameter int ASYNC_ASSERT = 1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic [1:0] stages;

    // ASSERTION STYLE
    generate
        if (ASYNC_ASSERT != 0) begin : g_async_assert
            always_ff @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in) begin
                    stages <= 2'b00;
                end else begin
                    stages <= {stages[0], 1'b1};
                end
            end
        end else begin : g_sync_assert
            // The copy of a reset for another domain asserts on this clock too, so every flag it drives
            // changes only on an edge of this clock.
            always_ff @(posedge clk) begin
                stages <= {stages[0], rst_n_in};
            end
        end
    endgenerate

    // Scan bypass
    assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
