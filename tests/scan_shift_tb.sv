// Shifts a pseudo-random pattern through every scan chain of the scan-inserted netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 128;   // bits compared at each scan output
  localparam real PERIOD = 40.0;  // shift clock, 25 MHz

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              cfg_rst_n = 1'b1;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  vdsp dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = (value > longest) ? value : longest;
    end
  end

  // PATTERN
  // One 16-bit LFSR per chain, each with its own seed, so a bit that arrives a cycle
  // early or late, or from another chain, does not match. A second copy of each LFSR
  // replays the pattern at the output.
  logic [15:0] lfsr [CHAINS];
  logic [15:0] expected_lfsr [CHAINS];

  function automatic logic [15:0] seed(int chain);
    return 16'hACE1 ^ (16'(chain) * 16'h1F35);
  endfunction

  function automatic logic [15:0] step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // SHIFT
  // Both clocks run in phase. The outputs are sampled on the falling edge, and the inputs
  // change 1 ns after it, so every sample sees the chains moved by exactly one shift.
  int errors = 0;
  int compared [CHAINS];
  int shifts = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = seed(chain);
      expected_lfsr[chain] = seed(chain);
      compared[chain] = 0;
    end
    #(PERIOD / 2);
    forever begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      #(PERIOD / 2 - 1.0);
      clk = 1'b1;
      cfg_clk = 1'b1;
      shifts++;
      #(PERIOD / 2);
      clk = 1'b0;
      cfg_clk = 1'b0;
      #1.0;
    end
  end

  // CHECK
  // After shift n the output holds the bit sent before shift n - length + 1, so the
  // comparison of each chain starts after exactly its length in shifts.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts >= length[chain] && compared[chain] < CHECKED) begin
        logic expected;
        expected = expected_lfsr[chain][0];
        expected_lfsr[chain] = step(expected_lfsr[chain]);
        if (scan_out[chain] !== expected) begin
          if (errors < 20)
            $display("MISS chain %0d shift %0d: scan_out %b, expected %b", chain, shifts, scan_out[chain], expected);
          errors++;
        end
        compared[chain]++;
      end
    end
    if (shifts >= longest + CHECKED) begin
      for (int chain = 0; chain < CHAINS; chain++)
        $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      if (errors == 0)
        $display("SCAN PASS");
      else
        $display("SCAN FAIL %0d mismatches", errors);
      $finish;
    end
  end

endmodule
