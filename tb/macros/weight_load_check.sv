// Pointwise weight register load check

module weight_load_check #(
  parameter int LANES = 4
) (
  input                            clk,
  input                            rst,
  input  [3:0]                     macro_enable,
  input                            macro_write,
  input  [127:0]                   word,
  input  [$clog2(16 / LANES)-1:0]  chunk,
  input  [LANES*8-1:0]             weight
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BITS = LANES * 8;

  // Hold each edge's state until the next edge judges it
  bit              reset_seen = 1'b0;
  bit              reset_last = 1'b1;
  bit              judge      = 1'b0;
  bit              load_due   = 1'b0;
  bit              read_last  = 1'b0;
  realtime         edge_time  = 0.0;
  logic [BITS-1:0] held_value;
  logic [BITS-1:0] load_value;

  // Judge the edge before by the register's value now, then note this edge
  // Every signal here still has its value from before this edge. An edge is judged only when the unit reset was low
  // in its cycle and in the cycle before, because the reset clears the read pipeline and drops the load of a read
  // made in a reset cycle.
  always @(posedge clk) begin
    if (judge) begin
      if (load_due && weight !== load_value)
        $error("pw_weight %m: weight register did not take the read weights at %0.3f ns, the end of the cycle after a weight macro read",
               edge_time);
      if (!load_due && weight !== held_value)
        $error("pw_weight %m: weight register loaded at %0.3f ns with no weight macro read in the cycle before",
               edge_time);
    end

    judge      = reset_seen && !rst && !reset_last;
    load_due   = read_last;
    read_last  = (macro_enable != 4'b0000) && !macro_write;
    held_value = weight;
    load_value = word[chunk * BITS +: BITS];
    edge_time  = $realtime;
    reset_seen = reset_seen || rst;
    reset_last = rst;
  end

endmodule

// Attach to the weight unit of the RTL, which the flattened and gate-level netlists do not have
bind pw_weight weight_load_check #(.LANES(LANES)) u_load_check (
  .clk          (clk),
  .rst          (rst),
  .macro_enable (enable_q),
  .macro_write  (write_q),
  .word         (word),
  .chunk        (chunk_d),
  .weight       (weight)
);
