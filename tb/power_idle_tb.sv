// Idle activity testbench

module power_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 4;

  real    period_ns = 0.741;
  real    high_ns;
  real    low_ns;
  int     cycles = 10000;
  int     cycle = 0;
  int     errors = 0;
  int     ready_cycles = 0;
  string  path;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          status_busy;
  wire          status_error;
  wire  [15:0]  scan_out;

  // Clock from +period_ns, low half first as in the main testbench
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Both streams quiet, the output side ready, scan off
  puccoon_dsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'h0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .status_busy   (status_busy),
    .status_error  (status_error)
  );

  // Check in mid-cycle that the block stays idle once reset has acted
  always @(negedge clk) begin
    if (cycle > RESET_EDGES + 2) begin
      if (status_busy !== 1'b0 || m_axis_tvalid !== 1'b0 || status_error !== 1'b0) begin
        errors++;
        if (errors <= 10)
          $display("ERROR cycle %0d: status_busy=%b m_axis_tvalid=%b status_error=%b", cycle, status_busy,
                   m_axis_tvalid, status_error);
      end
      if (s_axis_tready === 1'b1)
        ready_cycles++;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, dut);
    end
    $display("power_idle_tb: reset for %0d edges, then %0d idle cycles at %0.3f ns", RESET_EDGES, cycles,
             period_ns);

    // Hold reset for its edges, then release it just after an edge
    repeat (RESET_EDGES) begin
      @(posedge clk);
      cycle++;
    end
    #(0.1) rst_n = 1'b1;

    // Idle with progress every quarter of the run
    for (int index = 0; index < cycles; index++) begin
      @(posedge clk);
      cycle++;
      if ((index + 1) % (cycles / 4 > 0 ? cycles / 4 : 1) == 0)
        $display("[%0d] idle, %0d errors", cycle, errors);
    end

    $display("s_axis_tready high in %0d of %0d checked cycles", ready_cycles, cycle - RESET_EDGES - 2);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("IDLE FAIL");
    end
    $finish;
  end

endmodule
