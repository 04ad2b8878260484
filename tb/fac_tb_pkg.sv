// Testbench definitions of the fail address compactor slice

`timescale 1ns/1ps

package fac_tb_pkg;

  // sequencer operations of a stimulus line
  localparam int OP_END = 0;
  localparam int OP_STEP = 1;
  localparam int OP_WAIT = 2;
  localparam int OP_DRAIN = 3;
  localparam int OP_READY = 4;
  localparam int OP_RESET = 5;
  localparam int OP_BIST = 6;
  localparam int OP_SWEEP_DELTA = 7;
  localparam int OP_LATENCY = 8;
  localparam int OP_PHASE = 9;
  localparam int OP_BLOCK = 10;
  localparam int OP_NO_STALL = 11;
  localparam int OP_SAME_LATENCY = 12;
  localparam int OP_DEADLINE = 13;

  // step flag bits
  localparam int F_LANE0 = 0;
  localparam int F_LANE1 = 1;
  localparam int F_FREE = 2;
  localparam int F_CLOSES = 3;
  localparam int F_FIGURE_SWEEP = 4;
  localparam int F_UNLOAD_WINDOW = 5;
  localparam int F_SEGMENT = 6;
  localparam int F_CLEARS = 9;
  localparam int F_NEXT_EDGE = 11;
  localparam int F_FOLLOWS = 12;
  localparam int F_TAGS_FIRST = 13;
  localparam int F_PLANNED_EDGE = 14;

  // reset flag bits
  localparam int R_BIST = 0;
  localparam int R_HOLD = 1;

  // BIST flag bits
  localparam int B_STOP_IF_PLANTED = 0;
  localparam int B_PORT_FAULT = 1;

  // ready ports and modes
  localparam int PORT_LIVE = 0;
  localparam int PORT_REC = 1;
  localparam int PORT_BULK_OUT = 2;
  localparam int PORT_BULK_IN = 3;
  localparam int MODE_HIGH = 0;
  localparam int MODE_LOW = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_LOW_FOR = 3;
  localparam int MODE_LOW_UNTIL_CLOSED = 4;

  // event kinds
  localparam int EV_SWEEP = 1;
  localparam int EV_LOAD = 2;

  // live item kinds
  localparam int ITEM_TAG = 1;
  localparam int ITEM_STATUS = 2;

  // table sizes
  localparam int MAX_STIM = 8192;
  localparam int MAX_LIVE = 8192;
  localparam int MAX_ITEMS = MAX_LIVE + 40960;
  localparam int MAX_REC = 4096;
  localparam int MAX_BEAT_LINES = 8192;
  localparam int MAX_BEATS = 196608;
  localparam int MAX_EVENTS = 512;
  localparam int SEGMENTS = 8;

  // interface limits
  localparam int BEATS_PER_LOAD = 1024;
  localparam int CLEAR_CYCLES = 512;
  localparam int BIST_CYCLES = 16384;
  localparam int FIRST_READY_EDGE = 4;

  // time allowed for work without a stated bound
  localparam int COMMAND_SLACK = 32;
  localparam int STEP_TIMEOUT = 40000;
  localparam int RUN_TIMEOUT = 1000000;

  function automatic string entry_text(logic [31:0] entry);
    string text;
    if (!entry[31])
      return "none";
    text = $sformatf("addr %04h info %04h", entry[15:0], entry[28:16]);
    if (entry[30])
      text = {text, " recurring"};
    if (entry[29])
      text = {text, " repeat"};
    return text;
  endfunction

  function automatic string status_text(logic [63:0] word);
    return $sformatf("state %0d armed %0d site %02h reserved %0d errors %0d new %0d fails %0d",
                     word[61:59], word[58], word[57:50], word[49:42], word[41:34],
                     word[30:16], word[15:0]);
  endfunction

  function automatic string word_text(logic [63:0] word);
    if (!word[63] && word[62])
      return {"status ", status_text(word)};
    return {"tag [0] ", entry_text(word[31:0]), " [1] ", entry_text(word[63:32])};
  endfunction

  function automatic string record_text(logic [127:0] data, logic last);
    string text;
    text = "";
    if (last)
      text = " last";
    for (int j = 0; j < 4; j++)
      text = {text, $sformatf(" (%0d %04h +%0d)", data[32*j+30 +: 2], data[32*j+14 +: 16],
                              data[32*j +: 14])};
    return text;
  endfunction

endpackage
