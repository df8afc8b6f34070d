module sntl_freelist #(
  parameter int ENTRIES = 256,
  parameter int CLIENTS = 1,
  parameter int FREE_PORTS = 1,
  parameter int ROTATE_BITS = 0,
  parameter int RESERVE_FOR_CLIENT0 = 0,
  parameter int QUERY_PORTS = 1,
  parameter int QUERY_STAGES = 1,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic reset,

  output logic [CLIENTS-1:0] alloc_valid,
  input  logic [CLIENTS-1:0] alloc_ready,
  output logic [CLIENTS-1:0][INDEX_BITS-1:0] alloc_index,

  input  logic [FREE_PORTS-1:0] free_valid,
  input  logic [FREE_PORTS-1:0][INDEX_BITS-1:0] free_index,

  input  logic [QUERY_PORTS-1:0][INDEX_BITS-1:0] query_index,
  output logic [QUERY_PORTS-1:0] query_allocated,
  output logic all_free
);

  // with ROTATE_BITS set the group number forms the low index bits, so that
  // stepping the search from group to group steps the low bits of the index
  localparam int GROUPS = ENTRIES / 32;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int QUEUE_DEPTH = 2;

  // The rotation steps five groups at a time rather than one. A request's
  // entries fill consecutive descriptor banks from its chunk's low bits, so a
  // step of one would put the next request's writes on three of the four banks
  // that are still being read for the previous one.
  localparam int ROTATE_STEP = 5;

  // {group, position} form of an index
  function automatic logic [INDEX_BITS-1:0] split_index(input logic [INDEX_BITS-1:0] index);
    if (ROTATE_BITS > 0) begin
      split_index = {index[GROUP_BITS-1:0], index[INDEX_BITS-1:GROUP_BITS]};
    end else begin
      split_index = index;
    end
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_of(input logic [GROUP_BITS-1:0] group, input logic [4:0] position);
    if (ROTATE_BITS > 0) begin
      index_of = {position, group};
    end else begin
      index_of = {group, position};
    end
  endfunction

  // bitmap, 1 = free
  logic [GROUPS-1:0][31:0] free_map;
  logic [GROUPS-1:0] summary;

  // client prefetch queues
  logic [INDEX_BITS-1:0] queue [CLIENTS][QUEUE_DEPTH];
  logic [1:0] queue_count [CLIENTS];
  logic [CLIENTS-1:0] alloc_taken;

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    assign alloc_valid[client] = queue_count[client] != 2'd0;
    assign alloc_index[client] = queue[client][0];
    assign alloc_taken[client] = alloc_valid[client] & alloc_ready[client];
  end

  // allocated index on its way to a queue
  logic result_valid;
  logic [CLIENTS-1:0] result_client;
  logic [INDEX_BITS-1:0] result_index;

  // refills are decided a cycle ahead from registered state, so that the wide
  // bitmap update does not wait for the queue counts, and a claim that finds
  // an empty word is dropped and retried
  logic claim;
  logic [CLIENTS-1:0] claim_client;
  logic [CLIENTS-1:0] needs_refill;
  logic [CLIENTS-1:0] refill_select;
  logic refill_wanted;

  always_comb begin
    logic others_full;
    logic taken;
    for (int client = 0; client < CLIENTS; client++) begin
      logic [1:0] expected;
      expected = queue_count[client] + 2'(result_valid & result_client[client]) + 2'(claim & claim_client[client]);
      needs_refill[client] = expected < 2'(QUEUE_DEPTH);
    end
    others_full = 1'b1;
    for (int client = 1; client < CLIENTS; client++) begin
      others_full = others_full & ~needs_refill[client];
    end
    if (RESERVE_FOR_CLIENT0 != 0) begin
      needs_refill[0] = needs_refill[0] & others_full;
    end
    refill_select = '0;
    taken = 1'b0;
    if (RESERVE_FOR_CLIENT0 != 0) begin
      for (int client = 1; client < CLIENTS; client++) begin
        if (needs_refill[client] & ~taken) begin
          refill_select[client] = 1'b1;
          taken = 1'b1;
        end
      end
      if (needs_refill[0] & ~taken) begin
        refill_select[0] = 1'b1;
      end
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        if (needs_refill[client] & ~taken) begin
          refill_select[client] = 1'b1;
          taken = 1'b1;
        end
      end
    end
    refill_wanted = |needs_refill;
  end

  // search stage 1: group from the registered summary
  // the summary shows a claim only two cycles after it, so without rotation the search
  // skips the groups of the two claims in flight, which the lowest group would otherwise
  // get again and again once scattered frees leave it a single free bit.
  logic [GROUP_BITS-1:0] rotation;
  logic [GROUP_BITS-1:0] chosen_group;
  logic group_found;
  logic search_valid;
  logic [GROUPS-1:0] search_select;
  logic [GROUPS-1:0] claim_select;
  logic [GROUPS-1:0] candidates;

  assign candidates = (ROTATE_BITS > 0) ? summary : summary & ~(search_select & {GROUPS{search_valid}}) & ~claim_select;

  always_comb begin
    logic [2*GROUPS-1:0] doubled;
    logic [GROUPS-1:0] rotated;
    logic [GROUPS-1:0] lower_any;
    logic [GROUP_BITS-1:0] offset;
    doubled = {candidates, candidates};
    rotated = doubled[(GROUP_BITS + 1)'(rotation) +: GROUPS];
    lower_any = '0;
    for (int group = 1; group < GROUPS; group++) begin
      for (int lower = 0; lower < group; lower++) begin
        lower_any[group] = lower_any[group] | rotated[lower];
      end
    end
    offset = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (rotated[group] & ~lower_any[group]) begin
        offset = offset | GROUP_BITS'(group);
      end
    end
    chosen_group = rotation + offset;
    group_found = |candidates;
  end

  logic [GROUP_BITS-1:0] search_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      rotation <= '0;
    end else begin
      search_valid <= group_found;
      if ((ROTATE_BITS > 0) & group_found & refill_wanted) begin
        rotation <= chosen_group + GROUP_BITS'(ROTATE_STEP);
      end
    end
  end

  always_ff @(posedge clk) begin
    search_group <= chosen_group;
    for (int group = 0; group < GROUPS; group++) begin
      search_select[group] <= chosen_group == GROUP_BITS'(group);
    end
  end

  // search stage 2: fetch the group's word
  logic [31:0] word;
  logic [GROUP_BITS-1:0] word_group;
  logic [31:0] selected_word;
  logic [31:0] lowest_bit;
  logic [4:0] lowest_position;
  logic allocate;

  always_comb begin
    selected_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      selected_word = selected_word | (free_map[group] & {32{search_select[group]}});
    end
  end

  // the word fetched in this cycle does not yet show this cycle's allocation
  always_ff @(posedge clk) begin
    word <= selected_word & ~(lowest_bit & {32{claim & (word_group == search_group)}});
    word_group <= search_group;
  end

  // search stage 3: lowest free bit

  always_comb begin
    logic [3:0] byte_any;
    logic [3:0] lower_bytes;
    logic [31:0] lower_any;
    for (int lane = 0; lane < 4; lane++) begin
      byte_any[lane] = |word[8*lane +: 8];
    end
    lower_bytes = '0;
    for (int lane = 1; lane < 4; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        lower_bytes[lane] = lower_bytes[lane] | byte_any[lower];
      end
    end
    lower_any = '0;
    for (int position = 0; position < 32; position++) begin
      lower_any[position] = lower_bytes[position / 8];
      for (int lower = 8 * (position / 8); lower < position; lower++) begin
        lower_any[position] = lower_any[position] | word[lower];
      end
    end
    lowest_bit = word & ~lower_any;
    lowest_position = '0;
    for (int position = 0; position < 32; position++) begin
      if (lowest_bit[position]) begin
        lowest_position = lowest_position | 5'(position);
      end
    end
    allocate = claim & (|word);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim <= 1'b0;
      claim_select <= '0;
      result_valid <= 1'b0;
    end else begin
      claim <= search_valid & refill_wanted;
      claim_select <= search_select & {GROUPS{search_valid & refill_wanted}};
      result_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    claim_client <= refill_select;
    result_client <= claim_client;
    result_index <= index_of(word_group, lowest_position);
  end

  // bitmap and summary
  logic [ENTRIES-1:0] released;

  always_comb begin
    released = '0;
    for (int port = 0; port < FREE_PORTS; port++) begin
      if (free_valid[port]) begin
        released[split_index(free_index[port])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      summary <= '1;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        logic [31:0] claimed;
        claimed = lowest_bit & {32{claim_select[group]}};
        free_map[group] <= (free_map[group] & ~claimed) | released[32*group +: 32];
        summary[group] <= |free_map[group];
      end
    end
  end

  // prefetch queues
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int client = 0; client < CLIENTS; client++) begin
        queue_count[client] <= '0;
      end
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        logic push;
        push = result_valid & result_client[client];
        queue_count[client] <= queue_count[client] + 2'(push) - 2'(alloc_taken[client]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      logic push;
      push = result_valid & result_client[client];
      if (alloc_taken[client]) begin
        queue[client][0] <= queue[client][1];
      end
      if (push) begin
        if ((queue_count[client] == 2'd0) | ((queue_count[client] == 2'd1) & alloc_taken[client])) begin
          queue[client][0] <= result_index;
        end else begin
          queue[client][1] <= result_index;
        end
      end
    end
  end

  // query: an index waiting in a prefetch queue counts as free
  logic [QUERY_PORTS-1:0] query_queued;
  logic [QUERY_PORTS-1:0][31:0] query_word;
  logic [QUERY_PORTS-1:0][4:0] query_position;

  always_comb begin
    for (int port = 0; port < QUERY_PORTS; port++) begin
      logic [INDEX_BITS-1:0] split;
      split = split_index(query_index[port]);
      query_queued[port] = result_valid & (result_index == query_index[port]);
      for (int client = 0; client < CLIENTS; client++) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          if ((2'(slot) < queue_count[client]) & (queue[client][slot] == query_index[port])) begin
            query_queued[port] = 1'b1;
          end
        end
      end
      query_word[port] = free_map[split[INDEX_BITS-1:5]];
      query_position[port] = split[4:0];
    end
  end

  if (QUERY_STAGES == 1) begin : g_query_one
    always_ff @(posedge clk) begin
      if (reset) begin
        query_allocated <= '0;
      end else begin
        for (int port = 0; port < QUERY_PORTS; port++) begin
          query_allocated[port] <= ~query_word[port][query_position[port]] & ~query_queued[port];
        end
      end
    end
  end else begin : g_query_two
    // the group's word is registered before the bit is picked, so the answer
    // comes two cycles after the index and shows the bitmap and queues of the
    // first of those cycles
    logic [QUERY_PORTS-1:0] held_queued;
    logic [QUERY_PORTS-1:0][31:0] held_word;
    logic [QUERY_PORTS-1:0][4:0] held_position;

    always_ff @(posedge clk) begin
      held_queued <= query_queued;
      held_word <= query_word;
      held_position <= query_position;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        query_allocated <= '0;
      end else begin
        for (int port = 0; port < QUERY_PORTS; port++) begin
          query_allocated[port] <= ~held_word[port][held_position[port]] & ~held_queued[port];
        end
      end
    end
  end

  // indices held by clients
  logic [INDEX_BITS:0] held;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      all_free <= 1'b1;
    end else begin
      logic [INDEX_BITS:0] next_held;
      next_held = held;
      for (int client = 0; client < CLIENTS; client++) begin
        next_held = next_held + (INDEX_BITS + 1)'(alloc_taken[client]);
      end
      for (int port = 0; port < FREE_PORTS; port++) begin
        next_held = next_held - (INDEX_BITS + 1)'(free_valid[port]);
      end
      held <= next_held;
      all_free <= held == '0;
    end
  end

endmodule
