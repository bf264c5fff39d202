// NR-U interlaced uplink transmitter, top level.
module nrutx (
  // CLOCKS, RESETS AND MODE
  input          clk_pll,
  input          clk_sr,
  input          clk_scan,
  input          clk_dfe,
  input          rst_n,
  input          mode_eco,

  // LBT DECISION AND SLOT TIMER
  input          lbt_valid,
  input  [1:0]   lbt_candidate,
  input  [1:0]   lbt_pass,
  input  [1:0]   lbt_mask,
  input  [14:0]  lbt_slot_sample,

  // PUSCH STREAM
  input          pusch_valid,
  input  [63:0]  pusch_data,
  output         pusch_ready,

  // AXI4-LITE
  input          s_axi_aresetn,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [11:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,

  // GRANT STATUS AND CLK_CFG PHASE
  output         grant_valid,
  output [1:0]   grant_event,
  output [1:0]   grant_candidate,
  output         cfg_phase,

  // DFE SAMPLES
  input          dfe_rst_n,
  output         dfe_valid,
  output [15:0]  dfe_i,
  output [15:0]  dfe_q,
  output         dfe_first,
  output [3:0]   dfe_symbol,

  // SCAN
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input          scan_en,
  input          test_mode
);

  // CLOCKS AND RESETS
  wire         clk_core;
  wire         clk_cfg;
  wire         clk_dfe_int;
  wire         core_rst;
  wire         cfg_core_rst;
  wire         cfg_rst;
  wire         dfe_rst;
  wire         core_rst_dfe;
  wire         dfe_rst_core;
  wire         switch_hold;
  wire         mode_abort;
  wire         abort_done;
  wire         eco_active;

  // REGISTERS TO CLK_CORE
  wire [31:0]  grant_cfg;
  wire [31:0]  cand_sym;
  wire [31:0]  dmrs_cfg;
  wire [31:0]  dmrs_id;
  wire [31:0]  dmrs_amp;
  wire [31:0]  scale;
  wire         push_toggle;
  wire         grants_full;
  wire         event_valid;
  wire [1:0]   event_code;
  wire [1:0]   event_cand;
  wire         event_ack_toggle;
  wire         ifft_hold;
  wire         ifft_stopped;
  wire         tw_toggle;
  wire [7:0]   tw_addr;
  wire [31:0]  tw_data;
  wire         tx_active;
  wire         grant_waiting;
  wire [2:0]   slot_ready;
  wire [1:0]   grant_count;
  wire [15:0]  cnt_decisions;
  wire [15:0]  cnt_ignored;
  wire [15:0]  cnt_returns;
  wire [15:0]  cnt_ends;
  wire [31:0]  work_cycles;
  wire [7:0]   symbol_count;
  wire         work_clear_toggle;
  wire         abort_mode_toggle;
  wire         abort_dfe_toggle;
  wire         underflow_toggle;

  // TXCTL TO THE MAPPER AND THE IFFT
  wire         map_start;
  wire         map_size;
  wire [3:0]   map_symbol;
  wire [4:0]   map_slot;
  wire [1:0]   map_mask;
  wire         map_dmrs;
  wire [4:0]   interlaces;
  wire [15:0]  n_id;
  wire         n_scid;
  wire [14:0]  map_amp;
  wire         map_done;
  wire         mapper_idle;
  wire         a_we;
  wire [8:0]   a_addr;
  wire [127:0] a_wdata;
  wire         ifft_start;
  wire         ifft_size;
  wire [11:0]  pass_shift;
  wire [1:0]   unload_shift;
  wire [1:0]   unload_slot;
  wire         ifft_idle;
  wire         unload_done;
  wire         cs_wvalid;
  wire         cs_wready;
  wire [1:0]   cs_wslot;
  wire [8:0]   cs_waddr;
  wire [127:0] cs_wdata;

  // START SELECTOR TO THE FIFO
  wire         fifo_wvalid;
  wire [38:0]  fifo_wdata;
  wire [4:0]   fifo_free;
  wire         fifo_flush;
  wire         fifo_flush_done;
  wire         end_toggle;

  clocks u_clocks (
    .clk_pll       (clk_pll),
    .clk_sr        (clk_sr),
    .clk_scan      (clk_scan),
    .clk_dfe       (clk_dfe),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .dfe_rst_n     (dfe_rst_n),
    .mode_eco      (mode_eco),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_dfe_int   (clk_dfe_int),
    .core_rst      (core_rst),
    .cfg_core_rst  (cfg_core_rst),
    .cfg_rst       (cfg_rst),
    .dfe_rst       (dfe_rst),
    .core_rst_dfe  (core_rst_dfe),
    .dfe_rst_core  (dfe_rst_core),
    .cfg_phase     (cfg_phase),
    .switch_hold   (switch_hold),
    .mode_abort    (mode_abort),
    .abort_done    (abort_done),
    .eco_active    (eco_active)
  );

  regs u_regs (
    .clk_cfg           (clk_cfg),
    .cfg_rst           (cfg_rst),
    .switch_hold       (switch_hold),
    .core_rst          (core_rst),
    .cfg_core_rst      (cfg_core_rst),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .grant_valid       (grant_valid),
    .grant_event       (grant_event),
    .grant_candidate   (grant_candidate),
    .grant_cfg         (grant_cfg),
    .cand_sym          (cand_sym),
    .dmrs_cfg          (dmrs_cfg),
    .dmrs_id           (dmrs_id),
    .dmrs_amp          (dmrs_amp),
    .scale             (scale),
    .push_toggle       (push_toggle),
    .grants_full       (grants_full),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_cand        (event_cand),
    .event_ack_toggle  (event_ack_toggle),
    .ifft_hold         (ifft_hold),
    .ifft_stopped      (ifft_stopped),
    .tw_toggle         (tw_toggle),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .tx_active         (tx_active),
    .grant_waiting     (grant_waiting),
    .slot_ready        (slot_ready),
    .grant_count       (grant_count),
    .eco_active        (eco_active),
    .cnt_decisions     (cnt_decisions),
    .cnt_ignored       (cnt_ignored),
    .cnt_returns       (cnt_returns),
    .cnt_ends          (cnt_ends),
    .work_cycles       (work_cycles),
    .symbol_count      (symbol_count),
    .work_clear_toggle (work_clear_toggle),
    .abort_mode_toggle (abort_mode_toggle),
    .abort_dfe_toggle  (abort_dfe_toggle),
    .underflow_toggle  (underflow_toggle)
  );

  txctl u_txctl (
    .clk               (clk_core),
    .rst               (core_rst),
    .grant_cfg         (grant_cfg),
    .cand_sym          (cand_sym),
    .dmrs_cfg          (dmrs_cfg),
    .dmrs_id           (dmrs_id),
    .dmrs_amp          (dmrs_amp),
    .scale             (scale),
    .push_toggle       (push_toggle),
    .grants_full       (grants_full),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_cand        (event_cand),
    .event_ack_toggle  (event_ack_toggle),
    .ifft_hold         (ifft_hold),
    .ifft_stopped      (ifft_stopped),
    .tx_active         (tx_active),
    .grant_waiting     (grant_waiting),
    .slot_ready        (slot_ready),
    .grant_count       (grant_count),
    .cnt_decisions     (cnt_decisions),
    .cnt_ignored       (cnt_ignored),
    .cnt_returns       (cnt_returns),
    .cnt_ends          (cnt_ends),
    .work_cycles       (work_cycles),
    .symbol_count      (symbol_count),
    .work_clear_toggle (work_clear_toggle),
    .abort_mode_toggle (abort_mode_toggle),
    .abort_dfe_toggle  (abort_dfe_toggle),
    .switch_hold       (switch_hold),
    .mode_abort        (mode_abort),
    .dfe_rst_core      (dfe_rst_core),
    .abort_done        (abort_done),
    .lbt_valid         (lbt_valid),
    .lbt_candidate     (lbt_candidate),
    .lbt_pass          (lbt_pass),
    .lbt_mask          (lbt_mask),
    .lbt_slot_sample   (lbt_slot_sample),
    .map_start         (map_start),
    .map_size          (map_size),
    .map_symbol        (map_symbol),
    .map_slot          (map_slot),
    .map_mask          (map_mask),
    .map_dmrs          (map_dmrs),
    .interlaces        (interlaces),
    .n_id              (n_id),
    .n_scid            (n_scid),
    .map_amp           (map_amp),
    .map_done          (map_done),
    .mapper_idle       (mapper_idle),
    .ifft_start        (ifft_start),
    .ifft_size         (ifft_size),
    .pass_shift        (pass_shift),
    .unload_shift      (unload_shift),
    .unload_slot       (unload_slot),
    .ifft_idle         (ifft_idle),
    .unload_done       (unload_done),
    .cs_wvalid         (cs_wvalid),
    .cs_wready         (cs_wready),
    .cs_wslot          (cs_wslot),
    .cs_waddr          (cs_waddr),
    .cs_wdata          (cs_wdata),
    .fifo_wvalid       (fifo_wvalid),
    .fifo_wdata        (fifo_wdata),
    .fifo_free         (fifo_free),
    .fifo_flush        (fifo_flush),
    .fifo_flush_done   (fifo_flush_done),
    .end_toggle        (end_toggle)
  );

  mapper u_mapper (
    .clk         (clk_core),
    .rst         (core_rst),
    .ready_hold  (switch_hold),
    .pusch_valid (pusch_valid),
    .pusch_data  (pusch_data),
    .pusch_ready (pusch_ready),
    .map_start   (map_start),
    .map_size    (map_size),
    .map_symbol  (map_symbol),
    .map_slot    (map_slot),
    .map_mask    (map_mask),
    .map_dmrs    (map_dmrs),
    .interlaces  (interlaces),
    .n_id        (n_id),
    .n_scid      (n_scid),
    .map_amp     (map_amp),
    .map_done    (map_done),
    .mapper_idle (mapper_idle),
    .a_we        (a_we),
    .a_addr      (a_addr),
    .a_wdata     (a_wdata)
  );

  ifft u_ifft (
    .clk          (clk_core),
    .rst          (core_rst),
    .a_we         (a_we),
    .a_addr       (a_addr),
    .a_wdata      (a_wdata),
    .ifft_start   (ifft_start),
    .ifft_size    (ifft_size),
    .pass_shift   (pass_shift),
    .unload_shift (unload_shift),
    .unload_slot  (unload_slot),
    .ifft_idle    (ifft_idle),
    .unload_done  (unload_done),
    .cs_wvalid    (cs_wvalid),
    .cs_wready    (cs_wready),
    .cs_wslot     (cs_wslot),
    .cs_waddr     (cs_waddr),
    .cs_wdata     (cs_wdata),
    .tw_toggle    (tw_toggle),
    .tw_addr      (tw_addr),
    .tw_data      (tw_data)
  );

  txfifo u_txfifo (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .clk_dfe          (clk_dfe_int),
    .dfe_rst          (dfe_rst),
    .core_rst_dfe     (core_rst_dfe),
    .wvalid           (fifo_wvalid),
    .wdata            (fifo_wdata),
    .free             (fifo_free),
    .flush            (fifo_flush),
    .flush_done       (fifo_flush_done),
    .end_toggle       (end_toggle),
    .underflow_toggle (underflow_toggle),
    .dfe_valid        (dfe_valid),
    .dfe_first        (dfe_first),
    .dfe_symbol       (dfe_symbol),
    .dfe_i            (dfe_i),
    .dfe_q            (dfe_q)
  );

  // The chains are stitched in the layout, which connects these outputs.
  assign scan_out = 8'd0;

endmodule
