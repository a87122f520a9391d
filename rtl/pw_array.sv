// Pointwise multiply-accumulate array

module pw_array #(
  parameter int LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [6:0]                            layer_oc,

  input  logic                                  group_issue,
  input  logic                                  group_half,
  input  logic [$clog2(64/LANES)-1:0]           group_index,
  input  logic                                  group_first,
  input  logic                                  group_last,
  input  logic [3:0]                            group_npos,
  input  logic                                  group_tile_last,

  output logic [7:0][6+$clog2(LANES)-1:0]       rf_rd_addr,
  output logic                                  rf_rd_valid,
  input  logic [7:0][7:0]                       rf_rd_data,
  output logic [7:0][7:0]                       operand,
  output logic                                  operand_valid,

  output logic                                  weight_read,
  output logic [$clog2(64/LANES)-1:0]           weight_group,
  output logic [7:0]                            weight_channel,
  input  logic [LANES-1:0][7:0]                 weight,

  output logic                                  psum_read,
  output logic [6:0]                            psum_read_addr,
  input  logic [1:0][63:0]                      psum_read_data,
  output logic                                  psum_write,
  output logic [6:0]                            psum_write_addr,
  output logic [1:0][63:0]                      psum_write_data,

  output logic                                  param_read,
  output logic [5:0]                            param_channel,
  output logic [$clog2(LANES):0]                param_tag,

  output logic [2:0]                            drain_valid,
  output logic [2:0][31:0]                      drain_sum,
  output logic [2:0][$clog2(LANES)-1:0]         drain_lane,
  output logic [2:0][2:0]                       drain_pos,
  output logic                                  drain_bank,
  output logic [1:0]                            drain_slot,
  output logic [3:0]                            drain_channel_base,
  output logic                                  drain_end,
  output logic                                  drain_slice_end,
  output logic [1:0]                            drain_slice,
  output logic [3:0]                            drain_npos,
  output logic                                  drain_tile_end
);

  localparam int LANE_BITS      = $clog2(LANES);
  localparam int GROUP_BITS     = $clog2(64 / LANES);
  localparam int CHUNK_BITS     = $clog2(16 / LANES);
  localparam int CHANNELS       = 4 * LANES;
  localparam int COUNT_BITS     = $clog2(CHANNELS);
  localparam int SUMS           = 8 * LANES;
  localparam int WORDS          = 2 * LANES;
  localparam int DRAIN_CYCLES   = (SUMS + 2) / 3;
  localparam int POST_BITS      = $clog2(DRAIN_CYCLES);
  localparam int PREFETCH_START = 4;

  typedef struct packed {
    logic [GROUP_BITS-1:0] index;
    logic                  last;
    logic                  writeback;
    logic [1:0]            slot;
    logic                  bank;
    logic                  slice_end;
    logic [1:0]            slice;
    logic [3:0]            npos;
    logic                  tile_end;
  } post_t;

  typedef struct packed {
    logic                  rf_half;
    logic                  first;
    logic [GROUP_BITS-1:0] block_half;
    logic [GROUP_BITS-1:0] next_index;
    logic                  prefetch;
    post_t                 post;
  } group_t;

  // Layer figures
  logic [GROUP_BITS:0] groups;
  logic                single_group;
  logic                many_groups;

  always_ff @(posedge clk) begin
    groups <= (GROUP_BITS + 1)'((layer_oc + 7'(LANES - 1)) >> LANE_BITS);
  end

  assign single_group = (groups == 1);
  assign many_groups  = (groups >= 3);

  // Decode the issued group
  logic [GROUP_BITS-1:0] half_count;
  logic [1:0]            slot_next;
  logic [1:0]            slot_current;
  logic                  bank_next;
  logic                  issue_last_group;
  logic                  issue_new_slice;
  logic                  issue_chunk_end;
  group_t                issue_group;

  assign issue_last_group = ({1'b0, group_index} == groups - 1);
  assign issue_new_slice  = group_last && (group_index[CHUNK_BITS-1:0] == '0);
  assign issue_chunk_end  = (group_index[CHUNK_BITS-1:0] == '1);

  always_comb begin
    issue_group.rf_half        = group_half;
    issue_group.first          = group_first;
    issue_group.block_half     = half_count;
    if (group_first)
      issue_group.block_half   = '0;
    else if (group_index == '0)
      issue_group.block_half   = half_count + 1'b1;
    issue_group.next_index     = issue_last_group ? '0 : group_index + 1'b1;
    issue_group.prefetch       = many_groups && (issue_last_group ? !group_last : !group_first);
    issue_group.post.index     = group_index;
    issue_group.post.last      = group_last;
    issue_group.post.writeback = many_groups && !group_last;
    issue_group.post.slot      = issue_new_slice ? slot_next : slot_current;
    issue_group.post.bank      = bank_next;
    issue_group.post.slice_end = group_last && (issue_last_group || issue_chunk_end);
    issue_group.post.slice     = 2'(group_index >> CHUNK_BITS);
    issue_group.post.npos      = group_npos;
    issue_group.post.tile_end  = group_tile_last && group_last && issue_last_group;
  end

  // Open slices in the staging ring 0, 1, 2, 0, ...
  always_ff @(posedge clk) begin
    if (rst) begin
      half_count   <= '0;
      slot_next    <= '0;
      slot_current <= '0;
      bank_next    <= 1'b0;
    end else if (group_issue) begin
      half_count <= issue_group.block_half;
      if (issue_new_slice) begin
        slot_current <= slot_next;
        slot_next    <= (slot_next == 2'd2) ? 2'd0 : slot_next + 2'd1;
      end
      if (group_last)
        bank_next <= !bank_next;
    end
  end

  // Read sequence, one expanded channel a cycle
  logic                  read_active;
  logic [COUNT_BITS-1:0] read_count;
  logic                  read_end;
  group_t                read_group;
  logic                  next_valid;
  logic [COUNT_BITS-1:0] next_count;
  logic                  next_half;
  logic [GROUP_BITS-1:0] next_index;
  logic [GROUP_BITS-1:0] next_block_half;
  logic [LANE_BITS-1:0]  next_lane;
  logic [1:0]            next_slot;

  assign read_end   = read_active && (read_count == COUNT_BITS'(CHANNELS - 1));
  assign next_valid = group_issue || (read_active && !read_end);
  assign next_count = group_issue ? '0 : read_count + 1'b1;
  assign next_half       = group_issue ? group_half : read_group.rf_half;
  assign next_index      = group_issue ? group_index : read_group.post.index;
  assign next_block_half = group_issue ? issue_group.block_half : read_group.block_half;
  assign next_lane  = next_count[LANE_BITS-1:0];
  assign next_slot  = 2'(next_count >> LANE_BITS) + 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count  <= '0;
    end else begin
      read_active <= next_valid;
      if (next_valid)
        read_count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (group_issue)
      read_group <= issue_group;
  end

  // Register the next read's half, lane and slot, which every port shares; port p reads position p
  logic                 read_half;
  logic [LANE_BITS-1:0] read_lane;
  logic [1:0]           read_slot;

  always_ff @(posedge clk) begin
    if (next_valid) begin
      read_half <= next_half;
      read_lane <= next_lane;
      read_slot <= next_slot;
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++)
      rf_rd_addr[port] = {read_half, 3'(port), read_lane, read_slot};
  end

  assign rf_rd_valid = read_active;

  // Request the weights of the next channel
  assign weight_read    = next_valid;
  assign weight_group   = next_index;
  assign weight_channel = {next_block_half, next_slot, next_lane};

  // Request bias and scale of a last-half group, one output channel a cycle
  assign param_read    = read_active && read_group.post.last && (read_count < COUNT_BITS'(LANES));
  assign param_channel = {read_group.post.index, read_count[LANE_BITS-1:0]};
  assign param_tag     = {read_group.post.bank, read_count[LANE_BITS-1:0]};

  // Request the partial sums of the next group
  // Start four channels into the group, so that every fetched word lands after the drain or write-back has read the
  // word that it replaces.
  logic [COUNT_BITS-1:0] fetch_word;

  assign fetch_word     = read_count - COUNT_BITS'(PREFETCH_START);
  assign psum_read      = read_active && read_group.prefetch && (read_count >= COUNT_BITS'(PREFETCH_START))
                          && (fetch_word < COUNT_BITS'(WORDS));
  assign psum_read_addr = {read_group.next_index, fetch_word[LANE_BITS:0]};

  // Track the fetched words until their data arrives
  logic [2:0]                   fetch_valid;
  logic [2:0][LANE_BITS:0]      fetch_word_delay;
  logic                         fetch_land;
  logic [LANE_BITS:0]           land_word;

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[1:0], psum_read};
  end

  always_ff @(posedge clk) begin
    fetch_word_delay <= {fetch_word_delay[1:0], fetch_word[LANE_BITS:0]};
  end

  assign fetch_land = fetch_valid[2];
  assign land_word  = fetch_word_delay[2];

  // Operand register and its valid, tagged with the group's channel order
  logic operand_clk;
  logic operand_first;
  logic operand_last;
  logic operand_zero;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= rf_rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= read_active;
  end

  always_ff @(posedge clk) begin
    operand_first <= (read_count == '0);
    operand_last  <= read_end;
    operand_zero  <= read_group.first;
  end

  // Hold the operand one cycle so it meets the weights, which come a cycle later from their macro
  logic           late_clk;
  logic [7:0][7:0] operand_late;
  logic           late_valid;
  logic           late_first;
  logic           late_last;
  logic           late_zero;

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    operand_late <= operand;
  end

  always_ff @(posedge clk) begin
    if (rst)
      late_valid <= 1'b0;
    else
      late_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    late_first <= operand_first;
    late_last  <= operand_last;
    late_zero  <= operand_zero;
  end

  // Multiply
  logic                         product_clk;
  logic [7:0][LANES-1:0][15:0]  product;
  logic                         product_valid;
  logic                         product_first;
  logic                         product_last;
  logic                         product_zero;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (late_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int pos = 0; pos < 8; pos++) begin
      for (int lane = 0; lane < LANES; lane++)
        product[pos][lane] <= 16'($signed(operand_late[pos]) * $signed(weight[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= late_valid;
  end

  always_ff @(posedge clk) begin
    product_first <= late_first;
    product_last  <= late_last;
    product_zero  <= late_zero;
  end

  // Accumulate
  // In the cycle after a group's last product the finished sums move to the shadow and the accumulators take the
  // next group's base. A group that is issued late then starts from the accumulators, which already hold its base.
  logic                         finish;
  logic                         zero_base;
  logic                         shadow_base;
  logic                         acc_clk;
  logic [7:0][LANES-1:0][31:0]  acc;
  logic [7:0][LANES-1:0][31:0]  shadow;
  post_t                        acc_group;
  post_t                        done_group;

  always_ff @(posedge clk) begin
    if (rst)
      finish <= 1'b0;
    else
      finish <= product_valid && product_last;
  end

  assign zero_base   = product_valid && product_first && product_zero;
  assign shadow_base = finish && !single_group && !zero_base;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_valid || finish),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  logic [7:0][LANES-1:0][31:0]  acc_next;

  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] base;
        logic [31:0] addend;
        base   = shadow_base ? shadow[pos][lane] : acc[pos][lane];
        base   = zero_base ? '0 : base;
        addend = product_valid ? {{16{product[pos][lane][15]}}, product[pos][lane]} : '0;
        acc_next[pos][lane] = base + addend;
      end
    end
  end

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_first)
      acc_group <= read_group.post;
    if (finish)
      done_group <= acc_group;
  end

  // Shadow words, each two positions of one output channel in one partial-sum macro
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      localparam int LANE = word / 2;
      localparam int POS  = 4 * macro + 2 * (word % 2);

      logic        word_clk;
      logic        word_load;
      logic [63:0] word_data;

      assign word_load = finish || (fetch_land && (land_word == (LANE_BITS + 1)'(word)));

      clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (finish)
          word_data <= {acc[POS + 1][LANE], acc[POS][LANE]};
        else
          word_data <= psum_read_data[macro];
      end

      assign shadow[POS][LANE]     = word_data[31:0];
      assign shadow[POS + 1][LANE] = word_data[63:32];
    end
  end

  // Count the cycles after a group ends, for write-back or drain
  logic                 post_active;
  logic [POST_BITS-1:0] post_count;
  logic                 post_end;

  assign post_end = (post_count == POST_BITS'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      post_active <= 1'b0;
      post_count  <= '0;
    end else if (finish) begin
      post_active <= 1'b1;
      post_count  <= '0;
    end else if (post_active) begin
      post_active <= !post_end;
      post_count  <= post_count + 1'b1;
    end
  end

  // Write back the finished sums of a group that is not in the last half
  logic [LANE_BITS:0] back_word;

  assign back_word       = post_count[LANE_BITS:0];
  assign psum_write      = post_active && done_group.writeback && (post_count < POST_BITS'(WORDS));
  assign psum_write_addr = {done_group.index, back_word};

  always_comb begin
    psum_write_data = '0;
    for (int macro = 0; macro < 2; macro++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (back_word == (LANE_BITS + 1)'(word)) begin
          psum_write_data[macro][31:0]  = shadow[4 * macro + 2 * (word % 2)][word / 2];
          psum_write_data[macro][63:32] = shadow[4 * macro + 2 * (word % 2) + 1][word / 2];
        end
      end
    end
  end

  // Drain a last-half group to the three requantizers
  // Sums leave in the order in which fetched words replace them, positions 0, 1, 4, 5, 2, 3, 6 and 7 of each
  // output channel in turn.
  logic drain_active;

  assign drain_active = post_active && done_group.last;

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      drain_valid[unit] = 1'b0;
      drain_sum[unit]   = '0;
      drain_lane[unit]  = '0;
      drain_pos[unit]   = '0;
      for (int step = 0; step < DRAIN_CYCLES; step++) begin
        int          sum_index;
        logic [2:0]  order;
        sum_index = 3 * step + unit;
        order     = 3'(sum_index % 8);
        if (post_count == POST_BITS'(step) && sum_index < SUMS) begin
          drain_valid[unit] = drain_active;
          drain_lane[unit]  = LANE_BITS'(sum_index / 8);
          drain_pos[unit]   = {order[1], order[2], order[0]};
          drain_sum[unit]   = shadow[{order[1], order[2], order[0]}][sum_index / 8];
        end
      end
    end
  end

  assign drain_bank         = done_group.bank;
  assign drain_slot         = done_group.slot;
  assign drain_channel_base = 4'({done_group.index, LANE_BITS'(0)});
  assign drain_end          = drain_active && post_end;
  assign drain_slice_end    = done_group.slice_end;
  assign drain_slice        = done_group.slice;
  assign drain_npos         = done_group.npos;
  assign drain_tile_end     = done_group.tile_end;

  // Arm the checks at the first reset, since state before it is arbitrary
  // The flag feeds only assertions, so synthesis drops it and its start value matters to simulation alone.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  // Check the group spacing and the shadow schedule
  group_spacing : assert property (@(posedge clk) disable iff (!checks_armed || rst) group_issue |-> !read_active || read_end);
  drain_spacing : assert property (@(posedge clk) disable iff (!checks_armed || rst) finish |-> !post_active || post_end);
  shadow_ports  : assert property (@(posedge clk) disable iff (!checks_armed || rst) !(finish && fetch_land));

endmodule
