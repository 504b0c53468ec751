// ============================================================================
// sru_line.sv         One regenerator line, receive to transmit
// ============================================================================

module sru_line
  import sru_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        line_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_chip_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        tx_chip_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // AFE pins
  input  logic [1:0]  rx_data,
  input  logic        rx_frame,
  output logic [1:0]  tx_data,
  output logic        tx_frame,
  output logic        tx_fwd_clk,

  // Frame control
  input  logic        frame_start,
  output logic        frame_done,
  output logic        clearing,

  // Configuration
  input  logic [15:0] echo_step,
  input  logic [4:0]  fse_step,
  input  logic [7:0]  dpll_gain,
  input  logic [15:0] lock_thr,
  input  logic [95:0] precoder,
  input  logic        force_fwd,
  input  logic        force_back,
  input  logic        recentre_req,
  input  logic        echo_train,

  // Status
  output logic        lock,
  output logic [15:0] mse,
  output logic [15:0] occupancy,
  output logic        occ_valid,
  output logic [15:0] freq,
  output logic        retrain,
  output logic        ev_slip_fwd,
  output logic        ev_slip_back,
  output logic        ev_recentre,
  output logic        ev_rxovf,
  output logic        ev_txunf,
  output logic        ev_txovf,
  output logic        sample_missing,
  output logic        rx_in_reset,

  // Payload between the lines
  output logic [2:0]  payload_out,
  output logic        payload_out_valid,
  input  logic [2:0]  payload_in,
  input  logic        payload_in_valid
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic               line_start;
  logic               echo_clearing;
  logic               ring_clearing;

  logic signed [15:0] rx_sample;
  logic               rx_sample_valid;
  logic               rx_fifo_full;
  logic [15:0]        ring_fifo_data;
  logic               ring_fifo_empty;
  logic               ring_fifo_pop;

  logic               ring_rd_en;
  logic [7:0]         ring_rd_addr;
  logic [15:0]        ring_rd_data;
  logic [7:0]         wr_index;
  logic [10:0]        wr_frac;

  logic               pos_valid;
  logic [31:0]        pos_s0;
  logic [31:0]        pos_s1;
  logic               dpll_done;
  logic               restart;
  logic               pull_in;
  logic               phase_moved;
  logic [11:0]        retrain_count;
  logic               retrain_active;

  logic signed [15:0] s0;
  logic signed [15:0] s1;
  logic               samp_valid;

  logic [3:0]         echo_mu;
  logic               ph0_rd_en;
  logic [7:0]         ph0_rd_addr;
  logic [31:0]        ph0_rd_data;
  logic               ph0_wr_en;
  logic [7:0]         ph0_wr_addr;
  logic [31:0]        ph0_wr_data;
  logic               ph1_rd_en;
  logic [7:0]         ph1_rd_addr;
  logic [31:0]        ph1_rd_data;
  logic               ph1_wr_en;
  logic [7:0]         ph1_wr_addr;
  logic [31:0]        ph1_wr_data;
  logic signed [15:0] z0;
  logic signed [15:0] z1;
  logic               z_valid;
  logic               echo_done;

  logic signed [17:0] y;
  logic               y_valid;
  logic               fse_done;
  logic signed [7:0]  d_ext;
  logic signed [10:0] err;
  logic               dec_valid;
  logic               vit_done;

  logic [2:0]         tx_payload;
  logic signed [9:0]  x;
  logic               x_valid;
  logic               tx_done;
  logic               tx_fifo_full;
  logic [9:0]         tx_fifo_data;
  logic               tx_fifo_empty;
  logic               tx_fifo_pop;
  logic               tx_underrun;

  // A line ignores frame ticks until the echo and ring clearing passes end
  assign clearing   = echo_clearing | ring_clearing;
  assign line_start = frame_start & ~clearing;

  // --------------------------------------------------------------------------
  // Receive port and FIFO
  // --------------------------------------------------------------------------
  sru_rx_port u_rx_port (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .rx_frame     (rx_frame),
    .sample       (rx_sample),
    .sample_valid (rx_sample_valid)
  );

  sru_async_fifo #(.WIDTH(16), .DEPTH(8)) u_rx_fifo (
    .test_mode (test_mode),
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_n),
    .wr_en     (rx_sample_valid),
    .wr_data   (rx_sample),
    .wr_full   (rx_fifo_full),
    .rd_clk    (core_clk),
    .rd_rst_n  (line_rst_n),
    .rd_en     (ring_fifo_pop),
    .rd_data   (ring_fifo_data),
    .rd_empty  (ring_fifo_empty)
  );

  // --------------------------------------------------------------------------
  // Ring, interpolator and DPLL
  // --------------------------------------------------------------------------
  sru_ring u_ring (
    .clk            (core_clk),
    .rst_n          (line_rst_n),
    .fifo_empty     (ring_fifo_empty),
    .fifo_data      (ring_fifo_data),
    .fifo_pop       (ring_fifo_pop),
    .rd_en          (ring_rd_en),
    .rd_addr        (ring_rd_addr),
    .rd_data        (ring_rd_data),
    .wr_index       (wr_index),
    .wr_frac        (wr_frac),
    .sample_missing (sample_missing),
    .clearing       (ring_clearing)
  );

  sru_interp u_interp (
    .clk        (core_clk),
    .rst_n      (line_rst_n),
    .pos_valid  (pos_valid),
    .pos_s0     (pos_s0),
    .pos_s1     (pos_s1),
    .rd_en      (ring_rd_en),
    .rd_addr    (ring_rd_addr),
    .rd_data    (ring_rd_data),
    .s0         (s0),
    .s1         (s1),
    .samp_valid (samp_valid)
  );

  sru_dpll u_dpll (
    .clk            (core_clk),
    .rst_n          (line_rst_n),
    .frame_start    (line_start),
    .wr_index       (wr_index),
    .wr_frac        (wr_frac),
    .sample_missing (sample_missing),
    .recentre_req   (recentre_req),
    .force_fwd      (force_fwd),
    .force_back     (force_back),
    .kp             (dpll_gain[3:0]),
    .ki             (dpll_gain[7:4]),
    .lock_thr       (lock_thr),
    .train          (echo_train),
    .retrain        (retrain_active),
    .dec_valid      (dec_valid),
    .y              (y),
    .d_ext          (d_ext),
    .mse            (mse),
    .z0             (z0),
    .z1             (z1),
    .z_valid        (z_valid),
    .pos_valid      (pos_valid),
    .pos_s0         (pos_s0),
    .pos_s1         (pos_s1),
    .slip_fwd       (ev_slip_fwd),
    .slip_back      (ev_slip_back),
    .recentre       (ev_recentre),
    .occupancy      (occupancy),
    .occ_valid      (occ_valid),
    .lock           (lock),
    .restart        (restart),
    .pull_in        (pull_in),
    .phase_moved    (phase_moved),
    .freq           (freq),
    .dpll_done      (dpll_done)
  );

  // --------------------------------------------------------------------------
  // Echo retrain and step size
  // --------------------------------------------------------------------------
  // A retrain runs for RETRAIN_LEN x 16 frames after each frame in which lock
  // rises, and its count holds while the loop pulls in. A slip
  // or re-centring inside a retrain restarts its count with the frame of the
  // decision. A phase move against the transmit frame restarts it outside a
  // retrain too, because the replica would lag the new phase. The step fields
  // are taken at frame start, so an ECHO_STEP write applies from the next
  // frame.
  logic [11:0] retrain_frames;
  logic        lock_seen;
  logic [7:0]  echo_step_frame;

  assign retrain_frames = {echo_step[15:8], 4'd0};

  always_ff @(posedge core_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      retrain_count   <= '0;
      retrain_active  <= 1'b0;
      lock_seen       <= 1'b0;
      echo_step_frame <= RESET_ECHO_STEP[7:0];
    end else begin
      lock_seen <= lock;
      if (line_start) begin
        retrain_active  <= (retrain_count != '0);
        echo_step_frame <= echo_step[7:0];
      end
      if (lock && !lock_seen) begin
        retrain_count <= retrain_frames;
      end else if (phase_moved) begin
        retrain_count  <= (retrain_frames != '0) ? retrain_frames - 1'b1 : '0;
        retrain_active <= (retrain_frames != '0);
      end else if (retrain_active && (ev_slip_fwd || ev_slip_back || ev_recentre)) begin
        retrain_count  <= (retrain_frames != '0) ? retrain_frames - 1'b1 : '0;
        retrain_active <= (retrain_frames != '0);
      end else if (line_start && (retrain_count != '0) && !pull_in) begin
        retrain_count <= retrain_count - 1'b1;
      end
    end
  end

  assign retrain = retrain_active;
  assign echo_mu = (retrain_active && lock || echo_train) ? echo_step_frame[7:4] : echo_step_frame[3:0];

  // --------------------------------------------------------------------------
  // Echo canceller and its SRAMs
  // --------------------------------------------------------------------------
  sru_echo u_echo (
    .clk         (core_clk),
    .rst_n       (line_rst_n),
    .frame_start (line_start),
    .x_new       (x),
    .s0          (s0),
    .s1          (s1),
    .samp_valid  (samp_valid),
    .slip_fwd    (ev_slip_fwd),
    .slip_back   (ev_slip_back),
    .recentre    (ev_recentre),
    .occupancy   (occupancy),
    .mu          (echo_mu),
    .lock        (lock),
    .train       (echo_train),
    .mse         (mse),
    .lock_thr    (lock_thr),
    .dec_valid   (dec_valid),
    .d_ext       (d_ext),
    .ph0_rd_en   (ph0_rd_en),
    .ph0_rd_addr (ph0_rd_addr),
    .ph0_rd_data (ph0_rd_data),
    .ph0_wr_en   (ph0_wr_en),
    .ph0_wr_addr (ph0_wr_addr),
    .ph0_wr_data (ph0_wr_data),
    .ph1_rd_en   (ph1_rd_en),
    .ph1_rd_addr (ph1_rd_addr),
    .ph1_rd_data (ph1_rd_data),
    .ph1_wr_en   (ph1_wr_en),
    .ph1_wr_addr (ph1_wr_addr),
    .ph1_wr_data (ph1_wr_data),
    .z0          (z0),
    .z1          (z1),
    .z_valid     (z_valid),
    .echo_done   (echo_done),
    .clearing    (echo_clearing)
  );

  sru_sram_2p u_echo_ph0 (
    .clk     (core_clk),
    .rd_en   (ph0_rd_en),
    .rd_addr (ph0_rd_addr),
    .rd_data (ph0_rd_data),
    .wr_en   (ph0_wr_en),
    .wr_addr (ph0_wr_addr),
    .wr_data (ph0_wr_data)
  );

  sru_sram_2p u_echo_ph1 (
    .clk     (core_clk),
    .rd_en   (ph1_rd_en),
    .rd_addr (ph1_rd_addr),
    .rd_data (ph1_rd_data),
    .wr_en   (ph1_wr_en),
    .wr_addr (ph1_wr_addr),
    .wr_data (ph1_wr_data)
  );

  // --------------------------------------------------------------------------
  // Equalizer, slicer and decoder
  // --------------------------------------------------------------------------
  sru_fse u_fse (
    .clk         (core_clk),
    .rst_n       (line_rst_n),
    .scan_en     (scan_en),
    .frame_start (line_start),
    .z0          (z0),
    .z1          (z1),
    .mu          (fse_step),
    .err         (err),
    .err_valid   (dec_valid),
    .restart     (restart),
    .slow        (pull_in),
    .y           (y),
    .y_valid     (y_valid),
    .fse_done    (fse_done)
  );

  sru_slicer u_slicer (
    .clk       (core_clk),
    .rst_n     (line_rst_n),
    .y         (y),
    .y_valid   (y_valid),
    .d_ext     (d_ext),
    /* verilator lint_off PINCONNECTEMPTY */
    .d_mod     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .err       (err),
    .dec_valid (dec_valid),
    .mse       (mse)
  );

  sru_viterbi u_viterbi (
    .clk           (core_clk),
    .rst_n         (line_rst_n),
    .y             (y),
    .y_valid       (y_valid),
    .payload       (payload_out),
    .payload_valid (payload_out_valid),
    .vit_done      (vit_done)
  );

  // --------------------------------------------------------------------------
  // Payload latch and transmitter
  // --------------------------------------------------------------------------
  // The transmitter takes at frame start the symbol that the other line
  // decoded in the previous frame, or zero when it decoded none.
  always_ff @(posedge core_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      tx_payload <= '0;
    end else if (payload_in_valid) begin
      tx_payload <= payload_in;
    end else if (line_start) begin
      tx_payload <= '0;
    end
  end

  sru_tx u_tx (
    .clk         (core_clk),
    .rst_n       (line_rst_n),
    .frame_start (line_start),
    .payload_in  (tx_payload),
    .precoder    (precoder),
    .x           (x),
    .x_valid     (x_valid),
    .tx_done     (tx_done)
  );

  // --------------------------------------------------------------------------
  // Transmit FIFO and port
  // --------------------------------------------------------------------------
  sru_async_fifo #(.WIDTH(10), .DEPTH(8)) u_tx_fifo (
    .test_mode (test_mode),
    .wr_clk    (core_clk),
    .wr_rst_n  (line_rst_n),
    .wr_en     (x_valid),
    .wr_data   (x),
    .wr_full   (tx_fifo_full),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_rst_n),
    .rd_en     (tx_fifo_pop),
    .rd_data   (tx_fifo_data),
    .rd_empty  (tx_fifo_empty)
  );

  assign ev_txovf = x_valid & tx_fifo_full;

  sru_tx_port u_tx_port (
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_n),
    .fifo_empty (tx_fifo_empty),
    .fifo_data  (tx_fifo_data),
    .fifo_pop   (tx_fifo_pop),
    .tx_data    (tx_data),
    .tx_frame   (tx_frame),
    .tx_fwd_clk (tx_fwd_clk),
    .underrun   (tx_underrun)
  );

  // --------------------------------------------------------------------------
  // Port events into core_clk
  // --------------------------------------------------------------------------
  // The event toggles are reset by the pad reset alone, so a soft reset of a
  // port makes no false event.
  logic rxovf_toggle;
  logic txunf_toggle;
  logic rxovf_core;
  logic txunf_core;
  logic rxovf_seen;
  logic txunf_seen;

  always_ff @(posedge rx_clk or negedge rx_chip_rst_n) begin
    if (!rx_chip_rst_n) begin
      rxovf_toggle <= 1'b0;
    end else if (rx_sample_valid && rx_fifo_full) begin
      rxovf_toggle <= ~rxovf_toggle;
    end
  end

  always_ff @(posedge tx_clk or negedge tx_chip_rst_n) begin
    if (!tx_chip_rst_n) begin
      txunf_toggle <= 1'b0;
    end else if (tx_underrun) begin
      txunf_toggle <= ~txunf_toggle;
    end
  end

  sru_sync #(.WIDTH(1)) u_rxovf_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rxovf_toggle),
    .q     (rxovf_core)
  );

  sru_sync #(.WIDTH(1)) u_txunf_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (txunf_toggle),
    .q     (txunf_core)
  );

  sru_sync #(.WIDTH(1)) u_rx_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (~rx_rst_n),
    .q     (rx_in_reset)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rxovf_seen <= 1'b0;
      txunf_seen <= 1'b0;
    end else begin
      rxovf_seen <= rxovf_core;
      txunf_seen <= txunf_core;
    end
  end

  assign ev_rxovf = rxovf_core ^ rxovf_seen;
  assign ev_txunf = txunf_core ^ txunf_seen;

  // --------------------------------------------------------------------------
  // Frame done
  // --------------------------------------------------------------------------
  logic frame_active;
  logic units_done;

  assign units_done = dpll_done & echo_done & fse_done & vit_done & tx_done;
  assign frame_done = frame_active & units_done;

  always_ff @(posedge core_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      frame_active <= 1'b0;
    end else if (line_start) begin
      frame_active <= 1'b1;
    end else if (units_done) begin
      frame_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // DPLL loop latency check
  // --------------------------------------------------------------------------
  // Cycles from a slicer decision to the interpolator's first read of the
  // position computed from it. That position is the one given at the first
  // pos_valid after the DPLL update of the decision's frame, and its first
  // read starts a read burst at its integer part less three. Only frame cycles
  // are counted, so a wait for a late tick is not taken as loop delay.
  logic       loop_open;
  logic       loop_updated;
  logic       loop_position;
  logic       loop_dpll_seen;
  logic       loop_read_seen;
  logic [7:0] loop_address;
  logic [9:0] loop_cycles;

  always_ff @(posedge core_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      loop_open      <= 1'b0;
      loop_updated   <= 1'b0;
      loop_position  <= 1'b0;
      loop_dpll_seen <= 1'b1;
      loop_read_seen <= 1'b0;
      loop_address   <= '0;
      loop_cycles    <= '0;
    end else begin
      loop_dpll_seen <= dpll_done;
      loop_read_seen <= ring_rd_en;
      if (!loop_open) begin
        if (dec_valid) begin
          loop_open     <= 1'b1;
          loop_updated  <= 1'b0;
          loop_position <= 1'b0;
          loop_cycles   <= '0;
        end
      end else begin
        if (dpll_done && !loop_dpll_seen) begin
          loop_updated <= 1'b1;
        end
        if (loop_updated && !loop_position && pos_valid) begin
          loop_position <= 1'b1;
          loop_address  <= pos_s0[31:24] - 8'd3;
        end
        if (loop_position && ring_rd_en && !loop_read_seen && (ring_rd_addr == loop_address)) begin
          loop_open <= 1'b0;
        end
        if ((frame_active || line_start) && (loop_cycles != '1)) begin
          loop_cycles <= loop_cycles + 1'b1;
        end
      end
    end
  end

  // The checks wait for the first reset, because a random start leaves the
  // frame state random until then.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  a_loop_latency: assert property (@(posedge core_clk) disable iff (!line_rst_n || !reset_seen)
    !loop_open || (loop_cycles <= 10'(LOOP_LATENCY_MAX)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
