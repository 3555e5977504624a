// Asynchronous FIFO with reflected Gray pointers for any even depth.
module txf_async_fifo #(
    parameter int WIDTH = 65,
    parameter int DEPTH = 16,
    parameter int WR_RESET_CYCLES = 8,
    parameter int RD_RESET_CYCLES = 8
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_peer_rst_n,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_peer_rst_n,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

    // SIZES
    function automatic integer bits_for(input integer count);
        integer width;
        width = 1;
        while ((1 << width) < count) begin
            width = width + 1;
        end
        bits_for = width;
    endfunction

    // Positions count modulo twice the depth. Their code is the reflected Gray code of the next power of
    // two with its middle cut out, which keeps the wrap a one-bit change for every even modulus. The code
    // is offset so that position 0 reads as zero, the reset value of the synchronizers.
    localparam integer MODULUS = 2 * DEPTH;
    localparam integer CODE_WIDTH = bits_for(MODULUS);
    localparam integer INDEX_WIDTH = bits_for(DEPTH);
    localparam integer OFFSET = ((1 << CODE_WIDTH) - MODULUS) / 2;
    localparam logic [CODE_WIDTH-1:0] OFFSET_VALUE = OFFSET[CODE_WIDTH-1:0];
    localparam logic [CODE_WIDTH-1:0] DEPTH_VALUE = DEPTH[CODE_WIDTH-1:0];
    localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);
    localparam logic [CODE_WIDTH-1:0] OFFSET_GRAY = OFFSET_VALUE ^ (OFFSET_VALUE >> 1);

    function automatic logic [CODE_WIDTH-1:0] pointer_code(input logic lap, input logic [INDEX_WIDTH-1:0] index);
        logic [CODE_WIDTH-1:0] position;
        position = CODE_WIDTH'(index) + (lap ? DEPTH_VALUE : '0) + OFFSET_VALUE;
        pointer_code = position ^ (position >> 1) ^ OFFSET_GRAY;
    endfunction

    // STORAGE
    logic [WIDTH-1:0] storage [DEPTH];

    // POINTER STATE
    logic [WR_RESET_CYCLES-1:0] wr_reset_history;
    logic                       wr_clear;
    logic [INDEX_WIDTH-1:0]     wr_index;
    logic                       wr_lap;
    logic [CODE_WIDTH-1:0]      wr_code;
    logic [CODE_WIDTH-1:0]      wr_peer_code;    // read pointer, synchronized
    logic                       wr_ready_q;
    logic                       wr_push;
    logic                       wr_wrap;
    logic [INDEX_WIDTH-1:0]     wr_index_step;
    logic                       wr_lap_step;
    logic [CODE_WIDTH-1:0]      wr_flip;
    logic [INDEX_WIDTH-1:0]     wr_index_next;
    logic                       wr_lap_next;
    logic                       wr_full_hold;
    logic                       wr_full_step;
    logic                       wr_full_next;

    logic [RD_RESET_CYCLES-1:0] rd_reset_history;
    logic                       rd_clear;
    logic [INDEX_WIDTH-1:0]     rd_index;
    logic                       rd_lap;
    logic [CODE_WIDTH-1:0]      rd_code;
    logic [CODE_WIDTH-1:0]      rd_peer_code;    // write pointer, synchronized
    logic                       rd_valid_q;
    logic                       rd_pop;
    logic                       rd_wrap;
    logic [INDEX_WIDTH-1:0]     rd_index_step;
    logic                       rd_lap_step;
    logic [CODE_WIDTH-1:0]      rd_flip;
    logic [CODE_WIDTH-1:0]      rd_code_next;

    // WRITE DOMAIN
    // The own reset is sampled as data on purpose. These flops count how long it has been seen, through
    // two sampling stages, and are not reset themselves.
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge wr_clk) begin
        wr_reset_history <= {wr_reset_history[WR_RESET_CYCLES-2:0], wr_rst_n};
    end
    /* verilator lint_on SYNCASYNCNET */

    assign wr_clear = !wr_peer_rst_n || (wr_reset_history == '0);

    assign wr_push = wr_valid && wr_ready_q;

    // Pointer step
    assign wr_wrap = wr_index == LAST_INDEX;
    assign wr_index_step = wr_wrap ? '0 : wr_index + 1'b1;
    assign wr_lap_step = wr_lap ^ wr_wrap;

    // The code register flips one bit, chosen from the stable position alone, so a push enable that falls
    // with an asynchronous reset leaves either the old or the new code and never a third one.
    assign wr_flip = (pointer_code(wr_lap, wr_index) ^ pointer_code(wr_lap_step, wr_index_step)) & {CODE_WIDTH{wr_push}};

    // Pointer registers are cleared only synchronously.
    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_index <= '0;
            wr_lap <= 1'b0;
            wr_code <= '0;
        end else begin
            wr_index <= wr_index_next;
            wr_lap <= wr_lap_next;
            wr_code <= wr_code ^ wr_flip;
        end
    end

    // The entry under the write index holds no word while the port is ready, so it takes the input in
    // every such cycle and the push only moves the pointer. This keeps wr_valid, which comes late from
    // the input port, off the write enables of the array.
    always_ff @(posedge wr_clk) begin
        if (wr_ready_q) begin
            storage[wr_index] <= wr_data;
        end
    end

    txf_sync #(
        .WIDTH(CODE_WIDTH)
    ) u_read_code_sync (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_code),
        .q    (wr_peer_code)
    );

    // Full after this edge
    // Both outcomes come from the stable pointers, and the late push only selects between them.
    assign wr_index_next = wr_push ? wr_index_step : wr_index;
    assign wr_lap_next = wr_push ? wr_lap_step : wr_lap;
    assign wr_full_hold = wr_peer_code == pointer_code(!wr_lap, wr_index);
    assign wr_full_step = wr_peer_code == pointer_code(!wr_lap_step, wr_index_step);
    assign wr_full_next = wr_push ? wr_full_step : wr_full_hold;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ready_q <= 1'b0;
        end else begin
            wr_ready_q <= !wr_clear && !wr_full_next;
        end
    end

    assign wr_ready = wr_ready_q;

    // READ DOMAIN
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge rd_clk) begin
        rd_reset_history <= {rd_reset_history[RD_RESET_CYCLES-2:0], rd_rst_n};
    end
    /* verilator lint_on SYNCASYNCNET */

    assign rd_clear = !rd_peer_rst_n || (rd_reset_history == '0);

    assign rd_pop = rd_valid_q && rd_ready;

    assign rd_wrap = rd_index == LAST_INDEX;
    assign rd_index_step = rd_wrap ? '0 : rd_index + 1'b1;
    assign rd_lap_step = rd_lap ^ rd_wrap;
    assign rd_flip = (pointer_code(rd_lap, rd_index) ^ pointer_code(rd_lap_step, rd_index_step)) & {CODE_WIDTH{rd_pop}};
    assign rd_code_next = rd_code ^ rd_flip;

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_index <= '0;
            rd_lap <= 1'b0;
            rd_code <= '0;
        end else if (rd_pop) begin
            rd_index <= rd_index_step;
            rd_lap <= rd_lap_step;
            rd_code <= rd_code_next;
        end
    end

    txf_sync #(
        .WIDTH(CODE_WIDTH)
    ) u_write_code_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (wr_code),
        .q    (rd_peer_code)
    );

    // Not empty after this edge
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_valid_q <= 1'b0;
        end else begin
            rd_valid_q <= !rd_clear && (rd_peer_code != rd_code_next);
        end
    end

    assign rd_valid = rd_valid_q;

    // Words are read from the writer's array. The entry under the read index is stable while the
    // synchronized write pointer shows it written.
    assign rd_data = storage[rd_index];

endmodule
