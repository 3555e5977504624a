// B2 accumulators, sixteen groups of 384 bits updated one group per cycle.
module txf_b2_array (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         update_valid,     // stage D slot info
    input  logic [3:0]   update_group,
    input  logic         update_first,
    input  logic         update_last,
    input  logic [383:0] insert_data,      // inserter register
    output logic         copy_valid,
    output logic [3:0]   copy_group,
    output logic [383:0] copy_data
);

    // SELECTS FOR THE COMING UPDATE
    logic [15:0] group_enable;
    logic [15:0] read_select;
    logic        last_update;
    logic [3:0]  last_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_enable <= '0;
            read_select  <= '0;
            last_update  <= 1'b0;
            last_group   <= '0;
        end else begin
            group_enable <= update_valid ? 16'(1) << update_group : 16'd0;
            read_select  <= (update_valid && !update_first) ? 16'(1) << update_group : 16'd0;
            last_update  <= update_valid && update_last;
            last_group   <= update_group;
        end
    end

    // GATED GROUP REGISTERS
    // The first update of a frame has no read select, so it loads the inserter word.
    logic [383:0] update_word;
    logic [383:0] group_read [16];

    for (genvar g = 0; g < 16; g++) begin : g_group
        logic         group_clk;
        logic [383:0] value;

        txf_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (group_enable[g]),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
            value <= update_word;
        end

        assign group_read[g] = value & {384{read_select[g]}};
    end

    // GROUP READ AND XOR
    logic [383:0] read_word;

    always_comb begin
        read_word = '0;
        for (int g = 0; g < 16; g++) begin
            read_word = read_word | group_read[g];
        end
    end

    assign update_word = read_word ^ insert_data;

    // COPY TO THE TEMPLATE
    // A group's final value waits one cycle in a register beside the array,
    // so the 16-way read and the buses to the strips never share a cycle.
    logic         copy_clk;
    logic [383:0] copy_word;
    logic         copy_pending;
    logic [3:0]   copy_pending_group;

    txf_clock_gate u_copy_clock_gate (
        .clk         (clk),
        .enable      (last_update),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        copy_word <= update_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_pending       <= 1'b0;
            copy_pending_group <= '0;
        end else begin
            copy_pending       <= last_update;
            copy_pending_group <= last_group;
        end
    end

    assign copy_valid = copy_pending;
    assign copy_group = copy_pending_group;
    assign copy_data  = copy_word;

endmodule
