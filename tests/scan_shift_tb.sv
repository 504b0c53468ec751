// ==============================================================================
// scan_shift_tb.sv -- shift and flush every scan chain
// ==============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 4;
  localparam int  MARGIN      = 256;
  localparam time SHIFT_CLOCK = 40ns;

  logic              core_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_top dut (
    .core_clk (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Chain lengths and patterns
  // ----------------------------------------------------------------------------

  int                length   [CHAINS];
  int                checked  [CHAINS];
  int                mismatch [CHAINS];
  logic [31:0]       lfsr     [CHAINS];
  logic [CHAINS-1:0] driven   [];
  int                given;
  int                longest;
  int                cycles;
  int                failures;

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), given) || given < 1) begin
        $display("FAIL: no length given for chain %0d", k);
        $finish;
      end
      length[k]   = given;
      longest     = (given > longest) ? given : longest;
      lfsr[k]     = 32'h1234_5678 * (k + 1) + 1;
      checked[k]  = 0;
      mismatch[k] = 0;
    end

    // The pattern runs MARGIN bits past the longest chain, so that every
    // chain is filled with it and at least MARGIN bits pass every flop.
    cycles = longest + MARGIN;
    driven = new[cycles + 1];

    // ----------------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------------

    core_clk = 1'b0;
    scan_in  = '0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(SHIFT_CLOCK / 2);
      core_clk = 1'b0;

      // After rising edge cycle-1, scan_out[k] carries bit cycle-length[k].
      for (int k = 0; k < CHAINS; k++) begin
        int                bit_index;
        logic [CHAINS-1:0] expected;
        bit_index = cycle - length[k];
        if (bit_index >= 0) begin
          expected = driven[bit_index];
          checked[k]++;
          if (scan_out[k] !== expected[k]) begin
            if (mismatch[k] < 5)
              $display("FAIL: chain %0d bit %0d: expected %b, got %b in cycle %0d",
                       k, bit_index, expected[k], scan_out[k], cycle);
            mismatch[k]++;
          end
        end
      end

      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k]    = step(lfsr[k]);
        scan_in[k] = lfsr[k][0];
      end
      driven[cycle] = scan_in;

      #(SHIFT_CLOCK / 2);
      core_clk = 1'b1;
    end

    // ----------------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------------

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatch[k] != 0 || checked[k] < MARGIN) begin
        $display("FAIL: chain %0d (%0d flops): %0d of %0d bits wrong",
                 k, length[k], mismatch[k], checked[k]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through and matched",
                 k, length[k], checked[k]);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
