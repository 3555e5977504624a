// Frame-synchronous 1+x^6+x^7 scrambler, 384 keystream bits a cycle, into the line register.
module txf_scrambler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         line_rst_n,       // asynchronous copy, for the line register
    input  logic         line_first,       // stage D slot info
    input  logic         scramble_seed,
    input  logic         scramble_word,
    input  logic [383:0] insert_data,
    output logic [383:0] line_data,
    output logic         line_fp
);

    localparam int WIDTH = 384;

    // KEYSTREAM MATRICES
    // Bit k of the stream as a set of taps on the seven state bits, which hold stream bits 0 to 6.
    function automatic logic [6:0] stream_taps(input int position);
        logic [6:0][6:0] window;
        logic [6:0]      next_taps;
        for (int j = 0; j < 7; j++) begin
            window[j] = 7'(1) << j;
        end
        for (int k = 7; k <= position; k++) begin
            next_taps = window[1] ^ window[0];
            for (int j = 0; j < 6; j++) begin
                window[j] = window[j+1];
            end
            window[6] = next_taps;
        end
        if (position < 7) begin
            stream_taps = window[position];
        end else begin
            stream_taps = window[6];
        end
    endfunction

    // CONTROLS
    logic first_q;
    logic seed_q;
    logic scramble_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q    <= 1'b0;
            seed_q     <= 1'b0;
            scramble_q <= 1'b0;
        end else begin
            first_q    <= line_first;
            seed_q     <= scramble_seed;
            scramble_q <= scramble_word;
        end
    end

    // KEYSTREAM
    // The seed slot, row 1 word 48, starts from all ones.
    logic [6:0]       state;
    logic [6:0]       word_state;
    logic [6:0]       next_state;
    logic [WIDTH-1:0] keystream;

    assign word_state = seed_q ? 7'h7f : state;

    for (genvar i = 0; i < WIDTH; i++) begin : g_stream
        localparam logic [6:0] TAPS = stream_taps(i);
        assign keystream[WIDTH-1-i] = ^(word_state & TAPS);
    end

    for (genvar j = 0; j < 7; j++) begin : g_state
        localparam logic [6:0] TAPS = stream_taps(WIDTH + j);
        assign next_state[j] = ^(word_state & TAPS);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 7'h7f;
        end else begin
            state <= next_state;
        end
    end

    // LINE REGISTER
    always_ff @(posedge clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            line_data <= '0;
            line_fp   <= 1'b0;
        end else begin
            line_data <= insert_data ^ (keystream & {WIDTH{scramble_q}});
            line_fp   <= first_q;
        end
    end

endmodule
