// Byte-lane source selection into the inserter register.
module txf_inserter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         slot_spe,         // stage C slot type
    input  logic         slot_template,
    input  logic         slot_a1,
    input  logic         slot_a2,
    input  logic         slot_b1,
    input  logic         slot_b2,
    input  logic         b1_source,        // frame set
    input  logic [7:0]   a1a2_mask,
    input  logic [7:0]   b1_mask,
    input  logic [7:0]   b2_mask,
    input  logic [7:0]   b1_computed,
    input  logic [383:0] spe_word,
    input  logic         spe_fill,         // SPE slot without a valid word
    input  logic         ais,              // line AIS, select stage
    input  logic         line_slot,        // slot outside the section overhead, select stage
    input  logic [383:0] template_word,
    output logic [383:0] insert_data
);

    localparam logic [7:0] A1 = 8'hf6;
    localparam logic [7:0] A2 = 8'h28;

    // SELECTS, ONE CYCLE AHEAD
    // Lane 0 has its own set because it carries B1 in row 2 word 0.
    logic       take_spe;
    logic       take_template;
    logic [7:0] template_mask;
    logic [7:0] constant;
    logic       first_take_template;
    logic [7:0] first_template_mask;
    logic [7:0] first_constant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_spe            <= 1'b0;
            take_template       <= 1'b0;
            template_mask       <= '0;
            constant            <= '0;
            first_take_template <= 1'b0;
            first_template_mask <= '0;
            first_constant      <= '0;
        end else begin
            take_spe      <= slot_spe;
            take_template <= slot_template || slot_b1 || slot_b2;
            template_mask <= slot_b2 ? b2_mask : 8'd0;

            constant <= 8'd0;
            if (slot_a1) begin
                constant <= A1 ^ a1a2_mask;
            end else if (slot_a2) begin
                constant <= A2 ^ a1a2_mask;
            end

            first_take_template <= slot_template || slot_b2 || (slot_b1 && b1_source);
            first_template_mask <= 8'd0;
            first_constant      <= 8'd0;
            if (slot_b2) begin
                first_template_mask <= b2_mask;
            end else if (slot_b1 && b1_source) begin
                first_template_mask <= b1_mask;
            end else if (slot_b1) begin
                first_constant <= b1_computed ^ b1_mask;
            end else if (slot_a1) begin
                first_constant <= A1 ^ a1a2_mask;
            end else if (slot_a2) begin
                first_constant <= A2 ^ a1a2_mask;
            end
        end
    end

    // LANE MUXES
    // An SPE slot without a valid word is sent as all ones. Line AIS sends every slot outside the
    // section overhead the same way, through the SPE fill and take terms.
    logic         fill_ones;
    logic         take_lanes;
    logic [383:0] spe_lanes;
    logic [383:0] lane_data;

    assign fill_ones  = spe_fill || ais;
    assign take_lanes = take_spe || (ais && line_slot);
    assign spe_lanes  = (spe_word | {384{fill_ones}}) & {384{take_lanes}};

    assign lane_data[383 -: 8] = spe_lanes[383 -: 8]
                               | ((template_word[383 -: 8] ^ first_template_mask) & {8{first_take_template}})
                               | first_constant;

    for (genvar k = 1; k < 48; k++) begin : g_lane
        assign lane_data[383-8*k -: 8] = spe_lanes[383-8*k -: 8]
                                       | ((template_word[383-8*k -: 8] ^ template_mask) & {8{take_template}})
                                       | constant;
    end

    // INSERTER REGISTER
    always_ff @(posedge clk) begin
        insert_data <= lane_data;
    end

endmodule
