// ======================================================================
// ccu_ref_link.sv          Reference model of the NoC link and resets
// ======================================================================

module ccu_ref_link (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         test_mode,
  output logic         core_reset_n,

  // clk_core side
  input  logic         tx_valid,
  input  logic [1:0]   tx_kind,
  input  logic [5:0]   tx_id,
  input  logic [30:0]  tx_addr,
  input  logic [7:0]   tx_mask,
  input  logic [255:0] tx_data,
  output logic [1:0]   tx_credit_return,
  output logic         ack_valid,
  output logic [5:0]   ack_id,
  output logic         release_hold,
  output logic         entry_valid,
  output logic [1:0]   entry_kind,
  output logic [5:0]   entry_id,
  output logic [30:0]  entry_addr,
  output logic [255:0] entry_data,

  // clk_noc side
  output logic         noc_tx_valid,
  output logic [1:0]   noc_tx_kind,
  output logic [5:0]   noc_tx_id,
  output logic [30:0]  noc_tx_addr,
  output logic [7:0]   noc_tx_mask,
  output logic [255:0] noc_tx_data,
  input  logic         noc_tx_credit,
  input  logic         noc_rx_valid,
  input  logic [1:0]   noc_rx_kind,
  input  logic [5:0]   noc_rx_id,
  input  logic [30:0]  noc_rx_addr,
  input  logic [255:0] noc_rx_data,
  output logic         noc_rx_credit
);

  // ====================================================================
  // Types and helpers
  // ====================================================================

  typedef struct packed {
    logic [1:0]   kind;
    logic [5:0]   id;
    logic [30:0]  addr;
    logic [7:0]   mask;
    logic [255:0] data;
  } tx_entry_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [5:0]   id;
    logic [30:0]  addr;
    logic [255:0] data;
  } rx_entry_t;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // ====================================================================
  // Reset synchronizers
  // ====================================================================

  logic [1:0] sync_core;
  logic [1:0] sync_noc_core;
  logic [1:0] sync_noc;
  logic       pin_core_high;
  logic       pin_noc_core_high;
  logic       noc_reset_n;

  always @(posedge clk_core) begin
    sync_core     <= {sync_core[0], rst_core_n};
    sync_noc_core <= {sync_noc_core[0], rst_noc_n};
  end

  always @(posedge clk_noc)
    sync_noc <= {sync_noc[0], rst_noc_n};

  assign pin_core_high     = test_mode ? rst_core_n : sync_core[1];
  assign pin_noc_core_high = test_mode ? rst_noc_n  : sync_noc_core[1];
  assign noc_reset_n       = test_mode ? rst_noc_n  : sync_noc[1];

  // ====================================================================
  // State
  // ====================================================================

  // clk_core side
  logic        in_reset;
  logic        flush_low_seen;
  logic [1:0]  flush_sync;
  logic [1:0]  discard_sync;
  tx_entry_t   tx_store [8];
  logic [3:0]  tx_wptr;
  logic [3:0]  tx_wptr_gray;
  logic [3:0]  tx_rptr_sync [2];
  logic [3:0]  tx_rptr_seen;
  logic [1:0]  credit_return_q;
  logic [4:0]  ack_rptr;
  logic [4:0]  ack_rptr_gray;
  logic [4:0]  ack_wptr_sync [2];
  logic        ack_valid_q;
  logic [5:0]  ack_id_q;
  logic [4:0]  fill_rptr;
  logic [4:0]  fill_rptr_gray;
  logic [4:0]  fill_wptr_sync [2];
  logic        entry_valid_q;
  rx_entry_t   entry_q;

  // clk_noc side
  logic [1:0]  core_up_sync;
  logic        saw_core_reset;
  int unsigned since_up;
  logic        flush_ack;
  logic [3:0]  tx_wptr_sync [2];
  logic [3:0]  tx_rptr;
  logic [3:0]  tx_rptr_gray;
  logic        credit_in_q;
  int unsigned router_credits;
  logic        entry_due [64];
  logic [1:0]  half_due [4];
  logic [29:0] fill_line [4];
  logic        discarding;
  logic        out_valid;
  tx_entry_t   out_entry;
  logic        rx_valid_q;
  rx_entry_t   rx_q;
  logic [5:0]  ack_store [16];
  logic [4:0]  ack_wptr;
  logic [4:0]  ack_wptr_gray;
  logic [4:0]  ack_rptr_sync [2];
  logic [4:0]  ack_credited;
  rx_entry_t   fill_store [16];
  logic [4:0]  fill_wptr;
  logic [4:0]  fill_wptr_gray;
  logic [4:0]  fill_rptr_sync [2];
  logic [4:0]  fill_credited;
  logic        ack_marked  [16];
  logic        fill_marked [16];
  int unsigned credits_due;
  logic        credit_out;

  // ====================================================================
  // Outputs
  // ====================================================================

  assign core_reset_n     = !in_reset;
  assign tx_credit_return = credit_return_q;
  assign ack_valid        = ack_valid_q;
  assign ack_id           = ack_id_q;
  assign release_hold     = discard_sync[1];
  assign entry_valid      = entry_valid_q;
  assign entry_kind       = entry_q.kind;
  assign entry_id         = entry_q.id;
  assign entry_addr       = entry_q.addr;
  assign entry_data       = entry_q.data;

  assign noc_tx_valid  = out_valid;
  assign noc_tx_kind   = out_entry.kind;
  assign noc_tx_id     = out_entry.id;
  assign noc_tx_addr   = out_entry.addr;
  assign noc_tx_mask   = out_entry.mask;
  assign noc_tx_data   = out_entry.data;
  assign noc_rx_credit = credit_out;

  // ====================================================================
  // clk_core side
  // ====================================================================

  // The domain reset flop is set at the edge after a pin synchronizer shows
  // a reset, and cleared only once the clk_noc side has acknowledged the
  // flush after both pins are high.
  always @(posedge clk_core) begin
    logic [3:0] read_seen;
    logic [3:0] write_next;
    logic       reading;

    if (!in_reset) begin
      flush_low_seen <= 1'b0;
      if (!pin_core_high || !pin_noc_core_high)
        in_reset <= 1'b1;
    end else begin
      if (!flush_sync[1])
        flush_low_seen <= 1'b1;
      if (pin_core_high && pin_noc_core_high && flush_sync[1] && flush_low_seen)
        in_reset <= 1'b0;
    end

    // synchronizers of clk_noc pointers, cleared by the link reset
    if (!pin_noc_core_high) begin
      flush_sync        <= '0;
      discard_sync      <= '0;
      tx_rptr_sync[0]   <= '0;
      tx_rptr_sync[1]   <= '0;
      ack_wptr_sync[0]  <= '0;
      ack_wptr_sync[1]  <= '0;
      fill_wptr_sync[0] <= '0;
      fill_wptr_sync[1] <= '0;
      ack_rptr          <= '0;
      ack_rptr_gray     <= '0;
      fill_rptr         <= '0;
      fill_rptr_gray    <= '0;
    end else begin
      flush_sync        <= {flush_sync[0], flush_ack};
      discard_sync      <= {discard_sync[0], discarding};
      tx_rptr_sync[0]   <= tx_rptr_gray;
      tx_rptr_sync[1]   <= tx_rptr_sync[0];
      ack_wptr_sync[0]  <= ack_wptr_gray;
      ack_wptr_sync[1]  <= ack_wptr_sync[0];
      fill_wptr_sync[0] <= fill_wptr_gray;
      fill_wptr_sync[1] <= fill_wptr_sync[0];
    end

    if (in_reset) begin
      tx_wptr         <= '0;
      tx_wptr_gray    <= '0;
      tx_rptr_seen    <= '0;
      credit_return_q <= '0;
      ack_valid_q     <= 1'b0;
      ack_id_q        <= '0;
      entry_valid_q   <= 1'b0;
      entry_q         <= '0;
    end else begin

      // transmit FIFO write side
      if (tx_valid) begin
        write_next = tx_wptr + 4'd1;
        tx_store[tx_wptr[2:0]] <= {tx_kind, tx_id, tx_addr, tx_mask, tx_data};
        tx_wptr      <= write_next;
        tx_wptr_gray <= 4'(to_gray({1'b0, write_next}));
      end
      read_seen       = 4'(from_gray({1'b0, tx_rptr_sync[1]}));
      credit_return_q <= 2'(read_seen - tx_rptr_seen);
      tx_rptr_seen    <= read_seen;

      // Receive FIFO reads stop as soon as a pin synchronizer shows a reset,
      // one edge before the domain reset flop. Marked entries are read and
      // dropped, which returns their credits.
      reading = pin_core_high && pin_noc_core_high;

      // acknowledgment FIFO read side
      if (reading && ack_rptr != from_gray(ack_wptr_sync[1])) begin
        ack_valid_q   <= !ack_marked[ack_rptr[3:0]];
        ack_id_q      <= ack_store[ack_rptr[3:0]];
        ack_rptr      <= ack_rptr + 5'd1;
        ack_rptr_gray <= to_gray(ack_rptr + 5'd1);
      end else begin
        ack_valid_q <= 1'b0;
      end

      // fill and configuration FIFO read side
      if (reading && fill_rptr != from_gray(fill_wptr_sync[1])) begin
        entry_valid_q  <= !fill_marked[fill_rptr[3:0]];
        entry_q        <= fill_store[fill_rptr[3:0]];
        fill_rptr      <= fill_rptr + 5'd1;
        fill_rptr_gray <= to_gray(fill_rptr + 5'd1);
      end else begin
        entry_valid_q <= 1'b0;
      end
    end
  end

  // ====================================================================
  // clk_noc side
  // ====================================================================

  always @(posedge clk_noc) begin
    logic        sees_reset;
    logic        step_two;
    logic        send;
    logic        drop;
    logic        answer;
    logic        answers_due;
    int unsigned due_next;
    logic [4:0]  ack_read;
    logic [4:0]  fill_read;
    logic [4:0]  ack_wptr_next;
    logic [4:0]  fill_wptr_next;
    logic [3:0]  tx_rptr_next;

    if (!noc_reset_n) begin
      core_up_sync      <= '0;
      saw_core_reset    <= 1'b0;
      since_up          <= 3;
      flush_ack         <= 1'b0;
      tx_wptr_sync[0]   <= '0;
      tx_wptr_sync[1]   <= '0;
      tx_rptr           <= '0;
      tx_rptr_gray      <= '0;
      credit_in_q       <= 1'b0;
      router_credits    <= 8;
      discarding        <= 1'b0;
      out_valid         <= 1'b0;
      rx_valid_q        <= 1'b0;
      rx_q              <= '0;
      ack_wptr          <= '0;
      ack_wptr_gray     <= '0;
      ack_rptr_sync[0]  <= '0;
      ack_rptr_sync[1]  <= '0;
      ack_credited      <= '0;
      fill_wptr         <= '0;
      fill_wptr_gray    <= '0;
      fill_rptr_sync[0] <= '0;
      fill_rptr_sync[1] <= '0;
      fill_credited     <= '0;
      credits_due       <= 0;
      credit_out        <= 1'b0;
      for (int slot = 0; slot < 16; slot++) begin
        ack_marked[slot]  <= 1'b0;
        fill_marked[slot] <= 1'b0;
      end
      for (int entry = 0; entry < 64; entry++)
        entry_due[entry] <= 1'b0;
      for (int bank = 0; bank < 4; bank++)
        half_due[bank] <= 2'b00;
    end else begin
      sees_reset = !core_up_sync[1];
      step_two   = sees_reset && !saw_core_reset;

      // ----------------------------------------------------------------
      // Reset handshake
      // ----------------------------------------------------------------

      // The acknowledgment rises four cycles after the domain was last
      // seen out of reset. After a link reset the domain has not been seen
      // at all, and the acknowledgment rises in the second cycle.
      core_up_sync   <= {core_up_sync[0], !in_reset};
      saw_core_reset <= sees_reset;
      since_up       <= sees_reset ? (since_up < 3 ? since_up + 1 : 3) : 0;
      flush_ack      <= sees_reset && saw_core_reset && since_up == 3;

      // ----------------------------------------------------------------
      // Transmit
      // ----------------------------------------------------------------

      if (sees_reset) begin
        tx_wptr_sync[0] <= '0;
        tx_wptr_sync[1] <= '0;
      end else begin
        tx_wptr_sync[0] <= tx_wptr_gray;
        tx_wptr_sync[1] <= tx_wptr_sync[0];
      end

      send = !sees_reset && !discarding
             && tx_rptr != 4'(from_gray({1'b0, tx_wptr_sync[1]}))
             && (router_credits != 0 || credit_in_q);
      tx_rptr_next = step_two ? 4'd0 : tx_rptr + (send ? 4'd1 : 4'd0);
      out_valid <= send;
      if (send)
        out_entry <= tx_store[tx_rptr[2:0]];
      tx_rptr        <= tx_rptr_next;
      tx_rptr_gray   <= 4'(to_gray({1'b0, tx_rptr_next}));
      credit_in_q    <= noc_tx_credit;
      router_credits <= router_credits + (credit_in_q ? 1 : 0) - (send ? 1 : 0);

      // ----------------------------------------------------------------
      // Receive and sort
      // ----------------------------------------------------------------

      rx_valid_q <= noc_rx_valid;
      if (noc_rx_valid)
        rx_q <= {noc_rx_kind, noc_rx_id, noc_rx_addr, noc_rx_data};

      // Answers waiting when the reset is seen are marked in place.
      ack_wptr_next  = ack_wptr;
      fill_wptr_next = fill_wptr;
      if (step_two)
        for (int slot = 0; slot < 16; slot++) begin
          ack_marked[slot] <= 1'b1;
          if (fill_store[slot].kind != 2'd2)
            fill_marked[slot] <= 1'b1;
        end
      // An answer counts only while the request that it answers is due,
      // from the request's cycle at noc_tx until its first answer.
      drop           = 1'b0;
      if (rx_valid_q) begin
        answer = 1'b0;
        if (rx_q.kind == 2'd0 && entry_due[rx_q.id]) begin
          answer = 1'b1;
          entry_due[rx_q.id] <= 1'b0;
        end
        if (rx_q.kind == 2'd1 && half_due[rx_q.id[1:0]][rx_q.addr[0]]
            && fill_line[rx_q.id[1:0]] == rx_q.addr[30:1]) begin
          answer = 1'b1;
          half_due[rx_q.id[1:0]][rx_q.addr[0]] <= 1'b0;
        end
        if ((rx_q.kind == 2'd0 || rx_q.kind == 2'd1) && !answer) begin
          drop = 1'b1;
        end else if (rx_q.kind == 2'd0 || rx_q.kind == 2'd1) begin
          if (discarding || sees_reset) begin
            drop = 1'b1;
          end else if (rx_q.kind == 2'd0) begin
            ack_store[ack_wptr_next[3:0]]  <= rx_q.id;
            ack_marked[ack_wptr_next[3:0]] <= 1'b0;
            ack_wptr_next = ack_wptr_next + 5'd1;
          end else begin
            fill_store[fill_wptr_next[3:0]]  <= rx_q;
            fill_marked[fill_wptr_next[3:0]] <= 1'b0;
            fill_wptr_next = fill_wptr_next + 5'd1;
          end
        end else if (rx_q.kind == 2'd2) begin
          fill_store[fill_wptr_next[3:0]]  <= rx_q;
          fill_marked[fill_wptr_next[3:0]] <= 1'b0;
          fill_wptr_next = fill_wptr_next + 5'd1;
        end else begin
          drop = 1'b1;
        end
      end
      ack_wptr       <= ack_wptr_next;
      ack_wptr_gray  <= to_gray(ack_wptr_next);
      fill_wptr      <= fill_wptr_next;
      fill_wptr_gray <= to_gray(fill_wptr_next);

      // Requests at noc_tx in this cycle
      if (out_valid && out_entry.kind == 2'd0)
        entry_due[out_entry.id] <= 1'b1;
      if (out_valid && out_entry.kind == 2'd1) begin
        half_due[out_entry.id[1:0]]  <= 2'b11;
        fill_line[out_entry.id[1:0]] <= out_entry.addr[30:1];
      end

      // Answers still due after this cycle
      answers_due = 1'b0;
      for (int entry = 0; entry < 64; entry++)
        if (entry_due[entry] && !(rx_valid_q && answer && rx_q.kind == 2'd0 && rx_q.id == 6'(entry)))
          answers_due = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        for (int half = 0; half < 2; half++)
          if (half_due[bank][half] && !(rx_valid_q && answer && rx_q.kind == 2'd1
                                        && rx_q.id[1:0] == 2'(bank) && rx_q.addr[0] == 1'(half)))
            answers_due = 1'b1;
      if (out_valid && (out_entry.kind == 2'd0 || out_entry.kind == 2'd1))
        answers_due = 1'b1;
      if (step_two)
        discarding <= answers_due;
      else if (!answers_due)
        discarding <= 1'b0;

      // ----------------------------------------------------------------
      // Receive credits
      // ----------------------------------------------------------------

      ack_rptr_sync[0]  <= ack_rptr_gray;
      ack_rptr_sync[1]  <= ack_rptr_sync[0];
      fill_rptr_sync[0] <= fill_rptr_gray;
      fill_rptr_sync[1] <= fill_rptr_sync[0];

      ack_read  = from_gray(ack_rptr_sync[1]);
      fill_read = from_gray(fill_rptr_sync[1]);
      due_next      = credits_due + (drop ? 1 : 0)
                      + int'(5'(ack_read - ack_credited)) + int'(5'(fill_read - fill_credited));
      ack_credited  <= ack_read;
      fill_credited <= fill_read;
      if (due_next != 0) begin
        credit_out  <= 1'b1;
        credits_due <= due_next - 1;
      end else begin
        credit_out  <= 1'b0;
        credits_due <= 0;
      end
    end
  end

endmodule
