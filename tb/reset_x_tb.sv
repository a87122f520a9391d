// Four-state reset testbench

module reset_x_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int RESET_EDGES   = 2;
  localparam int UNKNOWN_EDGES = 3;
  localparam int CHECK_FROM    = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         s_axis_tvalid = 1'bx;
  logic         m_axis_tready = 1'bx;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         status_busy;
  logic         status_error;
  logic [127:0] m_axis_tdata;
  logic [15:0]  scan_out;
  int           cycles;
  int           checked;
  int           unknown;

  // Functional clock
  always #0.3705 clk = ~clk;

  // Data, side bands and scan inputs stay unknown throughout
  puccoon_dsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .s_axis_tdata  ('x),
    .s_axis_tuser  (1'bx),
    .s_axis_tlast  (1'bx),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .status_busy   (status_busy),
    .status_error  (status_error)
  );

  function automatic string levels();
    return $sformatf("s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b status_busy=%b status_error=%b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, status_busy, status_error);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 32;

    // Run from the unknown start with every input unknown
    repeat (UNKNOWN_EDGES) @(negedge clk);
    $display("RESET-X before reset: %s", levels());

    // Hold reset low for the minimum number of rising edges
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    for (int edge_count = 1; edge_count <= RESET_EDGES + cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count == RESET_EDGES)
        rst_n = 1'b1;

      // Check the control outputs from the third rising edge on
      if (edge_count >= CHECK_FROM) begin
        checked++;
        if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, status_busy, status_error})) begin
          unknown++;
          $error("RESET-X rising edge %0d: unknown control output: %s", edge_count, levels());
        end
      end
      if (edge_count <= CHECK_FROM + 1 || edge_count == RESET_EDGES + cycles)
        $display("RESET-X edge %0d%s: %s", edge_count, edge_count <= RESET_EDGES ? " (rst_n low)" : "",
                 levels());
    end

    $display("RESET-X checked s_axis_tready, m_axis_tvalid, m_axis_tlast, status_busy and status_error at %0d edges,",
             checked);
    $display("RESET-X from rising edge %0d after rst_n was first sampled low to %0d edges after its release",
             CHECK_FROM, cycles);
    if (unknown == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL: %0d of %0d checked edges had an unknown control output", unknown, checked);
    $finish;
  end

endmodule
