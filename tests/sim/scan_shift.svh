// Chain shift and compare

  localparam int PATTERN_BITS = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  bit stimulus [CHAINS][SHIFT_CYCLES];
  logic response [CHAINS][SHIFT_CYCLES];
  int chain_errors = 0;

  // Count the mismatches of a chain taken as delay cycles long with the given polarity
  function automatic int mismatches(input int chain, input int delay, input bit inverts);
    int count = 0;
    for (int cycle = delay; cycle < SHIFT_CYCLES; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ inverts)) count++;
    end
    return count;
  endfunction

  // Find the delay and polarity that the chain shows, if any
  function automatic string measured(input int chain);
    for (int delay = 0; delay <= SHIFT_CYCLES - PATTERN_BITS / 2; delay++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (mismatches(chain, delay, 1'(inverts)) == 0) begin
          return $sformatf("shows %0d flops, %s", delay, inverts ? "inverting" : "true");
        end
      end
    end
    return "shows no consistent length";
  endfunction

  function automatic int unknown_bits(input int chain);
    int count = 0;
    for (int cycle = CHAIN_LENGTH[chain]; cycle < SHIFT_CYCLES; cycle++) begin
      if ($isunknown(response[chain][cycle])) count++;
    end
    return count;
  endfunction

  function automatic void draw_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        stimulus[chain][cycle] = 1'($urandom);
      end
    end
  endfunction

  function automatic void compare_chains();
    int errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
      if (errors == 0) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits arrived in order", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "true", SHIFT_CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        chain_errors++;
        $error("FAIL chain %0d: traced as %0d flops, %s, but %0d of %0d bits differ (%0d unknown); the chain %s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true", errors,
               SHIFT_CYCLES - CHAIN_LENGTH[chain], unknown_bits(chain), measured(chain));
      end
    end
  endfunction
