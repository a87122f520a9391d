// Line-buffer schedule check

// Blocks and beats of the testbench's tile model
package line_buffer_schedule;

  typedef struct packed {
    int tile;
    int block;
    int first;
    int positions;
    int w_out;
    int row_base;
    int e;
    bit last;
  } block_t;

  typedef struct packed {
    longint       transfer;
    int           tile;
    int           frame;
    int           row;
    int           column;
    int           group;
    int           memory;
    int           address;
    int           words;
    logic [127:0] data;
  } beat_t;

  // Set by the check when it is bound, so that builds without it keep no lists
  bit attached = 1'b0;

  // Cycle count of the check, which the testbench's calls take as the transfer cycle
  longint cycle = 0;

  // Input rows since reset, and the tile that takes beats
  int row_count     = 0;
  int open_tile     = 0;
  int open_e        = 0;
  int open_slots    = 1;
  int open_row_base = 0;

  block_t blocks[$];
  beat_t  beats[$];

  function automatic void clear();
    blocks.delete();
    beats.delete();
    row_count = 0;
  endfunction

  // Queue a tile's blocks, in the order in which they are swept
  function automatic void tile_start(int tile, int e, int w_in, int h_in, int slots, int sizes[$]);
    block_t block;
    int     first;
    if (!attached)
      return;
    open_tile     = tile;
    open_e        = e;
    open_slots    = slots;
    open_row_base = row_count;
    first = 0;
    foreach (sizes[b]) begin
      block.tile      = tile;
      block.block     = b;
      block.first     = first;
      block.positions = sizes[b];
      block.w_out     = w_in - 2;
      block.row_base  = row_count;
      block.e         = e;
      block.last      = (b == sizes.size() - 1);
      blocks.push_back(block);
      first += sizes[b];
    end
    row_count = (row_count + h_in) % 4096;
  endfunction

  // Queue an activation beat of the open tile with the memory and word that it goes to
  // Rows count on across tiles in 12 bits. 4S divides 4,096, so the slot needs no care at the wrap.
  function automatic void beat(int frame, int row, int column, int group, logic [127:0] data);
    beat_t entry;
    int    input_row;
    if (!attached)
      return;
    input_row      = (open_row_base + row) % 4096;
    entry.transfer = cycle;
    entry.tile     = open_tile;
    entry.frame    = frame;
    entry.row      = input_row;
    entry.column   = column;
    entry.group    = group;
    entry.memory   = input_row % 4;
    entry.address  = (input_row / 4) % open_slots * (256 / open_slots) + column * open_e / 8 + 2 * group;
    entry.words    = 0;
    entry.data     = data;
    beats.push_back(entry);
  endfunction

endpackage

