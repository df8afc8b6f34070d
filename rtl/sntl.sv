module sntl
  import sntl_pkg::*;
#(
  parameter int N_ENGINES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic req_valid,
  output logic req_ready,
  input  logic [255:0] req_data,
  input  logic req_last,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [255:0] rsp_data,
  output logic rsp_last,

  output logic sq_valid,
  input  logic sq_ready,
  output logic [511:0] sq_data,

  input  logic dsr_valid,
  output logic dsr_ready,
  input  logic [10:0] dsr_addr,
  output logic dsr_rvalid,
  output logic [127:0] dsr_rdata,

  input  logic cq_valid,
  input  logic [127:0] cq_data,
  output logic cq_credit,

  input  logic [5:0] ring_node_id,
  input  logic ring_in_valid,
  input  logic [63:0] ring_in_frame,
  output logic ring_out_valid,
  output logic [63:0] ring_out_frame,

  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic reset;
  logic ring_reset;

  sntl_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  sntl_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .reset(ring_reset)
  );

  // register ring
  logic access_request;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic access_error;
  logic core_in_reset;

  sntl_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_in_reset(core_in_reset)
  );

  // configuration
  logic enable;
  logic [5:0] cid_tag;
  logic [63:15] sgl_base;
  logic [63:0] ns_enable;
  logic credits_granted;
  logic block_idle;

  logic event_request;
  logic event_response;
  logic event_submission;
  logic event_completion;
  logic event_dropped;
  logic event_rejected;
  logic event_nvme_error;

  logic ns_access_valid;
  logic ns_access_ready;
  logic ns_access_write;
  logic [6:0] ns_access_address;
  logic [63:0] ns_access_write_data;
  logic ns_access_done;
  logic [63:0] ns_access_read_data;

  sntl_regs u_regs (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_in_reset(core_in_reset),
    .enable(enable),
    .cid_tag(cid_tag),
    .sgl_base(sgl_base),
    .ns_enable(ns_enable),
    .credits_granted(credits_granted),
    .block_idle(block_idle),
    .event_request(event_request),
    .event_response(event_response),
    .event_submission(event_submission),
    .event_completion(event_completion),
    .event_dropped(event_dropped),
    .event_rejected(event_rejected),
    .event_nvme_error(event_nvme_error),
    .ns_access_valid(ns_access_valid),
    .ns_access_ready(ns_access_ready),
    .ns_access_write(ns_access_write),
    .ns_access_address(ns_access_address),
    .ns_access_write_data(ns_access_write_data),
    .ns_access_done(ns_access_done),
    .ns_access_read_data(ns_access_read_data)
  );

  // free lists
  localparam int CHUNK_CLIENTS = N_ENGINES + 1;

  logic [CHUNK_CLIENTS-1:0] chunk_alloc_valid;
  logic [CHUNK_CLIENTS-1:0] chunk_alloc_ready;
  logic [CHUNK_CLIENTS-1:0][7:0] chunk_alloc_index;
  logic [2:0] chunk_free_valid;
  logic [2:0][7:0] chunk_free_index;
  logic chunks_all_free;

  // client 0 is the parser, refilled only while every engine holds a spare chunk
  sntl_freelist #(
    .ENTRIES(N_CHUNKS),
    .CLIENTS(CHUNK_CLIENTS),
    .FREE_PORTS(3),
    .ROTATE_BITS(3),
    .RESERVE_FOR_CLIENT0(1)
  ) u_chunk_list (
    .clk(clk),
    .reset(reset),
    .alloc_valid(chunk_alloc_valid),
    .alloc_ready(chunk_alloc_ready),
    .alloc_index(chunk_alloc_index),
    .free_valid(chunk_free_valid),
    .free_index(chunk_free_index),
    .query_index('0),
    .query_allocated(),
    .all_free(chunks_all_free)
  );

  logic context_alloc_valid;
  logic context_alloc_ready;
  logic [8:0] context_alloc_index;
  logic context_free_valid;
  logic [8:0] context_free_index;
  logic contexts_all_free;

  sntl_freelist #(
    .ENTRIES(N_CONTEXTS),
    .CLIENTS(1),
    .FREE_PORTS(1),
    .ROTATE_BITS(0),
    .RESERVE_FOR_CLIENT0(0)
  ) u_context_list (
    .clk(clk),
    .reset(reset),
    .alloc_valid(context_alloc_valid),
    .alloc_ready(context_alloc_ready),
    .alloc_index(context_alloc_index),
    .free_valid(context_free_valid),
    .free_index(context_free_index),
    .query_index('0),
    .query_allocated(),
    .all_free(contexts_all_free)
  );

  logic [N_ENGINES-1:0] cid_alloc_valid;
  logic [N_ENGINES-1:0] cid_alloc_ready;
  logic [N_ENGINES-1:0][9:0] cid_alloc_index;
  logic cid_free_valid;
  logic [9:0] cid_free_index;
  logic [2:0][9:0] cid_query_index;
  logic [2:0] cid_query_allocated;
  logic cids_all_free;

  sntl_freelist #(
    .ENTRIES(N_CIDS),
    .CLIENTS(N_ENGINES),
    .FREE_PORTS(1),
    .ROTATE_BITS(0),
    .RESERVE_FOR_CLIENT0(0),
    .QUERY_PORTS(3),
    .QUERY_STAGES(2)
  ) u_cid_list (
    .clk(clk),
    .reset(reset),
    .alloc_valid(cid_alloc_valid),
    .alloc_ready(cid_alloc_ready),
    .alloc_index(cid_alloc_index),
    .free_valid(cid_free_valid),
    .free_index(cid_free_index),
    .query_index(cid_query_index),
    .query_allocated(cid_query_allocated),
    .all_free(cids_all_free)
  );

  // descriptor store
  logic [1:0] parser_write_valid;
  logic [1:0] parser_write_ready;
  logic [1:0][10:0] parser_write_address;
  logic [1:0][127:0] parser_write_data;
  logic [1:0] parser_write_done;

  logic [N_ENGINES-1:0] engine_read_valid;
  logic [N_ENGINES-1:0] engine_read_ready;
  logic [N_ENGINES-1:0][10:0] engine_read_address;
  logic [N_ENGINES-1:0][3:0] engine_read_tag;
  logic [N_ENGINES-1:0] engine_read_data_valid;
  logic [N_ENGINES-1:0][3:0] engine_read_data_tag;
  logic [N_ENGINES-1:0][127:0] engine_read_data;

  logic [N_ENGINES-1:0] engine_write_valid;
  logic [N_ENGINES-1:0] engine_write_ready;
  logic [N_ENGINES-1:0][10:0] engine_write_address;
  logic [N_ENGINES-1:0][127:0] engine_write_data;
  logic [N_ENGINES-1:0] engine_write_done;

  sntl_desc_store #(
    .N_ENGINES(N_ENGINES)
  ) u_desc_store (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .dsr_valid(dsr_valid),
    .dsr_ready(dsr_ready),
    .dsr_addr(dsr_addr),
    .dsr_rvalid(dsr_rvalid),
    .dsr_rdata(dsr_rdata),
    .parser_write_valid(parser_write_valid),
    .parser_write_ready(parser_write_ready),
    .parser_write_address(parser_write_address),
    .parser_write_data(parser_write_data),
    .parser_write_done(parser_write_done),
    .engine_read_valid(engine_read_valid),
    .engine_read_ready(engine_read_ready),
    .engine_read_address(engine_read_address),
    .engine_read_tag(engine_read_tag),
    .engine_read_data_valid(engine_read_data_valid),
    .engine_read_data_tag(engine_read_data_tag),
    .engine_read_data(engine_read_data),
    .engine_write_valid(engine_write_valid),
    .engine_write_ready(engine_write_ready),
    .engine_write_address(engine_write_address),
    .engine_write_data(engine_write_data),
    .engine_write_done(engine_write_done)
  );

  // parser and request fifo
  logic record_push_valid;
  logic record_push_ready;
  request_record_t record_push;
  logic record_pop_valid;
  logic record_pop_ready;
  request_record_t record_pop;
  logic request_fifo_empty;

  sntl_parser u_parser (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .enable(enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_last(req_last),
    .chunk_valid(chunk_alloc_valid[0]),
    .chunk_ready(chunk_alloc_ready[0]),
    .chunk_index(chunk_alloc_index[0]),
    .write_valid(parser_write_valid),
    .write_ready(parser_write_ready),
    .write_address(parser_write_address),
    .write_data(parser_write_data),
    .write_done(parser_write_done),
    .record_valid(record_push_valid),
    .record_ready(record_push_ready),
    .record(record_push),
    .event_request(event_request)
  );

  sntl_request_fifo u_request_fifo (
    .clk(clk),
    .reset(reset),
    .push_valid(record_push_valid),
    .push_ready(record_push_ready),
    .push_data(record_push),
    .pop_valid(record_pop_valid),
    .pop_ready(record_pop_ready),
    .pop_data(record_pop),
    .empty(request_fifo_empty)
  );

  // decoder and dispatcher
  logic command_valid;
  logic command_ready;
  command_t command;
  logic immediate_valid;
  logic immediate_ready;
  response_t immediate;
  logic decoder_chunk_free_valid;
  logic [7:0] decoder_chunk_free_index;
  logic decoder_idle;

  sntl_decoder u_decoder (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .ns_enable(ns_enable),
    .record_valid(record_pop_valid),
    .record_ready(record_pop_ready),
    .record(record_pop),
    .ns_access_valid(ns_access_valid),
    .ns_access_ready(ns_access_ready),
    .ns_access_write(ns_access_write),
    .ns_access_address(ns_access_address),
    .ns_access_write_data(ns_access_write_data),
    .ns_access_done(ns_access_done),
    .ns_access_read_data(ns_access_read_data),
    .context_valid(context_alloc_valid),
    .context_ready(context_alloc_ready),
    .context_index(context_alloc_index),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command(command),
    .immediate_valid(immediate_valid),
    .immediate_ready(immediate_ready),
    .immediate(immediate),
    .chunk_free_valid(decoder_chunk_free_valid),
    .chunk_free_index(decoder_chunk_free_index),
    .event_rejected(event_rejected),
    .idle(decoder_idle)
  );

  logic [N_ENGINES-1:0] engine_command_valid;
  logic [N_ENGINES-1:0] engine_command_ready;
  command_t engine_command;

  sntl_dispatch #(
    .N_ENGINES(N_ENGINES)
  ) u_dispatch (
    .clk(clk),
    .reset(reset),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command(command),
    .engine_command_valid(engine_command_valid),
    .engine_command_ready(engine_command_ready),
    .engine_command(engine_command)
  );

  // split engines
  logic [N_ENGINES-1:0] cid_write_valid;
  logic [N_ENGINES-1:0] cid_write_ready;
  logic [N_ENGINES-1:0][9:0] cid_write_index;
  cid_entry_t [N_ENGINES-1:0] cid_write_data;
  logic [N_ENGINES-1:0] cid_write_pending;
  logic [N_ENGINES-1:0] cid_write_done;

  logic [N_ENGINES-1:0] context_write_valid;
  logic [N_ENGINES-1:0] context_write_ready;
  logic [N_ENGINES-1:0][8:0] context_write_index;
  context_t [N_ENGINES-1:0] context_write_data;
  logic [N_ENGINES-1:0] context_write_done;

  logic [N_ENGINES-1:0] submission_valid;
  logic [N_ENGINES-1:0] submission_ready;
  submission_t [N_ENGINES-1:0] submission;
  logic [N_ENGINES-1:0] engine_idle;

  for (genvar engine = 0; engine < N_ENGINES; engine++) begin : g_engine
    sntl_split u_split (
      .clk(clk),
      .reset(reset),
      .test_enable(scan_en),
      .sgl_base(sgl_base),
      .cid_tag(cid_tag),
      .command_valid(engine_command_valid[engine]),
      .command_ready(engine_command_ready[engine]),
      .command(engine_command),
      .read_valid(engine_read_valid[engine]),
      .read_ready(engine_read_ready[engine]),
      .read_address(engine_read_address[engine]),
      .read_tag(engine_read_tag[engine]),
      .read_data_valid(engine_read_data_valid[engine]),
      .read_data_tag(engine_read_data_tag[engine]),
      .read_data(engine_read_data[engine]),
      .write_valid(engine_write_valid[engine]),
      .write_ready(engine_write_ready[engine]),
      .write_address(engine_write_address[engine]),
      .write_data(engine_write_data[engine]),
      .write_done(engine_write_done[engine]),
      .chunk_valid(chunk_alloc_valid[engine + 1]),
      .chunk_ready(chunk_alloc_ready[engine + 1]),
      .chunk_index(chunk_alloc_index[engine + 1]),
      .cid_valid(cid_alloc_valid[engine]),
      .cid_ready(cid_alloc_ready[engine]),
      .cid_index(cid_alloc_index[engine]),
      .cid_write_valid(cid_write_valid[engine]),
      .cid_write_ready(cid_write_ready[engine]),
      .cid_write_index(cid_write_index[engine]),
      .cid_write_data(cid_write_data[engine]),
      .cid_write_pending(cid_write_pending[engine]),
      .cid_write_done(cid_write_done[engine]),
      .context_write_valid(context_write_valid[engine]),
      .context_write_ready(context_write_ready[engine]),
      .context_write_index(context_write_index[engine]),
      .context_write_data(context_write_data[engine]),
      .context_write_done(context_write_done[engine]),
      .submission_valid(submission_valid[engine]),
      .submission_ready(submission_ready[engine]),
      .submission(submission[engine]),
      .idle(engine_idle[engine])
    );
  end

  // submission output
  logic submission_fifo_empty;

  sntl_sq_out #(
    .N_ENGINES(N_ENGINES)
  ) u_sq_out (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .submission_valid(submission_valid),
    .submission_ready(submission_ready),
    .submission(submission),
    .sq_valid(sq_valid),
    .sq_ready(sq_ready),
    .sq_data(sq_data),
    .event_submission(event_submission),
    .empty(submission_fifo_empty)
  );

  // completion input
  logic completion_valid;
  logic completion_ready;
  completion_t completion;
  logic completion_fifo_empty;

  sntl_cq_in u_cq_in (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .enable(enable),
    .cq_valid(cq_valid),
    .cq_data(cq_data),
    .cq_credit(cq_credit),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .credits_granted(credits_granted),
    .event_completion(event_completion),
    .empty(completion_fifo_empty)
  );

  // merger
  logic merged_valid;
  logic merged_ready;
  response_t merged;
  logic merger_idle;

  sntl_merger #(
    .N_ENGINES(N_ENGINES)
  ) u_merger (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .cid_query_index(cid_query_index),
    .cid_query_allocated(cid_query_allocated),
    .cid_free_valid(cid_free_valid),
    .cid_free_index(cid_free_index),
    .context_free_valid(context_free_valid),
    .context_free_index(context_free_index),
    .chunk_free_valid(chunk_free_valid[1:0]),
    .chunk_free_index(chunk_free_index[1:0]),
    .cid_write_valid(cid_write_valid),
    .cid_write_ready(cid_write_ready),
    .cid_write_index(cid_write_index),
    .cid_write_data(cid_write_data),
    .cid_write_pending(cid_write_pending),
    .cid_write_done(cid_write_done),
    .context_write_valid(context_write_valid),
    .context_write_ready(context_write_ready),
    .context_write_index(context_write_index),
    .context_write_data(context_write_data),
    .context_write_done(context_write_done),
    .response_valid(merged_valid),
    .response_ready(merged_ready),
    .response(merged),
    .event_dropped(event_dropped),
    .event_nvme_error(event_nvme_error),
    .idle(merger_idle)
  );

  assign chunk_free_valid[2] = decoder_chunk_free_valid;
  assign chunk_free_index[2] = decoder_chunk_free_index;

  // response builder
  logic response_idle;

  sntl_rsp u_rsp (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .immediate_valid(immediate_valid),
    .immediate_ready(immediate_ready),
    .immediate(immediate),
    .merged_valid(merged_valid),
    .merged_ready(merged_ready),
    .merged(merged),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .event_response(event_response),
    .idle(response_idle)
  );

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      block_idle <= 1'b0;
    end else begin
      block_idle <= chunks_all_free & contexts_all_free & cids_all_free & request_fifo_empty
                    & submission_fifo_empty & completion_fifo_empty & decoder_idle
                    & (&engine_idle) & merger_idle & response_idle;
    end
  end

endmodule
