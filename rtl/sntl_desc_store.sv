module sntl_desc_store #(
  parameter int N_ENGINES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic dsr_valid,
  output logic dsr_ready,
  input  logic [10:0] dsr_addr,
  output logic dsr_rvalid,
  output logic [127:0] dsr_rdata,

  input  logic [1:0] parser_write_valid,
  output logic [1:0] parser_write_ready,
  input  logic [1:0][10:0] parser_write_address,
  input  logic [1:0][127:0] parser_write_data,
  output logic [1:0] parser_write_done,

  input  logic [N_ENGINES-1:0] engine_read_valid,
  output logic [N_ENGINES-1:0] engine_read_ready,
  input  logic [N_ENGINES-1:0][10:0] engine_read_address,
  input  logic [N_ENGINES-1:0][3:0] engine_read_tag,
  output logic [N_ENGINES-1:0] engine_read_data_valid,
  output logic [N_ENGINES-1:0][3:0] engine_read_data_tag,
  output logic [N_ENGINES-1:0][127:0] engine_read_data,

  input  logic [N_ENGINES-1:0] engine_write_valid,
  output logic [N_ENGINES-1:0] engine_write_ready,
  input  logic [N_ENGINES-1:0][10:0] engine_write_address,
  input  logic [N_ENGINES-1:0][127:0] engine_write_data,
  output logic [N_ENGINES-1:0] engine_write_done
);

  localparam int BANKS = 8;
  localparam int WRITERS = N_ENGINES + 2;
  localparam int WRITER_BITS = $clog2(WRITERS);
  localparam int WRITE_DEPTH = 4;
  localparam int READ_DEPTH = 2;

  // entry e of chunk c sits in bank (e + c) mod 8, row c
  function automatic logic [BANKS-1:0] bank_of(input logic [5:0] low_address);
    logic [2:0] bank;
    bank = low_address[2:0] + low_address[5:3];
    bank_of = BANKS'(1) << bank;
  endfunction

  // read port, captured at the pins and decoded in front of the banks
  logic dsr_captured;
  logic dsr_was_ready;
  logic [10:0] dsr_address;
  logic dsr_pending;
  logic [7:0] dsr_row;
  logic [BANKS-1:0] dsr_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      dsr_ready <= 1'b0;
      dsr_was_ready <= 1'b0;
      dsr_captured <= 1'b0;
    end else begin
      dsr_ready <= 1'b1;
      dsr_was_ready <= dsr_ready;
      dsr_captured <= dsr_valid;
    end
  end

  always_ff @(posedge clk) begin
    dsr_address <= dsr_addr;
  end

  assign dsr_pending = dsr_captured & dsr_was_ready;
  assign dsr_row = dsr_address[10:3];
  assign dsr_bank = bank_of(dsr_address[5:0]);

  // write queues, the parser's even and odd entries first, then the engines
  logic [WRITERS-1:0] write_valid;
  logic [WRITERS-1:0][10:0] write_address;
  logic [WRITERS-1:0][127:0] write_data;
  logic [WRITERS-1:0] write_ready;
  logic [WRITERS-1:0] write_granted;
  logic [WRITERS-1:0] write_done;

  assign write_valid = {engine_write_valid, parser_write_valid};
  assign write_address = {engine_write_address, parser_write_address};
  assign write_data = {engine_write_data, parser_write_data};
  assign parser_write_ready = write_ready[1:0];
  assign engine_write_ready = write_ready[WRITERS-1:2];
  assign parser_write_done = write_done[1:0];
  assign engine_write_done = write_done[WRITERS-1:2];

  // row and bank of each incoming request
  logic [7:0] write_row_in [WRITERS];
  logic [BANKS-1:0] write_bank_in [WRITERS];
  logic [7:0] read_row_in [N_ENGINES];
  logic [BANKS-1:0] read_bank_in [N_ENGINES];

  for (genvar writer = 0; writer < WRITERS; writer++) begin : g_write_in
    assign write_row_in[writer] = write_address[writer][10:3];
    assign write_bank_in[writer] = bank_of(write_address[writer][5:0]);
  end

  for (genvar engine = 0; engine < N_ENGINES; engine++) begin : g_read_in
    assign read_row_in[engine] = engine_read_address[engine][10:3];
    assign read_bank_in[engine] = bank_of(engine_read_address[engine][5:0]);
  end

  // queues shift toward entry 0, so the head that enters arbitration comes
  // straight from flops
  logic [7:0] write_row_queue [WRITERS][WRITE_DEPTH];
  logic [BANKS-1:0] write_bank_queue [WRITERS][WRITE_DEPTH];
  logic [127:0] write_data_queue [WRITERS][WRITE_DEPTH];
  logic [2:0] write_count [WRITERS];

  always_comb begin
    for (int writer = 0; writer < WRITERS; writer++) begin
      write_ready[writer] = write_count[writer] != 3'(WRITE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int writer = 0; writer < WRITERS; writer++) begin
        write_count[writer] <= '0;
        for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
          write_bank_queue[writer][entry] <= '0;
        end
      end
      write_done <= '0;
    end else begin
      for (int writer = 0; writer < WRITERS; writer++) begin
        logic push;
        logic [2:0] slot;
        push = write_valid[writer] & write_ready[writer];
        slot = write_count[writer] - 3'(write_granted[writer]);
        write_count[writer] <= slot + 3'(push);
        for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
          if (push & (slot == 3'(entry))) begin
            write_bank_queue[writer][entry] <= write_bank_in[writer];
          end else if (write_granted[writer]) begin
            write_bank_queue[writer][entry] <= (entry + 1 < WRITE_DEPTH) ? write_bank_queue[writer][(entry + 1) % WRITE_DEPTH] : '0;
          end
        end
      end
      write_done <= write_granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int writer = 0; writer < WRITERS; writer++) begin
      logic push;
      logic [2:0] slot;
      push = write_valid[writer] & write_ready[writer];
      slot = write_count[writer] - 3'(write_granted[writer]);
      for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
        if (push & (slot == 3'(entry))) begin
          write_row_queue[writer][entry] <= write_row_in[writer];
          write_data_queue[writer][entry] <= write_data[writer];
        end else if (write_granted[writer] & (entry + 1 < WRITE_DEPTH)) begin
          write_row_queue[writer][entry] <= write_row_queue[writer][(entry + 1) % WRITE_DEPTH];
          write_data_queue[writer][entry] <= write_data_queue[writer][(entry + 1) % WRITE_DEPTH];
        end
      end
    end
  end

  // engine read queues
  logic [7:0] read_row_queue [N_ENGINES][READ_DEPTH];
  logic [BANKS-1:0] read_bank_queue [N_ENGINES][READ_DEPTH];
  logic [3:0] read_tag_queue [N_ENGINES][READ_DEPTH];
  logic [1:0] read_count [N_ENGINES];
  logic [N_ENGINES-1:0] read_granted;

  always_comb begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      engine_read_ready[engine] = read_count[engine] != 2'(READ_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        read_count[engine] <= '0;
        for (int entry = 0; entry < READ_DEPTH; entry++) begin
          read_bank_queue[engine][entry] <= '0;
        end
      end
    end else begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        logic push;
        logic [1:0] slot;
        push = engine_read_valid[engine] & engine_read_ready[engine];
        slot = read_count[engine] - 2'(read_granted[engine]);
        read_count[engine] <= slot + 2'(push);
        for (int entry = 0; entry < READ_DEPTH; entry++) begin
          if (push & (slot == 2'(entry))) begin
            read_bank_queue[engine][entry] <= read_bank_in[engine];
          end else if (read_granted[engine]) begin
            read_bank_queue[engine][entry] <= (entry + 1 < READ_DEPTH) ? read_bank_queue[engine][(entry + 1) % READ_DEPTH] : '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      logic push;
      logic [1:0] slot;
      push = engine_read_valid[engine] & engine_read_ready[engine];
      slot = read_count[engine] - 2'(read_granted[engine]);
      for (int entry = 0; entry < READ_DEPTH; entry++) begin
        if (push & (slot == 2'(entry))) begin
          read_row_queue[engine][entry] <= read_row_in[engine];
          read_tag_queue[engine][entry] <= engine_read_tag[engine];
        end else if (read_granted[engine] & (entry + 1 < READ_DEPTH)) begin
          read_row_queue[engine][entry] <= read_row_queue[engine][(entry + 1) % READ_DEPTH];
          read_tag_queue[engine][entry] <= read_tag_queue[engine][(entry + 1) % READ_DEPTH];
        end
      end
    end
  end

  // rotating priority as a registered precedence matrix, in which bit
  // a * clients + b set means that client a goes before client b
  logic [1:0] read_first;
  logic [WRITER_BITS-1:0] write_first;
  logic [N_ENGINES*N_ENGINES-1:0] read_before;
  logic [WRITERS*WRITERS-1:0] write_before;

  function automatic logic goes_before(input int first, input int count, input int a, input int b);
    goes_before = ((a - first + count) % count) < ((b - first + count) % count);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      read_first <= '0;
      write_first <= '0;
      read_before <= '0;
      write_before <= '0;
    end else begin
      logic [1:0] next_read_first;
      logic [WRITER_BITS-1:0] next_write_first;
      next_read_first = (read_first == 2'(N_ENGINES - 1)) ? 2'd0 : read_first + 2'd1;
      next_write_first = (write_first == WRITER_BITS'(WRITERS - 1)) ? '0 : write_first + 1'b1;
      read_first <= next_read_first;
      write_first <= next_write_first;
      for (int a = 0; a < N_ENGINES; a++) begin
        for (int b = 0; b < N_ENGINES; b++) begin
          read_before[a*N_ENGINES + b] <= goes_before(int'(next_read_first), N_ENGINES, a, b);
        end
      end
      for (int a = 0; a < WRITERS; a++) begin
        for (int b = 0; b < WRITERS; b++) begin
          write_before[a*WRITERS + b] <= goes_before(int'(next_write_first), WRITERS, a, b);
        end
      end
    end
  end

  // A write queue that held three or more writes in the previous cycle goes
  // ahead of the engine reads at its head's bank. Reads at the full port rates
  // can otherwise hold a bank long enough to stop the request stream, while a
  // delayed engine read only waits in its queue. The flag is registered to
  // keep the queue count out of the arbitration path.
  logic [WRITERS-1:0] write_urgent;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_urgent <= '0;
    end else begin
      for (int writer = 0; writer < WRITERS; writer++) begin
        write_urgent[writer] <= write_count[writer] >= 3'(WRITE_DEPTH - 1);
      end
    end
  end

  // each bank serves the read port, then the engine reads, then the writes
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_row;
  logic [BANKS-1:0][127:0] bank_write_data;
  logic [BANKS-1:0][127:0] bank_read_data;

  always_comb begin
    read_granted = '0;
    write_granted = '0;
    bank_row = '0;
    bank_write_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic dsr_hit;
      logic [N_ENGINES-1:0] read_request;
      logic [WRITERS-1:0] write_request;
      logic [N_ENGINES-1:0] read_grant;
      logic [WRITERS-1:0] write_grant;
      logic [WRITERS-1:0] write_eligible;
      dsr_hit = dsr_pending & dsr_bank[bank];
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        read_request[engine] = read_bank_queue[engine][0][bank];
      end
      for (int writer = 0; writer < WRITERS; writer++) begin
        write_request[writer] = write_bank_queue[writer][0][bank];
      end
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        read_grant[engine] = ~dsr_hit & ~(|(write_request & write_urgent)) & read_request[engine];
        for (int other = 0; other < N_ENGINES; other++) begin
          if (other != engine) begin
            read_grant[engine] = read_grant[engine] & ~(read_request[other] & read_before[other*N_ENGINES + engine]);
          end
        end
      end
      write_eligible = write_request & ({WRITERS{~(|read_request)}} | write_urgent);
      for (int writer = 0; writer < WRITERS; writer++) begin
        write_grant[writer] = ~dsr_hit & write_eligible[writer];
        for (int other = 0; other < WRITERS; other++) begin
          if (other != writer) begin
            write_grant[writer] = write_grant[writer] & ~(write_eligible[other] & write_before[other*WRITERS + writer]);
          end
        end
      end
      bank_enable[bank] = dsr_hit | (|read_request) | (|write_request);
      bank_write[bank] = |write_grant;
      bank_row[bank] = dsr_row & {8{dsr_hit}};
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        bank_row[bank] = bank_row[bank] | (read_row_queue[engine][0] & {8{read_grant[engine]}});
      end
      for (int writer = 0; writer < WRITERS; writer++) begin
        bank_row[bank] = bank_row[bank] | (write_row_queue[writer][0] & {8{write_grant[writer]}});
        bank_write_data[bank] = bank_write_data[bank] | (write_data_queue[writer][0] & {128{write_grant[writer]}});
      end
      read_granted = read_granted | read_grant;
      write_granted = write_granted | write_grant;
    end
  end

  sntl_sram_256x128 u_ds_bank [BANKS-1:0] (
    .clk(clk),
    .ce(bank_enable),
    .we(bank_write),
    .address(bank_row),
    .write_data(bank_write_data),
    .read_data(bank_read_data)
  );

  // East read data is registered once per facing pair (banks 2 * pair and
  // 2 * pair + 1, whose pins face one channel) and only then gathered into
  // dsr_rdata, because an eight-way gather straight from the macros cannot
  // cross the store in one cycle. A register per pair rather than per bank
  // keeps the select inside the channel at half the flops.
  localparam int PAIRS = BANKS / 2;

  logic [PAIRS-1:0] dsr_pair_reading;
  logic [PAIRS-1:0] dsr_odd_bank;
  logic [PAIRS-1:0] dsr_gather_pair;
  logic [PAIRS-1:0][127:0] dsr_pair_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      dsr_pair_reading <= '0;
      dsr_gather_pair <= '0;
      dsr_rvalid <= 1'b0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        dsr_pair_reading[pair] <= dsr_pending & (dsr_bank[2*pair] | dsr_bank[2*pair + 1]);
      end
      dsr_gather_pair <= dsr_pair_reading;
      dsr_rvalid <= |dsr_gather_pair;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      dsr_odd_bank[pair] <= dsr_bank[2*pair + 1];
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_dsr_pair
    logic pair_clk;
    logic [127:0] data;

    sntl_clock_gate u_pair_gate (
      .clk(clk),
      .enable(dsr_pair_reading[pair]),
      .test_enable(test_enable),
      .reset(reset),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data <= dsr_odd_bank[pair] ? bank_read_data[2*pair + 1] : bank_read_data[2*pair];
    end

    assign dsr_pair_data[pair] = data;
  end

  // gather of the pairs
  logic dsr_data_clk;

  sntl_clock_gate u_dsr_data_gate (
    .clk(clk),
    .enable(|dsr_gather_pair),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(dsr_data_clk)
  );

  always_ff @(posedge dsr_data_clk) begin
    logic [127:0] gathered;
    gathered = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      gathered = gathered | (dsr_pair_data[pair] & {128{dsr_gather_pair[pair]}});
    end
    dsr_rdata <= gathered;
  end

  // Engine read data takes the same two steps as the east port, a register
  // per facing pair in the channel and a gather a cycle later, with valid and
  // tag delayed to match. The engines match data to their reads by tag and
  // never count on the latency.
  logic [N_ENGINES-1:0][PAIRS-1:0] engine_pair_reading;
  logic [N_ENGINES-1:0][PAIRS-1:0] engine_odd_bank;
  logic [N_ENGINES-1:0][PAIRS-1:0] engine_gather_pair;
  logic [N_ENGINES-1:0][3:0] engine_read_tag_issued;
  logic [N_ENGINES-1:0][3:0] engine_read_tag_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_pair_reading <= '0;
      engine_gather_pair <= '0;
      engine_read_data_valid <= '0;
    end else begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          engine_pair_reading[engine][pair] <= read_granted[engine] & (read_bank_queue[engine][0][2*pair] | read_bank_queue[engine][0][2*pair + 1]);
        end
        engine_read_data_valid[engine] <= |engine_gather_pair[engine];
      end
      engine_gather_pair <= engine_pair_reading;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < N_ENGINES; engine++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        engine_odd_bank[engine][pair] <= read_bank_queue[engine][0][2*pair + 1];
      end
      engine_read_tag_issued[engine] <= read_tag_queue[engine][0];
      engine_read_tag_pair[engine] <= engine_read_tag_issued[engine];
    end
  end

  for (genvar engine = 0; engine < N_ENGINES; engine++) begin : g_read_data
    logic [PAIRS-1:0][127:0] pair_data;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic pair_clk;
      logic [127:0] captured;

      sntl_clock_gate u_pair_gate (
        .clk(clk),
        .enable(engine_pair_reading[engine][pair]),
        .test_enable(test_enable),
        .reset(reset),
        .gated_clk(pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        captured <= engine_odd_bank[engine][pair] ? bank_read_data[2*pair + 1] : bank_read_data[2*pair];
      end

      assign pair_data[pair] = captured;
    end

    // gather of the pairs
    logic data_clk;
    logic [127:0] data;
    logic [3:0] tag;

    sntl_clock_gate u_data_gate (
      .clk(clk),
      .enable(|engine_gather_pair[engine]),
      .test_enable(test_enable),
      .reset(reset),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      logic [127:0] gathered;
      gathered = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        gathered = gathered | (pair_data[pair] & {128{engine_gather_pair[engine][pair]}});
      end
      data <= gathered;
      tag <= engine_read_tag_pair[engine];
    end

    assign engine_read_data[engine] = data;
    assign engine_read_data_tag[engine] = tag;
  end

endmodule
