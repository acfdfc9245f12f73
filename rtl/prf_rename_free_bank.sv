// Free registers of one bank: a 256-bit free map and a queue of prefetched rows
//
// A find-first search takes one free row a cycle out of the map into a staging
// register, which moves on into a four-entry queue, and allocation takes the
// queue head. Released rows go straight into the queue while it has room and
// into the map otherwise. The stage refills whenever it empties, so the queue
// is empty only when the bank has no free register at all and an empty queue
// never holds back an allocation. The free count covers map, stage and queue.
module prf_rename_free_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  release_valid,
  input  logic [15:0] release_row,                 // release r at [8*r +: 8]
  input  logic        take,
  output logic        has_free,
  output logic [7:0]  head_row,
  output logic [8:0]  free_count
);

  localparam int DEPTH = 4;

  logic [255:0] free_map;
  logic [7:0]   queue_row [DEPTH];
  logic [2:0]   queue_level;

  function automatic logic [3:0] lowest_of_four(input logic [3:0] bits);
    return {bits[3] && bits[2:0] == 3'b000, bits[2] && bits[1:0] == 2'b00, bits[1] && !bits[0], bits[0]};
  endfunction

  // two levels of four, to keep the search shallow
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [3:0]  nibble_any;
    logic [3:0]  nibble_pick;
    logic [15:0] pick;
    for (int nibble = 0; nibble < 4; nibble++) begin
      nibble_any[nibble] = |bits[4*nibble +: 4];
    end
    nibble_pick = lowest_of_four(nibble_any);
    for (int nibble = 0; nibble < 4; nibble++) begin
      pick[4*nibble +: 4] = nibble_pick[nibble] ? lowest_of_four(bits[4*nibble +: 4]) : 4'b0000;
    end
    return pick;
  endfunction

  // reductions over whole vectors, so that they synthesize as trees
  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      logic [15:0] having;
      for (int position = 0; position < 16; position++) begin
        having[position] = position[bit_index];
      end
      index[bit_index] = |(one_hot & having);
    end
    return index;
  endfunction

  // find-first search, groups of 16 rows
  logic [15:0]  group_any;
  logic [15:0]  group_lowest [16];
  logic [15:0]  group_pick;
  logic [15:0]  pick_in_group;
  logic         search_found;
  logic [7:0]   search_row;
  logic [255:0] search_one_hot;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |free_map[16*group +: 16];
      group_lowest[group] = lowest_one(free_map[16*group +: 16]);
    end
    group_pick = lowest_one(group_any);
    for (int group = 0; group < 16; group++) begin
      for (int index = 0; index < 16; index++) begin
        search_one_hot[16*group + index] = group_pick[group] && group_lowest[group][index];
      end
    end
    for (int index = 0; index < 16; index++) begin
      logic [15:0] column;
      for (int group = 0; group < 16; group++) begin
        column[group] = search_one_hot[16*group + index];
      end
      pick_in_group[index] = |column;
    end
    search_found = |group_any;
    search_row = {encode(group_pick), encode(pick_in_group)};
  end

  // queue pushes: releases first, the staged row only into room left over
  logic       staged_valid;
  logic [7:0] staged_row;
  logic       first_queued;
  logic       second_queued;
  logic       staged_queued;
  logic       search_run;
  logic [2:0] first_position;
  logic [2:0] second_position;
  logic [2:0] staged_position;
  logic [2:0] pushed_level;

  always_comb begin
    first_position = queue_level;
    first_queued = release_valid[0] && first_position < 3'(DEPTH);
    second_position = first_position + 3'(first_queued);
    second_queued = release_valid[1] && second_position < 3'(DEPTH);
    staged_position = second_position + 3'(second_queued);
    staged_queued = staged_valid && staged_position < 3'(DEPTH);
    pushed_level = staged_position + 3'(staged_queued);
    search_run = !staged_valid || staged_queued;
  end

  logic [7:0] pushed_row [DEPTH];

  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      pushed_row[position] = queue_row[position];
      if (first_queued && first_position == 3'(position))
        pushed_row[position] = release_row[7:0];
      if (second_queued && second_position == 3'(position))
        pushed_row[position] = release_row[15:8];
      if (staged_queued && staged_position == 3'(position))
        pushed_row[position] = staged_row;
    end
  end

  // free map update, the one-hot is empty when nothing was found
  logic [255:0] next_free_map;

  always_comb begin
    next_free_map = free_map;
    if (search_run)
      next_free_map = next_free_map & ~search_one_hot;
    if (release_valid[0] && !first_queued)
      next_free_map[release_row[7:0]] = 1'b1;
    if (release_valid[1] && !second_queued)
      next_free_map[release_row[15:8]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      staged_valid <= 1'b0;
    else if (search_run)
      staged_valid <= search_found;
  end

  always_ff @(posedge clk) begin
    if (search_run)
      staged_row <= search_row;
  end

  // count with the releases, before and after a take
  logic [8:0] released_count;
  logic [8:0] taken_count;
  logic [2:0] taken_level;

  always_comb begin
    released_count = free_count + 9'(release_valid[0]) + 9'(release_valid[1]);
    taken_count = released_count - 9'd1;
    taken_level = pushed_level - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      queue_level <= '0;
      free_count <= 9'd256;
    end else begin
      free_map <= next_free_map;
      queue_level <= take ? taken_level : pushed_level;
      free_count <= take ? taken_count : released_count;
    end
  end

  // The take arrives late from the rename loop, so both shifts are prepared
  // and it only selects between them.
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (take && position < DEPTH - 1)
        queue_row[position] <= pushed_row[position+1];
      else if (!take)
        queue_row[position] <= pushed_row[position];
    end
  end

  assign has_free = queue_level != '0;
  assign head_row = queue_row[0];

endmodule
