// Top-level testbench of the fail address compactor slice

`timescale 1ns/1ps

module fac_slice_tb;
  import fac_tb_pkg::*;

  // ports of the slice
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         lane0_valid = 1'b0;
  wire          lane0_ready;
  logic [31:0]  lane0_data = '0;
  logic         lane1_valid = 1'b0;
  wire          lane1_ready;
  logic [31:0]  lane1_data = '0;
  wire          live_valid;
  logic         live_ready = 1'b0;
  wire  [63:0]  live_data;
  logic         bulk_in_valid = 1'b0;
  wire          bulk_in_ready;
  logic [63:0]  bulk_in_data = '0;
  wire          bulk_out_valid;
  logic         bulk_out_ready = 1'b0;
  wire  [63:0]  bulk_out_data;
  wire          rec_valid;
  logic         rec_ready = 1'b0;
  wire          rec_last;
  wire  [127:0] rec_data;
  logic         bist_mode = 1'b0;
  wire          bist_done;
  wire          bist_fail;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  fac_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane0_valid    (lane0_valid),
    .lane0_ready    (lane0_ready),
    .lane0_data     (lane0_data),
    .lane1_valid    (lane1_valid),
    .lane1_ready    (lane1_ready),
    .lane1_data     (lane1_data),
    .live_valid     (live_valid),
    .live_ready     (live_ready),
    .live_data      (live_data),
    .bulk_in_valid  (bulk_in_valid),
    .bulk_in_ready  (bulk_in_ready),
    .bulk_in_data   (bulk_in_data),
    .bulk_out_valid (bulk_out_valid),
    .bulk_out_ready (bulk_out_ready),
    .bulk_out_data  (bulk_out_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_last       (rec_last),
    .rec_data       (rec_data),
    .bist_mode      (bist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  real   period_ns = 8.333;
  string test_name = "";
  bit    planted = 1'b0;

  // case tables
  logic [127:0] stim [MAX_STIM];
  logic [103:0] live_table [MAX_ITEMS];
  logic [131:0] rec_table [MAX_REC];
  logic [79:0]  unload_lines [MAX_BEAT_LINES];
  logic [63:0]  unload_table [MAX_BEATS];
  logic [79:0]  load_lines [MAX_BEAT_LINES];
  logic [63:0]  load_table [MAX_BEATS];
  logic [127:0] event_table [MAX_EVENTS];
  int live_count = 0;
  int unload_count = 0;
  int load_count = 0;
  int event_count = 0;
  int event_ordinal [MAX_EVENTS];

  // time
  int  cycle = 0;
  real edge_time = 0.0;
  bit  started = 1'b0;
  bit  failed = 1'b0;
  bit  finished = 1'b0;

  // sequencer
  int pc = 0;
  bit op_started = 1'b0;
  int op_count = 0;
  int reset_left = 0;
  bit reset_bist = 1'b0;
  bit step_on = 1'b0;
  int step_pc = 0;
  bit step_need [2];
  bit step_done [2];
  bit step_free = 1'b0;
  bit step_hold = 1'b0;
  int step_gap = 0;
  int step_wait = 0;
  int step_segment = 0;
  logic [31:0] step_word [2];
  int block_index = 0;

  // ready and valid policies of the sequencer's side
  int policy_mode [4];
  int policy_param [4];
  int closed_run = 0;
  int unsigned noise = 32'h1234_5678;

  // reset and BIST tracking
  int since_release = 0;
  bit bist_run = 1'b0;
  int e2_cycle = 0;
  bit bist_done_seen = 1'b0;
  bit bist_fail_seen = 1'b0;
  int bist_cycles = -1;

  // scoreboard
  int live_ptr = 0;
  int event_ptr = 0;
  int step_edge [MAX_STIM];
  int bank_queue [8][$];
  int status_queue [$];
  int partner [MAX_ITEMS];
  int item_age [MAX_ITEMS];
  int age_next = 0;
  int generated = 0;
  int rec_queue [$];
  int rec_event [$];
  int beat_queue [$];
  int beat_event [$];
  int pending_records [MAX_EVENTS];
  int pending_beats [MAX_EVENTS];
  int sweep_start [MAX_EVENTS];
  int sweep_time [MAX_EVENTS];
  int load_ptr = 0;
  int loads_accepted = 0;
  int closed_edge = -10;
  int clear_deadline = 0;
  int tag_cycle [MAX_ITEMS];
  bit output_seen [MAX_EVENTS];
  int load_end_edge = -10;
  int planned_steps = 0;
  int planned_missed = 0;
  int tags_checked = 0;
  int bounded_tags = 0;
  int bounded_max = 0;
  int status_checked = 0;
  int records_checked = 0;
  int unload_checked = 0;
  int load_beats = 0;

  // figures
  int  segment_max [SEGMENTS];
  int  segment_tags [SEGMENTS];
  int  segment_stalls [SEGMENTS];
  int  segment_steps [SEGMENTS];
  int  figure_sweep = -1;
  int  window_sweep = -1;
  real unload_start_ns = -1.0;
  real unload_end_ns = -1.0;
  real records_start_ns = -1.0;
  real records_end_ns = -1.0;

  // snapshot taken just before each rising edge
  logic        s_rst_n;
  logic        s_bist_mode;
  logic [1:0]  s_lane_valid;
  logic [1:0]  s_lane_ready;
  logic        s_live_valid;
  logic        s_live_ready;
  logic [63:0] s_live_data;
  logic        s_rec_valid;
  logic        s_rec_ready;
  logic        s_rec_last;
  logic [127:0] s_rec_data;
  logic        s_bulk_out_valid;
  logic        s_bulk_out_ready;
  logic [63:0] s_bulk_out_data;
  logic        s_bulk_in_valid;
  logic        s_bulk_in_ready;
  logic        s_bist_done;
  logic        s_bist_fail;

  // previous edge, for the hold rule of output valids
  logic        p_live_hold = 1'b0;
  logic [63:0] p_live_data = '0;
  logic        p_rec_hold = 1'b0;
  logic [128:0] p_rec_data = '0;
  logic        p_bulk_hold = 1'b0;
  logic [63:0] p_bulk_data = '0;

  // stimulus fields
  function automatic int op_of(int index);
    return int'(stim[index][127:120]);
  endfunction

  function automatic int flags_of(int index);
    return int'(stim[index][119:104]);
  endfunction

  function automatic int unsigned arg_of(int index);
    return stim[index][95:64];
  endfunction

  function automatic logic [31:0] word_of(int index, int lane);
    return lane == 0 ? stim[index][31:0] : stim[index][63:32];
  endfunction

  // live item fields
  function automatic int item_kind(int i);
    return int'(live_table[i][103:102]);
  endfunction

  function automatic int item_lane(int i);
    return int'(live_table[i][100]);
  endfunction

  function automatic int item_step(int i);
    return int'(live_table[i][99:80]);
  endfunction

  function automatic int item_epoch(int i);
    return int'(live_table[i][79:64]);
  endfunction

  function automatic logic [63:0] item_value(int i);
    return live_table[i][63:0];
  endfunction

  // event fields
  function automatic int event_kind(int e);
    return int'(event_table[e][127:124]);
  endfunction

  function automatic int event_step(int e);
    return int'(event_table[e][119:100]);
  endfunction

  function automatic int event_epoch(int e);
    return int'(event_table[e][19:4]);
  endfunction

  function automatic int unsigned random_next();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: cycle %0d, %0.1f ns, stimulus entry %0d: %s", test_name, cycle,
             edge_time, pc, reason);
    $finish;
  endfunction

  // read the case files
  task automatic read_cases();
    string base;
    int sweeps;
    int lines;
    base = {"tests/cases/", test_name};
    for (int i = 0; i < MAX_STIM; i++) begin
      stim[i] = '0;
      step_edge[i] = -1;
    end
    for (int i = 0; i < MAX_ITEMS; i++) begin
      live_table[i] = '0;
      partner[i] = -1;
      item_age[i] = -1;
      tag_cycle[i] = -1;
    end
    for (int i = 0; i < MAX_REC; i++)
      rec_table[i] = '0;
    for (int i = 0; i < MAX_BEAT_LINES; i++) begin
      unload_lines[i] = '0;
      load_lines[i] = '0;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      unload_table[i] = '0;
      load_table[i] = '0;
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      event_table[i] = '0;
      pending_records[i] = 0;
      pending_beats[i] = 0;
      sweep_start[i] = -1;
      sweep_time[i] = -1;
      output_seen[i] = 1'b0;
    end
    $readmemh({base, "_stim.hex"}, stim);
    $readmemh({base, "_live.hex"}, live_table);
    $readmemh({base, "_rec.hex"}, rec_table);
    $readmemh({base, "_unload.hex"}, unload_lines);
    $readmemh({base, "_load.hex"}, load_lines);
    $readmemh({base, "_event.hex"}, event_table);
    if (op_of(0) == OP_END) begin
      fail({"no stimulus in ", base, "_stim.hex"});
      return;
    end
    while (live_count < MAX_LIVE && item_kind(live_count) != 0)
      live_count++;
    if (live_count == MAX_LIVE)
      fail("live table full");
    while (event_count < MAX_EVENTS && event_kind(event_count) != 0)
      event_count++;
    for (int i = 0; i < MAX_BEAT_LINES && unload_lines[i][79:64] != 0; i++)
      for (int k = 0; k < int'(unload_lines[i][79:64]) && unload_count < MAX_BEATS; k++)
        unload_table[unload_count++] = unload_lines[i][63:0];
    for (int i = 0; i < MAX_BEAT_LINES && load_lines[i][79:64] != 0; i++)
      for (int k = 0; k < int'(load_lines[i][79:64]) && load_count < MAX_BEATS; k++)
        load_table[load_count++] = load_lines[i][63:0];
    sweeps = 0;
    for (int e = 0; e < event_count; e++) begin
      event_ordinal[e] = sweeps;
      if (event_kind(e) == EV_SWEEP)
        sweeps++;
    end
    lines = 0;
    for (int i = 0; i < MAX_STIM && op_of(i) != OP_END; i++)
      lines = i + 1;
    $display("case %s: %0d stimulus lines, %0d live items, %0d events, %0d unload beats, %0d load beats",
             test_name, lines, live_count, event_count, unload_count, load_count);
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hold scan_clk in some runs and toggle it at 40 MHz in the others
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "march" && test_name != "commands" && test_name != "sweeps")
      forever #12.5 scan_clk = ~scan_clk;
  end

  // watchdog on simulated time
  initial begin
    #(RUN_TIMEOUT * 10.0);
    fail("watchdog: the run did not end");
  end

  // queue state
  function automatic bit sweeps_pending();
    return rec_queue.size() != 0 || beat_queue.size() != 0;
  endfunction

  function automatic bit loads_pending();
    return load_ptr < loads_accepted * BEATS_PER_LOAD;
  endfunction

  function automatic int live_pending();
    int total;
    total = status_queue.size();
    for (int b = 0; b < 8; b++)
      total += bank_queue[b].size();
    return total;
  endfunction

  function automatic string pending_text();
    return $sformatf("%0d live items, %0d records, %0d unload beats, %0d load beats pending, lanes ready %b%b",
                     live_pending(), rec_queue.size(), beat_queue.size(),
                     loads_accepted * BEATS_PER_LOAD - load_ptr, lane1_ready, lane0_ready);
  endfunction

  function automatic bit quiet();
    return !step_on && live_pending() == 0 && !sweeps_pending() && !loads_pending()
           && rst_n && lane0_ready && lane1_ready;
  endfunction

  // drop everything in flight at a reset
  function automatic void flush();
    for (int b = 0; b < 8; b++)
      bank_queue[b].delete();
    status_queue.delete();
    rec_queue.delete();
    rec_event.delete();
    beat_queue.delete();
    beat_event.delete();
    for (int e = 0; e < MAX_EVENTS; e++) begin
      pending_records[e] = 0;
      pending_beats[e] = 0;
    end
    load_ptr = loads_accepted * BEATS_PER_LOAD;
    load_end_edge = -10;
    closed_edge = -10;
    clear_deadline = 0;
    p_live_hold = 1'b0;
    p_rec_hold = 1'b0;
    p_bulk_hold = 1'b0;
    bist_done_seen = 1'b0;
    bist_cycles = -1;
  endfunction

  // sequencer, run at each falling edge
  function automatic void next_op();
    pc++;
    op_started = 1'b0;
  endfunction

  function automatic void start_step(bit hold);
    int flags;
    flags = flags_of(pc);
    step_on = 1'b1;
    step_pc = pc;
    step_need[0] = flags[F_LANE0];
    step_need[1] = flags[F_LANE1];
    step_done[0] = 1'b0;
    step_done[1] = 1'b0;
    step_free = flags[F_FREE];
    step_hold = hold;
    step_gap = hold ? 0 : int'(arg_of(pc) & 32'hFFFF);
    step_wait = 0;
    step_segment = (flags >> F_SEGMENT) & 7;
    step_word[0] = word_of(pc, 0);
    step_word[1] = word_of(pc, 1);
  endfunction

  // one step of a block: fails at base plus index times stride, info from the index
  function automatic void start_block_step();
    int flags;
    flags = flags_of(pc);
    step_on = 1'b1;
    step_pc = pc;
    step_free = 1'b0;
    step_hold = 1'b0;
    step_gap = 0;
    step_wait = 0;
    step_segment = 0;
    for (int l = 0; l < 2; l++) begin
      logic [31:0] form;
      logic [15:0] address;
      form = word_of(pc, l);
      address = form[15:0] + 16'(block_index * int'(form[31:16]));
      step_need[l] = flags[l];
      step_done[l] = 1'b0;
      step_word[l] = {3'b000, 13'(block_index), address};
    end
  endfunction

  function automatic void push_block_items();
    int flags;
    int entry_flags;
    int item;
    flags = flags_of(step_pc);
    for (int l = 0; l < 2; l++) begin
      entry_flags = (flags >> (2 + 3 * l)) & 7;
      if (!flags[l] || !entry_flags[2])
        continue;
      if (live_count + generated >= MAX_ITEMS) begin
        fail("too many generated tags");
        return;
      end
      item = live_count + generated;
      generated++;
      live_table[item] = {2'(ITEM_TAG), 1'b0, 1'(l), 20'(step_pc), 16'((flags >> 8) & 255),
                          32'h0, 1'b1, 2'(entry_flags & 3), step_word[l][28:0]};
      item_age[item] = age_next++;
      bank_queue[int'(step_word[l][6:4])].push_back(item);
    end
  endfunction

  function automatic void set_policy(int port, int unsigned value);
    policy_mode[port] = int'(value >> 24);
    policy_param[port] = int'(value & 32'h00FF_FFFF);
    closed_run = 0;
  endfunction

  function automatic void check_sweep_delta();
    int first;
    int second;
    int expected;
    int measured;
    first = -1;
    second = -1;
    for (int e = 0; e < event_count; e++) begin
      if (event_kind(e) == EV_SWEEP && event_ordinal[e] == int'(word_of(pc, 0)))
        first = e;
      if (event_kind(e) == EV_SWEEP && event_ordinal[e] == int'(word_of(pc, 1)))
        second = e;
    end
    expected = int'(arg_of(pc));
    if (first < 0 || second < 0 || sweep_time[first] < 0 || sweep_time[second] < 0) begin
      fail("sweep time comparison: a sweep was not measured");
      return;
    end
    measured = sweep_time[second] - sweep_time[first];
    $display("[%0d] sweep %0d took %0d cycles, sweep %0d took %0d: %0d more, %0d by the step cost",
             cycle, event_ordinal[first], sweep_time[first], event_ordinal[second],
             sweep_time[second], measured, expected);
    if (measured != expected)
      fail($sformatf("sweep %0d took %0d cycles more than sweep %0d, the step cost gives %0d",
                     event_ordinal[second], measured, event_ordinal[first], expected));
  endfunction

  function automatic void check_latency();
    int baseline;
    int later;
    baseline = int'(word_of(pc, 0));
    later = int'(word_of(pc, 1));
    if (segment_tags[baseline] == 0 || segment_tags[later] == 0) begin
      fail("latency comparison: a burst delivered no tag");
      return;
    end
    $display("[%0d] latency after the stall %0d cycles, before it %0d", cycle,
             segment_max[later], segment_max[baseline]);
    if (segment_max[later] > segment_max[baseline])
      fail($sformatf("latency stays at %0d cycles after the live stream drained, %0d before the stall",
                     segment_max[later], segment_max[baseline]));
  endfunction

  function automatic void check_no_stall();
    int segment;
    segment = int'(arg_of(pc)) & (SEGMENTS - 1);
    if (segment_steps[segment] == 0) begin
      fail($sformatf("stall check: burst %0d transferred no step", segment));
      return;
    end
    $display("[%0d] burst %0d: %0d steps, %0d stall cycles", cycle, segment, segment_steps[segment],
             segment_stalls[segment]);
    if (segment_stalls[segment] != 0)
      fail($sformatf("a lane fell not ready for %0d cycles in burst %0d, with no bank conflict and live_ready high",
                     segment_stalls[segment], segment));
  endfunction

  // compare each tag's latency with that of the same lane's fail in an earlier copy of the steps
  function automatic void check_same_latency();
    int base;
    int compared;
    int count;
    int pairs;
    int first [2];
    int second [2];
    int latency [2];
    base = int'(word_of(pc, 0));
    compared = int'(word_of(pc, 1));
    count = int'(arg_of(pc));
    pairs = 0;
    for (int k = 0; k < count; k++) begin
      first = '{-1, -1};
      second = '{-1, -1};
      for (int i = 0; i < live_count; i++)
        if (item_kind(i) == ITEM_TAG && item_step(i) == base + k)
          first[item_lane(i)] = i;
        else if (item_kind(i) == ITEM_TAG && item_step(i) == compared + k)
          second[item_lane(i)] = i;
      for (int l = 0; l < 2; l++) begin
        if (first[l] < 0 || second[l] < 0)
          continue;
        if (tag_cycle[first[l]] < 0 || tag_cycle[second[l]] < 0) begin
          fail("latency comparison: a tag was not delivered");
          return;
        end
        latency[0] = tag_cycle[first[l]] - step_edge[base + k];
        latency[1] = tag_cycle[second[l]] - step_edge[compared + k];
        if (latency[0] != latency[1]) begin
          fail($sformatf("tag %s left %0d cycles after its fail, the same fail %0d cycles in steps from %0d",
                         entry_text(item_value(second[l])[31:0]), latency[1], latency[0], base));
          return;
        end
        pairs++;
      end
    end
    if (pairs == 0) begin
      fail("latency comparison: no tag in both copies");
      return;
    end
    $display("[%0d] %0d tags of steps from %0d left with the latency of steps from %0d", cycle, pairs,
             compared, base);
  endfunction

  // load beats, records and unload beats still to come from the commands of one step
  function automatic int work_left(int step);
    int left;
    int first;
    left = 0;
    for (int e = 0; e < event_count; e++) begin
      if (event_step(e) != step)
        continue;
      if (event_kind(e) == EV_SWEEP)
        left += pending_records[e] + pending_beats[e];
      else begin
        first = int'(event_table[e][55:36]);
        if (load_ptr < first)
          left += BEATS_PER_LOAD;
        else if (load_ptr < first + BEATS_PER_LOAD)
          left += first + BEATS_PER_LOAD - load_ptr;
      end
    end
    return left;
  endfunction

  // Hold the sequencer until the LOAD or SWEEP of an earlier step has ended, at most a bound after
  // its transfer edge. A LOAD ends with its last beat, a SWEEP with rec_last or its last unload beat.
  function automatic bit check_deadline();
    int step;
    int bound;
    int elapsed;
    int left;
    step = int'(word_of(pc, 0));
    bound = int'(arg_of(pc));
    if (step < 0 || step >= pc || step_edge[step] < 0) begin
      fail("command bound: its step has not transferred");
      return 1'b0;
    end
    elapsed = cycle - step_edge[step];
    left = work_left(step);
    if (left == 0) begin
      $display("[%0d] the commands of step %0d ended %0d cycles after their transfer, at most %0d allowed",
               cycle, step, elapsed, bound);
      return 1'b1;
    end
    if (elapsed >= bound)
      fail($sformatf("the commands of step %0d have not ended %0d cycles after their transfer, at most %0d allowed: %0d beats or records left, live_ready %b, %s",
                     step, elapsed, bound, left, live_ready, pending_text()));
    return 1'b0;
  endfunction

  function automatic void print_phase();
    logic [95:0] text;
    string name;
    text = {stim[pc][95:64], stim[pc][63:32], stim[pc][31:0]};
    name = $sformatf("%s", text);
    while (name.len() > 0 && name.getc(name.len() - 1) == " ")
      name = name.substr(0, name.len() - 2);
    $display("[%0d] %s: %s", cycle, test_name, name);
  endfunction

  task automatic finish_run();
    if (!quiet()) begin
      fail({"outputs still pending at the end: ", pending_text()});
      return;
    end
    for (int s = 1; s < SEGMENTS; s++)
      if (segment_tags[s] != 0)
        $display("burst %0d: %0d tags, latency at most %0d cycles, %0d stall cycles", s,
                 segment_tags[s], segment_max[s], segment_stalls[s]);
    for (int e = 0; e < event_count; e++) begin
      int flags;
      flags = flags_of(event_step(e));
      if (event_kind(e) == EV_SWEEP && flags[F_TAGS_FIRST] && !output_seen[e]) begin
        fail($sformatf("sweep %0d sent no record or beat, so its order against the tags was not checked",
                       event_ordinal[e]));
        return;
      end
    end
    if (planned_steps != 0)
      $display("%0d of %0d directed steps transferred on their planned edge", planned_steps - planned_missed,
               planned_steps);
    $display("checked %0d tag entries, %0d status words, %0d records, %0d unload beats, %0d load beats",
             tags_checked, status_checked, records_checked, unload_checked, load_beats);
    if (bounded_tags != 0)
      $display("%0d tags held to a latency bound, the longest %0d cycles after its fail", bounded_tags,
               bounded_max);
    if (figure_sweep >= 0 || window_sweep >= 0) begin
      if (figure_sweep < 0 || sweep_time[figure_sweep] < 0 || window_sweep < 0
          || unload_end_ns < 0.0 || records_end_ns < 0.0 || segment_tags[1] == 0) begin
        fail("a workload figure was not measured");
        return;
      end
      $display("FIGURE sweep_cycles %0d", sweep_time[figure_sweep]);
      $display("FIGURE live_latency_cycles %0d", segment_max[1]);
      $display("FIGURE lane_stall_cycles %0d", segment_stalls[1]);
      $display("FIGURE unload_start_ns %0d", $rtoi(unload_start_ns));
      $display("FIGURE unload_end_ns %0d", $rtoi(unload_end_ns));
      $display("FIGURE records_start_ns %0d", $rtoi(records_start_ns));
      $display("FIGURE records_end_ns %0d", $rtoi(records_end_ns));
    end
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic sequencer();
    bit again;
    int op;
    int flags;
    do begin
      again = 1'b0;
      op = op_of(pc);
      flags = flags_of(pc);
      case (op)
        OP_STEP: begin
          if (!step_on)
            start_step(1'b0);
        end
        OP_BLOCK: begin
          if (!op_started) begin
            op_started = 1'b1;
            block_index = 0;
          end
          if (!step_on) begin
            if (block_index < int'(arg_of(pc)))
              start_block_step();
            else begin
              next_op();
              again = 1'b1;
            end
          end
        end
        OP_WAIT: begin
          if (!op_started) begin
            op_started = 1'b1;
            op_count = int'(arg_of(pc));
          end
          if (op_count == 0) begin
            next_op();
            again = 1'b1;
          end else
            op_count--;
        end
        OP_DRAIN: begin
          if (!op_started) begin
            op_started = 1'b1;
            op_count = 0;
          end
          if (quiet()) begin
            next_op();
            again = 1'b1;
          end else if (++op_count > int'(arg_of(pc)))
            fail({"drain timed out: ", pending_text()});
        end
        OP_READY: begin
          set_policy(int'(word_of(pc, 0)), arg_of(pc));
          next_op();
          again = 1'b1;
        end
        OP_RESET: begin
          if (!op_started) begin
            op_started = 1'b1;
            rst_n = 1'b0;
            started = 1'b1;
            reset_left = int'(arg_of(pc));
            reset_bist = flags[R_BIST];
            flush();
            if (reset_bist)
              $display("[%0d] reset asserted with bist_mode high", cycle);
            else
              $display("[%0d] reset asserted", cycle);
            if (flags[R_HOLD]) begin
              // present the next step through the reset so that its transfer edge is checked
              next_op();
              while (op_of(pc) == OP_READY || op_of(pc) == OP_PHASE) begin
                if (op_of(pc) == OP_READY)
                  set_policy(int'(word_of(pc, 0)), arg_of(pc));
                else
                  print_phase();
                next_op();
              end
              if (op_of(pc) != OP_STEP)
                fail("a held reset is not followed by a step");
              else
                start_step(1'b1);
            end
          end else if (reset_left == 0) begin
            next_op();
            again = 1'b1;
          end
        end
        OP_BIST: begin
          if (bist_done_seen) begin
            if (planted && flags[B_STOP_IF_PLANTED]) begin
              // the planted fault has been seen; the functional part needs good memories
              $display("FIGURE cycles %0d", cycle);
              finished = 1'b1;
              $display("BENCH PASS");
              $finish;
              return;
            end
            next_op();
            again = 1'b1;
          end
        end
        OP_SWEEP_DELTA: begin
          check_sweep_delta();
          next_op();
          again = 1'b1;
        end
        OP_LATENCY: begin
          check_latency();
          next_op();
          again = 1'b1;
        end
        OP_NO_STALL: begin
          check_no_stall();
          next_op();
          again = 1'b1;
        end
        OP_SAME_LATENCY: begin
          check_same_latency();
          next_op();
          again = 1'b1;
        end
        OP_DEADLINE: begin
          if (check_deadline()) begin
            next_op();
            again = 1'b1;
          end
        end
        OP_PHASE: begin
          print_phase();
          next_op();
          again = 1'b1;
        end
        OP_END: begin
          finish_run();
          return;
        end
        default: fail($sformatf("unknown stimulus operation %0d", op));
      endcase
    end while (again && !failed);
  endtask

  // reset pin: bist_mode moves one cycle after rst_n falls, and rst_n rises at a falling clock edge
  function automatic void drive_reset();
    if (reset_left > 0) begin
      if (bist_mode != reset_bist)
        bist_mode = reset_bist;
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        $display("[%0d] reset released", cycle);
      end
    end
  endfunction

  function automatic bit policy_level(int port);
    case (policy_mode[port])
      MODE_HIGH: return 1'b1;
      MODE_LOW: return 1'b0;
      MODE_RANDOM: return (random_next() & 255) < policy_param[port];
      MODE_LOW_FOR: begin
        if (policy_param[port] > 0) begin
          policy_param[port]--;
          return 1'b0;
        end
        policy_mode[port] = MODE_HIGH;
        return 1'b1;
      end
      MODE_LOW_UNTIL_CLOSED: begin
        if (rst_n && !lane0_ready && !lane1_ready)
          closed_run++;
        else
          closed_run = 0;
        if (closed_run < policy_param[port])
          return 1'b0;
        $display("[%0d] lanes closed with live_ready low for %0d cycles, %0d live items held; live_ready raised",
                 cycle, closed_run, live_pending());
        policy_mode[port] = MODE_HIGH;
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void drive_lanes();
    bit present [2];
    bit able;
    present[0] = 1'b0;
    present[1] = 1'b0;
    if (step_on) begin
      if (step_gap > 0)
        step_gap--;
      else begin
        if (++step_wait > STEP_TIMEOUT)
          fail($sformatf("lane words not taken in %0d cycles: %s", STEP_TIMEOUT, pending_text()));
        for (int l = 0; l < 2; l++)
          present[l] = step_need[l] && !step_done[l];
        able = (!present[0] || lane0_ready) && (!present[1] || lane1_ready);
        if (!step_free && !step_hold && !able) begin
          // hold the whole step back so that both lanes transfer on one edge
          if (step_segment != 0 && rst_n)
            segment_stalls[step_segment]++;
          present[0] = 1'b0;
          present[1] = 1'b0;
        end
      end
    end
    lane0_valid = present[0];
    lane1_valid = present[1];
    lane0_data = present[0] ? step_word[0] : random_next();
    lane1_data = present[1] ? step_word[1] : random_next();
  endfunction

  function automatic void drive_outputs();
    live_ready = policy_level(PORT_LIVE);
    rec_ready = policy_level(PORT_REC);
    bulk_out_ready = policy_level(PORT_BULK_OUT);
    bulk_in_valid = policy_level(PORT_BULK_IN) && load_ptr < load_count;
    bulk_in_data = bulk_in_valid ? load_table[load_ptr] : {random_next(), random_next()};
  endfunction

  task automatic drive();
    drive_reset();
    sequencer();
    if (failed || finished)
      return;
    drive_lanes();
    drive_outputs();
  endtask

  task automatic snapshot();
    s_rst_n = rst_n;
    s_bist_mode = bist_mode;
    s_lane_valid = {lane1_valid, lane0_valid};
    s_lane_ready = {lane1_ready, lane0_ready};
    s_live_valid = live_valid;
    s_live_ready = live_ready;
    s_live_data = live_data;
    s_rec_valid = rec_valid;
    s_rec_ready = rec_ready;
    s_rec_last = rec_last;
    s_rec_data = rec_data;
    s_bulk_out_valid = bulk_out_valid;
    s_bulk_out_ready = bulk_out_ready;
    s_bulk_out_data = bulk_out_data;
    s_bulk_in_valid = bulk_in_valid;
    s_bulk_in_ready = bulk_in_ready;
    s_bist_done = bist_done;
    s_bist_fail = bist_fail;
  endtask

  // checks at each rising edge, on the snapshot
  function automatic void expect_ports_low(string when);
    if (s_lane_ready != 2'b00 || s_live_valid !== 1'b0 || s_rec_valid !== 1'b0
        || s_bulk_out_valid !== 1'b0 || s_bulk_in_ready !== 1'b0)
      fail($sformatf("%s: lane ready %b, live_valid %b, rec_valid %b, bulk_out_valid %b, bulk_in_ready %b",
                     when, s_lane_ready, s_live_valid, s_rec_valid, s_bulk_out_valid,
                     s_bulk_in_ready));
  endfunction

  function automatic void check_bist();
    bit faulty;
    if (!bist_done_seen) begin
      if (s_bist_done === 1'b1) begin
        faulty = planted || (op_of(pc) == OP_BIST && flags_of(pc)[B_PORT_FAULT]);
        bist_done_seen = 1'b1;
        bist_fail_seen = s_bist_fail;
        bist_cycles = cycle - e2_cycle;
        $display("[%0d] bist_done %0d cycles after E2, bist_fail %b", cycle, bist_cycles, s_bist_fail);
        if (bist_cycles > BIST_CYCLES)
          fail($sformatf("bist_done rose %0d cycles after E2", bist_cycles));
        else if (s_bist_fail !== faulty && faulty)
          fail("bist_fail low at bist_done with a planted fault");
        else if (s_bist_fail !== faulty)
          fail("bist_fail high at bist_done with no planted fault");
      end else if (cycle - e2_cycle > BIST_CYCLES)
        fail($sformatf("bist_done still low %0d cycles after E2", cycle - e2_cycle));
    end else if (s_bist_done !== 1'b1 || s_bist_fail !== bist_fail_seen)
      fail($sformatf("bist_done %b and bist_fail %b changed before reset", s_bist_done, s_bist_fail));
  endfunction

  function automatic void check_hold_rule();
    if (p_live_hold && (s_live_valid !== 1'b1 || s_live_data !== p_live_data))
      fail($sformatf("live word changed before it transferred: %h to %b %h", p_live_data,
                     s_live_valid, s_live_data));
    if (p_rec_hold && (s_rec_valid !== 1'b1 || {s_rec_last, s_rec_data} !== p_rec_data))
      fail("record changed before it transferred");
    if (p_bulk_hold && (s_bulk_out_valid !== 1'b1 || s_bulk_out_data !== p_bulk_data))
      fail("unload beat changed before it transferred");
    p_live_hold = s_live_valid && !s_live_ready;
    p_live_data = s_live_data;
    p_rec_hold = s_rec_valid && !s_rec_ready;
    p_rec_data = {s_rec_last, s_rec_data};
    p_bulk_hold = s_bulk_out_valid && !s_bulk_out_ready;
    p_bulk_data = s_bulk_out_data;
  endfunction

  function automatic void check_closed();
    bit must_close;
    must_close = cycle == closed_edge + 1 || loads_pending() || sweeps_pending();
    if (must_close && s_lane_ready != 2'b00)
      fail($sformatf("lane ready %b while CLEAR, LOAD or SWEEP runs", s_lane_ready));
    if (clear_deadline != 0) begin
      if (s_lane_ready == 2'b11)
        clear_deadline = 0;
      else if (cycle > clear_deadline)
        fail($sformatf("lanes still closed %0d cycles after CLEAR", cycle - closed_edge));
    end
    if (s_bulk_in_ready && !loads_pending())
      fail("bulk_in_ready high outside LOAD");
    if (s_bulk_in_ready && cycle == load_end_edge + 1)
      fail("bulk_in_ready high on the edge after the 1,024th beat of a LOAD");
  endfunction

  function automatic int oldest_epoch();
    int epoch;
    epoch = 32'h7FFF_FFFF;
    for (int b = 0; b < 8; b++)
      if (bank_queue[b].size() != 0 && item_epoch(bank_queue[b][0]) < epoch)
        epoch = item_epoch(bank_queue[b][0]);
    return epoch;
  endfunction

  // check that lane 1's fail, which lost the bank to lane 0's on one edge, goes in the next tag word
  function automatic void check_follows(int item);
    int lead;
    lead = item - 1;
    if (lead < 0 || item_step(lead) != item_step(item) || item_lane(lead) != 0
        || item_kind(lead) != ITEM_TAG) begin
      fail("case tables: a following tag has no lane 0 tag of its step");
      return;
    end
    if (tag_cycle[lead] < 0 || cycle - tag_cycle[lead] > 1)
      fail($sformatf("lane 1 tag %s left %0d cycles after lane 0's of the same edge, at most 1 allowed",
                     entry_text(item_value(item)[31:0]), cycle - tag_cycle[lead]));
  endfunction

  function automatic void record_latency(int item);
    int latency;
    int segment;
    int flags;
    int bound;
    if (op_of(item_step(item)) != OP_STEP)
      return;
    latency = cycle - step_edge[item_step(item)];
    flags = flags_of(item_step(item));
    bound = int'(arg_of(item_step(item)) >> (16 + 8 * item_lane(item))) & 255;
    if (bound != 0 && latency > bound) begin
      fail($sformatf("tag %s left %0d cycles after its fail, at most %0d allowed",
                     entry_text(item_value(item)[31:0]), latency, bound));
      return;
    end
    if (bound != 0) begin
      bounded_tags++;
      if (latency > bounded_max)
        bounded_max = latency;
    end
    if (flags[F_FOLLOWS] && item_lane(item) == 1)
      check_follows(item);
    segment = (flags >> F_SEGMENT) & 7;
    if (segment != 0) begin
      segment_tags[segment]++;
      if (latency > segment_max[segment])
        segment_max[segment] = latency;
    end
  endfunction

  function automatic void check_status(logic [63:0] word);
    int item;
    if (status_queue.size() == 0) begin
      fail({"unexpected status word: ", status_text(word)});
      return;
    end
    item = status_queue.pop_front();
    if (word !== item_value(item)) begin
      fail({"status word ", status_text(word), ", expected ", status_text(item_value(item))});
      return;
    end
    for (int b = 0; b < 8; b++)
      if (bank_queue[b].size() != 0 && item_age[bank_queue[b][0]] < item_age[item]) begin
        fail({"status word left ahead of an older tag: ",
              entry_text(item_value(bank_queue[b][0])[31:0])});
        return;
      end
    status_checked++;
  endfunction

  function automatic void check_tag(logic [63:0] word);
    logic [31:0] entry [2];
    int bank [2];
    int item [2];
    bit found;
    entry[0] = word[31:0];
    entry[1] = word[63:32];
    if (!entry[0][31] && !entry[1][31]) begin
      fail($sformatf("tag word with no present entry: %h", word));
      return;
    end
    for (int j = 0; j < 2; j++) begin
      item[j] = -1;
      bank[j] = int'(entry[j][6:4]);
      if (!entry[j][31] && entry[j] != 0) begin
        fail($sformatf("entry %0d is not present but not zero: %h", j, entry[j]));
        return;
      end
    end
    if (entry[0][31] && entry[1][31] && bank[0] == bank[1]) begin
      // one operation on one word: the two oldest fails of the bank, in either order
      if (entry[0][15:7] != entry[1][15:7]) begin
        fail({"fails on two words of one bank in one tag word: ", word_text(word)});
        return;
      end
      if (bank_queue[bank[0]].size() < 2) begin
        fail({"unexpected tag word: ", word_text(word)});
        return;
      end
      for (int k = 0; k < 2; k++)
        for (int j = 0; j < 2; j++)
          if (item_lane(bank_queue[bank[0]][k]) == j
              && item_value(bank_queue[bank[0]][k]) == {32'h0, entry[j]})
            item[j] = bank_queue[bank[0]][k];
      if (item[0] < 0 || item[1] < 0 || item[0] == item[1]) begin
        fail({"tag word ", word_text(word), ", expected the pair ",
              entry_text(item_value(bank_queue[bank[0]][0])[31:0]), " and ",
              entry_text(item_value(bank_queue[bank[0]][1])[31:0])});
        return;
      end
      void'(bank_queue[bank[0]].pop_front());
      void'(bank_queue[bank[0]].pop_front());
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (!entry[j][31])
          continue;
        if (bank_queue[bank[j]].size() == 0) begin
          fail({"unexpected tag word: ", word_text(word)});
          return;
        end
        item[j] = bank_queue[bank[j]][0];
        if (item_value(item[j]) != {32'h0, entry[j]} || item_lane(item[j]) != j) begin
          fail($sformatf("tag word %s: entry %0d expected lane %0d %s", word_text(word), j,
                         item_lane(item[j]), entry_text(item_value(item[j])[31:0])));
          return;
        end
        void'(bank_queue[bank[j]].pop_front());
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (item[j] < 0)
        continue;
      if (partner[item[j]] >= 0 && partner[item[j]] != item[1 - j]) begin
        fail({"a same-edge pair on one word was split over two tag words: ", word_text(word)});
        return;
      end
      if (item_epoch(item[j]) > oldest_epoch()) begin
        fail({"tag of a later insertion ahead of an older one: ", entry_text(entry[j])});
        return;
      end
      for (int e = 0; e < event_count; e++)
        if ((pending_records[e] != 0 || pending_beats[e] != 0) && event_epoch(e) < item_epoch(item[j])) begin
          fail({"tag of a new insertion before its sweep ended: ", entry_text(entry[j])});
          return;
        end
      tag_cycle[item[j]] = cycle;
      record_latency(item[j]);
      tags_checked++;
    end
  endfunction

  // Check that a marked SWEEP sends its first record or beat only after the tags of every fail
  // accepted on or before its edge. Only marked steps are held to this, with live_ready high,
  // because a stalled live stream may keep a tag past the start of the sweep.
  function automatic void check_first_output(int e);
    int step;
    int flags;
    int item;
    if (output_seen[e])
      return;
    output_seen[e] = 1'b1;
    step = event_step(e);
    flags = flags_of(step);
    if (!flags[F_TAGS_FIRST])
      return;
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < bank_queue[b].size(); k++) begin
        item = bank_queue[b][k];
        if (item_step(item) <= step) begin
          fail($sformatf("sweep %0d sent its first output ahead of tag %s", event_ordinal[e],
                         entry_text(item_value(item)[31:0])));
          return;
        end
      end
  endfunction

  function automatic void check_record();
    int index;
    int e;
    if (rec_queue.size() == 0) begin
      fail({"unexpected record:", record_text(s_rec_data, s_rec_last)});
      return;
    end
    index = rec_queue.pop_front();
    e = rec_event.pop_front();
    if ({s_rec_last, s_rec_data} !== rec_table[index][128:0]) begin
      fail($sformatf("record %0d of sweep %0d:%s, expected %s", index - int'(event_table[e][95:76]),
                     event_ordinal[e], record_text(s_rec_data, s_rec_last),
                     record_text(rec_table[index][127:0], rec_table[index][128])));
      return;
    end
    records_checked++;
    pending_records[e]--;
    if (s_rec_last) begin
      sweep_time[e] = cycle - sweep_start[e];
      if (e == figure_sweep)
        records_end_ns = edge_time;
      $display("[%0d] sweep %0d sent rec_last %0d cycles after SWEEP", cycle, event_ordinal[e],
               sweep_time[e]);
    end
  endfunction

  function automatic void check_unload();
    int index;
    int e;
    if (beat_queue.size() == 0) begin
      fail($sformatf("unexpected unload beat %h", s_bulk_out_data));
      return;
    end
    index = beat_queue.pop_front();
    e = beat_event.pop_front();
    if (s_bulk_out_data !== unload_table[index]) begin
      fail($sformatf("unload beat %0d of sweep %0d is %h, expected %h",
                     index - int'(event_table[e][55:36]), event_ordinal[e], s_bulk_out_data,
                     unload_table[index]));
      return;
    end
    unload_checked++;
    pending_beats[e]--;
    if (pending_beats[e] == 0) begin
      $display("[%0d] sweep %0d sent its last unload beat %0d cycles after SWEEP", cycle,
               event_ordinal[e], cycle - sweep_start[e]);
      if (e == window_sweep)
        unload_end_ns = edge_time;
    end
  endfunction

  // expected outputs of a step enter the scoreboard at its transfer edge
  function automatic void accept_step();
    int flags;
    int first;
    flags = flags_of(step_pc);
    step_edge[step_pc] = cycle;
    if (op_of(step_pc) == OP_BLOCK) begin
      push_block_items();
      block_index++;
      step_on = 1'b0;
      return;
    end
    if (flags[F_NEXT_EDGE] && (step_pc == 0 || step_edge[step_pc - 1] != cycle - 1))
      fail($sformatf("step transferred %0d edges after the step before it, expected 1",
                     step_pc == 0 ? -1 : cycle - step_edge[step_pc - 1]));
    if (flags[F_PLANNED_EDGE]) begin
      planned_steps++;
      if (step_pc == 0 || step_edge[step_pc - 1] != cycle - 1) begin
        planned_missed++;
        $display("[%0d] step %0d transferred %0d edges after the step before it, 1 planned", cycle,
                 step_pc, step_pc == 0 ? -1 : cycle - step_edge[step_pc - 1]);
      end
    end
    if (((flags >> F_SEGMENT) & 7) != 0)
      segment_steps[(flags >> F_SEGMENT) & 7]++;
    if (live_ptr < live_count && item_step(live_ptr) < step_pc)
      fail("case tables out of order: live item of an earlier step");
    first = live_ptr;
    while (live_ptr < live_count && item_step(live_ptr) == step_pc) begin
      item_age[live_ptr] = age_next++;
      if (item_kind(live_ptr) == ITEM_TAG)
        bank_queue[int'(live_table[live_ptr][6:4])].push_back(live_ptr);
      else
        status_queue.push_back(live_ptr);
      live_ptr++;
    end
    for (int i = first; i < live_ptr; i++)
      for (int k = i + 1; k < live_ptr; k++)
        if (item_kind(i) == ITEM_TAG && item_kind(k) == ITEM_TAG
            && live_table[i][15:7] == live_table[k][15:7] && live_table[i][6:4] == live_table[k][6:4]) begin
          partner[i] = k;
          partner[k] = i;
        end
    while (event_ptr < event_count && event_step(event_ptr) == step_pc) begin
      if (event_kind(event_ptr) == EV_SWEEP) begin
        sweep_start[event_ptr] = cycle;
        for (int r = 0; r < int'(event_table[event_ptr][75:56]); r++) begin
          rec_queue.push_back(int'(event_table[event_ptr][95:76]) + r);
          rec_event.push_back(event_ptr);
        end
        pending_records[event_ptr] = int'(event_table[event_ptr][75:56]);
        if (event_table[event_ptr][97]) begin
          for (int k = 0; k < BEATS_PER_LOAD; k++) begin
            beat_queue.push_back(int'(event_table[event_ptr][55:36]) + k);
            beat_event.push_back(event_ptr);
          end
          pending_beats[event_ptr] = BEATS_PER_LOAD;
        end
        if (flags[F_FIGURE_SWEEP]) begin
          figure_sweep = event_ptr;
          records_start_ns = edge_time;
        end
        if (flags[F_UNLOAD_WINDOW]) begin
          window_sweep = event_ptr;
          unload_start_ns = edge_time;
        end
      end else begin
        if (int'(event_table[event_ptr][55:36]) != loads_accepted * BEATS_PER_LOAD)
          fail("case tables out of order: LOAD data");
        loads_accepted++;
      end
      event_ptr++;
    end
    if (flags[F_CLOSES]) begin
      closed_edge = cycle;
      if (((flags >> F_CLEARS) & 3) != 0)
        clear_deadline = cycle + ((flags >> F_CLEARS) & 3) * CLEAR_CYCLES + COMMAND_SLACK;
    end
    step_on = 1'b0;
    step_hold = 1'b0;
    next_op();
  endfunction

  function automatic void check_lanes();
    bit now [2];
    for (int l = 0; l < 2; l++) begin
      now[l] = s_lane_valid[l] && s_lane_ready[l];
      if (now[l]) begin
        if (!step_on || !step_need[l] || step_done[l])
          fail($sformatf("lane %0d transferred a word the bench did not offer", l));
        step_done[l] = 1'b1;
      end
    end
    if (step_hold && since_release == FIRST_READY_EDGE
        && !((step_done[0] || !step_need[0]) && (step_done[1] || !step_need[1])))
      fail("the first lane transfer after reset did not happen at E4");
    if (step_on && (step_done[0] || !step_need[0]) && (step_done[1] || !step_need[1])) begin
      if (step_need[0] && step_need[1] && !(now[0] && now[1]))
        fail("the two words of one step transferred on different edges");
      accept_step();
    end
  endfunction

  function automatic void check_edge();
    if (!started || failed)
      return;
    if (!s_rst_n) begin
      if (s_bist_done !== 1'b0 || s_bist_fail !== 1'b0)
        fail("bist_done or bist_fail high during reset");
      expect_ports_low("during reset");
      since_release = 0;
      return;
    end
    since_release++;
    if (since_release == 1) begin
      bist_run = s_bist_mode;
      bist_done_seen = 1'b0;
    end
    if (since_release == 2)
      e2_cycle = cycle;
    if (since_release < FIRST_READY_EDGE)
      expect_ports_low($sformatf("at E%0d after reset", since_release));
    if (bist_run) begin
      expect_ports_low("in memory BIST");
      check_bist();
      return;
    end
    if (since_release == FIRST_READY_EDGE && s_lane_ready != 2'b11)
      fail($sformatf("lane ready %b at E4 after reset", s_lane_ready));
    check_closed();
    check_hold_rule();
    if (s_rec_valid && s_rec_ready && rec_event.size() != 0)
      check_first_output(rec_event[0]);
    if (s_bulk_out_valid && s_bulk_out_ready && beat_event.size() != 0)
      check_first_output(beat_event[0]);
    if (s_live_valid && s_live_ready) begin
      if (!s_live_data[63] && s_live_data[62])
        check_status(s_live_data);
      else
        check_tag(s_live_data);
    end
    if (s_rec_valid && s_rec_ready)
      check_record();
    if (s_bulk_out_valid && s_bulk_out_ready)
      check_unload();
    if (s_bulk_in_valid && s_bulk_in_ready) begin
      load_ptr++;
      load_beats++;
      if (load_ptr % BEATS_PER_LOAD == 0)
        load_end_edge = cycle;
    end
    check_lanes();
  endfunction

  // main loop: drive after the falling edge, sample just before the rising edge
  initial begin
    planted = $test$plusargs("plant_fault");
    void'($value$plusargs("test=%s", test_name));
    for (int p = 0; p < 4; p++) begin
      policy_mode[p] = MODE_HIGH;
      policy_param[p] = 0;
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_max[s] = 0;
      segment_tags[s] = 0;
      segment_stalls[s] = 0;
      segment_steps[s] = 0;
    end
    step_need[0] = 1'b0;
    step_need[1] = 1'b0;
    step_done[0] = 1'b0;
    step_done[1] = 1'b0;
    if (test_name == "")
      fail("no +test= given");
    else
      read_cases();
    while (!failed && !finished) begin
      @(negedge clk);
      drive();
      if (failed || finished)
        break;
      #(period_ns / 2.0 - 0.1);
      snapshot();
      @(posedge clk);
      cycle++;
      edge_time = $realtime;
      if (cycle > RUN_TIMEOUT)
        fail("watchdog: cycle limit reached");
      check_edge();
    end
  end

endmodule