module line_buffer_schedule_check #(
  parameter int LANES = 4
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 sweep_issue,
  input logic [2:0][3:0]      macro_ce,
  input logic [2:0][3:0]      macro_we,
  input logic [2:0][3:0][7:0] macro_addr,
  input logic [2:0][63:0]     macro_wdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import line_buffer_schedule::*;

  typedef struct packed {
    longint issue;
    int     sweep;
    block_t block;
  } sweep_t;

  sweep_t running[$];
  block_t current;
  int     sweeps_left = 0;
  bit     armed       = 1'b0;
  bit     reset_seen  = 1'b0;
  longint cycle       = 0;
  longint reads       = 0;
  longint writes      = 0;
  longint first_word  = 0;
  longint last_word   = 0;

  initial line_buffer_schedule::attached = 1'b1;

  function automatic string sweep_name(sweep_t entry);
    return $sformatf("sweep %0d of tile %0d block %0d (%0d positions from %0d, issued in cycle %0d)", entry.sweep,
                     entry.block.tile, entry.block.block, entry.block.positions, entry.block.first, entry.issue);
  endfunction

  function automatic string read_name(sweep_t entry, int position, int kind);
    string kinds[3] = '{"first halo", "second halo", "main"};
    return $sformatf("%s read of position %0d for output row %0d in %s", kinds[kind], position,
                     served_row(entry.block, position), sweep_name(entry));
  endfunction

  function automatic string beat_name(beat_t entry);
    return $sformatf("beat of tile %0d row %0d column %0d group %0d frame %0d (transferred in cycle %0d)", entry.tile,
                     entry.row, entry.column, entry.group, entry.frame, entry.transfer);
  endfunction

  // Output row served by a position of a block, counted on across tiles
  function automatic int served_row(block_t block, int position);
    return (block.row_base + (block.first + position) / block.w_out) % 4096;
  endfunction

  function automatic bit window_start(block_t block, int position);
    return position == 0 || (block.first + position) % block.w_out == 0;
  endfunction

  // Check one write against the oldest beat of its frame that is not yet written
  function automatic void check_write(int frame, int memory);
    int           index;
    int           address;
    logic [63:0]  half;
    beat_t        entry;
    index = -1;
    for (int j = 0; j < beats.size(); j++) begin
      if (index < 0) begin
        entry = beats[j];
        if (entry.frame == frame)
          index = j;
      end
    end
    if (index < 0) begin
      $error("line-buffer schedule: cycle %0d, frame %0d memory %0d written at word %0d with no beat of the frame outstanding",
             cycle, frame, memory, macro_addr[frame][memory]);
      return;
    end
    entry   = beats[index];
    address = entry.address + entry.words;
    half    = (entry.words == 0) ? entry.data[63:0] : entry.data[127:64];
    if (memory != entry.memory)
      $error("line-buffer schedule: cycle %0d, frame %0d memory %0d written, but word %0d of the %s belongs in memory %0d",
             cycle, frame, memory, entry.words, beat_name(entry), entry.memory);
    else if (macro_addr[frame][memory] != 8'(address))
      $error("line-buffer schedule: cycle %0d, frame %0d memory %0d written at word %0d, expected word %0d for the %s",
             cycle, frame, memory, macro_addr[frame][memory], address, beat_name(entry));
    else if (macro_wdata[frame] !== half)
      $error("line-buffer schedule: cycle %0d, frame %0d memory %0d word %0d written with %016h, expected %016h from the %s",
             cycle, frame, memory, address, macro_wdata[frame], half, beat_name(entry));
    else if (cycle < entry.transfer + 3)
      $error("line-buffer schedule: cycle %0d, frame %0d memory %0d written %0d cycles after the transfer of the %s, 3 at the earliest",
             cycle, frame, memory, cycle - entry.transfer, beat_name(entry));
    if (writes == 0 || cycle - entry.transfer < first_word)
      first_word = cycle - entry.transfer;
    if (cycle - entry.transfer > last_word)
      last_word = cycle - entry.transfer;
    entry.words++;
    if (entry.words == 2)
      beats.delete(index);
    else
      beats[index] = entry;
    writes++;
  endfunction

  // Compare the accesses of each cycle with the schedule
  // Everything is sampled at the falling edge, where the registered enables and sweep_issue hold the values of the
  // cycle, and the testbench's calls of the rising edge before it are in.
  always @(negedge clk) begin
    logic [2:0][3:0] expect_read;
    int              reader[3];
    int              reader_position[3];
    int              reader_kind[3];
    string           what;
    bit              retiring;
    cycle++;
    line_buffer_schedule::cycle = cycle;

    // Arm once reset has been seen in two cycles in a row, which every register start survives
    if (!armed) begin
      if (rst === 1'b1 && reset_seen)
        armed = 1'b1;
      reset_seen = (rst === 1'b1);
      line_buffer_schedule::clear();
      running.delete();
      sweeps_left = 0;
    end else begin

      // Predict the reads of this cycle
      // Frame f reads position i at issue + 28 - 3n + 3i + f, and the two cycles before that when a window starts there.
      expect_read = '0;
      for (int f = 0; f < 3; f++)
        reader[f] = -1;
      for (int j = 0; j < running.size(); j++) begin
        sweep_t entry;
        entry = running[j];
        for (int f = 0; f < 3; f++) begin
          longint step;
          int     position;
          int     kind;
          step = cycle - (entry.issue + 28 - 3 * entry.block.positions + f) + 2;
          if (step >= 0 && step < 3 * entry.block.positions) begin
            position = int'(step / 3);
            kind     = int'(step % 3);
            if (kind == 2 || window_start(entry.block, position)) begin
              int row;
              if (reader[f] >= 0)
                $error("line-buffer schedule: cycle %0d, frame %0d is read by two sweeps, %s and %s", cycle, f,
                       read_name(running[reader[f]], reader_position[f], reader_kind[f]),
                       read_name(entry, position, kind));
              reader[f]          = j;
              reader_position[f] = position;
              reader_kind[f]     = kind;
              row                = served_row(entry.block, position);
              for (int r = 0; r < 3; r++)
                expect_read[f][(row + r) % 4] = 1'b1;
            end
          end
        end
      end

      // Compare every memory's access with the prediction
      for (int f = 0; f < 3; f++)
        for (int m = 0; m < 4; m++) begin
          bit read_seen;
          bit write_seen;
          read_seen  = macro_ce[f][m] === 1'b1 && macro_we[f][m] === 1'b0;
          write_seen = macro_ce[f][m] === 1'b1 && macro_we[f][m] === 1'b1;
          if (expect_read[f][m] != read_seen || write_seen) begin
            what = "";
            if (reader[f] >= 0)
              what = read_name(running[reader[f]], reader_position[f], reader_kind[f]);
            if (expect_read[f][m] && write_seen)
              $error("line-buffer schedule: cycle %0d, frame %0d memory %0d written instead of the %s", cycle, f, m,
                     what);
            else if (expect_read[f][m])
              $error("line-buffer schedule: cycle %0d, frame %0d memory %0d not read (enable %b), missing from the %s",
                     cycle, f, m, macro_ce[f][m], what);
            else if (read_seen)
              $error("line-buffer schedule: cycle %0d, frame %0d memory %0d read at word %0d outside the schedule%s",
                     cycle, f, m, macro_addr[f][m], (what == "") ? ", no sweep reads the frame" :
                     $sformatf(", the %s enables memories %0d to %0d", what, (m + 1) % 4, (m + 3) % 4));
          end
          if (read_seen)
            reads++;
          if (write_seen)
            check_write(f, m);
        end

      // Take a sweep issue for the next sweep of the oldest block
      if (sweep_issue === 1'b1) begin
        sweep_t entry;
        if (sweeps_left == 0) begin
          if (blocks.size() == 0) begin
            $error("line-buffer schedule: cycle %0d, sweep issued with no block of the testbench's tiles outstanding",
                   cycle);
          end else begin
            current     = blocks.pop_front();
            sweeps_left = current.e / LANES;
          end
        end
        if (sweeps_left > 0) begin
          entry.issue = cycle;
          entry.sweep = current.e / LANES - sweeps_left;
          entry.block = current;
          running.push_back(entry);
          sweeps_left--;
        end
      end

      // Retire the sweeps whose reads have ended, and report each swept tile
      // The queue's size and front are tested in separate statements, because the simulator can break the short-circuit.
      retiring = running.size() > 0;
      while (retiring) begin
        sweep_t entry;
        entry    = running[0];
        retiring = cycle >= entry.issue + 27;
        if (retiring) begin
          void'(running.pop_front());
          if (entry.block.last && entry.sweep == entry.block.e / LANES - 1)
            $display("[%0d] line-buffer schedule: tile %0d swept, %0d memory reads and %0d word writes matched since reset, words written %0d to %0d cycles after their beat",
                     cycle, entry.block.tile, reads, writes, first_word, last_word);
          retiring = running.size() > 0;
        end
      end

      // Drop everything at a reset, after the last cycle of normal work
      if (rst === 1'b1) begin
        line_buffer_schedule::clear();
        running.delete();
        sweeps_left = 0;
        reads       = 0;
        writes      = 0;
        first_word  = 0;
        last_word   = 0;
      end
    end
  end

  // Flag beats and sweeps still outstanding when the run ends
  final begin
    int unissued;
    if (armed && rst !== 1'b1) begin
      if (beats.size() > 0)
        $error("line-buffer schedule: %0d beats not written at the end of the run, the first the %s", beats.size(),
               beat_name(beats[0]));
      unissued = sweeps_left;
      foreach (blocks[b])
        unissued += blocks[b].e / LANES;
      if (unissued > 0)
        $error("line-buffer schedule: %0d sweeps of the testbench's tiles not issued at the end of the run", unissued);
    end
  end

endmodule

// Attach to the line buffers of the RTL
// The sweep issue is not a port signal, so netlist and flattened builds run without this check.
bind line_buffer line_buffer_schedule_check #(.LANES(LANES)) u_schedule_check (
  .clk         (clk),
  .rst         (rst),
  .sweep_issue (sweep_issue),
  .macro_ce    (macro_ce),
  .macro_we    (macro_we),
  .macro_addr  (macro_addr),
  .macro_wdata (macro_wdata)
);
