package txf_tb_pkg;

  // FRAME GEOMETRY
  localparam int ROW_WORDS = 1440;
  localparam int TOH_WORDS = 48;
  localparam int ROWS = 9;
  localparam int FRAME_WORDS = ROWS * ROW_WORDS;
  localparam int SPE_WORDS = ROWS * (ROW_WORDS - TOH_WORDS);
  localparam int PAGE_WORDS = ROWS * TOH_WORDS;
  localparam int KEY_WORDS = FRAME_WORDS - TOH_WORDS;
  localparam int SLICES = 6;
  localparam int GROUPS = 16;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'd0;
  localparam logic [7:0] REG_CONTROL = 8'd1;
  localparam logic [7:0] REG_MASK = 8'd2;
  localparam logic [7:0] REG_STATUS = 8'd3;
  localparam logic [7:0] REG_FRAME_COUNT = 8'd4;
  localparam logic [31:0] ID_VALUE = 32'h0768_0100;
  typedef logic [6:0] control_t;
  localparam control_t CONTROL_RESET = 7'h02;
  localparam logic [31:0] LOST_READ = 32'hBAD0_BAD0;

  // CONTROL FIELDS
  localparam int TX_ENABLE = 0;
  localparam int SCRAMBLE_ENABLE = 1;
  localparam int PAGE_MODE = 2;
  localparam int PAGE_SELECT = 3;
  localparam int B1_SOURCE = 4;
  localparam int B2_SOURCE = 5;
  localparam int AIS_LINE = 6;

  // OPCODES
  localparam logic [3:0] OP_TEMPLATE = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;

  // TIMING FROM THE SPECIFICATION
  localparam int LATENCY = 2;
  localparam int SETTING_LEAD = 16;
  localparam int START_LIMIT = 64;
  localparam int RESET_TX_CYCLES = 32;
  localparam int RESET_OHP_CYCLES = 16;
  localparam int REOPEN_OHP_CYCLES = 4;
  localparam int PEER_RESET_OHP_CYCLES = 3;
  localparam int COMMAND_LATENCY = 128;
  localparam int PORT_BEATS_PER_FRAME = 7500;
  localparam int READY_LOW_ROW_BASE = 40;

  // The bench instance keeps the default OHP_FIFO_DEPTH.
  localparam int FIFO_DEPTH = 8;

  // WORKLOAD SEEDS
  localparam logic [63:0] TEMPLATE_SEED = 64'h5450_0000_0000_0000;
  localparam logic [63:0] SPE_SEED = 64'h5350_0000_0000_0000;

  function automatic logic [63:0] splitmix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [383:0] spe_word(longint index);
    logic [383:0] word;
    logic [63:0] base;
    base = SPE_SEED + 64'(6 * index);
    for (int j = 0; j < SLICES; j++) begin
      word[383 - 64 * j -: 64] = splitmix64(base + 64'(j));
    end
    return word;
  endfunction

  function automatic logic [63:0] template_slice(int page, int row, int word, int slice);
    return splitmix64(TEMPLATE_SEED + 64'(page * 65536 + row * 1024 + word * 8 + slice));
  endfunction

  function automatic logic [63:0] template_header(int page, int row, int word, int slice);
    logic [63:0] header;
    header = '0;
    header[63:60] = OP_TEMPLATE;
    header[56] = page[0];
    header[51:48] = row[3:0];
    header[45:40] = word[5:0];
    header[34:32] = slice[2:0];
    return header;
  endfunction

  function automatic logic [63:0] write_header(logic [7:0] index, logic [31:0] value);
    return {OP_WRITE, 20'h0, index, value};
  endfunction

  function automatic logic [63:0] read_header(logic [7:0] index);
    return {OP_READ, 20'h0, index, 32'h0};
  endfunction

  function automatic logic [7:0] fold(logic [383:0] word);
    logic [7:0] parity;
    parity = '0;
    for (int lane = 0; lane < 48; lane++) begin
      parity ^= word[383 - 8 * lane -: 8];
    end
    return parity;
  endfunction

  function automatic logic [63:0] chunk(logic [383:0] word, int j);
    return word[383 - 64 * j -: 64];
  endfunction

  // HOST PACKETS
  typedef struct {
    logic [63:0] data;
    bit last;
  } beat_t;

  // Generation 0 is the workload's template, later ones give every slice a new value.
  function automatic logic [63:0] generation_slice(int page, int row, int word, int slice, int generation);
    if (generation == 0) return template_slice(page, row, word, slice);
    return splitmix64(template_slice(page, row, word, slice) ^ 64'(generation));
  endfunction

  // The packet builders are class methods because a module task is inlined at every call,
  // with its loops unrolled, and that made the bench take over half an hour to compile.
  class host_packets;
    beat_t beats[$];

    function void push_beat(logic [63:0] data, bit last);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      beats.push_back(beat);
    endfunction

    function void send_write(logic [7:0] index, logic [31:0] value);
      push_beat(write_header(index, value), 1'b1);
    endfunction

    function void send_read(logic [7:0] index);
      push_beat(read_header(index), 1'b1);
    endfunction

    function void send_row(int page, int row, int generation = 0);
      push_beat(template_header(page, row, 0, 0), 1'b0);
      for (int word = 0; word < TOH_WORDS; word++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_beat(generation_slice(page, row, word, slice, generation), word == TOH_WORDS - 1 && slice == SLICES - 1);
        end
      end
    endfunction

    function void load_page(int page);
      for (int row = 0; row < ROWS; row++) send_row(page, row);
    endfunction
  endclass

endpackage
