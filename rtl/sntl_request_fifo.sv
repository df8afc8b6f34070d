module sntl_request_fifo
  import sntl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic push_valid,
  output logic push_ready,
  input  request_record_t push_data,

  output logic pop_valid,
  input  logic pop_ready,
  output request_record_t pop_data,

  output logic empty
);

  localparam int DEPTH = 64;

  // staging register in front of the single-port macro
  logic staged;
  request_record_t stage;
  // the stage as written and passed on: the record's reserved field is zero by definition, while the stage's
  // own reserved flops are never loaded with anything else and start unknown
  request_record_t stage_record;

  // macro
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic stored_some;
  logic stored_room;
  logic reading;
  logic macro_enable;
  logic macro_write;
  logic [255:0] macro_read_data;

  // output buffer, entry 0 is the head
  request_record_t [1:0] held;
  logic [1:0] held_count;

  // a read starts only while the output buffer has room for it, and the stage
  // goes straight to the output when nothing older is stored or on its way
  logic room;
  logic want_read;
  logic bypass;
  logic want_write;
  logic do_read;
  logic do_write;
  logic stage_leaves;
  logic pop;

  always_comb begin
    room = (held_count + 2'(reading)) < 2'd2;
    want_read = stored_some & room;
    bypass = staged & ~stored_some & ~reading & room;
    want_write = staged & ~bypass & stored_room;
    do_read = want_read & ~(want_write & (held_count != 2'd0));
    do_write = want_write & ~do_read;
    stage_leaves = bypass | do_write;
    push_ready = ~staged | stage_leaves;
    pop = pop_valid & pop_ready;
    macro_enable = do_read | do_write;
    macro_write = do_write;
    stage_record = stage;
    stage_record.reserved = '0;
  end

  sntl_sram_64x256 u_req_fifo (
    .clk(clk),
    .ce(macro_enable),
    .we(macro_write),
    .address(do_write ? write_pointer : read_pointer),
    .write_data(stage_record),
    .read_data(macro_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_some <= 1'b0;
      stored_room <= 1'b1;
      reading <= 1'b0;
      held_count <= '0;
    end else begin
      staged <= (push_valid & push_ready) | (staged & ~stage_leaves);
      write_pointer <= write_pointer + 6'(do_write);
      read_pointer <= read_pointer + 6'(do_read);
      stored <= stored + 7'(do_write) - 7'(do_read);
      stored_some <= ~((~stored_some & ~do_write) | ((stored == 7'd1) & do_read & ~do_write));
      stored_room <= ~((~stored_room & ~do_read) | ((stored == 7'(DEPTH - 1)) & do_write & ~do_read));
      reading <= do_read;
      held_count <= held_count + 2'(reading | bypass) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid & push_ready) begin
      stage <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    request_record_t incoming;
    logic [1:0] slot;
    incoming = reading ? request_record_t'(macro_read_data) : stage_record;
    slot = held_count - 2'(pop);
    if (pop) begin
      held[0] <= held[1];
    end
    if ((reading | bypass) & (slot == 2'd0)) begin
      held[0] <= incoming;
    end
    if ((reading | bypass) & (slot == 2'd1)) begin
      held[1] <= incoming;
    end
  end

  assign pop_valid = held_count != 2'd0;
  assign pop_data = held[0];
  assign empty = ~staged & ~stored_some & ~reading & (held_count == 2'd0);

endmodule
