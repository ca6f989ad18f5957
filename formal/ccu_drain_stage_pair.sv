// ======================================================================
// ccu_drain_stage_pair.sv  Staging store against its mutant copy
// ======================================================================

module ccu_drain_stage_pair (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [8:0]   limit,
  input  logic         admit,
  input  logic [1:0]   flit_count,
  input  logic [1:0]   flit_kind,
  input  logic [30:0]  flit_addr,
  input  logic [7:0]   flit_mask,
  input  logic [3:0]   flit_words,
  input  logic [255:0] flit_data
);

  // ====================================================================
  // Both copies on the same inputs
  // ====================================================================

  logic         staged     [2];
  logic         loaded     [2];
  logic         ahead      [2];
  logic         write      [2];
  logic         from_flit  [2];
  logic         from_array [2];
  logic [1:0]   next_kind  [2];
  logic [30:0]  next_addr  [2];
  logic [1:0]   head_kind  [2];
  logic [30:0]  head_addr  [2];
  logic [7:0]   head_mask  [2];
  logic [3:0]   head_words [2];
  logic [9:0]   head_count_limit [2];
  logic [255:0] read_data  [2];

  ccu_drain_stage gold (
    .clk_core, .rst_core_n, .scan_en, .limit, .admit, .flit_count,
    .flit_kind, .flit_addr, .flit_mask, .flit_words, .flit_data,
    .staged           (staged[0]),
    .loaded           (loaded[0]),
    .ahead            (ahead[0]),
    .write            (write[0]),
    .from_flit        (from_flit[0]),
    .from_array       (from_array[0]),
    .next_kind        (next_kind[0]),
    .next_addr        (next_addr[0]),
    .head_kind        (head_kind[0]),
    .head_addr        (head_addr[0]),
    .head_mask        (head_mask[0]),
    .head_words       (head_words[0]),
    .head_count_limit (head_count_limit[0]),
    .read_data        (read_data[0])
  );

  ccu_drain_stage_mutant gate (
    .clk_core, .rst_core_n, .scan_en, .limit, .admit, .flit_count,
    .flit_kind, .flit_addr, .flit_mask, .flit_words, .flit_data,
    .staged           (staged[1]),
    .loaded           (loaded[1]),
    .ahead            (ahead[1]),
    .write            (write[1]),
    .from_flit        (from_flit[1]),
    .from_array       (from_array[1]),
    .next_kind        (next_kind[1]),
    .next_addr        (next_addr[1]),
    .head_kind        (head_kind[1]),
    .head_addr        (head_addr[1]),
    .head_mask        (head_mask[1]),
    .head_words       (head_words[1]),
    .head_count_limit (head_count_limit[1]),
    .read_data        (read_data[1])
  );

  // ====================================================================
  // Outputs that the drain engine uses
  // ====================================================================

  // The engine reads next_kind and next_addr only while ahead is 1, and
  // read_data only while staged and loaded are 1. The SRAM is cut out, so
  // read_data is judged by the SRAM pins below.
  always_comb begin
    assert (staged[0] == staged[1]);
    assert (loaded[0] == loaded[1]);
    assert (ahead[0] == ahead[1]);
    assert (write[0] == write[1]);
    assert (from_flit[0] == from_flit[1]);
    assert (from_array[0] == from_array[1]);
    assert (head_kind[0] == head_kind[1]);
    assert (head_addr[0] == head_addr[1]);
    assert (head_mask[0] == head_mask[1]);
    assert (head_words[0] == head_words[1]);
    assert (head_count_limit[0] == head_count_limit[1]);
    if (ahead[0]) begin
      assert (next_kind[0] == next_kind[1]);
      assert (next_addr[0] == next_addr[1]);
    end
  end

  // ====================================================================
  // SRAM pins
  // ====================================================================

  // Both SRAMs take the same writes, so they hold the same words. Every
  // read of the original is made by the copy too, at the same address, and
  // a cycle with the head loaded follows a read of the original.
  logic gold_read_before;

  always_ff @(posedge clk_core) begin
    gold_read_before <= gold.u_sram.ce & !gold.u_sram.we;
  end

  always_comb begin
    assert (gold.u_sram.we == gate.u_sram.we);
    if (gold.u_sram.we) begin
      assert (gold.u_sram.addr == gate.u_sram.addr);
      assert (gold.u_sram.wdata == gate.u_sram.wdata);
    end
    if (gold.u_sram.ce) begin
      assert (gate.u_sram.ce);
      assert (gold.u_sram.addr == gate.u_sram.addr);
    end
    if (loaded[0])
      assert (gold_read_before);
  end

  // ====================================================================
  // Induction helpers
  // ====================================================================

  // Power-on reset. Every register starts at 0 in both copies, and the
  // reset pin is low until the first edge.
  logic reset_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen)
      assume (!rst_core_n);
  end

  // Each step of the proof stands just before a rising edge. The clock
  // gates' latches read the clock as low, so they pass their enables.
  always_comb begin
    assume (!clk_core);
  end

  // Control registers agree, and so does every staged item from the head
  // on. Items outside that window may differ.
  always_comb if (reset_seen) begin
    assert (gold.count == gate.count);
    assert (gold.read_pointer == gate.read_pointer);
    assert (gold.read_next == gate.read_pointer + 6'd1);
    assert (gate.read_next == gate.read_pointer + 6'd1);
    assert (gold.write_pointer == gate.write_pointer);
    assert (gold.write_pointer == gold.read_pointer + gold.count[5:0]);
    assert (gold.count <= 7'd64);
    assert (gold.staged == (gold.count != 7'd0));
    if (gold.loaded)
      assert (gold.staged);
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_window
    logic [5:0] offset;
    assign offset = 6'(entry) - gold.read_pointer;

    always_comb begin
      if (reset_seen && {1'b0, offset} < gold.count) begin
        assert (gold.g_entry[entry].kind == gate.g_entry[entry].kind);
        assert (gold.g_entry[entry].addr == gate.g_entry[entry].addr);
        assert (gold.g_entry[entry].mask == gate.g_entry[entry].mask);
      end
    end
  end

endmodule
