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
  input  logic             control_with_fail,
  input  logic [1:0][31:0] head_data,
  output logic [1:0]       control_take,
  output logic             status_issue,

  input  logic             pipe_busy,
  input  logic             marker_busy,
  input  logic             status_busy,

  output logic             fail_enable,
  output logic             fail_insert,
  output logic [2:0]       live_ctrl,
  output logic [2:0]       live_ctrl_next,

  input  logic [1:0]       count_fail,
  input  logic [1:0]       count_new,
  output logic [63:0]      status_word,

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

  // the fields that the interface ignores stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  opcode;
  logic [3:0]  index;
  logic        is_config;
  logic        is_command;
  logic        is_reserved;
  logic        is_clear;
  logic        is_load;
  logic        is_sweep;
  logic        is_status;
  logic        is_unknown;
  logic        sweep_error;
  logic        config_error;
  logic        long_start;
  logic        sweep_go;
  logic        busy;
  logic        can_take;
  logic        take;
  logic        long_end;

  logic [16:0] fail_sum;
  logic [15:0] new_sum;
  logic [8:0]  reserved_sum;
  logic [8:0]  error_sum;

  // decode the control word offered by dispatch
  assign word = control_next[1] ? head_data[1] : head_data[0];
  assign opcode = word[3:0];
  assign index = word[27:24];
  assign is_config = word[31:30] == TYPE_CONFIG;
  assign is_command = word[31:30] == TYPE_COMMAND;
  assign is_reserved = word[31:30] == TYPE_RESERVED;
  assign is_clear = is_command & (opcode == OP_CLEAR);
  assign is_load = is_command & (opcode == OP_LOAD);
  assign is_sweep = is_command & (opcode == OP_SWEEP);
  assign is_status = is_command & (opcode == OP_STATUS);
  assign is_unknown = is_command & ~is_clear & ~is_load & ~is_sweep & ~is_status;
  assign sweep_error = is_sweep & (state == STATE_IDLE);
  assign config_error = is_config & (index != REG_SITE_ID) & (index != REG_LIVE_CTRL);
  assign sweep_go = is_sweep & ~sweep_error;
  assign long_start = is_clear | is_load | sweep_go;

  // Take the word unless a long command runs or a status marker is still on
  // its way to the counters. A long command also waits until no older fail is
  // left ahead of the bank merge stage, so that every fail write lands before
  // the first fill write or sweep read.
  assign busy = ((state != STATE_IDLE) & (state != STATE_INSERT)) | marker_busy;
  assign can_take = ~busy & ~(long_start & (pipe_busy | (control_with_fail & fail_insert))) &
                    ~(is_status & status_busy);
  assign control_take = control_next & {2{can_take}};
  assign take = |control_take;
  assign status_issue = take & is_status;

  // step the state
  assign long_end = (((state == STATE_CLEAR) | (state == STATE_LOAD)) & fill_done) |
                    ((state == STATE_SWEEP) & sweep_done);

  always_comb begin
    state_next = state;
    if (long_end) begin
      state_next = STATE_INSERT;
    end else if (take & is_clear) begin
      state_next = STATE_CLEAR;
    end else if (take & is_load) begin
      state_next = STATE_LOAD;
    end else if (take & sweep_go) begin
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
  // both lanes stay closed through a second one queued behind the first.
  assign long_count_next = long_count + {1'b0, long_command[0]} + {1'b0, long_command[1]} -
                           {1'b0, long_end | (take & sweep_error)};
  assign open_next = (long_count_next == 2'd0) & credit_ok & ~bist_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_count <= 2'd0;
    end else begin
      long_count <= long_count_next;
    end
  end

  // write the registers
  assign live_ctrl_next = (take & is_config & (index == REG_LIVE_CTRL)) ? word[2:0] : live_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_id <= 8'd0;
      live_ctrl <= 3'd0;
    end else begin
      live_ctrl <= live_ctrl_next;
      if (take & is_config & (index == REG_SITE_ID)) begin
        site_id <= word[7:0];
      end
    end
  end

  // start the long commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      load_start <= 1'b0;
      sweep_start <= 1'b0;
      sweep_records <= 1'b0;
      sweep_unload <= 1'b0;
    end else begin
      clear_start <= take & is_clear;
      load_start <= take & is_load;
      sweep_start <= take & sweep_go;
      if (take & sweep_go) begin
        sweep_records <= word[4];
        sweep_unload <= word[5];
      end
    end
  end

  // Count fails and new fails as their tags pass the tag merge register. In
  // IDLE the fail counter counts dropped fails, since no insertion runs.
  assign fail_sum = {1'b0, fail_count} + {15'd0, count_fail[0]} + {15'd0, count_fail[1]};
  assign new_sum = {1'b0, new_count} + {14'd0, count_new[0]} + {14'd0, count_new[1]};
  assign reserved_sum = {1'b0, reserved_count} + 9'd1;
  assign error_sum = {1'b0, error_count} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= 16'd0;
      new_count <= 15'd0;
      reserved_count <= 8'd0;
      error_count <= 8'd0;
    end else begin
      if (long_end) begin
        fail_count <= 16'd0;
        new_count <= 15'd0;
      end else begin
        fail_count <= fail_sum[16] ? 16'hffff : fail_sum[15:0];
        new_count <= new_sum[15] ? 15'h7fff : new_sum[14:0];
      end
      if (take & is_reserved & ~reserved_sum[8]) begin
        reserved_count <= reserved_sum[7:0];
      end
      if (take & (is_unknown | sweep_error | config_error) & ~error_sum[8]) begin
        error_count <= error_sum[7:0];
      end
    end
  end

  // assemble the status word
  assign status_word = {1'b0, 1'b1, state, armed, site_id, reserved_count, error_count,
                        3'b000, new_count, fail_count};

endmodule
