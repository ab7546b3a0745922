// Slot-to-slot energy filter against the history memory, and the subband record stream.
module bse_beam_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Subbands as the ingress closes them
  input  logic        record_push,
  input  logic [42:0] record_fields,     // see RECORD FIFO
  output logic        record_room,
  input  logic        job_push,          // a selecting subband closed
  input  logic [10:0] job_fields,        // {port count, filter shift, subband}
  output logic        job_room,
  input  logic        clear_history,
  // Completion and energies
  input  logic        subband_written,
  input  logic        subband_summed,
  output logic        readout_start,
  input  logic        energy_valid,
  input  logic [35:0] energy_value,
  // Ports
  output logic        nrg_valid,
  input  logic        nrg_ready,
  output logic        nrg_head,
  output logic [33:0] nrg_data
);

  // The filter runs as soon as a subband's energies are summed and writes the
  // filtered codes back to the history. The stream sends each record when its
  // estimates are written and reads the filtered codes back from the history,
  // so the energy sums are free for the next subband even while the top holds
  // nrg_ready low. A job waits only while an earlier record of its subband
  // has words to fetch; both buffers are then held, so no later subband can
  // reach the sums.

  // ENERGY CODE
  function automatic logic [35:0] decode (logic [15:0] code);
    logic [5:0] exponent;
    exponent = code[15:10];
    if (exponent == 6'd0) begin
      return 36'(code[9:0]);
    end
    return 36'({1'b1, code[9:0]}) << (exponent - 6'd1);
  endfunction

  function automatic logic [15:0] encode (logic [35:0] energy);
    logic [5:0]  top;
    logic [35:0] aligned;
    top = '0;
    for (int bit_index = 10; bit_index < 36; bit_index++) begin
      if (energy[bit_index]) begin
        top = 6'(bit_index);
      end
    end
    if (top == 6'd0) begin
      return {6'd0, energy[9:0]};
    end
    aligned = energy >> (top - 6'd10);
    return {top - 6'd9, aligned[9:0]};
  endfunction

  logic unit_clk;
  logic filter_busy;
  logic stream_busy;

  // CLOCK GATE
  bse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (filter_busy | stream_busy | record_push | job_push | subband_written | subband_summed
                  | clear_history | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // HISTORY MEMORY
  // Word 8s + 2p + w holds beams 8w to 8w+7 of port p in subband s. The filter
  // reads and writes at fixed steps and the stream reads in the free cycles;
  // each reader copies the data two cycles after its request, inverted, so
  // that the QN-only flops take the wrapper's register directly.
  logic         history_read;
  logic         history_write;
  logic [7:0]   history_address;
  logic [127:0] history_wdata;
  logic [127:0] history_rdata;

  bse_sram_256x128 u_history (
    .clk   (clk),
    .ce    (history_read | history_write),
    .we    (history_write),
    .addr  (history_address),
    .wdata (history_wdata),
    .rdata (history_rdata)
  );

  // JOB FIFO
  logic [1:0][10:0] jobs;
  logic [1:0]       job_count;
  logic             job_done;
  logic             job_start;
  logic             job_held;          // an earlier record of the subband still reads its words
  logic [4:0]       job_subband;
  logic [2:0]       job_shift;
  logic [2:0]       job_ports;

  assign job_room    = job_count != 2'd2;
  assign job_subband = jobs[0][4:0];
  assign job_shift   = jobs[0][7:5];
  assign job_ports   = jobs[0][10:8];

  always_ff @(posedge unit_clk) begin
    if (job_done) begin
      jobs[0] <= jobs[1];
    end
    if (job_push) begin
      jobs[job_count - 2'(job_done)] <= job_fields;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      job_count <= '0;
    end else begin
      job_count <= job_count + 2'(job_push) - 2'(job_done);
    end
  end

  // FILTER SEQUENCE
  // The first history word is read ahead. The energy of port p and beam b
  // arrives in step 16p + b + 1, so word k = 2p + w enters the filter in steps
  // 8k+1 to 8k+8. Its history is read in step 8k-2 and copied in step 8k, and
  // its filtered word is complete for the write in step 8k+12.
  typedef enum logic [1:0] {FILTER_IDLE, FILTER_FETCH, FILTER_WAIT, FILTER_RUN} filter_state_t;

  filter_state_t filter_state;
  logic [1:0]    fetch_delay;
  logic          summed_pending;
  logic [6:0]    step;
  logic [2:0]    read_word;
  logic [2:0]    write_word;
  logic          filter_reads;
  logic          filter_writes;
  logic          fetch_read;
  logic [2:0]    copy_word;

  assign filter_busy   = filter_state != FILTER_IDLE || job_count != 2'd0 || summed_pending;
  assign read_word     = 3'(step[5:3] + 3'd1);
  assign copy_word     = filter_state == FILTER_FETCH ? 3'd0 : step[5:3];
  assign write_word    = 3'(step[6:3] - 3'd1);
  assign fetch_read    = filter_state == FILTER_FETCH && fetch_delay == 2'd0;
  assign filter_reads  = fetch_read
                       || (filter_state == FILTER_RUN && step[2:0] == 3'd6 && step < 7'd56
                           && {1'b0, read_word[2:1]} < job_ports);
  assign filter_writes = filter_state == FILTER_RUN && step[2:0] == 3'd4 && step >= 7'd12
                         && {1'b0, write_word[2:1]} < job_ports;
  assign job_done      = filter_state == FILTER_RUN && step == 7'd68;
  assign job_start     = filter_state == FILTER_IDLE && job_count != 2'd0 && !job_held;
  assign readout_start = filter_state == FILTER_WAIT && (summed_pending || subband_summed);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      filter_state   <= FILTER_IDLE;
      fetch_delay    <= '0;
      summed_pending <= 1'b0;
      step           <= '0;
    end else begin
      if (readout_start) begin
        summed_pending <= 1'b0;
      end else if (subband_summed) begin
        summed_pending <= 1'b1;
      end
      unique case (filter_state)
        FILTER_IDLE: begin
          if (job_count != 2'd0 && !job_held) begin
            filter_state <= FILTER_FETCH;
            fetch_delay  <= 2'd0;
          end
        end
        FILTER_FETCH: begin
          fetch_delay <= fetch_delay + 2'd1;
          if (fetch_delay == 2'd2) begin
            filter_state <= FILTER_WAIT;
          end
        end
        FILTER_WAIT: begin
          if (readout_start) begin
            filter_state <= FILTER_RUN;
            step         <= '0;
          end
        end
        default: begin
          step <= step + 7'd1;
          if (job_done) begin
            filter_state <= FILTER_IDLE;
          end
        end
      endcase
    end
  end

  logic [127:0] history_word_n;       // codes of the word in the filter, inverted
  logic         history_valid;
  logic [143:0] valid_flags;
  logic [7:0]   valid_index;
  logic         copy_for_filter;
  logic [1:0]   filter_copy_delay;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      filter_copy_delay <= '0;
    end else begin
      filter_copy_delay <= {filter_copy_delay[0], filter_reads};
    end
  end

  assign copy_for_filter = filter_copy_delay[1];

  always_ff @(posedge unit_clk) begin
    if (copy_for_filter) begin
      history_word_n <= ~history_rdata;
      history_valid <= valid_flags[valid_index];
    end
  end

  // FILTER PIPELINE
  // F1 selects and decodes the history code, F2 forms E - D, F3 adds the
  // shifted difference to D, F4 encodes. A word without a valid history
  // takes E itself: D and the shift are zero.
  logic [2:0]   beam_in_word;
  logic [35:0]  stage1_energy;
  logic [35:0]  stage1_decoded;
  logic         stage1_valid;
  logic [36:0]  stage2_difference;
  logic [35:0]  stage2_decoded;
  logic [2:0]   stage2_shift;
  logic [35:0]  stage3_filtered;
  logic [127:0] filtered_word;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      beam_in_word <= '0;
    end else if (energy_valid) begin
      beam_in_word <= beam_in_word + 3'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    stage1_energy     <= energy_value;
    stage1_decoded    <= history_valid ? decode(~history_word_n[16*beam_in_word +: 16]) : '0;
    stage1_valid      <= history_valid;
    stage2_difference <= {1'b0, stage1_energy} - {1'b0, stage1_decoded};
    stage2_decoded    <= stage1_decoded;
    stage2_shift      <= stage1_valid ? job_shift : 3'd0;
    stage3_filtered   <= stage2_decoded + 36'($signed(stage2_difference) >>> stage2_shift);
    filtered_word     <= {encode(stage3_filtered), filtered_word[127:16]};
  end

  // VALID FLAGS
  logic [7:0] word_address_base;

  assign word_address_base = {job_subband, 3'd0};
  assign valid_index       = word_address_base + 8'(copy_word);

  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear_history) begin
      valid_flags <= '0;
    end else if (filter_writes) begin
      valid_flags[word_address_base + 8'(write_word)] <= 1'b1;
    end
  end

  // RECORD FIFO
  // {selecting, bad, buffer, last subband, first subband, PRB count, port
  // count, table, symbol, slot, sequence} from bit 42 down to bit 0
  logic [3:0][42:0] records;
  logic [3:0]       started;           // the record's filter job has started
  logic [3:0]       start_mark;
  logic [2:0]       record_count;
  logic             record_pop;
  logic [42:0]      head;
  logic [7:0]       head_sequence;
  logic [4:0]       head_slot;
  logic [3:0]       head_symbol;
  logic             head_table;
  logic [2:0]       head_ports;
  logic [8:0]       head_prbs;
  logic [4:0]       head_first;
  logic [4:0]       head_last;
  logic             head_buffer;
  logic             head_bad;
  logic             head_selecting;

  assign head           = records[0];
  assign head_sequence  = head[7:0];
  assign head_slot      = head[12:8];
  assign head_symbol    = head[16:13];
  assign head_table     = head[17];
  assign head_ports     = head[20:18];
  assign head_prbs      = head[29:21];
  assign head_first     = head[34:30];
  assign head_last      = head[39:35];
  assign head_buffer    = head[40];
  assign head_bad       = head[41];
  assign head_selecting = head[42];
  assign record_room    = record_count < 3'd3;    // one entry for a record on its way

  always_ff @(posedge unit_clk) begin
    if (record_pop) begin
      records[2:0] <= records[3:1];
    end
    if (record_push) begin
      records[record_count - 3'(record_pop)] <= record_fields;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
    end
  end

  // STREAM
  typedef enum logic [1:0] {STREAM_IDLE, STREAM_HEADERS, STREAM_ENERGIES} stream_state_t;

  stream_state_t stream_state;
  logic [4:0]    stream_subband;
  logic [1:0]    written_count;      // completions not yet matched by a header
  logic [4:0]    credits;            // filtered words written but not fetched
  logic [3:0]    fetched;            // words fetched of this record
  logic [3:0]    sent_words;         // words whose eight beats have been pushed
  logic          fetch_pending;      // a stream read is in flight
  logic [1:0]    stream_copy_delay;
  logic          stream_read;
  logic [127:0]  next_word_n;        // inverted
  logic          next_full;
  logic [127:0]  send_word;
  logic [3:0]    send_left;          // beats left in send_word
  logic          push;
  logic          push_head;
  logic [33:0]   push_data;
  logic          can_push;
  logic [4:0]    head_prbs_left;
  logic [4:0]    subband_prbs;
  logic          header_ready;
  logic [4:0]    header_subband;
  logic [3:0]    record_words;

  assign stream_busy    = stream_state != STREAM_IDLE || record_count != 3'd0 || nrg_valid || ~can_push;
  assign record_words   = {head_ports, 1'b0};
  assign header_subband = stream_state == STREAM_IDLE ? head_first : stream_subband;
  assign head_prbs_left = 5'(head_prbs - {header_subband, 4'd0} > 9'd16 ? 9'd16 : head_prbs - {header_subband, 4'd0});
  assign subband_prbs   = head_prbs_left;
  assign header_ready   = head_bad || written_count != 2'd0;

  // JOB HOLD
  // The history words of a subband are the same in every slot, so a job must
  // not rewrite them while an earlier record of its subband has words left to
  // fetch. Jobs start in record order, so a job's own record is the oldest
  // selecting one not yet marked.
  always_comb begin
    logic found;
    found      = 1'b0;
    start_mark = '0;
    job_held   = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < record_count && records[i][42] && !records[i][41]) begin
        if (!started[i] && !found) begin
          start_mark[i] = job_start;
          found         = 1'b1;
        end
        if (started[i] && records[i][34:30] == job_subband
            && !(i == 0 && stream_state == STREAM_ENERGIES && fetched == record_words)) begin
          job_held = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    logic [3:0] marked;
    if (!rst_n) begin
      started <= '0;
    end else begin
      marked = started | start_mark;
      if (record_pop) begin
        marked = {1'b0, marked[3:1]};
      end
      if (record_push) begin
        marked[2'(record_count - 3'(record_pop))] = 1'b0;
      end
      started <= marked;
    end
  end

  // A fetch needs a credit, a free memory cycle and room for the word
  assign stream_read = stream_state == STREAM_ENERGIES && credits != 5'd0 && fetched != record_words
                       && !fetch_pending && !next_full && !filter_reads && !filter_writes;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      stream_copy_delay <= '0;
    end else begin
      stream_copy_delay <= {stream_copy_delay[0], stream_read};
    end
  end

  always_comb begin
    push      = 1'b0;
    push_head = 1'b0;
    push_data = '0;
    if (can_push) begin
      if (stream_state == STREAM_IDLE && record_count != 3'd0 && header_ready) begin
        push      = 1'b1;
        push_head = 1'b1;
      end else if (stream_state == STREAM_HEADERS) begin
        push      = 1'b1;
        push_head = 1'b1;
      end else if (stream_state == STREAM_ENERGIES && send_left != 4'd0) begin
        push      = 1'b1;
      end
    end
    if (push_head) begin
      push_data = {head_symbol, head_slot, head_ports, subband_prbs, head_selecting && !head_bad, head_bad,
                   head_buffer && !head_bad, head_table, header_subband,
                   head_sequence};
    end else begin
      push_data = {18'd0, send_word[15:0]};
    end
  end

  assign record_pop = (stream_state == STREAM_IDLE && push && !(head_selecting && !head_bad) && head_first == head_last)
                   || (stream_state == STREAM_HEADERS && push && stream_subband == head_last)
                   || (stream_state == STREAM_ENERGIES && push && send_left == 4'd1 && sent_words == record_words - 4'd1);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      stream_state   <= STREAM_IDLE;
      stream_subband <= '0;
      written_count  <= '0;
      credits        <= '0;
      fetched        <= '0;
      sent_words     <= '0;
      fetch_pending  <= 1'b0;
      next_full      <= 1'b0;
      send_left      <= '0;
    end else begin
      written_count <= written_count + 2'(subband_written)
                     - 2'(stream_state == STREAM_IDLE && push && !head_bad);
      credits       <= credits + 5'(filter_writes) - 5'(stream_read);
      if (stream_read) begin
        fetch_pending <= 1'b1;
        fetched       <= fetched + 4'd1;
      end else if (stream_copy_delay[1]) begin
        fetch_pending <= 1'b0;
      end
      if (stream_copy_delay[1]) begin
        next_full <= 1'b1;
      end else if (send_left == 4'd0 && next_full && stream_state == STREAM_ENERGIES) begin
        next_full <= 1'b0;
      end
      if (send_left == 4'd0 && next_full && stream_state == STREAM_ENERGIES) begin
        send_left <= 4'd8;
      end else if (push && !push_head) begin
        send_left <= send_left - 4'd1;
        if (send_left == 4'd1) begin
          sent_words <= sent_words + 4'd1;
        end
      end
      unique case (stream_state)
        STREAM_IDLE: begin
          if (push) begin
            stream_subband <= head_first + 5'd1;
            fetched        <= '0;
            sent_words     <= '0;
            if (head_selecting && !head_bad) begin
              stream_state <= STREAM_ENERGIES;
            end else if (head_first != head_last) begin
              stream_state <= STREAM_HEADERS;
            end
          end
        end
        STREAM_HEADERS: begin
          if (push) begin
            stream_subband <= stream_subband + 5'd1;
            if (stream_subband == head_last) begin
              stream_state <= STREAM_IDLE;
            end
          end
        end
        default: begin
          if (record_pop) begin
            stream_state <= STREAM_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stream_copy_delay[1]) begin
      next_word_n <= ~history_rdata;
    end
    if (send_left == 4'd0 && next_full && stream_state == STREAM_ENERGIES) begin
      send_word <= ~next_word_n;
    end else if (push && !push_head) begin
      send_word <= {16'd0, send_word[127:16]};
    end
  end

  // HISTORY PORT
  // The stream's subband is the head record's first subband while it sends energies
  assign history_read    = filter_reads | stream_read;
  assign history_write   = filter_writes;
  assign history_wdata   = filtered_word;
  always_comb begin
    if (filter_writes) begin
      history_address = word_address_base + 8'(write_word);
    end else if (filter_reads) begin
      history_address = word_address_base + 8'(fetch_read ? 3'd0 : read_word);
    end else begin
      history_address = {head_first, 3'd0} + 8'(fetched);
    end
  end

  // OUTPUT STAGE
  // Two entries at the pins: nrg_ready only steers these registers, and the
  // stream sees room from the second entry's register.
  logic        skid_valid;
  logic        skid_head;
  logic [33:0] skid_data;
  logic        take;

  assign can_push = ~skid_valid;
  assign take     = ~nrg_valid | nrg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nrg_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        nrg_valid  <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      nrg_head <= skid_valid ? skid_head : push_head;
      nrg_data <= skid_valid ? skid_data : push_data;
    end else if (push) begin
      skid_head <= push_head;
      skid_data <= push_data;
    end
  end

endmodule
