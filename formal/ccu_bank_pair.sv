// ======================================================================
// ccu_bank_pair.sv         Cache bank against its mutant copy
// ======================================================================

module ccu_bank_pair (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         req_valid,
  input  logic         req_store,
  input  logic [1:0]   req_core,
  input  logic [3:0]   req_id,
  input  logic [29:0]  req_addr,
  input  logic [3:0]   req_wen,
  input  logic [127:0] req_wdata,
  input  logic         rsp_ready,
  input  logic         acquire,
  input  logic         acquire_all,
  input  logic         walk_start,
  input  logic         fill_valid,
  input  logic         fill_half,
  input  logic         fill_shared,
  input  logic [27:0]  fill_addr,
  input  logic [255:0] fill_data,
  input  logic         row_ready
);

  // ====================================================================
  // Both copies on the same inputs, in functional mode
  // ====================================================================

  logic         req_ready [2];
  logic         rsp_valid [2];
  logic [1:0]   rsp_core  [2];
  logic [3:0]   rsp_id    [2];
  logic [127:0] rsp_data  [2];
  logic         row_valid [2];
  logic [1:0]   row_kind  [2];
  logic [29:0]  row_addr  [2];
  logic [3:0]   row_mask  [2];
  logic [127:0] row_data  [2];

  ccu_bank gold (
    .clk_core, .rst_core_n,
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (2'd0),
    .scan_out  (),
    .req_valid, .req_store, .req_core, .req_id, .req_addr, .req_wen, .req_wdata,
    .req_ready (req_ready[0]),
    .rsp_valid (rsp_valid[0]),
    .rsp_ready,
    .rsp_core  (rsp_core[0]),
    .rsp_id    (rsp_id[0]),
    .rsp_data  (rsp_data[0]),
    .acquire, .acquire_all, .walk_start,
    .fill_valid, .fill_half, .fill_shared, .fill_addr, .fill_data,
    .row_valid (row_valid[0]),
    .row_ready,
    .row_kind  (row_kind[0]),
    .row_addr  (row_addr[0]),
    .row_mask  (row_mask[0]),
    .row_data  (row_data[0])
  );

  ccu_bank_mutant gate (
    .clk_core, .rst_core_n,
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (2'd0),
    .scan_out  (),
    .req_valid, .req_store, .req_core, .req_id, .req_addr, .req_wen, .req_wdata,
    .req_ready (req_ready[1]),
    .rsp_valid (rsp_valid[1]),
    .rsp_ready,
    .rsp_core  (rsp_core[1]),
    .rsp_id    (rsp_id[1]),
    .rsp_data  (rsp_data[1]),
    .acquire, .acquire_all, .walk_start,
    .fill_valid, .fill_half, .fill_shared, .fill_addr, .fill_data,
    .row_valid (row_valid[1]),
    .row_ready,
    .row_kind  (row_kind[1]),
    .row_addr  (row_addr[1]),
    .row_mask  (row_mask[1]),
    .row_data  (row_data[1])
  );

  // ====================================================================
  // Reset
  // ====================================================================

  // Each step stands just before a rising edge. Every register starts at
  // 0 and the reset is low for the first two edges. With RESET_EDGES set,
  // every later reset lasts two edges or more, as the link reset gives
  // the banks.
  logic [1:0] edges;
  logic [1:0] low_before;

  always_ff @(posedge clk_core) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    low_before <= {low_before[0], !rst_core_n};
  end

  always_comb begin
    assume (!clk_core);
    if (edges < 2'd2)
      assume (!rst_core_n);
`ifdef RESET_EDGES
    if (low_before == 2'b01)
      assume (!rst_core_n);
`endif
  end

  // ====================================================================
  // SRAMs
  // ====================================================================

  // Both SRAMs of each copy are cut out. The copies drive the data SRAM
  // alike (asserted below), so it returns the same word to both. A tag
  // read returns the same word to both only when both read the same
  // address in the cycle before, since the copies may read it in
  // different cycles. Writes are asserted equal, so the contents agree.
  logic tag_same_read;

  always_ff @(posedge clk_core) begin
    tag_same_read <= gold.u_tag.ce && gate.u_tag.ce && gold.u_tag.addr == gate.u_tag.addr;
  end

  always_comb begin
    assume (gold.u_data.rdata == gate.u_data.rdata);
    if (tag_same_read)
      assume (gold.u_tag.rdata == gate.u_tag.rdata);
  end

  always_comb begin
    assert (gold.u_tag.we == gate.u_tag.we);
    if (gold.u_tag.we) begin
      assert (gold.u_tag.addr == gate.u_tag.addr);
      assert (gold.u_tag.wdata == gate.u_tag.wdata);
    end
    assert (gold.u_data.ce == gate.u_data.ce);
    assert (gold.u_data.we == gate.u_data.we);
    if (gold.u_data.ce)
      assert (gold.u_data.addr == gate.u_data.addr);
    if (gold.u_data.we)
      assert (gold.u_data.wdata == gate.u_data.wdata);
  end

  // ====================================================================
  // Ports
  // ====================================================================

  // Payloads count only while their valid is 1
  always_comb begin
    assert (req_ready[0] == req_ready[1]);
    assert (rsp_valid[0] == rsp_valid[1]);
    assert (row_valid[0] == row_valid[1]);
    if (rsp_valid[0]) begin
      assert (rsp_core[0] == rsp_core[1]);
      assert (rsp_id[0] == rsp_id[1]);
      assert (rsp_data[0] == rsp_data[1]);
    end
    if (row_valid[0]) begin
      assert (row_kind[0] == row_kind[1]);
      assert (row_addr[0] == row_addr[1]);
      assert (row_mask[0] == row_mask[1]);
      assert (row_data[0] == row_data[1]);
    end
  end

  // ====================================================================
  // Induction helpers
  // ====================================================================

  // A tag that a decision uses was read by both copies at one address
  always_comb begin
    if (gold.u_pipe.c3_valid)
      assert (tag_same_read);
    if (gold.u_rowrd.tag_capture)
      assert (tag_same_read);
    if (gold.u_rowq.land_valid && gold.u_rowq.land_tag_from_sram)
      assert (tag_same_read);
  end

  // Registers that load from an SRAM in reset or with no request agree
  // only while they are in use. With mutant 104, whether cycle 3 was
  // taken may differ after the first edge of a reset, and counts only
  // with a request, which a reset edge has cleared from the input buffer.
  always_comb begin
    if (low_before[0]) begin
      assert (!gold.u_input.valid0);
      assert (gold.u_input.full_q);
    end
    if (gold.u_mshr.state != 3'd0) begin
      assert (gold.u_mshr.tag_word == gate.u_mshr.tag_word);
      assert (gold.u_mshr.way == gate.u_mshr.way);
      assert (gold.u_mshr.copy_mask == gate.u_mshr.copy_mask);
    end
    if (gold.u_pipe.c4_valid)
      assert (gold.u_pipe.c4_way == gate.u_pipe.c4_way);
    if (gold.u_rowq.valid[0])
      assert (gold.u_rowq.entry0 == gate.u_rowq.entry0);
    if (gold.u_rowq.valid[1])
      assert (gold.u_rowq.entry1 == gate.u_rowq.entry1);
`ifdef RESET_EDGES
    if (gold.u_pipe.c3_request && low_before != 2'b01)
      assert (gold.u_pipe.c3_taken == gate.u_pipe.c3_taken);
`else
    assert (gold.u_pipe.c3_taken == gate.u_pipe.c3_taken);
`endif
    if (low_before[0]) begin
      assert (!gold.u_pipe.c3_taken);
      assert (!gold.u_pipe.c3_tag_ok);
    end
    if (gold.u_rspq.valid[0])
      assert (gold.u_rspq.entry0 == gate.u_rspq.entry0);
    if (gold.u_rspq.valid[1])
      assert (gold.u_rspq.entry1 == gate.u_rspq.entry1);
    if (gold.u_rspq.valid[2])
      assert (gold.u_rspq.entry2 == gate.u_rspq.entry2);
    if (gold.u_pipe.c4_valid && gold.u_pipe.c4_store)
      assert (gold.u_wbuf.slot_valid != 2'b11);
    if (gold.u_wbuf.slot_valid != 2'b00)
      assert (gold.u_wbuf.slot_valid[gold.u_wbuf.read_pointer]);
    assert (gold.u_wbuf.write_pointer == (gold.u_wbuf.read_pointer ^ (^gold.u_wbuf.slot_valid)));
    for (int slot = 0; slot < 2; slot++) begin
      if (gold.u_wbuf.slot_valid[slot]) begin
        assert (gold.u_wbuf.slot_addr[slot] == gate.u_wbuf.slot_addr[slot]);
        assert (gold.u_wbuf.slot_data[slot] == gate.u_wbuf.slot_data[slot]);
      end
    end
  end

  always_comb begin
    assert (gold.acquire_all_q == gate.acquire_all_q);
    assert (gold.acquire_q == gate.acquire_q);
    assert (gold.u_input.entry_a == gate.u_input.entry_a);
    assert (gold.u_input.entry_b == gate.u_input.entry_b);
    assert (gold.u_input.full_q == gate.u_input.full_q);
    assert (gold.u_input.older_b == gate.u_input.older_b);
    assert (gold.u_input.valid0 == gate.u_input.valid0);
    assert (gold.u_input.valid1 == gate.u_input.valid1);
    assert (gold.u_lines.has_dirty == gate.u_lines.has_dirty);
    assert (gold.u_lines.lru == gate.u_lines.lru);
    assert (gold.u_lines.shared == gate.u_lines.shared);
    assert (gold.u_lines.valid == gate.u_lines.valid);
    assert (gold.u_mshr.core == gate.u_mshr.core);
    assert (gold.u_mshr.evict_taken == gate.u_mshr.evict_taken);
    assert (gold.u_mshr.flit_addr == gate.u_mshr.flit_addr);
    assert (gold.u_mshr.flit_data == gate.u_mshr.flit_data);
    assert (gold.u_mshr.flit_half == gate.u_mshr.flit_half);
    assert (gold.u_mshr.flit_shared == gate.u_mshr.flit_shared);
    assert (gold.u_mshr.flit_valid == gate.u_mshr.flit_valid);
    assert (gold.u_mshr.g_buffer[0].row_q == gate.u_mshr.g_buffer[0].row_q);
    assert (gold.u_mshr.g_buffer[1].row_q == gate.u_mshr.g_buffer[1].row_q);
    assert (gold.u_mshr.g_buffer[2].row_q == gate.u_mshr.g_buffer[2].row_q);
    assert (gold.u_mshr.g_buffer[3].row_q == gate.u_mshr.g_buffer[3].row_q);
    assert (gold.u_mshr.id == gate.u_mshr.id);
    assert (gold.u_mshr.marked == gate.u_mshr.marked);
    assert (gold.u_mshr.merge_pending == gate.u_mshr.merge_pending);
    assert (gold.u_mshr.merge_row == gate.u_mshr.merge_row);
    assert (gold.u_mshr.received == gate.u_mshr.received);
    assert (gold.u_mshr.row == gate.u_mshr.row);
    assert (gold.u_mshr.saved_mask == gate.u_mshr.saved_mask);
    assert (gold.u_mshr.set == gate.u_mshr.set);
    assert (gold.u_mshr.shared == gate.u_mshr.shared);
    assert (gold.u_mshr.state == gate.u_mshr.state);
    assert (gold.u_mshr.store == gate.u_mshr.store);
    assert (gold.u_mshr.tag == gate.u_mshr.tag);
    assert (gold.u_mshr.to_read == gate.u_mshr.to_read);
    assert (gold.u_mshr.wen == gate.u_mshr.wen);
    assert (gold.u_mshr.write_row == gate.u_mshr.write_row);
    assert (gold.u_pick.remaining == gate.u_pick.remaining);
    assert (gold.u_pick.start == gate.u_pick.start);
    assert (gold.u_pick.token_pending == gate.u_pick.token_pending);
    assert (gold.u_pick.walking == gate.u_pick.walking);
    assert (gold.u_pipe.c3_addr == gate.u_pipe.c3_addr);
    assert (gold.u_pipe.c3_core == gate.u_pipe.c3_core);
    assert (gold.u_pipe.c3_id == gate.u_pipe.c3_id);
    assert (gold.u_pipe.c3_request == gate.u_pipe.c3_request);
    assert (gold.u_pipe.c3_store == gate.u_pipe.c3_store);
    assert (gold.u_pipe.c3_tag_ok == gate.u_pipe.c3_tag_ok);
    assert (gold.u_pipe.c3_wdata == gate.u_pipe.c3_wdata);
    assert (gold.u_pipe.c3_wen == gate.u_pipe.c3_wen);
    assert (gold.u_pipe.c4_core == gate.u_pipe.c4_core);
    assert (gold.u_pipe.c4_id == gate.u_pipe.c4_id);
    assert (gold.u_pipe.c4_read == gate.u_pipe.c4_read);
    assert (gold.u_pipe.c4_row == gate.u_pipe.c4_row);
    assert (gold.u_pipe.c4_set == gate.u_pipe.c4_set);
    assert (gold.u_pipe.c4_store == gate.u_pipe.c4_store);
    assert (gold.u_pipe.c4_valid == gate.u_pipe.c4_valid);
    assert (gold.u_pipe.c4_wdata == gate.u_pipe.c4_wdata);
    assert (gold.u_pipe.c4_wen == gate.u_pipe.c4_wen);
    assert (gold.u_port.buffer_wait == gate.u_port.buffer_wait);
    assert (gold.u_port.mshr_wait == gate.u_port.mshr_wait);
    assert (gold.u_port.read_addr == gate.u_port.read_addr);
    assert (gold.u_port.reader_wait == gate.u_port.reader_wait);
    assert (gold.u_rowq.land_kind == gate.u_rowq.land_kind);
    assert (gold.u_rowq.land_mask == gate.u_rowq.land_mask);
    assert (gold.u_rowq.land_row == gate.u_rowq.land_row);
    assert (gold.u_rowq.land_set == gate.u_rowq.land_set);
    assert (gold.u_rowq.land_tag == gate.u_rowq.land_tag);
    assert (gold.u_rowq.land_tag_from_sram == gate.u_rowq.land_tag_from_sram);
    assert (gold.u_rowq.land_valid == gate.u_rowq.land_valid);
    assert (gold.u_rowq.land_way == gate.u_rowq.land_way);
    assert (gold.u_rowq.valid == gate.u_rowq.valid);
    assert (gold.u_rowrd.busy == gate.u_rowrd.busy);
    assert (gold.u_rowrd.clear_mask == gate.u_rowrd.clear_mask);
    assert (gold.u_rowrd.clear_row == gate.u_rowrd.clear_row);
    assert (gold.u_rowrd.clear_valid == gate.u_rowrd.clear_valid);
    assert (gold.u_rowrd.dirty == gate.u_rowrd.dirty);
    assert (gold.u_rowrd.evict == gate.u_rowrd.evict);
    assert (gold.u_rowrd.have_tag == gate.u_rowrd.have_tag);
    assert (gold.u_rowrd.line == gate.u_rowrd.line);
    assert (gold.u_rowrd.row_pointer == gate.u_rowrd.row_pointer);
    assert (gold.u_rowrd.tag == gate.u_rowrd.tag);
    assert (gold.u_rowrd.tag_capture == gate.u_rowrd.tag_capture);
    assert (gold.u_rspq.valid == gate.u_rspq.valid);
    assert (gold.u_wbuf.read_pointer == gate.u_wbuf.read_pointer);
    assert (gold.u_wbuf.slot_valid == gate.u_wbuf.slot_valid);
    assert (gold.u_wbuf.write_pointer == gate.u_wbuf.write_pointer);
  end

  for (genvar line = 0; line < 64; line++) begin : g_line
    always_comb begin
      assert (gold.u_lines.dirty[line] == gate.u_lines.dirty[line]);
    end
  end

endmodule
