`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 24;
  parameter CYCLES = 1300;
  parameter HALF_PERIOD = 5.0;
  parameter SEED = 7;
  parameter LONGEST_RUN = 8;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_en = 1'b1;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // functional inputs are left floating, because the scan multiplexers select SI while scan_en is high
  sntl dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain length and inversion, one line a chain
  reg [31:0] chain_table [0:CHAINS-1];
  reg [CHAINS-1:0] history [0:CYCLES-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer early [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer edges;
  integer length;
  integer seed;
  integer failed;
  reg expected;
  integer run [0:CHAINS-1];
  reg [1023:0] chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift_tb: no +chains= file");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_table[chain] = 32'hffffffff;
      checked[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
      run[chain] = 0;
    end
    $readmemh(chain_file, chain_table);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_table[chain] === 32'hffffffff || chain_table[chain][30:0] >= CYCLES) begin
        $display("scan_shift_tb: chain %0d has no usable length in %0s", chain, chain_file);
        $finish;
      end
    end
    seed = SEED;

    // Each chain shifts runs of equal bits with random lengths. Runs keep the functional logic behind the flops
    // quieter than random bits, which sets the run time, and every run boundary still shows a shift error.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (run[chain] == 0) begin
          scan_in[chain] = ~scan_in[chain];
          run[chain] = 1 + {$random(seed)} % LONGEST_RUN;
        end
        run[chain] = run[chain] - 1;
      end
      history[cycle] = scan_in;
      #(HALF_PERIOD);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      ring_clk = 1'b0;
      edges = cycle + 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_table[chain][30:0];
        // the chain still holds its unknown power-up state one edge before the pattern arrives
        if (edges == length - 1 && scan_out[chain] !== 1'bx) begin
          early[chain] = early[chain] + 1;
        end
        if (edges >= length) begin
          expected = history[edges - length][chain] ^ chain_table[chain][31];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift_tb: chain %0d after %0d edges reads %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift_tb: chain %0d length %0d inverted %0d checked %0d mismatches %0d early %0d", chain,
               chain_table[chain][30:0], chain_table[chain][31], checked[chain], mismatches[chain], early[chain]);
      if (checked[chain] == 0 || mismatches[chain] != 0 || early[chain] != 0) begin
        failed = failed + 1;
      end
    end
    $display("scan_shift_tb: %0s, %0d of %0d chains failed after %0d cycles", failed ? "FAIL" : "PASS", failed, CHAINS, CYCLES);
    $finish;
  end

endmodule
