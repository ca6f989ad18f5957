// ======================================================================
// skopelos_ccu.sv          Skopelos-CCU top level
// ======================================================================

module skopelos_ccu (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [1:0]   core0_req_op,
  input  logic [3:0]   core0_req_id,
  input  logic [35:0]  core0_req_addr,
  input  logic [3:0]   core0_req_wen,
  input  logic [127:0] core0_req_wdata,
  output logic         core0_rsp_valid,
  output logic [3:0]   core0_rsp_id,
  output logic [127:0] core0_rsp_data,

  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [1:0]   core1_req_op,
  input  logic [3:0]   core1_req_id,
  input  logic [35:0]  core1_req_addr,
  input  logic [3:0]   core1_req_wen,
  input  logic [127:0] core1_req_wdata,
  output logic         core1_rsp_valid,
  output logic [3:0]   core1_rsp_id,
  output logic [127:0] core1_rsp_data,

  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [1:0]   core2_req_op,
  input  logic [3:0]   core2_req_id,
  input  logic [35:0]  core2_req_addr,
  input  logic [3:0]   core2_req_wen,
  input  logic [127:0] core2_req_wdata,
  output logic         core2_rsp_valid,
  output logic [3:0]   core2_rsp_id,
  output logic [127:0] core2_rsp_data,

  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [1:0]   core3_req_op,
  input  logic [3:0]   core3_req_id,
  input  logic [35:0]  core3_req_addr,
  input  logic [3:0]   core3_req_wen,
  input  logic [127:0] core3_req_wdata,
  output logic         core3_rsp_valid,
  output logic [3:0]   core3_rsp_id,
  output logic [127:0] core3_rsp_data,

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

  // The base revision stops issue at 256 outstanding words. The limit is
  // a constant here, outside the configuration decoder, and the ECO
  // drives it from a register instead.
  localparam logic [8:0] ISSUE_LIMIT = 9'd256;

  assign scan_out = 16'd0;

  // ====================================================================
  // Resets
  // ====================================================================

  logic core_reset_n;
  logic core_run;
  logic link_rst_core_n;
  logic noc_rst_n;
  logic core_up;
  logic link_flush;

  ccu_link_reset u_link_reset (
    .clk_core        (clk_core),
    .clk_noc         (clk_noc),
    .rst_core_n      (rst_core_n),
    .rst_noc_n       (rst_noc_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_reset_n),
    .core_run        (core_run),
    .link_rst_core_n (link_rst_core_n),
    .noc_rst_n       (noc_rst_n),
    .core_up         (core_up),
    .link_flush      (link_flush)
  );

  // ====================================================================
  // Port units
  // ====================================================================

  logic [3:0]        head_valid;
  logic [3:0]        head_store;
  logic [3:0][3:0]   head_id;
  logic [3:0][31:0]  head_addr;
  logic [3:0][3:0]   head_wen;
  logic [3:0][127:0] head_wdata;
  logic [3:0]        head_taken;
  logic [3:0]        port_rsp_valid;
  logic [3:0][3:0]   port_rsp_id;
  logic [3:0][127:0] port_rsp_data;
  logic [3:0]        fence_valid;
  logic [3:0]        fence_release;
  logic [3:0]        fence_done;

  ccu_port_unit u_port0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .core_run       (core_run),
    .scan_en        (scan_en),
    .req_valid      (core0_req_valid),
    .req_ready      (core0_req_ready),
    .req_op         (core0_req_op),
    .req_id         (core0_req_id),
    .req_addr       (core0_req_addr),
    .req_wen        (core0_req_wen),
    .req_wdata      (core0_req_wdata),
    .rsp_valid      (core0_rsp_valid),
    .rsp_id         (core0_rsp_id),
    .rsp_data       (core0_rsp_data),
    .head_valid     (head_valid[0]),
    .head_store     (head_store[0]),
    .head_id        (head_id[0]),
    .head_addr      (head_addr[0]),
    .head_wen       (head_wen[0]),
    .head_wdata     (head_wdata[0]),
    .head_taken     (head_taken[0]),
    .xbar_rsp_valid (port_rsp_valid[0]),
    .xbar_rsp_id    (port_rsp_id[0]),
    .xbar_rsp_data  (port_rsp_data[0]),
    .fence_valid    (fence_valid[0]),
    .fence_release  (fence_release[0]),
    .fence_done     (fence_done[0])
  );

  ccu_port_unit u_port1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .core_run       (core_run),
    .scan_en        (scan_en),
    .req_valid      (core1_req_valid),
    .req_ready      (core1_req_ready),
    .req_op         (core1_req_op),
    .req_id         (core1_req_id),
    .req_addr       (core1_req_addr),
    .req_wen        (core1_req_wen),
    .req_wdata      (core1_req_wdata),
    .rsp_valid      (core1_rsp_valid),
    .rsp_id         (core1_rsp_id),
    .rsp_data       (core1_rsp_data),
    .head_valid     (head_valid[1]),
    .head_store     (head_store[1]),
    .head_id        (head_id[1]),
    .head_addr      (head_addr[1]),
    .head_wen       (head_wen[1]),
    .head_wdata     (head_wdata[1]),
    .head_taken     (head_taken[1]),
    .xbar_rsp_valid (port_rsp_valid[1]),
    .xbar_rsp_id    (port_rsp_id[1]),
    .xbar_rsp_data  (port_rsp_data[1]),
    .fence_valid    (fence_valid[1]),
    .fence_release  (fence_release[1]),
    .fence_done     (fence_done[1])
  );

  ccu_port_unit u_port2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .core_run       (core_run),
    .scan_en        (scan_en),
    .req_valid      (core2_req_valid),
    .req_ready      (core2_req_ready),
    .req_op         (core2_req_op),
    .req_id         (core2_req_id),
    .req_addr       (core2_req_addr),
    .req_wen        (core2_req_wen),
    .req_wdata      (core2_req_wdata),
    .rsp_valid      (core2_rsp_valid),
    .rsp_id         (core2_rsp_id),
    .rsp_data       (core2_rsp_data),
    .head_valid     (head_valid[2]),
    .head_store     (head_store[2]),
    .head_id        (head_id[2]),
    .head_addr      (head_addr[2]),
    .head_wen       (head_wen[2]),
    .head_wdata     (head_wdata[2]),
    .head_taken     (head_taken[2]),
    .xbar_rsp_valid (port_rsp_valid[2]),
    .xbar_rsp_id    (port_rsp_id[2]),
    .xbar_rsp_data  (port_rsp_data[2]),
    .fence_valid    (fence_valid[2]),
    .fence_release  (fence_release[2]),
    .fence_done     (fence_done[2])
  );

  ccu_port_unit u_port3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .core_run       (core_run),
    .scan_en        (scan_en),
    .req_valid      (core3_req_valid),
    .req_ready      (core3_req_ready),
    .req_op         (core3_req_op),
    .req_id         (core3_req_id),
    .req_addr       (core3_req_addr),
    .req_wen        (core3_req_wen),
    .req_wdata      (core3_req_wdata),
    .rsp_valid      (core3_rsp_valid),
    .rsp_id         (core3_rsp_id),
    .rsp_data       (core3_rsp_data),
    .head_valid     (head_valid[3]),
    .head_store     (head_store[3]),
    .head_id        (head_id[3]),
    .head_addr      (head_addr[3]),
    .head_wen       (head_wen[3]),
    .head_wdata     (head_wdata[3]),
    .head_taken     (head_taken[3]),
    .xbar_rsp_valid (port_rsp_valid[3]),
    .xbar_rsp_id    (port_rsp_id[3]),
    .xbar_rsp_data  (port_rsp_data[3]),
    .fence_valid    (fence_valid[3]),
    .fence_release  (fence_release[3]),
    .fence_done     (fence_done[3])
  );

  // ====================================================================
  // Crossbar
  // ====================================================================

  logic [3:0]        bank_req_valid;
  logic [3:0]        bank_req_ready;
  logic [3:0]        bank_req_store;
  logic [3:0][1:0]   bank_req_core;
  logic [3:0][3:0]   bank_req_id;
  logic [3:0][29:0]  bank_req_addr;
  logic [3:0][3:0]   bank_req_wen;
  logic [3:0][127:0] bank_req_wdata;
  logic [3:0]        bank_rsp_valid;
  logic [3:0]        bank_rsp_ready;
  logic [3:0][1:0]   bank_rsp_core;
  logic [3:0][3:0]   bank_rsp_id;
  logic [3:0][127:0] bank_rsp_data;

  ccu_request_crossbar u_request_crossbar (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_store     (head_store),
    .head_id        (head_id),
    .head_addr      (head_addr),
    .head_wen       (head_wen),
    .head_wdata     (head_wdata),
    .head_taken     (head_taken),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_store (bank_req_store),
    .bank_req_core  (bank_req_core),
    .bank_req_id    (bank_req_id),
    .bank_req_addr  (bank_req_addr),
    .bank_req_wen   (bank_req_wen),
    .bank_req_wdata (bank_req_wdata)
  );

  ccu_response_crossbar u_response_crossbar (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_ready (bank_rsp_ready),
    .bank_rsp_core  (bank_rsp_core),
    .bank_rsp_id    (bank_rsp_id),
    .bank_rsp_data  (bank_rsp_data),
    .port_rsp_valid (port_rsp_valid),
    .port_rsp_id    (port_rsp_id),
    .port_rsp_data  (port_rsp_data)
  );

  // ====================================================================
  // Fence unit
  // ====================================================================

  logic acquire;
  logic acquire_all;
  logic release_start;
  logic release_done;
  logic release_hold;
  logic table_write;

  ccu_fence_unit u_fence_unit (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .fence_valid   (fence_valid),
    .fence_release (fence_release),
    .fence_done    (fence_done),
    .table_write   (table_write),
    .acquire       (acquire),
    .acquire_all   (acquire_all),
    .release_start (release_start),
    .release_done  (release_done),
    .release_hold  (release_hold)
  );

  // ====================================================================
  // NoC interface
  // ====================================================================

  logic         tx_valid;
  logic [1:0]   tx_kind;
  logic [5:0]   tx_id;
  logic [30:0]  tx_addr;
  logic [7:0]   tx_mask;
  logic [255:0] tx_data;
  logic [1:0]   tx_credit_return;
  logic         ack_valid;
  logic [5:0]   ack_id;
  logic         send_hold;
  logic         entry_valid;
  logic         entry_config;
  logic [5:0]   entry_id;
  logic [30:0]  entry_addr;
  logic [255:0] entry_data;

  ccu_noc_tx u_noc_tx (
    .clk_core         (clk_core),
    .core_rst_n       (core_reset_n),
    .link_rst_core_n  (link_rst_core_n),
    .clk_noc          (clk_noc),
    .noc_rst_n        (noc_rst_n),
    .core_up          (core_up),
    .send_hold        (send_hold),
    .scan_en          (scan_en),
    .tx_valid         (tx_valid),
    .tx_kind          (tx_kind),
    .tx_id            (tx_id),
    .tx_addr          (tx_addr),
    .tx_mask          (tx_mask),
    .tx_data          (tx_data),
    .tx_credit_return (tx_credit_return),
    .noc_tx_valid     (noc_tx_valid),
    .noc_tx_kind      (noc_tx_kind),
    .noc_tx_id        (noc_tx_id),
    .noc_tx_addr      (noc_tx_addr),
    .noc_tx_mask      (noc_tx_mask),
    .noc_tx_data      (noc_tx_data),
    .noc_tx_credit    (noc_tx_credit)
  );

  ccu_noc_rx u_noc_rx (
    .clk_noc         (clk_noc),
    .noc_rst_n       (noc_rst_n),
    .core_up         (core_up),
    .link_flush      (link_flush),
    .scan_en         (scan_en),
    .noc_rx_valid    (noc_rx_valid),
    .noc_rx_kind     (noc_rx_kind),
    .noc_rx_id       (noc_rx_id),
    .noc_rx_addr     (noc_rx_addr),
    .noc_rx_data     (noc_rx_data),
    .noc_rx_credit   (noc_rx_credit),
    .noc_tx_valid    (noc_tx_valid),
    .noc_tx_kind     (noc_tx_kind),
    .noc_tx_id       (noc_tx_id),
    .noc_tx_addr     (noc_tx_addr),
    .send_hold       (send_hold),
    .clk_core        (clk_core),
    .core_rst_n      (core_reset_n),
    .core_run        (core_run),
    .link_rst_core_n (link_rst_core_n),
    .ack_valid       (ack_valid),
    .ack_id          (ack_id),
    .release_hold    (release_hold),
    .entry_valid     (entry_valid),
    .entry_config    (entry_config),
    .entry_id        (entry_id),
    .entry_addr      (entry_addr),
    .entry_data      (entry_data)
  );

  // ====================================================================
  // Configuration and fills
  // ====================================================================

  logic [7:0]        region_valid;
  logic [7:0]        region_shared;
  logic [7:0][23:0]  region_base;
  logic [7:0][23:0]  region_mask;
  logic [3:0]        fill_valid;
  logic [1:0]        fill_half;
  logic [1:0]        fill_shared;
  logic [1:0][27:0]  fill_addr;
  logic [1:0][255:0] fill_data;

  ccu_config_decoder u_config_decoder (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_config  (entry_config),
    .entry_id      (entry_id),
    .entry_data    (entry_data[63:0]),
    .region_valid  (region_valid),
    .region_shared (region_shared),
    .region_base   (region_base),
    .region_mask   (region_mask),
    .table_write   (table_write)
  );

  ccu_receive_unit u_receive_unit (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_config  (entry_config),
    .entry_id      (entry_id),
    .entry_addr    (entry_addr),
    .entry_data    (entry_data),
    .region_valid  (region_valid),
    .region_shared (region_shared),
    .region_base   (region_base),
    .region_mask   (region_mask),
    .fill_valid    (fill_valid),
    .fill_half     (fill_half),
    .fill_shared   (fill_shared),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data)
  );

  // ====================================================================
  // Partitions
  // ====================================================================

  logic [3:0]        row_valid;
  logic [3:0]        row_ready;
  logic [3:0][1:0]   row_kind;
  logic [3:0][29:0]  row_addr;
  logic [3:0][3:0]   row_mask;
  logic [3:0][127:0] row_data;

  ccu_bank u_bank0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (2'b00),
    .scan_out    (),
    .req_valid   (bank_req_valid[0]),
    .req_ready   (bank_req_ready[0]),
    .req_store   (bank_req_store[0]),
    .req_core    (bank_req_core[0]),
    .req_id      (bank_req_id[0]),
    .req_addr    (bank_req_addr[0]),
    .req_wen     (bank_req_wen[0]),
    .req_wdata   (bank_req_wdata[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_ready   (bank_rsp_ready[0]),
    .rsp_core    (bank_rsp_core[0]),
    .rsp_id      (bank_rsp_id[0]),
    .rsp_data    (bank_rsp_data[0]),
    .acquire     (acquire),
    .acquire_all (acquire_all),
    .walk_start  (release_start),
    .fill_valid  (fill_valid[0]),
    .fill_half   (fill_half[0]),
    .fill_shared (fill_shared[0]),
    .fill_addr   (fill_addr[0]),
    .fill_data   (fill_data[0]),
    .row_valid   (row_valid[0]),
    .row_ready   (row_ready[0]),
    .row_kind    (row_kind[0]),
    .row_addr    (row_addr[0]),
    .row_mask    (row_mask[0]),
    .row_data    (row_data[0])
  );

  ccu_bank u_bank1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (2'b00),
    .scan_out    (),
    .req_valid   (bank_req_valid[1]),
    .req_ready   (bank_req_ready[1]),
    .req_store   (bank_req_store[1]),
    .req_core    (bank_req_core[1]),
    .req_id      (bank_req_id[1]),
    .req_addr    (bank_req_addr[1]),
    .req_wen     (bank_req_wen[1]),
    .req_wdata   (bank_req_wdata[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_ready   (bank_rsp_ready[1]),
    .rsp_core    (bank_rsp_core[1]),
    .rsp_id      (bank_rsp_id[1]),
    .rsp_data    (bank_rsp_data[1]),
    .acquire     (acquire),
    .acquire_all (acquire_all),
    .walk_start  (release_start),
    .fill_valid  (fill_valid[1]),
    .fill_half   (fill_half[0]),
    .fill_shared (fill_shared[0]),
    .fill_addr   (fill_addr[0]),
    .fill_data   (fill_data[0]),
    .row_valid   (row_valid[1]),
    .row_ready   (row_ready[1]),
    .row_kind    (row_kind[1]),
    .row_addr    (row_addr[1]),
    .row_mask    (row_mask[1]),
    .row_data    (row_data[1])
  );

  ccu_bank u_bank2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (2'b00),
    .scan_out    (),
    .req_valid   (bank_req_valid[2]),
    .req_ready   (bank_req_ready[2]),
    .req_store   (bank_req_store[2]),
    .req_core    (bank_req_core[2]),
    .req_id      (bank_req_id[2]),
    .req_addr    (bank_req_addr[2]),
    .req_wen     (bank_req_wen[2]),
    .req_wdata   (bank_req_wdata[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_ready   (bank_rsp_ready[2]),
    .rsp_core    (bank_rsp_core[2]),
    .rsp_id      (bank_rsp_id[2]),
    .rsp_data    (bank_rsp_data[2]),
    .acquire     (acquire),
    .acquire_all (acquire_all),
    .walk_start  (release_start),
    .fill_valid  (fill_valid[2]),
    .fill_half   (fill_half[1]),
    .fill_shared (fill_shared[1]),
    .fill_addr   (fill_addr[1]),
    .fill_data   (fill_data[1]),
    .row_valid   (row_valid[2]),
    .row_ready   (row_ready[2]),
    .row_kind    (row_kind[2]),
    .row_addr    (row_addr[2]),
    .row_mask    (row_mask[2]),
    .row_data    (row_data[2])
  );

  ccu_bank u_bank3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (2'b00),
    .scan_out    (),
    .req_valid   (bank_req_valid[3]),
    .req_ready   (bank_req_ready[3]),
    .req_store   (bank_req_store[3]),
    .req_core    (bank_req_core[3]),
    .req_id      (bank_req_id[3]),
    .req_addr    (bank_req_addr[3]),
    .req_wen     (bank_req_wen[3]),
    .req_wdata   (bank_req_wdata[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_ready   (bank_rsp_ready[3]),
    .rsp_core    (bank_rsp_core[3]),
    .rsp_id      (bank_rsp_id[3]),
    .rsp_data    (bank_rsp_data[3]),
    .acquire     (acquire),
    .acquire_all (acquire_all),
    .walk_start  (release_start),
    .fill_valid  (fill_valid[3]),
    .fill_half   (fill_half[1]),
    .fill_shared (fill_shared[1]),
    .fill_addr   (fill_addr[1]),
    .fill_data   (fill_data[1]),
    .row_valid   (row_valid[3]),
    .row_ready   (row_ready[3]),
    .row_kind    (row_kind[3]),
    .row_addr    (row_addr[3]),
    .row_mask    (row_mask[3]),
    .row_data    (row_data[3])
  );

  ccu_drain u_drain (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (2'b00),
    .scan_out         (),
    .row0_valid       (row_valid[0]),
    .row0_ready       (row_ready[0]),
    .row0_kind        (row_kind[0]),
    .row0_addr        (row_addr[0]),
    .row0_mask        (row_mask[0]),
    .row0_data        (row_data[0]),
    .row1_valid       (row_valid[1]),
    .row1_ready       (row_ready[1]),
    .row1_kind        (row_kind[1]),
    .row1_addr        (row_addr[1]),
    .row1_mask        (row_mask[1]),
    .row1_data        (row_data[1]),
    .row2_valid       (row_valid[2]),
    .row2_ready       (row_ready[2]),
    .row2_kind        (row_kind[2]),
    .row2_addr        (row_addr[2]),
    .row2_mask        (row_mask[2]),
    .row2_data        (row_data[2]),
    .row3_valid       (row_valid[3]),
    .row3_ready       (row_ready[3]),
    .row3_kind        (row_kind[3]),
    .row3_addr        (row_addr[3]),
    .row3_mask        (row_mask[3]),
    .row3_data        (row_data[3]),
    .release_start    (release_start),
    .release_done     (release_done),
    .issue_limit      (ISSUE_LIMIT),
    .tx_valid         (tx_valid),
    .tx_kind          (tx_kind),
    .tx_id            (tx_id),
    .tx_addr          (tx_addr),
    .tx_mask          (tx_mask),
    .tx_data          (tx_data),
    .tx_credit_return (tx_credit_return),
    .ack_valid        (ack_valid),
    .ack_id           (ack_id)
  );

endmodule
