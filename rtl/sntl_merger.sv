module sntl_merger
  import sntl_pkg::*;
#(
  parameter int N_ENGINES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic completion_valid,
  output logic completion_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  completion_t completion,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [2:0][9:0] cid_query_index,
  input  logic [2:0] cid_query_allocated,
  output logic cid_free_valid,
  output logic [9:0] cid_free_index,
  output logic context_free_valid,
  output logic [8:0] context_free_index,
  output logic [1:0] chunk_free_valid,
  output logic [1:0][7:0] chunk_free_index,

  input  logic [N_ENGINES-1:0] cid_write_valid,
  output logic [N_ENGINES-1:0] cid_write_ready,
  input  logic [N_ENGINES-1:0][9:0] cid_write_index,
  input  cid_entry_t [N_ENGINES-1:0] cid_write_data,
  input  logic [N_ENGINES-1:0] cid_write_pending,
  output logic [N_ENGINES-1:0] cid_write_done,

  input  logic [N_ENGINES-1:0] context_write_valid,
  output logic [N_ENGINES-1:0] context_write_ready,
  input  logic [N_ENGINES-1:0][8:0] context_write_index,
  input  context_t [N_ENGINES-1:0] context_write_data,
  output logic [N_ENGINES-1:0] context_write_done,

  output logic response_valid,
  input  logic response_ready,
  output response_t response,

  output logic event_dropped,
  output logic event_nvme_error,
  output logic idle
);

  localparam int ENGINE_BITS = (N_ENGINES > 1) ? $clog2(N_ENGINES) : 1;
  localparam int CID_QUEUE_DEPTH = 2;
  localparam int CONTEXT_QUEUE_DEPTH = 2;
  localparam int RESPONSE_DEPTH = 3;

  typedef struct packed {
    logic [8:0] context_index;
    context_t value;
    logic creation;
    logic [ENGINE_BITS-1:0] engine;
  } context_queue_entry_t;

  typedef struct packed {
    logic [15:0] head;
    logic is_read;
    logic error_valid;
    logic [10:0] error_status;
    logic [31:0] residual_good;
    logic [31:0] transfer_bytes;
  } finished_t;

  // pipeline registers
  logic s0_valid;
  logic [15:0] s0_cid;
  logic [10:0] s0_status;
  logic s1_valid;
  logic s1_fresh;
  logic [15:0] s1_cid;
  logic s1_allocated;
  logic [8:0] s1_held_context;
  logic s1_held_match;
  logic [10:0] s1_status;
  logic s2_valid;
  logic s2_match;
  logic [8:0] s2_context;
  logic [10:0] s2_status;
  logic s3_valid;
  logic [8:0] s3_context;
  logic [10:0] s3_status;
  logic s4_valid;
  logic s4_hit;
  logic [8:0] s4_context;
  logic [10:0] s4_status;
  context_t s4_value;
  logic s5_valid;
  logic [8:0] s5_context;
  logic [10:0] s5_status;
  context_t s5_value;
  logic last1_valid;
  logic [8:0] last1_context;
  context_t last1_value;
  context_t last2_value;
  logic last1_last_one;

  // context write queues, slot 0 is the head
  context_queue_entry_t [1:0][CONTEXT_QUEUE_DEPTH-1:0] context_queue;
  logic [1:0][1:0] context_queue_count;

  // response queue
  finished_t [RESPONSE_DEPTH-1:0] finished_queue;
  logic [1:0] finished_count;

  // stage advance
  logic admit;
  logic s2_advance;
  logic s1_advance;
  logic s1_free;
  logic s1_match;
  logic s0_allocated;
  logic s0_advance;
  logic [1:0] drain;

  // S1 moves on whenever the S2 wait slot is empty, so that the admission test never
  // reaches back to the completion FIFO or the CID store within one cycle.
  logic s2_wait_valid;
  logic s2_wait_match;
  logic [8:0] s2_wait_context;
  logic [10:0] s2_wait_status;

  assign s2_advance = s2_valid & admit;
  assign s1_advance = s1_valid & ~s2_wait_valid;
  assign s1_free = ~s1_valid | ~s2_wait_valid;

  // arrival stage
  // completions wait one cycle here, because the free list answers two cycles after it
  // is given an index.
  logic arrival_valid;
  logic [15:0] arrival_cid;
  logic [10:0] arrival_status;
  logic s0_load;

  assign s0_load = ~s0_valid | s1_free;
  assign completion_ready = ~arrival_valid | s0_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else if (completion_ready) begin
      arrival_valid <= completion_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_ready) begin
      arrival_cid <= completion.cid;
      arrival_status <= completion.status[10:0];
    end
  end

  // S0 allocation check
  // a CID is freed as its entry is registered for S2, and the allocation answer lags the
  // free list by three cycles. S0 therefore also compares the CID in S1 and the three most
  // recent frees, so that a repeated completion for a CID that was just retired fails. S1
  // is compared on the whole CID, because of two completions for one index with different
  // tags at most one matches the entry. the result travels with the completion, which is
  // dropped in S2.
  logic previous_free_valid;
  logic [9:0] previous_free_index;
  logic older_free_valid;
  logic [9:0] older_free_index;
  logic recently_freed;
  logic entry_pending;
  logic [1:0] s0_loaded;
  logic [1:0] arrival_loaded;
  logic s0_answer;

  // the free list answers for the FIFO output, the arrival stage and S0, each for the
  // indices of two cycles before. the registered load decisions pick the answer for the
  // CID now in S0, so no query index depends on the stall logic.
  assign cid_query_index = {s0_cid[9:0], arrival_cid[9:0], completion.cid[9:0]};

  always_comb begin
    if (s0_loaded[0]) begin
      s0_answer = arrival_loaded[1] ? cid_query_allocated[0] : cid_query_allocated[1];
    end else begin
      s0_answer = s0_loaded[1] ? cid_query_allocated[1] : cid_query_allocated[2];
    end
  end

  always_ff @(posedge clk) begin
    s0_loaded <= {s0_loaded[0], s0_load};
    arrival_loaded <= {arrival_loaded[0], completion_ready};
  end

  assign recently_freed = (s1_valid & (s1_cid == s0_cid))
                        | (cid_free_valid & (cid_free_index == s0_cid[9:0]))
                        | (previous_free_valid & (previous_free_index == s0_cid[9:0]))
                        | (older_free_valid & (older_free_index == s0_cid[9:0]));
  assign s0_allocated = s0_answer & ~recently_freed & ~entry_pending;
  assign s0_advance = s0_valid & s1_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid <= 1'b0;
    end else if (s0_load) begin
      s0_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_load) begin
      s0_cid <= arrival_cid;
      s0_status <= arrival_status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cid_free_valid <= 1'b0;
      previous_free_valid <= 1'b0;
      older_free_valid <= 1'b0;
    end else begin
      cid_free_valid <= s1_advance & s1_match;
      previous_free_valid <= cid_free_valid;
      older_free_valid <= previous_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    cid_free_index <= s1_cid[9:0];
    previous_free_index <= cid_free_index;
    older_free_index <= previous_free_index;
  end

  // CID store and engine write queues
  // engine writes stay in order per engine because each engine counts its done pulses.
  logic [3:0] cid_bank_ce;
  logic [3:0] cid_bank_we;
  logic [3:0][7:0] cid_bank_address;
  logic [3:0][31:0] cid_bank_write_data;
  logic [3:0][31:0] cid_bank_read_data;

  sntl_sram_256x32 u_cid_bank [3:0] (
    .clk(clk),
    .ce(cid_bank_ce),
    .we(cid_bank_we),
    .address(cid_bank_address),
    .write_data(cid_bank_write_data),
    .read_data(cid_bank_read_data)
  );

  logic [N_ENGINES-1:0][CID_QUEUE_DEPTH-1:0][9:0] cid_queue_index;
  logic [N_ENGINES-1:0][CID_QUEUE_DEPTH-1:0][8:0] cid_queue_context;
  logic [N_ENGINES-1:0][CID_QUEUE_DEPTH-1:0][5:0] cid_queue_tag;
  logic [N_ENGINES-1:0][1:0] cid_queue_count;
  logic [N_ENGINES-1:0] cid_queue_write;
  logic [N_ENGINES-1:0] cid_priority_mask;
  logic [3:0][N_ENGINES-1:0] cid_grant;

  // indices whose entry is not written yet
  // such an index, held by an engine or queued here, still has the entry of its previous
  // owner, whose tag a completion from before a core reset can carry. a live completion
  // comes only after its entry is written, so S0 treats the index as unallocated.
  always_comb begin
    entry_pending = 1'b0;
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      if (cid_write_pending[engine] && cid_write_index[engine] == s0_cid[9:0]) begin
        entry_pending = 1'b1;
      end
      for (int slot = 0; slot < CID_QUEUE_DEPTH; slot++) begin
        if (2'(slot) < cid_queue_count[engine] && cid_queue_index[engine][slot] == s0_cid[9:0]) begin
          entry_pending = 1'b1;
        end
      end
    end
  end

  // engine writes keep off the bank that S0 may read, whether or not it advances
  always_comb begin
    logic [N_ENGINES-1:0] request;
    logic [N_ENGINES-1:0] preferred;
    logic [N_ENGINES-1:0] candidates;
    for (int bank = 0; bank < 4; bank++) begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        request[engine] = (cid_queue_count[engine] != 2'd0) & (cid_queue_index[engine][0][1:0] == 2'(bank))
                        & ~(s0_valid & (s0_cid[1:0] == 2'(bank)));
      end
      preferred = request & cid_priority_mask;
      candidates = (preferred != '0) ? preferred : request;
      cid_grant[bank] = candidates & ~(candidates - 1'b1);
    end
  end

  always_comb begin
    cid_queue_write = '0;
    for (int bank = 0; bank < 4; bank++) begin
      cid_queue_write = cid_queue_write | cid_grant[bank];
      cid_bank_ce[bank] = (s0_advance & (s0_cid[1:0] == 2'(bank))) | (cid_grant[bank] != '0);
      cid_bank_we[bank] = cid_grant[bank] != '0;
      cid_bank_address[bank] = (cid_grant[bank] != '0) ? '0 : s0_cid[9:2];
      cid_bank_write_data[bank] = '0;
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        if (cid_grant[bank][engine]) begin
          cid_bank_address[bank] = cid_bank_address[bank] | cid_queue_index[engine][0][9:2];
          cid_bank_write_data[bank] = cid_bank_write_data[bank] | {17'd0, cid_queue_tag[engine][0], cid_queue_context[engine][0]};
        end
      end
    end
  end

  // the done pulses come with the SRAM write, since an engine acts on them only after the edge
  always_comb begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      cid_write_ready[engine] = cid_queue_count[engine] != 2'(CID_QUEUE_DEPTH);
    end
    cid_write_done = cid_queue_write;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cid_queue_count <= '0;
      cid_priority_mask <= '1;
    end else begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        cid_queue_count[engine] <= cid_queue_count[engine]
                                 + 2'(cid_write_valid[engine] & cid_write_ready[engine])
                                 - 2'(cid_queue_write[engine]);
      end
      if (|cid_queue_write) begin
        cid_priority_mask <= (cid_priority_mask == {1'b1, {(N_ENGINES - 1){1'b0}}}) ? '1 : cid_priority_mask << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      logic slot;
      slot = cid_queue_count[engine][0] ^ cid_queue_write[engine];
      if (cid_queue_write[engine]) begin
        cid_queue_index[engine][0] <= cid_queue_index[engine][1];
        cid_queue_context[engine][0] <= cid_queue_context[engine][1];
        cid_queue_tag[engine][0] <= cid_queue_tag[engine][1];
      end
      if (cid_write_valid[engine] && cid_write_ready[engine]) begin
        cid_queue_index[engine][slot] <= cid_write_index[engine];
        cid_queue_context[engine][slot] <= cid_write_data[engine].context_index;
        cid_queue_tag[engine][slot] <= cid_write_data[engine].tag;
      end
    end
  end

  // S1 CID entry read and tag check
  // the read data is valid only in the first cycle in S1, so the context and the tag check
  // are kept in s1_held_context and s1_held_match when S2 cannot take them then. a
  // completion that fails either check goes on to S2 and is dropped there, and frees nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  cid_entry_t s1_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] s1_context;

  assign s1_entry = cid_bank_read_data[s1_cid[1:0]];
  assign s1_context = s1_fresh ? s1_entry.context_index : s1_held_context;
  assign s1_match = s1_allocated & (s1_fresh ? (s1_entry.tag == s1_cid[15:10]) : s1_held_match);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= s0_advance;
      s1_fresh <= s0_advance;
    end else begin
      s1_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_cid <= s0_cid;
      s1_allocated <= s0_allocated;
      s1_status <= s0_status;
    end
    if (s1_fresh) begin
      s1_held_context <= s1_entry.context_index;
      s1_held_match <= s1_entry.tag == s1_cid[15:10];
    end
  end

  // queue matches of the contexts in S2 to S5
  // the matches are registered from the queue's next state, so that admission, the bank
  // read, the write-back, the drain and the creation test start from flops.
  logic s2_in_slot0;
  logic s2_in_slot1;
  logic s3_in_slot0;
  logic s3_in_slot1;
  logic s3_hit;
  logic [1:0] s3_read;
  logic s4_in_slot0;
  logic s4_in_slot1;
  logic s5_in_slot0;
  logic s5_in_slot1;
  logic [3:0] stage_valid;
  logic [3:0][8:0] stage_context;
  logic [3:0] stage_bank;
  logic [3:0] stage_first;
  logic [3:0] stage_in_slot0;
  logic [3:0] stage_in_slot1;
  logic [3:0] stage_queued;

  assign stage_valid = {s5_valid, s4_valid, s3_valid, s2_valid};
  assign stage_context = {s5_context, s4_context, s3_context, s2_context};

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      stage_bank[stage] = stage_context[stage][0];
      if (stage == 0) begin
        stage_in_slot0[stage] = s2_in_slot0;
        stage_in_slot1[stage] = s2_in_slot1;
      end else if (stage == 1) begin
        stage_in_slot0[stage] = s3_in_slot0;
        stage_in_slot1[stage] = s3_in_slot1;
      end else if (stage == 2) begin
        stage_in_slot0[stage] = s4_in_slot0;
        stage_in_slot1[stage] = s4_in_slot1;
      end else begin
        stage_in_slot0[stage] = s5_in_slot0;
        stage_in_slot1[stage] = s5_in_slot1;
      end
      stage_queued[stage] = stage_in_slot0[stage] | stage_in_slot1[stage];
      stage_first[stage] = stage_valid[stage];
      for (int later = stage + 1; later < 4; later++) begin
        if (stage_valid[later] && stage_context[later] == stage_context[stage]) begin
          stage_first[stage] = 1'b0;
        end
      end
    end
  end

  // creation waiting for its queue
  logic create_valid;
  context_queue_entry_t create_entry;
  logic create_move;
  logic [ENGINE_BITS-1:0] create_priority;
  logic create_room;
  logic create_bank;
  logic create_urgent;
  logic [1:0] create_wait;

  // S2 admission
  // a completion enters S3 only when its bank's write queue has room for every context
  // that may still write back ahead of it, and the response queue has room for every
  // context that may still finish, so that S5 never stalls. it also waits while an urgent
  // creation is for its bank, unless it is directly behind its own request. a head that
  // drains in this cycle counts as room only when no stage holds its context, because such
  // a context would have to append again.
  logic drain_room;

  assign drain_room = drain[s2_context[0]] & ~s2_in_slot0
                    & ~(s3_valid & (s3_context[0] == s2_context[0]) & s3_in_slot0)
                    & ~(s4_valid & (s4_context[0] == s2_context[0]) & s4_in_slot0);

  always_comb begin
    logic [2:0] writers;
    logic [2:0] responders;
    writers = '0;
    responders = '0;
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_first[stage] && !stage_queued[stage] && stage_bank[stage] == s2_context[0]) begin
        writers = writers + 3'd1;
      end
      if (stage_first[stage]) begin
        responders = responders + 3'd1;
      end
    end
    admit = ({1'b0, context_queue_count[s2_context[0]]} + writers <= 3'(CONTEXT_QUEUE_DEPTH) + 3'(drain_room))
          & ({1'b0, finished_count} + responders <= 3'(RESPONSE_DEPTH))
          & ~(create_urgent & (s2_context[0] == create_bank) & ~(s3_valid & (s3_context == s2_context)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_wait_valid <= 1'b0;
    end else if (!s2_valid || s2_advance) begin
      s2_valid <= s2_wait_valid | s1_advance;
      s2_wait_valid <= 1'b0;
    end else if (s1_advance) begin
      s2_wait_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!s2_valid || s2_advance) begin
      s2_match <= s2_wait_valid ? s2_wait_match : s1_match;
      s2_context <= s2_wait_valid ? s2_wait_context : s1_context;
      s2_status <= s2_wait_valid ? s2_wait_status : s1_status;
    end
    if (!s2_wait_valid) begin
      s2_wait_match <= s1_match;
      s2_wait_context <= s1_context;
      s2_wait_status <= s1_status;
    end
  end

  // S3 queue lookup or context read
  logic s3_bank;
  context_t s3_queued_value;

  assign s3_bank = s3_context[0];
  assign s3_queued_value = stage_in_slot0[1] ? context_queue[s3_bank][0].value : context_queue[s3_bank][1].value;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s3_valid <= s2_advance & s2_match;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // a completion that failed its checks leaves S2 like any other and is counted then
  always_ff @(posedge clk) begin
    if (reset) begin
      event_dropped <= 1'b0;
      event_nvme_error <= 1'b0;
    end else begin
      event_dropped <= s2_advance & ~s2_match;
      event_nvme_error <= s2_advance & s2_match & (s2_status != 11'd0);
    end
  end

  logic [1:0] context_bank_ce;
  logic [1:0] context_bank_we;
  logic [1:0][7:0] context_bank_address;
  logic [1:0][127:0] context_bank_write_data;
  logic [1:0][127:0] context_bank_read_data;

  sntl_sram_256x128 u_ctx_bank [1:0] (
    .clk(clk),
    .ce(context_bank_ce),
    .we(context_bank_we),
    .address(context_bank_address),
    .write_data(context_bank_write_data),
    .read_data(context_bank_read_data)
  );

  context_t s4_selected;

  assign s4_selected = s4_hit ? s4_value : context_bank_read_data[s4_context[0]];

  always_ff @(posedge clk) begin
    if (s2_advance) begin
      s3_context <= s2_context;
      s3_status <= s2_status;
    end
    s4_hit <= s3_hit;
    s4_context <= s3_context;
    s4_status <= s3_status;
    s4_value <= s3_queued_value;
    s5_context <= s4_context;
    s5_status <= s4_status;
    s5_value <= s4_selected;
  end

  // S5 merge, newest result first
  // the forwarding choice, and whether the chosen input holds the last fragment, are worked
  // out while the completion is in S4, so the write-back decision starts from a flop.
  logic forward_last1;
  logic forward_last2;
  logic next_forward_last1;
  logic next_forward_last2;
  context_t merge_input;
  context_t merged;
  logic finished;

  assign next_forward_last1 = s5_valid & s4_valid & (s5_context == s4_context);
  assign next_forward_last2 = last1_valid & s4_valid & (last1_context == s4_context);

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_last1 <= 1'b0;
      forward_last2 <= 1'b0;
      finished <= 1'b0;
    end else begin
      forward_last1 <= next_forward_last1;
      forward_last2 <= next_forward_last2;
      finished <= next_forward_last1 ? (merge_input.outstanding == 12'd2)
                : next_forward_last2 ? last1_last_one
                : (s4_selected.outstanding == 12'd1);
    end
  end

  always_comb begin
    if (forward_last1) begin
      merge_input = last1_value;
    end else if (forward_last2) begin
      merge_input = last2_value;
    end else begin
      merge_input = s5_value;
    end
    merged = merge_input;
    merged.outstanding = merge_input.outstanding - 12'd1;
    if (!merge_input.error_valid && s5_status != 11'd0) begin
      merged.error_valid = 1'b1;
      merged.error_status = s5_status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last1_valid <= 1'b0;
    end else begin
      last1_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    last1_context <= s5_context;
    last1_value <= merged;
    last1_last_one <= merge_input.outstanding == 12'd2;
    last2_value <= last1_value;
  end

  // write-back and drain
  // S5 rewriting the head holds the drain for a cycle, because the drain would write the
  // value that the head held before. the drain is held whenever S5 holds the head's context,
  // even when S5 finishes and writes nothing, which keeps the merge result out of the drain
  // decision and can only delay a drain.
  logic write_back;
  logic s5_bank;
  logic s5_found;
  logic [1:0] append;
  logic [1:0] spill;
  logic [1:0] blocked;
  logic [1:0] read;

  assign write_back = s5_valid & ~finished;
  assign s5_bank = s5_context[0];
  assign s5_found = stage_queued[3];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      append[bank] = write_back & (s5_bank == bank[0]) & ~s5_found;
      spill[bank] = s5_valid & (s5_bank == bank[0]) & ~s5_found;
      blocked[bank] = s5_valid & (s5_bank == bank[0]) & stage_in_slot0[3];
      read[bank] = s3_valid & s3_read[bank];
      drain[bank] = (context_queue_count[bank] != 2'd0) & ~read[bank] & ~blocked[bank];
    end
  end

  // creation
  // the room test is the admission rule's, on the registered state with each context counted
  // once. S2 is counted whenever it may be admitted, because its admission is known too late
  // for this path. after CREATE_PATIENCE cycles of waiting the creation becomes urgent and
  // holds S2 back instead, so that a stream of completions cannot starve it.
  localparam int CREATE_PATIENCE = 2;

  assign create_bank = create_entry.context_index[0];

  // equality flags registered a stage early keep the context compares out of the room test
  logic same_s3_s4;
  logic same_s3_s5;
  logic same_s4_s5;
  logic [3:0] create_writer;

  always_ff @(posedge clk) begin
    same_s3_s4 <= s2_context == s3_context;
    same_s3_s5 <= s2_context == s4_context;
    same_s4_s5 <= same_s3_s4;
  end

  always_comb begin
    logic [2:0] writers;
    create_writer[0] = s2_valid & ~create_urgent;
    create_writer[1] = s3_valid & ~(s4_valid & same_s3_s4) & ~(s5_valid & same_s3_s5);
    create_writer[2] = s4_valid & ~(s5_valid & same_s4_s5);
    create_writer[3] = s5_valid;
    writers = '0;
    for (int stage = 0; stage < 4; stage++) begin
      if (create_writer[stage] && stage_bank[stage] == create_bank && !stage_queued[stage]) begin
        writers = writers + 3'd1;
      end
    end
    create_room = {1'b0, context_queue_count[create_bank]} + writers < 3'(CONTEXT_QUEUE_DEPTH);
  end

  assign create_move = create_valid & create_room;

  always_ff @(posedge clk) begin
    if (reset || !create_valid || create_move) begin
      create_wait <= '0;
      create_urgent <= 1'b0;
    end else if (create_wait == 2'(CREATE_PATIENCE)) begin
      create_urgent <= 1'b1;
    end else begin
      create_wait <= create_wait + 2'd1;
    end
  end

  always_comb begin
    logic [ENGINE_BITS-1:0] candidate;
    logic chosen;
    context_write_ready = '0;
    chosen = 1'b0;
    for (int turn = 0; turn < N_ENGINES; turn++) begin
      candidate = ENGINE_BITS'((int'(create_priority) + turn) % N_ENGINES);
      if (!chosen && !create_valid && context_write_valid[candidate]) begin
        chosen = 1'b1;
        context_write_ready[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      create_valid <= 1'b0;
      create_priority <= '0;
    end else begin
      if (|context_write_ready) begin
        create_valid <= 1'b1;
        create_priority <= (create_priority == ENGINE_BITS'(N_ENGINES - 1)) ? '0 : create_priority + 1'b1;
      end else if (create_move) begin
        create_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      if (context_write_ready[engine]) begin
        create_entry.context_index <= context_write_index[engine];
        create_entry.value <= context_write_data[engine];
        create_entry.creation <= 1'b1;
        create_entry.engine <= ENGINE_BITS'(engine);
      end
    end
  end

  // context queues
  // an overwrite changes only the count and status fields, the rest of the word being the
  // same context's. an append is written into the free slot whenever S5 may append, and only
  // the count waits for the merge result, which keeps that result off the wide data selects.
  // a waiting creation is likewise written behind it whenever a slot is free, and only the
  // count waits for the room test.
  logic [1:0] create_fits;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      create_fits[bank] = create_valid & (create_bank == bank[0])
                        & ({1'b0, context_queue_count[bank]} + 3'(append[bank]) < 3'(CONTEXT_QUEUE_DEPTH) + 3'(drain[bank]));
    end
  end

  context_queue_entry_t [1:0][CONTEXT_QUEUE_DEPTH-1:0] next_queue;
  logic [1:0][1:0] next_count;
  context_queue_entry_t written_back;

  always_comb begin
    written_back.context_index = s5_context;
    written_back.value = merged;
    written_back.creation = 1'b0;
    written_back.engine = '0;
  end

  always_comb begin
    logic slot;
    logic create_slot;
    next_queue = context_queue;
    next_count = context_queue_count;
    slot = ~stage_in_slot0[3];
    for (int bank = 0; bank < 2; bank++) begin
      if (s5_valid && s5_bank == bank[0] && s5_found && write_back) begin
        next_queue[bank][slot].value.outstanding = merged.outstanding;
        next_queue[bank][slot].value.error_valid = merged.error_valid;
        next_queue[bank][slot].value.error_status = merged.error_status;
      end
      if (spill[bank]) begin
        next_queue[bank][context_queue_count[bank][0]] = written_back;
      end
      if (append[bank]) begin
        next_count[bank] = next_count[bank] + 2'd1;
      end
      if (drain[bank]) begin
        next_queue[bank][0] = next_queue[bank][1];
        next_count[bank] = next_count[bank] - 2'd1;
      end
      create_slot = context_queue_count[bank][0] ^ append[bank] ^ drain[bank];
      if (create_fits[bank]) begin
        next_queue[bank][create_slot] = create_entry;
      end
      if (create_move && create_bank == bank[0]) begin
        next_count[bank] = next_count[bank] + 2'd1;
      end
    end
  end

  // contexts of S2 to S4, and the one entering S2, against the queue's next state
  logic [8:0] s2_incoming;
  logic [3:0][8:0] probe_context;
  logic [3:0][1:0] next_in_slot;

  assign s2_incoming = s2_wait_valid ? s2_wait_context : s1_context;
  assign probe_context = {s2_incoming, s4_context, s3_context, s2_context};

  always_comb begin
    logic [1:0] match;
    logic [8:0] probe;
    logic bank;
    for (int index = 0; index < 4; index++) begin
      probe = probe_context[index];
      bank = probe[0];
      match[0] = context_queue[bank][0].context_index == probe;
      match[1] = context_queue[bank][1].context_index == probe;
      if (spill[bank]) begin
        match[context_queue_count[bank][0]] = s5_context == probe;
      end
      if (drain[bank]) begin
        match[0] = match[1];
      end
      if (create_fits[bank]) begin
        match[context_queue_count[bank][0] ^ append[bank] ^ drain[bank]] = create_entry.context_index == probe;
      end
      next_in_slot[index][0] = (next_count[bank] != 2'd0) & match[0];
      next_in_slot[index][1] = (next_count[bank] == 2'd2) & match[1];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_advance) begin
      s3_in_slot0 <= next_in_slot[0][0];
      s3_in_slot1 <= next_in_slot[0][1];
      s3_hit <= |next_in_slot[0];
      s3_read <= (|next_in_slot[0]) ? 2'b00 : s2_context[0] ? 2'b10 : 2'b01;
    end
    s4_in_slot0 <= next_in_slot[1][0];
    s4_in_slot1 <= next_in_slot[1][1];
    s5_in_slot0 <= next_in_slot[2][0];
    s5_in_slot1 <= next_in_slot[2][1];
    if (!s2_valid || s2_advance) begin
      s2_in_slot0 <= next_in_slot[3][0];
      s2_in_slot1 <= next_in_slot[3][1];
    end else begin
      s2_in_slot0 <= next_in_slot[0][0];
      s2_in_slot1 <= next_in_slot[0][1];
    end
  end

  always_comb begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      context_write_done[engine] = (drain[0] & context_queue[0][0].creation & (context_queue[0][0].engine == ENGINE_BITS'(engine)))
                                 | (drain[1] & context_queue[1][0].creation & (context_queue[1][0].engine == ENGINE_BITS'(engine)));
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      context_bank_ce[bank] = drain[bank] | read[bank];
      context_bank_we[bank] = drain[bank];
      context_bank_address[bank] = read[bank] ? s3_context[8:1] : context_queue[bank][0].context_index[8:1];
      context_bank_write_data[bank] = context_queue[bank][0].value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_queue_count <= '0;
    end else begin
      context_queue_count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    context_queue <= next_queue;
  end
  // context and chunk release
  always_ff @(posedge clk) begin
    if (reset) begin
      context_free_valid <= 1'b0;
      chunk_free_valid <= '0;
    end else begin
      context_free_valid <= s5_valid & finished;
      chunk_free_valid <= {s5_valid & finished & merge_input.chunk_b_valid, s5_valid & finished};
    end
  end

  always_ff @(posedge clk) begin
    context_free_index <= s5_context;
    chunk_free_index <= {merge_input.chunk_b, merge_input.chunk_a};
  end

  // response queue
  finished_t finished_entry;
  logic finished_push;
  logic finished_pop;

  assign finished_push = s5_valid & finished;
  assign finished_pop = (finished_count != 2'd0) & (~response_valid | response_ready);

  always_comb begin
    finished_entry.head = merged.head;
    finished_entry.is_read = merged.is_read;
    finished_entry.error_valid = merged.error_valid;
    finished_entry.error_status = merged.error_status;
    finished_entry.residual_good = merged.residual_good;
    finished_entry.transfer_bytes = merged.transfer_bytes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finished_count <= '0;
    end else begin
      finished_count <= finished_count + 2'(finished_push) - 2'(finished_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (finished_pop) begin
      for (int slot = 0; slot < RESPONSE_DEPTH - 1; slot++) begin
        finished_queue[slot] <= finished_queue[slot + 1];
      end
    end
    if (finished_push) begin
      finished_queue[finished_count - 2'(finished_pop)] <= finished_entry;
    end
  end

  // status mapping and response
  finished_t oldest;
  response_t built;
  logic [3:0] sense_key;
  logic [7:0] asc;
  logic [7:0] ascq;
  logic [32:0] buffer_sum;
  logic [32:0] read_sum;

  assign oldest = finished_queue[0];

  always_comb begin
    sense_key = 4'h4;
    asc = 8'h44;
    ascq = 8'h00;
    case (oldest.error_status)
      11'h001: begin
        sense_key = 4'h5;
        asc = 8'h20;
      end
      11'h002: begin
        sense_key = 4'h5;
        asc = 8'h24;
      end
      11'h004, 11'h081: begin
        sense_key = 4'h3;
        asc = 8'h00;
      end
      11'h007, 11'h008: begin
        sense_key = 4'hb;
        asc = 8'h00;
      end
      11'h00b: begin
        sense_key = 4'h5;
        asc = 8'h20;
        ascq = 8'h09;
      end
      11'h080: begin
        sense_key = 4'h5;
        asc = 8'h21;
      end
      11'h082: begin
        sense_key = 4'h2;
        asc = 8'h04;
      end
      11'h280: begin
        sense_key = 4'h3;
        asc = 8'h03;
      end
      11'h281: begin
        sense_key = 4'h3;
        asc = 8'h11;
      end
      11'h286: begin
        sense_key = 4'h7;
        asc = 8'h20;
        ascq = 8'h02;
      end
      default: begin
      end
    endcase
  end

  // with T at zero after a failure, the residual is the saturated buffer total. after a
  // GOOD end it is total - T, which the context already holds as residual_good.
  always_comb begin
    buffer_sum = {1'b0, oldest.residual_good} + {1'b0, oldest.transfer_bytes};
    read_sum = {1'b0, oldest.transfer_bytes} + 33'd12;
    built.head = oldest.head;
    built.response = VIRTIO_S_OK;
    built.status = oldest.error_valid ? SCSI_CHECK_CONDITION : SCSI_GOOD;
    built.has_sense = oldest.error_valid;
    built.sense_key = oldest.error_valid ? sense_key : 4'd0;
    built.asc = oldest.error_valid ? asc : 8'd0;
    built.ascq = oldest.error_valid ? ascq : 8'd0;
    if (oldest.error_valid) begin
      built.residual = buffer_sum[32] ? 32'hffff_ffff : buffer_sum[31:0];
      built.used_length = 32'd30;
    end else begin
      built.residual = oldest.residual_good;
      built.used_length = !oldest.is_read ? 32'd12 : read_sum[32] ? 32'hffff_ffff : read_sum[31:0];
    end
  end

  logic response_clk;

  sntl_clock_gate u_response_gate (
    .clk(clk),
    .enable(finished_pop),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      response <= '0;
    end else begin
      response <= built;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else if (finished_pop) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  assign idle = ~arrival_valid & ~s0_valid & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~s5_valid
              & ~create_valid & (context_queue_count == '0) & (cid_queue_count == '0)
              & (finished_count == 2'd0) & ~response_valid;

endmodule
