// Template port arbiter, one access per cycle into the memory input registers.
module txf_template_ctl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         read_next,        // accesses due in the next cycle
    input  logic         copy_next,
    input  logic         zero_next,
    input  logic         read_valid,       // insertion read, from the frame timer
    input  logic [9:0]   read_address,
    input  logic         copy_valid,       // B2 copy, from the accumulators
    input  logic [3:0]   copy_group,
    input  logic [383:0] copy_data,
    input  logic         zero_valid,       // start sequence
    input  logic [3:0]   zero_group,
    input  logic         tpl_wr_valid,     // host write, from the command decoder
    output logic         tpl_wr_ready,
    input  logic [9:0]   tpl_wr_addr,
    input  logic [2:0]   tpl_wr_slice,
    input  logic [63:0]  tpl_wr_data,
    output logic         mem_read,
    output logic [5:0]   mem_write,        // bit s for slice s
    output logic [9:0]   mem_address,
    output logic [383:0] mem_write_data
);

    localparam logic [5:0] B2_BASE = 6'b011011;   // B2 words 432 to 447

    // PRIORITY
    // The ready to the command decoder is a register, set from the accesses that are due a cycle ahead.
    // It equals a port with no read, copy or zero write in this cycle.
    logic port_taken;
    logic host_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_taken <= 1'b0;
        end else begin
            port_taken <= read_next || copy_next || zero_next;
        end
    end

    assign tpl_wr_ready = !port_taken;
    assign host_write   = tpl_wr_valid && tpl_wr_ready;

    // ACCESS
    logic [5:0] host_slice;

    assign host_slice = 6'(1) << tpl_wr_slice;

    // The reset holds the macro enables off from the edge at which it asserts, so the input registers
    // take no access while the registers behind this arbiter are being cleared.
    always_comb begin
        mem_read    = read_valid;
        mem_write   = '0;
        mem_address = tpl_wr_addr;
        if (!rst_n) begin
            mem_read = 1'b0;
        end else if (read_valid) begin
            mem_address = read_address;
        end else if (copy_valid) begin
            mem_write   = '1;
            mem_address = {B2_BASE, copy_group};
        end else if (zero_valid) begin
            mem_write   = '1;
            mem_address = {B2_BASE, zero_group};
        end else if (host_write) begin
            mem_write = host_slice;
        end
    end

    // WRITE DATA
    // Host data is repeated across the slices and only the enabled slice takes it. Each slice has its
    // own copy and zero selects, registered from the same flags as copy_valid and zero_valid, so no
    // select drives more than one slice's 64 gates. The keep attribute stops synthesis from merging them.
    for (genvar s = 0; s < 6; s++) begin : g_slice
        logic copy_select;
        logic zero_select;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                copy_select <= 1'b0;
                zero_select <= 1'b0;
            end else begin
                copy_select <= copy_next;
                zero_select <= zero_next;
            end
        end

        assign mem_write_data[383-64*s -: 64] = copy_select ? copy_data[383-64*s -: 64]
                                                            : tpl_wr_data & {64{!zero_select}};
    end

endmodule
