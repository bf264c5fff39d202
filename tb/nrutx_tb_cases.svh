  // CASE FILES
  localparam int MAX_GRANTS = 16;
  localparam int MODE_ECO = 1;
  localparam int MODE_SHIFT = 2;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int INTERRUPTION_NONE = 0;
  localparam int STALL_PUSCH = 1;
  localparam int HOLD_IFFT = 2;
  localparam int ABORT_DFE_RESET = 3;
  localparam int ABORT_MODE = 4;

  logic [32:0] twiddle_mem [0:255];          // bit 32 marks a missing line
  logic [31:0] grant_mem [0:MAX_GRANTS*32-1];
  logic [64:0] pusch_mem [0:MAX_BEATS-1];      // bit 64 marks a line the file did not fill
  logic [38:0] dfe_mem [0:MAX_SAMPLES-1];      // bit 38 likewise

  int grant_total;
  int beat_total;
  int sample_total;
  real watchdog_ns;

  // per grant, from its record
  logic [31:0] g_cfg [MAX_GRANTS];
  logic [31:0] g_cand_sym [MAX_GRANTS];
  logic [31:0] g_dmrs_cfg [MAX_GRANTS];
  logic [31:0] g_dmrs_id [MAX_GRANTS];
  logic [31:0] g_dmrs_amp [MAX_GRANTS];
  logic [31:0] g_scale [MAX_GRANTS];
  logic [1:0]  g_mask [MAX_GRANTS];
  int          g_decisions [MAX_GRANTS];
  logic [14:0] g_dec_time [MAX_GRANTS][4];
  logic [1:0]  g_dec_pass [MAX_GRANTS][4];
  bit          g_dec_early [MAX_GRANTS][4];
  logic [1:0]  g_dec_cand [MAX_GRANTS][4];
  int          g_outcome [MAX_GRANTS];
  int          g_beats [MAX_GRANTS];
  int          g_samples [MAX_GRANTS];
  int          g_extension [MAX_GRANTS];
  int          g_mode [MAX_GRANTS];
  int          g_live [MAX_GRANTS];
  int          g_stall [MAX_GRANTS];       // DFE samples after which the PUSCH source stops, 0 for none
  bit          g_early_push [MAX_GRANTS];  // pushed while the grant before waits for its decision
  int          g_interruption [MAX_GRANTS];
  int          g_interruption_start [MAX_GRANTS]; // ns after the decision
  int          g_interruption_length [MAX_GRANTS];
  int          g_beat_base [MAX_GRANTS];
  int          g_sample_base [MAX_GRANTS];

  function automatic int fft_size(input int g);
    return g_cfg[g][0] ? 1024 : 2048;
  endfunction

  function automatic int cp_length(input int g, input int symbol);
    if (g_cfg[g][0])
      return (symbol == 0) ? 88 : 72;
    return (symbol == 0) ? 176 : 144;
  endfunction

  function automatic int symbol_count_of(input int g);
    return g_cfg[g][15:12];
  endfunction

  // reserved SYMBOLS, SLOT or candidate start symbol
  function automatic bit setup_reserved(input logic [31:0] cfg, input logic [31:0] cand);
    if (cfg[15:12] == 4'd0 || cfg[15:12] == 4'd15 || cfg[20:16] >= 5'd20)
      return 1'b1;
    for (int c = 0; c < 3; c++)
      if (((cand >> (4 * c)) & 15) >= 14)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int start_symbol(input int g, input int candidate);
    return (g_cand_sym[g] >> (4 * candidate)) & 15;
  endfunction

  // Extension E_c of candidate c for slot timer t.
  function automatic int extension_of(input int g, input int candidate, input int t);
    int n;
    int l;
    int boundary;
    n = fft_size(g);
    l = start_symbol(g, candidate);
    if (l == 0)
      boundary = 0;
    else
      boundary = (cp_length(g, 0) + n) + (l - 1) * (cp_length(g, 1) + n);
    return boundary - t;
  endfunction

  // Samples of a transmission that candidate c starts with extension E.
  function automatic int transmission_samples(input int g, input int candidate, input int extension);
    int n;
    int l;
    int total;
    n = fft_size(g);
    l = start_symbol(g, candidate);
    total = extension + cp_length(g, l) + n;
    for (int k = 1; k < symbol_count_of(g); k++)
      total += cp_length(g, (l + k) % 14) + n;
    return total;
  endfunction

  task automatic load_cases();
    string path;
    int g;
    int word;
    real expected_ns;

    for (int k = 0; k < 256; k++)
      twiddle_mem[k] = {1'b1, 32'h0};
    for (int k = 0; k < MAX_GRANTS * 32; k++)
      grant_mem[k] = 32'hFFFF_FFFF;
    for (int k = 0; k < MAX_BEATS; k++)
      pusch_mem[k] = {1'b1, 64'h0};
    for (int k = 0; k < MAX_SAMPLES; k++)
      dfe_mem[k] = {1'b1, 38'h0};

    path = {cases_root, "twiddle.hex"};
    $readmemh(path, twiddle_mem);
    path = {case_dir, "/grants.hex"};
    $readmemh(path, grant_mem);
    path = {case_dir, "/pusch.hex"};
    $readmemh(path, pusch_mem);
    path = {case_dir, "/dfe.hex"};
    $readmemh(path, dfe_mem);

    // grant records
    grant_total = 0;
    while (grant_total < MAX_GRANTS && grant_mem[grant_total * 32] != 32'hFFFF_FFFF)
      grant_total++;
    if (grant_total == 0)
      bench_fatal($sformatf("no grant records in %s/grants.hex", case_dir));

    beat_total = 0;
    sample_total = 0;
    expected_ns = 20000.0;
    for (g = 0; g < grant_total; g++) begin
      word = g * 32;
      g_cfg[g] = grant_mem[word + 0];
      g_cand_sym[g] = grant_mem[word + 1];
      g_dmrs_cfg[g] = grant_mem[word + 2];
      g_dmrs_id[g] = grant_mem[word + 3];
      g_dmrs_amp[g] = grant_mem[word + 4];
      g_scale[g] = grant_mem[word + 5];
      g_mask[g] = grant_mem[word + 6][1:0];
      g_decisions[g] = grant_mem[word + 7];
      if (g_decisions[g] < 1 || g_decisions[g] > 4)
        bench_fatal($sformatf("grant %0d: %0d decisions in the case file", g, g_decisions[g]));
      for (int d = 0; d < 4; d++) begin
        g_dec_time[g][d] = grant_mem[word + 8 + 3 * d][14:0];
        g_dec_pass[g][d] = grant_mem[word + 9 + 3 * d][1:0];
        g_dec_early[g][d] = grant_mem[word + 9 + 3 * d][8];
        g_dec_cand[g][d] = grant_mem[word + 10 + 3 * d][1:0];
      end
      g_outcome[g] = grant_mem[word + 20];
      g_beats[g] = grant_mem[word + 21];
      g_samples[g] = grant_mem[word + 22];
      g_extension[g] = grant_mem[word + 23];
      g_mode[g] = grant_mem[word + 24];
      g_live[g] = grant_mem[word + 25];
      g_stall[g] = grant_mem[word + 26];
      g_early_push[g] = grant_mem[word + 27][0];
      g_interruption[g] = grant_mem[word + 28];
      g_interruption_start[g] = grant_mem[word + 29];
      g_interruption_length[g] = grant_mem[word + 30];
      if (g_early_push[g] && g == 0)
        bench_fatal("grant 0 in the case file is pushed before the decision of a grant before it");
      if (g_interruption[g] > ABORT_MODE || (g_interruption[g] != INTERRUPTION_NONE && (g_outcome[g] > 2 || g_live[g] < 2)))
        bench_fatal($sformatf("grant %0d: interruption %0d in the case file needs a started grant with two live symbols or more",
                              g, g_interruption[g]));
      if (setup_reserved(g_cfg[g], g_cand_sym[g]))
        bench_fatal($sformatf("grant %0d: GRANT_CFG 0x%08h, CAND_SYM 0x%08h in the case file is a set-up that a push refuses",
                              g, g_cfg[g], g_cand_sym[g]));
      if (g_mode[g] > MODE_SHIFT || (g_mode[g] == MODE_SHIFT) != (g_mode[0] == MODE_SHIFT))
        bench_fatal($sformatf("grant %0d: clock mode %0d in the case file, test mode is static", g, g_mode[g]));
      g_beat_base[g] = beat_total;
      g_sample_base[g] = sample_total;
      beat_total += g_beats[g];
      sample_total += g_samples[g];
      if (g_mode[g] == MODE_SHIFT)
        expected_ns += 200000.0 + g_samples[g] * scan_period * (g_cfg[g][0] ? 4.0 : 2.0);
      else
        expected_ns += 60000.0 + g_samples[g] * dfe_period * (g_cfg[g][0] ? 4.0 : 2.0);
    end

    // file lengths against the records
    if (beat_total > MAX_BEATS || sample_total > MAX_SAMPLES)
      bench_fatal("case files larger than the testbench arrays");
    for (int k = 0; k < beat_total; k++)
      if (pusch_mem[k][64])
        bench_fatal($sformatf("pusch.hex has %0d beats, the grant records need %0d", k, beat_total));
    if (beat_total < MAX_BEATS && !pusch_mem[beat_total][64])
      bench_fatal($sformatf("pusch.hex has more beats than the %0d the grant records give", beat_total));
    for (int k = 0; k < sample_total; k++)
      if (dfe_mem[k][38])
        bench_fatal($sformatf("dfe.hex has %0d samples, the grant records need %0d", k, sample_total));
    if (sample_total < MAX_SAMPLES && !dfe_mem[sample_total][38])
      bench_fatal($sformatf("dfe.hex has more samples than the %0d the grant records give", sample_total));
    for (int k = 0; k < 256; k++)
      if (twiddle_mem[k][32])
        bench_fatal($sformatf("tests/cases/twiddle.hex has no line %0d", k));

    watchdog_ns = 2.0 * expected_ns;
    $display("%s: %0d grants, %0d PUSCH beats, %0d DFE samples", test_name, grant_total, beat_total, sample_total);
  endtask
