`timescale 1ns/1ps

module bse_tb;
  import bse_tb_source::*;

  // SIZES AND LIMITS
  localparam int BEAMS = 6;                    // BEAMS_PER_PORT of bse_top as instantiated
  localparam int PANELS = 4;
  localparam int MAX_JOBS = 4096;
  localparam int SUBBANDS = 18;
  localparam int SHORT_BEATS = 16;             // a symbol that the panels drop is sent this long
  localparam int QUIET_CYCLES = 300;           // after a nocheck symbol, whose beats are not counted
  localparam int MISSING_CYCLES = 30_000;      // no output once every beat is in and no ready is held: beats lost
  localparam int CORE_RESET_MIN = 64;          // clk cycles
  localparam int APB_RESET_MIN = 8;            // pclk cycles
  localparam int SYNC_STAGES = 2;              // flops of each reset synchronizer

  // Edges from the assertion of a reset until every register behind it holds its reset value: the synchronizer,
  // in the core also the panels' reset register, and the register itself
  localparam int CORE_RESET_ACTS = SYNC_STAGES + 2;
  localparam int APB_RESET_ACTS = SYNC_STAGES + 1;
  localparam int CORE_BYPASS_ACTS = 2;         // test_mode passes the reset port straight on
  localparam int APB_BYPASS_ACTS = 1;
  localparam int ATSTROBE_STEP = 8;            // clk cycles between the strobes of successive atstrobe commits
  localparam int CLEAR_RACES = 12;             // clearing writes swept across one event capture each
  localparam int COUNTED_ORPHANS = 1000;       // events counted exactly before ERR_COUNT is driven to saturation
  localparam int RECORD_RACES = 21;            // delays of a take behind a record's strobe, from 0 cycles on
  localparam int SEL = 0;
  localparam int EST = 1;
  localparam int STAT = 2;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CARRIER     = 12'h004;
  localparam logic [11:0] ADDR_DMRS        = 12'h008;
  localparam logic [11:0] ADDR_NID         = 12'h00C;
  localparam logic [11:0] ADDR_SCRAMBLE    = 12'h010;
  localparam logic [11:0] ADDR_SCALE       = 12'h014;
  localparam logic [11:0] ADDR_ENABLE      = 12'h018;
  localparam logic [11:0] ADDR_COMMIT      = 12'h020;
  localparam logic [11:0] ADDR_STATUS      = 12'h024;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h028;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h02C;
  localparam logic [11:0] ADDR_ERR_COUNT   = 12'h030;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h040;
  localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h4253_4501;

  // CLOCKS AND RESETS
  real    period_ns = 1.017;
  real    clk_high_ns = 0.508;
  real    clk_low_ns = 0.509;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  logic   test_mode = 1'b0;
  longint cycle = 0;

  // DUT PORTS
  logic        ing_valid [PANELS];
  logic        ing_ready [PANELS];
  logic        ing_first [PANELS];
  logic [4:0]  ing_slot [PANELS];
  logic [3:0]  ing_symbol [PANELS];
  logic [63:0] ing_data [PANELS];
  logic        tmr_strobe = 1'b0;
  logic [3:0]  tmr_symbol = '0;
  logic [4:0]  tmr_slot = '0;
  logic        sel_valid;
  logic        sel_ready = 1'b0;
  logic [41:0] sel_data;
  logic        est_valid;
  logic        est_ready = 1'b0;
  logic [55:0] est_data;
  logic        stat_valid;
  logic        stat_ready = 1'b0;
  logic [45:0] stat_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [36:0] scan_out;

  bse_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (37'd0),
    .scan_out    (scan_out),
    .ing0_valid  (ing_valid[0]),
    .ing0_ready  (ing_ready[0]),
    .ing0_first  (ing_first[0]),
    .ing0_slot   (ing_slot[0]),
    .ing0_symbol (ing_symbol[0]),
    .ing0_data   (ing_data[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_ready  (ing_ready[1]),
    .ing1_first  (ing_first[1]),
    .ing1_slot   (ing_slot[1]),
    .ing1_symbol (ing_symbol[1]),
    .ing1_data   (ing_data[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_ready  (ing_ready[2]),
    .ing2_first  (ing_first[2]),
    .ing2_slot   (ing_slot[2]),
    .ing2_symbol (ing_symbol[2]),
    .ing2_data   (ing_data[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_ready  (ing_ready[3]),
    .ing3_first  (ing_first[3]),
    .ing3_slot   (ing_slot[3]),
    .ing3_symbol (ing_symbol[3]),
    .ing3_data   (ing_data[3]),
    .tmr_strobe  (tmr_strobe),
    .tmr_symbol  (tmr_symbol),
    .tmr_slot    (tmr_slot),
    .sel_valid   (sel_valid),
    .sel_ready   (sel_ready),
    .sel_data    (sel_data),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .stat_valid  (stat_valid),
    .stat_ready  (stat_ready),
    .stat_data   (stat_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // RUN STATE
  string  test_name = "";
  string  case_dir = "";
  int     errors = 0;
  int     max_errors = 20;
  bit     unsettled_nocheck = 1'b0;
  bit     in_scenario = 1'b0;
  int     passes = 1;
  int     table_words_limit = 512;
  bit     finished = 1'b0;
  string  step_text [$];
  int     step_line [$];
  int     pc = 0;
  string  tokens [$];
  bit     parse_error = 1'b0;
  bit     nocheck_tag [512];
  longint last_activity = 0;
  longint watchdog_limit = 2_000_000;
  int     repeat_start [$];
  int     repeat_left [$];

  // EXPECTED OUTPUTS
  logic [63:0]  expect_sel [$];
  logic [63:0]  expect_est [$];
  logic [63:0]  expect_stat [$];
  logic [63:0]  expect_source [$];
  logic [127:0] expect_table [2][256];
  int           next_beat [3] = '{0, 0, 0};
  int           skipped [3] = '{0, 0, 0};
  longint       last_output = 0;

  // SUMMARY OF THE MODEL, one entry per symbol directive as run
  int summary_count = 0;
  int summary_source_line = 0;
  int summary_line [$];
  int summary_slot [$];
  int summary_symbol [$];
  int summary_strobe [$];
  int summary_dmrs [$];
  int summary_table [$];
  int summary_subcarriers [$];
  int summary_selecting [$];
  int summary_beats [3][$];
  int summary_irq [$];
  int symbol_index = 0;                        // symbol directives run so far
  int beats_before [3] = '{0, 0, 0};           // expected beats of the symbols run so far
  int beats_prior [3] = '{0, 0, 0};            // the same without the last symbol
  int irq_expected = 0;                        // IRQ_STATUS bits since the last APB reset
  int irq_since_check = 0;
  int table_bit = 1;
  int last_dmrs_summary = -1;
  int idle_summary = -1;                       // the first symbol with a strobe and no DMRS after the last DMRS

  // BENCH OPTIONS (plusargs)
  bit          junk = 1'b1;
  bit          lag = 1'b0;
  bit          full_length = 1'b0;
  bit          figures = 1'b0;
  bit          flood = 1'b0;
  bit          scan_reset = 1'b0;
  bit          stall_sel = 1'b0;
  bit          stall_est = 1'b0;
  int          lead_cycles = 64;
  int          strobe_spacing = 8;             // least clk cycles between two strobes
  int          strobes_back = 2;               // a strobe waits for the first beat of the symbol this many strobes back
  int          est_hold_cycles = -1;           // est_ready low until this long after the next strobe
  int          period_cycles = 0;
  int          hold_panel = -1;
  int          hold_cycles = 0;
  int          gap_panel = -1;
  int          gap_percent = 0;
  int          ready_percent [3] = '{100, 100, 100};
  int unsigned bench_seed = 1;
  bit          seeded = 1'b0;

  // CONFIGURATION AND TIMING STATE
  logic [31:0] staged [6];                     // CARRIER, DMRS, NID, SCRAMBLE, SCALE, ENABLE
  bit      transfer_outstanding = 1'b0;
  longint  commit_done_cycle = 0;
  int      transfer_cycles = 0;
  int      atstrobe_count = 0;
  int      busy_commits = 0;                 // COMMIT written behind a transfer not yet seen to end
  int      fetches_cut = 0;                  // TABLE_DATA0 reads that a core reset ended with pslverr
  logic [31:0] fetch_data;
  bit      fetch_error;
  logic [31:0] fetched_high [3];             // TABLE_DATA1 to TABLE_DATA3 before the cut-off fetch
  int      atstrobe_delay = -1;
  bit      clear_pending = 1'b0;
  int      commit_resets [3] = '{0, 0, 0};   // resets during a commit so far: core, apb, both
  int      irq_enable_value = 0;
  longint  last_strobe = -1000;
  int      strobed_jobs [$];
  bit      core_has_record = 1'b0;
  int      last_record_slot = 0;
  int      slot_start_beats [3];             // expected beats of the symbols before the last slot start
  int unsigned source_seed = 1;
  int      source_noise = 4;
  int      source_tone = 0;
  bit      source_checked = 1'b0;

  // STROBE REQUEST
  bit      strobe_request = 1'b0;
  int      strobe_slot = 0;
  int      strobe_symbol = 0;
  bit      apb_busy = 1'b0;
  bit      irq_at_complete = 1'b0;           // irq as the last access completed, before that edge's update
  real     apb_free_at = -1.0;               // an access starting at this time follows the last one directly

  // SYMBOL JOBS
  int     job_count = 0;
  int     job_slot [MAX_JOBS];
  int     job_symbol [MAX_JOBS];
  int     job_beats [MAX_JOBS][PANELS];
  longint job_start [MAX_JOBS][PANELS];
  bit     job_paced [MAX_JOBS];
  int unsigned job_seed [MAX_JOBS];
  int     job_noise [MAX_JOBS];
  int     job_tone [MAX_JOBS];
  bit     job_dmrs [MAX_JOBS];
  bit     job_selecting [MAX_JOBS];
  bit     job_whole [MAX_JOBS];          // sent exactly as long as the symbol is, on every panel
  int     job_subcarriers [MAX_JOBS];
  bit     job_started [MAX_JOBS][PANELS];
  int     job_accepted [MAX_JOBS][PANELS];
  longint job_first_accept [MAX_JOBS][PANELS];
  longint job_last_accept [MAX_JOBS][PANELS];
  longint job_stall [MAX_JOBS][PANELS];        // longest wait between two beats, and the beat after it
  int     job_stall_beat [MAX_JOBS][PANELS];
  real    job_first_time [MAX_JOBS][PANELS];
  real    job_last_time [MAX_JOBS][PANELS];
  longint subband_end [MAX_JOBS][SUBBANDS];
  int     tag_job [512];
  int     abort_below = 0;               // jobs below this index were cut off by a core reset
  int     preissued_step = -1;

  // PANEL DRIVERS
  int          orphan_left [PANELS] = '{0, 0, 0, 0};  // first beats without a record still to send
  bit          orphan_offered [PANELS] = '{0, 0, 0, 0};
  int          orphans_taken = 0;
  int          lone_tag [PANELS] = '{-1, -1, -1, -1};     // a one-beat symbol still to send, slot * 16 + symbol
  longint      lone_cycle [PANELS] = '{0, 0, 0, 0};       // offered from this cycle on
  bit          lone_offered [PANELS] = '{0, 0, 0, 0};
  int          drive_job [PANELS] = '{-1, -1, -1, -1};
  int          drive_next [PANELS] = '{0, 0, 0, 0};
  int          drive_beat [PANELS] = '{0, 0, 0, 0};
  logic [31:0] drive_state [PANELS];
  longint      drive_last_paced [PANELS] = '{-1_000_000, -1_000_000, -1_000_000, -1_000_000};
  int          drive_tone_i [PANELS][16];
  int          drive_tone_q [PANELS][16];

  // OUTPUT READIES
  longint sel_stall_until = 0;
  longint est_stall_until = 0;
  longint est_hold_until = 0;
  int     sel_stalls = 0;
  int     est_stalls = 0;
  logic [13:0] est_stall_tag = '1;

  // FIGURES
  longint estimate_gap = 0;
  longint gap_pending = 0;
  logic [13:0] burst_tag = '0;
  bit     burst_open = 1'b0;
  longint select_latency = -1;
  longint idle_first = -1;
  longint idle_last = -1;
  longint idle_output_cycles = 0;
  int     idle_job = -1;

  // RESET WINDOWS
  bit  outputs_defined = 1'b0;                 // the core reset has acted since power-up
  int  core_acts = CORE_RESET_ACTS;            // as the current reset was asserted
  int  apb_acts = APB_RESET_ACTS;
  int  core_low_edges = 0;
  int  core_high_edges = 1000;
  int  core_last_low = 0;
  int  apb_low_edges = 0;
  int  apb_high_edges = 1000;
  int  apb_last_low = 0;
  int  core_low_pedges = 0;
  int  core_high_pedges = 1000;

  // OUTPUT PROTOCOL HISTORY
  logic        sel_held = 1'b0;
  logic        est_held = 1'b0;
  logic        stat_held = 1'b0;
  logic [41:0] sel_last = '0;
  logic [55:0] est_last = '0;
  logic [45:0] stat_last = '0;

  // ---------------------------------------------------------------------------------------------
  // CLOCK GENERATION

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The APB clock starts 3.3 ns in, so its edges drift against the core clock's.
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // MESSAGES

  function automatic string where_now();
    if (!in_scenario) return "outside the scenario";
    if (pc < step_text.size()) return $sformatf("line %0d \"%s\"", step_line[pc], step_text[pc]);
    return "end of scenario";
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("bench: %s, %0d cycles; sel %0d checked, %0d skipped; est %0d, %0d; stat %0d, %0d", test_name, cycle,
             next_beat[SEL], skipped[SEL], next_beat[EST], skipped[EST], next_beat[STAT], skipped[STAT]);
    $display("FIGURE cycles %0d", cycle);
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0t, cycle %0d, %s: %s", $realtime, cycle, where_now(), message);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // FILES

  function automatic void tokenize(string line);
    string word;
    tokens.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\r" || c == "\n") begin
        if (word.len() > 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) tokens.push_back(word);
  endfunction

  function automatic int to_int(string text);
    int value;
    int start;
    int radix;
    value = 0;
    start = 0;
    radix = 10;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
      start = 2;
      radix = 16;
    end
    if (text.len() <= start) parse_error = 1'b1;
    for (int i = start; i < text.len(); i++) begin
      byte c;
      int  digit;
      c = text.getc(i);
      if (c >= "0" && c <= "9") digit = c - "0";
      else if (radix == 16 && c >= "a" && c <= "f") digit = c - "a" + 10;
      else if (radix == 16 && c >= "A" && c <= "F") digit = c - "A" + 10;
      else begin
        parse_error = 1'b1;
        digit = 0;
      end
      value = value * radix + digit;
    end
    return value;
  endfunction

  // Splits "key=a" or "key=a:b" into its numbers and returns the key
  function automatic string split_flag(string text, output int first, output int second);
    int equal;
    int colon;
    equal = -1;
    colon = -1;
    first = 0;
    second = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == "=" && equal < 0) equal = i;
      if (text.getc(i) == ":" && colon < 0) colon = i;
    end
    if (equal < 0) return text;
    if (colon < 0) begin
      first = to_int(text.substr(equal + 1, text.len() - 1));
    end else begin
      first = to_int(text.substr(equal + 1, colon - 1));
      second = to_int(text.substr(colon + 1, text.len() - 1));
    end
    return text.substr(0, equal - 1);
  endfunction

  function automatic bit has_flag(string flag);
    for (int t = 1; t < tokens.size(); t++) if (tokens[t] == flag) return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_scenario();
    int    file;
    string line;
    int    number;
    file = $fopen({case_dir, "/scenario.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/scenario.txt", case_dir));
      finish_run();
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      tokenize(line);
      if (tokens.size() == 0) continue;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
        line = line.substr(0, line.len() - 2);
      step_text.push_back(line);
      step_line.push_back(number);
    end
    $fclose(file);
    in_scenario = 1'b1;
    for (int i = 0; i < step_text.size(); i++) begin
      pc = i;
      tokenize(step_text[i]);
      if (tokens[0] == "beams" && to_int(tokens[1]) != BEAMS)
        fail($sformatf("the run needs BEAMS_PER_PORT %s, and the bench instantiates the default %0d", tokens[1],
                       BEAMS));
      if (tokens[0] == "symbol" && has_flag("nocheck")) nocheck_tag[to_int(tokens[1]) * 16 + to_int(tokens[2])] = 1;
      if (!(tokens[0] inside {"beams", "source", "stage", "config", "clear", "symbol", "reset", "idle", "timing",
                              "errors", "repeat", "end"}))
        fail({"unknown directive ", tokens[0]});
    end
    in_scenario = 1'b0;
    pc = 0;
  endtask

  task automatic read_hex(string name, int width, ref logic [63:0] beats [$]);
    int          file;
    string       line;
    logic [63:0] value;
    file = $fopen({case_dir, "/", name}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s", case_dir, name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      tokenize(line);
      if (tokens.size() == 0) continue;
      if (tokens.size() != 1 || tokens[0].len() != (width + 3) / 4 || $sscanf(tokens[0], "%h", value) != 1) begin
        fail($sformatf("unreadable line \"%s\" in %s", tokens[0], name));
        break;
      end
      beats.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic read_table(int which);
    int           file;
    string        line;
    int           words;
    logic [127:0] value;
    file = $fopen($sformatf("%s/table%0d.hex", case_dir, which), "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/table%0d.hex", case_dir, which));
      return;
    end
    words = 0;
    while ($fgets(line, file) > 0) begin
      tokenize(line);
      if (tokens.size() == 0) continue;
      if (words >= 256 || tokens.size() != 1 || tokens[0].len() != 32 || $sscanf(tokens[0], "%h", value) != 1) begin
        fail($sformatf("unreadable line \"%s\" in table%0d.hex", tokens[0], which));
        break;
      end
      expect_table[which][words] = value;
      words++;
    end
    $fclose(file);
    if (words != 256) fail($sformatf("table%0d.hex has %0d words, not 256", which, words));
  endtask

  function automatic int summary_value(string text);
    if (text == "-") return -1;
    return to_int(text);
  endfunction

  task automatic read_summary();
    int    file;
    string line;
    int    totals [3];
    file = $fopen({case_dir, "/summary.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/summary.txt", case_dir));
      return;
    end
    totals = '{-1, -1, -1};
    while ($fgets(line, file) > 0) begin
      tokenize(line);
      if (tokens.size() == 0) continue;
      parse_error = 1'b0;
      case (tokens[0])
        "beams_per_port": if (to_int(tokens[1]) != BEAMS) fail("summary.txt is for another BEAMS_PER_PORT");
        "sel_beats": totals[SEL] = to_int(tokens[1]);
        "est_beats": totals[EST] = to_int(tokens[1]);
        "stat_beats": totals[STAT] = to_int(tokens[1]);
        "source_beats": summary_source_line = to_int(tokens[3]);
        "symbol": begin
          if (tokens.size() != 22) fail({"summary line with a wrong column count: ", line});
          else begin
            summary_line.push_back(to_int(tokens[1]));
            summary_slot.push_back(to_int(tokens[2]));
            summary_symbol.push_back(to_int(tokens[3]));
            summary_strobe.push_back(to_int(tokens[4]));
            summary_dmrs.push_back(summary_value(tokens[6]));
            summary_table.push_back(summary_value(tokens[7]));
            summary_subcarriers.push_back(to_int(tokens[12]));
            summary_selecting.push_back(to_int(tokens[13]));
            summary_beats[SEL].push_back(to_int(tokens[14]));
            summary_beats[EST].push_back(to_int(tokens[15]));
            summary_beats[STAT].push_back(to_int(tokens[16]));
            summary_irq.push_back(to_int(tokens[17]));
          end
        end
        default: ;
      endcase
      if (parse_error) fail({"unreadable summary line: ", line});
    end
    $fclose(file);
    summary_count = summary_line.size();
    for (int k = summary_count - 1; k >= 0 && summary_dmrs[k] != 1; k--) if (summary_strobe[k] == 1) idle_summary = k;
    for (int k = 0; k < summary_count; k++) if (summary_dmrs[k] == 1) last_dmrs_summary = k;
    if (totals[SEL] != expect_sel.size() || totals[EST] != expect_est.size() || totals[STAT] != expect_stat.size())
      fail("summary.txt and the hex files disagree on the beat counts");
  endtask

  // ---------------------------------------------------------------------------------------------
  // OUTPUT CHECKING

  function automatic int beat_tag(int stream, logic [63:0] beat);
    case (stream)
      SEL: return int'(beat[37:33]) * 16 + int'(beat[41:38]);
      EST: return int'(beat[51:47]) * 16 + int'(beat[55:52]);
      default: return int'(beat[41:37]) * 16 + int'(beat[45:42]);
    endcase
  endfunction

  function automatic string beat_text(int stream, logic [63:0] beat);
    case (stream)
      SEL: return $sformatf("sel %011h (slot %0d symbol %0d subband %0d port %0d rank %0d beam %0d code %0d)",
                            beat[41:0], beat[37:33], beat[41:38], beat[32:28], beat[27:26], beat[25:22],
                            beat[21:16], beat[15:0]);
      EST: return $sformatf("est %014h (slot %0d symbol %0d subband %0d port %0d rank %0d prb %0d I %0d Q %0d)",
                            beat[55:0], beat[51:47], beat[55:52], beat[46:42], beat[41:40], beat[39:36],
                            beat[35:32], $signed(beat[15:0]), $signed(beat[31:16]));
      default: return $sformatf("stat %012h (slot %0d symbol %0d subband %0d port %0d rank %0d beam %0d exp %0d code %0d)",
                                beat[45:0], beat[41:37], beat[45:42], beat[32:28], beat[27:26], beat[25:22],
                                beat[21:16], beat[36:33], beat[15:0]);
    endcase
  endfunction

  function automatic int expected_size(int stream);
    case (stream)
      SEL: return expect_sel.size();
      EST: return expect_est.size();
      default: return expect_stat.size();
    endcase
  endfunction

  function automatic logic [63:0] expected_beat(int stream, int index);
    case (stream)
      SEL: return expect_sel[index];
      EST: return expect_est[index];
      default: return expect_stat[index];
    endcase
  endfunction

  function automatic void check_beat(int stream, logic [63:0] beat);
    int index;
    if (nocheck_tag[beat_tag(stream, beat)]) begin
      skipped[stream]++;
      return;
    end
    index = next_beat[stream];
    next_beat[stream]++;
    if (index >= expected_size(stream))
      fail($sformatf("beat %0d is beyond the %0d expected: got %s", index, expected_size(stream),
                     beat_text(stream, beat)));
    else if (expected_beat(stream, index) != beat)
      fail($sformatf("beat %0d: expected %s, got %s", index, beat_text(stream, expected_beat(stream, index)),
                     beat_text(stream, beat)));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // ANTENNA SOURCES

  function automatic void load_tone(int panel, int amplitude);
    for (int a = 0; a < 16; a++) begin
      drive_tone_i[panel][a] = tone_cos(amplitude, (a * tone_beam(panel)) % 16);
      drive_tone_q[panel][a] = tone_sin(amplitude, (a * tone_beam(panel)) % 16);
    end
  endfunction

  // Next beat of a panel's generator; beat is the beat's index in the symbol
  function automatic logic [63:0] source_beat(int panel, int beat, int noise);
    logic [31:0] first_draw;
    logic [31:0] second_draw;
    int          b;
    b = beat % 8;
    first_draw = xorshift32(drive_state[panel]);
    second_draw = xorshift32(first_draw);
    drive_state[panel] = second_draw;
    return {antenna(second_draw, noise, drive_tone_i[panel][2 * b + 1], drive_tone_q[panel][2 * b + 1]),
            antenna(first_draw, noise, drive_tone_i[panel][2 * b], drive_tone_q[panel][2 * b])};
  endfunction

  function automatic void start_job(int panel, int job);
    drive_job[panel] = job;
    drive_beat[panel] = 0;
    drive_state[panel] = symbol_seed(job_seed[job], panel, job_slot[job], job_symbol[job]);
    load_tone(panel, job_tone[job]);
  endfunction

  // The bench's source against the model's first beats, before any panel uses it
  task automatic check_source(int slot_number, int symbol_number);
    int mismatches;
    if (expect_source.size() != 4 * 96) begin
      fail($sformatf("source.hex has %0d beats, not 384", expect_source.size()));
      return;
    end
    mismatches = 0;
    for (int p = 0; p < PANELS; p++) begin
      logic [31:0] saved_state;
      int          saved_i [16];
      int          saved_q [16];
      saved_state = drive_state[p];
      saved_i = drive_tone_i[p];
      saved_q = drive_tone_q[p];
      drive_state[p] = symbol_seed(source_seed, p, slot_number, symbol_number);
      load_tone(p, source_tone);
      for (int b = 0; b < 96; b++) begin
        logic [63:0] beat;
        beat = source_beat(p, b, source_noise);
        if (beat != expect_source[96 * p + b]) begin
          if (mismatches < 4)
            fail($sformatf("antenna source, panel %0d beat %0d: model %016h, bench %016h", p, b,
                           expect_source[96 * p + b], beat));
          mismatches++;
        end
      end
      drive_state[p] = saved_state;
      drive_tone_i[p] = saved_i;
      drive_tone_q[p] = saved_q;
    end
    source_checked = 1'b1;
    if (mismatches == 0) $display("bench: the antenna source gives the model's first 96 beats on every panel");
  endtask

  // ---------------------------------------------------------------------------------------------
  // PER-CYCLE BENCH: sources, readies, monitors and checks

  // The bench samples the ports ahead of an edge's updates, so the state after edge n shows at edge n + 1. After
  // the release the logic stays held while the release passes the synchronizer.
  function automatic bit core_logic_in_reset();
    return core_low_edges > core_acts || (core_high_edges <= SYNC_STAGES + 1 && core_last_low > core_acts);
  endfunction

  function automatic bit apb_logic_in_reset();
    return apb_low_edges > apb_acts || (apb_high_edges <= SYNC_STAGES + 1 && apb_last_low > apb_acts);
  endfunction

  function automatic void beat_accepted(int panel);
    int job;
    int beat;
    job = drive_job[panel];
    beat = drive_beat[panel];
    last_activity = cycle;
    if (job < 0) return;
    if (beat == 0) begin
      job_first_accept[job][panel] = cycle;
      job_first_time[job][panel] = $realtime;
      job_started[job][panel] = 1'b1;
    end
    if (beat > 0 && cycle - job_last_accept[job][panel] - 1 > job_stall[job][panel]) begin
      job_stall[job][panel] = cycle - job_last_accept[job][panel] - 1;
      job_stall_beat[job][panel] = beat;
    end
    job_last_accept[job][panel] = cycle;
    job_last_time[job][panel] = $realtime;
    job_accepted[job][panel] = beat + 1;
    if (job_dmrs[job] && beat < job_subcarriers[job] * 8) begin
      if ((beat + 1) % 1536 == 0 || beat + 1 == job_subcarriers[job] * 8) begin
        if (cycle > subband_end[job][beat / 1536]) subband_end[job][beat / 1536] = cycle;
      end
    end
    if (job == idle_job) begin
      if (beat == 0 && panel == 0) idle_first = cycle;
      if (beat + 1 == job_beats[job][panel] && panel == 0) idle_last = cycle;
    end
    drive_beat[panel] = beat + 1;
    if (drive_beat[panel] >= job_beats[job][panel]) drive_job[panel] = -1;
  endfunction

  // Takes the panel's next job once its start time has come; returns whether a beat can be offered
  function automatic bit next_job(int panel);
    while (drive_job[panel] < 0 && drive_next[panel] < job_count) begin
      int job;
      job = drive_next[panel];
      if (job < abort_below || job_beats[job][panel] == 0) begin
        job_started[job][panel] = 1'b1;
        drive_next[panel]++;
        continue;
      end
      if (cycle < job_start[job][panel]) return 1'b0;
      if (job_paced[job] && cycle < drive_last_paced[panel] + period_cycles) return 1'b0;
      if (job_paced[job]) drive_last_paced[panel] = cycle;
      start_job(panel, job);
      drive_next[panel]++;
    end
    return drive_job[panel] >= 0;
  endfunction

  function automatic bit random_percent(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  // Output beats against the model, the figures' monitors and the triggers of the ready stalls
  function automatic void monitor_outputs();
    if (sel_valid || est_valid || stat_valid) begin
      last_output = cycle;
      if (idle_first >= 0 && idle_last < 0) idle_output_cycles++;
    end
    if (sel_valid && sel_ready) begin
      int job;
      last_activity = cycle;
      check_beat(SEL, 64'(sel_data));
      job = tag_job[beat_tag(SEL, 64'(sel_data))];
      if (job >= 0 && job_selecting[job] && job_whole[job] && sel_data[32:28] < SUBBANDS) begin
        longint latency;
        latency = cycle - subband_end[job][sel_data[32:28]];
        if (latency > select_latency) select_latency = latency;
      end
    end
    if (est_valid && est_ready) begin
      last_activity = cycle;
      check_beat(EST, 64'(est_data));
      if (burst_open && est_data[55:42] == burst_tag) estimate_gap += gap_pending;
      burst_open = 1'b1;
      burst_tag = est_data[55:42];
      gap_pending = 0;
    end else if (est_ready && !est_valid) begin
      gap_pending++;
    end
    if (stat_valid && stat_ready) begin
      last_activity = cycle;
      check_beat(STAT, 64'(stat_data));
    end

    // A stall holds sel_ready inside a port's list while the sorter merges the next port, or est_ready from the
    // last subband of a symbol on past the next symbol's start
    if (stall_sel && sel_valid && sel_data[25:22] == 0 && sel_data[27:26] == 0 && sel_data[32:28] == 0
        && cycle >= sel_stall_until + 2000 && sel_stalls < 6) begin
      sel_stall_until = cycle + 2000;
      sel_stalls++;
    end
    if (stall_est && est_valid && est_stalls < 4 && est_data[55:42] != est_stall_tag) begin
      int job;
      job = tag_job[beat_tag(EST, 64'(est_data))];
      if (job >= 0 && int'(est_data[46:42]) == (job_subcarriers[job] / 12 - 1) / 16) begin
        est_stall_until = cycle + 4000;
        est_stall_tag = est_data[55:42];
        est_stalls++;
      end
    end
  endfunction

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges = apb_low_edges + 1;
      apb_high_edges = 0;
      apb_last_low = apb_low_edges;
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 1000) apb_high_edges = apb_high_edges + 1;
    end
    if (!rst_n) begin
      core_low_pedges = core_low_pedges + 1;
      core_high_pedges = 0;
    end else begin
      core_low_pedges = 0;
      if (core_high_pedges < 1000) core_high_pedges = core_high_pedges + 1;
    end
    if (apb_logic_in_reset() && !finished) begin
      if (apb_pready) fail("apb_pready high while the APB logic is in reset");
      if (irq) fail("irq high while the APB logic is in reset");
    end
  end

  // APB fields are read only with apb_psel
  initial begin
    forever begin
      @(posedge pclk);
      #1.0;
      if (junk && !apb_busy) begin
        apb_paddr = 12'($urandom);
        apb_pwdata = $urandom;
        apb_pwrite = 1'($urandom);
      end
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      core_last_low = core_low_edges;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges = core_high_edges + 1;
    end

    // Outputs hold their power-up state until the core reset has acted, and are not judged before
    if (core_low_edges > core_acts) outputs_defined = 1'b1;

    // Ports of logic in reset
    if (core_logic_in_reset() && !finished) begin
      for (int p = 0; p < PANELS; p++) if (ing_ready[p]) fail($sformatf("ing%0d_ready high in reset", p));
      if (sel_valid) fail("sel_valid high in reset");
      if (est_valid) fail("est_valid high in reset");
      if (stat_valid) fail("stat_valid high in reset");
    end

    // A beat once offered stays, unchanged, until it is taken
    if (outputs_defined && !core_logic_in_reset()) begin
      if (sel_held && !(sel_valid && sel_data == sel_last)) fail("sel beat changed or withdrawn before transfer");
      if (est_held && !(est_valid && est_data == est_last)) fail("est beat changed or withdrawn before transfer");
      if (stat_held && !(stat_valid && stat_data == stat_last)) fail("stat beat changed or withdrawn before transfer");
    end
    sel_held = outputs_defined && sel_valid && !sel_ready;
    est_held = outputs_defined && est_valid && !est_ready;
    stat_held = outputs_defined && stat_valid && !stat_ready;
    sel_last = sel_data;
    est_last = est_data;
    stat_last = stat_data;

    // Output beats
    if (outputs_defined) monitor_outputs();

    // Output readies
    sel_ready <= cycle >= sel_stall_until && random_percent(ready_percent[SEL]);
    est_ready <= cycle >= est_stall_until && cycle >= est_hold_until && random_percent(ready_percent[EST]);
    stat_ready <= random_percent(ready_percent[STAT]);

    // Antenna sources
    for (int p = 0; p < PANELS; p++) begin
      bit offered;
      offered = ing_valid[p];
      if (ing_valid[p] && ing_ready[p]) begin
        if (orphan_offered[p]) begin
          orphan_left[p]--;
          orphans_taken++;
          last_activity = cycle;
        end else if (lone_offered[p]) begin
          lone_tag[p] = -1;
          last_activity = cycle;
        end else begin
          beat_accepted(p);
        end
        offered = 1'b0;
      end
      // A source cut off by a core reset withdraws its beat once the panel is surely in reset
      if (drive_job[p] >= 0 && drive_job[p] < abort_below && core_logic_in_reset()) begin
        drive_job[p] = -1;
        offered = 1'b0;
      end
      if (!offered) begin
        orphan_offered[p] = 1'b0;
        lone_offered[p] = 1'b0;
        if (orphan_left[p] > 0 && drive_job[p] < 0 && drive_next[p] >= job_count) begin
          // A one-beat symbol whose slot no strobe names
          orphan_offered[p] = 1'b1;
          ing_valid[p] <= 1'b1;
          ing_first[p] <= 1'b1;
          ing_slot[p] <= 5'd31;
          ing_symbol[p] <= 4'(cycle);
          ing_data[p] <= {$urandom, $urandom};
        end else if (lone_tag[p] >= 0 && cycle >= lone_cycle[p] && drive_job[p] < 0
                     && drive_next[p] >= job_count) begin
          lone_offered[p] = 1'b1;
          ing_valid[p] <= 1'b1;
          ing_first[p] <= 1'b1;
          ing_slot[p] <= 5'(lone_tag[p] / 16);
          ing_symbol[p] <= 4'(lone_tag[p] % 16);
          ing_data[p] <= {$urandom, $urandom};
        end else if (next_job(p) && !(p == gap_panel && random_percent(gap_percent))) begin
          int job;
          job = drive_job[p];
          ing_valid[p] <= 1'b1;
          ing_first[p] <= drive_beat[p] == 0;
          ing_data[p] <= source_beat(p, drive_beat[p], job_noise[job]);
          if (drive_beat[p] == 0 || !junk) begin
            ing_slot[p] <= 5'(job_slot[job]);
            ing_symbol[p] <= 4'(job_symbol[job]);
          end else begin
            ing_slot[p] <= 5'($urandom);
            ing_symbol[p] <= 4'($urandom);
          end
        end else begin
          ing_valid[p] <= 1'b0;
          if (junk) begin
            ing_first[p] <= 1'($urandom);
            ing_slot[p] <= 5'($urandom);
            ing_symbol[p] <= 4'($urandom);
            ing_data[p] <= {$urandom, $urandom};
          end
        end
      end
    end

    // Timer strobe; its fields are read only with it
    if (strobe_request) begin
      tmr_strobe <= 1'b1;
      tmr_slot <= 5'(strobe_slot);
      tmr_symbol <= 4'(strobe_symbol);
      strobe_request = 1'b0;
      last_strobe = cycle;
      last_activity = cycle;
      if (est_hold_cycles >= 0) est_hold_until = cycle + est_hold_cycles;
      est_hold_cycles = -1;
    end else begin
      tmr_strobe <= 1'b0;
      if (junk) begin
        tmr_slot <= 5'($urandom);
        tmr_symbol <= 4'($urandom);
      end
    end

    // Watchdog
    if (!finished && (cycle > watchdog_limit || cycle - last_activity > 100_000)) begin
      fail($sformatf("watchdog: nothing moved since cycle %0d", last_activity));
      finish_run();
    end
    if (!finished && errors >= max_errors) begin
      $display("bench: stopped after %0d failures", errors);
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // APB MASTER

  // How the APB side must see the core: 1 surely in reset, 0 surely running, 2 either
  function automatic int core_view();
    if (core_low_pedges >= 5) return 1;
    if (core_high_pedges >= 8) return 0;
    return 2;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    apb_busy = 1'b1;
    if ($realtime != apb_free_at) begin
      @(posedge pclk);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to 0x%03h never ends", address));
        finish_run();
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    irq_at_complete = irq;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    apb_free_at = $realtime;
    last_activity = cycle;
    if (waits > 0 && address != ADDR_TABLE_DATA0)
      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit          slverr;
    apb_access(1'b1, address, wdata, unused, slverr);
    if (slverr) fail($sformatf("APB write to 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    apb_access(1'b0, address, 32'd0, rdata, slverr);
    if (slverr) fail($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  // Polls STATUS until the core is out of reset and no transfer is busy
  task automatic wait_transfer();
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b00) break;
      polls++;
      if (polls > 500) begin
        fail("STATUS stays busy or in reset");
        finish_run();
      end
    end
    transfer_outstanding = 1'b0;
  endtask

  // A COMMIT write refused while the APB side may still see the core in reset is written again
  task automatic commit_write(input logic [31:0] value);
    logic [31:0] unused;
    bit          slverr;
    int          tries;
    tries = 0;
    forever begin
      int view;
      view = core_view();
      apb_access(1'b1, ADDR_COMMIT, value, unused, slverr);
      if (!slverr) break;
      if (view == 0 && core_view() == 0) fail("COMMIT write ended with pslverr while the core runs");
      tries++;
      if (tries > 50) begin
        fail("COMMIT write refused again and again");
        break;
      end
    end
    commit_done_cycle = cycle;
  endtask

  // ---------------------------------------------------------------------------------------------
  // CONFIGURATION

  localparam logic [31:0] STAGED_RESET [6] = '{32'h0004_0111, 32'd0, 32'd0, 32'd0, 32'h0000_0203, 32'd0};
  localparam logic [31:0] STAGED_MASK [6] = '{32'h0007_01FF, 32'h0000_3FFF, 32'hFFFF_FFFF, 32'h0000_0003,
                                              32'h0000_070F, 32'h0000_0001};

  function automatic logic [11:0] staged_address(int index);
    return ADDR_CARRIER + 12'(4 * index);
  endfunction

  // Register index, low bit and width of a staging field
  function automatic bit field_place(string name, output int index, output int low, output int width);
    case (name)
      "nprb": begin index = 0; low = 0; width = 9; end
      "ports": begin index = 0; low = 16; width = 3; end
      "mask": begin index = 1; low = 0; width = 14; end
      "nid0": begin index = 2; low = 0; width = 16; end
      "nid1": begin index = 2; low = 16; width = 16; end
      "scid": begin index = 3; low = 0; width = 1; end
      "group": begin index = 3; low = 1; width = 1; end
      "eshift": begin index = 4; low = 0; width = 4; end
      "ashift": begin index = 4; low = 8; width = 3; end
      "enable": begin index = 5; low = 0; width = 1; end
      default: begin index = 0; low = 0; width = 0; return 1'b0; end
    endcase
    return 1'b1;
  endfunction

  // Read-modify-write of the named staging fields; the read also checks the staging register
  task automatic write_fields();
    logic [31:0] updated [6];
    logic [31:0] named [6];
    bit          dirty [6];
    updated = staged;
    for (int r = 0; r < 6; r++) begin
      dirty[r] = 1'b0;
      named[r] = '0;
    end
    for (int t = 1; t < tokens.size(); t++) begin
      int          index;
      int          low;
      int          width;
      logic [31:0] field;
      if (tokens[t] == "atstrobe") continue;
      if (t + 1 >= tokens.size() || !field_place(tokens[t], index, low, width)) begin
        fail({"bad field ", tokens[t]});
        continue;
      end
      field = ((32'd1 << width) - 1) << low;
      updated[index] = (updated[index] & ~field) | ((32'(to_int(tokens[t + 1])) << low) & field);
      named[index] |= field;
      dirty[index] = 1'b1;
      t++;
    end
    for (int r = 0; r < 6; r++) begin
      if (dirty[r]) begin
        if (named[r] != STAGED_MASK[r]) apb_expect(staged_address(r), STAGED_MASK[r], staged[r]);
        apb_write(staged_address(r), updated[r]);
        staged[r] = updated[r];
      end
    end
  endtask

  task automatic check_staged();
    for (int r = 0; r < 6; r++) apb_expect(staged_address(r), STAGED_MASK[r], staged[r]);
  endtask

  task automatic do_config();
    bit reset_inside;
    bit commit_follows;
    reset_inside = 1'b0;
    commit_follows = 1'b0;
    if (pc + 1 < step_text.size()) begin
      tokenize(step_text[pc + 1]);
      reset_inside = tokens[0] == "reset" && has_flag("during=commit");
      commit_follows = tokens[0] == "config" && !has_flag("atstrobe");
      tokenize(step_text[pc]);
    end

    // A reset placed inside this transfer comes, like any reset, after the earlier symbols' outputs
    if (reset_inside) drain();
    write_fields();
    if (transfer_outstanding) busy_commits++;
    commit_write(32'd1);
    if (has_flag("atstrobe")) begin
      atstrobe_delay = ATSTROBE_STEP * atstrobe_count;
      atstrobe_count++;
      transfer_outstanding = 1'b1;
      return;
    end

    // A commit that follows at once is written while this transfer is busy, and is taken when it ends
    if (reset_inside || commit_follows) transfer_outstanding = 1'b1;
    else wait_transfer();
  endtask

  task automatic do_clear();
    commit_write(32'd2);
    wait_transfer();
    clear_pending = 1'b1;
  endtask

  // Cycles from the end of a COMMIT write to the STATUS read that finds the transfer over; an upper bound
  task automatic measure_transfer();
    logic [31:0] status;
    commit_write(32'd1);
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[1]) break;
    end
    transfer_cycles = int'(cycle - commit_done_cycle);
  endtask

  // ---------------------------------------------------------------------------------------------
  // SYMBOLS

  function automatic bit all_jobs_done();
    for (int p = 0; p < PANELS; p++) begin
      if (drive_job[p] >= 0 || drive_next[p] < job_count) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit outputs_of_earlier_symbols_in();
    for (int s = 0; s < 3; s++) if (next_beat[s] < beats_before[s]) return 1'b0;
    return 1'b1;
  endfunction

  // Every panel has taken its last beat and every output beat has been transferred
  task automatic drain();
    while (!(all_jobs_done() && outputs_of_earlier_symbols_in()
             && cycle - last_output >= (unsettled_nocheck ? QUIET_CYCLES : 20))) begin
      if (all_jobs_done() && cycle - last_output > MISSING_CYCLES && cycle - est_hold_until > MISSING_CYCLES
          && cycle - est_stall_until > MISSING_CYCLES && cycle - sel_stall_until > MISSING_CYCLES) begin
        fail($sformatf("outputs missing: sel %0d, est %0d, stat %0d of %0d, %0d, %0d beats came", next_beat[SEL],
                       next_beat[EST], next_beat[STAT], beats_before[SEL], beats_before[EST], beats_before[STAT]));
        break;
      end
      @(posedge clk);
    end
    unsettled_nocheck = 1'b0;
  endtask

  task automatic strobe(int slot_number, int symbol_number);
    strobe_slot = slot_number;
    strobe_symbol = symbol_number;
    strobe_request = 1'b1;
    while (strobe_request) @(posedge clk);
  endtask

  task automatic add_job(int summary, longint earliest);
    int job;
    bit dmrs;
    int beats;
    job = job_count;
    if (job >= MAX_JOBS) begin
      fail("too many symbols");
      finish_run();
    end
    dmrs = summary_dmrs[summary] == 1;
    job_slot[job] = summary_slot[summary];
    job_symbol[job] = summary_symbol[summary];
    job_dmrs[job] = dmrs;
    job_selecting[job] = summary_selecting[summary] > 0;
    job_subcarriers[job] = summary_subcarriers[summary];
    job_seed[job] = source_seed;
    job_noise[job] = source_noise;
    job_tone[job] = source_tone;
    job_whole[job] = dmrs;
    beats = (dmrs || (full_length && summary > last_dmrs_summary)) ? summary_subcarriers[summary] * 8 : SHORT_BEATS;
    job_paced[job] = period_cycles > 0 && beats > SHORT_BEATS;
    for (int p = 0; p < PANELS; p++) begin
      job_beats[job][p] = beats;
      job_start[job][p] = earliest + (p == hold_panel ? hold_cycles : 0);
      job_started[job][p] = 1'b0;
      job_accepted[job][p] = 0;
      job_first_accept[job][p] = 0;
      job_last_accept[job][p] = 0;
      job_stall[job][p] = 0;
      job_stall_beat[job][p] = 0;
      job_first_time[job][p] = 0.0;
      job_last_time[job][p] = 0.0;
    end
    for (int s = 0; s < SUBBANDS; s++) subband_end[job][s] = 0;
    for (int t = 3; t < tokens.size(); t++) begin
      int    a;
      int    b;
      string key;
      key = split_flag(tokens[t], a, b);
      if (key == "lost") begin
        for (int p = 0; p < PANELS; p++) job_beats[job][p] = 0;
        job_whole[job] = 1'b0;
      end else if (key == "drop") begin
        job_beats[job][a] = 0;
        job_whole[job] = 1'b0;
      end else if (key == "cut") begin
        job_beats[job][a] = b * 8;
        job_whole[job] = 1'b0;
      end else if (key == "extra") begin
        job_beats[job][a] += b;
        job_whole[job] = 1'b0;
      end
    end
    for (int p = 0; p < PANELS; p++) if (job_beats[job][p] == 0) job_started[job][p] = 1'b1;
    if (figures && summary == idle_summary) idle_job = job;
    tag_job[job_slot[job] * 16 + job_symbol[job]] = job;
    job_count = job + 1;
  endtask

  task automatic do_symbol();
    int summary;
    int slot_number;
    int symbol_number;
    slot_number = to_int(tokens[1]);
    symbol_number = to_int(tokens[2]);
    summary = symbol_index;
    symbol_index++;
    if (summary >= summary_count || summary_line[summary] != step_line[pc] || summary_slot[summary] != slot_number
        || summary_symbol[summary] != symbol_number) begin
      fail("summary.txt does not match the scenario");
      finish_run();
    end

    if (summary_line[summary] == summary_source_line && !source_checked) check_source(slot_number, symbol_number);
    if (has_flag("nocheck")) unsettled_nocheck = 1'b1;

    if (preissued_step != pc) begin
      // A strobe waits for the first beat of the symbol one strobe (with lag) or two strobes earlier, or as many
      // as a timing directive says
      if (summary_strobe[summary] != 0) begin
        int back;
        back = lag ? 1 : strobes_back;
        if (strobed_jobs.size() >= back) begin
          int earlier;
          earlier = strobed_jobs[strobed_jobs.size() - back];
          for (int p = 0; p < PANELS; p++)
            while (!job_started[earlier][p] && earlier >= abort_below) @(posedge clk);
        end
        while (cycle < last_strobe + strobe_spacing) @(posedge clk);
        // Two tables serve two slots in flight: a slot start waits for every beat of the slots before the
        // previous one, whose table it takes over
        if (!core_has_record || slot_number != last_record_slot) begin
          while (next_beat[SEL] < slot_start_beats[SEL] || next_beat[EST] < slot_start_beats[EST]
                 || next_beat[STAT] < slot_start_beats[STAT])
            @(posedge clk);
          slot_start_beats = beats_before;
        end
        core_has_record = 1'b1;
        last_record_slot = slot_number;
        if (clear_pending) begin
          while (next_beat[SEL] < beats_before[SEL]) @(posedge clk);
          repeat (20) @(posedge clk);
          clear_pending = 1'b0;
        end
        if (atstrobe_delay >= 0) begin
          while (cycle < commit_done_cycle + atstrobe_delay) @(posedge clk);
          atstrobe_delay = -1;
        end else if (transfer_outstanding) begin
          wait_transfer();
        end
        strobe(slot_number, symbol_number);
        strobed_jobs.push_back(job_count);
        add_job(summary, cycle + lead_cycles);
      end else begin
        add_job(summary, cycle);
      end
    end
    preissued_step = -1;

    if (summary_dmrs[summary] == 1 && summary_strobe[summary] != 0 && summary_selecting[summary] > 0 &&
        summary_table[summary] >= 0)
      table_bit = summary_table[summary];
    beats_prior = beats_before;
    for (int s = 0; s < 3; s++) beats_before[s] += summary_beats[s][summary];
    irq_expected |= summary_irq[summary];
  endtask

  // ---------------------------------------------------------------------------------------------
  // RESETS

  // A symbol sent without a strobe right after a core reset is offered while the reset is still on
  task automatic preissue_after_reset(longint earliest);
    if (pc + 1 < step_text.size()) begin
      tokenize(step_text[pc + 1]);
      if (tokens[0] == "symbol" && has_flag("nostrobe") && symbol_index < summary_count) begin
        add_job(symbol_index, earliest);
        preissued_step = pc + 1;
      end
    end
    tokenize(step_text[pc]);
  endtask

  task automatic probe_core_reset();
    logic [31:0] data;
    bit          slverr;
    while (core_low_pedges < 5 || apb_busy) @(posedge pclk);

    // The fetch under way at the assertion returns the word or ends with pslverr, changing nothing
    if (fetch_error) begin
      fetches_cut++;
      if (fetch_data != 32'd0) fail($sformatf("a TABLE_DATA0 read cut off by a core reset gave 0x%08h", fetch_data));
      for (int i = 0; i < 3; i++) begin
        apb_read(ADDR_TABLE_DATA0 + 12'(4 * (i + 1)), data);
        if (data != fetched_high[i])
          fail($sformatf("TABLE_DATA%0d changed from 0x%08h to 0x%08h under a cut-off fetch", i + 1,
                         fetched_high[i], data));
      end
    end
    apb_read(ADDR_STATUS, data);
    if (!data[0]) fail("STATUS[0] is clear during a core reset");
    apb_access(1'b1, ADDR_COMMIT, 32'd1, data, slverr);
    if (!slverr) fail("COMMIT write during a core reset ended without pslverr");
    apb_access(1'b0, ADDR_TABLE_DATA0, 32'd0, data, slverr);
    if (!slverr) fail("TABLE_DATA0 read during a core reset ended without pslverr");
  endtask

  task automatic do_reset();
    bit    core;
    bit    apb;
    int    kind;
    int    core_length;
    bit    probe;
    core = tokens[1] != "apb";
    apb = tokens[1] != "core";
    kind = tokens[1] == "core" ? 0 : tokens[1] == "apb" ? 1 : 2;
    core_length = CORE_RESET_MIN;
    probe = 1'b0;

    // Placement
    if (has_flag("during=commit")) begin
      while (cycle < commit_done_cycle + commit_resets[kind]) @(posedge clk);
      commit_resets[kind]++;
    end else if (has_flag("during=symbol")) begin
      int job;
      int goal;
      int total;
      job = job_count - 1;
      total = 2;
      for (int p = 0; p < PANELS; p++) if (job_beats[job][p] > total) total = job_beats[job][p];
      goal = (total > 1536 + 400) ? 1536 + 300 : total / 2;
      if (seeded) goal = 1 + int'($urandom_range(total - 2));
      forever begin
        int most;
        most = 0;
        for (int p = 0; p < PANELS; p++) if (job_accepted[job][p] > most) most = job_accepted[job][p];
        if (most >= goal && next_beat[SEL] >= beats_prior[SEL] && next_beat[EST] >= beats_prior[EST]
            && next_beat[STAT] >= beats_prior[STAT])
          break;
        @(posedge clk);
      end
    end else begin
      drain();
      if (apb) begin
        repeat (20) @(posedge pclk);
        check_irq(irq_expected, 1'b0);
      end

      // A core reset between symbols is long enough to look at the APB side during it
      if (core && !apb) begin
        probe = 1'b1;
        core_length = 400;
      end
    end

    // A core reset between symbols comes right after the setup of a TABLE_DATA0 read, which then waits for the
    // core as the reset reaches the APB side
    if (probe) begin
      for (int i = 0; i < 3; i++) apb_read(ADDR_TABLE_DATA0 + 12'(4 * (i + 1)), fetched_high[i]);
      fork
        apb_access(1'b0, ADDR_TABLE_DATA0, 32'd0, fetch_data, fetch_error);
      join_none
      do @(posedge pclk); while (!(apb_psel && !apb_penable));
    end

    // Assertion between clock edges
    @(posedge clk);
    #0.37;
    if (core) begin
      rst_n = 1'b0;
      abort_below = job_count;
      strobed_jobs.delete();
      core_has_record = 1'b0;
      table_bit = 1;
      preissue_after_reset(cycle + 10);
    end
    if (apb) begin
      presetn = 1'b0;
      staged = STAGED_RESET;
      irq_enable_value = 0;
      irq_expected = 0;
      irq_since_check = 0;
    end
    transfer_outstanding = 1'b0;
    atstrobe_delay = -1;

    fork
      begin
        if (core) begin
          longint release_cycle;
          release_cycle = cycle + core_length;
          if (probe) probe_core_reset();
          if (cycle > release_cycle) fail("the core reset is too short for the APB probe");
          while (cycle < release_cycle) @(posedge clk);
          #0.37;
          rst_n = 1'b1;
        end
      end
      begin
        if (apb) begin
          repeat (APB_RESET_MIN) @(posedge pclk);
          #1.3;
          presetn = 1'b1;
        end
      end
    join

    // With the core reset alone, a STATUS read has its setup in the first pclk edge after rst_n rises, when the
    // release has not yet passed the synchronizer; its access phase ends just as the release is seen
    if (core && !apb) begin
      logic [31:0] data;
      bit          slverr;
      apb_free_at = $realtime;
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, slverr);
      if (slverr || !data[0]) fail($sformatf("STATUS read in the first pclk cycle after rst_n rose gave 0x%08h", data));
    end else begin
      @(posedge pclk);
    end

    // First accesses in the first cycle after the release is seen
    if (apb) begin
      logic [31:0] data;
      bit          slverr;
      apb_access(1'b0, ADDR_ID, 32'd0, data, slverr);
      if (slverr || data != ID_VALUE) fail($sformatf("first read after the APB reset gave 0x%08h", data));
      apb_expect(ADDR_IRQ_STATUS, 32'h1F, 32'd0);
      apb_expect(ADDR_ERR_COUNT, 32'hFFFF, 32'd0);
      check_staged();
      apb_write(ADDR_IRQ_ENABLE, 32'h1F);
      irq_enable_value = 32'h1F;
    end else begin
      logic [31:0] data;
      bit          slverr;
      apb_access(1'b0, ADDR_TABLE_DATA0, 32'd0, data, slverr);
      if (slverr && core_view() == 0) fail("TABLE_DATA0 read after the core reset ended with pslverr");
    end
    wait_transfer();
    repeat (4) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // CHECKS OVER APB

  // IRQ_STATUS against the model's bits, the irq pin, ERR_COUNT, and the write-one-to-clear
  task automatic check_irq(int expected, bit clear);
    logic [31:0] status;
    logic [31:0] count;
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[4:0] != 5'(expected))
      fail($sformatf("IRQ_STATUS is 0x%02h, the model's 0x%02h", status[4:0], expected));
    if (irq != ((status[4:0] & 5'(irq_enable_value)) != 0))
      fail($sformatf("irq is %0d with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", irq, status[4:0], irq_enable_value));
    apb_read(ADDR_ERR_COUNT, count);
    if ((status[4:0] == 0) != (count[15:0] == 0))
      fail($sformatf("ERR_COUNT is %0d with IRQ_STATUS 0x%02h", count[15:0], status[4:0]));
    if (clear && status[4:0] != 0) begin
      apb_write(ADDR_IRQ_STATUS, {27'd0, status[4:0]});
      apb_expect(ADDR_IRQ_STATUS, 32'h1F, 32'd0);
      repeat (2) @(posedge pclk);
      if (irq) fail("irq stays high after IRQ_STATUS was cleared");
    end
  endtask

  task automatic check_tables();
    logic [31:0] status;
    int          words;
    apb_read(ADDR_STATUS, status);
    if (int'(status[2]) != table_bit) fail($sformatf("STATUS[2] names table %0d, the model's %0d", status[2],
                                                     table_bit));
    words = 0;
    for (int which = 0; which < 2; which++) begin
      for (int address = 0; address < 256; address++) begin
        logic [127:0] word;
        if (expect_table[which][address] == '1 || words >= table_words_limit) continue;
        apb_write(ADDR_TABLE_INDEX, {23'd0, 1'(which), 8'(address)});
        apb_read(ADDR_TABLE_DATA0, word[31:0]);
        apb_read(ADDR_TABLE_DATA0 + 12'h4, word[63:32]);
        apb_read(ADDR_TABLE_DATA0 + 12'h8, word[95:64]);
        apb_read(ADDR_TABLE_DATA0 + 12'hC, word[127:96]);
        words++;
        if (word != expect_table[which][address])
          fail($sformatf("table %0d word 0x%02h: expected %032h, got %032h", which, address,
                         expect_table[which][address], word));
      end
    end
    $display("bench: %0d table words read", words);
  endtask

  // Reset values, a read-only write and addresses outside the map
  task automatic check_registers();
    logic [31:0] data;
    bit          slverr;
    logic [11:0] unlisted [5];
    unlisted = '{12'h01C, 12'h034, 12'h03C, 12'h054, 12'hFFC};
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    check_staged();
    apb_expect(ADDR_COMMIT, 32'h1, 32'd0);
    apb_expect(ADDR_STATUS, 32'h7, 32'h4);
    apb_expect(ADDR_IRQ_STATUS, 32'h1F, 32'd0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1F, 32'd0);
    apb_expect(ADDR_ERR_COUNT, 32'hFFFF, 32'd0);
    apb_expect(ADDR_TABLE_INDEX, 32'h1FF, 32'd0);
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_write(ADDR_TABLE_INDEX, 32'h0000_01A5);
    apb_expect(ADDR_TABLE_INDEX, 32'h1FF, 32'h1A5);
    for (int i = 0; i < 5; i++) begin
      apb_access(1'b0, unlisted[i], 32'd0, data, slverr);
      if (!slverr || data != 32'd0)
        fail($sformatf("read of unlisted 0x%03h: pslverr %0d, data 0x%08h", unlisted[i], slverr, data));
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, data, slverr);
      if (!slverr) fail($sformatf("write to unlisted 0x%03h ended without pslverr", unlisted[i]));
    end
  endtask

  // ERR_COUNT against a scenario's count, once every beat is in and the events have reached the APB side
  task automatic check_error_total(int expected);
    logic [31:0] count;
    drain();
    settle_events();
    apb_read(ADDR_ERR_COUNT, count);
    if (count[15:0] != 16'(expected))
      fail($sformatf("ERR_COUNT is %0d, the scenario's %0d", count[15:0], expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // ERROR COUNT AND CLEARING WRITES
  // Panel 0 sends first beats whose slot no strobe names. Each is dropped with err_norecord in its own cycle,
  // so each counts one event.

  task automatic send_orphans(int count);
    orphan_left[0] = count;
    while (orphan_left[0] > 0) @(posedge clk);
  endtask

  // Events reach the APB side within two round trips of the event handshake
  task automatic settle_events();
    repeat (300) @(posedge clk);
    repeat (2) @(posedge pclk);
  endtask

  // One event against one clearing write of IRQ_STATUS, the write lead pclk cycles behind the beat. An event
  // captured before the write's edge is cleared by it, one captured in that edge or later stays set. irq
  // follows IRQ_STATUS, so its value as the write completes tells which. Returns whether the capture and the
  // write fell in one edge.
  task automatic clear_race(int lead, output bit met);
    logic [31:0] status;
    bit          irq_before;
    bit          irq_after;
    @(posedge pclk);
    #1.0;
    orphan_left[0] = 1;
    repeat (lead) @(posedge pclk);
    apb_write(ADDR_IRQ_STATUS, 32'h1F);
    irq_before = irq_at_complete;
    @(posedge pclk);
    irq_after = irq;
    met = !irq_before && irq_after;
    while (orphan_left[0] > 0) @(posedge clk);
    settle_events();
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[4:0] != {3'd0, !irq_before, 1'b0})
      fail($sformatf("an event captured %s the clearing write's edge left IRQ_STATUS 0x%02h", irq_before ? "before"
                     : "in or after", status[4:0]));
    if (status[4:0] != 0) begin
      apb_write(ADDR_IRQ_STATUS, {27'd0, status[4:0]});
      apb_expect(ADDR_IRQ_STATUS, 32'h1F, 32'd0);
    end
  endtask

  // RECORD ARRIVAL AGAINST A TAKE
  // Records of the last slot's symbols without DMRS, so that no output follows. Every panel queues four, X the
  // oldest, and panels 1 to 3 take their newest, which empties them. Then a fifth record Y is strobed, and panel
  // 0's first beat of X comes delay cycles behind the strobe. If Y arrives before the take, it finds the queue
  // full and drops X, so the beat finds no record: an overflow and a missing record. If it arrives in the take's
  // cycle or later, the take has freed an entry: no event. An overflow alone means that the take did not free
  // its entry first.

  task automatic send_lone(int first_panel, int last_panel, int tag);
    for (int p = first_panel; p <= last_panel; p++) begin
      lone_cycle[p] = 0;
      lone_tag[p] = tag;
    end
    for (int p = first_panel; p <= last_panel; p++) while (lone_tag[p] >= 0) @(posedge clk);
  endtask

  task automatic record_race(int slot_number, int symbols [5], int delay, output logic [4:0] status);
    logic [31:0] data;
    int          tags [5];
    for (int k = 0; k < 5; k++) tags[k] = slot_number * 16 + symbols[k];

    // Four records, then panels 1 to 3 empty
    for (int k = 0; k < 4; k++) begin
      strobe(slot_number, symbols[k]);
      repeat (20) @(posedge clk);
    end
    send_lone(1, PANELS - 1, tags[3]);
    repeat (4) @(posedge clk);

    // Strobe and beat, both sampled by the design delay edges apart
    @(posedge clk);
    #0.1;
    lone_cycle[0] = cycle + 1 + delay;
    lone_tag[0] = tags[0];
    strobe_slot = slot_number;
    strobe_symbol = symbols[4];
    strobe_request = 1'b1;
    while (strobe_request || lone_tag[0] >= 0) @(posedge clk);
    repeat (20) @(posedge clk);

    // Taking Y empties every queue
    send_lone(0, PANELS - 1, tags[4]);
    settle_events();
    apb_read(ADDR_IRQ_STATUS, data);
    status = data[4:0];
    if (status != 0) begin
      apb_write(ADDR_IRQ_STATUS, {27'd0, status});
      apb_expect(ADDR_IRQ_STATUS, 32'h1F, 32'd0);
    end
  endtask

  task automatic check_record_races();
    int          slot_number;
    int          symbols [5];
    int          found;
    int          first_drop;
    logic [4:0]  status;
    slot_number = last_record_slot;
    found = 0;
    for (int l = 0; l < 14 && found < 5; l++) begin
      if (!(staged[5][0] && staged[1][l])) begin
        symbols[found] = l;
        found++;
      end
    end
    if (found < 5) begin
      fail("the last configuration leaves fewer than five symbols without DMRS for the record races");
      return;
    end

    // Records left over from the scenario go with the first take of Y
    strobe(slot_number, symbols[4]);
    repeat (20) @(posedge clk);
    send_lone(0, PANELS - 1, slot_number * 16 + symbols[4]);
    settle_events();
    apb_write(ADDR_IRQ_STATUS, 32'h1F);

    first_drop = -1;
    for (int delay = 0; delay < RECORD_RACES; delay++) begin
      record_race(slot_number, symbols, delay, status);
      if (status != 5'h00 && status != 5'h03)
        fail($sformatf("a record strobed %0d cycles ahead of a take left IRQ_STATUS 0x%02h, not 0x00 or 0x03", delay,
                       status));
      if (status == 5'h03 && first_drop < 0) first_drop = delay;
      if (status == 5'h00 && first_drop >= 0)
        fail($sformatf("a take %0d cycles behind the strobe kept its record, one %0d cycles behind lost it", delay,
                       first_drop));
    end
    if (first_drop <= 0)
      fail("the sweep did not pass from takes that keep their record to takes that lose it");
    $display("bench: a fifth record overflows a full queue from a take %0d cycles behind its strobe on", first_drop);
  endtask

  // Clearing writes swept across event captures, ERR_COUNT counting exactly and then saturating
  task automatic check_error_count();
    logic [31:0] count;
    int          start;
    int          met_count;
    apb_read(ADDR_ERR_COUNT, count);
    start = int'(count[15:0]);
    met_count = 0;
    for (int i = 0; i < CLEAR_RACES; i++) begin
      bit met;
      clear_race(i % 6, met);
      if (met) met_count++;
    end
    if (met_count == 0) fail("no clearing write of IRQ_STATUS fell in the edge of an event capture");
    send_orphans(COUNTED_ORPHANS);
    settle_events();
    apb_expect(ADDR_ERR_COUNT, 32'hFFFF, 32'(start + orphans_taken));
    send_orphans(65536);
    settle_events();
    apb_expect(ADDR_ERR_COUNT, 32'hFFFF, 32'hFFFF);
    check_irq(32'h02, 1'b1);
    $display("bench: ERR_COUNT from %0d over %0d events to 65535; %0d of %0d clearing writes met an event capture",
             start, orphans_taken, met_count, CLEAR_RACES);
  endtask

  // ---------------------------------------------------------------------------------------------
  // SCENARIO

  // Bench timing from the next symbol on, in place of the run's options
  task automatic set_timing();
    for (int t = 1; t + 1 < tokens.size(); t += 2) begin
      string value;
      value = tokens[t + 1];
      case (tokens[t])
        "lag": lag = to_int(value) != 0;
        "lead": lead_cycles = to_int(value);
        "spacing": strobe_spacing = to_int(value);
        "ahead": strobes_back = to_int(value);
        "hold": void'(split_flag({"hold=", value}, hold_panel, hold_cycles));
        "gaps": void'(split_flag({"gaps=", value}, gap_panel, gap_percent));
        "est_hold": begin
          est_hold_cycles = to_int(value);
          est_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
        end
        default: fail({"unknown timing field ", tokens[t]});
      endcase
    end
    if (tokens.size() % 2 == 0) fail("timing field without a value");
  endtask

  task automatic run_steps();
    pc = 0;
    while (pc < step_text.size() && !finished) begin
      tokenize(step_text[pc]);
      parse_error = 1'b0;
      case (tokens[0])
        "beams": ;
        "source": begin
          for (int t = 1; t + 1 < tokens.size(); t += 2) begin
            if (tokens[t] == "seed") source_seed = to_int(tokens[t + 1]);
            else if (tokens[t] == "noise") source_noise = to_int(tokens[t + 1]);
            else if (tokens[t] == "tone") source_tone = to_int(tokens[t + 1]);
            else fail({"unknown source field ", tokens[t]});
          end
        end
        "stage": write_fields();
        "config": do_config();
        "clear": do_clear();
        "symbol": do_symbol();
        "reset": do_reset();
        "idle": begin
          while (!all_jobs_done()) @(posedge clk);
          repeat (to_int(tokens[1])) @(posedge clk);
        end
        "timing": set_timing();
        "errors": check_error_total(to_int(tokens[1]));
        "repeat": begin
          repeat_start.push_back(pc);
          repeat_left.push_back(to_int(tokens[1]));
        end
        "end": begin
          if (repeat_left.size() == 0) fail("end without repeat");
          else begin
            repeat_left[repeat_left.size() - 1]--;
            if (repeat_left[repeat_left.size() - 1] > 0) pc = repeat_start[repeat_start.size() - 1];
            else begin
              void'(repeat_left.pop_back());
              void'(repeat_start.pop_back());
            end
          end
        end
        default: fail({"unknown directive ", tokens[0]});
      endcase
      if (parse_error) fail("bad number");
      pc++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // FIGURES

  function automatic real window_edge(int job, bit first);
    real edge_time;
    edge_time = first ? 0.0 : 1.0e18;
    for (int p = 0; p < PANELS; p++) begin
      if (first && job_first_time[job][p] > edge_time) edge_time = job_first_time[job][p];
      if (!first && job_last_time[job][p] < edge_time) edge_time = job_last_time[job][p];
    end
    return edge_time;
  endfunction

  task automatic report_figures();
    longint span;
    int     full_job;
    span = -1;
    full_job = -1;
    for (int j = 0; j < job_count; j++) begin
      if (job_dmrs[j] && job_whole[j] && job_subcarriers[j] == 3276) begin
        for (int p = 0; p < PANELS; p++) begin
          longint this_span;
          this_span = job_last_accept[j][p] - job_first_accept[j][p] + 1;
          if (this_span > span) span = this_span;
          if (job_stall[j][p] > 0)
            $display("bench: slot %0d symbol %0d panel %0d: ingress span %0d, longest stall %0d cycles before beat %0d",
                     job_slot[j], job_symbol[j], p, this_span, job_stall[j][p], job_stall_beat[j][p]);
        end
        if (job_selecting[j]) full_job = j;
      end
    end
    $display("FIGURE ingress_cycles %0d", span);
    $display("FIGURE select_latency_cycles %0d", select_latency);
    $display("FIGURE estimate_gap_cycles %0d", estimate_gap);
    if (span != 26208) fail($sformatf("ingress_cycles is %0d, the specification's is 26208", span));
    if (select_latency < 0 || select_latency > 150)
      fail($sformatf("select_latency_cycles is %0d, the specification's limit is 150", select_latency));
    if (estimate_gap != 0) fail($sformatf("estimate_gap_cycles is %0d, it must be 0", estimate_gap));
    if (full_job < 0 || idle_job < 0) begin
      fail("the run has no full-carrier selecting symbol or no full-length symbol without DMRS after it");
      return;
    end
    $display("FIGURE full_start_ns %0d", $rtoi(window_edge(full_job, 1'b1)));
    $display("FIGURE full_end_ns %0d", $rtoi(window_edge(full_job, 1'b0)));
    $display("FIGURE idle_start_ns %0d", $rtoi(window_edge(idle_job, 1'b1)));
    $display("FIGURE idle_end_ns %0d", $rtoi(window_edge(idle_job, 1'b0)));
    if (idle_output_cycles != 0)
      fail($sformatf("the idle window has %0d cycles with an output valid", idle_output_cycles));
  endtask

  // ---------------------------------------------------------------------------------------------
  // SEQUENCE

  task automatic read_options();
    string text;
    int    value;
    if ($value$plusargs("junk=%d", value)) junk = value != 0;
    lag = $test$plusargs("lag");
    full_length = $test$plusargs("full");
    figures = $test$plusargs("figures");
    flood = $test$plusargs("flood");
    scan_reset = $test$plusargs("scan_reset");
    stall_sel = $test$plusargs("stall_sel");
    stall_est = $test$plusargs("stall_est");
    if ($value$plusargs("lead=%d", value)) lead_cycles = value;
    if ($value$plusargs("period=%d", value)) period_cycles = value;
    if ($value$plusargs("sel_ready=%d", value)) ready_percent[SEL] = value;
    if ($value$plusargs("est_ready=%d", value)) ready_percent[EST] = value;
    if ($value$plusargs("stat_ready=%d", value)) ready_percent[STAT] = value;
    if ($value$plusargs("watchdog=%d", value)) watchdog_limit = value;
    if ($value$plusargs("max_errors=%d", value)) max_errors = value;
    if ($value$plusargs("passes=%d", value)) passes = value;
    if ($value$plusargs("table_words=%d", value)) table_words_limit = value;
    if ($value$plusargs("hold=%s", text)) begin
      void'(split_flag({"hold=", text}, hold_panel, hold_cycles));
    end
    if ($value$plusargs("gaps=%s", text)) begin
      void'(split_flag({"gaps=", text}, gap_panel, gap_percent));
    end
    if ($value$plusargs("seed=%d", value)) begin
      bench_seed = value;
      seeded = 1'b1;
    end
    void'($urandom(bench_seed));
  endtask

  initial begin
    for (int i = 0; i < PANELS; i++) begin
      ing_valid[i] = 1'b0;
      ing_first[i] = 1'b0;
      ing_slot[i] = '0;
      ing_symbol[i] = '0;
      ing_data[i] = '0;
      drive_state[i] = 32'd1;
    end
    for (int i = 0; i < 512; i++) begin
      nocheck_tag[i] = 1'b0;
      tag_job[i] = -1;
    end
    staged = STAGED_RESET;
    slot_start_beats = '{0, 0, 0};
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    case_dir = {"tests/cases/", test_name};
    read_options();
    read_scenario();
    read_hex("sel.hex", 42, expect_sel);
    read_hex("est.hex", 56, expect_est);
    read_hex("stat.hex", 46, expect_stat);
    read_hex("source.hex", 64, expect_source);
    read_table(0);
    read_table(1);
    read_summary();
    if (errors > 0) finish_run();

    // Both resets together at their minimum length, from whatever state the design powered up in. With
    // +scan_reset they start in test mode, which bypasses the synchronizers; test mode ends once the
    // synchronizers hold the reset as well, so the release passes them as in every run.
    rst_n = 1'b0;
    presetn = 1'b0;
    if (scan_reset) begin
      test_mode = 1'b1;
      core_acts = CORE_BYPASS_ACTS;
      apb_acts = APB_BYPASS_ACTS;
    end
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        #0.37;
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_MIN) @(posedge pclk);
        #1.3;
        presetn = 1'b1;
      end
      begin
        if (scan_reset) begin
          while (core_low_edges <= CORE_RESET_ACTS || apb_low_edges <= APB_RESET_ACTS) @(posedge clk);
          #0.37;
          test_mode = 1'b0;
          core_acts = CORE_RESET_ACTS;
          apb_acts = APB_RESET_ACTS;
        end
      end
    join
    @(posedge pclk);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    wait_transfer();
    check_registers();
    measure_transfer();
    apb_write(ADDR_IRQ_ENABLE, 32'h1F);
    irq_enable_value = 32'h1F;

    // Every pass runs the whole scenario against the same expected files; the k-th pass puts its resets during
    // a commit k cycles after the COMMIT write
    for (int pass = 0; pass < passes && !finished; pass++) begin
      if (pass > 0) begin
        symbol_index = 0;
        beats_before = '{0, 0, 0};
        beats_prior = '{0, 0, 0};
        slot_start_beats = '{0, 0, 0};
        next_beat = '{0, 0, 0};
      end
      in_scenario = 1'b1;
      run_steps();
      if (repeat_left.size() != 0) fail("repeat without end");
      if (symbol_index != summary_count) fail("summary.txt lists more symbols than the scenario runs");
      drain();
      if (pass + 1 < passes) begin
        for (int s = 0; s < 3; s++) begin
          if (next_beat[s] != expected_size(s))
            fail($sformatf("pass %0d, %s: %0d beats checked, %0d expected", pass, s == SEL ? "sel" : s == EST ? "est"
                           : "stat", next_beat[s], expected_size(s)));
        end
      end
    end
    repeat (20) @(posedge pclk);
    check_irq(irq_expected, 1'b1);
    check_tables();
    for (int s = 0; s < 3; s++) begin
      if (next_beat[s] != expected_size(s))
        fail($sformatf("%s: %0d beats checked, %0d expected", s == SEL ? "sel" : s == EST ? "est" : "stat",
                       next_beat[s], expected_size(s)));
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (commit_resets[kind] > 8 && commit_resets[kind] <= transfer_cycles)
        fail($sformatf("%0d resets during a commit do not cover a transfer of %0d cycles", commit_resets[kind],
                       transfer_cycles));
    end
    $display("bench: a commit transfer takes at most %0d cycles; resets inside one: core %0d, apb %0d, both %0d",
             transfer_cycles, commit_resets[0], commit_resets[1], commit_resets[2]);
    if (stall_sel || stall_est) $display("bench: sel_ready held low %0d times, est_ready %0d times", sel_stalls, est_stalls);
    if (figures) report_figures();
    if (flood) begin
      check_record_races();
      check_error_count();
    end
    if (fetches_cut > 0 || busy_commits > 0)
      $display("bench: %0d table reads cut off by a core reset, %0d commits written behind a transfer", fetches_cut,
               busy_commits);
    finish_run();
  end

endmodule
