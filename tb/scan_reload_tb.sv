// Scan shift, reset and reload testbench

module scan_reload_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS       = 16;
  localparam int RESET_EDGES  = 2;
  localparam int MAX_BEATS    = 8192;
  localparam int WATCHDOG     = 20000;
  localparam int DRAIN_CYCLES = 64;
  localparam int PRINT_LIMIT  = 10;

  localparam int TARGET_LAYER = 0;

  // Run settings from plusargs
  string input_path;
  string output_path;
  int    input_count;
  int    output_count;
  int    shift_cycles;
  int    chain_length;
  int    gap_cycles = 4;
  int    reset_edges = RESET_EDGES;
  int    seed = 1;
  real   period_ns = 0.741;

  // Shift clock of 10 ns, then the functional clock
  real  high_ns;
  real  low_ns;
  bit   shifting = 1'b1;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      if (shifting) begin
        #5 clk = 1'b1;
        #5 clk = 1'b0;
      end else begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    end
  end

  // Device under test
  logic              rst_n         = 1'b1;
  logic              scan_en       = 1'b1;
  logic [CHAINS-1:0] scan_in       = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [127:0]      s_axis_tdata  = '0;
  logic              s_axis_tuser  = 1'b0;
  logic              s_axis_tlast  = 1'b0;
  logic              s_axis_tvalid = 1'b0;
  wire               s_axis_tready;
  wire  [127:0]      m_axis_tdata;
  wire               m_axis_tlast;
  wire               m_axis_tvalid;
  logic              m_axis_tready = 1'b0;
  wire               status_busy;
  wire               status_error;

  puccoon_dsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // Case beats: {tuser, tlast, tdata} in, {tlast, tdata} out
  logic [131:0] input_beats  [MAX_BEATS];
  logic [131:0] output_beats [MAX_BEATS];

  int    errors = 0;
  string first_error = "";
  int    cycle = 0;

  // Print the first errors, and any that ends the run
  function automatic void fail(string message, bit ending = 1'b0);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= PRINT_LIMIT || ending)
      $display("SCAN-RELOAD ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string levels();
    return $sformatf("s_axis_tready=%b m_axis_tvalid=%b status_busy=%b status_error=%b",
                     s_axis_tready, m_axis_tvalid, status_busy, status_error);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("SCAN-RELOAD PASS");
    else
      $display("SCAN-RELOAD FAIL: %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  // Count the beats that a case file gave
  function automatic int known_beats(bit outputs, int count);
    for (int index = 0; index < count; index++) begin
      if (outputs ? $isunknown(output_beats[index]) : $isunknown(input_beats[index]))
        return index;
    end
    return count;
  endfunction

  // Stream state after reset
  int           in_index       = 0;
  int           out_index      = 0;
  int           tiles_started  = 0;
  int           tiles_finished = 0;
  int           packet_beat    = 0;
  int           packet_target  = 0;
  int           layer_e        = 0;
  int           layer_oc       = 0;
  int           idle_cycles    = 0;
  int           mismatches     = 0;
  bit           in_tile        = 1'b0;
  bit           offered        = 1'b0;
  logic         ready_seen     = 1'b0;
  logic         valid_seen     = 1'b0;
  logic         last_seen      = 1'b0;
  logic [127:0] data_seen      = '0;

  // Account for an input beat taken at the last rising edge
  task automatic take_input();
    logic [131:0] beat = input_beats[in_index];
    bit user = beat[129];
    bit last = beat[128];

    if (user) begin
      if (packet_beat == 0) begin
        packet_target = int'(beat[19:16]);
      end else if (packet_target == TARGET_LAYER) begin
        layer_e  = int'(beat[15:0]);
        layer_oc = int'(beat[31:16]);
      end
      packet_beat++;
      if (last) begin
        $display("SCAN-RELOAD cycle %0d: configuration packet for target %0d taken, %0d payload beats", cycle,
                 packet_target, packet_beat - 1);
        // Tell the partial-sum checks the layer, which leaves the store unused with one or two output groups
        if (packet_target == TARGET_LAYER) begin
          macro_watch::psum_unused = layer_oc <= 8;
          macro_watch::layer_e     = layer_e;
          macro_watch::layer_oc    = layer_oc;
        end
        packet_beat = 0;
      end
    end else begin
      if (!in_tile) begin
        tiles_started++;
        in_tile = 1'b1;
        $display("SCAN-RELOAD cycle %0d: first beat of tile %0d taken", cycle, tiles_started);
      end
      if (last)
        in_tile = 1'b0;
    end
    in_index++;
  endtask

  // Check an output beat transferred at the last rising edge
  task automatic take_output();
    logic [131:0] expected;

    if (out_index >= output_count) begin
      fail($sformatf("output beat %0d beyond the %0d expected: %h last %b", out_index, output_count, data_seen,
                     last_seen));
      out_index++;
      return;
    end
    expected = output_beats[out_index];
    if (data_seen !== expected[127:0] || last_seen !== expected[128]) begin
      mismatches++;
      fail($sformatf("output beat %0d is %h last %b, expected %h last %b", out_index, data_seen, last_seen,
                     expected[127:0], expected[128]));
    end
    if (last_seen === 1'b1) begin
      tiles_finished++;
      $display("SCAN-RELOAD cycle %0d: last output beat of tile %0d, %0d of %0d beats checked", cycle,
               tiles_finished, out_index + 1, output_count);
    end
    out_index++;
  endtask

  int unknown_out = 0;
  bit ok          = 1'b1;

  initial begin
    // Read the run settings and the case
    ok &= $value$plusargs("inputs=%s", input_path);
    ok &= $value$plusargs("outputs=%s", output_path);
    ok &= $value$plusargs("input_count=%d", input_count);
    ok &= $value$plusargs("output_count=%d", output_count);
    ok &= $value$plusargs("cycles=%d", shift_cycles);
    ok &= $value$plusargs("chain_length=%d", chain_length);
    void'($value$plusargs("gap=%d", gap_cycles));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("seed=%d", seed));
    if (!ok) begin
      fail("plusargs +inputs, +outputs, +input_count, +output_count, +cycles and +chain_length are required");
      finish_run();
    end
    if (input_count < 1 || input_count > MAX_BEATS || output_count < 1 || output_count > MAX_BEATS) begin
      fail($sformatf("beat counts %0d and %0d must lie within 1 to %0d", input_count, output_count, MAX_BEATS));
      finish_run();
    end
    $readmemh(input_path, input_beats);
    $readmemh(output_path, output_beats);
    if (known_beats(1'b0, input_count) != input_count || known_beats(1'b1, output_count) != output_count) begin
      fail($sformatf("read %0d of %0d beats from %s and %0d of %0d from %s", known_beats(1'b0, input_count),
                     input_count, input_path, known_beats(1'b1, output_count), output_count, output_path));
      finish_run();
    end
    $display("SCAN-RELOAD read %0d input and %0d expected output beats", input_count, output_count);
    void'($urandom(seed));
    macro_watch::armed       = 1'b0;
    macro_watch::psum_unused = 1'b0;
    macro_watch::layer_e     = 0;
    macro_watch::layer_oc    = 0;

    // Shift random patterns into every chain, with random functional inputs
    $display("SCAN-RELOAD shift: %0d cycles of 10 ns with scan_en high, seed %0d", shift_cycles, seed);
    for (int shift = 0; shift < shift_cycles; shift++) begin
      @(negedge clk);
      if (shift >= chain_length && $isunknown(scan_out))
        unknown_out++;
      scan_in       = CHAINS'($urandom);
      s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tuser  = 1'($urandom);
      s_axis_tlast  = 1'($urandom);
      s_axis_tvalid = 1'($urandom);
      m_axis_tready = 1'($urandom);
    end
    @(negedge clk);
    if ($isunknown(scan_out))
      unknown_out++;
    if (unknown_out > 0)
      fail($sformatf("scan_out unknown in %0d of the last %0d shift cycles", unknown_out,
                     shift_cycles - chain_length + 1));
    $display("SCAN-RELOAD shift done: %s scan_out=%h", levels(), scan_out);

    // Leave scan mode with both streams quiet and run a few functional edges
    scan_en       = 1'b0;
    shifting      = 1'b0;
    scan_in       = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    m_axis_tready = 1'b1;
    repeat (gap_cycles) @(negedge clk);
    $display("SCAN-RELOAD %0d functional cycles after shift: %s", gap_cycles, levels());

    // Reset, by default for the minimum number of rising edges
    rst_n = reset_edges == 0;
    repeat (reset_edges) @(negedge clk);
    rst_n = 1'b1;
    repeat (3 - reset_edges) @(negedge clk);
    $display("SCAN-RELOAD reset: rst_n low for %0d edges, after the third edge: %s", reset_edges, levels());
    if ({s_axis_tready, m_axis_tvalid, status_busy, status_error} !== 4'b0000)
      fail($sformatf("ports not low in the cycle after the third edge of reset: %s", levels()));

    // Check macro clocks against their enables from the fourth edge on
    macro_watch::armed = 1'b1;
    @(negedge clk);
    $display("SCAN-RELOAD reset released: %s", levels());

    // Load the four targets and the tiles, and check every output beat
    forever begin
      if (offered && ready_seen === 1'b1)
        take_input();
      if (valid_seen === 1'b1)
        take_output();
      if (offered && ready_seen === 1'b1 || valid_seen === 1'b1)
        idle_cycles = 0;
      else
        idle_cycles++;

      // Check the status outputs against the transfers so far
      if (status_busy !== (tiles_started > tiles_finished))
        fail($sformatf("status_busy %b with %0d tiles started and %0d finished", status_busy, tiles_started,
                       tiles_finished));
      if (status_error !== 1'b0)
        fail($sformatf("status_error %b on a legal layer", status_error));

      // Offer the next input beat, and sample the ports after it
      offered       = in_index < input_count;
      s_axis_tvalid = offered;
      if (offered)
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = input_beats[in_index][129:0];
      #0.01;
      ready_seen = s_axis_tready;
      valid_seen = m_axis_tvalid;
      last_seen  = m_axis_tlast;
      data_seen  = m_axis_tdata;
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail($sformatf("unknown handshake output: %s", levels()));

      if (in_index == input_count && out_index >= output_count)
        break;
      if (idle_cycles > WATCHDOG) begin
        fail($sformatf("no transfer for %0d cycles, %0d of %0d input beats taken, %0d of %0d output beats: %s",
                       WATCHDOG, in_index, input_count, out_index, output_count, levels()), 1'b1);
        finish_run();
      end
      @(negedge clk);
      cycle++;
    end

    // Stay quiet once every beat has left
    for (int drain = 0; drain < DRAIN_CYCLES; drain++) begin
      @(negedge clk);
      cycle++;
      if (m_axis_tvalid !== 1'b0 || status_busy !== 1'b0 || status_error !== 1'b0) begin
        fail($sformatf("not idle %0d cycles after the last output beat: %s", drain + 1, levels()));
        break;
      end
    end
    $display("SCAN-RELOAD done: %0d input beats in %0d cycles after reset, %0d of %0d output beats match", in_index,
             cycle, output_count - mismatches, output_count);
    finish_run();
  end

endmodule
