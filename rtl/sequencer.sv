// Sweep and group sequencer

module sequencer #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          checks_on,

  input  logic [8:0]                    layer_e,
  input  logic [6:0]                    layer_oc,
  input  logic [7:0]                    layer_w_in,
  input  logic [8:0]                    layer_h_in,
  input  logic [2:0]                    layer_slot_width,

  input  logic                          tile_start,
  input  logic                          params_written,
  output logic                          tile_waiting,
  input  logic [11:0]                   written_start,
  input  logic [11:0]                   written_end,
  input  logic [3:0]                    written_groups,
  output logic [11:0]                   release_low,
  output logic [11:0]                   release_high,
  output logic [3:0]                    release_half,

  output logic                          sweep_issue,
  output logic [7:0]                    sweep_address,
  output logic [4:0]                    sweep_word,
  output logic [3:0]                    sweep_npos,
  output logic [7:0]                    sweep_row_left,
  output logic [7:0]                    row_last,
  output logic [7:3]                    slot_step,
  output logic [1:0]                    sweep_row,
  output logic [2:0]                    sweep_byte,
  output logic                          sweep_set,
  output logic [1:0]                    sweep_slot,
  output logic                          sweep_half,
  output logic [3:0][7:3]               sweep_base,

  output logic                          param_request,
  output logic [7:0]                    param_base,
  output logic                          param_set,

  output logic                          group_issue,
  output logic                          group_half,
  output logic [$clog2(64/LANES)-1:0]   group_index,
  output logic                          group_first,
  output logic                          group_last,
  output logic [3:0]                    group_npos,
  output logic                          group_tile_last,
  input  logic                          slice_sent
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int GROUP_BITS = $clog2(64 / LANES);
  localparam int HALF_BITS  = $clog2(64 / LANES);
  localparam int GROUP_TIME = 4 * LANES;

  // A channel group of the input (16 channels) is 4 / LANES register-file halves
  localparam int GROUP_SHIFT = 2 - LANE_BITS;

  // Derive the layer sizes
  logic [5:0]            words_per_column;
  logic [HALF_BITS:0]    halves;
  logic [GROUP_BITS:0]   groups;
  logic [GROUP_BITS:0]   groups_after;
  logic [2:0]            slices;
  logic [7:0]            w_out;
  logic [8:0]            h_out;
  logic [11:0]           row_window;
  logic [3:0]            row_limit;

  always_ff @(posedge clk) begin
    words_per_column <= layer_e[8:3];
    halves           <= (HALF_BITS+1)'(layer_e >> (2 + LANE_BITS));
    groups           <= (GROUP_BITS+1)'((layer_oc + 7'(LANES - 1)) >> LANE_BITS);
    groups_after     <= groups - 1'b1;
    slices           <= 3'((layer_oc + 7'd15) >> 4);
    w_out            <= layer_w_in - 8'd2;
    h_out            <= layer_h_in - 9'd2;
    row_window       <= (12'd4 << layer_slot_width) - 12'd1;
    row_last         <= w_out - 8'd1;
    slot_step        <= 5'(6'd32 >> layer_slot_width);
  end

  // Let a block span at most 4S - 2 output rows
  always_ff @(posedge clk) begin
    case (layer_slot_width)
      3'd0:    row_limit <= 4'd2;
      3'd1:    row_limit <= 4'd6;
      default: row_limit <= 4'd15;
    endcase
  end

  // Queue a tile that opens while the previous one is still swept
  // Tiles follow each other like blocks, so the next tile's first block
  // takes the parameter set that the last sweep of a tile preloads. Only a
  // tile after new depthwise parameters needs the set primed, and then
  // every unit is idle, because a packet waits for the previous tile to drain.
  logic       tile_run;
  logic       tile_queued;
  logic       tile_begin;
  logic       tile_prime;
  logic       params_fresh;
  logic [3:0] prime_count;
  logic       primed;

  assign tile_begin = !tile_run && (tile_queued || tile_start);
  assign tile_prime = tile_begin && params_fresh;

  always_ff @(posedge clk) begin
    if (rst)
      params_fresh <= 1'b1;
    else if (params_written)
      params_fresh <= 1'b1;
    else if (tile_begin)
      params_fresh <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      prime_count <= '0;
    else if (tile_prime)
      prime_count <= 4'd15;
    else if (prime_count != '0)
      prime_count <= prime_count - 4'd1;
  end

  assign primed = (prime_count == '0);

  always_ff @(posedge clk) begin
    if (rst)
      tile_waiting <= 1'b0;
    else
      tile_waiting <= tile_queued || (tile_start && tile_run);
  end

  // Block under issue and its geometry
  logic [11:0]          tile_base;
  logic [8:0]           block_y;
  logic [7:0]           block_x;
  logic                 geometry_valid;
  logic [1:0]           geometry_wait;
  logic [3:0]           block_npos;
  logic [7:0]           block_row_left;
  logic                 block_last;
  logic [8:0]           block_next_y;
  logic [7:0]           block_next_x;
  logic [7:0]           block_column;
  logic [11:0]          block_rows_needed;

  logic                 walk_start;
  logic                 walk_done;
  logic                 walk_settled;
  logic [3:0]           walk_npos;
  logic [8:0]           walk_last_y;
  logic [7:0]           walk_next_x;
  logic [8:0]           walk_next_y;

  // Walk the block's positions once it is under issue
  block_walker u_walker (
    .clk       (clk),
    .start     (walk_start),
    .start_x   (block_x),
    .start_y   (block_y),
    .w_out     (w_out),
    .h_out     (h_out),
    .row_limit (row_limit),
    .done      (walk_done),
    .npos      (walk_npos),
    .last_y    (walk_last_y),
    .next_x    (walk_next_x),
    .next_y    (walk_next_y)
  );

  always_ff @(posedge clk) begin
    walk_settled <= walk_done && !walk_start;
  end

  always_ff @(posedge clk) begin
    block_npos        <= walk_npos;
    block_next_y      <= walk_next_y;
    block_next_x      <= walk_next_x;
    block_last        <= walk_next_y >= h_out;
    block_row_left    <= w_out - block_x - 8'd1;
    block_column      <= 8'(block_x * words_per_column);
    block_rows_needed <= tile_base + 12'(walk_last_y) + 12'd3;
  end

  // Work out the slot base of each line-buffer memory for the block
  // Memory m holds row Y + ((m - Y) mod 4), which lies in the slot after
  // that of row Y when m is below Y mod 4.
  logic [11:0]          first_row;
  logic [1:0]           first_memory;
  logic [7:3]           first_base;
  logic [7:3]           second_base;
  logic [3:0][7:3]      block_base;

  always_ff @(posedge clk) begin
    first_row    <= tile_base + 12'(block_y);
    first_memory <= first_row[1:0];
    first_base   <= 5'(first_row[6:2] << (3'd5 - layer_slot_width));
    second_base  <= 5'((first_row[6:2] + 5'd1) << (3'd5 - layer_slot_width));
    for (int m = 0; m < 4; m++)
      block_base[m] <= (2'(m) >= first_memory) ? first_base : second_base;
  end

  assign geometry_valid = (geometry_wait == '0) && walk_done && walk_settled && !walk_start;

  // Position of the next sweep in the block
  logic [HALF_BITS-1:0] half_index;
  logic [1:0]           slot;
  logic [7:0]           channel_base;
  logic                 set;
  logic                 fill_half;
  logic                 fill_last;
  logic                 block_end;

  assign fill_last = ((HALF_BITS+1)'(half_index) + 1'b1) == halves;
  assign block_end = fill_last && (slot == 2'd3);

  // Array schedule
  logic                 pending_valid;
  logic [5:0]           pending_count;
  logic                 pending_due;
  logic                 pending_half;
  logic                 pending_first;
  logic                 pending_last;
  logic [3:0]           pending_npos;
  logic                 pending_tile_last;

  logic [GROUP_BITS:0]  array_groups_left;
  logic [GROUP_BITS-1:0] array_group;
  logic [LANE_BITS+1:0] array_wait;
  logic                 array_half;
  logic                 array_first;
  logic                 array_last;
  logic [3:0]           array_npos;
  logic                 array_tile_last;
  logic [2:0]           array_allocated;
  logic [1:0]           slices_open;

  // Decide whether the next sweep may go
  logic                 lane_free;
  logic [4:0]           lane_wait;
  logic                 rows_ready;
  logic [9:0]           array_remaining;
  logic [5:0]           fill_remaining;
  logic [2:0]           array_slices_needed;
  logic                 array_fixed;
  logic                 staging_reserved;
  logic                 swap_ready;
  logic                 sweep_go;

  assign lane_free           = (lane_wait == '0);
  // Rows count on across tiles in 12 bits; compare them by their difference
  function automatic logic not_after(input logic [11:0] row, input logic [11:0] limit);
    logic [11:0] difference;
    difference = limit - row;
    return !difference[11];
  endfunction

  assign rows_ready          = not_after(block_rows_needed, written_start) ||
                               (not_after(block_rows_needed, written_end) &&
                                (4'(half_index >> GROUP_SHIFT) < written_groups));
  assign array_remaining     = 10'(array_wait) + 10'(array_groups_left) * 10'(GROUP_TIME);
  // Every fill ends 40 cycles after its last sweep, whatever the block length
  assign fill_remaining      = 6'd40;
  assign array_slices_needed = (array_groups_left != '0 && array_last) ? (slices - array_allocated) : 3'd0;
  assign array_fixed         = (3'(slices_open) + array_slices_needed) <= 3'd3;
  assign staging_reserved    = !fill_last || ((3'(slices_open) + array_slices_needed) <= 3'd2);
  assign swap_ready          = !pending_valid && (array_remaining <= 10'(fill_remaining)) && array_fixed &&
                               staging_reserved;
  assign sweep_go            = tile_run && geometry_valid && primed && lane_free && rows_ready &&
                               ((slot != 2'd3) || swap_ready);

  // Walk each block from its first position
  always_ff @(posedge clk) begin
    if (rst)
      walk_start <= 1'b1;
    else
      walk_start <= tile_begin || (sweep_go && block_end);
  end

  // Issue sweeps and step through the tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_run       <= 1'b0;
      tile_queued    <= 1'b0;
      tile_base      <= '0;
      geometry_wait  <= 2'd3;
      block_y        <= '0;
      block_x        <= '0;
      half_index     <= '0;
      slot           <= '0;
      channel_base   <= '0;
      set            <= 1'b0;
      fill_half      <= 1'b0;
      lane_wait      <= '0;
    end else begin
      if (tile_begin) begin
        tile_run    <= 1'b1;
        tile_queued <= 1'b0;
      end else if (tile_start) begin
        tile_queued <= 1'b1;
      end
      if (tile_prime)
        set <= 1'b0;
      if (geometry_wait != '0)
        geometry_wait <= geometry_wait - 2'd1;
      if (lane_wait != '0)
        lane_wait <= lane_wait - 5'd1;
      if (sweep_go) begin
        lane_wait <= 5'd23;
        set       <= !set;
        if (slot != 2'd3) begin
          slot         <= slot + 2'd1;
          channel_base <= channel_base + 8'(LANES);
        end else begin
          slot      <= '0;
          fill_half <= !fill_half;
          if (!fill_last) begin
            half_index   <= half_index + 1'b1;
            channel_base <= channel_base + 8'(LANES);
          end else begin
            half_index     <= '0;
            channel_base   <= '0;
            geometry_wait  <= 2'd3;
            block_y        <= block_next_y;
            block_x        <= block_next_x;
            if (block_last) begin
              tile_base   <= tile_base + 12'(layer_h_in);
              block_y     <= '0;
              block_x     <= '0;
              tile_run    <= tile_queued || tile_start;
              tile_queued <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_issue   <= 1'b0;
      param_request <= 1'b0;
    end else begin
      sweep_issue   <= sweep_go;
      param_request <= sweep_go || tile_prime;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_go) begin
      sweep_address <= block_column + 8'(channel_base[7:3]);
      sweep_word    <= channel_base[7:3];
      sweep_npos     <= block_npos;
      sweep_row_left <= block_row_left;
      sweep_row     <= tile_base[1:0] + block_y[1:0];
      sweep_byte    <= channel_base[2:0];
      sweep_set     <= set;
      sweep_slot    <= slot;
      sweep_half    <= fill_half;
      sweep_base    <= block_base;
      param_base    <= block_end ? 8'd0 : channel_base + 8'(LANES);
      param_set     <= !set;
    end else if (tile_prime) begin
      param_base    <= 8'd0;
      param_set     <= 1'b0;
    end
  end

  // Track the halves whose line-buffer reads have ended
  // A half's reads end 27 cycles after its last sweep is issued. Until the
  // block under issue moves on, the block being read is the same one;
  // after that the previous block is read for up to 30 more cycles.
  logic [4:0]           read_count;
  logic                 read_lag;
  logic [11:0]          read_previous_row;
  logic [HALF_BITS-1:0] read_half;
  logic                 half_read;
  logic [11:0]          block_row;
  logic [11:0]          next_block_row;
  logic [11:0]          oldest_low;
  logic [11:0]          oldest_high;

  assign half_read = (read_count == 5'd1);

  // The block after a tile's last one is the next tile's first, at row 0
  assign block_row      = tile_base + 12'(block_y);
  assign next_block_row = tile_base + (block_last ? 12'(layer_h_in) : 12'(block_next_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_lag   <= 1'b0;
      read_half  <= '0;
    end else begin
      if (sweep_go && (slot == 2'd3))
        read_count <= 5'd30;
      else if (read_count != '0)
        read_count <= read_count - 5'd1;
      if (sweep_go && block_end) begin
        read_lag          <= 1'b1;
        read_previous_row <= block_row;
      end else if (half_read && read_lag) begin
        read_lag <= 1'b0;
      end
      if (half_read)
        read_half <= read_lag ? '0 : read_half + 1'b1;
    end
  end

  assign oldest_low  = read_lag ? read_previous_row : block_row;
  assign oldest_high = read_lag ? block_row : next_block_row;

  // Register the release limits, two cycles old
  // The rows and the half count are delayed together, so that the limits
  // stay one consistent past state, which is safe because the limits only
  // grow. Row R may replace row R - 4S once no block still to read it
  // remains, so the limit lies 4S - 1 rows past the oldest such block.
  logic [11:0]          limit_low;
  logic [11:0]          limit_high;
  logic [HALF_BITS-1:0] limit_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_low    <= '0;
      limit_high   <= '0;
      limit_half   <= '0;
      release_low  <= 12'd3;
      release_high <= 12'd3;
      release_half <= '0;
    end else begin
      limit_low    <= oldest_low;
      limit_high   <= oldest_high;
      limit_half   <= read_half;
      release_low  <= limit_low + row_window;
      release_high <= limit_high + row_window;
      release_half <= 4'(limit_half >> GROUP_SHIFT);
    end
  end

  // Hold a filled half until its last lane-0 result is written
  logic                 swap_reserve;

  assign swap_reserve = sweep_go && (slot == 2'd3) && fill_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_due   <= 1'b0;
      pending_count <= '0;
    end else if (sweep_go && (slot == 2'd3)) begin
      pending_valid <= 1'b1;
      pending_due   <= 1'b0;
      pending_count <= fill_remaining - 6'd1;
    end else if (pending_valid) begin
      pending_due <= (pending_count == 6'd1);
      if (pending_due)
        pending_valid <= 1'b0;
      else
        pending_count <= pending_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_go && (slot == 2'd3)) begin
      pending_half      <= fill_half;
      pending_first     <= (half_index == '0);
      pending_last      <= fill_last;
      pending_npos      <= block_npos;
      pending_tile_last <= block_last;
    end
  end

  // Issue groups to the array
  logic                 start_half;
  logic [1:0]           next_slice;
  logic                 slice_free;
  logic                 continue_half;
  logic                 allocate_slice;

  assign start_half     = pending_valid && pending_due;
  assign next_slice     = 2'(array_group >> (4 - LANE_BITS));
  assign slice_free     = !array_last || (3'(next_slice) < array_allocated) || (slices_open != 2'd3);
  assign continue_half  = (array_groups_left != '0) && (array_wait == '0) && slice_free;
  assign allocate_slice = continue_half && array_last && (3'(next_slice) == array_allocated);

  always_ff @(posedge clk) begin
    if (rst) begin
      array_groups_left <= '0;
      array_group       <= '0;
      array_wait        <= '0;
      array_allocated   <= '0;
    end else if (start_half) begin
      array_groups_left <= groups_after;
      array_group       <= GROUP_BITS'(1);
      array_wait        <= (LANE_BITS+2)'(GROUP_TIME - 1);
      array_allocated   <= pending_last ? 3'd1 : 3'd0;
    end else if (continue_half) begin
      array_groups_left <= array_groups_left - 1'b1;
      array_group       <= array_group + 1'b1;
      array_wait        <= (LANE_BITS+2)'(GROUP_TIME - 1);
      if (allocate_slice)
        array_allocated <= array_allocated + 3'd1;
    end else if (array_wait != '0) begin
      array_wait <= array_wait - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_half) begin
      array_half      <= pending_half;
      array_first     <= pending_first;
      array_last      <= pending_last;
      array_npos      <= pending_npos;
      array_tile_last <= pending_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      slices_open <= '0;
    else
      slices_open <= slices_open + 2'(swap_reserve) + 2'(allocate_slice) - 2'(slice_sent);
  end

  always_ff @(posedge clk) begin
    if (rst)
      group_issue <= 1'b0;
    else
      group_issue <= start_half || continue_half;
  end

  always_ff @(posedge clk) begin
    if (start_half) begin
      group_half      <= pending_half;
      group_index     <= '0;
      group_first     <= pending_first;
      group_last      <= pending_last;
      group_npos      <= pending_npos;
      group_tile_last <= pending_tile_last;
    end else if (continue_half) begin
      group_half      <= array_half;
      group_index     <= array_group;
      group_first     <= array_first;
      group_last      <= array_last;
      group_npos      <= array_npos;
      group_tile_last <= array_tile_last;
    end
  end

  // Check the schedule that the swap latency rests on
  always_ff @(posedge clk) begin
    if (checks_on && !rst && start_half)
      assert (array_groups_left == '0 && array_wait == '0)
        else $error("sequencer: a filled half is ready before the array has finished the other half");
    if (checks_on && !rst && slice_sent)
      assert (slices_open != '0 || swap_reserve || allocate_slice)
        else $error("sequencer: slice sent with no slice open");
  end

endmodule
