`timescale 1ns/1ps

module sntl_xcheck_tb;

  localparam real PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 80.0;
  localparam [5:0] NODE = 6'd21;

  // the synchronizers take three edges to assert and one more to reach the flops
  localparam SETTLE_EDGES = 5;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  reg req_valid = 1'b0;
  reg [255:0] req_data = {256{1'bx}};
  reg req_last = 1'bx;
  reg rsp_ready = 1'b0;
  reg sq_ready = 1'b0;
  reg dsr_valid = 1'b0;
  reg [10:0] dsr_addr = {11{1'bx}};
  reg cq_valid = 1'b0;
  reg [127:0] cq_data = {128{1'bx}};
  reg ring_in_valid = 1'b0;
  reg [63:0] ring_in_frame = {64{1'bx}};
  reg scan_en = 1'b0;
  reg [23:0] scan_in = {24{1'bx}};

  wire req_ready;
  wire rsp_valid;
  wire [255:0] rsp_data;
  wire rsp_last;
  wire sq_valid;
  wire [511:0] sq_data;
  wire dsr_ready;
  wire dsr_rvalid;
  wire [127:0] dsr_rdata;
  wire cq_credit;
  wire ring_out_valid;
  wire [63:0] ring_out_frame;
  wire [23:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // checks are armed once each domain's reset has reached its flops
  reg core_armed = 1'b0;
  reg ring_armed = 1'b0;
  integer errors = 0;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer credits = 0;
  integer reads_returned = 0;
  integer ring_responses = 0;
  reg [63:0] last_response = 64'd0;

  task report;
    input [8*16-1:0] name;
    input [31:0] value;
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR %0.1f ns: %0s is %0b after reset", $realtime, name, value);
      end
    end
  endtask

  // core outputs, sampled just before each edge
  always @(posedge clk) begin
    if (core_armed) begin
      core_checks = core_checks + 1;
      if (^req_ready === 1'bx) report("req_ready", req_ready);
      if (^rsp_valid === 1'bx) report("rsp_valid", rsp_valid);
      if (^rsp_last === 1'bx) report("rsp_last", rsp_last);
      if (^sq_valid === 1'bx) report("sq_valid", sq_valid);
      if (^dsr_ready === 1'bx) report("dsr_ready", dsr_ready);
      if (^dsr_rvalid === 1'bx) report("dsr_rvalid", dsr_rvalid);
      if (^cq_credit === 1'bx) report("cq_credit", cq_credit);
      if (!scan_en && ^scan_out === 1'bx) report("scan_out", scan_out);
      if (cq_credit === 1'b1) credits = credits + 1;
      if (dsr_rvalid === 1'b1) reads_returned = reads_returned + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      ring_checks = ring_checks + 1;
      if (^ring_out_valid === 1'bx) report("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        ring_responses = ring_responses + 1;
        last_response = ring_out_frame;
      end
    end
  end

  // one register access from the ring, answered within a few hundred ns
  task ring_access;
    input write;
    input [15:0] address;
    input [31:0] data;
    integer waited;
    integer responses_before;
    begin
      responses_before = ring_responses;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_frame = {1'b0, write, NODE, 8'h00, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_frame = {64{1'bx}};
      waited = 0;
      while (ring_responses == responses_before && waited < 100) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      if (ring_responses == responses_before) begin
        $display("ERROR no ring response to the access of %03h", address);
        errors = errors + 1;
      end else if (last_response[55]) begin
        $display("ERROR ring access of %03h answered with ERROR: %016h", address, last_response);
        errors = errors + 1;
      end
    end
  endtask

  task core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      #(RESET_NS);
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task ring_reset;
    begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      #(RESET_NS);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
  endtask

  // power-on reset, then the credit grant, then each reset alone
  initial begin
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    @(negedge clk);
    core_armed = 1'b1;
    ring_armed = 1'b1;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    ring_access(1'b0, 16'h004, 32'd0);
    ring_access(1'b1, 16'h000, 32'h0000_0101);

    // reads of a store that was never written return unknown data, but dsr_rvalid stays known
    @(negedge clk);
    dsr_valid = 1'b1;
    for (integer address = 0; address < 16; address = address + 1) begin
      dsr_addr = address;
      @(negedge clk);
    end
    dsr_valid = 1'b0;
    dsr_addr = {11{1'bx}};
    repeat (400) @(posedge clk);
    if (credits != 256 || reads_returned != 16) begin
      $display("ERROR %0d credits granted after ENABLE and %0d of 16 reads returned", credits, reads_returned);
      errors = errors + 1;
    end

    core_reset;
    repeat (20) @(posedge ring_clk);
    ring_reset;
    repeat (20) @(posedge ring_clk);
    ring_access(1'b0, 16'h004, 32'd0);

    if (core_checks < 1000 || ring_checks < 50) begin
      $display("ERROR only %0d core and %0d ring cycles checked", core_checks, ring_checks);
      errors = errors + 1;
    end
    $display("%0d core and %0d ring cycles checked, %0d errors", core_checks, ring_checks, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("ERROR watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
