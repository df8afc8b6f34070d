module sntl_sq_out
  import sntl_pkg::*;
#(
  parameter int N_ENGINES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic [N_ENGINES-1:0] submission_valid,
  output logic [N_ENGINES-1:0] submission_ready,
  input  submission_t [N_ENGINES-1:0] submission,

  output logic sq_valid,
  input  logic sq_ready,
  output logic [511:0] sq_data,

  output logic event_submission,
  output logic empty
);

  localparam int DEPTH = 128;
  localparam int STAGE_DEPTH = 3;

  // input register and round-robin merge
  logic push_valid;
  submission_t push_record;
  logic push_write;
  logic take_input;
  logic [N_ENGINES-1:0] last_grant;
  logic [N_ENGINES-1:0] grant;

  assign take_input = ~push_valid | push_write;

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= N_ENGINES; step++) begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        if (!found && last_grant[(engine + N_ENGINES - step) % N_ENGINES] && submission_valid[engine]) begin
          grant[engine] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  assign submission_ready = take_input ? grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      last_grant <= '0;
      last_grant[N_ENGINES-1] <= 1'b1;
    end else if (take_input) begin
      push_valid <= |grant;
      if (|grant) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_input) begin
      for (int engine = 0; engine < N_ENGINES; engine++) begin
        if (grant[engine]) begin
          push_record <= submission[engine];
        end
      end
    end
  end

  // two banks, even and odd records
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored;
  logic pop_read;
  logic read_pending;
  logic read_bank;
  logic [1:0] staged;
  logic [1:0] ce;
  logic [1:0] we;
  logic [1:0][5:0] address;
  logic [1:0][255:0] read_data;

  // the read side has priority at a shared bank, because a lost write cycle only delays the engines
  assign pop_read = (stored != 8'd0) && (2'(staged) + 2'(read_pending) < 2'(STAGE_DEPTH));
  assign push_write = push_valid && (stored != 8'(DEPTH)) && !(pop_read && read_pointer[0] == write_pointer[0]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign ce[bank] = (pop_read && read_pointer[0] == 1'(bank)) || (push_write && write_pointer[0] == 1'(bank));
    assign we[bank] = push_write && write_pointer[0] == 1'(bank);
    assign address[bank] = (pop_read && read_pointer[0] == 1'(bank)) ? read_pointer[6:1] : write_pointer[6:1];
  end

  sntl_sram_64x256 u_sq_bank [1:0] (
    .clk(clk),
    .ce(ce),
    .we(we),
    .address(address),
    .write_data(push_record),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (push_write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (pop_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + 8'(push_write) - 8'(pop_read);
      read_pending <= pop_read;
      read_bank <= read_pointer[0];
    end
  end

  // staging queue, so that reads run ahead of the output register
  logic [STAGE_DEPTH-1:0][255:0] stage;
  logic [1:0] stage_head;
  logic [1:0] stage_tail;
  logic load_output;
  logic stage_clk;

  assign load_output = (staged != 2'd0) && (!sq_valid || sq_ready);

  sntl_clock_gate u_stage_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (read_pending) begin
      stage[stage_tail] <= read_data[read_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= '0;
      stage_head <= '0;
      stage_tail <= '0;
    end else begin
      if (read_pending) begin
        stage_tail <= (stage_tail == 2'(STAGE_DEPTH - 1)) ? 2'd0 : stage_tail + 2'd1;
      end
      if (load_output) begin
        stage_head <= (stage_head == 2'(STAGE_DEPTH - 1)) ? 2'd0 : stage_head + 2'd1;
      end
      staged <= staged + 2'(read_pending) - 2'(load_output);
    end
  end

  // expansion to the 64-byte entry
  submission_t head;
  logic is_flush;
  logic is_dsm;
  logic [511:0] entry;

  assign head = stage[stage_head];
  assign is_flush = head.opcode == NVME_FLUSH;
  assign is_dsm = head.opcode == NVME_DSM;

  always_comb begin
    entry = '0;
    entry[7:0] = head.opcode;
    entry[15:14] = is_flush ? 2'b00 : 2'b01;
    entry[31:16] = head.cid;
    entry[63:32] = head.nsid;

    if (!is_flush) begin
      entry[255:192] = head.sgl_address;
      entry[287:256] = head.sgl_length;
      entry[319:312] = head.sgl_list ? 8'h30 : 8'h00;
    end

    if (is_dsm) begin
      entry[327:320] = head.ranges_minus1;
      entry[383:352] = 32'd4;
    end else if (!is_flush) begin
      entry[383:320] = head.slba;
      entry[399:384] = head.blocks_minus1;
      entry[414] = head.fua;
    end
  end

  // The gate opens on staged data alone, and sq_ready reaches the register only through its flops' load select.
  // With sq_ready in the gate's enable, the input's path ended at the gate copies, which the clock tree clocks
  // ahead of the register's own leaves, and with a setup time of the gate's.
  logic output_clk;
  logic output_gate_enable;

  assign output_gate_enable = staged != 2'd0;

  sntl_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_gate_enable),
    .test_enable(test_enable),
    .reset(reset),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load_output) begin
      sq_data <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sq_valid <= 1'b0;
      event_submission <= 1'b0;
    end else begin
      if (load_output) begin
        sq_valid <= 1'b1;
      end else if (sq_ready) begin
        sq_valid <= 1'b0;
      end
      event_submission <= sq_valid & sq_ready;
    end
  end

  assign empty = !push_valid && stored == 8'd0 && !read_pending && staged == 2'd0 && !sq_valid;

endmodule
