// ======================================================================
// ccu_ref_drain.sv         Reference model of the drain engine
// ======================================================================

`ifndef CCU_TRACKER_ENTRIES
`define CCU_TRACKER_ENTRIES 16
`endif

module ccu_ref_drain #(
  parameter int TRACKER_ENTRIES = `CCU_TRACKER_ENTRIES
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [3:0]   row_valid,
  output logic [3:0]   row_ready,
  input  logic [1:0]   row_kind [4],
  input  logic [29:0]  row_addr [4],
  input  logic [3:0]   row_mask [4],
  input  logic [127:0] row_data [4],
  input  logic         release_start,
  output logic         release_done,
  input  logic [8:0]   issue_limit,
  output logic         tx_valid,
  output logic [1:0]   tx_kind,
  output logic [5:0]   tx_id,
  output logic [30:0]  tx_addr,
  output logic [7:0]   tx_mask,
  output logic [255:0] tx_data,
  input  logic [1:0]   tx_credit_return,
  input  logic         ack_valid,
  input  logic [5:0]   ack_id
);

  // ====================================================================
  // Types and state
  // ====================================================================

  typedef struct packed {
    logic [1:0]   kind;
    logic [29:0]  addr;
    logic [3:0]   mask;
    logic [127:0] data;
  } row_t;

  // kind 0 write flit, 1 token, 2 fill request
  typedef struct packed {
    logic [1:0]   kind;
    logic [1:0]   bank;
    logic [30:0]  addr;
    logic [7:0]   mask;
    logic [255:0] data;
  } flit_t;

  typedef enum logic [1:0] {
    PAIR_EMPTY,
    PAIR_OPEN,
    PAIR_COMPLETE
  } pair_state_t;

  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_WALKING,
    RELEASE_RETIRING
  } release_state_t;

  localparam logic [1:0] FLIT_WRITE = 2'd0;
  localparam logic [1:0] FLIT_TOKEN = 2'd1;
  localparam logic [1:0] FLIT_FILL  = 2'd2;

  // row ports and pairing
  row_t           skid_entry [4][2];
  int unsigned    skid_count [4];
  logic [3:0]     ready_q;
  pair_state_t    pair_state [4];
  row_t           pair_even  [4];
  flit_t          pair_flit  [4];
  logic [1:0]     move_last;

  // flit register and staging store
  flit_t          flit_entry [2];
  int unsigned    flit_count;
  flit_t          store_entry [64];
  int unsigned    store_head;
  int unsigned    store_count;
  logic           store_loaded;

  // issue state
  logic           tracker_valid [TRACKER_ENTRIES];
  logic [30:0]    tracker_addr  [TRACKER_ENTRIES];
  logic [3:0]     tracker_words [TRACKER_ENTRIES];
  logic [9:0]     count_words;
  int unsigned    credits;
  logic [1:0]     credit_return_q;
  logic [8:0]     limit_q1;
  logic [8:0]     limit_q2;
  logic           ack_valid_q;
  logic [5:0]     ack_id_q;

  // retirement
  logic           release_start_q;
  release_state_t release_state;
  int unsigned    tokens;
  logic           retire_mask [TRACKER_ENTRIES];
  logic           done_q;

  // issue register
  logic           issue_valid;
  logic [1:0]     issue_kind;
  logic [5:0]     issue_id;
  logic [30:0]    issue_addr;
  logic [7:0]     issue_mask;
  logic [255:0]   issue_data;

  // ====================================================================
  // Outputs
  // ====================================================================

  assign scan_out     = 2'b00;
  assign row_ready    = ready_q;
  assign release_done = done_q;
  assign tx_valid     = issue_valid;
  assign tx_kind      = issue_kind;
  assign tx_id        = issue_id;
  assign tx_addr      = issue_addr;
  assign tx_mask      = issue_mask;
  assign tx_data      = issue_data;

  // ====================================================================
  // Helpers
  // ====================================================================

  function automatic logic [255:0] flit_mask_bits(input logic [7:0] mask);
    logic [255:0] bits;
    for (int word = 0; word < 8; word++)
      bits[word * 32 +: 32] = {32{mask[word]}};
    return bits;
  endfunction

  function automatic int unsigned popcount(input logic [7:0] mask);
    int unsigned total;
    total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      total += mask[bit_index] ? 1 : 0;
    return total;
  endfunction

  // single row into the half of a flit where it belongs
  function automatic flit_t row_flit(input row_t row, input int bank);
    flit_t flit;
    flit      = '0;
    flit.kind = FLIT_WRITE;
    flit.bank = 2'(bank);
    flit.addr = {row.addr[29:2], 2'(bank), row.addr[1]};
    if (row.addr[0]) begin
      flit.mask[7:4]    = row.mask;
      flit.data[255:128] = row.data;
    end else begin
      flit.mask[3:0]   = row.mask;
      flit.data[127:0] = row.data;
    end
    return flit;
  endfunction

  function automatic logic admitted(input flit_t flit, input logic [9:0] limit);
    logic any_free;
    logic clash;
    logic [9:0] sum;
    if (flit.kind == FLIT_TOKEN)
      return 1'b1;
    if (credits + int'(credit_return_q) == 0)
      return 1'b0;
    any_free = 1'b0;
    clash    = 1'b0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (!tracker_valid[entry])
        any_free = 1'b1;
      if (flit.kind == FLIT_FILL && tracker_valid[entry] && tracker_addr[entry][30:1] == flit.addr[30:1])
        clash = 1'b1;
      if (flit.kind == FLIT_WRITE && tracker_valid[entry] && tracker_addr[entry] == flit.addr)
        clash = 1'b1;
    end
    if (flit.kind == FLIT_FILL)
      return !clash;
    sum = count_words + 10'(popcount(flit.mask));
    return any_free && !clash && (sum <= limit || count_words == 0);
  endfunction

  // ====================================================================
  // One clock cycle
  // ====================================================================

  always @(posedge clk_core) begin
    row_t        head       [4];
    logic        head_valid [4];
    logic        taken      [4];
    logic        complete   [4];
    logic        moved      [4];
    logic        form;
    int          form_bank;

    flit_t       decision;
    logic        decision_valid;
    logic        from_store;
    logic        admit;
    logic        leaves;
    logic        read_ahead;
    logic        read_admit;
    logic        write_store;

    int          ack_entry;
    logic        ack_applies;
    logic [3:0]  ack_words;
    int          free_entry;
    logic        issue_write;
    logic        issue_any;
    logic        token_used;
    logic        mask_empty;

    if (!rst_core_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        skid_count[bank] <= 0;
        pair_state[bank] <= PAIR_EMPTY;
      end
      ready_q         <= '0;
      move_last       <= 2'd3;
      flit_count      <= 0;
      store_head      <= 0;
      store_count     <= 0;
      store_loaded    <= 1'b0;
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        tracker_valid[entry] <= 1'b0;
        retire_mask[entry]   <= 1'b0;
      end
      count_words     <= '0;
      credits         <= 8;
      credit_return_q <= '0;
      limit_q1        <= '0;
      limit_q2        <= '0;
      ack_valid_q     <= 1'b0;
      ack_id_q        <= '0;
      release_start_q <= 1'b0;
      release_state   <= RELEASE_IDLE;
      tokens          <= 0;
      done_q          <= 1'b0;
      issue_valid     <= 1'b0;
      issue_kind      <= '0;
      issue_id        <= '0;
      issue_addr      <= '0;
      issue_mask      <= '0;
      issue_data      <= '0;
    end else begin

      // ----------------------------------------------------------------
      // Head items at the row ports
      // ----------------------------------------------------------------

      // The skid buffers have no bypass, so an item is taken from the
      // cycle after its transfer
      for (int bank = 0; bank < 4; bank++) begin
        head_valid[bank] = skid_count[bank] != 0;
        head[bank]       = skid_entry[bank][0];
      end

      // ----------------------------------------------------------------
      // Decision head and admission
      // ----------------------------------------------------------------

      from_store     = store_count != 0;
      decision_valid = from_store || flit_count != 0;
      decision       = from_store ? store_entry[store_head] : flit_entry[0];
      admit          = decision_valid && admitted(decision, {1'b0, limit_q2});
      leaves         = admit && (!from_store || store_loaded);

      // ----------------------------------------------------------------
      // Staging store port
      // ----------------------------------------------------------------

      read_ahead  = from_store && store_loaded && store_count >= 2;
      read_admit  = from_store && !store_loaded && admit;
      write_store = !read_ahead && !read_admit && flit_count != 0 && store_count < 64
                    && ((from_store && !(store_count == 1 && leaves))
                        || (!from_store && flit_count == 2 && !admit));

      // ----------------------------------------------------------------
      // Flit formation
      // ----------------------------------------------------------------

      for (int bank = 0; bank < 4; bank++) begin
        complete[bank] = pair_state[bank] == PAIR_COMPLETE;
        moved[bank]    = 1'b0;
      end
      form      = 1'b0;
      form_bank = 0;
      if (flit_count <= 1 && !read_ahead) begin
        for (int step = 1; step <= 4; step++) begin
          int bank;
          bank = (int'(move_last) + step) % 4;
          if (!form && complete[bank]) begin
            form      = 1'b1;
            form_bank = bank;
          end
        end
      end
      if (form)
        moved[form_bank] = 1'b1;

      // ----------------------------------------------------------------
      // Pairing registers
      // ----------------------------------------------------------------

      for (int bank = 0; bank < 4; bank++) begin
        pair_state_t state;
        flit_t       flit;
        state       = moved[bank] ? PAIR_EMPTY : pair_state[bank];
        taken[bank] = 1'b0;
        if (state == PAIR_EMPTY && head_valid[bank]) begin
          taken[bank] = 1'b1;
          if (head[bank].kind == 2'd0 && !head[bank].addr[0]) begin
            pair_state[bank] <= PAIR_OPEN;
            pair_even[bank]  <= head[bank];
          end else begin
            if (head[bank].kind == 2'd0) begin
              flit = row_flit(head[bank], bank);
            end else begin
              flit      = '0;
              flit.bank = 2'(bank);
              if (head[bank].kind == 2'd1) begin
                flit.kind = FLIT_TOKEN;
              end else begin
                flit.kind = FLIT_FILL;
                flit.addr = {head[bank].addr[29:2], 2'(bank), 1'b0};
              end
            end
            pair_state[bank] <= PAIR_COMPLETE;
            pair_flit[bank]  <= flit;
          end
        end else if (state == PAIR_OPEN && head_valid[bank]) begin
          flit = row_flit(pair_even[bank], bank);
          if (head[bank].kind == 2'd0 && head[bank].addr[0]
              && head[bank].addr[29:1] == pair_even[bank].addr[29:1]) begin
            taken[bank]     = 1'b1;
            flit.mask[7:4]   = head[bank].mask;
            flit.data[255:128] = head[bank].data;
          end
          pair_state[bank] <= PAIR_COMPLETE;
          pair_flit[bank]  <= flit;
        end else begin
          pair_state[bank] <= state;
        end
      end

      // ----------------------------------------------------------------
      // Skid buffers
      // ----------------------------------------------------------------

      for (int bank = 0; bank < 4; bank++) begin
        row_t        entry_next [2];
        int unsigned count_next;
        logic        transfer;
        transfer      = row_valid[bank] && ready_q[bank];
        entry_next[0] = skid_entry[bank][0];
        entry_next[1] = skid_entry[bank][1];
        count_next    = skid_count[bank];
        if (taken[bank]) begin
          entry_next[0] = skid_entry[bank][1];
          count_next    = count_next - 1;
        end
        if (transfer) begin
          entry_next[count_next].kind = row_kind[bank];
          entry_next[count_next].addr = row_addr[bank];
          entry_next[count_next].mask = row_mask[bank];
          entry_next[count_next].data = row_data[bank];
          count_next = count_next + 1;
        end
        skid_entry[bank][0] <= entry_next[0];
        skid_entry[bank][1] <= entry_next[1];
        skid_count[bank]    <= count_next;
        ready_q[bank]       <= count_next <= 1;
      end

      // ----------------------------------------------------------------
      // Flit register and staging store
      // ----------------------------------------------------------------

      begin
        flit_t       entry_next [2];
        int unsigned count_next;
        entry_next[0] = flit_entry[0];
        entry_next[1] = flit_entry[1];
        count_next    = flit_count;
        if ((!from_store && leaves) || write_store) begin
          entry_next[0] = flit_entry[1];
          count_next    = count_next - 1;
        end
        if (form) begin
          entry_next[count_next] = pair_flit[form_bank];
          count_next             = count_next + 1;
          move_last             <= 2'(form_bank);
        end
        flit_entry[0] <= entry_next[0];
        flit_entry[1] <= entry_next[1];
        flit_count    <= count_next;
      end

      begin
        int unsigned head_next;
        int unsigned count_next;
        head_next  = store_head;
        count_next = store_count;
        if (from_store && leaves) begin
          head_next  = (store_head + 1) % 64;
          count_next = count_next - 1;
        end
        if (write_store) begin
          store_entry[(store_head + store_count) % 64] <= flit_entry[0];
          count_next = count_next + 1;
        end
        store_head   <= head_next;
        store_count  <= count_next;
        store_loaded <= read_admit || (read_ahead && leaves);
      end

      // ----------------------------------------------------------------
      // Issue, tracker, count and credits
      // ----------------------------------------------------------------

      ack_entry   = int'(ack_id_q);
      ack_applies = ack_valid_q && ack_entry < TRACKER_ENTRIES && tracker_valid[ack_entry];
      ack_words   = ack_applies ? tracker_words[ack_entry] : 4'd0;
      if (ack_applies)
        tracker_valid[ack_entry] <= 1'b0;

      free_entry = -1;
      for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--)
        if (!tracker_valid[entry])
          free_entry = entry;

      issue_write = leaves && decision.kind == FLIT_WRITE;
      issue_any   = leaves && decision.kind != FLIT_TOKEN;
      token_used  = leaves && decision.kind == FLIT_TOKEN;

      issue_valid <= issue_any;
      if (issue_write) begin
        tracker_valid[free_entry] <= 1'b1;
        tracker_addr[free_entry]  <= decision.addr;
        tracker_words[free_entry] <= 4'(popcount(decision.mask));
        issue_kind <= 2'd0;
        issue_id   <= 6'(free_entry);
        issue_addr <= decision.addr;
        issue_mask <= decision.mask;
        issue_data <= decision.data & flit_mask_bits(decision.mask);
      end else if (issue_any) begin
        issue_kind <= 2'd1;
        issue_id   <= 6'(decision.bank);
        issue_addr <= {decision.addr[30:1], 1'b0};
        issue_mask <= '0;
        issue_data <= '0;
      end

      count_words <= count_words + (issue_write ? 10'(popcount(decision.mask)) : 10'd0)
                     - 10'(ack_words);
      credits     <= credits + int'(credit_return_q) - (issue_any ? 1 : 0);

      // ----------------------------------------------------------------
      // Retirement
      // ----------------------------------------------------------------

      done_q <= 1'b0;
      case (release_state)
        RELEASE_IDLE: begin
          if (release_start_q) begin
            release_state <= RELEASE_WALKING;
            tokens        <= 0;
          end
        end
        RELEASE_WALKING: begin
          if (token_used) begin
            tokens <= tokens + 1;
            if (tokens == 3) begin
              mask_empty = 1'b1;
              for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
                retire_mask[entry] <= tracker_valid[entry]
                                      && !(ack_applies && ack_entry == entry);
                if (tracker_valid[entry] && !(ack_applies && ack_entry == entry))
                  mask_empty = 1'b0;
              end
              if (mask_empty) begin
                done_q        <= 1'b1;
                release_state <= RELEASE_IDLE;
              end else begin
                release_state <= RELEASE_RETIRING;
              end
            end
          end
        end
        RELEASE_RETIRING: begin
          mask_empty = 1'b1;
          for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
            if (retire_mask[entry] && !(ack_applies && ack_entry == entry))
              mask_empty = 1'b0;
            if (ack_applies && ack_entry == entry)
              retire_mask[entry] <= 1'b0;
          end
          if (mask_empty) begin
            done_q        <= 1'b1;
            release_state <= RELEASE_IDLE;
          end
        end
        default: ;
      endcase

      // ----------------------------------------------------------------
      // Registered inputs
      // ----------------------------------------------------------------

      credit_return_q <= tx_credit_return;
      limit_q1        <= issue_limit;
      limit_q2        <= limit_q1;
      ack_valid_q     <= ack_valid;
      ack_id_q        <= ack_id;
      release_start_q <= release_start;
    end
  end

endmodule
