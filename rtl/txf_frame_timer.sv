// Frame timing, transmit enable, start sequence and the per-slot pipeline of controls.
module txf_frame_timer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       line_rst_n,         // asynchronous copy, for the SPE port flags
    input  logic       tx_enable,          // control register
    input  logic       scramble_enable,
    input  logic       page_mode,
    input  logic       page_select,
    input  logic       b1_source,
    input  logic       b2_source,
    input  logic       ais_line,
    input  logic [7:0] a1a2_mask_in,       // mask register
    input  logic [7:0] b1_mask_in,
    input  logic [7:0] b2_mask_in,
    output logic       frame_start,
    output logic       read_next,          // read on the port in the next cycle
    output logic       read_valid,         // template read ahead, stage A
    output logic [9:0] read_address,
    output logic       zero_next,          // zero write on the port in the next cycle
    output logic       zero_valid,         // start sequence
    output logic [3:0] zero_group,
    output logic       b1_clear,
    output logic       spe_ready,          // stage C
    output logic       spe_fp,
    output logic       slot_spe,
    output logic       slot_template,
    output logic       slot_a1,
    output logic       slot_a2,
    output logic       slot_b1,
    output logic       slot_b2,
    output logic       frame_b1_source,    // frame set
    output logic [7:0] frame_a1a2_mask,
    output logic [7:0] frame_b1_mask,
    output logic [7:0] frame_b2_mask,
    output logic       select_ais,         // stage D, in step with the inserter's selects
    output logic       b2_update,          // stage D
    output logic [3:0] b2_group,
    output logic       b2_first,
    output logic       b2_last,
    output logic       line_first,
    output logic       scramble_seed,
    output logic       scramble_word
);

    localparam int ROW_LAST  = 8;
    localparam int WORD_LAST = 1439;
    localparam int TOH_WORDS = 48;

    localparam logic [5:0] B2_BASE = 6'b011011;   // B2 words 432 to 447

    typedef enum logic [1:0] {
        IDLE,
        START,
        RUN
    } state_t;

    typedef struct packed {
        logic       b2_update;
        logic [3:0] group;
        logic       b2_first;
        logic       b2_last;
        logic       first;
        logic       seed;
        logic       scramble;
    } late_t;

    typedef struct packed {
        logic       spe;
        logic       template_word;
        logic       a1;
        logic       a2;
        logic       b1;
        logic       b2;
        late_t      late;
    } slot_t;

    // STATE AND POSITION
    state_t      state;
    logic [4:0]  start_count;
    logic [3:0]  row;
    logic [10:0] word;
    logic [8:0]  row_base;             // row times 48
    logic        frame_entry;
    logic        frame_end;
    logic        active;

    assign active      = state == RUN;
    assign frame_end   = row == 4'(ROW_LAST) && word == 11'(WORD_LAST);
    assign frame_entry = tx_enable && ((state == START && &start_count) || (state == RUN && frame_end));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            start_count <= '0;
            row         <= '0;
            word        <= '0;
            row_base    <= '0;
        end else begin
            case (state)
                IDLE: begin
                    start_count <= '0;
                    if (tx_enable) begin
                        state <= START;
                    end
                end
                START: begin
                    start_count <= start_count + 5'd1;
                    if (&start_count && tx_enable) begin
                        state <= RUN;
                    end else if (&start_count) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (frame_end && !tx_enable) begin
                        state <= IDLE;
                    end
                end
            endcase

            if (state == RUN) begin
                if (word == 11'(WORD_LAST)) begin
                    word <= '0;
                    if (row == 4'(ROW_LAST)) begin
                        row      <= '0;
                        row_base <= '0;
                    end else begin
                        row      <= row + 4'd1;
                        row_base <= row_base + 9'(TOH_WORDS);
                    end
                end else begin
                    word <= word + 11'd1;
                end
            end
        end
    end

    // FRAME SET
    // Slots of the previous frame still in the pipeline are SPE words, which use no part of the set
    // except the scramble flag, and that flag travels with each slot.
    logic frame_scramble;
    logic frame_page;
    logic frame_alternate;
    logic frame_b2_source;
    logic frame_ais;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_scramble  <= 1'b0;
            frame_page      <= 1'b0;
            frame_alternate <= 1'b0;
            frame_b1_source <= 1'b0;
            frame_b2_source <= 1'b0;
            frame_ais       <= 1'b0;
            frame_a1a2_mask <= '0;
            frame_b1_mask   <= '0;
            frame_b2_mask   <= '0;
        end else if (frame_entry) begin
            frame_scramble  <= scramble_enable;
            frame_page      <= (page_mode && frame_alternate) ? !frame_page : page_select;
            frame_alternate <= page_mode;
            frame_b1_source <= b1_source;
            frame_b2_source <= b2_source;
            frame_ais       <= ais_line;
            frame_a1a2_mask <= a1a2_mask_in;
            frame_b1_mask   <= b1_mask_in;
            frame_b2_mask   <= b2_mask_in;
        end else if (state == IDLE) begin
            frame_alternate <= 1'b0;
        end
    end

    // SLOT DECODE
    logic  toh;
    logic  first_row;
    logic  b2_row;
    logic  b2_word;
    slot_t slot;

    assign toh       = word < 11'(TOH_WORDS);
    assign first_row = row == 4'd0;
    assign b2_row    = row == 4'd4;
    assign b2_word   = toh && word[5:4] == 2'd0;

    always_comb begin
        slot                = '0;
        slot.spe            = active && !toh;
        slot.a1             = active && first_row && word[5:4] == 2'd0 && toh;
        slot.a2             = active && first_row && word[5:4] == 2'd1 && toh;
        slot.b1             = active && row == 4'd1 && word == 11'd0;
        slot.b2             = active && b2_row && b2_word;
        slot.template_word  = active && toh && !slot.a1 && !slot.a2 && !slot.b1 && !slot.b2;
        slot.late.b2_update = active && (row >= 4'd3 || !toh);
        slot.late.group     = word[3:0];
        slot.late.b2_first  = first_row && word[10:4] == 7'd3;
        slot.late.b2_last   = row == 4'(ROW_LAST) && word[10:4] == 7'd89;
        slot.late.first     = active && first_row && word == 11'd0;
        slot.late.seed      = active && first_row && word == 11'(TOH_WORDS);
        slot.late.scramble  = active && frame_scramble && !(first_row && toh);
    end

    // TEMPLATE READ AHEAD
    // Row 1 words 0 to 31 carry A1 and A2 from the generator and are never read.
    assign read_next = active && toh && !(first_row && !word[5]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            read_address <= '0;
        end else begin
            read_valid <= read_next;
            if (b2_row && b2_word && !frame_b2_source) begin
                read_address <= {B2_BASE, word[3:0]};
            end else begin
                read_address <= {frame_page, row_base + 9'(word[5:0])};
            end
        end
    end

    // SLOT PIPELINE
    slot_t slot_a;
    slot_t slot_b;
    slot_t slot_c;
    late_t slot_d;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_a <= '0;
            slot_b <= '0;
            slot_c <= '0;
            slot_d <= '0;
        end else begin
            slot_a <= slot;
            slot_b <= slot_a;
            slot_c <= slot_b;
            slot_d <= slot_c.late;
        end
    end

    assign slot_spe      = slot_c.spe;
    assign slot_template = slot_c.template_word;
    assign slot_a1       = slot_c.a1;
    assign slot_a2       = slot_c.a2;
    assign slot_b1       = slot_c.b1;
    assign slot_b2       = slot_c.b2;

    // SPE PORT FLAGS
    // Copies of the stage C flags on the asynchronous reset, so that the port falls at once
    always_ff @(posedge clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            spe_ready <= 1'b0;
            spe_fp    <= 1'b0;
        end else begin
            spe_ready <= slot_b.spe;
            spe_fp    <= slot_b.late.seed;
        end
    end

    // LINE AIS
    // The frame set is taken three slots before the frame's first word reaches the inserter's
    // select stage, so the AIS flag is copied again when that word gets there. The last slots of
    // the frame before are then never forced, and those of the last AIS frame always are.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_ais <= 1'b0;
        end else if (slot_c.late.first) begin
            select_ais <= frame_ais;
        end
    end

    assign b2_update     = slot_d.b2_update;
    assign b2_group      = slot_d.group;
    assign b2_first      = slot_d.b2_first;
    assign b2_last       = slot_d.b2_last;
    assign line_first    = slot_d.first;
    assign scramble_seed = slot_d.seed;
    assign scramble_word = slot_d.scramble;
    assign frame_start   = slot_d.first;

    // START SEQUENCE
    // The zero writes wait 16 cycles so that the B2 copies of a frame that just ended are done first.
    // They run while the count is 16 to 31, so the flag is set a cycle ahead, from counts 15 to 30.
    assign zero_next = state == START && start_count >= 5'd15 && !(&start_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_valid <= 1'b0;
        end else begin
            zero_valid <= zero_next;
        end
    end

    assign zero_group = start_count[3:0];
    assign b1_clear   = state == START;

endmodule
