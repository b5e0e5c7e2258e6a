package fdp_pkg;

  // lane count: 24, 32 or 40
  localparam int LANES = 24;

  localparam int POSITIONS = LANES / 8;
  localparam int DRAIN_LANES = 4;

  localparam int QUEUE_DEPTH = 8;
  localparam int KEPT_DEPTH = 128;

  // weight store, mac array and requantizer
  localparam int WEIGHT_WORD_BITS = 128;
  localparam int WEIGHT_ADDR_BITS = 8;
  localparam int MAC_CHANNELS = 8;
  localparam int MAC_ACC_BITS = 24;
  localparam int MAC_TAG_BITS = 16;
  localparam int REQUANT_TRANSFERS = 2 * POSITIONS;
  localparam int REQUANT_TRANSFER_BITS = 4;

  // A bank holds a group's sums for 2 x POSITIONS cycles. The shortest group issues in nine, so
  // a second bank is needed only at 40 lanes.
  localparam int RESULT_BANKS = 2 * POSITIONS > 9 ? 2 : 1;

  // control unit: sequencer, windows, feature store, box

  typedef struct packed {
    logic        half;
    logic [5:0]  left;
    logic [5:0]  top;
    logic [6:0]  right;
    logic [6:0]  bottom;
    logic [10:0] ox;
    logic [10:0] oy;
    logic [15:0] step;
    logic [2:0]  level;
  } candidate_t;

  typedef struct packed {
    logic [10:0] ox;
    logic [10:0] oy;
    logic [15:0] step;
    logic [2:0]  level;
    logic        last;
    logic        empty;
  } tile_context_t;

  // one run of taps that share an operand window, or one pass's parameter words
  typedef struct packed {
    logic        param;
    logic        tile;
    logic        tile_half;
    logic [5:0]  tile_row;
    logic [2:0]  tile_word;
    logic [1:0]  tile_count;
    logic [5:0]  word;
    logic [7:0]  addr;
    logic [4:0]  last_index;
    logic [5:0]  base;
    logic [1:0]  pitch;
    logic        flip;
    logic        first;
    logic        last;
    logic        pass;
    logic [2:0]  npos;
    logic        nch;
    logic [4:0]  shift;
    logic        relu;
    logic [15:0] tag;
    logic        reserve;
    logic        final_read;
  } segment_t;

  // segment bits that each job can change at 24 lanes, and the value of every other bit. Group
  // bases, addresses and indices depend on the lane count, so at 32 and 40 lanes every bit is stored.
  localparam segment_t WINDOW_SEGMENT_STORED_24 = '{
    tile_count: 2'b01,
    word: 6'b011111,
    addr: 8'b01111111,
    last_index: 5'b10101,
    base: 6'b011100,
    tag: 16'b1000001111111111,
    final_read: 1'b0,
    default: '1
  };

  localparam segment_t CROP_SEGMENT_STORED_24 = '{
    tile: 1'b0,
    tile_half: 1'b0,
    tile_row: 6'd0,
    tile_word: 3'd0,
    tile_count: 2'd0,
    last_index: 5'b01101,
    tag: 16'b1000000111111111,
    reserve: 1'b0,
    default: '1
  };

  localparam segment_t SEGMENT_FIXED_24 = '{
    last_index: 5'b00010,
    default: '0
  };

  localparam segment_t WINDOW_SEGMENT_STORED = LANES == 24 ? WINDOW_SEGMENT_STORED_24 : '1;
  localparam segment_t CROP_SEGMENT_STORED = LANES == 24 ? CROP_SEGMENT_STORED_24 : '1;
  localparam segment_t SEGMENT_FIXED = LANES == 24 ? SEGMENT_FIXED_24 : '0;

  // operand pitch codes
  localparam logic [1:0] PITCH_3 = 2'd0;
  localparam logic [1:0] PITCH_4 = 2'd1;
  localparam logic [1:0] PITCH_8 = 2'd2;
  localparam logic [1:0] PITCH_16 = 2'd3;

  // group tag fields
  localparam int TAG_HEAD = 15;
  localparam int TAG_STREAM_END = 8;
  localparam int TAG_TILE_END = 8;
  localparam int TAG_HALF = 9;

  // back end: nms, candidate output, register bank

  typedef struct packed {
    logic [2:0]  level;
    logic [7:0]  score;
    logic [11:0] y1;
    logic [11:0] x1;
    logic [11:0] y0;
    logic [11:0] x0;
  } nms_box_t;

  localparam int NMS_INDEX_BITS = $clog2(KEPT_DEPTH);

  localparam logic [31:0] CSR_ID_VALUE = 32'h46445031;

  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_LANES = 12'h004;
  localparam logic [11:0] CSR_STATUS = 12'h008;
  localparam logic [11:0] CSR_ERROR = 12'h00C;
  localparam logic [11:0] CSR_FRAMES = 12'h010;
  localparam logic [11:0] CSR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] CSR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] CSR_T1 = 12'h020;
  localparam logic [11:0] CSR_T2 = 12'h024;
  localparam logic [11:0] CSR_TIOU = 12'h028;
  localparam logic [11:0] CSR_SHIFT1 = 12'h030;
  localparam logic [11:0] CSR_SHIFT2 = 12'h034;
  localparam logic [11:0] CSR_WADDR = 12'h040;
  localparam logic [11:0] CSR_WDATA0 = 12'h044;
  localparam logic [11:0] CSR_WDATA1 = 12'h048;
  localparam logic [11:0] CSR_WDATA2 = 12'h04C;
  localparam logic [11:0] CSR_WDATA3 = 12'h050;
  localparam logic [11:0] CSR_WCOMMIT = 12'h054;

  localparam logic [7:0] TIOU_RESET = 8'h80;

  // front end: pixel input, resampler, tile store, crop
  localparam int CROP_SIZE = 24;
  localparam int CROP_FIRST_WORD = 20;
  localparam int CROP_WORDS = 18;

  // one bilinear pass with delta = right - left. The sign bit of delta is applied as -256*weight,
  // so the multiply is 8x8 unsigned, and the sum is kept modulo 2^16 because the result fits.
  function automatic logic [7:0] resample_blend(logic [7:0] left, logic signed [8:0] delta, logic [7:0] weight);
    logic [15:0] sum;
    sum = {left - (delta[8] ? weight : 8'd0), 8'd128} + 16'(delta[7:0] * weight);
    return sum[15:8];
  endfunction

endpackage
