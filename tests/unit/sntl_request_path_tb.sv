module sntl_request_path_tb
  import sntl_pkg::*;
#(
  parameter int SEED = 1,
  parameter int REQUESTS = 3000,
  parameter int VALID_PERCENT = 90,
  parameter int POP_PERCENT = 60,
  parameter bit WORKLOAD = 0,
  parameter bit HOLD_CHUNKS = 0,
  parameter int LOAD_DELAY = 4,
  parameter int FETCH_DELAY = 12
);

  localparam int N_ENGINES = 2;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic enable = 1'b0;

  always #5 clk = ~clk;

  logic req_valid;
  logic req_ready;
  logic [255:0] req_data;
  logic req_last;

  logic [N_ENGINES:0] chunk_valid;
  logic [N_ENGINES:0] chunk_ready;
  logic [N_ENGINES:0][7:0] chunk_index;
  logic [2:0] chunk_free_valid;
  logic [2:0][7:0] chunk_free_index;
  logic chunks_all_free;

  logic [1:0] write_valid;
  logic [1:0] write_ready;
  logic [1:0][10:0] write_address;
  logic [1:0][127:0] write_data;
  logic [1:0] write_done;

  logic record_valid;
  logic record_ready;
  request_record_t record;
  logic pop_valid;
  logic pop_ready;
  request_record_t popped;
  logic fifo_empty;
  logic event_request;

  logic load_valid;
  logic [N_ENGINES-1:0] load_ready;
  logic [10:0] load_address;
  logic [3:0] load_tag;
  logic [N_ENGINES-1:0] load_data_valid;
  logic [N_ENGINES-1:0][3:0] load_data_tag;
  logic [N_ENGINES-1:0][127:0] load_data;

  logic dsr_valid;
  logic dsr_ready;
  logic [10:0] dsr_addr;
  logic dsr_rvalid;
  logic [127:0] dsr_rdata;

  sntl_freelist #(
    .ENTRIES(256),
    .CLIENTS(N_ENGINES + 1),
    .FREE_PORTS(3),
    .ROTATE_BITS(3),
    .RESERVE_FOR_CLIENT0(1)
  ) u_chunk_list (
    .clk(clk),
    .reset(reset),
    .alloc_valid(chunk_valid),
    .alloc_ready(chunk_ready),
    .alloc_index(chunk_index),
    .free_valid(chunk_free_valid),
    .free_index(chunk_free_index),
    .query_index('0),
    .query_allocated(),
    .all_free(chunks_all_free)
  );

  sntl_parser u_parser (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .enable(enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_last(req_last),
    .chunk_valid(chunk_valid[0]),
    .chunk_ready(chunk_ready[0]),
    .chunk_index(chunk_index[0]),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_address(write_address),
    .write_data(write_data),
    .write_done(write_done),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record(record),
    .event_request(event_request)
  );

  sntl_request_fifo u_request_fifo (
    .clk(clk),
    .reset(reset),
    .push_valid(record_valid),
    .push_ready(record_ready),
    .push_data(record),
    .pop_valid(pop_valid),
    .pop_ready(pop_ready),
    .pop_data(popped),
    .empty(fifo_empty)
  );

  sntl_desc_store #(.N_ENGINES(N_ENGINES)) u_desc_store (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .dsr_valid(dsr_valid),
    .dsr_ready(dsr_ready),
    .dsr_addr(dsr_addr),
    .dsr_rvalid(dsr_rvalid),
    .dsr_rdata(dsr_rdata),
    .parser_write_valid(write_valid),
    .parser_write_ready(write_ready),
    .parser_write_address(write_address),
    .parser_write_data(write_data),
    .parser_write_done(write_done),
    .engine_read_valid({1'b0, load_valid}),
    .engine_read_ready(load_ready),
    .engine_read_address({11'd0, load_address}),
    .engine_read_tag({4'd0, load_tag}),
    .engine_read_data_valid(load_data_valid),
    .engine_read_data_tag(load_data_tag),
    .engine_read_data(load_data),
    .engine_write_valid('0),
    .engine_write_ready(),
    .engine_write_address('0),
    .engine_write_data('0),
    .engine_write_done()
  );

  assign chunk_ready[N_ENGINES:1] = '0;

  // expected records and chunk entries, in request order
  typedef struct {
    request_record_t record;
    logic [127:0] entry [8];
  } expected_t;

  expected_t expected [$];
  logic [255:0] beats [$];
  bit lasts [$];
  int errors;
  int checked;
  int records_seen;
  int beats_sent;
  int cycles_busy;
  bit live_chunk [256];
  logic [7:0] held_chunks [$];
  bit pins_at_first = 1'b1;
  int stalled_for_chunk;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) begin
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // one request: beats onto the stream and its expected record
  task automatic make_request();
    expected_t item;
    logic [7:0] opcode;
    logic [7:0] cdb [32];
    logic [7:0] lun [8];
    int count;
    int beat_total;
    int shape;
    logic [15:0] head;
    logic [64:0] value;
    int entries;
    logic [255:0] beat;
    case ($urandom_range(5))
      0: opcode = SCSI_READ10;
      1: opcode = SCSI_WRITE16;
      2: opcode = SCSI_UNMAP;
      3: opcode = SCSI_SYNC10;
      4: opcode = SCSI_READ6;
      default: opcode = 8'h12;
    endcase
    for (int index = 0; index < 32; index++) cdb[index] = 8'($urandom);
    cdb[0] = opcode;
    for (int index = 0; index < 8; index++) lun[index] = 8'($urandom);
    if ($urandom_range(9) != 0) begin
      lun[0] = 8'h01;
      lun[1] = 8'h00;
      lun[2] = 8'($urandom_range(1)) << 6;
      lun[3] = 8'($urandom_range(63));
    end
    count = ($urandom_range(9) == 0) ? $urandom_range(9, 20) : $urandom_range(8);
    if (WORKLOAD) begin
      opcode = SCSI_READ10;
      cdb[0] = opcode;
      count = 4;
    end
    head = 16'($urandom);
    beat_total = 2 + (count + 1) / 2;
    shape = WORKLOAD ? 2 : $urandom_range(19);
    if (shape == 0) beat_total = $urandom_range(1, beat_total);
    if (shape == 1) beat_total = beat_total + $urandom_range(1, 2);

    item.record = '0;
    for (int index = 0; index < 16; index++) item.record.cdb[8*index +: 8] = cdb[index];
    item.record.lun_ok = (lun[0] == 8'h01) && (lun[1] == 8'h00) && (lun[2][5:0] == 6'd0) && (lun[3] < 8'd64);
    item.record.ns_index = lun[3][5:0];
    item.record.head = (beat_total >= 2) ? head : 16'd0;
    item.record.over_limit = (beat_total >= 2) && (count > 8);
    item.record.malformed = beat_total != 2 + (count + 1) / 2;
    if (beat_total < 2) begin
      item.record.cdb[127:104] = '0;
      item.record.over_limit = 1'b0;
    end

    value = '0;
    entries = 0;
    for (int number = 0; number < beat_total; number++) begin
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (number == 0) begin
        for (int index = 0; index < 8; index++) beat[8*index +: 8] = lun[index];
        for (int index = 0; index < 13; index++) beat[8*(19 + index) +: 8] = cdb[index];
      end else if (number == 1) begin
        for (int index = 0; index < 19; index++) beat[8*index +: 8] = cdb[13 + index];
        beat[175:160] = head;
        beat[183:176] = 8'(count);
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          int position;
          logic [127:0] descriptor;
          logic [63:0] lba;
          logic [31:0] blocks;
          position = 2 * (number - 2) + slot;
          descriptor = beat[128*slot +: 128];
          if ($urandom_range(3) == 0) descriptor[95:64] = '0;
          if ($urandom_range(3) == 0) descriptor[95:64] = 32'hffff_ffff;
          beat[128*slot +: 128] = descriptor;
          for (int index = 0; index < 8; index++) lba[8*index +: 8] = descriptor[8*(7 - index) +: 8];
          for (int index = 0; index < 4; index++) blocks[8*index +: 8] = descriptor[64 + 8*(3 - index) +: 8];
          if (position < count && opcode != SCSI_UNMAP) begin
            value = value + 65'(descriptor[95:64]);
            if (value > 65'h7_ffff_ffff) value = 65'h7_ffff_ffff;
          end
          if (position < count && position < 8) begin
            if (opcode == SCSI_UNMAP) begin
              if (blocks != 0) begin
                item.entry[entries] = {lba, blocks, 32'd0};
                entries++;
                if ({1'b0, lba} + 65'(blocks) > value) value = {1'b0, lba} + 65'(blocks);
              end
            end else begin
              item.entry[entries] = {32'd0, descriptor[95:0]};
              entries++;
            end
          end
        end
      end
      beats.push_back(beat);
      lasts.push_back(number == beat_total - 1);
    end
    item.record.entries = 4'(entries);
    item.record.value = value;
    expected.push_back(item);
  endtask

  // stream driver
  initial begin
    void'($urandom(SEED));
    req_valid = 1'b0;
    req_data = '0;
    req_last = 1'b0;
    repeat (5) @(posedge clk);
    #1 reset = 1'b0;
    repeat (20) begin
      @(posedge clk);
      #1;
      if (req_ready) fail("req_ready high while disabled");
    end
    enable = 1'b1;
    for (int request = 0; request < REQUESTS; request++) make_request();
    while (beats.size() > 0) begin
      req_valid = ($urandom_range(99) < VALID_PERCENT);
      req_data = beats[0];
      req_last = lasts[0];
      @(posedge clk);
      if (req_valid & req_ready) begin
        void'(beats.pop_front());
        void'(lasts.pop_front());
        beats_sent++;
      end
      #1;
    end
    req_valid = 1'b0;
  end

  // record consumer: compare the record, read its entries back, free its chunk
  initial begin
    pop_ready = 1'b0;
    dsr_valid = 1'b0;
    dsr_addr = '0;
    chunk_free_valid = '0;
    chunk_free_index = '0;
    @(negedge reset);
    forever begin
      expected_t item;
      request_record_t got;
      @(posedge clk);
      #1;
      pop_ready = ($urandom_range(99) < POP_PERCENT);
      #1;
      if (pop_valid & pop_ready) begin
        got = popped;
        if (!WORKLOAD) begin
          @(posedge clk);
          #1;
          pop_ready = 1'b0;
        end
        if (expected.size() == 0) begin
          fail("record without a request");
          continue;
        end
        item = expected.pop_front();
        records_seen++;
        if (got.cdb !== item.record.cdb) fail($sformatf("record %0d cdb", records_seen));
        if (got.lun_ok !== item.record.lun_ok) fail($sformatf("record %0d lun_ok", records_seen));
        if (got.lun_ok && got.ns_index !== item.record.ns_index) fail($sformatf("record %0d ns_index", records_seen));
        if (got.head !== item.record.head) fail($sformatf("record %0d head", records_seen));
        if (got.over_limit !== item.record.over_limit) fail($sformatf("record %0d over_limit", records_seen));
        if (got.malformed !== item.record.malformed) fail($sformatf("record %0d malformed", records_seen));
        if (got.entries !== item.record.entries) fail($sformatf("record %0d entries %0d, expected %0d", records_seen, got.entries, item.record.entries));
        if (got.value !== item.record.value) fail($sformatf("record %0d value %h, expected %h", records_seen, got.value, item.record.value));
        if (got.reserved !== '0) fail("reserved bits set");
        if (live_chunk[got.chunk]) fail($sformatf("chunk %0d held twice", got.chunk));
        for (int entry = 0; entry < int'(got.entries) && WORKLOAD; entry++) begin
          load_queue.push_back({got.chunk, 3'(entry)});
          load_queue_expected.push_back(item.entry[entry]);
          load_queue_time.push_back(now + LOAD_DELAY);
          fetch_address.push_back({got.chunk, 3'(entry)});
          fetch_expected.push_back(item.entry[entry]);
          fetch_time.push_back(now + FETCH_DELAY);
        end
        for (int entry = 0; entry < int'(got.entries) && entry < 8 && !WORKLOAD; entry++) begin
          dsr_valid = 1'b1;
          dsr_addr = {got.chunk, 3'(entry)};
          @(posedge clk);
          #1;
          dsr_valid = 1'b0;
          repeat (3) @(posedge clk);
          #1;
          if (!dsr_rvalid) fail("no read data");
          if (dsr_rdata !== item.entry[entry]) fail($sformatf("record %0d entry %0d holds %h, expected %h", records_seen, entry, dsr_rdata, item.entry[entry]));
        end
        // holding chunks runs the pool dry, so that the parser must wait for one
        held_chunks.push_back(got.chunk);
        live_chunk[got.chunk] = 1'b1;
        checked++;
        if (!HOLD_CHUNKS || held_chunks.size() >= 200 || checked == REQUESTS) begin
          while (held_chunks.size() > 0) begin
            chunk_free_valid[0] = 1'b1;
            chunk_free_index[0] = held_chunks[0];
            live_chunk[held_chunks[0]] = 1'b0;
            void'(held_chunks.pop_front());
            @(posedge clk);
            #1;
            chunk_free_valid[0] = 1'b0;
          end
        end
      end
    end
  end

  // In the workload the read port fetches every entry of the records already
  // taken, one a cycle, as the submission side does, so the parser's writes
  // meet bank conflicts at the full request rate.
  logic [10:0] fetch_address [$];
  int fetch_time [$];
  logic [127:0] fetch_expected [$];
  logic [127:0] fetch_due [$];
  logic [3:0] fetch_pipe;
  int fetched;

  always @(posedge clk) begin
    if (reset) begin
      fetch_pipe <= '0;
    end else if (WORKLOAD) begin
      fetch_pipe <= {fetch_pipe[2:0], dsr_valid & dsr_ready};
      if (dsr_valid & dsr_ready) begin
        fetch_due.push_back(fetch_expected.pop_front());
        void'(fetch_address.pop_front());
        void'(fetch_time.pop_front());
      end
      if (fetch_pipe[3]) begin
        fetched++;
        if (!dsr_rvalid) fail("no read data");
        else if (dsr_rdata !== fetch_due[0]) fail($sformatf("fetched entry %h, expected %h", dsr_rdata, fetch_due[0]));
        void'(fetch_due.pop_front());
      end
      #1;
      dsr_valid = (fetch_address.size() > 0) && (fetch_time[0] <= now);
      if (fetch_address.size() > 0) dsr_addr = fetch_address[0];
    end
  end

  // engine 0 loads the same entries first, one a cycle, with the queue slot as its tag
  logic [10:0] load_queue [$];
  int load_queue_time [$];
  logic [127:0] load_queue_expected [$];
  logic [127:0] load_expected [16];
  bit load_busy [16];
  int loaded;
  logic [3:0] next_tag = '0;

  always @(posedge clk) begin
    if (reset) begin
      load_valid = 1'b0;
    end else if (WORKLOAD) begin
      if (load_data_valid[0]) begin
        loaded++;
        if (!load_busy[load_data_tag[0]]) fail("engine data for an idle tag");
        else if (load_data[0] !== load_expected[load_data_tag[0]]) fail($sformatf("loaded entry %h, expected %h", load_data[0], load_expected[load_data_tag[0]]));
        load_busy[load_data_tag[0]] = 1'b0;
      end
      if (load_valid & load_ready[0]) begin
        load_expected[load_tag] = load_queue_expected.pop_front();
        load_busy[load_tag] = 1'b1;
        void'(load_queue.pop_front());
        void'(load_queue_time.pop_front());
        next_tag = next_tag + 4'd1;
      end
      #1;
      load_valid = (load_queue.size() > 0) && !load_busy[next_tag] && (load_queue_time[0] <= now);
      if (load_queue.size() > 0) load_address = load_queue[0];
      load_tag = next_tag;
    end
  end

  // a record may enter the FIFO only once every write of it and of the records
  // before it has been performed, counted per write lane (even and odd entries)
  int lane_done [2];
  int lane_owed [2];

  always @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (write_done[lane]) lane_done[lane] <= lane_done[lane] + 1;
        if (write_valid[lane] && write_ready[lane] && write_address[lane][0] != 1'(lane)) fail($sformatf("entry %0d on write lane %0d", write_address[lane][2:0], lane));
      end
      if (record_valid && record_ready) begin
        int even;
        int odd;
        even = (int'(record.entries) + 1) / 2;
        odd = int'(record.entries) / 2;
        if (lane_done[0] < lane_owed[0] + even || lane_done[1] < lane_owed[1] + odd) begin
          fail($sformatf("record pushed with writes outstanding (done %0d %0d, owed %0d %0d)", lane_done[0], lane_done[1], lane_owed[0] + even, lane_owed[1] + odd));
        end
        lane_owed[0] <= lane_owed[0] + even;
        lane_owed[1] <= lane_owed[1] + odd;
      end
    end
  end

  // throughput probe on the stream
  int first_beat_cycle;
  int last_beat_cycle;
  int now;

  int most_stored;

  always @(posedge clk) begin
    now <= now + 1;
    if (!reset && req_valid && req_ready) begin
      if (pins_at_first && !chunk_valid[0]) fail("first beat accepted without a chunk");
      pins_at_first <= req_last;
    end
    if (!reset && enable && req_valid && !req_ready && pins_at_first && !chunk_valid[0]) stalled_for_chunk <= stalled_for_chunk + 1;
    if (int'(u_request_fifo.stored) > most_stored) most_stored <= int'(u_request_fifo.stored);
    if (req_valid & req_ready) begin
      if (cycles_busy == 0) first_beat_cycle <= now;
      last_beat_cycle <= now;
      cycles_busy <= cycles_busy + 1;
    end
  end

  initial begin
    int cycles;
    @(negedge reset);
    while (checked < REQUESTS && cycles < 400 * REQUESTS) begin
      @(posedge clk);
      cycles++;
    end
    while (held_chunks.size() > 0 && cycles < 400 * REQUESTS) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (checked != REQUESTS) fail($sformatf("only %0d of %0d records checked", checked, REQUESTS));
    if (!fifo_empty) fail("request FIFO not empty at the end");
    if (!chunks_all_free) fail("chunks still held at the end");
    if (WORKLOAD && (beats_sent != last_beat_cycle - first_beat_cycle + 1)) fail("parser below one beat a cycle");
    if (WORKLOAD && (fetched < 4 * REQUESTS - 64 || loaded < 4 * REQUESTS - 64)) fail($sformatf("only %0d entries fetched and %0d loaded", fetched, loaded));
    $display("requests %0d, beats %0d, beats a cycle while streaming %0.3f, most records in the macro %0d, cycles waiting for a chunk %0d, entries loaded %0d and fetched %0d",
             checked, beats_sent, real'(beats_sent) / real'(last_beat_cycle - first_beat_cycle + 1), most_stored, stalled_for_chunk, loaded, fetched);
    if (errors == 0) begin
      $display("PASS sntl_request_path");
    end else begin
      $display("FAIL sntl_request_path with %0d errors", errors);
    end
    $finish;
  end

endmodule
