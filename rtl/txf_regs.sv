// Control, status and frame count registers.
module txf_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_wr_valid,
    input  logic        reg_rd_valid,
    input  logic [7:0]  reg_index,
    input  logic [31:0] reg_wr_data,
    output logic [31:0] reg_rd_data,
    input  logic        cmd_error,
    input  logic        underrun,
    input  logic        frame_start,
    output logic        tx_enable,
    output logic        scramble_enable,
    output logic        page_mode,
    output logic        page_select,
    output logic        b1_source,
    output logic        b2_source,
    output logic        ais_line,
    output logic [7:0]  a1a2_mask,
    output logic [7:0]  b1_mask,
    output logic [7:0]  b2_mask
);

    localparam logic [7:0] INDEX_ID = 8'd0;
    localparam logic [7:0] INDEX_CONTROL = 8'd1;
    localparam logic [7:0] INDEX_MASK = 8'd2;
    localparam logic [7:0] INDEX_STATUS = 8'd3;
    localparam logic [7:0] INDEX_FRAME_COUNT = 8'd4;
    localparam logic [31:0] ID_VALUE = 32'h0768_0100;
    localparam logic [6:0] CONTROL_RESET = 7'b0000010;   // scrambler on, transmit off

    logic [6:0]  control;
    logic [23:0] mask;
    logic        underrun_seen;
    logic        error_seen;
    logic [31:0] frame_count;
    logic        write_control;
    logic        write_mask;
    logic        write_status;
    logic        write_writable;
    logic        read_mapped;
    logic        access_error;
    logic        error_event;
    logic [31:0] read_word;

    // WRITE DECODE
    assign write_control = reg_wr_valid && (reg_index == INDEX_CONTROL);
    assign write_mask = reg_wr_valid && (reg_index == INDEX_MASK);
    assign write_status = reg_wr_valid && (reg_index == INDEX_STATUS);
    assign write_writable = write_control || write_mask || write_status;
    assign read_mapped = reg_index <= INDEX_FRAME_COUNT;

    // Unmapped index, or a write to a read-only one
    assign access_error = (reg_wr_valid && !write_writable) || (reg_rd_valid && !read_mapped);
    assign error_event = cmd_error || access_error;

    // CONTROL AND MASK
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= CONTROL_RESET;
            mask <= '0;
        end else begin
            if (write_control) begin
                control <= reg_wr_data[6:0];
            end

            if (write_mask) begin
                mask <= reg_wr_data[23:0];
            end
        end
    end

    // STATUS
    // A write of one clears a bit, and an event in the same cycle keeps it set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_seen <= 1'b0;
            error_seen <= 1'b0;
        end else begin
            if (underrun) begin
                underrun_seen <= 1'b1;
            end else if (write_status && reg_wr_data[0]) begin
                underrun_seen <= 1'b0;
            end

            if (error_event) begin
                error_seen <= 1'b1;
            end else if (write_status && reg_wr_data[1]) begin
                error_seen <= 1'b0;
            end
        end
    end

    // FRAME COUNT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= '0;
        end else if (frame_start) begin
            frame_count <= frame_count + 1'b1;
        end
    end

    // READ MUX
    always_comb begin
        case (reg_index)
            INDEX_ID: read_word = ID_VALUE;
            INDEX_CONTROL: read_word = {25'd0, control};
            INDEX_MASK: read_word = {8'd0, mask};
            INDEX_STATUS: read_word = {30'd0, error_seen, underrun_seen};
            INDEX_FRAME_COUNT: read_word = frame_count;
            default: read_word = '0;
        endcase
    end

    assign reg_rd_data = read_word;

    // OUTPUTS
    assign tx_enable = control[0];
    assign scramble_enable = control[1];
    assign page_mode = control[2];
    assign page_select = control[3];
    assign b1_source = control[4];
    assign b2_source = control[5];
    assign ais_line = control[6];
    assign a1a2_mask = mask[7:0];
    assign b1_mask = mask[15:8];
    assign b2_mask = mask[23:16];

endmodule
