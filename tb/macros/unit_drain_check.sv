// Input unit drain check

module unit_drain_check (
  input logic         clk,
  input logic         rst_n,
  input logic [127:0] s_axis_tdata,
  input logic         s_axis_tuser,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic         status_error
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DRAIN_EDGES = 6;

  // Port state
  // The check follows the stream only from the end of a reset and while
  // status_error stays low, because a clean stream leaves every activation
  // beat in its counted place in the tile.
  // high_samples counts the high samples of rst_n after a low one, up to the
  // two that end a reset, and starts full so that the check waits for a reset.
  longint edge_count   = 0;
  int     high_samples = 2;
  bit     armed        = 1'b0;

  bit     in_packet     = 1'b0;
  int     packet_target = 0;
  int     payload_index = 0;

  bit     layer_known = 1'b0;
  int     layer_e     = 0;
  int     layer_w_in  = 0;
  int     layer_h_in  = 0;

  // Walk of the open tile
  bit     tile_open     = 1'b0;
  int     tile_beats    = 0;
  int     tile_count    = 0;
  int     row_limit     = 0;
  int     positions     = 0;
  int     next_position = 0;
  int     last_row_read = -1;
  int     set_rows      = 0;
  int     group         = 0;
  int     unit_count    = 0;

  bit     drain_pending = 1'b0;
  longint unit_end_edge = 0;

  function automatic int slot_count(int e, int w_in);
    int slots;
    slots = 1;
    while (slots < 32 && (2 * slots * w_in * e / 8) <= 256)
      slots = 2 * slots;
    return slots;
  endfunction

  function automatic void clear();
    armed         = 1'b0;
    in_packet     = 1'b0;
    layer_known   = 1'b0;
    tile_open     = 1'b0;
    drain_pending = 1'b0;
  endfunction

  // Walk the blocks to the next one whose set holds rows
  // A block holds the next eight positions in raster order and ends early
  // where it would enter more than 4S - 2 output rows. Its set holds the
  // input rows up to its last output row plus two that no earlier set holds.
  function automatic void next_set();
    int w_out;
    int first_row;
    int last;
    w_out    = layer_w_in - 2;
    set_rows = 0;
    while (set_rows == 0 && next_position < positions) begin
      first_row = next_position / w_out;
      last      = next_position + 7;
      if (last > positions - 1)
        last = positions - 1;
      while (last / w_out - first_row + 1 > row_limit)
        last--;
      set_rows      = last / w_out + 2 - last_row_read;
      last_row_read = last / w_out + 2;
      next_position = last + 1;
    end
    group      = 0;
    unit_count = 0;
  endfunction

  function automatic void open_tile();
    tile_open     = 1'b1;
    tile_beats    = layer_h_in * 3 * layer_w_in * layer_e / 16;
    tile_count    = 0;
    row_limit     = 4 * slot_count(layer_e, layer_w_in) - 2;
    positions     = (layer_w_in - 2) * (layer_h_in - 2);
    next_position = 0;
    last_row_read = -1;
    next_set();
  endfunction

  // Count an activation beat and note the last beat of its unit
  function automatic void count_beat();
    if (!tile_open)
      open_tile();
    tile_count++;
    unit_count++;
    if (unit_count < 3 * set_rows * layer_w_in) begin
      if (tile_count == tile_beats) begin
        $error("unit drain check: tile of %0d beats ends inside a unit, at %0.3f ns in %m", tile_beats, $realtime);
        clear();
      end
      return;
    end
    drain_pending = 1'b1;
    unit_end_edge = edge_count;
    if (tile_count == tile_beats) begin
      tile_open = 1'b0;
      return;
    end
    group++;
    unit_count = 0;
    if (group == layer_e / 16)
      next_set();
    if (set_rows == 0) begin
      $error("unit drain check: no set left after beat %0d of %0d of the tile, at %0.3f ns in %m",
             tile_count, tile_beats, $realtime);
      clear();
    end
  endfunction

  // Follow the configuration packets, and read the layer registers
  function automatic void follow_packet();
    if (!in_packet) begin
      packet_target = int'(s_axis_tdata[19:16]);
      payload_index = 0;
      in_packet     = !s_axis_tlast;
      return;
    end
    if (packet_target == 0 && payload_index == 0) begin
      layer_e     = int'(s_axis_tdata[15:0]);
      layer_w_in  = int'(s_axis_tdata[47:32]);
      layer_h_in  = int'(s_axis_tdata[63:48]);
      layer_known = 1'b1;
    end
    payload_index++;
    if (s_axis_tlast)
      in_packet = 1'b0;
  endfunction

  // Judge each transfer against the last unit's drain
  always @(posedge clk) begin
    edge_count++;
    if (rst_n !== 1'b1) begin
      high_samples = 0;
      clear();
    end else if (high_samples < 2) begin
      high_samples++;
      armed = (high_samples == 2);
    end

    if (armed && status_error !== 1'b0)
      clear();

    if (armed && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (drain_pending && edge_count - unit_end_edge < DRAIN_EDGES)
        $error("unit drain check: beat taken %0d edges after the last beat of a unit, at least %0d expected, at %0.3f ns in %m",
               edge_count - unit_end_edge, DRAIN_EDGES, $realtime);
      drain_pending = 1'b0;
      if (s_axis_tuser === 1'b1)
        follow_packet();
      else if (layer_known)
        count_beat();
    end
  end

endmodule

bind puccoon_dsc unit_drain_check u_unit_drain_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tuser  (s_axis_tuser),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .status_error  (status_error)
);
