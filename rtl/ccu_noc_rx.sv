// ======================================================================
// ccu_noc_rx.sv            Receive sorting, receive FIFOs and credits
// ======================================================================

module ccu_noc_rx (
  input  logic         clk_noc,
  input  logic         noc_rst_n,
  input  logic         core_up,
  input  logic         link_flush,
  input  logic         scan_en,

  input  logic         noc_rx_valid,
  input  logic [1:0]   noc_rx_kind,
  input  logic [5:0]   noc_rx_id,
  input  logic [30:0]  noc_rx_addr,
  input  logic [255:0] noc_rx_data,
  output logic         noc_rx_credit,

  input  logic         noc_tx_valid,
  input  logic [1:0]   noc_tx_kind,
  input  logic [5:0]   noc_tx_id,
  input  logic [30:0]  noc_tx_addr,
  output logic         send_hold,

  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_run,
  input  logic         link_rst_core_n,

  output logic         ack_valid,
  output logic [5:0]   ack_id,
  output logic         release_hold,

  output logic         entry_valid,
  output logic         entry_config,
  output logic [5:0]   entry_id,
  output logic [30:0]  entry_addr,
  output logic [255:0] entry_data
);

  localparam logic [1:0] KIND_ACK    = 2'd0;
  localparam logic [1:0] KIND_FILL   = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [1:0] KIND_WRITE        = 2'd0;
  localparam logic [1:0] KIND_FILL_REQUEST = 2'd1;

  typedef struct packed {
    logic         config_packet;
    logic [5:0]   id;
    logic [30:0]  addr;
    logic [255:0] data;
  } packet_t;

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

  logic [5:0]  ack_store [16];
  logic [15:0] ack_drop;
  packet_t     fill_store [16];
  logic [15:0] fill_config;
  logic [15:0] fill_drop;
  logic [4:0]  ack_write_bin;
  logic [4:0]  ack_write_gray;
  logic [4:0]  ack_read_bin;
  logic [4:0]  ack_read_gray;
  logic [4:0]  fill_write_bin;
  logic [4:0]  fill_write_gray;
  logic [4:0]  fill_read_bin;
  logic [4:0]  fill_read_gray;

  // ====================================================================
  // clk_noc side
  // ====================================================================

  // Receive register
  logic         rx_valid;
  logic [1:0]   rx_kind;
  logic [5:0]   rx_id;
  logic [30:0]  rx_addr;
  logic [255:0] rx_data;

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n)
      rx_valid <= 1'b0;
    else
      rx_valid <= noc_rx_valid;
  end

  always_ff @(posedge clk_noc) begin
    rx_kind <= noc_rx_kind;
    rx_id   <= noc_rx_id;
    rx_addr <= noc_rx_addr;
    rx_data <= noc_rx_data;
  end

  // Requests waiting for answers
  // A request is due from its cycle at noc_tx until its answer is sorted.
  // Each answer is checked against the requests due, so that a repeat or
  // an answer that matches no request is dropped. Every value of the
  // tracker id has a due bit, so the set fits any tracker size, and an
  // entry that the drain engine never allocates is never due.
  logic        sent_write;
  logic        sent_fill;
  logic [63:0] entry_due;
  logic [63:0] entry_due_next;
  logic [1:0]  half_due [4];
  logic [1:0]  half_due_next [4];
  logic [29:0] fill_line [4];
  logic        ack_match;
  logic        fill_match;
  logic        ack_answer;
  logic        fill_answer;
  logic        answers_due;

  assign sent_write  = noc_tx_valid & (noc_tx_kind == KIND_WRITE);
  assign sent_fill   = noc_tx_valid & (noc_tx_kind == KIND_FILL_REQUEST);
  assign ack_match   = entry_due[rx_id];
  assign fill_match  = half_due[rx_id[1:0]][rx_addr[0]] & (fill_line[rx_id[1:0]] == rx_addr[30:1]);
  assign ack_answer  = rx_valid & (rx_kind == KIND_ACK) & ack_match;
  assign fill_answer = rx_valid & (rx_kind == KIND_FILL) & fill_match;

  always_comb begin
    entry_due_next = entry_due;
    if (ack_answer)
      entry_due_next[rx_id] = 1'b0;
    if (sent_write)
      entry_due_next[noc_tx_id] = 1'b1;

    answers_due = |entry_due_next;
    for (int bank = 0; bank < 4; bank++) begin
      half_due_next[bank] = half_due[bank];
      if (fill_answer && rx_id[1:0] == 2'(bank))
        half_due_next[bank][rx_addr[0]] = 1'b0;
      if (sent_fill && noc_tx_id[1:0] == 2'(bank))
        half_due_next[bank] = 2'b11;
      answers_due = answers_due | (|half_due_next[bank]);
    end
  end

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      entry_due <= '0;
      for (int bank = 0; bank < 4; bank++)
        half_due[bank] <= '0;
    end else begin
      entry_due <= entry_due_next;
      for (int bank = 0; bank < 4; bank++)
        half_due[bank] <= half_due_next[bank];
    end
  end

  always_ff @(posedge clk_noc) begin
    for (int bank = 0; bank < 4; bank++)
      if (sent_fill && noc_tx_id[1:0] == 2'(bank))
        fill_line[bank] <= noc_tx_addr[30:1];
  end

  // Discarding after a core reset
  logic discarding;
  logic take_answers;

  assign take_answers = core_up & ~discarding;
  assign send_hold    = discarding;

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n)
      discarding <= 1'b0;
    else
      discarding <= (discarding | link_flush) & answers_due;
  end

  // Sorting
  logic ack_write;
  logic fill_write;
  logic dropped;

  assign ack_write  = ack_answer & take_answers;
  assign fill_write = (fill_answer & take_answers) | (rx_valid & (rx_kind == KIND_CONFIG));
  assign dropped    = rx_valid & ~ack_write & ~fill_write;

  // Acknowledgment FIFO writes
  logic [15:0] ack_gate;
  logic [15:0] ack_clk;

  for (genvar slot = 0; slot < 16; slot++) begin : g_ack_entry
    assign ack_gate[slot] = (ack_write & (ack_write_bin[3:0] == 4'(slot))) | ~noc_rst_n;

    ccu_clock_gate u_ack_gate (
      .clk         (clk_noc),
      .enable      (ack_gate[slot]),
      .test_enable (scan_en),
      .gated_clk   (ack_clk[slot])
    );

    logic [5:0] stored;

    always_ff @(posedge ack_clk[slot]) begin
      stored <= rx_id;
    end

    assign ack_store[slot] = stored;
  end

  // Fill and configuration FIFO writes
  logic [15:0] fill_gate;
  logic [15:0] fill_clk;

  for (genvar slot = 0; slot < 16; slot++) begin : g_fill_entry
    assign fill_gate[slot] = (fill_write & (fill_write_bin[3:0] == 4'(slot))) | ~noc_rst_n;

    ccu_clock_gate u_fill_gate (
      .clk         (clk_noc),
      .enable      (fill_gate[slot]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[slot])
    );

    packet_t stored;

    always_ff @(posedge fill_clk[slot]) begin
      stored <= {rx_kind == KIND_CONFIG, rx_id, rx_addr, rx_data};
    end

    assign fill_store[slot]  = stored;
    assign fill_config[slot] = stored.config_packet;
  end

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      ack_write_bin   <= 5'd0;
      ack_write_gray  <= 5'd0;
      fill_write_bin  <= 5'd0;
      fill_write_gray <= 5'd0;
    end else begin
      if (ack_write) begin
        ack_write_bin  <= ack_write_bin + 5'd1;
        ack_write_gray <= to_gray(ack_write_bin + 5'd1);
      end
      if (fill_write) begin
        fill_write_bin  <= fill_write_bin + 5'd1;
        fill_write_gray <= to_gray(fill_write_bin + 5'd1);
      end
    end
  end

  // Entries waiting when the clk_core domain is seen entering reset
  // answer requests from before the reset. They stay in place and are
  // dropped when read, so that configuration packets behind them keep
  // their order and no pointer moves under the synchronizers.
  always_ff @(posedge clk_noc) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (!noc_rst_n)
        ack_drop[slot] <= 1'b0;
      else if (ack_gate[slot])
        ack_drop[slot] <= 1'b0;
      else if (link_flush)
        ack_drop[slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk_noc) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (!noc_rst_n)
        fill_drop[slot] <= 1'b0;
      else if (fill_gate[slot])
        fill_drop[slot] <= 1'b0;
      else if (link_flush && !fill_config[slot])
        fill_drop[slot] <= 1'b1;
    end
  end

  // Receive credits
  logic [4:0] ack_read_noc;
  logic [4:0] fill_read_noc;
  logic [4:0] ack_read_noc_bin;
  logic [4:0] fill_read_noc_bin;
  logic [4:0] ack_counted;
  logic [4:0] fill_counted;
  logic [4:0] credits_due;
  logic [4:0] credits_pending;
  logic [4:0] credits_total;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_ack_rptr_sync
    ccu_sync u_sync_ack_rptr (
      .clk   (clk_noc),
      .rst_n (noc_rst_n),
      .d     (ack_read_gray[bit_index]),
      .q     (ack_read_noc[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_fill_rptr_sync
    ccu_sync u_sync_fill_rptr (
      .clk   (clk_noc),
      .rst_n (noc_rst_n),
      .d     (fill_read_gray[bit_index]),
      .q     (fill_read_noc[bit_index])
    );
  end

  assign ack_read_noc_bin  = from_gray(ack_read_noc);
  assign fill_read_noc_bin = from_gray(fill_read_noc);
  assign credits_due       = (ack_read_noc_bin - ack_counted)
                             + (fill_read_noc_bin - fill_counted)
                             + {4'd0, dropped};
  assign credits_total     = credits_pending + credits_due;

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      ack_counted     <= 5'd0;
      fill_counted    <= 5'd0;
      credits_pending <= 5'd0;
      noc_rx_credit   <= 1'b0;
    end else begin
      ack_counted     <= ack_read_noc_bin;
      fill_counted    <= fill_read_noc_bin;
      credits_pending <= credits_total - {4'd0, credits_total != 5'd0};
      noc_rx_credit   <= credits_total != 5'd0;
    end
  end

  // ====================================================================
  // clk_core side
  // ====================================================================

  logic [4:0] ack_write_core;
  logic [4:0] fill_write_core;
  logic       ack_read;
  logic       fill_read;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_ack_wptr_sync
    ccu_sync u_sync_ack_wptr (
      .clk   (clk_core),
      .rst_n (link_rst_core_n),
      .d     (ack_write_gray[bit_index]),
      .q     (ack_write_core[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_fill_wptr_sync
    ccu_sync u_sync_fill_wptr (
      .clk   (clk_core),
      .rst_n (link_rst_core_n),
      .d     (fill_write_gray[bit_index]),
      .q     (fill_write_core[bit_index])
    );
  end

  // Answers from before a core reset still due. The clk_noc side sets
  // discarding three cycles ahead of the flush acknowledgment, so the
  // core domain sees it before it leaves reset.
  ccu_sync u_sync_discarding (
    .clk   (clk_core),
    .rst_n (link_rst_core_n),
    .d     (discarding),
    .q     (release_hold)
  );

  // The read pointers belong to the link and survive a core reset
  assign ack_read  = core_run & (ack_read_gray != ack_write_core);
  assign fill_read = core_run & (fill_read_gray != fill_write_core);

  always_ff @(posedge clk_core) begin
    if (!link_rst_core_n) begin
      ack_read_bin   <= 5'd0;
      ack_read_gray  <= 5'd0;
      fill_read_bin  <= 5'd0;
      fill_read_gray <= 5'd0;
    end else begin
      if (ack_read) begin
        ack_read_bin  <= ack_read_bin + 5'd1;
        ack_read_gray <= to_gray(ack_read_bin + 5'd1);
      end
      if (fill_read) begin
        fill_read_bin  <= fill_read_bin + 5'd1;
        fill_read_gray <= to_gray(fill_read_bin + 5'd1);
      end
    end
  end

  // Acknowledgment register
  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      ack_valid <= 1'b0;
    else
      ack_valid <= ack_read & ~ack_drop[ack_read_bin[3:0]];
  end

  always_ff @(posedge clk_core) begin
    ack_id <= ack_store[ack_read_bin[3:0]];
  end

  // Entry register of the receive unit
  logic    entry_clk;
  packet_t oldest;

  // One-hot select of the oldest entry
  logic [3:0] oldest_slot;

  assign oldest_slot = fill_read_bin[3:0];

  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < 16; slot++)
      oldest = oldest | (fill_store[slot] & {$bits(packet_t){oldest_slot == 4'(slot)}});
  end

  ccu_clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (fill_read | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_config <= oldest.config_packet;
    entry_id     <= oldest.id;
    entry_addr   <= oldest.addr;
    entry_data   <= oldest.data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= fill_read & ~fill_drop[fill_read_bin[3:0]];
  end

endmodule
