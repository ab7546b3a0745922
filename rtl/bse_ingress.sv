// Antenna port, symbol record queue, beat and subcarrier counting, framing and stalls.
module bse_ingress #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // Antenna port
  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic                 ing_first,
  input  logic [4:0]           ing_slot,
  input  logic [3:0]           ing_symbol,
  input  logic [63:0]          ing_data,
  // Symbol records
  input  logic                 sym_valid,
  input  logic [100:0]         sym_data,
  input  logic [35:0]          sym_written,
  output logic                 err_overflow,
  output logic                 err_norecord,
  output logic                 err_framing,
  // Beats to the spatial DFT
  output logic                 beat_valid,
  output logic [2:0]           beat_index,
  output logic [63:0]          beat_data,
  output logic [TAG_WIDTH-1:0] beat_tag,      // {selecting, buffer, last PRB, PRB, subcarrier, first subcarrier}
  output logic [30:0]          symbol_x2_0,   // generator states of the last symbol started
  output logic [30:0]          symbol_x2_1,
  output logic [3:0]           symbol_shift,
  // Estimate buffers
  output logic                 allocate,
  output logic                 withdraw,
  input  logic                 allocate_buffer,
  input  logic                 allocate_free,
  // Subband records and filter jobs
  output logic                 record_push,
  output logic [42:0]          record_fields,
  input  logic                 record_room,
  output logic                 job_push,
  output logic [10:0]          job_fields,
  input  logic                 job_room,
  output logic                 clear_history
);

  // PORT REGISTERS
  // The antenna registers load only while ing_ready is high; a beat that the
  // framing does not take moves to the skid entry, and ing_ready falls. Only a
  // DMRS symbol reads the antenna data and the written flags, so they stand on
  // the unit clock; the matching fields and the records stay on the free clock.
  logic        unit_clk;
  logic        port_valid;
  logic        port_first;
  logic [4:0]  port_slot;
  logic [3:0]  port_symbol;
  logic [63:0] port_data;
  logic        record_valid;
  logic [100:0] record_data;
  logic [35:0] written;

  always_ff @(posedge clk) begin
    if (ing_ready) begin
      port_first  <= ing_first;
      port_slot   <= ing_slot;
      port_symbol <= ing_symbol;
    end
    record_data <= sym_data;
  end

  always_ff @(posedge unit_clk) begin
    if (ing_ready) begin
      port_data <= ing_data;
    end
    written <= sym_written;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (ing_ready) begin
        port_valid <= ing_valid;
      end
      record_valid <= sym_valid;
    end
  end

  assign clear_history = record_valid & record_data[19];

  // RECORD TAKE
  // A first beat takes its record as soon as the port register holds it, so
  // that records arriving while the beat waits never push it out of the
  // queue. The beat is pending until then; it moves to the skid entry still
  // pending only while older records are dropped ahead of it.
  logic port_pending;
  logic skid_pending;
  logic take_pending;
  logic take_record;              // the oldest record is taken, or none matches
  logic take_drop;                // a record older than the match is dropped
  logic queue_pop;
  logic overflow;
  logic hand_valid;               // a taken record waits for its first beat
  logic hand_matched;
  logic [99:0] hand;
  logic        lost_valid;
  logic        lost_first;        // the oldest lost record is older than the taken one
  logic        lost_load;
  logic        lost_push;
  logic [29:0] lost;              // oldest lost record, {PRBs, ports, table, symbol, slot, sequence}

  // SKID ENTRY
  logic        skid_valid;
  logic        skid_first;
  logic [4:0]  skid_slot;
  logic [3:0]  skid_symbol;
  logic [63:0] skid_data;
  logic        offered;
  logic        offered_first;
  logic [4:0]  offered_slot;
  logic [3:0]  offered_symbol;
  logic [63:0] offered_data;
  logic        accept;

  assign offered        = skid_valid | port_valid;
  assign offered_first  = skid_valid ? skid_first : port_first;
  assign offered_slot   = skid_valid ? skid_slot : port_slot;
  assign offered_symbol = skid_valid ? skid_symbol : port_symbol;
  assign offered_data   = skid_valid ? skid_data : port_data;

  always_ff @(posedge unit_clk) begin
    if (!skid_valid && port_valid && !accept) begin
      skid_first  <= port_first;
      skid_slot   <= port_slot;
      skid_symbol <= port_symbol;
      skid_data   <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ing_ready  <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~accept;
      ing_ready  <= accept;
    end else begin
      skid_valid <= port_valid & ~accept;
      ing_ready  <= ~(port_valid & ~accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pending <= 1'b0;
      skid_pending <= 1'b0;
    end else begin
      if (ing_ready) begin
        port_pending <= ing_valid & ing_first;
      end else if (take_record && !skid_pending) begin
        port_pending <= 1'b0;
      end
      if (skid_valid) begin
        skid_pending <= skid_pending & ~accept & ~take_record;
      end else begin
        skid_pending <= port_valid & ~accept & port_pending & ~take_record;
      end
    end
  end

  // RECORD QUEUE
  // Entry fields are the record without its clear bit: {x2 of group 1, x2 of
  // group 0, filter shift, estimate shift, ports, PRBs, table, DMRS, sequence,
  // symbol, slot} from bit 99 down to bit 0.
  logic [3:0][99:0] entries;
  logic [1:0]       queue_head;
  logic [2:0]       queue_count;
  logic [3:0]       age_match;          // by age, 0 = oldest
  logic             matched;
  logic [99:0]      oldest;
  logic [99:0]      taken;              // record of the first beat offered
  logic             taken_matched;
  logic             dmrs_queued;        // a DMRS record waits for its symbol
  logic [4:0]       pending_slot;
  logic [3:0]       pending_symbol;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = record_valid && 2'(queue_head + queue_count[1:0]) == 2'(e);

    bse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [99:0] entry_n;

    // Kept inverted, so that the QN-only flops copy the port register directly
    always_ff @(posedge entry_clk) begin
      entry_n <= ~{record_data[100:20], record_data[18:0]};
    end

    assign entries[e] = ~entry_n;
  end

  assign pending_slot   = skid_pending ? skid_slot : port_slot;
  assign pending_symbol = skid_pending ? skid_symbol : port_symbol;

  always_comb begin
    for (int age = 0; age < 4; age++) begin
      logic [8:0] key;              // {symbol, slot}
      key            = entries[2'(queue_head + 2'(age))][8:0];
      age_match[age] = 3'(age) < queue_count && key == {pending_symbol, pending_slot};
    end
    matched = |age_match;
    oldest  = entries[queue_head];
  end

  always_comb begin
    dmrs_queued = 1'b0;
    for (int age = 0; age < 4; age++) begin
      if (3'(age) < queue_count && entries[2'(queue_head + 2'(age))][17]) begin
        dmrs_queued = 1'b1;
      end
    end
  end

  // Older records leave one a cycle, and a DMRS one waits while a lost record is held
  assign take_pending  = (port_pending | skid_pending) & ~hand_valid;
  assign take_record   = take_pending && (age_match[0] || !matched);
  assign take_drop     = take_pending && matched && !age_match[0] && !(oldest[17] && lost_valid);
  assign queue_pop     = take_drop || (take_record && matched);
  assign overflow      = record_valid && queue_count == 3'd4 && !queue_pop;
  assign taken         = hand_valid ? hand : oldest;
  assign taken_matched = hand_valid ? hand_matched : age_match[0];

  logic hand_clk;

  bse_clock_gate u_hand_gate (
    .clk         (clk),
    .enable      (take_record),
    .test_enable (scan_en),
    .gated_clk   (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    hand         <= oldest;
    hand_matched <= age_match[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_valid <= 1'b0;
    end else begin
      hand_valid <= (hand_valid | take_record) & ~(offered && offered_first && accept);
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] head_after;
    logic [2:0] count_after;
    if (!rst_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      head_after  = queue_pop ? 2'(queue_head + 2'd1) : queue_head;
      count_after = queue_pop ? queue_count - 3'd1 : queue_count;
      if (overflow) begin
        head_after  = head_after + 2'd1;
        count_after = 3'd3;
      end
      queue_head  <= head_after;
      queue_count <= count_after + 3'(record_valid);
    end
  end

  // SYMBOL STATE
  typedef enum logic [1:0] {MODE_WAIT, MODE_DMRS, MODE_DONE} mode_t;

  mode_t      mode;
  logic [7:0] symbol_sequence;
  logic [4:0] symbol_slot;
  logic [3:0] symbol_number;
  logic       symbol_table;
  logic [8:0] symbol_prbs;
  logic [2:0] symbol_ports;
  logic [2:0] symbol_filter_shift;
  logic [2:0] beat;
  logic [3:0] subcarrier;           // in the PRB
  logic [3:0] prb;                  // in the subband
  logic [4:0] subband;
  logic       subband_open;         // the subband has taken a buffer
  logic       subband_buffer;
  logic       subband_selecting;

  // CLOCK GATE
  // A beat reaches the DFT only in a DMRS symbol, and such a symbol starts
  // only on a queued DMRS record. Without one in the queue or on its way, and
  // outside a DMRS symbol, every beat is dropped and the unit clock stops.
  bse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (mode == MODE_DMRS || dmrs_queued || (record_valid && record_data[17])
                  || port_pending || hand_valid || lost_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // FRAMING DECISIONS
  logic       symbol_start;         // first beat of a DMRS symbol is taken
  logic       cut;                  // first beat before the end of a DMRS symbol
  logic       subband_start;
  logic       prb_last;
  logic       symbol_prb_last;
  logic       subband_end;
  logic       start_selecting;
  logic       dmrs_beat;            // a beat of a DMRS symbol goes to the DFT
  logic [4:0] start_subband;
  logic [4:0] last_subband;
  logic       start_table;
  logic       taken_ready;

  assign taken_ready     = hand_valid | take_record;
  assign symbol_prb_last = {subband, prb} == symbol_prbs - 9'd1;
  assign prb_last        = prb == 4'd15 || symbol_prb_last;
  assign last_subband    = 5'((symbol_prbs - 9'd1) >> 4);
  assign start_table     = symbol_start ? taken[18] : symbol_table;
  assign start_subband   = symbol_start ? 5'd0 : subband;
  assign start_selecting = ~written[18 * start_table + 32'(start_subband)];

  always_comb begin
    accept        = 1'b0;
    symbol_start  = 1'b0;
    cut           = 1'b0;
    subband_start = 1'b0;
    dmrs_beat     = 1'b0;
    subband_end   = 1'b0;
    if (offered) begin
      if (offered_first && mode == MODE_DMRS) begin
        // End the symbol this cycle and take the first beat in the next
        cut = record_room;
      end else if (offered_first) begin
        // A lost record older than this symbol's goes to the filter first
        symbol_start  = taken_ready && taken_matched && taken[17];
        subband_start = symbol_start;
        accept        = taken_ready && (!symbol_start || (allocate_free && !(lost_valid && lost_first)));
        dmrs_beat     = symbol_start && accept;
      end else if (mode == MODE_DMRS) begin
        subband_start = beat == 3'd0 && subcarrier == 4'd0 && prb == 4'd0;
        subband_end   = beat == 3'd7 && subcarrier == 4'd11 && prb_last;
        accept        = !(subband_start && !allocate_free)
                     && !(subband_end && (!record_room || (subband_selecting && !job_room)));
        dmrs_beat     = accept;
      end else begin
        accept = 1'b1;
      end
    end
  end

  assign allocate = subband_start && accept;
  assign withdraw = cut && subband_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= MODE_WAIT;
      subband_open <= 1'b0;
    end else begin
      if (cut) begin
        mode         <= MODE_WAIT;
        subband_open <= 1'b0;
      end else if (offered && accept && offered_first) begin
        mode <= symbol_start ? MODE_DMRS : MODE_WAIT;
      end else if (offered && accept && mode == MODE_DONE) begin
        mode <= MODE_WAIT;
      end else if (dmrs_beat && subband_end && symbol_prb_last) begin
        mode <= MODE_DONE;
      end
      if (allocate) begin
        subband_open <= 1'b1;
      end else if (dmrs_beat && subband_end) begin
        subband_open <= 1'b0;
      end
    end
  end

  // LOST RECORDS
  // A dropped DMRS record goes to the filter as a cut record, all bad, in
  // its place among the panel's records: after the symbol in progress, and
  // after the taken record when it was dropped while that record waited.
  // Two are kept. A drop into a full store pushes out the oldest one, whose
  // subbands the join then drops on the other panels, as older than this
  // panel's next header. Keeping the oldest instead would hold the others
  // until this panel's next DMRS record.
  logic [1:0]       lost_count;
  logic [1:0][29:0] lost_entries;   // by age, 0 = oldest
  logic [1:0]       lost_ahead;     // the entry is older than the taken record
  logic             lost_discard;
  logic             lost_shift;
  logic [1:0]       lost_index;     // entry that a loaded record takes
  logic [29:0]      lost_new;
  logic [4:0]       lost_last_subband;

  assign lost_valid   = lost_count != 2'd0;
  assign lost_first   = lost_ahead[0];
  assign lost         = lost_entries[0];
  assign lost_load    = oldest[17] && (take_drop || overflow);
  assign lost_push    = lost_valid && record_room && mode != MODE_DMRS && (!hand_valid || lost_first);
  assign lost_discard = lost_load && lost_count == 2'd2 && !lost_push;
  assign lost_shift   = lost_push || lost_discard;
  assign lost_index   = lost_count - 2'(lost_shift);
  assign lost_new     = {oldest[27:19], oldest[30:28], oldest[18], oldest[8:5], oldest[4:0], oldest[16:9]};
  assign lost_last_subband = 5'((lost[29:21] - 9'd1) >> 4);

  for (genvar e = 0; e < 2; e++) begin : g_lost
    logic        lost_clk;
    logic        lost_write;
    logic        lost_move;       // the newer entry moves down
    logic [29:0] lost_entry;

    assign lost_move  = e == 0 && lost_shift && lost_count == 2'd2;
    assign lost_write = lost_move || (lost_load && lost_index == 2'(e));

    bse_clock_gate u_lost_gate (
      .clk         (clk),
      .enable      (lost_write),
      .test_enable (scan_en),
      .gated_clk   (lost_clk)
    );

    always_ff @(posedge lost_clk) begin
      lost_entry <= lost_move ? lost_entries[1] : lost_new;
    end

    assign lost_entries[e] = lost_entry;
  end

  always_ff @(posedge clk) begin
    logic [1:0] ahead_after;
    if (!rst_n) begin
      lost_count <= '0;
      lost_ahead <= '0;
    end else begin
      ahead_after = lost_shift ? {1'b0, lost_ahead[1]} : lost_ahead;
      if (take_record) begin
        ahead_after = 2'b11;
      end
      if (lost_load) begin
        ahead_after[lost_index[0]] = ~hand_valid;
      end
      lost_ahead <= ahead_after;
      lost_count <= lost_count - 2'(lost_shift) + 2'(lost_load);
    end
  end

  // Counters hold the position of the next beat
  always_ff @(posedge unit_clk) begin
    if (symbol_start) begin
      beat       <= 3'd1;
      subcarrier <= '0;
      prb        <= '0;
      subband    <= '0;
    end else if (dmrs_beat) begin
      beat <= beat + 3'd1;
      if (beat == 3'd7) begin
        subcarrier <= subcarrier == 4'd11 ? 4'd0 : subcarrier + 4'd1;
        if (subcarrier == 4'd11) begin
          prb <= prb_last ? 4'd0 : prb + 4'd1;
          if (prb_last) begin
            subband <= subband + 5'd1;
          end
        end
      end
    end
    if (allocate) begin
      subband_buffer    <= allocate_buffer;
      subband_selecting <= start_selecting;
    end
  end

  // RECORD OF THE SYMBOL
  logic symbol_clk;

  bse_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_start),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_slot         <= taken[4:0];
    symbol_number       <= taken[8:5];
    symbol_sequence     <= taken[16:9];
    symbol_table        <= taken[18];
    symbol_prbs         <= taken[27:19];
    symbol_ports        <= taken[30:28];
    symbol_shift        <= taken[34:31];
    symbol_filter_shift <= taken[37:35];
    symbol_x2_0         <= taken[68:38];
    symbol_x2_1         <= taken[99:69];
  end

  // BEATS TO THE DFT
  logic beat_clk;

  bse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (dmrs_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_index <= symbol_start ? 3'd0 : beat;
    beat_data  <= offered_data;
    beat_tag   <= {subband_start ? start_selecting : subband_selecting,
                   subband_start ? allocate_buffer : subband_buffer,
                   symbol_start ? taken[27:19] == 9'd1 : prb_last,
                   symbol_start ? 4'd0 : prb,
                   symbol_start ? 4'd0 : subcarrier,
                   symbol_start || (subband == 5'd0 && prb == 4'd0 && subcarrier == 4'd0)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dmrs_beat;
    end
  end

  // SUBBAND RECORDS
  // A closed subband gives one record; a cut gives one record for the subband
  // in progress and the rest of the symbol, all bad. Records and filter jobs
  // leave through a register, so the filter's queue keeps one entry for a
  // record still on its way. Pushes happen only while the unit clock runs,
  // and the fields hold between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_push <= 1'b0;
      job_push    <= 1'b0;
    end else begin
      record_push <= (dmrs_beat && subband_end) || cut || lost_push;
      job_push    <= dmrs_beat && subband_end && subband_selecting;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lost_push) begin
      record_fields <= {3'b010, lost_last_subband, 5'd0, lost};
    end else begin
      record_fields <= {subband_selecting && !cut, cut, subband_buffer && !cut,
                        cut ? last_subband : subband, subband,
                        symbol_prbs, symbol_ports, symbol_table, symbol_number, symbol_slot, symbol_sequence};
    end
    job_fields    <= {symbol_ports, symbol_filter_shift, subband};
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_overflow <= 1'b0;
      err_norecord <= 1'b0;
      err_framing  <= 1'b0;
    end else begin
      err_overflow <= overflow;
      err_norecord <= offered && accept && offered_first && !taken_matched;
      err_framing  <= cut || (offered && accept && !offered_first && mode == MODE_DONE);
    end
  end

endmodule
