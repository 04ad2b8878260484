// Fail address compactor slice

module fac_slice
  import fac_pkg::*;
#(
  parameter int RUN_EXTRACTORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lane0_valid,
  output logic         lane0_ready,
  input  logic [31:0]  lane0_data,
  input  logic         lane1_valid,
  output logic         lane1_ready,
  input  logic [31:0]  lane1_data,

  output logic         live_valid,
  input  logic         live_ready,
  output logic [63:0]  live_data,

  input  logic         bulk_in_valid,
  output logic         bulk_in_ready,
  input  logic [63:0]  bulk_in_data,
  output logic         bulk_out_valid,
  input  logic         bulk_out_ready,
  output logic [63:0]  bulk_out_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [127:0] rec_data,

  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_enable,
  // The flow stitches the scan chains after placement and rewires these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Every register is clocked from group 0 here. The flow moves registers to
  // the other group roots after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       group_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             core_clk;
  logic             core_rst_n;

  // lanes
  logic [2:0]       stamp;
  logic             open_next;
  logic [1:0]       lane_transfer;
  logic [1:0]       long_command;
  logic [1:0]       head_valid;
  logic [1:0][31:0] head_data;
  logic [1:0][2:0]  head_stamp;
  logic [1:0]       next_valid;
  logic [1:0][31:0] next_data;
  logic [1:0][2:0]  next_stamp;
  logic [1:0]       head_pop;

  // control words
  logic [1:0]       control_next;
  logic             control_with_fail;
  logic [1:0]       control_take;
  logic             control_first;
  logic [1:0]       status_issue;
  logic [27:0]      status_fields;
  logic [30:0]      status_counts;
  logic [2:0]       status_free;
  logic             fail_enable;
  logic             fail_insert;
  logic [2:0]       live_ctrl;
  logic [2:0]       live_ctrl_next;

  // dispatch register
  logic [1:0]       dispatch_valid;
  logic             dispatch_drop;
  logic [1:0][7:0]  dispatch_bank;
  logic [1:0][15:0] dispatch_address;
  logic [1:0][12:0] dispatch_info;
  logic [1:0][1:0]  dispatch_suppress;
  logic [1:0]       dispatch_suppress_new;
  logic             dispatch_lane1_first;
  logic [1:0]       dispatch_status;
  logic             dispatch_status_late;

  // bank operands, the same for every bank apart from the select
  logic [1:0][8:0]  fail_word;
  logic [1:0][3:0]  fail_slot;
  logic [7:0][1:0]  fail_select;
  logic [7:0][1:0]  bank_recurring;
  logic [7:0][1:0]  bank_repeat;

  // live path and counters
  logic             pipe_busy;
  logic             credit_ok;
  logic [1:0]       count_fail;
  logic [1:0]       count_new;

  // fill and sweep
  logic             clear_start;
  logic             load_start;
  logic             fill_done;
  logic [7:0]       fill_valid;
  logic [8:0]       fill_word;
  logic [63:0]      fill_bits;
  logic             sweep_start;
  logic             sweep_records;
  logic             sweep_unload;
  logic             sweep_done;
  logic             sweep_rd_valid;
  logic [8:0]       sweep_rd_word;
  // Every bank raises its sweep data valid in the same cycle, so bank 0's
  // is the one the sweep engine sees.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       sweep_rd_data_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][31:0] sweep_rd_data;

  // memory BIST
  bist_op_t         bist_op;
  logic [13:0]      collar_fail;

  assign scan_out = 16'd0;
  assign core_clk = group_clk[0];

  // clocks and reset
  clock_ctrl u_clock_ctrl (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .rst_n(rst_n),
    .group_clk(group_clk),
    .rst_core_n(core_rst_n)
  );

  // fail lanes
  lane_rx lane0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lane_valid(lane0_valid),
    .lane_ready(lane0_ready),
    .lane_data(lane0_data),
    .stamp(stamp),
    .open_next(open_next),
    .transfer(lane_transfer[0]),
    .long_command(long_command[0]),
    .head_valid(head_valid[0]),
    .head_data(head_data[0]),
    .head_stamp(head_stamp[0]),
    .next_valid(next_valid[0]),
    .next_data(next_data[0]),
    .next_stamp(next_stamp[0]),
    .head_pop(head_pop[0])
  );

  lane_rx lane1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lane_valid(lane1_valid),
    .lane_ready(lane1_ready),
    .lane_data(lane1_data),
    .stamp(stamp),
    .open_next(open_next),
    .transfer(lane_transfer[1]),
    .long_command(long_command[1]),
    .head_valid(head_valid[1]),
    .head_data(head_data[1]),
    .head_stamp(head_stamp[1]),
    .next_valid(next_valid[1]),
    .next_data(next_data[1]),
    .next_stamp(next_stamp[1]),
    .head_pop(head_pop[1])
  );

  fail_dispatch dispatch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lane_transfer(lane_transfer),
    .stamp(stamp),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_stamp(head_stamp),
    .next_valid(next_valid),
    .next_data(next_data),
    .next_stamp(next_stamp),
    .head_pop(head_pop),
    .control_next(control_next),
    .control_first(control_first),
    .control_with_fail(control_with_fail),
    .control_take(control_take),
    .status_issue(status_issue),
    .fail_enable(fail_enable),
    .fail_insert(fail_insert),
    .live_ctrl(live_ctrl),
    .live_ctrl_next(live_ctrl_next),
    .dispatch_valid(dispatch_valid),
    .dispatch_drop(dispatch_drop),
    .dispatch_bank(dispatch_bank),
    .dispatch_address(dispatch_address),
    .dispatch_info(dispatch_info),
    .dispatch_suppress(dispatch_suppress),
    .dispatch_suppress_new(dispatch_suppress_new),
    .dispatch_lane1_first(dispatch_lane1_first),
    .dispatch_status(dispatch_status),
    .dispatch_status_late(dispatch_status_late)
  );

  fac_control control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .long_command(long_command),
    .credit_ok(credit_ok),
    .open_next(open_next),
    .control_next(control_next),
    .control_first(control_first),
    .control_with_fail(control_with_fail),
    .head_data(head_data),
    .control_take(control_take),
    .status_issue(status_issue),
    .status_fields(status_fields),
    .pipe_busy(pipe_busy),
    .status_free(status_free),
    .fail_enable(fail_enable),
    .fail_insert(fail_insert),
    .live_ctrl(live_ctrl),
    .live_ctrl_next(live_ctrl_next),
    .count_fail(count_fail),
    .count_new(count_new),
    .status_counts(status_counts),
    .clear_start(clear_start),
    .load_start(load_start),
    .fill_done(fill_done),
    .sweep_start(sweep_start),
    .sweep_records(sweep_records),
    .sweep_unload(sweep_unload),
    .sweep_done(sweep_done)
  );

  // split the dispatch register into bank operands
  for (genvar lane = 0; lane < 2; lane++) begin : g_operand
    assign fail_word[lane] = dispatch_address[lane][15:7];
    assign fail_slot[lane] = dispatch_address[lane][3:0];
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
      assign fail_select[bank][lane] = dispatch_bank[lane][bank];
    end
  end

  // bitmap banks, written out so that each macro path holds its bank name
  bank_pipe bank0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[0]),
    .fail_select(fail_select[0]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[0]),
    .tag_repeat(bank_repeat[0]),
    .fill_valid(fill_valid[0]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[15:0]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[0]),
    .sweep_rd_data(sweep_rd_data[0])
  );

  bank_pipe bank1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[1]),
    .fail_select(fail_select[1]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[1]),
    .tag_repeat(bank_repeat[1]),
    .fill_valid(fill_valid[1]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[31:16]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[1]),
    .sweep_rd_data(sweep_rd_data[1])
  );

  bank_pipe bank2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[2]),
    .fail_select(fail_select[2]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[2]),
    .tag_repeat(bank_repeat[2]),
    .fill_valid(fill_valid[2]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[47:32]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[2]),
    .sweep_rd_data(sweep_rd_data[2])
  );

  bank_pipe bank3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[3]),
    .fail_select(fail_select[3]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[3]),
    .tag_repeat(bank_repeat[3]),
    .fill_valid(fill_valid[3]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[63:48]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[3]),
    .sweep_rd_data(sweep_rd_data[3])
  );

  bank_pipe bank4 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[4]),
    .fail_select(fail_select[4]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[4]),
    .tag_repeat(bank_repeat[4]),
    .fill_valid(fill_valid[4]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[15:0]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[4]),
    .sweep_rd_data(sweep_rd_data[4])
  );

  bank_pipe bank5 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[5]),
    .fail_select(fail_select[5]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[5]),
    .tag_repeat(bank_repeat[5]),
    .fill_valid(fill_valid[5]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[31:16]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[5]),
    .sweep_rd_data(sweep_rd_data[5])
  );

  bank_pipe bank6 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[6]),
    .fail_select(fail_select[6]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[6]),
    .tag_repeat(bank_repeat[6]),
    .fill_valid(fill_valid[6]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[47:32]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[6]),
    .sweep_rd_data(sweep_rd_data[6])
  );

  bank_pipe bank7 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[7]),
    .fail_select(fail_select[7]),
    .fail_word(fail_word),
    .fail_slot(fail_slot),
    .lane1_first(dispatch_lane1_first),
    .tag_recurring(bank_recurring[7]),
    .tag_repeat(bank_repeat[7]),
    .fill_valid(fill_valid[7]),
    .fill_word(fill_word),
    .fill_bits(fill_bits[63:48]),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[7]),
    .sweep_rd_data(sweep_rd_data[7])
  );

  // tags and live stream
  live_path live (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[9:8]),
    .dispatch_valid(dispatch_valid),
    .dispatch_drop(dispatch_drop),
    .dispatch_address(dispatch_address),
    .dispatch_info(dispatch_info),
    .dispatch_suppress(dispatch_suppress),
    .dispatch_suppress_new(dispatch_suppress_new),
    .dispatch_status(dispatch_status),
    .dispatch_status_late(dispatch_status_late),
    .bank_recurring(bank_recurring),
    .bank_repeat(bank_repeat),
    .pipe_busy(pipe_busy),
    .credit_ok(credit_ok),
    .count_fail(count_fail),
    .count_new(count_new),
    .status_issue(status_issue),
    .status_fields(status_fields),
    .status_counts(status_counts),
    .status_free(status_free),
    .live_valid(live_valid),
    .live_ready(live_ready),
    .live_data(live_data)
  );

  // bulk load and CLEAR fill
  bulk_rx bulk_in (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bulk_in_valid(bulk_in_valid),
    .bulk_in_ready(bulk_in_ready),
    .bulk_in_data(bulk_in_data),
    .clear_start(clear_start),
    .load_start(load_start),
    .fill_done(fill_done),
    .fill_valid(fill_valid),
    .fill_word(fill_word),
    .fill_bits(fill_bits)
  );

  // sweep, records and unload
  sweep_engine #(
    .RUN_EXTRACTORS(RUN_EXTRACTORS)
  ) sweep (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail_flag(collar_fail[13:10]),
    .sweep_start(sweep_start),
    .sweep_records(sweep_records),
    .sweep_unload(sweep_unload),
    .sweep_done(sweep_done),
    .sweep_rd_valid(sweep_rd_valid),
    .sweep_rd_word(sweep_rd_word),
    .sweep_rd_data_valid(sweep_rd_data_valid[0]),
    .sweep_rd_data(sweep_rd_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .bulk_out_valid(bulk_out_valid),
    .bulk_out_ready(bulk_out_ready),
    .bulk_out_data(bulk_out_data)
  );

  // memory BIST controller
  mbist_ctrl u_mbist_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .op(bist_op),
    .collar_fail(collar_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
