module sntl_split
  import sntl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [63:15] sgl_base,
  input  logic [5:0] cid_tag,

  input  logic command_valid,
  output logic command_ready,
  input  command_t command,

  output logic read_valid,
  input  logic read_ready,
  output logic [10:0] read_address,
  output logic [3:0] read_tag,
  input  logic read_data_valid,
  input  logic [3:0] read_data_tag,
  input  logic [127:0] read_data,

  output logic write_valid,
  input  logic write_ready,
  output logic [10:0] write_address,
  output logic [127:0] write_data,
  input  logic write_done,

  input  logic chunk_valid,
  output logic chunk_ready,
  input  logic [7:0] chunk_index,

  input  logic cid_valid,
  output logic cid_ready,
  input  logic [9:0] cid_index,

  output logic cid_write_valid,
  input  logic cid_write_ready,
  output logic [9:0] cid_write_index,
  output cid_entry_t cid_write_data,
  output logic cid_write_pending,
  input  logic cid_write_done,

  output logic context_write_valid,
  input  logic context_write_ready,
  output logic [8:0] context_write_index,
  output context_t context_write_data,
  input  logic context_write_done,

  output logic submission_valid,
  input  logic submission_ready,
  output submission_t submission,

  output logic idle
);

  typedef enum logic [1:0] {
    PASS_SCAN,
    PASS_WRITE,
    PASS_ISSUE
  } pass_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_LOADING,
    BUFFER_LOADED
  } buffer_state_t;

  // requests carry a two-bit tag in arrival order and take one of three descriptor buffers. A buffer
  // is released once the last fragment of the final pass has read it, so later requests load while
  // the older ones are still issuing. Fields needed after that point are kept per tag.
  localparam int BUFFERS = 3;

  logic [1:0] accept_tag;
  logic [1:0] load_tag;
  logic load_parity;
  logic [1:0] load_buffer;
  logic [1:0] free_buffer;
  logic any_free;
  logic load_active;
  logic accept;
  logic [3:0] request_alive;
  logic [3:0][1:0] request_buffer;
  buffer_state_t [BUFFERS-1:0] buffer_state;
  logic [BUFFERS-1:0][1:0] buffer_tag;

  // reads carry the parity of the tag, so the previous load of the same parity must be complete
  logic [1:0][1:0] parity_buffer;
  logic parity_busy;

  always_comb begin
    any_free = 1'b0;
    free_buffer = '0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (buffer_state[buffer] == BUFFER_FREE) begin
        any_free = 1'b1;
        free_buffer = 2'(buffer);
      end
    end
  end

  assign parity_busy = buffer_state[parity_buffer[accept_tag[0]]] == BUFFER_LOADING;
  assign command_ready = !load_active && any_free && !parity_busy && !request_alive[accept_tag];
  assign accept = command_valid && command_ready;

  // gated clocks
  logic load_clk;
  logic buffer_clk;
  logic pipe_clk;
  logic load_enable;
  logic pipe_enable;
  logic [1:0] picked;
  logic [1:0] pick_step;
  logic take_chunk;
  logic [1:0] chunk_buffer;

  assign load_enable = accept || load_active || read_data_valid || (|pick_step) || (|picked) || take_chunk;

  sntl_clock_gate u_load_gate (
    .clk(clk),
    .enable(load_enable),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(load_clk)
  );

  sntl_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(read_data_valid),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(buffer_clk)
  );

  sntl_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(pipe_clk)
  );

  // per request fields used after the buffer is released
  command_kind_t [3:0] request_kind;
  logic [3:0][8:0] request_context;
  logic [3:0][7:0] request_chunk;
  logic [3:0][31:0] request_nsid;
  logic [3:0][63:0] request_slba;
  logic [3:0] request_fua;
  logic [3:0][3:0] request_lbads;
  logic [3:0][3:0] request_entries;

  // request being loaded
  command_t incoming;
  logic incoming_transfer;

  assign incoming_transfer = incoming.kind == KIND_READ || incoming.kind == KIND_WRITE;

  always_ff @(posedge load_clk) begin
    if (accept) begin
      incoming <= command;
    end
  end

  // descriptor buffers
  logic [BUFFERS-1:0][7:0][63:0] buffer_address;
  logic [BUFFERS-1:0][7:0][34:0] buffer_prefix;
  logic [BUFFERS-1:0][3:0] buffer_entries;
  logic [BUFFERS-1:0] buffer_transfer_kind;
  logic [BUFFERS-1:0][34:0] buffer_transfer;
  logic [BUFFERS-1:0][5:0] buffer_granule_shift;
  logic [BUFFERS-1:0][35:0] buffer_first_cut;
  logic [BUFFERS-1:0][11:0] buffer_last_fragment;
  logic [BUFFERS-1:0][15:0] buffer_head;
  logic [BUFFERS-1:0][31:0] buffer_residual;
  logic [BUFFERS-1:0] buffer_transfer_saturated;
  logic [BUFFERS-1:0] buffer_chunk_b_taken;

  // request setup
  logic [1:0] setup_step;
  logic setup_done;
  logic [46:0] transfer_full;
  logic [5:0] granule_shift;
  logic [16:0] first_cut_blocks;
  logic [35:0] residual_full;
  logic [15:0] cut_mask;
  logic [BUFFERS-1:0] context_pending;

  assign setup_done = setup_step == 2'd3;
  assign cut_mask = 16'((17'd1 << incoming.cut_shift) - 17'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_step <= '0;
    end else if (accept) begin
      setup_step <= '0;
    end else if (load_active && !setup_done) begin
      setup_step <= setup_step + 2'd1;
    end
  end

  always_ff @(posedge load_clk) begin
    if (accept) begin
      buffer_entries[free_buffer] <= command.entries;
      buffer_transfer_kind[free_buffer] <= command.kind == KIND_READ || command.kind == KIND_WRITE;
    end
    if (load_active && setup_step == 2'd0) begin
      transfer_full <= incoming_transfer ? 47'({15'd0, incoming.blocks} << incoming.lbads) : 47'd0;
      granule_shift <= 6'(incoming.cut_shift) + 6'(incoming.lbads);
      first_cut_blocks <= {1'b0, cut_mask & ~incoming.slba[15:0]} + 17'd1;
      buffer_last_fragment[load_buffer] <= incoming_transfer ? incoming.fragments - 12'd1 : 12'd0;
    end
    if (load_active && setup_step == 2'd1) begin
      buffer_granule_shift[load_buffer] <= granule_shift;
      buffer_first_cut[load_buffer] <= 36'({12'd0, first_cut_blocks} << incoming.lbads);
      buffer_transfer[load_buffer] <= transfer_full[34:0];
      residual_full <= 36'(incoming.total_bytes) - 36'(transfer_full[34:0]);
    end
    if (load_active && setup_step == 2'd2) begin
      buffer_head[load_buffer] <= incoming.head;
      buffer_transfer_saturated[load_buffer] <= transfer_full[46:32] != '0;
      buffer_residual[load_buffer] <= (incoming.kind == KIND_DSM) ? 32'd0 : saturate32(residual_full);
      buffer_chunk_b_taken[load_buffer] <= 1'b0;
    end
    if (take_chunk) begin
      buffer_chunk_b_taken[chunk_buffer] <= 1'b1;
    end
  end

  // they are copied from the incoming command in the first load cycle, to keep them off the accept fan-out
  always_ff @(posedge load_clk) begin
    if (load_active && setup_step == 2'd0) begin
      request_kind[load_tag] <= incoming.kind;
      request_context[load_tag] <= incoming.context_index;
      request_chunk[load_tag] <= incoming.chunk;
      request_nsid[load_tag] <= incoming.nsid;
      request_slba[load_tag] <= incoming.slba;
      request_fua[load_tag] <= incoming.fua;
      request_lbads[load_tag] <= incoming.lbads;
      request_entries[load_tag] <= incoming.entries;
    end
  end

  // descriptor reads, tagged with the parity in bit 3
  logic [3:0] read_entry;
  logic first_read;
  logic reads_issued;

  assign first_read = accept && (command.kind == KIND_READ || command.kind == KIND_WRITE);
  assign read_valid = first_read || (load_active && incoming_transfer && read_entry < incoming.entries);
  assign read_address = accept ? {command.chunk, 3'd0} : {incoming.chunk, read_entry[2:0]};
  assign read_tag = accept ? {accept_tag[0], 3'd0} : {load_parity, read_entry[2:0]};
  assign reads_issued = !incoming_transfer || read_entry == incoming.entries;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_entry <= '0;
    end else if (accept) begin
      read_entry <= {3'd0, first_read && read_ready};
    end else if (read_valid && read_ready) begin
      read_entry <= read_entry + 4'd1;
    end
  end

  // lengths are parked in the prefix array as they arrive and replaced by the running sum in entry
  // order, so no separate length store is needed.
  logic [1:0][7:0] received;
  logic [1:0][3:0] pick_entry;
  logic [1:0][3:0] pick_limit;
  logic [1:0] pick_transfer;
  logic [1:0] pick_arriving;
  logic [1:0][31:0] picked_length;
  logic [1:0][2:0] picked_entry;
  logic [1:0][34:0] running_sum;
  logic data_parity;
  logic [1:0] data_buffer;
  logic [BUFFERS-1:0] loaded;

  assign data_parity = read_data_tag[3];
  assign data_buffer = parity_buffer[data_parity];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      pick_arriving[parity] = read_data_valid && data_parity == 1'(parity)
                              && read_data_tag[2:0] == pick_entry[parity][2:0];
      pick_step[parity] = buffer_state[parity_buffer[parity]] == BUFFER_LOADING && pick_transfer[parity]
                          && pick_entry[parity] != pick_limit[parity]
                          && (received[parity][pick_entry[parity][2:0]] || pick_arriving[parity]);
    end
    // the last running sum is written in the cycle the buffer turns loaded, two cycles before
    // the first compare reads it
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      loaded[buffer] = buffer_state[buffer] == BUFFER_LOADING && !(load_active && load_buffer == 2'(buffer))
                       && (!buffer_transfer_kind[buffer] || pick_entry[buffer_tag[buffer][0]] == buffer_entries[buffer]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      received <= '0;
      pick_entry <= '0;
      picked <= '0;
      parity_buffer <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (accept && accept_tag[0] == 1'(parity)) begin
          received[parity] <= '0;
          pick_entry[parity] <= '0;
          picked[parity] <= 1'b0;
          parity_buffer[parity] <= free_buffer;
        end else begin
          if (read_data_valid && data_parity == 1'(parity)) begin
            received[parity][read_data_tag[2:0]] <= 1'b1;
          end
          if (pick_step[parity]) begin
            pick_entry[parity] <= pick_entry[parity] + 4'd1;
          end
          picked[parity] <= pick_step[parity];
        end
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (read_data_valid) begin
      buffer_address[data_buffer][read_data_tag[2:0]] <= read_data[63:0];
    end
  end

  always_ff @(posedge load_clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (accept && accept_tag[0] == 1'(parity)) begin
        pick_limit[parity] <= command.entries;
        pick_transfer[parity] <= command.kind == KIND_READ || command.kind == KIND_WRITE;
      end
      if (pick_step[parity]) begin
        picked_length[parity] <= pick_arriving[parity] ? read_data[95:64]
                                 : buffer_prefix[parity_buffer[parity]][pick_entry[parity][2:0]][31:0];
        picked_entry[parity] <= pick_entry[parity][2:0];
      end
      if (accept && accept_tag[0] == 1'(parity)) begin
        running_sum[parity] <= '0;
      end else if (picked[parity]) begin
        running_sum[parity] <= running_sum[parity] + 35'(picked_length[parity]);
      end
    end
    if (read_data_valid) begin
      buffer_prefix[data_buffer][read_data_tag[2:0]] <= 35'(read_data[95:64]);
    end
    for (int parity = 0; parity < 2; parity++) begin
      if (picked[parity]) begin
        buffer_prefix[parity_buffer[parity]][picked_entry[parity]] <= running_sum[parity] + 35'(picked_length[parity]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_parity <= 1'b0;
      load_buffer <= '0;
      load_tag <= '0;
      accept_tag <= '0;
    end else if (accept) begin
      load_active <= 1'b1;
      load_parity <= accept_tag[0];
      load_buffer <= free_buffer;
      load_tag <= accept_tag;
      accept_tag <= accept_tag + 2'd1;
    end else if (setup_done && reads_issued) begin
      load_active <= 1'b0;
    end
  end

  // context writes, one in flight at a time because the merger joins both banks' done pulses
  logic [1:0] context_select;
  logic [1:0] context_first;
  logic context_busy;
  logic [1:0] context_busy_tag;
  logic [3:0] context_done;
  logic [1:0] chunk_wait_tag;
  logic chunk_wait;
  logic [3:0][7:0] chunk_b;

  assign chunk_ready = chunk_wait && !context_write_valid;
  assign chunk_buffer = request_buffer[chunk_wait_tag];

  always_comb begin
    context_first = '0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (context_pending[buffer]) begin
        context_first = 2'(buffer);
      end
    end
  end

  assign take_chunk = chunk_ready && chunk_valid;
  assign context_write_index = request_context[buffer_tag[context_select]];

  // the context word is assembled from the buffer and request fields, which stay put while it is offered
  always_comb begin
    logic [1:0] context_tag;
    context_tag = buffer_tag[context_select];
    context_write_data = '0;
    context_write_data.head = buffer_head[context_select];
    context_write_data.outstanding = buffer_last_fragment[context_select] + 12'd1;
    context_write_data.is_read = request_kind[context_tag] == KIND_READ;
    context_write_data.chunk_a = request_chunk[context_tag];
    context_write_data.chunk_b_valid = buffer_chunk_b_taken[context_select];
    context_write_data.chunk_b = buffer_chunk_b_taken[context_select] ? chunk_b[context_tag] : 8'd0;
    context_write_data.residual_good = buffer_residual[context_select];
    context_write_data.transfer_bytes = buffer_transfer_saturated[context_select] ? 32'hffff_ffff
                                        : saturate32(36'(buffer_transfer[context_select]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_write_valid <= 1'b0;
      context_select <= '0;
      context_busy <= 1'b0;
      context_busy_tag <= '0;
      context_pending <= '0;
      context_done <= '0;
    end else begin
      if (context_write_valid && context_write_ready) begin
        context_write_valid <= 1'b0;
        context_pending[context_select] <= 1'b0;
        context_busy <= 1'b1;
        context_busy_tag <= buffer_tag[context_select];
      end else if (!context_write_valid && !context_busy && context_pending != '0) begin
        context_write_valid <= 1'b1;
        context_select <= context_first;
      end
      // a second-chunk update queued behind this write keeps the request waiting
      if (context_write_done) begin
        context_busy <= 1'b0;
        context_done[context_busy_tag] <= !(context_pending[request_buffer[context_busy_tag]]
                                            && buffer_tag[request_buffer[context_busy_tag]] == context_busy_tag);
      end
      if (load_active && setup_step == 2'd2) begin
        context_pending[load_buffer] <= 1'b1;
      end
      if (take_chunk) begin
        context_pending[chunk_buffer] <= 1'b1;
        context_done[chunk_wait_tag] <= 1'b0;
      end
      if (accept) begin
        context_done[accept_tag] <= 1'b0;
      end
    end
  end

  // fragment walk
  logic walking;
  logic walk_hold;
  logic [1:0] walk_tag;
  logic [3:0] walk_lbads;
  logic [6:0][BUFFERS-1:0] walk_boundary_select;
  logic [1:0] walk_next;
  pass_t walk_pass;
  logic [1:0] walk_buffer;
  logic [11:0] walk_remaining;
  logic [34:0] walk_start;
  logic [35:0] walk_cut;
  logic [34:0] walk_transfer;
  logic [35:0] walk_granule;
  logic walk_last;
  logic launch;
  logic [4:0] stage_load;
  logic flush;
  logic consume;
  logic restart;
  pass_t restart_pass;
  logic [1:0] restart_tag;
  logic restart_request;
  pass_t restart_request_pass;
  logic [1:0] restart_request_tag;
  logic initial_start;
  logic start_pass;
  logic [1:0] start_tag;
  pass_t start_kind;
  pass_t initial_kind;
  logic [1:0] next_buffer;
  logic [BUFFERS-1:0] buffer_started;
  logic chain;
  logic chain_next;

  assign launch = walking && stage_load[0] && !flush;
  assign next_buffer = request_buffer[walk_next];

  // the write and issue walk follows the scan walk of the same request without a gap, and the
  // scan verdict reaches the result stage ahead of its first fragment
  assign chain_next = walking && walk_pass == PASS_SCAN;
  assign chain = launch && walk_last && chain_next;

  // one descriptor gives only inline fragments, so such a request needs no scan
  assign initial_kind = (!buffer_transfer_kind[next_buffer] || buffer_entries[next_buffer] == 4'd1) ? PASS_ISSUE : PASS_SCAN;
  assign initial_start = !walk_hold && (!walking || (launch && walk_last && !chain_next)) && !flush
                         && request_alive[walk_next] && buffer_state[next_buffer] == BUFFER_LOADED
                         && buffer_tag[next_buffer] == walk_next && !buffer_started[next_buffer];
  assign start_pass = restart || initial_start || chain;
  assign start_tag = restart ? restart_tag : chain_next ? walk_tag : walk_next;
  assign start_kind = restart ? restart_pass : chain_next ? PASS_WRITE : initial_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      walk_hold <= 1'b0;
      walk_next <= '0;
    end else begin
      if (start_pass) begin
        walking <= 1'b1;
        walk_hold <= 1'b0;
      end else if (flush) begin
        walking <= 1'b0;
        walk_hold <= 1'b1;
      end else if (launch && walk_last) begin
        walking <= 1'b0;
      end
      if (restart) begin
        walk_next <= restart_tag + 2'd1;
      end else if (initial_start) begin
        walk_next <= walk_next + 2'd1;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (start_pass) begin
      walk_tag <= start_tag;
      walk_lbads <= request_lbads[start_tag];
      for (int boundary = 0; boundary < 7; boundary++) begin
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
          walk_boundary_select[boundary][buffer] <= request_buffer[start_tag] == 2'(buffer)
                                                    && 4'(boundary + 1) < buffer_entries[buffer];
        end
      end
      walk_buffer <= request_buffer[start_tag];
      walk_pass <= start_kind;
      walk_remaining <= buffer_last_fragment[request_buffer[start_tag]];
      walk_last <= buffer_last_fragment[request_buffer[start_tag]] == 12'd0;
      walk_start <= '0;
      walk_cut <= buffer_first_cut[request_buffer[start_tag]];
      walk_transfer <= buffer_transfer[request_buffer[start_tag]];
      walk_granule <= 36'd1 << buffer_granule_shift[request_buffer[start_tag]];
    end else if (launch) begin
      walk_remaining <= walk_remaining - 12'd1;
      walk_last <= walk_remaining == 12'd1;
      walk_start <= walk_cut[34:0];
      walk_cut <= walk_cut + walk_granule;
    end
  end

  // stage 1: fragment bounds, with the low halves of the boundary compares done ahead
  logic [34:0] walk_end;
  logic [6:0][17:0] walk_prefix_low;

  assign walk_end = walk_last ? walk_transfer : walk_cut[34:0];

  always_comb begin
    for (int boundary = 0; boundary < 7; boundary++) begin
      walk_prefix_low[boundary] = '0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (walk_boundary_select[boundary][buffer]) begin
          walk_prefix_low[boundary] = walk_prefix_low[boundary] | buffer_prefix[buffer][boundary][17:0];
        end
      end
    end
  end

  logic stage1_valid;
  logic [1:0] stage1_tag;
  logic [3:0] stage1_lbads;
  logic [1:0] stage1_buffer;
  pass_t stage1_pass;
  logic [34:0] stage1_start;
  logic [34:0] stage1_end;
  logic [6:0] stage1_start_low_passed;
  logic [6:0] stage1_end_low_passed;
  logic stage1_last;

  // stage 2: first and last descriptor
  logic stage2_valid;
  logic [1:0] stage2_tag;
  logic [3:0] stage2_lbads;
  logic [1:0] stage2_buffer;
  pass_t stage2_pass;
  logic [34:0] stage2_start;
  logic [34:0] stage2_end;
  logic [31:0] stage2_bytes;
  logic [2:0] stage2_first;
  logic [2:0] stage2_final;
  logic stage2_last;

  // stage 3: their prefix sums and address
  logic stage3_valid;
  logic [1:0] stage3_tag;
  logic [3:0] stage3_lbads;
  logic [31:0] stage3_slba_high;
  logic [1:0] stage3_buffer;
  pass_t stage3_pass;
  logic [34:0] stage3_start;
  logic [34:0] stage3_end;
  logic [31:0] stage3_bytes;
  logic [34:0] stage3_first_base;
  logic [31:0] stage3_first_limit;
  logic [31:0] stage3_final_base;
  logic [34:0] stage3_final_limit;
  logic [63:0] stage3_first_address;
  logic [2:0] stage3_first;
  logic [2:0] stage3_final;
  logic stage3_last;

  // stage 4: offsets inside the first and last descriptor
  logic stage4_valid;
  logic [1:0] stage4_tag;
  logic [1:0] stage4_buffer;
  pass_t stage4_pass;
  logic [31:0] stage4_start_blocks;
  logic [22:0] stage4_blocks;
  logic [31:0] stage4_offset;
  logic [31:0] stage4_head_length;
  logic [31:0] stage4_tail_length;
  logic [31:0] stage4_bytes;
  logic stage4_misaligned;
  logic stage4_stop;
  logic [63:0] stage4_first_address;
  logic [31:0] stage4_first_address_high_next;
  logic [63:0] stage4_slba;
  logic [31:0] stage4_slba_high_next;
  logic [2:0] stage4_first;
  logic [2:0] stage4_final;
  logic stage4_last;
  logic stage4_drop;
  logic stage4_skip;
  logic [3:0] issuing;

  // result
  logic result_valid;
  logic [1:0] result_tag;
  logic [1:0] result_flag_tag;
  logic [1:0] result_record_tag;
  pass_t result_pass;
  logic [1:0] result_buffer;
  logic [31:0] result_inline_low;
  logic [31:0] result_inline_high;
  logic [31:0] result_slba_low;
  logic [31:0] result_slba_high;
  logic [32:0] inline_low_sum;
  logic [32:0] slba_low_sum;
  logic [15:0] result_blocks_minus1;
  logic [31:0] result_bytes;
  logic [31:0] result_head_length;
  logic [31:0] result_tail_length;
  logic [2:0] result_first;
  logic [2:0] result_final;
  logic [3:0] result_count;
  logic result_multiple;
  logic result_misaligned;
  logic result_last;
  logic result_stop;

  // each stage moves up when the next one is free or moving, so gaps close behind a held result.
  // The terms are written out flat so that consume is the last input of each enable.
  assign stage_load[4] = !result_valid || consume;
  assign stage_load[3] = !stage4_valid || stage4_skip || !result_valid || consume;
  assign stage_load[2] = !stage3_valid || !stage4_valid || stage4_skip || !result_valid || consume;
  assign stage_load[1] = !stage2_valid || !stage3_valid || !stage4_valid || stage4_skip || !result_valid || consume;
  assign stage_load[0] = !stage1_valid || !stage2_valid || !stage3_valid || !stage4_valid || stage4_skip || !result_valid || consume;
  // The pipe gate's enable is start_pass written out without the terms that cannot change it: chain
  // and the launch term of initial_start need walking, and flush needs result_valid, each already a
  // term of the enable. It is the same function of the flops, through fewer levels of logic.
  logic walk_ready;

  assign walk_ready = !walk_hold && request_alive[walk_next] && buffer_state[next_buffer] == BUFFER_LOADED
                      && buffer_tag[next_buffer] == walk_next && !buffer_started[next_buffer];
  assign pipe_enable = walking || restart || walk_ready || stage1_valid || stage2_valid || stage3_valid
                       || stage4_valid || result_valid;

  // buffer and entry selects travel as one-hot flags, one set per boundary or per use, so no
  // single select flop drives a whole 24-way mux.
  logic [6:0][BUFFERS-1:0] stage1_boundary_select;
  logic [6:0] start_passed;
  logic [6:0] end_passed;
  logic [6:0][34:0] boundary_prefix;
  logic [BUFFERS-1:0][7:0] first_select;
  logic [BUFFERS-1:0][7:0] final_select;
  logic [BUFFERS-1:0][7:0] stage2_first_select;
  logic [BUFFERS-1:0][7:0] stage2_final_select;
  logic [34:0] select_first_base;
  logic [34:0] select_first_limit;
  logic [34:0] select_final_base;
  logic [34:0] select_final_limit;
  logic [63:0] select_first_address;

  always_comb begin
    for (int boundary = 0; boundary < 7; boundary++) begin
      boundary_prefix[boundary] = '0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (stage1_boundary_select[boundary][buffer]) begin
          boundary_prefix[boundary] = boundary_prefix[boundary] | buffer_prefix[buffer][boundary];
        end
      end
      start_passed[boundary] = (stage1_boundary_select[boundary] != '0)
                               && (boundary_prefix[boundary][34:18] < stage1_start[34:18]
                                   || (boundary_prefix[boundary][34:18] == stage1_start[34:18]
                                       && stage1_start_low_passed[boundary]));
      end_passed[boundary] = (stage1_boundary_select[boundary] != '0)
                             && (boundary_prefix[boundary][34:18] < stage1_end[34:18]
                                 || (boundary_prefix[boundary][34:18] == stage1_end[34:18]
                                     && stage1_end_low_passed[boundary]));
    end
    // the one-hot selects come straight from the edges of the thermometer codes
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int entry = 0; entry < 8; entry++) begin
        first_select[buffer][entry] = stage1_buffer == 2'(buffer) && (entry == 0 || start_passed[(entry + 6) % 7])
                                      && (entry == 7 || !start_passed[entry % 7]);
        final_select[buffer][entry] = stage1_buffer == 2'(buffer) && (entry == 0 || end_passed[(entry + 6) % 7])
                                      && (entry == 7 || !end_passed[entry % 7]);
      end
    end
  end

  always_comb begin
    select_first_base = '0;
    select_first_limit = '0;
    select_final_base = '0;
    select_final_limit = '0;
    select_first_address = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (stage2_first_select[buffer][entry]) begin
          select_first_limit = select_first_limit | buffer_prefix[buffer][entry];
          select_first_address = select_first_address | buffer_address[buffer][entry];
          if (entry != 0) begin
            select_first_base = select_first_base | buffer_prefix[buffer][(entry + 7) % 8];
          end
        end
        if (stage2_final_select[buffer][entry]) begin
          select_final_limit = select_final_limit | buffer_prefix[buffer][entry];
          if (entry != 0) begin
            select_final_base = select_final_base | buffer_prefix[buffer][(entry + 7) % 8];
          end
        end
      end
    end
  end

  // the prefix sums never decrease, so the flags form a thermometer code
  function automatic logic [2:0] thermometer_index(input logic [6:0] code);
    thermometer_index[2] = code[3];
    thermometer_index[1] = (code[1] & ~code[3]) | code[5];
    thermometer_index[0] = (code[0] & ~code[1]) | (code[2] & ~code[3]) | (code[4] & ~code[5]) | code[6];
  endfunction

  // the 64-bit sums add the low halves and select a pre-incremented upper half
  assign inline_low_sum = 33'(stage4_first_address[31:0]) + 33'(stage4_offset);

  // a request issued from its scan passes its second walk through without a result
  assign stage4_drop = stage4_pass == PASS_WRITE && issuing[stage4_tag];
  assign stage4_skip = stage4_drop && !stage4_last;
  assign slba_low_sum = 33'(stage4_slba[31:0]) + 33'(stage4_start_blocks);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (stage_load[0]) begin
        stage1_valid <= launch;
      end
      if (stage_load[1]) begin
        stage2_valid <= stage1_valid;
      end
      if (stage_load[2]) begin
        stage3_valid <= stage2_valid;
      end
      if (stage_load[3]) begin
        stage4_valid <= stage3_valid;
      end
      if (stage_load[4]) begin
        result_valid <= stage4_valid && !stage4_drop;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (stage_load[0]) begin
      stage1_tag <= walk_tag;
      stage1_lbads <= walk_lbads;
      stage1_buffer <= walk_buffer;
      stage1_boundary_select <= walk_boundary_select;
      stage1_pass <= walk_pass;
      stage1_start <= walk_start;
      stage1_end <= walk_end;
      for (int boundary = 0; boundary < 7; boundary++) begin
        stage1_start_low_passed[boundary] <= walk_prefix_low[boundary] <= walk_start[17:0];
        stage1_end_low_passed[boundary] <= walk_prefix_low[boundary] < walk_end[17:0];
      end
      stage1_last <= walk_last;
    end

    if (stage_load[1]) begin
      stage2_tag <= stage1_tag;
      stage2_lbads <= stage1_lbads;
      stage2_buffer <= stage1_buffer;
      stage2_pass <= stage1_pass;
      stage2_start <= stage1_start;
      stage2_end <= stage1_end;
      stage2_bytes <= stage1_end[31:0] - stage1_start[31:0];
      stage2_first <= thermometer_index(start_passed);
      stage2_first_select <= first_select;
      stage2_final_select <= final_select;
      stage2_final <= thermometer_index(end_passed);
      stage2_last <= stage1_last;
    end

    if (stage_load[2]) begin
      stage3_tag <= stage2_tag;
      stage3_lbads <= stage2_lbads;
      stage3_slba_high <= request_slba[stage2_tag][63:32];
      stage3_buffer <= stage2_buffer;
      stage3_pass <= stage2_pass;
      stage3_start <= stage2_start;
      stage3_end <= stage2_end;
      stage3_bytes <= stage2_bytes;
      stage3_first_base <= select_first_base;
      stage3_first_limit <= 32'(select_first_limit);
      stage3_final_base <= 32'(select_final_base);
      stage3_final_limit <= select_final_limit;
      stage3_first_address <= select_first_address;
      stage3_first <= stage2_first;
      stage3_final <= stage2_final;
      stage3_last <= stage2_last;
    end

    if (stage_load[3]) begin
      stage4_tag <= stage3_tag;
      stage4_buffer <= stage3_buffer;
      stage4_pass <= stage3_pass;
      stage4_start_blocks <= 32'(stage3_start >> stage3_lbads);
      stage4_blocks <= 23'(stage3_bytes >> stage3_lbads);
      stage4_offset <= stage3_start[31:0] - stage3_first_base[31:0];
      stage4_head_length <= stage3_first_limit - stage3_start[31:0];
      stage4_tail_length <= stage3_end[31:0] - stage3_final_base;
      stage4_bytes <= stage3_bytes;
      stage4_misaligned <= stage3_first != stage3_final
                           && !(stage3_start == stage3_first_base && stage3_end == stage3_final_limit);
      stage4_first_address <= stage3_first_address;
      stage4_first_address_high_next <= stage3_first_address[63:32] + 32'd1;
      stage4_slba <= {stage3_slba_high, request_slba[stage3_tag][31:0]};
      stage4_slba_high_next <= stage3_slba_high + 32'd1;
      stage4_first <= stage3_first;
      stage4_final <= stage3_final;
      stage4_last <= stage3_last;
      stage4_stop <= stage3_last || (4'(stage3_first) == request_entries[stage3_tag] - 4'd1);
    end

    // second copy of the tag for the per-request flags. It loads only with a valid result, which
    // keeps synthesis from merging it with result_tag.
    if (stage_load[4] && stage4_valid) begin
      result_flag_tag <= stage4_tag;
    end

    if (stage_load[4]) begin
      result_tag <= stage4_tag;
      result_buffer <= stage4_buffer;
      result_pass <= stage4_pass;
      result_inline_low <= inline_low_sum[31:0];
      result_inline_high <= inline_low_sum[32] ? stage4_first_address_high_next : stage4_first_address[63:32];
      result_slba_low <= slba_low_sum[31:0];
      result_slba_high <= slba_low_sum[32] ? stage4_slba_high_next : stage4_slba[63:32];
      result_blocks_minus1 <= 16'(stage4_blocks - 23'd1);
      result_bytes <= stage4_bytes;
      result_head_length <= stage4_head_length;
      result_tail_length <= stage4_tail_length;
      result_first <= stage4_first;
      result_final <= stage4_final;
      result_count <= 4'(stage4_final - stage4_first) + 4'd1;
      result_multiple <= stage4_first != stage4_final;
      result_misaligned <= stage4_misaligned;
      result_last <= stage4_last;
      result_stop <= stage4_stop;
    end
  end

  // a third copy feeds the submission record. Its reset only keeps synthesis from merging it.
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      result_record_tag <= '0;
    end else if (stage_load[4]) begin
      result_record_tag <= stage4_tag;
    end
  end

  logic [63:0] inline_address;
  logic [63:0] fragment_slba;

  assign inline_address = {result_inline_high, result_inline_low};
  assign fragment_slba = {result_slba_high, result_slba_low};

  // per request pass state
  logic [3:0] scan_first;
  logic [3:0] rewrite;
  logic [3:0] needs_chunk_b;
  logic [3:0] pack_in_b;
  logic [3:0][3:0] pack_next;

  logic result_scan;
  logic result_write;
  logic result_issue;
  logic result_issuing;
  logic result_scan_first;
  logic result_rewrite;
  logic result_needs_chunk_b;
  logic result_pack_in_b;
  logic [3:0] result_pack_next;

  logic chunk_hold;

  assign result_scan = result_valid && result_pass == PASS_SCAN && !result_issuing;
  assign result_write = result_valid && result_pass == PASS_WRITE && result_rewrite && result_multiple;
  assign result_issue = result_valid && (result_pass != PASS_SCAN || result_issuing);

  // lists that go to a second chunk wait for it, and the context update that carries it
  assign chunk_hold = chunk_wait && chunk_wait_tag == result_flag_tag;

  // list placement in rewrite mode, replayed identically in every pass
  logic place_in_b;
  logic [2:0] place_entry;
  logic [3:0] place_end;

  assign place_in_b = result_pack_in_b || (result_pack_next + result_count > 4'd8);
  assign place_entry = (place_in_b && !result_pack_in_b) ? 3'd0 : result_pack_next[2:0];
  assign place_end = 4'(place_entry) + result_count;

  // scan verdict
  logic scan_rewrite;
  logic scan_needs_chunk_b;
  logic early_issue;

  assign scan_rewrite = result_rewrite || result_misaligned;
  assign scan_needs_chunk_b = result_needs_chunk_b || (result_multiple && place_in_b);

  // when the scan stops within its first two fragments and neither needs a rewrite, the results
  // are issued as they stand and the second walk is dropped at stage 4. The walker launches a
  // pass without gaps, so the fragment behind the first one of a walk is always its second.
  assign early_issue = result_scan && result_scan_first && !result_misaligned
                       && (result_stop || (stage4_valid && stage4_stop && !stage4_misaligned));

  // list writes
  logic [3:0] list_step;
  logic list_complete;
  logic load_write;
  logic [2:0] list_descriptor;
  logic [4:0] writes_loaded;
  logic [4:0] writes_performed;
  logic [4:0] writes_performed_next;
  logic writes_clear;
  logic [3:0] select_step;
  logic select_valid;
  logic select_take;
  logic preselect;
  logic fetch_valid;
  logic fetch_take;
  logic [BUFFERS-1:0][7:0] list_select;
  logic [BUFFERS-1:0][7:0] list_address_select;
  logic [BUFFERS-1:0][7:0] list_base_select;
  logic [31:0] list_limit;
  logic [31:0] list_base;
  logic [63:0] list_address;

  // Entries after the first are selected and then fetched from the buffer in two small stages
  // ahead of the write, which keeps the wide mux and the subtraction out of one cycle. The first
  // entry comes from the result itself.
  assign list_descriptor = result_first + list_step[2:0];
  assign list_complete = list_step == result_count;
  assign load_write = result_write && !chunk_hold && !list_complete && (list_step == 4'd0 || fetch_valid)
                      && (!write_valid || write_ready);
  assign fetch_take = select_valid && (!fetch_valid || (load_write && list_step != 4'd0));
  assign select_take = result_write && select_step < result_count && (!select_valid || fetch_take);

  // the second entry of a list is selected while its fragment moves into the result stage
  assign preselect = stage_load[4] && stage4_valid && stage4_pass == PASS_WRITE && stage4_first != stage4_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      list_step <= '0;
      select_step <= 4'd1;
      select_valid <= 1'b0;
      fetch_valid <= 1'b0;
      writes_loaded <= '0;
      writes_performed <= '0;
    end else begin
      if (load_write) begin
        write_valid <= 1'b1;
      end else if (write_ready) begin
        write_valid <= 1'b0;
      end
      if (consume) begin
        list_step <= '0;
      end else if (load_write) begin
        list_step <= list_step + 4'd1;
      end
      if (stage_load[4]) begin
        select_step <= preselect ? 4'd2 : 4'd1;
        select_valid <= preselect;
        fetch_valid <= 1'b0;
      end else begin
        if (select_take) begin
          select_step <= select_step + 4'd1;
          select_valid <= 1'b1;
        end else if (fetch_take) begin
          select_valid <= 1'b0;
        end
        if (fetch_take) begin
          fetch_valid <= 1'b1;
        end else if (load_write && list_step != 4'd0) begin
          fetch_valid <= 1'b0;
        end
      end
      writes_loaded <= writes_loaded + 5'(load_write);
      writes_performed <= writes_performed_next;
    end
  end

  always_ff @(posedge pipe_clk) begin
    // the selects are copied per field to split the fan-out. The address copy clears once fetched,
    // so that synthesis keeps it apart from the limit copy.
    if (preselect) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int entry = 0; entry < 8; entry++) begin
          list_address_select[buffer][entry] <= stage4_buffer == 2'(buffer) && 3'(stage4_first + 3'd1) == 3'(entry);
          list_select[buffer][entry] <= stage4_buffer == 2'(buffer) && 3'(stage4_first + 3'd1) == 3'(entry);
          list_base_select[buffer][entry] <= stage4_buffer == 2'(buffer) && stage4_first == 3'(entry);
        end
      end
    end else if (select_take) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int entry = 0; entry < 8; entry++) begin
          list_address_select[buffer][entry] <= result_buffer == 2'(buffer) && 3'(result_first + select_step[2:0]) == 3'(entry);
        end
      end
    end else if (fetch_take) begin
      list_address_select <= '0;
    end
    if (select_take && !preselect) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int entry = 0; entry < 8; entry++) begin
          list_select[buffer][entry] <= result_buffer == 2'(buffer) && 3'(result_first + select_step[2:0]) == 3'(entry);
          list_base_select[buffer][entry] <= entry < 7 && result_buffer == 2'(buffer)
                                              && 3'(result_first + select_step[2:0]) == 3'(entry + 1);
        end
      end
    end
    if (fetch_take) begin
      list_limit <= '0;
      list_base <= '0;
      list_address <= '0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int entry = 0; entry < 8; entry++) begin
          if (list_select[buffer][entry]) begin
            list_limit <= buffer_prefix[buffer][entry][31:0];
          end
          if (list_address_select[buffer][entry]) begin
            list_address <= buffer_address[buffer][entry];
          end
          if (list_base_select[buffer][entry]) begin
            list_base <= buffer_prefix[buffer][entry][31:0];
          end
        end
      end
    end
    if (load_write) begin
      write_address <= {place_in_b ? chunk_b[result_tag] : request_chunk[result_tag], place_entry + list_step[2:0]};
      write_data <= '0;
      if (list_step == 4'd0) begin
        write_data[63:0] <= inline_address;
        write_data[95:64] <= result_head_length;
      end else if (list_descriptor == result_final) begin
        write_data[63:0] <= list_address;
        write_data[95:64] <= result_tail_length;
      end else begin
        write_data[63:0] <= list_address;
        write_data[95:64] <= list_limit - list_base;
      end
    end
  end

  assign writes_performed_next = writes_performed + 5'(write_done);
  assign writes_clear = writes_loaded == writes_performed;

  // cid and submission
  logic cid_taken;
  logic [9:0] cid_held;
  logic [1:0] queued;
  logic queue_head;
  logic queue_tail;
  submission_t [1:0] queue;
  submission_t record;

  assign cid_ready = (result_issue || early_issue) && !cid_taken && !chunk_hold && context_done[result_flag_tag];
  assign cid_write_valid = result_issue && cid_taken && queued != 2'd2 && (!result_write || list_complete);
  assign cid_write_index = cid_held;
  // the entry keeps the tag that the record's cid is built with in the same cycle
  assign cid_write_data = {17'd0, cid_tag, request_context[result_tag]};
  assign cid_write_pending = cid_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      cid_taken <= 1'b0;
    end else if (cid_write_valid && cid_write_ready) begin
      cid_taken <= 1'b0;
    end else if (cid_valid && cid_ready) begin
      cid_taken <= 1'b1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (cid_valid && cid_ready) begin
      cid_held <= cid_index;
    end
  end

  always_comb begin
    record = '0;
    record.cid = {cid_tag, cid_held};
    record.nsid = request_nsid[result_record_tag];
    case (request_kind[result_record_tag])
      KIND_READ, KIND_WRITE: begin
        record.opcode = (request_kind[result_record_tag] == KIND_READ) ? NVME_READ : NVME_WRITE;
        record.slba = fragment_slba;
        record.blocks_minus1 = result_blocks_minus1;
        record.fua = request_fua[result_record_tag];
        if (!result_multiple) begin
          record.sgl_address = inline_address;
          record.sgl_length = result_bytes;
        end else if (result_rewrite) begin
          record.sgl_list = 1'b1;
          record.sgl_address = {sgl_base, place_in_b ? chunk_b[result_record_tag] : request_chunk[result_record_tag], place_entry, 4'd0};
          record.sgl_length = {24'd0, result_count, 4'd0};
        end else begin
          record.sgl_list = 1'b1;
          record.sgl_address = {sgl_base, request_chunk[result_record_tag], result_first, 4'd0};
          record.sgl_length = {24'd0, result_count, 4'd0};
        end
      end
      KIND_DSM: begin
        record.opcode = NVME_DSM;
        record.sgl_address = {sgl_base, request_chunk[result_record_tag], 3'd0, 4'd0};
        record.sgl_length = {24'd0, request_entries[result_record_tag], 4'd0};
        record.ranges_minus1 = 8'(request_entries[result_record_tag] - 4'd1);
      end
      default: begin
        record.opcode = NVME_FLUSH;
      end
    endcase
  end

  // cid write dones can come back out of order from the banked store, so a record is marked
  // ready only once every cid write issued before it is done
  logic [1:0] cid_writes_open;
  logic [1:0] cid_writes_open_next;
  logic [1:0] queue_valid;
  logic [1:0] queue_ready;
  logic [1:0] queue_lists_done;
  logic [1:0][4:0] queue_lists_mark;
  logic push;
  logic pop;

  assign push = cid_write_valid & cid_write_ready;
  assign pop = submission_valid & submission_ready;
  assign cid_writes_open_next = cid_writes_open + 2'(push) - 2'(cid_write_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      cid_writes_open <= '0;
      queue_valid <= '0;
      queue_ready <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_lists_done <= '0;
    end else begin
      cid_writes_open <= cid_writes_open_next;
      if (push) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (push && queue_tail == 1'(slot)) begin
          queue_valid[slot] <= 1'b1;
          queue_ready[slot] <= 1'b0;
          queue_lists_done[slot] <= !result_write || writes_performed_next == writes_loaded;
        end else if (pop && queue_head == 1'(slot)) begin
          queue_valid[slot] <= 1'b0;
          queue_ready[slot] <= 1'b0;
        end else if (cid_writes_open_next == 2'd0) begin
          queue_ready[slot] <= queue_valid[slot];
        end
        if (!(push && queue_tail == 1'(slot)) && writes_performed_next == queue_lists_mark[slot]) begin
          queue_lists_done[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (push) begin
      queue[queue_tail] <= record;
      queue_lists_mark[queue_tail] <= writes_loaded;
    end
  end

  assign queued = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  // a rewritten list is performed in the store before the submission that points at it leaves
  assign submission_valid = queue_ready[queue_head] && queue_lists_done[queue_head];
  assign submission = queue[queue_head];

  // result sequencing
  always_comb begin
    consume = 1'b0;
    flush = 1'b0;
    restart_request = 1'b0;
    restart_request_pass = PASS_ISSUE;
    restart_request_tag = result_flag_tag;
    if (result_scan) begin
      consume = !early_issue;
      flush = consume && result_stop && !result_last;
      restart_request = flush;
      restart_request_pass = scan_rewrite ? PASS_WRITE : PASS_ISSUE;
    end else if (result_issue) begin
      consume = cid_write_valid && cid_write_ready;
    end
  end

  // the restart is taken a cycle after the flush, which keeps the result decode out of the walk setup
  always_ff @(posedge clk) begin
    if (reset) begin
      restart <= 1'b0;
    end else begin
      restart <= restart_request;
    end
    restart_pass <= restart_request_pass;
    restart_tag <= restart_request_tag;
  end

  logic [3:0] issuing_update;
  logic [3:0] scan_first_update;
  logic [3:0] rewrite_update;
  logic [3:0] needs_chunk_b_update;
  logic [3:0] pack_in_b_update;
  logic [3:0][3:0] pack_next_update;
  logic [1:0] result_state_tag;

  always_comb begin
    issuing_update = issuing;
    scan_first_update = scan_first;
    rewrite_update = rewrite;
    needs_chunk_b_update = needs_chunk_b;
    pack_in_b_update = pack_in_b;
    pack_next_update = pack_next;
    if (result_scan && consume) begin
      rewrite_update[result_flag_tag] = scan_rewrite;
      needs_chunk_b_update[result_flag_tag] = scan_needs_chunk_b;
    end
    if (consume) begin
      scan_first_update[result_flag_tag] = 1'b0;
    end
    if (early_issue) begin
      issuing_update[result_flag_tag] = 1'b1;
    end
    if (consume && result_multiple) begin
      pack_in_b_update[result_flag_tag] = place_in_b;
      pack_next_update[result_flag_tag] = place_end;
    end
    // the placement is replayed from the start by the walk behind the scan
    if (result_scan && consume && result_stop) begin
      pack_in_b_update[result_flag_tag] = 1'b0;
      pack_next_update[result_flag_tag] = '0;
    end
    if (start_pass && !chain) begin
      issuing_update[start_tag] = 1'b0;
      scan_first_update[start_tag] = 1'b1;
      pack_in_b_update[start_tag] = 1'b0;
      pack_next_update[start_tag] = '0;
      if (start_kind == PASS_SCAN) begin
        rewrite_update[start_tag] = 1'b0;
        needs_chunk_b_update[start_tag] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= '0;
      scan_first <= '0;
      rewrite <= '0;
      needs_chunk_b <= '0;
      pack_in_b <= '0;
      pack_next <= '0;
      chunk_wait <= 1'b0;
      chunk_wait_tag <= '0;
    end else begin
      issuing <= issuing_update;
      scan_first <= scan_first_update;
      rewrite <= rewrite_update;
      needs_chunk_b <= needs_chunk_b_update;
      pack_in_b <= pack_in_b_update;
      pack_next <= pack_next_update;
      if (result_scan && consume && result_stop && scan_rewrite && scan_needs_chunk_b) begin
        chunk_wait <= 1'b1;
        chunk_wait_tag <= result_tag;
      end else if (take_chunk) begin
        chunk_wait <= 1'b0;
      end
    end
  end

  // the result keeps its own copy of its request's flags, following every update, so the
  // sequencing below reads flops instead of a tag-indexed mux
  assign result_state_tag = stage_load[4] ? stage4_tag : result_flag_tag;

  always_ff @(posedge clk) begin
    result_issuing <= issuing_update[result_state_tag];
    result_scan_first <= scan_first_update[result_state_tag];
    result_rewrite <= rewrite_update[result_state_tag];
    result_needs_chunk_b <= needs_chunk_b_update[result_state_tag];
    result_pack_in_b <= pack_in_b_update[result_state_tag];
    result_pack_next <= pack_next_update[result_state_tag];
  end

  always_ff @(posedge load_clk) begin
    if (take_chunk) begin
      chunk_b[chunk_wait_tag] <= chunk_index;
    end
  end

  // a buffer is released once the final pass has read it and no older request can still flush
  // the pipeline, because a flush sends the younger requests back to their first pass.
  logic [3:0] unsettled;
  logic [1:0] retire_tag;
  logic [BUFFERS-1:0] older_unsettled;
  logic [BUFFERS-1:0] buffer_walked;
  pass_t [BUFFERS-1:0] buffer_walk_pass;
  logic [BUFFERS-1:0] buffer_final;
  logic [BUFFERS-1:0] buffer_in_use;
  logic [BUFFERS-1:0] buffer_younger;
  logic [BUFFERS-1:0] buffer_flushed;
  logic [BUFFERS-1:0] buffer_retired;
  logic retire;
  logic [1:0] retire_buffer;
  logic [BUFFERS-1:0] release_buffer;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      buffer_final[buffer] = buffer_walked[buffer] && buffer_walk_pass[buffer] != PASS_SCAN;
      // the list writes read the buffer from the result stage
      buffer_in_use[buffer] = (stage1_valid && stage1_buffer == 2'(buffer)) || (stage2_valid && stage2_buffer == 2'(buffer))
                              || (stage3_valid && stage3_buffer == 2'(buffer))
                              || (stage4_valid && stage4_buffer == 2'(buffer) && stage4_pass == PASS_WRITE)
                              || (result_write && result_buffer == 2'(buffer));
      buffer_younger[buffer] = !buffer_retired[buffer] && 2'(buffer_tag[buffer] - retire_tag) > 2'(result_tag - retire_tag);
      buffer_flushed[buffer] = !buffer_retired[buffer] && 2'(buffer_tag[buffer] - retire_tag) >= 2'(result_tag - retire_tag);
      older_unsettled[buffer] = 1'b0;
      for (int tag = 0; tag < 4; tag++) begin
        if (unsettled[tag] && 2'(2'(tag) - retire_tag) < 2'(buffer_tag[buffer] - retire_tag)) begin
          older_unsettled[buffer] = 1'b1;
        end
      end
      release_buffer[buffer] = buffer_state[buffer] == BUFFER_LOADED
                               && (buffer_retired[buffer] || (buffer_final[buffer] && !buffer_in_use[buffer]
                                                              && !older_unsettled[buffer]))
                               && !context_pending[buffer] && !(context_write_valid && context_select == 2'(buffer));
    end
  end

  // requests retire in order, the last fragment of an issued scan when it leaves the walk behind it
  assign retire = (result_issue && consume && result_last && result_pass != PASS_SCAN)
                  || (stage_load[4] && stage4_valid && stage4_drop && stage4_last && !flush);
  assign retire_buffer = request_buffer[retire_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_state <= {BUFFERS{BUFFER_FREE}};
      buffer_walked <= '0;
      buffer_started <= '0;
      buffer_retired <= '0;
      request_alive <= '0;
      unsettled <= '0;
      retire_tag <= '0;
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (accept && free_buffer == 2'(buffer)) begin
          buffer_retired[buffer] <= 1'b0;
        end else if (retire && retire_buffer == 2'(buffer) && buffer_tag[buffer] == retire_tag) begin
          buffer_retired[buffer] <= 1'b1;
        end
        if (accept && free_buffer == 2'(buffer)) begin
          buffer_state[buffer] <= BUFFER_LOADING;
        end else if (loaded[buffer]) begin
          buffer_state[buffer] <= BUFFER_LOADED;
        end else if (release_buffer[buffer]) begin
          buffer_state[buffer] <= BUFFER_FREE;
        end
        if ((start_pass && request_buffer[start_tag] == 2'(buffer)) || (accept && free_buffer == 2'(buffer))) begin
          buffer_walked[buffer] <= 1'b0;
        end else if (flush && buffer_flushed[buffer]) begin
          // the flushed walks start again, the scanned request's own at once and the younger ones later
          buffer_walked[buffer] <= 1'b0;
        end else if (launch && walk_last && walk_buffer == 2'(buffer)) begin
          buffer_walked[buffer] <= 1'b1;
        end
        if (accept && free_buffer == 2'(buffer)) begin
          buffer_started[buffer] <= 1'b0;
        end else if (start_pass && request_buffer[start_tag] == 2'(buffer)) begin
          buffer_started[buffer] <= 1'b1;
        end else if (flush && buffer_younger[buffer]) begin
          buffer_started[buffer] <= 1'b0;
        end
      end
      if (accept) begin
        request_alive[accept_tag] <= 1'b1;
        unsettled[accept_tag] <= 1'b1;
      end
      if (early_issue || (result_scan && consume && result_stop)) begin
        unsettled[result_tag] <= 1'b0;
      end
      if (start_pass && !chain && start_kind != PASS_SCAN) begin
        unsettled[start_tag] <= 1'b0;
      end
      if (retire) begin
        request_alive[retire_tag] <= 1'b0;
        retire_tag <= retire_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge load_clk) begin
    if (accept) begin
      buffer_tag[free_buffer] <= accept_tag;
      request_buffer[accept_tag] <= free_buffer;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (launch && walk_last) begin
      buffer_walk_pass[walk_buffer] <= walk_pass;
    end
  end

  assign idle = request_alive == '0 && buffer_state == {BUFFERS{BUFFER_FREE}} && !load_active && queued == 2'd0
                && writes_clear && !context_busy && !context_write_valid && context_pending == '0;

endmodule
