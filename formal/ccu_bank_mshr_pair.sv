// ======================================================================
// ccu_bank_mshr_pair.sv    Bank MSHR against its mutant copy
// ======================================================================

module ccu_bank_mshr_pair (
  input  logic           rst_core_n_free,
  input  logic           alloc_free,
  input  logic           alloc_store_free,
  input  logic           alloc_fetch_only_free,
  input  logic           alloc_evict_free,
  input  logic [1:0]     alloc_core_free,
  input  logic [3:0]     alloc_id_free,
  input  logic [22:0]    alloc_tag_free,
  input  logic [4:0]     alloc_set_free,
  input  logic [1:0]     alloc_row_free,
  input  logic [3:0]     alloc_wen_free,
  input  logic [127:0]   alloc_wdata_free,
  input  logic           alloc_way_free,
  input  logic [45:0]    alloc_tag_word_free,
  input  logic [15:0]    alloc_dirty_free,
  input  logic           evict_take_free,
  input  logic           evict_done_free,
  input  logic           pin_valid_free,
  input  logic [5:0]     pin_line_free,
  input  logic           fill_issue_free,
  input  logic           fill_valid_free,
  input  logic           fill_half_free,
  input  logic           fill_shared_free,
  input  logic [27:0]    fill_addr_free,
  input  logic [255:0]   fill_data_free,
  input  logic           buffer_line_hit_free,
  input  logic           grant_free,
  input  logic [127:0]   read_data_free,
  input  logic           clear_valid_free,
  input  logic [5:0]     clear_line_free,
  input  logic [1:0]     clear_row_free,
  input  logic [3:0]     clear_mask_free,
  input  logic           store_valid_free,
  input  logic [5:0]     store_line_free,
  input  logic [1:0]     store_row_free,
  input  logic [3:0]     store_wen_free,
  input  logic [1:0]     rsp_count_free,
  input  logic           cycle4_valid_free,
  input  logic           cycle4_store_free,
  input  logic [1:0]     buffer_count_free,
  input  logic           acquire_free
);

  // ====================================================================
  // Clock and inputs
  // ====================================================================

  // The proof runs on both clock edges. Every input of the MSHR comes from
  // a register or an SRAM of clk_core in the bank, so it changes only
  // with the rising edge.
  logic clk_core;

  formal_clock u_clock (.clk (clk_core));

  logic           rst_core_n;
  logic           alloc;
  logic           alloc_store;
  logic           alloc_fetch_only;
  logic           alloc_evict;
  logic [1:0]     alloc_core;
  logic [3:0]     alloc_id;
  logic [22:0]    alloc_tag;
  logic [4:0]     alloc_set;
  logic [1:0]     alloc_row;
  logic [3:0]     alloc_wen;
  logic [127:0]   alloc_wdata;
  logic           alloc_way;
  logic [45:0]    alloc_tag_word;
  logic [15:0]    alloc_dirty;
  logic           evict_take;
  logic           evict_done;
  logic           pin_valid;
  logic [5:0]     pin_line;
  logic           fill_issue;
  logic           fill_valid;
  logic           fill_half;
  logic           fill_shared;
  logic [27:0]    fill_addr;
  logic [255:0]   fill_data;
  logic           buffer_line_hit;
  logic           grant;
  logic [127:0]   read_data;
  logic           clear_valid;
  logic [5:0]     clear_line;
  logic [1:0]     clear_row;
  logic [3:0]     clear_mask;
  logic           store_valid;
  logic [5:0]     store_line;
  logic [1:0]     store_row;
  logic [3:0]     store_wen;
  logic [1:0]     rsp_count;
  logic           cycle4_valid;
  logic           cycle4_store;
  logic [1:0]     buffer_count;
  logic           acquire;

  always_ff @(posedge clk_core) begin
    rst_core_n        <= rst_core_n_free;
    alloc             <= alloc_free;
    alloc_store       <= alloc_store_free;
    alloc_fetch_only  <= alloc_fetch_only_free;
    alloc_evict       <= alloc_evict_free;
    alloc_core        <= alloc_core_free;
    alloc_id          <= alloc_id_free;
    alloc_tag         <= alloc_tag_free;
    alloc_set         <= alloc_set_free;
    alloc_row         <= alloc_row_free;
    alloc_wen         <= alloc_wen_free;
    alloc_wdata       <= alloc_wdata_free;
    alloc_way         <= alloc_way_free;
    alloc_tag_word    <= alloc_tag_word_free;
    alloc_dirty       <= alloc_dirty_free;
    evict_take        <= evict_take_free;
    evict_done        <= evict_done_free;
    pin_valid         <= pin_valid_free;
    pin_line          <= pin_line_free;
    fill_issue        <= fill_issue_free;
    fill_valid        <= fill_valid_free;
    fill_half         <= fill_half_free;
    fill_shared       <= fill_shared_free;
    fill_addr         <= fill_addr_free;
    fill_data         <= fill_data_free;
    buffer_line_hit   <= buffer_line_hit_free;
    grant             <= grant_free;
    read_data         <= read_data_free;
    clear_valid       <= clear_valid_free;
    clear_line        <= clear_line_free;
    clear_row         <= clear_row_free;
    clear_mask        <= clear_mask_free;
    store_valid       <= store_valid_free;
    store_line        <= store_line_free;
    store_row         <= store_row_free;
    store_wen         <= store_wen_free;
    rsp_count         <= rsp_count_free;
    cycle4_valid      <= cycle4_valid_free;
    cycle4_store      <= cycle4_store_free;
    buffer_count      <= buffer_count_free;
    acquire           <= acquire_free;
  end

  // ====================================================================
  // Both copies
  // ====================================================================

  logic           busy [2];
  logic [4:0]     set [2];
  logic [5:0]     line [2];
  logic           evict_waiting [2];
  logic [22:0]    evict_tag [2];
  logic           tag_write [2];
  logic [45:0]    tag_write_data [2];
  logic           fill_ready [2];
  logic [22:0]    tag [2];
  logic           port_request [2];
  logic           port_write [2];
  logic [7:0]     port_addr [2];
  logic [127:0]   port_wdata [2];
  logic           answer [2];
  logic           answer_store [2];
  logic [1:0]     answer_core [2];
  logic [3:0]     answer_id [2];
  logic           answer_way [2];
  logic [1:0]     answer_row [2];
  logic [3:0]     answer_wen [2];
  logic [127:0]   answer_data [2];
  logic           install [2];
  logic           install_valid_bit [2];
  logic           install_shared [2];

  ccu_bank_mshr gold (
    .clk_core,
    .scan_en  (1'b0),
    .rst_core_n,
    .alloc,
    .alloc_store,
    .alloc_fetch_only,
    .alloc_evict,
    .alloc_core,
    .alloc_id,
    .alloc_tag,
    .alloc_set,
    .alloc_row,
    .alloc_wen,
    .alloc_wdata,
    .alloc_way,
    .alloc_tag_word,
    .alloc_dirty,
    .evict_take,
    .evict_done,
    .pin_valid,
    .pin_line,
    .fill_issue,
    .fill_valid,
    .fill_half,
    .fill_shared,
    .fill_addr,
    .fill_data,
    .buffer_line_hit,
    .grant,
    .read_data,
    .clear_valid,
    .clear_line,
    .clear_row,
    .clear_mask,
    .store_valid,
    .store_line,
    .store_row,
    .store_wen,
    .rsp_count,
    .cycle4_valid,
    .cycle4_store,
    .buffer_count,
    .acquire,
    .busy (busy[0]),
    .set (set[0]),
    .line (line[0]),
    .evict_waiting (evict_waiting[0]),
    .evict_tag (evict_tag[0]),
    .tag_write (tag_write[0]),
    .tag_write_data (tag_write_data[0]),
    .fill_ready (fill_ready[0]),
    .tag (tag[0]),
    .port_request (port_request[0]),
    .port_write (port_write[0]),
    .port_addr (port_addr[0]),
    .port_wdata (port_wdata[0]),
    .answer (answer[0]),
    .answer_store (answer_store[0]),
    .answer_core (answer_core[0]),
    .answer_id (answer_id[0]),
    .answer_way (answer_way[0]),
    .answer_row (answer_row[0]),
    .answer_wen (answer_wen[0]),
    .answer_data (answer_data[0]),
    .install (install[0]),
    .install_valid_bit (install_valid_bit[0]),
    .install_shared (install_shared[0])
  );

  ccu_bank_mshr_mutant gate (
    .clk_core,
    .scan_en  (1'b0),
    .rst_core_n,
    .alloc,
    .alloc_store,
    .alloc_fetch_only,
    .alloc_evict,
    .alloc_core,
    .alloc_id,
    .alloc_tag,
    .alloc_set,
    .alloc_row,
    .alloc_wen,
    .alloc_wdata,
    .alloc_way,
    .alloc_tag_word,
    .alloc_dirty,
    .evict_take,
    .evict_done,
    .pin_valid,
    .pin_line,
    .fill_issue,
    .fill_valid,
    .fill_half,
    .fill_shared,
    .fill_addr,
    .fill_data,
    .buffer_line_hit,
    .grant,
    .read_data,
    .clear_valid,
    .clear_line,
    .clear_row,
    .clear_mask,
    .store_valid,
    .store_line,
    .store_row,
    .store_wen,
    .rsp_count,
    .cycle4_valid,
    .cycle4_store,
    .buffer_count,
    .acquire,
    .busy (busy[1]),
    .set (set[1]),
    .line (line[1]),
    .evict_waiting (evict_waiting[1]),
    .evict_tag (evict_tag[1]),
    .tag_write (tag_write[1]),
    .tag_write_data (tag_write_data[1]),
    .fill_ready (fill_ready[1]),
    .tag (tag[1]),
    .port_request (port_request[1]),
    .port_write (port_write[1]),
    .port_addr (port_addr[1]),
    .port_wdata (port_wdata[1]),
    .answer (answer[1]),
    .answer_store (answer_store[1]),
    .answer_core (answer_core[1]),
    .answer_id (answer_id[1]),
    .answer_way (answer_way[1]),
    .answer_row (answer_row[1]),
    .answer_wen (answer_wen[1]),
    .answer_data (answer_data[1]),
    .install (install[1]),
    .install_valid_bit (install_valid_bit[1]),
    .install_shared (install_shared[1])
  );

  // ====================================================================
  // Reset
  // ====================================================================

  // Every register starts at 0 and the reset is low for the first two
  // rising edges
  logic [1:0] edges;

  always_ff @(posedge clk_core) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges < 2'd2)
      assume (!rst_core_n_free);
  end

  // The pipeline allocates only to an idle MSHR, and the data SRAM writes
  // port_wdata only when the MSHR is granted a write that it requests
  always_comb begin
    if (alloc)
      assume (!busy[0]);
    if (grant)
      assume (port_request[0]);
  end

  // ====================================================================
  // Outputs as the rising edge samples them
  // ====================================================================

  // Outputs are judged while the clock is low, which is what the next
  // rising edge samples. Row 3 of the copy loads at the falling edge, so
  // it differs in the low half of a cycle that loads it. In reset every
  // row loads, so a write of row 3 to the data SRAM in the first reset
  // cycle can differ. The reset clears the line's valid and dirty bits, so
  // only such writes are left out, and answers, which the pipeline drops
  // in reset.
  always_comb begin
    if (!clk_core) begin
      assert (busy[0] == busy[1]);
      assert (set[0] == set[1]);
      assert (line[0] == line[1]);
      assert (evict_waiting[0] == evict_waiting[1]);
      assert (evict_tag[0] == evict_tag[1]);
      assert (tag_write[0] == tag_write[1]);
      assert (tag_write_data[0] == tag_write_data[1]);
      assert (fill_ready[0] == fill_ready[1]);
      assert (tag[0] == tag[1]);
      assert (port_request[0] == port_request[1]);
      assert (port_write[0] == port_write[1]);
      assert (port_addr[0] == port_addr[1]);
      if (port_request[0] && port_write[0] && grant && rst_core_n)
        assert (port_wdata[0] == port_wdata[1]);
      assert (answer[0] == answer[1]);
      if (answer[0] && rst_core_n) begin
        assert (answer_store[0] == answer_store[1]);
        assert (answer_core[0] == answer_core[1]);
        assert (answer_id[0] == answer_id[1]);
        assert (answer_way[0] == answer_way[1]);
        assert (answer_row[0] == answer_row[1]);
        assert (answer_wen[0] == answer_wen[1]);
        assert (answer_data[0] == answer_data[1]);
      end
      assert (install[0] == install[1]);
      assert (install_valid_bit[0] == install_valid_bit[1]);
      assert (install_shared[0] == install_shared[1]);
    end
  end

  // ====================================================================
  // Induction helpers
  // ====================================================================

  // Row 3 may differ from a reset until it is next loaded
  logic row3_stale;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      row3_stale <= 1'b1;
    else if (gold.buffer_load[3])
      row3_stale <= 1'b0;
  end

  always_comb begin
    assert (gold.state == gate.state);
    assert (gold.evict_taken == gate.evict_taken);
    assert (gold.received == gate.received);
    assert (gold.marked == gate.marked);
    assert (gold.to_read == gate.to_read);
    assert (gold.merge_pending == gate.merge_pending);
    assert (gold.write_row == gate.write_row);
    assert (gold.flit_valid == gate.flit_valid);
    assert (gold.flit_half == gate.flit_half);
    assert (gold.flit_shared == gate.flit_shared);
    assert (gold.flit_addr == gate.flit_addr);
    assert (gold.flit_data == gate.flit_data);
    assert (gold.store == gate.store);
    assert (gold.core == gate.core);
    assert (gold.id == gate.id);
    assert (gold.tag == gate.tag);
    assert (gold.set == gate.set);
    assert (gold.row == gate.row);
    assert (gold.wen == gate.wen);
    assert (gold.way == gate.way);
    assert (gold.tag_word == gate.tag_word);
    assert (gold.copy_mask == gate.copy_mask);
    assert (gold.saved_mask == gate.saved_mask);
    assert (gold.shared == gate.shared);
    assert (gold.merge_row == gate.merge_row);
    assert (gold.g_buffer[0].row_q == gate.g_buffer[0].row_q);
    assert (gold.g_buffer[1].row_q == gate.g_buffer[1].row_q);
    assert (gold.g_buffer[2].row_q == gate.g_buffer[2].row_q);
    if (gold.state == 3'd1 || gold.state == 3'd2 || gold.state == 3'd3)
      assert (gold.received == 2'b00);
    if (row3_stale) begin
      assert (gold.state != 3'd5);
      assert (!(gold.state == 3'd6 && !gold.store));
      assert (!(gold.state == 3'd4 && gold.received[1]));
    end
    if (!row3_stale && (clk_core || !(gold.buffer_load[3] || !rst_core_n)))
      assert (gold.g_buffer[3].row_q == gate.g_buffer[3].row_q);
  end

endmodule
