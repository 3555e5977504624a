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
    output logic         copy_next,        // copy on the port in the next cycle
    output logic         copy_valid,
    output logic [3:0]   copy_group,
    output logic [383:0] copy_data
);

    localparam int BANDS      = 3;
    localparam int BAND_WIDTH = 128;

    // COPY CONTROL
    logic       last_update;
    logic [3:0] last_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_update <= 1'b0;
            last_group  <= '0;
        end else begin
            last_update <= update_valid && update_last;
            last_group  <= update_group;
        end
    end

    // SELECTS, READ AND XOR BY BAND
    // Each 128-bit band has its own select and enable registers, so no select bit drives more than one
    // band's 128 read gates. The keep attribute stops synthesis from merging the three identical copies.
    // The first update of a frame has no read select, so it loads the inserter word.
    logic [383:0] update_word;

    for (genvar b = 0; b < BANDS; b++) begin : g_select
        logic [15:0]           group_enable;
        logic [15:0]           read_select;
        logic [BAND_WIDTH-1:0] group_read [16];
        logic [BAND_WIDTH-1:0] read_word;
        logic [BAND_WIDTH-1:0] insert_band;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_enable <= '0;
                read_select  <= '0;
            end else begin
                group_enable <= update_valid ? 16'(1) << update_group : 16'd0;
                read_select  <= (update_valid && !update_first) ? 16'(1) << update_group : 16'd0;
            end
        end

        for (genvar g = 0; g < 16; g++) begin : g_read
            assign group_read[g] = g_group[g].value[383-BAND_WIDTH*b -: BAND_WIDTH] & {BAND_WIDTH{read_select[g]}};
        end

        always_comb begin
            read_word = '0;
            for (int g = 0; g < 16; g++) begin
                read_word = read_word | group_read[g];
            end
        end

        assign insert_band = insert_data[383-BAND_WIDTH*b -: BAND_WIDTH];

        assign update_word[383-BAND_WIDTH*b -: BAND_WIDTH] = read_word ^ insert_band;
    end

    // GATED GROUP REGISTERS
    // A group is clocked through one gate for each band. Its three band registers keep the one name
    // value, indexed by word bit, which the placement scripts use to find each bit's band.
    for (genvar g = 0; g < 16; g++) begin : g_group
        /* verilator lint_off MULTIDRIVEN */
        logic [383:0] value;
        /* verilator lint_on MULTIDRIVEN */

        for (genvar b = 0; b < BANDS; b++) begin : g_band
            logic band_clk;

            txf_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (g_select[b].group_enable[g]),
                .test_enable (scan_en),
                .gated_clk   (band_clk)
            );

            always_ff @(posedge band_clk) begin
                value[383-BAND_WIDTH*b -: BAND_WIDTH] <= update_word[383-BAND_WIDTH*b -: BAND_WIDTH];
            end
        end
    end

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

    assign copy_next  = last_update;
    assign copy_valid = copy_pending;
    assign copy_group = copy_pending_group;
    assign copy_data  = copy_word;

endmodule
