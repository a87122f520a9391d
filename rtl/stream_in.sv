// Input stream parser

module stream_in (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         status_busy,
  output logic         status_error,

  input  logic         tile_done,
  input  logic [11:0]  release_low,
  input  logic [11:0]  release_high,
  input  logic [3:0]   release_half,
  input  logic         tile_waiting,
  output logic         tile_start,
  output logic         params_written,
  output logic [11:0]  written_start,
  output logic [11:0]  written_end,
  output logic [3:0]   written_groups,

  output logic [8:0]   layer_e,
  output logic [6:0]   layer_oc,
  output logic [7:0]   layer_w_in,
  output logic [8:0]   layer_h_in,
  output logic [5:0]   layer_dw_shift,
  output logic [5:0]   layer_pw_shift,
  output logic [2:0]   layer_slot_width,

  output logic         lb_beat_load,
  output logic [1:0]   lb_beat_frame,
  output logic [1:0]   lb_beat_buffer,
  output logic [7:0]   lb_beat_addr,
  output logic [127:0] lb_beat_data,
  input  logic [2:0]   lb_hold_empty,

  output logic         dw_wr_en,
  output logic [7:0]   dw_wr_addr,
  output logic [255:0] dw_wr_data,

  output logic         pw_wr_en,
  output logic [1:0]   pw_wr_macro,
  output logic [7:0]   pw_wr_addr,
  output logic [127:0] pw_wr_data,

  output logic         op_wr_en,
  output logic [5:0]   op_wr_addr,
  output logic [63:0]  op_wr_data
);

  localparam logic [1:0] PARSE_IDLE    = 2'd0;
  localparam logic [1:0] PARSE_PAYLOAD = 2'd1;
  localparam logic [1:0] PARSE_DROP    = 2'd2;

  localparam logic [2:0] ACTION_NONE      = 3'd0;
  localparam logic [2:0] ACTION_TILE      = 3'd1;
  localparam logic [2:0] ACTION_LAYER     = 3'd2;
  localparam logic [2:0] ACTION_DW_FIRST  = 3'd3;
  localparam logic [2:0] ACTION_DW_SECOND = 3'd4;
  localparam logic [2:0] ACTION_PW        = 3'd5;
  localparam logic [2:0] ACTION_OP        = 3'd6;

  localparam logic [1:0] TARGET_LAYER = 2'd0;
  localparam logic [1:0] TARGET_DW    = 2'd1;
  localparam logic [1:0] TARGET_PW    = 2'd2;

  logic        transfer;
  logic        ready;

  logic [1:0]  parse_state;
  logic [1:0]  target;
  logic [9:0]  packet_addr;
  logic [10:0] remaining;
  logic [3:0]  configured;
  logic        error;
  logic        busy;
  logic [1:0]  tiles_in_flight;
  logic        tile_open;
  logic [11:0] tile_base;

  logic [3:0]  tile_group;
  logic [7:0]  tile_column;
  logic [1:0]  tile_frame;
  logic [8:0]  tile_row;
  logic [7:0]  tile_addr;
  logic [7:0]  group_addr;
  logic [8:0]  set_start;
  logic [8:0]  set_end;
  logic [3:0]  group_last;
  logic [7:0]  column_last;
  logic [8:0]  row_count;
  logic [5:0]  words_per_column;

  logic        beat_valid;
  logic        beat_second;
  logic [2:0]  beat_action;

  assign transfer = s_axis_tvalid && s_axis_tready;

  // Register the beat at the pins
  // tready rises only once the beat is in this register, so the whole decode
  // starts from a register. The source holds the beat until it is taken, so
  // the register still matches the pins at the transfer.
  logic [127:0] in_data;
  logic         in_user;
  logic         in_last;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  // Note a beat that waits at the pins, so that its kind is known from the register
  logic in_waiting;

  always_ff @(posedge clk) begin
    if (rst)
      in_waiting <= 1'b0;
    else
      in_waiting <= s_axis_tvalid && !transfer;
  end

  // Check a header beat
  logic [15:0] header_addr;
  logic [15:0] header_length;
  logic [16:0] header_end;
  logic [1:0]  header_target;
  logic        header_fits;
  logic        header_legal;

  assign header_addr   = in_data[47:32];
  assign header_length = in_data[63:48];
  assign header_end    = 17'(header_addr) + 17'(header_length);
  assign header_target = in_data[17:16];

  always_comb begin
    case (header_target)
      2'd0:    header_fits = (header_addr == 16'd0) && (header_length == 16'd1);
      2'd1:    header_fits = !header_addr[0] && !header_length[0] && (header_end <= 17'd512);
      2'd2:    header_fits = header_end <= 17'd1024;
      default: header_fits = header_end <= 17'd32;
    endcase
  end

  assign header_legal = (in_data[15:0] == 16'hd5c3) && (in_data[31:18] == '0) &&
                        (in_data[127:64] == '0) && (header_length != 16'd0) && header_fits;

  // Check a layer-register beat
  logic [15:0] beat_e;
  logic [15:0] beat_oc;
  logic [15:0] beat_w_in;
  logic [15:0] beat_h_in;
  logic [7:0]  w_in_limit;
  logic        layer_legal;

  assign beat_e      = in_data[15:0];
  assign beat_oc     = in_data[31:16];
  assign beat_w_in   = in_data[47:32];
  assign beat_h_in   = in_data[63:48];
  // Look up the widest strip, 128 / (e/16) columns, instead of multiplying
  always_comb begin
    case (beat_e[8:4])
      5'd1:    w_in_limit = 8'd128;
      5'd2:    w_in_limit = 8'd64;
      5'd3:    w_in_limit = 8'd42;
      5'd4:    w_in_limit = 8'd32;
      5'd5:    w_in_limit = 8'd25;
      5'd6:    w_in_limit = 8'd21;
      5'd7:    w_in_limit = 8'd18;
      5'd8:    w_in_limit = 8'd16;
      5'd9:    w_in_limit = 8'd14;
      5'd10:   w_in_limit = 8'd12;
      5'd11:   w_in_limit = 8'd11;
      5'd12:   w_in_limit = 8'd10;
      5'd13:   w_in_limit = 8'd9;
      5'd14:   w_in_limit = 8'd9;
      5'd15:   w_in_limit = 8'd8;
      default: w_in_limit = 8'd8;
    endcase
  end

  // Count the row slots, the largest S = 2**width with S x w_in <= 128 / (e/16)
  logic [2:0] slot_width;

  always_comb begin
    slot_width = '0;
    for (int width = 1; width <= 5; width++) begin
      if ((13'(beat_w_in[7:0]) << width) <= 13'(w_in_limit))
        slot_width = 3'(width);
    end
  end

  assign layer_legal = (beat_e[15:9] == '0) && (beat_e[3:0] == '0) &&
                       (beat_e[8] ? (beat_e[7:4] == '0) : (beat_e[7:4] != '0)) &&
                       (beat_oc != 16'd0) && (beat_oc <= 16'd64) &&
                       (beat_w_in >= 16'd3) && (beat_w_in[15:8] == '0) && (beat_w_in[7:0] <= w_in_limit) &&
                       (beat_h_in >= 16'd3) && (beat_h_in <= 16'd256);

  // Find where the beat sits in the tile
  // A tile comes in one row set per block, and within a set channel group
  // first, then row, column and frame.
  logic tile_column_end;
  logic tile_row_end;
  logic tile_unit_end;
  logic tile_set_end;
  logic tile_end;

  assign tile_column_end = (tile_frame == 2'd2);
  assign tile_row_end    = tile_column_end && (tile_column == column_last);
  assign tile_unit_end   = tile_row_end && ((tile_row + 9'd1) == set_end);
  assign tile_set_end    = tile_unit_end && (tile_group == group_last);
  assign tile_end        = tile_set_end && (set_end == row_count);

  // Decode the beat at its transfer
  logic [1:0] next_state;
  logic [2:0] action;
  logic       raise_error;
  logic       open_tile;
  logic       close_tile;
  logic       take_payload;
  logic       payload_end;
  logic       set_flag;
  logic       clear_flag;

  always_comb begin
    next_state   = parse_state;
    action       = ACTION_NONE;
    raise_error  = 1'b0;
    open_tile    = 1'b0;
    close_tile   = 1'b0;
    take_payload = 1'b0;
    payload_end  = (remaining == 11'd1);
    set_flag     = 1'b0;
    clear_flag   = 1'b0;
    case (parse_state)
      PARSE_IDLE: begin
        if (in_user) begin
          if (tile_open || !header_legal) begin
            raise_error = 1'b1;
            if (!in_last)
              next_state = PARSE_DROP;
          end else if (in_last) begin
            raise_error = 1'b1;
            clear_flag  = 1'b1;
          end else begin
            next_state = PARSE_PAYLOAD;
          end
        end else if (configured != 4'hf) begin
          raise_error = 1'b1;
          if (!in_last)
            next_state = PARSE_DROP;
        end else begin
          action     = ACTION_TILE;
          open_tile  = !tile_open;
          close_tile = tile_end;
          if (in_last != tile_end)
            raise_error = 1'b1;
        end
      end
      PARSE_PAYLOAD: begin
        take_payload = 1'b1;
        case (target)
          TARGET_LAYER: action = layer_legal ? ACTION_LAYER : ACTION_NONE;
          TARGET_DW:    action = packet_addr[0] ? ACTION_DW_SECOND : ACTION_DW_FIRST;
          TARGET_PW:    action = ACTION_PW;
          default:      action = ACTION_OP;
        endcase
        if (payload_end) begin
          if (in_last) begin
            next_state = PARSE_IDLE;
            if ((target == TARGET_LAYER) && !layer_legal) begin
              raise_error = 1'b1;
              clear_flag  = 1'b1;
            end else begin
              set_flag = 1'b1;
            end
          end else begin
            next_state  = PARSE_DROP;
            raise_error = 1'b1;
            clear_flag  = 1'b1;
          end
        end else if (in_last) begin
          next_state  = PARSE_IDLE;
          raise_error = 1'b1;
          clear_flag  = 1'b1;
        end
      end
      default: begin
        if (in_last)
          next_state = PARSE_IDLE;
      end
    endcase
  end

  // Update the parser state
  logic [1:0] flag_target;

  assign flag_target = (parse_state == PARSE_IDLE) ? header_target : target;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_IDLE;
      configured  <= '0;
      error       <= 1'b0;
      tiles_in_flight <= '0;
      tile_open   <= 1'b0;
    end else begin
      if (transfer) begin
        parse_state <= next_state;
        if (raise_error)
          error <= 1'b1;
        if (set_flag)
          configured[flag_target] <= 1'b1;
        if (clear_flag)
          configured[flag_target] <= 1'b0;
        if (open_tile)
          tile_open <= 1'b1;
        if (close_tile)
          tile_open <= 1'b0;
      end
      tiles_in_flight <= tiles_in_flight + 2'(transfer && open_tile) - 2'(tile_done);
    end
  end

  assign busy = (tiles_in_flight != '0);

  // Load the header fields on every idle cycle; they are read only once a legal header has started a packet
  always_ff @(posedge clk) begin
    if (parse_state == PARSE_IDLE) begin
      target      <= header_target;
      packet_addr <= header_addr[9:0];
      remaining   <= header_length[10:0];
    end else if (transfer && take_payload) begin
      packet_addr <= packet_addr + 10'd1;
      remaining   <= remaining - 11'd1;
    end
  end

  // Step the tile counters
  logic tile_step;
  logic set_ready;
  logic set_install;
  logic [8:0] next_set_end;
  logic [7:0] w_out;
  logic [8:0] h_out;
  logic       layer_write;
  logic       layer_written;
  logic       walk_restart;

  assign set_install = (set_end == '0) && set_ready;

  assign tile_step = transfer && (parse_state == PARSE_IDLE) && !in_user && (configured == 4'hf);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_group  <= '0;
      tile_column <= '0;
      tile_frame  <= '0;
      tile_row    <= '0;
      tile_addr   <= '0;
      group_addr  <= '0;
      set_start   <= '0;
      set_end     <= '0;
      tile_base   <= '0;
    end else if (tile_step) begin
      tile_frame <= tile_frame + 2'd1;
      if (tile_end) begin
        tile_base   <= tile_base + 12'(row_count);
        tile_group  <= '0;
        tile_column <= '0;
        tile_frame  <= '0;
        tile_row    <= '0;
        tile_addr   <= '0;
        group_addr  <= '0;
        set_start   <= '0;
        set_end     <= '0;
      end else if (tile_set_end) begin
        tile_group  <= '0;
        tile_column <= '0;
        tile_frame  <= '0;
        tile_row    <= set_end;
        tile_addr   <= '0;
        group_addr  <= '0;
        set_start   <= set_end;
        set_end     <= next_set_end;
      end else if (tile_unit_end) begin
        tile_group  <= tile_group + 4'd1;
        tile_column <= '0;
        tile_frame  <= '0;
        tile_row    <= set_start;
        tile_addr   <= group_addr + 8'd2;
        group_addr  <= group_addr + 8'd2;
      end else if (tile_row_end) begin
        tile_column <= '0;
        tile_frame  <= '0;
        tile_row    <= tile_row + 9'd1;
        tile_addr   <= group_addr;
      end else if (tile_column_end) begin
        tile_column <= tile_column + 8'd1;
        tile_frame  <= '0;
        tile_addr   <= tile_addr + 8'(words_per_column);
      end
    end
    if (layer_written) begin
      set_start <= '0;
      set_end   <= '0;
    end else if (set_install) begin
      set_end <= next_set_end;
    end
  end

  // Walk the blocks to find the next row set
  // Only blocks that read a row past the current set start a new set, so
  // blocks inside a row that has already come are stepped over.
  logic       walk_start;
  logic [7:0] walk_x;
  logic [8:0] walk_y;
  logic       walk_done;
  logic [3:0] walk_npos;
  logic [8:0] walk_last_y;
  logic [8:0] walk_rows_end;
  logic [7:0] walk_next_x;
  logic [8:0] walk_next_y;
  logic [3:0] block_row_limit;

  assign layer_write  = beat_valid && !beat_second && (beat_action == ACTION_LAYER);
  assign walk_restart = layer_written || (tile_step && tile_end);

  always_ff @(posedge clk) begin
    if (rst)
      layer_written <= 1'b0;
    else
      layer_written <= layer_write;
    w_out <= layer_w_in - 8'd2;
    h_out <= layer_h_in - 9'd2;
  end

  // Let a block span at most 4S - 2 output rows
  always_ff @(posedge clk) begin
    case (layer_slot_width)
      3'd0:    block_row_limit <= 4'd2;
      3'd1:    block_row_limit <= 4'd6;
      default: block_row_limit <= 4'd15;
    endcase
  end

  block_walker u_walker (
    .clk       (clk),
    .start     (walk_start),
    .start_x   (walk_x),
    .start_y   (walk_y),
    .w_out     (w_out),
    .h_out     (h_out),
    .row_limit (block_row_limit),
    .done      (walk_done),
    .npos      (walk_npos),
    .last_y    (walk_last_y),
    .next_x    (walk_next_x),
    .next_y    (walk_next_y)
  );

  assign walk_rows_end = walk_last_y + 9'd3;

  // Start the walk again after a layer write, so that it sees the new sizes
  logic [1:0] walk_delay;

  always_ff @(posedge clk) begin
    if (rst || walk_restart) begin
      walk_y     <= '0;
      walk_x     <= '0;
      walk_delay <= 2'd3;
      walk_start <= 1'b0;
      set_ready  <= 1'b0;
    end else begin
      walk_start <= 1'b0;
      if (walk_delay != '0) begin
        walk_delay <= walk_delay - 2'd1;
        walk_start <= (walk_delay == 2'd1);
      end else if ((tile_step && tile_set_end) || set_install) begin
        set_ready <= 1'b0;
      end else if (!set_ready && walk_done && !walk_start) begin
        if (walk_rows_end > set_end) begin
          next_set_end <= walk_rows_end;
          set_ready    <= 1'b1;
        end else if (walk_next_y < h_out) begin
          walk_y     <= walk_next_y;
          walk_x     <= walk_next_x;
          walk_start <= 1'b1;
        end
      end
    end
  end

  // Report the rows and groups that have reached the macros
  // A unit (one channel group of a set) counts once its last beat has left
  // the holding registers, and no beat of the next unit is taken before.
  logic draining;
  logic drain_last;
  logic drained;

  assign drained = draining && !beat_valid && (lb_hold_empty == 3'b111);

  always_ff @(posedge clk) begin
    if (rst) begin
      draining       <= 1'b0;
      drain_last     <= 1'b0;
      written_start  <= '0;
      written_end    <= '0;
      written_groups <= '0;
    end else begin
      if (tile_step && tile_unit_end) begin
        draining   <= 1'b1;
        drain_last <= tile_end;
      end else if (drained) begin
        draining <= 1'b0;
      end
      if (drained) begin
        written_start  <= tile_base + 12'(set_start);
        written_end    <= tile_base + 12'(set_end);
        written_groups <= tile_group;
      end
    end
  end

  // Accept a registered beat every other cycle while its row buffer is free
  logic hold_input;

  // Hold the input while the words of the next beat are still to be read,
  // its frame's holding register is full or a unit drains
  // Between tiles, a tile may open behind the one still running, but a
  // configuration packet waits until every tile has drained.
  logic [11:0] row_limit;
  logic [11:0] row_number;
  logic [11:0] row_margin;
  logic        row_busy;
  logic        next_tile_hold;

  assign row_limit      = (tile_group < release_half) ? release_high : release_low;
  assign row_number     = tile_base + 12'(tile_row);
  assign row_margin     = row_limit - row_number;
  assign row_busy       = (parse_state == PARSE_IDLE) && row_margin[11];
  assign next_tile_hold = !tile_open && busy &&
                          (!in_waiting || in_user || (tiles_in_flight == 2'd3) || tile_waiting);
  assign hold_input     = next_tile_hold || ((set_end == '0) && tile_row_end) ||
                          (tile_set_end && !tile_end && !set_ready) ||
                          draining ||
                          !lb_hold_empty[tile_frame] ||
                          row_busy;

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= s_axis_tvalid && !transfer && !hold_input;
  end

  // Close the port while the unit is in reset
  // The ready register can load in the cycle before the unit reset rises, so
  // the reset gates it here and no beat is taken by a unit in reset.
  assign s_axis_tready = ready && !rst;
  assign status_busy   = busy;
  assign status_error  = error;

  // Hold the beat for its two write cycles
  // The pin register still holds the beat in the first write cycle and takes
  // the next one after it, so only the upper half is kept for the second.
  logic [63:0]  beat_high;
  logic [1:0]   beat_frame;
  logic [1:0]   beat_buffer;
  logic [7:0]   beat_addr;
  logic [9:0]   beat_packet_addr;
  logic [127:0] dw_first_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      beat_second <= 1'b0;
      tile_start  <= 1'b0;
    end else begin
      tile_start <= transfer && open_tile;
      if (transfer) begin
        beat_valid  <= 1'b1;
        beat_second <= 1'b0;
      end else if (beat_valid && !beat_second) begin
        beat_second <= 1'b1;
      end else begin
        beat_valid  <= 1'b0;
        beat_second <= 1'b0;
      end
    end
  end

  // Place the beat's row in its slot, which takes the top slot-width bits of the address
  logic [7:3] row_base;

  assign row_base = 5'(row_number[6:2] << (3'd5 - layer_slot_width));

  // Capture on a copy of ready, so that neither tvalid nor the ready output drives the enables of the whole beat
  logic capture;

  always_ff @(posedge clk) begin
    if (rst)
      capture <= 1'b0;
    else
      capture <= s_axis_tvalid && !transfer && !hold_input;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      beat_high        <= in_data[127:64];
      beat_action      <= action;
      beat_frame       <= tile_frame;
      beat_buffer      <= tile_base[1:0] + tile_row[1:0];
      beat_addr        <= tile_addr | {row_base, 3'b000};
      beat_packet_addr <= packet_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_second && (beat_action == ACTION_DW_FIRST))
      dw_first_beat <= in_data;
  end

  // Write the layer registers
  always_ff @(posedge clk) begin
    if (rst) begin
      layer_e          <= '0;
      layer_oc         <= '0;
      layer_w_in       <= '0;
      layer_h_in       <= '0;
      layer_dw_shift   <= '0;
      layer_pw_shift   <= '0;
      layer_slot_width <= '0;
      group_last       <= '0;
      column_last      <= '0;
      row_count        <= '0;
    end else if (layer_write) begin
      layer_e          <= in_data[8:0];
      layer_oc         <= in_data[22:16];
      layer_w_in       <= in_data[39:32];
      layer_h_in       <= in_data[56:48];
      layer_dw_shift   <= in_data[69:64];
      layer_pw_shift   <= in_data[77:72];
      layer_slot_width <= slot_width;
      group_last       <= 4'(in_data[8:4] - 5'd1);
      column_last      <= in_data[39:32] - 8'd1;
      row_count        <= in_data[56:48];
    end
  end

  assign words_per_column = layer_e[8:3];

  // Drive the memory writes
  logic first_cycle;

  assign first_cycle = beat_valid && !beat_second;

  assign lb_beat_load   = first_cycle && (beat_action == ACTION_TILE);
  assign params_written = dw_wr_en;
  assign lb_beat_frame  = beat_frame;
  assign lb_beat_buffer = beat_buffer;
  assign lb_beat_addr   = beat_addr;
  assign lb_beat_data   = in_data;

  assign dw_wr_en   = first_cycle && (beat_action == ACTION_DW_SECOND);
  assign dw_wr_addr = beat_packet_addr[8:1];
  assign dw_wr_data = {in_data, dw_first_beat};

  assign pw_wr_en    = first_cycle && (beat_action == ACTION_PW);
  assign pw_wr_macro = beat_packet_addr[1:0];
  assign pw_wr_addr  = beat_packet_addr[9:2];
  assign pw_wr_data  = in_data;

  assign op_wr_en   = beat_valid && (beat_action == ACTION_OP);
  assign op_wr_addr = {beat_packet_addr[4:0], beat_second};
  assign op_wr_data = beat_second ? beat_high : in_data[63:0];

endmodule
