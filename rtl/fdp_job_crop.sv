module fdp_job_crop
  import fdp_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            crop_done,

  input  logic [3:0][4:0] cfg_shift,

  output logic            push,
  output segment_t        push_entry,
  input  logic            push_ready,
  input  logic            stream_done,

  output logic            idle
);

  localparam int P = POSITIONS;

  localparam logic [1:0] CONV1 = 2'd0;
  localparam logic [1:0] CONV2 = 2'd1;
  localparam logic [1:0] CONV3 = 2'd2;
  localparam logic [1:0] HEAD = 2'd3;

  logic       running;
  logic [1:0] crops_pending;
  logic [1:0] layer;
  logic       pass;
  logic [2:0] row;
  logic [2:0] column;
  logic [2:0] segment;
  logic       param;
  logic [2:0] streams_pending;

  logic [3:0] columns;
  logic [2:0] last_row;
  logic [2:0] last_segment;
  logic       last_pass;
  logic       last_group;
  logic [2:0] npos;
  logic [4:0] crop_row;
  logic [10:0] crop_byte;
  logic       blocked;
  logic       stream_push;

  // layer shape
  always_comb begin
    columns = 4'd1;
    last_row = 3'd0;
    last_segment = 3'd7;
    last_pass = pass;
    case (layer)
      CONV1: begin
        columns = 4'd8;
        last_row = 3'd7;
        last_segment = 3'd2;
        last_pass = 1'b1;
      end
      CONV2: begin
        columns = 4'd4;
        last_row = 3'd3;
        last_segment = 3'd1;
      end
      CONV3: begin
        columns = 4'd2;
        last_row = 3'd1;
      end
      default: begin
        last_pass = 1'b1;
      end
    endcase
  end

  assign last_group = 4'(column) + 4'(P) >= columns;
  assign npos = last_group ? 3'(columns - 4'(column)) : 3'(P);

  // crop byte of the group's first position for this kernel row
  assign crop_row = 5'(row) * 5'd3 + 5'(segment);
  assign crop_byte = 11'd640 + 11'(crop_row) * 11'd24 + 11'(column) * 11'd3;

  // next entry
  always_comb begin
    push_entry = '0;
    push_entry.param = param;
    push_entry.pass = pass;
    push_entry.npos = npos;
    push_entry.first = segment == 3'd0;
    push_entry.last = segment == last_segment;
    push_entry.relu = 1'b1;
    push_entry.pitch = PITCH_16;
    push_entry.last_index = 5'd2;
    push_entry.tag[TAG_STREAM_END] = row == last_row && last_group;

    case (layer)
      CONV1: begin
        push_entry.shift = cfg_shift[0];
        push_entry.pitch = PITCH_3;
        push_entry.flip = 1'b1;
        push_entry.word = crop_byte[10:5];
        push_entry.base = {1'b0, crop_byte[4:0]};
        push_entry.final_read = row == last_row && last_group && segment == last_segment;
        push_entry.tag[5:0] = 6'd38 + {2'd0, row, column[2]};
        push_entry.tag[7:6] = column[1:0];
        push_entry.addr = param ? 8'd0 : 8'd3 + 8'(segment) * 8'd3;
      end
      CONV2: begin
        push_entry.shift = cfg_shift[1];
        push_entry.word = 6'd38 + {1'b0, row[1:0], segment[0], 1'b0};
        push_entry.base = {column[1:0], 4'd0};
        push_entry.tag[5:0] = 6'd54 + {3'd0, pass, row[1:0]};
        push_entry.tag[7:6] = column[1:0];
        if (param) begin
          push_entry.addr = pass ? 8'd15 : 8'd12;
        end else begin
          push_entry.addr = 8'd18 + {3'd0, segment[0], 4'd0};
          push_entry.last_index = 5'd15;
        end
      end
      CONV3: begin
        push_entry.shift = cfg_shift[2];
        push_entry.word = 6'd54 + {3'd0, segment[0], 2'd0} + {4'd0, row[0], segment[2]};
        push_entry.base = {2'd0, segment[1], 3'd0};
        push_entry.tag[5:0] = 6'd62 + {5'd0, pass};
        push_entry.tag[7:6] = {row[0], 1'b0};
        if (param) begin
          push_entry.addr = pass ? 8'd53 : 8'd50;
        end else begin
          push_entry.addr = 8'd56 + {2'd0, segment, 3'd0};
          push_entry.last_index = 5'd7;
        end
      end
      default: begin
        push_entry.shift = cfg_shift[3];
        push_entry.relu = 1'b0;
        push_entry.nch = 1'b1;
        push_entry.word = 6'd62;
        push_entry.base = {segment[0], segment[2:1], 3'd0};
        push_entry.tag = '0;
        push_entry.tag[TAG_HEAD] = 1'b1;
        if (param) begin
          push_entry.addr = 8'd120;
        end else begin
          push_entry.addr = 8'd123 + {2'd0, segment, 3'd0};
          push_entry.last_index = 5'd7;
        end
      end
    endcase
  end

  // later layers read the previous layer only once it is written
  assign blocked = !param && layer != CONV1 && !pass && row == 3'd0 && column == 3'd0 && segment == 3'd0 && streams_pending != 3'd0;
  assign push = running && push_ready && !blocked;
  assign stream_push = push && !param && layer != HEAD && segment == last_segment && last_group && row == last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      layer <= CONV1;
      pass <= 1'b0;
      row <= 3'd0;
      column <= 3'd0;
      segment <= 3'd0;
      param <= 1'b1;
    end else if (!running) begin
      if (crops_pending != 2'd0) begin
        running <= 1'b1;
        layer <= CONV1;
        pass <= 1'b0;
        row <= 3'd0;
        column <= 3'd0;
        segment <= 3'd0;
        param <= 1'b1;
      end
    end else if (push && param) begin
      param <= 1'b0;
    end else if (push && segment != last_segment) begin
      segment <= segment + 3'd1;
    end else if (push && !last_group) begin
      segment <= 3'd0;
      column <= column + 3'(P);
    end else if (push && row != last_row) begin
      segment <= 3'd0;
      column <= 3'd0;
      row <= row + 3'd1;
    end else if (push) begin
      segment <= 3'd0;
      column <= 3'd0;
      row <= 3'd0;
      param <= 1'b1;
      if (!last_pass) begin
        pass <= 1'b1;
      end else begin
        pass <= 1'b0;
        layer <= layer + 2'd1;
        if (layer == HEAD) begin
          running <= 1'b0;
        end
      end
    end
  end

  // crops written by the crop resampler and not yet started
  always_ff @(posedge clk) begin
    if (rst) begin
      crops_pending <= 2'd0;
    end else begin
      crops_pending <= crops_pending + 2'(crop_done) - 2'(!running && crops_pending != 2'd0);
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

  assign idle = !running && crops_pending == 2'd0 && streams_pending == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(crop_done && crops_pending == 2'd3));
      assert (!(stream_done && streams_pending == 3'd0 && !stream_push));
      assert (streams_pending < 3'd4);
    end
  end

endmodule
