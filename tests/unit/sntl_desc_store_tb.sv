module sntl_desc_store_tb #(
  parameter int N_ENGINES = 2,
  parameter int SEED = 1
);

  localparam int WRITERS = N_ENGINES + 2;
  localparam int ENGINE_READ_LATENCY = 4;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_enable = 1'b0;
  logic dsr_valid;
  logic dsr_ready;
  logic [10:0] dsr_addr;
  logic dsr_rvalid;
  logic [127:0] dsr_rdata;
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

  sntl_desc_store #(.N_ENGINES(N_ENGINES)) dut (.*);

  always #5 clk = ~clk;

  // reference contents and writes not yet reported done
  logic [127:0] memory [2048];
  bit known [2048];
  int in_flight [2048];
  int reading [2048];
  logic [10:0] dsr_address_queue [$];
  logic [10:0] engine_address [N_ENGINES][16];
  logic [10:0] write_queue_address [WRITERS][64];
  logic [127:0] write_queue_data [WRITERS][64];
  int write_queue_head [WRITERS];
  int write_queue_tail [WRITERS];

  task automatic queue_write(input int writer, input logic [10:0] address, input logic [127:0] data);
    write_queue_address[writer][write_queue_tail[writer] % 64] = address;
    write_queue_data[writer][write_queue_tail[writer] % 64] = data;
    write_queue_tail[writer]++;
    in_flight[address]++;
  endtask

  // expected read port data, by cycle
  logic [127:0] dsr_expected [$];
  int dsr_due [$];
  logic [127:0] engine_expected [N_ENGINES][16];
  bit engine_busy [N_ENGINES][16];
  int engine_issued [N_ENGINES][16];
  int engine_latency_shortest = 1 << 30;
  int engine_latency_longest = 0;

  int errors;
  int cycle_count;
  logic [WRITERS-1:0] done_vector;

  assign done_vector = {engine_write_done, parser_write_done};
  int dsr_reads;
  int engine_reads;
  int writes;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) begin
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // writes avoid entries with reads outstanding, so that every read has one answer
  function automatic logic [10:0] writer_address(input int writer);
    logic [10:0] address;
    for (int attempt = 0; attempt < 64; attempt++) begin
      address = 11'($urandom);
      address[10:3] = 8'((address[10:3] / WRITERS) * WRITERS + writer);
      if (address[10:3] >= 8'(256 - WRITERS)) address[10:3] = 8'(writer);
      if (reading[address] == 0) return address;
    end
    return 11'(writer << 3);
  endfunction

  function automatic logic [10:0] settled_address();
    logic [10:0] address;
    for (int attempt = 0; attempt < 64; attempt++) begin
      address = 11'($urandom);
      if (known[address] && in_flight[address] == 0) return address;
    end
    return 11'h7ff;
  endfunction

  initial begin
    void'($urandom(SEED));
    dsr_valid = 1'b0;
    parser_write_valid = '0;
    engine_read_valid = '0;
    engine_write_valid = '0;
    repeat (3) @(posedge clk);
    #1;
    if (dsr_ready) fail("dsr_ready high in reset");
    reset = 1'b0;

    // fill every entry once so that reads have defined data, two entries a
    // cycle through the parser's lanes
    for (int address = 0; address < 2048; address += 2) begin
      parser_write_valid = 2'b11;
      for (int lane = 0; lane < 2; lane++) begin
        parser_write_address[lane] = 11'(address + lane);
        parser_write_data[lane] = {$urandom, $urandom, $urandom, $urandom};
      end
      #1;
      while (parser_write_ready != 2'b11) begin
        @(posedge clk);
        #1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        queue_write(lane, parser_write_address[lane], parser_write_data[lane]);
      end
      @(posedge clk);
      #1;
    end
    parser_write_valid = '0;
    repeat (10) @(posedge clk);

    // mixed traffic
    for (int step = 0; step < 20000; step++) begin
      #1;
      // read port, every other cycle on average
      dsr_valid = ($urandom_range(1) == 0);
      dsr_addr = settled_address();
      if (dsr_addr == 11'h7ff) dsr_valid = 1'b0;
      if (dsr_valid & dsr_ready) begin
        dsr_expected.push_back(memory[dsr_addr]);
        dsr_address_queue.push_back(dsr_addr);
        reading[dsr_addr]++;
        dsr_due.push_back(cycle_count + 4);
        dsr_reads++;
      end
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        logic [3:0] tag;
        tag = 4'($urandom);
        engine_read_valid[engine] = ($urandom_range(3) == 0) & ~engine_busy[engine][tag];
        engine_read_address[engine] = settled_address();
        engine_read_tag[engine] = tag;
        if (engine_read_address[engine] == 11'h7ff) engine_read_valid[engine] = 1'b0;
      end
      #1;
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        if (engine_read_valid[engine] & engine_read_ready[engine]) begin
          engine_expected[engine][engine_read_tag[engine]] = memory[engine_read_address[engine]];
          engine_address[engine][engine_read_tag[engine]] = engine_read_address[engine];
          engine_busy[engine][engine_read_tag[engine]] = 1'b1;
          engine_issued[engine][engine_read_tag[engine]] = cycle_count;
          reading[engine_read_address[engine]]++;
          engine_reads++;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        parser_write_valid[lane] = ($urandom_range(2) == 0);
        parser_write_address[lane] = writer_address(lane);
        parser_write_data[lane] = {$urandom, $urandom, $urandom, $urandom};
      end
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        engine_write_valid[engine] = ($urandom_range(3) == 0);
        engine_write_address[engine] = writer_address(engine + 2);
        engine_write_data[engine] = {$urandom, $urandom, $urandom, $urandom};
      end
      #1;
      for (int lane = 0; lane < 2; lane++) begin
        if (parser_write_valid[lane] & parser_write_ready[lane]) begin
          queue_write(lane, parser_write_address[lane], parser_write_data[lane]);
        end
      end
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        if (engine_write_valid[engine] & engine_write_ready[engine]) begin
          queue_write(engine + 2, engine_write_address[engine], engine_write_data[engine]);
        end
      end
      @(posedge clk);
    end
    #1;
    dsr_valid = 1'b0;
    parser_write_valid = '0;
    engine_read_valid = '0;
    engine_write_valid = '0;
    repeat (40) @(posedge clk);
    for (int writer = 0; writer < WRITERS; writer++) begin
      if (write_queue_head[writer] != write_queue_tail[writer]) fail($sformatf("writer %0d has writes never done", writer));
    end
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      for (int tag = 0; tag < 16; tag++) begin
        if (engine_busy[engine][tag]) fail($sformatf("engine %0d read tag %0d never returned", engine, tag));
      end
    end
    if (dsr_expected.size() != 0) fail("read port data missing");

    // shortest latency, set by uncontended reads
    if (engine_latency_shortest != ENGINE_READ_LATENCY) begin
      fail($sformatf("shortest engine read latency %0d, expected %0d", engine_latency_shortest, ENGINE_READ_LATENCY));
    end
    $display("read port %0d, engine reads %0d, writes %0d, engine read latency %0d to %0d cycles",
             dsr_reads, engine_reads, writes, engine_latency_shortest, engine_latency_longest);
    if (errors == 0) begin
      $display("PASS sntl_desc_store");
    end else begin
      $display("FAIL sntl_desc_store with %0d errors", errors);
    end
    $finish;
  end

  // checks on the rising edge, before the stimulus of the next cycle
  always @(posedge clk) begin
    if (!reset) begin
      cycle_count <= cycle_count + 1;
      if (dsr_rvalid) begin
        if (dsr_due.size() == 0) begin
          fail("unexpected dsr_rvalid");
        end else begin
          if (dsr_due[0] != cycle_count) fail($sformatf("read data at cycle %0d, due %0d", cycle_count, dsr_due[0]));
          if (dsr_rdata !== dsr_expected[0]) fail("read port data wrong");
          reading[dsr_address_queue.pop_front()]--;
          void'(dsr_due.pop_front());
          void'(dsr_expected.pop_front());
        end
      end else if (dsr_due.size() != 0 && dsr_due[0] <= cycle_count) begin
        fail("read port data late");
        void'(dsr_due.pop_front());
        void'(dsr_expected.pop_front());
      end
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        if (engine_read_data_valid[engine]) begin
          if (!engine_busy[engine][engine_read_data_tag[engine]]) fail("engine data for an idle tag");
          if (engine_read_data[engine] !== engine_expected[engine][engine_read_data_tag[engine]]) fail("engine read data wrong");
          if (engine_busy[engine][engine_read_data_tag[engine]]) begin
            int latency;
            latency = cycle_count - engine_issued[engine][engine_read_data_tag[engine]];
            if (latency < ENGINE_READ_LATENCY) fail($sformatf("engine read data after %0d cycles", latency));
            if (latency < engine_latency_shortest) engine_latency_shortest = latency;
            if (latency > engine_latency_longest) engine_latency_longest = latency;
          end
          engine_busy[engine][engine_read_data_tag[engine]] = 1'b0;
          reading[engine_address[engine][engine_read_data_tag[engine]]]--;
        end
      end
      for (int writer = 0; writer < WRITERS; writer++) begin
        if (done_vector[writer]) begin
          if (write_queue_head[writer] == write_queue_tail[writer]) begin
            fail("write_done without a write");
          end else begin
            logic [10:0] address;
            address = write_queue_address[writer][write_queue_head[writer] % 64];
            memory[address] = write_queue_data[writer][write_queue_head[writer] % 64];
            known[address] = 1'b1;
            in_flight[address]--;
            write_queue_head[writer]++;
            writes++;
          end
        end
      end
    end
  end

endmodule
