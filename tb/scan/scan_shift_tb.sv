// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;
  parameter int CHAINS = 16;
  parameter int CYCLES = 1200;
  parameter int TAIL = 200;

  logic               clk;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  bit                 sent [CHAINS][CYCLES];
  bit                 seen [CHAINS][CYCLES];
  logic [63:0]        state [CHAINS];

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // next bit of a chain's own sequence
  function automatic bit next_bit(int chain);
    logic [63:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    state[chain] = value;
    return value[0];
  endfunction

  // find the delay and polarity at which a chain's output repeats its input
  function automatic int chain_delay(int chain, output bit inverted);
    for (int delay = 0; delay <= CYCLES - TAIL; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // shift, then measure every chain
  initial begin
    int broken;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 64'h9e3779b97f4a7c15 ^ (64'(chain + 1) * 64'hbf58476d1ce4e5b9);
    end
    scan_in = '0;
    $display("scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = (scan_out[chain] === 1'b1);
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 499) $display("scan shift: %0d cycles shifted", cycle + 1);
    end
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int delay;
      delay = chain_delay(chain, inverted);
      if (delay < 0) begin
        $display("chain %0d broken", chain);
        broken++;
      end else begin
        $display("chain %0d length %0d inverted %0d", chain, delay, inverted);
      end
    end
    $display("scan shift: %0d of %0d chains repeat their input", CHAINS - broken, CHAINS);
    $finish;
  end
endmodule
