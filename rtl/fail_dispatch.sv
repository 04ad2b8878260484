// Fail dispatch and lane order

module fail_dispatch
  import fac_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       lane_transfer,
  output logic [2:0]       stamp,

  input  logic [1:0]       head_valid,
  input  logic [1:0][31:0] head_data,
  input  logic [1:0][2:0]  head_stamp,
  input  logic [1:0]       next_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][31:0] next_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][2:0]  next_stamp,
  output logic [1:0]       head_pop,

  output logic [1:0]       control_next,
  output logic             control_first,
  output logic             control_with_fail,
  input  logic [1:0]       control_take,
  input  logic [1:0]       status_issue,

  input  logic             fail_enable,
  input  logic             fail_insert,
  input  logic [2:0]       live_ctrl,
  input  logic [2:0]       live_ctrl_next,

  output logic [1:0]       dispatch_valid,
  output logic             dispatch_drop,
  output logic [1:0][7:0]  dispatch_bank,
  output logic [1:0][15:0] dispatch_address,
  output logic [1:0][12:0] dispatch_info,
  output logic [1:0][1:0]  dispatch_suppress,
  output logic [1:0]       dispatch_suppress_new,
  output logic             dispatch_lane1_first,
  output logic [1:0]       dispatch_status,
  output logic             dispatch_status_late
);

  logic [1:0] is_fail;
  logic [1:0] is_control;
  logic [1:0] next_fail;
  logic [1:0] next_same_bank;
  logic [1:0] next_same_word;
  logic       lane0_older;
  logic       lane1_older;
  logic       same_bank;
  logic       same_word;
  logic       bank_conflict;
  logic [1:0] fail_ready;
  logic [1:0] fail_free;
  logic [1:0] fail_go;
  logic [1:0] behind_next;
  logic [1:0] control_behind;
  logic [1:0] behind_control;
  logic [1:0] after_control;
  logic [1:0] control_wait;

  // Stamps are 3-bit edge counts that advance only on a transfer. At most
  // four words are held, so two live stamps differ by at most three and the
  // sign of the 3-bit difference gives the order.
  function automatic logic older(input logic [2:0] first, input logic [2:0] second);
    return 3'(first - second) >= 3'd4;
  endfunction

  // count transfer edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= 3'd0;
    end else if (|lane_transfer) begin
      stamp <= stamp + 3'd1;
    end
  end

  // classify the heads
  assign is_fail[0] = head_valid[0] & (head_data[0][31:30] == TYPE_FAIL);
  assign is_fail[1] = head_valid[1] & (head_data[1][31:30] == TYPE_FAIL);
  assign is_control[0] = head_valid[0] & (head_data[0][31:30] != TYPE_FAIL);
  assign is_control[1] = head_valid[1] & (head_data[1][31:30] != TYPE_FAIL);
  assign lane0_older = older(head_stamp[0], head_stamp[1]);
  assign lane1_older = older(head_stamp[1], head_stamp[0]);

  // resolve two fails on one bank, oldest first and lane 0 on a tie
  assign same_bank = head_data[0][6:4] == head_data[1][6:4];
  assign same_word = head_data[0][15:7] == head_data[1][15:7];
  assign bank_conflict = is_fail[0] & is_fail[1] & fail_insert & same_bank & ~same_word;
  assign fail_ready[0] = fail_enable & is_fail[0] & ~(bank_conflict & lane1_older);
  assign fail_ready[1] = fail_enable & is_fail[1] & ~(bank_conflict & ~lane1_older);

  // classify the second entries against the other lane's head
  assign next_fail[0] = next_data[0][31:30] == TYPE_FAIL;
  assign next_fail[1] = next_data[1][31:30] == TYPE_FAIL;
  assign next_same_bank[0] = next_data[0][6:4] == head_data[1][6:4];
  assign next_same_bank[1] = next_data[1][6:4] == head_data[0][6:4];
  assign next_same_word[0] = next_data[0][15:7] == head_data[1][15:7];
  assign next_same_word[1] = next_data[1][15:7] == head_data[0][15:7];

  // A head fail waits while the other lane's second entry must take effect
  // first: a control word older than the fail, or a fail on the same bank
  // that is older or has lane 0's place on a tie. A control word of the
  // fail's age takes effect after it and is passed. Lane 0 also waits for a
  // same-age fail on its word there, so that the pair leaves in one tag
  // word. A fail on another bank is passed.
  assign behind_next[0] = next_valid[1] &
      ((older(next_stamp[1], head_stamp[0]) & (~next_fail[1] | next_same_bank[1])) |
       ((next_stamp[1] == head_stamp[0]) & next_fail[1] & next_same_bank[1] & next_same_word[1]));
  assign behind_next[1] = next_valid[0] &
      ((older(next_stamp[0], head_stamp[1]) & (~next_fail[0] | next_same_bank[0])) |
       ((next_stamp[0] == head_stamp[1]) & next_fail[0] & next_same_bank[0]));
  assign fail_free = fail_ready & ~behind_next;

  // Offer a control word once every fail of its age or older is gone or
  // leaving now. A second entry on the other lane holds it when it is older,
  // or of the same age and a fail or, for lane 1, any word, since a word of
  // lane 0 takes effect first on a tie. Control words at both heads are
  // offered together, and control_first tells which takes effect first.
  assign control_behind[0] = next_valid[1] &
      (older(next_stamp[1], head_stamp[0]) | ((next_stamp[1] == head_stamp[0]) & next_fail[1]));
  assign control_behind[1] = next_valid[0] & ~older(head_stamp[1], next_stamp[0]);
  assign control_wait[0] = is_fail[1] & ~lane0_older & ~fail_free[1];
  assign control_wait[1] = is_fail[0] & ~lane1_older & ~fail_free[0];
  assign control_next = is_control & ~control_wait & ~control_behind;
  assign control_first = lane1_older;
  assign control_with_fail = (control_next[0] & is_fail[1] & ~lane0_older) |
                             (control_next[1] & is_fail[0] & ~lane1_older);

  // hold a fail behind an older control word that is not taken now
  assign behind_control[0] = is_control[1] & lane1_older & ~control_take[1];
  assign behind_control[1] = is_control[0] & lane0_older & ~control_take[0];
  assign fail_go = fail_free & ~behind_control;
  assign head_pop = fail_go | control_take;

  // a fail younger than a control word taken now sees its live_ctrl write
  assign after_control[0] = control_take[1] & lane1_older;
  assign after_control[1] = control_take[0] & lane0_older;

  // load the dispatch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid <= 2'b00;
      dispatch_drop <= 1'b0;
      dispatch_bank <= '0;
      dispatch_status <= 2'd0;
      dispatch_status_late <= 1'b0;
    end else begin
      dispatch_valid <= fail_go;
      dispatch_drop <= ~fail_insert;
      dispatch_bank[0] <= (fail_go[0] & fail_insert) ? (8'd1 << head_data[0][6:4]) : 8'd0;
      dispatch_bank[1] <= (fail_go[1] & fail_insert) ? (8'd1 << head_data[1][6:4]) : 8'd0;
      dispatch_status <= status_issue;
      dispatch_status_late <= (status_issue != 2'd0) & control_with_fail;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_address[0] <= head_data[0][15:0];
    dispatch_address[1] <= head_data[1][15:0];
    dispatch_info[0] <= head_data[0][28:16];
    dispatch_info[1] <= head_data[1][28:16];
    dispatch_suppress[0] <= after_control[0] ? live_ctrl_next[1:0] : live_ctrl[1:0];
    dispatch_suppress[1] <= after_control[1] ? live_ctrl_next[1:0] : live_ctrl[1:0];
    dispatch_suppress_new[0] <= after_control[0] ? live_ctrl_next[2] : live_ctrl[2];
    dispatch_suppress_new[1] <= after_control[1] ? live_ctrl_next[2] : live_ctrl[2];
    dispatch_lane1_first <= lane1_older;
  end

endmodule
