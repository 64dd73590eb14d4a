// Shift and check of every chain, included by the scan testbenches

  localparam HISTORY = 8192;
  localparam CHECKED = 300;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] shifted_in [0:HISTORY-1];
  reg [CHAINS-1:0] shifted_out [0:HISTORY-1];
  integer length [0:CHAINS-1];
  integer chain;
  integer given;
  integer longest = 0;
  integer cycles;
  integer cycle;
  integer errors = 0;
  integer mismatches;
  integer inverted;
  integer draw;
  integer seed = 32'h1ACE5EED;

  always #5 clk = ~clk;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        length[chain] = given;
        if (given > longest)
          longest = given;
      end else begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
    cycles = longest + 10 + CHECKED;
    if (cycles > HISTORY) begin
      $display("SCAN FAIL chain of %0d flops is longer than the testbench history", longest);
      $finish;
    end

    // Every chain gets its own random bits. With one shifted LFSR, a chain fed from
    // its neighbour's port and one flop off its reported length would still pass.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        draw = $random(seed);
        scan_in[chain] = draw[0];
      end
      shifted_in[cycle] = scan_in;
      @(posedge clk);
      #1 shifted_out[cycle] = scan_out;
    end

    // A bit taken at edge t leaves a chain of n flops after edge t + n - 1.
    // Every SDFH stage drives its successor from QN, so a chain of odd length inverts.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches = 0;
      inverted = length[chain] % 2;
      for (cycle = length[chain] + 10; cycle < cycles; cycle = cycle + 1)
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - length[chain] + 1][chain] ^ inverted[0]))
          mismatches = mismatches + 1;
      $display("SCAN chain %0d length %0d inverted %0d checked %0d mismatches %0d",
               chain, length[chain], inverted, cycles - length[chain] - 10, mismatches);
      if (mismatches != 0)
        errors = errors + 1;
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL in %0d chains", errors);
    $finish;
  end
