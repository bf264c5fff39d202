// AXI4-Lite register slave, twiddle window and grant status port on clk_cfg.
module regs (
  input             clk_cfg,
  input             cfg_rst,
  input             switch_hold,
  input             core_rst,
  input             cfg_core_rst,     // core_rst, set at once by rst_n
  input             s_axi_awvalid,
  output            s_axi_awready,
  input      [11:0] s_axi_awaddr,
  input             s_axi_wvalid,
  output            s_axi_wready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  output            s_axi_bvalid,
  input             s_axi_bready,
  output     [1:0]  s_axi_bresp,
  input             s_axi_arvalid,
  output            s_axi_arready,
  input      [11:0] s_axi_araddr,
  output            s_axi_rvalid,
  input             s_axi_rready,
  output     [31:0] s_axi_rdata,
  output     [1:0]  s_axi_rresp,
  output            grant_valid,
  output     [1:0]  grant_event,
  output     [1:0]  grant_candidate,
  output     [31:0] grant_cfg,
  output     [31:0] cand_sym,
  output     [31:0] dmrs_cfg,
  output     [31:0] dmrs_id,
  output     [31:0] dmrs_amp,
  output     [31:0] scale,
  output            push_toggle,
  input             grants_full,
  input             event_valid,
  input      [1:0]  event_code,
  input      [1:0]  event_cand,
  output            event_ack_toggle,
  output            ifft_hold,
  input             ifft_stopped,
  output            tw_toggle,
  output     [7:0]  tw_addr,
  output     [31:0] tw_data,
  input             tx_active,
  input             grant_waiting,
  input      [2:0]  slot_ready,
  input      [1:0]  grant_count,
  input             eco_active,
  input      [15:0] cnt_decisions,
  input      [15:0] cnt_ignored,
  input      [15:0] cnt_returns,
  input      [15:0] cnt_ends,
  input      [31:0] work_cycles,
  input      [7:0]  symbol_count,
  output            work_clear_toggle,
  input             abort_mode_toggle,
  input             abort_dfe_toggle,
  input             underflow_toggle
);

  // REGISTER MAP
  localparam [3:0] ADDR_ID           = 4'h0;
  localparam [3:0] ADDR_CTRL         = 4'h1;
  localparam [3:0] ADDR_STATUS       = 4'h2;
  localparam [3:0] ADDR_FLAGS        = 4'h3;
  localparam [3:0] ADDR_GRANT_CFG    = 4'h4;
  localparam [3:0] ADDR_CAND_SYM     = 4'h5;
  localparam [3:0] ADDR_DMRS_CFG     = 4'h6;
  localparam [3:0] ADDR_DMRS_ID      = 4'h7;
  localparam [3:0] ADDR_DMRS_AMP     = 4'h8;
  localparam [3:0] ADDR_SCALE        = 4'h9;
  localparam [3:0] ADDR_GRANT_PUSH   = 4'hA;
  localparam [3:0] ADDR_DECISIONS    = 4'hC;
  localparam [3:0] ADDR_OUTCOMES     = 4'hD;
  localparam [3:0] ADDR_WORK_CYCLES  = 4'hE;
  localparam [3:0] ADDR_SYMBOL_COUNT = 4'hF;

  localparam [31:0] ID_VALUE       = 32'h4E555458;
  localparam [31:0] GRANT_CFG_MASK = 32'h001FF1F1;
  localparam [31:0] CAND_SYM_MASK  = 32'h00000FFF;
  localparam [31:0] DMRS_CFG_MASK  = 32'h00013FFF;
  localparam [31:0] DMRS_ID_MASK   = 32'h0000FFFF;
  localparam [31:0] DMRS_AMP_MASK  = 32'h00007FFF;
  localparam [31:0] SCALE_MASK     = 32'h00003FFF;

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;
  localparam [1:0] EVENT_RETURNED = 2'd1;

  // WRITE CHANNEL
  reg         write_ready;
  reg  [9:0]  write_word;      // byte address bits 11:2
  reg  [31:0] write_data;
  reg         write_strobes_full;
  reg         b_pending;
  reg         b_valid;
  reg  [1:0]  b_resp;

  // READ CHANNEL
  reg         read_ready;
  reg  [9:0]  read_word;
  reg         r_pending;
  reg         r_valid;
  reg  [31:0] r_data;

  // REGISTERS
  reg         ctrl_hold;
  reg  [4:0]  flags;
  reg  [31:0] grant_cfg_reg;
  reg  [31:0] cand_sym_reg;
  reg  [31:0] dmrs_cfg_reg;
  reg  [31:0] dmrs_id_reg;
  reg  [31:0] dmrs_amp_reg;
  reg  [31:0] scale_reg;

  // TOGGLES TO CLK_CORE
  reg         push_toggle_reg;
  reg         tw_toggle_reg;
  reg  [7:0]  tw_addr_reg;
  reg  [31:0] tw_data_reg;
  reg         work_clear_toggle_reg;
  reg         event_ack_reg;

  // EVENTS FROM CLK_CORE
  reg         abort_mode_seen;
  reg         abort_dfe_seen;
  reg         underflow_seen;
  reg         tx_active_last;     // tx_active before clk_core stopped

  // GRANT STATUS PORT
  reg         grant_valid_reg;
  reg  [1:0]  grant_event_reg;
  reg  [1:0]  grant_candidate_reg;
  reg  [1:0]  event_gap;

  wire        accept_write;
  wire        commit_write;
  wire        accept_read;
  wire        commit_read;
  wire        b_pending_next;
  wire        r_pending_next;
  wire        write_in_block;
  wire        write_in_twiddle;
  wire [3:0]  write_index;
  wire        write_push;
  wire        push_reserved;
  wire        push_refused;
  wire        write_error;
  wire        write_enable;
  wire [4:0]  flags_set;
  wire [4:0]  flags_clear;
  wire        read_in_block;
  wire [3:0]  read_index;
  reg  [31:0] read_value;
  wire [31:0] status_value;
  wire        present_event;

  // WRITE HANDSHAKE
  // Address and data are captured when both valids are seen and the readys
  // are raised; AXI holds them until the handshake on the next edge. rst_n
  // can fall between those edges, and clk_cfg then stops with the readys
  // high, so the readys and the commit wait until the core reset has
  // cleared. Otherwise the first edge after the restart would answer a write
  // whose toggle the clk_core reset still holds.
  assign accept_write   = s_axi_awvalid & s_axi_wvalid & ~write_ready & ~b_pending & ~switch_hold & ~cfg_core_rst;
  assign commit_write   = write_ready & ~cfg_core_rst & s_axi_awvalid & s_axi_wvalid;
  assign b_pending_next = (b_pending & ~(b_valid & s_axi_bready)) | commit_write;

  always @(posedge clk_cfg) begin
    if (cfg_rst) begin
      write_ready        <= 1'b0;
      write_word         <= 10'd0;
      write_data         <= 32'd0;
      write_strobes_full <= 1'b0;
      b_pending          <= 1'b0;
      b_valid            <= 1'b0;
      b_resp             <= RESP_OKAY;
    end else begin
      write_ready <= accept_write;
      if (accept_write) begin
        write_word         <= s_axi_awaddr[11:2];
        write_data         <= s_axi_wdata;
        write_strobes_full <= &s_axi_wstrb;
      end
      b_pending <= b_pending_next;
      b_valid   <= b_pending_next & ~switch_hold;
      if (commit_write)
        b_resp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // WRITE DECODE
  assign write_in_block   = write_word[9:4] == 6'd0;
  assign write_in_twiddle = write_word[9:8] == 2'b01;
  assign write_index      = write_word[3:0];
  assign write_push       = write_in_block & (write_index == ADDR_GRANT_PUSH);
  // A push is refused while two grants are held, and when the set-up that it
  // would push holds a reserved value: a candidate start symbol of 14 or 15,
  // a slot number of 20 to 31, or a symbol count of 0 or 15.
  assign push_reserved    = (&cand_sym_reg[3:1]) | (&cand_sym_reg[7:5]) | (&cand_sym_reg[11:9])
                          | (grant_cfg_reg[20] & (grant_cfg_reg[19] | grant_cfg_reg[18]))
                          | (grant_cfg_reg[15:12] == 4'd0) | (grant_cfg_reg[15:12] == 4'd15);
  assign write_error      = ~write_strobes_full | (write_in_twiddle & ~ifft_stopped)
                          | (write_push & (grants_full | push_reserved));
  assign write_enable     = commit_write & ~write_error;

  // SET-UP AND CONTROL REGISTERS
  always @(posedge clk_cfg) begin
    if (cfg_rst) begin
      ctrl_hold     <= 1'b0;
      grant_cfg_reg <= 32'd0;
      cand_sym_reg  <= 32'd0;
      dmrs_cfg_reg  <= 32'd0;
      dmrs_id_reg   <= 32'd0;
      dmrs_amp_reg  <= 32'd0;
      scale_reg     <= 32'd0;
    end else if (write_enable && write_in_block) begin
      case (write_index)
        ADDR_CTRL:      ctrl_hold     <= write_data[0];
        ADDR_GRANT_CFG: grant_cfg_reg <= write_data & GRANT_CFG_MASK;
        ADDR_CAND_SYM:  cand_sym_reg  <= write_data & CAND_SYM_MASK;
        ADDR_DMRS_CFG:  dmrs_cfg_reg  <= write_data & DMRS_CFG_MASK;
        ADDR_DMRS_ID:   dmrs_id_reg   <= write_data & DMRS_ID_MASK;
        ADDR_DMRS_AMP:  dmrs_amp_reg  <= write_data & DMRS_AMP_MASK;
        ADDR_SCALE:     scale_reg     <= write_data & SCALE_MASK;
        default: ;
      endcase
    end
  end

  // TOGGLES TO CLK_CORE
  // These are reset with the clk_core side only, because a change caused by
  // s_axi_aresetn would be taken there as a request.
  always @(posedge clk_cfg) begin
    if (core_rst) begin
      push_toggle_reg       <= 1'b0;
      tw_toggle_reg         <= 1'b0;
      tw_addr_reg           <= 8'd0;
      tw_data_reg           <= 32'd0;
      work_clear_toggle_reg <= 1'b0;
    end else if (write_enable && !cfg_rst) begin
      if (write_push)
        push_toggle_reg <= ~push_toggle_reg;
      if (write_in_block && write_index == ADDR_WORK_CYCLES)
        work_clear_toggle_reg <= ~work_clear_toggle_reg;
      if (write_in_twiddle) begin
        tw_toggle_reg <= ~tw_toggle_reg;
        tw_addr_reg   <= write_word[7:0];
        tw_data_reg   <= write_data;
      end
    end
  end

  // FLAGS
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  always @(posedge clk_cfg) begin
    if (core_rst) begin
      abort_mode_seen <= 1'b0;
      abort_dfe_seen  <= 1'b0;
      underflow_seen  <= 1'b0;
    end else begin
      abort_mode_seen <= abort_mode_toggle;
      abort_dfe_seen  <= abort_dfe_toggle;
      underflow_seen  <= underflow_toggle;
    end
  end

  // clk_cfg first ticks on the second clk_core edge after a restart, when
  // txctl has already cleared tx_active, so the value from before the stop
  // is kept here.
  always @(posedge clk_cfg) begin
    if (cfg_rst)
      tx_active_last <= 1'b0;
    else if (!core_rst)
      tx_active_last <= tx_active;
  end

  assign flags_set[0] = ~core_rst & (abort_mode_toggle ^ abort_mode_seen);
  assign flags_set[1] = core_rst & tx_active_last;
  assign flags_set[2] = ~core_rst & (abort_dfe_toggle ^ abort_dfe_seen);
  assign flags_set[3] = ~core_rst & (underflow_toggle ^ underflow_seen);
  // PUSH_REFUSED: every refused GRANT_PUSH, whatever its cause.
  assign push_refused = commit_write & write_push & write_error;
  assign flags_set[4] = push_refused;

  assign flags_clear = (write_enable && write_in_block && write_index == ADDR_FLAGS) ? write_data[4:0] : 5'd0;

  always @(posedge clk_cfg) begin
    if (cfg_rst)
      flags <= 5'd0;
    else
      flags <= (flags & ~flags_clear) | flags_set;
  end

  // READ HANDSHAKE
  assign accept_read    = s_axi_arvalid & ~read_ready & ~r_pending & ~switch_hold & ~cfg_core_rst;
  assign commit_read    = read_ready & ~cfg_core_rst & s_axi_arvalid;
  assign r_pending_next = (r_pending & ~(r_valid & s_axi_rready)) | commit_read;

  assign read_in_block = read_word[9:4] == 6'd0;
  assign read_index    = read_word[3:0];
  assign status_value  = {22'd0, grant_count, 1'b0, slot_ready, eco_active, grant_waiting, tx_active, ifft_stopped};

  always @(*) begin
    case (read_index)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {31'd0, ctrl_hold};
      ADDR_STATUS:       read_value = status_value;
      ADDR_FLAGS:        read_value = {27'd0, flags};
      ADDR_GRANT_CFG:    read_value = grant_cfg_reg;
      ADDR_CAND_SYM:     read_value = cand_sym_reg;
      ADDR_DMRS_CFG:     read_value = dmrs_cfg_reg;
      ADDR_DMRS_ID:      read_value = dmrs_id_reg;
      ADDR_DMRS_AMP:     read_value = dmrs_amp_reg;
      ADDR_SCALE:        read_value = scale_reg;
      ADDR_DECISIONS:    read_value = {cnt_ignored, cnt_decisions};
      ADDR_OUTCOMES:     read_value = {cnt_ends, cnt_returns};
      ADDR_WORK_CYCLES:  read_value = work_cycles;
      ADDR_SYMBOL_COUNT: read_value = {24'd0, symbol_count};
      default:           read_value = 32'd0;
    endcase
  end

  always @(posedge clk_cfg) begin
    if (cfg_rst) begin
      read_ready <= 1'b0;
      read_word  <= 10'd0;
      r_pending  <= 1'b0;
      r_valid    <= 1'b0;
      r_data     <= 32'd0;
    end else begin
      read_ready <= accept_read;
      if (accept_read)
        read_word <= s_axi_araddr[11:2];
      r_pending <= r_pending_next;
      r_valid   <= r_pending_next & ~switch_hold;
      if (commit_read)
        r_data <= read_in_block ? read_value : 32'd0;
    end
  end

  // GRANT STATUS PORT
  // Each event is shown for one cycle and acknowledged at once; the gap gives
  // txctl time to bring the next event before event_valid is read again.
  assign present_event = event_valid & ~cfg_rst & ~core_rst & ~switch_hold & (event_gap == 2'd0);

  always @(posedge clk_cfg) begin
    if (core_rst) begin
      event_ack_reg <= 1'b0;
      event_gap     <= 2'd0;
    end else if (present_event) begin
      event_ack_reg <= ~event_ack_reg;
      event_gap     <= 2'd2;
    end else if (event_gap != 2'd0) begin
      event_gap <= event_gap - 2'd1;
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_rst) begin
      grant_valid_reg     <= 1'b0;
      grant_event_reg     <= 2'd0;
      grant_candidate_reg <= 2'd0;
    end else begin
      grant_valid_reg <= present_event;
      if (present_event) begin
        grant_event_reg     <= event_code;
        grant_candidate_reg <= (event_code == EVENT_RETURNED) ? 2'd0 : event_cand;
      end
    end
  end

  // OUTPUTS
  assign s_axi_awready     = write_ready & ~cfg_core_rst;
  assign s_axi_wready      = write_ready & ~cfg_core_rst;
  assign s_axi_bvalid      = b_valid;
  assign s_axi_bresp       = b_resp;
  assign s_axi_arready     = read_ready & ~cfg_core_rst;
  assign s_axi_rvalid      = r_valid;
  assign s_axi_rdata       = r_data;
  assign s_axi_rresp       = RESP_OKAY;
  assign grant_valid       = grant_valid_reg;
  assign grant_event       = grant_event_reg;
  assign grant_candidate   = grant_candidate_reg;
  assign grant_cfg         = grant_cfg_reg;
  assign cand_sym          = cand_sym_reg;
  assign dmrs_cfg          = dmrs_cfg_reg;
  assign dmrs_id           = dmrs_id_reg;
  assign dmrs_amp          = dmrs_amp_reg;
  assign scale             = scale_reg;
  assign push_toggle       = push_toggle_reg;
  assign event_ack_toggle  = event_ack_reg;
  assign ifft_hold         = ctrl_hold;
  assign tw_toggle         = tw_toggle_reg;
  assign tw_addr           = tw_addr_reg;
  assign tw_data           = tw_data_reg;
  assign work_clear_toggle = work_clear_toggle_reg;

endmodule
