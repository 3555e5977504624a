// Overhead port receive side with packet tracking and answers for lost reads.
module txf_ohp_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tx_rst_n_ohp,
    input  logic [63:0] ohp_in_data,
    input  logic        ohp_in_last,
    input  logic        ohp_in_valid,
    output logic        ohp_in_ready,
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [64:0] cmd_data,
    input  logic        resp_valid,
    output logic        resp_ready,
    input  logic [31:0] resp_data,
    output logic [31:0] ohp_rd_data,
    output logic        ohp_rd_valid,
    input  logic        ohp_rd_ready
);

    localparam logic [3:0] OPCODE_READ = 4'd3;
    localparam logic [31:0] LOST_READ_WORD = 32'hBAD0_BAD0;

    logic        in_packet;
    logic        discard;
    logic [7:0]  reads_open;      // accepted and not answered, room for several tx_clk resets
    logic [7:0]  reads_lost;      // error words still to load
    logic        answer_valid;
    logic [31:0] answer_data;
    logic        beat_accepted;
    logic        read_header;
    logic        in_packet_next;
    logic        answer_taken;
    logic        answer_free;
    logic        load_lost;
    logic        load_response;
    logic [7:0]  reads_open_next;

    // BEAT TRACKING
    // The command FIFO's ready is a flop that falls in either reset, so it is the port's ready as it is.
    assign ohp_in_ready = cmd_ready;
    assign beat_accepted = ohp_in_valid && cmd_ready;
    assign read_header = beat_accepted && !in_packet && (ohp_in_data[63:60] == OPCODE_READ);
    assign in_packet_next = beat_accepted ? !ohp_in_last : in_packet;

    // Beats of a packet cut by a tx_clk reset are accepted and dropped up to its last beat.
    assign cmd_valid = ohp_in_valid && !discard;
    assign cmd_data = {ohp_in_last, ohp_in_data};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            discard <= 1'b0;
        end else begin
            in_packet <= in_packet_next;
            discard <= in_packet_next && (discard || !tx_rst_n_ohp);
        end
    end

    // READ ANSWERS
    assign answer_taken = answer_valid && ohp_rd_ready;
    assign answer_free = !answer_valid || ohp_rd_ready;
    assign load_lost = tx_rst_n_ohp && answer_free && (reads_lost != '0);
    assign resp_ready = tx_rst_n_ohp && answer_free && (reads_lost == '0);
    assign load_response = resp_ready && resp_valid;
    assign reads_open_next = reads_open + 8'(read_header) - 8'(answer_taken);

    // Every read still open when the tx_clk reset is seen is lost with the FIFOs, including the answer
    // on the port, so each one is answered with the error word before any new response.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_open <= '0;
            reads_lost <= '0;
        end else begin
            reads_open <= reads_open_next;
            if (!tx_rst_n_ohp) begin
                reads_lost <= reads_open_next;
            end else if (load_lost) begin
                reads_lost <= reads_lost - 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            answer_data <= '0;
        end else begin
            if (!tx_rst_n_ohp) begin
                answer_valid <= 1'b0;
            end else if (load_lost || load_response) begin
                answer_valid <= 1'b1;
            end else if (answer_taken) begin
                answer_valid <= 1'b0;
            end

            if (load_lost) begin
                answer_data <= LOST_READ_WORD;
            end else if (load_response) begin
                answer_data <= resp_data;
            end
        end
    end

    assign ohp_rd_valid = answer_valid;
    assign ohp_rd_data = answer_data;

endmodule
