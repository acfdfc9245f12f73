// Rename decision of one instruction, the combinational part of the rename loop
//
// We apply the rename of the cycle before (same warp only, matched one stage
// earlier) to the looked-up entries, find the banks the mapped sources use,
// and choose the destination's bank from the queue heads and free counts.
// The instruction is retried when held in replay, when it needs a new
// register and no bank has one, or when it would rise above its quota.
module prf_rename_allocate (
  input  logic        instruction,                 // a valid instruction packet
  input  logic        blocked,                     // held in replay by another slot
  input  logic        at_quota,
  input  logic        policy,
  input  logic [1:0]  pointer,
  input  logic [3:0]  has_free,
  input  logic [35:0] free_count,                  // bank b at [9*b +: 9]
  input  logic [31:0] head_row,                    // bank b at [8*b +: 8]

  input  logic [2:0]  source_valid,
  input  logic        destination_valid,
  input  logic [2:0]  release_candidate,           // flagged, last source naming its register
  input  logic [2:0]  source_is_destination,
  input  logic [43:0] entry,                       // sources 0 to 2, then destination, at [11*k +: 11]

  input  logic [3:0]  previous_hit_destination,
  input  logic [3:0]  previous_hit_release,
  input  logic        previous_done,
  input  logic [9:0]  previous_preg,

  output logic        done,
  output logic [2:0]  source_mapped,
  output logic [29:0] source_preg,                 // source i at [10*i +: 10]
  output logic [2:0]  released,
  output logic [2:0]  free_request,
  output logic [7:0]  free_row,
  output logic [3:0]  take,
  output logic [1:0]  take_bank,
  output logic        fallback,
  output logic [9:0]  destination_preg,
  output logic        allocated,
  output logic [2:0]  removed                      // registers given back, the moved one included
);

  // entries after the previous rename
  logic [10:0] current [4];

  always_comb begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      current[lookup] = entry[11*lookup +: 11];
      if (previous_done && previous_hit_destination[lookup])
        current[lookup] = {1'b1, previous_preg};
      else if (previous_done && previous_hit_release[lookup])
        current[lookup][10] = 1'b0;
    end
  end

  // banks of the mapped sources
  logic [3:0] source_banks;

  always_comb begin
    source_banks = '0;
    for (int source = 0; source < 3; source++) begin
      source_mapped[source] = source_valid[source] && current[source][10];
      source_preg[10*source +: 10] = current[source][9:0];
      if (source_mapped[source])
        source_banks[current[source][9:8]] = 1'b1;
    end
  end

  // bank order for most free, lowest bank on a tie
  logic [15:0] beats;                              // bank over other at [4*bank + other]

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int other = 0; other < 4; other++) begin
        if (bank < other)
          beats[4*bank + other] = free_count[9*bank +: 9] >= free_count[9*other +: 9];
        else
          beats[4*bank + other] = free_count[9*bank +: 9] > free_count[9*other +: 9];
      end
    end
  end

  function automatic logic [3:0] most_free(input logic [3:0] candidates, input logic [15:0] order);
    logic [3:0] pick;
    for (int bank = 0; bank < 4; bank++) begin
      pick[bank] = candidates[bank];
      for (int other = 0; other < 4; other++) begin
        if (other != bank && candidates[other] && !order[4*bank + other])
          pick[bank] = 1'b0;
      end
    end
    return pick;
  endfunction

  function automatic logic [3:0] rotating(input logic [3:0] candidates, input logic [1:0] start);
    logic [3:0] pick;
    logic       found;
    logic [1:0] bank;
    pick = '0;
    found = 1'b0;
    for (int step = 0; step < 4; step++) begin
      bank = start + 2'(step);
      if (candidates[bank] && !found) begin
        pick[bank] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // bank choice
  logic [3:0] eligible;
  logic       eligible_free;
  logic       any_free;
  logic [3:0] chosen;
  logic [1:0] chosen_bank;

  always_comb begin
    eligible = ~source_banks & has_free;
    eligible_free = |eligible;
    any_free = |has_free;
    if (!eligible_free)
      chosen = most_free(has_free, beats);
    else if (policy)
      chosen = most_free(eligible, beats);
    else
      chosen = rotating(eligible, pointer);
    chosen_bank = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
  end

  // destination
  logic [1:0] old_bank;
  logic       destination_mapped;
  logic       move;
  logic       create;
  logic       refused;
  logic       no_free;
  logic       old_released;
  logic       free_old;
  logic [2:0] in_old_bank;
  logic [2:0] carrier;

  always_comb begin
    destination_mapped = current[3][10];
    old_bank = current[3][9:8];
    move = destination_valid && destination_mapped && source_banks[old_bank] && eligible_free;
    create = destination_valid && !destination_mapped && any_free;
    no_free = destination_valid && !destination_mapped && !any_free;

    // A released source that is also the destination keeps its register
    // unless the destination moves.
    for (int source = 0; source < 3; source++) begin
      released[source] = release_candidate[source] && source_mapped[source] && !(source_is_destination[source] && !move);
    end
    old_released = |(released & source_is_destination);
    free_old = move && !old_released;

    // only a new register without any release raises the count
    refused = create && !(|released) && at_quota;
    done = instruction && !blocked && !no_free && !refused;

    // the moved register's release rides on the last mapped source of its bank
    for (int source = 0; source < 3; source++) begin
      in_old_bank[source] = source_mapped[source] && current[source][9:8] == old_bank;
    end
    carrier[2] = in_old_bank[2];
    carrier[1] = in_old_bank[1] && !in_old_bank[2];
    carrier[0] = in_old_bank[0] && !in_old_bank[1] && !in_old_bank[2];
  end

  always_comb begin
    allocated = done && (move || create);
    take = allocated ? chosen : 4'b0000;
    take_bank = chosen_bank;
    fallback = done && create && !eligible_free;
    free_request = done && free_old ? carrier : 3'b000;
    free_row = current[3][7:0];
    removed = 3'(released[0]) + 3'(released[1]) + 3'(released[2]) + 3'(free_old);
    if (move || create)
      destination_preg = {chosen_bank, head_row[8*chosen_bank +: 8]};
    else
      destination_preg = current[3][9:0];
  end

endmodule
