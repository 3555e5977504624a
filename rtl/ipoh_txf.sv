// STS-768 transmit framer and overhead inserter.
module ipoh_txf #(
    parameter int OHP_FIFO_DEPTH = 8
) (
    input  logic         tx_clk,
    input  logic         tx_rst_n,
    input  logic         ohp_clk,
    input  logic         ohp_rst_n,
    input  logic [383:0] spe_data,
    input  logic         spe_valid,
    output logic         spe_ready,
    output logic         spe_fp,
    output logic [383:0] line_data,
    output logic         line_fp,
    input  logic [63:0]  ohp_in_data,
    input  logic         ohp_in_last,
    input  logic         ohp_in_valid,
    output logic         ohp_in_ready,
    output logic [31:0]  ohp_rd_data,
    output logic         ohp_rd_valid,
    input  logic         ohp_rd_ready,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // SCAN
    // The chains are stitched after placement, so the outputs are tied here.
    assign scan_out = '0;

    // RESETS
    logic tx_rst_n_tx;
    logic tx_rst_n_line;
    logic ohp_rst_n_ohp;
    logic ohp_rst_n_tx;
    logic tx_rst_n_ohp;

    // HOST SIDE NETS
    logic         cmd_in_valid;
    logic         cmd_in_ready;
    logic [64:0]  cmd_in_data;
    logic         cmd_out_valid;
    logic         cmd_out_ready;
    logic [64:0]  cmd_out_data;
    logic         resp_in_valid;
    logic         resp_in_ready;
    logic [31:0]  resp_in_data;
    logic         resp_out_valid;
    logic         resp_out_ready;
    logic [31:0]  resp_out_data;
    logic         tpl_wr_valid;
    logic         tpl_wr_ready;
    logic [9:0]   tpl_wr_addr;
    logic [2:0]   tpl_wr_slice;
    logic [63:0]  tpl_wr_data;
    logic         reg_wr_valid;
    logic         reg_rd_valid;
    logic [7:0]   reg_index;
    logic [31:0]  reg_wr_data;
    logic [31:0]  reg_rd_data;
    logic         cmd_error;
    logic         tx_enable;
    logic         scramble_enable;
    logic         page_mode;
    logic         page_select;
    logic         b1_source;
    logic         b2_source;
    logic         ais_line;
    logic [7:0]   a1a2_mask;
    logic [7:0]   b1_mask;
    logic [7:0]   b2_mask;

    // DATAPATH NETS
    logic         frame_start;
    logic         underrun;
    logic         read_next;
    logic         read_valid;
    logic [9:0]   read_address;
    logic         zero_next;
    logic         zero_valid;
    logic [3:0]   zero_group;
    logic         b1_clear;
    logic         slot_spe;
    logic         slot_template;
    logic         slot_a1;
    logic         slot_a2;
    logic         slot_b1;
    logic         slot_b2;
    logic         frame_b1_source;
    logic [7:0]   frame_a1a2_mask;
    logic [7:0]   frame_b1_mask;
    logic [7:0]   frame_b2_mask;
    logic         select_ais;
    logic         b2_update;
    logic [3:0]   b2_group;
    logic         b2_first;
    logic         b2_last;
    logic         line_first;
    logic         scramble_seed;
    logic         scramble_word;
    logic         copy_next;
    logic         copy_valid;
    logic [3:0]   copy_group;
    logic [383:0] copy_data;
    logic         mem_read;
    logic [5:0]   mem_write;
    logic [9:0]   mem_address;
    logic [383:0] mem_write_data;
    logic [383:0] template_word;
    logic [383:0] spe_word;
    logic         spe_fill;
    logic [383:0] insert_data;
    logic [7:0]   b1_computed;

    // HOST SIDE
    // The tx_clk logic takes a copy of tx_rst_n that asserts on a clock edge, so the registers in front of
    // the template macros never sample a state that the reset has cleared only in part. Only the line
    // register and the SPE port flags take the asynchronous copy, so that they fall at once.
    txf_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_tx_reset_sync (
        .clk       (tx_clk),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tx_rst_n_tx)
    );

    txf_reset_sync #(
        .ASYNC_ASSERT (1)
    ) u_tx_reset_sync_line (
        .clk       (tx_clk),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tx_rst_n_line)
    );

    txf_reset_sync #(
        .ASYNC_ASSERT (1)
    ) u_ohp_reset_sync (
        .clk       (ohp_clk),
        .rst_n_in  (ohp_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ohp_rst_n_ohp)
    );

    txf_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_ohp_reset_sync_tx (
        .clk       (tx_clk),
        .rst_n_in  (ohp_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ohp_rst_n_tx)
    );

    txf_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_tx_reset_sync_ohp (
        .clk       (ohp_clk),
        .rst_n_in  (tx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (tx_rst_n_ohp)
    );

    txf_ohp_rx u_ohp_rx (
        .clk          (ohp_clk),
        .rst_n        (ohp_rst_n_ohp),
        .tx_rst_n_ohp (tx_rst_n_ohp),
        .ohp_in_data  (ohp_in_data),
        .ohp_in_last  (ohp_in_last),
        .ohp_in_valid (ohp_in_valid),
        .ohp_in_ready (ohp_in_ready),
        .cmd_valid    (cmd_in_valid),
        .cmd_ready    (cmd_in_ready),
        .cmd_data     (cmd_in_data),
        .resp_valid   (resp_out_valid),
        .resp_ready   (resp_out_ready),
        .resp_data    (resp_out_data),
        .ohp_rd_data  (ohp_rd_data),
        .ohp_rd_valid (ohp_rd_valid),
        .ohp_rd_ready (ohp_rd_ready)
    );

    txf_async_fifo #(
        .WIDTH           (65),
        .DEPTH           (OHP_FIFO_DEPTH),
        .WR_RESET_CYCLES (4),
        .RD_RESET_CYCLES (8)
    ) u_cmd_fifo (
        .wr_clk        (ohp_clk),
        .wr_rst_n      (ohp_rst_n_ohp),
        .wr_peer_rst_n (tx_rst_n_ohp),
        .wr_valid      (cmd_in_valid),
        .wr_ready      (cmd_in_ready),
        .wr_data       (cmd_in_data),
        .rd_clk        (tx_clk),
        .rd_rst_n      (tx_rst_n_tx),
        .rd_peer_rst_n (ohp_rst_n_tx),
        .rd_valid      (cmd_out_valid),
        .rd_ready      (cmd_out_ready),
        .rd_data       (cmd_out_data)
    );

    txf_async_fifo #(
        .WIDTH           (32),
        .DEPTH           (4),
        .WR_RESET_CYCLES (8),
        .RD_RESET_CYCLES (4)
    ) u_resp_fifo (
        .wr_clk        (tx_clk),
        .wr_rst_n      (tx_rst_n_tx),
        .wr_peer_rst_n (ohp_rst_n_tx),
        .wr_valid      (resp_in_valid),
        .wr_ready      (resp_in_ready),
        .wr_data       (resp_in_data),
        .rd_clk        (ohp_clk),
        .rd_rst_n      (ohp_rst_n_ohp),
        .rd_peer_rst_n (tx_rst_n_ohp),
        .rd_valid      (resp_out_valid),
        .rd_ready      (resp_out_ready),
        .rd_data       (resp_out_data)
    );

    txf_cmd u_cmd (
        .clk          (tx_clk),
        .rst_n        (tx_rst_n_tx),
        .ohp_rst_n_tx (ohp_rst_n_tx),
        .cmd_valid    (cmd_out_valid),
        .cmd_ready    (cmd_out_ready),
        .cmd_data     (cmd_out_data),
        .tpl_wr_valid (tpl_wr_valid),
        .tpl_wr_ready (tpl_wr_ready),
        .tpl_wr_addr  (tpl_wr_addr),
        .tpl_wr_slice (tpl_wr_slice),
        .tpl_wr_data  (tpl_wr_data),
        .reg_wr_valid (reg_wr_valid),
        .reg_rd_valid (reg_rd_valid),
        .reg_index    (reg_index),
        .reg_wr_data  (reg_wr_data),
        .reg_rd_data  (reg_rd_data),
        .resp_valid   (resp_in_valid),
        .resp_ready   (resp_in_ready),
        .resp_data    (resp_in_data),
        .cmd_error    (cmd_error)
    );

    txf_regs u_regs (
        .clk             (tx_clk),
        .rst_n           (tx_rst_n_tx),
        .reg_wr_valid    (reg_wr_valid),
        .reg_rd_valid    (reg_rd_valid),
        .reg_index       (reg_index),
        .reg_wr_data     (reg_wr_data),
        .reg_rd_data     (reg_rd_data),
        .cmd_error       (cmd_error),
        .underrun        (underrun),
        .frame_start     (frame_start),
        .tx_enable       (tx_enable),
        .scramble_enable (scramble_enable),
        .page_mode       (page_mode),
        .page_select     (page_select),
        .b1_source       (b1_source),
        .b2_source       (b2_source),
        .ais_line        (ais_line),
        .a1a2_mask       (a1a2_mask),
        .b1_mask         (b1_mask),
        .b2_mask         (b2_mask)
    );

    // FRAME TIMING
    txf_frame_timer u_frame_timer (
        .clk             (tx_clk),
        .rst_n           (tx_rst_n_tx),
        .line_rst_n      (tx_rst_n_line),
        .tx_enable       (tx_enable),
        .scramble_enable (scramble_enable),
        .page_mode       (page_mode),
        .page_select     (page_select),
        .b1_source       (b1_source),
        .b2_source       (b2_source),
        .ais_line        (ais_line),
        .a1a2_mask_in    (a1a2_mask),
        .b1_mask_in      (b1_mask),
        .b2_mask_in      (b2_mask),
        .frame_start     (frame_start),
        .read_next       (read_next),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .zero_next       (zero_next),
        .zero_valid      (zero_valid),
        .zero_group      (zero_group),
        .b1_clear        (b1_clear),
        .spe_ready       (spe_ready),
        .spe_fp          (spe_fp),
        .slot_spe        (slot_spe),
        .slot_template   (slot_template),
        .slot_a1         (slot_a1),
        .slot_a2         (slot_a2),
        .slot_b1         (slot_b1),
        .slot_b2         (slot_b2),
        .frame_b1_source (frame_b1_source),
        .frame_a1a2_mask (frame_a1a2_mask),
        .frame_b1_mask   (frame_b1_mask),
        .frame_b2_mask   (frame_b2_mask),
        .select_ais      (select_ais),
        .b2_update       (b2_update),
        .b2_group        (b2_group),
        .b2_first        (b2_first),
        .b2_last         (b2_last),
        .line_first      (line_first),
        .scramble_seed   (scramble_seed),
        .scramble_word   (scramble_word)
    );

    // TEMPLATE
    txf_template_ctl u_template_ctl (
        .clk            (tx_clk),
        .rst_n          (tx_rst_n_tx),
        .read_next      (read_next),
        .copy_next      (copy_next),
        .zero_next      (zero_next),
        .read_valid     (read_valid),
        .read_address   (read_address),
        .copy_valid     (copy_valid),
        .copy_group     (copy_group),
        .copy_data      (copy_data),
        .zero_valid     (zero_valid),
        .zero_group     (zero_group),
        .tpl_wr_valid   (tpl_wr_valid),
        .tpl_wr_ready   (tpl_wr_ready),
        .tpl_wr_addr    (tpl_wr_addr),
        .tpl_wr_slice   (tpl_wr_slice),
        .tpl_wr_data    (tpl_wr_data),
        .mem_read       (mem_read),
        .mem_write      (mem_write),
        .mem_address    (mem_address),
        .mem_write_data (mem_write_data)
    );

    txf_template_mem u_template_mem (
        .clk        (tx_clk),
        .scan_en    (scan_en),
        .read       (mem_read),
        .write      (mem_write),
        .address    (mem_address),
        .write_data (mem_write_data),
        .read_data  (template_word)
    );

    // SPE INPUT
    txf_spe_in u_spe_in (
        .clk       (tx_clk),
        .rst_n     (tx_rst_n_tx),
        .scan_en   (scan_en),
        .spe_data  (spe_data),
        .spe_valid (spe_valid),
        .spe_ready (slot_spe),
        .spe_word  (spe_word),
        .spe_fill  (spe_fill),
        .underrun  (underrun)
    );

    // INSERTION
    txf_inserter u_inserter (
        .clk           (tx_clk),
        .rst_n         (tx_rst_n_tx),
        .slot_spe      (slot_spe),
        .slot_template (slot_template),
        .slot_a1       (slot_a1),
        .slot_a2       (slot_a2),
        .slot_b1       (slot_b1),
        .slot_b2       (slot_b2),
        .b1_source     (frame_b1_source),
        .a1a2_mask     (frame_a1a2_mask),
        .b1_mask       (frame_b1_mask),
        .b2_mask       (frame_b2_mask),
        .b1_computed   (b1_computed),
        .spe_word      (spe_word),
        .spe_fill      (spe_fill),
        .ais           (select_ais),
        .line_slot     (b2_update),
        .template_word (template_word),
        .insert_data   (insert_data)
    );

    // PARITY AND SCRAMBLING
    txf_b2_array u_b2_array (
        .clk          (tx_clk),
        .rst_n        (tx_rst_n_tx),
        .scan_en      (scan_en),
        .update_valid (b2_update),
        .update_group (b2_group),
        .update_first (b2_first),
        .update_last  (b2_last),
        .insert_data  (insert_data),
        .copy_next    (copy_next),
        .copy_valid   (copy_valid),
        .copy_group   (copy_group),
        .copy_data    (copy_data)
    );

    txf_scrambler u_scrambler (
        .clk           (tx_clk),
        .rst_n         (tx_rst_n_tx),
        .line_rst_n    (tx_rst_n_line),
        .line_first    (line_first),
        .scramble_seed (scramble_seed),
        .scramble_word (scramble_word),
        .insert_data   (insert_data),
        .line_data     (line_data),
        .line_fp       (line_fp)
    );

    txf_b1 u_b1 (
        .clk         (tx_clk),
        .rst_n       (tx_rst_n_tx),
        .clear       (b1_clear),
        .line_data   (line_data),
        .line_fp     (line_fp),
        .b1_computed (b1_computed)
    );

endmodule
