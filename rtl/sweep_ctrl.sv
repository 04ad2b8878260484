// Sweep step control

module sweep_ctrl
  import fac_pkg::*;
#(
  parameter int RUN_EXTRACTORS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               sweep_start,
  input  logic                               sweep_records,
  input  logic                               sweep_unload,
  output logic                               sweep_done,
  output logic                               sweep_rd_valid,
  output logic [8:0]                         sweep_rd_word,
  input  logic                               sweep_rd_data_valid,
  input  logic [7:0][31:0]                   sweep_rd_data,
  input  logic                               advance,
  input  logic                               unload_room,
  input  logic                               records_sent,
  input  logic                               unload_sent,
  output logic                               unload_push,
  output logic                               unload_push_last,
  output logic [127:0]                       unload_bits,
  output logic                               step_valid,
  output logic [127:0][1:0]                  step_class,
  output logic [127:0]                       step_end,
  output logic [127:0]                       step_start,
  output logic [127:0][2:0]                  step_order,
  output logic [15:0][RUN_EXTRACTORS+6:0]    step_window,
  output logic [7:0]                         step_runs,
  output logic                               pick_split,
  output logic [1:0]                         pick_split_class,
  output logic [15:0]                        pick_split_start,
  output logic [8:0]                         pick_word,
  output logic [15:0]                        pick_carry_start,
  output logic [13:0]                        pick_carry_length,
  output logic                               out_valid,
  output logic                               out_final,
  output logic                               runs_ahead
);

  // The head register and four slots cover the issue-to-release loop of a
  // step (issue register, three bank stages, slot), so issue never waits
  // while the class stage takes a step every cycle.
  localparam int BUFFER_SLOTS = 4;
  localparam int WINDOW = RUN_EXTRACTORS + 7;

  // full adder, carry in the upper bit
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (c & (a ^ b)), a ^ b ^ c};
  endfunction

  // sweep state
  logic                        active;
  logic                        records;
  logic                        unload;
  logic [9:0]                  issued;
  logic [2:0]                  in_flight;
  logic                        issue;
  logic                        reads_done;
  logic                        records_done;
  logic                        unload_done;
  logic                        finish;

  // step buffer
  logic                        arrive;
  logic                        head_valid;
  logic                        head_free;
  logic                        from_slot;
  logic                        take_head;
  logic                        to_slot;
  logic [1:0]                  write_slot;
  logic [1:0]                  read_slot;
  logic [1:0]                  read_slot_next;
  logic [2:0]                  waiting;
  logic [2:0]                  waiting_next;
  logic [BUFFER_SLOTS-1:0][7:0][31:0] slot_data;
  logic [BUFFER_SLOTS-1:0][1:0] slot_first;
  logic [7:0][31:0]            head;
  logic [7:0][BUFFER_SLOTS-1:0][31:0] slot_words;
  logic [255:0]                head_bits;
  logic                        head_clk;
  logic [1:0]                  ahead_bits;
  logic                        pop;

  // class stage
  logic [8:0]                  class_word;
  logic                        last_step;
  logic [127:0][1:0]           class_now;
  logic [127:0]                merged_now;
  logic [1:0]                  class_before;
  logic [1:0]                  class_after;
  logic [128:0]                change;
  logic [127:0]                ends_now;
  logic [127:0]                starts_now;
  logic                        any_start_now;
  logic                        carry_open_now;
  logic [15:0][2:0]            ends_sum;
  logic [15:0][2:0]            ends_carry;
  logic [15:0]                 group_one;
  logic [15:0][1:0]            group_two;
  logic [15:0]                 group_four;
  logic [15:0]                 group_carry;
  logic [15:0][3:0]            count_now;
  logic [7:0]                  pair_two;
  logic [7:0]                  pair_four;
  logic [7:0][4:0]             pair_carry;
  logic [7:0][4:0]             pair_now;
  logic                        split_due;
  logic [128:1]                reach;
  logic                        split_alive;
  logic                        split_now;
  logic                        through_now;
  logic [127:0]                vec_starts;
  logic [6:0]                  vec_high_start;
  logic [15:0]                 piece_now;
  logic [9:0]                  split_word;
  logic [6:0][127:0]           start_half;

  // class register
  logic                        vec_valid;
  logic [127:0][1:0]           vec_class;
  logic                        vec_end_last;
  logic                        vec_start_first;
  logic [15:0][3:0]            vec_count;
  logic [7:0][4:0]             vec_pair;
  logic                        vec_split;
  logic                        vec_through;
  logic                        vec_any_start;
  logic [15:0]                 vec_piece;
  logic [8:0]                  vec_word;
  logic                        vec_last;
  logic                        vec_clk;

  // rank stage
  logic [127:0]                vec_ends;
  logic [127:0][2:0]           order_now;
  logic [7:0][7:0]             pair_sum;
  logic [16:0][7:0]            runs_before;
  logic [15:0]                 carry_now;
  logic [13:0]                 carry_length_now;

  // selection register
  logic                        sel_valid;
  logic [15:0][8:0]            sel_offset;
  logic [7:0]                  sel_runs;
  logic                        sel_split;
  logic                        sel_last_cycle;
  logic                        sel_load;
  logic                        sel_next;
  logic                        offset_clk;
  logic [16*WINDOW-1:0]        window_bits;
  logic                        sel_last;
  logic                        sel_end_last;
  logic                        sel_start_first;
  logic [1:0]                  sel_split_class;
  logic [15:0]                 sel_split_start;
  logic [8:0]                  sel_word;
  logic [15:0]                 sel_carry_start;
  logic [13:0]                 sel_carry_length;
  logic                        sel_clk;

  // pick stage
  logic                        pick_valid;
  logic                        pick_final;
  logic                        pick_more;

  // issue one word a cycle while a slot is free for it
  assign issue = active & ~issued[9] & ((in_flight != 3'(BUFFER_SLOTS + 1)) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_rd_valid <= 1'b0;
      sweep_rd_word <= '0;
      issued <= '0;
    end else if (sweep_start) begin
      sweep_rd_valid <= 1'b1;
      sweep_rd_word <= '0;
      issued <= 10'd1;
    end else begin
      sweep_rd_valid <= issue;
      if (issue) begin
        sweep_rd_word <= issued[8:0];
        issued <= issued + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else if (sweep_start)
      in_flight <= 3'd1;
    else
      in_flight <= in_flight + 3'(issue) - 3'(pop);
  end

  // An arriving step goes straight to the head register when no older step
  // waits for it, otherwise into the next slot.
  assign arrive = sweep_rd_data_valid;
  assign head_free = ~head_valid | pop;
  assign from_slot = waiting != 3'd0;
  assign take_head = head_free & (from_slot | arrive);
  assign to_slot = arrive & ~(head_free & ~from_slot);

  for (genvar k = 0; k < BUFFER_SLOTS; k++) begin : g_slot
    logic             slot_clk;
    logic [7:0][31:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(to_slot & (write_slot == 2'(k))),
      .test_enable(test_mode),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= sweep_rd_data;
    end

    assign slot_data[k] = data;
    assign slot_first[k] = data[0][1:0];
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(take_head),
    .test_enable(test_mode),
    .gclk(head_clk)
  );

  // count the slots in use
  always_comb begin
    if (sweep_start) begin
      read_slot_next = '0;
      waiting_next = '0;
    end else begin
      read_slot_next = read_slot + 2'(take_head & from_slot);
      waiting_next = waiting + 3'(to_slot) - 3'(take_head & from_slot);
    end
  end

  // Load the head one bank word at a time. Every word keeps its own copy of
  // the slot select, so that each copy drives 32 multiplexer bits rather
  // than one register driving all 256.
  for (genvar w = 0; w < 8; w++) begin : g_head
    for (genvar k = 0; k < BUFFER_SLOTS; k++) begin : g_slot_word
      assign slot_words[w][k] = slot_data[k][w];
    end

    head_word #(
      .BUFFER_SLOTS(BUFFER_SLOTS)
    ) u_word (
      .clk(clk),
      .rst_n(rst_n),
      .head_clk(head_clk),
      .read_slot_next(read_slot_next),
      .from_slot_next(waiting_next != 3'd0),
      .slot_word(slot_words[w]),
      .bank_word(sweep_rd_data[w]),
      .word(head[w])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      waiting <= '0;
    end else begin
      read_slot <= read_slot_next;
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_slot <= '0;
      class_word <= '0;
    end else if (sweep_start) begin
      head_valid <= 1'b0;
      write_slot <= '0;
      class_word <= '0;
    end else begin
      head_valid <= take_head | (head_valid & ~pop);
      if (to_slot)
        write_slot <= write_slot + 2'd1;
      if (pop)
        class_word <= class_word + 9'd1;
    end
  end

  // The end of a run at position 127 depends on the first address of the
  // next step, taken from the oldest slot or from the bank outputs. That
  // step is always here when the head leaves: step k+1 is issued no later
  // than the cycle after step k-4 leaves, so with the three-cycle bank read
  // it arrives by the fourth departure after that, which is step k's. A
  // longer bank read would break this.
  assign ahead_bits = from_slot ? slot_first[read_slot] : sweep_rd_data[0][1:0];
  assign last_step = class_word == 9'd511;

  assign pop = head_valid & (~vec_valid | sel_load) & (~unload | unload_room);

  // Class every address of the head step. Address p of the step sits at
  // bits 2p (P) and 2p+1 (C) of the eight words taken together.
  assign head_bits = head;

  always_comb begin
    for (int p = 0; p < 128; p++) begin
      class_now[p] = {head_bits[2 * p], head_bits[2 * p] ^ head_bits[2 * p + 1]};
      merged_now[p] = head_bits[2 * p] | head_bits[2 * p + 1];
    end
  end

  assign class_before = (class_word == 9'd0) ? CLASS_NONE : vec_class[127];
  assign class_after = {ahead_bits[0], ahead_bits[0] ^ ahead_bits[1]};

  // mark class changes, run ends and run starts
  always_comb begin
    change[0] = class_now[0] != class_before;
    for (int p = 1; p < 128; p++)
      change[p] = class_now[p] != class_now[p - 1];
    change[128] = last_step | (class_after != class_now[127]);
    for (int p = 0; p < 128; p++) begin
      ends_now[p] = merged_now[p] & change[p + 1];
      starts_now[p] = merged_now[p] & change[p];
    end
  end

  assign any_start_now = |starts_now;
  assign carry_open_now = merged_now[0] & ~change[0];

  // Count run ends per group of eight and per pair of groups with full
  // adders. The pair sum adds the bits of each group by weight, before they
  // are resolved into counts, to keep the path from the head words short.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      // reduce eight ends to one bit of weight 1, two of weight 2 and one of weight 4
      {ends_carry[g][0], ends_sum[g][0]} = full_add(ends_now[8 * g], ends_now[8 * g + 1], ends_now[8 * g + 2]);
      {ends_carry[g][1], ends_sum[g][1]} = full_add(ends_now[8 * g + 3], ends_now[8 * g + 4], ends_now[8 * g + 5]);
      {ends_carry[g][2], ends_sum[g][2]} = full_add(ends_now[8 * g + 6], ends_now[8 * g + 7], 1'b0);
      {group_two[g][0], group_one[g]} = full_add(ends_sum[g][0], ends_sum[g][1], ends_sum[g][2]);
      {group_four[g], group_two[g][1]} = full_add(ends_carry[g][0], ends_carry[g][1], ends_carry[g][2]);

      // resolve the group count
      count_now[g][0] = group_one[g];
      {group_carry[g], count_now[g][1]} = full_add(group_two[g][0], group_two[g][1], 1'b0);
      count_now[g][3:2] = full_add(group_four[g], group_carry[g], 1'b0);
    end

    // add each pair of groups by weight
    for (int k = 0; k < 8; k++) begin
      {pair_carry[k][0], pair_now[k][0]} = full_add(group_one[2 * k], group_one[2 * k + 1], 1'b0);
      {pair_carry[k][1], pair_two[k]} = full_add(group_two[2 * k][0], group_two[2 * k][1], group_two[2 * k + 1][0]);
      {pair_carry[k][2], pair_now[k][1]} = full_add(pair_two[k], group_two[2 * k + 1][1], pair_carry[k][0]);
      {pair_carry[k][3], pair_four[k]} = full_add(group_four[2 * k], group_four[2 * k + 1], pair_carry[k][1]);
      {pair_carry[k][4], pair_now[k][2]} = full_add(pair_four[k], pair_carry[k][2], 1'b0);
      pair_now[k][4:3] = full_add(pair_carry[k][3], pair_carry[k][4], 1'b0);
    end
  end

  // A run carried through the previous step without a start reaches 16,384
  // addresses in this step at most once, one position before the offset of
  // its start (position 127 for offset 0). It is split there unless it ends
  // there anyway, so it must keep its class up to the next position.
  assign split_word = 10'(vec_piece[15:7]) + 10'd127 + 10'(|vec_piece[6:0]);
  assign split_due = vec_through & (split_word == {1'b0, class_word});

  always_comb begin
    for (int q = 1; q <= 128; q++)
      reach[q] = (8'(q) <= {1'b0, vec_piece[6:0]}) | (vec_piece[6:0] == 7'd0);
  end

  assign split_alive = ~|(change[128:1] & reach);
  assign split_now = split_due & carry_open_now & split_alive;
  assign through_now = carry_open_now & merged_now[127] & ~any_start_now & ~split_now;

  // find the last run start of the step in the class register
  always_comb begin
    vec_starts[0] = vec_start_first;
    for (int p = 1; p < 128; p++)
      vec_starts[p] = (|vec_class[p]) & (vec_class[p] != vec_class[p - 1]);
  end

  // halve the search window once for each bit of the position
  assign start_half[6] = vec_starts;

  for (genvar b = 6; b >= 0; b--) begin : g_high_start
    assign vec_high_start[b] = |start_half[b][(2 << b) - 1:(1 << b)];
    if (b > 0) begin : g_half
      assign start_half[b - 1][(1 << b) - 1:0] = vec_high_start[b] ? start_half[b][(2 << b) - 1:(1 << b)]
                                                                   : start_half[b][(1 << b) - 1:0];
      assign start_half[b - 1][127:(1 << b)] = '0;
    end
  end

  // track the start of the piece left open at the end of each step
  always_comb begin
    if (vec_any_start)
      piece_now = {vec_word, vec_high_start};
    else if (vec_split)
      piece_now = vec_piece + 16'(MAX_RUN_LENGTH);
    else
      piece_now = vec_piece;
  end

  // load the class register
  clock_gate u_vec_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(test_mode),
    .gclk(vec_clk)
  );

  always_ff @(posedge vec_clk) begin
    vec_class <= class_now;
    vec_end_last <= ends_now[127];
    vec_start_first <= starts_now[0];
    vec_count <= count_now;
    vec_pair <= pair_now;
    vec_split <= split_now;
    vec_through <= through_now;
    vec_any_start <= any_start_now;
    vec_piece <= piece_now;
    vec_word <= class_word;
    vec_last <= last_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      vec_valid <= 1'b0;
    else if (sweep_start)
      vec_valid <= 1'b0;
    else if (pop)
      vec_valid <= 1'b1;
    else if (sel_load)
      vec_valid <= 1'b0;
  end

  // rank every position by the run ends before it in its group
  always_comb begin
    for (int p = 0; p < 127; p++)
      vec_ends[p] = (|vec_class[p]) & (vec_class[p] != vec_class[p + 1]);
    vec_ends[127] = vec_end_last;
    for (int g = 0; g < 16; g++) begin
      order_now[8 * g] = '0;
      for (int j = 1; j < 8; j++)
        order_now[8 * g + j] = order_now[8 * g + j - 1] + 3'(vec_ends[8 * g + j - 1]);
    end
  end

  // Count the runs before each group. A split piece comes first in its step,
  // so it is counted ahead of group 0. The prefix runs over pairs of groups
  // whose sums the class stage formed.
  always_comb begin
    for (int k = 0; k < 8; k++)
      pair_sum[k] = 8'(vec_pair[k]);
    pair_sum[0] = pair_sum[0] + 8'(vec_split);
    for (int k = 1; k < 8; k += 2)
      pair_sum[k] = pair_sum[k] + pair_sum[k - 1];
    for (int k = 2; k < 8; k++)
      if (k % 4 >= 2)
        pair_sum[k] = pair_sum[k] + pair_sum[(k / 4) * 4 + 1];
    for (int k = 4; k < 8; k++)
      pair_sum[k] = pair_sum[k] + pair_sum[3];
    runs_before[0] = 8'(vec_split);
    for (int k = 0; k < 8; k++) begin
      runs_before[2 * k + 1] = ((k == 0) ? 8'(vec_split) : pair_sum[k - 1]) + 8'(vec_count[2 * k]);
      runs_before[2 * k + 2] = pair_sum[k];
    end
  end

  // The carried run restarts after a split piece. Its length before this
  // step is kept modulo 2^14, which is all a record entry holds.
  assign carry_now = vec_split ? vec_piece + 16'(MAX_RUN_LENGTH) : vec_piece;
  assign carry_length_now = {vec_word[6:0], 7'd0} - carry_now[13:0];

  // hold a step in the selection register for one cycle per group of runs
  assign sel_last_cycle = sel_runs <= 8'(RUN_EXTRACTORS);
  assign sel_next = ~sel_valid | sel_last_cycle;
  assign sel_load = advance & sel_next;

  clock_gate u_sel_gate (
    .clk(clk),
    .enable(sel_load),
    .test_enable(test_mode),
    .gclk(sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    step_class <= vec_class;
    sel_end_last <= vec_end_last;
    sel_start_first <= vec_start_first;
    step_order <= order_now;
    sel_split_class <= vec_class[0];
    sel_split_start <= vec_piece;
    sel_word <= vec_word;
    sel_carry_start <= carry_now;
    sel_carry_length <= carry_length_now;
    sel_last <= vec_last;
  end

  // Offsets are kept as minus one minus the runs before each group, and move
  // up by the extractor count with every held cycle. advance only opens the
  // clock here, which keeps it off the wide multiplexers.
  clock_gate u_offset_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_mode),
    .gclk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (sel_next) begin
      for (int g = 0; g < 16; g++)
        sel_offset[g] <= ~{1'b0, runs_before[g]};
      sel_runs <= records ? runs_before[16] : 8'd0;
      sel_split <= vec_split;
    end else begin
      for (int g = 0; g < 16; g++)
        sel_offset[g] <= sel_offset[g] + 9'(RUN_EXTRACTORS);
      sel_runs <= sel_runs - 8'(RUN_EXTRACTORS);
      sel_split <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sel_valid <= 1'b0;
    else if (sweep_start)
      sel_valid <= 1'b0;
    else if (sel_load)
      sel_valid <= vec_valid;
  end

  // decode which extractor each local rank of a group goes to
  always_comb begin
    for (int g = 0; g < 16; g++)
      for (int v = 0; v < WINDOW; v++)
        window_bits[WINDOW * g + v] = sel_offset[g] == 9'(v - RUN_EXTRACTORS);
  end

  assign step_window = window_bits;

  // rebuild run ends and starts for the extractors
  always_comb begin
    for (int p = 0; p < 127; p++)
      step_end[p] = (|step_class[p]) & (step_class[p] != step_class[p + 1]);
    step_end[127] = sel_end_last;
    step_start[0] = sel_start_first;
    for (int p = 1; p < 128; p++)
      step_start[p] = (|step_class[p]) & (step_class[p] != step_class[p - 1]);
  end

  assign step_valid = sel_valid;
  assign step_runs = sel_runs;

  // The extractors register the chosen positions in the pick stage and build
  // their entries a cycle later. Carry the step data they need then.
  always_ff @(posedge offset_clk) begin
    pick_split <= sel_split;
    pick_split_class <= sel_split_class;
    pick_split_start <= sel_split_start;
    pick_word <= sel_word;
    pick_carry_start <= sel_carry_start;
    pick_carry_length <= sel_carry_length;
  end

  // mark both extractor stages for the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_final <= 1'b0;
      pick_more <= 1'b0;
      out_valid <= 1'b0;
      out_final <= 1'b0;
    end else if (sweep_start) begin
      pick_valid <= 1'b0;
      pick_final <= 1'b0;
      pick_more <= 1'b0;
      out_valid <= 1'b0;
      out_final <= 1'b0;
    end else if (advance) begin
      pick_valid <= sel_valid;
      pick_final <= sel_valid & sel_last_cycle & sel_last & records;
      pick_more <= sel_valid & (sel_runs != 8'd0);
      out_valid <= pick_valid;
      out_final <= pick_final;
    end
  end

  // The packer looks one extractor output ahead, which is in the pick stage.
  assign runs_ahead = pick_more;

  // Hand the merged history of each step to the unload from the class
  // register, a cycle after the step left its slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unload_push <= 1'b0;
    else if (sweep_start)
      unload_push <= 1'b0;
    else
      unload_push <= pop & unload;
  end

  always_comb begin
    for (int p = 0; p < 128; p++)
      unload_bits[p] = |vec_class[p];
  end

  assign unload_push_last = vec_last;

  // End the sweep once every word, record and beat is through. The last word
  // is written back by the time its step arrives, so before it leaves the
  // head register.
  assign finish = active & (reads_done | (pop & last_step)) & (records_done | records_sent | ~records)
                  & (unload_done | unload_sent | ~unload);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      records <= 1'b0;
      unload <= 1'b0;
      reads_done <= 1'b0;
      records_done <= 1'b0;
      unload_done <= 1'b0;
      sweep_done <= 1'b0;
    end else if (sweep_start) begin
      active <= 1'b1;
      records <= sweep_records;
      unload <= sweep_unload;
      reads_done <= 1'b0;
      records_done <= 1'b0;
      unload_done <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      if (pop & last_step)
        reads_done <= 1'b1;
      if (records_sent)
        records_done <= 1'b1;
      if (unload_sent)
        unload_done <= 1'b1;
      if (finish)
        active <= 1'b0;
      sweep_done <= finish;
    end
  end

endmodule
