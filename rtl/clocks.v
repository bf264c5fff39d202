// Clock switch, test bypasses, clk_cfg gate, reset synchronizers and mode switch controller.
module clocks (
  input  clk_pll,
  input  clk_sr,
  input  clk_scan,
  input  clk_dfe,
  input  rst_n,
  input  s_axi_aresetn,
  input  dfe_rst_n,
  input  mode_eco,
  input  test_mode,
  input  scan_en,
  output clk_core,
  output clk_cfg,
  output clk_dfe_int,
  output core_rst,
  output cfg_core_rst,
  output cfg_rst,
  output dfe_rst,
  output core_rst_dfe,
  output dfe_rst_core,
  output cfg_phase,
  output switch_hold,
  output mode_abort,
  input  abort_done,
  output eco_active
);

  localparam IDLE   = 2'd0;
  localparam ABORT  = 2'd1;
  localparam SWITCH = 2'd2;
  localparam SETTLE = 2'd3;

  wire clk_switched;
  wire test_mode_n;
  wire mode_eco_core;
  wire pll_run_core;
  wire sr_run_core;
  wire target_run_core;
  wire started;
  wire select_now;

  reg  select_eco;         // switch select, clk_core
  reg  release_stage0;
  reg  release_pll;
  reg  restart_go;
  reg  mode_stage0;
  reg  mode_pll;
  reg  restart_eco;        // source chosen for the restart after rst_n
  reg  pll_stage0;
  reg  pll_enable;
  reg  sr_stage0;
  reg  sr_enable;
  reg  pll_started;
  reg  sr_started;
  reg  core_rst_reg;
  reg  cfg_enable;         // clk_cfg gate enable, also the cfg_phase port
  reg  cfg_core_rst_reg;   // core_rst on clk_cfg, for the AXI readys
  reg  [1:0] state;
  reg  target_eco;
  reg  [1:0] guard;
  reg  hold;
  reg  abort_pulse;

  assign test_mode_n = ~test_mode;

  // RESTART CHOICE
  // While rst_n is low the clk_pll side follows mode_eco, and it freezes
  // that choice one falling edge before it lets either enable rise, so both
  // sources never see a request at once.
  always @(negedge clk_pll or negedge rst_n) begin
    if (!rst_n) begin
      release_stage0 <= 1'b0;
      release_pll    <= 1'b0;
      restart_go     <= 1'b0;
    end else begin
      release_stage0 <= 1'b1;
      release_pll    <= release_stage0;
      restart_go     <= release_pll;
    end
  end

  always @(negedge clk_pll) begin
    mode_stage0 <= mode_eco;
    mode_pll    <= mode_stage0;
    if (!release_pll)
      restart_eco <= mode_pll;
  end

  // Until the restarted source has run, the select register is not yet
  // loaded, so the frozen choice stands in for it.
  assign select_now = started ? select_eco : restart_eco;

  // SOURCE ENABLES
  // Each enable is set only once the other source's enable has fallen, and both
  // stages run on the falling edge, so an enable changes while its source is low.
  // rst_n clears both at once, which stops clk_core. The started flags rise one
  // falling edge after the enable and stay up until the next rst_n.
  always @(negedge clk_pll or negedge rst_n) begin
    if (!rst_n) begin
      pll_stage0  <= 1'b0;
      pll_enable  <= 1'b0;
      pll_started <= 1'b0;
    end else begin
      pll_stage0  <= restart_go & ~select_now & ~sr_enable;
      pll_enable  <= pll_stage0;
      pll_started <= pll_started | pll_enable;
    end
  end

  always @(negedge clk_sr or negedge rst_n) begin
    if (!rst_n) begin
      sr_stage0  <= 1'b0;
      sr_enable  <= 1'b0;
      sr_started <= 1'b0;
    end else begin
      sr_stage0  <= restart_go & select_now & ~pll_enable;
      sr_enable  <= sr_stage0;
      sr_started <= sr_started | sr_enable;
    end
  end

  assign started = pll_started | sr_started;

  // CLOCK PATH
  clock_mux_cell u_switch (
    .clk0    (clk_pll),
    .enable0 (pll_enable),
    .clk1    (clk_sr),
    .enable1 (sr_enable),
    .clk     (clk_switched)
  );

  clock_mux_cell u_test_bypass (
    .clk0    (clk_switched),
    .enable0 (test_mode_n),
    .clk1    (clk_scan),
    .enable1 (test_mode),
    .clk     (clk_core)
  );

  clock_mux_cell u_dfe_test_mux (
    .clk0    (clk_dfe),
    .enable0 (test_mode_n),
    .clk1    (clk_scan),
    .enable1 (test_mode),
    .clk     (clk_dfe_int)
  );

  // CLK_CFG GATE AND CORE RESET
  // After rst_n both start high, so the first edge of the restarted clk_core
  // is also an edge of clk_cfg and both domains see core_rst on it. The
  // started flags are clocked by the running sources during rst_n, so
  // core_rst is taken again on the next edge even where the asynchronous set
  // was never seen (a simulation that starts with rst_n low).
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable   <= 1'b1;
      core_rst_reg <= 1'b1;
    end else begin
      cfg_enable   <= test_mode | ~cfg_enable;
      core_rst_reg <= ~started;
    end
  end

  clock_gate_cell u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_enable),
    .test_enable (scan_en),
    .gclk        (clk_cfg)
  );

  // The AXI readys must be low on the first clk_cfg edge after a restart,
  // while core_rst is still high, so rst_n sets this copy at once. It then
  // follows core_rst on clk_cfg, which keeps the readys on clk_cfg paths.
  always @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n)
      cfg_core_rst_reg <= 1'b1;
    else
      cfg_core_rst_reg <= core_rst_reg;
  end

  assign cfg_phase    = cfg_enable;
  assign core_rst     = core_rst_reg;
  assign cfg_core_rst = cfg_core_rst_reg;

  // RESETS
  reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .reset_in  (~s_axi_aresetn),
    .reset_out (cfg_rst)
  );

  reset_sync u_dfe_reset_sync (
    .clk       (clk_dfe_int),
    .reset_in  (~dfe_rst_n),
    .reset_out (dfe_rst)
  );

  sync_cell u_core_rst_dfe_sync (
    .clk (clk_dfe_int),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_rst_dfe)
  );

  sync_cell u_dfe_rst_core_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (~dfe_rst_n),
    .q   (dfe_rst_core)
  );

  // SWITCH CONTROLLER
  // These follow their inputs through core_rst, so the controller starts
  // from the present mode and source.
  sync_cell u_mode_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (mode_eco),
    .q   (mode_eco_core)
  );

  sync_cell u_pll_run_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (pll_enable),
    .q   (pll_run_core)
  );

  sync_cell u_sr_run_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (sr_enable),
    .q   (sr_run_core)
  );

  assign target_run_core = target_eco ? sr_run_core : pll_run_core;

  // core_rst loads the select with the source that restarted.
  always @(posedge clk_core) begin
    if (core_rst)
      select_eco <= sr_enable;
    else if (state == ABORT && guard == 2'd0 && abort_done)
      select_eco <= target_eco;
  end

  // abort_done is read from the third cycle after mode_abort, once txctl has
  // taken the pulse.
  always @(posedge clk_core) begin
    if (core_rst) begin
      state       <= IDLE;
      target_eco  <= 1'b0;
      guard       <= 2'd0;
      hold        <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (mode_eco_core != select_eco) begin
            target_eco  <= mode_eco_core;
            hold        <= 1'b1;
            abort_pulse <= 1'b1;
            guard       <= 2'd2;
            state       <= ABORT;
          end
        end
        ABORT: begin
          if (guard != 2'd0)
            guard <= guard - 2'd1;
          else if (abort_done)
            state <= SWITCH;
        end
        SWITCH: begin
          if (target_run_core)
            state <= SETTLE;
        end
        default: begin
          hold  <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  assign switch_hold = hold;
  assign mode_abort  = abort_pulse;
  assign eco_active  = sr_run_core;

endmodule
