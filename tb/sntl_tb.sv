`timescale 1ns/1ps

module sntl_tb;

  localparam int VECTOR_WORDS = 1 << 17;
  localparam int MAX_REQUESTS = 16384;
  localparam int MAX_FRAGMENTS = 65536;
  localparam int CREDITS = 256;
  localparam int DSR_LATENCY = 4;
  localparam logic [5:0] NODE = 6'd21;

  // sustained rate of the workload run
  localparam real GOAL_CYCLES_PER_REQUEST = 4.0;
  localparam real GOAL_CYCLES_PER_FRAGMENT = 2.0;
  localparam real RATE_ALLOWANCE = 1.0025;

  // a reset synchronizer asserts within three edges of its input falling and releases three edges after
  // it rises, and the outputs follow one edge later
  localparam int CORE_SETTLE = 5;
  localparam int RING_SETTLE = 5;
  localparam int RELEASE_EDGES = 3;
  localparam real POWER_ON_RESET_NS = 100.0;

  // vector operations
  localparam logic [7:0] OP_MAGIC = 8'ha5;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_RING = 8'h02;
  localparam logic [7:0] OP_REQUEST = 8'h03;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_RING_RESET = 8'h07;
  localparam logic [7:0] OP_STALE = 8'h08;
  localparam logic [7:0] OP_BOGUS = 8'h09;
  localparam logic [7:0] OP_MEASURE = 8'h0a;
  localparam logic [7:0] OP_RANDOM_WAIT = 8'h0b;
  localparam logic [7:0] OP_WAIT_RESPONSES = 8'h0c;
  localparam logic [7:0] OP_PASS = 8'h0e;
  localparam logic [7:0] OP_IN_FLIGHT = 8'h0f;
  localparam logic [7:0] OP_TWIN = 8'h10;
  localparam logic [7:0] OP_SCAN = 8'h11;
  localparam logic [7:0] OP_HOLD = 8'h12;
  localparam logic [7:0] OP_STALE_ARM = 8'h13;
  localparam logic [7:0] OP_STALE_WAIT = 8'h14;
  localparam logic [7:0] OP_END = 8'hff;

  // ring operation flags
  localparam int RING_WRITE = 0;
  localparam int RING_CHECK = 1;
  localparam int RING_ERROR = 2;
  localparam int RING_ASYNC = 3;
  localparam int RING_EITHER = 4;
  localparam int RING_SECOND = 6;

  // request states
  localparam int STATE_QUEUED = 1;
  localparam int STATE_SENDING = 2;
  localparam int STATE_SENT = 3;
  localparam int STATE_DONE = 4;
  localparam int STATE_LOST = 5;

  // clocks and resets
  real period_ns = 1.111;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic req_valid = 1'b0;
  logic req_ready;
  logic [255:0] req_data = '0;
  logic req_last = 1'b0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [255:0] rsp_data;
  logic rsp_last;
  logic sq_valid;
  logic sq_ready = 1'b0;
  logic [511:0] sq_data;
  logic dsr_valid = 1'b0;
  logic dsr_ready;
  logic [10:0] dsr_addr = '0;
  logic dsr_rvalid;
  logic [127:0] dsr_rdata;
  logic cq_valid = 1'b0;
  logic [127:0] cq_data = '0;
  logic cq_credit;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_frame;
  logic [23:0] scan_out;

  sntl dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_last(req_last),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .sq_valid(sq_valid),
    .sq_ready(sq_ready),
    .sq_data(sq_data),
    .dsr_valid(dsr_valid),
    .dsr_ready(dsr_ready),
    .dsr_addr(dsr_addr),
    .dsr_rvalid(dsr_rvalid),
    .dsr_rdata(dsr_rdata),
    .cq_valid(cq_valid),
    .cq_data(cq_data),
    .cq_credit(cq_credit),
    .ring_node_id(NODE),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // vectors
  logic [511:0] vectors [0:VECTOR_WORDS-1];
  string test_name = "workload";
  int seed = 1;

  // knobs, set by configuration operations
  int request_gap_percent = 0;
  int response_stall_percent = 0;
  int submission_stall_percent = 0;
  int completion_latency = 8;
  int completion_jitter = 0;
  int fetch_gap_percent = 0;
  int dummy_reads = 0;
  int stall_burst = 1;
  int completion_burst = 0;
  int idle_timeout = 40000;

  // errors
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // requests, in vector order
  int request_count = 0;
  int request_word [MAX_REQUESTS];
  int request_head [MAX_REQUESTS];
  int request_beats [MAX_REQUESTS];
  int request_fragments [MAX_REQUESTS];
  int request_response_beats [MAX_REQUESTS];
  bit request_hold [MAX_REQUESTS];
  bit request_timed [MAX_REQUESTS];
  int request_gap [MAX_REQUESTS];
  int request_first_fragment [MAX_REQUESTS];
  int request_state [MAX_REQUESTS];
  int request_issued [MAX_REQUESTS];
  int request_fetched [MAX_REQUESTS];
  int request_completed [MAX_REQUESTS];
  int head_owner [int];

  // fragments, in vector order
  int fragment_count = 0;
  int fragment_word [MAX_FRAGMENTS];
  int fragment_request [MAX_FRAGMENTS];
  int fragment_cid [MAX_FRAGMENTS];
  longint fragment_due [MAX_FRAGMENTS];
  int cid_owner [int];
  int stale_cids [$];

  // stale completions sent from a set offset after the next request's first beat, by CID index
  int late_cids [$];
  logic [14:0] late_status = '0;
  int late_offset = 0;
  bit late_armed = 1'b0;
  longint late_first_beat = -1;
  int late_cid [int];
  longint late_sent [int];
  longint late_reissued [int];

  function automatic logic [511:0] fragment_entry(input int fragment);
    return vectors[fragment_word[fragment]];
  endfunction

  function automatic logic [511:0] fragment_info(input int fragment);
    return vectors[fragment_word[fragment] + 1];
  endfunction

  function automatic int fragment_list_length(input int fragment);
    logic [511:0] info;
    info = fragment_info(fragment);
    return int'(info[511:504]);
  endfunction

  function automatic bit fragment_pointer(input int fragment);
    logic [511:0] info;
    info = fragment_info(fragment);
    return info[503];
  endfunction

  function automatic logic [511:0] fragment_mask(input int fragment);
    logic [511:0] mask;
    mask = '1;
    mask[31:16] = '0;
    if (fragment_pointer(fragment)) begin
      mask[206:196] = '0;
    end
    return mask;
  endfunction

  // register state seen by the bench
  logic [5:0] cid_tag = '0;
  bit enable_written = 1'b0;

  // core reset
  bit core_in_reset = 1'b1;
  bit core_quiet_check = 1'b0;
  int credits = 0;
  int credit_pulses = 0;

  // stream events for triggers and figures
  longint request_beat_events = 0;
  longint request_starts = 0;
  longint response_beat_events = 0;
  longint submission_events = 0;
  longint response_events = 0;
  longint fetch_events = 0;

  // request driver
  int send_queue [$];
  int sending = -1;
  int sending_beat = 0;
  int gap_left = 0;

  // open requests have no response yet, live ones still expect submission entries
  int open_requests = 0;
  int live_requests [$];
  int requests_in_flight = 0;
  int max_requests_in_flight = 0;
  int fragments_in_flight = 0;
  int max_fragments_in_flight = 0;

  // requests whose last completion has been sent, oldest first
  localparam int ANSWER_LIMIT = 1000;
  localparam int QUIET_LIMIT = 64;
  int answer_queue [$];
  longint answer_cycle [$];
  int rsp_quiet_cycles = 0;

  task automatic close_request(input int request, input int state);
    if (request_state[request] inside {STATE_QUEUED, STATE_SENDING, STATE_SENT}) begin
      open_requests--;
    end
    request_state[request] = state;
  endtask

  task automatic lose_everything();
    for (int request = 0; request < request_count; request++) begin
      close_request(request, STATE_LOST);
    end
    foreach (cid_owner[index]) begin
      stale_cids.push_back(fragment_cid[cid_owner[index]]);
    end
    cid_owner.delete();
    answer_queue.delete();
    answer_cycle.delete();
    send_queue.delete();
    live_requests.delete();
    requests_in_flight = 0;
    fragments_in_flight = 0;
    sending = -1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_in_reset || !rst_n) begin
      req_valid <= 1'b0;
      sending = -1;
    end else begin
      if (req_valid && req_ready) begin
        request_beat_events++;
        if (sending >= 0) begin
          if (sending_beat == 0) begin
            request_state[sending] = STATE_SENDING;
            request_starts++;
            if (late_armed) begin
              late_first_beat = cycle;
              late_armed = 1'b0;
            end
          end
          sending_beat++;
          if (sending_beat == request_beats[sending]) begin
            request_state[sending] = STATE_SENT;
            sending = -1;
          end
        end
      end
      if (!req_valid || req_ready) begin
        if (sending < 0 && send_queue.size() > 0) begin
          sending = send_queue.pop_front();
          sending_beat = 0;
          gap_left = request_gap[sending];
        end
        if (sending >= 0 && request_state[sending] == STATE_LOST) begin
          sending = -1;
        end
        if (sending >= 0 && gap_left > 0) begin
          gap_left--;
          req_valid <= 1'b0;
        end else if (sending >= 0 && $urandom_range(99) >= request_gap_percent) begin
          logic [511:0] beat;
          beat = vectors[request_word[sending] + 1 + sending_beat];
          req_valid <= 1'b1;
          req_data <= beat[255:0];
          req_last <= beat[256];
        end else begin
          req_valid <= 1'b0;
        end
      end
    end
  end

  // response monitor
  int response_request = -1;
  int response_beat = 0;
  logic held_rsp_valid = 1'b0;
  logic [256:0] held_rsp = '0;
  int response_stall_left = 0;

  function automatic bit response_due(input int request);
    if (request_state[request] != STATE_SENT) begin
      return 1'b0;
    end
    return request_completed[request] == request_fragments[request];
  endfunction

  always @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      response_request = -1;
      response_beat = 0;
      held_rsp_valid = 1'b0;
    end else begin
      if (held_rsp_valid && !(rsp_valid && {rsp_last, rsp_data} == held_rsp)) begin
        fail($sformatf("rsp_ stream changed before ready: valid %0b data %064h", rsp_valid, rsp_data));
      end
      held_rsp_valid = rsp_valid && !rsp_ready;
      held_rsp = {rsp_last, rsp_data};
      if (rsp_valid && rsp_ready) begin
        response_beat_events++;
        if (response_beat == 0) begin
          int head;
          head = int'(rsp_data[143:128]);
          if (!head_owner.exists(head)) begin
            fail($sformatf("response for unknown used-ring id %0d: %064h", head, rsp_data));
            response_request = -1;
          end else begin
            response_request = head_owner[head];
            if (request_state[response_request] == STATE_LOST) begin
              fail($sformatf("response for id %0d, which a core reset removed", head));
              response_request = -1;
            end else if (request_state[response_request] == STATE_DONE) begin
              fail($sformatf("second response for id %0d", head));
              response_request = -1;
            end else if (!response_due(response_request)) begin
              fail($sformatf("response for id %0d before it is due (state %0d, %0d of %0d completions)",
                             head, request_state[response_request], request_completed[response_request],
                             request_fragments[response_request]));
            end
          end
        end
        if (response_request >= 0) begin
          logic [511:0] expected;
          expected = vectors[request_word[response_request] + 1 + request_beats[response_request] + response_beat];
          if (rsp_data != expected[255:0]) begin
            fail($sformatf("response id %0d beat %0d: seen %064h expected %064h",
                           request_head[response_request], response_beat, rsp_data, expected[255:0]));
          end
          if (rsp_last != (response_beat == request_response_beats[response_request] - 1)) begin
            fail($sformatf("response id %0d beat %0d: rsp_last %0b", request_head[response_request],
                           response_beat, rsp_last));
          end
        end
        if (rsp_last) begin
          if (response_request >= 0) begin
            close_request(response_request, STATE_DONE);
            response_events++;
          end
          response_request = -1;
          response_beat = 0;
        end else begin
          response_beat++;
        end
      end
    end

    // a response whose last completion went out long ago must be offered whatever rsp_ready does,
    // because a source may not wait for ready before it raises valid. Behind a mostly stalled sink
    // the queue of earlier responses can hold it that long, so only a quiet rsp_valid fails.
    while (answer_queue.size() > 0 && request_state[answer_queue[0]] inside {STATE_DONE, STATE_LOST}) begin
      void'(answer_queue.pop_front());
      void'(answer_cycle.pop_front());
    end
    rsp_quiet_cycles = rsp_valid ? 0 : rsp_quiet_cycles + 1;
    if (answer_queue.size() > 0 && rsp_quiet_cycles > QUIET_LIMIT && cycle - answer_cycle[0] > ANSWER_LIMIT) begin
      fail($sformatf("id %0d completed %0d cycles ago and rsp_valid has been low for %0d cycles (rsp_ready %0b)",
                     request_head[answer_queue[0]], cycle - answer_cycle[0], rsp_quiet_cycles, rsp_ready));
      void'(answer_queue.pop_front());
      void'(answer_cycle.pop_front());
    end
    if (response_stall_left > 0) begin
      response_stall_left--;
      rsp_ready <= 1'b0;
    end else if ($urandom_range(99) < response_stall_percent) begin
      response_stall_left = $urandom_range(stall_burst - 1);
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= 1'b1;
    end
  end

  // completion scheduler
  typedef struct {
    longint due;
    int fragment;
    logic [15:0] cid;
    bit drop;
  } completion_t;

  completion_t completion_queue [$];
  bit completions_held = 1'b0;
  bit twin_armed = 1'b0;
  bit twin_tag_given = 1'b0;
  logic [5:0] twin_tag = '0;
  int burst_left = 0;

  task automatic schedule_completion(input longint due, input int fragment, input logic [15:0] cid, input bit drop);
    completion_t item;
    int place;
    item.due = due;
    item.fragment = fragment;
    item.cid = cid;
    item.drop = drop;
    place = completion_queue.size();
    while (place > 0 && completion_queue[place - 1].due > due) begin
      place--;
    end
    completion_queue.insert(place, item);
  endtask

  task automatic fragment_fetched(input int fragment);
    int request;
    int jitter;
    request = fragment_request[fragment];
    request_fetched[request]++;
    jitter = completion_jitter > 0 ? (request * 7919) % (completion_jitter + 1) : 0;
    if (twin_armed) begin
      logic [15:0] twin;
      twin = 16'(fragment_cid[fragment]) ^ 16'h0400;
      if (twin_tag_given) begin
        twin[15:10] = twin_tag;
      end
      schedule_completion(cycle + completion_latency + jitter, -1, twin, 1'b1);
      twin_armed = 1'b0;
    end
    if (request_timed[request]) begin
      schedule_completion(fragment_due[fragment] > cycle ? fragment_due[fragment] : cycle, fragment,
                          16'(fragment_cid[fragment]), 1'b0);
    end else if (!request_hold[request]) begin
      schedule_completion(cycle + completion_latency + jitter, fragment, 16'(fragment_cid[fragment]), 1'b0);
    end else if (request_fetched[request] == request_fragments[request]) begin
      for (int other = 0; other < request_fragments[request]; other++) begin
        int candidate;
        logic [511:0] info;
        candidate = request_first_fragment[request] + other;
        info = fragment_info(candidate);
        schedule_completion(cycle + completion_latency + jitter + longint'(info[455:440]), candidate,
                            16'(fragment_cid[candidate]), 1'b0);
      end
    end
  endtask

  // submission monitor
  typedef struct {
    int fragment;
    int entry;
    logic [10:0] address;
  } fetch_t;

  fetch_t fetch_queue [$];
  logic held_sq_valid = 1'b0;
  logic [511:0] held_sq = '0;
  int submission_stall_left = 0;

  task automatic match_submission(input logic [511:0] entry);
    int found;
    int cid_index;
    int live;
    found = -1;
    live = -1;
    for (int index = 0; index < live_requests.size() && found < 0; index++) begin
      int request;
      request = live_requests[index];
      if (request_state[request] inside {STATE_SENDING, STATE_SENT}) begin
        int fragment;
        fragment = request_first_fragment[request] + request_issued[request];
        if ((entry & fragment_mask(fragment)) == fragment_entry(fragment)) begin
          found = fragment;
          live = index;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected submission: opcode %02h nsid %0d slba %0h dw12 %08h sgl %032h",
                     entry[7:0], entry[63:32], entry[383:320], entry[415:384], entry[319:192]));
      return;
    end
    if (entry[31:26] != cid_tag) begin
      fail($sformatf("submission cid %04h carries tag %0d, expected %0d", entry[31:16], entry[31:26], cid_tag));
    end
    cid_index = int'(entry[25:16]);
    if (cid_owner.exists(cid_index)) begin
      fail($sformatf("cid index %0d issued twice", cid_index));
    end
    if (late_cid.exists(cid_index) && !late_reissued.exists(cid_index)) begin
      late_reissued[cid_index] = cycle;
    end
    if (fragment_pointer(found) && entry[195:192] != 4'd0) begin
      fail($sformatf("list address %016h not entry aligned", entry[255:192]));
    end
    cid_owner[cid_index] = found;
    fragment_cid[found] = int'(entry[31:16]);
    if (request_timed[fragment_request[found]]) begin
      logic [511:0] info;
      info = fragment_info(found);
      fragment_due[found] = cycle + longint'(info[455:440]);
    end
    if (request_issued[fragment_request[found]] == 0) begin
      requests_in_flight++;
      if (requests_in_flight > max_requests_in_flight) begin
        max_requests_in_flight = requests_in_flight;
      end
    end
    request_issued[fragment_request[found]]++;
    if (request_issued[fragment_request[found]] == request_fragments[fragment_request[found]]) begin
      live_requests.delete(live);
    end
    fragments_in_flight++;
    if (fragments_in_flight > max_fragments_in_flight) begin
      max_fragments_in_flight = fragments_in_flight;
    end
    if (fragment_list_length(found) > 0) begin
      for (int item = 0; item < fragment_list_length(found); item++) begin
        fetch_t fetch;
        fetch.fragment = found;
        fetch.entry = item;
        fetch.address = entry[206:196] + 11'(item);
        fetch_queue.push_back(fetch);
      end
    end else begin
      fragment_fetched(found);
    end
  endtask

  task automatic monitor_submissions();
    if (!rst_n || core_in_reset) begin
      held_sq_valid = 1'b0;
    end else begin
      if (held_sq_valid && !(sq_valid && sq_data == held_sq)) begin
        fail($sformatf("sq_ stream changed before ready: valid %0b", sq_valid));
      end
      held_sq_valid = sq_valid && !sq_ready;
      held_sq = sq_data;
      if (sq_valid && sq_ready) begin
        submission_events++;
        match_submission(sq_data);
      end
    end
    if (submission_stall_left > 0) begin
      submission_stall_left--;
      sq_ready <= 1'b0;
    end else if ($urandom_range(99) < submission_stall_percent) begin
      submission_stall_left = $urandom_range(stall_burst - 1);
      sq_ready <= 1'b0;
    end else begin
      sq_ready <= 1'b1;
    end
  endtask

  // descriptor-store reads, checked exactly DSR_LATENCY cycles after acceptance
  typedef struct {
    bit valid;
    bit checked;
    bit scan;
    bit first;
    int fragment;
    int entry;
    logic [10:0] address;
  } read_t;

  read_t read_pipe [DSR_LATENCY];
  read_t driven_read;
  bit dsr_ready_seen = 1'b0;

  // first read after a core reset, taken in the first cycle in which dsr_ready is high
  int first_reads_accepted = 0;
  int first_reads_returned = 0;

  // a scan of the whole store for entries that must never have been written
  localparam int STORE_ENTRIES = 2048;
  int scan_next = 0;
  int scan_left = 0;
  int scan_returned = 0;
  logic [127:0] scan_forbidden [$];

  task automatic drive_reads();
    read_t accepted;
    accepted.valid = dsr_valid && dsr_ready;
    accepted.first = 1'b0;
    if (rst_n && dsr_ready && !dsr_ready_seen) begin
      if (dsr_valid) begin
        accepted.first = 1'b1;
        first_reads_accepted++;
      end else if (dummy_reads != 0) begin
        fail("no read waiting when dsr_ready rose after the core reset");
      end
    end
    dsr_ready_seen = rst_n && dsr_ready;
    accepted.checked = driven_read.checked;
    accepted.scan = driven_read.scan;
    accepted.fragment = driven_read.fragment;
    accepted.entry = driven_read.entry;
    accepted.address = dsr_addr;
    if (core_quiet_check && dsr_rvalid) begin
      fail("dsr_rvalid high while the core is in reset");
    end
    if (rst_n) begin
      if (dsr_rvalid !== read_pipe[DSR_LATENCY - 1].valid) begin
        fail($sformatf("dsr_rvalid %0b, expected %0b at %0d cycles after acceptance%s", dsr_rvalid,
                       read_pipe[DSR_LATENCY - 1].valid, DSR_LATENCY,
                       read_pipe[DSR_LATENCY - 1].first ? " of the first read after reset" : ""));
      end else if (dsr_rvalid && read_pipe[DSR_LATENCY - 1].checked) begin
        read_t done;
        logic [511:0] expected;
        int request;
        done = read_pipe[DSR_LATENCY - 1];
        request = fragment_request[done.fragment];
        expected = vectors[fragment_word[done.fragment] + 2 + done.entry];
        if (dsr_rdata !== expected[127:0]) begin
          fail($sformatf("dsr_ read of %03h (id %0d fragment %0d entry %0d): seen %032h expected %032h",
                         done.address, request_head[request], done.fragment - request_first_fragment[request],
                         done.entry, dsr_rdata, expected[127:0]));
        end
        fetch_events++;
        if (done.entry == fragment_list_length(done.fragment) - 1 && request_state[request] != STATE_LOST) begin
          fragment_fetched(done.fragment);
        end
      end else if (dsr_rvalid && read_pipe[DSR_LATENCY - 1].scan) begin
        foreach (scan_forbidden[index]) begin
          if (dsr_rdata === scan_forbidden[index]) begin
            fail($sformatf("dsr_ read of %03h returned %032h, which must never be written",
                           read_pipe[DSR_LATENCY - 1].address, dsr_rdata));
          end
        end
        scan_returned++;
      end
      if (dsr_rvalid && read_pipe[DSR_LATENCY - 1].valid && read_pipe[DSR_LATENCY - 1].first) begin
        first_reads_returned++;
      end
    end
    for (int stage = DSR_LATENCY - 1; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage - 1];
    end
    read_pipe[0] = accepted;
    if (!rst_n) begin
      for (int stage = 0; stage < DSR_LATENCY; stage++) begin
        read_pipe[stage].valid = 1'b0;
      end
    end
    if (!dsr_valid || dsr_ready) begin
      if (rst_n && fetch_queue.size() > 0 && $urandom_range(99) >= fetch_gap_percent) begin
        fetch_t fetch;
        fetch = fetch_queue.pop_front();
        dsr_valid <= 1'b1;
        dsr_addr <= fetch.address;
        driven_read.checked = 1'b1;
        driven_read.scan = 1'b0;
        driven_read.fragment = fetch.fragment;
        driven_read.entry = fetch.entry;
      end else if (rst_n && scan_left > 0) begin
        dsr_valid <= 1'b1;
        dsr_addr <= 11'(scan_next);
        driven_read.checked = 1'b0;
        driven_read.scan = 1'b1;
        scan_next++;
        scan_left--;
      end else if (dummy_reads != 0) begin
        dsr_valid <= 1'b1;
        dsr_addr <= 11'($urandom);
        driven_read.checked = 1'b0;
        driven_read.scan = 1'b0;
      end else begin
        dsr_valid <= 1'b0;
        driven_read.checked = 1'b0;
        driven_read.scan = 1'b0;
      end
    end
  endtask

  // completion engine with its credit count
  task automatic run_completions();
    cq_valid <= 1'b0;
    if (!rst_n || core_in_reset) begin
      if (core_quiet_check && cq_credit) begin
        fail("cq_credit high while the core is in reset");
      end
      credits = 0;
      completion_queue.delete();
    end else begin
      if (cq_credit) begin
        credits++;
        credit_pulses++;
        if (!enable_written) begin
          fail("cq_credit before CONTROL.ENABLE was written");
        end
        if (credits > CREDITS) begin
          fail($sformatf("%0d credits outstanding", credits));
        end
      end
      if (completion_burst > 0 && burst_left == 0 && completion_queue.size() > 0) begin
        if (completion_queue.size() >= completion_burst || cycle > completion_queue[0].due + 4 * completion_latency) begin
          burst_left = completion_queue.size();
        end
      end
      // the offset counts from the edge after the first beat, whichever process saw the beat first
      if (credits > 0 && late_first_beat >= 0 && late_cids.size() > 0 && cycle > late_first_beat + late_offset) begin
        int cid;
        cid = late_cids.pop_front();
        credits--;
        cq_valid <= 1'b1;
        cq_data <= {late_status, 1'($urandom), 16'(cid), 16'($urandom), 16'($urandom), 32'($urandom), 32'($urandom)};
        late_sent[cid % 1024] = cycle;
      end else if (credits > 0 && !completions_held && completion_queue.size() > 0 && completion_queue[0].due <= cycle &&
          (completion_burst == 0 || burst_left > 0)) begin
        completion_t item;
        logic [511:0] info;
        item = completion_queue.pop_front();
        credits--;
        cq_valid <= 1'b1;
        if (item.drop) begin
          cq_data <= {15'h0, 1'($urandom), item.cid, 16'($urandom), 16'($urandom), 32'($urandom), 32'($urandom)};
        end else begin
          int request;
          info = fragment_info(item.fragment);
          request = fragment_request[item.fragment];
          cq_data <= {info[502:488], 1'($urandom), item.cid, 16'($urandom), 16'($urandom), 32'($urandom), info[487:456]};
          cid_owner.delete(int'(item.cid[9:0]));
          request_completed[request]++;
          fragments_in_flight--;
          if (request_completed[request] == request_fragments[request]) begin
            requests_in_flight--;
            answer_queue.push_back(request);
            answer_cycle.push_back(cycle);
          end
        end
        if (burst_left > 0) begin
          burst_left--;
        end
      end
    end
  endtask

  // quiet outputs in core reset, and dsr_ready in the first cycle after it. The synchronizer releases
  // at the third edge after rst_n rises and dsr_ready is loaded at the fourth, so the bench, which samples
  // before the edge's updates, first sees it high at the fifth.
  int release_edges = 0;

  task automatic check_core_reset();
    if (!rst_n) begin
      release_edges = 0;
    end else if (core_in_reset) begin
      release_edges++;
      if (dsr_ready) begin
        if (release_edges != RELEASE_EDGES + 2) begin
          fail($sformatf("dsr_ready seen high at edge %0d after rst_n rose, expected edge %0d", release_edges,
                         RELEASE_EDGES + 2));
        end
        core_in_reset = 1'b0;
      end else if (release_edges > RELEASE_EDGES + 2) begin
        fail("dsr_ready not high in the first cycle after the core reset ended");
        core_in_reset = 1'b0;
      end
    end
    if (core_quiet_check) begin
      if (req_ready || rsp_valid || sq_valid || dsr_ready) begin
        fail($sformatf("core in reset: req_ready %0b rsp_valid %0b sq_valid %0b dsr_ready %0b",
                       req_ready, rsp_valid, sq_valid, dsr_ready));
      end
      if (rsp_last || rsp_data != '0) begin
        fail($sformatf("core in reset: rsp_last %0b rsp_data %064h", rsp_last, rsp_data));
      end
    end else if (!core_in_reset && rst_n && !dsr_ready) begin
      fail("dsr_ready low outside reset");
    end

    // enable_written is set as soon as a write of ENABLE is queued on the ring, so before it ENABLE
    // is certainly clear
    if (rst_n && !core_in_reset && !enable_written && req_ready) begin
      fail("req_ready high while CONTROL.ENABLE is clear");
    end
  endtask

  // ring master
  typedef struct {
    logic [63:0] frame;
  } ring_slot_t;

  ring_slot_t ring_inject [$];
  logic [63:0] pass_expected [$];
  logic [63:0] pass_next;
  bit pass_next_valid = 1'b0;
  logic [63:0] pass_driven;
  bit pass_driven_valid = 1'b0;
  bit ring_in_reset = 1'b1;
  bit ring_quiet_check = 1'b0;
  logic [63:0] ring_expected [$];
  logic [63:0] ring_expected_mask [$];
  bit ring_expected_either [$];
  int ring_responses = 0;

  // the last request that the node took, and the last response that it sent
  int frames_taken = 0;
  real frame_taken_ns = 0.0;
  logic [63:0] ring_last_response = '0;
  real ring_last_response_ns = 0.0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_quiet_check && ring_out_valid) begin
      fail("ring_out_valid high while the ring node is in reset");
    end
    if (!ring_rst_n || ring_in_reset) begin
      ring_in_valid <= 1'b0;
      pass_next_valid = 1'b0;
      pass_driven_valid = 1'b0;
    end else begin
      if (ring_in_valid && ring_in_frame[61:56] == NODE && !ring_in_frame[63]) begin
        frames_taken++;
        frame_taken_ns = $realtime;
      end
      if (pass_next_valid) begin
        if (!ring_out_valid || ring_out_frame != pass_next) begin
          fail($sformatf("ring frame %016h did not pass through (valid %0b frame %016h)", pass_next,
                         ring_out_valid, ring_out_frame));
        end
      end else if (ring_out_valid) begin
        int match;
        match = -1;
        ring_last_response = ring_out_frame;
        ring_last_response_ns = $realtime;
        for (int index = 0; index < ring_expected.size() && match < 0; index++) begin
          if ((ring_out_frame & ring_expected_mask[index]) == (ring_expected[index] & ring_expected_mask[index])) begin
            match = index;
          end else if (ring_expected_either[index] && ring_out_frame[55] &&
                       (ring_out_frame[63:56] == ring_expected[index][63:56]) &&
                       (ring_out_frame[47:32] == ring_expected[index][47:32])) begin
            match = index;
          end
        end
        if (match < 0) begin
          fail($sformatf("unexpected ring frame %016h", ring_out_frame));
        end else begin
          ring_expected.delete(match);
          ring_expected_mask.delete(match);
          ring_expected_either.delete(match);
          ring_responses++;
        end
      end
      // a frame driven after this edge is sampled at the next one and seen at the output one edge later
      pass_next = pass_driven;
      pass_next_valid = pass_driven_valid;
      pass_driven_valid = 1'b0;
      if (ring_inject.size() > 0) begin
        ring_slot_t slot;
        slot = ring_inject.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_frame <= slot.frame;
        if (slot.frame[61:56] != NODE || slot.frame[63]) begin
          pass_driven = slot.frame;
          pass_driven_valid = 1'b1;
        end
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  task automatic ring_wait(input int responses, input string what);
    int waited;
    waited = 0;
    while (ring_responses < responses && ring_expected.size() > 0 && waited < 500) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_expected.size() > 0 && ring_responses < responses) begin
      fail($sformatf("no ring response to %s", what));
      ring_expected.delete();
      ring_expected_mask.delete();
      ring_expected_either.delete();
    end
  endtask

  task automatic ring_operation(input logic [511:0] word);
    logic [7:0] flags;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    ring_slot_t slot;
    logic [63:0] response;
    logic [63:0] response_mask;
    int target;
    flags = word[503:496];
    address = word[495:480];
    data = word[479:448];
    expected = word[447:416];
    mask = word[415:384];
    slot.frame = {1'b0, flags[RING_WRITE], NODE, 8'h00, address, flags[RING_WRITE] ? data : 32'h0};
    response = {1'b1, flags[RING_WRITE], NODE, flags[RING_ERROR], 7'h00, address,
                flags[RING_WRITE] ? data : expected};
    response_mask = {16'hffff, 16'hffff, 32'h0};
    if (!flags[RING_ERROR]) begin
      response_mask[31:0] = flags[RING_WRITE] ? 32'hffff_ffff : (flags[RING_CHECK] ? mask : 32'h0);
    end
    if (flags[RING_WRITE] && address == 16'h0000) begin
      cid_tag = data[13:8];
      if (data[0]) begin
        enable_written = 1'b1;
      end
    end
    target = ring_responses + 1;
    ring_expected.push_back(response);
    ring_expected_mask.push_back(response_mask);
    ring_expected_either.push_back(flags[RING_EITHER]);
    ring_inject.push_back(slot);
    if (flags[RING_SECOND]) begin
      slot.frame = {1'b0, 1'b0, NODE, 8'h00, 16'h0004, 32'h0};
      ring_expected.push_back({1'b1, 1'b0, NODE, 1'b1, 7'h00, 16'h0004, 32'h0});
      ring_expected_mask.push_back({16'hffff, 16'hffff, 32'h0});
      ring_expected_either.push_back(1'b0);
      ring_inject.push_back(slot);
      target++;
    end
    if (!flags[RING_ASYNC]) begin
      ring_wait(target, $sformatf("%s of %03h", flags[RING_WRITE] ? "write" : "read", address));
    end
  endtask

  // resets
  real core_reset_ns = 0.0;
  real dsr_ready_fell_ns = 0.0;

  always @(negedge dsr_ready) begin
    dsr_ready_fell_ns = $realtime;
  end

  task automatic core_reset(input real length_ns);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_ns = $realtime;
    enable_written = 1'b0;
    repeat (CORE_SETTLE) @(posedge clk);
    core_in_reset = 1'b1;
    core_quiet_check = 1'b1;
    lose_everything();
    #(length_ns - CORE_SETTLE * period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    core_quiet_check = 1'b0;
    while (core_in_reset) @(posedge clk);
  endtask

  task automatic ring_reset(input real length_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_in_reset = 1'b1;
    ring_quiet_check = 1'b1;
    ring_inject.delete();
    ring_expected.delete();
    ring_expected_mask.delete();
    ring_expected_either.delete();
    #(length_ns - RING_SETTLE * ring_period_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_quiet_check = 1'b0;
    release_ring();
  endtask

  // the first frame is driven after the third edge, so the node samples it in its first cycle out of reset
  task automatic release_ring();
    repeat (RELEASE_EDGES - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_reset = 1'b0;
  endtask

  task automatic both_reset(input real length_ns);
    fork
      core_reset(length_ns);
      ring_reset(length_ns);
    join
  endtask

  // reset triggers
  function automatic int events_due(input int trigger);
    int due;
    due = 0;
    for (int request = 0; request < request_count; request++) begin
      case (trigger)
        1: if (request_state[request] inside {STATE_QUEUED, STATE_SENDING}) begin
          due += request_beats[request] - (request == sending ? sending_beat : 0);
        end
        2: if (request_state[request] inside {STATE_QUEUED, STATE_SENDING, STATE_SENT}) begin
          due += request_response_beats[request] - (request == response_request ? response_beat : 0);
        end
        3: if (request_state[request] inside {STATE_QUEUED, STATE_SENDING, STATE_SENT}) begin
          due += request_fragments[request] - request_issued[request];
        end
        default: return -1;
      endcase
    end
    return due;
  endfunction

  task automatic wait_trigger(input int trigger, input int count);
    longint start;
    int waited;
    int due;
    waited = 0;
    case (trigger)
      1: start = request_beat_events;
      2: start = response_beat_events;
      3: start = submission_events;
      6: start = credit_pulses;
      7: start = completions_sent;
      8: start = frames_taken;
      default: start = 0;
    endcase

    // fail at once on a count beyond what the queued requests still owe, because it could only time out
    // and the fault lies in the vectors
    due = events_due(trigger);
    if (due >= 0 && due < count) begin
      fail($sformatf("test %s seed %0d: reset trigger %0d waits for %0d events from %0d, but the queued requests owe only %0d",
                     test_name, seed, trigger, count, start, due));
      return;
    end

    case (trigger)
      1: while (request_beat_events < start + count && waited < idle_timeout) begin
        @(posedge clk);
        waited++;
      end
      2: while (response_beat_events < start + count && waited < idle_timeout) begin
        @(posedge clk);
        waited++;
      end
      3: while (submission_events < start + count && waited < idle_timeout) begin
        @(posedge clk);
        waited++;
      end
      6: while (credit_pulses < start + count && waited < idle_timeout) begin
        @(posedge clk);
        waited++;
      end
      7: while (completions_sent < start + count && waited < idle_timeout) begin
        @(posedge clk);
        waited++;
      end
      4: repeat (count) @(posedge clk);
      5: repeat (count) @(posedge ring_clk);

      // count is in ps from the ring edge at which the node took the request
      8: begin
        while (frames_taken == start && waited < idle_timeout) begin
          @(posedge clk);
          waited++;
        end
        if (frames_taken != start && real'(count) / 1000.0 > $realtime - frame_taken_ns) begin
          #(real'(count) / 1000.0 - ($realtime - frame_taken_ns));
        end
      end
      default: ;
    endcase
    if (waited >= idle_timeout) begin
      fail($sformatf("test %s seed %0d: reset trigger %0d (%0d events from %0d) did not come within %0d cycles, %0d credit pulses",
                     test_name, seed, trigger, count, start, idle_timeout, credit_pulses));
      report_open();
    end
  endtask

  // a ring read met by a core reset, sorted by what the ports show: ERROR, or OK sent before or after
  // dsr_ready fell. OK after it means that the core had answered when its reset acted.
  int reset_reads_error = 0;
  int reset_reads_ok_before = 0;
  int reset_reads_ok_after = 0;

  task automatic report_reset_read(input logic [511:0] access);
    string verdict;
    logic [31:0] expected;
    expected = access[447:416];
    if (ring_last_response_ns < frame_taken_ns) begin
      verdict = "no response";
    end else if (ring_last_response[55]) begin
      verdict = "ERROR";
      reset_reads_error++;
    end else if (ring_last_response_ns > dsr_ready_fell_ns && dsr_ready_fell_ns > core_reset_ns) begin
      verdict = $sformatf("OK %08h after the core reset acted", ring_last_response[31:0]);
      reset_reads_ok_after++;
    end else begin
      verdict = $sformatf("OK %08h", ring_last_response[31:0]);
      reset_reads_ok_before++;
    end
    $display("read of %03h (holds %08h): rst_n fell %0.2f ns after the node took it, dsr_ready %0.2f ns after that, response %0.2f ns after that: %s",
             access[495:480], expected, core_reset_ns - frame_taken_ns, dsr_ready_fell_ns - core_reset_ns,
             ring_last_response_ns - dsr_ready_fell_ns, verdict);
  endtask

  // requests
  task automatic push_request(input int word);
    int request;
    logic [511:0] header;
    int fragments;
    int place;
    request = request_count;
    header = vectors[word];
    request_word[request] = word;
    request_head[request] = int'(header[495:480]);
    request_beats[request] = int'(header[479:464]);
    request_fragments[request] = int'(header[463:448]);
    request_response_beats[request] = int'(header[447:440]);
    request_hold[request] = header[439];
    request_timed[request] = header[423];
    request_gap[request] = int'(header[438:424]);
    request_first_fragment[request] = fragment_count;
    request_issued[request] = 0;
    request_fetched[request] = 0;
    request_completed[request] = 0;
    request_state[request] = STATE_QUEUED;
    if (head_owner.exists(request_head[request]) && request_state[head_owner[request_head[request]]] != STATE_LOST &&
        request_state[head_owner[request_head[request]]] != STATE_DONE) begin
      fail($sformatf("vectors reuse id %0d while it is live", request_head[request]));
    end
    head_owner[request_head[request]] = request;
    place = word + 1 + request_beats[request] + request_response_beats[request];
    for (int fragment = 0; fragment < request_fragments[request]; fragment++) begin
      logic [511:0] info;
      fragment_word[fragment_count] = place;
      fragment_request[fragment_count] = request;
      info = vectors[place + 1];
      place += 2 + int'(info[511:504]);
      fragment_count++;
    end
    request_count++;
    open_requests++;
    send_queue.push_back(request);
    if (request_fragments[request] > 0) begin
      live_requests.push_back(request);
    end
  endtask

  function automatic int request_words(input int word);
    logic [511:0] header;
    int place;
    header = vectors[word];
    place = word + 1 + int'(header[479:464]) + int'(header[447:440]);
    for (int fragment = 0; fragment < int'(header[463:448]); fragment++) begin
      logic [511:0] info;
      info = vectors[place + 1];
      place += 2 + int'(info[511:504]);
    end
    return place - word;
  endfunction

  task automatic report_open();
    int shown;
    shown = 0;
    $display("  req_valid %0b req_ready %0b, %0d credits, %0d completions and %0d reads queued, %0d CIDs outstanding",
             req_valid, req_ready, credits, completion_queue.size(), fetch_queue.size(), cid_owner.size());
    for (int request = 0; request < request_count && shown < 8; request++) begin
      if (request_state[request] inside {STATE_QUEUED, STATE_SENDING, STATE_SENT}) begin
        $display("  id %0d unanswered: state %0d, %0d of %0d entries issued, %0d fetched, %0d completed",
                 request_head[request], request_state[request], request_issued[request],
                 request_fragments[request], request_fetched[request], request_completed[request]);
        shown++;
      end
    end
  endtask

  function automatic bit all_done();
    return open_requests == 0 && completion_queue.size() == 0 && fetch_queue.size() == 0;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("not idle after %0d cycles", limit));
      report_open();
      for (int request = 0; request < request_count; request++) begin
        close_request(request, STATE_LOST);
      end
      completion_queue.delete();
      fetch_queue.delete();
      live_requests.delete();
    end
    if (enable_written) begin
      waited = 0;
      while (credits != CREDITS && waited < 2 * CREDITS + 64) begin
        @(posedge clk);
        waited++;
      end
      if (credits != CREDITS) begin
        fail($sformatf("%0d credits held at idle, expected %0d", credits, CREDITS));
      end
    end
  endtask

  // port activity, for the throughput report
  longint request_stall_cycles = 0;
  longint submission_valid_cycles = 0;
  longint read_cycles = 0;
  longint credit_empty_cycles = 0;
  longint completions_sent = 0;

  task automatic count_activity();
    if (req_valid && !req_ready) request_stall_cycles++;
    if (sq_valid) submission_valid_cycles++;
    if (dsr_valid && dsr_ready) read_cycles++;
    if (credits == 0 && completion_queue.size() > 0) credit_empty_cycles++;
    if (cq_valid) completions_sent++;
  endtask

  // core clock steps
  // These steps share the read and completion queues, the credit count and core_in_reset through
  // blocking assignments, so they run from one process in a fixed order. Separate processes would leave
  // the order to the simulator, and a submission accepted at an edge would then reach dsr_ at that edge
  // in one build and one edge later in another.
  always @(posedge clk) begin
    count_activity();
    check_core_reset();
    monitor_submissions();
    drive_reads();
    run_completions();
  end

  longint mark_stall = 0;
  longint mark_submission = 0;
  longint mark_read = 0;
  longint mark_credit = 0;
  longint mark_completion = 0;
  longint mark_beats = 0;

  // throughput, as the cycles between two marks over the responses and submission entries between them
  longint measure_cycle = 0;
  longint measure_responses = 0;
  longint measure_submissions = 0;
  longint measure_held = 0;
  longint measure_starts = 0;

  task automatic measure(input logic [511:0] word);
    string prefix;
    bit sustained;
    prefix = word[8] ? "" : word[9] ? "engines_" : "cuts_";
    sustained = word[8] || word[9];
    if (word[0]) begin
      measure_cycle = cycle;
      measure_responses = response_events;
      measure_submissions = submission_events;
      mark_stall = request_stall_cycles;
      mark_submission = submission_valid_cycles;
      mark_read = read_cycles;
      mark_credit = credit_empty_cycles;
      mark_completion = completions_sent;
      mark_beats = request_beat_events;
      measure_held = request_starts - response_events;
      measure_starts = request_starts;
      if (word[8]) begin
        $display("FIGURE window_start_ns %0.1f", $realtime);
      end
    end else begin
      real requests;
      real fragments;
      // The workload counts the requests taken in, whose times do not scatter with the completion latency as
      // the responses' do, and the steady-state test below holds them to the responses.
      requests = word[8] ? real'(request_starts - measure_starts) : real'(response_events - measure_responses);
      fragments = real'(submission_events - measure_submissions);
      if (requests < 1.0 || fragments < 1.0) begin
        fail("nothing measured");
        return;
      end
      $display("window of %0d cycles: %0d request beats, req_ready low under req_valid %0d, sq_valid %0d, dsr_ reads %0d, completions %0d, waiting for a credit %0d",
               cycle - measure_cycle, request_beat_events - mark_beats, request_stall_cycles - mark_stall,
               submission_valid_cycles - mark_submission, read_cycles - mark_read, completions_sent - mark_completion,
               credit_empty_cycles - mark_credit);
      $display("requests in the block %0d at the window's start and %0d at its end, %0d not yet started",
               measure_held, request_starts - response_events, send_queue.size());
      $display("FIGURE %scycles_per_request %0.3f", prefix, real'(cycle - measure_cycle) / requests);
      $display("FIGURE %scycles_per_fragment %0.3f", prefix, real'(cycle - measure_cycle) / fragments);
      if (word[8]) begin
        $display("FIGURE window_end_ns %0.1f", $realtime);
      end

      // a window that outlasts the request stream measures the drain, and one that opens while the block
      // still fills measures the fill, so neither gives the sustained rate
      if (sustained && send_queue.size() == 0) begin
        fail("the request stream ran out before the end of the measurement window");
      end
      if (sustained && request_starts - response_events - measure_held > longint'(requests) / 200) begin
        fail($sformatf("the block took in %0d more requests than it answered in the window, so it was still filling",
                       request_starts - response_events - measure_held));
      end

      // the phase of the window moves both figures by one request or entry at most, so a run fails only past that
      if (word[8]) begin
        if (real'(cycle - measure_cycle) / requests > GOAL_CYCLES_PER_REQUEST * RATE_ALLOWANCE ||
            real'(cycle - measure_cycle) / fragments > GOAL_CYCLES_PER_FRAGMENT * RATE_ALLOWANCE) begin
          fail($sformatf("workload below its sustained rate of one request in %0.1f cycles and one fragment in %0.1f",
                         GOAL_CYCLES_PER_REQUEST, GOAL_CYCLES_PER_FRAGMENT));
        end
      end else if (word[9]) begin
        // the engines run some 4% inside their bound, so it takes no allowance for the phase
        $display("FIGURE engines_bound_cycles_per_fragment %0.3f", real'(word[63:32]) / 1000.0);
        if (real'(cycle - measure_cycle) / fragments > real'(word[63:32]) / 1000.0) begin
          fail("engine-bound stream slower than two engines at one entry in three cycles each");
        end
      end else begin
        $display("FIGURE cuts_bound_cycles_per_request %0.3f", real'(word[63:32]) / 1000.0);
        if (real'(cycle - measure_cycle) / requests > real'(word[63:32]) / 1000.0 * 1.1) begin
          fail("cuts workload slower than the east-port bound");
        end
      end
    end
  endtask

  // sequencer
  initial begin
    int word;
    int total;
    logic [511:0] op;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    for (int index = 0; index < VECTOR_WORDS; index++) begin
      vectors[index] = '0;
    end
    $readmemh($sformatf("tb/vectors/%s.hex", test_name), vectors);
    if (vectors[0][511:504] != OP_MAGIC) begin
      $display("ERROR no vectors for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // the seed picks the vectors as well as the bench's own choices, so the two must agree
    if (int'(vectors[0][63:32]) != seed) begin
      $display("ERROR vectors for test %s are of seed %0d, and the run asks for seed %0d (tb/gen_vectors.py --seed %0d %s)",
               test_name, int'(vectors[0][63:32]), seed, seed, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    total = int'(vectors[0][31:0]);
    $display("test %s seed %0d, %0d vector words, clk %0.3f ns", test_name, seed, total, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // power-on reset of both domains, with quiet outputs from the same edges as a later reset
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk);
        core_quiet_check = 1'b1;
      end
      begin
        repeat (RING_SETTLE) @(posedge ring_clk);
        ring_quiet_check = 1'b1;
      end
    join
    #(POWER_ON_RESET_NS - $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    core_quiet_check = 1'b0;
    while (core_in_reset) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_quiet_check = 1'b0;
    release_ring();

    word = 1;
    while (word < total) begin
      op = vectors[word];
      case (op[511:504])
        OP_CONFIG: begin
          request_gap_percent = int'(op[15:0]);
          response_stall_percent = int'(op[31:16]);
          submission_stall_percent = int'(op[47:32]);
          completion_latency = int'(op[63:48]);
          completion_jitter = int'(op[79:64]);
          fetch_gap_percent = int'(op[95:80]);
          dummy_reads = int'(op[111:96]);
          stall_burst = op[127:112] == 0 ? 1 : int'(op[127:112]);
          completion_burst = int'(op[143:128]);
          idle_timeout = op[159:144] == 0 ? 40000 : int'(op[159:144]) * 16;
          word++;
        end
        OP_RING: begin
          ring_operation(op);
          word++;
        end
        OP_REQUEST: begin
          push_request(word);
          word += request_words(word);
        end
        OP_WAIT_IDLE: begin
          wait_idle(idle_timeout);
          repeat (int'(op[31:0])) @(posedge clk);
          word++;
        end
        OP_WAIT: begin
          repeat (int'(op[31:0])) @(posedge clk);
          word++;
        end
        OP_RANDOM_WAIT: begin
          repeat ($urandom_range(int'(op[31:0]))) @(posedge clk);
          word++;
        end
        OP_CORE_RESET, OP_RING_RESET: begin
          int trigger;
          int count;
          real length_ns;
          length_ns = real'(op[31:0]) / 1000.0;
          trigger = int'(op[39:32]);
          count = int'(op[55:40]);
          word++;
          if (op[57]) begin
            ring_operation(vectors[word] | (512'(1) << (496 + RING_ASYNC)));
            word++;
          end
          wait_trigger(trigger, count);
          if (op[56]) begin
            both_reset(length_ns);
          end else if (op[511:504] == OP_CORE_RESET) begin
            core_reset(length_ns);
          end else begin
            ring_reset(length_ns);
          end
          if (ring_expected.size() > 0) begin
            ring_wait(ring_responses + ring_expected.size(), "an access under way at reset");
          end
          if (trigger == 8) begin
            report_reset_read(vectors[word - 1]);
          end
        end
        OP_STALE: begin
          repeat (int'(op[15:0])) begin
            if (stale_cids.size() > 0) begin
              int cid;
              cid = stale_cids.pop_front();
              schedule_completion(cycle, -1, 16'(cid), 1'b1);
            end
          end
          word++;
        end
        OP_BOGUS: begin
          repeat (int'(op[47:32])) schedule_completion(cycle, -1, op[15:0], 1'b1);
          word++;
        end
        OP_WAIT_RESPONSES: begin
          int waited;
          waited = 0;
          while (response_events < longint'(op[31:0]) && waited < idle_timeout) begin
            @(posedge clk);
            waited++;
          end
          if (response_events < longint'(op[31:0])) begin
            fail($sformatf("only %0d of %0d responses", response_events, op[31:0]));
          end
          word++;
        end
        OP_SCAN: begin
          int waited;
          scan_forbidden.delete();
          for (int index = 0; index < int'(op[415:408]); index++) begin
            scan_forbidden.push_back(op[128*index +: 128]);
          end
          scan_next = 0;
          scan_returned = 0;
          scan_left = STORE_ENTRIES;
          waited = 0;
          while (scan_returned < STORE_ENTRIES && waited < 4 * STORE_ENTRIES) begin
            @(posedge clk);
            waited++;
          end
          if (scan_returned < STORE_ENTRIES) begin
            fail($sformatf("store scan returned %0d of %0d entries", scan_returned, STORE_ENTRIES));
          end
          scan_left = 0;
          word++;
        end
        OP_TWIN: begin
          twin_armed = 1'b1;
          twin_tag_given = op[8];
          twin_tag = op[5:0];
          word++;
        end
        OP_MEASURE: begin
          measure(op);
          word++;
        end
        OP_STALE_ARM: begin
          if (stale_cids.size() != int'(op[31:16])) begin
            fail($sformatf("%0d completions lost at the core reset, expected %0d", stale_cids.size(), op[31:16]));
          end
          late_cids = stale_cids;
          stale_cids.delete();
          late_cid.delete();
          late_sent.delete();
          late_reissued.delete();
          foreach (late_cids[index]) begin
            late_cid[late_cids[index] % 1024] = late_cids[index];
          end
          late_offset = int'(op[15:0]);
          late_status = op[46:32];
          late_first_beat = -1;
          late_armed = 1'b1;
          word++;
        end
        OP_STALE_WAIT: begin
          int waited;
          string line;
          waited = 0;
          while ((late_armed || late_cids.size() > 0) && waited < idle_timeout) begin
            @(posedge clk);
            waited++;
          end
          if (late_armed || late_cids.size() > 0) begin
            fail($sformatf("%0d stale completions not sent within %0d cycles", late_cids.size(), idle_timeout));
          end

          // a stale completion proves nothing unless its index was issued again after the reset
          line = $sformatf("stale completions at offset %0d, in cycles from the first beat:", late_offset);
          foreach (late_cid[index]) begin
            if (!late_reissued.exists(index)) begin
              fail($sformatf("cid index %0d of stale completion %04h not issued again after the core reset",
                             index, late_cid[index]));
            end else if (late_sent.exists(index)) begin
              line = {line, $sformatf(" %04h sent at +%0d, index issued again at +%0d;", late_cid[index],
                                      late_sent[index] - late_first_beat, late_reissued[index] - late_first_beat)};
            end
          end
          $display("%s", line);
          late_cids.delete();
          late_cid.delete();
          late_armed = 1'b0;
          late_first_beat = -1;
          word++;
        end
        OP_HOLD: begin
          int waited;
          completions_held = op[0];
          waited = 0;
          while (completions_held && completion_queue.size() < int'(op[31:16]) && waited < idle_timeout) begin
            @(posedge clk);
            waited++;
          end
          if (completions_held && completion_queue.size() < int'(op[31:16])) begin
            fail($sformatf("%0d completions held, expected %0d", completion_queue.size(), op[31:16]));
            report_open();
          end
          word++;
        end
        OP_PASS: begin
          ring_slot_t slot;
          slot.frame = op[63:0];
          ring_inject.push_back(slot);
          word++;
        end
        OP_IN_FLIGHT: begin
          $display("FIGURE max_requests_in_flight %0d", max_requests_in_flight);
          $display("FIGURE max_fragments_in_flight %0d", max_fragments_in_flight);
          if (max_requests_in_flight < int'(op[15:0]) || max_fragments_in_flight < int'(op[31:16])) begin
            fail($sformatf("pools held fewer than %0d requests or %0d fragments", op[15:0], op[31:16]));
          end
          word++;
        end
        OP_END: begin
          word = total;
        end
        default: begin
          fail($sformatf("unknown vector operation %02h at word %0d", op[511:504], word));
          word = total;
        end
      endcase
    end
    wait_idle(idle_timeout);
    repeat (20) @(posedge clk);
    $display("%0d requests, %0d responses, %0d submissions, %0d descriptor reads, %0d credits",
             request_count, response_events, submission_events, fetch_events, credit_pulses);
    $display("%0d first reads after a core reset accepted at once, %0d returned", first_reads_accepted,
             first_reads_returned);
    if (reset_reads_error + reset_reads_ok_before + reset_reads_ok_after > 0) begin
      $display("ring reads met by a core reset: %0d answered ERROR, %0d OK after the core reset acted, %0d OK before it",
               reset_reads_error, reset_reads_ok_after, reset_reads_ok_before);
    end
    if (first_reads_returned != first_reads_accepted) begin
      fail("a first read after a core reset did not return");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000.0;
    $display("ERROR watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
