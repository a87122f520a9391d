// Macro model watch state

package macro_watch;

  // Set by the testbench: reset has acted, and the layer state of its own model
  bit armed       = 1'b0;
  bit psum_unused = 1'b0;
  int layer_e     = 0;
  int layer_oc    = 0;

  // Set by the testbench in mid-cycle while the block is idle in that cycle
  bit idle = 1'b0;

  // Clock gates and SRAM clock pins under the idle check, and what it found
  int idle_gates      = 0;
  int idle_clock_pins = 0;
  int idle_faults     = 0;

  // Pointwise weight reads, counted by the macro models
  longint weight_reads     = 0;
  realtime last_weight_read = -1.0;

  // Times of the pointwise weight reads, logged while the testbench asks for them
  bit      log_weight_reads = 1'b0;
  realtime weight_read_times[$];

endpackage
