// Macro model watch state

package macro_watch;

  // Set by the testbench: reset has acted, and the layer state of its own model
  bit armed       = 1'b0;
  bit psum_unused = 1'b0;

  // Pointwise weight reads, counted by the macro models
  longint weight_reads     = 0;
  realtime last_weight_read = -1.0;

endpackage
