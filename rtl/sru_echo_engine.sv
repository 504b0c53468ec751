// ============================================================================
// sru_echo_engine.sv  Echo replica and tap update for one phase
// ============================================================================

module sru_echo_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               accumulate,
  input  logic               take_error,
  input  logic               scale_error,
  input  logic               update_off,
  input  logic               error_fresh,
  input  logic               coef_zero,
  input  logic               shift_forward,
  input  logic [3:0]         step,
  input  logic [14:0]        pair_digits,
  input  logic [14:0]        update_digits,
  input  logic signed [15:0] sample,
  input  logic               sample_valid,
  input  logic signed [21:0] coef_read,
  output logic signed [21:0] coef_write,
  output logic signed [21:0] coef_ahead,
  output logic signed [21:0] coef_here,
  output logic signed [21:0] coef_behind,
  output logic signed [15:0] z,
  output logic signed [15:0] z_oldest,
  input  logic signed [15:0] far_error,
  input  logic               far_take,
  input  logic signed [33:0] correction,
  output logic signed [15:0] error_word
);

  localparam int          ROW_BITS    = 41;
  localparam logic [40:0] PAIR_OFFSET = 41'(-((1 << 22) + (1 << 24) + (1 << 26) + (1 << 28) + (1 << 30)));
  localparam logic [25:0] TAP_OFFSET  = 26'(-((1 << 16) + (1 << 18) + (1 << 20) + (1 << 22) + (1 << 24)));

  logic signed [21:0] coef_line [3];
  logic signed [21:0] coef_pick;
  logic [25:0]        tap_base;

  logic [5:0][40:0]   pair_rows;
  logic [40:0]        pair_sum;
  logic [40:0]        pair_carry;
  logic signed [31:0] mac_product;
  logic [19:0]        acc_low;
  logic [20:0]        low_sum;
  logic               low_carry;
  logic signed [18:0] acc_high;
  logic signed [38:0] acc;
  logic signed [26:0] acc_scaled;
  logic signed [15:0] replica;
  logic signed [15:0] sample_held;
  logic signed [16:0] difference;
  logic signed [15:0] z_next;
  logic signed [15:0] z_history [3];

  logic signed [34:0] corrected;
  logic signed [15:0] error_next;
  logic signed [30:0] error;
  logic [5:0][40:0]   update_rows;
  logic [40:0]        update_sum;
  logic [40:0]        update_carry;
  logic signed [25:0] tap_sum;
  logic signed [21:0] tap_next;

  // Six rows to two, as {carry, sum}
  function automatic logic [2*ROW_BITS-1:0] reduce_rows(logic [5:0][ROW_BITS-1:0] rows);
    logic [3:0][ROW_BITS-1:0] sum;
    logic [3:0][ROW_BITS-1:0] carry;
    {carry[0], sum[0]} = compress(rows[0], rows[1], rows[2]);
    {carry[1], sum[1]} = compress(rows[3], rows[4], rows[5]);
    {carry[2], sum[2]} = compress(sum[0], carry[0], sum[1]);
    {carry[3], sum[3]} = compress(sum[2], carry[2], carry[1]);
    return {carry[3], sum[3]};
  endfunction

  function automatic logic [2*ROW_BITS-1:0] compress(logic [ROW_BITS-1:0] a, logic [ROW_BITS-1:0] b, logic [ROW_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient delay
  // --------------------------------------------------------------------------
  // tap_base holds the coefficient to be written next, c[k+1] in a forward
  // slip, with the update rows' sign-extension offset already added in, so
  // the update needs no adder of its own.
  assign coef_pick = shift_forward ? coef_line[1] : coef_line[2];

  always_ff @(posedge clk) begin
    coef_line[0] <= coef_read;
    coef_line[1] <= coef_line[0];
    coef_line[2] <= coef_line[1];
    tap_base     <= 26'(coef_pick) + TAP_OFFSET;
  end

  // Words k+1, k and k-1 in cycle k+5, for the re-phase
  assign coef_ahead  = coef_line[0];
  assign coef_here   = coef_line[1];
  assign coef_behind = coef_line[2];

  // --------------------------------------------------------------------------
  // Replica multiply and accumulate
  // --------------------------------------------------------------------------
  // Each radix-4 digit of x comes as {negate, double, single}. A negated row
  // is inverted and completed by a carry bit in row 5. Each row's sign bit is
  // inverted and the offset in row 5 takes the sign extension back out, so
  // the rows stay narrow. Three carry-save levels leave two rows to add.
  always_comb begin
    pair_rows[5] = PAIR_OFFSET;
    for (int i = 0; i < 5; i++) begin
      logic [22:0] magnitude;
      logic [22:0] partial;
      if (pair_digits[3*i]) begin
        magnitude = 23'(coef_read);
      end else if (pair_digits[3*i+1]) begin
        magnitude = 23'(coef_read) << 1;
      end else begin
        magnitude = '0;
      end
      partial           = magnitude ^ {23{pair_digits[3*i+2]}};
      pair_rows[i]      = 41'({!partial[22], partial[21:0]}) << (2 * i);
      pair_rows[5][2*i] = pair_digits[3*i+2];
    end
    {pair_carry, pair_sum} = reduce_rows(pair_rows);
  end

  always_ff @(posedge clk) begin
    mac_product <= 32'(pair_sum + pair_carry);
  end

  // The sum of 160 products of at most 2^30 fits 39 bits, so the top bit of
  // the 40-bit sum is never needed. The upper half takes the carry of the
  // lower half one cycle later, which keeps both adders short, and is final
  // two cycles after the last product. The carry is gated with accumulate
  // although it is zero outside the sum, because the first pass after reset
  // multiplies an unwritten read register and its X would reach the upper
  // half in four-state simulation.
  assign low_sum = {1'b0, acc_low} + {1'b0, mac_product[19:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      acc_low   <= '0;
      low_carry <= 1'b0;
      acc_high  <= '0;
    end else begin
      if (accumulate) begin
        acc_low <= low_sum[19:0];
      end
      low_carry <= accumulate ? low_sum[20] : 1'b0;
      acc_high  <= acc_high + (accumulate ? 19'($signed(mac_product[31:20])) : 19'sd0) + 19'(low_carry);
    end
  end

  assign acc = {acc_high, acc_low};

  // --------------------------------------------------------------------------
  // Replica and echo-cancelled sample
  // --------------------------------------------------------------------------
  assign acc_scaled = 27'(acc >>> 12);

  always_comb begin
    if (acc_scaled[26:15] != {12{acc_scaled[26]}}) begin
      replica = {acc_scaled[26], {15{!acc_scaled[26]}}};
    end else begin
      replica = acc_scaled[15:0];
    end
  end

  assign difference = 17'(sample_held) - 17'(replica);

  always_comb begin
    if (difference[16] != difference[15]) begin
      z_next = {difference[16], {15{!difference[16]}}};
    end else begin
      z_next = difference[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Sample, z history and error
  // --------------------------------------------------------------------------
  // z_oldest is z of frame m-4 when the decision of frame m arrives. The
  // far-end estimate then replaces it with the error e_p, which the end of
  // the pass moves into the error register for the next pass. At SETUP the
  // error is scaled to e << (15 - MU), which turns the rounded shift of the
  // product into a fixed bit slice.
  assign corrected = 35'(z_history[2]) - 35'(correction);

  always_comb begin
    if (corrected[34:15] != {20{corrected[34]}}) begin
      error_next = {corrected[34], {15{!corrected[34]}}};
    end else begin
      error_next = corrected[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_held  <= '0;
      z            <= '0;
      z_history[0] <= '0;
      z_history[1] <= '0;
      z_history[2] <= '0;
      error        <= '0;
    end else begin
      if (sample_valid) begin
        sample_held <= sample;
      end
      if (take_error) begin
        z            <= z_next;
        z_history[0] <= z;
        z_history[1] <= z_history[0];
      end
      if (take_error) begin
        z_history[2] <= z_history[1];
      end else if (far_take) begin
        z_history[2] <= far_error;
      end
      if (take_error) begin
        error <= error_fresh ? {error_next, 15'd0} : '0;
      end else if (scale_error && update_off) begin
        error <= '0;
      end else if (scale_error) begin
        error <= error >>> step;
      end
    end
  end

  assign z_oldest   = z_history[2];
  assign error_word = error[30:15];

  // --------------------------------------------------------------------------
  // Coefficient update
  // --------------------------------------------------------------------------
  // The x of word k+4 reaches rd_data in the cycle in which word k is
  // written, so this product goes to the SRAM without a register. The
  // coefficient and the rounding bit join the carry-save tree, and the write
  // takes bits 40:15 of its sum, which leaves a single adder on the path.
  always_comb begin
    update_rows[5] = {tap_base, 1'b1, 14'd0};
    for (int i = 0; i < 5; i++) begin
      logic [31:0] magnitude;
      logic [31:0] partial;
      if (update_digits[3*i]) begin
        magnitude = 32'(error);
      end else if (update_digits[3*i+1]) begin
        magnitude = 32'(error) << 1;
      end else begin
        magnitude = '0;
      end
      partial             = magnitude ^ {32{update_digits[3*i+2]}};
      update_rows[i]      = 41'({!partial[31], partial[30:0]}) << (2 * i);
      update_rows[5][2*i] = update_digits[3*i+2];
    end
    {update_carry, update_sum} = reduce_rows(update_rows);
  end

  assign tap_sum = 26'((update_sum + update_carry) >> 15);

  always_comb begin
    if (tap_sum[25:21] != {5{tap_sum[25]}}) begin
      tap_next = {tap_sum[25], {21{!tap_sum[25]}}};
    end else begin
      tap_next = tap_sum[21:0];
    end
  end

  assign coef_write = coef_zero ? 22'sd0 : tap_next;

endmodule
