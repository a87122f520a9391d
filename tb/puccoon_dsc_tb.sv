// Puccoon-DSC top-level testbench

module puccoon_dsc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [127:0] data;
    logic         user;
    logic         last;
  } beat_t;

  typedef beat_t beat_queue_t[$];
  typedef int int_queue_t[$];

  typedef struct {
    int e;
    int oc;
    int w_in;
    int h_in;
    int dw_shift;
    int pw_shift;
    int mode;
  } layer_t;

  typedef struct {
    string name;
    int    e;
    int    oc;
    int    w_out;
    int    input_tenths;
  } timed_layer_t;

  localparam int MODE_NORMAL  = 0;
  localparam int MODE_SMALL   = 1;
  localparam int MODE_EXTREME = 2;
  localparam int MODE_MAXIMUM = 3;

  localparam int TARGET_LAYER     = 0;
  localparam int TARGET_DEPTHWISE = 1;
  localparam int TARGET_POINTWISE = 2;
  localparam int TARGET_OUTPUT    = 3;

  localparam logic [15:0] SIGNATURE = 16'hD5C3;

  localparam int PARSE_IDLE         = 0;
  localparam int PARSE_PAYLOAD      = 1;
  localparam int PARSE_DROP         = 2;
  localparam int PARSE_TILE         = 3;
  localparam int PARSE_TILE_DISCARD = 4;

  localparam int PHASE_NORMAL = 0;
  localparam int PHASE_LOST   = 1;
  localparam int PHASE_QUIET  = 2;

  localparam int WATCHDOG_IDLE     = 20000;
  localparam int HEADER_WAIT_LIMIT = 2;
  localparam int INPUT_SETTLE      = 16;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int ERROR_STOP_LIMIT  = 200;

  // Clock from +period_ns
  real  period_ns = 0.741;
  real  high_ns;
  real  low_ns;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Device under test
  logic         rst_n         = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         scan_en       = 1'b0;
  wire          status_busy;
  wire          status_error;
  wire  [15:0]  scan_out;

  puccoon_dsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .status_busy   (status_busy),
    .status_error  (status_error)
  );

  // Publish scan_en to the clock gate check, which compares it with every gate's test enable
  initial scan_watch::published = 1'b1;

  always_comb scan_watch::scan_en = scan_en;

  // Sample every port in mid-cycle
  // The bench drives at the rising edge and reads these samples there, so it never races the design.
  logic         sample_rst_n     = 1'b0;
  logic [127:0] sample_in_data   = '0;
  logic         sample_in_user   = 1'b0;
  logic         sample_in_last   = 1'b0;
  logic         sample_in_valid  = 1'b0;
  logic         sample_in_ready  = 1'b0;
  logic [127:0] sample_out_data  = '0;
  logic         sample_out_last  = 1'b0;
  logic         sample_out_valid = 1'b0;
  logic         sample_out_ready = 1'b0;
  logic         sample_busy      = 1'b0;
  logic         sample_error     = 1'b0;

  always @(negedge clk) begin
    sample_rst_n     = rst_n;
    sample_in_data   = s_axis_tdata;
    sample_in_user   = s_axis_tuser;
    sample_in_last   = s_axis_tlast;
    sample_in_valid  = s_axis_tvalid;
    sample_in_ready  = s_axis_tready;
    sample_out_data  = m_axis_tdata;
    sample_out_last  = m_axis_tlast;
    sample_out_valid = m_axis_tvalid;
    sample_out_ready = m_axis_tready;
    sample_busy      = status_busy;
    sample_error     = status_error;
  end

  // Run state
  longint cycle        = 0;
  realtime first_edge_ns = 0.0;
  longint cycle_limit  = 400000;
  int     error_count  = 0;
  int     seed         = 1;
  string  test_name    = "workload";
  bit     checks_enabled = 1'b0;

  // Output sink settings
  int     output_stall_percent = 0;
  int     output_burst_max     = 1;
  int     output_hold_low      = 0;
  int     output_burst         = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fatal(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("%0d errors", error_count + 1);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model: parameter memories and layer registers
  // ---------------------------------------------------------------------------

  byte dw_tap     [256][27];
  int  dw_bias    [256];
  int  dw_scale   [256];
  bit  dw_written [256];
  byte pw_weight  [256][64];
  bit  pw_written [1024];
  int  out_bias   [64];
  int  out_scale  [64];
  bit  op_written [32];

  bit configured [4];
  int layer_e        = 0;
  int layer_oc       = 0;
  int layer_w_in     = 0;
  int layer_h_in     = 0;
  int layer_dw_shift = 0;
  int layer_pw_shift = 0;

  class tile_record;
    int           id;
    layer_t       layer;
    int           w_out;
    int           h_out;
    int           slots;
    int           slices;
    int           input_total;
    int           input_count;
    int           set_last_row[$];
    int           set_index;
    int           set_first;
    int           beat_group;
    int           beat_row;
    int           beat_column;
    int           beat_frame;
    byte          activations[];
    bit           input_closed;
    int           output_total;
    int           output_count;
    int           checked;
    logic [128:0] expected[$];
    logic [128:0] received[$];
    int           block_end_beat[$];
    longint       block_start_cycle[$];
    longint       block_end_cycle[$];
    longint       first_offer_cycle;
    longint       first_input_cycle;
    longint       last_input_cycle;
    longint       last_output_cycle;
  endclass

  // Parser state
  int           parse_state      = PARSE_IDLE;
  int           packet_target    = 0;
  int           packet_address   = 0;
  int           packet_length    = 0;
  int           packet_count     = 0;
  bit           packet_layer_ok  = 1'b0;
  logic [127:0] dw_first_beat    = '0;
  bit           dw_first_valid   = 1'b0;
  bit           error_allowed    = 1'b0;
  bit           error_required   = 1'b0;
  int           error_events     = 0;
  int           tiles_started    = 0;
  int           tiles_done       = 0;
  int           tile_serial      = 0;
  longint       last_activation_cycle = -10;
  longint       last_input_cycle      = -10;
  longint       last_header_cycle     = -1;
  int           headers_accepted = 0;
  int           packets_complete = 0;
  int           tiles_checked    = 0;
  longint       beats_checked    = 0;
  int           in_tile_packets  = 0;
  int           dropped_tiles    = 0;
  longint       exact_halves     = 0;
  longint       results_total    = 0;
  longint       results_saturated = 0;
  longint       results_zero     = 0;
  int           tiles_behind     = 0;
  int           busy_held_ends   = 0;
  int           boundary_holds   = 0;
  int           last_block_hold  = 0;
  longint       weight_reads_expected = 0;
  int           held_by_queue    = 0;
  int           held_by_limit    = 0;

  tile_record open_tile;
  tile_record pending_tiles[$];
  tile_record finished_tiles[$];

  // ---------------------------------------------------------------------------
  // Reference model: arithmetic
  // ---------------------------------------------------------------------------

  // Multiply by the scale, round half away from zero, saturate
  function automatic int requant(longint value, longint scale, int shift);
    longint product;
    longint magnitude;
    longint result;
    product   = value * scale;
    magnitude = (product < 0) ? -product : product;
    if (shift > 0) begin
      if ((magnitude & ((64'sd1 <<< shift) - 1)) == (64'sd1 <<< (shift - 1)))
        exact_halves++;
      magnitude = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
    end
    result = (product < 0) ? -magnitude : magnitude;
    if (result > 127)
      result = 127;
    if (result < -128)
      result = -128;
    return int'(result);
  endfunction

  // Split a tile's positions into blocks
  // A block takes the next eight positions and ends early only where it would enter more than 4S - 2 output rows.
  function automatic int_queue_t block_sizes(int w_out, int h_out, int slots);
    int_queue_t sizes;
    int position;
    int total;
    int size;
    total    = w_out * h_out;
    position = 0;
    while (position < total) begin
      size = (position / w_out + 4 * slots - 2) * w_out - position;
      if (size > 8)
        size = 8;
      if (size > total - position)
        size = total - position;
      sizes.push_back(size);
      position += size;
    end
    return sizes;
  endfunction

  // Last input row of each block's row set, the block's last output row plus 2
  function automatic int_queue_t set_last_rows(int w_out, int h_out, int slots);
    int_queue_t sizes;
    int_queue_t rows;
    int first;
    sizes = block_sizes(w_out, h_out, slots);
    first = 0;
    foreach (sizes[b]) begin
      first += sizes[b];
      rows.push_back((first - 1) / w_out + 2);
    end
    return rows;
  endfunction

  // Input beats of the sets up to and including the one that brings the given row
  function automatic int beats_through_row(layer_t layer, int row);
    int_queue_t rows;
    rows = set_last_rows(layer.w_in - 2, layer.h_in - 2, row_slots(layer.e, layer.w_in));
    foreach (rows[k])
      if (rows[k] >= row)
        return (rows[k] + 1) * 3 * layer.w_in * layer.e / 16;
    return layer.h_in * 3 * layer.w_in * layer.e / 16;
  endfunction

  // Input beats ahead of the first beat of a row above the given one, in the tile order
  // A set sends channel group 0 of all its rows first, so the first such beat can lie inside a set.
  function automatic int beats_up_to_row(layer_t layer, int row);
    int_queue_t rows;
    int first;
    int beats;
    int row_beats;
    rows      = set_last_rows(layer.w_in - 2, layer.h_in - 2, row_slots(layer.e, layer.w_in));
    row_beats = 3 * layer.w_in;
    first     = 0;
    beats     = 0;
    foreach (rows[k]) begin
      if (rows[k] < first)
        continue;
      if (rows[k] > row) begin
        if (row >= first)
          beats += (row - first + 1) * row_beats;
        return beats;
      end
      beats += (rows[k] - first + 1) * row_beats * layer.e / 16;
      first = rows[k] + 1;
    end
    return beats;
  endfunction

  // Row slots of a line-buffer memory, the largest power of two whose rows fit in its 256 words
  function automatic int row_slots(int e, int w_in);
    int slots;
    slots = 1;
    while (slots < 32 && 2 * slots * w_in * e / 8 <= 256)
      slots *= 2;
    return slots;
  endfunction

  function automatic int activation_index(tile_record tile, int row, int frame, int column, int channel);
    return ((row * 3 + frame) * tile.layer.w_in + column) * tile.layer.e + channel;
  endfunction

  // Compute every output beat of a closed tile
  function automatic void compute_expected(tile_record tile);
    int e;
    int oc;
    int positions;
    int q[];
    int result[];
    int_queue_t sizes;
    int first;
    logic [127:0] data;
    e         = tile.layer.e;
    oc        = tile.layer.oc;
    positions = tile.w_out * tile.h_out;
    q         = new[positions * e];
    result    = new[positions * 64];

    // depthwise and first requantization
    for (int position = 0; position < positions; position++) begin
      int y;
      int x;
      y = position / tile.w_out;
      x = position % tile.w_out;
      for (int c = 0; c < e; c++) begin
        longint sum;
        sum = dw_bias[c];
        for (int f = 0; f < 3; f++)
          for (int r = 0; r < 3; r++)
            for (int k = 0; k < 3; k++)
              sum += longint'(dw_tap[c][9 * f + 3 * r + k]) *
                     longint'(tile.activations[activation_index(tile, y + r, f, x + k, c)]);
        q[position * e + c] = requant(sum, dw_scale[c], tile.layer.dw_shift);
      end
    end

    // pointwise and second requantization
    for (int position = 0; position < positions; position++)
      for (int o = 0; o < oc; o++) begin
        longint sum;
        sum = out_bias[o];
        for (int c = 0; c < e; c++)
          sum += longint'(pw_weight[c][o]) * longint'(q[position * e + c]);
        result[position * 64 + o] = requant(sum, out_scale[o], tile.layer.pw_shift);
        results_total++;
        if (result[position * 64 + o] == 127 || result[position * 64 + o] == -128)
          results_saturated++;
        if (result[position * 64 + o] == 0)
          results_zero++;
      end

    // blocks, slices and beats
    sizes = block_sizes(tile.w_out, tile.h_out, tile.slots);
    first = 0;
    tile.expected.delete();
    foreach (sizes[b]) begin
      for (int s = 0; s < tile.slices; s++)
        for (int p = 0; p < sizes[b]; p++) begin
          bit last;
          data = '0;
          for (int j = 0; j < 16; j++)
            if (16 * s + j < oc)
              data[8 * j +: 8] = 8'(result[(first + p) * 64 + 16 * s + j]);
          last = (b == sizes.size() - 1) && (s == tile.slices - 1) && (p == sizes[b] - 1);
          tile.expected.push_back({last, data});
        end
      first += sizes[b];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model: input stream
  // ---------------------------------------------------------------------------

  function automatic void raise_error(string cause);
    error_allowed  = 1'b1;
    error_required = 1'b1;
    error_events++;
    note($sformatf("model: error event, %s", cause));
  endfunction

  function automatic bit layer_legal(int e, int oc, int w_in, int h_in);
    return e >= 16 && e <= 256 && e % 16 == 0 && oc >= 1 && oc <= 64 &&
           w_in >= 3 && w_in * e / 8 <= 256 && h_in >= 3 && h_in <= 256;
  endfunction

  function automatic bit header_fits(int target, int address, int length);
    case (target)
      TARGET_LAYER:     return address == 0 && length == 1;
      TARGET_DEPTHWISE: return address % 2 == 0 && length % 2 == 0 && address + length <= 512;
      TARGET_POINTWISE: return address + length <= 1024;
      TARGET_OUTPUT:    return address + length <= 32;
      default:          return 1'b0;
    endcase
  endfunction

  function automatic void model_header(logic [127:0] data, logic last);
    int target;
    int address;
    int length;
    bit legal;
    target  = int'(data[19:16]);
    address = int'(data[47:32]);
    length  = int'(data[63:48]);
    legal   = data[15:0] == SIGNATURE && data[31:20] == '0 && data[127:64] == '0 &&
              target <= 3 && length >= 1 && header_fits(target, address, length);
    headers_accepted++;
    last_header_cycle = cycle;
    if (!legal) begin
      raise_error($sformatf("header %032h dropped", data));
      if (!last)
        parse_state = PARSE_DROP;
      return;
    end
    if (last) begin
      raise_error($sformatf("packet for target %0d ends on its header", target));
      configured[target] = 1'b0;
      return;
    end
    parse_state     = PARSE_PAYLOAD;
    packet_target   = target;
    packet_address  = address;
    packet_length   = length;
    packet_count    = 0;
    packet_layer_ok = 1'b0;
    dw_first_valid  = 1'b0;
  endfunction

  function automatic void model_write(int target, int address, logic [127:0] data);
    case (target)
      TARGET_LAYER: begin
        int e;
        int oc;
        int w_in;
        int h_in;
        e    = int'(data[15:0]);
        oc   = int'(data[31:16]);
        w_in = int'(data[47:32]);
        h_in = int'(data[63:48]);
        packet_layer_ok = layer_legal(e, oc, w_in, h_in);
        if (packet_layer_ok) begin
          layer_e        = e;
          layer_oc       = oc;
          layer_w_in     = w_in;
          layer_h_in     = h_in;
          layer_dw_shift = int'(data[69:64]);
          layer_pw_shift = int'(data[77:72]);
        end
      end
      TARGET_DEPTHWISE: begin
        if (address % 2 == 0) begin
          dw_first_beat  = data;
          dw_first_valid = 1'b1;
        end else if (dw_first_valid) begin
          int c;
          c = address / 2;
          for (int t = 0; t < 16; t++)
            dw_tap[c][t] = byte'(dw_first_beat[8 * t +: 8]);
          for (int t = 16; t < 27; t++)
            dw_tap[c][t] = byte'(data[8 * (t - 16) +: 8]);
          dw_bias[c]     = int'(signed'(data[111:88]));
          dw_scale[c]    = int'(data[127:112]);
          dw_written[c]  = 1'b1;
          dw_first_valid = 1'b0;
        end
      end
      TARGET_POINTWISE: begin
        for (int j = 0; j < 16; j++)
          pw_weight[address / 4][16 * (address % 4) + j] = byte'(data[8 * j +: 8]);
        pw_written[address] = 1'b1;
      end
      TARGET_OUTPUT: begin
        out_bias[2 * address]      = int'(signed'(data[31:0]));
        out_scale[2 * address]     = int'(data[47:32]);
        out_bias[2 * address + 1]  = int'(signed'(data[95:64]));
        out_scale[2 * address + 1] = int'(data[111:96]);
        op_written[address]        = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic void model_payload(logic [127:0] data, logic last);
    model_write(packet_target, packet_address + packet_count, data);
    packet_count++;
    if (packet_count == packet_length) begin
      if (packet_target == TARGET_LAYER && !packet_layer_ok) begin
        raise_error("illegal layer register value");
        configured[TARGET_LAYER] = 1'b0;
        parse_state = last ? PARSE_IDLE : PARSE_DROP;
      end else if (last) begin
        configured[packet_target] = 1'b1;
        packets_complete++;
        parse_state = PARSE_IDLE;
        if (packet_target == TARGET_LAYER)
          note($sformatf("model: layer e=%0d oc=%0d w_in=%0d h_in=%0d dw_shift=%0d pw_shift=%0d",
                         layer_e, layer_oc, layer_w_in, layer_h_in, layer_dw_shift, layer_pw_shift));
      end else begin
        raise_error($sformatf("packet for target %0d runs past its length", packet_target));
        configured[packet_target] = 1'b0;
        parse_state = PARSE_DROP;
      end
    end else if (last) begin
      raise_error($sformatf("packet for target %0d cut at %0d of %0d beats", packet_target,
                            packet_count, packet_length));
      configured[packet_target] = 1'b0;
      parse_state = PARSE_IDLE;
    end
  endfunction

  // Check that the tile reads only parameters that were loaded
  function automatic void check_loaded(tile_record tile);
    int missing;
    missing = 0;
    for (int c = 0; c < tile.layer.e; c++) begin
      if (!dw_written[c])
        missing++;
      for (int m = 0; m < tile.slices; m++)
        if (!pw_written[4 * c + m])
          missing++;
    end
    for (int a = 0; a < (tile.layer.oc + 1) / 2; a++)
      if (!op_written[a])
        missing++;
    if (missing > 0)
      fatal($sformatf("test sequence fault: tile %0d uses %0d parameter words never loaded", tile.id, missing));
  endfunction

  // Output-channel groups of a layer at four lanes
  function automatic int output_groups(int oc);
    return (oc + 3) / 4;
  endfunction

  function automatic void model_start_tile();
    tile_record tile;
    int_queue_t sizes;
    int beats;
    tile               = new;
    tile.id            = tile_serial++;
    tile.layer.e       = layer_e;
    tile.layer.oc      = layer_oc;
    tile.layer.w_in    = layer_w_in;
    tile.layer.h_in    = layer_h_in;
    tile.layer.dw_shift = layer_dw_shift;
    tile.layer.pw_shift = layer_pw_shift;
    tile.layer.mode    = MODE_NORMAL;
    tile.w_out         = layer_w_in - 2;
    tile.h_out         = layer_h_in - 2;
    tile.slots         = row_slots(layer_e, layer_w_in);
    tile.slices        = (layer_oc + 15) / 16;
    tile.input_total   = layer_h_in * 3 * layer_w_in * layer_e / 16;
    tile.input_count   = 0;
    tile.set_last_row  = set_last_rows(tile.w_out, tile.h_out, tile.slots);
    tile.set_index     = 0;
    tile.set_first     = 0;
    tile.beat_group    = 0;
    tile.beat_row      = 0;
    tile.beat_column   = 0;
    tile.beat_frame    = 0;
    tile.activations   = new[tile.input_total * 16];
    tile.input_closed  = 1'b0;
    tile.output_total  = tile.w_out * tile.h_out * tile.slices;
    tile.output_count  = 0;
    tile.checked       = 0;
    tile.first_offer_cycle = offer_cycle;
    tile.first_input_cycle = cycle;
    sizes = block_sizes(tile.w_out, tile.h_out, tile.slots);
    line_buffer_schedule::tile_start(tile.id, layer_e, layer_w_in, layer_h_in, tile.slots, sizes);
    beats = 0;
    foreach (sizes[b]) begin
      beats += sizes[b] * tile.slices;
      tile.block_end_beat.push_back(beats);
    end
    check_loaded(tile);
    if (tiles_started - tiles_done >= 3)
      fail($sformatf("first beat of tile %0d taken with %0d tiles in flight, so more than three hold the block",
                     tile.id, tiles_started - tiles_done));

    // Every block reads the weights of each expanded channel once for each group
    weight_reads_expected += longint'(sizes.size()) * layer_e * output_groups(layer_oc);
    if (tiles_started > tiles_done)
      tiles_behind++;
    tiles_started++;
    open_tile = tile;
    pending_tiles.push_back(tile);
    parse_state = PARSE_TILE;
    note($sformatf("model: tile %0d started, S = %0d, %0d input beats, %0d blocks, %0d output beats",
                   tile.id, tile.slots, tile.input_total, sizes.size(), tile.output_total));
  endfunction

  // Step to the next beat's place: frame, then column, row of the set, channel group, and set
  function automatic void next_beat_place(tile_record tile);
    tile.beat_frame++;
    if (tile.beat_frame < 3)
      return;
    tile.beat_frame = 0;
    tile.beat_column++;
    if (tile.beat_column < tile.layer.w_in)
      return;
    tile.beat_column = 0;
    tile.beat_row++;
    if (tile.beat_row <= tile.set_last_row[tile.set_index])
      return;
    tile.beat_row = tile.set_first;
    tile.beat_group++;
    if (tile.beat_group < tile.layer.e / 16)
      return;
    tile.beat_group = 0;
    tile.set_first  = tile.set_last_row[tile.set_index] + 1;

    // Sets of blocks whose rows came earlier are empty
    while (tile.set_index < tile.set_last_row.size() - 1) begin
      if (tile.set_last_row[tile.set_index] >= tile.set_first)
        break;
      tile.set_index++;
    end
    tile.beat_row = tile.set_first;
  endfunction

  function automatic void model_tile_beat(logic [127:0] data, logic last);
    tile_record tile;
    tile = open_tile;
    last_activation_cycle = cycle;
    for (int j = 0; j < 16; j++)
      tile.activations[activation_index(tile, tile.beat_row, tile.beat_frame, tile.beat_column,
                                        16 * tile.beat_group + j)] = byte'(data[8 * j +: 8]);
    line_buffer_schedule::beat(tile.beat_frame, tile.beat_row, tile.beat_column, tile.beat_group, data);
    tile.input_count++;
    next_beat_place(tile);
    if (tile.input_count == tile.input_total) begin
      if (!last)
        raise_error($sformatf("tile %0d counted last beat lacks tlast", tile.id));
      tile.input_closed     = 1'b1;
      tile.last_input_cycle = cycle;
      compute_expected(tile);
      open_tile   = null;
      parse_state = PARSE_IDLE;
      note($sformatf("model: tile %0d input complete, expected outputs computed", tile.id));
      compare_outputs();
    end else if (last) begin
      raise_error($sformatf("tile %0d has tlast on beat %0d of %0d", tile.id, tile.input_count,
                            tile.input_total));
    end
  endfunction

  function automatic void model_input(logic [127:0] data, logic user, logic last);
    case (parse_state)
      PARSE_IDLE: begin
        if (user) begin
          if (sample_busy === 1'b1)
            fail("configuration header accepted while status_busy is high");
          model_header(data, last);
        end else if (configured[0] && configured[1] && configured[2] && configured[3]) begin
          model_start_tile();
          model_tile_beat(data, last);
        end else begin
          raise_error("activation beat while a target is unconfigured");
          dropped_tiles++;
          if (!last)
            parse_state = PARSE_DROP;
        end
      end
      PARSE_PAYLOAD:
        model_payload(data, last);
      PARSE_DROP:
        if (last)
          parse_state = PARSE_IDLE;
      PARSE_TILE: begin
        if (user) begin
          // The error may rise from the header up to the packet's tlast
          error_allowed = 1'b1;
          in_tile_packets++;
          note("model: configuration packet inside an open tile");
          if (last) begin
            error_required = 1'b1;
            error_events++;
          end else begin
            parse_state = PARSE_TILE_DISCARD;
          end
        end else begin
          model_tile_beat(data, last);
        end
      end
      PARSE_TILE_DISCARD:
        if (last) begin
          error_required = 1'b1;
          error_events++;
          parse_state = PARSE_TILE;
        end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model: output stream
  // ---------------------------------------------------------------------------

  function automatic string beat_name(tile_record tile, int index);
    int_queue_t sizes;
    int base;
    sizes = block_sizes(tile.w_out, tile.h_out, tile.slots);
    base  = 0;
    foreach (sizes[b]) begin
      if (index < base + sizes[b] * tile.slices)
        return $sformatf("tile %0d beat %0d (block %0d, slice %0d, position %0d)", tile.id, index, b,
                         (index - base) / sizes[b], (index - base) % sizes[b]);
      base += sizes[b] * tile.slices;
    end
    return $sformatf("tile %0d beat %0d", tile.id, index);
  endfunction

  function automatic void compare_outputs();
    while (pending_tiles.size() > 0) begin
      tile_record tile;
      tile = pending_tiles[0];
      while (tile.checked < tile.expected.size() && tile.checked < tile.received.size()) begin
        logic [128:0] want;
        logic [128:0] seen;
        want = tile.expected[tile.checked];
        seen = tile.received[tile.checked];
        if (seen !== want)
          fail($sformatf("%s: expected %032h tlast %0b, seen %032h tlast %0b", beat_name(tile, tile.checked),
                         want[127:0], want[128], seen[127:0], seen[128]));
        tile.checked++;
        beats_checked++;
      end
      if (tile.input_closed && tile.checked == tile.output_total) begin
        void'(pending_tiles.pop_front());
        finished_tiles.push_back(tile);
        tiles_checked++;
        note($sformatf("tile %0d checked: %0d beats, %0d blocks, last beat at cycle %0d", tile.id,
                       tile.checked, tile.block_end_beat.size(), tile.last_output_cycle));
      end else begin
        break;
      end
    end
  endfunction

  function automatic void model_output(logic [127:0] data, logic last);
    tile_record tile;
    int started;
    int first_beat;
    int block;
    string gap;
    tile = null;
    foreach (pending_tiles[i])
      if (pending_tiles[i].output_count < pending_tiles[i].output_total) begin
        tile = pending_tiles[i];
        break;
      end
    if (tile == null) begin
      fail($sformatf("output beat %032h with no tile outstanding", data));
      return;
    end
    tile.received.push_back({last, data});
    tile.output_count++;
    // record the cycle of each block's first beat
    started = tile.block_start_cycle.size();
    if (started < tile.block_end_beat.size()) begin
      first_beat = 1;
      if (started > 0)
        first_beat = tile.block_end_beat[started - 1] + 1;
      if (tile.output_count == first_beat) begin
        tile.block_start_cycle.push_back(cycle);

        // hold the rest of the tile's last block while the next tile loads behind it
        if (last_block_hold > 0 && tile.block_start_cycle.size() == tile.block_end_beat.size()) begin
          output_hold_low = last_block_hold;
          boundary_holds++;
          note($sformatf("tile %0d last block: m_axis_tready low for %0d cycles after beat %0d, %0d tiles open behind it",
                         tile.id, last_block_hold, tile.output_count - 1, tiles_started - tiles_done - 1));
        end
      end
    end

    // record the cycle of each block's last beat
    block = tile.block_end_cycle.size();
    if (block < tile.block_end_beat.size()) begin
      if (tile.output_count == tile.block_end_beat[block]) begin
        tile.block_end_cycle.push_back(cycle);
        if (block < 8 || block % 16 == 0 || block == tile.block_end_beat.size() - 1) begin
          gap = "";
          if (block > 0)
            gap = $sformatf(", %0d cycles after block %0d", cycle - tile.block_end_cycle[block - 1], block - 1);
          note($sformatf("tile %0d block %0d out%s", tile.id, block, gap));
        end
      end
    end
    if (tile.output_count == tile.output_total) begin
      tile.last_output_cycle = cycle;
      tiles_done++;
      if (tiles_started > tiles_done)
        busy_held_ends++;
    end
    compare_outputs();
  endfunction

  // Clear the model as reset does
  function automatic void model_reset();
    int unchecked;
    unchecked = 0;
    foreach (pending_tiles[i])
      unchecked += pending_tiles[i].received.size() - pending_tiles[i].checked;
    if (pending_tiles.size() > 0)
      note($sformatf("model: reset discards %0d tiles in flight (%0d received beats without a closed tile)",
                     pending_tiles.size(), unchecked));
    pending_tiles.delete();
    open_tile      = null;
    parse_state    = PARSE_IDLE;
    dw_first_valid = 1'b0;
    error_allowed  = 1'b0;
    error_required = 1'b0;
    tiles_started  = 0;
    tiles_done     = 0;
    layer_e        = 0;
    layer_oc       = 0;
    layer_w_in     = 0;
    layer_h_in     = 0;
    layer_dw_shift = 0;
    layer_pw_shift = 0;
    last_activation_cycle = -10;
    foreach (configured[t])
      configured[t] = 1'b0;

    // Beats lost around reset may or may not have been written, so every word must be loaded again.
    foreach (dw_written[c])
      dw_written[c] = 1'b0;
    foreach (pw_written[a])
      pw_written[a] = 1'b0;
    foreach (op_written[a])
      op_written[a] = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------------------

  beat_t  source_queue[$];
  beat_t  source_beat       = '0;
  bit     source_presenting = 1'b0;
  longint beats_sent        = 0;
  int     input_gap_percent = 0;

  // Step the drivers once every process of the rising edge has run
  // Tests and the monitor queue beats and set holds at that edge, so the drivers see them in any process order. The
  // event is triggered nonblocking, because a simulator may run a process waiting on a plain variable at time 0.
  event drive_step;

  always @(posedge clk)
    ->> drive_step;

  always @(drive_step) begin
    if (source_presenting && sample_in_valid === 1'b1 && sample_in_ready === 1'b1) begin
      source_presenting = 1'b0;
      beats_sent++;
    end
    if (!source_presenting && source_queue.size() > 0 && int'($urandom_range(99)) >= input_gap_percent) begin
      source_beat       = source_queue.pop_front();
      source_presenting = 1'b1;
    end
    s_axis_tvalid <= source_presenting;
    if (source_presenting) begin
      s_axis_tdata <= source_beat.data;
      s_axis_tuser <= source_beat.user;
      s_axis_tlast <= source_beat.last;
    end else begin
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser <= 1'($urandom);
      s_axis_tlast <= 1'($urandom);
    end
  end

  function automatic bit source_idle();
    return !source_presenting && source_queue.size() == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output sink
  // ---------------------------------------------------------------------------

  always @(drive_step) begin
    if (output_hold_low > 0) begin
      output_hold_low--;
      m_axis_tready <= 1'b0;
    end else if (output_burst > 0) begin
      output_burst--;
      m_axis_tready <= 1'b0;
    end else if (int'($urandom_range(99)) < output_stall_percent) begin
      output_burst  = int'($urandom_range(output_burst_max - 1));
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset driver
  // ---------------------------------------------------------------------------

  // Tests set reset_hold; only this block drives rst_n, so its edges line up with the design's sampling.
  int reset_hold = 0;

  always @(drive_step) begin
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor: reset tracking, status and handshake checks, model feed, watchdog
  // ---------------------------------------------------------------------------

  int           reset_phase      = PHASE_LOST;
  bit           reset_sequence   = 1'b0;
  int           reset_edges      = 0;
  int           reset_high_run   = 0;
  int           resets_seen      = 0;
  bit           hold_pending     = 1'b0;
  logic [128:0] hold_beat        = '0;
  bit           busy_mismatch    = 1'b0;
  bit           error_mismatch   = 1'b0;
  int           header_wait      = 0;
  int           idle_cycles      = 0;
  int           quiet_faults     = 0;
  real          first_activation_ns = -1.0;
  bit           reset_released   = 1'b0;
  bit           first_cycle_input_offered = 1'b0;
  bit           first_cycle_output_ready  = 1'b0;
  bit           reset_beat_pending        = 1'b0;
  bit           reset_beat_header         = 1'b0;
  longint       reset_beat_cycle          = 0;
  longint       reset_beat_delay          = -1;
  longint       offer_cycle      = 0;
  bit           offer_was_valid  = 1'b0;
  bit           offer_was_taken  = 1'b0;
  bit           offer_behind     = 1'b0;
  bit           offer_rows_free  = 1'b0;
  int           follow_beats_timed = 0;
  bit           header_on_busy   = 1'b0;
  int           headers_after_busy = 0;

  function automatic void check_status();
    bit busy_expected;
    bit error_wrong;
    busy_expected = tiles_started > tiles_done;
    if (sample_busy !== logic'(busy_expected)) begin
      if (!busy_mismatch)
        fail($sformatf("status_busy is %b, expected %0b (tiles started %0d, drained %0d)", sample_busy,
                       busy_expected, tiles_started, tiles_done));
      busy_mismatch = 1'b1;
    end else begin
      busy_mismatch = 1'b0;
    end
    error_wrong = (sample_error === 1'b1) ? !error_allowed : (sample_error !== 1'b0 || error_required);
    if (error_wrong) begin
      if (!error_mismatch)
        fail($sformatf("status_error is %b, expected %0b", sample_error, error_required));
      error_mismatch = 1'b1;
    end else begin
      error_mismatch = 1'b0;
    end
  endfunction

  // Reset acts from the second edge that samples rst_n low, so neither stream may complete a transfer at the third
  function automatic void check_reset_handshake();
    if (sample_in_ready !== 1'b0 || sample_out_valid !== 1'b0)
      fail($sformatf("third edge of reset: s_axis_tready %b m_axis_tvalid %b, while the units behind the ports are in reset",
                     sample_in_ready, sample_out_valid));
  endfunction

  function automatic void check_quiet();
    if (sample_in_ready !== 1'b0 || sample_out_valid !== 1'b0 || sample_busy !== 1'b0 || sample_error !== 1'b0) begin
      if (quiet_faults < 4)
        fail($sformatf("during reset: s_axis_tready %b m_axis_tvalid %b status_busy %b status_error %b",
                       sample_in_ready, sample_out_valid, sample_busy, sample_error));
      quiet_faults++;
    end
  endfunction

  function automatic void check_output_hold();
    if (hold_pending) begin
      if (sample_out_valid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({sample_out_last, sample_out_data} !== hold_beat)
        fail("output beat changed while m_axis_tready was low");
    end
    hold_pending = sample_out_valid === 1'b1 && sample_out_ready !== 1'b1;
    hold_beat    = {sample_out_last, sample_out_data};
  endfunction

  // A header waits while status_busy is high and is taken in the cycle after status_busy is first low
  function automatic void check_header_wait();
    if (parse_state == PARSE_IDLE && sample_in_valid === 1'b1 && sample_in_user === 1'b1 && sample_busy === 1'b1)
      header_on_busy = 1'b1;
    if (parse_state == PARSE_IDLE && sample_in_valid === 1'b1 && sample_in_user === 1'b1 &&
        sample_busy !== 1'b1 && sample_in_ready !== 1'b1) begin
      header_wait++;
      if (header_wait == HEADER_WAIT_LIMIT)
        fail($sformatf("configuration header at the pins since cycle %0d not taken in the cycle after status_busy was low",
                       offer_cycle));
    end else begin
      header_wait = 0;
    end
  endfunction

  // The tile before has all its blocks swept, so no rule of the line buffers can hold the next tile's first beat
  function automatic bit rows_free_for_next_tile();
    tile_record tile;
    if (open_tile != null || pending_tiles.size() != 1)
      return 1'b0;
    tile = pending_tiles[0];
    return tile.input_closed && tile.block_start_cycle.size() == tile.block_end_beat.size() &&
           cycle - last_activation_cycle > INPUT_SETTLE;
  endfunction

  function automatic string beat_kind(bit header);
    if (header)
      return "header";
    return "activation beat";
  endfunction

  // Note when the beat now at the pins first appeared, and what was running then
  function automatic void track_offer();
    if (sample_in_valid === 1'b1 && (!offer_was_valid || offer_was_taken)) begin
      offer_cycle     = cycle;
      offer_behind    = tiles_started > tiles_done;
      offer_rows_free = rows_free_for_next_tile();
    end
  endfunction

  // The first beat of a tile behind a running tile is taken two cycles after it appears
  // This is one cycle later than other beats, because the block must first see in its pin register that the beat is not a header.
  function automatic void check_tile_first_beat();
    longint delay;
    int behind_id;
    if (!offer_behind)
      return;
    delay = cycle - offer_cycle;
    if (delay < 2) begin
      fail($sformatf("first beat of tile %0d behind a running tile taken %0d cycles after it appeared, at least 2 expected",
                     tile_serial, delay));
    end else if (offer_rows_free) begin
      follow_beats_timed++;
      behind_id = -1;
      if (pending_tiles.size() > 0)
        behind_id = pending_tiles[0].id;
      if (delay != 2)
        fail($sformatf("first beat of tile %0d offered at cycle %0d behind tile %0d, whose last block is out, taken %0d cycles after it appeared, 2 expected",
                       tile_serial, offer_cycle, behind_id, delay));
      else
        note($sformatf("first beat of tile %0d behind tile %0d taken two cycles after it appeared", tile_serial,
                       behind_id));
    end
  endfunction

  function automatic void track_reset();
    if (sample_rst_n !== 1'b1) begin
      if (!reset_sequence) begin
        reset_sequence = 1'b1;
        reset_edges    = 0;
        if (checks_enabled)
          note("reset asserted");
        model_reset();
        hold_pending       = 1'b0;
        header_wait        = 0;
        header_on_busy     = 1'b0;
        reset_beat_pending = 1'b0;
      end
      reset_edges++;
      reset_high_run = 0;
    end else if (reset_sequence) begin
      reset_edges++;
      reset_high_run++;
      if (reset_high_run == 2) begin
        reset_sequence = 1'b0;
        reset_released = 1'b1;
        checks_enabled = 1'b1;
        weight_reads_expected     = 0;
        macro_watch::weight_reads = 0;
        resets_seen++;
        note($sformatf("reset released after %0d low cycles", reset_edges - 2));
      end
    end
    reset_phase = !reset_sequence ? PHASE_NORMAL : (reset_edges <= 2 ? PHASE_LOST : PHASE_QUIET);
  endfunction

  function automatic bit work_pending();
    return !source_idle() || pending_tiles.size() > 0 || sample_busy === 1'b1;
  endfunction

  function automatic string watchdog_report();
    string report;
    report = $sformatf("watchdog: no transfer for %0d cycles, %0d beats queued, s_axis_tvalid %b tready %b, m_axis_tvalid %b tready %b",
                       WATCHDOG_IDLE, source_queue.size() + int'(source_presenting), sample_in_valid, sample_in_ready,
                       sample_out_valid, sample_out_ready);
    if (open_tile != null)
      report = {report, $sformatf(", tile %0d open at input beat %0d of %0d", open_tile.id, open_tile.input_count,
                                  open_tile.input_total)};
    foreach (pending_tiles[i])
      report = {report, $sformatf(", tile %0d at output beat %0d of %0d", pending_tiles[i].id,
                                  pending_tiles[i].output_count, pending_tiles[i].output_total)};
    return report;
  endfunction

  // Publish the macro flags in mid-cycle, ahead of the edge that reads them
  // A write at that edge would race the checks. The checks are disarmed from the first edge that samples rst_n low to
  // the edge that ends reset, and the partial-sum models see the layer in force in the cycle that the edge ends.
  always @(negedge clk) begin
    if (rst_n !== 1'b1)
      macro_watch::armed = 1'b0;
    else if (reset_sequence && reset_high_run == 1)
      macro_watch::armed = 1'b1;
    macro_watch::psum_unused = configured[TARGET_LAYER] && output_groups(layer_oc) == 1;

    // Wake the clock gate checks in each cycle of reset after the third edge, where every enable must be low
    if (reset_phase == PHASE_QUIET)
      -> reset_watch::gates_closed;
  end

  always @(posedge clk) begin
    bit moved;
    cycle++;
    if (cycle == 1)
      first_edge_ns = $realtime;
    moved = 1'b0;
    track_offer();
    if (checks_enabled) begin
      case (reset_phase)
        PHASE_NORMAL: begin
          if (reset_released) begin
            first_cycle_input_offered = sample_in_valid === 1'b1;
            first_cycle_output_ready  = sample_out_ready === 1'b1;
            reset_released            = 1'b0;
            reset_beat_pending        = first_cycle_input_offered;
            reset_beat_header         = sample_in_user === 1'b1;
            reset_beat_cycle          = cycle;
            reset_beat_delay          = -1;
            if (first_cycle_input_offered)
              note($sformatf("first cycle after reset: %s offered, s_axis_tready %b",
                             beat_kind(reset_beat_header), sample_in_ready));
          end
          check_status();
          check_output_hold();
          check_header_wait();
          if (sample_in_valid === 1'b1 && sample_in_ready === 1'b1) begin
            moved = 1'b1;
            if (cycle - last_input_cycle < 2)
              fail($sformatf("input beats taken in consecutive cycles, %s beat after a beat at cycle %0d",
                             sample_in_user === 1'b1 ? "configuration" : "activation", last_input_cycle));
            last_input_cycle = cycle;
            // s_axis_tready is low in the first cycle after reset, so a beat offered then is taken in the next
            if (reset_beat_pending) begin
              reset_beat_delay   = cycle - reset_beat_cycle;
              reset_beat_pending = 1'b0;
              if (reset_beat_delay != 1)
                fail($sformatf("%s offered in the first cycle after reset, cycle %0d, taken %0d cycles later, 1 expected",
                               beat_kind(reset_beat_header), reset_beat_cycle, reset_beat_delay));
              else
                note($sformatf("beat offered in the first cycle after reset taken %0d cycles later", reset_beat_delay));
            end
            if (parse_state == PARSE_IDLE && sample_in_user === 1'b1 && header_on_busy) begin
              headers_after_busy++;
              header_on_busy = 1'b0;
              note($sformatf("header held until status_busy fell, taken %0d cycles after it appeared",
                             cycle - offer_cycle));
            end
            if (parse_state == PARSE_IDLE && sample_in_user !== 1'b1 && configured[0] && configured[1] &&
                configured[2] && configured[3])
              check_tile_first_beat();
            if (sample_in_user !== 1'b1 && first_activation_ns < 0.0)
              first_activation_ns = $realtime;
            model_input(sample_in_data, sample_in_user === 1'b1, sample_in_last === 1'b1);
          end
          if (sample_out_valid === 1'b1 && sample_out_ready === 1'b1) begin
            moved = 1'b1;
            model_output(sample_out_data, sample_out_last === 1'b1);
          end
        end
        PHASE_QUIET:
          check_quiet();
        default:
          if (reset_edges == 2)
            check_reset_handshake();
      endcase
    end else if (reset_phase == PHASE_QUIET) begin
      // Check the ports in the first reset too, which starts from arbitrary register contents
      check_quiet();
    end else if (reset_phase == PHASE_LOST && reset_edges == 2) begin
      check_reset_handshake();
    end
    offer_was_valid = sample_in_valid === 1'b1;
    offer_was_taken = sample_in_valid === 1'b1 && sample_in_ready === 1'b1;
    track_reset();

    // Tell the partial-sum window check the layer of the tiles in flight
    macro_watch::layer_e  = configured[TARGET_LAYER] ? layer_e : 0;
    macro_watch::layer_oc = configured[TARGET_LAYER] ? layer_oc : 0;

    // watchdog
    if (moved || !work_pending() || reset_sequence)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > WATCHDOG_IDLE)
      fatal(watchdog_report());
    if (cycle > cycle_limit)
      fatal($sformatf("run exceeds its limit of %0d cycles", cycle_limit));
    if (error_count >= ERROR_STOP_LIMIT)
      fatal("too many errors");
  end

  // ---------------------------------------------------------------------------
  // Idle state for the clock gate checks bound into the gate cells and macros
  // ---------------------------------------------------------------------------

  localparam int IDLE_AFTER_BEAT   = 4;
  localparam int IDLE_WATCH_CYCLES = 40;
  localparam int IDLE_WAIT_LIMIT   = 1000;
  localparam int CLOCK_GATES       = 86;
  localparam int SRAM_CLOCK_PINS   = 22;

  longint cycles_since_beat   = IDLE_AFTER_BEAT;
  longint last_beat_spacing   = 0;
  longint idle_entry_delay    = 0;
  longint idle_cycles_watched = 0;

  // Mark the cycle idle from the ports, in mid-cycle
  // The bound checks read the flag at the next rising edge, so it has settled half a cycle before they look.
  always @(negedge clk) begin
    bit idle_now;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      last_beat_spacing = cycles_since_beat + 1;
      cycles_since_beat = 0;
    end else begin
      cycles_since_beat++;
    end
    idle_now = checks_enabled && !reset_sequence && rst_n === 1'b1 && status_busy === 1'b0 &&
               s_axis_tvalid === 1'b0 && cycles_since_beat >= IDLE_AFTER_BEAT;
    if (idle_now && !macro_watch::idle)
      idle_entry_delay = cycles_since_beat;
    if (idle_now)
      idle_cycles_watched++;
    macro_watch::idle = idle_now;
  end

  // ---------------------------------------------------------------------------
  // Stimulus: values, packets and tiles
  // ---------------------------------------------------------------------------

  // Stimulus builders
  // They sit in a class because the simulator inlines module functions at every call site.
  class stimulus;

    static function int random_signed(int magnitude);
      return int'($urandom_range(2 * magnitude)) - magnitude;
    endfunction

    static function int pick(int_queue_t values);
      return values[$urandom_range(values.size() - 1)];
    endfunction

    static function logic [7:0] random_byte(int mode);
      case (mode)
        MODE_SMALL:   return 8'(random_signed(3));
        MODE_EXTREME: return 8'(pick('{-128, -127, -1, 0, 1, 126, 127}));
        MODE_MAXIMUM: return 8'h80;
        default:      return 8'($urandom);
      endcase
    endfunction

    static function logic [7:0] random_weight(int mode);
      return (mode == MODE_SMALL) ? 8'(random_signed(4)) : random_byte(mode);
    endfunction

    static function int random_scale(int mode);
      case (mode)
        MODE_SMALL:   return int'($urandom_range(16, 1));
        MODE_EXTREME: return pick('{0, 1, 32768, 65535});
        MODE_MAXIMUM: return 65535;
        default:      return int'($urandom_range(65535, 8192));
      endcase
    endfunction

    static function int random_dw_bias(int mode);
      case (mode)
        MODE_SMALL:   return random_signed(8);
        MODE_EXTREME: return pick('{-8388608, 8388607, 0, -1, 1});
        MODE_MAXIMUM: return 8388607;
        default:      return random_signed(16384);
      endcase
    endfunction

    static function int random_out_bias(int mode);
      case (mode)
        MODE_SMALL:   return random_signed(64);
        MODE_EXTREME: return pick('{-2147483648, 2147483647, 0, -1, 1});
        MODE_MAXIMUM: return -2147483648;
        default:      return random_signed(65536);
      endcase
    endfunction

    static function logic [127:0] header_word(int target, int address, int length);
      logic [127:0] word;
      word        = '0;
      word[15:0]  = SIGNATURE;
      word[19:16] = 4'(target);
      word[47:32] = 16'(address);
      word[63:48] = 16'(length);
      return word;
    endfunction

    // Fill the ignored bits with noise so that the design must ignore them
    static function logic [127:0] layer_word(int e, int oc, int w_in, int h_in, int dw_shift, int pw_shift);
      logic [127:0] word;
      word         = {$urandom, $urandom, $urandom, $urandom};
      word[15:0]   = 16'(e);
      word[31:16]  = 16'(oc);
      word[47:32]  = 16'(w_in);
      word[63:48]  = 16'(h_in);
      word[69:64]  = 6'(dw_shift);
      word[77:72]  = 6'(pw_shift);
      return word;
    endfunction

    static function logic [127:0] parameter_word(int target, int address, int mode);
      logic [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      case (target)
        TARGET_DEPTHWISE: begin
          for (int j = 0; j < 16; j++)
            word[8 * j +: 8] = random_byte(mode);
          if (address % 2 == 1) begin
            word[111:88]  = 24'(random_dw_bias(mode));
            word[127:112] = 16'(random_scale(mode));
          end
        end
        TARGET_POINTWISE:
          for (int j = 0; j < 16; j++)
            word[8 * j +: 8] = random_weight(mode);
        TARGET_OUTPUT: begin
          word[31:0]  = 32'(random_out_bias(mode));
          word[47:32] = 16'(random_scale(mode));
          word[95:64] = 32'(random_out_bias(mode));
          word[111:96] = 16'(random_scale(mode));
        end
        default: ;
      endcase
      return word;
    endfunction

    // Build a packet of random parameters, with tlast on its last beat
    static function beat_queue_t parameter_packet(int target, int address, int length, int mode);
      beat_queue_t beats;
      beat_t beat;
      beat.data = header_word(target, address, length);
      beat.user = 1'b1;
      beat.last = 1'b0;
      beats.push_back(beat);
      for (int i = 0; i < length; i++) begin
        beat.data = parameter_word(target, address + i, mode);
        beat.last = (i == length - 1);
        beats.push_back(beat);
      end
      return beats;
    endfunction

    static function beat_queue_t layer_packet(layer_t layer);
      beat_queue_t beats;
      beat_t beat;
      beat.data = header_word(TARGET_LAYER, 0, 1);
      beat.user = 1'b1;
      beat.last = 1'b0;
      beats.push_back(beat);
      beat.data = layer_word(layer.e, layer.oc, layer.w_in, layer.h_in, layer.dw_shift, layer.pw_shift);
      beat.last = 1'b1;
      beats.push_back(beat);
      return beats;
    endfunction

    static function beat_queue_t tile_beats(layer_t layer);
      beat_queue_t beats;
      beat_t beat;
      int total;
      total     = layer.h_in * 3 * layer.w_in * layer.e / 16;
      beat.user = 1'b0;
      for (int i = 0; i < total; i++) begin
        for (int j = 0; j < 16; j++)
          beat.data[8 * j +: 8] = random_byte(layer.mode);
        beat.last = (i == total - 1);
        beats.push_back(beat);
      end
      return beats;
    endfunction

    static function int log2_ceiling(int value);
      int result;
      result = 0;
      while ((1 << result) < value)
        result++;
      return result;
    endfunction

    // Pick shifts that keep most results inside INT8
    static function layer_t make_layer(int e, int oc, int w_in, int h_in, int mode = MODE_NORMAL);
      layer_t layer;
      layer.e    = e;
      layer.oc   = oc;
      layer.w_in = w_in;
      layer.h_in = h_in;
      layer.mode = mode;
      case (mode)
        // Small values at small shifts give many exact halves, at every bit of the rounding
        MODE_SMALL: begin
          layer.dw_shift = int'($urandom_range(7, 2));
          layer.pw_shift = int'($urandom_range(9, 3)) + log2_ceiling(e) / 4;
        end
        MODE_EXTREME: begin
          layer.dw_shift = pick('{0, 1, 20, 33, 45, 63});
          layer.pw_shift = pick('{0, 1, 30, 41, 52, 63});
        end
        MODE_MAXIMUM: begin
          layer.dw_shift = 33;
          layer.pw_shift = 41;
        end
        default: begin
          layer.dw_shift = 24;
          layer.pw_shift = 22 + log2_ceiling(e) / 2;
        end
      endcase
      return layer;
    endfunction

  endclass

  task automatic push_beat(logic [127:0] data, logic user, logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    source_queue.push_back(beat);
  endtask

  task automatic push_beats(beat_queue_t beats);
    foreach (beats[i])
      source_queue.push_back(beats[i]);
  endtask

  // Queue the four packets of a layer in a random order
  task automatic configure(layer_t layer, string label = "");
    int order[4];
    order = '{0, 1, 2, 3};
    order.shuffle();
    note($sformatf("%slayer e=%0d oc=%0d w_in=%0d h_in=%0d dw_shift=%0d pw_shift=%0d mode %0d", label, layer.e,
                   layer.oc, layer.w_in, layer.h_in, layer.dw_shift, layer.pw_shift, layer.mode));
    foreach (order[i])
      case (order[i])
        TARGET_LAYER:     push_beats(stimulus::layer_packet(layer));
        TARGET_DEPTHWISE: push_beats(stimulus::parameter_packet(TARGET_DEPTHWISE, 0, 2 * layer.e, layer.mode));
        TARGET_POINTWISE: push_beats(stimulus::parameter_packet(TARGET_POINTWISE, 0, 4 * layer.e, layer.mode));
        default:          push_beats(stimulus::parameter_packet(TARGET_OUTPUT, 0, 32, layer.mode));
      endcase
  endtask

  task automatic send_tile(layer_t layer);
    push_beats(stimulus::tile_beats(layer));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (!source_idle())
      @(posedge clk);
  endtask

  // Wait for idle, then stay in it for the given number of cycles
  task automatic watch_idle(string what, int count);
    int seen;
    int waited;
    seen   = 0;
    waited = 0;
    while (seen < count) begin
      @(posedge clk);
      if (macro_watch::idle)
        seen++;
      else if (seen > 0)
        fatal($sformatf("test sequence fault: idle after %s ended after %0d cycles", what, seen));
      else if (++waited > IDLE_WAIT_LIMIT)
        fatal($sformatf("test sequence fault: no idle within %0d cycles after %s", IDLE_WAIT_LIMIT, what));
    end
    note($sformatf("idle after %s from %0d cycles after the last input beat, %0d cycles watched", what,
                   idle_entry_delay, count));
  endtask

  // Send a packet to the idle block at full rate, then watch the gates in the idle cycles after its last beat
  task automatic packet_then_idle(beat_queue_t packet, string what);
    push_beats(packet);
    wait_sent();
    if (last_beat_spacing != 2)
      fatal($sformatf("test sequence fault: the last beat of the %s packet came %0d cycles after the one before, 2 expected",
                      what, last_beat_spacing));
    watch_idle({"the ", what, " packet"}, IDLE_WATCH_CYCLES);
    if (idle_entry_delay != IDLE_AFTER_BEAT)
      fatal($sformatf("test sequence fault: idle began %0d cycles after the %s packet's last beat, %0d expected",
                      idle_entry_delay, what, IDLE_AFTER_BEAT));
  endtask

  // Compare the weight macro reads since reset with those of the tiles that ran
  function automatic void check_weight_reads();
    if (macro_watch::weight_reads != weight_reads_expected)
      fail($sformatf("pointwise weight macros read %0d times since reset, %0d expected for the blocks and groups run",
                     macro_watch::weight_reads, weight_reads_expected));
  endfunction

  task automatic wait_drained();
    int settled;
    settled = 0;
    while (settled < 4) begin
      @(posedge clk);
      if (source_idle() && pending_tiles.size() == 0 && parse_state != PARSE_TILE &&
          sample_busy !== 1'b1 && !reset_sequence)
        settled++;
      else
        settled = 0;
    end
    check_weight_reads();
  endtask

  task automatic wait_beats_sent(longint count);
    while (beats_sent < count)
      @(posedge clk);
  endtask

  // The open tile is the given one and has taken at least the given input beats
  // Every read of a tile stays behind its own test in a statement of its own, because some builds of the simulator
  // evaluate both sides of || and && when they look free of side effects, and so read a null handle.
  function automatic bit open_tile_at(int id, int beats);
    if (open_tile == null)
      return 1'b0;
    if (open_tile.id != id)
      return 1'b0;
    return open_tile.input_count >= beats;
  endfunction

  // The open tile has reached the given set and channel group
  function automatic bit open_tile_in_set(int set_index, int beat_group);
    if (open_tile == null)
      return 1'b0;
    if (open_tile.set_index < set_index)
      return 1'b0;
    return open_tile.beat_group >= beat_group;
  endfunction

  // Output beats of the oldest tile in flight, -1 with none
  function automatic int oldest_output_count();
    if (pending_tiles.size() == 0)
      return -1;
    return pending_tiles[0].output_count;
  endfunction

  // The oldest tile in flight has started the output of every block
  function automatic bit oldest_blocks_started();
    if (pending_tiles.size() == 0)
      return 1'b0;
    return pending_tiles[0].block_start_cycle.size() >= pending_tiles[0].block_end_beat.size();
  endfunction

  // The oldest tile in flight has put out its first block and at least one beat more
  function automatic bit oldest_past_first_block();
    if (pending_tiles.size() == 0)
      return 1'b0;
    return pending_tiles[0].output_count >= pending_tiles[0].block_end_beat[0] + 1;
  endfunction

  // Hold rst_n low for the given number of rising edges
  task automatic start_reset(int low_cycles);
    note($sformatf("rst_n low for %0d cycles", low_cycles));
    reset_hold = low_cycles;
    while (!reset_sequence)
      @(posedge clk);
  endtask

  task automatic wait_reset_end();
    while (reset_sequence)
      @(posedge clk);
  endtask

  task automatic apply_reset(int low_cycles);
    start_reset(low_cycles);
    wait_reset_end();
  endtask

  function automatic void expect_model_error(string what);
    if (!error_required)
      fatal($sformatf("test sequence fault: %s raised no error in the model", what));
  endfunction

  function automatic void expect_no_model_error(string what);
    if (error_allowed)
      fatal($sformatf("test sequence fault: %s raised an error in the model", what));
  endfunction

  // Stop at a point where the next tile's first set is part loaded behind blocks of the tile before
  // The tile before has not started its last block's output, so that block still reads rows.
  task automatic wait_overlap_point(layer_t layer, int previous_id);
    int set_beats;
    tile_record previous;
    set_beats = beats_through_row(layer, 0);
    while (!open_tile_at(previous_id + 1, set_beats / 2))
      @(posedge clk);
    if (pending_tiles.size() == 0) begin
      fatal("test sequence fault: no tile in flight before the next tile's first set");
      return;
    end
    previous = pending_tiles[0];
    if (previous.id != previous_id || open_tile.input_count >= set_beats ||
        previous.block_start_cycle.size() >= previous.block_end_beat.size())
      fatal("test sequence fault: the next tile's first set is not loading behind the tile before");
    note($sformatf("tile %0d at beat %0d of its first set of %0d, tile %0d has %0d of %0d blocks out", open_tile.id,
                   open_tile.input_count, set_beats, previous.id, previous.block_start_cycle.size(),
                   previous.block_end_beat.size()));
  endtask

  // The beat that waited through reset is a header, whose delay the monitor checks
  function automatic void expect_header_after_reset();
    if (!first_cycle_input_offered || !reset_beat_header || reset_beat_delay < 0)
      fatal("test sequence fault: no header offered in the first cycle after reset");
  endfunction

  // Testbench cycle of a rising edge at the given time
  function automatic longint cycle_at(realtime time_ns);
    return 1 + longint'($rtoi((time_ns - first_edge_ns) / period_ns + 0.5));
  endfunction

  function automatic tile_record last_tile(int back = 0);
    return finished_tiles[finished_tiles.size() - 1 - back];
  endfunction

  // Average cycles between the first beats of two blocks of a tile, rounded up
  function automatic int block_interval(tile_record tile, int first, int last);
    return int'((tile.block_start_cycle[last] - tile.block_start_cycle[first] + (last - first) - 1) /
                (last - first));
  endfunction

  // Steady-state block time of a tile, from block 1 to the last block but one
  function automatic int steady_block_cycles(tile_record tile);
    int last;
    last = tile.block_start_cycle.size() - 2;
    if (last < 2)
      fatal($sformatf("test sequence fault: tile %0d has too few blocks for a steady state", tile.id));
    return block_interval(tile, 1, last);
  endfunction

  // Steady-state block time at four lanes, the slower of the lanes and the array
  function automatic int steady_block_time(int e, int oc);
    int lanes;
    int array;
    lanes = 24 * e / 4;
    array = e * ((oc + 3) / 4);
    return (lanes > array) ? lanes : array;
  endfunction

  // Twice the mean number of positions a block holds in a strip
  // Blocks are cut short only where S = 1 and w_out is 1, 2, 3 or 5, and where S = 2 and w_out is 1.
  function automatic int double_block_length(int w_out, int slots);
    if (slots == 1 && w_out <= 3)
      return 4 * w_out;
    if (slots == 1 && w_out == 5)
      return 15;
    if (slots == 2 && w_out == 1)
      return 12;
    return 16;
  endfunction

  // Steady cycles per eight positions of a tile, held to its expected figure
  // A block takes T cycles however few positions it holds, so the expected figure is T x 8 over the mean block
  // length. A strip that the input binds is held instead to the figure given in tenths of a cycle.
  function automatic void check_position_figure(string name, tile_record tile, int input_tenths);
    int_queue_t sizes;
    int         last;
    int         blocks;
    int         positions;
    int         figure;
    int         block_time;
    longint     span;
    longint     limit_cycles;
    real        exact;
    real        limit;
    real        block_limit;
    string      source;
    string      layer;
    sizes = block_sizes(tile.w_out, tile.h_out, tile.slots);
    last  = tile.block_start_cycle.size() - 2;
    if (last < 2 || sizes.size() != tile.block_start_cycle.size())
      fatal($sformatf("test sequence fault: tile %0d has too few blocks for a steady state", tile.id));

    // Measure from block 1 to the last block but one, over whole periods of block lengths
    blocks    = last - 1;
    positions = 0;
    for (int b = 1; b < last; b++)
      positions += sizes[b];
    if (2 * positions != blocks * double_block_length(tile.w_out, tile.slots))
      fatal($sformatf("test sequence fault: %s spans %0d blocks of %0d positions, not whole periods", name, blocks,
                      positions));
    span         = tile.block_start_cycle[last] - tile.block_start_cycle[1];
    exact        = $itor(span) * 8.0 / $itor(positions);
    figure       = int'((span * 8 + positions - 1) / positions);
    block_time   = steady_block_time(tile.layer.e, tile.layer.oc);
    block_limit  = $itor(block_time) * 16.0 / $itor(double_block_length(tile.w_out, tile.slots));
    layer        = $sformatf("%0d x %0d, w_out %0d, S = %0d", tile.layer.e, tile.layer.oc, tile.w_out, tile.slots);
    $display("FIGURE %s %0d", name, figure);

    // Pick the expected figure and its span in whole cycles
    if (input_tenths > 0) begin
      limit_cycles = longint'(input_tenths) * positions / 80;
      limit        = $itor(input_tenths) / 10.0;
      source       = $sformatf("the input, T x 8 / m is %0.1f", block_limit);
    end else begin
      limit_cycles = longint'(block_time) * blocks;
      limit        = block_limit;
      source       = "T x 8 / m";
    end

    // Compare whole cycles, so that rounding the figure never hides a cycle over the limit
    if (span > limit_cycles) begin
      fail($sformatf("%s is %0.1f cycles per eight positions, over the expected %0.1f (%s, %s)", name, exact, limit,
                     source, layer));
    end else if (span < limit_cycles) begin
      note($sformatf("%s is %0.1f cycles per eight positions, %0.1f below the expected %0.1f (%s, %s)", name, exact,
                     limit - exact, limit, source, layer));
    end else begin
      note($sformatf("%s is %0.1f cycles per eight positions, exactly the expected figure (%s, %s)", name, exact,
                     source, layer));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Covers R1 and R8: 128 by 32 streams three tiles with no stall, and the block time is held at 1,024.
  // Covers R9 as far as a bench can: every block-time bound assumes four lanes, so two lanes fail here.
  task automatic run_workload();
    localparam int TILES = 3;
    layer_t layer;
    int figure;
    int blocks;
    int overhead;
    longint span;
    cycle_limit = 60000;
    layer = stimulus::make_layer(128, 32, 10, 8);
    configure(layer, "workload ");
    repeat (TILES)
      send_tile(layer);
    wait_drained();

    // Steady block time, the worst tile
    figure = 0;
    for (int back = 0; back < TILES; back++) begin
      tile_record tile;
      int interval;
      tile     = last_tile(back);
      interval = steady_block_cycles(tile);
      note($sformatf("tile %0d steady state %0d cycles a block", tile.id, interval));
      if (interval > figure)
        figure = interval;
    end
    $display("FIGURE block_cycles %0d", figure);
    $display("FIGURE workload_start_ns %0d", $rtoi(first_activation_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    if (figure > 1024)
      fail($sformatf("workload block time %0d cycles exceeds 1024", figure));

    // Tile overhead: the time between tiles' last beats beyond their blocks at the steady block time
    // Tiles of one layer overlap, so in steady state a tile adds nothing.
    blocks   = last_tile().block_end_beat.size();
    span     = last_tile().last_output_cycle - last_tile(TILES - 1).last_output_cycle;
    overhead = int'((span + TILES - 2) / (TILES - 1)) - blocks * figure;
    note($sformatf("last output beats %0d cycles apart over %0d tiles of %0d blocks", span, TILES - 1, blocks));
    $display("FIGURE tile_overhead %0d", overhead);
    if (overhead > 0)
      fail($sformatf("tiles add %0d cycles to their blocks, none expected with overlapping tiles", overhead));
  endtask

  // Random layers, several with 17 to 64 output channels
  task automatic run_random();
    cycle_limit = 150000;
    input_gap_percent    = 10;
    output_stall_percent = 10;
    output_burst_max     = 4;
    for (int n = 0; n < 6; n++) begin
      layer_t layer;
      int e;
      int oc;
      int w_in;
      int h_in;
      int blocks;
      int block_time;
      e    = 16 * int'($urandom_range(16, 1));
      oc   = (n < 3) ? int'($urandom_range(64, 17)) : int'($urandom_range(64, 1));
      w_in = int'($urandom_range((2048 / e < 18) ? 2048 / e : 18, 3));
      h_in = int'($urandom_range(7, 3));

      // keep each layer to a few thousand cycles
      block_time = (6 * e > e * oc / 4) ? 6 * e : e * oc / 4;
      blocks     = ((w_in - 2) * (h_in - 2) + 7) / 8;
      while (h_in > 3 && blocks * block_time > 12000) begin
        h_in--;
        blocks = ((w_in - 2) * (h_in - 2) + 7) / 8;
      end
      layer = stimulus::make_layer(e, oc, w_in, h_in, (n % 3 == 2) ? MODE_SMALL : MODE_NORMAL);
      if (n == 4) begin
        layer.dw_shift = int'($urandom_range(63));
        layer.pw_shift = int'($urandom_range(63));
      end else begin
        layer.dw_shift += stimulus::random_signed(2);
        layer.pw_shift += stimulus::random_signed(2);
        if (layer.dw_shift < 0)
          layer.dw_shift = 0;
      end
      configure(layer, $sformatf("random %0d: ", n));
      repeat (1 + int'($urandom_range(1)))
        send_tile(layer);
    end
    wait_drained();
  endtask

  // Layer limits: E = 16 and 256, OC = 1 to 64, w_out of 1, 6, 8 and 16, h_in = 256, saturation and wide sums
  task automatic run_extremes();
    layer_t layers[$];
    cycle_limit = 200000;
    layers.push_back(stimulus::make_layer(16, 1, 18, 4));
    layers.push_back(stimulus::make_layer(256, 64, 8, 4));
    layers.push_back(stimulus::make_layer(16, 64, 10, 4));
    layers.push_back(stimulus::make_layer(256, 1, 8, 3));
    layers.push_back(stimulus::make_layer(112, 24, 18, 3));
    layers.push_back(stimulus::make_layer(64, 4, 18, 4));
    layers.push_back(stimulus::make_layer(128, 8, 10, 4, MODE_EXTREME));
    layers.push_back(stimulus::make_layer(16, 5, 8, 5, MODE_EXTREME));
    layers.push_back(stimulus::make_layer(256, 64, 8, 3, MODE_MAXIMUM));
    layers.push_back(stimulus::make_layer(16, 1, 3, 256));
    layers.push_back(stimulus::make_layer(32, 24, 8, 4, MODE_SMALL));
    foreach (layers[i]) begin
      configure(layers[i], $sformatf("extreme %0d: ", i));
      send_tile(layers[i]);
    end
    wait_drained();
  endtask

  // Covers R1: random stalls on both streams with 17 to 64 output channels, under the watchdog,
  // then back-to-back tiles of h_in 3 to 8 whose last blocks are held for 2,000 cycles
  task automatic run_backpressure();
    int heights[5] = '{3, 4, 5, 6, 7};
    int widths[4]  = '{32, 32, 128, 128};
    int outputs[4] = '{16, 64, 16, 64};
    cycle_limit = 600000;
    input_gap_percent    = 40;
    output_stall_percent = 30;
    output_burst_max     = 24;
    for (int n = 0; n < 4; n++) begin
      layer_t layer;
      int e;
      int oc;
      e     = (n == 3) ? 32 : 16 * int'($urandom_range(6, 2));
      oc    = (n == 3) ? 64 : int'($urandom_range(64, 17));
      layer = stimulus::make_layer(e, oc, 10, 5, (n == 1) ? MODE_SMALL : MODE_NORMAL);
      configure(layer, $sformatf("back-pressure %0d: ", n));
      send_tile(layer);
      send_tile(layer);
    end
    wait_drained();

    // tile boundaries at every h_in mod 4, output held in each last block
    // Rows count on across tiles, so each height moves the next tile's rows to other row buffers.
    input_gap_percent    = 0;
    output_stall_percent = 0;
    last_block_hold      = 2000;
    foreach (heights[h])
      foreach (widths[i]) begin
        layer_t layer;
        layer = stimulus::make_layer(widths[i], outputs[i], (widths[i] == 32) ? 10 : 6, heights[h]);
        configure(layer, $sformatf("tile boundary h_in=%0d: ", heights[h]));
        repeat ((widths[i] == 32) ? 4 : 3)
          send_tile(layer);
      end

    // two-row blocks across the boundary of 8-row tiles
    begin
      layer_t layer;
      layer = stimulus::make_layer(32, 16, 6, 8);
      configure(layer, "tile boundary h_in=8, w_out=4: ");
      repeat (3)
        send_tile(layer);
    end
    wait_drained();
    last_block_hold = 0;
    if (boundary_holds == 0 || tiles_behind == 0 || busy_held_ends == 0)
      fatal("test sequence fault: no tile loaded behind a held last block");

    // first beats held by the queue and the tile limit, at S = 2 and S = 32
    check_held_first_beats(stimulus::make_layer(128, 32, 5, 3), 7);
    check_held_first_beats(stimulus::make_layer(16, 4, 3, 3), 10);
    check_held_first_beats(stimulus::make_layer(16, 16, 4, 3), 10);
    check_held_first_beats(stimulus::make_layer(16, 24, 3, 3), 10);
    if (held_by_queue == 0 || held_by_limit == 0)
      fatal($sformatf("test sequence fault: %0d first beats timed behind the queue and %0d behind the tile limit, both needed",
                      held_by_queue, held_by_limit));
  endtask

  // Send tiles back to back, faster than their blocks run, and time each first beat that the block holds
  // No port shows a sweep, so the issue of a tile's last sweep is found from the weight reads. The first group of
  // that fill is issued 40 cycles after the sweep and reads its first weight one cycle later.
  task automatic check_held_first_beats(layer_t layer, int count);
    tile_record tiles[$];
    longint     last_sweep[$];
    int         first_id;
    int         groups;
    int         blocks;
    int         block_reads;
    int         timed;
    configure(layer, $sformatf("held first beats, S = %0d: ", row_slots(layer.e, layer.w_in)));
    wait_drained();

    // send the tiles with the weight reads logged
    first_id = tile_serial;
    macro_watch::weight_read_times.delete();
    macro_watch::log_weight_reads = 1'b1;
    repeat (count)
      send_tile(layer);
    wait_drained();
    macro_watch::log_weight_reads = 1'b0;
    foreach (finished_tiles[i])
      if (finished_tiles[i].id >= first_id)
        tiles.push_back(finished_tiles[i]);
    if (tiles.size() != count)
      fatal($sformatf("test sequence fault: %0d of %0d tiles checked", tiles.size(), count));

    // find the issue of each tile's last sweep from the first weight read of its last fill
    groups      = output_groups(layer.oc);
    blocks      = tiles[0].block_end_beat.size();
    block_reads = layer.e * groups;
    if (macro_watch::weight_read_times.size() != count * blocks * block_reads)
      fatal($sformatf("test sequence fault: %0d weight reads logged, %0d expected",
                      macro_watch::weight_read_times.size(), count * blocks * block_reads));
    foreach (tiles[n])
      last_sweep.push_back(cycle_at(macro_watch::weight_read_times[(n + 1) * blocks * block_reads - 16 * groups]) - 41);

    // hold each first beat to the end of its wait
    // The beat is taken two cycles after the later of the last sweep of the tile two ahead, which empties the queue,
    // and the last output beat of the tile three ahead. Within INPUT_SETTLE cycles of the tile before, that tile's
    // last unit may still drain into the macros, so there only the bound is checked.
    timed = 0;
    for (int n = 1; n < count; n++) begin
      longint appeared;
      longint taken;
      longint queue_free;
      longint limit_free;
      longint expected;
      string  cause;
      appeared   = tiles[n].first_offer_cycle;
      taken      = tiles[n].first_input_cycle;
      queue_free = 0;
      if (n >= 2)
        queue_free = last_sweep[n - 2] + 2;
      limit_free = 0;
      if (n >= 3)
        limit_free = tiles[n - 3].last_output_cycle + 2;
      expected   = (queue_free > limit_free) ? queue_free : limit_free;
      if (queue_free > limit_free)
        cause = $sformatf("queue, tile %0d last sweep at %0d", tiles[n - 2].id, last_sweep[n - 2]);
      else if (n >= 3)
        cause = $sformatf("tile limit, tile %0d last beat at %0d", tiles[n - 3].id, tiles[n - 3].last_output_cycle);
      if (expected <= appeared + 2) begin
        // Next to the drain the cycle follows the line-buffer writes of the tile before, which wait for cycles
        // free of sweep reads that no port shows.
        if (appeared + 2 < tiles[n - 1].last_input_cycle + INPUT_SETTLE)
          note($sformatf("tile %0d first beat appeared %0d, behind the last beat of tile %0d at %0d, taken %0d, not held; no bound beyond the two cycles checked at the transfer, because the writes of tile %0d's last unit set the cycle",
                         tiles[n].id, appeared, tiles[n - 1].id, tiles[n - 1].last_input_cycle, taken,
                         tiles[n - 1].id));
        else if (taken != appeared + 2)
          fail($sformatf("first beat of tile %0d appeared %0d, not held and clear of the drain, taken %0d, %0d expected",
                         tiles[n].id, appeared, taken, appeared + 2));
        else
          note($sformatf("tile %0d first beat appeared %0d, not held, taken %0d as expected", tiles[n].id, appeared,
                         taken));
      end else if (expected < tiles[n - 1].last_input_cycle + INPUT_SETTLE) begin
        if (taken < expected)
          fail($sformatf("first beat of tile %0d taken at %0d while held (%s), %0d at the earliest", tiles[n].id,
                         taken, cause, expected));
        else
          note($sformatf("tile %0d first beat appeared %0d, taken %0d, held until %0d (%s) next to the drain",
                         tiles[n].id, appeared, taken, expected, cause));
      end else begin
        timed++;
        if (queue_free > limit_free)
          held_by_queue++;
        else
          held_by_limit++;
        if (taken != expected)
          fail($sformatf("first beat of tile %0d appeared %0d, held (%s), taken %0d, %0d expected", tiles[n].id,
                         appeared, cause, taken, expected));
        else
          note($sformatf("tile %0d first beat appeared %0d, held (%s), taken %0d as expected", tiles[n].id,
                         appeared, cause, taken));
      end
    end
    if (timed == 0)
      fatal("test sequence fault: no first beat held clear of the drain");
  endtask

  // Covers R2: one and two groups a half, OC = 1, 4, 5 and 8 at E = 32 and 64
  task automatic run_partial_sums();
    int channel_counts[4] = '{1, 4, 5, 8};
    cycle_limit = 100000;
    input_gap_percent    = 5;
    output_stall_percent = 5;
    output_burst_max     = 3;
    foreach (channel_counts[i])
      for (int e = 32; e <= 64; e += 32) begin
        layer_t layer;
        layer = stimulus::make_layer(e, channel_counts[i], 10, 5, (i % 2 == 0) ? MODE_NORMAL : MODE_SMALL);
        configure(layer, "partial sums ");
        send_tile(layer);
        send_tile(layer);
      end
    wait_drained();
  endtask

  // Input rows of a timed tile, for six blocks or more and whole periods of block lengths from block 1 to the last but one
  function automatic int timed_rows(int w_out, int slots);
    int rows[9] = '{0, 14, 14, 14, 14, 12, 10, 13, 8};
    if (w_out == 1 && slots >= 4)
      return 50;
    if (w_out == 1 && slots == 2)
      return 38;
    if (w_out == 2 && slots >= 2)
      return 26;
    if (w_out == 3 && slots >= 2)
      return 18;
    return rows[w_out];
  endfunction

  // Covers R6 and R7: the layers of the block-time table at full input rate, each held to its expected figure
  // Each tile spans whole periods of its row sets and block lengths between block 1 and its last block but one.
  task automatic run_block_cycles();
    // Expected figures of the strips that the input binds, in tenths of a cycle per eight positions
    int           input_128x32[9] = '{0, 16000, 0, 0, 0, 0, 0, 0, 0};
    int           input_16x24[9]  = '{0, 2000, 1190, 1070, 0, 0, 0, 0, 0};
    timed_layer_t timed[$];
    longint       started;
    cycle_limit = 400000;

    // Sweep every strip width at 128 x 32 and 16 x 24
    for (int w = 1; w <= 8; w++) begin
      timed.push_back('{w == 8 ? "block_cycles_128x32" : $sformatf("block_cycles_128x32_w%0d", w), 128, 32, w,
                        input_128x32[w]});
      timed.push_back('{w == 8 ? "block_cycles_16x24" : $sformatf("block_cycles_16x24_w%0d", w), 16, 24, w,
                        input_16x24[w]});
    end
    timed.push_back('{"block_cycles_64x24", 64, 24, 8, 0});
    timed.push_back('{"block_cycles_128x24", 128, 24, 8, 0});
    timed.push_back('{"block_cycles_256x64", 256, 64, 6, 0});
    timed.push_back('{"block_cycles_256x24", 256, 24, 6, 0});
    timed.push_back('{"block_cycles_32x24_w5", 32, 24, 5, 0});
    timed.push_back('{"block_cycles_32x24_w6", 32, 24, 6, 0});
    timed.push_back('{"block_cycles_32x24_w7", 32, 24, 7, 0});
    timed.push_back('{"block_cycles_48x24_w7", 48, 24, 7, 0});
    timed.push_back('{"block_cycles_16x64_w4", 16, 64, 4, 0});

    // Narrow strips whose blocks are cut short by the row slots, with two slices so that the beat order shows the cut
    timed.push_back('{"block_cycles_176x20_w1", 176, 20, 1, 21467});
    timed.push_back('{"block_cycles_208x20_w3", 208, 20, 3, 0});
    timed.push_back('{"block_cycles_160x20_w5", 160, 20, 5, 0});

    // Staging margin at e = 16, where the last slice has one group
    timed.push_back('{"block_cycles_16x36", 16, 36, 8, 0});
    timed.push_back('{"block_cycles_16x36_w4", 16, 36, 4, 0});
    timed.push_back('{"block_cycles_16x52", 16, 52, 8, 0});
    timed.push_back('{"block_cycles_16x52_w4", 16, 52, 4, 0});

    started = cycle;
    foreach (timed[i]) begin
      layer_t layer;
      layer = stimulus::make_layer(timed[i].e, timed[i].oc, timed[i].w_out + 2,
                                   timed_rows(timed[i].w_out, row_slots(timed[i].e, timed[i].w_out + 2)));
      configure(layer, "block time ");
      send_tile(layer);
      wait_drained();
      check_position_figure(timed[i].name, last_tile(), timed[i].input_tenths);
    end
    note($sformatf("%0d layers timed in %0d cycles", timed.size(), cycle - started));
  endtask

  // Covers R4: a packet between tiles waits for the drain, a packet inside a tile has no effect,
  // and every clock gate stays closed in idle after a tile and after each kind of packet
  task automatic run_config_between();
    layer_t first;
    layer_t second;
    beat_queue_t beats;
    beat_queue_t packet;
    longint header_before;
    int split;
    int timed_before;
    bit drained_first;
    cycle_limit = 80000;
    first  = stimulus::make_layer(32, 20, 10, 8);
    second = stimulus::make_layer(48, 56, 8, 5);

    // new weights right behind a tile
    configure(first, "between tiles: ");
    wait_drained();
    send_tile(first);
    push_beats(stimulus::parameter_packet(TARGET_POINTWISE, 0, 4 * first.e, first.mode));
    push_beats(stimulus::parameter_packet(TARGET_OUTPUT, 0, 32, first.mode));
    send_tile(first);
    header_before = last_header_cycle;
    while (last_header_cycle == header_before)
      @(posedge clk);
    drained_first = 1'b0;
    if (finished_tiles.size() > 0)
      drained_first = last_tile().last_output_cycle < last_header_cycle;
    if (!drained_first)
      fail("the packet behind the tile was accepted before the tile drained");
    else
      note($sformatf("packet behind tile %0d accepted at cycle %0d, %0d cycles after its last output beat",
                     last_tile().id, last_header_cycle, last_header_cycle - last_tile().last_output_cycle));
    wait_drained();
    expect_no_model_error("configuration between tiles");

    // next tile offered behind a tile whose last block is out and held
    send_tile(first);
    while (!oldest_blocks_started())
      @(posedge clk);
    output_hold_low = 400;
    wait_cycles(INPUT_SETTLE + 4);
    timed_before = follow_beats_timed;
    send_tile(first);
    wait_drained();
    if (follow_beats_timed != timed_before + 1)
      fatal("test sequence fault: the next tile's first beat was not offered behind a swept tile");

    // packet after the set that brings row 4 of an 8-row tile, then one just before the tile's last beat
    beats  = stimulus::tile_beats(first);
    split  = beats_through_row(first, 4);
    packet = stimulus::parameter_packet(TARGET_POINTWISE, 0, 4 * first.e, first.mode);
    for (int i = 0; i < beats.size(); i++) begin
      if (i == split)
        push_beats(packet);
      source_queue.push_back(beats[i]);
    end
    beats  = stimulus::tile_beats(first);
    packet = stimulus::parameter_packet(TARGET_OUTPUT, 0, 32, first.mode);
    for (int i = 0; i < beats.size(); i++) begin
      if (i == beats.size() - 1)
        push_beats(packet);
      source_queue.push_back(beats[i]);
    end
    wait_drained();
    expect_model_error("packet inside an open tile");
    if (in_tile_packets != 2)
      fatal("test sequence fault: the packets did not land inside the tiles");

    // same layer without a new load, then a new layer
    send_tile(first);
    configure(second, "after the in-tile packets: ");
    send_tile(second);

    // Rewrite output channels 0 to 47 of some expanded channels behind a tile. Channels 48 to 55 keep the words
    // written before, so a write that also reaches their macro shows.
    for (int c = 1; c < second.e; c += 3)
      push_beats(stimulus::parameter_packet(TARGET_POINTWISE, 4 * c, 3, second.mode));
    send_tile(second);
    wait_drained();

    // Idle after the tile and after a short packet of each target, with every clock gate closed
    // Each packet's last beat comes two cycles after the one before, so its last writes fall just ahead of idle.
    watch_idle("the last tile", IDLE_WATCH_CYCLES);
    packet_then_idle(stimulus::layer_packet(second), "layer-register");
    packet_then_idle(stimulus::parameter_packet(TARGET_DEPTHWISE, 2 * second.e - 4, 4, second.mode), "depthwise");
    packet_then_idle(stimulus::parameter_packet(TARGET_POINTWISE, 4 * second.e - 4, 4, second.mode),
                     "pointwise-weight");
    packet_then_idle(stimulus::parameter_packet(TARGET_OUTPUT, 28, 4, second.mode), "output-parameter");
  endtask

  // Covers R5: illegal headers, cut and overlong packets, early activations, misplaced tlast
  task automatic run_illegal_config();
    layer_t layer;
    beat_queue_t beats;
    beat_t beat;
    int checked_before;
    cycle_limit = 100000;
    layer = stimulus::make_layer(16, 20, 10, 4);

    // wrong signature, reserved bits, target and range faults are dropped
    // Each fault follows its own reset, so that status_error must rise for every one of them.
    for (int fault = 0; fault < 11; fault++) begin
      apply_reset(3);
      configure(layer, $sformatf("header fault %0d: ", fault));
      wait_drained();
      case (fault)
        0: begin
          beats = stimulus::parameter_packet(TARGET_OUTPUT, 0, 4, layer.mode);
          beats[0].data[15:0] = SIGNATURE ^ (16'h1 << $urandom_range(15));
          push_beats(beats);
        end
        1: begin
          beats = stimulus::parameter_packet(TARGET_POINTWISE, 0, 8, layer.mode);
          beats[0].data[20 + $urandom_range(11)] = 1'b1;
          push_beats(beats);
        end
        2: begin
          beats = stimulus::parameter_packet(TARGET_DEPTHWISE, 0, 4, layer.mode);
          beats[0].data[64 + $urandom_range(63)] = 1'b1;
          push_beats(beats);
        end
        3: begin
          beats = stimulus::parameter_packet(TARGET_OUTPUT, 0, 2, layer.mode);
          beats[0].data[19:16] = 4'($urandom_range(15, 4));
          push_beats(beats);
        end
        4: push_beats(stimulus::parameter_packet(TARGET_POINTWISE, 1020, 8, layer.mode));
        5: push_beats(stimulus::parameter_packet(TARGET_DEPTHWISE, 3, 2, layer.mode));
        6: push_beats(stimulus::parameter_packet(TARGET_DEPTHWISE, 4, 3, layer.mode));
        7: push_beats(stimulus::parameter_packet(TARGET_OUTPUT, 30, 4, layer.mode));
        8: begin
          beats = stimulus::parameter_packet(TARGET_OUTPUT, 0, 2, layer.mode);
          beats[0].data[63:48] = '0;
          push_beats(beats);
        end
        9: begin
          beats = stimulus::layer_packet(layer);
          beats[0].data[47:32] = 16'd1;
          push_beats(beats);
        end
        default: begin
          beats = stimulus::layer_packet(layer);
          beats[0].data[63:48] = 16'd2;
          beats[1].last = 1'b0;
          beat.data = stimulus::layer_word(layer.e, layer.oc, layer.w_in, layer.h_in, 0, 0);
          beat.user = 1'b1;
          beat.last = 1'b1;
          beats.push_back(beat);
          push_beats(beats);
        end
      endcase
      wait_drained();
      expect_model_error($sformatf("header fault %0d", fault));
      send_tile(layer);
      wait_drained();
    end

    // illegal layer values leave the layer unconfigured, each after its own reset
    begin
      int values[10][4] = '{'{8, 20, 10, 4}, '{24, 20, 10, 4}, '{272, 20, 8, 4}, '{16, 0, 10, 4},
                            '{16, 65, 10, 4}, '{16, 20, 2, 4}, '{64, 20, 33, 4}, '{16, 20, 10, 2},
                            '{16, 20, 10, 257}, '{0, 20, 10, 4}};
      foreach (values[i]) begin
        apply_reset(3);
        configure(layer, $sformatf("layer value %0d: ", i));
        beats = stimulus::layer_packet(layer);
        beats[1].data = stimulus::layer_word(values[i][0], values[i][1], values[i][2], values[i][3], 24, 24);
        push_beats(beats);
        send_tile(layer);
        wait_drained();
        expect_model_error($sformatf("illegal layer value %0d", i));
      end
    end
    if (dropped_tiles != 10)
      fatal("test sequence fault: the tiles behind illegal layer values were not all dropped");
    push_beats(stimulus::layer_packet(layer));
    send_tile(layer);
    wait_drained();

    // cut pointwise packet: beats taken are kept, the target needs a complete packet again
    apply_reset(3);
    configure(layer, "cut pointwise packet: ");
    beats = stimulus::parameter_packet(TARGET_POINTWISE, 0, 4 * layer.e, layer.mode);
    beats = beats[0:24];
    beats[24].last = 1'b1;
    push_beats(beats);
    send_tile(layer);
    wait_drained();
    expect_model_error("cut pointwise packet");
    push_beats(stimulus::parameter_packet(TARGET_POINTWISE, 4 * layer.e - 1, 1, layer.mode));
    send_tile(layer);
    wait_drained();

    // cut depthwise packet after the first beat of a channel: that channel keeps its old words
    apply_reset(3);
    configure(layer, "cut depthwise packet: ");
    beats = stimulus::parameter_packet(TARGET_DEPTHWISE, 0, 2 * layer.e, layer.mode);
    beats = beats[0:11];
    beats[11].last = 1'b1;
    push_beats(beats);
    send_tile(layer);
    wait_drained();
    expect_model_error("cut depthwise packet");
    push_beats(stimulus::parameter_packet(TARGET_DEPTHWISE, 2 * layer.e - 2, 2, layer.mode));
    send_tile(layer);
    wait_drained();

    // overlong output packet: the payload is kept, the extra beats are dropped
    apply_reset(3);
    configure(layer, "overlong packet: ");
    beats = stimulus::parameter_packet(TARGET_OUTPUT, 0, 7, layer.mode);
    beats[0].data[63:48] = 16'd4;
    push_beats(beats);
    send_tile(layer);
    wait_drained();
    expect_model_error("overlong packet");
    push_beats(stimulus::parameter_packet(TARGET_OUTPUT, 31, 1, layer.mode));
    send_tile(layer);
    wait_drained();

    // legal header with tlast
    apply_reset(3);
    configure(layer, "packet of a header alone: ");
    push_beat(stimulus::header_word(TARGET_DEPTHWISE, 0, 4), 1'b1, 1'b1);
    send_tile(layer);
    wait_drained();
    expect_model_error("packet of a header alone");
    push_beats(stimulus::parameter_packet(TARGET_DEPTHWISE, 2 * layer.e - 2, 2, layer.mode));
    send_tile(layer);
    wait_drained();

    // activation beats before configuration, and with one target missing
    apply_reset(3);
    note("activation beats before configuration");
    send_tile(layer);
    wait_drained();
    expect_model_error("activation beats before configuration");
    push_beats(stimulus::layer_packet(layer));
    push_beats(stimulus::parameter_packet(TARGET_DEPTHWISE, 0, 2 * layer.e, layer.mode));
    push_beats(stimulus::parameter_packet(TARGET_POINTWISE, 0, 4 * layer.e, layer.mode));
    send_tile(layer);
    push_beats(stimulus::parameter_packet(TARGET_OUTPUT, 0, 32, layer.mode));
    send_tile(layer);
    wait_drained();

    // misplaced tlast: the beat count decides where the tile ends
    apply_reset(3);
    configure(layer, "early tlast: ");
    checked_before = tiles_checked;
    beats = stimulus::tile_beats(layer);
    beats[beats.size() / 2].last = 1'b1;
    push_beats(beats);
    wait_drained();
    expect_model_error("early tlast");
    apply_reset(3);
    configure(layer, "missing tlast: ");
    beats = stimulus::tile_beats(layer);
    beats[beats.size() - 1].last = 1'b0;
    push_beats(beats);
    send_tile(layer);
    wait_drained();
    expect_model_error("missing tlast");
    if (tiles_checked != checked_before + 3)
      fatal("test sequence fault: the tiles with misplaced tlast were not all counted");
  endtask

  // Covers R5: reset inside a tile with outputs held, and inside a packet, with the controller still sending
  task automatic run_reset_traffic();
    layer_t layer;
    layer_t other;
    layer_t two_row;
    layer_t overlap;
    int first_id;
    int checked_before;
    bit last_layer_checked;
    cycle_limit = 80000;
    layer   = stimulus::make_layer(32, 36, 10, 10);
    other   = stimulus::make_layer(64, 12, 8, 5);
    two_row = stimulus::make_layer(64, 24, 8, 8);
    overlap = stimulus::make_layer(64, 16, 10, 6);

    // open the second tile past its first rows, then hold the outputs
    configure(layer, "reset inside a tile: ");
    wait_drained();
    first_id = tile_serial;
    send_tile(layer);
    send_tile(layer);
    while (!open_tile_at(first_id + 1, 3 * 3 * layer.w_in * layer.e / 16 + 30))
      @(posedge clk);
    output_hold_low = 1000000;
    while (sample_out_valid !== 1'b1)
      @(posedge clk);
    wait_cycles(20);
    if (open_tile == null) begin
      fatal("test sequence fault: reset point is not inside a tile");
      return;
    end
    if (pending_tiles.size() == 0) begin
      fatal("test sequence fault: no tile holds its outputs at the reset point");
      return;
    end
    note($sformatf("tile %0d open at beat %0d, tile %0d holding its outputs at beat %0d", open_tile.id,
                   open_tile.input_count, pending_tiles[0].id, pending_tiles[0].output_count));

    // Raise m_axis_tready during reset so that any output beat still offered would be taken and flagged.
    start_reset(5);
    output_hold_low = 0;
    wait_reset_end();
    note("reset ended with the rest of the tile still offered");
    wait_drained();
    expect_model_error("activation beats after reset");

    // reset while the two-row set of a w_out = 6 layer loads behind the sweep, with the source still sending
    configure(two_row, "reset while a set loads: ");
    wait_drained();
    send_tile(two_row);
    send_tile(two_row);
    while (!open_tile_in_set(3, two_row.e / 32))
      @(posedge clk);
    note($sformatf("tile %0d open at beat %0d, set %0d group %0d row %0d, %0d output beats out", open_tile.id,
                   open_tile.input_count, open_tile.set_index, open_tile.beat_group, open_tile.beat_row,
                   open_tile.output_count));
    start_reset(3);
    wait_reset_end();
    wait_cycles(2);
    if (!first_cycle_input_offered || !first_cycle_output_ready)
      fatal("test sequence fault: no access offered in the first cycle after reset");
    wait_drained();
    expect_model_error("activation beats after a reset inside a set");
    checked_before = tiles_checked;
    configure(two_row, "after a reset inside a set: ");
    send_tile(two_row);
    wait_drained();
    if (tiles_checked != checked_before + 1)
      fatal("test sequence fault: no tile of the two-row layer checked after its reset");

    // reset while the next tile's first set loads behind the last blocks of the tile before
    configure(overlap, "reset while tiles overlap: ");
    wait_drained();
    first_id = tile_serial;
    repeat (3)
      send_tile(overlap);
    wait_overlap_point(overlap, first_id);
    start_reset(3);
    wait_reset_end();
    wait_cycles(2);
    if (!first_cycle_input_offered || !first_cycle_output_ready)
      fatal("test sequence fault: no access offered in the first cycle after reset");
    wait_drained();
    expect_model_error("activation beats after a reset while tiles overlap");
    checked_before = tiles_checked;
    configure(overlap, "after a reset while tiles overlap: ");
    repeat (2)
      send_tile(overlap);
    wait_drained();
    if (tiles_checked != checked_before + 2)
      fatal("test sequence fault: the overlapping tiles were not checked after their reset");

    // reset inside a pointwise packet of 256 beats
    configure(other, "reset inside a packet: ");
    wait_drained();
    push_beats(stimulus::parameter_packet(TARGET_POINTWISE, 0, 4 * other.e, other.mode));
    wait_beats_sent(beats_sent + 101);
    apply_reset(3);
    wait_drained();
    expect_model_error("payload beats after reset");

    // packets offered during reset are taken as soon as it ends
    start_reset(5);
    wait_cycles(3);
    configure(other, "packets offered during reset: ");
    wait_reset_end();
    send_tile(other);
    wait_drained();
    expect_no_model_error("configuration after reset");
    expect_header_after_reset();
    last_layer_checked = 1'b0;
    if (tiles_checked > 0)
      last_layer_checked = last_tile().layer.e == other.e;
    if (!last_layer_checked)
      fatal("test sequence fault: no tile checked after the resets");
  endtask

  // Covers R5: reset of two cycles at the start, inside a tile, inside a packet, while tiles overlap,
  // and at each cycle of one packet and of one output slice
  // Its run list entry starts the design from random register contents.
  task automatic run_reset_min();
    layer_t layer;
    layer_t overlap;
    layer_t one_block;
    int first_id;
    int checked_before;
    int headers_before;
    int slice_beats;
    bit last_layer_checked;
    cycle_limit = 80000;
    layer     = stimulus::make_layer(48, 20, 8, 6);
    overlap   = stimulus::make_layer(32, 16, 6, 8);
    one_block = stimulus::make_layer(16, 16, 10, 3);
    configure(layer, "after a two-cycle reset: ");
    send_tile(layer);
    wait_drained();

    // inside a tile, with outputs of the tile before still pending
    output_stall_percent = 20;
    output_burst_max     = 8;
    send_tile(layer);
    send_tile(layer);
    while (!open_tile_at(tile_serial - 1, 40))
      @(posedge clk);
    source_queue.delete();
    apply_reset(2);
    wait_drained();

    // inside a depthwise packet
    configure(layer, "after a reset inside a tile: ");
    send_tile(layer);
    wait_drained();
    push_beats(stimulus::parameter_packet(TARGET_DEPTHWISE, 0, 2 * layer.e, layer.mode));
    wait_beats_sent(beats_sent + 30);
    source_queue.delete();
    apply_reset(2);
    wait_drained();
    configure(layer, "after a reset inside a packet: ");
    send_tile(layer);
    send_tile(layer);
    wait_drained();

    // while the next tile's first set loads behind the tile before, the source still sending
    output_stall_percent = 0;
    configure(overlap, "reset while tiles overlap: ");
    wait_drained();
    first_id = tile_serial;
    repeat (3)
      send_tile(overlap);
    wait_overlap_point(overlap, first_id);
    apply_reset(2);
    wait_cycles(2);
    if (!first_cycle_input_offered)
      fatal("test sequence fault: no beat offered in the first cycle after reset");
    wait_drained();
    expect_model_error("activation beats after a reset while tiles overlap");
    checked_before = tiles_checked;
    configure(overlap, "after a reset while tiles overlap: ");
    repeat (2)
      send_tile(overlap);
    wait_drained();
    if (tiles_checked != checked_before + 2)
      fatal("test sequence fault: the overlapping tiles were not checked after their reset");

    // at each cycle of one output-parameter packet of five beats, the source still sending
    for (int offset = 0; offset < 12; offset++) begin
      configure(one_block, $sformatf("before a reset %0d cycles into a packet: ", offset));
      send_tile(one_block);
      wait_drained();
      headers_before = headers_accepted;
      push_beats(stimulus::parameter_packet(TARGET_OUTPUT, 0, 4, one_block.mode));
      while (sample_in_valid !== 1'b1)
        @(posedge clk);
      wait_cycles(offset);
      if (headers_accepted == headers_before)
        note($sformatf("reset %0d cycles into the packet, header not yet taken", offset));
      else if (parse_state == PARSE_PAYLOAD)
        note($sformatf("reset %0d cycles into the packet, %0d payload beats taken", offset, packet_count));
      else
        note($sformatf("reset %0d cycles into the packet, whole packet taken", offset));
      apply_reset(2);
      wait_drained();
    end

    // at each cycle of one output slice of eight beats
    for (int offset = 0; offset < 10; offset++) begin
      configure(one_block, $sformatf("before a reset %0d cycles into a slice: ", offset));
      send_tile(one_block);
      while (sample_out_valid !== 1'b1)
        @(posedge clk);
      wait_cycles(offset);
      slice_beats = 8;
      if (pending_tiles.size() > 0)
        slice_beats = pending_tiles[0].output_count;
      note($sformatf("reset %0d cycles into the slice, %0d of its 8 beats taken", offset, slice_beats));
      apply_reset(2);
      wait_drained();
    end

    // a header waits through reset and is taken as soon as reset ends
    start_reset(2);
    configure(one_block, "offered during a two-cycle reset: ");
    wait_reset_end();
    send_tile(one_block);
    wait_drained();
    expect_header_after_reset();
    last_layer_checked = 1'b0;
    if (tiles_checked > 0)
      last_layer_checked = last_tile().layer.e == one_block.e;
    if (!last_layer_checked)
      fatal("test sequence fault: no tile checked after the two-cycle resets");
    check_reset_glitch();
  endtask

  // Resets with a single high edge inside them and a packet at the pins, which end only at the second high edge
  task automatic check_reset_glitch();
    layer_t layer;
    input_gap_percent    = 0;
    output_stall_percent = 0;
    layer = stimulus::make_layer(32, 64, 6, 4);
    configure(layer, "before resets with a high edge inside them: ");
    send_tile(layer);
    wait_drained();

    // Hold rst_n low for two or three edges, high for one and low for two
    for (int glitch = 0; glitch < 4; glitch++) begin
      @(posedge clk);
      push_beats(stimulus::parameter_packet(TARGET_OUTPUT, 8, 2, layer.mode));
      reset_hold = 2 + glitch % 2;
      repeat (3 + glitch % 2)
        @(posedge clk);
      reset_hold = 2;
      wait_reset_end();
      note($sformatf("reset of %0d edges with a single high edge inside it ended", reset_edges));
      push_beat('0, 1'b1, 1'b1);
      configure(layer, "after a reset with a high edge inside it: ");
      send_tile(layer);
      wait_drained();
    end
  endtask

  // Narrow strips, whose blocks span up to 4S - 2 output rows, at several row-slot counts, then the row count
  // taken past its 12-bit wrap
  task automatic run_narrow();
    layer_t layers[$];
    cycle_limit = 300000;
    output_stall_percent = 5;
    output_burst_max     = 4;
    layers.push_back(stimulus::make_layer(32, 8, 3, 21));
    layers.push_back(stimulus::make_layer(64, 20, 4, 11));
    layers.push_back(stimulus::make_layer(48, 33, 5, 9, MODE_SMALL));
    layers.push_back(stimulus::make_layer(64, 12, 6, 9));
    layers.push_back(stimulus::make_layer(32, 17, 7, 10));
    layers.push_back(stimulus::make_layer(48, 24, 8, 9));
    layers.push_back(stimulus::make_layer(32, 24, 9, 10, MODE_SMALL));
    layers.push_back(stimulus::make_layer(128, 20, 3, 14));
    layers.push_back(stimulus::make_layer(128, 24, 5, 8));

    // Blocks cut short by one or two row slots: six, six, and eight and seven positions
    layers.push_back(stimulus::make_layer(176, 20, 3, 16));
    layers.push_back(stimulus::make_layer(208, 18, 5, 8));
    layers.push_back(stimulus::make_layer(160, 17, 7, 7));

    // Give one small-value layer a depthwise shift of 7, so negative exact halves also round at bit 6
    layers[6].dw_shift = 7;
    foreach (layers[i]) begin
      configure(layers[i], $sformatf("narrow w_out=%0d, S = %0d: ", layers[i].w_in - 2,
                                     row_slots(layers[i].e, layers[i].w_in)));
      send_tile(layers[i]);
      send_tile(layers[i]);
    end
    wait_drained();
    check_row_wrap();
  endtask

  // Run a block of eight output rows across the wrap of the 12-bit input row count
  // Rows count on from tile to tile since reset, so tall tiles of the cheapest layer (e = 16, w_in = 3, S = 32,
  // about 25 cycles a row) bring the count to the wrap. Their height puts row 4,096 five rows into a block of the
  // last tile, so that the block's sweeps cross row breaks on both sides of it, with whole blocks before and after.
  task automatic check_row_wrap();
    localparam int WRAP = 4096;
    layer_t layer;
    int     rows;
    int     height;
    int     offset;
    int     tiles;
    int     wrap_tile;
    int     wrap_row;
    longint started;
    if (resets_seen != 1 || pending_tiles.size() != 0)
      fatal("test sequence fault: the row count since reset is not known");

    // count the rows since reset
    rows = 0;
    foreach (finished_tiles[i])
      rows += finished_tiles[i].layer.h_in;

    // pick the height that leaves the fewest rows after the wrap
    height = 0;
    offset = 0;
    for (int h = 256; h >= 64; h--) begin
      int o;
      o = (WRAP - rows) % h;
      if (o % 8 == 4 && o >= 12 && o + 14 <= h && (height == 0 || h - o < height - offset)) begin
        height = h;
        offset = o;
      end
    end
    if (height == 0)
      fatal($sformatf("test sequence fault: no tile height puts the wrap inside a block after %0d rows", rows));
    tiles     = (WRAP - rows) / height + 1;
    wrap_tile = tile_serial + tiles - 1;
    wrap_row  = rows + (tiles - 1) * height;
    layer     = stimulus::make_layer(16, 16, 3, height);
    configure(layer, "row wrap: ");
    note($sformatf("row wrap: %0d rows since reset, %0d tiles of %0d rows, tile %0d starts at row %0d", rows, tiles,
                   height, wrap_tile, wrap_row));
    note($sformatf("row wrap: block %0d of tile %0d has output rows %0d to %0d and reads input rows %0d to %0d",
                   offset / 8, wrap_tile, WRAP - 4, WRAP + 3, WRAP - 4, WRAP + 5));

    // send every tile at once and check all of their outputs
    started = cycle;
    repeat (tiles)
      send_tile(layer);
    wait_drained();
    if (finished_tiles.size() == 0)
      fatal("test sequence fault: no tile checked after the row wrap");
    if (last_tile().id != wrap_tile)
      fatal($sformatf("test sequence fault: tile %0d checked last, tile %0d takes the count past the wrap",
                      last_tile().id, wrap_tile));
    note($sformatf("row wrap: %0d tiles checked, the count ends at row %0d (%0d after the wrap), %0d cycles", tiles,
                   wrap_row + height, wrap_row + height - WRAP, cycle - started));
  endtask

  // Covers R1 and R3: a long output stall at 36 output channels, mid-block, then random stalls
  // The design's own assertions check the swap latency at every half swap, in this run and all others.
  task automatic run_output_stall();
    layer_t layer;
    int stall_at[2];
    cycle_limit = 80000;
    layer = stimulus::make_layer(64, 36, 10, 6);
    configure(layer, "output stall: ");
    send_tile(layer);
    send_tile(layer);

    // first beat of block 1, and a beat inside the second slice of block 2
    stall_at[0] = 8 * 3 + 1;
    stall_at[1] = 8 * 3 * 2 + 8 + int'($urandom_range(7));
    foreach (stall_at[i]) begin
      while (oldest_output_count() < stall_at[i])
        @(posedge clk);
      note($sformatf("m_axis_tready low for 1000 cycles after beat %0d", stall_at[i]));
      output_hold_low = 1000;
      wait_cycles(1000);
    end
    output_stall_percent = 25;
    output_burst_max     = 40;
    send_tile(layer);
    wait_drained();

    // 32 x 36 at w_in 10 has rows of 40 words and four row slots
    output_stall_percent = 0;
    check_row_slots(stimulus::make_layer(32, 36, 10, 20));

    // 176 x 20 at w_in 3 has two row slots and blocks of six output rows
    check_row_slots(stimulus::make_layer(176, 20, 3, 30));
  endtask

  // Hold the output of block 1 until the input stops, and check how far the input ran ahead
  // Block 1 has sent a beat, so it has read every row it needs, and the oldest block still to read a group is
  // block 2 or a later one. Every beat up to row 4S - 1 past block 2's first row must then be taken.
  task automatic check_row_slots(layer_t layer);
    tile_record tile;
    int_queue_t sizes;
    int         slots;
    int         first_row;
    int         limit_row;
    int         expected;
    int         stalled;
    int         waited;
    slots = row_slots(layer.e, layer.w_in);
    configure(layer, $sformatf("row slots, S = %0d: ", slots));
    wait_drained();
    send_tile(layer);

    // hold from the second beat of block 1
    while (!oldest_past_first_block())
      @(posedge clk);
    output_hold_low = 1000000;
    tile      = pending_tiles[0];
    sizes     = block_sizes(tile.w_out, tile.h_out, tile.slots);
    first_row = (sizes[0] + sizes[1]) / tile.w_out;
    limit_row = first_row + 4 * slots - 1;
    expected  = beats_up_to_row(layer, limit_row);
    note($sformatf("tile %0d block 1 held at beat %0d, input at beat %0d of %0d; rows up to %0d (%0d beats) may load",
                   tile.id, tile.output_count, tile.input_count, tile.input_total, limit_row, expected));

    // wait until the input stops for 200 cycles or the tile is in
    stalled = 0;
    waited  = 0;
    while (!tile.input_closed && stalled < 200) begin
      @(posedge clk);
      waited++;
      if (sample_in_valid === 1'b1 && sample_in_ready !== 1'b1)
        stalled++;
      else
        stalled = 0;
      if (waited > 40000)
        fatal("test sequence fault: the input neither stopped nor finished its tile behind the held output");
    end
    if (tile.input_closed)
      note($sformatf("whole tile %0d taken behind the held output", tile.id));
    else
      note($sformatf("input stopped at beat %0d of tile %0d (row %0d, channel group %0d)", tile.input_count, tile.id,
                     tile.beat_row, tile.beat_group));
    if (tile.input_count < expected)
      fail($sformatf("with S = %0d the input stopped at row %0d group %0d (beat %0d) while block 1 was held, but rows up to %0d (%0d beats) replace only rows that blocks 0 and 1 have read",
                     slots, tile.beat_row, tile.beat_group, tile.input_count, limit_row, expected));
    output_hold_low = 0;
    wait_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    int reset_length;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("puccoon_dsc_tb: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    // Reset from the first edge, for exactly two edges in the minimum-reset run
    // rst_n starts low, so the reset driver holds it for one edge less than the length.
    reset_length = (test_name == "reset_min") ? 2 : 4;
    reset_hold   = reset_length - 1;
    wait_reset_end();
    while (!checks_enabled)
      @(posedge clk);

    case (test_name)
      "workload":       run_workload();
      "random":         run_random();
      "extremes":       run_extremes();
      "backpressure":   run_backpressure();
      "partial_sums":   run_partial_sums();
      "block_cycles":   run_block_cycles();
      "config_between": run_config_between();
      "illegal_config": run_illegal_config();
      "reset_traffic":  run_reset_traffic();
      "reset_min":      run_reset_min();
      "narrow":         run_narrow();
      "output_stall":   run_output_stall();
      default:          fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();

    // final accounting
    if (pending_tiles.size() != 0)
      fail($sformatf("%0d tiles still in flight at the end", pending_tiles.size()));
    if (tiles_checked == 0)
      fail("no tile was checked");
    $display("%0d tiles and %0d output beats checked, %0d error events modelled, %0d resets, %0d cycles",
             tiles_checked, beats_checked, error_events, resets_seen, cycle);
    $display("%0d tiles opened behind a running tile (%0d first beats timed), %0d tile ends with status_busy held, %0d headers held by status_busy, %0d last-block holds",
             tiles_behind, follow_beats_timed, busy_held_ends, headers_after_busy, boundary_holds);
    if (results_total > 0)
      $display("outputs: %0d%% saturated, %0d%% zero, %0d exact halves rounded", results_saturated * 100 / results_total,
               results_zero * 100 / results_total, exact_halves);
    $display("pointwise weight macros read %0d times since the last reset, %0d expected", macro_watch::weight_reads,
             weight_reads_expected);
    $display("idle check: %0d clock gates and %0d SRAM clock pins watched in %0d idle cycles, %0d found active",
             macro_watch::idle_gates, macro_watch::idle_clock_pins, idle_cycles_watched, macro_watch::idle_faults);
    // Accept no gate binds at all, because sign-off's gate-level runs fold the gate cells into the netlist
    if (macro_watch::idle_gates == 0)
      $display("idle check: no clock gate cell in this build, only the SRAM clock pins watched");
    if ((macro_watch::idle_gates != CLOCK_GATES && macro_watch::idle_gates != 0) ||
        macro_watch::idle_clock_pins != SRAM_CLOCK_PINS)
      fail($sformatf("idle check bound to %0d clock gates and %0d SRAM clock pins, %0d (or none) and %0d expected",
                     macro_watch::idle_gates, macro_watch::idle_clock_pins, CLOCK_GATES, SRAM_CLOCK_PINS));
    if (macro_watch::idle_faults != 0)
      fail($sformatf("%0d clock gate enables or SRAM clock edges in idle cycles", macro_watch::idle_faults));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
