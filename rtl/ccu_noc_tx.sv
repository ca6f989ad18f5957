// ======================================================================
// ccu_noc_tx.sv            Transmit FIFO, router credits, NoC output
// ======================================================================

module ccu_noc_tx (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         link_rst_core_n,
  input  logic         clk_noc,
  input  logic         noc_rst_n,
  input  logic         core_up,
  input  logic         send_hold,
  input  logic         scan_en,

  input  logic         tx_valid,
  input  logic [1:0]   tx_kind,
  input  logic [5:0]   tx_id,
  input  logic [30:0]  tx_addr,
  input  logic [7:0]   tx_mask,
  input  logic [255:0] tx_data,
  output logic [1:0]   tx_credit_return,

  output logic         noc_tx_valid,
  output logic [1:0]   noc_tx_kind,
  output logic [5:0]   noc_tx_id,
  output logic [30:0]  noc_tx_addr,
  output logic [7:0]   noc_tx_mask,
  output logic [255:0] noc_tx_data,
  input  logic         noc_tx_credit
);

  typedef struct packed {
    logic [1:0]   kind;
    logic [5:0]   id;
    logic [30:0]  addr;
    logic [7:0]   mask;
    logic [255:0] data;
  } flit_t;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  flit_t      entry [8];
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] read_bin;
  logic [3:0] read_gray;

  // ====================================================================
  // clk_core side: writes from u_drain and credit return
  // ====================================================================

  logic [7:0] entry_gate;
  logic [7:0] entry_clk;

  // The entries are not forced open in reset: the clk_noc side can still
  // send a written flit after the core domain has entered reset.
  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    assign entry_gate[slot] = tx_valid & (write_bin[2:0] == 3'(slot));

    ccu_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (entry_gate[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    flit_t stored;

    always_ff @(posedge entry_clk[slot]) begin
      stored <= {tx_kind, tx_id, tx_addr, tx_mask, tx_data};
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_bin  <= 4'd0;
      write_gray <= 4'd0;
    end else if (tx_valid) begin
      write_bin  <= write_bin + 4'd1;
      write_gray <= to_gray(write_bin + 4'd1);
    end
  end

  logic [3:0] read_core;
  logic [3:0] read_core_bin;
  logic [3:0] read_counted;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rptr_sync
    ccu_sync u_sync_tx_rptr (
      .clk   (clk_core),
      .rst_n (link_rst_core_n),
      .d     (read_gray[bit_index]),
      .q     (read_core[bit_index])
    );
  end

  assign read_core_bin = from_gray(read_core);

  // At most two clk_noc reads fall in one clk_core cycle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_counted     <= 4'd0;
      tx_credit_return <= 2'd0;
    end else begin
      read_counted     <= read_core_bin;
      tx_credit_return <= 2'(read_core_bin - read_counted);
    end
  end

  // ====================================================================
  // clk_noc side: router credits and the NoC output register
  // ====================================================================

  logic [3:0] write_sync;
  logic [3:0] write_noc;
  logic       core_up_delayed;
  logic       write_visible;
  logic       credit_in;
  logic [3:0] credits;
  logic       not_empty;
  logic       send;
  flit_t      oldest;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_wptr_sync
    ccu_sync u_sync_tx_wptr (
      .clk   (clk_noc),
      .rst_n (noc_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_sync[bit_index])
    );
  end

  // The pointer reads zero until core_up has been high for two cycles, as
  // if the synchronizer were cleared with the clk_core domain. The clear
  // acts behind the last stage to keep the stages flop to flop.
  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      core_up_delayed <= 1'b0;
      write_visible   <= 1'b0;
    end else begin
      core_up_delayed <= core_up;
      write_visible   <= core_up & core_up_delayed;
    end
  end

  assign write_noc = write_sync & {4{write_visible}};

  // One-hot select of the oldest entry
  logic [2:0] oldest_slot;

  assign oldest_slot = read_bin[2:0];

  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < 8; slot++)
      oldest = oldest | (entry[slot] & {$bits(flit_t){oldest_slot == 3'(slot)}});
  end

  assign not_empty = read_gray != write_noc;
  assign send      = not_empty & ((credits != 4'd0) | credit_in) & core_up & ~send_hold;

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      credit_in <= 1'b0;
      credits   <= 4'd8;
    end else begin
      credit_in <= noc_tx_credit;
      credits   <= credits + {3'd0, credit_in} - {3'd0, send};
    end
  end

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n || !core_up) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else if (send) begin
      read_bin  <= read_bin + 4'd1;
      read_gray <= to_gray(read_bin + 4'd1);
    end
  end

  // NoC output register
  logic output_clk;

  ccu_clock_gate u_output_gate (
    .clk         (clk_noc),
    .enable      (send | ~noc_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    noc_tx_id   <= oldest.id;
    noc_tx_addr <= oldest.addr;
    noc_tx_mask <= oldest.mask;
    noc_tx_data <= oldest.data;
  end

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      noc_tx_valid <= 1'b0;
      noc_tx_kind  <= 2'd0;
    end else begin
      noc_tx_valid <= send;
      if (send)
        noc_tx_kind <= oldest.kind;
    end
  end

endmodule
