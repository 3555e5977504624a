// Gate-level sweep of tx_rst_n across the tx_clk period with template writes in flight.
`timescale 1ns/1ps

module reset_sweep_tb;

    localparam real    TX_PERIOD = 9.645;
    localparam real    OHP_PERIOD = 16.0;
    localparam real    OHP_START = 3.217;       // any offset, the clocks are asynchronous
    localparam real    RESET_LENGTH = 310.0;    // 32 tx_clk and 16 ohp_clk cycles
    localparam real    SAMPLE_DELAY = 6.0;      // macro pins settled after a tx_clk edge
    localparam int     SLICES = 6;
    localparam int     DEPTH = 1024;
    localparam int     SLOTS = SLICES * DEPTH;
    localparam int     PAGE_SLOTS = 9 * 48 * SLICES;
    localparam int     MAX_BEATS = 4096;
    localparam int     FRAME_CYCLES = 12960;
    localparam int     B2_FIRST = 432;
    localparam int     B2_LAST = 447;
    localparam int     REPORTED = 12;          // wrong words printed per reset

    logic          tx_clk = 1'b0;
    logic          ohp_clk = 1'b0;
    logic          tx_rst_n = 1'b0;
    logic          ohp_rst_n = 1'b0;
    logic [63:0]   ohp_in_data = '0;
    logic          ohp_in_last = 1'b0;
    logic          ohp_in_valid = 1'b0;
    logic          ohp_rd_ready = 1'b1;
    wire           ohp_in_ready;
    wire  [31:0]   ohp_rd_data;
    wire           ohp_rd_valid;
    wire  [383:0]  line_data;
    wire           line_fp;
    wire           spe_ready;
    wire           spe_fp;
    wire  [15:0]   scan_out;

    ipoh_txf dut (
        .tx_clk       (tx_clk),
        .tx_rst_n     (tx_rst_n),
        .ohp_clk      (ohp_clk),
        .ohp_rst_n    (ohp_rst_n),
        .spe_data     (384'd0),
        .spe_valid    (1'b1),
        .spe_ready    (spe_ready),
        .spe_fp       (spe_fp),
        .line_data    (line_data),
        .line_fp      (line_fp),
        .ohp_in_data  (ohp_in_data),
        .ohp_in_last  (ohp_in_last),
        .ohp_in_valid (ohp_in_valid),
        .ohp_in_ready (ohp_in_ready),
        .ohp_rd_data  (ohp_rd_data),
        .ohp_rd_valid (ohp_rd_valid),
        .ohp_rd_ready (ohp_rd_ready),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // CLOCKS
    initial begin
        forever begin
            #4.823 tx_clk = 1'b1;
            #4.822 tx_clk = 1'b0;
        end
    end

    initial begin
        #(OHP_START);
        forever begin
            #(OHP_PERIOD / 2.0) ohp_clk = 1'b1;
            #(OHP_PERIOD / 2.0) ohp_clk = 1'b0;
        end
    end

    int       tx_edges = 0;
    realtime  tx_edge_time = 0;
    int       errors = 0;
    int       failures = 0;

    always @(posedge tx_clk) begin
        tx_edges++;
        tx_edge_time = $realtime;
    end

    function automatic void fail(string message);
        failures++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // A sweep whose stimulus did not work judges nothing, so it stops there.
    task automatic abort(string message);
        fail(message);
        $display("SWEEP FAIL");
        $finish;
    endtask

    // TEMPLATE ARRAYS
    // Slot s * 1024 + a is address a of slice s, read and written in the kit model's array.
    function automatic logic [63:0] template_word(int slot);
        int a;
        a = slot % DEPTH;
        case (slot / DEPTH)
            0: return dut.slice_0.i_SRAM_1P_behavioral_bm_bist.memory[a];
            1: return dut.slice_1.i_SRAM_1P_behavioral_bm_bist.memory[a];
            2: return dut.slice_2.i_SRAM_1P_behavioral_bm_bist.memory[a];
            3: return dut.slice_3.i_SRAM_1P_behavioral_bm_bist.memory[a];
            4: return dut.slice_4.i_SRAM_1P_behavioral_bm_bist.memory[a];
            default: return dut.slice_5.i_SRAM_1P_behavioral_bm_bist.memory[a];
        endcase
    endfunction

    task automatic load_word(int slot, logic [63:0] value);
        int a;
        a = slot % DEPTH;
        case (slot / DEPTH)
            0: dut.slice_0.i_SRAM_1P_behavioral_bm_bist.memory[a] = value;
            1: dut.slice_1.i_SRAM_1P_behavioral_bm_bist.memory[a] = value;
            2: dut.slice_2.i_SRAM_1P_behavioral_bm_bist.memory[a] = value;
            3: dut.slice_3.i_SRAM_1P_behavioral_bm_bist.memory[a] = value;
            4: dut.slice_4.i_SRAM_1P_behavioral_bm_bist.memory[a] = value;
            default: dut.slice_5.i_SRAM_1P_behavioral_bm_bist.memory[a] = value;
        endcase
    endtask

    function automatic string slot_name(int slot);
        int a;
        a = slot % DEPTH;
        if (a % 512 < 432) begin
            return $sformatf("slice %0d address %0d (page %0d row index %0d word %0d)", slot / DEPTH, a, a / 512,
                             (a % 512) / 48, (a % 512) % 48);
        end
        return $sformatf("slice %0d address %0d", slot / DEPTH, a);
    endfunction

    // MACRO PINS
    // What the input registers present to the macros, seen after each tx_clk edge.
    logic [5:0] pin_write;
    logic [5:0] pin_read;
    logic [9:0] pin_address [6];
    int         sample_edge = 0;
    byte        activity [64];                // by edge modulo 64: W host write, B six slices, R read, - none

    always @(posedge tx_clk) begin
        #(SAMPLE_DELAY);
        pin_write = {dut.slice_5.A_MEN && dut.slice_5.A_WEN, dut.slice_4.A_MEN && dut.slice_4.A_WEN,
                     dut.slice_3.A_MEN && dut.slice_3.A_WEN, dut.slice_2.A_MEN && dut.slice_2.A_WEN,
                     dut.slice_1.A_MEN && dut.slice_1.A_WEN, dut.slice_0.A_MEN && dut.slice_0.A_WEN};
        pin_read = {dut.slice_5.A_MEN && dut.slice_5.A_REN, dut.slice_4.A_MEN && dut.slice_4.A_REN,
                    dut.slice_3.A_MEN && dut.slice_3.A_REN, dut.slice_2.A_MEN && dut.slice_2.A_REN,
                    dut.slice_1.A_MEN && dut.slice_1.A_REN, dut.slice_0.A_MEN && dut.slice_0.A_REN};
        pin_address[0] = dut.slice_0.A_ADDR;
        pin_address[1] = dut.slice_1.A_ADDR;
        pin_address[2] = dut.slice_2.A_ADDR;
        pin_address[3] = dut.slice_3.A_ADDR;
        pin_address[4] = dut.slice_4.A_ADDR;
        pin_address[5] = dut.slice_5.A_ADDR;
        sample_edge = tx_edges;
        activity[sample_edge % 64] = pin_write == 6'h3F ? "B" : pin_write != 0 ? "W" : pin_read != 0 ? "R" : "-";
    end

    // HOST BEATS
    logic [63:0] beat_data [MAX_BEATS];
    bit          beat_last [MAX_BEATS];
    int          beat_slot [MAX_BEATS];        // template slot of a data beat, else -1
    int          beats = 0;                    // queued
    int          next_beat = 0;                // offered or next to offer
    int          beat_limit = 0;               // the host offers beats below this index
    bit          offering = 1'b0;
    int          accepted = 0;
    int          responses = 0;

    function automatic void push_beat(logic [63:0] data, bit last, int slot);
        if (beats >= MAX_BEATS) begin
            fail("beat store full");
            return;
        end
        beat_data[beats] = data;
        beat_last[beats] = last;
        beat_slot[beats] = slot;
        beats++;
    endfunction

    function automatic void push_read(logic [7:0] index);
        push_beat({4'd3, 20'h0, index, 32'h0}, 1'b1, -1);
    endfunction

    function automatic void push_write(logic [7:0] index, logic [31:0] value);
        push_beat({4'd2, 20'h0, index, value}, 1'b1, -1);
    endfunction

    // A run of template beats from a place in a page (counted in slices), in packets of at most size beats.
    function automatic void push_template_run(int page, int first, int count, int size);
        int place;
        int row;
        int word;
        int slice;
        logic [63:0] header;
        place = first;
        while (place < first + count) begin
            row = place / (48 * SLICES);
            word = (place / SLICES) % 48;
            slice = place % SLICES;
            header = '0;
            header[63:60] = 4'd1;
            header[56] = page[0];
            header[51:48] = row[3:0];
            header[45:40] = word[5:0];
            header[34:32] = slice[2:0];
            push_beat(header, 1'b0, -1);
            for (int i = 0; i < size && place < first + count; i++) begin
                row = place / (48 * SLICES);
                word = (place / SLICES) % 48;
                slice = place % SLICES;
                push_beat({$urandom, $urandom}, i == size - 1 || place == first + count - 1,
                          slice * DEPTH + page * 512 + row * 48 + word);
                place++;
            end
        end
    endfunction

    function automatic void clear_beats();
        beats = 0;
        next_beat = 0;
        beat_limit = 0;
    endfunction

    // The host drives on the falling edge, half a period ahead of the port's input budget.
    always @(negedge ohp_clk) begin
        if (!offering && next_beat < beat_limit && next_beat < beats) begin
            offering = 1'b1;
        end
        ohp_in_valid = offering;
        ohp_in_data = offering ? beat_data[next_beat] : 64'd0;
        ohp_in_last = offering ? beat_last[next_beat] : 1'b0;
    end

    // Transfers take place at the clock pin edge, before any output of the block can change.
    always @(posedge ohp_clk) begin
        if (offering && ohp_in_ready) begin
            next_beat++;
            accepted++;
            offering = 1'b0;
        end
        if (ohp_rd_valid && ohp_rd_ready) begin
            responses++;
        end
    end

    // RESET
    int          reset_edge = -1;              // tx_clk edge after which tx_rst_n falls, -1 for none
    real         reset_phase = 0.0;
    realtime     reset_time = 0;
    string       phase_name;
    string       pins_at_reset;

    // The shadow holds every word as the checks last found it.
    logic [63:0] shadow [SLOTS];
    logic [63:0] at_reset [MAX_BEATS];

    int          closed_at = 0;               // beats accepted before the reset ended

    task automatic assert_reset_at_edge();
        wait (tx_edges >= reset_edge);
        #(reset_phase - ($realtime - tx_edge_time));
        reset_time = $realtime;
        tx_rst_n = 1'b0;
        for (int i = 0; i < beats; i++) begin
            if (beat_slot[i] >= 0) at_reset[i] = template_word(beat_slot[i]);
        end

        // The packet in progress is completed after the reset, so that the port discards the rest of it.
        beat_limit = next_beat;
        while (beat_limit < beats && beat_limit > 0 && !beat_last[beat_limit - 1]) beat_limit++;
        if (offering && beat_limit == next_beat) beat_limit++;
        while (beat_limit < beats && beat_limit > 0 && !beat_last[beat_limit - 1]) beat_limit++;
        wait (sample_edge >= reset_edge + 4);
        pins_at_reset = "";
        for (int edge_number = reset_edge - 3; edge_number <= reset_edge + 4; edge_number++) begin
            pins_at_reset = $sformatf("%s%c", pins_at_reset, activity[edge_number % 64]);
        end
        #(RESET_LENGTH - ($realtime - reset_time));
        if (ohp_in_ready) fail($sformatf("%s: ohp_in_ready high in tx_rst_n", phase_name));
        closed_at = next_beat;
        tx_rst_n = 1'b1;
    endtask

    task automatic wait_port_idle();
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while (quiet < 8) begin
            @(posedge ohp_clk);
            waited++;
            if (ohp_in_ready && !offering && next_beat >= beat_limit && !ohp_rd_valid) quiet++;
            else quiet = 0;
            if (waited > 2000) begin
                abort($sformatf("port not idle: ready %b, beat %0d of %0d, response valid %b", ohp_in_ready,
                                next_beat, beat_limit, ohp_rd_valid));
            end
        end
    endtask

    // CHECK
    // A word written by a beat that the port accepted before the reset ended may hold the value that it held
    // when tx_rst_n fell or the beat's data. Every other word must hold what it held before the reset. In the
    // line cases the B2 words take any value.
    logic [63:0]  expected [SLOTS];
    logic [63:0]  other [SLOTS];
    bit           either [SLOTS];

    task automatic check_template(bit b2_free, int closed_beats);
        int           wrong;
        int           early;
        int           written;
        int           kept;
        int           discarded;
        int           slot;
        int           a;
        logic [63:0]  found;
        string        note;

        for (int i = 0; i < SLOTS; i++) begin
            expected[i] = shadow[i];
            either[i] = 1'b0;
        end
        early = 0;
        written = 0;
        kept = 0;
        discarded = 0;
        for (int i = 0; i < beats; i++) begin
            slot = beat_slot[i];
            if (slot < 0) continue;
            if (i < closed_beats) begin
                expected[slot] = at_reset[i];
                other[slot] = beat_data[i];
                either[slot] = at_reset[i] !== beat_data[i];
                if (at_reset[i] === beat_data[i]) early++;
            end else if (i < next_beat) begin
                discarded++;
            end
        end

        wrong = 0;
        for (int i = 0; i < SLOTS; i++) begin
            found = template_word(i);
            shadow[i] = found;
            a = i % DEPTH;
            if (b2_free && a >= B2_FIRST && a <= B2_LAST) continue;
            if (found === expected[i]) begin
                if (either[i]) kept++;
                continue;
            end
            if (either[i] && found === other[i]) begin
                written++;
                continue;
            end
            wrong++;
            if (wrong <= REPORTED) begin
                note = "";
                for (int j = 0; j < beats; j++) begin
                    if (beat_slot[j] >= 0 && beat_data[j] === found) begin
                        note = $sformatf(", the data of the write to %s", slot_name(beat_slot[j]));
                    end
                end
                if (either[i]) begin
                    $display("WRONG %s %s: %s, expected %h or %h, found %h%s", phase_name, slot_name(i),
                             "in flight", expected[i], other[i], found, note);
                end else begin
                    $display("WRONG %s %s: expected %h, found %h%s", phase_name, slot_name(i), expected[i],
                             found, note);
                end
            end
        end
        errors += wrong;
        $display("PINS %s: macro inputs taken at edges -3 to +4, 0 being the last edge before the reset: %s",
                 phase_name, pins_at_reset);
        $display({"RESET %s at %0.3f ns: %0d beats accepted before the reset ended, %0d of their words written before ",
                  "it fell, %0d in flight (%0d written, %0d not), %0d discarded after it, %0d wrong words"},
                 phase_name, reset_time, closed_beats, early, kept + written, written, kept, discarded, wrong);
        $fflush;
        if (kept + written == 0) fail($sformatf("%s: no template write was in flight at the reset", phase_name));
    endtask

    // HOST WRITE SWEEP
    // Eight reads with ohp_rd_ready low fill the response FIFO and stop the decoder, the template packets behind
    // them fill the command FIFO, and raising ohp_rd_ready then lets the writes run in every tx_clk cycle. The
    // reset falls at the chosen phase after the edge that follows the second written cycle.
    task automatic host_phase(int index, real step);
        int run;
        int waited;
        int page;
        wait_port_idle();
        clear_beats();
        reset_phase = index * step;
        if (reset_phase >= TX_PERIOD) abort($sformatf("host phase %0d is beyond the tx_clk period", index));
        phase_name = $sformatf("host phase %0d (%0.3f ns)", index, reset_phase);
        page = $urandom_range(0, 1);
        for (int i = 0; i < 8; i++) push_read(8'd0);
        push_template_run(page, $urandom_range(0, PAGE_SLOTS - 400), 400, 40);
        @(negedge ohp_clk);
        ohp_rd_ready = 1'b0;
        beat_limit = beats;

        // command FIFO full
        waited = 0;
        run = 0;
        while (run < 4) begin
            @(posedge ohp_clk);
            run = (offering && !ohp_in_ready) ? run + 1 : 0;
            if (++waited > 400) begin
                abort($sformatf("%s: the command FIFO never filled", phase_name));
            end
        end
        @(negedge ohp_clk);
        ohp_rd_ready = 1'b1;

        // writes in consecutive cycles
        waited = 0;
        run = 0;
        while (run < 2) begin
            @(posedge tx_clk);
            #(SAMPLE_DELAY + 0.1);
            run = (pin_write != 0) ? run + 1 : 0;
            if (++waited > 400) begin
                abort($sformatf("%s: no host writes after the decoder was released", phase_name));
            end
        end
        reset_edge = sample_edge + 1;
        assert_reset_at_edge();
        wait_port_idle();
        repeat (16) @(posedge tx_clk);
        check_template(1'b0, closed_at);
    endtask

    // LINE CASES
    // The line runs unscrambled on zero SPE words, so that few nets toggle, while the host streams template
    // writes into page 1 behind the CONTROL write. The reset falls a given number of cycles after a marker
    // seen at the macro pins: the first zero write of the start sequence, the first insertion read of the
    // frame, or the first B2 copy at its end.
    typedef enum int {START, READS, COPY} line_case_t;

    task automatic line_phase(line_case_t kind, int index, real phase, int offset);
        int   waited;
        int   found;
        int   frame_start;
        bit   started;
        wait_port_idle();
        clear_beats();
        reset_phase = phase;
        case (kind)
            START: phase_name = "start";
            READS: phase_name = "reads";
            default: phase_name = "copy";
        endcase
        phase_name = $sformatf("%s phase %0d (%0.3f ns, %0d cycles on)", phase_name, index, phase, offset);
        push_write(8'd1, 32'h0000_0001);
        if (kind != COPY) push_template_run(1, $urandom_range(0, PAGE_SLOTS - 600), 600, 40);
        beat_limit = beats;

        // marker
        waited = 0;
        found = 0;
        started = 1'b0;
        frame_start = 0;
        while (!found) begin
            @(posedge tx_clk);
            #(SAMPLE_DELAY + 0.1);
            if (line_fp && !started) begin
                started = 1'b1;
                frame_start = tx_edges;
            end
            case (kind)
                START: found = pin_write == 6'h3F && pin_address[0] == B2_FIRST;
                READS: found = started && pin_read != 0;
                default: found = started && pin_write == 6'h3F && pin_address[0] == B2_FIRST;
            endcase

            // host writes for the last 400 cycles of the frame
            if (kind == COPY && started && tx_edges == frame_start + FRAME_CYCLES - 400) begin
                push_template_run(1, $urandom_range(0, PAGE_SLOTS - 600), 600, 40);
                beat_limit = beats;
            end
            if (++waited > FRAME_CYCLES + 2000) begin
                abort($sformatf("%s: marker never seen", phase_name));
            end
        end
        reset_edge = sample_edge + offset;
        assert_reset_at_edge();
        wait_port_idle();
        repeat (16) @(posedge tx_clk);
        check_template(1'b1, closed_at);
    endtask

    // MAIN
    // The host sweep takes phases host_first and on, step_ps apart. The line cases take their phases from
    // line_total or copy_total spread evenly over the period, and a job runs the share from its first.
    initial begin : main
        int      host_first;
        int      host_count;
        int      step_ps;
        int      seed;
        int      line_first;
        int      line_count;
        int      line_total;
        int      copy_first;
        int      copy_count;
        int      copy_total;
        real     step;
        realtime started;
        string   delays;

        host_first = 0;
        host_count = 0;
        step_ps = 100;
        seed = 1;
        line_first = 0;
        line_count = 0;
        line_total = 1;
        copy_first = 0;
        copy_count = 0;
        copy_total = 1;
        void'($value$plusargs("host_first=%d", host_first));
        void'($value$plusargs("host_count=%d", host_count));
        void'($value$plusargs("step_ps=%d", step_ps));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("line_first=%d", line_first));
        void'($value$plusargs("line_count=%d", line_count));
        void'($value$plusargs("line_total=%d", line_total));
        void'($value$plusargs("copy_first=%d", copy_first));
        void'($value$plusargs("copy_count=%d", copy_count));
        void'($value$plusargs("copy_total=%d", copy_total));
        void'($urandom(seed));
        step = step_ps / 1000.0;
        if (!$value$plusargs("sdf=%s", delays)) abort("no SDF given (+sdf=FILE)");
        $sdf_annotate(delays, dut);
        $display("SWEEP delays from %s", delays);
        $fflush;

        // Template contents before the first reset
        for (int i = 0; i < SLOTS; i++) begin
            shadow[i] = {$urandom, $urandom};
            load_word(i, shadow[i]);
        end

        // POWER-UP RESET
        #(2.0 * RESET_LENGTH);
        tx_rst_n = 1'b1;
        ohp_rst_n = 1'b1;
        started = $realtime;
        wait_port_idle();
        for (int i = 0; i < SLOTS; i++) begin
            if (template_word(i) !== shadow[i]) begin
                fail($sformatf("%s changed in the power-up reset", slot_name(i)));
                shadow[i] = template_word(i);
            end
        end

        // SWEEPS
        for (int i = host_first; i < host_first + host_count; i++) begin
            host_phase(i, step);
        end
        // The offsets spread the resets over the 16 zero writes, the 16 reads of row 1 and the 16 copies, and
        // just past each, where the host writes take the port again.
        for (int i = line_first; i < line_first + line_count; i++) begin
            line_phase(START, i, (i + 0.5) * TX_PERIOD / line_total, 3 + (7 * i) % 15);
            line_phase(READS, i, (i + 0.5) * TX_PERIOD / line_total, 4 + (7 * i) % 16);
        end
        for (int i = copy_first; i < copy_first + copy_count; i++) begin
            line_phase(COPY, i, (i + 0.5) * TX_PERIOD / copy_total, 2 + (7 * i) % 16);
        end

        $display("SWEEP %0d wrong words, %0d other errors, %0d beats, %0d responses, %0.1f us simulated",
                 errors, failures, accepted, responses, ($realtime - started) / 1000.0);
        if (errors == 0 && failures == 0) $display("SWEEP PASS");
        else $display("SWEEP FAIL");
        $finish;
    end

endmodule
