`timescale 1ns / 1ps

module scan_shift #(
  parameter int CHAINS = 8,
  parameter realtime PERIOD = 50.0
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned lengths[CHAINS];
  bit          inverted[CHAINS];
  int unsigned first_one[CHAINS];
  int unsigned compared[CHAINS];
  int unsigned mismatches[CHAINS];
  int unsigned longest;
  int unsigned seed;
  int unsigned faults;

  // walking one, walking zero, then seeded random bits from a hash of chain and position
  function automatic bit pattern(int chain, int position);
    logic [31:0] hash;
    if (position < int'(longest)) begin
      return position == 0;
    end
    if (position < 2 * int'(longest)) begin
      return position != int'(longest);
    end
    hash = seed * 32'h9e3779b1 ^ chain * 32'h85ebca6b ^ position * 32'hc2b2ae35;
    hash = (hash ^ (hash >> 15)) * 32'h2c1b3c6d;
    hash = (hash ^ (hash >> 12)) * 32'h297a2d39;
    hash = hash ^ (hash >> 15);
    return hash[16];
  endfunction

  initial begin
    clock = 1'b0;
    scan_in = '0;
    faults = 0;
    longest = 0;

    // chain lengths from the netlist
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < CHAINS; i++) begin
      int unsigned length;
      int unsigned flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length) || length == 0) begin
        $error("chain %0d: no length given", i);
        faults++;
        length = 1;
      end
      lengths[i] = length;
      inverted[i] = $value$plusargs($sformatf("inverted%0d=%%d", i), flag) && flag != 0;
      if (lengths[i] > longest) begin
        longest = lengths[i];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      first_one[i] = 0;
      compared[i] = 0;
      mismatches[i] = 0;
    end

    // shift: inputs change on the falling edge, outputs are compared before the next rising edge
    for (int t = 0; t < 5 * longest; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = t < 4 * longest ? pattern(i, t) : 1'b0;
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        int index;
        logic expected;
        if (first_one[i] == 0 && scan_out[i] === ~inverted[i]) begin
          first_one[i] = t + 1;
        end
        index = t - int'(lengths[i]) + 1;
        if (index < 0 || index >= 4 * int'(longest)) begin
          continue;
        end
        expected = pattern(i, index) ^ inverted[i];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          if (mismatches[i] < 4) begin
            $error("chain %0d: shift %0d gave %b, expected bit %0d = %b", i, t + 1, scan_out[i], index, expected);
          end
          mismatches[i]++;
        end
      end
    end

    // results
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, walking one out after %0d shifts, %0d bits compared, %0d wrong", i, lengths[i], first_one[i], compared[i], mismatches[i]);
      if (mismatches[i] != 0 || first_one[i] != lengths[i]) begin
        faults++;
      end
    end
    if (faults == 0) begin
      $display("SCAN PASS %0d chains, %0d shifts, seed %0d", CHAINS, 5 * longest, seed);
    end else begin
      $error("SCAN FAIL %0d chains wrong", faults);
    end
    $finish;
  end

endmodule
