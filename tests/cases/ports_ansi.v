// Port lists for the cell model reader, see tests/test_cell_models.py

// Clock gate with an ANSI list, one port a line
module gate_ansi (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_latch;
  assign GCLK = CLK & enable_latch;
endmodule

// Memory with typed buses, a name list and an inout
module memory_ansi (output reg [63:0] rd_out, input [6:0] addr_in, input we_in, clk,
                    input wire [63:0] wd_in, inout pad);
  reg [63:0] mem [0:127];
endmodule

// Parameters, a width with parentheses and a task with its own inputs
module counter_ansi #(parameter int WIDTH = 8) (
  input  logic                      clk,
  input  logic [WIDTH-1:0]          limit,
  output logic signed [$clog2(WIDTH):0] count = '0,
  output logic                      done
);
  task automatic step(input int amount, output int next);
    next = amount + 1;
  endtask
endmodule

// Kit style, with the directions in the body
module INVx1_test (Y, A);
  output Y;
  input A;
  not (Y, A);
  specify
    (A => Y) = (0, 0);
  endspecify
endmodule

module SDFHx1_test (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
endmodule
