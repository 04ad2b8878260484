// Command, register and counter control

module fac_control
  import fac_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,

  input  logic [1:0]       long_command,
  input  logic             credit_ok,
  output logic             open_next,

  input  logic [1:0]       control_next,
  input  logic             control_first,
  input  logic             control_with_fail,
  input  logic [1:0][31:0] head_data,
  output logic [1:0]       control_take,
  output logic [1:0]       status_issue,
  output logic [27:0]      status_fields,

  input  logic             pipe_busy,
  input  logic [2:0]       status_free,

  output logic             fail_enable,
  output logic             fail_insert,
  output logic [2:0]       live_ctrl,
  output logic [2:0]       live_ctrl_next,

  input  logic [1:0]       count_fail,
  input  logic [1:0]       count_new,
  output logic [30:0]      status_counts,

  output logic             clear_start,
  output logic             load_start,
  input  logic             fill_done,

  output logic             sweep_start,
  output logic             sweep_records,
  output logic             sweep_unload,
  input  logic             sweep_done
);

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        armed;
  logic [7:0]  site_id;
  logic [7:0]  reserved_count;
  logic [7:0]  error_count;
  logic [15:0] fail_count;
  logic [14:0] new_count;
  logic [1:0]  long_count;
  logic [1:0]  long_count_next;

  // add up to two to an 8-bit count, holding it at 255
  function automatic logic [7:0] saturate(input logic [7:0] count, input logic [1:0] step);
    logic [8:0] sum;
    sum = {1'b0, count} + {7'd0, step};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // Words a and b are the control words taken in one cycle, a first. Their
  // fields that the interface ignores stay unread.
  logic        pair;
  logic        first_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  is_config;
  logic [1:0]  is_reserved;
  logic [1:0]  is_clear;
  logic [1:0]  is_load;
  logic [1:0]  is_sweep;
  logic [1:0]  is_status;
  logic [1:0]  is_error;
  logic [1:0]  sweep_error;
  logic [1:0]  site_write;
  logic [1:0]  ctrl_write;
  logic [1:0]  long_start;
  logic [1:0]  sweep_go;
  logic [1:0]  take;
  logic        busy;
  logic        status_room_a;
  logic        status_room_b;
  logic        long_end;
  logic [1:0]  take_clear;
  logic [1:0]  take_load;
  logic [1:0]  take_sweep;
  logic [31:0] sweep_word;
  logic [1:0]  sweep_errors;
  logic [2:0]  long_sum;

  logic [7:0]  site_after_a;
  logic [7:0]  reserved_after_a;
  logic [7:0]  error_after_a;
  logic [1:0]  reserved_step;
  logic [1:0]  error_step;
  logic [16:0] fail_sum;
  logic [15:0] new_sum;

  // order the offered words, older first and lane 0 on a tie
  assign pair = &control_next;
  assign first_lane = pair ? control_first : control_next[1];
  assign word[0] = first_lane ? head_data[1] : head_data[0];
  assign word[1] = first_lane ? head_data[0] : head_data[1];

  // decode both words
  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    logic [3:0] opcode;
    logic [3:0] index;
    logic       is_command;
    logic       is_unknown;
    logic       config_error;

    assign opcode = word[slot][3:0];
    assign index = word[slot][27:24];
    assign is_config[slot] = word[slot][31:30] == TYPE_CONFIG;
    assign is_command = word[slot][31:30] == TYPE_COMMAND;
    assign is_reserved[slot] = word[slot][31:30] == TYPE_RESERVED;
    assign is_clear[slot] = is_command & (opcode == OP_CLEAR);
    assign is_load[slot] = is_command & (opcode == OP_LOAD);
    assign is_sweep[slot] = is_command & (opcode == OP_SWEEP);
    assign is_status[slot] = is_command & (opcode == OP_STATUS);
    assign is_unknown = is_command & ~is_clear[slot] & ~is_load[slot] & ~is_sweep[slot] & ~is_status[slot];
    assign sweep_error[slot] = is_sweep[slot] & (state == STATE_IDLE);
    assign site_write[slot] = is_config[slot] & (index == REG_SITE_ID);
    assign ctrl_write[slot] = is_config[slot] & (index == REG_LIVE_CTRL);
    assign config_error = is_config[slot] & ~site_write[slot] & ~ctrl_write[slot];
    assign is_error[slot] = is_unknown | sweep_error[slot] | config_error;
    assign sweep_go[slot] = is_sweep[slot] & ~sweep_error[slot];
    assign long_start[slot] = is_clear[slot] | is_load[slot] | sweep_go[slot];
  end

  // Take word a unless a long command runs. A long command also waits until
  // no older fail is left ahead of the bank merge stage, so that every fail
  // write lands before the first fill write or sweep read. Word b goes with a
  // unless a starts a long command, and a STATUS needs a free status entry.
  assign busy = (state != STATE_IDLE) & (state != STATE_INSERT);
  assign status_room_a = status_free != 3'd0;
  assign status_room_b = status_free > {2'd0, is_status[0]};
  assign take[0] = (|control_next) & ~busy &
                   ~(long_start[0] & (pipe_busy | (control_with_fail & fail_insert))) &
                   ~(is_status[0] & ~status_room_a);
  assign take[1] = take[0] & pair & ~long_start[0] & ~(long_start[1] & pipe_busy) &
                   ~(is_status[1] & ~status_room_b);
  assign control_take = first_lane ? {take[0], take[1]} : {take[1], take[0]};
  assign status_issue = {1'b0, take[0] & is_status[0]} + {1'b0, take[1] & is_status[1]};

  // step the state
  assign long_end = (((state == STATE_CLEAR) | (state == STATE_LOAD)) & fill_done) |
                    ((state == STATE_SWEEP) & sweep_done);
  assign take_clear = take & is_clear;
  assign take_load = take & is_load;
  assign take_sweep = take & sweep_go;

  always_comb begin
    state_next = state;
    if (long_end) begin
      state_next = STATE_INSERT;
    end else if (|take_clear) begin
      state_next = STATE_CLEAR;
    end else if (|take_load) begin
      state_next = STATE_LOAD;
    end else if (|take_sweep) begin
      state_next = STATE_SWEEP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      armed <= 1'b0;
    end else begin
      state <= state_next;
      if (long_end & (state != STATE_SWEEP)) begin
        armed <= 1'b1;
      end
    end
  end

  assign fail_enable = (state == STATE_IDLE) | (state == STATE_INSERT);
  assign fail_insert = state == STATE_INSERT;

  // Count closing commands from their transfer on the port until they end, so
  // both lanes stay closed through a second one queued behind the first. A
  // SWEEP in IDLE ends when it is taken.
  assign sweep_errors = take & sweep_error;
  assign long_sum = {1'b0, long_count} + {2'd0, long_command[0]} + {2'd0, long_command[1]} -
                    {2'd0, long_end} - {2'd0, sweep_errors[0]} - {2'd0, sweep_errors[1]};
  assign long_count_next = long_sum[1:0];
  assign open_next = (long_count_next == 2'd0) & credit_ok & ~bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_count <= 2'd0;
    end else begin
      long_count <= long_count_next;
    end
  end

  // write the registers, word b last
  always_comb begin
    live_ctrl_next = live_ctrl;
    if (take[0] & ctrl_write[0]) begin
      live_ctrl_next = word[0][2:0];
    end
    if (take[1] & ctrl_write[1]) begin
      live_ctrl_next = word[1][2:0];
    end
  end

  assign site_after_a = (take[0] & site_write[0]) ? word[0][7:0] : site_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_id <= 8'd0;
      live_ctrl <= 3'd0;
    end else begin
      live_ctrl <= live_ctrl_next;
      site_id <= (take[1] & site_write[1]) ? word[1][7:0] : site_after_a;
    end
  end

  // start the long commands
  assign sweep_word = take_sweep[0] ? word[0] : word[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      load_start <= 1'b0;
      sweep_start <= 1'b0;
      sweep_records <= 1'b0;
      sweep_unload <= 1'b0;
    end else begin
      clear_start <= |take_clear;
      load_start <= |take_load;
      sweep_start <= |take_sweep;
      if (|take_sweep) begin
        sweep_records <= sweep_word[4];
        sweep_unload <= sweep_word[5];
      end
    end
  end

  // Count reserved words and errors, saturating. A STATUS taken as word b
  // reports word a's count.
  assign reserved_after_a = saturate(reserved_count, {1'b0, take[0] & is_reserved[0]});
  assign error_after_a = saturate(error_count, {1'b0, take[0] & is_error[0]});
  assign reserved_step = {1'b0, take[0] & is_reserved[0]} + {1'b0, take[1] & is_reserved[1]};
  assign error_step = {1'b0, take[0] & is_error[0]} + {1'b0, take[1] & is_error[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= 8'd0;
      error_count <= 8'd0;
    end else begin
      reserved_count <= saturate(reserved_count, reserved_step);
      error_count <= saturate(error_count, error_step);
    end
  end

  // Fix the fields of a status word when its STATUS takes effect. The
  // counters of its insertion are added when its marker reaches the tag stage.
  assign status_fields = {state, armed, site_after_a, reserved_after_a, error_after_a};

  // Count fails and new fails as their tags pass the tag merge register. In
  // IDLE the fail counter counts dropped fails, since no insertion runs.
  assign fail_sum = {1'b0, fail_count} + {15'd0, count_fail[0]} + {15'd0, count_fail[1]};
  assign new_sum = {1'b0, new_count} + {14'd0, count_new[0]} + {14'd0, count_new[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= 16'd0;
      new_count <= 15'd0;
    end else if (long_end) begin
      fail_count <= 16'd0;
      new_count <= 15'd0;
    end else begin
      fail_count <= fail_sum[16] ? 16'hffff : fail_sum[15:0];
      new_count <= new_sum[15] ? 15'h7fff : new_sum[14:0];
    end
  end

  assign status_counts = {new_count, fail_count};

endmodule
