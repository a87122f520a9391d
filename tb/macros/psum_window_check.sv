// Partial-sum window check

package psum_watch;

  // Last edge with a pointwise weight read, and its address
  realtime weight_read_time    = -1.0;
  int      weight_read_address = 0;

  // Last edge with a partial-sum access on each port, and the macros that took it
  realtime read_time    = -1.0;
  int      read_macros  = 0;
  realtime write_time   = -1.0;
  int      write_macros = 0;

endpackage

module weight_read_probe (
  input       clk,
  input       ce_in,
  input       we_in,
  input [7:0] addr_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // Note each read and its expanded channel
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      psum_watch::weight_read_time    = $realtime;
      psum_watch::weight_read_address = int'(addr_in);
    end
  end

endmodule

module psum_port_probe (
  input rclk,
  input ren_in,
  input wclk,
  input wen_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // Count the macros that take a read at this edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (psum_watch::read_time == $realtime) begin
        psum_watch::read_macros++;
      end else begin
        psum_watch::read_time   = $realtime;
        psum_watch::read_macros = 1;
      end
    end
  end

  // Count the macros that take a write at this edge
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (psum_watch::write_time == $realtime) begin
        psum_watch::write_macros++;
      end else begin
        psum_watch::write_time   = $realtime;
        psum_watch::write_macros = 1;
      end
    end
  end

endmodule

module psum_window_check #(
  parameter int LANES = 4
) (
  input clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS    = 4 * LANES;
  localparam int MACROS      = 2;
  localparam int READ_FIRST  = 6;
  localparam int READ_LAST   = 2 * LANES + 5;
  localparam int WRITE_FIRST = 4 * LANES + 6;
  localparam int WRITE_LAST  = 6 * LANES + 5;
  localparam int LIVE        = 3;

  typedef struct {
    bit     valid;
    longint issue;
    int     half;
    int     index;
    int     groups;
    int     halves;
    bit     fetch;
    bit     write_back;
  } group_t;

  // Count the rising edges of clk
  // An access in cycle c is taken at edge c, and the probes stamp it with that edge's time.
  realtime edge_time = -1.0;
  longint  cycle     = 0;
  bit      armed     = 1'b0;

  // Take the armed flag at the edge, since the testbench publishes it in mid-cycle too
  always @(posedge clk) begin
    edge_time = $realtime;
    cycle++;
    armed = macro_watch::armed;
  end

  // Tracking state, cleared while the testbench holds the checks off
  group_t live [LIVE];
  int     newest        = 0;
  int     reads_left    = 0;
  int     next_half     = 0;
  int     next_index    = 0;
  int     block_groups  = 0;
  int     block_reads   = 0;
  int     block_writes  = 0;
  int     shown_oc      = -1;
  int     shown_e       = -1;

  function automatic void clear();
    foreach (live[i])
      live[i].valid = 1'b0;
    newest       = 0;
    reads_left   = 0;
    next_half    = 0;
    next_index   = 0;
    block_groups = 0;
    block_reads  = 0;
    block_writes = 0;
    shown_oc     = -1;
    shown_e      = -1;
  endfunction

  // Name a group in messages
  function automatic string describe(group_t group);
    return $sformatf("group %0d of half %0d issued in cycle %0d (G = %0d, H = %0d)", group.index, group.half,
                     group.issue, group.groups, group.halves);
  endfunction

  // List the live groups, oldest first, with this cycle's place in each
  function automatic string place_in_groups();
    string text;
    text = "";
    for (int age = LIVE - 1; age >= 0; age--) begin
      int slot;
      slot = (newest + LIVE - age) % LIVE;
      if (live[slot].valid) begin
        if (cycle - live[slot].issue <= WRITE_LAST)
          text = {text, text == "" ? "" : ", ", $sformatf("t+%0d of %s", cycle - live[slot].issue, describe(live[slot]))};
      end
    end
    return text == "" ? "no group since reset" : text;
  endfunction

  // Report the first block of each layer once its last group is issued
  // That group has no window, and every window of the groups before it has ended.
  function automatic void close_block(int groups, int halves);
    if (macro_watch::layer_oc != shown_oc || macro_watch::layer_e != shown_e) begin
      shown_oc = macro_watch::layer_oc;
      shown_e  = macro_watch::layer_e;
      $display("partial-sum window check: first block of oc %0d and e %0d (G = %0d, H = %0d, %0d groups) issued its last group in cycle %0d, with %0d read and %0d write cycles on both macros and no other access",
               shown_oc, shown_e, groups, halves, block_groups, cycle - 1, block_reads, block_writes);
    end
    block_groups = 0;
    block_reads  = 0;
    block_writes = 0;
  endfunction

  // Open a group at its first weight read, in cycle t+1
  // The successor of group g is g+1 of the same half, or group 0 of the next half. It starts from stored sums
  // when G is 3 or more and it lies outside the block's first half.
  function automatic void open_group(int address);
    group_t group;
    int     groups;
    int     halves;
    groups = (macro_watch::layer_oc + LANES - 1) / LANES;
    halves = macro_watch::layer_e / CHANNELS;
    if (groups == 0 || halves == 0) begin
      $error("pointwise weight read at address %0d in cycle %0d while the testbench has no layer in %m", address,
             cycle);
      return;
    end
    if (next_index >= groups || next_half >= halves)
      $error("group %0d of half %0d issued in cycle %0d lies outside the layer (G = %0d, H = %0d) in %m", next_index,
             next_half, cycle - 1, groups, halves);
    group.valid      = 1'b1;
    group.issue      = cycle - 1;
    group.half       = next_half;
    group.index      = next_index;
    group.groups     = groups;
    group.halves     = halves;
    group.write_back = groups >= 3 && next_half < halves - 1;
    if (next_index < groups - 1)
      group.fetch = groups >= 3 && next_half > 0;
    else
      group.fetch = groups >= 3 && next_half < halves - 1;
    newest       = (newest + 1) % LIVE;
    live[newest] = group;
    block_groups++;

    next_index++;
    if (next_index >= groups) begin
      next_index = 0;
      next_half++;
      if (next_half >= halves) begin
        next_half = 0;
        close_block(groups, halves);
      end
    end
  endfunction

  // Follow the groups by their weight reads, 4L in a row for each group
  // The half of the group is counted from reset, so the expanded channel that the macro reads must lie in it.
  function automatic void follow_weights();
    int address;
    if (psum_watch::weight_read_time != edge_time) begin
      if (reads_left != 0) begin
        $error("pointwise weight reads of %s stopped after %0d of %0d, in cycle %0d, in %m", describe(live[newest]),
               CHANNELS - reads_left, CHANNELS, cycle);
        reads_left = 0;
      end
      return;
    end
    address = psum_watch::weight_read_address;
    if (reads_left == 0) begin
      open_group(address);
      reads_left = CHANNELS;
    end
    if (address / CHANNELS != live[newest].half)
      $error("pointwise weight read of expanded channel %0d in cycle %0d, outside %s, in %m", address, cycle,
             describe(live[newest]));
    reads_left--;
  endfunction

  // Compare one port with the windows of the live groups
  function automatic void check_port(bit write, int macros);
    int    first;
    int    last;
    int    expected;
    int    owner;
    string port;
    first    = write ? WRITE_FIRST : READ_FIRST;
    last     = write ? WRITE_LAST : READ_LAST;
    expected = 0;
    owner    = -1;
    foreach (live[i]) begin
      if (live[i].valid && (write ? live[i].write_back : live[i].fetch)) begin
        if (cycle >= live[i].issue + first && cycle <= live[i].issue + last) begin
          expected = MACROS;
          owner    = i;
        end
      end
    end
    if (macros == expected) begin
      if (expected != 0) begin
        if (write)
          block_writes++;
        else
          block_reads++;
      end
      return;
    end

    // Name the port in a string, because the simulator pads the literal "read" to the width of "write"
    port = write ? "write" : "read";
    if (owner >= 0)
      $error("partial-sum %s port enabled on %0d of %0d macros in cycle t+%0d of %s, %0d expected in cycles t+%0d to t+%0d, at %0.3f ns in %m",
             port, macros, MACROS, cycle - live[owner].issue, describe(live[owner]), MACROS, first, last, edge_time);
    else
      $error("partial-sum %s port enabled on %0d of %0d macros in cycle %0d, outside every %s window (%s), at %0.3f ns in %m",
             port, macros, MACROS, cycle, port, place_in_groups(), edge_time);
  endfunction

  // Judge the edge in mid-cycle, once every probe has seen it
  always @(negedge clk) begin
    if (!armed) begin
      clear();
    end else begin
      follow_weights();
      check_port(1'b0, psum_watch::read_time == edge_time ? psum_watch::read_macros : 0);
      check_port(1'b1, psum_watch::write_time == edge_time ? psum_watch::write_macros : 0);
    end
  end

endmodule

// Watch the weight reads and both partial-sum ports, and judge them at the top
bind fakeram_256x128 weight_read_probe u_weight_read_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind fakeregfile_128x64 psum_port_probe u_psum_port_probe (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);

bind puccoon_dsc psum_window_check u_psum_window_check (
  .clk (clk)
);
