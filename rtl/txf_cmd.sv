// Overhead packet decoder for template and register commands.
module txf_cmd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ohp_rst_n_tx,
    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [64:0] cmd_data,
    output logic        tpl_wr_valid,
    input  logic        tpl_wr_ready,
    output logic [9:0]  tpl_wr_addr,
    output logic [2:0]  tpl_wr_slice,
    output logic [63:0] tpl_wr_data,
    output logic        reg_wr_valid,
    output logic        reg_rd_valid,
    output logic [7:0]  reg_index,
    output logic [31:0] reg_wr_data,
    input  logic [31:0] reg_rd_data,
    output logic        resp_valid,
    input  logic        resp_ready,
    output logic [31:0] resp_data,
    output logic        cmd_error
);

    localparam logic [3:0] OPCODE_TEMPLATE = 4'd1;
    localparam logic [3:0] OPCODE_WRITE = 4'd2;
    localparam logic [3:0] OPCODE_READ = 4'd3;
    localparam logic [3:0] LAST_ROW = 4'd8;
    localparam logic [5:0] LAST_WORD = 6'd47;
    localparam logic [2:0] LAST_SLICE = 3'd5;
    localparam logic [8:0] LAST_PAGE_ADDRESS = 9'd431;

    typedef enum logic [1:0] {
        EXPECT_HEADER,
        TEMPLATE_DATA,
        DROP_REST
    } mode_t;

    // BEAT REGISTER
    logic        beat_valid;
    logic        beat_last;
    logic [63:0] beat_data;
    logic        beat_taken;
    logic        beat_done;

    assign cmd_ready = ohp_rst_n_tx && (!beat_valid || beat_done);
    assign beat_taken = cmd_valid && cmd_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
            beat_data <= '0;
        end else if (!ohp_rst_n_tx) begin
            beat_valid <= 1'b0;
        end else if (beat_taken) begin
            beat_valid <= 1'b1;
            beat_last <= cmd_data[64];
            beat_data <= cmd_data[63:0];
        end else if (beat_done) begin
            beat_valid <= 1'b0;
        end
    end

    // DECODE
    mode_t       mode;
    logic        position_page;
    logic [8:0]  position_address;    // row * 48 + word within the page
    logic [2:0]  position_slice;
    logic        position_end;        // stepped past the last slice of the page
    logic        tpl_valid_q;
    logic        reg_wr_q;
    logic        reg_rd_q;
    logic        resp_valid_q;
    logic [3:0]  opcode;
    logic [3:0]  header_row;
    logic [5:0]  header_word;
    logic [2:0]  header_slice;
    logic        header_in_range;
    logic [8:0]  header_address;
    logic        is_header;
    logic        is_data;
    logic        read_free;
    logic        template_free;
    logic        data_write;
    logic        header_error;
    logic        data_error;
    mode_t       header_mode;

    assign opcode = beat_data[63:60];
    assign header_row = beat_data[51:48];
    assign header_word = beat_data[45:40];
    assign header_slice = beat_data[34:32];
    assign header_in_range = (header_row <= LAST_ROW) && (header_word <= LAST_WORD) && (header_slice <= LAST_SLICE);
    assign header_address = {header_row, 5'b00000} + {1'b0, header_row, 4'b0000} + {3'b000, header_word};

    assign is_header = mode == EXPECT_HEADER;
    assign is_data = mode == TEMPLATE_DATA;

    // A read waits until its answer register is free, so answers leave in command order.
    assign read_free = !reg_rd_q && !resp_valid_q;
    assign template_free = !tpl_valid_q || tpl_wr_ready;

    // Register commands wait for the template write ahead of them, so every command takes effect in packet order.
    always_comb begin
        if (is_header && (opcode == OPCODE_READ)) begin
            beat_done = beat_valid && read_free && template_free;
        end else if (is_header && (opcode == OPCODE_WRITE)) begin
            beat_done = beat_valid && template_free;
        end else if (is_data && !position_end) begin
            beat_done = beat_valid && template_free;
        end else begin
            beat_done = beat_valid;
        end
    end

    assign data_write = beat_done && is_data && !position_end;

    // Malformed packets
    always_comb begin
        case (opcode)
            OPCODE_TEMPLATE: header_error = beat_last || !header_in_range;
            OPCODE_WRITE: header_error = !beat_last;
            OPCODE_READ: header_error = !beat_last;
            default: header_error = 1'b1;
        endcase
    end

    assign data_error = is_data && position_end;

    // Mode for the rest of a packet
    always_comb begin
        if (beat_last) begin
            header_mode = EXPECT_HEADER;
        end else if ((opcode == OPCODE_TEMPLATE) && header_in_range) begin
            header_mode = TEMPLATE_DATA;
        end else begin
            header_mode = DROP_REST;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= EXPECT_HEADER;
        end else if (!ohp_rst_n_tx) begin
            mode <= EXPECT_HEADER;
        end else if (beat_done) begin
            if (beat_last) begin
                mode <= EXPECT_HEADER;
            end else if (is_header) begin
                mode <= header_mode;
            end else if (data_error) begin
                mode <= DROP_REST;
            end
        end
    end

    // TEMPLATE POSITION
    // Stepping runs through slices, then words, then rows. Word 47 steps to word 0 of the next row,
    // which is the next address, so the position is kept as the address itself.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_page <= 1'b0;
            position_address <= '0;
            position_slice <= '0;
            position_end <= 1'b0;
        end else if (beat_done && is_header) begin
            position_page <= beat_data[56];
            position_address <= header_address;
            position_slice <= header_slice;
            position_end <= 1'b0;
        end else if (data_write) begin
            if (position_slice != LAST_SLICE) begin
                position_slice <= position_slice + 1'b1;
            end else if (position_address != LAST_PAGE_ADDRESS) begin
                position_slice <= '0;
                position_address <= position_address + 1'b1;
            end else begin
                position_end <= 1'b1;
            end
        end
    end

    // TEMPLATE WRITE
    logic [9:0]  tpl_addr_q;
    logic [2:0]  tpl_slice_q;
    logic [63:0] tpl_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tpl_valid_q <= 1'b0;
            tpl_addr_q <= '0;
            tpl_slice_q <= '0;
            tpl_data_q <= '0;
        end else if (!ohp_rst_n_tx) begin
            tpl_valid_q <= 1'b0;
        end else if (data_write) begin
            tpl_valid_q <= 1'b1;
            tpl_addr_q <= {position_page, position_address};
            tpl_slice_q <= position_slice;
            tpl_data_q <= beat_data;
        end else if (tpl_wr_ready) begin
            tpl_valid_q <= 1'b0;
        end
    end

    assign tpl_wr_valid = tpl_valid_q;
    assign tpl_wr_addr = tpl_addr_q;
    assign tpl_wr_slice = tpl_slice_q;
    assign tpl_wr_data = tpl_data_q;

    // REGISTER ACCESS
    logic [7:0]  reg_index_q;
    logic [31:0] reg_data_q;
    logic [31:0] resp_data_q;
    logic        error_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_wr_q <= 1'b0;
            reg_rd_q <= 1'b0;
            reg_index_q <= '0;
            reg_data_q <= '0;
        end else if (!ohp_rst_n_tx) begin
            reg_wr_q <= 1'b0;
            reg_rd_q <= 1'b0;
        end else begin
            reg_wr_q <= beat_done && is_header && (opcode == OPCODE_WRITE);
            reg_rd_q <= beat_done && is_header && (opcode == OPCODE_READ);
            if (beat_done && is_header) begin
                reg_index_q <= beat_data[39:32];
                reg_data_q <= beat_data[31:0];
            end
        end
    end

    assign reg_wr_valid = reg_wr_q;
    assign reg_rd_valid = reg_rd_q;
    assign reg_index = reg_index_q;
    assign reg_wr_data = reg_data_q;

    // Answer held until the response FIFO takes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_valid_q <= 1'b0;
            resp_data_q <= '0;
        end else if (!ohp_rst_n_tx) begin
            resp_valid_q <= 1'b0;
        end else if (reg_rd_q) begin
            resp_valid_q <= 1'b1;
            resp_data_q <= reg_rd_data;
        end else if (resp_ready) begin
            resp_valid_q <= 1'b0;
        end
    end

    assign resp_valid = resp_valid_q;
    assign resp_data = resp_data_q;

    // Command error pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q <= 1'b0;
        end else if (!ohp_rst_n_tx) begin
            error_q <= 1'b0;
        end else begin
            error_q <= beat_done && ((is_header && header_error) || data_error);
        end
    end

    assign cmd_error = error_q;

endmodule
