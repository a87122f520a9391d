// Output requantizers

module out_requant #(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [5:0]                         layer_pw_shift,

  input  logic                               param_valid,
  input  logic [$clog2(LANES):0]             param_tag,
  input  logic [47:0]                        param_data,

  input  logic [2:0]                         drain_valid,
  input  logic [2:0][31:0]                   drain_sum,
  input  logic [2:0][$clog2(LANES)-1:0]      drain_lane,
  input  logic [2:0][2:0]                    drain_pos,
  input  logic                               drain_bank,
  input  logic [1:0]                         drain_slot,
  input  logic [3:0]                         drain_channel_base,
  input  logic                               drain_end,
  input  logic                               drain_slice_end,
  input  logic [1:0]                         drain_slice,
  input  logic [3:0]                         drain_npos,
  input  logic                               drain_tile_end,

  output logic [2:0]                         result_valid,
  output logic [2:0][7:0]                    result,
  output logic [2:0][1:0]                    result_slot,
  output logic [2:0][2:0]                    result_pos,
  output logic [2:0][3:0]                    result_channel,

  output logic                               slice_ready,
  output logic [1:0]                         slice_ready_slot,
  output logic [1:0]                         slice_ready_index,
  output logic [3:0]                         slice_ready_npos,
  output logic                               slice_ready_tile_end
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int TAG_BITS  = 9;
  localparam int LATENCY   = 8;

  // Bias and scale of two groups, one bank loading while the other drains
  logic [1:0][LANES-1:0][47:0] param;

  always_ff @(posedge clk) begin
    if (param_valid)
      param[param_tag[LANE_BITS]][param_tag[LANE_BITS-1:0]] <= param_data;
  end

  // Decode the layer shift into its rounding terms
  logic [5:0]  shift;
  logic [49:0] round_up;
  logic [49:0] round_down;
  logic        clear;

  always_ff @(posedge clk) begin
    shift      <= layer_pw_shift;
    clear      <= (layer_pw_shift >= 6'd49);
    round_up   <= '0;
    round_down <= '0;
    if (layer_pw_shift != '0) begin
      round_up   <= 50'd1 << (layer_pw_shift - 6'd1);
      round_down <= (50'd1 << (layer_pw_shift - 6'd1)) - 50'd1;
    end
  end

  // Three requantizers
  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    logic [47:0]          unit_param;
    logic [TAG_BITS-1:0]  unit_tag;
    logic [TAG_BITS-1:0]  unit_out_tag;

    assign unit_param = param[drain_bank][drain_lane[unit]];
    assign unit_tag   = {drain_slot, drain_pos[unit], drain_channel_base + 4'(drain_lane[unit])};

    requantizer #(
      .TAG_BITS (TAG_BITS)
    ) u_requantizer (
      .clk        (clk),
      .rst        (rst),
      .shift      (shift),
      .round_up   (round_up),
      .round_down (round_down),
      .clear      (clear),
      .in_valid   (drain_valid[unit]),
      .in_sum     (drain_sum[unit]),
      .in_bias    (unit_param[31:0]),
      .in_scale   (unit_param[47:32]),
      .in_tag     (unit_tag),
      .out_valid  (result_valid[unit]),
      .out_data   (result[unit]),
      .out_tag    (unit_out_tag)
    );

    assign result_slot[unit]    = unit_out_tag[8:7];
    assign result_pos[unit]     = unit_out_tag[6:4];
    assign result_channel[unit] = unit_out_tag[3:0];
  end

  // Announce a complete slice with its last results
  logic [LATENCY-1:0]      ready_delay;
  logic [LATENCY-1:0][8:0] ready_info;

  always_ff @(posedge clk) begin
    if (rst)
      ready_delay <= '0;
    else
      ready_delay <= {ready_delay[LATENCY-2:0], drain_end && drain_slice_end};
  end

  always_ff @(posedge clk) begin
    ready_info <= {ready_info[LATENCY-2:0], {drain_slot, drain_slice, drain_npos, drain_tile_end}};
  end

  assign slice_ready          = ready_delay[LATENCY-1];
  assign slice_ready_slot     = ready_info[LATENCY-1][8:7];
  assign slice_ready_index    = ready_info[LATENCY-1][6:5];
  assign slice_ready_npos     = ready_info[LATENCY-1][4:1];
  assign slice_ready_tile_end = ready_info[LATENCY-1][0];

endmodule
