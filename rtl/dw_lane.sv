// Depthwise lane

module dw_lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [71:0]  column,
  input  logic [2:0]   halo_first,
  input  logic [2:0]   halo_second,
  input  logic         main_valid,
  input  logic [1:0]   main_frame,
  input  logic         main_start,
  input  logic         main_set,
  input  logic [2:0]   main_pos,
  input  logic [1:0]   main_slot,
  input  logic         main_half,
  input  logic         main_last,

  input  logic         param_load,
  input  logic         param_set,
  input  logic [255:0] param_word,
  input  logic [5:0]   dw_shift,

  output logic         rf_wr_en,
  output logic         rf_wr_half,
  output logic [2:0]   rf_wr_pos,
  output logic [1:0]   rf_wr_slot,
  output logic [7:0]   rf_wr_data,
  output logic         rf_wr_last
);

  localparam int CONTROL_BITS = 18;
  localparam int TAG_BITS = 7;

  // Delay the shared feed by the lane index
  logic [71:0]             feed_column;
  logic [CONTROL_BITS-1:0] feed_control;
  logic [CONTROL_BITS-1:0] input_control;

  assign input_control = {main_last, main_half, main_slot, main_pos, main_set, main_start,
                          main_frame, main_valid, halo_second, halo_first};

  if (INDEX == 0) begin : g_direct
    assign feed_column  = column;
    assign feed_control = input_control;
  end else begin : g_delay
    logic [INDEX-1:0][71:0]             column_delay;
    logic [INDEX-1:0][CONTROL_BITS-1:0] control_delay;

    always_ff @(posedge clk) begin
      column_delay[0] <= column;
      for (int i = 1; i < INDEX; i++)
        column_delay[i] <= column_delay[i-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        control_delay <= '0;
      end else begin
        control_delay[0] <= input_control;
        for (int i = 1; i < INDEX; i++)
          control_delay[i] <= control_delay[i-1];
      end
    end

    assign feed_column  = column_delay[INDEX-1];
    assign feed_control = control_delay[INDEX-1];
  end

  logic [2:0]          in_halo_first;
  logic [2:0]          in_halo_second;
  logic                in_valid;
  logic [1:0]          in_frame;
  logic                in_start;
  logic                in_set;
  logic [TAG_BITS-1:0] in_tag;

  assign in_halo_first  = feed_control[2:0];
  assign in_halo_second = feed_control[5:3];
  assign in_valid       = feed_control[6];
  assign in_frame       = feed_control[8:7];
  assign in_start       = feed_control[9];
  assign in_set         = feed_control[10];
  assign in_tag         = feed_control[17:11];

  // Gate the datapath clock while no sample is in flight
  logic [4:0] active_count;
  logic       active;
  logic       datapath_clk;

  always_ff @(posedge clk) begin
    if (rst)
      active_count <= '0;
    else if (in_valid || (|in_halo_first) || (|in_halo_second))
      active_count <= 5'd16;
    else if (active_count != '0)
      active_count <= active_count - 5'd1;
  end

  assign active = in_valid || (|in_halo_first) || (|in_halo_second) || (active_count != '0);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Hold two parameter sets, each in its own gated clock
  logic [1:0]         set_clk;
  logic [1:0][255:0]  parameter_set;

  for (genvar s = 0; s < 2; s++) begin : g_set
    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (param_load && (param_set == s[0])),
      .test_enable (scan_en),
      .gated_clk   (set_clk[s])
    );

    logic [255:0] stored;

    always_ff @(posedge set_clk[s])
      stored <= param_word;

    assign parameter_set[s] = stored;
  end

  // Keep two window columns and two halo columns per frame
  logic [2:0][2:0][7:0] window_old;
  logic [2:0][2:0][7:0] window_new;
  logic [2:0][2:0][7:0] halo_old;
  logic [2:0][2:0][7:0] halo_new;
  logic [2:0][2:0][7:0] incoming;

  assign incoming = feed_column;

  always_ff @(posedge datapath_clk) begin
    for (int f = 0; f < 3; f++) begin
      if (in_halo_first[f])
        halo_old[f] <= incoming[f];
      if (in_halo_second[f])
        halo_new[f] <= incoming[f];
      if (in_valid && (in_frame == 2'(f))) begin
        window_old[f] <= in_start ? halo_new[f] : window_new[f];
        window_new[f] <= incoming[f];
      end
    end
  end

  // Select the frame window and its taps
  logic [2:0][7:0] select_left;
  logic [2:0][7:0] select_middle;
  logic [2:0][7:0] select_right;
  logic [215:0]    select_set;
  logic [8:0][7:0] select_tap;

  always_comb begin
    select_left   = '0;
    select_middle = '0;
    select_right  = '0;
    for (int f = 0; f < 3; f++) begin
      if (in_frame == 2'(f)) begin
        select_left   = in_start ? halo_old[f] : window_old[f];
        select_middle = in_start ? halo_new[f] : window_new[f];
        select_right  = incoming[f];
      end
    end
  end

  assign select_set = parameter_set[in_set][215:0];

  always_comb begin
    select_tap = select_set[71:0];
    if (in_frame == 2'd1)
      select_tap = select_set[143:72];
    else if (in_frame == 2'd2)
      select_tap = select_set[215:144];
  end

  // Register the operands
  logic [8:0][7:0] operand_data;
  logic [8:0][7:0] operand_tap;

  always_ff @(posedge datapath_clk) begin
    for (int r = 0; r < 3; r++) begin
      operand_data[3*r]   <= select_left[r];
      operand_data[3*r+1] <= select_middle[r];
      operand_data[3*r+2] <= select_right[r];
    end
    operand_tap <= select_tap;
  end

  // Multiply tap by activation
  logic [8:0][15:0] product;

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 9; i++)
      product[i] <= 16'($signed(operand_data[i]) * $signed(operand_tap[i]));
  end

  // Sum the nine products in four adder levels
  logic [4:0][16:0] level_one;
  logic [2:0][17:0] level_two;
  logic [1:0][18:0] level_three;
  logic [19:0]      frame_sum;

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 4; i++)
      level_one[i] <= 17'($signed(product[2*i])) + 17'($signed(product[2*i+1]));
    level_one[4] <= 17'($signed(product[8]));
  end

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 2; i++)
      level_two[i] <= 18'($signed(level_one[2*i])) + 18'($signed(level_one[2*i+1]));
    level_two[2] <= 18'($signed(level_one[4]));
  end

  always_ff @(posedge datapath_clk) begin
    level_three[0] <= 19'($signed(level_two[0])) + 19'($signed(level_two[1]));
    level_three[1] <= 19'($signed(level_two[2]));
  end

  always_ff @(posedge datapath_clk)
    frame_sum <= 20'($signed(level_three[0])) + 20'($signed(level_three[1]));

  // Carry the sample control along the pipeline
  localparam int STAGES = 11;

  logic [STAGES:1]               stage_valid;
  logic [STAGES:1][1:0]          stage_frame;
  logic [STAGES:1]               stage_set;
  logic [STAGES:1][TAG_BITS-1:0] stage_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= in_valid;
      for (int i = 2; i <= 6; i++)
        stage_valid[i] <= stage_valid[i-1];
      stage_valid[7] <= stage_valid[6] && (stage_frame[6] == 2'd2);
      for (int i = 8; i <= STAGES; i++)
        stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_frame[1] <= in_frame;
    stage_set[1]   <= in_set;
    stage_tag[1]   <= in_tag;
    for (int i = 2; i <= STAGES; i++) begin
      stage_frame[i] <= stage_frame[i-1];
      stage_set[i]   <= stage_set[i-1];
      stage_tag[i]   <= stage_tag[i-1];
    end
  end

  // Accumulate three frames onto the bias
  logic [24:0] frame_total;
  logic [23:0] bias;

  assign bias = parameter_set[stage_set[6]][239:216];

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[6]) begin
      if (stage_frame[6] == 2'd0)
        frame_total <= 25'($signed(bias)) + 25'($signed(frame_sum));
      else
        frame_total <= frame_total + 25'($signed(frame_sum));
    end
  end

  // Multiply by the scale in two byte halves
  logic [15:0] scale;
  logic [32:0] scaled_low;
  logic [32:0] scaled_high;
  logic [40:0] scaled;

  assign scale = parameter_set[stage_set[7]][255:240];

  always_ff @(posedge datapath_clk) begin
    scaled_low  <= 33'($signed(frame_total) * $signed({1'b0, scale[7:0]}));
    scaled_high <= 33'($signed(frame_total) * $signed({1'b0, scale[15:8]}));
  end

  always_ff @(posedge datapath_clk)
    scaled <= 41'($signed(scaled_low)) + {scaled_high, 8'd0};

  // Shift right and find the rounding increment
  logic [5:0]  shift;
  logic        clear;
  logic [42:0] extended;
  logic [42:0] below_half;
  logic [42:0] half_bit;
  logic [42:0] quotient;
  logic        round_up;

  // Decode the layer's shift into masks one cycle ahead, since it changes only between tiles
  // Give zero for shifts of 43 or more, which always round to zero; the
  // arithmetic shift alone would leave -1 for a negative sum
  always_ff @(posedge clk) begin
    shift <= (dw_shift > 6'd42) ? 6'd42 : dw_shift;
    clear <= (dw_shift > 6'd42);
    for (int i = 0; i < 43; i++) begin
      half_bit[i]   <= (6'(i + 1) == dw_shift);
      below_half[i] <= (6'(i + 1) < dw_shift);
    end
  end

  assign extended = 43'($signed(scaled));

  always_ff @(posedge datapath_clk) begin
    if (clear)
      quotient <= '0;
    else
      quotient <= $signed(extended) >>> shift;
    round_up <= !clear && (|(extended & half_bit)) && (!extended[42] || (|(extended & below_half)));
  end

  // Round half away from zero and saturate
  logic       in_range;
  logic [7:0] saturated;

  assign in_range = (quotient[42:7] == '0) || (quotient[42:7] == '1);

  always_comb begin
    if (!in_range)
      saturated = quotient[42] ? 8'h80 : 8'h7f;
    else if (round_up && (quotient[7:0] == 8'h7f))
      saturated = 8'h7f;
    else
      saturated = quotient[7:0] + 8'(round_up);
  end

  logic [7:0] result;

  always_ff @(posedge datapath_clk)
    result <= saturated;

  // Write the result into the register file
  assign rf_wr_en   = stage_valid[STAGES];
  assign rf_wr_pos  = stage_tag[STAGES][2:0];
  assign rf_wr_slot = stage_tag[STAGES][4:3];
  assign rf_wr_half = stage_tag[STAGES][5];
  assign rf_wr_last = stage_tag[STAGES][6];
  assign rf_wr_data = result;

endmodule
