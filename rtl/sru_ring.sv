// ============================================================================
// sru_ring.sv         Sample ring on the single-port SRAM
// ============================================================================

module sru_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [15:0] fifo_data,
  output logic        fifo_pop,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,
  output logic [7:0]  wr_index,
  output logic [10:0] wr_frac,
  output logic        sample_missing,
  output logic        clearing
);

  localparam logic [7:0] IDLE_LIMIT = 8'd255;

  logic [15:0] held_sample;
  logic        held;
  logic        draining;
  logic        write;
  logic        read;
  logic [7:0]  idle_cycles;
  logic [7:0]  idle_next;
  logic [10:0] frac_scaled;
  logic [15:0] upper_unused;

  // --------------------------------------------------------------------------
  // Clearing pass
  // --------------------------------------------------------------------------
  // The pass counts with wr_index and writes at wr_index - 1 like a sample,
  // which covers words 255, 0 .. 254 and leaves W at 0. Nothing is popped
  // during the pass, so held_sample keeps its reset value and supplies the
  // zero. A read in the pass is refused to keep every word in the pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (wr_index == 8'hFF) begin
      clearing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO pop and holding register
  // --------------------------------------------------------------------------
  // A sample is counted when it leaves the FIFO and written at its index,
  // wr_index - 1, in the first cycle without a read. The FIFO is not popped
  // while a sample is still held, so a held sample is never overwritten, and
  // a pop in the cycle that writes the held sample refills the register.
  assign read     = rd_en && !clearing;
  assign write    = clearing || (held && !rd_en);
  assign fifo_pop = !fifo_empty && !clearing && (draining || !held || write);

  // Samples that queued in the FIFO during the clearing pass are popped and
  // dropped until it first runs empty. Counted, they would land as a burst
  // after the first re-centring and slip the line forward.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b1;
    end else if (clearing) begin
      draining <= 1'b1;
    end else if (fifo_empty) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (fifo_pop && !draining) begin
      held <= 1'b1;
    end else if (write) begin
      held <= 1'b0;
    end
  end

  // Reset the sample as well, so that the macro's data pins are known in
  // reset and the clearing pass writes zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
    end else if (fifo_pop && !draining) begin
      held_sample <= fifo_data;
    end
  end

  sru_sram_1p u_sram (
    .clk     (clk),
    .en      (read || write),
    .write   (write),
    .addr    (read ? rd_addr : wr_index - 8'd1),
    .wr_data ({16'h0000, held_sample}),
    .rd_data ({upper_unused, rd_data})
  );

  // --------------------------------------------------------------------------
  // Write index and time since the last pop
  // --------------------------------------------------------------------------
  // wr_frac is registered from the next count so that it always matches
  // idle_cycles and wr_index in the same cycle. F is held at 0 through the
  // clearing pass, so both counts start from 0 when it ends. The fraction
  // runs on past one sample, up to 5.9 samples at F = 255, so a late sample
  // does not pull the occupancy down.
  assign idle_next   = ((fifo_pop && !draining) || clearing) ? 8'd0 : (idle_cycles == IDLE_LIMIT) ? IDLE_LIMIT : idle_cycles + 8'd1;
  assign frac_scaled = 11'((16'(idle_next) * 16'd189) >> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_index    <= '0;
      idle_cycles <= '0;
      wr_frac     <= '0;
    end else begin
      if ((fifo_pop && !draining) || clearing) begin
        wr_index <= wr_index + 8'd1;
      end
      idle_cycles <= idle_next;
      wr_frac     <= frac_scaled;
    end
  end

  assign sample_missing = idle_cycles == IDLE_LIMIT;

endmodule
