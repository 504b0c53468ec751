// ============================================================================
// sru_interp.sv       Cubic Farrow interpolator for the two T/2 samples
// ============================================================================

module sru_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pos_valid,
  // Position bits below mu are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        pos_s0,
  input  logic [31:0]        pos_s1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               rd_en,
  output logic [7:0]         rd_addr,
  input  logic signed [15:0] rd_data,
  output logic signed [15:0] s0,
  output logic signed [15:0] s1,
  output logic               samp_valid
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // One pass runs per output on one multiplier, the s1 pass SECOND steps
  // after the s0 pass. Steps count from the cycle after pos_valid, and a ring
  // read returns two steps after its rd_en. The passes overlap, so the s1
  // pass starts to accumulate only after the last s0 multiply, and pass_step
  // switches to the s1 pass there.
  localparam logic [4:0] SECOND       = 5'd11;
  localparam logic [4:0] READ_FIRST   = 5'd1;
  localparam logic [4:0] READ_LAST    = 5'd4;
  localparam logic [4:0] TAKE_FIRST   = 5'd3;
  localparam logic [4:0] TAKE_LAST    = 5'd6;
  localparam logic [4:0] ADD_C2       = 5'd8;
  localparam logic [4:0] ADD_C1       = 5'd10;
  localparam logic [4:0] SET_GAIN     = 5'd11;
  localparam logic [4:0] ADD_NONE     = 5'd12;
  localparam logic [4:0] OUTPUT       = 5'd14;
  localparam logic [4:0] LAST_STEP    = OUTPUT + SECOND;

  // The window x[-1] .. x[2] is read two samples behind the position, so
  // that s1's newest word was counted before the tick even at the lowest
  // occupancy, with the fraction term near one sample.
  localparam logic [7:0]  FIRST_WORD  = 8'd3;

  // 10923 / 65536 is the 1/6 of the Lagrange polynomial.
  localparam logic [13:0] SIXTH       = 14'd10923;

  logic [4:0]         step;
  logic [4:0]         next_step;
  logic [4:0]         pass_step;
  logic [1:0]         sample;
  logic               taking;

  logic [7:0]         index_s1;
  logic [11:0]        mu_s1;

  logic signed [17:0] single;
  logic signed [17:0] double;
  logic signed [17:0] triple;
  logic signed [18:0] sextuple;
  logic signed [19:0] c1_term;
  logic signed [19:0] c2_term;
  logic signed [19:0] c3_term;

  logic signed [15:0] x_now;
  logic signed [19:0] c1;
  logic signed [19:0] c2;
  logic signed [19:0] acc;
  logic [13:0]        gain;
  logic signed [20:0] product;
  logic signed [17:0] output_sum;
  logic signed [15:0] output_value;

  // --------------------------------------------------------------------------
  // Step counter
  // --------------------------------------------------------------------------
  always_comb begin
    if (pos_valid) begin
      next_step = READ_FIRST;
    end else if (step != 5'd0 && step != LAST_STEP) begin
      next_step = step + 5'd1;
    end else begin
      next_step = 5'd0;
    end
  end

  assign pass_step = (step < SECOND + TAKE_FIRST) ? step : step - SECOND;
  assign taking    = pass_step >= TAKE_FIRST && pass_step <= TAKE_LAST;
  assign sample    = 2'(pass_step - TAKE_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= '0;
      samp_valid <= 1'b0;
    end else begin
      step       <= next_step;
      samp_valid <= step == LAST_STEP;
    end
  end

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (pos_valid) begin
      index_s1 <= pos_s1[31:24];
      mu_s1    <= pos_s1[23:12];
    end
  end

  // --------------------------------------------------------------------------
  // Ring reads
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en <= (next_step >= READ_FIRST && next_step <= READ_LAST)
            || (next_step >= SECOND + READ_FIRST && next_step <= SECOND + READ_LAST);
      if (pos_valid) begin
        rd_addr <= pos_s0[31:24] - FIRST_WORD;
      end else if (step == SECOND) begin
        rd_addr <= index_s1 - FIRST_WORD;
      end else if (rd_en) begin
        rd_addr <= rd_addr + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Farrow coefficients
  // --------------------------------------------------------------------------
  // The samples x[-1], x[0], x[1], x[2] arrive in that order, and each adds
  // its multiple to C1, C2 and C3. C3 builds up in the Horner accumulator.
  assign single   = 18'(rd_data);
  assign double   = single <<< 1;
  assign triple   = single + double;
  assign sextuple = 19'(triple) <<< 1;

  always_comb begin
    case (sample)
      2'd0: begin
        c1_term = -20'(double);
        c2_term =  20'(triple);
        c3_term = -20'(single);
      end
      2'd1: begin
        c1_term = -20'(triple);
        c2_term = -20'(sextuple);
        c3_term =  20'(triple);
      end
      2'd2: begin
        c1_term =  20'(sextuple);
        c2_term =  20'(triple);
        c3_term = -20'(triple);
      end
      default: begin
        c1_term = -20'(single);
        c2_term =  '0;
        c3_term =  20'(single);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (taking && sample == 2'd0) begin
      c1 <= c1_term;
      c2 <= c2_term;
    end else if (taking) begin
      c1 <= c1 + c1_term;
      c2 <= c2 + c2_term;
    end
    if (taking && sample == 2'd1) begin
      x_now <= rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Horner steps
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (taking && sample == 2'd0) begin
      acc <= c3_term;
    end else if (taking) begin
      acc <= acc + c3_term;
    end else if (pass_step == ADD_C2) begin
      acc <= 20'(product + 21'(c2));
    end else if (pass_step == ADD_C1) begin
      acc <= 20'(product + 21'(c1));
    end else if (pass_step == ADD_NONE) begin
      acc <= 20'(product);
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid) begin
      gain <= {2'd0, pos_s0[23:12]};
    end else if (step == SECOND + TAKE_FIRST) begin
      gain <= {2'd0, mu_s1};
    end else if (pass_step == SET_GAIN) begin
      gain <= SIXTH;
    end
  end

  // Only bits 32:12 of the product are kept, because every step shifts it
  // right by 12 or more.
  always_ff @(posedge clk) begin
    product <= 21'((33'(acc) * 33'($signed({1'b0, gain}))) >>> 12);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign output_sum = 18'(x_now) + 18'(product >>> 4);

  always_comb begin
    if (output_sum > 18'sd32767) begin
      output_value = 16'sd32767;
    end else if (output_sum < -18'sd32768) begin
      output_value = -16'sd32768;
    end else begin
      output_value = 16'(output_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0 <= '0;
      s1 <= '0;
    end else if (step == OUTPUT) begin
      s0 <= output_value;
    end else if (step == SECOND + OUTPUT) begin
      s1 <= output_value;
    end
  end

endmodule
