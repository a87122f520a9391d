// Partial-sum group check

package layer_watch;

  // Set by the layer monitor while the tiles in flight have at most two output-channel groups
  bit at_most_two_groups = 1'b0;
  int output_channels    = 0;

endpackage

module layer_monitor #(
  parameter int LANES = 4
) (
  input         clk,
  input         rst_n,
  input [127:0] s_axis_tdata,
  input         s_axis_tuser,
  input         s_axis_tlast,
  input         s_axis_tvalid,
  input         s_axis_tready,
  input         status_busy
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {IDLE, PAYLOAD, DROP} parse_t;

  // Sample the ports in mid-cycle
  // The testbench drives the inputs at the rising edge, so a sample taken at that edge could see either value.
  logic         reset_pin = 1'b0;
  logic [127:0] data      = '0;
  logic         user      = 1'b0;
  logic         last      = 1'b0;
  logic         valid     = 1'b0;
  logic         ready     = 1'b0;
  logic         busy      = 1'b0;

  always @(negedge clk) begin
    reset_pin = rst_n;
    data      = s_axis_tdata;
    user      = s_axis_tuser;
    last      = s_axis_tlast;
    valid     = s_axis_tvalid;
    ready     = s_axis_tready;
    busy      = status_busy;
  end

  // Track the parser and the layer as the ports show them
  bit       in_reset   = 1'b1;
  int       high_edges = 0;
  bit       lost       = 1'b0;
  parse_t   state      = IDLE;
  bit [3:0] configured = '0;
  int       target     = 0;
  int       remaining  = 0;
  bit       tile_open  = 1'b0;
  int       tile_left  = 0;
  int       layer_e    = 0;
  int       layer_oc   = 0;
  int       layer_w_in = 0;
  int       layer_h_in = 0;

  // Check a header beat
  function automatic bit header_legal(logic [127:0] beat);
    int address;
    int length;
    int beat_end;
    bit fits;
    address  = int'(beat[47:32]);
    length   = int'(beat[63:48]);
    beat_end = address + length;
    case (beat[19:16])
      4'd0:    fits = address == 0 && length == 1;
      4'd1:    fits = address % 2 == 0 && length % 2 == 0 && beat_end <= 512;
      4'd2:    fits = beat_end <= 1024;
      4'd3:    fits = beat_end <= 32;
      default: fits = 1'b0;
    endcase
    return beat[15:0] == 16'hD5C3 && beat[31:20] == '0 && beat[127:64] == '0 && length >= 1 && fits;
  endfunction

  // Check a layer-register beat
  function automatic bit layer_legal(logic [127:0] beat);
    int e;
    int oc;
    int w_in;
    int h_in;
    e    = int'(beat[15:0]);
    oc   = int'(beat[31:16]);
    w_in = int'(beat[47:32]);
    h_in = int'(beat[63:48]);
    return e >= 16 && e <= 256 && e % 16 == 0 && oc >= 1 && oc <= 64 && w_in >= 3 && w_in * e <= 2048 &&
           h_in >= 3 && h_in <= 256;
  endfunction

  // Publish the flag and the layer's oc
  function automatic void publish(bit value);
    layer_watch::at_most_two_groups = value;
    layer_watch::output_channels    = layer_oc;
  endfunction

  // Stop checking until the next reset
  // A header that status_busy contradicts means that this model no longer follows the block.
  function automatic void lose_track(string reason);
    if (macro_watch::armed && !lost)
      $error("layer monitor lost the layer at %0.3f ns: %s, partial-sum check off until reset in %m", $realtime,
             reason);
    lost = 1'b1;
    publish(1'b0);
  endfunction

  // Clear the model as reset clears the block
  function automatic void clear_model();
    lost       = 1'b0;
    state      = IDLE;
    configured = '0;
    tile_open  = 1'b0;
    tile_left  = 0;
    layer_e    = 0;
    layer_oc   = 0;
    layer_w_in = 0;
    layer_h_in = 0;
    publish(1'b0);
  endfunction

  // Decode a header outside a packet
  // A header inside an open tile is consumed without effect. Any other header may change the layer, so the
  // check stops until the next tile opens.
  function automatic void take_header();
    if (tile_open) begin
      if (busy !== 1'b1)
        lose_track("header inside an open tile with status_busy low");
      if (!last)
        state = DROP;
      return;
    end
    if (busy !== 1'b0)
      lose_track("header taken with status_busy high");
    publish(1'b0);
    if (!header_legal(data)) begin
      if (!last)
        state = DROP;
      return;
    end
    target    = int'(data[17:16]);
    remaining = int'(data[63:48]);
    if (last)
      configured[target] = 1'b0;
    else
      state = PAYLOAD;
  endfunction

  // Count a payload beat, and write the layer from a complete legal packet only
  function automatic void take_payload();
    remaining--;
    if (remaining > 0) begin
      if (last) begin
        configured[target] = 1'b0;
        state              = IDLE;
      end
      return;
    end
    if (!last) begin
      configured[target] = 1'b0;
      state              = DROP;
      return;
    end
    state = IDLE;
    if (target != 0) begin
      configured[target] = 1'b1;
    end else if (layer_legal(data)) begin
      configured[0] = 1'b1;
      layer_e       = int'(data[15:0]);
      layer_oc      = int'(data[31:16]);
      layer_w_in    = int'(data[47:32]);
      layer_h_in    = int'(data[63:48]);
    end else begin
      configured[0] = 1'b0;
    end
  endfunction

  // Open, count and close a tile
  // Every tile in flight belongs to the layer that was written before its first beat, so the check starts here.
  function automatic void take_activation();
    int groups;
    if (configured != 4'hf) begin
      if (!last)
        state = DROP;
      return;
    end
    if (!tile_open) begin
      tile_open = 1'b1;
      tile_left = layer_h_in * 3 * layer_w_in * (layer_e / 16);
      groups    = (layer_oc + LANES - 1) / LANES;
      if (!lost && groups <= 2 && !layer_watch::at_most_two_groups) begin
        $display("layer monitor: partial-sum check on at %0.3f ns, oc %0d, G = %0d", $realtime, layer_oc, groups);
        publish(1'b1);
      end
    end
    tile_left--;
    if (tile_left == 0)
      tile_open = 1'b0;
  endfunction

  // Follow reset and every transferred beat
  // Reset acts from the second low sample of rst_n and ends at the second high one. Beats taken in that span are
  // lost, and the published flag is low from the first low sample.
  always @(posedge clk) begin
    if (reset_pin !== 1'b1) begin
      in_reset   = 1'b1;
      high_edges = 0;
      clear_model();
    end else if (in_reset) begin
      high_edges++;
      if (high_edges == 2)
        in_reset = 1'b0;
    end else if (valid === 1'b1 && ready === 1'b1) begin
      case (state)
        PAYLOAD: take_payload();
        DROP:    if (last) state = IDLE;
        default: if (user) take_header(); else take_activation();
      endcase
    end
  end

endmodule

module psum_access_check (
  input       rclk,
  input       ren_in,
  input [6:0] raddr_in,
  input       wclk,
  input       wen_in,
  input [6:0] waddr_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // Flag a read or a write while the layer has at most two groups
  // With two groups the accumulators and the shadow registers swap the sums, so the macros stay unused.
  always @(posedge rclk) begin
    if (macro_watch::armed && layer_watch::at_most_two_groups && ren_in === 1'b1)
      $error("ren_in high at rclk, address %0d, at %0.3f ns with oc %0d (at most two groups) in %m", raddr_in,
             $realtime, layer_watch::output_channels);
  end

  always @(posedge wclk) begin
    if (macro_watch::armed && layer_watch::at_most_two_groups && wen_in === 1'b1)
      $error("wen_in high at wclk, address %0d, at %0.3f ns with oc %0d (at most two groups) in %m", waddr_in,
             $realtime, layer_watch::output_channels);
  end

endmodule

// Follow the layer at the block's ports, and watch both partial-sum macros
bind puccoon_dsc layer_monitor u_layer_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tuser  (s_axis_tuser),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .status_busy   (status_busy)
);

bind fakeregfile_128x64 psum_access_check u_psum_access_check (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
