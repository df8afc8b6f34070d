module sntl_merger_tb;
  import sntl_pkg::*;

  localparam int N_ENGINES = 2;
  localparam logic [5:0] TAG = 6'h2a;
  localparam int REQUESTS = 8000;
  // a creation may wait for one creation of the other engine and for a burst of completions
  // of one request, which an urgent creation does not hold back
  localparam int CREATION_LIMIT = 24;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic completion_valid;
  logic completion_ready;
  completion_t completion;
  logic [2:0][9:0] cid_query_index;
  logic [2:0] cid_query_allocated;
  logic cid_free_valid;
  logic [9:0] cid_free_index;
  logic context_free_valid;
  logic [8:0] context_free_index;
  logic [1:0] chunk_free_valid;
  logic [1:0][7:0] chunk_free_index;
  logic [N_ENGINES-1:0] cid_write_valid;
  logic [N_ENGINES-1:0] cid_write_ready;
  logic [N_ENGINES-1:0][9:0] cid_write_index;
  cid_entry_t [N_ENGINES-1:0] cid_write_data;
  logic [N_ENGINES-1:0] cid_write_done;
  logic [N_ENGINES-1:0] context_write_valid;
  logic [N_ENGINES-1:0] context_write_ready;
  logic [N_ENGINES-1:0][8:0] context_write_index;
  context_t [N_ENGINES-1:0] context_write_data;
  logic [N_ENGINES-1:0] context_write_done;
  logic response_valid;
  logic response_ready;
  response_t response;
  logic event_dropped;
  logic event_nvme_error;
  logic idle;

  sntl_merger #(
    .N_ENGINES(N_ENGINES)
  ) dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .cid_query_index(cid_query_index),
    .cid_query_allocated(cid_query_allocated),
    .cid_free_valid(cid_free_valid),
    .cid_free_index(cid_free_index),
    .context_free_valid(context_free_valid),
    .context_free_index(context_free_index),
    .chunk_free_valid(chunk_free_valid),
    .chunk_free_index(chunk_free_index),
    .cid_write_valid(cid_write_valid),
    .cid_write_ready(cid_write_ready),
    .cid_write_index(cid_write_index),
    .cid_write_data(cid_write_data),
    .cid_write_pending(cid_write_valid),
    .cid_write_done(cid_write_done),
    .context_write_valid(context_write_valid),
    .context_write_ready(context_write_ready),
    .context_write_index(context_write_index),
    .context_write_data(context_write_data),
    .context_write_done(context_write_done),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response(response),
    .event_dropped(event_dropped),
    .event_nvme_error(event_nvme_error),
    .idle(idle)
  );

  // test phases
  // 0: random order over a small pool, 1: long requests completed back to back,
  // 2: contexts of one bank interleaved, 3: the same with short requests and a slow sink
  int phase;
  int errors = 0;
  int context_pool_size;
  int completion_percent;
  int ready_percent;

  // reference state
  bit cid_allocated [1024];
  int cid_pool [$];
  int context_pool [$];
  context_t expected_word [512];
  int expected_left [512];
  bit expected_error [512];
  logic [10:0] expected_status [512];
  bit context_live [512];
  response_t expected_responses [$];
  int expected_frees [$];
  int freed_cids [$];
  int issued_cid [$];
  int issued_context [$];
  int requests_started = 0;
  int request_limit = 0;
  int responses_seen = 0;
  int drops_expected = 0;
  int drops_seen = 0;
  int nvme_errors_expected = 0;
  int nvme_errors_seen = 0;
  int last_context = -1;
  int previous_context = -1;
  int burst_cycles = 0;
  int admission_stalls = 0;
  int response_stalls = 0;
  int second_forwards = 0;
  int held_drains = 0;
  int refused_creations = 0;
  int burst_accepted = 0;
  int cycle = 0;
  int creation_start [N_ENGINES];
  int creation_worst = 0;
  int urgent_holds = 0;

  function automatic void fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  function automatic void map_status(input logic [10:0] status, output logic [3:0] key,
                                     output logic [7:0] asc, output logic [7:0] ascq);
    key = 4'h4;
    asc = 8'h44;
    ascq = 8'h00;
    case (status)
      11'h001: begin key = 4'h5; asc = 8'h20; end
      11'h002: begin key = 4'h5; asc = 8'h24; end
      11'h004: begin key = 4'h3; asc = 8'h00; end
      11'h006: begin key = 4'h4; asc = 8'h44; end
      11'h007: begin key = 4'hb; asc = 8'h00; end
      11'h008: begin key = 4'hb; asc = 8'h00; end
      11'h00b: begin key = 4'h5; asc = 8'h20; ascq = 8'h09; end
      11'h080: begin key = 4'h5; asc = 8'h21; end
      11'h081: begin key = 4'h3; asc = 8'h00; end
      11'h082: begin key = 4'h2; asc = 8'h04; end
      11'h280: begin key = 4'h3; asc = 8'h03; end
      11'h281: begin key = 4'h3; asc = 8'h11; end
      11'h286: begin key = 4'h7; asc = 8'h20; ascq = 8'h02; end
      default: begin end
    endcase
  endfunction

  // T is the transfer for a GOOD end and 0 otherwise, and the residual is total - T. The
  // context holds residual_good = total - T for a GOOD end, so the total is its sum with T.
  function automatic response_t build_expected(context_t word, bit failed, logic [10:0] status);
    response_t result;
    logic [33:0] total;
    logic [33:0] transferred;
    logic [33:0] residual;
    logic [33:0] used;
    result = '0;
    total = {2'b0, word.residual_good} + {2'b0, word.transfer_bytes};
    transferred = failed ? 34'd0 : {2'b0, word.transfer_bytes};
    residual = failed ? total : {2'b0, word.residual_good};
    used = 34'd12 + (failed ? 34'd18 : 34'd0) + (word.is_read ? transferred : 34'd0);
    result.head = word.head;
    result.response = VIRTIO_S_OK;
    result.status = failed ? SCSI_CHECK_CONDITION : SCSI_GOOD;
    result.has_sense = failed;
    if (failed) begin
      map_status(status, result.sense_key, result.asc, result.ascq);
    end
    result.residual = (residual > 34'hffff_ffff) ? 32'hffff_ffff : residual[31:0];
    result.used_length = (used > 34'hffff_ffff) ? 32'hffff_ffff : used[31:0];
    return result;
  endfunction

  function automatic logic [10:0] random_status();
    logic [10:0] codes [14] = '{11'h001, 11'h002, 11'h004, 11'h006, 11'h007, 11'h008, 11'h00b,
                                11'h080, 11'h081, 11'h082, 11'h280, 11'h281, 11'h286, 11'h3ff};
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 85) begin
      return 11'd0;
    end else if (pick < 97) begin
      return codes[$urandom_range(0, 13)];
    end
    return 11'($urandom);
  endfunction

  // free list answer, two cycles late like the CID free list
  logic [2:0] cid_query_word;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      cid_query_word[port] <= cid_allocated[cid_query_index[port]];
    end
    cid_query_allocated <= cid_query_word;
  end

  // split engines
  typedef enum int {
    ENGINE_IDLE,
    ENGINE_CONTEXT,
    ENGINE_CONTEXT_WAIT,
    ENGINE_CID,
    ENGINE_CID_WAIT
  } engine_state_t;

  engine_state_t engine_state [N_ENGINES];
  int engine_context [N_ENGINES];
  int engine_fragments [N_ENGINES];
  int engine_issued [N_ENGINES];
  int engine_cid [N_ENGINES];

  // completion source
  bit completion_bad;
  int completion_context;
  int pending_duplicate = -1;
  int duplicate_delay = 0;

  always @(posedge clk) begin
    if (reset) begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        engine_state[engine] = ENGINE_IDLE;
        context_write_valid[engine] <= 1'b0;
        cid_write_valid[engine] <= 1'b0;
      end
      completion_valid <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      response_ready <= $urandom_range(0, 99) < ready_percent;
      cycle++;

      // responses
      if (response_valid && response_ready) begin
        responses_seen++;
        if (expected_responses.size() == 0) begin
          fail("response without a finished request");
        end else begin
          response_t expected;
          expected = expected_responses.pop_front();
          if (response !== expected) begin
            fail($sformatf("response %h, expected %h", response, expected));
          end
        end
      end

      // frees
      if (cid_free_valid) begin
        if (!cid_allocated[cid_free_index]) begin
          fail($sformatf("free of CID %0d that is not allocated", cid_free_index));
        end
        freed_cids.push_back(int'(cid_free_index));
        cid_allocated[cid_free_index] = 1'b0;
        cid_pool.push_back(int'(cid_free_index));
      end
      if (context_free_valid) begin
        int index;
        index = int'(context_free_index);
        if (expected_frees.size() == 0 || expected_frees[0] != index) begin
          fail($sformatf("free of context %0d out of turn", index));
        end else begin
          void'(expected_frees.pop_front());
        end
        if (!chunk_free_valid[0] || chunk_free_index[0] != expected_word[index].chunk_a) begin
          fail("chunk a not freed with its context");
        end
        if (chunk_free_valid[1] != expected_word[index].chunk_b_valid
            || (chunk_free_valid[1] && chunk_free_index[1] != expected_word[index].chunk_b)) begin
          fail("chunk b not freed with its context");
        end
        context_live[index] = 1'b0;
        context_pool.push_back(index);
      end else if (chunk_free_valid != 2'b00) begin
        fail("chunk freed without a context");
      end
      for (int stage = 0; stage < 4; stage++) begin
        if (dut.stage_valid[stage]) begin
          logic [8:0] context_index;
          logic bank;
          context_index = dut.stage_context[stage];
          bank = context_index[0];
          if (dut.stage_in_slot0[stage] != (dut.context_queue_count[bank] != 2'd0 && dut.context_queue[bank][0].context_index == context_index)
              || dut.stage_in_slot1[stage] != (dut.context_queue_count[bank] == 2'd2 && dut.context_queue[bank][1].context_index == context_index)) begin
            fail($sformatf("registered queue match of stage S%0d is wrong", stage + 2));
          end
        end
      end
      if (dut.s2_valid && !dut.admit) begin
        admission_stalls++;
      end
      if (dut.finished_count == 2'd3) begin
        response_stalls++;
      end
      if (dut.s5_valid && !dut.forward_last1 && dut.forward_last2) begin
        second_forwards++;
      end
      if (dut.blocked != 2'b00 && dut.write_back) begin
        held_drains++;
      end
      if (dut.create_valid && !dut.create_move) begin
        refused_creations++;
      end
      if (dut.s2_valid && !dut.admit && dut.create_urgent) begin
        urgent_holds++;
      end
      for (int bank = 0; bank < 2; bank++) begin
        int writers;
        writers = 0;
        for (int stage = 1; stage < 4; stage++) begin
          bit first;
          first = dut.stage_valid[stage] && dut.stage_context[stage][0] == bank[0]
                  && !(dut.stage_in_slot0[stage] || dut.stage_in_slot1[stage]);
          for (int later = stage + 1; later < 4; later++) begin
            if (dut.stage_valid[later] && dut.stage_context[later] == dut.stage_context[stage]) begin
              first = 1'b0;
            end
          end
          writers += int'(first);
        end
        if (int'(dut.context_queue_count[bank]) + writers > 2) begin
          fail($sformatf("write queue of bank %0d holds %0d entries with %0d writers in flight", bank, dut.context_queue_count[bank], writers));
        end
      end
      if (event_dropped) begin
        drops_seen++;
      end
      if (event_nvme_error) begin
        nvme_errors_seen++;
      end

      // completion accepted by the merger
      if (completion_valid && completion_ready) begin
        if (completion_bad) begin
          drops_expected++;
        end else begin
          int index;
          index = completion_context;
          expected_left[index]--;
          if (completion.status[10:0] != 11'd0) begin
            nvme_errors_expected++;
            if (!expected_error[index]) begin
              expected_error[index] = 1'b1;
              expected_status[index] = completion.status[10:0];
            end
          end
          if (expected_left[index] == 0) begin
            expected_responses.push_back(build_expected(expected_word[index], expected_error[index], expected_status[index]));
            expected_frees.push_back(index);
          end
          if (phase == 0 && $urandom_range(0, 19) == 0) begin
            pending_duplicate = int'(completion.cid);
            duplicate_delay = $urandom_range(0, 3);
          end
        end
        if (phase == 1) begin
          burst_accepted++;
        end
        completion_valid <= 1'b0;
      end

      // next completion
      if (!(completion_valid && !completion_ready)) begin
        completion_valid <= 1'b0;
        if (pending_duplicate >= 0 && duplicate_delay > 0) begin
          duplicate_delay--;
        end else if (pending_duplicate >= 0) begin
          completion_valid <= 1'b1;
          completion <= '0;
          completion.cid <= 16'(pending_duplicate);
          completion_bad <= 1'b1;
          pending_duplicate = -1;
        end else if (phase == 0 && $urandom_range(0, 99) < 3) begin
          completion_valid <= 1'b1;
          completion <= '0;
          completion_bad <= 1'b1;
          if ($urandom_range(0, 1) == 0) begin
            completion.cid <= {TAG ^ 6'(1 + $urandom_range(0, 62)), 10'($urandom_range(0, 1023))};
          end else begin
            completion.cid <= {TAG, 10'(1000 + $urandom_range(0, 23))};
          end
        end else if (issued_cid.size() > 0 && $urandom_range(0, 99) < completion_percent
                     && (phase < 2 || issued_cid.size() >= 8 || context_pool.size() == 0 || requests_started == request_limit)) begin
          int pick;
          pick = -1;
          if (phase == 1) begin
            for (int k = 0; k < issued_cid.size(); k++) begin
              if (issued_context[k] == last_context) begin
                pick = k;
                break;
              end
            end
            if (pick < 0 && (issued_cid.size() >= 12 || $urandom_range(0, 15) == 0)) begin
              pick = 0;
            end
          end else if (phase >= 2) begin
            int offset;
            offset = $urandom_range(0, issued_cid.size() - 1);
            for (int step = 0; step < issued_cid.size(); step++) begin
              int k;
              k = (offset + step) % issued_cid.size();
              if (issued_context[k] != last_context && issued_context[k] != previous_context) begin
                pick = k;
                break;
              end
            end
            if (pick < 0) begin
              pick = $urandom_range(0, issued_cid.size() - 1);
            end
          end else begin
            pick = $urandom_range(0, issued_cid.size() - 1);
          end
          if (pick >= 0) begin
            completion_valid <= 1'b1;
            completion <= '0;
            completion.cid <= {TAG, 10'(issued_cid[pick])};
            completion.status <= {4'd0, random_status()};
            completion.dw0 <= $urandom;
            completion_bad <= 1'b0;
            completion_context <= issued_context[pick];
            previous_context = last_context;
            last_context = issued_context[pick];
            issued_cid.delete(pick);
            issued_context.delete(pick);
          end
        end
      end
      if (phase == 1 && completion_valid) begin
        burst_cycles++;
      end

      // engines
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        if (context_write_done[engine] && engine_state[engine] != ENGINE_CONTEXT_WAIT) begin
          fail($sformatf("context write done for engine %0d, which waits for none", engine));
        end
        if (cid_write_done[engine] && engine_state[engine] != ENGINE_CID_WAIT) begin
          fail($sformatf("CID write done for engine %0d, which waits for none", engine));
        end
        case (engine_state[engine])
          ENGINE_IDLE: begin
            if (requests_started < request_limit && context_pool.size() > 0 && $urandom_range(0, 3) == 0) begin
              context_t word;
              int index;
              index = context_pool.pop_front();
              requests_started++;
              word = '0;
              word.head = 16'(requests_started);
              word.outstanding = (phase == 1) ? 12'(8 + $urandom_range(0, 8))
                               : (phase == 3) ? 12'(1 + $urandom_range(0, 1)) : 12'(1 + $urandom_range(0, 4));
              word.is_read = 1'($urandom);
              word.chunk_a = 8'($urandom);
              word.chunk_b = 8'($urandom);
              word.chunk_b_valid = $urandom_range(0, 3) == 0;
              word.transfer_bytes = ($urandom_range(0, 9) == 0) ? 32'hffff_f000 + $urandom_range(0, 4095) : 32'($urandom_range(0, 1 << 20));
              word.residual_good = ($urandom_range(0, 9) == 0) ? $urandom : 32'($urandom_range(0, 4096));
              if (context_live[index]) begin
                fail("context taken twice");
              end
              context_live[index] = 1'b1;
              expected_word[index] = word;
              expected_left[index] = int'(word.outstanding);
              expected_error[index] = 1'b0;
              expected_status[index] = '0;
              engine_context[engine] = index;
              engine_fragments[engine] = int'(word.outstanding);
              engine_issued[engine] = 0;
              context_write_valid[engine] <= 1'b1;
              creation_start[engine] = cycle;
              context_write_index[engine] <= 9'(index);
              context_write_data[engine] <= word;
              engine_state[engine] = ENGINE_CONTEXT;
            end
          end
          ENGINE_CONTEXT: begin
            if (context_write_ready[engine]) begin
              context_write_valid[engine] <= 1'b0;
              engine_state[engine] = ENGINE_CONTEXT_WAIT;
            end
          end
          ENGINE_CONTEXT_WAIT: begin
            if (context_write_done[engine]) begin
              if (cycle - creation_start[engine] > creation_worst) begin
                creation_worst = cycle - creation_start[engine];
              end
              engine_state[engine] = ENGINE_CID;
            end
          end
          ENGINE_CID: begin
            if (cid_write_valid[engine]) begin
              if (cid_write_ready[engine]) begin
                cid_write_valid[engine] <= 1'b0;
                engine_state[engine] = ENGINE_CID_WAIT;
              end
            end else if (cid_pool.size() > 0) begin
              int cid;
              cid = cid_pool.pop_front();
              if (cid_allocated[cid]) begin
                fail("CID taken twice");
              end
              cid_allocated[cid] = 1'b1;
              engine_cid[engine] = cid;
              cid_write_valid[engine] <= 1'b1;
              cid_write_index[engine] <= 10'(cid);
              cid_write_data[engine] <= '{reserved: '0, tag: TAG, context_index: 9'(engine_context[engine])};
            end
          end
          ENGINE_CID_WAIT: begin
            if (cid_write_done[engine]) begin
              issued_cid.push_back(engine_cid[engine]);
              issued_context.push_back(engine_context[engine]);
              engine_issued[engine]++;
              engine_state[engine] = (engine_issued[engine] == engine_fragments[engine]) ? ENGINE_IDLE : ENGINE_CID;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  task automatic run_phase(input int number, input int pool, input int completions, input int ready);
    int start;
    int wait_cycles;
    phase = number;
    completion_percent = completions;
    ready_percent = ready;
    context_pool.delete();
    for (int index = 0; index < pool; index++) begin
      context_pool.push_back((number >= 2) ? 2 * index + 2 * (number - 2) : 3 * index + number);
    end
    start = requests_started;
    request_limit = start + REQUESTS / 4;
    wait_cycles = 0;
    while (responses_seen < request_limit && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (50) @(posedge clk);
    if (responses_seen != request_limit) begin
      fail($sformatf("phase %0d: %0d responses for %0d requests", number, responses_seen - start, REQUESTS / 4));
    end
    if (!idle) begin
      fail($sformatf("phase %0d: merger not idle after the last response", number));
    end
  endtask

  initial begin
    for (int index = 0; index < 96; index++) begin
      cid_pool.push_back(index * 7 % 1000);
    end
    repeat (4) @(posedge clk);
    reset = 1'b0;
    run_phase(0, 6, 60, 80);
    run_phase(1, 3, 100, 100);
    run_phase(2, 5, 100, 70);
    run_phase(3, 8, 100, 15);
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d completions dropped, expected %0d", drops_seen, drops_expected));
    end
    if (nvme_errors_seen != nvme_errors_expected) begin
      fail($sformatf("%0d NVMe errors counted, expected %0d", nvme_errors_seen, nvme_errors_expected));
    end
    if (burst_cycles > burst_accepted + burst_accepted / 10) begin
      fail($sformatf("back-to-back completions took %0d cycles for %0d", burst_cycles, burst_accepted));
    end
    if (creation_worst > CREATION_LIMIT) begin
      fail($sformatf("a creation write took %0d cycles, more than %0d", creation_worst, CREATION_LIMIT));
    end
    if (admission_stalls == 0 || response_stalls == 0 || second_forwards == 0 || held_drains == 0 || refused_creations == 0 || urgent_holds == 0) begin
      fail("a hazard of the pipeline was never exercised");
    end
    $display("forwards from two cycles back %0d, drains held for a rewrite %0d, creations held %0d, completions held for a creation %0d, slowest creation %0d cycles",
             second_forwards, held_drains, refused_creations, urgent_holds, creation_worst);
    $display("responses %0d, dropped %0d, NVMe errors %0d, back-to-back %0d in %0d cycles, admission stalls %0d, full response queue %0d",
             responses_seen, drops_seen, nvme_errors_seen, burst_accepted, burst_cycles, admission_stalls, response_stalls);
    if (errors == 0) begin
      $display("PASS sntl_merger_tb");
    end else begin
      $display("FAIL sntl_merger_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL sntl_merger_tb: time-out");
    $finish;
  end

endmodule
