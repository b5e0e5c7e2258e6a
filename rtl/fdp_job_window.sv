module fdp_job_window
  import fdp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          tile_avail,
  input  logic          tile_half,
  input  logic          tile_empty,
  output logic          tile_take,

  input  logic [2:0][4:0] cfg_shift,

  output logic          push,
  output segment_t      push_entry,
  input  logic          push_ready,
  input  logic          stream_done,

  output logic          idle
);

  localparam int P = POSITIONS;

  localparam logic [1:0] CONV1 = 2'd0;
  localparam logic [1:0] CONV2 = 2'd1;
  localparam logic [1:0] HEAD = 2'd2;

  typedef enum logic [1:0] {
    WAIT_TILE,
    TAKE,
    RUN
  } state_t;

  state_t     state;
  logic [1:0] layer;
  logic [3:0] row;
  logic       pass;
  logic [3:0] column;
  logic [1:0] segment;
  logic       param;
  logic [1:0] conv1_slot;
  logic [1:0] conv2_slot;
  logic       half;
  logic [2:0] streams_pending;

  logic [4:0] columns;
  logic [1:0] last_segment;
  logic       last_pass;
  logic       last_group;
  logic [2:0] npos;
  logic [1:0] read_slot;
  logic [2:0] last_word;
  logic       blocked;
  logic       stream_push;

  // layer shape
  always_comb begin
    columns = 5'd14;
    last_segment = 2'd1;
    last_pass = 1'b1;
    case (layer)
      CONV1: begin
        columns = 5'd16;
        last_segment = 2'd3;
      end
      CONV2: begin
        last_segment = 2'd2;
        last_pass = pass;
      end
      default: begin
      end
    endcase
  end

  assign last_group = 5'(column) + 5'(P) >= columns;
  assign npos = last_group ? 3'(columns - 5'(column)) : 3'(P);

  // conv1 row slot read by this conv2 tap row
  always_comb begin
    logic [2:0] slot_sum;
    slot_sum = 3'(conv2_slot) + 3'(segment);
    read_slot = slot_sum >= 3'd3 ? 2'(slot_sum - 3'd3) : 2'(slot_sum);
  end

  // last tile word that the conv1 group touches
  assign last_word = 3'((5'(column) + 5'(npos) - 5'd1) >> 1);

  // next entry
  always_comb begin
    push_entry = '0;
    push_entry.param = param;
    push_entry.pass = pass;
    push_entry.npos = npos;
    push_entry.first = segment == 2'd0;
    push_entry.last = segment == last_segment;
    push_entry.relu = 1'b1;
    push_entry.pitch = PITCH_8;
    push_entry.base = {1'b0, column[1:0], 3'd0};
    push_entry.last_index = 5'd2;
    push_entry.tag[TAG_STREAM_END] = last_group;

    case (layer)
      CONV1: begin
        push_entry.shift = cfg_shift[0];
        push_entry.tile = !param;
        push_entry.tile_half = half;
        push_entry.tile_row = {row, segment};
        push_entry.tile_word = column[3:1];
        push_entry.tile_count = 2'(last_word - column[3:1]);
        push_entry.pitch = PITCH_4;
        push_entry.flip = 1'b1;
        push_entry.base = {3'd0, column[0], 2'd0};
        push_entry.tag[5:0] = 6'({conv1_slot, column[3:2]});
        push_entry.tag[7:6] = column[1:0];
        if (param) begin
          push_entry.addr = 8'd0;
        end else begin
          push_entry.addr = 8'd3 + {4'd0, segment, 2'd0};
          push_entry.last_index = 5'd3;
        end
      end
      CONV2: begin
        push_entry.shift = cfg_shift[1];
        push_entry.word = 6'({read_slot, column[3:2]});
        push_entry.tag[5:0] = 6'd12 + {3'd0, pass, column[3:2]};
        push_entry.tag[7:6] = column[1:0];
        if (param) begin
          push_entry.addr = pass ? 8'd22 : 8'd19;
        end else begin
          push_entry.addr = 8'd25 + 8'(segment) * 8'd24;
          push_entry.last_index = 5'd23;
        end
      end
      default: begin
        push_entry.shift = cfg_shift[2];
        push_entry.relu = 1'b0;
        push_entry.nch = 1'b1;
        push_entry.reserve = 1'b1;
        push_entry.word = 6'd12 + {3'd0, segment[0], column[3:2]};
        push_entry.tag = '0;
        push_entry.tag[TAG_HEAD] = 1'b1;
        push_entry.tag[3:0] = row;
        push_entry.tag[7:4] = column;
        push_entry.tag[TAG_TILE_END] = last_group && row == 4'd13;
        push_entry.tag[TAG_HALF] = half;
        if (param) begin
          push_entry.addr = 8'd97;
        end else begin
          push_entry.addr = 8'd100 + {4'd0, segment[0], 3'd0};
          push_entry.last_index = 5'd7;
        end
      end
    endcase
  end

  // conv2 and head read the previous layer only once it is written
  assign blocked = !param && segment == 2'd0 && column == 4'd0 && !pass && layer != CONV1 && streams_pending != 3'd0;
  assign push = state == RUN && push_ready && !blocked;
  assign stream_push = push && !param && layer != HEAD && segment == last_segment && last_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_TILE;
      tile_take <= 1'b0;
      layer <= CONV1;
      row <= 4'd0;
      pass <= 1'b0;
      column <= 4'd0;
      segment <= 2'd0;
      param <= 1'b1;
      conv1_slot <= 2'd0;
      conv2_slot <= 2'd0;
      half <= 1'b0;
    end else begin
      tile_take <= 1'b0;

      case (state)
        WAIT_TILE: begin
          if (tile_avail) begin
            tile_take <= 1'b1;
            half <= tile_half;
            state <= tile_empty ? TAKE : RUN;
            layer <= CONV1;
            row <= 4'd0;
            pass <= 1'b0;
            column <= 4'd0;
            segment <= 2'd0;
            param <= 1'b1;
            conv1_slot <= 2'd0;
            conv2_slot <= 2'd0;
          end
        end

        // the tile store drops tile_avail one edge after the take
        TAKE: begin
          state <= WAIT_TILE;
        end

        default: begin
          if (push && param) begin
            param <= 1'b0;
          end else if (push && segment != last_segment) begin
            segment <= segment + 2'd1;
          end else if (push && !last_group) begin
            segment <= 2'd0;
            column <= column + 4'(P);
          end else if (push && !last_pass) begin
            segment <= 2'd0;
            column <= 4'd0;
            pass <= 1'b1;
            param <= 1'b1;
          end else if (push) begin
            segment <= 2'd0;
            column <= 4'd0;
            pass <= 1'b0;
            param <= 1'b1;
            case (layer)
              CONV1: begin
                conv1_slot <= conv1_slot == 2'd2 ? 2'd0 : conv1_slot + 2'd1;
                if (row >= 4'd2) begin
                  layer <= CONV2;
                  row <= row - 4'd2;
                end else begin
                  row <= row + 4'd1;
                end
              end
              CONV2: begin
                conv2_slot <= conv2_slot == 2'd2 ? 2'd0 : conv2_slot + 2'd1;
                layer <= HEAD;
              end
              default: begin
                layer <= CONV1;
                row <= row + 4'd3;
                if (row == 4'd13) begin
                  state <= WAIT_TILE;
                end
              end
            endcase
          end
        end
      endcase
    end
  end

  // written streams of this job
  always_ff @(posedge clk) begin
    if (rst) begin
      streams_pending <= 3'd0;
    end else begin
      streams_pending <= streams_pending + 3'(stream_push) - 3'(stream_done);
    end
  end

  assign idle = state == WAIT_TILE && streams_pending == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stream_done && streams_pending == 3'd0 && !stream_push));
      assert (streams_pending < 3'd4);
    end
  end

endmodule
